I1: integration of the release 1.1 changes
==========================================

Run I1 is the series of builds of main that brought the gated RTL of both
levels, the per-corner extraction, the antenna stage, the capture checks
and the flow-built partition trunk together, from commit 5a1b2c7 to
commit d111b07. Each build was ``make sed_top`` followed by ``make -k
checks``, ``make power-breakdown`` and the partition's clock check. It
found five faults that no single branch had shown.

Unknown gates in four-state simulation
--------------------------------------

The event latency check runs the netlists in the simulator in four
states. It failed on every shank::

  BENCH FAIL edge 1239: evt_valid x evt_data xxxxxxxx, expected evt_valid 0 evt_data 00000000
  event latency: shank 0: 1000 to -1 cycles

The first unknown value was the gated clock of ``g_event[1]`` in
``u_shank1``, 0.49 us after the start. The partition gated each station
register when its input differed from its content. A lane record has no
reset and stays unknown until the first record passes, so the compare,
the gate and then the lane's valid flag behind the same gate went
unknown, and the landing passed that on to ``evt_valid``. The RTL now
opens the record and sample gates on the lane's valid and keeps the
valid, frame and overflow flags and the west configuration copy on the
free clock (commits 87276af, c6ce086). The unit test now models records
and samples that hold between valids. After the change the latency check
gave 7 cycles on every shank, and the removed compares took 1,016 um2.

Partition outline
-----------------

The partition's floorplan sized the core from the synthesized area at
48%, so the gates widened the die from 337.18 to 342.24 um (314,642 um2,
over the 310,000 um2 limit). The floorplan now takes the outline frozen
with release 1.0's RTL (733 sites), and start utilization is 48.4% with
the compares gone, inside the floorplan check's half percent.

The top kept a stale partition view in an incremental build: its copy of
the LEF was not refreshed after the partition's width changed back, and
the strip's global route overflowed on one gcell edge next to the memory
block. The Makefile now touches the LEF after the session that writes it.

ECO threshold of the strip
--------------------------

With the partition's gap (g = 0.08 ns) the strip's ECO repaired 205 scan
hops under 0.13 ns with 1,750 buffers, and its detailed route ended with 42
spacing violations and 229 antenna violations. The strip's own worst gap
in run E1 is 0.04 ns, so its threshold is now 0.09 ns. The next build added
816 cells and routed clean.

Capture mode at the westmost partition
--------------------------------------

The flat capture check failed with 200 pins "with no arrival from
scan_clk". They are the east lanes 1 to 3 of ``u_shank0`` and the west
lanes 1 and 2 of ``u_shank1``: the top ties ``u_shank0``'s west lanes, and
in capture mode the reset term of those gates is constant too, so their
registers take no clock. The check now counts those pins with the tied
ones.

Flat hold at the top's outputs
------------------------------

With the flow-built partition trunk the flat check reads hold -0.009 ns at
ff on ``snip_valid`` in all three modes, against the strip-wide mean
arrival, which lands on a partition register. The top's sign-off times
the same port from the top's own registers and reads +0.313 ns. ``make
doc-figures`` shows why the flat mean lies late: the partitions' registers
arrive on average 0.16 ns (ss) and 0.19 ns (ff) after the top's, because
the top's tree pads the spine until the partitions' ``clk`` pins plus the
insertion of their view, taken for the sharpest edge (1.631 ns at ss),
reach the top's mean, while the partition's own mean is 1.695 ns and its
pin sees a slower edge. Balancing to the partition's mean register arrival
would remove the offset; it was not tried before the release run, and the
miss is listed in tb/pending.

Figures of the last build (commit d111b07)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - partition clock insertion at ss (max rules)
     - 1.856 ns, against 2.04 ns
   * - partition flow slack, ss setup / ff hold
     - +0.308 / +0.161 ns
   * - strip flow slack, ss setup / ff hold
     - +1.441 / +0.140 ns
   * - ``clk`` pins of the partitions
     - 3 ps at ss, 1 ps at ff
   * - flat timing
     - passes but for the hold above; least hop hold +0.530 ns at ff
   * - event latency, netlists
     - 7 cycles on every shank
   * - power at the workload (make power-breakdown)
     - 1.72 mW a partition before the trunk, 6.61 mW the top's own cells,
       0.80 mW the memories, 46.3 mW the strip
