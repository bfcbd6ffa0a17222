Partition abstract
==================

``sed_shank`` is the hardened partition of GARGZDAI-SED. It serves one shank
at one sample per cycle and is placed four times in a row, ``u_shank0``
westmost. Its east and west edges carry feedthrough lanes, and every instance
sees the same boundary, so one set of views serves all four positions. This
document tells you how to place, connect, clock and power the partition from
its views alone.

Unless a table names a run, every figure comes from the build of commit
9f60267. Its partition layout is the one that sign-off passed in run P4 and
that flat timing checked in run F2. Times are in ns and lengths in um.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - die
     - 337.18 x 919.36 (338 rows of 2.72), 309,990 um2
     - build of commit 9f60267
   * - core
     - 326.14 x 908.48, with 2 rows and 12 sites kept free at each edge
     - build of commit 9f60267
   * - start utilization
     - 48.0%
     - build of commit 9f60267
   * - final utilization, cell area
     - 64.0%, 184,837 um2
     - run P4
   * - orientation and place in the strip
     - N, at x 27.60 + 367.08 k and y 24.48, channels of 29.90
     - run S4

The Specification (Floorplan) limits the die to 310,000 um2.

.. figure:: images/partition.png
   :alt: The routed partition, metal 1 to 4, north at the top

   The routed partition of the build of commit 9f60267, metal 1 to 4 and the
   outline, north at the top.

The picture is generated. It was made from the partition's GDS with
``$PYTHON_EXE scripts/layout_picture.py build/sed_shank/final.gds
$FLOW_HOME/platforms/sky130hd/sky130hd.lyp doc/images/partition.png 200``, which
gives 200 x 545 pixels. Run the same command to refresh it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Layer
     - Count
     - Position
   * - ``adc_sample[9:0]``, ``adc_valid``, ``adc_frame``
     - south
     - met2
     - 12
     - x 143.29 to 193.89, pitch 4.6, centred on the die
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - north
     - met2
     - 4
     - ``clk`` at x 168.59 (the middle), ``rst_n`` 4.6 west of it,
       ``scan_en`` and ``test_mode`` 4.6 and 9.2 east of it
   * - ``hist_w_*``
     - west
     - met3
     - 36
     - y 22.10 to 234.26
   * - ``evt_w_*``
     - west
     - met3
     - 96
     - y 243.10 to 821.78
   * - ``cfg_w_*``
     - west
     - met3
     - 15
     - y 830.62 to 897.26
   * - ``scan_in[7:0]``
     - west
     - met3
     - 8
     - y 62.22 to 857.14, one in each eighth of the core height
   * - ``hist_e_*``
     - east
     - met3
     - 48
     - y 22.10 to 239.02
   * - ``evt_e_*``
     - east
     - met3
     - 128
     - y 243.10 to 826.54
   * - ``cfg_e_*``
     - east
     - met3
     - 15
     - y 830.62 to 897.26
   * - ``scan_out[7:0]``
     - east
     - met3
     - 8
     - at the y of ``scan_in`` of the same chain
   * - ``VPWR``, ``VGND``
     - over the die
     - met4
     - 12 straps each
     - see Power

The positions were read from the LEF abstract of the build. The south and
north pins lie on met2 tracks (offset 0.23, pitch 0.46), ten tracks apart.

The east and west edges share one list of 199 slots from south to north,
kept 20 um clear of the corners, so the slot pitch is (919.36 - 40) / 199 =
4.42 um. Each slot is moved to the nearest met3 track (offset 0.34, pitch
0.68), which leaves neighbouring pins 4.08 or 4.76 um apart. The slots follow
bus order: history valid and frame, the ten sample bits, event valid and
overflow, the 30 record bits, then the 15 configuration bits. The four lanes
of one bit take adjacent slots, lane 0 southmost. Scan chain ``i`` takes the
slot nearest the middle of the ``i``-th eighth of the core height, and the bus
slots move north around it.

An east pin lies at the y of the west pin of the same lane and bit. East lane
``m`` of one instance therefore faces west lane ``m`` of the instance east of
it, ``cfg_w_*`` faces the west neighbour's ``cfg_e_*``, and ``scan_out[i]``
faces the east neighbour's ``scan_in[i]``. Every channel is crossed by straight
met3 wires. In the LEF of the build all 155 west pins lie at the y of their
east partner. The west edge has no lane 3, so its lane-3 slots stay empty
(gaps of 8.84 um on that side).

