P5: partition clock insertion at its cause
==========================================

The partition's insertion missed the plan's 1.5 ns after five tree
structures (run P2). This run splits the latency at the 96 state-file
clock gates, tries the fix that the split points to, and sets the
budget. Figures are the late arrival at ss with the 5% derate, from
``make sed_shank-clock-breakdown`` (``scripts/clock_breakdown.tcl``).

Breakdown
---------

On the routed partition of commit d58a08f (extracted wires), in ns:

.. list-table::
   :header-rows: 1

   * - Part
     - Least
     - Mean
     - Latest
   * - ``clk`` pin to gate
     - 0.881
     - 1.090
     - 1.118
   * - gate
     - 0.354
     - 0.441
     - 0.476
   * - gate to register
     - 0.350
     - 0.411
     - 0.798
   * - total behind a gate
     - 1.870
     - 1.943
     - 2.033
   * - total of the 1,230 free registers
     - 1.819
     - 1.874
     - 1.954

The latest register is ``g_site[42].word[11]``: 0.881 + 0.354 + 0.798 ns,
with four inverters after its gate. In the placement each site's 30
registers span 123 x 506 um on average (163 x 628 um at most), because
the placer slices the state file by bit for the read multiplexer. Every
gate therefore drives a tree of its own of two to four levels, and the
tree builder adds delay ahead of the gates to balance them against the
free registers.

Site boxes
----------

The attempt kept each site's registers and gate together. Before global
placement, each site got an exclusive region, a grid of 4 x 24 boxes over
the middle of the core, row- and site-aligned, with the read multiplexer
and write buffers in the channels between them. Boxes 65% and 75% as wide
as their grid cells left 139 and 77 registers unplaced in detailed
placement; at 85% (47.8 um x 13 or 14 rows) the partition placed. The
trials ran from commit 9fb238a with the change in the working tree, and
the change was not committed.

.. list-table::
   :header-rows: 1

   * - After the tree, estimated wires (ns)
     - By bit (9fb238a)
     - Site boxes
     - Site boxes, gate drives its registers
   * - ``clk`` pin to gate, mean
     - 1.237
     - 1.192
     - 1.076
   * - gate, mean
     - 0.445
     - 0.473
     - 0.784
   * - gate to register, mean and latest
     - 0.415, 0.814
     - 0.336, 0.377
     - 0.002, 0.004
   * - latest register
     - 2.229
     - 2.064
     - 1.966
   * - setup slack after placement, after the tree
     - +0.330, +0.204
     - +0.365, +0.173
     - +0.365, +0.131

The boxes removed the spread behind the gates as expected. With each
``sdlclkp_4`` driving its 30 registers directly and the tree built on the
root net alone, the latest register came to 1.966 ns, still 0.47 ns over
1.5 ns. The gate then takes 0.78 ns, because the 13-way leaf inverters
ahead of it give a 0.38 ns edge. A 0.25 ns and a 0.2 ns slew aim on the
tree, and clusters of 8, each added levels and made it later (1.916 to
2.393 ns).

The cost is in the wires. The read multiplexer of each bit now gathers 96
registers from the whole grid, and the write word reaches 96 boxes.
Global routing of the site-box placement failed (GRT-0116): 77% of the die
asked for more than detailed routing can fill, up to 366% in the west
channel, with 6,717 gcell edges short of tracks. No density setting
recovers a factor of 3.7, so the attempt stopped there.

Decision
--------

The partition keeps the by-bit placement and its tree. The
Specification's insertion budget becomes a ceiling at the best routed
figure, 2.033 ns rounded up to 2.04 ns. The 1.5 ns budget served hold on
the hops between neighbouring partitions (finding R9), and flat timing now
reports the hold slack of every such hop in both modes at both corners and
fails on a negative one. On the layouts of commit d58a08f the least hop
hold slack is +0.376 ns at ff, from ``u_shank2`` to
``u_shank3/evt_e_record[91]``. The hop check fails as it must when twelve
buffers delay ``u_shank2``'s ``clk`` pin (-0.681 ns,
``make check-flat-hops-fails``). The clock insertion check passes at
2.033 ns against 2.04 ns, and the ``clock_insertion`` row left
signoff/pending.
