CT1: partition clock tree of the gated partition
================================================

Run G1 left the gated partition over the Specification's insertion ceiling
of 2.04 ns at ss. This run first makes the insertion check measure what
sign-off's ss corner sees, then looks for the cause in the tree and the
placement. The ceiling is still missed, by 4 ps. Figures come from the
branch's own builds: commit faa5bd9 (main's flow, new check), commit 483edd6
(the fix below), and trials in the working tree on top of those two, which
were not committed.

Measurement
-----------

The check (``make sed_shank-clock-check``) and the breakdown
(``make sed_shank-clock-breakdown``) now extract the routed layout with the
slow corner's rules and the kit's via resistances, through the flow's own
extraction procedure, as the routed stages and sign-off do. On main's
layout the latest register reads 2.333 ns that way, against 2.238 ns with
the platform's single rule file. The ceiling applies to the first figure.
The check's bad case (``make check-clock-insertion-fails``) still fails as
it must (3 of 3 findings). On a placed layout both scripts still estimate
the wires, so the figures at the tree stage below are estimates.

Cause
-----

The insertion of a register behind a gate is the arrival at the gate, the
gate's own delay and the tree behind the gate. The tree builder balances
all registers to one target, which can be no earlier than the earliest
gate arrival plus the slowest gate and tree behind it. Three things push
that target up:

* The placer puts all 149 gates in one group near the logic of their
  enables (y = 500 to 700 um), while each site's registers are spread by
  bit over most of the core, about 320 x 250 um. The tree builder then
  moves gates part of the way towards their registers and resizes them
  (after the tree: 41 ``sdlclkp_1``, 61 ``sdlclkp_2``, 47 ``sdlclkp_4``).
* With about 160 sinks the top of the stock tree zig-zags across the core
  (x = 213, 120 and 284 um on main's layout) before the first branch.
* The widest site gates get up to six levels of small inverters behind
  them. On 483edd6 the slowest is ``g_site[84]``: 0.354 ns in the gate and
  0.789 ns behind it, while the earliest gate is reached at 0.805 ns. The
  target can therefore not be under 1.948 ns, and the builder's own
  imbalance adds the rest.

Fix
---

``place.tcl`` moves every clock gate to the centre of the registers that
it clocks and starts it at ``sdlclkp_4`` before the placement is repaired
and legalized. The tree is then built by the stock builder from the
``clk`` pin as before. Its root cell now sits at the pin and drives one
wire to the first branch near the middle of the core (x = 200, y = 503
um), and the gates sit among their registers.

.. list-table:: Clock breakdown, routed, ss with the maximum rules, in ns (least, mean, latest)
   :header-rows: 1

   * - Part
     - Main's flow (faa5bd9)
     - CT1 (483edd6)
   * - ``clk`` pin to gate
     - 1.205, 1.413, 1.652
     - 0.805, 1.114, 1.483
   * - gate
     - 0.313, 0.413, 0.503
     - 0.318, 0.421, 0.516
   * - gate to register
     - 0.253, 0.400, 0.717
     - 0.211, 0.401, 0.789
   * - total behind a gate
     - 2.111, 2.225, 2.333
     - 1.822, 1.936, 2.044
   * - free registers
     - 2.087, 2.145, 2.177
     - 1.844, 1.853, 1.860

From the check on 483edd6::

  FAIL insertion/limit: latest 2.044 ns at beat_sample[5]$_DFF_P_/CLK, limit 2.040 ns at ss, 19 pins over it
  INFO skew: 0.200 ns over the 4105 flip-flops, from 1.844 to 2.044 ns

.. list-table:: Flow reports of the final layout (func clock, scan_en free)
   :header-rows: 1

   * - Figure
     - Main's flow (faa5bd9)
     - CT1 (483edd6)
   * - ss setup, hold slack
     - -0.079, +0.457 ns
     - +0.249, +0.463 ns
   * - ff setup, hold slack
     - +1.117, +0.149 ns
     - +1.109, +0.150 ns
   * - clock latency at ss
     - 1.888 to 2.333 ns
     - 1.648 to 2.044 ns
   * - clock latency at ff
     - 0.689 to 0.864 ns
     - 0.597 to 0.746 ns

Attempts
--------

Each idea was judged by the check on the tree stage's layout (estimated
wires). Some were also routed to see how the estimate carries over, which
differed by idea: the stock tree reads about 0.15 ns lower once routed,
trees with long wires read higher.

