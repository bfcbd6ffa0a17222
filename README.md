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

The picture shows the routed strip of run S3 (met1 to met5, 5,580 um
long).

## Targets and results

Each figure names its run. The runs and their commits are listed in
[runs/README.rst](runs/README.rst).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 12.195 ns | partition setup +0.332 ns (sign-off), flat strip setup +0.868 ns | P3, F1 |
| Hold, 50 ps uncertainty, 5% OCV | no negative slack | partition +0.089 ns (sign-off, ff), flat strip +0.052 ns in func, -0.027 ns in shift at ff | P3, F1 |
| Event latency, each shank alone | at most 10 cycles, equal | 7 cycles on every shank, spread 0, on RTL and on the synthesized netlists | B2, F1 |
| Snippets per frame | at least 16 | 31.24 | B2 |
| Partition start utilization | 48% | 47.99% | P3 |
| Strip aspect ratio | about 5.5 | 5.50 (5,579.80 x 1,014.56 um) | S3 |
| Channels between partitions | at most 30 um | 30.82 um, corrected to 30 um or less after S3 | S3 |
| `clk` pins of the four partitions | within 100 ps | 3 ps at ss and at ff | S3, F1 |
| Partition clock insertion | at most 1.5 ns at ss | 1.926 ns (missed, listed) | P3 |
| Static IR drop, partition | 1.0% | 0.006% | P3 |
| Static IR drop, top | 2.0% | not yet measured | |
| Signal layers | met1 to met4 | met1 to met4, met5 power only | P3, S3 |
| Partition size | 18,000 cells (estimate) | 9,679 cells, estimate corrected | T1, P3 |
| Top size, own cells | 14,000 cells (estimate) | 13,816 cells | S3 |

## State

The partition passes every sign-off check but two: mutants (80% caught
against 85%) and the figure record, which is written once the figures
settle. The top is routed with its GDS, and its whole sign-off run has
not been made yet. Neither level is signed off. Every open item stands in
[signoff/pending](signoff/pending) with its figure and cause.

## Using the repository

The test command is

    make ci

It runs the partition's unit tests, the testbench, coverage and mutants of
both levels through the sign-off command, the partition's flow through
placement with its floorplan and scan check, equivalence of that netlist
with the RTL and early sign-off, and the early sign-off of the placed top.
`.ci/run` installs what it needs and calls it.

`make signoff` builds every level from the sources to GDS, runs the
sign-off command on the partition and then the top, and runs the
project's own checks (`make checks`: flat timing across both levels with
the partition's budgets at all four positions, the partition `clk` pin
arrivals, the bus plan's segment slacks, scan shift through every chain
and event latency on the netlists). Other targets: `make sed_shank`,
`make sed_top`, `make unit`.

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
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what a chip integrator needs to place, feed and time the strip |
| [runs/README.rst](runs/README.rst) | the runs that decided something, with records |
