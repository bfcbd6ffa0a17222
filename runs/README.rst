Runs
====

Each row is one run that decided something. The commit is the one the run
was made from; "+wt" means that the working tree held the changes that the
next commit in the log then took in. Slacks are in ns at the slow corner
(ss, 1.60 V, 100 C) for setup and the fast corner (ff, 1.95 V, -40 C) for
hold unless the record says otherwise. Records with more detail are in the
files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - T1
     - 0341d5e+wt
     - both
     - synthesis
     - -0.09
     - -0.79
     -
     -
     -
     - 163,293 um2 (48 entries)
     - ``t1_trial_synthesis.rst``
   * - P1
     - 0341d5e+wt
     - partition
     - placement
     - +0.322
     - 0
     - +0.317 (ss)
     -
     -
     - 151,808 um2 cells, 48.0% start
     - ``p1_partition_placement.rst``
   * - P2
     - 52111f7+wt
     - partition
     - routed, sign-off of timing, layout, DRC and LVS
     - +0.219
     - 0
     - +0.060
     - 0
     - 9, then 0
     - 359 x 919 um
     - ``p2_partition_route.rst``
   * - S1
     - 0341d5e+wt
     - top
     - placement
     - +2.148
     - 0
     - +0.089
     -
     -
     - 5,550 x 1,009 um
     - ``s1_top_placement.rst``
   * - S2
     - bb33829+wt
     - top
     - routed, GDS
     - +1.038
     - 0
     - +0.108
     - 0
     - 0
     - 5,580 x 1,015 um
     - ``s2_top_route.rst``
   * - B1
     - 30bd7e0
     - top
     - bench, coverage, mutants on RTL
     -
     -
     -
     -
     -
     -
     - ``b1_bench_mutants.rst``
   * - B2
     - f8bd26e
     - top
     - bench from random starts and in four states
     -
     -
     -
     -
     -
     -
     - ``b2_bench_fixes.rst``
   * - P3
     - f8bd26e
     - partition
     - whole sign-off run
     - +0.332
     - 0
     - +0.089
     - 0
     - 0
     - 337 x 919 um, 184,837 um2 cells
     - ``p3_partition_signoff.rst``
   * - S3
     - f8bd26e
     - top
     - routed, GDS
     - +1.614
     - 0
     - +0.095
     - 0
     - 0
     - 5,580 x 1,015 um
     - ``s3_top_route.rst``
   * - F1
     - e44de61
     - both, flat
     - flat timing and checks across levels
     - +0.868
     - 0
     - -0.027 (shift)
     - 0
     - 0
     -
     - ``f1_flat_checks.rst``
   * - ST1
     - 64d692d
     - top
     - whole sign-off run, first
     - +1.292
     - 0
     - +0.0001 (shift)
     - 0
     - 1
     - 5,580 x 1,015 um, 69.6%
     - ``st1_top_signoff_trial.rst``
   * - M1
     - d1aaa5b
     - both
     - bench, coverage, mutants with new bench cases
     -
     -
     -
     -
     -
     -
     - ``m1_mutants.rst``
   * - F2
     - 9f60267
     - both, flat
     - flat timing and checks across levels, after the top's ECO
     - +0.868
     - 0
     - +0.057
     - 0
     - 0
     -
     - ``f2_flat_checks.rst``
   * - P4
     - 9f60267
     - partition
     - whole sign-off run, SIGNOFF PASS
     - +0.332
     - 0
     - +0.089
     - 0
     - 0
     - 337 x 919 um, 64.0%
     - ``p4_partition_signoff_pass.rst``
   * - S4
     - 9f60267
     - top
     - routed with the ECO stage, GDS
     - +1.503
     - 0
     - +0.129
     - 0
     - 0
     - 5,580 x 1,015 um
     - ``s4_top_route.rst``
   * - ST2
     - 9f60267
     - top
     - whole sign-off run, SIGNOFF PASS
     - +1.597
     - 0
     - +0.038 (shift)
     - 0
     - 0
     - 5,580 x 1,015 um, 69.7%
     - ``st2_top_signoff_pass.rst``
   * - P5
     - 9fb238a+wt
     - partition
     - tree (site boxes), then global route failed
     - +0.131
     - 0
     - +0.080
     - 77% of die over
     -
     - 337 x 919 um, 64.0%
     - ``p5_partition_clock.rst``
   * - H1
     - 9fb238a+wt
     - top
     - routed with the ECO stage, GDS, flat checks, sign-off of slack and electrical
     - +1.507
     - 0
     - +0.053 (shift)
     - 0
     - 0
     - 5,580 x 1,015 um
     - ``h1_top_hold_repair.rst``
   * - C1
     - 02ad677
     - both
     - clean ``make signoff``, SIGNOFF PASS at both levels
     - +0.332, +1.597
     - 0
     - +0.089, +0.025 (shift)
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``c1_clean_signoff.rst``
   * - R1
     - 39aa36c
     - both
     - clean ``make signoff`` with the release bars, SIGNOFF PASS at both
       levels, hand-off views
     - +0.332, +1.597
     - 0
     - +0.089, +0.025 (shift)
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``r1_release.rst``
   * - B0
     - c015560 (layouts of 01bf40f)
     - both
     - power breakdown of release 1.0 at the workload
     - +0.332, +1.597
     - 0
     - +0.089, +0.025 (shift)
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``b0_power_baseline.rst``
   * - HF1
     - 230df38
     - both
     - ``make handoff`` and ``make handoff-fails``: 44 faulty read-backs
       fail on their faults
     -
     -
     -
     -
     -
     -
     - ``hf1_handoff_faults.rst``
   * - CP1
     - adc2860
     - both
     - capture timing of each level and across them
     - +0.214, +4.908 (capture)
     - 0
     - +0.050, +0.042 (capture)
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``cp1_capture_timing.rst``
   * - E1
     - 142da52
     - both
     - each corner extracted with its own rules, correlation table, ECO to
       m + g
     - +0.320, +1.948
     - 0
     - +0.157, +0.144
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``e1_extraction_correlation.rst``
   * - G1
     - aa8ed70
     - partition
     - gated partition routed, 1.739 mW at the workload; insertion over
       its ceiling
     - +0.239
     - 0
     - +0.082
     - 0
     - 0
     - 342 x 919 um
     - ``g1_partition_clock_gating.rst``
   * - G2
     - 133bf1f
     - top
     - gated top and memory ports routed, 6.17 mW own cells, 0.80 mW
       memories
     - +1.097
     - 0
     - +0.108
     - 0
     - 0
     - 5,580 x 1,015 um
     - ``g2_top_clock_gating.rst``
   * - A1
     - 805704f
     - top
     - antenna stage after the ECO, sign-off's antenna, routing and drc
       pass
     - +1.948
     - 0
     - +0.144
     - 0
     - 0
     - 5,580 x 1,015 um
     - ``a1_antenna_macro_pins.rst``
   * - CT1
     - 483edd6
     - partition
     - gates at their registers' centre, insertion 2.044 ns against 2.04
     - +0.249
     - 0
     - +0.150
     - 0
     - 0
     - 337 x 919 um
     - ``ct1_partition_clock_tree.rst``
   * - CT2
     - bf0857a
     - partition
     - weighted gated nets and a flow-built trunk, insertion 1.856 ns
     - +0.443
     - 0
     - +0.157
     - 53 edges, all with free tracks
     - 0
     - 337 x 919 um
     - ``ct2_partition_clock_tree.rst``
   * - I1
     - 5a1b2c7 to d111b07
     - both
     - integration builds: four-state gates, frozen outline, strip ECO
       threshold, capture check, flat hold miss
     - +0.308, +1.441
     - 0
     - +0.161, +0.140
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``i1_integration.rst``
   * - C2
     - 72539ed
     - both
     - clean ``make signoff``: SIGNOFF OPEN partition, FAIL top on
       mutants; stopped before the project checks
     - +0.443, +1.457
     - 0
     - +0.157, +0.134
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``c3_clean_signoff.rst``
   * - C3
     - eaefe31
     - both
     - clean ``make signoff``: SIGNOFF OPEN at both levels on the listed
       mutation bars, every project check passed but the listed flat hold
     - +0.443, +1.457 (flat +0.587)
     - 0
     - +0.157, +0.134 (flat -0.009)
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``c3_clean_signoff.rst``
   * - R2
     - 7e08bf4
     - both
     - release bars on C3's build: SIGNOFF FAIL at both levels on the
       mutation bars alone, hand-off views
     - +0.443, +1.457
     - 0
     - +0.157, +0.134
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``r2_release.rst``
   * - V4
     - 52b2e6e
     - top
     - shift-mode Liberty views of the strip in ``make handoff``, read back
       with ``scan_clk`` arcs at all 18 scan ports, and 50 faulty read-backs
       fail on their faults
     -
     -
     -
     -
     -
     -
     - ``v4_shift_views.rst``
   * - HF2
     - 39de466
     - partition
     - mean register arrival tables in ``make handoff``, read back with
       the slow table under the 2.04 ns ceiling and slow above typical
       above fast, and 65 faulty read-backs fail on their faults
     -
     -
     -
     -
     -
     -
     - ``hf2_arrival_views.rst``
   * - W1
     - e5063f7
     - both
     - one router count and common timing procedures, flow and checks
       repeated on C3's build, worst-path tables (slacks from
       ``make worst-paths``)
     - +0.310, +1.431 (flat +0.587)
     - 0
     - +0.160, +0.140 (flat -0.009)
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``w1_worst_paths.rst``
   * - V1
     - 077218e
     - both
     - bench, coverage, mutants on RTL, with a run from a random start
     -
     -
     -
     -
     -
     -
     - ``v1_random_start_resets.rst``
   * - V3
     - 606293e
     - both
     - bench, coverage, mutants with the runs ``limits`` and ``queue`` in
       place of ``latency`` and ``edges``; window peak 16 entries, strip
       26 of 30 and 13 of 20, partition 22 of 30 and 12 of 20
     -
     -
     -
     -
     -
     -
     - ``v3_window_limits.rst``
   * - V2
     - 2e1a2e5
     - top
     - routed, flat timing, checks and top sign-off timing with the
       partitions balanced to their mean register arrival; flat hold +0.061
       (func), +0.115 (shift, capture) at ff
     - +1.584 (flat +0.587)
     - 0
     - +0.142 (flat +0.061)
     - 0
     - 0
     - 5,580 x 1,015 um
     - ``v2_partition_balance.rst``
   * - C4
     - 56dbc79
     - both
     - clean ``make signoff --record`` of release 1.1.1: every sign-off
       check but the mutation bars, every project check (flat timing in
       all modes), power targets met
     - +0.443, +1.584 (flat +0.587)
     - 0
     - +0.157, +0.142 (flat +0.061)
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``c4_clean_signoff.rst``
   * - R3
     - 47b662c
     - both
     - ``signoff run --release`` on C4's build at the release commit of
       release 1.1.1: both levels fail the mutation bars, the strip's
       ``levels`` follows; ``make handoff`` read back 30 views
     - +0.443, +1.584
     - 0
     - +0.157, +0.142
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``r3_release.rst``
   * - K1
     - 37bce43
     - top
     - strip with the landing on one east tap and the taps balanced on
       their routed estimate (0cb90d9: hold cells 1,835 to 1,465, sign-off
       setup +1.003), then the core reset on planned trunks, setup repair
       to 1.8 ns with hold repair off paths under 1.7 ns, and the
       partitions' feed trimmed and aimed 0.195 ns early; hold cells 1,543,
       bus plan least setup +2.903 and hold +0.351; checks, top sign-off
       timing and electrical
     - +1.930 (flat +0.587)
     - 0
     - +0.148 (flat +0.146)
     - 0
     - 0
     - 5,580 x 1,015 um
     - ``k1_landing_tree.rst``
   * - K2
     - 278d2e6
     - strip
     - reset arcs of the six strip views traced on C3's and C4's layouts and
       written without the synchronizers' clock insertion (``rst_n`` to
       ``pclk`` at ss +3.081, was -0.949), each matched to the strip's own
       timing in ``make handoff``, and 66 faulty read-backs fail on their
       faults
     -
     -
     -
     -
     -
     -
     - ``k2_reset_arcs.rst``
   * - K3
     - 4ea777e
     - top
     - ``make doc-figures`` and ``make checks`` on C4's layouts: each
       partition's row of the clock insertion table from its arrival
       table, within 2 ps of the flat check's mean at ss and ff in the
       ``func`` and ``shift`` modes (was 0.15 to 0.44 ns later)
     -
     -
     -
     -
     -
     -
     - ``k3_insertion_rows.rst``
   * - C5
     - 20be955
     - both
     - clean ``make signoff --record`` of release 1.1.2: every sign-off
       check but the mutation bars, every project check (flat timing in
       all modes), power targets met; layouts byte-identical to C4's
       partition and K1's strip
     - +0.443, +1.930 (flat +0.587)
     - 0
     - +0.157, +0.148 (flat +0.146)
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``c5_clean_signoff.rst``
   * - R4
     - 5c66f1e
     - both
     - ``signoff run --release`` on C5's build at the release commit of
       release 1.1.2, one level after the other: both levels fail the
       mutation bars, the strip's ``levels`` follows; ``make handoff``
       read back 30 views, 66 faulty read-backs fail
     - +0.443, +1.930
     - 0
     - +0.157, +0.148
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``r4_release.rst``
   * - E2
     - 5c66f1e
     - both
     - ``make correlation`` on C5's layouts: the strip's widest hold gap
       +0.050 ns (ss, one endpoint at +0.650 ns) against its 0.045 ns
       setting, +0.022 ns at ff; the partition's +0.043 ns against
       0.08 ns
     - +0.443, +1.930
     - 0
     - +0.157, +0.148
     -
     -
     - 337 x 919 um, 5,580 x 1,015 um
     - ``e2_correlation_release_1_1_2.rst``
   * - BP1
     - 9872551
     - top
     - ``make doc-figures`` on C5's build: the bus plan's tables, equal
       to C5's bus plan check; least setup +2.903 (ss), hold +0.351 (ff)
     - +2.903 (bus)
     - 0
     - +0.351 (bus)
     -
     -
     - 5,580 x 1,015 um
     - ``bp1_bus_plan_tables.rst``
   * - PS1
     - 922299b
     - top
     - placement stage on four faulty inputs: each stops on its own
       message, none writes a placed database
     -
     -
     -
     -
     -
     - 5,580 x 1,015 um
     - ``ps1_place_stops.rst``
   * - R5
     - 39aa36c
     - both
     - release 1.0 rebuilt from a clean clone with the release bars: SIGNOFF
       PASS at both levels, every figure and check line equal to R1's;
       ``make handoff`` read back 24 views
     - +0.332, +1.597
     - 0
     - +0.089, +0.025
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``r5_release_1_0_rebuilt.rst``
   * - CI1
     - cf6aa61
     - both
     - ``.ci/run`` in a clean clone, twice: 7 passed in 1,512 and 1,500 s;
       the place stops take about 10 s; 15 sign-off jobs would save about
       2 minutes and were not kept
     -
     -
     -
     -
     -
     -
     - ``ci1_ci_time.rst``
   * - AR1
     - 8ce557e
     - both
     - testbench run ``apb_resets`` on the APB side's view of the core
       reset: 54 failures on release 1.1.2's RTL, passes on the mend
       (9e04fef); its planted fault fails
     -
     -
     -
     -
     -
     -
     - ``ar1_apb_core_reset.rst``
   * - C6
     - c9054e9
     - both
     - clean ``make signoff --record`` of release 1.1.3: every sign-off
       check but the mutation bars, every project check; the strip laid
       out again with the last column's edge kept clear and the east
       region 35 um from it, after one-track overflows at both
     - +0.443, +1.779 (flat +0.587)
     - 0
     - +0.157, +0.133 (flat +0.058)
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``c6_clean_signoff.rst``
   * - E3
     - 8f4cabe
     - strip
     - ``make correlation`` on C6's strip: widest hold gap +0.036 ns at ss,
       +0.026 ns at ff, within the ECO's 0.045 ns
     - +1.779
     - 0
     - +0.133
     -
     -
     -
     - ``r6_release.rst``
   * - R6
     - 8f4cabe
     - both
     - ``signoff run --release`` on C6's build at the release commit of
       release 1.1.3, one level after the other; ``make handoff``
       beside it
     - +0.443, +1.779
     - 0
     - +0.157, +0.133
     - 0
     - 0
     - 337 x 919 um, 5,580 x 1,015 um
     - ``r6_release.rst``
   * - CI2
     - 9487e0e
     - both
     - ``.ci/run`` in a clean clone with an empty HOME: 7 passed in 1,157 s
       alone; 1,278 s at c9054e9 with run C6 beside it
     -
     -
     -
     -
     -
     -
     - ``c6_clean_signoff.rst``
   * - TB1
     - 37ad00c, 171ef7e
     - both
     - bench and coverage groups before and after the testbench's state
       reset moved into tasks: 24 run logs identical but for path and
       wall clock; ``make four-state`` passed
     -
     -
     -
     -
     -
     -
     - ``tb1_bench_state_reset.rst``
   * - CI3
     - 37ad00c
     - both
     - ``.ci/run`` in a clean clone with an empty HOME: 7 passed in 1,197 s
       alone
     -
     -
     -
     -
     -
     -
     - ``tb1_bench_state_reset.rst``
   * - CI4
     - 171ef7e
     - both
     - ``.ci/run`` in a clean clone with an empty HOME: 7 passed in 1,148 s
       alone; mutant groups as at release 1.1.3 (22 and 26 of 30)
     -
     -
     -
     -
     -
     -
     - ``tb1_bench_state_reset.rst``
