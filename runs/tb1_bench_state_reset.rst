TB1: the testbench's state reset in one place
=============================================

Commit 171ef7e moves two repeated lists into their own tasks. Before it,
the testbench's set-up block and ``restart_bench`` each assigned the same
20 input signals and the same 50 of the bench's own state variables, line
for line. Each new APB view variable therefore had to be added to both
lists.

- ``idle_inputs`` now drives the inputs.
- ``clear_bench_state`` now clears the state.

Each caller keeps only what it does differently:

- At time zero, the set-up block also sets the scan inputs and
  ``error_count``.
- A restart waits for a falling ``clk`` edge and sets
  ``rst_n_changed = $realtime``.

All of these assignments still fall in one time step. The change is
meant to alter no stimulus and no check.

What was run
------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage -j 4``
ran at both levels twice, each time into a ``--out`` folder of its own:
once from a clean clone of commit 37ad00c, and once from the change.

- The 24 run logs (12 runs at each level) were compared line for line.
  Two kinds of line were left out of the comparison: the checkout path in
  the simulator's ``$finish`` line, and its wall-clock and CPU lines.
  Every other line is identical.
- The figures in both levels' ``report.json`` are equal, except for the
  simulation time. These figures are the snippets per frame (31.24), the
  event latency (7 cycles, spread 0), the window's peak (16 entries,
  highest entry 15), and line and branch coverage (100% and 99.60% at the
  strip).

Both runs gave, at each level::

  PASS  bench        15 of 15 items passed          (sed_shank)
  PASS  bench        17 of 17 items passed          (sed_top)
  PASS  coverage     3 of 3 items passed

``make four-state`` on the change passed all twelve runs and the
random-start run.

CI runs
-------

CI3 is ``.ci/run`` in a clean clone of commit 37ad00c. It used an empty
HOME and ran with no other run of the project on the machine::

  ci: 7 passed, 0 failed     1,197 s

CI4 is the same at commit 171ef7e, which holds this change. It runs the
mutant groups and the testbench's planted faults at both levels, which the
bench runs above did not::

  OPEN  mutants      0 of 2 items passed, 429 s     (sed_shank: 22 of 30, control 12 of 20)
  OPEN  mutants      1 of 2 items passed, 485 s     (sed_top: control 13 of 20)
  [ci] bench-fails passed
  ci: 7 passed, 0 failed     1,148 s

Both levels catch the same counts of mutants as at release 1.1.3, which
are the counts in tb/pending.

Not run
-------

- The layout, the flat checks and the full sign-off were not run again.
  The testbench reaches none of them except through the bench, coverage
  and mutant groups.
- Release 1.1.3's sign-off (runs C6 and R6) ran the testbench as it was
  at c9054e9.
