K1: the landing's clock tree and the strip's hold cells
=======================================================

Release 1.1.1 (run C4) lost 0.88 ns of bus plan setup on the segment from
``u_shank3`` to the landing, behind a hold delay cell at
``u_event_landing.merge_record_q[9]``. This run counted the strip's hold
cells by endpoint class, read the paths behind them, and changed the
strip's clock tree from ``cts`` on. The partition, the RTL and every stage
before ``cts`` are unchanged.

Every layout here was built with ``make sed_top-gds TOP_THREADS=8`` from
the seeded build of C4. The "before" layout is C4's own: rebuilt from
``cts`` at 8 threads with commit 5685887, it gave a ``cts.odb`` with the
hash that C4's ``route.sum`` records, and the same ECO slacks as C4's log.
The "after" layout is that of commit 0cb90d9. Checks ran with
``CHECK_THREADS=4``.

Hold cells by class
-------------------

``make hold-buffers`` (scripts/hold_buffers.tcl, scripts/hold_buffer_table.py)
times the finished strip at the fast corner alone, once in each mode with
the flow's constraints, and follows each hold cell to the worst hold path
through it. Hold cells are the repair's ``hold*`` buffers and the buffers
that the repair sized into delay cells, which keep their old names (67 in
C4, among them a ``rebuffer`` cell on the bus). The stage that added a cell
is the first of ``cts.def``, ``route.def`` and ``eco.def`` that holds it.
``make hold-buffers-fails`` shows the table failing on a cut database and
on a cell without a timed path.

.. list-table:: Hold cells, C4 layout (before) and commit 0cb90d9 (after)
   :header-rows: 1

   * - Class
     - Before: cts / route / ECO
     - Before
     - After: cts / route / ECO
     - After
   * - scan hops
     - 120 / 194 / 389
     - 703
     - 69 / 218 / 392
     - 679
   * - ports
     - 17 / 20 / 157
     - 194
     - 22 / 11 / 158
     - 191
   * - bus segments
     - 5 / 140 / 3
     - 148
     - 0 / 142 / 26
     - 168
   * - landing
     - 82 / 136 / 165
     - 383
     - 0 / 0 / 38
     - 38
   * - memories
     - 0
     - 0
     - 0
     - 0
   * - other
     - 69 / 41 / 297
     - 407
     - 70 / 43 / 276
     - 389
   * - total
     - 293 / 531 / 1011
     - 1835
     - 161 / 414 / 890
     - 1465

The skew behind each class, as capture less launch clock arrival at ff
with the derates and the common path's credit (a partition's mean register
arrival added at its pins), on the path whose capture is latest:

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - landing
     - +0.397 ns, ``g_stage[2]`` to ``g_hold[2]``
     - -0.077 ns, ``g_stage[2]`` to ``g_hold[2]``
   * - bus segments, to the landing
     - +0.421 ns, ``evt_e_record[97]`` to ``g_hold[0]``
     - +0.301 ns, ``evt_e_record[23]`` to ``g_stage[3]``
   * - scan hops within a unit
     - about +0.01 ns (median), +0.14 ns at most
     - the same
   * - other, ``pclk`` to ``clk`` handshakes (func)
     - +0.937 ns
     - +0.925 ns

Cause
-----

The east trunk hangs every top sink on its nearest trunk point. The landing
lies between the trunk head beside the root mux and the first point down
the trunk, and the split fell across it: stages 0 to 4 hung on the second
tap, stage 5, the holding registers and the merge register on the head tap.
The two trees part at the trunk head. The east taps were balanced on the
placement estimate, which prices the trunk's long wires above extraction,
so once routed the head tap's registers came 0.27 ns (ss) and 0.17 ns (ff)
after the strip's mean, and the taps down the trunk near it. The flow's
extraction of C4 gives, for the registers behind each gate:

.. list-table:: Mean register arrival behind the landing's gates, C4
   :header-rows: 1

   * - Gates
     - Tap
     - ss (ns)
     - ff (ns)
   * - ``g_stage[0..4]``
     - second
     - 6.388 to 6.421
     - 2.305 to 2.317
   * - ``g_stage[5]``, ``g_hold[0..3]``, merge
     - head
     - 6.514 to 6.601
     - 2.428 to 2.461

