E2: the ECO's hold gap on release 1.1.2's layouts
=================================================

``make correlation`` on run C5's build, the layouts that release 1.1.2
(commit 5c66f1e) hands over, from a clone at 5c66f1e whose ``build/``
held C5's finished build. The layout files were held as built (``make -o
build/sed_top/finish.odb -o build/sed_shank/final.odb signoff-timing-sed_shank
signoff-timing-sed_top correlation``), so nothing was rebuilt. Sign-off's
timing group gave the same least slacks as C5's full sign-off: partition
setup +0.443 ns and hold +0.157 ns, strip setup +1.930 ns and hold
+0.148 ns. The whole run took 4 minutes.

The gap is the flow's slack minus sign-off's on the 50 worst endpoints of
each side in the flow and in sign-off, so a positive hold gap is optimism
in the flow. The ECO of each level repairs every endpoint whose hold
slack in any mode and corner is under m + g, with m = 0.05 ns; g is
0.08 ns in the partition and 0.045 ns in the strip, the strip's taken on
run C3's layouts.

.. list-table:: Widest gaps, flow minus sign-off (ns), run E2
   :header-rows: 1

   * - Level, mode, corner
     - Hold gap
     - Endpoint of the widest hold gap
     - Sign-off hold there
     - Setup gap
   * - sed_shank func ss
     - +0.043
     - ``g_event[3].record[11]/D``
     - +0.724
     - -0.035
   * - sed_shank func ff
     - +0.015
     - ``g_event[3].record[17]/SCD``
     - +0.183
     - -0.011
   * - sed_shank shift ss
     - +0.043
     - ``g_event[3].record[11]/D``
     - +0.724
     - -0.035
   * - sed_shank shift ff
     - +0.015
     - ``g_event[3].record[17]/SCD``
     - +0.183
     - -0.011
   * - sed_top func ss
     - +0.050
     - ``u_snippet_extractor.read_select_n_q[1]/SCD``
     - +0.650
     - +0.144
   * - sed_top func ff
     - +0.022
     - ``u_history_writer2.second_row_q[0]/SCD``
     - +0.152
     - +0.006
   * - sed_top shift ss
     - +0.050
     - ``u_snippet_extractor.read_select_n_q[1]/SCD``
     - +0.650
     - +0.016
   * - sed_top shift ff
     - +0.022
     - ``u_history_writer2.second_row_q[0]/SCD``
     - +0.152
     - +0.033

The least flow and sign-off hold slacks were +0.476 and +0.480 ns at ss
and +0.151 and +0.148 ns at ff in the strip, and +0.646 and +0.644 ns at
ss and +0.161 and +0.157 ns at ff in the partition, in both modes.

Reading
-------

- The partition's widest hold gap, +0.043 ns, is within its g of 0.08 ns.
- The strip's widest hold gap is +0.0497 ns, 4.7 ps over its g of
  0.045 ns, on one endpoint in both modes at ss. Every other strip hold gap
  is at most +0.045 ns; at ff, where the ECO's aim binds, the widest is
  +0.022 ns.
- An endpoint left by the ECO at exactly m + g at ss with that gap would
  sign off at +0.045 ns, 5 ps under m. On this layout no strip endpoint at
  ss is anywhere near m + g: the flow's least ss hold slack is
  +0.476 ns. So no endpoint signs off below the ECO's margin now, and the
  strip's least hold slack at sign-off is +0.148 ns, at ff.
- The setting stays at 0.045 ns, because it may change only with a
  rebuild and a clean sign-off. tb/pending lists the gap as
  ``strip:eco_hold_gap``.
- Setup gaps run from -0.408 to +0.144 ns. The strip's widest, +0.144 ns at
  ss on ``u_shank3/adc_valid``, lies on an endpoint that signs off at
  +2.699 ns; the strip's least setup is +1.890 ns in the flow and
  +1.930 ns at sign-off.

Not done: the correlation of the shift mode's capture cycle (the project's
own mode) is not part of ``make correlation``, and the table was not
remade on C4's layouts, so the move from C3's 0.045 ns cannot be split
between releases 1.1.1 and 1.1.2.
