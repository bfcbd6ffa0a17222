Partition abstract
==================

``sed_shank`` is the hardened partition of GARGZDAI-SED. It serves one shank
at one sample per cycle and is placed four times in a row, ``u_shank0``
westmost. Its east and west edges carry feedthrough lanes, and every instance
sees the same boundary, so one set of views serves all four positions. This
document tells you how to place, connect, clock and power the partition from
its views alone.

The outline, the pins and the grid are those of release 1.0 (run C1, commit
02ad677), which releases 1.1 to 1.1.3 kept. The arcs, the clock insertion
and the power come from run C3, the clean build and sign-off of release 1.1
at commit eaefe31. Runs C4 to C6 of releases 1.1.1 to 1.1.3 rebuilt the
same layout of the partition, byte for byte, and repeated these figures.
The figures of the strip around the partition come from run C6 (commit
c9054e9). Other figures name their run. Times are in ns and lengths in um.

Outline
-------

.. list-table:: Outline, run C1
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 337.18 x 919.36 (338 rows of 2.72), 309,990 um2
   * - core
     - 326.14 x 908.48, with 2 rows and 12 sites kept free at each edge
   * - cell area and utilization
     - 184,837 um2, 64.0% (48.0% at the start of placement)
   * - place in the strip
     - orientation N, x 27.60 + 367.08 k, y 24.48, channels of 29.90

The Specification (Floorplan) limits the die to 310,000 um2.

.. figure:: images/partition.png
   :alt: The routed partition, metal 1 to 4, north at the top

   The routed partition of run C3, metal 1 to 4 and the outline, north at
   the top.

The picture is generated from the partition's GDS by
``$PYTHON_EXE scripts/layout_picture.py build/sed_shank/final.gds
$FLOW_HOME/platforms/sky130hd/sky130hd.lyp doc/images/partition.png 200``,
which gives 200 x 545 pixels. Run the same command to refresh it.

Pins
----

.. list-table:: Pin plan from the LEF abstract of run C1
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
     - x 143.29 to 193.89, pitch 4.6
   * - ``rst_n``, ``clk``, ``scan_en``, ``test_mode``
     - north
     - met2
     - 4
     - x 163.99, 168.59, 173.19 and 177.79
   * - ``hist_w_*``, ``evt_w_*``, ``cfg_w_*``
     - west
     - met3
     - 36, 96, 15
     - y 22.10 to 234.26, 243.10 to 821.78, 830.62 to 897.26
   * - ``hist_e_*``, ``evt_e_*``, ``cfg_e_*``
     - east
     - met3
     - 48, 128, 15
     - y 22.10 to 239.02, 243.10 to 826.54, 830.62 to 897.26
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - west, east
     - met3
     - 8, 8
     - y 62.22 to 857.14, one chain in each eighth of the core height
   * - ``VPWR``, ``VGND``
     - over the die
     - met4
     - 12 straps each
     - see Power

The south and north pins lie on met2 tracks (offset 0.23, pitch 0.46). The
east and west edges share one list of 199 slots from south to north, kept
20 um clear of the corners, so the slot pitch is (919.36 - 40) / 199 =
4.42 um. Each slot is moved to the nearest met3 track (offset 0.34, pitch
0.68), which leaves neighbouring pins 4.08 or 4.76 um apart. The slots
follow bus order, with the four lanes of one bit side by side, lane 0
southmost, and scan chain ``i`` in the slot nearest the middle of the
``i``-th eighth of the core height. The west edge has no lane 3, so its
lane-3 slots stay empty (gaps of 8.84 um).

Each west pin lies at the y of the east pin of the same lane and bit, and
``scan_in[i]`` at the y of ``scan_out[i]``. In the LEF of run C1 all 155
west pins meet their east partner exactly. East lane ``m`` of one instance
therefore faces west lane ``m`` of its east neighbour, and every channel is
crossed by straight met3 wires.

To keep this, place every instance unmirrored (N) at the same y, with x a
multiple of 0.46 and y a multiple of 0.68, so that the pins stay on your
met2 and met3 tracks. The LEF blocks met1 to met4 over the whole outline,
so nothing of the top may be routed across the partition below met5.

Lanes and station registers
---------------------------

