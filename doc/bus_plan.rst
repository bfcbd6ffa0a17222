Bus plan
========

Two buses run the length of the strip: the history lanes, which carry every
shank's samples to its writers beside the memories, and the event lanes,
which carry retired records to the landing and the output framer. Both
cross the partitions, which use every signal layer, so they pass through
each partition as feedthrough lanes with one station register per
partition, and no wire runs over a partition.

Every figure comes from the release run C1, a clean build and sign-off of
commit 02ad677, unless it names another run.

Stations and pins
-----------------

Each partition registers its own beat onto history lane 0 and its own
records onto event lane 0, and passes west lane ``m`` to east lane ``m+1``
through one station register. East lane ``m`` of ``u_shankK`` faces west
lane ``m`` of ``u_shankK+1`` at the same y, so every channel is crossed by
straight wires, and every instance has the same boundary timing. The
configuration lane runs the other way, east to west, through one register
per partition, and the scan chains run west to east like the buses.

.. list-table:: Feedthrough pins of each partition, from the LEF abstract of run C1
   :header-rows: 1

   * - Bus
     - Width a lane
     - West pins (met3)
     - East pins (met3)
     - Lanes at ``u_shank3``'s east edge
   * - history
     - 12 (valid, frame, 10-bit sample)
     - 36, ``hist_w_*``, lanes 0 to 2
     - 48, ``hist_e_*``, lanes 0 to 3
     - 4, lane ``j`` carries shank ``3-j``
   * - events
     - 32 (valid, overflow, 30-bit record)
     - 96, ``evt_w_*``, lanes 0 to 2
     - 128, ``evt_e_*``, lanes 0 to 3
     - 4, lane ``j`` carries shank ``3-j``
   * - configuration
     - 15
     - 15, ``cfg_w_*`` (out)
     - 15, ``cfg_e_*`` (in)
     - 1

All 155 west pins lie at the y of their east partner, and every east lane
pin and every ``cfg_w_*`` pin has only a clock-to-output arc in the
partition's timing views, so each is driven by a register
(Partition abstract, Pins and Port budgets).

Segments
--------

The landing delays event lane ``j`` by ``3-j`` registers, so that every
shank's record reaches the merge at the same edge, and merges the four
lanes into one 33-wire stream west of the memories. The merged stream
crosses the memory block in the middle channel to the framer at the east
end. The history lanes fan out from ``u_shank3``'s east edge to the four
writers, each in the column gap beside its shank's two memories, along
the outer margins.

Every segment is driven from a register at one end and captured by a
register at the other. The channels between partitions are 30 um or less
and hold no cells, so each partition's own output buffer drives its
segment. Across the landing and the memory block, the router's repair
inserted repeaters.

The table comes from the bus plan check (``make check-bus-plan``) on the
routed strip of run C1: the layers that each segment's wires use, the most
repeaters on any path of the segment, and the worst setup slack at ss and
hold slack at ff in the functional mode, from flat timing across both
levels with extracted parasitics. li1 appears in every segment as the
cells' own pins and is left out.

.. list-table:: Bus plan segments of run C1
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

Every segment has non-negative routed slack. The tightest is the hop from
``u_shank3`` into the landing, where the lane delays and the round-robin
merge sit, with 2.4 ns of setup and 0.21 ns of hold to spare. The repeater
count between partitions is the output buffer inside the partition.

Event latency
-------------

The latency from the edge that samples a frame-start beat at a shank port
to the edge that samples the first record at ``evt_valid`` is counted as
the Specification's table of edges gives it, with each shank driven alone.

.. list-table:: Event latency in cycles
   :header-rows: 1

   * - Measured on
     - Shank 0
     - Shank 1
     - Shank 2
     - Shank 3
     - Run
   * - RTL, testbench run ``latency`` of both levels' sign-off
     - 7
     - 7
     - 7
     - 7
     - C1
   * - synthesized netlists of both levels
     - 7
     - 7
     - 7
     - 7
     - C1
   * - routed netlists of both levels
     - 7
     - 7
     - 7
     - 7
     - C1

Every shank takes 7 cycles, against at most 10, and the four are equal.
The RTL figure is the sign-off testbench's (7 cycles, spread 0 across the
shanks), and the netlist figures come from the event latency check, which
drives one shank at a time (``make check-event-latency`` on the routed
netlists and ``make check-event-latency-synth``, run on C1's build after
its sign-off, on the synthesized ones).
