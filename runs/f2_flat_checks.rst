F2: flat timing and the checks across levels, after the top's ECO
=================================================================

``make -k checks`` on the routed partition and strip of commit 9f60267,
which adds the top's ECO stage, the scan_clk repeaters and the and2_0
spacing to run F1. Every check passes.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup F1 (ns)
     - Setup F2 (ns)
     - Hold F1 (ns)
     - Hold F2 (ns)
   * - func, ss
     - +0.868
     - +0.868
     - +0.290
     - +0.334
   * - func, ff
     - +4.629
     - +4.684
     - +0.052
     - +0.057
   * - shift, ss
     - +12.363
     - +4.915
     - +0.230
     - +0.356
   * - shift, ff
     - +13.812
     - +9.566
     - -0.027
     - +0.058

The shift-mode setup slack fell because the ECO's hold buffers sit on
paths that have 50 ns in shift, and it stays far from zero. The lane
budgets hold at all four positions with at least +1.249 ns late and
+0.081 ns early. The four partition ``clk`` pins lie within 2.7 ps of each
other at ss and 1.3 ps at ff. All nine bus-plan segments have non-negative
slack, the least +2.409 ns from ``u_shank3`` to the landing. Both scan
shift runs pass, and the event latency on the routed netlists is 7 cycles
on every shank.
