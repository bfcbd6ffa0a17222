K3: the partition rows of the clock insertion table
===================================================

The clock insertion table of the Integration notes (Clocks) gave one row
for the partitions' registers that read later than the flat check's mean
register arrival of each partition. This run computes those rows from the
partition's arrival table, as the strip's clock tree balances them, and
compares them with the flat check on run C4's layouts (release 1.1.1).
Every command ran on a copy of C4's build with ``THREADS=4
CHECK_THREADS=4 HANDOFF_THREADS=4`` and ``TOP_THREADS=4``.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Result
   * - ``make doc-figures DOC_FIGURES=build/doc_figures_before``
     - 5685887
     - the table's C4 figures, byte for byte
   * - ``make sed_top-cts``, then ``make sed_top-finish``
     - 5685887+wt
     - ``cts.odb`` byte-identical (SHA-256), same notes, no later stage
       started
   * - ``make check-flat-timing``
     - 565cd3c+wt
     - PASS, every ``flat:`` line as in the C4 build's logs
   * - ``make doc-figures``
     - 4ea777e
     - the new rows below
   * - ``make checks``
     - 4ea777e
     - PASS, every ``flat:`` line as in the C4 build's logs
   * - ``make checks-fail``
     - 4ea777e
     - every bad case failed on its fault, the new one too

The working tree of the flat check at 565cd3c held the report changes that
4ea777e took in. The flat check reads none of those files.

Cause
-----

The old row added the partition's own clock report to the late arrival at
its ``clk`` pin. That report times the partition alone, with the late
derate and with the drive of its constraints (a ``buf_4``) on ``clk``. The
flat check takes each register's arrival midway between early and late
and averages every tenth register. At ss in the ``func`` mode the old
mean of 6.693 ns lay 0.413 ns after the flat check's 6.278 to 6.281 ns.
The late derate accounts for 0.238 ns at the pin (4.998 late, 4.760
midway) and 0.081 ns inside the partition (1.695 late, 1.615 midway). The
remaining 0.094 ns is the drive, because the strip gives the pin a
0.071 ns transition and the partition's table reads 1.521 ns there. At ff
the same parts are 0.085, 0.030 and 0.036 ns. The drive is the 0.1 ns
by which the notes said the partition rows read later than the top's.

Fix
---

``scripts/arrival_table.tcl`` now holds the reader of the arrival tables
that the strip's clock tree script had, and both the tree and the clock
report source it. It also requires the title to name the level and the
corner. The report gives one row per partition, the midway arrival at its
``clk`` pin plus the table read at the pin's transition, and a midway row
for the top's flip-flops beside the late one. Early and late transitions
at the pins are equal in both corners (0.0710 to 0.0714 ns at ss, 0.0337
to 0.0338 ns at ff), so the tree's choice of the late transition at ss and
the early one at ff reads the same place. The report stops on a missing or
unparsed table, a table titled for another corner, a missing transition at
a pin and a transition outside the table. ``make
check-clock-arrival-fails`` gives it a slow table whose 0.200 ns row ends
in ``ns``. The report's message and the verdict were::

  arrival table: cannot read '0.200 1.5808 ns' in build/checks/bad/unparsed_arrival/sed_shank_slow.arrival
  [clock report bad case] the check failed on the fault, as it must

A missing table, the fast table under the slow name and a table without
its rows below 0.1 ns were tried by hand once, and each stopped the
report with its own message.

Results
-------

The before column is the single row for all four partitions. After and
flat are in ns, and the last column is after minus flat in ps.

.. list-table:: Mean register arrival of each partition, ns
   :header-rows: 1

   * - Mode, corner
     - Partition
     - Before, late
     - After, midway
     - Flat check
     - Difference
   * - ``func``, ss
     - ``u_shank0``
     - 6.693
     - 6.282
     - 6.281
     - +1
   * - ``func``, ss
     - ``u_shank1``
     - 6.693
     - 6.280
     - 6.278
     - +2
   * - ``func``, ss
     - ``u_shank2``
     - 6.693
     - 6.280
     - 6.278
     - +2
   * - ``func``, ss
     - ``u_shank3``
     - 6.693
     - 6.282
     - 6.280
     - +2
   * - ``func``, ff
     - ``u_shank0``
     - 2.416
     - 2.266
     - 2.264
     - +2
   * - ``func``, ff
     - ``u_shank1``
     - 2.416
     - 2.264
     - 2.263
     - +1
   * - ``func``, ff
     - ``u_shank2``
     - 2.416
     - 2.264
     - 2.263
     - +1
   * - ``func``, ff
     - ``u_shank3``
     - 2.416
     - 2.265
     - 2.264
     - +1
   * - ``shift``, ss
     - ``u_shank0``
     - 7.101
     - 6.671
     - 6.669
     - +2
   * - ``shift``, ss
     - ``u_shank1``
     - 7.101
     - 6.668
     - 6.666
     - +2
   * - ``shift``, ss
     - ``u_shank2``
     - 7.101
     - 6.668
     - 6.666
     - +2
   * - ``shift``, ss
     - ``u_shank3``
     - 7.101
     - 6.670
     - 6.668
     - +2
   * - ``shift``, ff
     - ``u_shank0``
     - 2.568
     - 2.410
     - 2.409
     - +1
   * - ``shift``, ff
     - ``u_shank1``
     - 2.568
     - 2.409
     - 2.408
     - +1
   * - ``shift``, ff
     - ``u_shank2``
     - 2.568
     - 2.409
     - 2.408
     - +1
   * - ``shift``, ff
     - ``u_shank3``
     - 2.568
     - 2.410
     - 2.409
     - +1

The rows agree within 2 ps and all read 1 to 2 ps late. The flat check
samples a tenth of the registers and the table averages all of them, so
part of that is sampling. The top's midway row reads 6.281 and 2.274 ns in
the ``func`` mode and 6.670 and 2.419 ns in the ``shift`` mode, against
the flat check's 6.281, 2.274, 6.669 and 2.419 ns for the top's registers.
The other rows of the table did not change. The partitions' least and
latest arrivals are no longer in the table, because the arrival table
gives the mean alone.

Not done
--------

The capture mode is not in the table and was not reported. ``make
handoff`` and ``make handoff-fails`` were not run, because the hand-off
views and their read-back did not change. No layout changed, so the
sign-off command was not run.
