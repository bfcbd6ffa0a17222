V3: the window at its limits and a full snippet queue
=====================================================

Two statements disagreed on how far the ports reach into a shank's
suppression window. The design review (finding N4) holds that at most 16
entries are ever valid, so entries 16 to 31 and the overflow path cannot
be reached. Run G1's record says that a bench reaches entries 16 to 31
with frames a few cycles long. Nine partition survivors and five strip
survivors of run C3 rest on the first statement.

Bound
-----

The Specification (Suppression window) now derives the bound from the
rules of the Interface. Unconfirmed entries span at most 5 frames and are
never neighbours of each other, so their rows lie at least 3 apart and 48
rows hold at most 16 of them. Confirmed entries retire one every 4
cycles, while a candidate that adds an entry comes at least 6 beats after
the one before in a frame and at least 9 cycles after it across a frame
start. Short frames and a refractory of 0 do not change this. The one
reading the Interface leaves open is the delay from a beat to its
candidate's placement. With a candidate that sees the retirement of the
edge after its beat, a window holds at most 16 entries and writes entries
0 to 15 only. A candidate placed at its own beat could make it 17 entries
and entry 16. This run rules that reading out at the strip's ports.

The finding N4 stands, and G1's sentence is wrong: frames of a few cycles
reach rows 0 to 3 only and cannot outpace the retirements, so no input
reaches entry 16 under the reading that the ports leave open, and no input
overflows a window of 32.

Runs
----

Two bench runs were added to tb/sed_tb.sv (commits 3d2cb45 and 606293e):

``limits``
  Detection with a threshold of 0 and no refractory frames. Sixteen
  troughs three rows apart on every shank, confirmed during frames of one
  beat; sixteen entries retiring while sixteen new ones are written; one
  group of rows confirmed and written again in every frame for 30 frames;
  40 frames of eight beats over a full window; then a noise_shift of 1 at
  a threshold of 1.0. Every record is checked against the model, and the
  final snapshot against its counters. The run fails if the model holds
  more than 16 entries or fewer than 16, if it writes an entry above 15
  under a reading the ports leave open, or if ``OVERFLOWS`` is not 0.
``queue``
  Four groups of 64 troughs, five frames apart, give 256 requests.
  ``snip_ready`` goes low a third of the way through the first snippet,
  so 192 requests wait and 63 are dropped as full. Frames of one beat then
  make every waiting request late while the port stays stalled, and each
  is dropped at the head while the snippet in service continues. The run
  reads ``SNIPPETS_DROPPED`` at both points and requires exactly 63 and
  255, then releases the port and serves four new snippets.

The bound checks of the limits run were first written as at most 17
entries and entry 16 (commit 606293e) and were then tightened to exactly
16 and at most entry 15 (commit 422d259). The tightened run was repeated
alone under Verilator and passed with the same figures (1.815 s).

Both levels' function checks ran with these runs in place of ``latency``
and ``edges`` (commit 1bba452), because the bench allows twelve runs::

  signoff run signoff/sed_top.toml --only lock,design,bench,coverage,mutants -j 2 --out build/so_top
  signoff run signoff/sed_shank.toml --only lock,design,bench,coverage,mutants -j 2 --out build/so_shank

Both bench items passed, 12 of 12 runs at each level, and both coverage
items passed. Times are Verilator wall times of the strip's bench item,
with the two levels' checks running side by side::

  limits 2.783 s, queue 0.610 s, all twelve runs 33.2 s (limits 1.774 s and
  queue 0.808 s in the trial before commit 606293e)

The limits run ends with the model's figures over the readings that the
ports left open::

  limits: free-entry offset -1 (ruled out): peak 17 entries, highest entry 16
  limits: free-entry offset 0 (ruled out): peak 17 entries, highest entry 16
  limits: free-entry offset 1 (open): peak 16 entries, highest entry 15
  ...
  limits: free-entry offset 6 (open): peak 16 entries, highest entry 15
  FIGURE window_peak_entries 16
  FIGURE window_highest_entry 15
  limits end: snapshot EVENTS 1171 OVERFLOWS 0 SNIPPETS_SENT 110 SNIPPETS_DROPPED 1061 STALE_WORDS 37 FRAMING_ERRORS 0

The queue run reads the counters at the full queue and after the late
heads::

  queue: 256 requests, 1 in service, 63 dropped as full (0 undecided), 192 waiting
  queue full: snapshot EVENTS 256 OVERFLOWS 0 SNIPPETS_SENT 0 SNIPPETS_DROPPED 63 STALE_WORDS 27 FRAMING_ERRORS 0
  queue after late heads: snapshot EVENTS 256 OVERFLOWS 0 SNIPPETS_SENT 0 SNIPPETS_DROPPED 255 STALE_WORDS 27 FRAMING_ERRORS 0

The model needed no change. Each new check was seen to fail. The first
trial, which counted the window of every branch of the model, failed its
bound of 16 at 17 entries and entry 16, which the model reaches only under
the readings the ports rule out. The queue's exact ``SNIPPETS_DROPPED``
checks fail under eight strip mutants and three partition mutants (for
example "SNIPPETS_DROPPED reads 63 with a full queue, expected 47").

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, C3
     - All modules, V3
     - Control logic, C3
     - Control logic, V3
   * - partition
     - 22 of 30
     - 22 of 30
     - 12 of 20
     - 12 of 20
   * - strip
     - 25 of 30
     - 26 of 30
     - 13 of 20
     - 13 of 20

