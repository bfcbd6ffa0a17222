V1: resets from a random start state
====================================

Until this run every RTL run of the sign-off bench started from zeros, and
only the gate-level runs of the sign-off started from random values. From
zeros, a register that a reset fails to clear already holds its reset value,
so a clock gate whose reset term is stuck low goes unseen. The bench now
has a run, ``random_resets``, that starts from random register and memory
values, and two lists of short tests that share one simulation each, to
make room for it.

The bench, coverage and mutant figures below come from ``signoff run ...
--only lock,design,bench,coverage,mutants -j 4`` at both levels on commit
077218e (run V1), where ``random_resets`` started from seed 51. Commit
907f97b moved it to seed 178, for the reason given under planted faults,
and the sign-off bench check was run again there.

Random start in the simulator
-----------------------------

The sign-off builds the bench with ``--x-initial unique``, so the start
value of every variable is drawn at run time. ``+verilator+rand+reset+2``
makes the draw random, and ``+verilator+seed+N`` seeds it. The sign-off
puts ``+verilator+seed+1`` ahead of a run's own plusargs, and a later seed
in the run's own list takes over. This was seen in the bench itself, in
the sign-off's build of commit 907f97b: ``random_resets`` prints
``apb_prdata``, a register without a reset, at 1 ns, before the first
``pclk`` edge.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - ``apb_prdata`` at 1 ns
   * - none (start from zeros)
     - 00000000
   * - ``+verilator+seed+1``
     - ad1892ce
   * - ``+verilator+seed+5``
     - 7bc03a0c
   * - ``+verilator+seed+1 ... +verilator+seed+5``
     - 7bc03a0c
   * - ``+verilator+seed+9``
     - 843fdf51
   * - ``+verilator+seed+1 ... +verilator+seed+9``
     - 843fdf51
   * - ``+verilator+seed+1 ... +verilator+seed+178``
     - 1ab04b3d

The random draw also fills the memories and the bench's own variables.
The bench assigns all of its variables at time 0 and judges the core ports
only after two falling ``clk`` edges with ``rst_n`` low, and the APB ports
only after it has seen ``presetn`` low, so no output is judged before the
reset has acted.

Whether a stuck reset term shows depends on the start value of the reset
synchronizer. Simulation applies an asynchronous reset only on a falling
edge. When the synchronizer's output and ``test_mode`` both start at 0,
the synchronized reset is low from time 0 and never falls, and only the
registers whose clock still runs in reset are cleared. Seed 178 gives such
a start in the core domain: at 1 ns, after ``rst_n`` has fallen, the run
still shows ``evt_data 9b6711cd snip_data 384af39a``, which the reset
clears at the first ``clk`` edges. The seed was picked with the planted
faults below.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Plusargs entry
     - Contents
   * - ``+test=workload``
     - unchanged
   * - ``+test=latency,sites,bursts``
     - three release 1.0 tests in one simulation
   * - ``+test=retire,edges``
     - two release 1.0 tests in one simulation
   * - ``+test=config``, ``resets``, ``stall``, ``window``, ``wrap``,
       ``apb``
     - unchanged
   * - ``+test=random_resets +verilator+rand+reset+2 +verilator+seed+178``
     - new
   * - ``+test=limits``, ``+test=queue``
     - slots of two tests written on another branch

A ``+test=`` value with commas names tests that run one after another.
After each test the bench makes the end-of-test checks of ``finish_run``,
then sets every variable that its set-up block sets to the same value,
restarts the cycle count, builds a new model and seeds its generator from
the test's own name, and drives both resets low as at time 0. Each later
test therefore sees the same stimulus and checks as in a run of its own.
Only the phase of ``pclk`` against ``clk`` differs, because simulation
time goes on. The verdict line counts the failures of every test in the
list. The code and stimulus of the release 1.0 tests are unchanged: the
bench only gained lines.

The lists name ``limits`` and ``queue``, which do not exist on this branch.
Every run of this record was made on lists that leave them out, and the
last commit adds the two entries. Until the two tests are merged, every
sign-off bench check and ``make four-state`` fail on those two entries
with "unknown test".

``random_resets`` releases both resets together 300 ns after they fall at
1 ns, which is the minimum of the interface specification, and reads ID
and STATUS in the first access after the release. It reads every register
back, then puts a trough on every site of every shank, six patterns five
frames apart, so that a site word that kept its start value gives a wrong
record. Then each reset alone and both together are pulsed for exactly
300 ns at each of eight ``pclk`` cycles after a CONFIG write and after a
CONTROL write, with beats on every ADC port across the reset. Each pulse is
followed by an access 0 to 3 ``pclk`` cycles after the release (STATUS
read, CONFIG write, CONFIG read or ID read) and a read-back of ID, CONFIG,
CONTROL, STATUS and the six counters. Frames with troughs and a snapshot
end each group. Last, each reset is pulsed in traffic with word 11 of a
snippet on the port, followed by the same access and read-back, frames
and a snapshot. The model checks every output in every cycle throughout.

