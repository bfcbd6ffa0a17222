G2: clock gating of the top and its memories
============================================

Release 1.0's sign-off power at the workload (tt) gave the top's own cells
13.39 mW and the eight memories 36.37 mW. The sample stream is idle in
about 96% of cycles, yet every register of the top and both ports of every
memory took every clock edge. The memories' view charges 13.81 pJ on each
edge of ``clk0`` and ``clk1``, selected or not, and the clock tree and
flip-flops made 12.9 mW of the top's share.

Fix
---

The RTL change (commits 628c8bb to 7a05c63) puts each unit's registers
behind clock gates that the unit's own state opens, and gates each memory
port with its registered select. The Clock gating section of the
specification lists the gates. The layout changes (31a7fad to 133bf1f)
weight only the queue's entry gates in placement, build the trees below the
taps and gates without ``clkbuf_16``, let those trees skew by 0.3 ns, put
the memory clocks' delay stages behind their gates, and build each gate's
registers as one cluster.

Each layout below was built with ``make sed_top`` on the partition views of
release 1.0, and its power comes from ``signoff run signoff/sed_top.toml
--only power`` on the finished layout, from a working tree equal to the
commit named. Figures are in mW.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Clock
     - Sequential
     - Combinational
     - Top's own cells
     - Memories
   * - release 1.0 (run C1)
     - 02ad677
     - 7.01
     - 5.93
     - 0.45
     - 13.39
     - 36.37
   * - gates, first routed layout
     - 31a7fad
     - 6.44
     - 0.93
     - 0.37
     - 7.73
     - 0.80
   * - no ``clkbuf_16`` in the trees
     - 5758b14
     - 5.85
     - 0.93
     - 0.37
     - 7.14
     - 0.80
   * - trees below the taps at 0.3 ns skew
     - 0a46a3c
     - 5.70
     - 0.93
     - 0.37
     - 7.00
     - 0.80
   * - memory delay behind the gates
     - 10165ae
     - 5.66
     - 0.93
     - 0.37
     - 6.95
     - 0.80
   * - one cluster a gate
     - 133bf1f
     - 4.88
     - 0.92
     - 0.36
     - 6.17
     - 0.80

The first routed layout still spent 4.24 mW in the trees below the east
taps, 307 buffers for about 400 sinks. Two in three of them drove a single
load: delay stages that balanced the free registers and the memory gates
against the deeper branches behind the register gates. With one cluster a
gate the median branch fell from two stages to one, and single-load buffers
below the taps from 225 to 133.

From the final run::

  PASS  power   38.97 mW on the run test=workload, mode func, corner tt_025C_1v80
  clock_power_mw=4.878 sequential_power_mw=0.925 combinational_power_mw=0.362 macro_power_mw=32.804

The macro figure holds the memories' 0.80 mW and the 4 mW a memory that
the limits add. It holds nothing for the partitions, because this build
held no partition sign-off report. Release 1.0 counted 7.24 mW for each.

Each memory drew 78 to 92 uW of internal power and 17.7 uW of leakage. At
27.6 pJ for the two edges of one access, that is about 3,000 accesses of
one port in the workload's 1,039,654 ns, of which 496 are writes (16 words a
frame in 31 frames).

Along the way
-------------

* With the core reset ORed straight into the enables, timing repair rebuilt
  the reset tree as a data path, and the partitions' ``rst_n`` pins missed
  setup by 1.96 ns at ss. Each unit now has a register that the reset
  clears, and its enables read that (7607c2b).
* The workload failed on the first final netlist (``snip_data 80000000
  while snip_valid is low``): the word register had lost its own load
  condition behind a gate that also opens after reset. The RTL bench had
  passed (7a05c63).
* With every gated net weighted in placement, the writers' gated registers
  clumped in the north margin, and global routing overflowed on 436 gcell
  edges there (31a7fad).

Checks on the final layout
--------------------------

The sign-off command's slack, clocks and electrical checks passed in both
modes at every corner. Setup was +1.097 ns at ss and hold +0.108 ns at ff.
The clock pin slew reached 137 ps against 150. ``make check-clock-arrival``
gave the partition ``clk`` pins a spread of 2.7 ps at ss and 1.4 ps at ff
in both modes. ``make check-flat-timing`` passed with hold at +0.003 ns at
ff (``snip_data[30]`` against the mean arrival over both levels), against
+0.061 in run C1. Scan shift through all nine chains, event latency (7
cycles on every shank), the bench, coverage (100% of lines and branches),
mutants and gatesim passed.

Mutants left four survivors in the new logic. Three only keep a clock
running: the read gate of ``u_sram1`` stuck open, and the write-select term
of two writers' count gates inverted, which leaves a write port open to
write the same word again. No port shows either. The fourth, ``queue_room``
stuck at 1 in the extractor's header push, needs a full output queue while a
header waits. The queue empties as the last word of a snippet is taken,
which also ends ``busy``, so the next header always finds room.

The sign-off command's equiv, rtl, structure, crossings, size, placement,
macros, grid, routing, antenna, corners, parasitics, sdc, constrained and
exceptions checks passed on the same layout, each in a run with ``--only``.
IR drop read 0.29%, which leaves out the partitions' power for the reason
above (run C1: 0.69%). DRC passed. LVS matched the top (265,721 instances,
26,545 nets, 223 ports, no open or short) but failed its item
``inside/sed_shank``, because no partition sign-off run was in this build
to show that the partition itself is clean.

Not run here: the whole sign-off, the hand-off and the release bars. The
partition was not rebuilt, and its 1.1 changes were not in this layout.
