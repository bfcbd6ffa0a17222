Specification
=============

GARGZDAI-SED is the spike event detector of a four-shank neural probe's
base chip. It sits in a strip between the ADC bank to the south and the
serializer to the north, takes one 10-bit sample per cycle from each
shank, finds troughs, keeps the largest trough of each neighbourhood and
reports it once. Every report leaves as a 32-bit event record for the
stimulation controller and as a snippet of the ten sites around it for
telemetry. The kit is sky130hd and the core clock is 82 MHz at the slow
corner (ss, 1.60 V, 100 C).

Ports, registers, resets and every rule that verification needs are in
the Interface document. This document is the plan: the units, their
pipeline, the floorplan, clocking, power and scan, and the budgets that
join the two levels.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Hardened
     - Instances
   * - partition
     - ``sed_shank``
     - yes, one master
     - ``u_shank0`` to ``u_shank3``, west to east
   * - top
     - ``sed_top``
     - no
     - the strip

The sign-off configurations are ``signoff/sed_shank.toml`` and
``signoff/sed_top.toml``.

Partition units
---------------

The partition serves one shank at one sample per cycle. Its units, in
pipeline order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - input register
     - ``sed_shank``
     - ``adc_sample``, ``adc_valid``, ``adc_frame`` at the south pins
   * - beat counter
     - ``sed_beat_counter``
     - beat number, restarted at every frame start, the accept flag and
       the 13-bit frame number
   * - threshold unit
     - ``sed_threshold_unit``
     - the 96-site state file (30 bits a site), each site's word behind
       its own clock gate, one 96-to-1 read multiplexer, the state update
   * - trough detector
     - ``sed_trough_detector``
     - candidate test and candidate register
   * - suppression window
     - ``sed_suppression_window``
     - ``WINDOW_ENTRIES`` entries, one-cycle compare and update
   * - event stage
     - ``sed_event_stage``
     - confirmation at frame start, one retirement every four cycles
   * - lanes
     - ``sed_shank``
     - history and event stations, configuration lane

The state file is addressed by the beat number, not by a ring pointer, so
a short, long or restarted burst cannot move one site's state onto
another. Beats that are not accepted never write it.

The window compares a candidate with all entries in one cycle, so that
the next candidate, which can come in the next cycle, sees the result.
The compare uses log-depth logic: a row difference and a frame difference
per entry, an amplitude comparison per entry, an OR tree for "dominated"
and a priority encoder for the free entry. At the slow corner a mux4 or a
full adder takes about 1.2 ns, so a ripple comparator would not fit.

The event stage confirms, at each frame start, every entry that is six
frames old or older, and retires the confirmed entries lowest first. The
first record is registered onto east lane 0 in the cycle after the
frame-start beat is registered.

Suppression window
------------------

Each shank's window has 32 entries (``WINDOW_ENTRIES``). This section
derives how many of them the frame rules can fill, from the rules of the
Interface document (sections Detection, ADC input and Partition ports), so
that you can tell which entries and which window paths an input can reach.

An entry is unconfirmed from its write until the frame start that confirms
it. After the frame start of frame ``f`` the unconfirmed entries hold
frames ``f-5`` to ``f-1``, because the frame start confirms frame ``f-6``
and older, and every candidate of frame ``f`` carries frame ``f-1``. Any
two unconfirmed entries are therefore at most 4 frames apart. When the
later one was a candidate, the earlier one was already an unconfirmed
entry, so if their rows differ by at most 2 the later one was either
dropped or removed the earlier one (Detection, rules 1 and 2). The rows of
the unconfirmed entries thus lie at least 3 apart in either column, and
48 rows hold at most 48 / 3 = 16 such rows (0, 3, ..., 45). At most 16
entries are unconfirmed at any time.