Each stage feeds the next stage, a holding register and the merge register,
so every record path from stages 0 to 4 into the head tap's registers was
captured 0.14 ns late at ff, and the 5% derates on two unshared branches of
about 2 ns each widened that to 0.36 ns on ``g_stage[2].record_q[9]`` to
``merge_record_q[9]`` (launch 2.190 ns, capture 2.550 ns, 0.024 ns credited).
The route stage put a 0.358 ns (ff) delay cell at ``merge_record_q[9]/D``,
where it also lies on the bus path from ``u_shank3/g_event[3].valid``.

Fix
---

Two changes to flow/top/cts.tcl:

1. All of the landing's clock sinks between the partitions and the memories
   (``landing_clock_pattern`` in flow/top/settings.tcl) hang on the one
   trunk point nearest their middle, so that one tree balances the gated
   branches (commit cec3c9a). Behind the head tap the eleven branches then
   came within 0.05 ns (ff) of each other once routed, and the landing's
   cts and route hold cells fell from 218 to one. The head tap was still
   late against the strip, so the partition-to-landing segment took 247
   hold cells.
2. The east taps are balanced on their estimated mean less the trunk's
   estimate excess in front of each (``trunk_estimate_excess``, in
   proportion to the trunk length before the tap), not on the estimate
   alone (commit 0cb90d9). The head tap's registers now come 0.01 ns (ss)
   and 0.08 ns (ff) after the strip's mean.

The trunk point nearest the middle of the landing's registers, rather than
of its clock pins, is the second tap. That layout overflowed global
routing by one track on one gcell edge in the east logic after repair, and
was dropped.

What the remaining hold cells answer
------------------------------------

On the final layout every bus segment and landing cell lies on a path that
would keep at least 0.097 ns (bus) and 0.128 ns (landing) of hold slack
with the cells' delay taken off, above the ECO's aim of 0.095 ns. The route
stage placed the bus cells on its global-route estimate, and the ECO placed
the landing's 38 on paths that met, as run H1 found it does. The same holds
for 503 of the 679 scan-hop cells: the hops are short paths with no skew to
speak of, padded by the margins and the ECO's overshoot. The ``scan_in`` to
``u_shank0`` hops and the APB and ADC inputs in shift mode answer their
ports' minimum delay of 0 ns from the mean arrival. Of the other class, 98
ECO cells answer the ``clk`` to ``pclk`` counter crossing in shift mode
(+0.27 ns late), which sign-off times too, and 68 ``cts`` cells answer the
``pclk`` to ``clk`` handshakes in the functional mode (+0.9 ns late), where
the flow keeps hold on the crossings and sign-off does not.

The ECO's multi-corner session does not repair misses that a single corner
hides. On the "after" ``route.odb``, timed at the fast corner alone with
the flow's extraction, 154 endpoints in shift mode and 37 in the
functional mode lie under 0.095 ns, and the worst is -0.052 ns. The ECO
found 154 over both modes and the same worst. On
C4's ``route.odb`` the figures were 142 (shift) and 22 (func) against the
ECO's 145, worst -0.060 ns in both. ``make correlation`` was not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - C4
     - After (0cb90d9)
   * - bus plan least setup (``u_shank3`` to landing), ss
     - +1.883
     - +2.962, ``g_event[3].valid`` to ``merge_record_q[1]``, no delay cell
   * - bus plan least hold, ff
     - +0.361
     - +0.345, ``g_event[2].valid`` to ``shank1_valid_q``
   * - flat setup, func / shift / capture, ss
     - +0.587 / - / -
     - +0.587 / +4.294 / +4.294
   * - flat hold, func / shift / capture, ff
     - +0.061 / +0.115 / +0.115
     - +0.146 / +0.095 / +0.133
   * - least hop hold, ff
     - +0.530
     - +0.530
   * - ``clk`` pins of the partitions, spread, ss / ff
     - 2.9 / 1.4 ps
     - 2.9 / 1.4 ps
   * - partitions' mean register arrival from the top's, ss / ff
     - -0.003 to 0.000 / -0.011 to -0.010
     - +0.085 to +0.087 / +0.016 to +0.018
   * - lane budget margin, late / early
     - 2.413 / 0.189
     - 2.413 / 0.189
   * - event latency
     - 7 cycles
     - 7 cycles
   * - static IR drop of the strip
     - 0.30%
     - 0.30% (5.4 mV)
   * - strip sign-off setup / hold
     - +1.584 / +0.142
     - +1.003 / +0.140
   * - top's own cells, ``make power-breakdown``
     - 6.177 mW
     - 6.106 mW
   * - strip with the memories' fixed power
     - 45.280 mW
     - 45.210 mW

