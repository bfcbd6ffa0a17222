Integration notes
=================

The strip (``sed_top``) is delivered as one hard block for the base chip.
It sits between the ADC bank to the south and the serializer to the north,
and it contains four instances of the partition ``sed_shank`` and eight
memories. This note tells you how to place the strip, feed it and time it.
Ports, registers and behaviour are in the Interface document, and the
partition's own views are described in the Partition abstract document.

The outline, pins and power grid are those of release 1.0 (run C1,
commit 02ad677), which every later release has kept. The pin, clock, arc,
power and test figures come from run C6, the build of release 1.1.3 at
commit c9054e9. Other figures name their run. Times are in ns and lengths
in um. The memories have only a typical view, which stands in at every
corner, so every figure that rests on it is marked as an estimate.

Placement and pins
------------------

The strip is 5,579.80 um long and 1,014.56 um tall. Signals use met1 to met4
only. met5 carries power only, so you can route chip-level power over the
block on met5 and above.

.. list-table:: Pins from the LEF abstract of run C6
   :header-rows: 1

   * - Pins
     - Side
     - Layer
     - Position
   * - ``adc0_*`` to ``adc3_*``, 48 pins
     - south
     - met2
     - x 170.89 to 1,322.73, in line with the ADC pins of each shank's
       partition, shank 0 westmost
   * - ``clk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``
     - north
     - met2
     - x 1,506.27 to 1,625.87 at a pitch of 29.90, above the landing region
   * - ``evt_*``, ``snip_*``, APB, ``pclk``, ``presetn``, ``scan_out``,
       ``scan_apb_in``, ``scan_apb_out``, 160 pins
     - north
     - met2
     - x 5,189.95 to 5,555.65 at a pitch of 2.30, above the top logic
   * - ``scan_in[7:0]``
     - west
     - met3
     - y 86.70 to 881.62

Clocks
------

``clk`` (82 MHz) and ``pclk`` (10 MHz) are asynchronous to each other. In
test mode ``scan_clk`` replaces both through the root muxes, so in the
``shift`` mode it drives both trees. The shift constraints name it behind
the ``pclk`` root mux ``scan_pclk``, so that the APB ports count from the
``pclk`` flip-flops there, as in the ``func`` mode.

The table gives the insertion from each clock port to the registers that it
clocks, measured on the routed strip with the partition's Liberty views and
the parasitics of the strip's timing views, which the kit's RC rules of
each corner give (``make doc-figures``). A late row gives the late arrival
with the 5% derate of the constraints. A midway row gives the arrival
midway between early and late, which is the arrival that the strip's tree
balances and that the port budgets count from. The row of each partition
adds two figures. The first is the midway arrival at its ``clk`` pin. The
second is the partition's mean register arrival after that pin, which the
partition tables against the pin's transition beside each view (Partition
abstract, Clock) and which is read at the transition that the strip gives
the pin, 0.071 to 0.072 ns at ss and 0.034 ns at ff. The memory rows are
estimates.

.. list-table:: Clock insertion of run C6's layouts
   :header-rows: 1

   * - Mode
     - Port
     - Registers
     - ss: least, mean, latest
     - ff: least, mean, latest
   * - ``func``
     - ``clk``
     - ``clk`` pins of the four partitions, late
     - 4.874, 4.876, 4.878
     - 1.745, 1.746, 1.747
   * - ``func``
     - ``clk``
     - ``u_shank0`` registers, midway
     - mean 6.167
     - mean 2.229
   * - ``func``
     - ``clk``
     - ``u_shank1`` registers, midway
     - mean 6.163
     - mean 2.227
   * - ``func``
     - ``clk``
     - ``u_shank2`` registers, midway
     - mean 6.163
     - mean 2.227
   * - ``func``
     - ``clk``
     - ``u_shank3`` registers, midway
     - mean 6.165
     - mean 2.228
   * - ``func``
     - ``clk``
     - top flip-flops, 6,266, midway
     - 5.904, 6.235, 6.357
     - 2.169, 2.246, 2.407
   * - ``func``
     - ``clk``
     - top flip-flops, 6,266, late
     - 6.199, 6.547, 6.675
     - 2.277, 2.358, 2.528
   * - ``func``
     - ``clk``
     - memory clock pins, 16, late (estimate)
     - 6.371, 6.549, 6.681
     - 2.282, 2.376, 2.506
   * - ``func``
     - ``pclk``
     - APB flip-flops, 170, late
     - 4.541, 4.562, 4.581
     - 1.666, 1.679, 1.690
   * - ``shift``
     - ``scan_clk``
     - ``clk`` pins of the four partitions, late
     - 5.227, 5.228, 5.230
     - 1.877, 1.878, 1.879
   * - ``shift``
     - ``scan_clk``
     - ``u_shank0`` registers, midway
     - mean 6.502
     - mean 2.354
   * - ``shift``
     - ``scan_clk``
     - ``u_shank1`` registers, midway
     - mean 6.499
     - mean 2.353
   * - ``shift``
     - ``scan_clk``
     - ``u_shank2`` registers, midway
     - mean 6.499
     - mean 2.353
   * - ``shift``
     - ``scan_clk``
     - ``u_shank3`` registers, midway
     - mean 6.501
     - mean 2.354
   * - ``shift``
     - ``scan_clk``
     - top flip-flops of the core tree, 6,266, midway
     - 6.240, 6.571, 6.693
     - 2.295, 2.372, 2.533
   * - ``shift``
     - ``scan_clk``
     - top flip-flops of the core tree, 6,266, late
     - 6.552, 6.900, 7.028
     - 2.409, 2.490, 2.660
   * - ``shift``
     - ``scan_clk``
     - memory clock pins, 16, late (estimate)
     - 6.723, 6.902, 7.034
     - 2.414, 2.508, 2.638
   * - ``shift``
     - ``scan_clk``
     - APB flip-flops, 170, late
     - 6.559, 6.580, 6.599
     - 2.432, 2.444, 2.455

