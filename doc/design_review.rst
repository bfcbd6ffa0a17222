Design review
=============

The plan was reviewed against the requirements before any design work,
by working concrete cases through it. Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that
covers it. A row stays open until that test or run passes. The status
column names the run or commit that closed it, or says what is still
missing.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Spikes on shanks 1 and 2 in one frame reach the framer in the same
       cycle six frames later, and a single output register loses one.
     - high
     - A holding register per lane at the landing and a round-robin
       merge. A lone shank keeps 7 cycles, a record waits at most three
       more.
     - bench run ``contention`` (all four shanks in one frame) and run
       ``latency`` (one shank at a time)
   * - R2
     - A 95-beat burst leaves a ring-addressed state file one site out of
       step for good, and extra beats push the history past row group 15.
     - high
     - The state file is addressed by a beat number that restarts at every
       frame start. Beats after beat 95 and before the first frame start
       are ignored and counted, in the partitions and the history writers.
     - bench run ``framing`` (short, long and restarted bursts, core reset
       released mid-burst)
   * - R3
     - A threshold written just before a frame start reaches shanks 3 and
       2 in frame ``f`` and shanks 1 and 0 in frame ``f+1``.
     - medium
     - The top changes the configuration lane only in the cycle after a
       frame start lands, and every partition takes it at the next frame
       start.
     - bench run ``config`` (a write at every phase of a frame)
   * - R4
     - A core reset alone returns the core configuration to its defaults
       while APB reads back the written value; it can also clear a
       snapshot under a read; a 61 ns pulse is missed by ``pclk``.
     - high
     - ``rst_n`` is also synchronized into ``pclk``, both resets last at
       least three ``pclk`` periods, the configuration is sent again when
       the core leaves reset, defaults are sent after an APB reset, and
       held-data registers have no reset.
     - bench runs ``resets`` (each reset alone and both, in mid-traffic, at
       300 ns, in each cycle of both transfers, an access in the first
       cycle after each) and ``sites`` (a core reset in traffic, then a
       trough at every site), and the four-state run from a random start
       state
   * - R5
     - A snippet stalled for ten frames resumes with overwritten samples
       as if they were old, and an 8,192-frame stall wraps the frame
       number so late requests look fresh.
     - medium
     - Stale bit on every overwritten word, late requests dropped at the
       queue head even while stalled.
     - bench run ``stall``
   * - R6
     - The SRAM column (933 um) and a 50 um north band do not fit a 980 um
       die.
     - high
     - Die height from the SRAM column, about 1,000 um, with 25 um outer
       margins. The north band runs over the partitions only.
     - top floorplan script and the floorplan check; top global route with
       no overflow at the SRAM block (not yet run)
   * - R7
     - Four event lanes, snippet data and read address need 176 tracks in
       a middle channel of 147.
     - high
     - The event lanes merge at the landing into one 33-wire stream.
       History lanes run in the outer margins.
     - top global route with no overflow and its congestion map (not yet
       run)
   * - R8
     - The plan's units add to about 8,600 cells against 18,000, so a
       48% start makes the strip aspect 4.6.
     - high
     - The partition is sized from its synthesized area at 48%, the spare
       length goes to the SRAM gaps and the landing region.
     - trial synthesis counts in runs/ and the floorplan check
   * - R9
     - With 4 ns of insertion an east output budget of 2.0 ns leaves
       nothing, and 30 um station and scan hops have no hold margin.
     - medium
     - Outputs within 3.0 ns, inputs up to 4.0 ns, minimum delays on
       every port, ``clk`` pins within 100 ps, lock-up latches at scan
       outputs. The partition's insertion was planned at 1.5 ns and is
       held to a ceiling of 2.04 ns, the best routed figure (run P5).
     - flat timing in both modes at both corners with the hold slack of
       every hop between neighbouring partitions, the ``clk`` pin arrival
       check, the budget check in all four positions
   * - R10
     - 176 SRAM address and mask pins have a 0.04 ns transition limit and
       no room for drivers.
     - medium
     - Pins listed under ``[[timing.macro_pin]]`` with an SDC limit, a
       strong driver within about 20 um, in the gaps and margins.
     - sign-off electrical check and the transitions at those pins (not
       yet run)
   * - R11
     - An event at row 0 gets rows 0 to 2 only, six sites.
     - medium
     - The five rows start at ``min(max(r-2, 0), 43)`` and the header gives
       the start row.
     - bench run ``edges`` (rows 0, 1, 46, 47)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In a full window a larger candidate removes its neighbour and is
       then dropped for want of a free entry, so the spike is lost.
     - high
     - Entries of neighbours removed in the same cycle count as free.
       Overflow only when nothing is removed and nothing is free.
     - bench run ``window``
   * - S2
     - Output registers at the east end see about 5.5 ns of insertion from
       the ``clk`` port, which leaves too little of the 6.3 ns for the
       5.5 ns output delay.
     - medium
     - Port budgets count from the mean clock arrival at the port
       registers, and the tree must keep every port register (ADC inputs
       in the partitions, outputs at the east end) within 300 ps of that
       mean, which the sign-off clock check holds.
     - flat timing after the top's clock tree (not yet run)
   * - S3
     - Snippets soon after reset read frames that were never written and
       mark them good.
     - medium
     - Each writer counts frame starts since reset, held at 32, and a
       frame older than that count is stale.
     - bench run ``resets``
   * - S4
     - A core reset in mid-snippet leaves the receiver, which counts
       words, misaligned for good.
     - medium
     - Bit 30 marks the header, and a header always starts a new snippet.
     - bench run ``resets``
   * - S5
     - A stall of 8,192 frames wraps the frame number, and the snippet in
       service then passes overwritten samples as good.
     - medium
     - At each frame start during service the age of the snippet is
       checked. From ``p+47`` on, every later word is stale.
     - bench run ``stall``

