C4: clean sign-off run of release 1.1.1
=======================================

Run C4 is one ``make signoff SIGNOFF_FLAGS=--record`` of commit 56dbc79 in
a fresh clone with an empty build folder, at the Makefile's pinned thread
counts. It took 65 minutes, with a CI run of the same commit beside it.
Its routed layouts are byte-identical to those of the layout trial of run
V2 (commit 2e1a2e5): the partition's is that of run C3, and the strip's
differs from C3's in its clock tree and its ECO.

Verdicts of run C4::

  SIGNOFF OPEN sed_shank (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN sed_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

The strip's ``mutants`` item passes its bar over all modules (26 of 30)
and misses the control bar (13 of 20). ``levels`` is open because the
partition's own run is. Every project check of ``make signoff`` passed::

  [flat timing] PASS, build/sed_shank/final.odb and build/sed_top/finish.odb, propagated clocks
  [capture timing] PASS, build/sed_shank/final.odb and build/sed_top/finish.odb
  [clock arrival] PASS, build/sed_top/finish.odb
  [bus plan] PASS: 9 segments, no negative slack
  [scan shift sed_top] PASS: 9 chains of sed_top, 22858 flops, every pattern out after its chain length
  [event latency] PASS: every shank 7 cycles, at most 10
  unit: 7 passed, 0 failed
  [sed_top finish-check] CHECK 46 passed, 0 failed
  [sed_shank clock check] PASS insertion/limit: latest 1.856 ns at u_threshold_unit.g_site[46].word[24]$_DFF_PP0_/CLK, limit 2.040 ns at ss
  ir split: PASS
  strip, with the fixed power of the memories  45.280      60.000      met

The four-state run of every testbench entry passed as well.

The flat check reads each partition's mean register arrival against the
top's::

  flat: u_shank0 mean register arrival 6.281 ns, -0.000 ns from the top's 6.281 ns   (func, ss)
  flat: u_shank1 mean register arrival 2.263 ns, -0.011 ns from the top's 2.274 ns   (func, ff)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (C3)
     - Release 1.1.1 (C4)
   * - partition setup at ss / hold at ff, sign-off
     - +0.443 / +0.157
     - +0.443 / +0.157
   * - strip setup at ss / hold at ff, sign-off
     - +1.457 / +0.134
     - +1.584 / +0.142
   * - flat setup at ss
     - +0.587
     - +0.587
   * - flat hold at ff, func / shift / capture
     - -0.009 / -0.009 / -0.009
     - +0.061 / +0.115 / +0.115
   * - capture, partition setup / hold
     - +0.310 / +0.160
     - +0.310 / +0.160
   * - capture, strip setup / hold
     - +1.731 / +0.139
     - +9.092 / +0.144
   * - partitions' mean register arrival from the top's, ss / ff
     - +0.06 / +0.14
     - -0.003 to 0.000 / -0.011 to -0.010
   * - ``clk`` pins of the partitions, worst mode, ss / ff
     - 2.7 / 1.4 ps
     - 2.9 / 1.4 ps
   * - least hop hold at ff
     - +0.530
     - +0.530
   * - least lane budget margin, late / early
     - 2.413 / 0.189
     - 2.413 / 0.189
   * - bus plan, least setup / hold
     - +2.765 / +0.344
     - +1.883 / +0.361
   * - partition clock insertion at ss
     - 1.856 ns
     - 1.856 ns
   * - static IR drop, partition / strip
     - 0.0078% / 0.30%
     - 0.0078% / 0.30%
   * - event latency, every shank
     - 7 cycles
     - 7 cycles
   * - snippets per frame
     - 31.24
     - 31.24
   * - window peak occupancy (new figure)
     -
     - 16 entries, entry 15 the highest
   * - cells, synthesized, partition / top
     - 9,784 / 13,247
     - 9,784 / 13,247

Three figures are worse than in C3. The bus plan's least setup fell from
+2.765 to +1.883 ns and the ``clk`` pin spread at ss from 2.7 to 2.9 ps
(run V2 gives the cause of the first). The strip's wire length grew by
0.4%. The C3 row of the mean arrival comes from the flat check of commit
fd26a9a on C3's inputs.

Power
-----

Sign-off power at tt, the workload run on the final netlists:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (C3), mW
     - Release 1.1.1 (C4), mW
     - Target, mW
   * - each partition
     - 1.565
     - 1.565
     - 3.0
   * - the top's own cells
     - 6.163
     - 6.204
     - 6.7
   * - the eight memories, from their Liberty view
     - 0.800
     - 0.800
     - 9
   * - the strip, with 4 mW a memory
     - 45.23
     - 45.27
     - 60

The top's own cells gained 0.041 mW, from the 20 clock buffers of the
partitions' feed and 170 more hold buffers. ``make power-breakdown`` gives
1.400, 3.257 and 8.622 mW over the run in frame beats, snippet backlog and
idle cycles (C3: 1.397, 3.262 and 8.575).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, C3
     - All modules, C4
     - Control logic, C3
     - Control logic, C4
   * - partition
     - 22 of 30
     - 22 of 30
     - 12 of 20
     - 12 of 20
   * - strip (bars 26 and 14)
     - 25 of 30
     - 26 of 30
     - 13 of 20
     - 13 of 20

The draws are those of C3, since the RTL did not change. The ``limits``
run caught the strip's survivor 30, ``u_shank3.noise_shift[0]`` stuck at
0, with a noise shift of 1 at a threshold of 1.0. No other verdict moved.
Run V3 gives a one-line reason for each remaining survivor, and none can
be reached from the ports: nine partition and five strip survivors lie in
window entries 16 to 31, their age tests and the pickers above entry 15,
which the Specification (Suppression window) shows are never written; the
rest are clock gate enables and reset terms over registers that hold or
are read only with their valid, one dropped reset that the clock clears,
and one queue flag that a header push never meets. This was the third
attempt at the bars, after the release 1.0 bench (C3) and a longer proof
(release 1.1), and the misses stay in tb/pending.

Testbench and model against release 1.0
---------------------------------------

``git diff 39aa36c 56dbc79 -- tb model`` adds 584 lines to tb/sed_tb.sv
and removes none, and changes tb/pending. The model, the bench package and
the memory model are unchanged. The additions are:

- ``+test=`` takes a list of tests that run one after another in one
  simulation, each from both resets and a fresh bench state, so that
  ``latency,sites,bursts`` and ``retire,edges`` share two runs;
- ``random_resets`` (run V1), started from random register values with
  ``+verilator+rand+reset+2 +verilator+seed+178``;
- ``limits`` and ``queue`` (run V3).

All twelve runs took 33 s in the strip's sign-off and 43 s in the
partition's (the ``rtl_simulation_s`` figure), against 40 s.

Worst paths
-----------

From ``make worst-paths`` of run C4 (scripts/worst_paths.py). The limit is
the unit with the largest share of the data path delay, or the launch or
capture clock tree where the skew is larger, or the port budget for a
port. The partition's worst setup here is +0.310 ns where its sign-off
reads +0.443 ns on the same path, because each timer picks the register
nearest the mean arrival, to which the port budget counts, from its own
parasitics (run W1).

.. list-table:: Partition: five worst setup paths at ss and hold paths at ff, run C4
   :header-rows: 1

   * - Slack
     - Check
     - Mode
     - Startpoint
     - Endpoint
     - Limited by (ns)
   * - +0.310
     - output setup
     - func, shift
     - ``scan_lockup_2/Q``
     - ``scan_out[2]``
     - output budget (4.197)
   * - +0.347
     - output setup
     - func, shift
     - ``scan_lockup_6/Q``
     - ``scan_out[6]``
     - output budget (4.197)
   * - +0.352
     - output setup
     - func, shift
     - ``scan_lockup_4/Q``
     - ``scan_out[4]``
     - output budget (4.197)
   * - +0.355
     - output setup
     - func, shift
     - ``scan_lockup_5/Q``
     - ``scan_out[5]``
     - output budget (4.197)
   * - +0.356
     - output setup
     - func, shift
     - ``scan_lockup_3/Q``
     - ``scan_out[3]``
     - output budget (4.197)
   * - +0.160
     - output hold
     - func, shift
     - ``g_history[3].sample[4]$_DFF_P_/Q``
     - ``hist_e_sample[34]``
     - sed_shank top logic (0.234)
   * - +0.161
     - output hold
     - func, shift
     - ``g_history[1].sample[0]$_DFF_P_/Q``
     - ``hist_e_sample[10]``
     - sed_shank top logic (0.154)
   * - +0.162
     - hold
     - func, shift
     - ``g_history[3].sample[2]$_DFF_P_/Q``
     - ``g_history[2].sample[0]$_DFF_P_/SCD``
     - capture clock tree (0.096)
   * - +0.163
     - output hold
     - func, shift
     - ``cfg_w_threshold[4]$_DFF_PP1_/Q``
     - ``cfg_w_threshold[4]``
     - sed_shank top logic (0.151)
   * - +0.164
     - output hold
     - func, shift
     - ``g_history[2].sample[8]$_DFF_P_/Q``
     - ``hist_e_sample[28]``
     - sed_shank top logic (0.157)

.. list-table:: Top: five worst setup paths at ss and hold paths at ff, run C4
   :header-rows: 1

   * - Slack
     - Check
     - Mode
     - Startpoint
     - Endpoint
     - Limited by (ns)
   * - +1.511
     - setup
     - func
     - ``snip_ready``
     - ``u_snippet_extractor.queue_count_q[1]$_DFF_PP0_/D``
     - input budget (5.500)
   * - +1.557
     - setup
     - func
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[18]$_DFFE_PP0P_/D``
     - input budget (5.500)
   * - +1.676
     - setup
     - func
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[13]$_DFFE_PP0P_/D``
     - input budget (5.500)
   * - +1.678
     - setup
     - func
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[3]$_DFFE_PP0P_/D``
     - input budget (5.500)
   * - +1.687
     - setup
     - func
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[24]$_DFFE_PP0P_/D``
     - input budget (5.500)
   * - +0.143
     - hold
     - shift
     - ``apb_pwdata[16]``
     - ``u_apb_regs.config_q[6]$_DFFE_PP0P_/D``
     - sed_top top logic (0.374)
   * - +0.150
     - hold
     - func, shift
     - ``u_history_writer1.g_word[0].data_q[9]$_DFF_P_/Q``
     - ``u_history_writer1.second_row_q[0]$_DFFE_PP_/SCD``
     - capture clock tree (0.054)
   * - +0.150
     - hold
     - func, shift
     - ``u_snippet_queue.g_entry[129].entry_q[19]$_DFF_P_/Q``
     - ``u_snippet_queue.g_entry[161].entry_q[5]$_DFF_P_/SCD``
     - capture clock tree (0.069)
   * - +0.150
     - hold
     - func, shift
     - ``u_event_landing.g_stage[4].record_q[11]$_DFF_P_/Q``
     - ``u_event_landing.g_stage[0].record_q[11]$_DFF_P_/SCD``
     - capture clock tree (0.054)
   * - +0.151
     - hold
     - func, shift
     - ``u_event_landing.g_hold[3].record_q[27]$_DFF_P_/Q``
     - ``u_event_landing.g_hold[2].record_q[27]$_DFF_P_/SCD``
     - capture clock tree (0.056)

.. list-table:: Flat strip: five worst setup paths at ss and hold paths at ff, run C4
   :header-rows: 1

   * - Slack
     - Check
     - Mode
     - Startpoint
     - Endpoint
     - Limited by (ns)
   * - +0.587
     - setup
     - func
     - ``u_shank0/beat_valid$_DFF_PP0_/Q``
     - ``u_shank0/u_event_stage.record[12]$_DFFE_PP_/D``
     - u_shank0 (9.713)
   * - +0.587
     - setup
     - func
     - ``u_shank1/beat_valid$_DFF_PP0_/Q``
     - ``u_shank1/u_event_stage.record[12]$_DFFE_PP_/D``
     - u_shank1 (9.713)
   * - +0.587
     - setup
     - func
     - ``u_shank2/beat_valid$_DFF_PP0_/Q``
     - ``u_shank2/u_event_stage.record[12]$_DFFE_PP_/D``
     - u_shank2 (9.713)
   * - +0.587
     - setup
     - func
     - ``u_shank3/beat_valid$_DFF_PP0_/Q``
     - ``u_shank3/u_event_stage.record[12]$_DFFE_PP_/D``
     - u_shank3 (9.713)
   * - +0.710
     - setup
     - func
     - ``u_shank0/beat_valid$_DFF_PP0_/Q``
     - ``u_shank0/u_event_stage.record[11]$_DFFE_PP_/D``
     - u_shank0 (9.613)
   * - +0.061
     - output hold
     - func
     - ``scan_lockup_6/Q``
     - ``scan_out[6]``
     - capture clock tree (0.227)
   * - +0.079
     - output hold
     - func
     - ``scan_lockup_5/Q``
     - ``scan_out[5]``
     - capture clock tree (0.211)
   * - +0.087
     - output hold
     - func
     - ``scan_lockup_7/Q``
     - ``scan_out[7]``
     - capture clock tree (0.170)
   * - +0.102
     - output hold
     - func
     - ``scan_lockup_4/Q``
     - ``scan_out[4]``
     - capture clock tree (0.220)
   * - +0.114
     - output hold
     - func
     - ``scan_lockup_3/Q``
     - ``scan_out[3]``
     - sed_top top logic (0.207)


The partition's setup is limited by the scan outputs' budget of 4.197 ns,
and its hold by the east history lane outputs. The strip's setup is
limited by ``snip_ready``'s input budget into the extractor and the
framer, and its hold by scan hops inside the writers, the queue and the
landing, where the capture clock arrives later. The flat setup lies inside
each partition's event stage, and the flat hold at the scan outputs of the
strip, timed in the functional mode against the falling edge.

Open
----

- The partition's mutation bars (22 of 30 and 12 of 20) and the strip's
  control bar (13 of 20), in tb/pending with the three attempts.
- The memories' figures are estimates (typical-only model).
- The bus plan's least setup and the ``clk`` pin spread are worse than in
  C3, as above.
