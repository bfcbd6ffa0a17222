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

The picture shows metal 1 to 5 of the routed strip of run C1, 5,580 um
long and 1,015 um tall.

## Targets and results

Every figure below comes from run C1, one clean `make signoff` of commit
02ad677 ([runs/c1_clean_signoff.rst](runs/c1_clean_signoff.rst)), unless
the last column names another run. The runs, their commits and their
records are listed in [runs/README.rst](runs/README.rst). Slacks are in ns.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 12.195 ns | setup +0.332 (partition), +1.597 (top), +0.868 (flat strip) | C1 |
| Hold, 50 ps uncertainty, 5% OCV, both modes | no negative slack | +0.089 (partition), +0.025 (top, shift), +0.061 (flat strip, func), +0.048 (flat strip, shift) | C1 |
| Hops between neighbouring partitions | no negative hold slack | +0.376 at ff, both modes | C1 |
| Event latency, each shank alone | at most 10 cycles, equal | 7 cycles on every shank, spread 0, on RTL, synthesized and routed netlists | C1 |
| Snippets per frame | at least 16 | 31.24 | C1 |
| Partition outline | at most 310,000 um2, 48% start utilization | 337.18 x 919.36 um (309,990 um2), 48.0% | C1 |
| Strip outline | at most 5,662,000 um2, aspect about 5.5 | 5,579.80 x 1,014.56 um (5,661,042 um2), 5.50 | C1 |
| Channels between partitions | at most 30 um | 29.90 um | C1 |
| `clk` pins of the four partitions | within 100 ps | 2.7 ps (ss), 1.3 ps (ff) | C1 |
| Partition clock insertion | at most 2.04 ns at ss (a ceiling; 1.5 ns planned) | 2.033 ns | C1, P5 |
| Static IR drop, 3% per rail over both levels | 1.0% partition, 2.0% top | 0.006%, 0.69% (estimate, 4 mW per memory) | C1 |
| Signal layers | met1 to met4, met5 power only | as required | C1 |
| Bus-plan segments | non-negative routed slack | least +2.409 setup, +0.206 hold | C1 |
| Power at the workload | none | 7.24 mW a partition, 110.7 mW the strip (estimate) | C1 |
| Partition size | 18,000 cells (estimate) | 9,679 cells, estimate corrected to 10,000 | C1 |
| Top size, own cells | 14,000 cells (estimate) | 13,816 cells | C1 |

Figures marked as estimates rest on the memories' typical-only timing and
power model.

## State

This is release 1.0, commit 39aa36c, described in
[doc/release_notes.rst](doc/release_notes.rst). Both levels are signed off.
In run R1, one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit gave SIGNOFF PASS at both levels under the release
bars, every project check passed, and `make handoff` read back all 24
views. Run C1, the same run without the release bars on commit 02ad677,
gave the figures above, and R1 repeated them. The commits after 39aa36c add
the run records and move three repeated steps of the floorplan and clock
checks into shared procedures, which give the same results on R1's layouts. No item is pending. The
plan's 1.5 ns partition insertion was not reached in runs P2 and P5, so the
specification holds it to a 2.04 ns ceiling and checks the hops that the
budget protected directly. The RTL is frozen at commit e2df04d.

## Using the repository

The test command is

    make ci

It runs the partition's unit tests, the testbench, coverage and mutants of
both levels through the sign-off command, the partition's flow through
placement with its floorplan and scan check, equivalence of that netlist
with the RTL and early sign-off, the early sign-off of the placed top, and
the top's floorplan and scan check with its bad case.
`.ci/run` installs what it needs and calls it. It took 16 minutes on this
machine.

`make signoff` builds every level from the sources to GDS, runs the
sign-off command on the partition and then the top, and runs the
project's own checks (`make checks`: flat timing across both levels with
the partition's budgets at all four positions, the partition `clk` pin
arrivals, the bus plan's segment slacks, scan shift through every chain
and event latency on the netlists). It also runs the four-state testbench,
the partition's clock insertion check, both floorplan and scan checks and
the IR drop of both levels against the 3% total, and it took 34 minutes.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and
`SIGNOFF_FLAGS=--release` applies the release bars.

`make handoff` builds the GDS, LEF, Liberty, netlists, SPEF and
constraints of both levels in `build/handoff/`, reads every view back and
writes a manifest, and `make handoff-fails` shows the read-back failing on
faulty views. `make doc-figures` prints the tables of the integration
documents from a built release. Other targets: `make sed_shank`, `make
sed_top`, `make unit`, `make sed_top-check`.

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
| [doc/release_notes.rst](doc/release_notes.rst) | what release 1.0 holds, its verdicts and what stays open or estimated |
| [runs/README.rst](runs/README.rst) | the runs that decided something, with records |