Findings of this implementation
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - N1
     - The neighbour rule (two rows, four frames) lets a shank keep at most
       one event per three rows per five frames, 12.8 events per frame
       for the strip. A workload of 16 events in every frame cannot
       exist.
     - low
     - None needed. The extractor's throughput of 16 snippets per frame
       is measured while its queue is backlogged, fed by bursts of
       events.
     - bench run ``workload``
   * - N2
     - A frame-start beat right after the last beat of a frame confirms
       window entries while that frame's last candidates are still in the
       pipeline, so the result depends on the pipeline depth.
     - low
     - The interface requires 8 idle cycles before every frame-start beat.
       The nominal burst leaves about 2,600.
     - the bench keeps the rule in every run
   * - N3
     - A history word is written once its third row arrives, so a short
       burst leaves words with samples of another frame that no stale bit
       marks.
     - low
     - The interface states that such samples are not specified.
     - bench run ``framing``
   * - N4
     - Unconfirmed entries are never neighbours of each other, so a shank
       holds at most 16 of them (rows three apart). Confirmed entries
       retire one every four cycles, while an entry that removes no
       neighbour comes at least six cycles after the one before, so a
       shank's window holds at most 16 entries and writes only entries 0
       to 15 (Specification, Suppression window). No window of 32 to 48
       entries overflows, and its entries above 15 are never written from
       the ports.
     - medium
     - ``WINDOW_ENTRIES`` is 32, the smallest size the requirements accept,
       rather than 48, which would have come nearer the 18,000-cell estimate
       only by adding entries that no input reaches. The unit test fills the
       window directly to cover the full-window and overflow logic.
     - bench run ``limits``, which drives the densest pattern the frame
       rules allow and peaks at 16 entries with entry 15 the highest
       written (run V3); unit test ``window32``; the mutants of the upper
       entries, which stay listed
   * - N5
     - With the top's core reset wired into its new gate enables, timing
       repair treated the reset tree as a data path and rebuilt it, and the
       partitions' ``rst_n`` missed setup by 1.96 ns at ss.
     - medium
     - Each top unit holds a register that the reset clears and the first
       edge after reset sets, and the enables read that register, so the
       reset tree drives only reset pins.
     - run G2 (top timing at ss and ff in both modes)
   * - N6
     - Behind a gate that also opened after reset, the framer's snippet word
       register lost its own load condition. The RTL testbench passed, and
       only the workload on the final netlist showed ``snip_data`` changing
       while ``snip_valid`` was low.
     - high
     - The framer's registers keep their own load conditions behind their
       gates.
     - sign-off gate-level runs on the synthesized and final netlists (run
       G2)
   * - N7
     - With every gated clock net weighted in global placement, global
       routing of the strip overflowed on 436 edges in the north margin.
     - medium
     - Only the queue's entry gates are weighted.
     - global route of the strip without overflow (run G2)

