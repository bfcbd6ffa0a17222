Interface
=========

GARGZDAI-SED takes one 10-bit sample per cycle from each of four shanks,
finds spikes, and reports each one as a 32-bit event record and as a
snippet of the samples around it. This document gives everything that can
be seen at the ports and registers of the strip (``sed_top``) and of its
partition (``sed_shank``). The testbench and the reference model are written
from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 12.195 ns (82 MHz)
     - partitions, history writers, snippet path, framer, core side of
       the register crossings
   * - ``pclk``
     - 100 ns (10 MHz), asynchronous to ``clk``
     - APB registers
   * - ``scan_clk``
     - 50 ns (20 MHz)
     - replaces ``clk`` and ``pclk`` while ``test_mode`` is 1

``rst_n`` resets the core and ``presetn`` the APB side. Both are asserted
asynchronously and released through two flip-flops of their own clock.
The core logic therefore leaves reset on the second rising ``clk`` edge
after ``rst_n`` rises, and the APB logic on the second rising ``pclk``
edge after ``presetn`` rises. While ``test_mode`` is 1 both synchronized
resets are held inactive.

Each reset must be held low for at least three ``pclk`` periods (300 ns).
That is long enough for every synchronizer and handshake flop in both
domains, since it also covers 24 ``clk`` periods.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Event
     - Core (``clk``)
     - APB side (``pclk``)
   * - ``rst_n`` low, ``presetn`` high
     - Every core register returns to its reset value. Window entries,
       queued snippet requests, the snippet in progress and the core
       counters are lost. The core configuration returns to its reset
       value, in which detection is disabled.
     - Registers keep their values. ``STATUS.core_reset`` reads 1. A
       write of ``CONFIG`` or ``CONTROL`` completes with ``apb_pslverr``
       and changes nothing. Reads work as usual.
   * - ``rst_n`` rises again
     - The core waits for its configuration. Until it arrives detection
       stays disabled.
     - The whole held configuration is sent again. Counter registers keep
       the last snapshot until the next one is taken.
   * - ``presetn`` low, ``rst_n`` high
     - Keeps running with the configuration it has.
     - Every APB register returns to its reset value, and ``apb_pready``
       is low.
   * - ``presetn`` rises again
     - Receives the default configuration.
     - The default configuration is sent, so that read-back and core
       agree. Counter registers read 0 until the next snapshot.

No port accepts a transfer while the logic behind it is in reset. While
the core is in reset, ADC beats are ignored, ``evt_valid`` and
``snip_valid`` are 0 and ``snip_ready`` is ignored. While the APB logic is
in reset, ``apb_pready`` is 0, so an access that starts then waits until
the APB logic leaves reset and completes normally.

