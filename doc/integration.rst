Integration notes
=================

The strip (``sed_top``) is delivered as one hard block for the base chip.
It sits between the ADC bank to the south and the serializer to the north,
and it contains four instances of the partition ``sed_shank`` and eight
memories. This note lists what you need to place it, feed it and time it.
Ports, registers and behaviour are in the Interface document, and the
partition's own views are described in the Partition abstract document.

Unless a table names a run, every figure comes from the build of commit
9f60267, whose strip is the one that sign-off passed in run ST2. Times are in
ns and lengths in um. The memories have only a typical view, which stands in
at every corner, so every figure marked as an estimate rests on it.

Hand-off views
--------------

``make handoff`` builds every view of the strip and the partition from a
clean checkout into ``build/handoff/``, reads each one back with a tool that
uses it and then writes ``MANIFEST.csv`` beside them. The views are build
results and are never committed.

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
   * - netlist
     - ``sed_top.v``, ``sed_shank.v``
     - the routed netlist without supplies, taps, fill or decaps, for timing
       and simulation
   * - netlist with supplies
     - ``sed_top.pg.v``, ``sed_shank.pg.v``
     - the routed netlist with every cell and its power and ground pins, for
       LVS and power-aware simulation
   * - parasitics
     - ``sed_top_CORNER.spef``, ``sed_shank_CORNER.spef``
     - extraction of the routed layout with the kit's RC rules of the corner
   * - constraints
     - ``sed_top_MODE.sdc``, ``sed_shank_MODE.sdc``
     - the project's constraints of the mode, read on the routed layout with
       its clock trees and written out by the timer

The corners and the RC rules that go with them are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - RC rules
   * - slow
     - ss, 1.60 V, 100 C
     - maximum
   * - typical
     - tt, 1.80 V, 25 C
     - nominal
   * - fast
     - ff, 1.95 V, -40 C
     - minimum

The memory has only the kit's typical view, which stands in at every corner
under the wider derate of the constraints. The memory views are the kit's
own and are not repeated.

The modes are ``func`` and ``shift``. The written constraints stand alone:
you need neither the project's mode variable nor the procedures that its
constraint sources read. Each port budget names its reference register, the
one nearest the mean clock arrival at all three corners. The strip's
functional constraints hold ``test_mode``, ``scan_en``, ``scan_clk`` and the
scan inputs at 0, as functional use ties them, and the partition's hold its
``scan_en`` and ``test_mode`` at 0. A driving cell is named without
its library, so that a timer finds it at any corner.

Note that the partition's timing views were characterized with the layout
platform's own extraction rules at every corner, because the strip was laid
out and signed off against them. Only the partition's SPEF files follow the
corner's rules.

Read-back
~~~~~~~~~

A view that cannot be read, or is missing, stops ``make handoff`` before the
manifest is written. Every check reads the delivered files, besides the
kit's cell and memory views.

.. list-table::
   :header-rows: 1

   * - Views
     - Read by
     - Check
   * - LEF
     - the router
     - The signal pins of each abstract are the ports of its netlist, and its
       supply pins the ports that only the netlist with supplies adds. Every
       pin has a shape. Both blocks are placed in a small floorplan, read as
       DEF.
   * - GDS
     - KLayout
     - The one top cell is the block. Its outline, and those of the partition
       and the memory inside the strip, equal their LEF size. The strip
       places the partition 4 times and the memory 8 times, and no cell is
       empty.
   * - netlists
     - the router
     - Each netlist is linked against the kit's LEF and slow Liberty, the
       memory's views and, for the strip, the partition's delivered LEF and
       Liberty. Every instance must link, no input may be open, and in the
       netlist with supplies no supply pin either.
   * - Liberty
     - the timer
     - Each view is linked as the one cell of a wrapper with the block's
       ports. Its pins must be the netlist's ports, and its clock pins must
       have arcs.
   * - SPEF and SDC
     - the timer
     - For each level, corner and mode, the netlist is linked against the
       corner's libraries (the strip's against the partition's delivered
       view), the constraints and the SPEF are read, and the worst setup and
       hold slacks are reported in ``build/handoff_work/reports/``. No
       constraint may name an object that does not exist, and every driver
       with a load must be annotated.

The slacks of the read-back show that the views time together. They are
not sign-off figures.

``make handoff-fails`` runs the read-back on eight faulty copies of the
views and passes only if each one fails on its fault:

* a partition Liberty cut in half,
* a partition LEF without ``scan_in[3]``,
* a constraint on a port that does not exist,
* a missing SPEF, which the manifest also refuses,
* the strip's fast timing view delivered as its typical one,
* the partition's GDS delivered as the strip's,
* a partition SPEF without one net,
* a partition netlist with supplies in which one supply pin is open.

The other checks of the read-back, such as the outline of a GDS, the
placement of the abstracts, the instance count of a netlist, an open input
and the arcs of a timing view, have no faulty case yet.

Manifest
~~~~~~~~

``MANIFEST.csv`` has one row per view, in these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``file``
     - file name in ``build/handoff/``
   * - ``view``
     - ``gds``, ``lef``, ``liberty``, ``netlist``, ``netlist with
       supplies``, ``spef`` or ``sdc``
   * - ``level``
     - ``sed_top`` or ``sed_shank``
   * - ``corner``
     - ``slow``, ``typical`` or ``fast`` for a timing view or SPEF
   * - ``mode``
     - ``func`` or ``shift`` for constraints
   * - ``bytes``
     - file size
   * - ``sha256``
     - SHA-256 checksum of the file
   * - ``commit``
     - ``git rev-parse HEAD`` of the checkout, with ``+dirty`` when the work
       tree has changes or files that are not committed

The manifest is written again on every run, and it fails when a view is
missing or the folder holds a file that is no view.

Placement and pins
------------------

The strip is 5,579.80 um long and 1,014.56 um tall. Each shank's ADC port
sits on the south edge directly above its ADC column, shank 0 westmost. The
event, snippet and APB ports, ``pclk``, ``presetn``, ``scan_out`` and the APB
scan chain's ports sit at the east end of the north edge. ``clk``,
``rst_n``, ``scan_clk``, ``scan_en`` and ``test_mode`` sit on the north edge
above the landing region, between the fourth partition and the memories.
``scan_in`` enters on the west edge. The north and south pins are on met2 and
the west pins on met3. Signals use met1 to met4 only. met5 carries power only,
so you can route chip-level power over the block on met5 and above.

Clocks
------

``clk`` (82 MHz) and ``pclk`` (10 MHz) are asynchronous to each other. In
test mode ``scan_clk`` replaces both through the root muxes, so in the
``shift`` mode it drives both trees. The shift constraints name ``scan_clk``
behind the ``pclk`` root mux ``scan_pclk``, so that the APB and APB scan
ports count from the ``pclk`` flops there, as in the ``func`` mode.

The table gives the insertion from each clock port to the registers that it
clocks, as the late arrival with the 5% derate of the constraints. It was
measured for this document on the strip of the build with its extracted
parasitics and the partition's Liberty views. The rows for the partitions'
registers add the partition's own insertion (Partition abstract, Clock) to
the arrival at its ``clk`` pin. Without the derate the arrivals are 1.05
times smaller.

.. list-table::
   :header-rows: 1

   * - Mode
     - Port
     - Registers
     - ss: least, mean, latest
     - ff: least, mean, latest
   * - ``func``
     - ``clk``
     - ``clk`` pins of the four partitions
     - 3.597, 3.597, 3.598
     - 1.387, 1.388, 1.389
   * - ``func``
     - ``clk``
     - partition registers, 4 x 4,103
     - 5.416, 5.519, 5.631
     - 2.108, 2.145, 2.194
   * - ``func``
     - ``clk``
     - top flip-flops, 6,258
     - 5.206, 5.303, 5.707
     - 2.031, 2.078, 2.224
   * - ``func``
     - ``clk``
     - memory clock pins, 16 (estimate)
     - 5.176, 5.363, 5.672
     - 2.029, 2.090, 2.201
   * - ``func``
     - ``pclk``
     - APB flip-flops, 172
     - 3.420, 3.429, 3.437
     - 1.275, 1.279, 1.285
   * - ``shift``
     - ``scan_clk``
     - ``clk`` pins of the four partitions
     - 3.942, 3.943, 3.944
     - 1.524, 1.524, 1.525
   * - ``shift``
     - ``scan_clk``
     - partition registers, 4 x 4,103
     - 5.761, 5.865, 5.977
     - 2.244, 2.281, 2.330
   * - ``shift``
     - ``scan_clk``
     - top flip-flops of the core tree, 6,258
     - 5.552, 5.649, 6.052
     - 2.168, 2.214, 2.360
   * - ``shift``
     - ``scan_clk``
     - memory clock pins, 16 (estimate)
     - 5.522, 5.709, 6.018
     - 2.166, 2.227, 2.337
   * - ``shift``
     - ``scan_clk``
     - APB flip-flops, 172
     - 5.443, 5.453, 5.461
     - 2.096, 2.101, 2.107