Release 1.1 power plan
----------------------

The plan for release 1.1 gates the clocks of what runs idle between
frames. It was read against the release 1.0 specification, RTL,
constraints, testbench and run records, and changed for each of these
faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The site gates of the threshold unit are already shut between
       frames. Gating the unit as a whole needs a second gate ahead of
       them, which adds at least 0.354 ns (the least gate delay of run
       P5) to the latest register: 0.881 + 0.354 + 0.798 = 2.033 ns
       becomes 2.39 ns against the 2.04 ns ceiling.
     - high
     - No clock gate stands in series with another. New gates sit at the
       depth of the site gates, and the tree ahead of the gates is
       counted as a fixed cost.
     - the clock insertion check after the tree of every gating trial and
       in the release run
   * - P2
     - Gate-level runs start from random register values with the core
       reset low from time 0 and no clock edge in reset. A window gate
       opened only by a candidate or a retirement never opens, so a
       random valid, aged entry retires and leaves on ``evt_data`` as a
       record that the model never expects.
     - high
     - Every new gate over registers with a reset also opens while that
       reset is asserted, as the site gates do.
     - the sign-off gate-level runs from three random starts and from all
       ones, on the synthesized and the final netlists
   * - P3
     - ``aged`` in the event stage is correct only because it takes every
       edge. Gated while it has work, it keeps 0 through seven trough-free
       frames after a candidate, the entry is never confirmed and the
       latency run sees no record.
     - high
     - A register that follows a changing input takes an edge at every
       change of that input. ``aged`` is enabled by registered copies of
       the frame start and of each candidate.
     - bench runs ``latency`` and ``workload``, on the RTL and the netlists
   * - P4
     - A spike frame of the workload queues 64 snippets, which take about
       5,600 cycles to extract, almost all between frames. Gating the
       top's units between frames would serve about 9 of them before they
       age out, and the snapshot after the last frame would never be
       acknowledged.
     - high
     - The top's units are gated on their own state (busy, queue head,
       word valid, the request synchronizers), never on the frame. The
       power breakdown splits frame, snippet backlog and idle cycles.
     - bench run ``workload`` (snippet rate and the final snapshot)
   * - P5
     - With the ECO's hold margin m set to the worst gap g between the
       flow's and sign-off's hold slack, an endpoint that the flow sees
       at +x, with 0 <= x < g, is left alone and can sign off at x - g.
       Release 1.0 shows the gap: the flow saw +0.142 ns where sign-off
       saw +0.025 ns.
     - medium
     - The ECO repairs every endpoint whose flow hold slack is under
       m + g, in every mode and corner.
     - the correlation table of flow and sign-off slacks, and the least
       hold at sign-off of the release 1.1 run

Two statements of the plan were also corrected. The memories' selects
are already held high outside an access, and their Liberty charges
every clock edge whether selected or not, so only their clocks remain
to be stopped. The idle share of 96% holds for the sample stream, not
for the snippet path.

Release 1.1 as landed
---------------------

