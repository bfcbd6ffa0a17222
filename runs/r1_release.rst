R1: release 1.0
===============

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
39aa36c, with an empty build folder and the pinned thread counts, then
``make handoff`` and ``make check-event-latency-synth`` in the same clone.
Commit 39aa36c holds the final scripts and documents. It adds only reports,
documents and the tool notes to those of run C1. Both levels passed the
sign-off command's release bars, and every project check passed. The whole
sequence took 31 minutes.

::

  SIGNOFF PASS sed_shank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS sed_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels against runs/signoff.csv of run C1. Every
figure in both sign-off reports equals C1's, except the testbench's run time
in seconds. The project checks gave C1's figures line for line:

::

  [flat timing func fast] worst hold slack 0.061 ns (func_fast)
  [flat timing func fast] partition hops: least hold slack 0.376 ns, u_shank2 to u_shank3 at u_shank3/evt_e_record[91]$_DFF_P_/D
  [flat timing shift fast] worst hold slack 0.048 ns (shift_fast)
  [flat timing] PASS, build/sed_shank/final.odb and build/sed_top/finish.odb, propagated clocks
  [clock arrival] PASS, build/sed_top/finish.odb
  [bus plan] PASS: 9 segments, no negative slack
  [scan shift sed_top] PASS: 9 chains of sed_top, 22842 flops, every pattern out after its chain length
  [event latency] PASS: every shank 7 cycles, at most 10
  [sed_top finish-check] CHECK 46 passed, 0 failed
  [sed_shank clock check] CHECK 2 passed, 0 failed
  ir split: PASS

``make handoff`` wrote 24 views of commit 39aa36c, read every one back and
wrote the manifest (no ``+dirty`` mark). On the synthesized netlists every
shank takes 7 cycles, as on the RTL and the routed netlists.

After the release, the two floorplan checks were made to share their scan
enable walk and their cells-in-core test, and the clock insertion check and
its breakdown their reading of the layout. On R1's layouts the floorplan
checks still give 29 and 46 passed, the clock check 2.033 ns, and every bad
case still fails on its fault.