Confirmed entries leave one every 4 cycles. The first record of a frame
start leaves the partition one cycle after the edge that samples the
frame-start beat, unless the record before it left less than 4 cycles
earlier (Partition ports). A candidate adds an entry only when it removes
no neighbour, so its row lies at least 3 rows from every unconfirmed row.
Within a frame, beat ``b`` carries row ``b/2``, so two such candidates are
at least 6 beats apart, and across a frame start the 8 idle cycles and the
frame-start beat put at least 9 cycles between them (ADC input). The
refractory count never adds a candidate, and ``refractory`` 0 is the
densest setting: a site can then give a trough in every second frame of
its own, because ``D`` needs a falling sample in between (Detection, steps
3 to 5). Short frames do not help either. A frame of ``k`` beats reaches
rows 0 to ``(k-1)/2`` and adds at most ``(k-1)/6 + 1`` entries in its
``k + 8`` or more cycles, against ``(k + 8)/4`` retirements.

The candidate of a beat sampled at edge ``E`` is placed in the window at
edge ``E + d`` with ``d = 4`` (Interface, Detection), and it sees every
retirement registered up to edge ``E + 3``. The testbench's model keeps
every ``d`` from -1 to 6 open until the ports decide it, and run V3 rules
out -1 and 0 at the strip's ports.

Take a frame start at edge ``E`` that confirms entries while no confirmed
entry waits, and follow it until none waits again, through any later frame
starts. The window holds ``V <= 16`` entries at ``E``. If the last record
before ``E`` left at ``E - 3`` or earlier, retirement ``n`` comes at
``E + 1 + 4(n-1)`` and added entry ``n`` no earlier than
``E + 4 + 6(n-1)``. Every added entry then comes after a retirement, and
the window never holds more than ``V``. If the last record
left at ``E - 2``, ``E - 1`` or ``E``, the window already lost that entry,
so ``V <= 15``. Retirement ``n`` then comes by ``E + 4 + 4(n-1)``, and the
added entries run at most one ahead of the retirements, so the window holds
at most ``V + 1``. Either way a shank's window holds at most 16 entries.

The window writes the lowest free entry (the priority encoder of Partition
units). A candidate that adds an entry finds at most 15 other entries held
when the bound is 16, so it writes one of entries 0 to 15. A window of 32
entries therefore never overflows from the ports (``OVERFLOWS`` stays 0),
and entries 16 to 31, their age tests, the free and retire pickers'
prefixes above entry 15 and the overflow path cannot be reached from the
ports. The testbench run ``limits`` drives the densest pattern: sixteen
troughs three rows apart, frames of one beat while they confirm, sixteen
new entries written while sixteen retire, and one group of rows confirmed
and written again in every frame. Its model peaks at 16 entries with entry
15 the highest written (run V3).

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - lane landing and merge
     - ``sed_event_landing``
     - delay of lane ``j`` by ``3-j`` registers, a holding register per
       lane, round-robin merge, overflow sum
   * - history writers
     - ``sed_history_writer``
     - one per shank, beat counter, packing of three samples, port 0
       writes, frame number ``F`` and count ``n`` of its shank
   * - memories
     - ``sed_sram``
     - wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``, eight in all
   * - snippet request queue
     - ``sed_snippet_queue``
     - 192 entries of 22 bits, late drop at the head
   * - snippet extractor
     - ``sed_snippet_extractor``
     - port 1 reads, packing, stale marking, expiry
   * - output framer
     - ``sed_output_framer``
     - ``evt_data`` and ``snip_data`` output registers
   * - registers
     - ``sed_apb_regs``
     - APB3 slave, configuration and snapshot handshakes
   * - core control
     - ``sed_core_control``
     - core side of the handshakes, counters, configuration lane driver
   * - clock and reset roots
     - ``sed_clock_mux``, ``sed_reset_sync``
     - root muxes for ``clk`` and ``pclk``, reset synchronizers