The memory rows are estimates because the memories' clock pin loads come from
their typical view. The four partition ``clk`` pins lie within 100 ps of each
other at every corner, as the Specification (Timing budgets) requires. Flat
timing across both levels measured 2.7 ps at ss and 1.3 ps at ff (run F2).
The ``pclk`` tree carries delay pads, so that it stays close to the core tree
in the ``shift`` mode, where both carry ``scan_clk``.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers behind
the ports, and not from the clock pin. The functional constraints give 4.9
ns outside for the ADC inputs, 5.5 ns for the event and snippet outputs and
``snip_ready``, and 50 ns for APB, each with a minimum of 0. ``scan_out`` and
``scan_apb_out`` get 6.0 ns outside, counted from the falling edge. In the
``shift`` mode every input and output gets 10 ns outside of the 50 ns
period, with a minimum of 0, against ``scan_clk``. The flow's notes at the
end of the layout give the mean arrival at the registers behind the
functional ports, without the derate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers behind the ports
     - Mean arrival, ss
     - Mean arrival, ff
   * - ``clk``
     - 73
     - 5.050
     - 1.979
   * - ``pclk``
     - 51
     - 3.266
     - 1.218

The Liberty views of the strip state the same budgets as arcs from the clock
pins, with the insertion included. The tables give the worst value over each
group, read from ``sed_top_slow.lib`` and ``sed_top_fast.lib`` of the build at
0.1 ns transition on the clock and data pins and 0.020 pF of load. The views
were written from the functional constraints as the layout flow reads them,
which also time ``scan_en``, ``scan_in`` and ``scan_apb_in``.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Clock
     - Setup, ss
     - Setup, ff
     - Hold, ss
     - Hold, ff
   * - ``adc*_sample``, ``adc*_valid``, ``adc*_frame``
     - ``clk``
     - -2.218
     - -1.045
     - 3.870
     - 1.586
   * - ``snip_ready``
     - ``clk``
     - -0.487
     - -0.452
     - 3.720
     - 1.543
   * - APB inputs
     - ``pclk``
     - 3.591
     - 0.997
     - 2.355
     - 0.921
   * - ``scan_en``
     - ``clk``
     - 2.552
     - 0.908
     - 3.571
     - 1.471
   * - ``scan_en``
     - ``pclk``
     - 1.323
     - 0.669
     - 0.662
     - 0.105
   * - ``scan_in``
     - ``clk``
     - -2.580
     - -1.169
     - 3.868
     - 1.580
   * - ``scan_apb_in``
     - ``pclk``
     - -1.631
     - -0.671
     - 2.303
     - 0.878
   * - ``rst_n``
     - ``clk``
     - -5.151
     - -1.967
     - none
     - none
   * - ``rst_n``
     - ``pclk``
     - 4.188
     - 1.627
     - none
     - none
   * - ``presetn``
     - ``pclk``
     - -2.653
     - -0.969
     - none
     - none

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock edge
     - Clock to output, latest at ss
     - Clock to output, earliest at ff
   * - ``evt_data``, ``evt_valid``, ``snip_data``, ``snip_valid``
     - ``clk`` rising
     - 8.162
     - 2.327
   * - APB outputs
     - ``pclk`` rising
     - 5.770
     - 1.707
   * - ``scan_out``
     - ``clk`` falling
     - 7.164
     - 2.373
   * - ``scan_apb_out``
     - ``pclk`` falling
     - 4.294
     - 1.468

The APB inputs are the 30 inputs that reach a register. The 17 write data
bits that no register field takes have no arcs. The resets carry setup arcs
alone, because the constraints bound them to one core period and do not
check their hold.

What you must balance
---------------------