Strip ports (``sed_top``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc0_sample`` to ``adc3_sample``
     - in
     - 10 each
     - ``clk``
     - sample of shank 0 to 3, two's complement
   * - ``adc0_valid`` to ``adc3_valid``
     - in
     - 1 each
     - ``clk``
     - a beat is present
   * - ``adc0_frame`` to ``adc3_frame``
     - in
     - 1 each
     - ``clk``
     - the beat is the first of a frame (beat 0)
   * - ``evt_data``
     - out
     - 32
     - ``clk``
     - event record
   * - ``evt_valid``
     - out
     - 1
     - ``clk``
     - ``evt_data`` holds a new record in this cycle
   * - ``snip_data``
     - out
     - 32
     - ``clk``
     - snippet word
   * - ``snip_valid``
     - out
     - 1
     - ``clk``
     - ``snip_data`` holds a word
   * - ``snip_ready``
     - in
     - 1
     - ``clk``
     - the serializer takes the word in this cycle
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB3 response
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan clock, shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - core scan chains
   * - ``scan_apb_in``, ``scan_apb_out``
     - in, out
     - 1 each
     - ``scan_clk``
     - scan chain of the APB flip-flops

In functional use ``test_mode`` and ``scan_en`` are 0, and ``scan_clk``,
``scan_in`` and ``scan_apb_in`` may be tied low. ``scan_out`` and
``scan_apb_out`` then carry no meaning.

ADC input
---------

A frame is a burst of 96 beats on all four shanks in the same cycles, one
burst every 2,733 cycles at 30 kS/s. Beat ``b`` (0 to 95) carries row
``b/2`` (0 to 47) and column ``b%2``. The beat with ``adcN_frame`` high is
beat 0, and the beat count restarts there. ``adcN_frame`` counts only
together with ``adcN_valid``. Beats need not be consecutive, and the
ports have no backpressure.

Every frame start must come on all four shanks in the same cycle. The
other rules of this section hold for each shank's port alone.

A beat is ignored, and counted in ``FRAMING_ERRORS``, when it comes before
the first frame start after the core leaves reset, or after beat 95 of its
frame. An ignored beat changes no state of the partition or of the history.
A frame with fewer than 96 beats leaves the missing sites unchanged for
that frame.

Frames are numbered with 13 bits. The first frame start after the core
leaves reset begins frame 0, and each later one adds 1, modulo 8,192.

The ADC bank must leave at least 8 idle cycles (``adcN_valid`` low) before
every frame-start beat. The nominal burst leaves about 2,600. The result
of a frame-start beat with less room before it is not specified, because
the last candidates of the frame before may still be in the pipeline when
the frame start confirms window entries. Short frames, restarted bursts
and long bursts are otherwise allowed, and a frame may be as short as its
frame-start beat.

Detection
---------

Each site (shank, row, column) keeps, from reset:

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Reset
   * - noise level ``N``, the mean absolute sample with 4 fraction bits
     - 14
     - 0
   * - refractory count ``R``, in frames
     - 5
     - 0
   * - last sample ``L``
     - 10
     - 0
   * - falling flag ``D``
     - 1
     - 0

For each accepted beat with sample ``x`` at a site, in frame ``f``, with
the configuration in force (below):

1. The threshold is ``T = (N * threshold) >> 6``, with ``N`` before this
   beat's update.
2. The amplitude is ``A = -L``, an integer from -511 to 512.
3. A candidate is made when ``enable`` is 1, ``D`` is 1, ``x >= L``,
   ``A > T`` and ``R`` is 0. It carries the site's row and column, frame
   ``f-1`` and amplitude ``A`` (10 bits, unsigned).
4. ``R`` becomes ``refractory`` if a candidate is made, else ``R-1`` if it
   was not 0.
5. ``D`` becomes 1 if ``x < L``, else 0. ``L`` becomes ``x``.
6. ``N`` becomes ``N + (((|x| << 4) - N) >>> noise_shift)``, where ``>>>``
   is an arithmetic shift of the signed 15-bit difference (rounding toward
   minus infinity).

Each shank keeps a suppression window of 32 entries. A candidate is
compared with every valid entry that is not yet confirmed (below). An
entry is a neighbour of the candidate when their rows differ by at most
2, in either column, and the candidate's frame is at most 4 frames after
the entry's (modulo 32). Then:

1. If any neighbour has an amplitude equal to or larger than the
   candidate's, the candidate is dropped.
2. Otherwise every neighbour is removed and the candidate is written into
   a free entry. The entries of the neighbours removed in this step count
   as free, so a candidate that removes a neighbour is always kept.
3. If there is no neighbour and no free entry, the candidate is dropped
   and one overflow is counted.

The next candidate of the shank sees the result. The candidate of a beat
sampled at edge ``E`` is placed at edge ``E+4``, and an entry whose record
was registered onto lane 0 at edge ``E+3`` or earlier counts as free for
it. At the frame start of
frame ``f``, every valid entry whose frame is ``f-6`` or older is
confirmed. No later candidate can be its neighbour, so it will be
reported. Confirmed entries are retired one at a time, at most one every
four cycles, each as one event record. Retiring frees the entry.

Event records
-------------

.. list-table:: ``evt_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - shank (0 to 3)
   * - 29:24
     - row (0 to 47)
   * - 23
     - column
   * - 22:13
     - amplitude ``A``
   * - 12:0
     - frame of the trough (13 bits)

A record is present for exactly one cycle with ``evt_valid`` high. While
``evt_valid`` is low, ``evt_data`` keeps the last record (0 after reset).
Every confirmed entry is sent exactly once.

The event latency is counted from the clock edge that samples a
frame-start beat at a shank port to the edge that samples the first
record that this frame start confirms. It is 7 cycles for every shank
when no other record waits, of its own shank or another. Records of
different shanks that arrive together are sent one per cycle in
round-robin order, which adds at most 3 cycles, so the latency never
exceeds 10 cycles once the shank's records of earlier frame starts have
left. Until then the first record waits behind them, one every four
cycles. The round-robin order starts at shank 0 after reset,
and after a record of shank ``s`` the first choice is shank ``s+1``
(modulo 4). The order among records of one shank is the order of their
window entries, lowest entry first.

Snippets
--------

Every event record also makes a snippet request (shank, row, column and
frame ``p``). Requests wait in a queue of 192, not counting the request in
service, in the order of their records. A request that finds the queue
full is dropped and counted in ``SNIPPETS_DROPPED``.

The history memory holds the last 32 frames of every site. Let ``F`` be
the frame that is being written for a shank, that is the frame of the
last frame start seen by that shank's history, and ``n`` the number of
frame starts that it has seen since the core left reset, held at 32 once
it gets there. For a request of that shank:

- It is eligible when ``(F - p) mod 8192`` is 16 or more, that is once
  frame ``p+15`` has been written.
- It is late when ``(F - p) mod 8192`` is 24 or more. A late request at
  the head of the queue is dropped and counted in ``SNIPPETS_DROPPED``,
  whether the port is stalled or not.
- The head request is taken into service when it is eligible, not late,
  and no snippet is in service.

A snippet is 81 words: one header and 80 data words. It covers frames
``p-8`` to ``p+15`` of five rows in both columns, starting at row
``r0 = min(max(r-2, 0), 43)``. Within a frame the ten samples go in the
order row ``r0`` column 0, row ``r0`` column 1, row ``r0+1`` column 0,
and so on to row ``r0+4`` column 1. The 240 samples of the snippet are
packed three to a word in that order, the first sample of a word in
bits 9:0.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 0
   * - 30
     - 1 (header mark)
   * - 29:28
     - shank
   * - 27:22
     - first row ``r0``
   * - 21:16
     - event row ``r``
   * - 15
     - event column
   * - 14:13
     - 0
   * - 12:0
     - event frame ``p``

.. list-table:: Data word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - stale
   * - 30
     - 0
   * - 29:20
     - third sample
   * - 19:10
     - second sample
   * - 9:0
     - first sample

Bit 30 marks a header, so a receiver finds the start of every snippet
without counting. A header always starts a new snippet and ends any
snippet that was cut short by a core reset. Once ``snip_valid`` is high it
stays high, with ``snip_data`` stable, until ``snip_ready`` takes the word
or the core is reset. While ``snip_valid`` is low, ``snip_data`` keeps the
last word presented (0 after reset).

A data word is stale when, in the cycle in which it is first presented
with ``snip_valid`` high, any of its samples of frame ``q`` meets one of:

- ``(F - q) mod 8192`` is 32 or more, so frame ``q+32`` or later has
  overwritten, or is overwriting, its slot;
- ``(F - q) mod 8192`` is ``n`` or more, so frame ``q`` was not written
  since the core left reset;
- the snippet has expired: at a frame start during its service,
  ``(F - p) mod 8192`` reached 47 or more. Every later word of the
  snippet is then stale. This catches stalls of any length, even those
  that wrap the frame number.

A stale word is sent with bit 31 set and counted in ``STALE_WORDS`` when
it is taken. Its samples carry no meaning. Any other word holds exactly
the samples that the ports delivered. ``F`` of a shank advances at one of
edges ``E+2`` to ``E+8``, where ``E`` samples the frame-start beat at its
port. A word that the serializer first samples at edge ``E+3`` to ``E+9``
may be marked either way for the change that this frame start causes. One
sampled earlier follows the old ``F``, and one sampled later the new.

The history keeps each shank's column in words of three rows (``3g`` to
``3g+2``). A word is written when the beat of its last row arrives, with
the three samples of that frame. A sample in a snippet is therefore
specified only when the beats of all three rows of its word, in its
column, were accepted in its frame. Otherwise the slot may hold a sample
of another frame or no sample at all, and the stale bit does not cover
it.

