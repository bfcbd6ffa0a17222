Release notes
=============

Release 1.1.3
-------------

Release 1.1.3 of GARGZDAI-SED mends the APB side's view of the core reset
and carries that RTL change into a new layout of the strip. The partition's
RTL and layout are those of release 1.1.2. The release is not signed off,
for the reason that release 1.1.2 was not: the partition's mutation bars
and the strip's control bar are still missed, because the survivors lie in
logic that no port input reaches. Every other sign-off check passes at
both levels, and so does every project check.

Run C6, one clean ``make signoff SIGNOFF_FLAGS=--record`` of commit
c9054e9 (runs/c6_clean_signoff.rst), gave::

  SIGNOFF OPEN sed_shank (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN sed_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

Release 1.1.3 is commit 8f4cabe, which adds run C6's runs/signoff.csv,
its pending rows and its figures in the integration notes and the bus
plan to c9054e9. Run R6 then applied the release bars to C6's build at that
commit, one level at a time (runs/r6_release.rst)::

  SIGNOFF FAIL sed_shank (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL sed_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

What changed from release 1.1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``STATUS.core_reset`` and the write check of ``CONFIG`` and ``CONTROL``
  read the ``pclk`` copy of the core reset itself, which also holds the
  handshake in reset and which the APB reset does not touch. Up to
  release 1.1.2 they read a second synchronizer of that copy, which the
  APB reset cleared: an APB reset that ended inside a core reset let a
  ``CONFIG`` write through, acknowledged a ``CONTROL`` write that was then
  lost, and read ``core_reset`` 0, and so did an access decided 15 to
  85 ns after ``rst_n`` fell (run AR1). The second synchronizer's two
  flip-flops are gone, so the APB scan chain holds 170.
* The Interface gives the ``pclk`` edges at which the APB side sees the
  core in and out of reset, and ``STATUS``'s value while the core is in
  reset. It also corrects three statements that were false of the design
  (frame starts on all four shanks, lane values while ``rst_n`` is low,
  event latency behind the shank's own records) and gives the figures that
  it left out: the placement delay of a candidate, the queue's size, when
  a stale word counts, the handshakes' times, ``config_busy`` around
  resets, a core reset during a snapshot, the edge at which a partition
  takes its configuration, ``snip_valid`` until the take and the edges of
  the stale window.
* The testbench run ``apb_resets`` checks the first accesses after an APB
  reset inside a core reset, at the first edge after ``rst_n`` falls,
  after an APB reset alone and at the release, and the testbench judges
  every access by the core's state at the edge that decided it. A planted
  fault puts the second synchronizer back (run AR1).
* ``make check-reset-response`` times a falling ``rst_n`` through the
  ``pclk`` synchronizer's clear arc to the APB response registers: 6.705 ns
  at ss, against the reset's bound of 12.195 ns.
* The strip's floorplan keeps cells off the last memory column's east edge
  with soft blockages 7 um wide, and the east logic region starts 35 um
  east of that column, not 45 um. On the new netlist global routing had
  overflowed by one track at the foot of that edge, and then by one track
  inside the east logic region after repair (run C6).

Figures against release 1.1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.2 (run C5)
     - Release 1.1.3 (run C6)
   * - strip setup / hold at sign-off (ns)
     - +1.930 / +0.148
     - +1.779 / +0.133
   * - flat hold, ``func`` / ``shift`` / capture (ns)
     - +0.146 / +0.146 / +0.146
     - +0.058 / +0.121 / +0.122
   * - flat setup, ``shift`` and capture (ns)
     - +8.532
     - +9.594
   * - partitions' mean register arrival against the top's, ss / ff (ps)
     - +10 to +14 / -8 to -9
     - -71 to -75 / -19 to -20
   * - ``clk`` pin spread, ss / ff (ps)
     - 3.7 / 1.8
     - 3.4 / 1.6
   * - bus plan, least setup / hold (ns)
     - +2.903 / +0.351
     - +2.933 / +0.359
   * - hold cells of the strip's repairs
     - 1,543
     - 1,887
   * - ``rst_n`` to ``pclk`` setup arc of the slow view (ns)
     - +3.673
     - +2.601
   * - the top's own cells, the strip (mW, sign-off, tt)
     - 6.258, 45.32
     - 6.350, 45.42
   * - the strip's widest hold gap, flow minus sign-off (ns)
     - +0.050 (run E2)
     - +0.036 (run E3)

The partition's layout, slacks and power, flat setup in the ``func`` mode
(+0.587 ns), the hops, the partition's insertion, the IR drop, the latency
and the mutation verdicts are those of release 1.1.2.

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutation bars, listed in tb/pending with the three attempts, as in
  release 1.1.2.
* The partitions' registers come 71 to 75 ps before the top's mean at ss
  and 19 to 20 ps before it at ff, against 10 to 14 ps after and 8 to 9 ps
  before in release 1.1.2. The feed's advance of 0.195 ns was aimed on
  release 1.1.2's layout, and the new east end moved the top's mean. Two
  probes on the same placement, at advances of 0.125 and 0.150 ns, put the
  partitions 39 to 42 and 82 to 85 ps after the top's mean at ss. The tree
  does not follow the advance in proportion, so the setting was kept (run
  C6).
* Flat hold, which does not rest on that balance, is +0.058 ns in the
  ``func`` mode at ff, on ``scan_out[7]`` behind its lock-up latch, and
  +0.121 ns in the ``shift`` and capture modes, against +0.146 ns in every
  mode in release 1.1.2.
* The strip's sign-off setup is +1.779 ns against +1.930 ns, on the output
  ``evt_data[27]`` (the ``snip_ready`` port buffer's delay cell set it in
  release 1.1.2), its sign-off hold +0.133 ns against +0.148 ns, and its
  repairs keep 1,887 hold cells against 1,543. They follow the new
  placement of the east end, and their causes were not examined one by
  one.
* The ``clk`` pin spread, 3.4 and 1.6 ps at ss and ff, and the bus plan's
  least hold, +0.359 ns on ``u_shank3`` to writer 0, are better than
  release 1.1.2's but below release 1.1.1's (2.9 and 1.4 ps, +0.361 ns).
  Both are far inside their limits. On release 1.1.2's layout the west
  reset trunk's buffers stood where two spine taps are placed (run K1);
  that was not examined again. The bus segments keep 154 hold cells, 131
  of them into the landing, none on the setup path that limits a segment.
* None of these fails a limit, so tb/pending, which lists the misses,
  holds none of them. The strip's hold gap is +0.036 ns on this layout
  (run E3), within the ECO's 0.045 ns, and flat setup in the ``shift`` and
  capture modes is above release 1.1.1's again, so release 1.1.2's rows
  for them are closed.
* The twelve testbench runs take about 51 s together, over the 40 s that
  the sign-off asks for (run AR1).
* The memories have a typical-only timing and power model, so their paths,
  the memory and strip power and the IR drop are estimates.

Release 1.1.2
-------------

Release 1.1.2 of GARGZDAI-SED keeps the RTL, the testbench, the model and
the partition's layout of release 1.1.1, and closes the three faults that
the review of release 1.1.1 found in its hand-off (design review, K1 to
K3). It is not signed off, for the reason that release 1.1.1 was not: the
partition's mutation bars and the strip's control bar are still missed,
because the survivors lie in logic that no port input reaches. Every other
sign-off check passes at both levels, and so does every project check.

Run C5, one clean ``make signoff SIGNOFF_FLAGS=--record`` of commit
20be955 (runs/c5_clean_signoff.rst), gave::

  SIGNOFF OPEN sed_shank (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN sed_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

Release 1.1.2 is commit 5c66f1e, which adds run C5's runs/signoff.csv to
20be955. Run R4 then applied the release bars to C5's build at that
commit, one level at a time (runs/r4_release.rst)::

  SIGNOFF FAIL sed_shank (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL sed_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

What changed from release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The landing's clock sinks hang on one tap of the strip's east trunk, and
  the taps are balanced on their placement estimate less the trunk's
  excess over extraction, so that the head tap no longer comes out late
  once routed. The bus plan's least setup is back above +2.7 ns with no
  hold delay cell on the bus (run K1).
* The core reset leaves its synchronizer on two trunks of strong buffers,
  east along the clock trunk's path and west over the partitions, and
  ``rst_n`` runs on a repeated wire to the ``pclk`` synchronizer. Repair
  had made the first a serial chain of some 40 buffers whose delay changed
  with every layout.
* Repair after the tree works on paths up to 1.8 ns of setup slack, and
  hold repair leaves paths under 1.7 ns of setup slack alone. The
  partitions' feed is aimed 0.195 ns before the top's mean, with its last
  pads sized to land nearest the aim.
* ``make hold-buffers`` counts the strip's hold cells by endpoint class and
  repair stage, and runs in ``make signoff``.
* The strip's views take their reset arcs from a model without the clock
  insertion at the synchronizers, and the hand-off compares each reset arc
  with the strip's own timing of its path (run K2).
* The clock report gives each partition's registers the midway arrival at
  its ``clk`` pin plus its mean register arrival table, as the flat check
  does (run K3).
* The strip's layout stages run at 8 threads and its synthesis at 4.

Figures against release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (run C4)
     - Release 1.1.2 (run C5)
   * - bus plan, least setup / hold (ns)
     - +1.883 / +0.361
     - +2.903 / +0.351
   * - hold cells of the strip's repairs
     - 1,835
     - 1,543
   * - strip setup / hold at sign-off (ns)
     - +1.584 / +0.142
     - +1.930 / +0.148
   * - flat hold, ``func`` / ``shift`` / capture (ns)
     - +0.061 / +0.115 / +0.115
     - +0.146 / +0.146 / +0.146
   * - flat setup, ``shift`` and capture (ns)
     - +9.092
     - +8.532
   * - ``clk`` pin spread, ss / ff (ps)
     - 2.9 / 1.4
     - 3.7 / 1.8
   * - ``rst_n`` to ``pclk`` setup arc of the slow view (ns)
     - -0.949
     - +3.673
   * - the top's own cells, the strip (mW, sign-off, tt)
     - 6.204, 45.27
     - 6.258, 45.32

Every other figure of run C4 is unchanged: the partition's layout, its
slacks and power, flat setup in the ``func`` mode (+0.587 ns), the hops,
the lane budgets, the partition's insertion, the IR drop and the latency.
The mutation verdicts are those of release 1.1.1.

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutation bars, listed in tb/pending with the three attempts, as in
  release 1.1.1.
* Three strip figures are below release 1.1.1's, each listed in
  tb/pending with its cause: flat setup in the ``shift`` and capture modes
  on the ``rst_n`` bound (+8.532 against +9.092 ns), the ``clk`` pin
  spread (3.7 against 2.9 ps at ss) and the bus plan's least hold (+0.351
  against +0.361 ns). The bus segments also keep 141 hold cells, none on
  their limiting setup path.
* The memories have a typical-only timing and power model, so their paths,
  the memory and strip power and the IR drop are estimates.
* ``make correlation`` was not run on the new strip layout before the
  release; run E2 ran it after (below).

Hand-off records after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review of release 1.1.2's hand-off found four faults (design review,
L1 to L4). The commits that answer them change documents, tests, records
and the report that writes the bus plan's tables. The RTL, testbench,
model, constraints, layout flow and both layouts stay those of release
1.1.2, and the release commit stays 5c66f1e.

* The bus plan document is written from release 1.1.2's build (run C5),
  by ``make doc-figures`` (run BP1): least segment setup +2.903 ns at ss
  and hold +0.351 ns at ff, both from ``u_shank3`` to the landing, and
  7 cycles of event latency on every shank on RTL, synthesized and routed
  netlists. Its table agrees with C5's ``make check-bus-plan``. Release
  1.0's bus plan figures (run C1) are under release 1.0 below.
* ``make place-stops-fail`` runs the strip's place stage on a faulty
  database for each of its four stops, and each stops with its own
  message (run PS1). CI runs it.
* ``make correlation`` on C5's layouts (run E2) gives the strip a widest
  hold gap of +0.050 ns, at ss on one endpoint that signs off at
  +0.650 ns, against the ECO's 0.045 ns; +0.022 ns at ff. No endpoint of
  this layout signs off under the ECO's margin. The setting stays until a
  release with a rebuild and a clean sign-off, and tb/pending lists the
  gap (``strip:eco_hold_gap``).
* Release 1.0 was rebuilt from a clean clone with the release bars (run
  R5): SIGNOFF PASS at both levels, with every figure and check line
  equal to run R1's.

Release 1.1.1
-------------

Release 1.1.1 of GARGZDAI-SED keeps the function, the layouts of the
partition and the power of release 1.1, and closes the faults that the
review of release 1.1 found (design review, V1 to V5). It is not signed
off: the partition's mutation bars and the strip's control bar are still
missed after a third attempt, because the survivors lie in logic that no
port input reaches. Every other sign-off check passes at both levels, and
so does every project check, the flat timing included.

Run C4, one clean ``make signoff SIGNOFF_FLAGS=--record`` of commit
56dbc79 (runs/c4_clean_signoff.rst), gave::

  SIGNOFF OPEN sed_shank (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN sed_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

Release 1.1.1 is commit 47b662c. Run R3 then applied the release bars to
C4's build at that commit (runs/r3_release.rst). Under them the open items
become failures::

  SIGNOFF FAIL sed_shank (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL sed_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The strip balances the partitions to their mean register arrival, which
  each view session of the partition now writes beside its view, and pads
  their feed with clock buffers. The partitions' registers sit within
  11 ps of the top's at ss and ff, and the flat check passes in every mode
  and corner (hold +0.061 ns at ff, from -0.009). Release 1.1's notes gave
  the partitions' lag as 0.16 and 0.19 ns, from a table that takes the
  partition's insertion with the drive of its own constraints; the flat
  check reads 0.06 and 0.14 ns on release 1.1's layouts (run V2).
* The strip's ECO repairs hold under a gap g of 0.045 ns, as run C3's
  correlation measured.
* The testbench gains three runs, and two lists of old tests share runs so
  that the bench keeps to twelve: ``random_resets`` from a random start
  state (run V1), ``limits``, the densest window the frame rules allow,
  and ``queue``, a snippet queue filled under a stall (run V3). ``make
  bench-fails`` shows ``random_resets`` failing on two planted clock gate
  faults. No check of the release 1.0 bench changed, and the model did not
  change.
* The Specification derives the window's bound (Suppression window): at
  most 16 entries, entries 0 to 15 written.
* The hand-off adds shift-mode Liberty views of the strip at three corners
  (run V4) and the partition's mean register arrival tables (run HF2), each
  read back with faulty cases.
* ``make worst-paths`` lists the five worst setup and hold paths of each
  level and of the flat strip with what limits them (run W1). The router's
  markers are counted by one procedure, and the level and flat timing
  scripts share theirs.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (run C3), mW
     - Release 1.1.1 (run C4), mW
     - Target, mW
   * - each partition
     - 1.565
     - 1.565
     - 3.0
   * - the top's own cells
     - 6.163
     - 6.204
     - 6.7
   * - the eight memories, from their Liberty view
     - 0.800
     - 0.800
     - 9
   * - the strip, with 4 mW a memory
     - 45.23
     - 45.27
     - 60

Mutation bars
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, C3 / C4 (bar 26)
     - Control logic, C3 / C4 (bar 14)
   * - partition
     - 22 / 22 of 30
     - 12 / 12 of 20
   * - strip
     - 25 / 26 of 30
     - 13 / 13 of 20

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutation bars, listed in tb/pending with the three attempts. A shank's
  window never holds more than 16 entries, so the survivors in entries 16
  to 31 and the overflow path cannot be caught from the ports, and the
  partition's bar over all modules cannot be reached with the strip's
  bench.
* The bus plan's least setup fell from +2.765 to +1.883 ns, behind a hold
  delay cell in the landing, and the ``clk`` pin spread at ss rose from 2.7
  to 2.9 ps. Both stay far inside their limits.
* The memories have a typical-only timing and power model, so their paths,
  the memory and strip power and the IR drop are estimates.
* The locked cell limit of the partition (36,000) differs from the
  requirements' estimate of 18,000; it is an upper bound.

Release 1.1
-----------

Release 1.1 of GARGZDAI-SED is commit 7e08bf4, to which run R2 applied the
release bars (runs/r2_release.rst). It cuts the power at the
testbench's workload, which carries one 96-beat frame every 2,733 cycles,
by stopping the clock of every register and memory port that has no work
in a cycle. Everything else that release 1.0 reached was kept. It is not
signed off: the testbench and the model are locked at their release 1.0
text, and on the gated RTL the locked bench no longer reaches the mutation
bars at either level. Both levels otherwise pass every sign-off check.

Run C3, one clean ``make signoff SIGNOFF_FLAGS=--record`` of commit
eaefe31, gave::

  SIGNOFF OPEN sed_shank (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN sed_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

Run R2 then applied the release bars to the same build with ``signoff run
--release`` on both levels, at commit 7e08bf4. Under them the open items
become failures::

  SIGNOFF FAIL sed_shank (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL sed_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Clock gating, at the cause that the power breakdown of release 1.0 named
  (run B0). In the partition, 53 gates join the 96 state-file gates and
  clock the window entries, the event stage, the threshold pipeline, the
  trough detector, the beat counter, the lanes and the held configuration
  only while they have work. At the top, 47 more gates clock the history
  writers, the landing, the queue, the extractor, the framer and the
  counters on each unit's own state, and 16 gates stop each memory port's
  clock outside an access. No gate stands behind another, every gate over
  registers with a reset opens in reset, and registers that follow a
  changing input take an edge at each change (design review, P1 to P4).
* The RTL freeze of release 1.1 is commit c6ce086 (Specification, RTL
  freeze).
* The flow builds the top of the partition's clock tree (a spine, four
  taps and sixteen leaves that drive every gate at the same depth) and
  weights each gated clock net in global placement, which keeps the
  insertion under its 2.04 ns ceiling (runs CT1, CT2).
* The routed stages, the ECO and the partition's timing views extract each
  corner with the kit's own rules and via resistances. A correlation table
  (``make correlation``) compares the flow's slack with sign-off's on the
  50 worst endpoints of each mode and corner, and each level's ECO repairs
  hold up to the margin plus that level's worst gap (run E1, P5).
* A new antenna stage after the ECO checks each routed layout with
  OpenROAD's antenna check, which counts macro input pins that the router's
  own check misses, and repairs what it finds with diodes (run A1).
* The capture cycle is timed at both levels and across them, for setup at
  ss and hold at ss and ff (run CP1).
* Every read-back check of ``make handoff`` that a faulty view can reach
  has a faulty case (run HF1).
* The partition takes the outline frozen with release 1.0's RTL, at 48.4%
  start utilization with the gates.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off power at tt, the testbench's workload run on the final netlists.
The memory figures rest on their typical-only Liberty view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0 (run C1), mW
     - Release 1.1 (run C3), mW
     - Target, mW
   * - each partition
     - 7.24
     - 1.565
     - 3.0
   * - the top's own cells
     - 13.39
     - 6.163
     - 6.7
   * - the eight memories, from their Liberty view
     - 36.37
     - 0.800
     - 9
   * - the eight memories, the fixed 4 mW each
     - 32.00
     - 32.00
     -
   * - the strip
     - 110.73
     - 45.23
     - 60

The power breakdown of run C3 (``make power-breakdown``) splits the
strip's 13.23 mW of cells and memories as 1.40 mW in frame beats,
3.26 mW in the snippet backlog and 8.58 mW in idle cycles, against
3.44, 13.54 and 61.93 mW in release 1.0 (run B0). What remains is mostly
the fixed cost of the trees ahead of the gates and the gates' own clock
pins.

Targets
~~~~~~~

The README opens with release 1.1's table of targets and results.

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutation bars. The partition's draw catches 22 of 30 mutants over all
  modules and 12 of 20 in control logic, the strip's 25 and 13, against 26
  and 14. Most survivors lie in window entries 16 to 31, which no port
  input reaches (finding N4), or only hold a clock gate open or change its
  reset term, which changes no output. The testbench is locked, and a bench
  that drives the partition alone does not count for its sign-off. Both
  are listed in tb/pending.
* Flat hold at ``snip_valid``. The flat check reads -0.009 ns at ff on the
  top's ``snip_valid`` output against the strip-wide mean clock arrival,
  which the partitions' registers pull later: they arrive 0.16 ns (ss) and
  0.19 ns (ff) after the top's on average, because the top balances them
  to their view's insertion for the sharpest edge, which lies under their
  mean. The top's sign-off times the same port from the top's own
  registers and reads +0.313 ns. Listed in tb/pending.
* The memories have a typical-only timing and power model, so their paths,
  the memory and strip power and the IR drop are estimates.
* The partition's IR drop inside its own grid reads 0.008% against 0.006%
  in release 1.0, both against 1.0%; the trunk's drivers now sit together
  near the spine.
* The top's own cells draw 6.163 mW against 6.7 mW, most of it in the
  clock trees ahead of the gates (``make power-breakdown``).
* The equivalence check of the partition rests on 20,000 random cycles for
  one of its 12,506 compare points, as the sign-off report notes.
* The locked cell limit of the partition (36,000) differs from the
  requirements' estimate of 18,000; it is an upper bound.
* Two read-back weaknesses of ``make handoff`` stay: a duplicated instance
  in the netlist with supplies, and LEF pins shifted against the GDS, pass
  (run HF1).

Release 1.0
-----------

Release 1.0 of GARGZDAI-SED is commit 39aa36c. It holds the
``sed_shank`` partition and the ``sed_top`` strip, signed off at both
levels in run R1: one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit, which applied the sign-off command's release bars
at both levels and ran every project check. The figures below are those of
run C1 (commit 02ad677), which R1 repeated.

The release contains:

* the RTL of both levels, frozen at commit e2df04d, with the reference
  model, the self-checking testbench of twelve runs and the partition's
  unit tests;
* the constraints of the ``func`` and ``shift`` modes and the layout flow
  of both levels, from synthesis to GDS, with its ECO stage;
* the sign-off configurations, the locked limits and the project's own
  checks;
* the documents: the specification, the interface, the design review, the
  bus plan with the latency measurements, the partition abstract and the
  integration notes;
* ``make handoff``, which builds the hand-off views (GDS, LEF, Liberty at
  three corners, netlists, SPEF at three corners and the constraints of both
  modes) of both levels, reads each back and writes a manifest. The views
  are built, not committed.

Verdicts of run R1::

  SIGNOFF PASS sed_shank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS sed_top: 31 passed; not applicable: frozen, rebuilt, faults

Run R5 rebuilt release 1.0 from a clean clone of 39aa36c, after release
1.1.2, with the same command, and gave the same verdicts, with every
sign-off figure and every project check line equal to R1's
(runs/r5_release_1_0_rebuilt.rst).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured (run C1)
   * - core clock at ss
     - 12.195 ns
     - setup +0.332 ns (partition), +1.597 ns (strip), +0.868 ns (flat)
   * - hold, both modes
     - no negative slack
     - +0.089 ns (partition), +0.025 ns (strip), +0.048 ns (flat)
   * - event latency, each shank alone
     - at most 10 cycles, equal
     - 7 cycles on every shank, on RTL, synthesized and routed netlists
   * - snippets per frame
     - at least 16
     - 31.24
   * - outline
     - partition at most 310,000 um2, strip at most 5,662,000 um2 at
       aspect about 5.5
     - 337.18 x 919.36 um, 5,579.80 x 1,014.56 um (aspect 5.50)
   * - channels between partitions
     - at most 30 um
     - 29.90 um
   * - ``clk`` pins of the partitions
     - within 100 ps
     - 2.7 ps at ss, 1.3 ps at ff
   * - partition clock insertion
     - at most 2.04 ns at ss
     - 2.033 ns
   * - static IR drop
     - 3% per rail over both levels
     - 0.69% (estimate)
   * - bus-plan segments
     - non-negative routed slack
     - least +2.409 ns setup, +0.206 ns hold

Bus plan of run C1
~~~~~~~~~~~~~~~~~~

Release 1.0's bus plan document gave these figures of run C1. The bus plan
document now gives those of release 1.1.2's build (run C5).

The partition's feedthrough pins in C1's LEF abstract were those of C5:
history 36 west and 48 east pins, events 96 and 128, configuration 15 and
15, all on met3, every west pin at the y of its east partner. The event
latency was 7 cycles on every shank on the RTL (the sign-off testbench's
``latency`` run), on the synthesized netlists (``make
check-event-latency-synth``, run after C1's sign-off) and on the routed
netlists (``make check-event-latency``).

.. list-table:: Bus plan segments of run C1, func mode (``make check-bus-plan``)
   :header-rows: 1

   * - Segment
     - Layers
     - Repeaters
     - Setup, ss (ns)
     - Hold, ff (ns)
   * - ``u_shank0`` to ``u_shank1``
     - met1 to met3
     - 1
     - +8.609
     - +0.378
   * - ``u_shank1`` to ``u_shank2``
     - met1 to met3
     - 1
     - +8.611
     - +0.377
   * - ``u_shank2`` to ``u_shank3``
     - met1 to met3
     - 1
     - +8.613
     - +0.376
   * - ``u_shank3`` to the landing
     - met1 to met4
     - 18
     - +2.409
     - +0.206
   * - landing (merge register) to the framer
     - met1 to met4
     - 15
     - +6.021
     - +0.426
   * - ``u_shank3`` to writer 0
     - met1 to met4
     - 3
     - +8.225
     - +0.391
   * - ``u_shank3`` to writer 1
     - met1 to met4
     - 6
     - +7.807
     - +0.360
   * - ``u_shank3`` to writer 2
     - met1 to met4
     - 9
     - +7.598
     - +0.457
   * - ``u_shank3`` to writer 3
     - met1 to met4
     - 11
     - +6.929
     - +0.696

Open points and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

* The memories have a typical-only timing and power model. Paths through
  them are timed with the typical view under a wider derate at every
  corner, so their slacks, the strip's power (110.7 mW, 68.4 mW of it in
  the memories: 36.4 mW from their Liberty view and the fixed 4 mW each)
  and its IR drop are estimates. An earlier text of these notes gave
  97.3 mW for the memories; that figure also held the four partitions'
  29.0 mW.
* The partition's clock insertion was planned at 1.5 ns and is 2.033 ns.
  The specification holds it to a 2.04 ns ceiling, and flat timing checks
  the hold of every hop between partitions instead (run P5).
* The strip's least hold slack at sign-off is +0.025 ns, on the counter
  crossing from ``clk`` to ``pclk`` in shift mode at ff. The flow's own
  extraction sees +0.142 ns there, so its ECO stage does not repair it.
* The partition's mutation score on control logic sits exactly on its 70%
  bar. Its survivors lie in window entries 16 to 31, which no input can
  reach, since a shank never holds more than 16 entries (design review,
  finding N4). Only the unit test covers those entries.
* The equivalence check of the partition's RTL with its netlist rests on
  20,000 random cycles for one of its 12,500 compare points
  (``u_trough_detector.candidate_valid``), as the sign-off report notes.
* The size estimates of the requirements were corrected: the partition is
  9,679 cells against an estimate of 18,000, now 10,000, because the
  window holds 32 entries rather than 48. The locked cell limit of the
  partition (36,000) is an upper bound and was left as locked.
* The partition's Liberty views are characterized with the layout flow's
  extraction rules at every corner. Only its SPEF files follow the kit's
  rules of each corner.
* A capture cycle (``test_mode`` 1, ``scan_en`` 0) is not timed in either
  mode.
* Several read-back checks of ``make handoff`` have no faulty case yet
  (integration notes, Hand-off views).