SRAM ``2s+c`` holds column ``c`` of shank ``s``. The word of frame ``f``,
rows ``3g`` to ``3g+2``, lies at address ``{f[4:0], g}`` with the rows in
bits 9:0, 19:10 and 29:20. A writer fills a word every six beats, so a
memory sees at most one write every six cycles. Port 0 only writes. Port 1
only reads, for the extractor, with one address for both columns of a
shank. The memories register their inputs on the rising edge and give
read data after the falling edge. The capture flip-flops sit next to
``dout1`` and take the data on the next rising edge. Each port's clock
passes a clock gate that its own select opens, so a memory is clocked only
in the cycles that write or read it (see Clock gating). Only a typical view
of the memories exists, so every figure on these paths is an estimate.

A snippet needs at most three reads a frame (five rows span at most three
groups of three) and 72 reads in all, against 81 output words, so the
read port keeps up with the output port.

Event latency
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 1
     - partition input register takes the frame-start beat
   * - 2
     - event stage registers the first confirmed entry onto east lane 0
   * - 3 to 5
     - stations of the partitions east of it and the landing's lane
       delays, three for every shank
   * - 6
     - merge register west of the SRAM block
   * - 7
     - framer output register at the east end drives ``evt_data``,
       ``evt_valid``

The receiver samples ``evt_valid`` at edge 8, so the latency is 7 cycles
for every shank without contention, against at most 10. A record that
loses the round-robin waits in its lane's holding register for at most
three cycles. The merge-to-framer hop is about 3.3 mm and has a whole
cycle.

Configuration
-------------

The core side of the configuration handshake holds the value received
from the APB side. It puts that value on the configuration lane into
``u_shank3`` in the cycle after a frame-start beat of shank 3 lands at
the top, which is edge 3 after the port. The lane passes west through one
register per partition, so ``u_shank0`` has it by edge 7. Each partition
takes the lane's value at its next frame start, 2,700 cycles later, so all
four shanks change in the same frame.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
   * - ``clk``
     - 12.195 ns
     - ``func``
   * - ``pclk``
     - 100 ns
     - ``func``
   * - ``scan_clk``
     - 50 ns
     - ``shift`` and ``capture``, through both root muxes

Modes are ``func`` (``test_mode`` 0, ``scan_en`` 0), ``shift``
(``test_mode`` 1, ``scan_en`` 1) and ``capture`` (``test_mode`` 1,
``scan_en`` 0). In the two test modes the partition sees ``scan_clk`` on
its ``clk`` pin, so its own constraints time ``clk`` at 50 ns there.

Capture is the cycle between two shifts in which every flop takes its
functional input. Both trees carry ``scan_clk``, so the paths between the
``clk`` and ``pclk`` registers are timed for setup and hold as paths within
one clock. ``test_mode`` holds the synchronized resets off, and the ports
keep the shift mode's budgets of 10 ns and 0 ns. The sign-off command
times ``func`` and ``shift``, the two modes that its limits name, so
capture is the project's own check. You run it with
``make check-capture-timing``, which times each routed level alone at ss
and ff, and ``make check-flat-timing``, which times it across both levels.
``make checks`` runs both, and either fails on a negative slack.

Note that the kit's scan flops and clock gates give their setup and hold
checks no condition on the scan enable. The shift mode therefore also
times the hold of every functional input, and in run CP1 both test modes
gave the same slack at every endpoint of the strip.

The root mux of ``clk`` sits above the landing region. One buffered spine
runs west in the north band with a tap above each partition's ``clk``
pin. The taps are balanced to within 100 ps at every corner, because the
station and scan hops between partitions have almost no logic and their
hold depends on that balance. The east branch runs through the middle
channel to the memories and the top logic. ``pclk`` has its own small tree
at the east end behind its own root mux.

The tree built in the release run C1 (commit 02ad677) has a feed buffer
next to the root mux and a spine driver midway between the outermost
partition ``clk`` pins, which drives one wire with four taps. Four delay
pads on the spine line the partitions' registers up with the top's own,
counting the insertion that the partition's timing view gives. The four
``clk`` pins arrive within 2.7 ps of each other at ss and 1.3 ps at ff.
The east trunk has eight buffers along 4,310 um through the middle channel
and eight taps, balanced by 23 delay pads, and the trees below the taps and
the clock gates are built by the tool's tree builder. ``scan_clk``
reaches the ``pclk`` root mux through five repeaters, and four delay pads
on the ``pclk`` tree keep it close to the core tree in shift mode, where
both carry ``scan_clk``.

