CT2: partition clock tree from a flow-built trunk
=================================================

Run CT1 left the gated partition at 2.044 ns against the Specification's
insertion ceiling of 2.04 ns at ss, and main's fresh build at commit
c77af7d reads 2.666 ns. This run removes both causes of the late tree and
brings the latest register to 1.856 ns on the routed layout of commit
bf0857a. Figures are from ``make sed_shank-clock-check`` and
``make sed_shank-clock-breakdown`` (slow corner, maximum rules, via
resistances) unless the text names the tree stage, where the same scripts
estimate the wires. Baseline figures come from a build of c77af7d made
here from scratch, which reproduced main's 2.666 ns.

Cause
-----

Two things set the insertion, and the tree builder adds the swing:

* Each site's 30 registers follow their bits' read multiplexers and span
  163 x 339 um on average. The tree behind a gate then needs up to four
  inverter levels (0.987 ns behind the gate at main's layout).
* The builder's own top takes 1.29 to 1.83 ns from the ``clk`` pin to the
  gates. It runs from the pin at the north edge to the middle of the core
  and back, and it pads every shallow branch to the deepest one. With the
  same placement a small change in its options or in the placement moved
  the latest register by up to 0.2 ns.

Attempts
--------

1. **Weights on the gated clock nets in global placement** (the stock tree
   below). Each ``GCLK`` net got a weight of 4 to 16. At 8 a gate's
   registers span 51 x 57 um on average and the latest register behind a
   gate sits 0.476 ns after it. The stock top stays unstable:

   .. list-table:: Latest register in ns, stock tree, working tree on c77af7d
      :header-rows: 1

      * - Weight
        - 4
        - 6
        - 8
        - 16
      * - tree stage
        - 2.216
        - 2.434
        - 2.283
        - 2.204
      * - routed
        - 2.027
        - 2.222
        - 2.085
        - 2.045

   A stronger root cell (``inv_16``) and a buffer distance of 150 um did
   not steady it (2.16 to 2.46 and 2.49 to 2.90 ns at the tree stage over
   weights 4 to 12). The weight of 8 was kept (commit 7b4685f).

2. **A trunk built by the flow, the builder only behind it.** The sinks of
   ``clk`` (149 gates and 40 free registers) were grouped by band and
   leaf, and the builder was given only the nets below the leaves and
   behind the gates. Trials on commit 7b4685f with weight 8:

   .. list-table:: Latest register in ns, routed at the route stage
      :header-rows: 1

      * - Trunk
        - Tree stage
        - Routed
      * - 8 leaves, builder below the leaves, free registers on the leaves
        - 2.001
        - 1.927
      * - the same, free registers behind a ``clkdlybuf4s50_1``
        - 2.472
        -
      * - the same, free registers behind a ``clkdlybuf4s15_1``
        - 2.015
        -
      * - 16 leaves (8 bands, 2 columns) driving their gates directly
        - 1.938
        - 1.845
      * - the same with ``clkbuf_16`` for spine driver, taps and leaves
        - 2.245
        -
      * - the same with ``inv_8`` leaves
        - 1.997
        -

   Without the delay cell the free registers were clocked 0.7 ns before
   the gated ones (1.085 to 1.116 ns against 1.549 to 1.927 ns). With it
   they fall among them.

Fix
---

``global_place.tcl`` weights every gated clock net by 8.
``cts.tcl`` then builds the trunk itself: an ``inv_8`` at the ``clk`` pin
drives an ``inv_16`` spine driver, whose spine runs down the middle of the
core to four ``inv_16`` taps, one at the boundary of each pair of bands.
Each tap drives the ``inv_16`` leaves of its two bands, one for each half
of the core's width, placed at the centre of their sinks. A leaf drives its
gates directly, so every gate sits four inverters from the pin, and its
free registers through one ``clkdlybuf4s15_1``. The tree builder builds
only the trees behind the gates and the delay cells (``-clk_nets``). The
script stops if the trunk would invert the clock.

.. list-table:: Clock breakdown, routed, ss with the maximum rules, in ns (least, mean, latest)
   :header-rows: 1

   * - Part
     - Main (c77af7d)
     - CT2 (bf0857a)
   * - ``clk`` pin to gate
     - 1.288, 1.572, 1.828
     - 0.986, 1.029, 1.063
   * - gate
     - 0.339, 0.397, 0.477
     - 0.344, 0.385, 0.490
   * - gate to register
     - 0.264, 0.536, 0.987
     - 0.000, 0.282, 0.468
   * - total behind a gate
     - 2.335, 2.505, 2.666
     - 1.440, 1.695, 1.856
   * - free registers
     - 2.411, 2.536, 2.612
     - 1.463, 1.734, 1.806

From the check on bf0857a::

  PASS insertion/limit: latest 1.856 ns at u_threshold_unit.g_site[46].word[24]$_DFF_PP0_/CLK, limit 2.040 ns at ss, 0 pins over it
  INFO skew: 0.416 ns over the 4105 flip-flops, from 1.440 to 1.856 ns

.. list-table:: Final layout, flow reports and sign-off groups
   :header-rows: 1

   * - Figure
     - Main (c77af7d)
     - CT2 (bf0857a)
   * - ss setup, hold slack (flow)
     - +0.273, +0.468 ns
     - +0.308, +0.633 ns
   * - ff setup, hold slack (flow)
     - +1.098, +0.149 ns
     - +1.103, +0.161 ns
   * - clock latency at ss (flow)
     - 2.113 to 2.666 ns
     - 1.303 to 1.856 ns
   * - clock latency at ff (flow)
     - 0.751 to 0.920 ns
     - 0.484 to 0.697 ns
   * - gcell edges over the adjusted capacity in global routing
     - 706 (all with free tracks)
     - 53 (all with free tracks)
   * - routing and antenna violations
     - 0, 0
     - 0, 0
   * - clock tree cells
     - 840
     - 480 (452 from the builder, 22 trunk, 6 delay)
   * - sign-off slack: setup, hold
     - +0.434, +0.148 ns
     - +0.443, +0.157 ns
   * - sign-off power at the workload
     - 1.720 mW
     - 1.565 mW

The fix held under small changes of its inputs, each taken through to the
final layout on bf0857a with one setting changed in the working tree: weight
6 gave 1.879 ns, weight 12 1.894 ns, a placement density of 0.60 1.927 ns
and 0.64 1.847 ns. On the RTL before commit c6ce086, where the flow of
c77af7d gave 1.972 ns, it gave 1.934 ns (setup +0.133 ns at ss).

Where the margin goes
---------------------

The latest registers are now those of the three event lanes
(``g_event[1..3]``), whose 30 record registers follow their ports along
470 um of the east edge, and of the widest site gates. Their gates take up
to 0.49 ns and the trees behind them up to 0.49 ns. The trunk is slow for
its length at ss: the spine driver and each tap take about 0.2 ns with
0.23 to 0.31 pF to drive.

Open and unchecked
------------------

* The partition's views now give about 0.81 ns less insertion at ss and
  0.22 ns less at ff. The top was not built again, and its delay pads on
  the spine must be set anew against the new views. Flat timing of the
  hops between neighbours was not run. The spread of the partition's
  flip-flops grew from 0.331 to 0.416 ns at ss.
* Passed on bf0857a: the floorplan and scan check (29 of 29), equivalence
  of the placed netlist, the bad cases of the flow checks, equivalence,
  the clock check (3 of 3) and the antenna check (8 of 8), and sign-off's
  slack, clocks, electrical, equiv, structure and power groups
  (``signoff run ... --only``). The rest of sign-off was not run.
* The floorplan check's bad case fails to build its faulty layout on main
  as well: it looks for the flop ``hist_e_valid[0]$_DFF_PP0_``, which the
  RTL of c6ce086 renamed. It was left alone.
