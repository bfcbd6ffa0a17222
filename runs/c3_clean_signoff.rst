C2 and C3: clean sign-off runs of release 1.1
=============================================

Both runs are one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with an empty build folder, at pinned thread counts. C2 ran commit 72539ed
and C3 commit eaefe31. The two commits differ only in tb/pending and in
texts, and C3 repeated every figure of C2's sign-off reports; only the
testbench's simulation time differs.

C2 stopped before the project's checks. The strip's draw of mutants failed
its bars, so the strip's sign-off exited with FAIL and make did not go on::

  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
  SIGNOFF FAIL sed_top (not signed off): 28 passed; failed: mutants; open: levels; not applicable: frozen, rebuilt, faults, record

The strip's draw reaches into the partitions' window and into the new
gate enables. Its survivors were read one by one, and none changes an
output that a port input can reach (tb/pending gives each cause). The
testbench is locked at its release 1.0 text, so the miss was listed in
tb/pending beside the partition's, and C3 ran the whole sequence again.

Verdicts of run C3 (39 minutes)::

  SIGNOFF OPEN sed_shank (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN sed_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

``levels`` is open at the top only because the partition's own run is
open. Every project check passed except flat timing, which fails on one
endpoint at ff in each mode::

  [flat timing func fast] FAIL hold slack -0.009 ns
  [capture timing] PASS, build/sed_shank/final.odb and build/sed_top/finish.odb
  [clock arrival] PASS, build/sed_top/finish.odb
  [bus plan] PASS: 9 segments, no negative slack
  [scan shift sed_top] PASS: 9 chains of sed_top, 22858 flops, every pattern out after its chain length
  [event latency] PASS: every shank 7 cycles, at most 10
  unit: 7 passed, 0 failed
  [sed_shank check] CHECK 29 passed, 0 failed
  [sed_top finish-check] CHECK 46 passed, 0 failed
  [sed_shank clock check] PASS insertion/limit: latest 1.856 ns at u_threshold_unit.g_site[46].word[24]$_DFF_PP0_/CLK, limit 2.040 ns at ss
  ir split: PASS
  strip, with the fixed power of the memories  45.234      60.000      met

The four-state run of every testbench entry passed as well.

The endpoint is the top's ``snip_valid`` output, timed against the
strip-wide mean clock arrival. The top's own sign-off reads +0.313 ns there
(run I1), and tb/pending lists the miss with its cause.

Figures of run C3
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Strip
   * - worst setup slack, ss (ns)
     - +0.443
     - +1.457 (flat +0.587)
   * - worst hold slack, ff (ns)
     - +0.157
     - +0.134 (flat -0.009)
   * - capture, setup at ss / hold at ff (ns)
     - +0.310 / +0.160
     - +1.731 / +0.139
   * - power at the workload, tt (mW)
     - 1.565 (clock network 1.300)
     - 45.228, of which 6.163 in the top's own cells, 0.800 in the
       memories' Liberty view and 32 fixed (estimate)
   * - static IR drop
     - 0.0078%
     - 0.30% (estimate, 4 mW per memory)
   * - clock insertion at ss, clock check
     - 1.856 ns
     -
   * - ``clk`` pins of the partitions
     -
     - 2.7 ps at ss, 1.4 ps at ff
   * - least hop hold, ff
     -
     - +0.530 ns
   * - bus plan, least setup / hold
     -
     - +2.765 / +0.344 ns
   * - cells, synthesized
     - 9,784
     - 13,247
   * - mutants, all / control
     - 22 of 30 / 12 of 20
     - 25 of 30 / 13 of 20

Power breakdown by class of cycle (``make power-breakdown``, cells and
memories without the fixed 4 mW a memory, mW over the whole run):

.. list-table::
   :header-rows: 1

   * - Class
     - Cycles
     - Release 1.0 (B0)
     - Release 1.1 (C3)
   * - frame beats
     - 3,348
     - 3.439
     - 1.397
   * - snippet backlog
     - 14,322
     - 13.541
     - 3.262
   * - idle
     - 67,575
     - 61.930
     - 8.575
   * - whole run
     - 85,245
     - 78.911
     - 13.234

The runs/signoff.csv of the repository was renewed from C3.

Correlation on the release build
--------------------------------

After run R2, ``make signoff-timing-sed_shank signoff-timing-sed_top
correlation`` compared the flow's slack with sign-off's on the 50 worst
endpoints of each mode and corner of C3's layouts (flow minus sign-off,
hold):

.. list-table::
   :header-rows: 1

   * - Level
     - func ss
     - func ff
     - shift ss
     - shift ff
   * - partition
     - -0.032 to +0.043
     - -0.044 to +0.015
     - -0.032 to +0.043
     - -0.044 to +0.015
   * - strip
     - -0.507 to +0.038
     - -0.191 to +0.016
     - -0.468 to +0.045
     - -0.177 to +0.016

The partition's widest gap, +0.043 ns, lies inside its g of 0.08 ns. The
strip's, +0.045 ns in shift mode at ss, is 5 ps over the 0.04 ns that its
ECO uses; it falls on endpoints with 0.39 ns or more of hold at ss, and at
ff, where hold binds, the strip's gap is +0.016 ns. The least hold at
sign-off, +0.157 ns and +0.134 ns, meets the margin m = 0.05 ns at both
levels. The strip's g should be raised to 0.045 ns at the next layout
change.