The synchronized core reset leaves its or-gate with ``test_mode`` in the
landing region on two trunks of strong buffers placed before repair, one
along the clock trunk's path to the east end and one west over the
partitions' ``rst_n`` pins. Each reset pin hangs on a tap at the nearest
trunk point, and only the nets below the taps are buffered by repair, so
the reset's delay does not change with every layout. In run K1 it reached
the far east logic with 4.8 ns of recovery slack at ss. The ``rst_n`` port
reaches the ``pclk`` domain's synchronizer at the east end through five
repeaters on a straight wire, in 3.4 ns at ss.

The partition's insertion delay, from its ``clk`` pin to the latest
register clock pin at ss with the 5% late derate, is held to at most
2.04 ns. The plan's first figure was 1.5 ns. It was there for hold on the
station, configuration and scan hops between neighbours, which have almost
no logic, because the part of the clock path that two neighbours do not
share carries 5% OCV, and a longer tree gives that derate more to work on.
Most of the partition's insertion lies behind the 96 state-file clock
gates, each of which clocks one site's 30 registers. Five tree structures
(run P2) and a placement that keeps each site's registers beside their gate
(run P5) did not reach 1.5 ns, so the budget is the best routed figure,
2.033 ns in run P5, rounded up to 10 ps. The release run C1 measures the
same 2.033 ns. It is a ceiling, and no later change may exceed it.
Since release 1.1 the check extracts the slow corner with the kit's max
rules and via resistances, as sign-off does, which reads about 4% more
than the single rule file of release 1.0 (2.102 ns for release 1.0's
layout).

Release 1.1 puts every register of the partition behind a gate, so the
flow builds the top of the tree itself. An ``inv_8`` at the ``clk`` pin
drives an ``inv_16`` spine down the middle of the core to four taps, and
the taps drive sixteen leaves (eight bands of two columns), each of which
drives the gates of its area directly. Every gate is then four inverters
from the pin, and the free registers of a leaf wait behind one delay cell.
Global placement weights each gated clock net, which keeps a gate's
registers together (runs CT1 and CT2). The tree builder builds only the
trees behind the gates and delay cells.

The hazard itself is checked where it arises. Flat timing reports the hold
slack of every hop between neighbouring partitions, in both modes at both
corners, and fails on a negative one.

The crossings between ``clk`` and ``pclk`` are request and acknowledge
handshakes with held data, plus the synchronized core reset into
``pclk``. Each is bounded by ``set_max_delay`` of one core period in
``func``, and timed within ``scan_clk`` in the test modes.

Clock gating in the partition
-----------------------------

The sample stream is idle in about 96% of cycles (one 96-beat frame every
2,733 cycles), so the partition clocks a register only when it can change
or when its value is used. Besides the 96 state-file gates, 53 more
``sed_clock_gate`` cells (``sky130_fd_sc_hd__sdlclkp`` with ``SCE`` on
``scan_en``) clock the registers below. Each enable also holds its gate
open while the partition's reset is asserted, so that every register
clears on a clock edge in simulation as well.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Opens on
   * - window entry fields (row, column, amplitude, frame), 22 each
     - 32, one an entry
     - ``candidate_valid``
   * - window valid flags
     - 1
     - ``candidate_valid`` or settling
   * - event stage confirmed flags; spacing and record
     - 2
     - settling, or spacing not zero
   * - event stage age test
     - 1
     - the frame start or ``candidate_valid`` of the cycle before
   * - threshold read, update and write stages
     - 6, two a stage
     - ``site_accepted``, ``read_accepted``, ``update_accepted``
   * - trough detector candidate fields
     - 1
     - ``read_accepted``
   * - beat counter (next beat, site, frame number)
     - 1
     - ``beat_valid``
   * - ADC input sample, the sample of each history lane
     - 1, 4
     - ``adc_valid``, the lane's valid
   * - record of each west event lane
     - 3
     - the lane's valid
   * - held configuration
     - 1
     - the frame start

