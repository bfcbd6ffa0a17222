CI1: CI time with the place stops
=================================

``.ci/run`` in a clean clone of commit cf6aa61 with an empty HOME, twice,
with no other run of the project on the machine:

::

  ci: 7 passed, 0 failed     1,512 s
  ci: 7 passed, 0 failed     1,500 s

The last measured run, at commit 8511e26, took 1,300 s. The place stops
(``make place-stops-fail`` in the top check) take about 10 s. The rest of
the rise is in the sign-off command's groups on the unchanged RTL and
testbench:

.. list-table:: Group times, seconds
   :header-rows: 1

   * - Group
     - 8511e26
     - cf6aa61, first
     - cf6aa61, second
   * - ``sed_shank`` bench
     - 210
     - 250
     - 228
   * - ``sed_shank`` mutants
     - 488
     - 553
     - 535
   * - ``sed_top`` bench
     - 194
     - 234
     - 230
   * - ``sed_top`` mutants
     - 578
     - 656
     - 643

Because the place stops add only about 10 s, they stay in CI.

One trial of ``make ci-function-sed_top SIGNOFF_JOBS=15`` (against 12)
took 586 s: mutants 583 s against 643 s, and the bench 238 s, no faster.
The load average stayed near 5 during the bench. The whole CI would gain
about 2 minutes, so the job count was left at 12.