The large hold values at the strip's pins come from its clock insertion. The
registers behind the ports see ``clk`` about 5 ns after the pin at ss and 2
ns after it at ff. Deliver the chip's clock to the ADC bank's launch
registers and to the serializer's capture registers at about the strip's
mean register arrival above, because the budgets' minimum of 0 leaves no
room for skew on the hold side. The hold values of the views give the exact
requirement at each pin. A chip tree that reaches the
strip's ``clk`` pin at the same time as the ADC bank's registers would have
to hold the ADC data for up to 3.87 ns after that edge at ss (1.59 ns at ff),
far longer than a register's clock-to-output. The same holds for ``pclk`` and
the APB master, with about 3.3 ns at ss and 1.2 ns at ff.

You do not need to balance ``clk`` against ``pclk``, because every path
between them is a handshake or synchronized reset bounded to one core period
without a hold check. In the ``shift`` mode the tester's budgets of 10 ns on
each side of a 50 ns period leave ample room, but the hold side still counts
from the mean arrival, more than 5 ns after the ``scan_clk`` pin at ss.

Resets
------

Hold ``rst_n`` and ``presetn`` low for at least three ``pclk`` periods
(300 ns), which also covers 24 ``clk`` periods. Either can be asserted alone.
The block asserts each reset asynchronously and releases it through two
flip-flops of its own clock, so the core leaves reset on the second rising
``clk`` edge after ``rst_n`` rises and the APB logic on the second rising
``pclk`` edge after ``presetn`` rises. The APB side also sees the core's
reset, so software can poll ``STATUS.core_reset``. While ``test_mode`` is 1
both synchronized resets are held inactive, in the partitions too.

Test
----

The eight core chains run from ``scan_in[i]`` through all four partitions
and the top's core flip-flops to ``scan_out[i]``, and the ``pclk``
flip-flops form one chain from ``scan_apb_in`` to ``scan_apb_out``. The
layout flow stitches the chains by place. At both levels the flip-flops are
cut by height into eight bands of equal count, and each band is walked west
to east in 20 um columns, up one column and down the next. Every chain ends
in a lock-up latch (``sky130_fd_sc_hd__dlxtn_1``) that opens while its clock
is low, one in each partition and one at the top, so a core chain holds five
latches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops in each partition
     - Flip-flops at the top
     - Flip-flops in all
     - Lock-up latches
   * - 0
     - 512
     - 782
     - 2,830
     - 5
   * - 1, 2, 4, 5, 6
     - 513
     - 782
     - 2,834
     - 5
   * - 3, 7
     - 513
     - 783
     - 2,835
     - 5
   * - APB
     -
     - 172
     - 172
     - 1

The counts are the flow's notes of the partition's and the top's scan
stitching in the build. A full load of the core chains takes 2,835 shift
cycles, 141.75 us at 20 MHz. The project's scan shift check passed through
every chain on the routed netlists in run F2.

Shift at up to 20 MHz with ``test_mode`` and ``scan_en`` high, and hold
``rst_n`` and ``presetn`` high for the whole shift, because the shift
constraints do not time their removal. ``test_mode`` selects ``scan_clk`` at
both root muxes and holds the synchronized resets inactive. ``scan_en``
switches every scan flip-flop to its scan input and opens every clock gate
through its ``SCE`` pin (96 in each partition, 197 at the top). Change
``scan_en`` only between shift and capture. Neither mode times a capture
cycle (``test_mode`` 1, ``scan_en`` 0).

In functional use tie ``test_mode`` and ``scan_en`` low. ``scan_clk``,
``scan_in`` and ``scan_apb_in`` may be tied low as well, which is how sign-off
times the functional mode.

Power
-----

The strip's grid has met1 rails, met4 straps, and met5 straps over the whole
length, which land on the partitions' and the memories' met4. The memories'
supplies are ``vccd1`` and ``vssd1``, joined to the strip's ``VDD`` and
``VSS``.

.. list-table::
   :header-rows: 1

   * - Net
     - met5 straps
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

Feed every strap at both ends, west and east. With feeds at the ends only,
each net needs about 25 um of met5 strap width in total (Specification,
Power), and the grid gives it 80 um. The static drop budget is 3% per rail,
shared as 2.0% for the top and 1.0% inside each partition, counting 4 mW per
memory.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power of the strip at the sign-off workload
     - 110.7 mW (estimate)
     - ST2
   * - power of one partition at its workload
     - 7.24 mW
     - P4
   * - static IR drop of the top
     - 0.69%, 12.3 mV, against 2.0% (estimate)
     - ST2
   * - static IR drop inside the partition
     - 0.0057%, 0.10 mV, against 1.0%
     - P4

The strip's power and drop are estimates because the memories' share comes
from their typical view.