Slacks are in ns. The C4 power figures are ``make power-breakdown`` of
C4's layout at this commit (the C4 record gives 6.204 mW for the top from
sign-off). The partition's layout and its insertion (1.856 ns) are
unchanged. ``make -k checks`` passed on the "after" layout, and so did
``signoff run signoff/sed_top.toml --only slack,electrical -j 4`` and, for
the IR drop, ``--only ir``.

Worse than C4 at 0cb90d9
------------------------

- Strip setup at sign-off fell from +1.584 to +1.003 ns, on the recovery
  path from ``u_core_reset_sync.sync_q`` to
  ``u_snippet_queue.read_pointer_q[1]``. Its launch clock now comes 0.32 ns
  earlier, as the head tap does, but its data path through the repair's
  buffering of the core reset net takes 10.88 ns against 9.67 ns in C4
  (the ECO's reports at ss).
  Commit cec3c9a alone gave +1.422 ns (``snip_ready`` to
  ``queue_count_q[1]``, 0.15 ns lost to sizing), with ``rst_n`` taking
  11.0 ns to ``u_core_reset_apb_sync`` against 3.5 ns in C4. These nets are
  rebuffered anew on every tree change.
- Flat hold in shift mode at ff fell from +0.115 to +0.095 ns, at the
  output port ``snip_valid``, and sign-off hold from +0.142 to +0.140 ns.
  The partitions now sit 0.085 ns (ss) after the top's mean: the feed is
  still aimed at the estimated mean less ``shank_feed_lead``, which was
  set for the old tap balance, and its pads stop within half a fine step.
- The bus plan's least hold fell by 0.016 ns.

Open at 0cb90d9
---------------

- The partition feed's aim should follow the new tap balance, so that the
  partitions come back to the strip's mean.
- 168 hold cells stay on the partition-to-landing segment, up to 1.25 ns
  each at ss, though none on its limiting setup path.
- The ECO still pads paths that meet its aim, and the route stage pads on
  its estimate. Neither was changed.
- A whole sign-off run, ``make handoff`` and ``make correlation`` were not
  run on the new layout.

Reset trunks, repair margins and the feed advance
----------------------------------------------

Four commits after 0cb90d9 brought back the release figures that the tree
change had cost. Each layout was built with ``make sed_top-gds
TOP_THREADS=8`` from the seeded build, from the floorplan on, since every
commit changes flow/top/settings.tcl. The flow is deterministic here: the
final commit, rebuilt twice, gave a byte-identical ``finish.def``.

The core reset (``u_core_reset_sync.sync_q`` through an or2 with
``test_mode``) is one net to 434 reset and set pins of the top and the four
partitions' ``rst_n`` pins. Synthesis, global placement and repair had
rebuilt it into a serial chain, and sign-off's worst setup path at 0cb90d9
was its recovery check at the east end::

    ^ _08151_/X (sky130_fd_sc_hd__or2_4)                     7.7013
    ^ rebuffer8720/X (sky130_fd_sc_hd__buf_16)               7.9866
    ...  (38 rebuffer and load_slew cells)
    ^ u_snippet_queue.read_pointer_q[1]/RESET_B             17.3079
      slack                                                  1.0030

The place stage now takes the buffers and inverters off the net and lays
it on two trunks of ``buf_16`` cells 700 um apart: one along the clock
trunk's path (south to the middle channel, then east), the other west over
the partitions' reset pins. Every pin hangs on a ``buf_8`` tap at the
nearest trunk point, the trunks are kept from repair, and repair builds
the fanout trees below the taps only. The ``rst_n`` port's wire to
``u_core_reset_apb_sync`` at the east end gets five ``buf_16`` repeaters on
a straight line. The trunk geometry and the tap building are shared
procedures in flow/top/clock.tcl, which the clock tree uses too (commit
e972e07 moved them there and gave a byte-identical ``cts.def``). With the
trunks (commit de63321) the recovery path took 3.96 ns of slack in the flow
and 4.761 ns at sign-off, removal kept +0.66 ns at ff, and ``rst_n`` reached
the pclk synchronizer in 3.4 ns at ss.

The strip's worst path then became the ``snip_ready`` cone at +1.03 ns
(flow, ss). It showed two things. Hold repair had turned the port buffer
into a ``clkdlybuf4s50_1`` that drives four loads, 1.09 ns at ss, to mend
the hold of four short branches (``snip_valid_q``, ``stale_word_q``,
``snippet_sent_q``, ``busy_q``) that had over 3 ns of setup slack, and a
``fa_1`` on the queue count took 1.17 ns. A history writer's frame path
had a 0.50 ns hold cell on its launch flop, and the landing's overflow
count crossed to the core control on two ``fa_1`` cells (0.92 and
1.03 ns). None of these paths was ever repaired, because the setup margin
after the tree was 0.05 ns. Commit e904975 repairs setup after the tree up
to 1.8 ns and keeps hold repair (after the tree and on the global routes)
off every path under 1.7 ns of setup slack, so that hold cells go on the
short branches. On that commit's finished layout the flow's worst setup
slack rose from +1.03 to +2.15 ns at ss, and the top's own cells rose from
6.106 to 6.207 mW, from the upsized cells.

The partitions then sat +0.116 ns (ss) and +0.032 ns (ff) after the top's
mean, and flat hold fell to +0.075 ns at ``snip_valid``. A fine pad of the
feed moves it by 0.15 ns at ss, which is coarser than the aim, so commit
f82a467 pads up to a fine step short of the aim and trims the last three
pads to the clock buffer sizes (``clkbuf_1`` to ``clkbuf_16``) that land
nearest it. The advance was set from the measured offset. Aimed 0.071 ns
before the top's mean on the estimate, the partitions came 0.116 ns after
it once routed, so an advance of 0.187 ns would put ss at zero. A pad moves ff
by about a third of its ss shift, so the advance splits the gap between the
corners:

.. list-table:: Partitions' mean register arrival from the top's, flat check
   :header-rows: 1

   * - Advance (ns)
     - Commit
     - ss (ns)
     - ff (ns)
     - Flat hold, func / shift / capture (ns)
   * - 0.14
     - e904975
     - +0.115 to +0.119
     - +0.032 to +0.033
     - +0.075 / +0.075 / +0.076
   * - 0.18
     - f82a467
     - +0.042
     - +0.002
     - +0.121 / +0.121 / +0.121
   * - 0.21
     - not committed
     - -0.023
     - -0.017
     - +0.110 / +0.110 / +0.152
   * - 0.195
     - 37bce43
     - +0.010 to +0.014
     - -0.009 to -0.008
     - +0.146 / +0.146 / +0.146

The offset does not follow the advance alone. Each layout also moves the
top's routed mean by a few hundredths of a ns, so the advance is good for this
layout and has to be read again after a change upstream.

Two further tries were built, measured and dropped. Running the west reset
trunk along the core's north edge put the two partition clock taps that
its buffers had pushed aside back in place, but the rebuilt layout had the
partitions 0.09 ns (ss) before the top's mean, bus plan hold at +0.327 ns
and flow setup at +1.51 ns. A power recovery pass after setup repair
(``repair_timing -recover_power 100`` with the 1.8 ns margin) left the
top's own cells at 6.216 mW.

Final figures
-------------

Measured on the layout of commit 37bce43: ``make checks CHECK_THREADS=4``
(passed), ``make hold-buffers``, ``make power-breakdown``, ``signoff run
signoff/sed_top.toml --only slack,electrical -j 4`` (2 passed) and, for the
IR drop, ``--only ir`` (passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - C4
     - K1 (0cb90d9)
     - After (37bce43)
   * - strip sign-off setup / hold
     - +1.584 / +0.142
     - +1.003 / +0.140
     - +1.930 / +0.148
   * - flat setup, func / shift / capture, ss
     - +0.587 / - / -
     - +0.587 / +4.294 / +4.294
     - +0.587 / +8.532 / +8.532
   * - flat hold, func / shift / capture, ff
     - +0.061 / +0.115 / +0.115
     - +0.146 / +0.095 / +0.133
     - +0.146 / +0.146 / +0.146
   * - bus plan least setup, ss
     - +1.883
     - +2.962
     - +2.903
   * - bus plan least hold, ff
     - +0.361
     - +0.345
     - +0.351
   * - least hop hold, ff
     - +0.530
     - +0.530
     - +0.530
   * - ``clk`` pins of the partitions, spread, ss / ff
     - 2.9 / 1.4 ps
     - 2.9 / 1.4 ps
     - 3.7 / 1.8 ps
   * - partitions' mean register arrival from the top's, ss / ff
     - -0.003 to 0.000 / -0.011 to -0.010
     - +0.085 to +0.087 / +0.016 to +0.018
     - +0.010 to +0.014 / -0.009 to -0.008
   * - lane budget margin, late / early
     - 2.413 / 0.189
     - 2.413 / 0.189
     - 2.413 / 0.189
   * - event latency
     - 7 cycles
     - 7 cycles
     - 7 cycles
   * - hold cells, ``make hold-buffers``
     - 1,835
     - 1,465
     - 1,543
   * - static IR drop of the strip, ``--only ir``
     - 0.30%
     - 0.30% (5.4 mV)
     - 0.30% (5.4 mV)
   * - top's own cells, ``make power-breakdown``
     - 6.177 mW
     - 6.106 mW
     - 6.212 mW
   * - strip with the memories' fixed power
     - 45.280 mW
     - 45.210 mW
     - 45.315 mW

Slacks are in ns. The partition's layout and insertion (1.856 ns) are
unchanged. Sign-off's worst setup path is now ``snip_ready`` to
``u_output_framer.snip_data_q[24]``, and its worst hold path
``u_event_landing.g_stage[4].record_q[22]`` to ``g_stage[3].record_q[22]``.
The recovery paths of the core reset keep +4.761 ns. The hold cells by
class are 667 scan hops, 178 ports, 141 bus segments, 104 landing (102 of
them from the ECO, against 38) and 453 other.

Still worse than C4
-------------------

- Bus plan hold is +0.351 ns against +0.361 ns, on ``u_shank3``'s
  ``g_event[3].record[28]`` to ``u_event_landing.merge_record_q[28]`` (func,
  ff).
- The partitions' ``clk`` pins spread 3.7 ps (ss) and 1.8 ps (ff) against
  2.9 and 1.4 ps, within the 100 ps limit. The west reset trunk's buffers
  stand level with the spine taps, and legalization moved the taps above
  ``u_shank0`` and ``u_shank2`` by about 5 um. Moving the trunk to the
  north edge gave 3.1 and 1.5 ps but a worse layout otherwise, see above.
- The top's own cells draw 6.212 mW against 6.177 mW for C4's layout in
  this tool (6.204 mW at sign-off), under the 6.7 mW limit, and the strip
  45.315 mW against 45.280 mW. The difference comes from the cells that
  setup repair sized up to its 1.8 ns margin.
- The partitions sit up to 14 ps (ss) after the top's mean, against 3 ps
  in C4.
- The hold cells rose from 1,465 at 0cb90d9 to 1,543, still below C4's
  1,835. The landing's ECO cells rose from 38 to 102.

Not run and open
----------------

- The ECO keeps no setup margin, and it sized the ``snip_ready`` port
  buffer into a ``dlygate4sd1_1`` (0.64 ns at ss), which limits sign-off
  setup. The ECO's procedure is shared with the partition, whose layout
  must not change, so it was left as it is.
- The feed advance is measured for this layout, see above.
- ``make handoff``, ``make correlation`` and a whole sign-off run were not
  run on the new layout.
- The place stage stops on a partition reset pin that is off the core
  reset, on a reset pin that takes it inverted and on an ``rst_n`` port
  with loads other than its port buffer. None of these stops was tried on
  a bad netlist.