Release 1.1 (commit 7e08bf4, runs C3 and R2) was read against the
requirements, the interface, the pending list and the run records. Both
levels ended SIGNOFF FAIL under the release bars. Release 1.1.1 answers
each of these faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Every RTL run of the sign-off bench started from zeros, where a
       register that a reset misses already holds its reset value. A clock
       gate whose reset term is stuck low therefore went unseen on the
       RTL.
     - medium
     - The ``random_resets`` run starts from random register values and
       pulses each reset alone and both together at the minimum length,
       in every ``pclk`` cycle of both transfers and in traffic, with an
       access right after each release and every register read back.
     - bench run ``random_resets``; ``make bench-fails`` shows it failing
       on two planted gate faults (run V1)
   * - V2
     - The flat hold at ``snip_valid`` was -0.009 ns at ff in every mode.
       The top balanced the partitions' ``clk`` pins to the insertion that
       their view gives for the sharpest edge, not to their mean register
       arrival, and padded their feed with delay cells, so their registers
       sat after the top's and every path between the levels carried the
       difference.
     - medium
     - The partition writes its mean register arrival beside each view,
       the top balances to it and pads the feed with clock buffers, which
       follow the trees over the corners, aimed by the measured share of
       the top trunk's estimate that extraction takes back.
     - flat timing in all three modes at both corners, the partitions'
       mean against the top's, hops, budgets at four positions, bus
       segments, ``clk`` pin spread and latency (release run)
   * - V3
     - The pending list said that entries 16 to 31 cannot be reached from
       the ports, and the partition's gating record said that a bench
       reaches them with short frames. The listed survivors rested on one
       of the two.
     - medium
     - The Specification derives the bound (Suppression window): at most
       16 entries, entries 0 to 15 written. The gating record's statement
       was wrong. The ``queue`` run fills the snippet queue under a stall.
     - bench runs ``limits`` and ``queue`` (run V3), finding N4
   * - V4
     - The strip's Liberty views have no arc on ``scan_clk`` or
       ``test_mode``, so an integrator cannot time scan shift at its
       boundary.
     - medium
     - Shift-mode Liberty views of the strip at three corners, written from
       the shift constraints, and the integration notes name them.
     - ``make handoff`` and ``make handoff-fails`` (run V4)
   * - V5
     - The release records gave each level's worst slack but no path, so a
       reader could not tell which unit limits it.
     - low
     - ``make worst-paths`` lists the five worst setup and hold paths of
       each level and of the flat strip with the unit, clock tree or port
       budget that limits each.
     - the release 1.1.1 record (runs W1 and C4)

Release 1.1.1 as landed
-----------------------

Release 1.1.1 (commit 47b662c, runs C4 and R3) was read against the
requirements, the interface, the pending list, the hand-off documents and
the run records, without a flow run. Every check passes at both levels but
the mutation bars, which stay listed in the pending list: a shank's window
holds at most 16 of its 32 entries (Specification, Suppression window),
and the requirements fix the window at 32 to 48 entries. Three faults of
the hand-off had no traced cause. Release 1.1.2 answers each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The bus plan's least setup fell from +2.765 ns (C3) to +1.883 ns
       (C4) on the segment from ``u_shank3`` to the landing, behind a
       1.18 ns hold delay cell at ``u_event_landing.merge_record_q[9]``.
       The hold path starts at ``g_stage[2].record_q[9]``, whose gated
       branch arrives 0.43 ns before the merge register's at ff. The
       strip's ECO added 986 hold buffers (816 in C3).
     - medium
     - The landing split across two east taps, and the taps were
       balanced on the placement estimate, which prices the long trunk
       wires high, so the head tap's registers came 0.17 ns (ff) after
       the strip's mean once routed. The landing's clock sinks now hang
       on one tap, the taps are balanced on the estimate less the trunk's
       excess, and the partitions' feed is aimed again. The core reset
       runs on two buffered trunks of its own, and repair after the tree
       works up to 1.8 ns of setup slack.
     - the bus plan's segment slacks, the hold buffer table and the flat
       check of the release 1.1.2 run (run K1, release run)
   * - K2
     - The strip's Liberty view gives the ``rst_n`` to ``pclk`` setup arc
       as +6.446 ns at ss in C3 and -0.949 ns in C4, with no change on
       that path, and the cause was not traced. An integrator cannot tell
       which value to time the reset against.
     - medium
     - The view writer credits the clock insertion at each
       synchronizer (3.99 ns at ``pclk`` at ss) against the reset,
       which the strip's ``-ignore_clock_latency`` bound does not grant,
       so neither value was true. The 7.39 ns move was the route
       stage's buffering of the ``rst_n`` wire to the ``pclk``
       synchronizer (10.82 ns in C3, 3.43 ns in C4). The views now take
       their reset arcs from a model without that insertion, and the
       strip lays ``rst_n`` on a repeated wire of its own.
     - ``make handoff`` and ``make handoff-fails`` (run K2)
   * - K3
     - The integration notes' clock insertion rows for the partitions'
       registers took the partition's insertion at the drive of its own
       constraints on ``clk``, and read about 0.1 ns later than the flat
       check.
     - low
     - Each partition's row is the midway arrival at its ``clk`` pin
       in the strip plus the partition's mean register arrival table,
       read at the pin's transition, as the strip's tree balances it.
       The rows meet the flat check's means within 2 ps.
     - ``make doc-figures`` against the flat check's print of each
       partition's mean, in the release 1.1.2 record (run K3)