Planted faults
--------------

``make bench-fails`` copies one RTL file into the build folder, applies a
case's sed lines (``tests/cases/bench_*.sed``), builds the bench in the
simulator and runs the case's run with its plusargs. It fails unless the
run ends with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Run
     - Result
   * - ``bench_site_gate_reset``
     - the reset term of the 96 site word gates stuck low
     - ``random_resets``, seed 178
     - BENCH FAIL at edge 1132: "evt_valid 1 evt_data 8003e003, expected
       evt_valid 1 evt_data 40040003"
   * - ``bench_counter_gate_reset``
     - the reset term of the APB counter register gate stuck low
     - ``random_resets``, seed 178
     - BENCH FAIL "after the first reset: read of 010 gave 000005e2
       (pslverr 0), expected 00000000"
   * - ``bench_handshake_reset`` (control)
     - the handshake flops reset by ``presetn`` alone
     - ``resets``
     - BENCH FAIL at edge 7196: "evt_valid 0 evt_data 00000000, expected
       evt_valid 1 evt_data 2c3ac001"

``make bench-fails`` passed in 55 s on commit 907f97b, so it is now a step
of ``make ci``.

The first two are the faults that run B2 found from random starts and that
commit e2df04d fixed. From zeros the release 1.0 runs pass them: with the
site gate fault, ``resets`` and ``latency,sites,bursts`` passed in a
Verilator trial build.

A start exposes them rarely, and the simulator draws other start values
than Verilator for the same seed. In Verilator builds the counter fault
failed ``random_resets`` for 3 of seeds 1 to 36, 24 of seeds 37 to 140
and 54 of seeds 141 to 400, and the site fault for about a third of
those. Seed 51 was the first to show both in Verilator, and run V1 used
it. At seed 51 ``make bench-fails`` then failed both random-start cases
("the bench passed the planted fault"), which is also the bad input that
shows the script failing. Seed 178 is the only seed of 37 to 400 tried in
both simulators that shows both faults in both, and commit 907f97b moved
the run to it.

Survivors of run C3
-------------------

The survivors named below were read against the RTL and the interface
specification. The mutants list writes "reset_n stuck at 0 in
'!reset_n'" for a change of the operand, so the term ``!reset_n`` becomes
1 and the gate is held open in every cycle. "Stuck at 1" makes the term 0,
so the gate stays shut through reset. None of the five changes a port of
the strip, so ``random_resets`` cannot catch them, and all five survived
again in run V1.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason no port changes
   * - strip #7
     - ``u_shank3.u_beat_counter`` count gate open in every cycle
     - Behind it, ``next_beat`` and ``frame_number`` change only on their
       own conditions, and ``site`` is read only with ``site_accepted``,
       which follows a beat that opens the gate anyway.
   * - partition #99
     - ``g_event[2]`` record gate of ``u_shank0`` open in every cycle
     - The west event inputs of ``u_shank0`` are tied to 0, so the record
       loads 0 at every edge, as it already does in reset.
   * - partition #100
     - ``g_history[3]`` sample gate of ``u_shank0`` open in every cycle
     - Lane 3 of ``u_shank0`` is left unconnected at the top, and its input
       is tied to 0.
   * - partition #105
     - ``g_history[1]`` sample gate of ``u_shank0`` shut in reset
     - The lane's valid input is tied to 0, and the sample that keeps its
       start value travels only to ``u_shank2``'s unconnected lane 3.
   * - partition #110
     - ``beat_enable`` of ``u_shank0`` shut in reset
     - ``beat_sample`` has no reset. It is read by lane 0 and by the
       threshold unit only after a valid beat, which also loads it.

Mutation and coverage figures
-----------------------------

No mutant changed its verdict against run C3 at either level. The new run
was never the first to fail on a mutant, and the runs that now share a
simulation catch what their tests caught before.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26)
     - Control logic (bar 14)
     - Lines
     - Branches
   * - strip, run C3
     - 25 of 30
     - 13 of 20
     - 603 of 603
     - 251 of 252
   * - strip, run V1
     - 25 of 30
     - 13 of 20
     - 603 of 603
     - 251 of 252
   * - partition, run C3
     - 22 of 30
     - 12 of 20
     - 177 of 177
     - 60 of 61
   * - partition, run V1
     - 22 of 30
     - 12 of 20
     - 177 of 177
     - 60 of 61

