# GARGZDAI-SED

GARGZDAI-SED is the spike event detector of a four-shank neural probe's
base chip, in sky130hd at 82 MHz. It takes one 10-bit sample per cycle
from each shank, keeps the largest trough of every neighbourhood, and
reports each spike once: as a 32-bit event record to the stimulation
controller and as a 24-frame snippet of the ten sites around it to
telemetry. One partition (`sed_shank`) is placed four times in a long
strip, and the top (`sed_top`) holds eight 512x32 SRAMs with the last 32
frames of every site, the snippet extractor, the output framer and the
APB registers. Since release 1.1 the clocks of every register and memory
port that has no work in a cycle are stopped, which takes the strip from
110.7 mW to 45.3 mW at the workload.

![The strip: four partitions at the west end, the landing region, the SRAM block and the top logic at the east end](doc/images/strip.png)

The picture shows metal 1 to 5 of the routed strip of run C5, 5,580 um
long and 1,015 um tall.

## Targets and results of release 1.1.2

Every figure below comes from run C5, one clean `make signoff` of commit
20be955 ([runs/c5_clean_signoff.rst](runs/c5_clean_signoff.rst)), unless
the last column names another run. Release 1.1.1's figures (run C4) stand
in brackets where they differ, and earlier releases' are in
[doc/release_notes.rst](doc/release_notes.rst). Slacks are in ns. Power is
the sign-off figure at the testbench's workload at tt.

| Target | Required | Measured | Run |
|---|---|---|---|
| Power of a partition | at most 3.0 mW (7.24 mW in release 1.0) | 1.565 mW | C5 |
| Power of the top's own cells | at most 6.7 mW (13.39 mW in release 1.0) | 6.258 mW (6.204) | C5 |
| Power of the eight memories, from their Liberty view | at most 9 mW (36.37 mW in release 1.0) | 0.800 mW (estimate) | C5 |
| Power of the strip, with 4 mW a memory | at most 60 mW (110.73 mW in release 1.0) | 45.32 mW (45.27, estimate) | C5 |
| Core clock at ss, 1.60 V, 100 C | 12.195 ns | setup +0.443 (partition), +1.930 (top; +1.584), +0.587 (flat strip, `func`), +8.532 (flat strip, `shift` and capture; +9.092) | C5 |
| Hold, 50 ps uncertainty, 5% OCV, both modes | no negative slack | +0.157 (partition), +0.148 (top; +0.142), +0.146 (flat strip in every mode; +0.061, +0.115) | C5 |
| Capture cycle, the project's own check | no negative slack | setup +0.310 (partition), +8.532 (top and flat; +9.092); hold +0.160, +0.151 (+0.144), +0.146 (flat; +0.115) | C5 |
| Partitions' mean register arrival against the top's | as close as the tree allows | +10 to +14 ps at ss, -8 to -9 ps at ff (within 11 ps) | C5 |
| Hops between neighbouring partitions | no negative hold slack | +0.530 at ff | C5 |
| Event latency, each shank alone | at most 10 cycles, equal | 7 cycles on every shank, spread 0, on RTL, synthesized and routed netlists | C5 |
| Snippets per frame | at least 16 | 31.24 | C5 |
| Partition outline | at most 310,000 um2, 48% start utilization | 337.18 x 919.36 um (309,990 um2), 48.4% | C5 |
| Strip outline | at most 5,662,000 um2, aspect about 5.5 | 5,579.80 x 1,014.56 um (5,661,042 um2), 5.50 | C5 |
| Channels between partitions | at most 30 um | 29.90 um | C5 |
| `clk` pins of the four partitions | within 100 ps | 3.7 ps (ss; 2.9), 1.8 ps (ff; 1.4) | C5 |
| Partition clock insertion | at most 2.04 ns at ss (a ceiling) | 1.856 ns | C5 |
| Static IR drop, 3% per rail over both levels | 1.0% partition, 2.0% top | 0.008%, 0.30% (estimate, 4 mW per memory) | C5 |
| Signal layers | met1 to met4, met5 power only | as required | C5 |
| Bus-plan segments | non-negative routed slack | least +2.903 setup (+1.883), +0.351 hold (+0.361) | C5 |
| Hold cells of the strip's repairs | as few as the skews need | 1,543 (1,835) | C5 |
| Mutation bars | 26 of 30, 14 of 20 | partition 22 and 12 (listed), strip 26 and 13 (listed) | C5 |
| Window occupancy from the ports | at most 32 entries, no overflow | 16 entries at most, derived and driven; entry 15 the highest | C5 |
| Partition size | 18,000 cells estimated by the requirements; 10,000 planned, because trial synthesis gave 9,709 to 11,998 cells for windows of 32 to 48 entries (Specification, Size) | 9,784 cells | C5 |
| Top size, own cells | 14,000 cells estimated by the requirements, kept as planned, since trial synthesis gave 13,918 (Specification, Size) | 13,247 cells | C5 |