The four partition ``clk`` pins lie within 100 ps of each other at every
corner, as the Specification (Timing budgets) requires. The clock arrival
check measured 3.4 ps at ss and 1.6 ps at ff in the ``func`` mode, and
3.3 ps and 1.6 ps in the ``shift`` mode. The top balances the partitions
to their mean register arrival, and the flat check reads each partition's
mean 71 to 75 ps before the top's own at ss and 19 to 20 ps before it at
ff, in every mode. In release 1.1.2 the partitions' means sat 10 to 14 ps
after the top's at ss and 8 to 9 ps before it at ff. The partition rows of
the table agree with the flat check's mean of each partition within 2 ps
at ss and ff in both modes, and the midway rows of the top's flip-flops
agree with its mean of the top's registers within 1 ps. You can therefore
balance a neighbour's clock against the midway rows directly. The ``pclk``
tree carries delay pads, so that it stays close to the core tree in the
``shift`` mode, where both carry ``scan_clk``.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers
behind the ports, and not from the clock pin. The functional constraints
give 4.9 ns outside for the ADC inputs, 5.5 ns for the event and snippet
outputs and ``snip_ready``, and 50 ns for APB, each with a minimum of 0.
``scan_out`` and ``scan_apb_out`` get 6.0 ns outside, counted from the
falling edge. In the ``shift`` mode every input and output gets 10 ns
outside of the 50 ns period, with a minimum of 0, against ``scan_clk``.

.. list-table:: Mean arrival at the registers behind the functional ports, without the derate, from the flow's notes of run C6
   :header-rows: 1

   * - Clock
     - Registers
     - ss
     - ff
   * - ``clk``
     - 73
     - 6.237
     - 2.247
   * - ``pclk``
     - 51
     - 4.345
     - 1.599

The flow's notes time the strip with the same rules of each corner as the
table in Clocks, and with the kit's via resistance.

The Liberty views of the strip state the same budgets as arcs from the
clock pins, with the insertion included. The reset arcs are the exception
and are described in Resets. The tables give the worst value
over each group at 0.1 ns transition on the clock and data pins and 0.020
pF of load. The views were written from run C6's routed strip by
``flow/top/abstract.tcl`` (``make sed_top-abstract``), which ``make
signoff`` does not run, from the functional constraints as the layout flow
reads them, which also time ``scan_en``, ``scan_in`` and ``scan_apb_in``.
Every figure of the views rests on the memories' typical view and is an
estimate.

.. list-table:: Input arcs of the strip's Liberty views, run C6 (estimate)
   :header-rows: 1

   * - Inputs
     - Clock
     - Setup, ss
     - Setup, ff
     - Hold, ss
     - Hold, ff
   * - ``adc*_sample``, ``adc*_valid``, ``adc*_frame``
     - ``clk``
     - -2.618
     - -1.103
     - 4.901
     - 1.819
   * - ``snip_ready``
     - ``clk``
     - -2.133
     - -0.996
     - 5.004
     - 1.882
   * - APB inputs
     - ``pclk``
     - 2.513
     - 0.425
     - 3.152
     - 1.192
   * - ``scan_en``
     - ``clk``
     - 2.436
     - 0.869
     - 4.514
     - 1.731
   * - ``scan_en``
     - ``pclk``
     - 0.624
     - 0.253
     - 2.090
     - 0.663
   * - ``scan_in``
     - ``clk``
     - -3.012
     - -1.209
     - 4.853
     - 1.808
   * - ``scan_apb_in``
     - ``pclk``
     - -2.083
     - -0.868
     - 2.990
     - 1.165
   * - ``rst_n``
     - ``clk``
     - -0.102
     - -0.003
     - none
     - none
   * - ``rst_n``
     - ``pclk``
     - 2.601
     - 1.011
     - none
     - none
   * - ``presetn``
     - ``pclk``
     - 0.299
     - 0.127
     - none
     - none

