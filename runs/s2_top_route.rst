S2: top routing and GDS
=======================

The top was taken through scan, its clock trees, routing, fill and the
merged GDS of the strip, with the routed partition's views. Made from
commit bb33829 with the top scripts in the working tree (committed in
30bd7e0). The figures come from the flow's own extraction. The sign-off
command was not run in this pass.

Global routing first overflowed at the memory block (1 to 20 edges). The
congestion map showed the read data of the capture flops fanning out to
the east end, so the first level of the read multiplexer was kept in the
middle channel, which halved the wires that reach the east end (240 to
120). The capture flops were held next to their ``dout1`` pins, the outer
margins grew from 25 to 30 um, and the east region's margin from 30 to
45 um. The die is now 5,579.80 x 1,014.56 um. The final run has no
overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` pins of the four partitions
     - 3.613 to 3.616 ns
     - 1.391 to 1.394 ns
   * - spread of the four pins
     - 3 ps
     - 3 ps
   * - clk port registers, farthest from their mean
     - 92 ps
     - 14 ps
   * - setup
     - +1.038 ns
     - +4.808 ns
   * - hold
     - +0.377 ns
     - +0.108 ns

The router's own check found 0 violations and 0 antenna violations. Scan
chains trace as eight chains of 782 or 783 flops and the ``pclk`` chain of
172. Shift mode was timed only in a scratch session (hold +0.017 ns at
ff), which is thin.