A snippet counts in ``SNIPPETS_SENT`` when its last word is taken. With
``snip_ready`` held high the extractor sends at least 16 snippets per
frame.

APB registers
-------------

The registers are on APB3 with zero wait states. An access is decided at
the rising ``pclk`` edge that samples its setup phase, and completes at
the next. ``apb_pready`` is 1 whenever the APB logic is out of reset.
``apb_prdata`` is 0 except in the access phase of a read. Addresses are
byte addresses of 32-bit words. An access to an address not listed, or a
write to a read-only register, completes with ``apb_pslverr`` set, writes
nothing and reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x53454401
     - identity
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x06060141
     - detection configuration, sent to the core
   * - 0x008
     - ``CONTROL``
     - WO
     - 0
     - bit 0: write 1 to take a counter snapshot; reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x2, or 0x3 while the core is in reset
     - bit 0 ``core_reset``, bit 1 ``config_busy``, bit 2 ``snapshot_busy``
   * - 0x010
     - ``EVENTS``
     - RO
     - 0
     - event records sent
   * - 0x014
     - ``OVERFLOWS``
     - RO
     - 0
     - candidates dropped by a full window
   * - 0x018
     - ``SNIPPETS_SENT``
     - RO
     - 0
     - snippets whose last word was taken
   * - 0x01C
     - ``SNIPPETS_DROPPED``
     - RO
     - 0
     - requests dropped, queue full or late
   * - 0x020
     - ``STALE_WORDS``
     - RO
     - 0
     - data words sent with the stale bit
   * - 0x024
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - ignored beats, all shanks