To keep this, place every instance unmirrored (N) at the same y, with x a
multiple of 0.46 um and y a multiple of 0.68 um, so that the pins stay on
your met2 and met3 tracks. The LEF blocks met1 to met4 over the whole
outline, so nothing of the top may be routed across the partition below met5.

Feedthrough lanes
-----------------

The history and event buses cross every partition, because the partitions
use every signal layer. Each instance puts its own data on lane 0 of its east
side and passes west lane ``m`` to east lane ``m+1`` through one station
register, so lane ``j`` at the east edge of ``u_shank3`` carries shank
``3-j``. The configuration lane runs the other way, and the scan chains run
west to east like the buses.

.. list-table::
   :header-rows: 1

   * - Lane
     - In
     - Out
     - Width a lane
     - Lanes in, out
     - Registers
   * - history
     - ``hist_w_valid``, ``hist_w_frame``, ``hist_w_sample`` (west)
     - ``hist_e_*`` (east)
     - 12
     - 3, 4
     - one station register a lane, and lane 0 takes the registered ADC
       beat one cycle after the input register
   * - events
     - ``evt_w_valid``, ``evt_w_overflow``, ``evt_w_record`` (west)
     - ``evt_e_*`` (east)
     - 32
     - 3, 4
     - one station register a lane, and lane 0 takes the event stage's
       records
   * - configuration
     - ``cfg_e_*`` (east)
     - ``cfg_w_*`` (west)
     - 15
     - 1, 1
     - one register, east to west
   * - scan
     - ``scan_in[7:0]`` (west)
     - ``scan_out[7:0]`` (east)
     - 1
     - 8, 8
     - 512 or 513 scan flops and a lock-up latch a chain

The bit order of each lane is given in the Interface document (Partition
ports). Every west lane ``m`` reaches east lane ``m+1`` one cycle later, and
``cfg_w_*`` follows ``cfg_e_*`` one cycle later. Each instance takes
``cfg_e_*`` at its own accepted frame-start beat. The valid, frame and overflow
stations and ``cfg_w_*`` are reset by ``rst_n``, and ``cfg_w_*`` then holds the
core's reset value of ``CONFIG`` with ``enable`` at 0. The sample and record
stations have no reset.

The west pin of lane ``m`` lies 4.08 to 8.84 um south of the east pin of lane
``m+1`` that its station register drives.

The scan chains exist only in the layout netlist. The RTL ties ``scan_out``
to 0, and the flow stitches the chains by place after global placement (512,
513, 513, 513, 513, 513, 513 and 513 flops in the build). Each chain ends in a
lock-up latch (``sky130_fd_sc_hd__dlxtn_1``) next to its last flop, clocked
from that flop's clock net and open while ``clk`` is low. The latch holds the
last bit for half a cycle, and the next instance's first flop takes it on the
following rising edge.

Port budgets
------------

Every budget counts from the mean clock arrival at the partition's registers,
as the sign-off timing does, and not from the ``clk`` pin. The figures are the
input and output delays of ``constraints/sed_shank.sdc``. In the ``shift``
mode the partition sees ``scan_clk`` (50 ns) on its ``clk`` pin. The input
delays stay the same, and each output delay grows with the period, so an
output keeps the same time inside in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay
     - Edge
     - Maximum, ``func``
     - Maximum, ``shift``
     - Minimum
   * - ``adc_*``
     - input
     - rising
     - 4.9
     - 4.9
     - 0.05
   * - ``hist_w_*``, ``evt_w_*``
     - input
     - rising
     - 4.0
     - 4.0
     - 0.05
   * - ``cfg_e_*``
     - input
     - rising
     - 4.0
     - 4.0
     - 0.05
   * - ``rst_n``
     - input
     - rising
     - 6.0
     - 6.0
     - 0.05
   * - ``scan_en``, ``test_mode``
     - input
     - rising
     - 6.0
     - 6.0
     - 0.05
   * - ``scan_in[*]``
     - input
     - falling
     - 2.0
     - 2.0
     - 0.05
   * - ``hist_e_*``, ``evt_e_*``
     - output
     - rising
     - 9.195
     - 47.0
     - -0.15
   * - ``cfg_w_*``
     - output
     - rising
     - 9.195
     - 47.0
     - -0.15
   * - ``scan_out[*]``
     - output
     - rising
     - 4.1975
     - 23.1
     - -0.15