.. list-table:: Output arcs of the strip's Liberty views, run C6 (estimate)
   :header-rows: 1

   * - Outputs
     - Clock edge
     - Clock to output, latest at ss
     - Clock to output, earliest at ff
   * - ``evt_data``, ``evt_valid``, ``snip_data``, ``snip_valid``
     - ``clk`` rising
     - 10.624
     - 2.626
   * - APB outputs
     - ``pclk`` rising
     - 7.322
     - 1.826
   * - ``scan_out``
     - ``clk`` falling
     - 8.281
     - 2.681
   * - ``scan_apb_out``
     - ``pclk`` falling
     - 5.721
     - 1.915

The APB inputs are the 30 inputs that reach a register. The 17 write data
bits that no register field takes, ``apb_pwdata[31:28]``, ``[23:21]``,
``[15:9]`` and ``[3:1]`` (the register map in Interface, APB registers),
have no arc in any view of the strip, the shift views included. The resets carry setup
arcs alone, because the constraints bound them to one core period and do
not check their hold. Their rows come from the same views of run C6.

What you must balance
---------------------

The large hold values at the strip's pins come from its clock insertion.
Deliver the chip's clock to the ADC bank's launch registers and to the
serializer's capture registers at about the strip's mean register arrival
above, because the budgets' minimum of 0 leaves no room for skew on the
hold side. A chip tree that reaches the strip's ``clk`` pin at the same
time as the ADC bank's registers would have to hold the ADC data for up to
4.9 ns after that edge at ss (1.82 ns at ff), far longer than a register's
clock-to-output. The same holds for ``pclk`` and the APB master, with about
3.2 ns at ss and 1.2 ns at ff.

You do not need to balance ``clk`` against ``pclk``, because every path
between them is a handshake or synchronized reset bounded to one core
period without a hold check. In the ``shift`` mode the tester's budgets of
10 ns on each side of the 50 ns period leave ample room, but the hold side
still counts from the mean arrival, more than 5 ns after the ``scan_clk``
pin at ss.

Resets
------

Hold ``rst_n`` and ``presetn`` low for at least three ``pclk`` periods
(300 ns), which also covers 24 ``clk`` periods. Either can be asserted
alone. The block asserts each reset asynchronously and releases it through
two flip-flops of its own clock, so the core leaves reset on the second
rising ``clk`` edge after ``rst_n`` rises and the APB logic on the second
rising ``pclk`` edge after ``presetn`` rises. While ``test_mode`` is 1 both
synchronized resets are held inactive, in the partitions too.

The release is asynchronous, so you need not time ``rst_n`` or ``presetn``
against ``clk`` or ``pclk``. Inside the strip each reset is bounded from its
port to the reset pins of its synchronizers to one core period (12.195 ns),
with the synchronizers' recovery time and without any clock insertion.
Sign-off holds every layout of the strip to that bound at each corner. If
your chip bounds its own reset tree the same way, with ``set_max_delay
-ignore_clock_latency`` from the reset source, the strip's arcs are its
share of your bound: the port-to-synchronizer delay plus the recovery
margin. Leave the rest of one core period for your own reset tree if you
keep the strip's bound at chip level.

.. list-table:: Reset arcs of the strip's views at 0.1 ns transitions, run C6 (estimate)
   :header-rows: 1

   * - Port
     - Clock pin
     - Synchronizer
     - ss
     - tt
     - ff
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset_sync``
     - -0.102
     - -0.024
     - -0.003
   * - ``rst_n``
     - ``pclk``
     - ``u_core_reset_apb_sync``
     - 2.601
     - 1.494
     - 1.011
   * - ``presetn``
     - ``pclk``
     - ``u_apb_reset_sync``
     - 0.299
     - 0.185
     - 0.127

The shift views give each reset port one arc from ``scan_clk``, with the
value of its worst row above. ``rst_n`` runs about 3.7 mm from its pin at
the west end of the landing region to the APB synchronizer at the east
end. Up to release 1.1.1 the layout's repair buffered that wire as it
chose, and the arc to ``pclk`` moved within the bound from one release to
the next (run K2). Since release 1.1.2 the wire carries five repeaters on
a straight line, but the arc still moved, from 3.673 ns at ss in release
1.1.2 to 2.601 ns in release 1.1.3. Take the arcs of the release that you
integrate.

