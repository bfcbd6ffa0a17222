C5: clean sign-off of release 1.1.2
===================================

One ``make signoff SIGNOFF_FLAGS=--record`` of commit 20be955, in a fresh
clone with an empty build folder and the pinned thread counts (the strip's
stages at 8, its synthesis at 4). It took 58 minutes, with a CI run beside
it. The partition's final DEF is byte-identical to run C4's, and the
strip's to the final layout of run K1 (commit 37bce43), so the figures of
that run's record hold for this build.

Verdicts::

  SIGNOFF OPEN sed_shank (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN sed_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

The mutation verdicts are those of runs C3 and C4: 22 of 30 and 12 of 20
at the partition, 26 of 30 and 13 of 20 at the strip, against bars of 26
and 14. runs/signoff.csv comes from this run (commit 5c66f1e).

Figures against release 1.1.1
-----------------------------

Slacks are in ns, setup at ss and hold at ff. Sign-off figures come from
the sign-off command, the others from the project's checks in the same
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - C4 (release 1.1.1)
     - C5 (release 1.1.2)
   * - partition setup, hold (sign-off)
     - +0.443, +0.157
     - +0.443, +0.157
   * - strip setup, hold (sign-off)
     - +1.584, +0.142
     - +1.930, +0.148
   * - flat setup, ``func``
     - +0.587
     - +0.587
   * - flat setup, ``shift`` and capture
     - +9.092
     - +8.532 (worse, see below)
   * - flat hold, ``func`` / ``shift`` / capture
     - +0.061 / +0.115 / +0.115
     - +0.146 / +0.146 / +0.146
   * - capture, top: setup, hold
     - +9.092, +0.144
     - +8.532, +0.151
   * - capture, partition: setup, hold
     - +0.310, +0.160
     - +0.310, +0.160
   * - hops between partitions, least hold
     - +0.530
     - +0.530
   * - lane budgets, least margin at ss (late, early)
     - 1.054, 0.864
     - 1.054, 0.864
   * - partitions' mean register arrival against the top's, ss / ff
     - within 11 ps
     - +10 to +14 ps / -8 to -9 ps
   * - ``clk`` pin spread, ss / ff
     - 2.9 / 1.4 ps
     - 3.7 / 1.8 ps (worse, listed)
   * - bus plan, least setup / hold
     - +1.883 / +0.361
     - +2.903 / +0.351 (hold worse, listed)
   * - partition clock insertion
     - 1.856
     - 1.856
   * - IR drop, partition / strip
     - 0.008% / 0.30%
     - 0.008% / 0.30%
   * - event latency
     - 7 cycles on every shank
     - 7 cycles on every shank
   * - hold cells of the strip (``make hold-buffers``)
     - 1,835
     - 1,543
   * - power: partition, top's own cells, strip (sign-off, tt)
     - 1.565, 6.204, 45.27 mW
     - 1.565, 6.258, 45.32 mW (targets 3.0, 6.7, 60)

Three figures are below release 1.1.1's:

* Flat setup in the ``shift`` and capture modes, +8.532 against +9.092 ns,
  is the one-period bound on ``rst_n`` to the ``pclk`` reset synchronizer
  at the strip's east end. The port now feeds five repeaters on a straight
  wire, 4.03 ns in all, so that its delay no longer changes with each
  layout (10.82 ns in C3, 3.43 ns in C4). Repair still buffers the port
  buffer's own net, six cells and 1.5 ns before the first repeater.
* The ``clk`` pin spread, 3.7 and 1.8 ps against 2.9 and 1.4 ps, inside the
  100 ps limit. The west reset trunk's buffers stand where two spine taps
  are placed (tb/pending).
* The bus plan's least hold, +0.351 against +0.361 ns (tb/pending).

Bus plan
--------

``make check-bus-plan`` in this run::

  Bus plan segments, build/sed_shank/final.odb and build/sed_top/finish.odb, extracted top parasitics, propagated clocks, func mode

  Segment                Layers                   Repeaters       Worst setup (ns)        Worst hold (ns)
  -------------------------------------------------------------------------------------------------------
  u_shank0 to u_shank1   li1,met1,met2,met3,met4          1      7.195 (func slow)      0.533 (func fast)
  u_shank1 to u_shank2   li1,met1,met2,met3,met4          1      7.198 (func slow)      0.532 (func fast)
  u_shank2 to u_shank3   li1,met1,met2,met3,met4          1      7.201 (func slow)      0.530 (func fast)
  u_shank3 to landing    li1,met1,met2,met3,met4         17      2.903 (func slow)      0.351 (func fast)
  landing to framer      li1,met1,met2,met3,met4         13      6.215 (func slow)      0.564 (func fast)
  u_shank3 to writer 0   li1,met1,met2,met3,met4          4      8.090 (func slow)      0.419 (func fast)
  u_shank3 to writer 1   li1,met1,met2,met3,met4          7      7.522 (func slow)      0.377 (func fast)
  u_shank3 to writer 2   li1,met1,met2,met3,met4          6      7.347 (func slow)      0.547 (func fast)
  u_shank3 to writer 3   li1,met1,met2,met3,met4         11      6.524 (func slow)      0.644 (func fast)

Hold cells
----------

::

  Hold buffers by endpoint class, fast corner, one corner a session, build/sed_top/finish.odb

  Class          Buffers    cts  route    eco  Ends  Worst hold   Launch  Capture    Late   Cells  Worst path
  -----------------------------------------------------------------------------------------------------------
  scan hops          667     35    238    394   439   0.173 func    2.417    2.397  -0.020   0.053  u_snippet_extractor.g_queue[0].entry_data_q[20]$_DFF_P_/Q to u_snippet_extractor.g_queue[1].entry_data_q[20]$_DFF_P_/SCD
  ports              178     18     31    129    97   0.156 shift   -0.050    2.490  +2.540   0.293  apb_pwdata[27] to u_apb_regs.config_q[14]$_DFFE_PP0P_/D
  bus segments       141      0    138      3   141   0.374 func    2.118    2.451  +0.333   0.258  u_shank3/evt_e_record[83] to u_event_landing.g_stage[0].record_q[23]$_DFF_P_/D
  landing            104      0      2    102   103   0.175 func    2.517    2.447  -0.070   0.051  u_event_landing.g_stage[1].record_q[29]$_DFF_P_/Q to u_event_landing.g_stage[2].record_q[29]$_DFF_P_/D
  memories             0      0      0      0
  other              453     69     33    351   374   0.167 func    2.408    2.397  -0.011   0.055  u_snippet_extractor.word_frame_q[10]$_DFFE_PP_/Q to u_snippet_extractor.g_queue[1].entry_frame_q[10]$_DFF_P_/D
  -----------------------------------------------------------------------------------------------------------
  total             1543

  Worst hold is the least hold slack (ns) through a buffer of the class, with its mode. Launch and
  capture are the clock arrivals (ns) at the path's two registers, with the derates and the common
  path's credit, and a partition's mean register arrival added at its pins. A port's side is its
  delay's reference. Late is capture less launch, and Cells the delay (ns) of the hold cells on
  that path. Hold cells are the repair's buffers and the delay cells that it sized other buffers to.

  Groups, with the path whose capture clock is latest against its launch

  Class         Group                    Buffers  Ends     Late  Path
  scan hops     scan hops                    667   439   +2.538  scan_apb_in to u_apb_regs.config_held_q[8]$_DFFE_PP_/SCD
  ports         ports                        178    97   +2.597  snip_ready to u_snippet_extractor.queue_read_q$_DFFE_PP0P_/D
  bus segments  u_shank3 to landing          127   127   +0.351  u_shank3/evt_e_valid[0] to u_event_landing.shank3_valid_q[0]$_DFF_PP0_/D
  bus segments  u_shank3 to writer 0          12    12   +0.178  u_shank3/hist_e_sample[34] to u_history_writer0.lane_sample_q[4]$_DFF_P_/D
  bus segments  u_shank3 to writer 1           2     2   +0.151  u_shank3/hist_e_sample[24] to u_history_writer1.lane_sample_q[4]$_DFF_P_/D
  landing       landing                      104   103   -0.069  u_event_landing.g_stage[1].record_q[16]$_DFF_P_/Q to u_event_landing.g_stage[2].record_q[16]$_DFF_P_/D
  other         other                        453   374   +0.992  u_apb_regs.config_held_q[8]$_DFFE_PP_/Q to u_core_control.config_core_q[8]$_DFFE_PP1P_/D

The landing's own hold cells fell from 383 to 104. The bus segments keep
141 cells, 127 of them on the segment from ``u_shank3`` to the landing,
where the landing's registers capture 0.33 ns after the partition's launch
at ff with the derates. The setup path that limits the segment,
``g_event[3].valid`` to ``merge_record_q[1]``, carries none, and the
segment's least setup rose from +1.883 to +2.903 ns. Run K1 followed the
cells of its intermediate layout (commit 0cb90d9) to their paths: the
landing's and the bus segments' paths would still have met the ECO's aim
of m + g = 0.095 ns without them, the scan hops' cells are the same kind of
padding on short paths, and 166 cells of the ``other`` class sit on
``clk``/``pclk`` handshakes, for which the flow keeps hold on purpose. That
reading was not repeated on this layout.

Worst paths
-----------

The partition's tables are those of run C4, since its layout did not
change. The setup tables leave out the reset paths, which the flat check
times.

.. list-table:: Top: five worst setup paths at the slow corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Mode
     - Corner
     - Startpoint
     - Endpoint
     - Limit
     - Share (ns)
   * - +1.891
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[21]$_DFFE_PP0P_/D``
     - input budget
     - 5.500
   * - +1.904
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[23]$_DFFE_PP0P_/D``
     - input budget
     - 5.500
   * - +1.911
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[24]$_DFFE_PP0P_/D``
     - input budget
     - 5.500
   * - +1.925
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[9]$_DFFE_PP0P_/D``
     - input budget
     - 5.500
   * - +1.931
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_output_framer.snip_last_q$_DFFE_PP0P_/D``
     - input budget
     - 5.500

.. list-table:: Top: five worst hold paths at the fast corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Mode
     - Corner
     - Startpoint
     - Endpoint
     - Limit
     - Share (ns)
   * - +0.151
     - hold
     - func, shift
     - fast
     - ``u_snippet_queue.g_entry[162].entry_q[16]$_DFF_P_/Q``
     - ``u_snippet_queue.g_entry[130].entry_q[0]$_DFF_P_/SCD``
     - capture clock tree
     - 0.060
   * - +0.152
     - hold
     - func, shift
     - fast
     - ``u_event_landing.g_stage[3].record_q[8]$_DFF_P_/Q``
     - ``u_event_landing.g_stage[4].record_q[8]$_DFF_P_/D``
     - capture clock tree
     - 0.044
   * - +0.152
     - hold
     - func, shift
     - fast
     - ``u_snippet_queue.g_entry[162].entry_q[10]$_DFF_P_/Q``
     - ``u_snippet_queue.g_entry[130].entry_q[3]$_DFF_P_/SCD``
     - capture clock tree
     - 0.060
   * - +0.153
     - hold
     - func, shift
     - fast
     - ``u_event_landing.g_stage[4].record_q[23]$_DFF_P_/Q``
     - ``u_event_landing.g_stage[5].record_q[23]$_DFF_P_/SCD``
     - capture clock tree
     - 0.049
   * - +0.153
     - hold
     - func, shift
     - fast
     - ``u_event_landing.g_stage[4].record_q[13]$_DFF_P_/Q``
     - ``u_event_landing.g_stage[5].record_q[13]$_DFF_P_/SCD``
     - capture clock tree
     - 0.051

.. list-table:: Flat strip: five worst setup paths at the slow corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Mode
     - Corner
     - Startpoint
     - Endpoint
     - Limit
     - Share (ns)
   * - +0.587
     - setup
     - func
     - slow
     - ``u_shank0/beat_valid$_DFF_PP0_/Q``
     - ``u_shank0/u_event_stage.record[12]$_DFFE_PP_/D``
     - ``u_shank0``
     - 9.713
   * - +0.587
     - setup
     - func
     - slow
     - ``u_shank1/beat_valid$_DFF_PP0_/Q``
     - ``u_shank1/u_event_stage.record[12]$_DFFE_PP_/D``
     - ``u_shank1``
     - 9.713
   * - +0.587
     - setup
     - func
     - slow
     - ``u_shank2/beat_valid$_DFF_PP0_/Q``
     - ``u_shank2/u_event_stage.record[12]$_DFFE_PP_/D``
     - ``u_shank2``
     - 9.713
   * - +0.587
     - setup
     - func
     - slow
     - ``u_shank3/beat_valid$_DFF_PP0_/Q``
     - ``u_shank3/u_event_stage.record[12]$_DFFE_PP_/D``
     - ``u_shank3``
     - 9.713
   * - +0.710
     - setup
     - func
     - slow
     - ``u_shank0/beat_valid$_DFF_PP0_/Q``
     - ``u_shank0/u_event_stage.record[11]$_DFFE_PP_/D``
     - ``u_shank0``
     - 9.613

.. list-table:: Flat strip: five worst hold paths at the fast corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Mode
     - Corner
     - Startpoint
     - Endpoint
     - Limit
     - Share (ns)
   * - +0.146
     - output hold
     - func, shift, capture
     - fast
     - ``u_output_framer.evt_data_q[23]$_DFFE_PP0P_/Q``
     - ``evt_data[23]``
     - capture clock tree
     - 0.183
   * - +0.146
     - output hold
     - shift, func, capture
     - fast
     - ``u_output_framer.evt_valid_q$_DFF_PP0_/Q``
     - ``evt_valid``
     - capture clock tree
     - 0.154
   * - +0.151
     - hold
     - capture, func, shift
     - fast
     - ``u_snippet_queue.g_entry[162].entry_q[16]$_DFF_P_/Q``
     - ``u_snippet_queue.g_entry[130].entry_q[0]$_DFF_P_/SCD``
     - capture clock tree
     - 0.060
   * - +0.152
     - hold
     - capture, func, shift
     - fast
     - ``u_event_landing.g_stage[3].record_q[8]$_DFF_P_/Q``
     - ``u_event_landing.g_stage[4].record_q[8]$_DFF_P_/D``
     - capture clock tree
     - 0.044
   * - +0.152
     - hold
     - capture, func, shift
     - fast
     - ``u_snippet_queue.g_entry[162].entry_q[10]$_DFF_P_/Q``
     - ``u_snippet_queue.g_entry[130].entry_q[3]$_DFF_P_/SCD``
     - capture clock tree
     - 0.060

The tables above were generated by scripts/worst_paths.py (``make
worst-paths``) in this run.

Open
----

* Mutation bars of both levels, as in release 1.1.1 (tb/pending).
* ``strip:clock_spread`` and ``strip:bus_hold`` in tb/pending.
* ``make correlation`` was not run on this build, so the strip's gap g of
  0.045 ns rests on run R3's table for the C4 layout.
