ST2: top signed off
===================

The whole sign-off run of the top on the strip of commit 9f60267 (run S4),
after the partition's own pass (run P4), gave SIGNOFF PASS: 30 checks
passed. It took 20 minutes on 12 cores and wrote the figures to
runs/signoff.csv.

::

  PASS  structure    7 of 7 items passed, 24 s
  PASS  crossings    6 of 6 items passed, 73 s
  PASS  electrical   19 of 19 items passed, 229 s
  PASS  slack        45 of 45 items passed, 231 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS sed_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ST1
     - ST2
   * - failing checks
     - structure, crossings, electrical, drc, levels, record
     - none
   * - setup, ss, func
     - +1.292 ns
     - +1.597 ns
   * - hold, ff, shift
     - +0.000137 ns
     - +0.038 ns
   * - hold, ff, func
     - +0.115 ns
     - +0.115 ns
   * - worst slew at a clock mux input
     - 0.99 ns
     - within 0.5 ns
   * - DRC markers
     - 1 (npc.2)
     - 0
   * - mutants, all modules / control
     - 83.3% / 90%
     - 86.7% / 90%
   * - static IR drop
     - 0.69%
     - 0.69% (12.3 mV), against 2.0%
   * - power, workload
     - 110.7 mW
     - 110.7 mW
   * - clock latency at ss, port register skew
     - 6.26 ns, 0.37 ns
     - 5.63 ns, 0.14 ns

The memories have only a typical view, so every figure on their paths, and
their share of power and IR drop, is an estimate. The top is timed here
with the partition's Liberty views; flat timing across both levels is the
project's own check (run F2).
