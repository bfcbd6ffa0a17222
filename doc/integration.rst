Integration notes
=================

The strip (``sed_top``) is delivered as one hard block for the base chip.
It sits between the ADC bank to the south and the serializer to the north,
and it contains four instances of the partition ``sed_shank`` and eight
memories. This note lists what you need to place it, feed it and time it.
Ports, registers and behaviour are in the Interface document.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``sed_top.gds``, with the partitions and memories merged in
   * - abstract
     - ``sed_top.lef``
   * - timing
     - ``sed_top_slow.lib`` (ss, 1.60 V, 100 C), ``sed_top_fast.lib``
       (ff, 1.95 V, -40 C)
   * - netlist
     - ``sed_top.v`` and ``sed_shank.v``
   * - parasitics
     - ``sed_top.spef`` and ``sed_shank.spef`` for each corner
   * - constraints
     - ``sed_top_func.sdc`` and ``sed_top_shift.sdc``
   * - partition abstract
     - ``sed_shank.lef``, ``sed_shank_slow.lib``, ``sed_shank_fast.lib``

The memory views are the kit's own and are not repeated.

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
test mode ``scan_clk`` replaces both through the root muxes. The shift
constraints name ``scan_clk`` behind the ``pclk`` root mux ``scan_pclk``, so
that the APB and APB scan ports count from the ``pclk`` flops there too. Every port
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
