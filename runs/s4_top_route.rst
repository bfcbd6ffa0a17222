S4: strip with the top's ECO stage
==================================

``make sed_top-gds`` from commit 9f60267 rebuilt the strip with the
channels held within 30 um, the configuration lane's register in the
landing region, the resets timed as asynchronous inputs, the ECO stage on
the routed database, five scan_clk repeaters to the pclk mux and the
and2_0 spacing. The partitions now stand at a pitch of 367.08 um, with
29.90 um channels. Figures from the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage, mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ECO start, func
     - +1.416
     - +0.334
     - +4.667
     - +0.087
   * - ECO start, shift
     - +4.684
     - +0.217
     - +9.313
     - -0.005
   * - ECO end, func
     - +1.532
     - +0.503
     - +4.721
     - +0.132
   * - ECO end, shift
     - +5.099
     - +0.512
     - +9.487
     - +0.143
   * - finish, func
     - +1.503
     - +0.505
     - +4.696
     - +0.129

The ECO repaired hold in both modes to a 0.05 ns margin, legalized only
the new and resized cells and rerouted the touched nets, with no router
or antenna violation after it. Its repair overshoots the margin (hold ends
near 0.13 ns at ff), because the flow repairs every endpoint below the
margin in all four scenes at once.
