R5: release 1.0 rebuilt
=======================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
39aa36c (release 1.0) with an empty build folder, at that commit's own
thread counts, then ``make handoff`` and ``make
check-event-latency-synth`` in the same clone, as run R1 did. It ran
beside runs E2 and PS1, a few minutes each. The sign-off took 34.5
minutes, the hand-off 47 seconds. The sign-off command was version 1.6d,
the version of run R1.

Verdicts::

  SIGNOFF PASS sed_shank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS sed_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass the release bars, as in R1. ``record`` passed at both
levels (17 and 18 items) against runs/signoff.csv of that commit, which
holds run C1's figures.

Against run R1
--------------

The sign-off figures of both levels equal R1's line for line:

::

  figures: ... synth_cells=9679 ... power_mw=7.2434 period_ns=12.195 setup_slack_ns=0.33229 hold_slack_ns=0.089231 timed_endpoints=20037 exceptions=1 excepted_endpoints=0
  figures: ... synth_cells=13816 ... power_mw=110.73 period_ns=12.195 setup_slack_ns=1.5971 hold_slack_ns=0.02497 timed_endpoints=28755 exceptions=13 excepted_endpoints=254 max_delays_ns=12.195

So does every verdict line of the sign-off command's groups and every
summary line of the project checks, compared with R1's log after sorting
and without their run times:

::

  [flat timing func fast] worst hold slack 0.061 ns (func_fast)
  [flat timing func fast] partition hops: least hold slack 0.376 ns, u_shank2 to u_shank3 at u_shank3/evt_e_record[91]$_DFF_P_/D
  [flat timing shift fast] worst hold slack 0.048 ns (shift_fast)
  [flat timing] PASS, build/sed_shank/final.odb and build/sed_top/finish.odb, propagated clocks
  [clock arrival] PASS, build/sed_top/finish.odb
  [bus plan] PASS: 9 segments, no negative slack
  [event latency] PASS: every shank 7 cycles, at most 10
  [sed_shank check] CHECK 29 passed, 0 failed
  [sed_top check] CHECK 46 passed, 0 failed
  [sed_shank clock check] PASS insertion/limit: latest 2.033 ns at u_threshold_unit.g_site[42].word[11]$_DFF_PP0_/CLK, limit 2.040 ns at ss
  ir split: PASS

``make handoff`` wrote and read back 24 views of commit 39aa36c (no
``+dirty`` mark), and every one of its lines equals R1's but the times.
On the synthesized netlists every shank takes 7 cycles, as in R1.

The groups ran in another order than in R1, since they run side by side,
and the mutants group took 682 and 826 seconds at the two levels.

Not compared
------------

R1's build is no longer on this machine, so the layouts, the GDS files and
the hand-off manifest's checksums were compared with nothing; only the
figures and report lines above were. Release 1.0's commit was not changed.