Figures marked as estimates rest on the memories' typical-only timing and
power model.

## State

| Release | Commit | `sed_shank` | `sed_top` | Run | What it holds |
|---|---|---|---|---|---|
| 1.0 | 39aa36c | SIGNOFF PASS | SIGNOFF PASS | R1, rebuilt in R5 | both levels from RTL to GDS, signed off under the release bars |
| 1.1 | 7e08bf4 | SIGNOFF FAIL: mutants | SIGNOFF FAIL: mutants, levels | R2 | clock gating, which takes the strip from 110.7 to 45.2 mW |
| 1.1.1 | 47b662c | SIGNOFF FAIL: mutants | SIGNOFF FAIL: mutants, levels | R3 | the fixes of the review of 1.1 (V1 to V5): flat hold at the partitions' mean arrival, random-start resets, the window's bound, shift views, worst paths |
| 1.1.2 | 5c66f1e | SIGNOFF FAIL: mutants | SIGNOFF FAIL: mutants, levels | R4 | the fixes of the review of 1.1.1 (K1 to K3): the landing on one clock tap and the core reset on trunks of its own, true reset arcs in the strip's views, the partitions' insertion rows from their arrival tables |

Release 1.0 is the signed-off release. Run R5 rebuilt it from a clean
clone of 39aa36c with `make signoff SIGNOFF_FLAGS=--release` and an empty
build, and it reproduced: SIGNOFF PASS at both levels, with every sign-off
figure and every project check line equal to run R1's
([runs/r5_release_1_0_rebuilt.rst](runs/r5_release_1_0_rebuilt.rst)).
Releases 1.1 to 1.1.2 share the
gated RTL of release 1.1, on which the bench no longer reaches the mutation
bars: the partition's 26 of 30 over all modules and 14 of 20 in control
logic, and the strip's 14 of 20 in control logic. Most survivors lie in
window entries 16 to 31, which no port input reaches, since a shank's
window never holds more than 16 entries (Specification, Suppression
window), while the requirements fix the window at 32 to 48 entries. The
strip's `levels` follows the partition's verdict. Every other check of the
sign-off command and every project check passes at both levels in each of
these releases. tb/pending lists the misses with the three attempts made
at them, the three strip figures that release 1.1.2 left below
release 1.1.1, and the strip's hold gap over its ECO setting.

This is release 1.1.2, commit 5c66f1e, described in
[doc/release_notes.rst](doc/release_notes.rst). Run C5 built it from a
clean clone of commit 20be955 and ended SIGNOFF OPEN at both levels, with
the mutation bars open. Run R4 applied the release bars to C5's build at
5c66f1e, which adds C5's runs/signoff.csv, one level after the other
([runs/r4_release.rst](runs/r4_release.rst)):

    SIGNOFF FAIL sed_shank (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL sed_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

`make handoff` read back 30 views of 5c66f1e, and `make handoff-fails`
saw 66 faulty read-backs fail. The commits after 5c66f1e add the records
of runs C5 and R4, this state, the release notes, the integration
figures of C5, a pending row for the `rst_n` bound and a longer one for
the bus plan's hold.

Later commits add the hand-off records of release 1.1.2. The bus plan
document now gives C5's pins, segments at ss and ff and latency, from
`make doc-figures` on C5's build (run BP1). `make place-stops-fail` sees
each of the place stage's four stops fail on a faulty input, in CI (run
PS1). `make correlation` on C5's layouts puts the strip's widest hold gap
at +0.050 ns, over its 0.045 ns setting, on an endpoint with +0.650 ns at
sign-off (run E2, pending row `strip:eco_hold_gap`). Run R5 rebuilt
release 1.0. These commits change documents, tests, records and the
report that writes the bus plan's tables; the RTL, testbench, model,
constraints, layout flow and both layouts are those of release 1.1.2.

To rebuild a release, check out its commit in a clean clone and run `make
signoff SIGNOFF_FLAGS=--release` there, with an empty `build/`. For
releases 1.1 to 1.1.2 the release bars fail on the mutation bars as above,
and a plain `make signoff` builds them to the open verdicts.

## Using the repository

The test command is

    make ci

