H1: hold repair volume at the top
=================================

The top's ECO stage added 379 cells to the routed strip of commit 9f60267
(run S4) and took the worst hold slack from -0.047 ns to about +0.13 ns
against its 0.05 ns margin. This run found which paths carried those cells
and why, and moved the cause out of the shift-mode constraints. Both
layouts were built with ``make sed_top-gds``, the "before" one from commit
9fb238a (the design of 9f60267) and the "after" one from 9fb238a with the
constraint change in the working tree, which commit 7efdf40 took in with one
comment line reworded.

Where the cells went
--------------------

Before the ECO exactly 33 endpoints lay under the 0.05 ns margin, all in
shift mode at ff and all APB outputs (``apb_prdata``, ``apb_pslverr``).
No endpoint in functional mode, and none at ss, was under it. The count
comes from ``report_checks -path_delay min -endpoint_path_count 1
-slack_max 0.05`` in each scene on the routed database, with the ECO's
own extraction and constraints.

::

  apb_prdata[23] (output)    2.237    2.190   -0.047 (VIOLATED)
  ...
  apb_prdata[13] (output)    2.237    2.223   -0.014 (VIOLATED)
  apb_prdata[11] (output)    2.237    2.286    0.050 (MET)

Each new cell was followed through the new cells behind it to the first
old pin it drives:

.. list-table::
   :header-rows: 1

   * - Load of the new cells
     - Cells
     - Endpoint slack before the ECO
   * - ``u_apb_regs.counters_q[*]/D`` (96 bits, held counters from ``clk``)
     - 192
     - +0.142 ns (shift, ff)
   * - ADC pins of the four partitions
     - 56
     - +0.087 ns and up (func, ff)
   * - earlier hold cells
     - 50
     - above the margin
   * - output buffers of the ports
     - 35
     - -0.047 to -0.014 ns on the APB outputs (shift, ff)
   * - input buffers of the ports
     - 16
     - above the margin
   * - scan data inputs, memory inputs, others
     - 30
     - above the margin
   * - total
     - 379
     -

Only the cells in front of the APB outputs answered a miss. The rest went
to endpoints that already met the margin, because the repair, as set up,
also pads ends that meet hold narrowly and aims the ends that miss some
way past the margin. That padding is the overshoot. With it turned off the
same repair on the same database added 33 cells and ended at +0.069 ns,
which is one delay cell's step at ff. None of the other candidate causes
carried cells: no scan hop and no reset path was under the margin, the
``clk``/``pclk`` handshakes and the partitions' ADC inputs met it in both
modes, and the partitions' clk pins lie within 2 ps of each other.

Why the APB outputs missed
--------------------------

In shift mode ``scan_clk`` drives both trees, and the constraints timed
every port against the mean arrival over all scan_clk registers. That mean
is the core tree's (6,258 registers against 172 on ``pclk``). On the routed
strip, in shift mode:

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean arrival, ss
     - Mean arrival, ff
   * - ``clk`` tree
     - 5.380 ns
     - 2.109 ns
   * - ``pclk`` tree
     - 5.189 ns
     - 1.999 ns

Each APB output was therefore launched by a ``pclk`` flop and checked
against a reference flop on the core tree, with only the common wire from
the ``scan_clk`` port credited (0.014 ns). The specification counts every
port budget from the mean arrival at the registers behind the port, which
for the APB ports are the ``pclk`` flops.

Fix
---

The shift constraints now name ``scan_clk`` behind the ``pclk`` root mux
as a generated clock ``scan_pclk`` (divide by 1), and the APB ports and
``scan_apb_in``/``scan_apb_out`` count from its mean. All other ports stay
on ``scan_clk``. The budgets stay at 0 and 10 ns. Paths between the two
trees are still timed as one clock with the same edges and the same credit
(0.014 ns on the ``counters_q`` crossing, before and after). The worst APB
output moved from -0.047 ns to +0.199 ns, and the APB inputs, now counted
from the earlier ``pclk`` flops, became the tighter side at +0.053 ns. The
sign-off configuration gives ``scan_pclk`` the period and uncertainty of
``scan_clk``. Without that entry the sign-off ``sdc`` check failed on the
new clock, and with it ``sdc`` passed.