Release 1.1.2 as landed
-----------------------

Release 1.1.2 (commit 5c66f1e, runs C5 and R4) was read as an integrator
would read its hand-off, against the requirements, the pending list, the
README, the hand-off documents and the records of runs K1 to K3, C5 and
R4, without a flow run. K1 to K3 were fixed at their causes, three figures
fell slightly below release 1.1.1's, each listed with its attempt, and
the mutation misses stand as before. Four faults of the hand-off were
found. None asks for a layout change, and the commits that answer them
change documents, tests and records only.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The bus plan, one of the items handed over, still gave release
       1.0's run C1 figures: C1's feedthrough pins and segment table and
       the latency measured on C1's build. The landing's segment has
       since changed with its new clock tap, the reset trunks and its
       repeaters.
     - medium
     - The bus plan is written from release 1.1.2's build (run C5): pins
       from its LEF abstract, each segment's layers, repeaters and setup
       and hold at ss and at ff, and the latency on RTL, synthesized and
       routed netlists. ``make doc-figures`` writes the tables, each
       titled with its run. C1's figures moved to the release notes of
       release 1.0.
     - ``make doc-figures`` on C5's build, compared with C5's ``make
       check-bus-plan`` (run BP1)
   * - L2
     - The place stage stops on a partition reset pin off the core
       reset, on an inverted reset load, on ``rst_n`` with loads beside
       its port buffer and on a memory pin driver out of reach, but no
       stop had been seen to fail, so a query that matched nothing would
       have let a miswired reset through.
     - medium
     - One faulty database for each stop in tests/cases, and ``make
       place-stops-fail``, which runs the unchanged stage on each and
       passes only when every case stops with its own message. It runs
       in CI's top check, in about 10 seconds.
     - ``make place-stops-fail`` (run PS1)
   * - L3
     - The strip's ECO repairs hold to m + g with g = 0.045 ns measured on
       run C3's layouts, and the strip's tree and reset nets changed in
       releases 1.1.1 and 1.1.2 without a new correlation table.
     - low
     - ``make correlation`` on C5's layouts gives a widest strip hold gap
       of +0.050 ns (at ss, on one endpoint that signs off at +0.650 ns)
       and +0.022 ns at ff; the partition's is +0.043 ns against its
       0.08 ns. No endpoint of this layout signs off under the ECO's
       margin. The setting stays until a release with a rebuild and a
       clean sign-off, and the gap is listed in tb/pending
       (``strip:eco_hold_gap``).
     - the correlation record (run E2)
   * - L4
     - Release 1.0, the one signed-off release, had not been rebuilt
       since its review; releases 1.1 to 1.1.2 were checked with ``make
       -n signoff`` alone.
     - medium
     - A clean clone of commit 39aa36c through ``make signoff
       SIGNOFF_FLAGS=--release`` with an empty build folder, recorded as a
       run and named in the README's state table.
     - the rebuild (run R5): both levels SIGNOFF PASS, with every
       sign-off figure and every project check line equal to run R1's

Status
------