The draws are those of run C3. The strip now meets its bar over all modules
(26) and still misses the control bar (14), and the partition misses both.
The limits run catches strip survivor 30 (``u_shank3.noise_shift[0]``
stuck at 0): at a threshold of 1.0 a trough's own beat sets ``N`` so that
a noise_shift of 0 drops every trough, and shank 3 then sends none of the
records that the model expects. The other runs use noise_shift 0, 6, 8
and 15, and none of them caught it in run C3.

Every survivor of both draws was read again in the new mutants.csv. None of
the remaining ones can be reached from the ports:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - partition 1, 29, 97, 107, 111; strip 27, 101, 111
     - fields, write selects and compares of entries 16, 19, 21, 25, 26
       and 30, which no input writes (Specification, Suppression window)
   * - partition 14, 25
     - age tests of entries 21 and 30, which are never valid
   * - partition 7; strip 93
     - retire picker prefix over entries 24 to 31 (traced in the draw's
       netlist), which never settle
   * - strip 13
     - free picker prefix over entries 20 to 23, which matters only when
       entries 0 to 19 are all held
   * - partition 21
     - overflow needs 32 held entries, against at most 16
   * - partition 2
     - history lane 0's valid follows a reset register in every cycle, so
       the specified reset of 24 cycles or more clears it
   * - partition 16, 110
     - a read-stage or ADC sample gate held open reloads registers that
       are read only with their accept flag or valid
   * - partition 99, 100; strip 7
     - a gate that stays shut in reset, over registers that have no reset
       or an asynchronous one
   * - partition 105
     - lane 1's sample follows the west lane between beats, which only the
       partition's own pins show, never the strip's
   * - partition 109
     - the age test takes an edge in every cycle and recomputes the same
       value
   * - strip 28
     - the inverted clock writes one state-file word half a cycle early
       with data that is already stable, and the word is next read at
       least a frame later
   * - strip 92, 97
     - a writer's count gate that shuts while a write select is set keeps
       the select until the next beat, which writes the same word to the
       same address again
   * - strip 98
     - a header is pending only after the previous snippet's last word was
       taken, when the extractor's two-word output queue is empty
   * - strip 100
     - a read gate held open clocks a memory whose read select is high

Not run or not checked
----------------------

The two runs ran only under Verilator, not under the four-state simulator
or at gate level. ``latency`` and ``edges`` were left out of this run, so
the figures above are without them. The partition's survivors 99, 100 and
105 would need a bench of the partition alone, which does not count at a
release. The peak figure comes from the model and not from the design's
own entries, which the bench does not observe.

Proposed text
-------------

For tb/pending, if the bars stay missed after the runs are merged::

  sed_shank:mutants  22 of 30 caught over all modules (bar 26) and 12 of 20 in control logic (bar 14), run V3 at commit 606293e. No survivor changes an output that the strip's ports can reach: a shank's window holds at most 16 entries and writes only entries 0 to 15 (Specification, Suppression window; the limits run peaks at 16 and entry 15), so entries 16 to 31, their age tests, the retire picker's prefix above entry 23 and the overflow path are never used (9 survivors); four stick the reset term of a clock gate's enable and two hold an enable open, which only clocks registers that hold or have no reset (6); one drops the reset of history lane 0's valid, which the specified reset clears on the clock.
  sed_top:mutants  26 of 30 caught over all modules (bar 26) and 13 of 20 in control logic (bar 14), run V3 at commit 606293e. The limits run catches u_shank3.noise_shift[0] stuck at 0. No remaining survivor changes an output that the ports can reach: five lie in the partitions' window entries 16 to 31 and their retire and free-entry pickers above entry 19 (Specification, Suppression window); four only keep a clock gate open or change its reset or select term (history writers' count gates, a memory read gate, a beat counter gate), which clocks registers that hold; one inverts the clock of one state-file gate, whose word is stable over the whole cycle; one sticks the output queue's room flag in the extractor's header push, and a header is pushed only when that queue is empty.

The V3 row of the review status table::

  V3  window bound derived (16 entries, entries 0 to 15) and driven by the limits run; full queue and late heads under a stall checked by the queue run; strip survivor noise_shift[0] of u_shank3 caught, no other survivor reachable

Finding N4, new wording::

  Unconfirmed entries are never neighbours of each other, so a shank holds
  at most 16 of them (rows three apart). Confirmed entries retire one every
  four cycles, while an entry that removes no neighbour comes at least six
  cycles after the one before, so a shank's window holds at most 16 entries
  and writes only entries 0 to 15 (Specification, Suppression window). The
  limits run drives the densest pattern the frame rules allow, frames of
  one and eight beats included, and its model peaks at 16 entries with
  entry 15 the highest written (run V3). No window of 32 to 48 entries
  overflows, and its entries above 15 are never written from the ports.

Its status row::

  open as a limit of verification: entries 16 to 31 and the overflow path
  cannot be reached from the ports (Specification, Suppression window; run
  V3), so only the unit test covers them; the mutants drawn there survive
