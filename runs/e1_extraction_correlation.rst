E1: extraction of each corner and the ECO's hold gap
====================================================

In release 1.0 the strip's least hold slack at sign-off was +0.025 ns, in
shift mode at ff on the ``clk`` to ``pclk`` counter crossing
(``u_apb_regs.counters_q[26]``), where the flow's own timing read about
+0.13 ns. The gap was larger than the ECO's 0.05 ns hold margin, so the ECO
could not protect the margin.

Cause
-----

Sign-off extracts each corner afresh from the DEF, with the kit's calibre
rules of that corner (``rules.openrcx.sky130A.max.calibre`` at ss,
``nom`` at tt, ``min`` at ff) and each cut layer's resistance from the
kit's nominal technology LEF (mcon 9.3, via 4.5, via2 and via3 3.41, via4
0.38 ohm). It then times each mode and corner in a session of its own, with
that corner's Liberty and SPEF. The flow extracted both corners with the
platform's single ``rcx_patterns.rules``, with no via resistance, and
timed both corners with that one SPEF. The partition's three timing views
were written from the same single extraction.

On the release 1.0 strip, in shift mode at ff, the layout tool's timer read
sign-off's SPEF with 0 to 0.109 ns less hold slack than sign-off on the
worst endpoints, never more. OpenROAD, the timer that sign-off runs, read
the flow's SPEF in a session of this run's own with 0 to 0.114 ns more. The
parasitics, not the timers, made the gap. With the fast corner loaded alone
the flow's hold slack of its 50 worst endpoints rose by only 1 to 8 ps.

Fix
---

The route, ECO and finish stages of both levels now extract slow with the
maximum and fast with the minimum calibre rules, with the kit's via
resistance, write one SPEF per corner and read each with ``read_spef
-corner``. Each timing view of the partition is written in a session of
its own with the rules of its corner (nominal for typical). The ECO of both
levels repairs every endpoint under m + g in every mode and corner, with
m = 0.05 ns and g = 0.08 ns, the widest hold gap left after the extraction
change.

Correlation
-----------

``make correlation`` times the final layout as the flow does, with its own
SPEF of each corner and the mode named as sign-off names it, and joins the
slacks with sign-off's per-endpoint slacks (``timing/MODE/CORNER/sta.tsv``
of ``make signoff-timing-LEVEL``). Each row takes the 50 worst endpoints at
sign-off and the 50 worst in the flow. The gap is flow minus sign-off, in
ns, so a positive hold gap is optimism in the flow.

The three builds are: before, release 1.0 as built at commit 01bf40f;
step 1, commit 7c452f5 with the ECO margin unchanged; after, commit
142da52. The partition's layout of step 1 is that of release 1.0, since its
ECO repaired nothing either time; its sign-off slacks are the same to the
picosecond. The strip's layout changed at each step, because its synthesis
reads the partition's new views.

.. list-table:: Widest hold gap (flow minus sign-off, ns)
   :header-rows: 1

   * - Level, mode, corner
     - Before
     - Step 1
     - After
   * - sed_shank func ss
     - +0.050
     - +0.043
     - +0.081
   * - sed_shank func ff
     - +0.028
     - +0.021
     - +0.021
   * - sed_shank shift ss
     - +0.090
     - +0.080
     - +0.081
   * - sed_shank shift ff
     - +0.028
     - +0.021
     - +0.021
   * - sed_top func ss
     - +0.055
     - +0.037
     - +0.041
   * - sed_top func ff
     - +0.030
     - +0.017
     - +0.014
   * - sed_top shift ss
     - +0.204
     - +0.037
     - +0.041
   * - sed_top shift ff
     - +0.114
     - +0.040
     - +0.014

.. list-table:: Least slack at sign-off (timing group only, ns)
   :header-rows: 1

   * - Level
     - Check
     - Before
     - Step 1
     - After
   * - sed_shank
     - hold
     - +0.089 (ff)
     - +0.089 (ff)
     - +0.157 (ff)
   * - sed_shank
     - setup
     - +0.332 (ss)
     - +0.332 (ss)
     - +0.320 (ss)
   * - sed_top
     - hold
     - +0.025 (shift, ff)
     - +0.125 (ff)
     - +0.144 (func, ff)
   * - sed_top
     - setup
     - +1.597 (func, ss)
     - +0.679 (func, ss)
     - +1.948 (func, ss)

Setup gaps after the change lie between -0.291 and +0.024 ns at both
levels, so the flow is pessimistic on setup, most at ss in the partition
(mean -0.125 ns). Sign-off's report of the strip after the change:

::

  figures: period_ns=12.195 setup_slack_ns=1.9483 hold_slack_ns=0.14379
  SIGNOFF PARTIAL sed_top (not signed off): 8 passed

The ECO added 413 cells to the partition (its worst hold slack at ff was
+0.068 ns against 0.13 ns) and 491 to the strip (+0.002 ns in shift mode at
ff). The strip's step 1 setup slack of +0.679 ns was on the partitions'
``rst_n`` inputs, which sign-off had at +3.54 ns before. The partition's
``rst_n`` setup arc in the slow view moved by only 0.05 to 0.09 ns with
the new rules, so the loss came with the strip's new synthesis and
placement, and after the change the same inputs had +3.34 ns again.

What was not checked
--------------------

- The ss hold gap of the partition after the change, +0.081 ns, is 1 ps
  over g. It lies on endpoints with over 0.5 ns of hold slack, and no ss
  endpoint of either level is near m + g.
- The widest gap at ss in the partition comes from endpoints that only the
  flow's 50 worst list holds. The flow's own extractor, at the same rules,
  gives 7 to 10% more total wire capacitance than sign-off's.
- Sign-off was run with ``--only timing`` for the three builds, and with
  ``--only placement,routing,antenna,grid`` after the change. The strip then
  fails antenna on two nets into macro pins (``u_shank3/cfg_e_threshold[4]``
  at a met3 side-area ratio of 985, ``u_sram0.u_macro/din0[2]`` at 1142,
  both against 400). They are already there after routing, before the ECO,
  and the flow's own antenna check finds none. The partition passes those
  groups. No other group was run, and no full sign-off.
- The flow's finish notes and ``make doc-figures`` now read the partition's
  latest clock arrival at ss as 2.102 ns (mean 1.993 ns) with the maximum
  rules, over the 2.04 ns ceiling. The clock insertion check still extracts
  with the platform's rules and reads 2.034 ns. Sign-off's mean arrival at
  ss stayed at 1.926 ns. The tree was not changed.
- The hand-off export and the strip's own timing views extract with the
  kit's rules of each corner but without the via resistance.