Both levels stay OPEN on their mutation bars, as in run C3. The branch
missed at both levels is the ``else`` of ``sed_shank.sv:236``.

Run times
---------

The machine carried a load of 5 to 6 from other jobs throughout, so the
wall times vary by up to a third between passes. Each pass below ran the
ten runs one at a time from the sign-off's own build. The seed-51 pass
(commit 077218e) gave 29.35 s for the release 1.0 tests against 29.6 s in
run C3, so it is the one to compare. ``random_resets`` simulates 649 us at
either seed, against 1,000 us for ``resets``.

.. list-table::
   :header-rows: 1

   * - Run
     - C3 (s)
     - 077218e, seed 51 (s)
     - 907f97b, seed 178, two passes (s)
   * - ``workload``
     - 3.52
     - 6.31
     - 5.38, 5.77
   * - ``latency,sites,bursts``
     - 2.02 (three runs)
     - 1.92
     - 3.05, 2.65
   * - ``retire,edges``
     - 1.98 (two runs)
     - 1.22
     - 1.91, 1.81
   * - ``config``
     - 3.97
     - 3.27
     - 4.36, 3.51
   * - ``resets``
     - 7.71
     - 7.83
     - 7.10, 8.26
   * - ``stall``
     - 2.00
     - 1.32
     - 2.01, 1.78
   * - ``window``
     - 1.39
     - 0.85
     - 1.56, 1.28
   * - ``wrap``
     - 4.61
     - 4.72
     - 5.04, 6.41
   * - ``apb``
     - 2.43
     - 1.91
     - 1.83, 1.26
   * - ``random_resets``
     -
     - 2.71
     - 6.67, 3.46
   * - total
     - 29.6
     - 32.1
     - 38.9, 36.2

The sign-off's own bench check noted "the runs took 42 s in all" in run V1,
where it ran the bench beside the coverage build with four jobs. On commit
907f97b, with the bench check alone at two jobs, it made no such note and
the logs add up to 39.9 s. In the seed-51 pass the two lists took less
time than their tests had taken one by one in run C3.

Four-state runs
---------------

``make four-state`` ran the ten entries of commit cdcfc61 in the
simulator's four-state mode, then its own reset run from a random
two-state start, in 1 min 32 s, and every run passed. In four states
``random_resets`` prints ``xxxxxxxx`` on every port at 1 ns and passes. On the final lists it will also run ``limits`` and ``queue``.

Open items
----------

- The random-start run catches none of the five named survivors, because
  none of them changes a port. Both levels still miss their mutation bars
  by the same counts as run C3.
- ``random_resets`` shows a stuck reset term only when the start leaves the
  synchronized reset low with no falling edge. Seed 178 does that for the
  core and APB domains in Verilator and in the simulator, but it is one
  start: a fault behind a gate that the start happens to clock in reset
  still passes. The sign-off's gate-level runs add three random starts.
- The release 1.0 tests that share a simulation run at another phase of
  ``pclk`` against ``clk`` than at time 0. Their checks and stimulus are
  unchanged, and no mutant verdict moved.
- On the loaded machine the ten runs took 32.1 s to 39.9 s. With
  ``limits`` and ``queue`` the total may pass the 37 s aim, and their run
  times are not known here.
- The final lists name ``limits`` and ``queue``, which this branch does not
  have, so the sign-off bench check and ``make four-state`` fail on this
  branch's last commit until those tests are merged. ``run_one`` does not
  list them, so they cannot yet stand in a comma-separated list.
- The sign-off mutants and coverage items were not run again at seed 178.
  Only the bench check was, at the strip level.

Design review and pending text
------------------------------

The row below is the text proposed for the design review, and the
paragraph after it the proposed change to the bench's pending list. Neither
file was edited here.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Every RTL run of the sign-off bench started from zeros, where a
       register that a reset misses already holds its reset value. A
       clock gate whose reset term is stuck low therefore went unseen on
       the RTL, as the site word and counter gates of run B2 did before
       commit e2df04d.
     - medium
     - The ``random_resets`` run starts from random values (seed 178, with
       both synchronized resets low from time 0) and pulses each reset
       alone and both for 300 ns in every ``pclk`` cycle of both
       transfers and in traffic, with an access right after each release
       and every register read back.
     - ``random_resets``; ``make bench-fails`` shows it failing on both
       gate faults

Proposed text for the pending list, in place of the last sentence of both
mutation entries: "The release 1.0 checks are unchanged. Run V1 (commit
077218e) added a run from a random start state with each reset at its
minimum length, which changed no verdict: none of these survivors changes
a port."