Settling is a frame start or any confirmed entry, the only cases in which
an entry can settle or retire. Entry fields keep their write select, so
their gates open on ``candidate_valid`` and not on the select, which ends
the window's longest path. The age test takes an edge after every change
of the frame number and of an entry's frame. A register whose value is
read only behind an accept flag (pipeline stages, the site address, the
candidate fields) holds its last value in between. A sample or a lane
record is defined only with its valid, so its register opens only with
that valid and holds between beats and records, and so do the east pins
that it drives, except while the reset is asserted, when the gate is held
open and the register may change. These registers have no reset, and a gate that compared
them with their input would stay unknown in four-state simulation until
the first beat or record passed.

The one-bit flags that change in any cycle stay on the ungated clock:
``site_accepted``, the three accept flags of the threshold pipeline,
``candidate_valid``, the event stage's record valid and overflow flags,
the two registered copies that open the age test, the valid and frame
flags of the ADC input and the four history lanes, the valid and overflow
flags of the three west event lanes, and the west copy of the
configuration, which follows the east lane in every cycle.

Every gate takes ``clk`` itself. A gate ahead of another would add its
delay to the state-file registers, whose insertion is held by the ceiling
in Clocking.

Clock gating in the top
-----------------------

The top's units idle in most cycles. In the workload of the testbench one
96-beat frame arrives every 2,733 cycles, and the snippet backlog that a
spike frame leaves runs for about 5,600 cycles, almost all of it between
frames. Every unit therefore clocks its registers through gates that its
own state opens. The gates are ``sed_clock_gate`` instances, so ``SCE`` on
``scan_en`` opens them all in shift mode and every register shifts.

Gates follow four rules:

* Every gate is driven by the tree directly, and no gate stands behind
  another.
* An enable comes from registers of the gate's own unit: a landed beat, a
  valid record, a snippet in service, the queue head or a synchronized
  request. No enable depends on the frame. Gated on frames, the extractor
  would stop in the middle of a backlog, and the counter snapshot at the
  end of a run would never be acknowledged.
* A gate over registers that have a reset also opens while the reset is
  asserted. Each unit holds a register that the reset clears and the first
  edge after reset sets, and its enables read that register, so that the
  reset tree drives only reset pins. Gate-level runs start from random
  values with the reset low from time 0.
* A register that follows a changing input still takes an edge at every
  change of that input. The landing's record stages are gated by their
  valid, because a partition changes a lane's record only together with
  its valid. Registers that follow a free-running input, such as the
  landed history samples, stay on the free tree.

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - Unit
     - Gates x registers
     - Enable
   * - each history writer
     - 1 x 37 (beat, row and frame counts, flags, write selects)
     - a landed beat, a flag or write select still set, or reset
   * -
     - 1 x 40 (first and second rows)
     - a beat accepted
   * -
     - 2 x 39 (address and data of one column)
     - the word of that column is written
   * - event landing
     - 6 x 30 (lane record stages)
     - the valid that travels with the stage's input
   * -
     - 4 x 30 (holding registers)
     - a record arrives at a free holding register
   * -
     - 1 x 32 (merge register)
     - a record is granted
   * - snippet queue
     - 1 x 28 (pointers, count, head flags, dropped count)
     - a push, a stored or held request, a flag still set, or reset
   * -
     - 1 x 22 (head request)
     - the head is loaded
   * - snippet extractor
     - 1 x 34 (request in service)
     - a snippet starts
   * -
     - 1 x 30 (read issue state and read tags)
     - busy, a start or a read in flight
   * -
     - 1 x 36 (read addresses)
     - busy
   * -
     - 7 x 30 (sample buffer, three samples each)
     - busy or read data landing
   * -
     - 1 x 34 (word position, buffer count, credit)
     - busy, a start, read data landing, or reset
   * -
     - 2 x 45 (one word of the output queue each)
     - a push into that word
   * - output framer
     - 1 x 32 (``evt_data``), 1 x 33 (``snip_data`` and its last flag)
     - a merged record, a waiting word, or reset
   * - core control
     - 3 x 32 (two event counters each)
     - a cycle that adds to either counter, or reset
   * - each memory
     - 2 x 1 (``clk0`` and ``clk1``)
     - the registered write or read select is low

