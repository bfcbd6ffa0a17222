W1: common timing procedures and the worst-path tables
=======================================================

This run moved code that the layout stages and the timing checks repeated
into common procedures, and added ``make worst-paths``, which lists the five
worst setup and hold paths of each level and of the flat strip with what
limits each. It ran on a copy of release 1.1's build of run C3, at commit
e5063f7. The changes are commits 32cb031 to e5063f7. You repeat it with::

  make sed_shank sed_top-gds
  make -k check-capture-timing check-flat-timing
  make -k check-flat-timing-fails check-flat-hops-fails check-capture-timing-fails
  make worst-paths worst-paths-fails router-check-fails

What changed
------------

.. list-table::
   :header-rows: 1

   * - Procedure
     - File
     - Called by
   * - ``router_violations``: runs the router's check on the routed wires and
       counts its markers, and fails when the check writes no report
     - ``flow/common/stage.tcl``
     - the ECO of both levels, the antenna repair, the top's final stage
   * - ``check_worst_slacks``: writes the paths report and the worst-path
       list, and adds a miss for a negative or untimed side
     - ``scripts/timing_common.tcl``
     - ``scripts/level_timing.tcl``, ``scripts/flat_timing.tcl``
   * - ``timing_verdict``: writes the summary and gives PASS or FAIL
     - ``scripts/timing_common.tcl``
     - ``scripts/level_timing.tcl``, ``scripts/flat_timing.tcl``

A flat miss now names its worst path's endpoint and startpoint, as a level
miss already did. Nothing else in the checks' output changed.

``make router-check-fails`` is new and runs in ``make ci-flow``. Every
count of the rerun flow is zero, so this case shows that the procedure
counts what it should. It draws a 40 um met2 bar of one signal net across
the middle of the partition's final layout and expects no marker before
and some after::

  [router check bad case] 0 markers on the final layout
  [router check bad case] drew a 40 um met2 bar of _00150_ at the core's centre
  [router check bad case] 47 markers with the bar

Figures before and after
------------------------

The new procedure in ``flow/common/stage.tcl`` renews every layout stage's
stamp, so both levels ran again from the floorplan to the abstracts. All
57 databases, DEFs, abstracts, views and GDS files of the two levels are
byte for byte the same as C3's (``final.def`` of the partition
9c23dd3f..., ``finish.def`` of the top 70f29f12...). The GDS merges did
not even run again, because their stamps read only those files. The
``flow:`` lines of every stage log match C3's, among them:

.. list-table::
   :header-rows: 1

   * - Count
     - C3
     - W1
   * - ``sed_shank`` ECO: router violations, antenna violations
     - 0, 0
     - 0, 0
   * - ``sed_top`` ECO: router violations, antenna violations
     - 0, 0
     - 0, 0
   * - ``sed_top`` final layout: router violations, antenna violations
     - 0, 0
     - 0, 0
   * - antenna stage of either level: repair rounds, violating pins
     - 0, 0
     - 0, 0

The capture and flat timing checks gave the same numbers and verdicts.
All 40 summaries, hop tables, lane budget tables, clock pair tables,
constraint reports and paths reports are byte for byte the same as the C3
copies. The logs differ from C3's in two kinds of line only. The tied-lane
line took its new wording in commit c6ab4e0, before this run, and the flat
FAIL lines now name the path::

  < flat: FAIL hold slack -0.009 ns
  > flat: FAIL hold slack -0.009 ns at snip_valid from u_output_framer.snip_valid_q$_DFFE_PP0P_/Q

Capture passes at both levels, and flat timing fails at ff in each of its
three modes on that endpoint and passes at ss, as in C3. The three bad
cases still fail on their faults. The scripts of commit c6ab4e0, run on the
same faulty inputs, gave the same summaries and the same figures:

.. list-table::
   :header-rows: 1

   * - Bad case
     - Fault seen, before and after
   * - late lane
     - setup slack -5.877 ns, ``u_shank2/evt_w_record[0]`` 16.051 ns after
       the edge against a 4.00 ns budget
   * - partition hops
     - hop ``u_shank1`` to ``u_shank2``: hold slack -0.408 ns
   * - late ``scan_pclk``, level and flat
     - hold slack -0.229 ns at ``u_apb_regs.counters_q[57]``

Worst paths
-----------

``make worst-paths`` times each level alone on its final layout, with the
checks' own extraction and the sign-off constraints, in the func and shift
modes at ss and ff, one corner a session. The flat strip is timed in the
flat check's six sessions (func, shift and capture). Setup is taken at ss
and hold at ff. A path that two modes time alike is listed once, with both
modes. The target took 56 s, and it is in ``make signoff``'s list of
checks. It gave the same tables again at commit 9611940, which only clears
old lists before each session.

