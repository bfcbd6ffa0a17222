P4: partition signed off
========================

The whole sign-off run of the partition on the layout of commit 9f60267
(the same partition as run P3, with the bench of run M1 and the lock-up
latches listed) gave SIGNOFF PASS: 27 checks passed and none was left
open. It took 9.4 minutes on 12 cores and wrote the figures to
runs/signoff.csv.

::

  PASS  mutants      2 of 2 items passed, 558 s
  PASS  gatesim      24 of 24 items passed, 454 s
  PASS  bench        15 of 15 items passed, 162 s
  SIGNOFF PASS sed_shank: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - mutants, all modules
     - 80% (24 of 30)
     - 86.7% (26 of 30)
   * - mutants, control logic
     - 70%
     - 70%
   * - structure
     - 8 latches not listed
     - pass
   * - setup, ss / hold, ff
     - +0.332 / +0.089 ns
     - +0.332 / +0.089 ns
   * - bench run time on the RTL
     - 18.8 s (11 runs)
     - 23.5 s (12 runs)

The plan's clock insertion budget of 1.5 ns is not a sign-off limit and
stays missed at 1.926 ns. It is listed in signoff/pending under the
project's own key.