The queue's 191 entry gates, the four read capture gates and the snapshot
gate of release 1.0 stay as they were. About 130 registers of ``clk`` stay
on the free tree: the valid and pulse registers that follow their inputs
every cycle, the landed history samples, the synchronizers, the
configuration and each unit's reset register.

Each enable is launched by a register of the same clock and passes a few
gates, so it meets the gate's setup at the gate's own clock arrival, which
comes before that of its registers. The memory gates' enables are the
selects themselves, which come straight from registers and stay high
outside an access. Behind a memory gate the data still arrives after the
falling edge of ``clk1``, and the capture flops take it at the next rising
edge.

The layout builds the trees below the taps and gates without
``clkbuf_16``, which drew about twice the power of ``clkbuf_8`` at the
workload however light its load. Each gate's registers form one cluster,
so that a gate's branch is a single stage, and the stages that line a
memory clock up with the register gates stand behind the memory gate,
where they switch only at an access. You find the gates, their slack and
the power they saved in run G2.

Floorplan
---------

The strip is about 5.5 times as long as it is tall. From west to east it
holds the four partitions, a landing region, the SRAM block and the top
logic, with the event, snippet and APB ports on the north edge above the
top logic.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Notes
   * - die height
     - about 1,000 um
     - 2 x 416.54 um of memory, a 100 um middle channel, two 25 um outer
       margins and edge clearance
   * - partition
     - width from its synthesized area at 48% start utilization, about
       920 um tall
     - 30 um channels between partitions, 20 um above the south edge
   * - north band
     - about 50 um, over the partitions only
     - clock spine, reset, ``scan_en``, ``test_mode``
   * - landing region
     - 100 to 200 um
     - lane delays, merge, clock and reset roots
   * - SRAM block
     - 2 rows x 4 columns of 683.1 x 416.54 um, gaps of 60 um or more
     - column ``s`` holds shank ``s``; lower row column 0 (R0), upper row
       column 1 (MX), so every ``dout1`` faces the middle channel
   * - middle channel
     - about 100 um
     - read capture flops, merged records, read address
   * - outer margins
     - 25 um or more
     - history lanes, port 0 pins, ``addr1[8:7]``
   * - top logic
     - about 400 um
     - queue, extractor, framer, registers

Length that the aspect ratio leaves over goes to the column gaps and the
landing region, never to the partitions.

The outline was frozen with the RTL of release 1.0 and is a limit of this
specification. The partition's die may take at most 310,000 um2 (337.18 x
919.36 um, sized then for 48% start utilization) and the strip's at most
5,662,000 um2 (5,579.80 x 1,014.56 um). Sign-off checks both areas at each
level. The partition's floorplan takes the frozen outline, and its start
utilization must stay within half a percent of 48%. The clock gates of
release 1.1 take it to 48.4%.

The floorplan built in run C1 follows from these rules. The lower memory
row sits at y 39.66 um, so that its top edge lies 0.8 um above a multiple
of 6.9 um, which routes cleanly in this kit, and the upper row at y 557.16
um, mirrored, which leaves a middle channel of 100.96 um and outer margins
of 31.50 and 32.70 um. The core must reach 25 um above the upper row, so
the die is 1,014.56 um tall and, at aspect 5.5, 5,579.80 um long. The
partitions are 337.18 x 919.36 um at y 24.48 um, at a pitch of 367.08 um,
which leaves channels of 29.90 um. The landing region takes its 200 um
maximum and each column gap 258 um.

