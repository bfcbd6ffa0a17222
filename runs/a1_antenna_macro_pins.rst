A1: antenna violations at macro pins
====================================

The strip as built at commit 01bf40f (release 1.0 RTL with the per-corner
extraction flow) failed sign-off's antenna check on two nets, while the
router's own ``check_antennas`` in the route, ECO and finish stages found
none. Both nets end on a macro input pin:

::

  Net: net1773
    Pin:   u_shank3/cfg_e_threshold[4] (sed_shank)
      Layer: met3
        Partial area ratio:  985.16
        Required ratio:  400.00 (Side area) (VIOLATED)
  Net: net2480
    Pin:   u_sram0.u_macro/din0[2] (sky130_sram_2kbyte_1rw1r_32x512_8)
      Layer: met4
        Partial area ratio: 1141.73
        Required ratio:  400.00 (Side area) (VIOLATED)

Cause
-----

Each input of the memory view and of the partition's abstract carries a
gate area of 0.06 um2 (``flow/top.mk``), so a wire on the pin's own layer
may have at most 24 um2 of side area (ratio 400) unless a diode joins it
below that layer. Sign-off runs the open layout tool's ``check_antennas``
on the DEF with those LEFs and counts the macro pins. Given the same
``finish.def`` and LEFs in sessions of this run, the open tool found the 2
nets and the router's ``check_antennas`` found 0, so the router's check
leaves macro pins out. The route stage's ``repair_antennas`` left both nets
without a diode near the pin, and nothing later in the flow looked at them.

Fix
---

A new antenna stage runs after the ECO at both levels
(``flow/top/antenna.tcl``, ``flow/shank/antenna.tcl``, with the shared
procedures in ``flow/common/antenna.tcl``). It writes the routed DEF, runs
the open tool's check on it with the LEFs that sign-off names
(``scripts/check_antennas.tcl``) and reads every line of the report. For
each violating pin it places a ``sky130_fd_sc_hd__diode_2`` on the pin,
connects it to the net, legalizes it with every other cell locked, destroys
the net's wires and routes it again between ``global_route
-start_incremental`` and ``-end_incremental``, as the ECO does. It repeats
this for at most four rounds and fails if violations remain, if the open
tool fails, or if any report line does not parse or the counts disagree
with the tool's own. After a repair the router's ``drt::check_drc`` must
find no marker. The finish stage runs the same check on the final DEF and
fails on any violation. ``make antenna-check-fails`` (in ``ci-flow``) shows
the stage and the check failing on faulty views, reports and layouts.

Result
------

The stage was run with ``make sed_top`` at commit 805704f on
``build/sed_top/eco.odb`` of the 01bf40f strip, with the partition held as
built (``make -o build/sed_shank/synth.sum -o build/sed_shank/final.odb``).
Only the antenna, finish and GDS stages ran. One round cleared both pins:

::

  [sed_top antenna] antenna check of round_0.def: 2 violating nets, 2 pins, 25825 routed nets
  [sed_top antenna] placed antenna_pin_diode_1_0 1.38 um from u_shank3/cfg_e_threshold[4]
  [sed_top antenna] placed antenna_pin_diode_1_1 1.58 um from u_sram0.u_macro/din0[2]
  [sed_top antenna] antenna check of round_1.def: 0 violating nets, 0 pins, 25825 routed nets
  [sed_top antenna] router violations after the antenna repair: 0

The "before" figures come from the finish stage of commit a8754ba run on
the same ``eco.odb`` in a scratch folder. Slacks are the flow's own, in
functional mode with each corner extracted by its own rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - sign-off antenna check, violating nets
     - 2
     - 0
   * - router's antenna check at finish
     - 0
     - 0
   * - cells besides fill
     - 51,620
     - 51,622
   * - signal wire
     - 2,003,657 um
     - 2,003,691 um
   * - worst setup slack at ss
     - 1.859 ns
     - 1.859 ns
   * - worst hold slack at ff
     - 0.149 ns
     - 0.149 ns
   * - setup slack through ``u_shank3/cfg_e_threshold[4]`` at ss
     - 8.20 ns
     - 8.20 ns
   * - hold slack through ``u_shank3/cfg_e_threshold[4]`` at ff
     - 0.56 ns
     - 0.57 ns
   * - setup slack through ``u_sram0.u_macro/din0[2]`` at ss
     - 10.53 ns
     - 10.52 ns
   * - hold slack through ``u_sram0.u_macro/din0[2]`` at ff
     - 0.32 ns
     - 0.32 ns

Sign-off on the repaired strip, ``signoff run signoff/sed_top.toml`` with
``--only antenna,routing`` and then ``--only drc,placement,grid``: antenna
1 of 1 items passed, routing 5 of 5, drc 3 of 3 (955 s), placement 4 of 4,
grid 7 of 7. With ``--only slack,electrical``, slack passed 45 of 45 items
(worst setup slack 1.948 ns, worst hold slack 0.144 ns) and electrical 19
of 19. Sign-off's slack was not run on the layout before the repair.

The partition's antenna stage found no violation on its ECO layout (0 of
13,003 routed nets), so it saved the layout unchanged.

Limits and what was not checked
-------------------------------

* The repair only adds diodes. A probe on the partition with the clock
  gates' gate areas cut to a tenth took 138 violating pins to 56 in four
  rounds, and the stage failed as it must. What was left were long met4
  wires beyond what a few ``diode_2`` cells protect, and diodes that
  legalization had put up to 20 um from their pins. Such nets would need
  a layer change or a shorter route, which the stage does not try.
* A build from scratch at commit 805704f, with main's current RTL (the
  gated partition), ran the partition's antenna stage clean (0 of 13,150
  routed nets) but stopped in the strip's route stage on global route
  overflow (2 gcell edges near x = 5175 um). Commit a8754ba, without the
  antenna stage, stops there in the same way. The new strip's antenna
  violations, if any, were therefore not seen.
* The full sign-off was not run. LVS, the partition's sign-off and the
  strip's remaining groups were not run on the repaired layout.