The arcs leave out the clock insertion at the synchronizers (6.03 ns at
``clk`` and 4.13 ns at ``pclk`` at ss, from the hand-off read-back of run
R6), because the strip's bound does not
grant it. They are therefore pessimistic by that insertion if you release
a reset synchronously and time it against ``clk`` as an ordinary input.
Do not time ``rst_n`` against ``pclk`` synchronously. That path is a
crossing into the APB side's synchronizer and keeps the bound above.

Test
----

The eight core chains run from ``scan_in[i]`` through all four partitions
and the top's core flip-flops to ``scan_out[i]``, and the ``pclk``
flip-flops form one chain from ``scan_apb_in`` to ``scan_apb_out``. Every
chain ends in a lock-up latch (``sky130_fd_sc_hd__dlxtn_1``) that opens
while its clock is low, one in each partition and one at the top, so a
core chain holds five latches.

.. list-table:: Scan chains of run C6, from the top's floorplan check and the scan shift check
   :header-rows: 1

   * - Chain
     - Flip-flops in each partition
     - Flip-flops at the top
     - Flip-flops in all
     - Lock-up latches
   * - 0, 1, 2, 4, 5, 6
     - 513
     - 783
     - 2,835
     - 5
   * - 3
     - 513
     - 784
     - 2,836
     - 5
   * - 7
     - 514
     - 784
     - 2,840
     - 5
   * - APB
     -
     - 170
     - 170
     - 1

A full load of the core chains takes 2,840 shift cycles, 142 us at
20 MHz. The scan shift check shifted a pattern through every chain of the
routed netlists, and each came out after its chain length.

Shift at up to 20 MHz with ``test_mode`` and ``scan_en`` high, and hold
``rst_n`` and ``presetn`` high for the whole shift, because the shift
constraints do not time their removal. ``scan_en`` switches every scan
flip-flop to its scan input and opens every clock gate through its ``SCE``
pin: 149 in each partition and 260 at the top, of which 16 clock the
memories' ports. Change ``scan_en`` only between shift and capture.

In a capture cycle (``test_mode`` 1, ``scan_en`` 0) the gates follow their
enables, as in functional use, and ``scan_clk`` drives both trees, so the
paths between ``clk`` and ``pclk`` registers are timed as one clock. The
locked limits of the sign-off command name only the ``func`` and ``shift``
modes, so the capture cycle is timed by the project's own checks: ``make
check-capture-timing`` at each level and the flat timing check across
both, for setup at ss and hold at ss and ff (run CP1). Because the top ties
``u_shank0``'s west lanes, that instance's east lane registers 1 to 3 take
no clock in capture and hold what the last shift loaded.

In functional use tie ``test_mode`` and ``scan_en`` low. ``scan_clk``,
``scan_in`` and ``scan_apb_in`` may be tied low as well, which is how
sign-off times the functional mode.

Shift timing
------------

The functional views hold ``scan_clk`` at 0 and have no arc on it, so you
time scan shift with the shift views instead: ``sed_top_shift_slow.lib``,
``sed_top_shift_typical.lib`` and ``sed_top_shift_fast.lib``, whose
libraries are named ``sed_top_shift_CORNER``, together with the shift
constraints (``constraints/sed_top_shift.sdc``, delivered resolved as
``sed_top_shift.sdc``). The shift views are written like the functional
ones, one corner a session, from the shift constraints without their
driving cells, on the parasitics of the functional view of the same
corner.

The shift constraints hold ``test_mode`` and ``scan_en`` at 1 by case
analysis, so ``scan_clk`` passes both root muxes and every scan flip-flop
takes its scan input. Neither port has an arc in the shift views, and you
must hold both high for the whole shift. Every arc of these views is
related to the ``scan_clk`` pin, the APB arcs too, because ``scan_pclk`` is
``scan_clk`` itself behind the ``pclk`` root mux. ``clk`` and ``pclk`` have
no arc, and neither does ``apb_pready``, which stays 1 while ``test_mode``
holds the APB logic out of reset.

.. list-table:: Scan port arcs of the strip's shift views, run C6 (estimate)
   :header-rows: 1

   * - Port
     - Arc from ``scan_clk``
     - ss
     - ff
   * - ``scan_in``
     - setup, rising edge
     - -3.341
     - -1.332
   * - ``scan_in``
     - hold, rising edge
     - 5.217
     - 1.944
   * - ``scan_apb_in``
     - setup, rising edge
     - -4.090
     - -1.620
   * - ``scan_apb_in``
     - hold, rising edge
     - 5.208
     - 1.996
   * - ``scan_out``
     - clock to output, falling edge, latest at ss and earliest at ff
     - 8.608
     - 2.808
   * - ``scan_apb_out``
     - clock to output, falling edge, latest at ss and earliest at ff
     - 7.805
     - 2.715