The worst hold in the ECO's view is now +0.053 ns, above the margin, so the
ECO adds nothing.

Results
-------

ECO and flat figures come from the flow's extraction. Sign-off figures come
from ``signoff run signoff/sed_top.toml --only slack,electrical -j 4``, which
passed on both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (9fb238a)
     - After (9fb238a+wt, 7efdf40)
   * - cells added by the ECO
     - 379, and 18 resized or moved
     - 0
   * - ECO end, func ss: setup / hold
     - +1.532 / +0.503
     - +1.532 / +0.425
   * - ECO end, func ff: setup / hold
     - +4.721 / +0.132
     - +4.721 / +0.087
   * - ECO end, shift ss: setup / hold
     - +5.099 / +0.512
     - +5.093 / +0.330
   * - ECO end, shift ff: setup / hold
     - +9.487 / +0.143
     - +9.485 / +0.053
   * - flat, func ss: setup / hold
     - +0.868 / +0.334
     - +0.868 / +0.301
   * - flat, func ff: setup / hold
     - +4.684 / +0.057
     - +4.684 / +0.061
   * - flat, shift ss: setup / hold
     - +4.915 / +0.356
     - +4.908 / +0.314
   * - flat, shift ff: setup / hold
     - +9.566 / +0.058
     - +9.564 / +0.048
   * - sign-off, func ss: setup / hold
     - +1.597 / +0.473
     - +1.597 / +0.476
   * - sign-off, func ff: setup / hold
     - +4.747 / +0.115
     - +4.747 / +0.094
   * - sign-off, shift ss: setup / hold
     - +4.939 / +0.274
     - +4.933 / +0.270
   * - sign-off, shift ff: setup / hold
     - +9.541 / +0.125
     - +9.539 / +0.025

Slacks are in ns. ``make -k checks`` passed on both layouts (flat timing,
clock arrival, bus plan, scan shift, event latency), and the sign-off
groups ``sdc``, ``clocks``, ``constrained``, ``exceptions`` and
``crossings`` passed on the new layout.

Shift-mode setup
----------------

The ECO's hold cells did not cost the shift-mode setup slack. The ECO moved
it from +5.093 to +5.099 ns at ss. The fall from +12.363 ns (run F1) to
+4.915 ns (run F2) comes from the reset constraints that came between the
two runs: ``rst_n`` is bounded by ``set_max_delay`` of one core period in
shift mode too, and its wire to ``u_core_reset_apb_sync`` at the east end
takes 7.5 ns through 31 buffers. The next shift path, ``scan_out[2]``, has
+12.017 ns.

Open points
-----------

- At sign-off the ``clk`` to ``pclk`` counter crossing (``counters_q``) in
  shift mode at ff has +0.025 ns, where the flow's extraction gives
  +0.142 ns. Sign-off's extraction makes the five ``scan_clk`` repeaters to
  the ``pclk`` mux slower at ff (0.167 ns a stage against 0.147 ns), which
  delays the ``pclk`` tree. Before this run the ECO's padding had put two
  cells on each of these 96 paths, which hid the gap. The slack is positive,
  but it is the thinnest in the top.
- The repair still pads ends that meet the margin whenever it runs. It did
  not run here, and the option that stops it was not put into the flow.
- The recorded sign-off figure of the top (``hold_slack_ns`` 0.038 in
  ``runs/signoff.csv``, run ST2) will not match the next whole run (0.025
  here), and that run's ``record`` check will fail until the file is
  updated. A whole sign-off run was not made on this layout.
- The "before" sign-off run gave +0.125 ns hold in shift mode at ff, not
  the +0.038 ns recorded for run ST2 on the same design.