.. list-table:: ``CONFIG`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Default
     - Core reset value
     - Meaning
   * - 0
     - ``enable``
     - 1
     - 0
     - candidates are made
   * - 8:4
     - ``threshold``
     - 20
     - 20
     - threshold as a multiple of ``N``, in quarters (5.0)
   * - 20:16
     - ``refractory``
     - 6
     - 6
     - frames without a candidate after one, per site
   * - 27:24
     - ``noise_shift``
     - 6
     - 6
     - time constant of ``N`` as a power of two, 0 to 15

Bits not listed read 0 and ignore writes. The default is 0x06060141, and
the register's reset value is the default. The core's reset value is
0x06060140, the default with ``enable`` 0.

The counters are 16 bits wide, read in bits 15:0, and wrap. They read the
last snapshot. Writing 1 to ``CONTROL`` bit 0 copies all six core counters
at once into the counter registers, through a handshake.
``STATUS.snapshot_busy`` is 1 until the copy has landed, and the counter
registers change together when it does. An access decided at the 6th
rising ``pclk`` edge after the one at which the write completes, or later,
reads ``snapshot_busy`` 0. A snapshot request while one is busy is
ignored, without error.

A write of ``CONFIG`` updates the register at once. The value is then
sent to the core by a handshake. ``STATUS.config_busy`` is 1 from the
write until the core holds that value, during a core reset, and after a
reset of either side until the core holds the value sent then. A write
during a transfer is sent after it, so the core always ends with the last
value written. An access decided at the 5th rising ``pclk`` edge after the
one at which the write completes, or later, reads ``config_busy`` 0. For a
write that completes during an earlier transfer it is the 10th. The core
does not apply a new value at once: it puts it on the partitions'
configuration lane at the next frame start, and all four shanks use it
from the frame start after that, in the same frame.

While the core is in reset, ``STATUS.core_reset`` is 1, and a write of
``CONFIG`` or ``CONTROL`` completes with ``apb_pslverr`` set and changes
nothing. Reads never need the core and never fail for that reason. An
access decided at any edge from the first after ``rst_n`` falls to
the second after ``rst_n`` rises sees the core in reset. From the third
edge after ``rst_n`` rises, an access reads ``STATUS.core_reset`` 0 and a
``CONFIG`` or ``CONTROL`` write is accepted. A change of ``rst_n`` less
than 15 ns before an edge may count from that edge or from the next. An
APB reset does not change this view: the first access after it sees the
core in reset while ``rst_n`` is low, and out of reset otherwise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Records of several shanks in one cycle
     - sent one per cycle in round-robin order, none lost
   * - Two candidates of one shank
     - never in one cycle; each sees the result of the one before
   * - A candidate and a confirmation in one cycle
     - confirmed entries take no part in the comparison
   * - Queue full and a new request
     - the new request is dropped and counted
   * - Late head request while the port is stalled
     - dropped and counted; the snippet in service continues
   * - History write and snippet read of one slot
     - the word is stale by the rule above
   * - ``CONFIG`` written during a transfer
     - the last value written reaches the core
   * - Snapshot requested during a snapshot
     - ignored
   * - ``CONFIG`` written while the core is in reset
     - error, no change
   * - Core reset during a configuration transfer
     - the transfer is repeated after the reset, with the held value
   * - APB reset during a transfer
     - the core keeps its value; defaults follow after the reset
   * - Core reset during a snapshot
     - the snapshot lands with the counts from before the reset, or is
       abandoned and the counter registers keep the last snapshot;
       ``snapshot_busy`` clears either way
   * - Core reset during a snippet
     - the snippet is cut short; the next header starts a new one

Partition ports (``sed_shank``)
-------------------------------

The partition is placed four times, ``u_shank0`` westmost. Each instance
registers its own samples and records onto lane 0 of its east side and
passes west lane ``m`` to east lane ``m+1`` through one register, so
lane ``j`` at the east side of ``u_shank3`` carries shank ``3-j``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - clock, synchronized core reset, scan enable, test mode
   * - ``adc_sample``, ``adc_valid``, ``adc_frame``
     - in
     - 10, 1, 1
     - south
     - the shank's ADC beat
   * - ``hist_w_valid``, ``hist_w_frame``, ``hist_w_sample``
     - in
     - 3, 3, 30
     - west
     - history lanes 0 to 2 from the west neighbour
   * - ``hist_e_valid``, ``hist_e_frame``, ``hist_e_sample``
     - out
     - 4, 4, 40
     - east
     - history lanes 0 to 3, one cycle after lane 0's input register
   * - ``evt_w_valid``, ``evt_w_overflow``, ``evt_w_record``
     - in
     - 3, 3, 90
     - west
     - event lanes 0 to 2 from the west neighbour
   * - ``evt_e_valid``, ``evt_e_overflow``, ``evt_e_record``
     - out
     - 4, 4, 120
     - east
     - event lanes 0 to 3
   * - ``cfg_e_enable``, ``cfg_e_threshold``, ``cfg_e_refractory``,
       ``cfg_e_noise_shift``
     - in
     - 1, 5, 5, 4
     - east
     - configuration lane from the east
   * - ``cfg_w_enable``, ``cfg_w_threshold``, ``cfg_w_refractory``,
       ``cfg_w_noise_shift``
     - out
     - 1, 5, 5, 4
     - west
     - registered copy for the west neighbour
   * - ``scan_in``
     - in
     - 8
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - chain outputs

A lane record is 30 bits: row in 29:24, column in 23, amplitude in 22:13
and frame in 12:0, as in the event record without the shank. Lane ``m``
of a bus is bits ``30m+29:30m`` of ``*_record`` and bits ``10m+9:10m`` of
``*_sample``. A history lane beat is the registered ADC beat
(``valid``, ``frame``, ``sample``), forwarded whether it is accepted or
not. A lane's sample is defined only in a cycle in which its ``valid`` is
set. Between beats it holds its last value, except while ``rst_n`` is
low, when it may change. An overflow is a one-cycle pulse on the lane's
``overflow`` bit. A lane's record is defined only in a cycle in which its
``valid`` is set. Between records it holds its last value, except while
``rst_n`` is low, when it may change.

The partition takes the value that edge ``E+1`` samples on ``cfg_e_*``,
where ``E`` samples a frame-start beat, and uses it for that whole frame.
``cfg_w_*`` follows ``cfg_e_*`` one cycle later. After reset the partition
uses the core reset value of ``CONFIG`` until its first frame start.

At the partition's pins, with ``E`` the edge that samples a beat at
``adc_*``:

- the beat leaves on ``hist_e_*`` lane 0 after edge ``E+1``;
- the first record confirmed by a frame-start beat sampled at ``E``
  leaves on ``evt_e_*`` lane 0 after edge ``E+1``, or 4 cycles after the
  shank's record before it if that is later, and each later one 4 cycles
  after the one before;
- every west lane ``m`` reaches east lane ``m+1`` one cycle later.

The partition's scan chains run from ``scan_in[i]`` to ``scan_out[i]``
and end in a lock-up latch that holds the last bit for half a cycle. In
the RTL the chains are not yet stitched and ``scan_out`` is 0.