It runs the partition's unit tests, the testbench, coverage and mutants of
both levels through the sign-off command, the testbench on its planted
faults, which each must fail, the partition's flow through
placement with its floorplan and scan check, equivalence of that netlist
with the RTL and early sign-off, the antenna check's bad cases, the early
sign-off of the placed top, the top's floorplan and scan check with
its bad case, and the top's place stage on a faulty database for each of
its four stops (`make place-stops-fail`). `.ci/run` installs what it needs
and calls it. It took
25 minutes on this machine, alone, at commit cf6aa61 ("ci: 7 passed, 0
failed", 1,512 and 1,500 s in two runs, run CI1), against 22 minutes at commit
8511e26; the place stops take about 10 s of that, and the bench and
mutant groups, on unchanged RTL and testbench, ran 10 to 20% slower.

`make signoff` builds every level from the sources to GDS, runs the
sign-off command on the partition and then the top, and runs the
project's own checks: flat timing across both levels in the `func`,
`shift` and capture modes with the partition's budgets at all four
positions and every hop between neighbours, the capture timing of each
level, the partition `clk` pin arrivals, the bus plan's segment slacks,
scan shift through every chain, event latency on the netlists, the
four-state testbench, the partition's clock insertion check, both
floorplan and scan checks, the IR drop of both levels against the 3%
total, the power breakdown with the release 1.1 power targets, the
worst-path tables and the strip's hold cells by class. Run C5 took 58
minutes, with a CI run beside it. `make signoff SIGNOFF_FLAGS=--record`
renews runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars.
The capture cycle (`test_mode` 1, `scan_en` 0) is the project's own check,
because the locked limits name only the `func` and `shift` modes.

`make power-breakdown` splits the power of both levels at the workload by
unit, by kind (ungated registers, gates and the registers behind them, the
clock tree ahead of the gates, each memory's clock pins) and by the cycles
it is spent in (frame beats, snippet backlog, idle), and judges the power
targets; `make power-breakdown-fails` shows it failing on faulty inputs.
`make correlation` tables the flow's and sign-off's slack on the 50 worst
endpoints of each mode and corner at both levels; on release 1.1.2's
layouts (run E2) the strip's widest hold gap is +0.050 ns, over the ECO's
0.045 ns setting (tb/pending, `strip:eco_hold_gap`). `make worst-paths` lists
the five worst setup and hold paths of each level and of the flat strip
with the unit, clock tree or port budget that limits each, as text and as
tables for the run records, and `make worst-paths-fails` shows the tables
failing on a faulty and on a missing report. `make hold-buffers` counts
the strip's hold cells by endpoint class (scan hops, ports, bus segments,
landing, memories, other) and by the repair stage that added them, with the
clock arrivals behind each class's worst path, timing each mode at the fast
corner alone, and `make hold-buffers-fails` shows it failing on a database
that does not read and on a cell without a timed path. `make handoff` builds the
GDS, LEF, Liberty, netlists, SPEF and constraints of both levels, the
strip's shift-mode Liberty and the partition's mean register arrival tables
in `build/handoff/`, reads every view back and writes a manifest, and `make
handoff-fails` shows the read-back failing on 66 faulty views, one or more
for every check that a faulty view can reach. `make doc-figures` prints the
tables of the integration documents from a built release and writes the
bus plan's tables, titled with the run that `DOC_RUN` names (run BP1 for
release 1.1.2), and `make
check-clock-arrival-fails` also shows its clock report stopping on a
partition arrival table that does not parse. `make place-stops-fail` runs
the strip's place stage on a faulty database for each of its four stops,
and fails unless every case stops with that stop's own message and writes
no placed database. Other targets:
`make sed_shank`, `make sed_top`, `make unit`, `make sed_top-check`, `make
check-capture-timing`, `make antenna-check-fails`, `make router-check-fails`.

You need the sign-off command `signoff`, the four tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps,
OpenROAD for the antenna check of routed layouts, Verilator, KLayout's
Python module (`$PYTHON_EXE`), the sky130A PDK in `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`. Everything that
names those tools is in `tools/`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, pipeline, latency, floorplan, clocking, power, scan, budgets, size |
| [doc/interface.rst](doc/interface.rst) | ports, registers, resets and every rule that verification needs |
| [doc/bus_plan.rst](doc/bus_plan.rst) | stations, pins, segments with their routed slack at ss and ff, and the latency measurements, of release 1.1.2's build (run C5) |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what a chip integrator needs to place, feed and time the strip |
| [doc/partition_abstract.rst](doc/partition_abstract.rst) | what another top needs to place, connect, clock and power the partition from its views |
| [doc/release_notes.rst](doc/release_notes.rst) | what releases 1.0 to 1.1.2 hold, their verdicts, the power table before and after, and what stays open or estimated |
| [runs/README.rst](runs/README.rst) | the runs that decided something, with records |
