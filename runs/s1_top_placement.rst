S1: top placement
=================

First pass of the top flow through placement, with the partition's placed
abstract. Made from commit 0341d5e with the flow in the working tree
(committed in a9dfb74).

The die is 5,549.90 x 1,009.12 um, aspect 5.5. Its height comes from the
memory column: the lower memory row sits at y 39.66, so its top edge lies
0.8 um above a multiple of 6.9 um, the upper row at y 557.16 (mirrored),
giving a 100.96 um middle channel, and 25 um or more of outer margin above
and below. West to east the strip holds four partitions at a 390.08 um
pitch with 30.82 um channels, a 200 um landing region, the memory block
with three 217.68 um column gaps, and 399.74 um of top logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top's own cells
     - 14,612
   * - worst setup, ss
     - +2.148 ns (synchronized reset to ``u_shank0/rst_n``)
   * - worst hold, ff
     - +0.089 ns (``u_apb_regs.config_q``)
   * - memory address and mask drivers
     - 144 ``buf_4``, farthest 5.7 um from its pin, worst slew 0.085 ns

Without a placement region the placer put the snippet queue into a column
gap. The queue, extractor, framer and registers are now steered into the
east region during global placement.