The values are taken at the same transitions and load as the functional
tables, and the worst over each group is given. The outputs change on the
falling edge of ``scan_clk``, because every chain ends in a lock-up latch.
The large hold values come from the clock insertion, about 6.9 ns from the
``scan_clk`` pin at ss, as in the functional views.

Power
-----

The strip's grid has met1 rails, met4 straps, and met5 straps over the
whole length, which land on the partitions' and the memories' met4. The
memories' supplies are ``vccd1`` and ``vssd1``, joined to the strip's
``VDD`` and ``VSS``.

.. list-table:: met5 feed points from the LEF abstract of run C6
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centre lines
     - Feed pins
   * - ``VDD``
     - 20
     - 4.0
     - y 38.16 + 50 k, k = 0 to 19
     - met5, 10 um long, at x 0 and at x 5,579.80 on every strap
   * - ``VSS``
     - 20
     - 4.0
     - y 13.16 + 50 k, k = 0 to 19
     - met5, 10 um long, at x 0 and at x 5,579.80 on every strap

Feed every strap at both ends. With feeds at the ends only, each net needs
about 25 um of met5 strap width in total (Specification, Power), and the
grid gives it 80 um. The static drop budget is 3% per rail, shared as 2.0%
for the top and 1.0% inside each partition, counting 4 mW per memory.

.. list-table:: Power of run C6
   :header-rows: 1

   * - Figure
     - Value
   * - power of the strip at the sign-off workload, tt
     - 45.4 mW, of which 32 mW are the limits' fixed 4 mW a memory
       (estimate; 110.7 mW in release 1.0)
   * - power of one partition at its workload, tt
     - 1.57 mW (7.24 mW in release 1.0)
   * - power of the top's own cells, tt
     - 6.35 mW (13.39 mW in release 1.0)
   * - power of the eight memories from their Liberty view, tt
     - 0.80 mW (estimate; 36.37 mW in release 1.0)
   * - static IR drop of the top
     - 0.30% (5.45 mV) on ``VSS``, against 2.0% (estimate)
   * - static IR drop inside the partition
     - 0.008%, 0.14 mV, against 1.0%

Most of the remaining power is the clock trees ahead of the gates and the
gates' own clock pins, which take every edge. The memories' clocks run only
in the cycles that access them, so their power follows the access count: a
write of 16 words a frame to each memory and the snippets' reads. ``make
power-breakdown`` splits the figures by unit, kind and class of cycle.

Hand-off views
--------------

``make handoff`` builds every view of the strip and the partition from a
clean checkout into ``build/handoff/``, reads each one back and then writes
``MANIFEST.csv`` beside them, with the size, SHA-256 checksum and commit of
every view. The views are build results and are never committed. The
memory views are the kit's own and are not repeated.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
   * - layout
     - ``sed_top.gds``, ``sed_shank.gds``
     - the routed layout with the kit's cell layouts. The strip's GDS holds
       the partition and the memories in full.
   * - abstract
     - ``sed_top.lef``, ``sed_shank.lef``
     - the routed layout, with every layer in use blocked over the block
   * - timing
     - ``sed_top_CORNER.lib``, ``sed_shank_CORNER.lib``
     - one session per corner with that corner's libraries alone and the
       functional constraints without their driving cells
   * - shift timing
     - ``sed_top_shift_CORNER.lib``
     - as the strip's timing view, from the shift constraints, on the
       parasitics of the timing view of the same corner
   * - mean register arrival
     - ``sed_shank_CORNER.arrival``
     - the partition's timing view session of the corner, which tables the
       mean rising ``clk`` arrival at the partition's registers against the
       transition at its ``clk`` pin (Partition abstract, Clock)
   * - netlist
     - ``sed_top.v``, ``sed_shank.v``
     - the routed netlist without supplies, taps, fill or decaps
   * - netlist with supplies
     - ``sed_top.pg.v``, ``sed_shank.pg.v``
     - the routed netlist with every cell and its supply pins, for LVS and
       power-aware simulation
   * - parasitics
     - ``sed_top_CORNER.spef``, ``sed_shank_CORNER.spef``
     - extraction of the routed layout with the kit's RC rules of the
       corner: maximum for ``slow`` (ss, 1.60 V, 100 C), nominal for
       ``typical`` (tt, 1.80 V, 25 C), minimum for ``fast`` (ff, 1.95 V,
       -40 C)
   * - constraints
     - ``sed_top_MODE.sdc``, ``sed_shank_MODE.sdc``
     - the project's constraints of the mode, read on the routed layout
       with its clock trees and written out by the timer

