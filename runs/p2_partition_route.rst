P2: partition routing and first sign-off
========================================

The partition was taken from placement through the clock tree, routing,
fill and GDS, and the sign-off command was run on it three times with
``--only timing,layout,decks``. Made from commit 52111f7 with the back-end
scripts in the working tree (committed in bb33829), with 48 window entries.

The first run failed only DRC, on ``npc.2`` with nine markers, for example
at (154.48, 112.62). Each was an ``and2_0`` abutting an ``o21ai_0`` in a
mirrored flip. A check of every abutting pair of the kit's cells in both
flips found 112 pairs that break the rule, each with ``and2_0`` or
``conb_1`` in it, so both now keep one free site on each side from the
clock tree stage on. The second and third runs passed all 16 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - DRC markers
     - 9 (npc.2)
     - 0
   * - setup, ss
     - +0.218 ns
     - +0.219 ns
   * - hold, ff
     - +0.061 ns
     - +0.060 ns
   * - router violations, antennas
     - 0, 0
     - 0, 0

The clock tree misses the plan's insertion budget: 1.662 to 1.886 ns at ss
against 1.5 ns. Each of the 96 state-file clock gates drives 30 flops spread
over about 140 x 450 um, because the read multiplexer is split by bit, so
every gate needs a deep tree behind it. A clock-buffer tree (about 2.4 ns),
other clustering settings, larger gates, copies of the gates near their
flops and a hand-built trunk (1.75 to 2.5 ns) were tried and did not help.
The miss stays listed. It costs nothing at the partition's ports, whose
budgets count from the mean clock arrival, and the top's tree allows for
it.

Not run in these passes: the function and logic checks (bench, gate-level
simulation, equivalence of the routed netlist), which need the bench.
