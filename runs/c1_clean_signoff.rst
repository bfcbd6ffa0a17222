C1: one clean ``make signoff`` of both levels
=============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 02ad677,
with an empty build folder and the thread counts that the Makefile pins
(six for the partition's steps, four for the top's, ``-j 8`` for sign-off).
It rebuilt both levels from the sources to GDS, ran the sign-off command on
the partition and then the top, and ran every project check. It took 34
minutes and ended with exit 0. runs/signoff.csv was renewed from it.

Verdicts
--------

::

  SIGNOFF PASS sed_shank: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS sed_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable because the run renewed the file it compares
with.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sed_shank``
     - ``sed_top``
   * - worst setup slack, ss (ns)
     - +0.332
     - +1.597
   * - worst hold slack (ns)
     - +0.089 (ff)
     - +0.025 (shift, ff)
   * - power at the workload (mW)
     - 7.24
     - 110.73, of which 68.37 in the memories (36.37 from their Liberty view
       and the fixed 4 mW each) and 28.97 in the four partitions (estimate;
       sign-off's macro figure of 97.35 mW holds both)
   * - static IR drop
     - 0.0057%
     - 0.69% (estimate, 4 mW per memory)
   * - cells, synthesized
     - 9,679
     - 13,816
   * - cell area, utilization
     - 184,837 um2, 64.0%
     - 318,890 um2, 69.6%
   * - die
     - 337.18 x 919.36 um
     - 5,579.80 x 1,014.56 um
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants killed, control draw
     - 86.7%, 70.0%
     - 86.7%, 90.0%

The top's hold slack fell from +0.038 ns (run ST2) to +0.025 ns, because
the ECO no longer pads endpoints that meet hold (run H1). The least is on the
``clk`` to ``pclk`` counter crossing in shift mode at ff, where the flow's
own extraction sees +0.142 ns.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, setup and hold (ns)
     - func ss +0.868 / +0.301, func ff +4.684 / +0.061, shift ss +4.908 /
       +0.314, shift ff +9.564 / +0.048
   * - hops between partitions, least hold (ns)
     - +1.289 at ss and +0.376 at ff in both modes, ``u_shank2`` to
       ``u_shank3/evt_e_record[91]``
   * - lane budgets at all four positions
     - least margin +1.249 ns late, +0.081 ns early
   * - ``clk`` pins of the four partitions
     - spread 2.7 ps at ss and 1.3 ps at ff, both modes
   * - partition clock insertion
     - 2.033 ns at ss against the 2.04 ns ceiling
   * - bus plan
     - nine segments, least setup +2.409 ns and least hold +0.206 ns
       (``u_shank3`` to the landing)
   * - scan shift
     - 8 chains of the partition (4,103 flops) and 9 of the strip (22,842
       flops), every pattern out after its chain length
   * - event latency, routed netlists
     - 7 cycles on every shank
   * - four-state testbench, random start
     - every run passed
   * - unit tests
     - 7 passed
   * - floorplan and scan checks
     - partition 29 passed; top 46 passed placed and 46 passed finished
   * - IR drop of both levels
     - 0.69% on ground and 0.68% on power, against 3%

Not run in C1: the bad cases of the project checks (``make checks-fail``,
``check-floorplan-fails``, ``check-top-floorplan-fails``,
``check-clock-insertion-fails``, ``ir-split-fails``), which run in CI or
were run by hand when each check was written, and ``make handoff``.

Before run R1, ``signoff run --release`` on C1's build (with ``--out`` folders
of its own) passed both levels, 29 and 31 checks, with ``record`` passing
against the renewed runs/signoff.csv.