The written constraints stand alone: you need neither the project's mode
variable nor the procedures that its constraint sources read. Each port
budget names its reference register, the one nearest the mean clock
arrival at all three corners. The strip's functional constraints hold
``test_mode``, ``scan_en``, ``scan_clk`` and the scan inputs at 0, as
functional use ties them. A driving cell is named without its library, so
that a timer finds it at any corner. The partition's timing views are
characterized with the kit's rules of each corner, as its SPEF files are
and as sign-off extracts.

The read-back links every netlist against its libraries, places both
abstracts in a small floorplan, compares the GDS outlines with the LEF,
reads every Liberty view as a wrapper cell and times each level, corner
and mode with its SPEF and constraints. Its slacks show that the views
time together and are not sign-off figures. The Liberty read-back lists
the pins that have no arc of the cell. In the strip's functional views
these are ``scan_clk``, ``test_mode`` and the 17 bits of ``apb_pwdata``
that no register field takes. In its shift views they are ``clk``,
``pclk``, ``test_mode``, ``scan_en``, ``apb_pready`` and the same 17 bits.
The read-back of a shift view also requires arcs from ``scan_clk`` at every
scan port: a setup and a hold arc at each of ``scan_in[7:0]`` and
``scan_apb_in``, and an arc to each of ``scan_out[7:0]`` and
``scan_apb_out``. ``scan_en`` is left out only while the shift constraints
hold it.

Every reset arc of the six strip views is also compared with the strip's
own timing of the same path at that corner and mode. The read-back times
each path from a port that the delivered constraints bound with
``set_max_delay -ignore_clock_latency`` on the delivered netlist and
parasitics, takes the worst synchronizer of each clock port, and requires
the view's table, read at the ports' transitions, to match it within 0.01
ns. A view without such an arc, or with a reset arc that no path explains,
fails as well.

The three arrival tables are read back together. Each must begin with a
title that names ``sed_shank`` and its corner, and every other line that is
not a comment must hold two numbers. A table needs at least five rows, its
transitions must rise strictly from 0 and its arrivals must be positive.
The slow table must stay below the partition's clock insertion ceiling
(Specification, Clocking), which the read-back takes from the partition's
flow settings. All three tables must share their transitions, and at every
one the slow arrival must lie above the typical and the typical above the
fast. The manifest lists the tables with the mode ``func``, because the
view sessions measure them with the functional constraints.

``make handoff-fails`` writes 61 faulty copies of the views into
``build/handoff_bad/``, each with one fault, and reads each copy back with
the check that the fault targets. Every case must fail and name its fault.
The faults go into one level, mostly the partition, and the other level is
read by the same code. The messages below are those of run HF1, of run V4
for the shift views, of run HF2 for the arrival tables and of run K2 for
the reset arcs.

