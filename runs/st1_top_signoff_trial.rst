ST1: first whole sign-off run of the top
========================================

The top's first whole sign-off run, on the strip built from commit
64d692d (before the ECO stage, the scan_clk repeaters and the and2_0
spacing). It took 34 minutes on 4 cores beside other runs.

Twenty-four checks passed, among them slack in both modes at all three
corners (setup +1.292 ns, hold +0.000137 ns in shift at ff), clocks, the
constraint checks, LVS, routing, power and IR drop. The failures and what
followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Fix
   * - structure
     - the nine lock-up latches and the 17 APB write-data bits that no
       register takes were not listed
     - listed with their reasons (commit 945de83)
   * - crossings
     - the handshakes between ``clk`` and ``pclk`` were not listed
     - request and acknowledge as synchronizers, the configuration and the
       snapshot as qualified held data (commit 945de83)
   * - electrical
     - 0.99 ns slew at ``u_apb_clock_mux.u_mux/A1`` and 0.83 ns at the core
       mux's, against 0.5 ns: one buffer drove scan_clk 3.7 mm to the pclk
       mux
     - five repeaters along the north edge (commit 9f60267)
   * - drc
     - one npc.2 marker at (5279.96, 605.07), beside an ``and2_0``
     - ``and2_0`` keeps a free site on each side, as in the partition
       (commit 9f60267)
   * - levels
     - the partition's own run said FAIL (mutants)
     - bench cases of run M1
   * - record
     - no row in runs/signoff.csv
     - the final runs record their figures

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power, workload
     - 110.7 mW, of which 97.3 mW in the partitions and memories
   * - static IR drop
     - 0.69% (12.3 mV), against 2.0%
   * - clock latency at ss, port register skew
     - 6.26 ns, 0.37 ns
   * - cells, all levels
     - 52,485
   * - line and branch coverage
     - 100%, 100%
   * - mutants
     - 83.3% (25 of 30), 90% in control logic, with the bench of that
       moment