Each instance puts its own beat on history lane 0 and its own records on
event lane 0 of its east side, and passes west lane ``m`` to east lane
``m+1`` through one station register. Lane ``j`` at the east edge of
``u_shank3`` therefore carries shank ``3-j``. The configuration lane runs
the other way, and the scan chains run west to east like the buses.

.. list-table::
   :header-rows: 1

   * - Lane
     - In, out
     - Width
     - Lanes in, out
     - Registers
   * - history
     - ``hist_w_*``, ``hist_e_*``
     - 12
     - 3, 4
     - one station register a lane, lane 0 from the input register
   * - events
     - ``evt_w_*``, ``evt_e_*``
     - 32
     - 3, 4
     - one station register a lane, lane 0 from the event stage
   * - configuration
     - ``cfg_e_*``, ``cfg_w_*``
     - 15
     - 1, 1
     - one register, east to west
   * - scan
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1
     - 8, 8
     - 512 or 513 scan flip-flops and a lock-up latch a chain

The bit order of each lane is given in the Interface document (Partition
ports). Each instance takes ``cfg_e_*`` at its own accepted frame-start
beat. The valid, frame and overflow stations and ``cfg_w_*`` are reset by
``rst_n``, and ``cfg_w_*`` then holds the core's reset value of ``CONFIG``
with ``enable`` at 0. The sample and record stations have no reset.

The scan chains exist only in the layout netlist. The RTL ties
``scan_out`` to 0, and the flow stitches the chains by place (514 flops in
chain 7 and 513 in each other chain in run C3). Each chain ends in a
lock-up latch (``sky130_fd_sc_hd__dlxtn_1``) that is open while ``clk`` is
low, so the east neighbour's first flop takes the last bit on the
following rising edge.

Port budgets
------------

Every budget counts from the mean clock arrival at the partition's
registers, as the sign-off timing does, and not from the ``clk`` pin. The
figures are the input and output delays of ``constraints/sed_shank.sdc``.
In the ``shift`` mode the partition sees ``scan_clk`` (50 ns) on its
``clk`` pin. The input delays stay the same, and each output delay grows
with the period, so that an output keeps the same time inside.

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
   * - ``hist_w_*``, ``evt_w_*``, ``cfg_e_*``
     - input
     - rising
     - 4.0
     - 4.0
     - 0.05
   * - ``rst_n``, ``scan_en``, ``test_mode``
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
   * - ``hist_e_*``, ``evt_e_*``, ``cfg_w_*``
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

A station register must therefore drive its east pin within 3.0 ns of the
reference edge and must not change it before 0.15 ns. ``scan_out`` must
reach its pin by 1.9 ns after the falling edge that opens the latch, so
that with 0.1 ns of pin skew it meets the neighbour's 2.0 ns ``scan_in``
budget. The minimum of 0.15 ns is 0.10 ns of pin skew and 0.05 ns of hold,
so an input from a neighbour arrives no earlier than 0.05 ns. The ADC
bank's launch registers are taken to keep the same floor.

``rst_n`` must come from a reset synchronizer on ``clk`` in the top,
because the partition times it as a synchronous input. Its 6.0 ns cover
about 3 mm of buffered wire from the strip's landing region to
``u_shank0``.

The constraints also set 0.37 ns of setup and 0.05 ns of hold uncertainty,
a 5% early and late derate on cells and nets, a
``sky130_fd_sc_hd__buf_4`` driving every input and 0.020 pF on every
output. Sign-off holds ``scan_en`` and ``test_mode`` at 0 in ``func`` and at
1 in ``shift``.

The Liberty views state the same boundary as arcs from the ``clk`` pin,
with the partition's clock insertion included. The tables give the worst
value over each group at 0.1 ns transition on ``clk`` and on the data pin
and 0.020 pF of load. ``make doc-figures`` prints them.

.. list-table:: Input arcs of the Liberty views of run C3
   :header-rows: 1

   * - Ports
     - Setup, ss
     - Setup, ff
     - Hold, ss
     - Hold, ff
   * - ``adc_*``
     - 1.050
     - 0.234
     - 0.705
     - 0.306
   * - ``hist_w_*``, ``evt_w_*``
     - 1.454
     - 0.332
     - 0.795
     - 0.341
   * - ``cfg_e_*``
     - 0.458
     - 0.065
     - 0.814
     - 0.336
   * - ``rst_n``
     - 3.491
     - 1.171
     - 0.673
     - 0.211
   * - ``scan_en``
     - 2.511
     - 0.844
     - 0.402
     - 0.190
   * - ``test_mode``
     - 3.339
     - 1.108
     - 0.811
     - 0.250
   * - ``scan_in[*]``
     - -0.352
     - -0.190
     - 1.065
     - 0.441