For an output the outside takes the maximum, and the partition keeps the
rest of the period. A station register must therefore drive its east pin
within 3.0 ns of the reference edge, and must not change it before 0.15 ns.
``scan_out`` must reach its pin by 1.9 ns after the falling edge that opens
the latch, so that with 0.1 ns of pin skew it reaches the east neighbour
within the 2.0 ns of its ``scan_in`` budget. The minimum of 0.15 ns is 0.10
ns of pin skew and 0.05 ns of hold, and an input from a neighbour that keeps
it arrives no earlier than 0.15 - 0.10 = 0.05 ns. The ADC bank's launch
registers are taken to keep the same floor.

``rst_n`` must come from a reset synchronizer on ``clk`` in the top, because
the partition times it as a synchronous input. Its 6.0 ns cover about 3 mm of
buffered wire from the strip's landing region to ``u_shank0``.

The constraints also set 0.37 ns of setup and 0.05 ns of hold uncertainty, a
5% early and late derate on cells and nets, a ``sky130_fd_sc_hd__buf_4``
driving every input and 0.020 pF on every output. Sign-off holds ``scan_en``
and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``. The layout flow
leaves both free, so that the shift paths also get hold repair.

The Liberty views state the same boundary as arcs from the ``clk`` pin, with
the partition's clock insertion included. The table gives the worst values
over each group, read from the views of the build at 0.1 ns transition on
``clk`` and on the data pin and 0.020 pF of load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, ss
     - Setup, ff
     - Hold, ss
     - Hold, ff
   * - ``adc_*``
     - -0.586
     - -0.333
     - 1.421
     - 0.625
   * - ``hist_w_*``, ``evt_w_*``
     - -0.427
     - -0.279
     - 1.238
     - 0.536
   * - ``cfg_e_*``
     - 0.062
     - -0.099
     - 1.103
     - 0.458
   * - ``rst_n``
     - 2.583
     - 0.896
     - 1.374
     - 0.509
   * - ``scan_en``
     - 2.040
     - 0.748
     - 0.948
     - 0.394
   * - ``test_mode``
     - 2.574
     - 0.897
     - 1.372
     - 0.497
   * - ``scan_in[*]``
     - -0.724
     - -0.361
     - 1.447
     - 0.630

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock to output, latest at ss
     - Clock to output, earliest at ff
   * - ``hist_e_*``, ``evt_e_*``
     - rising
     - 3.508
     - 1.031
   * - ``cfg_w_*``
     - rising
     - 2.866
     - 1.058
   * - ``scan_out[*]``
     - falling
     - 2.945
     - 0.970

A neighbour's east lane output at ff (1.031 ns at the earliest) therefore
comes well after the hold that the west lanes need at ff (0.536 ns), as long as
the two ``clk`` pins are balanced.

Clock
-----

The partition's tree is built of inverters alone (``inv_4`` to ``inv_16``). It
feeds 96 clock gates (``sky130_fd_sc_hd__sdlclkp``), one for each site of the
state file, each clocking that site's 30 registers, and the other registers
directly. The gates take ``SCE`` from ``scan_en``, so they pass the clock
while you shift.

The insertion is the late arrival at the 4,103 flip-flops after the ``clk``
pin, with the 5% derate. It was measured for this document on the routed
layout of the build with its extracted parasitics. The view columns give the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each Liberty view
at 0.1 ns on ``clk``, and the last column gives the clock arrival figure of the
partition's sign-off.

.. list-table::
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Latest
     - View, min to max
     - Sign-off, run P4
   * - ss, 1.60 V, 100 C
     - 1.819
     - 1.922
     - 2.033
     - 1.652 to 2.039
     - 1.926
   * - tt, 1.80 V, 25 C
     - 1.048
     - 1.092
     - 1.158
     - 0.970 to 1.176
     - 1.060
   * - ff, 1.95 V, -40 C
     - 0.721
     - 0.757
     - 0.805
     - 0.674 to 0.812
     - 0.712

