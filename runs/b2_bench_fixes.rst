B2: testbench from random starts and in four states
===================================================

The testbench's own checks in the four-state simulator and from random
initial values found two faults that Verilator from zero initial values
did not show.

From a random start, troughs of frame 0 gave no records in four of eleven
runs (for example ``retire``: "expected evt_valid 1 evt_data 003f8000" at
edge 1072, nothing sent). A simulator applies an asynchronous reset only
when the reset changes, and the synchronized core reset can start low, so
the state-file words behind their shut clock gates kept their power-up
values: refractory counts up to 31 and random noise levels. The APB
counter copies had the same defect. Both clock gates are now held open
during reset (commit e2df04d), so the words also clear on a clock edge.
Silicon, whose reset acts on the level, was not affected.

In four states, a stale word over never-written memory slots read
``80000000`` and then ``Xxxxxxxx`` while ``snip_ready`` was low. The port
held the word. The model kept the presented word in two-state variables, so
its unknown samples were stored as 0 and the next stalled cycle saw a
change. The model now keeps it in four states (commit f8bd26e).

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After (commit f8bd26e)
   * - Verilator, 11 runs from zero
     - 11 passed
     - 11 passed
   * - Verilator, 11 runs from random starts, seeds 1 to 30
     - 103 of 198 failed (seeds 5, 14 to 30)
     - 341 of 341 passed
   * - four-state simulator, 11 runs and a reset run from a random start
     - 6 failed
     - all passed
   * - sign-off bench check
     - 16 of 16 items
     - 16 of 16 items, 62 s

The latency run measures 7 cycles on every shank alone, spread 0, and the
workload sends 31.24 snippets per frame while the extractor's queue is
backlogged, against 16.
