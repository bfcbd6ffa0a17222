P3: partition sign-off, whole run
=================================

The whole sign-off run of the partition, on the layout that ``make
sed_shank`` built from commit f8bd26e (32 window entries, the reset fix of
the state-file clock gates). It took 11.5 minutes on 8 cores.

Twenty-five checks passed. Three failed:

::

  FAIL  mutants      1 of 2 items passed, 683 s
          fail all: 80 % (at least 85), 24 of 30 caught
  FAIL  structure    5 of 6 items passed, 13 s
          fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sed_shank

The lock-up latches are now listed (commit 7cc4ce0). The record is written
once the figures settle. Of the six mutants that survived the draw over all
modules, four sit in window entries 16 to 31 or in logic that only those
entries use (for example ``g_age[30].age[4]`` stuck at 1), one in the
overflow path and one removes the reset of one state-file word. The
control draw passed at 70%, with six survivors, all in window entries 16
to 31 (``write[16]`` to ``write[31]``). No port input reaches those
entries (design review, finding N4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 9,679 (4,103 flip-flops)
   * - outline, utilization
     - 337.18 x 919.36 um, 64.0% after placement and repair
   * - setup, ss / tt / ff
     - +0.332 / +0.928 / +1.146 ns
   * - hold, ss / tt / ff
     - +0.338 / +0.162 / +0.089 ns
   * - clock latency at ss, skew
     - 1.926 ns, 0.180 ns
   * - clock slew at tt
     - 106 ps
   * - power, workload
     - 7.24 mW
   * - static IR drop
     - 0.006% (0.10 mV)
   * - DRC, LVS, router, antennas
     - clean
   * - line and branch coverage
     - 100%, 100%
   * - equivalence, final netlist with the synthesized one
     - proved, with ``scan_en`` at 0