.. list-table:: Regions of the strip in run C1
   :header-rows: 1

   * - Region
     - x from (um)
     - Width (um)
   * - west strip for the ``scan_in`` buffers
     - 7.36
     - 20.24
   * - ``u_shank0`` to ``u_shank3``
     - 27.60
     - 4 x 337.18 and 3 channels
   * - landing region
     - 1,466.02
     - 200.10
   * - SRAM columns 0 to 3
     - 1,666.12
     - 4 x 683.10 and 3 gaps of 258.06
   * - top logic
     - 5,172.70
     - 399.74

The memories block met1 to met4, so everything that passes the block uses
the middle channel or the outer margins. The event lanes merge at the
landing into one stream of 33 wires, and the history lanes, 12 wires a
shank, run in the outer margins to writers in the column gaps. Address and
mask pins of the memories have a 0.04 ns transition limit that no cell
meets. A strong driver sits within about 20 um of each of them.

The top's floorplan and scan check compares the placed top with this
section, the Scan section and the layout settings, and fails on any
difference. You run it with ``make sed_top-check``, and on the finished
top, where the signal wires exist, with ``make sed_top-finish-check``. For
the aspect ratio and the top logic, "about" means within 1%, so the ratio
must lie between 5.445 and 5.555 and the top logic between 396 and 404 um.
The middle channel and the north band must reach at least their nominal
100 and 50 um. The landing region may exceed 200 um by one site, because
the memory columns are snapped up to the site grid. Each ADC pin must lie
within one site of its partition's pin in x, and each ``scan_in`` pin
within one row of the chain input of ``u_shank0`` in y. The die area is
left to the sign-off command's outline goal.

Power
-----

Each partition has met1 rails and met4 straps, with its supply pins on
met4. The top adds met5 straps over the whole strip, joined to the
partitions' and memories' met4. The chip feeds the met5 straps at the
west and east ends of the strip. The 3% static drop is shared as 2.0% for
the top and 1.0% inside a partition, counting 4 mW per memory. With feeds
only at the ends, each net needs about 25 um of met5 strap width in total.

At the workload of the testbench (tt), each partition may draw at most
3.0 mW, the top's own cells at most 6.7 mW, the memories by their Liberty
view at most 9 mW, and the strip at most 60 mW with the memories' fixed
4 mW each. The clock gates described above reach all four: run C3 measured
1.565 mW for a partition, 6.163 mW for the top's own cells, 0.800 mW for
the eight memories and 45.2 mW for the strip, against 7.24, 13.39, 36.37
and 110.7 mW in release 1.0.

Scan
----