.. list-table:: Output arcs of the Liberty views of run C3
   :header-rows: 1

   * - Ports
     - Edge
     - Clock to output, latest at ss
     - Clock to output, earliest at ff
   * - ``hist_e_*``, ``evt_e_*``
     - rising
     - 3.475
     - 0.990
   * - ``cfg_w_*``
     - rising
     - 3.144
     - 0.962
   * - ``scan_out[*]``
     - falling
     - 2.612
     - 0.823

A neighbour's east lane output at ff (0.990 ns at the earliest) comes well
after the hold that the west lanes need at ff (0.341 ns), as long as the two
``clk`` pins are balanced. The valids of the ADC port and of the west lanes
now open clock gates, whose clock arrives ahead of the registers', so their
setup arcs rose by about 1.6 ns at ss over release 1.0. Inputs that meet
their 4.9 and 4.0 ns budgets still leave several nanoseconds.

Clock
-----

Almost every register of the partition sits behind a clock gate
(``sky130_fd_sc_hd__sdlclkp``): 96 gates for the sites of the state file
and 53 more for the window, the event stage, the pipeline, the lanes and
the configuration, 149 in all. Only 40 registers, one-bit flags and the
lock-up latches, take the free clock. The flow builds the top of the tree
from inverters: an ``inv_8`` at the ``clk`` pin, an ``inv_16`` spine, four
taps and sixteen leaves that drive the gates directly, so that every gate
is four inverters from the pin. The tree builder adds the trees behind the
gates and a delay cell ahead of each leaf's free registers. The gates take
``SCE`` from ``scan_en``, so they pass the clock while you shift. In a
capture cycle they follow their enables.

The insertion is the late arrival at the 4,103 flip-flops after the ``clk``
pin, with the 5% derate, on the routed layout with its extracted
parasitics (``make doc-figures``). The view columns give the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each Liberty
view at 0.1 ns on ``clk``, and the last column the mean clock arrival that
the partition's sign-off reports.

.. list-table:: Clock insertion of run C3
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Latest
     - View, min to max
     - Sign-off
   * - ss, 1.60 V, 100 C
     - 1.440
     - 1.695
     - 1.856
     - 1.180 to 1.688
     - 1.620
   * - tt, 1.80 V, 25 C
     - 0.792
     - 0.933
     - 1.028
     - 0.691 to 0.955
     - 0.898
   * - ff, 1.95 V, -40 C
     - 0.535
     - 0.631
     - 0.697
     - 0.483 to 0.663
     - 0.607

The ``func`` and ``shift`` modes give the same figures. The Specification
(Clocking) holds the insertion to at most 2.04 ns at ss, from the ``clk``
pin to the latest register with the late derate, extracted with the kit's
max rules as sign-off does. The clock insertion check (``make
sed_shank-clock-check``) reads 1.856 ns at
``u_threshold_unit.g_site[46].word[24]``, 184 ps under that ceiling.
Release 1.0 read 2.033 ns with the platform's single rule file and 2.102 ns
with the max rules.

Each view session also writes the partition's mean register arrival
beside its view, as ``sed_shank_CORNER.arrival``: the mean rising arrival
of ``clk`` at the registers, midway between early and late, against the
transition at the ``clk`` pin. Balance your own registers against this
mean, not against the view's clock tree path, which is a derated figure
and not the mean. At ss the mean sits about 0.15 ns below the view's
``max_clock_tree_path``.

.. list-table:: Mean register arrival after the ``clk`` pin
   :header-rows: 1

   * - Transition at ``clk``
     - ss
     - tt
     - ff
   * - 0.000
     - 1.489
     - 0.820
     - 0.555
   * - 0.050
     - 1.511
     - 0.838
     - 0.569
   * - 0.100
     - 1.534
     - 0.853
     - 0.575
   * - 0.200
     - 1.581
     - 0.873
     - 0.578
   * - 0.400
     - 1.647
     - 0.896
     - 0.573
   * - 0.800
     - 1.751
     - 0.918
     - 0.546

