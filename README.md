# GARGZDAI-SED

GARGZDAI-SED is the spike event detector of a four-shank neural probe's
base chip, in sky130hd at 82 MHz. It takes one 10-bit sample per cycle
from each shank, keeps the largest trough of every neighbourhood, and
reports each spike once: as a 32-bit event record to the stimulation
controller and as a 24-frame snippet of the ten sites around it to
telemetry. One partition (`sed_shank`) is placed four times in a long
strip, and the top (`sed_top`) holds eight 512x32 SRAMs with the last 32
frames of every site, the snippet extractor, the output framer and the
APB registers.

![The strip: four partitions at the west end, the landing region, the SRAM block and the top logic at the east end](doc/images/strip.png)

The picture shows metal 1 to 5 of the routed strip of run S4, 5,580 um
long and 1,015 um tall.

## Targets and results

Each figure names its run. The runs, their commits and their records are
listed in [runs/README.rst](runs/README.rst). Slacks are in ns.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 12.195 ns | setup +0.332 (partition), +1.597 (top), +0.868 (flat strip) | P4, ST2, F2 |
| Hold, 50 ps uncertainty, 5% OCV, both modes | no negative slack | +0.089 (partition), +0.038 (top), +0.057 (flat strip, func), +0.058 (flat strip, shift) | P4, ST2, F2 |
| Event latency, each shank alone | at most 10 cycles, equal | 7 cycles on every shank, spread 0, on RTL, synthesized and routed netlists | M1, F2 |
| Snippets per frame | at least 16 | 31.24 | M1 |
| Partition start utilization | 48% | 47.99% | P1 |
| Strip aspect ratio | about 5.5 | 5.50 (5,579.80 x 1,014.56 um) | S4 |
| Channels between partitions | at most 30 um | 29.90 um | S4 |
| `clk` pins of the four partitions | within 100 ps | 2.7 ps (ss), 1.3 ps (ff) | F2 |
| Partition clock insertion | at most 1.5 ns at ss (plan) | 1.926 ns, missed and listed | P4 |
| Static IR drop | 1.0% partition, 2.0% top | 0.006%, 0.69% | P4, ST2 |
| Signal layers | met1 to met4, met5 power only | as required | P4, ST2 |
| Bus-plan segments | non-negative routed slack | least +2.409 setup, +0.335 hold | F2 |
| Partition size | 18,000 cells (estimate) | 9,679 cells, estimate corrected to 10,000 | T1, P4 |
| Top size, own cells | 14,000 cells (estimate) | 13,816 cells | S4 |

## State

Both levels are signed off on commit 9f60267: the partition's whole
sign-off run gave SIGNOFF PASS (run P4), and then the top's (run ST2). The
flat timing and the other checks across both levels pass (run F2). One
item of the plan's own budgets stays open, the partition's clock
insertion, listed in [signoff/pending](signoff/pending) with its figure
and cause. The RTL is frozen at commit e2df04d.

## Using the repository

The test command is

    make ci

It runs the partition's unit tests, the testbench, coverage and mutants of
both levels through the sign-off command, the partition's flow through
placement with its floorplan and scan check, equivalence of that netlist
with the RTL and early sign-off, the early sign-off of the placed top, and
the top's floorplan and scan check with its bad case.
`.ci/run` installs what it needs and calls it. It took 18 minutes on this
machine.

`make signoff` builds every level from the sources to GDS, runs the
sign-off command on the partition and then the top, and runs the
project's own checks (`make checks`: flat timing across both levels with
the partition's budgets at all four positions, the partition `clk` pin
arrivals, the bus plan's segment slacks, scan shift through every chain
and event latency on the netlists). It also runs the partition's clock
insertion check and the top's floorplan and scan check on the placed and
the finished strip. `make handoff` builds the GDS, LEF, Liberty, netlists,
SPEF and constraints of both levels in `build/handoff/`, reads every view
back and writes a manifest, and `make handoff-fails` shows the read-back
failing on faulty views. Other targets: `make sed_shank`, `make sed_top`,
`make unit`, `make sed_top-check`.

You need the sign-off command `signoff`, the four tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps,
Verilator, KLayout's Python module (`$PYTHON_EXE`), the sky130A PDK in
`$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`.
Everything that names those tools is in `tools/`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, pipeline, latency, floorplan, clocking, power, scan, budgets, size |
| [doc/interface.rst](doc/interface.rst) | ports, registers, resets and every rule that verification needs |
| [doc/bus_plan.rst](doc/bus_plan.rst) | stations, pins, segments with their routed slack, and the latency measurements |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what a chip integrator needs to place, feed and time the strip |
| [doc/partition_abstract.rst](doc/partition_abstract.rst) | what another top needs to place, connect, clock and power the partition from its views |
| [runs/README.rst](runs/README.rst) | the runs that decided something, with records |