The limit of a path is what takes the most of its time. The data delay,
from the launching register's output or the input port to the endpoint, is
split by unit: the top instance that holds each cell (``u_shank2`` in the
flat strip, ``u_apb_regs`` at the top), with ports and cells outside any
unit counted as the level's top logic. The clock skew against the path
(launch later than capture for setup, capture later than launch for hold,
with the common path's pessimism credited) competes as the launch or the
capture clock tree. For setup the external delay of a port competes as the
input or output budget. The share column gives the winner's time.

The table generator fails on a session that did not reach its summary, on
a missing file and on any line it cannot read, and it checks each list's
worst slack against the session's summary. ``make worst-paths-fails``
shows it failing on a list with a slack that is not a number and on a
missing session. A crash in a session fails the step as well. An early
version of the skew reading stopped on the top's ``rst_n`` bound, and the
step failed::

  [worst paths sed_top shift slow] FAILED: no summary or a faulty log, see build/checks/final/worst_paths/sed_top/shift_slow.log

The tables below are the fragments that ``make worst-paths``
(``scripts/worst_paths.py``) wrote in run W1.

.. list-table:: sed_shank: five worst setup paths at the slow corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Mode
     - Corner
     - Startpoint
     - Endpoint
     - Limit
     - Share (ns)
   * - +0.310
     - output setup
     - func, shift
     - slow
     - ``scan_lockup_2/Q``
     - ``scan_out[2]``
     - output budget
     - 4.197
   * - +0.347
     - output setup
     - func, shift
     - slow
     - ``scan_lockup_6/Q``
     - ``scan_out[6]``
     - output budget
     - 4.197
   * - +0.352
     - output setup
     - func, shift
     - slow
     - ``scan_lockup_4/Q``
     - ``scan_out[4]``
     - output budget
     - 4.197
   * - +0.355
     - output setup
     - func, shift
     - slow
     - ``scan_lockup_5/Q``
     - ``scan_out[5]``
     - output budget
     - 4.197
   * - +0.356
     - output setup
     - func, shift
     - slow
     - ``scan_lockup_3/Q``
     - ``scan_out[3]``
     - output budget
     - 4.197

.. list-table:: sed_shank: five worst hold paths at the fast corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Mode
     - Corner
     - Startpoint
     - Endpoint
     - Limit
     - Share (ns)
   * - +0.160
     - output hold
     - func, shift
     - fast
     - ``g_history[3].sample[4]$_DFF_P_/Q``
     - ``hist_e_sample[34]``
     - sed_shank top logic
     - 0.234
   * - +0.161
     - output hold
     - func, shift
     - fast
     - ``g_history[1].sample[0]$_DFF_P_/Q``
     - ``hist_e_sample[10]``
     - sed_shank top logic
     - 0.154
   * - +0.162
     - hold
     - func, shift
     - fast
     - ``g_history[3].sample[2]$_DFF_P_/Q``
     - ``g_history[2].sample[0]$_DFF_P_/SCD``
     - capture clock tree
     - 0.096
   * - +0.163
     - output hold
     - func, shift
     - fast
     - ``cfg_w_threshold[4]$_DFF_PP1_/Q``
     - ``cfg_w_threshold[4]``
     - sed_shank top logic
     - 0.151
   * - +0.164
     - output hold
     - func, shift
     - fast
     - ``g_history[2].sample[8]$_DFF_P_/Q``
     - ``hist_e_sample[28]``
     - sed_shank top logic
     - 0.157

.. list-table:: sed_top: five worst setup paths at the slow corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Mode
     - Corner
     - Startpoint
     - Endpoint
     - Limit
     - Share (ns)
   * - +1.431
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_snippet_extractor.queue_count_q[1]$_DFF_PP0_/D``
     - input budget
     - 5.500
   * - +1.542
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[24]$_DFFE_PP0P_/D``
     - input budget
     - 5.500
   * - +1.562
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[20]$_DFFE_PP0P_/D``
     - input budget
     - 5.500
   * - +1.563
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[21]$_DFFE_PP0P_/D``
     - input budget
     - 5.500
   * - +1.577
     - setup
     - func
     - slow
     - ``snip_ready``
     - ``u_output_framer.snip_data_q[16]$_DFFE_PP0P_/D``
     - input budget
     - 5.500

.. list-table:: sed_top: five worst hold paths at the fast corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Mode
     - Corner
     - Startpoint
     - Endpoint
     - Limit
     - Share (ns)
   * - +0.140
     - hold
     - func, shift
     - fast
     - ``u_history_writer3.g_word[0].data_q[8]$_DFF_P_/Q``
     - ``u_sram6.u_macro/din0[8]``
     - capture clock tree
     - 0.078
   * - +0.140
     - hold
     - shift
     - fast
     - ``apb_pwdata[26]``
     - ``u_apb_regs.config_q[13]$_DFFE_PP1P_/D``
     - sed_top top logic
     - 0.361
   * - +0.141
     - hold
     - func, shift
     - fast
     - ``u_event_landing.g_stage[5].record_q[18]$_DFF_P_/Q``
     - ``u_event_landing.g_hold[3].record_q[18]$_DFF_P_/D``
     - capture clock tree
     - 0.056
   * - +0.142
     - hold
     - func, shift
     - fast
     - ``u_snippet_extractor.g_queue[1].entry_frame_q[2]$_DFF_P_/Q``
     - ``u_snippet_extractor.g_queue[0].entry_frame_q[3]$_DFF_P_/SCD``
     - capture clock tree
     - 0.062
   * - +0.142
     - hold
     - shift
     - fast
     - ``apb_paddr[0]``
     - ``u_apb_regs.prdata_q[2]$_SDFF_PP0_/D``
     - sed_top top logic
     - 0.335

.. list-table:: flat: five worst setup paths at the slow corner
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

.. list-table:: flat: five worst hold paths at the fast corner
   :header-rows: 1

   * - Slack (ns)
     - Check
     - Mode
     - Corner
     - Startpoint
     - Endpoint
     - Limit
     - Share (ns)
   * - -0.009
     - output hold
     - func, shift
     - fast
     - ``u_output_framer.snip_valid_q$_DFFE_PP0P_/Q``
     - ``snip_valid``
     - capture clock tree
     - 0.319
   * - +0.017
     - output hold
     - func, shift
     - fast
     - ``u_output_framer.evt_valid_q$_DFF_PP0_/Q``
     - ``evt_valid``
     - capture clock tree
     - 0.331
   * - +0.021
     - output hold
     - func, shift
     - fast
     - ``u_output_framer.evt_data_q[6]$_DFFE_PP0P_/Q``
     - ``evt_data[6]``
     - capture clock tree
     - 0.357
   * - +0.024
     - output hold
     - func, shift
     - fast
     - ``u_output_framer.snip_data_q[30]$_DFFE_PP0P_/Q``
     - ``snip_data[30]``
     - capture clock tree
     - 0.354
   * - +0.026
     - output hold
     - func, shift, capture
     - fast
     - ``u_output_framer.snip_data_q[7]$_DFFE_PP0P_/Q``
     - ``snip_data[7]``
     - capture clock tree
     - 0.354

The partition's setup is bounded by the ``scan_out`` lock-up latches, whose
port budget is half a period. The top's setup starts at ``snip_ready``,
whose 5.5 ns input budget takes most of the cycle. In the strip the worst
setup path stays inside each partition, from ``beat_valid`` to the event
stage, with 9.7 ns of data delay. Four of the partition's five worst hold
paths end at output ports, where the output buffer is the largest term.
Three of the top's five are register hops on which the capture clock
arrives later than the launch clock. The strip's failing ``snip_valid``
hold and the next four output ports are limited by the capture clock too:
the top's outputs are timed from the strip's mean clock arrival, 0.32 to
0.36 ns after the output registers' own clock.

The worst slacks against sign-off's figures of run C3:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Sign-off, C3
     - ``make worst-paths``, W1
     - Difference
   * - partition setup, ss
     - +0.443
     - +0.310
     - -0.133
   * - partition hold, ff
     - +0.157
     - +0.160
     - +0.003
   * - top setup, ss
     - +1.457
     - +1.431
     - -0.026
   * - top hold, ff
     - +0.134
     - +0.140
     - +0.006
   * - flat setup, ss
     - +0.587
     - +0.587
     - 0
   * - flat hold, ff
     - -0.009
     - -0.009
     - 0

The flat figures are the flat check's own, so they agree. The partition's
worst setup path is the same in both (``scan_lockup_2`` to ``scan_out[2]``),
but its output budget counts from the register clock pin nearest the mean
clock arrival, which each timer picks from its own parasitics. Sign-off
picked ``u_threshold_unit.g_site[68].word[29]`` (1.701 ns after the edge at
ss) and this check ``u_threshold_unit.g_site[93].word[13]`` (1.532 ns), so
the required time is 0.169 ns earlier here, less 0.034 ns of common path
credit. The partition's capture check and the flow's final report give
+0.310 and +0.308 ns on the same path. The top's worst setup path is also
the same (``snip_ready`` to ``u_snippet_extractor.queue_count_q[1]``), with
launch and capture clock arrivals some 25 ps apart between the two
extractions. Sign-off's worst hold endpoints (``g_history[2].sample[0]`` of
the partition, ``u_snippet_extractor.g_queue[0].entry_data_q[7]`` of the
top) are third in the partition's list and outside the top's five here.

What was not checked
--------------------

- The antenna repair's call of the router count was not reached, because
  neither level needed a repair round. ``make router-check-fails`` runs
  the procedure itself.
- The data delay leaves out the launching register's clock-to-output
  delay, and no share holds the setup or hold time or the clock
  uncertainty. The limit is the largest single term under that rule, not
  a full budget of the path.
- The skew and the input delay are read from the timer's text report of
  each listed path. A change of that report's layout stops the session, so
  it would show, not pass.
- The input budget assumes a single-cycle path. No multicycle path is among
  the listed ones.
- The flat setup list holds one path four times, once in each partition.
- The typical corner was not timed.
- A whole ``make signoff`` was not run. ``make worst-paths`` was added to
  its list of checks and run on its own.
- The flow ran with the Makefile's thread counts (6 for the partition and 4
  for the top) confined to four processors, so that the layouts could
  repeat exactly.