.. list-table:: Read-back checks and their faulty cases, runs HF1, V4, HF2 and K2
   :header-rows: 1

   * - View
     - Check
     - Faulty case
     - Fails with
   * - any
     - the view exists
     - ``missing_spef``: ``sed_top_fast.spef`` left out
     - ``sed_top_fast.spef is missing``
   * - any
     - the view is not empty
     - ``empty_lef``: ``sed_top.lef`` empty
     - ``sed_top.lef is empty``
   * - LEF
     - the file defines the level's macro
     - ``renamed_macro``: ``MACRO sed_shank_routed``
     - ``defines no macro sed_shank``
   * - LEF
     - the macro is of class BLOCK
     - ``core_class``: ``CLASS CORE``
     - ``is not of class BLOCK``
   * - LEF
     - the macro has a size
     - ``no_size``: no ``SIZE``
     - ``has no size``
   * - LEF
     - every pin has a shape
     - ``shapeless_pin``: ``scan_in[3]`` without ``PORT``
     - ``pin scan_in[3] ... has no shape``
   * - LEF
     - signal pins equal the ports of the netlist
     - ``missing_pin``: no ``scan_in[3]``
     - ``signal pins ... 1 missing``
   * - LEF
     - supply pins equal the supply ports of the netlist with supplies
     - ``missing_supply_pin``: no ``VGND``
     - ``supply pins ... 1 missing, such as VGND``
   * - LEF
     - every pin of the placed block has width
     - ``flat_pin``: ``scan_in[3]`` of zero width
     - ``only 371 of 372 pins of the placed sed_shank have shapes``
   * - GDS
     - the file exists and is not empty
     - ``empty_gds``: ``sed_shank.gds`` empty
     - ``sed_shank.gds is missing or empty``
   * - GDS
     - the file can be read
     - ``truncated_gds``: cut after 1 MB
     - ``cannot be read``
   * - GDS
     - the one top cell is the level
     - ``wrong_top_cell``: ``sed_shank.gds`` as ``sed_top.gds``
     - ``has the top cells ['sed_shank']``
   * - GDS
     - no cell is empty
     - ``empty_cell``: an empty cell placed
     - ``has 1 empty cells``
   * - GDS
     - every LEF given exists and is not empty
     - ``empty_lef``
     - ``sed_top.lef is missing or empty``
   * - GDS
     - a LEF defines every cell compared
     - ``renamed_macro``
     - ``no LEF given defines sed_shank``
   * - GDS
     - every block compared is in the file
     - ``renamed_child``: ``sed_shank`` named ``sed_shank_1``
     - ``sed_top.gds has no cell sed_shank``
   * - GDS
     - every outline equals its LEF size
     - ``wider_lef``: ``sed_shank.lef`` 1 um wider
     - ``spans ... and its LEF gives ...``
   * - GDS
     - the strip places 4 partitions and 8 memories
     - ``missing_block``: one partition deleted
     - ``places sed_shank 3 times, not 4``
   * - GDS
     - the top places some cell
     - ``outline_only``: the outline alone
     - ``places no cell``
   * - netlist
     - every instance of the file is linked
     - ``empty_module``: an instance of an empty module
     - ``has 12185 instances, and 12184 of them linked``
   * - netlist
     - no input floats
     - ``open_input``: one pin ``A`` open
     - ``1 inputs float``
   * - netlist with supplies
     - no supply pin is open
     - ``open_supply``: ``VPWR`` of ``ANTENNA_1`` open
     - ``1 supply pins are open``
   * - netlist
     - the module of the level is in the file
     - ``renamed_module``: ``module sed_shank_routed``
     - ``has no module sed_shank``
   * - netlist
     - the module declares its ports
     - ``portless_module``: no port declarations
     - ``declares no ports``
   * - Liberty
     - the head gives name, voltage and temperature
     - ``headless_liberty``: no ``nom_voltage``
     - ``has no library name, nominal voltage or nominal temperature``
   * - Liberty
     - name, voltage and temperature are the corner's
     - ``wrong_corner``: the fast view as the typical one
     - ``is library sed_top_fast at 1.95 V``
   * - Liberty
     - the same, voltage alone
     - ``wrong_voltage``: ``nom_voltage 1.60`` at typical
     - ``is library sed_shank_typical at 1.6 V``
   * - Liberty
     - the file parses
     - ``truncated_liberty``: cut in half
     - a syntax error of the timer's Liberty reader
   * - Liberty
     - the file defines the level's cell
     - ``renamed_cell``: ``cell ("sed_shank_routed")``
     - ``defines no cell sed_shank``
   * - Liberty
     - pins equal the ports of the netlist
     - ``missing_lib_pin``: no ``adc_frame``
     - ``1 missing, such as adc_frame``
   * - Liberty
     - the same, a pin not expected
     - ``extra_lib_pin``: an added ``spare_in``
     - ``1 not expected, such as spare_in``
   * - Liberty
     - the functional constraints create a clock on a port
     - ``no_clock``: no ``create_clock``
     - ``creates no clock on a port``
   * - Liberty
     - every clock pin has an arc
     - ``clock_without_arcs``: arcs related to ``clk_root``
     - ``clock pin clk ... has no arc``
   * - shift Liberty
     - the read-back names a mode that has views
     - ``unknown_mode``: the good views read back as ``capture``
     - ``unknown mode 'capture'``
   * - shift Liberty
     - the library is the shift view of the corner
     - ``func_as_shift``: ``sed_top_typical.lib`` as
       ``sed_top_shift_typical.lib``
     - ``is library sed_top_typical``
   * - shift Liberty
     - the shift constraints create one clock on a port
     - ``func_sdc_as_shift``: ``sed_top_func.sdc`` as ``sed_top_shift.sdc``
     - ``creates 2 clocks on ports (clk, pclk), not one``
   * - shift Liberty
     - the netlist has scan ports to check
     - ``renamed_scan_ports``: every ``scan_*`` port renamed in
       ``sed_top.v`` and ``sed_top_shift_slow.lib``
     - ``has no scan port to check``
   * - shift Liberty
     - every scan output has an arc from ``scan_clk``
     - ``no_scan_out_arcs``: no timing groups at ``scan_out[7:0]``
     - ``misses 8 arcs of scan_clk at scan ports``
   * - shift Liberty
     - every scan input has a setup and a hold arc from ``scan_clk``
     - ``no_scan_hold``: no hold arc at ``scan_apb_in``
     - ``misses 1 arcs ... such as scan_apb_in (hold)``
   * - strip Liberty
     - every reset arc matches the strip's own timing of its path within
       0.01 ns
     - ``credited_reset_arc``: the ``rst_n`` arc from ``pclk`` in
       ``sed_top_slow.lib`` lowered by 4 ns
     - ``has 1 reset arcs off the strip's own timing by more than 0.01 ns:
       rst_n from pclk is -0.936 ns in the view and +3.064 ns in the strip``
   * - arrival
     - the table exists
     - ``missing_arrival``: ``sed_shank_typical.arrival`` left out
     - ``sed_shank_typical.arrival is missing``
   * - arrival
     - the table is not empty
     - ``empty_arrival``: ``sed_shank_typical.arrival`` empty
     - ``sed_shank_typical.arrival is empty``
   * - arrival
     - the first line is a title
     - ``untitled_arrival``: the fast table without its title
     - ``line 1 is no title naming the level and corner``
   * - arrival
     - the title names the level and corner of the file
     - ``swapped_arrival``: slow and fast tables exchanged
     - ``sed_shank_slow.arrival is titled for sed_shank fast``
   * - arrival
     - every other line is a comment or two numbers
     - ``unparsed_arrival``: ``ns`` after the slow 0.200 ns row
     - ``line 6 is not two numbers``
   * - arrival
     - at least five rows
     - ``short_arrival``: the typical table cut to four rows
     - ``has 4 rows, fewer than 5``
   * - arrival
     - the first transition is 0
     - ``late_start_arrival``: the slow 0.000 ns row left out
     - ``starts at a 0.025 ns transition, not at 0``
   * - arrival
     - transitions rise strictly
     - ``unsorted_arrival``: two fast rows exchanged
     - ``transitions do not rise strictly``
   * - arrival
     - every arrival is positive
     - ``zero_arrival``: the first fast arrival 0
     - ``not a positive arrival``
   * - arrival
     - the slow table stays below the insertion ceiling
     - ``over_ceiling_arrival``: every slow arrival 0.3 ns later
     - ``not below the 2.04 ns insertion ceiling``
   * - arrival
     - the flow settings are there
     - ``no_settings``: settings that do not exist
     - ``is missing, so the clock insertion ceiling is unknown``
   * - arrival
     - the flow settings give the ceiling once
     - ``no_ceiling``: settings without ``clock_max_insertion``
     - ``sets clock_max_insertion 0 times, not once``
   * - arrival
     - the three tables share their transitions
     - ``regridded_arrival``: the typical 0.050 ns row at 0.060 ns
     - ``has other transitions than sed_shank_slow.arrival``
   * - arrival
     - slow above typical above fast at every transition
     - ``crossed_arrival``: slow and fast rows exchanged beneath their
       titles
     - ``sed_shank_slow.arrival gives 0.5553 ns ... not above the 0.8197 ns
       of sed_shank_typical.arrival``
   * - timing
     - the netlist links from Liberty alone
     - ``unknown_cell``: one ``sky130_fd_sc_hs__buf_2``
     - ``has cells that no library of the slow corner defines``
   * - timing
     - every name in the constraints matches
     - ``unmatched_port``: a delay on ``no_such_port``
     - the log screen finds the timer's warning
   * - timing
     - the SPEF parses
     - ``truncated_spef``: cut in half
     - a syntax error of the timer's SPEF reader
   * - timing
     - no loaded driver lacks parasitics
     - ``unannotated_net``: the first net left out
     - ``leaves 1 loaded drivers without parasitics``
   * - timing
     - no driver is partly annotated
     - ``partial_net``: one load of a net left out
     - ``and 1 in part``
   * - timing
     - some path is timed
     - ``no_constraints``: a comment alone
     - ``times no path``
   * - manifest
     - every view is there
     - ``missing_spef``, ``missing_arrival``
     - ``1 views are missing``
   * - manifest
     - no other file is there
     - ``stray_file``: ``sed_shank.lef.orig``
     - ``holds files that are no view``
   * - manifest
     - every file is of a known kind
     - ``unknown_kind``: ``sed_shank.def`` listed
     - ``is of no known view kind``
   * - manifest
     - no view is empty
     - ``empty_gds``
     - ``sed_shank.gds is empty``
   * - manifest
     - the commit can be read
     - ``no_commit``: no repository
     - ``cannot read the commit``

Six checks have no faulty case, because they guard against the tools and
no single faulty view reaches them. The placed abstracts sit where the
read-back's own floorplan puts them. The linker stops on a missing module
before the check that it made the level's design. The wrapper of a timing
view fails to link only for a missing cell, which the check before it
reports. A view without arcs fails on its clock pin before the check for
any arc. The annotation report's count and names guard against a change in
the timer's report.

Two faults pass every read-back. A duplicated instance in the netlist with
supplies is renamed by the linker with a warning alone. A LEF whose pins
are moved against its layout, for example by an ``ORIGIN`` that the GDS
does not share, is not caught, because no read-back compares pin shapes
with the GDS.