.. list-table::
   :header-rows: 1

   * - Findings
     - Status
   * - R1 to R5, R11, S1, S3 to S5
     - closed: the bench runs named above pass on the RTL (run B2), from
       random starts and in four states; S1 also by the unit test
       ``window32``
   * - R6, R7
     - closed: the top floorplan check passes and global route of the
       strip ends with no overflow (runs S3, S4)
   * - R8
     - closed: trial synthesis counts in run T1, the partition sized from
       its area at 48% (run P1)
   * - R9
     - closed: flat timing in both modes at both corners, the four ``clk``
       pins within 3 ps and the partition budgets at all four positions
       (run F1, shift hold repaired by the top's ECO stage); the 1.5 ns
       insertion was missed in the attempts of runs P2 and P5, so the
       hops between neighbours are checked for hold directly (run C1)
   * - R10
     - closed: the 176 pins are held to the constraints' limit in the top's
       sign-off electrical check, with drivers 5.7 um or less away (runs S1,
       ST1)
   * - S2
     - closed: the budgets count from the mean arrival at the port
       registers, and the top's tree keeps them within 92 ps of it at ss;
       the top's clock and slack checks pass (runs ST1, ST2)
   * - N1 to N3
     - closed by the rules stated
   * - N4
     - open as a limit of verification: entries 16 to 31 and the overflow
       path cannot be reached from the ports (Specification, Suppression
       window; run V3), so only the unit test covers them; the mutants
       drawn there survive
   * - P1
     - closed: no gate stands behind another at either level, and the
       partition's latest register reaches 1.856 ns against the 2.04 ns
       ceiling with the flow-built trunk (runs CT1, CT2, C3)
   * - P2
     - closed: every new gate over registers with a reset also opens in
       reset, and the sign-off gate-level runs from random starts pass at
       both levels (runs G1, G2, C3)
   * - P3
     - closed: ``aged`` opens on registered copies of the frame start and
       of ``candidate_valid``, samples and lane records on their valids;
       the latency and workload runs pass on the RTL and the netlists
       (runs G1, I1, C3)
   * - P4
     - closed: the top's gates open on each unit's own state, and the
       workload run keeps 31.24 snippets a frame and its final snapshot
       (runs G2, C3)
   * - P5
     - closed: each corner is extracted with its own rules, the
       correlation table gives g = 0.08 ns in the partition and 0.04 ns in
       the strip, and each level's ECO repairs every endpoint under m + g
       (runs E1, I1, C3)
   * - V1
     - closed: ``random_resets`` passes and fails on both planted gate
       faults; it changed no mutant verdict, since none of the survivors
       it aimed at changes a port (run V1)
   * - V2
     - closed: the partitions' mean register arrival is within 11 ps of
       the top's at ss and ff, and flat timing passes in every mode and
       corner (release run)
   * - V3
     - closed: the bound is derived and driven (16 entries, entries 0 to
       15); the queue run checks a full queue and late heads under a
       stall; the strip's survivor ``u_shank3.noise_shift[0]`` is caught
       and no other survivor is reachable from the ports (run V3)
   * - V4
     - closed: three shift views read back with ``scan_clk`` arcs at all
       18 scan ports, and their faulty cases fail (run V4)
   * - V5
     - closed: the worst paths stand in the release record (run C4)
   * - K1
     - closed for the bus plan: its least setup is +2.903 ns with no delay
       cell on the limiting path, and the strip's hold cells fell from
       1,835 to 1,543 (runs K1, C5); the bus segments keep 141 hold cells,
       and the ``clk`` pin spread, the bus plan's least hold and the
       ``rst_n`` bound's setup were below release 1.1.1's; release 1.1.3's
       figures for them stand in the release notes
   * - K2
     - closed: every reset arc of the six strip views matches the strip's
       own timing of its path within 0.01 ns, and the faulty case fails
       (runs K2, R4)
   * - K3
     - closed: each partition's row meets the flat check's mean within
       2 ps (runs K3, C5)
   * - L1
     - closed: the bus plan gives run C5's pins, segments at both corners
       and latency, from ``make doc-figures``, and agrees with C5's bus
       plan check (run BP1)
   * - L2
     - closed: every place stop stops the stage on its faulty database
       with its own message, in CI (run PS1)
   * - L3
     - closed with release 1.1.3's layout: the strip's hold gap, +0.050 ns
       on release 1.1.2's layouts against its 0.045 ns setting (run E2),
       is +0.036 ns on the new layout (run E3), and the setting is
       unchanged
   * - L4
     - closed: release 1.0 rebuilt from a clean clone passes the release
       bars at both levels and repeats run R1's figures (run R5)
