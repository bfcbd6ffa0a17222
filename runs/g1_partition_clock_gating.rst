G1: partition clock gating at the workload
==========================================

Release 1.0's sign-off power of one partition at the bench's workload is
7.24 mW, against the release 1.1 target of 3.0 mW. This run gates the
partition's idle registers and measures power, timing and clock insertion
on the RTL of commit aa8ed70, laid out by the unchanged flow of commit
01bf40f. Every figure below comes from that build unless it names another.

Cause
-----

A split by instance of the power report (``signoff run ... --only power``
on the release layout, reproduced here at 7.243 mW) puts 3.10 mW in the
clock tree and its 96 gates and 4.10 mW in registers. Of the 1,223
registers outside the state file, none was gated, so each took about
3.3 uW for its clock pin alone while the sample stream was idle in 96% of
cycles. The window entries alone took 2.30 mW.

Fix
---

53 new ``sed_clock_gate`` cells sit at the depth of the state-file gates.
Their enables are listed in the Specification (Clock gating). Nine one-bit
flags stay ungated. The unit tests, the bench and coverage pass unchanged,
and equivalence of the placed netlist with the RTL passes.

.. list-table:: Power at the workload, tt, in mW
   :header-rows: 1

   * - Part
     - Release 1.0 (01bf40f)
     - G1 (aa8ed70)
   * - total
     - 7.243
     - 1.739
   * - clock network
     - 3.101
     - 1.605
   * - sequential
     - 4.102
     - 0.091
   * - combinational
     - 0.041
     - 0.043
   * - clock tree cells
     - 2.885 (797 cells)
     - 1.268 (730 cells)
   * - state-file gates
     - 0.216
     - 0.216
   * - new gates
     -
     - 0.121
   * - window entries and valid flags
     - 2.418
     - 0.002
   * - threshold pipeline
     - 0.488
     - 0.034
   * - event stage
     - 0.342
     - 0.016
   * - event and history lane stations
     - 0.479
     - 0.002
   * - beat counter, trough detector, configuration, input
     - 0.343
     - 0.018

The per-unit rows are sums over the power check's ``instances.tsv``, by
instance name.

Open: clock insertion
---------------------

The insertion check fails. The latest register clock pin arrives at
2.238 ns at ss, against the ceiling of 2.04 ns, and nearly every register
is over it::

  FAIL insertion/limit: latest 2.238 ns at u_threshold_unit.g_site[61].word[18]$_DFF_PP0_/CLK,
    limit 2.040 ns at ss, 4109 pins over it

.. list-table:: Clock breakdown at ss, extracted wires, in ns (least, mean, latest)
   :header-rows: 1

   * - Part
     - Release 1.0 (01bf40f)
     - G1 (aa8ed70)
   * - ``clk`` pin to gate
     - 0.881, 1.090, 1.118
     - 1.143, 1.348, 1.576
   * - gate
     - 0.354, 0.441, 0.476
     - 0.312, 0.410, 0.499
   * - gate to register
     - 0.350, 0.411, 0.798
     - 0.250, 0.386, 0.683
   * - total behind a gate
     - 1.870, 1.943, 2.033
     - 2.025, 2.144, 2.238

No gate stands behind another, and the new gates sit six or eight
inverters from the pin, as the state-file gates do. The parts behind the
gates are as before. The whole loss lies in the tree ahead of the gates,
which now has about 170 sinks in place of about 1,330. The tree builder
sized and placed its top levels for that smaller load: its root cell
loads the port with an ``inv_16``, and the chain from the root to the
first branch zig-zags across the core (x 213, 120 and 284 um) where
release 1.0's ran straight down the middle. The loads of the first branch
see the clock at 0.69 ns, against 0.45 ns in release 1.0.

Scripted changes after the tree was built were tried in ``cts.tcl`` and
were not committed, because none met the ceiling:

.. list-table:: Latest register at ss after routing, in ns
   :header-rows: 1

   * - Change after ``clock_tree_synthesis``
     - Latest
   * - none
     - 2.238
   * - gates marked as leaves, so that each drives its registers
     - 2.342
   * - trees behind the gates first, then the root tree
     - 2.586
   * - insertion delays ignored in balancing
     - 2.236
   * - root cell down to ``inv_4``
     - 2.302
   * - trunk cells over 16, 6 or 3 sinks up to ``inv_16``
     - 2.198, 2.258, 2.178
   * - each branching cell at the centre of its loads, each chain of
       single-load inverters spaced evenly (best)
     - 2.140
   * - the same, with the trunk up to ``inv_16``
     - 2.182
   * - the same, with the two-inverter pads ahead of 14 gates removed
     - 2.165

A trial that left the input, lane and configuration registers on the free
clock met the ceiling once (2.015 ns), but the same registers written as
in release 1.0 gave 2.407 ns. The top of the stock tree therefore moves
by several tenths of a nanosecond with small netlist changes, and neither
trial is a fix. A tree top built by script (own trunk to fixed taps, with
the gates below it) is the next step.

Timing and checks
-----------------

.. list-table:: Flow reports of the final layout (func clock, scan_en free)
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
   * - ss
     - +0.239 ns
     - +0.249 ns
   * - ff
     - +1.111 ns
     - +0.082 ns

The shift mode was not timed. The flow times the functional clock only,
and the sign-off slack check was not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - unit tests (``make unit``)
     - 7 passed, 0 failed
   * - sign-off lock, design, bench
     - pass, 15 of 15 bench items, latency 7 cycles, spread 0
   * - sign-off coverage
     - pass, 3 of 3 items
   * - sign-off gatesim
     - pass, 24 of 24 items
   * - equivalence, placed netlist against RTL (``make sed_shank-equiv``)
     - equivalent (exit 0)
   * - floorplan and scan check (``make sed_shank-check``)
     - 29 passed, 0 failed
   * - clock insertion (``make sed_shank-clock-check``)
     - fails, 2.238 ns
   * - sign-off mutants, all modules
     - fails, 76.7% (23 of 30, bar 85%)
   * - sign-off mutants, control logic
     - pass, 80% (16 of 20, six more proved equivalent and replaced)

Open: mutants
-------------

Release 1.0 caught 26 of 30. The register blocks of the window entries
and of the write stage were rewritten for the gates, so the draw changed.
Six of the seven survivors of the whole draw belong to the class that run
M1 found unreachable from the ports (design review, finding N4): fields
of entries 19 and 21, the age test of entry 30 and one other age test,
the retire picker's prefix and the overflow path. The seventh is new::

  survivor 16 (all): rtl/shank/sed_threshold_unit.sv:62: u_threshold_unit.read_stage_enable stuck at 1

With the read stage's gate always open the stage loads in idle cycles
again, as in release 1.0, and no port changes, but the proof did not
replace it. The control draw's new survivor, ``candidate_seen`` stuck at
1, opens the age test's gate in every cycle and is of the same kind. The
other three control survivors are write selects of entries 16, 19 and 30.
No new test was written. A partition-level bench can reach entries 16 to
31 with frames a few cycles long, but an extra bench does not count at a
release.