Full scan uses scan flops swapped in after the floorplan and chains
stitched by location after global placement. Each partition has eight
chains from west to east, each ending in a lock-up latch, so chain ``i``
runs from ``scan_in[i]`` through all four partitions and the top's core
flops to ``scan_out[i]``. The ``pclk`` flops form one more chain, from
``scan_apb_in`` to ``scan_apb_out``. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` with ``SCE`` on ``scan_en``. Memories, clock
gates and synchronizers sit behind wrappers.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ADC inputs
     - 4.9 ns outside, register at the partition's south pins
   * - event and snippet outputs, ``snip_ready``
     - 5.5 ns outside, registers next to the ports
   * - APB
     - 50 ns outside, against ``pclk``
   * - partition east outputs
     - launched by a station register, at the pin within 3.0 ns of the
       mean clock arrival at the partition's registers, and no earlier
       than 0.15 ns after it
   * - partition west inputs
     - arrive up to 4.0 ns after the mean clock arrival at the
       partition's registers, leaving about 7 ns inside, and no earlier
       than 0.05 ns after it
   * - partition insertion delay
     - at most 2.04 ns at ss from ``clk`` pin to register, derate
       included (a ceiling, see Clocking)
   * - ``clk`` pin arrival at the four partitions
     - within 100 ps of each other at every corner
   * - memory read
     - launched on the falling edge, capture flops next to ``dout1``
   * - window compare and update
     - one cycle, about 7.5 ns of logic estimated at ss

Uncertainty is 0.37 ns for setup and 50 ps for hold, with 5% OCV on cells
and nets and 10% on the memories.

The layout flow extracts each corner with the kit's rules for it, as
sign-off does. Its hold slack on the routed layout can still read more
than sign-off's, by up to g = 0.08 ns in the partition and g = 0.04 ns in
the strip (run E1, ``make correlation``). The hold ECO of each level
therefore repairs every endpoint under m + g in every mode and corner,
0.13 ns in the partition and 0.09 ns in the strip, and sign-off then
finds at least the margin m = 0.05 ns.

Every port budget counts from the mean clock arrival at the registers
behind the ports, as the sign-off timing does. The four partitions share
one master and so one internal clock tree, and the top balances their
``clk`` pins to within 100 ps, so the partition's reference lies at the
same time in all four positions and one set of budgets serves them all. A
neighbour's output that leaves by 3.0 ns reaches the next partition's west
pin well within its 4.0 ns, because the 30 um channel adds only the wire.
The floors follow from the same balance: an output must not change before
0.15 ns (0.10 ns of pin skew and 0.05 ns of hold), so an input from a
neighbour changes no earlier than 0.05 ns.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
   * - threshold state file, 96 sites x 30 bits, with read multiplexer
     - about 2,900 flops, 4,500 cells
   * - window of 40 entries and event stage
     - about 5,500 cells
   * - stations and configuration lane
     - about 250 flops
   * - snippet request queue, 192 x 22 bits
     - about 4,200 flops, 8,000 cells
   * - extractor, writers, framer, registers
     - about 5,000 cells

The requirements estimate 18,000 cells for the partition and 14,000 for
the top. Trial synthesis at the slow corner (run T1 in runs/) gave the
counts below for three window sizes. The release run C1 (commit 02ad677)
synthesized the frozen RTL with 32 entries.

.. list-table:: Synthesized size, runs T1 and C1
   :header-rows: 1

   * - Level
     - ``WINDOW_ENTRIES``
     - Cells, T1
     - Flip-flops, T1
     - Cells, C1
     - Flip-flops, C1
   * - partition
     - 32
     - 9,709
     - 4,101
     - 9,679
     - 4,103
   * - partition
     - 40
     - 10,911
     - 4,301
     - not built
     - not built
   * - partition
     - 48
     - 11,998
     - 4,501
     - not built
     - not built
   * - top, own cells
     -
     - 13,918
     - 6,418
     - 13,816
     - 6,430

The top meets its estimate. The partition stays near 10,000 cells
whatever the window size, so its estimate was high by nearly half, and
the planned size is corrected to 10,000 cells. The window is set to 32
entries, the smallest size the requirements accept. A larger window would
come nearer 18,000 cells only by adding entries that no input can reach:
unconfirmed entries are never neighbours of each other, so a shank holds
at most 16 of them, and confirmed ones drain faster than new ones arrive
(design review, finding N4). The partition is sized from its real area at
48% utilization, and the design is neither padded nor cut.

RTL freeze
----------

The RTL of release 1.1 is frozen at commit c6ce086. The clock gates of
both levels came in at commit 8e0c7a1, with the power breakdown of release
1.0 (run B0) and the sign-off power reports of runs G1 and G2 as their
reason, and commits 87276af and c6ce086 moved the partition's sample and
lane record gates onto their valids, because compares with data that has
no reset left gates unknown in four-state simulation (run I1). The
coverage checks of both levels pass on it: the partition reaches 100% of
its lines and 98.4% of its branches (run C3). Release 1.0's RTL was
frozen at commit e2df04d. After a freeze an RTL change needs a reason
from a report, a review or a failing test, and the change and its reason
are recorded in runs/.