The strip's tree reads the ss and ff tables at the transition each
instance sees (about 0.07 ns at ss) and pads the partitions' feed with
clock buffers until their mean meets the top's own registers' mean, less an
advance (``shank_feed_lead``, 0.195 ns at ss). The advance is there because the
feed loses less to extraction than the top's trunk, and it is read from
the flat check's offsets on a routed layout. A pad moves the feed by about
0.15 ns at ss, so the last three pads are sized among the clock buffers to
land within about 0.01 ns of the aim. Clock buffers track the top's tree
over the corners, where delay cells do not. Routed, the partitions'
registers sit 71 to 75 ps before the top's at ss and 19 to 20 ps before
them at ff (flat timing, run C6), against at most 14 ps either way in
release 1.1.2. Release 1.1 balanced to the view's clock tree path and
padded with delay cells, which left them 0.06 ns (ss) and 0.14 ns (ff)
after the top's, and the flat hold at ``snip_valid`` missed by 9 ps.

The top must bring ``clk`` to the pins of the four instances within 100 ps
of each other at every corner (Specification, Timing budgets). The station,
configuration and scan hops between neighbours have almost no logic, and
their hold depends on that balance. The strip meets it with 3.4 ps at ss
and 1.6 ps at ff (clock arrival check, run C6), and the least hold slack of
a hop between neighbours is +0.530 ns at ff (flat timing, run C6). If you
place the partition in another top, balance the ``clk`` pins in the same
way and time every hop between neighbours, because each instance's views
alone cannot see the skew between them.

Power
-----

The supply pins are ``VPWR`` and ``VGND`` on met4. Each net has 12 straps,
1.6 um wide, that run the full height at a pitch of 27.14 um, with the first
``VGND`` strap centred at x 19.09 and the first ``VPWR`` strap at x 32.66,
so the two nets alternate every 13.57 um. met1 rails follow the cell rows.
The partition has no met5. The top lands its met5 straps on these met4
straps.

The static drop budget is 3% per rail, shared as 2.0% for the top and 1.0%
inside each partition (Specification, Power).

.. list-table:: Power of run C3
   :header-rows: 1

   * - Figure
     - Value
   * - static IR drop inside the partition
     - 0.008% (0.14 mV), against 1.0%
   * - power at the workload, tt
     - 1.57 mW, of which 1.30 mW in the clock network (7.24 and 3.10 mW
       in release 1.0)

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
     - ``abstract/sed_shank_CORNER.lib``, CORNER ``slow`` (ss, 1.60 V,
       100 C), ``typical`` (tt, 1.80 V, 25 C) or ``fast`` (ff, 1.95 V,
       -40 C)
     - boundary arcs and clock tree paths
   * - netlist
     - ``abstract/sed_shank.v``
     - the routed netlist, with scan chains and lock-up latches
   * - parasitics
     - ``abstract_CORNER.spef``
     - the routed wires
   * - constraints
     - ``abstract/sed_shank_CORNER.sdc``
     - ``constraints/sed_shank.sdc`` without its driving cells
   * - mean register arrival
     - ``abstract/sed_shank_CORNER.arrival``
     - mean rising ``clk`` arrival at the registers against the transition
       at the ``clk`` pin (Clock)

``make sed_shank-abstract`` writes the timing views in one session for each
corner, with only that corner's cell library loaded, because with both
corners loaded the fast view would take the slow corner's clock-to-output
and hide hold misses at the top. The slow session also writes the LEF and
the netlist. Each session extracts the wires, reads the constraints with
the built tree, so that the budgets count from the mean register arrival,
and writes the timing model. The driving cells are left out, because a
driving cell on ``clk`` would be counted into every arc of the view. Each
session extracts with the kit's rules for its corner (maximum RC for
``slow``, nominal for ``typical``, minimum for ``fast``) and the kit's via
resistance, as sign-off does, so the three SPEF files differ.

``make handoff`` copies the GDS, the LEF, the three Liberty views and the
three mean register arrival tables into ``build/handoff/``, writes the
netlists and each corner's parasitics from the routed layout and reads
every view back (Integration notes, Hand-off views). You need the arrival
tables when you place the partition in another top, to balance your own
registers against it.
