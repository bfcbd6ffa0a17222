R4: release run of release 1.1.2
================================

Run R4 applied the release bars with ``signoff run CONFIG -j 8 --release``
to C5's build, in C5's clone checked out at the release commit 5c66f1e,
which adds C5's runs/signoff.csv to the built commit 20be955. The
partition's run went first and the strip's followed it alone, after
run R3 had shown that the two must not overlap. They took 19 and 24
minutes.

Verdicts::

  SIGNOFF FAIL sed_shank (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL sed_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Under the release bars every open item is a failure, so the mutation bars
fail both levels, and the strip's ``levels`` follows the partition's
verdict (``build/signoff/sed_shank/report.json says FAIL``). ``record``
passes at both levels against runs/signoff.csv of C5.

Hand-off
--------

``make handoff`` in the same clone, beside the strip's release run, wrote
30 views of commit 5c66f1e (no ``+dirty`` mark) and read every one back.
Each reset arc of the six strip views matched the strip's own timing of
its path:

.. list-table:: Reset arcs of the strip's views at 0.1 ns transitions, ns
   :header-rows: 1

   * - Port
     - Clock pin
     - ss
     - tt
     - ff
     - Release 1.1.1's view at ss
   * - ``rst_n``
     - ``clk``
     - -0.031
     - +0.016
     - +0.026
     - -6.124
   * - ``rst_n``
     - ``pclk``
     - +3.673
     - +2.081
     - +1.367
     - -0.949
   * - ``presetn``
     - ``pclk``
     - +0.432
     - +0.256
     - +0.174
     - -3.622

The shift views give the ``pclk`` values from ``scan_clk``.
``make handoff-fails`` then stopped the read-back on every faulty view (66
read-backs that must fail), the credited reset arc among them (``rst_n
from pclk is -0.354 ns`` in the faulty slow view). ``make checks-fail``
saw every project check fail on its faulty input, the hold cell table's
and the clock report's among them.

Partition rows of the clock report
----------------------------------

``make doc-figures`` on C5's build, against the flat check of C5 (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock report, ``u_shank0`` to ``u_shank3``
     - Flat check, ``u_shank0`` to ``u_shank3``
   * - ``func`` ss
     - 6.190, 6.187, 6.187, 6.189
     - 6.188, 6.185, 6.185, 6.187
   * - ``func`` ff
     - 2.227, 2.226, 2.226, 2.227
     - 2.226, 2.225, 2.224, 2.226
   * - ``shift`` ss
     - 6.577, 6.574, 6.573, 6.576
     - 6.575, 6.572, 6.571, 6.574
   * - ``shift`` ff
     - 2.372, 2.370, 2.370, 2.371
     - 2.370, 2.369, 2.369, 2.370

Each row lies within 2 ps of the flat check's mean, and the top's midway
row meets the flat check's mean of the top's registers (6.174 and 2.234 ns
in ``func``, 6.561 and 2.378 ns in ``shift``).

Not run
-------

``make correlation`` was not run on this build. Releases 1.0, 1.1 and
1.1.1 were not rebuilt; ``make -n signoff`` at each of their commits
plans the whole build without a missing rule or file.
