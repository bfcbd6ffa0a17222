F1: flat timing and the checks across levels
============================================

``make checks`` on the routed partition and strip of commit e44de61,
with parasitics extracted from the sky130A rules and propagated clocks.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Least lane budget margin, late (ns)
   * - func, ss
     - +0.868
     - +0.290
     - +1.248
   * - func, ff
     - +4.629
     - +0.052
     - +2.445
   * - shift, ss
     - +12.363
     - +0.230
     - +1.248
   * - shift, ff
     - +13.812
     - -0.027
     - +2.445

The partition's port budgets hold at all four positions once they count
from the mean clock arrival at each instance's registers, as the
partition's own constraints do. Before the configuration lane's register
moved into the landing region, ``u_shank3``'s ``cfg_e`` pins missed their
4.0 ns by up to 0.28 ns.

The one miss is a hold path in shift mode at ff, from
``u_core_control.counters_held_q[8]`` (core tree) to
``u_apb_regs.counters_q[8]`` (pclk tree). In shift both trees carry
``scan_clk``, so the crossing becomes a path of one clock, and the pclk tree
reaches its flops about 0.3 ns after the core tree. The flow's hold repair
runs with the functional constraints only, so a scripted ECO stage now
repairs the shift mode on the routed database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clk`` pins of the four partitions
     - 3.618 to 3.621 ns (ss), 1.358 to 1.360 ns (ff), spread 3 ps and
       2 ps, in both modes
   * - bus plan segments
     - all non-negative, least setup +2.575 ns (``u_shank3`` to the
       landing), least hold +0.306 ns
   * - scan shift, partition
     - 8 chains, 4,103 flops, every pattern out after its chain length
   * - scan shift, strip
     - 8 chains of 2,830 to 2,835 flops and the ``pclk`` chain of 172
   * - event latency, routed and synthesized netlists
     - 7 cycles on every shank