.. list-table:: Latest register at ss, in ns
   :header-rows: 1

   * - Attempt
     - Tree stage
     - Routed
   * - main's flow
     - 2.482
     - 2.333
   * - trunk of four inverter levels from the pin to four taps, the trees
       below the taps and behind the gates built on those nets alone,
       gates as placed
     - 2.595
     -
   * - gates at the centre of their registers, stock tree
     - 2.282
     -
   * - gates at the centre, ``sdlclkp_4``, two-level trunk (an ``inv_16``
       at the pin driving four ``inv_16`` taps at 1/8, 3/8, 5/8 and 7/8 of
       the core height on one spine), trees built on the tap and gate nets
     - 1.933, skew 1.13
     -
   * - the same, early gates and free registers padded with delay cells
     - 2.172
     - 2.330
   * - gates at the centre, ``sdlclkp_4``, stock tree (the fix)
     - 2.197
     - 2.044
   * - the fix without ``inv_4`` among the tree cells
     - 2.185
     - 2.146
   * - the fix with the trees behind the gates built first
     - 2.460
     -
   * - the fix with a skew limit of 0.08 ns in place of 0.15 ns
     -
     - 2.467
   * - gates split into west and east copies, two-level trunk, padding
     - 1.869
     - 1.855

With the trees built on the tap and gate nets, each gate gets a tree two
levels deep, but no tree is balanced against another, so the free
registers were clocked about 1 ns early and setup at ss failed. Padding
them with delay cells balanced the tree, but the spine and the long gate
trees extracted slower than estimated: 0.296 ns from the root to a tap
against 0.208 ns, with parts of the spine on met2. The trunk with the stock
builder below it read 2.085 ns once, and the tree builder then stopped with
an error in later runs of the same script, as it did when the gates were
held in place during the tree.

The split is the only change that removed the cause. Each gate whose
registers span more than half the core's width (119 of 149) got a copy
with the same inputs, and each copy and the original sit at the centre of
their halves. Behind the gates the latest register dropped to 0.557 ns,
and with the trunk and the padding the routed layout met the ceiling with
185 ps to spare (setup +0.083 ns at ss, no routing violation). Its lock-up
latches had to move two levels up their gate trees, since four levels deep
they were clocked 0.4 ns after the mean register and a scan output missed
setup. The equivalence check gives no answer on the split netlist (exit 2):
its control rule finds registers whose clock gate has no partner of its own
in the RTL, also when only the 83 split site gates are copied. The split
was therefore not committed.

Open and unchecked
------------------

* The ceiling is missed by 4 ps, 19 register pins over it. The slowest
  part is the tree behind the widest site gates. Splitting each site gate
  into two, by bit range, in the RTL would give the equivalence check a
  partner for each copy.
* Sign-off's slack and clocks groups pass on the final layout of 483edd6
  (``signoff run ... --only slack,clocks``: 36 and 10 items, both modes,
  worst setup +0.372 ns, worst hold +0.161 ns). The rest of sign-off and
  flat timing of the neighbour hops were not run.
* The partition's views were written again from 483edd6, with an
  insertion about 0.29 ns lower at ss and 0.12 ns lower at ff. The top was
  not built again and must balance to the new views.
* Global routing leaves 59 gcell edges one track over capacity, against
  214 (up to four over) in main's flow. Detailed routing ends with no
  violation in both.
* Power was not measured again. The gates start at ``sdlclkp_4``, and the
  tree builder sizes them from there.
* Passed on 483edd6: floorplan and scan check (29 of 29), equivalence of the
  placed netlist, the clock check's bad case.
