Integration notes
=================

The strip (``sed_top``) is delivered as one hard block for the base chip.
It sits between the ADC bank to the south and the serializer to the north,
and it contains four instances of the partition ``sed_shank`` and eight
memories. This note lists what you need to place it, feed it and time it.
Ports, registers and behaviour are in the Interface document.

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

The strip is about 5,550 um long and 1,009 um tall. Each shank's ADC port
sits on the south edge directly above its ADC column, shank 0 westmost.
The event, snippet and APB ports sit at the east end of the north edge,
and ``clk``, ``rst_n``, ``scan_clk``, ``scan_en`` and ``test_mode`` on the
north edge above the landing region, between the fourth partition and
the memories. ``scan_in`` enters on the west edge. Signals use met1 to
met4 only. met5 carries power only, so you can route chip-level power over
the block on met5 and above.

Power
-----

The strip's met5 straps run its whole length, and the chip must feed them
at both ends, west and east. The static drop budget is 3% per rail, shared
as 2.0% for the top and 1.0% inside each partition, counting 4 mW per
memory. The memories' supplies are ``vccd1`` and ``vssd1``, joined to the
strip's power and ground.

Clocks and timing
-----------------

``clk`` (82 MHz) and ``pclk`` (10 MHz) are asynchronous to each other. In
test mode ``scan_clk`` replaces both through the root muxes. Every port
budget counts from the mean clock arrival at the registers behind the
ports, so the chip's clock tree must deliver ``clk`` at the strip's pin
early enough for that arrival. The budgets are 4.9 ns outside for the ADC
inputs, 5.5 ns for the event and snippet ports and ``snip_ready``, and 50
ns for APB, each with a minimum of 0.

Resets
------

Hold ``rst_n`` and ``presetn`` low for at least 300 ns. Either can be
asserted alone. The block synchronizes both, and the APB side sees the
core's reset, so software can poll ``STATUS.core_reset``.

Test
----

The eight core chains run from ``scan_in[i]`` through all four partitions
and the top's core flops to ``scan_out[i]``, and the ``pclk`` flops form one
chain from ``scan_apb_in`` to ``scan_apb_out``. Shift at up to 20 MHz with
``test_mode`` and ``scan_en`` high. In functional use tie ``test_mode``,
``scan_en``, ``scan_clk``, ``scan_in`` and ``scan_apb_in`` low.
