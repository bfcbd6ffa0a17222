M1: bench cases for the surviving mutants
=========================================

Both levels' mutation checks were run again with the bench of commit
d1aaa5b on the RTL of commit e2df04d (``--only bench,coverage,mutants``).

Every survivor of runs B1 and P3 was read. Three could be reached from the
ports, and each now has a case:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Case that catches it
   * - the queue ages its head request against another shank's frame
       number
     - ``bursts`` frames shanks 0 and 1 four frames ahead of shanks 2 and
       3, and the model reports an eligible request left waiting
   * - window entry 15 is never a neighbour
     - ``window`` fills entries 0 to 15 with rows three apart and gives
       each entry a smaller and then a larger neighbour
   * - one state-file word keeps its value through reset
     - ``sites`` (a new run) resets the core in traffic while every port
       carries -512, then puts a trough at every site

The others cannot be reached from the ports. Twelve sit in window entries
16 to 31, their age tests, their write enables or the free-entry and
retire pickers above entry 15: a probe of the valid flags showed every
shank peak at 16 entries in all twelve runs (design review, finding N4).
The overflow path needs 32 valid entries. Inverting the write select of
one memory writes each word a cycle late and then again unchanged, and
inverting the clock of one state-file gate writes the same word half a
cycle early, so neither changes a port. A header can only be pending after
the previous snippet's last word was taken, when the extractor's two-word
output queue is empty, so its push never meets a full queue.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, after
   * - top
     - 73% (22 of 30, run B1)
     - 86.7% (26 of 30)
     - 90% (18 of 20)
   * - partition
     - 80% (24 of 30, run P3)
     - 86.7% (26 of 30)
     - 70% (14 of 20)

The twelve runs take 20.7 s together in Verilator. They pass from zero and
from random initial values and in the four-state simulator. The
partition's control score sits exactly on its bar, because all six of its
control survivors are in entries 16 to 31, so another draw could fall
below it with no fault in the bench.
