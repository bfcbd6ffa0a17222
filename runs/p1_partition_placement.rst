P1: partition placement
=======================

First pass of the partition flow from synthesis through placement, with
40 window entries. Made from commit 0341d5e with the flow and RTL in the
working tree (committed in c1c868a and e1e232e).

The outline is 359.26 x 919.36 um, from 151,808 um2 of cells at 48% start
utilization. Scan swap turned all 4,265 flops into scan flops, stitched into
eight chains of 533 or 534 flops, each ending in a lock-up latch. After
taps, scan and repair the utilization is 60.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup, ss, ideal clocks
     - +0.322 ns (lock-up latch to ``scan_out[5]``)
   * - worst register-to-register setup
     - +0.557 ns (``beat_frame`` to the event stage's record)
   * - worst hold, ss
     - +0.317 ns (``adc_sample[0]`` to the input register)
   * - floorplan and scan check
     - 29 passed, 0 failed
   * - equivalence of the placed netlist with the RTL
     - proved

The placed netlist proved equal to the RTL only with the read multiplexer's
out-of-range index (sites 96 to 127) treated as a don't-care, which is the
weaker claim. Fast-corner hold was not checked at this stage.