The ``func`` and ``shift`` modes give the same figures at ss and ff. The port
budgets count from the mean arrival at the registers behind the ports, which
lies within this spread. Without the derate the arrivals are 1.05 times
smaller.

The Specification (Clocking) holds the insertion to at most 2.04 ns at ss,
from the ``clk`` pin to the latest register with the late derate. The clock
insertion check (``make sed_shank-clock-check``) reads the same 2.033 ns at
``u_threshold_unit.g_site[42].word[11]``, 7 ps under that ceiling. No later
layout of the partition may exceed it.

The top must bring ``clk`` to the pins of the four instances within 100 ps of
each other at every corner (Specification, Timing budgets). The station,
configuration and scan hops between neighbours have almost no logic, and
their hold depends on that balance. The strip meets it with 2.7 ps at ss and
1.3 ps at ff (run F2), and the least hold slack of a hop between neighbours
was +0.376 ns at ff (run P5). If you place the partition in another top,
balance the ``clk`` pins in the same way and time every hop between
neighbours, because each instance's views alone cannot see the skew between
them.

Power
-----

The supply pins are ``VPWR`` and ``VGND`` on met4. Each net has 12 straps,
1.6 um wide, that run the full height at a pitch of 27.14 um. The first
``VGND`` strap is at x 18.29 and the first ``VPWR`` strap at x 31.86, so the
two nets alternate every 13.57 um. met1 rails of 0.48 um follow the cell rows.
The partition has no met5. The top lands its met5 straps on these met4 straps
and joins them with met4 to met5 vias.

The static drop budget is 3% per rail, shared as 2.0% for the top and 1.0%
inside each partition (Specification, Power).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static IR drop inside the partition
     - 0.0057% (0.10 mV), against 1.0%
     - P4
   * - power at the workload
     - 7.24 mW, of which 3.10 mW in the clock network
     - P4

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/sed_shank/``
     - Contents
   * - layout
     - ``final.gds``
     - the routed partition with the kit's cell layouts merged in
   * - LEF abstract
     - ``abstract/sed_shank.lef``
     - outline, pins with antenna data, met1 to met4 blocked over the
       whole outline
   * - timing
     - ``abstract/sed_shank_slow.lib`` (ss, 1.60 V, 100 C),
       ``abstract/sed_shank_typical.lib`` (tt, 1.80 V, 25 C),
       ``abstract/sed_shank_fast.lib`` (ff, 1.95 V, -40 C)
     - boundary arcs and clock tree paths
   * - netlist
     - ``abstract/sed_shank.v``
     - the routed netlist, with scan chains and lock-up latches
   * - parasitics
     - ``abstract_slow.spef``, ``abstract_typical.spef``,
       ``abstract_fast.spef``
     - the routed wires
   * - constraints
     - ``abstract/sed_shank_slow.sdc`` and the same for each corner
     - ``constraints/sed_shank.sdc`` without its driving cells

``make sed_shank-abstract`` runs ``flow/shank/abstract.tcl`` once for each
corner. Each timing view is written in a session of its own with only that
corner's cell library loaded, because with both corners loaded the fast view
would take the slow corner's clock-to-output and hide hold misses at the top.
The slow session also writes the LEF and the netlist, ahead of extraction,
which drops the router's patches. Each session then extracts the wires,
reads the constraints with the built tree, so that the budgets count from
the mean register arrival, and writes the timing model. The driving cells
are left out of the constraints, because a driving cell on ``clk`` would be
counted into every arc of the view, and the top gives its own drivers. The kit
has one set of extraction rules, so the three SPEF files hold the same wires
and differ only in the last digits.

``make handoff`` (``flow/handoff.mk``) copies the LEF, the slow and fast
Liberty views, the netlist and the slow and fast SPEF into
``build/handoff/``. It does not copy the typical view or the typical SPEF, so
take those from ``build/sed_shank/`` if you need them. The strip reads the
LEF through a copy in ``build/sed_top/views/``, which is identical, because
the partition's LEF gives a gate area on every input.
