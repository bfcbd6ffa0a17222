T1: trial synthesis of both levels
==================================

The partition was synthesized at the slow corner with a 12.195 ns clock and
``WINDOW_ENTRIES`` at 32, 40 and 48, and the top with the partition as a
black box. Made from commit 0341d5e with the RTL in the working tree, before
it was committed in e1e232e and 5b11b98.

.. list-table::
   :header-rows: 1

   * - Level
     - Entries
     - Cells
     - Flip-flops
     - Area (um2)
   * - partition
     - 32
     - 9,709
     - 4,101
     - 141,891
   * - partition
     - 40
     - 10,911
     - 4,301
     - 152,685
   * - partition
     - 48
     - 11,998
     - 4,501
     - 163,024
   * - top, own cells
     -
     - 13,918
     - 6,418
     - 187,600

The window compare path, synthesized against an 8.0 ns clock to see how
far it can go, arrives at 7.24 to 7.33 ns, inside the 7.5 ns of logic that
the plan allows. At 12.195 ns the synthesis keeps minimum-area adders, so
its slacks sit near zero by choice (worst -0.09 ns on a port path before
any repair).

The top meets its 14,000-cell estimate. The partition stays near 10,000
cells at every window size, against 18,000. The window was first set to
48 entries, the size nearest that estimate, and then to 32 (run B1), once
it was clear that entries above about 17 are never written. The planned
partition size is corrected to 10,000 cells in the Specification.
