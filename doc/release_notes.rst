Release notes
=============

Release 1.0
-----------

Release 1.0 of GARGZDAI-SED is commit 39aa36c. It holds the
``sed_shank`` partition and the ``sed_top`` strip, signed off at both
levels in run R1: one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit, which applied the sign-off command's release bars
at both levels and ran every project check. The figures below are those of
run C1 (commit 02ad677), which R1 repeated.

The release contains:

* the RTL of both levels, frozen at commit e2df04d, with the reference
  model, the self-checking testbench of twelve runs and the partition's
  unit tests;
* the constraints of the ``func`` and ``shift`` modes and the layout flow
  of both levels, from synthesis to GDS, with its ECO stage;
* the sign-off configurations, the locked limits and the project's own
  checks;
* the documents: the specification, the interface, the design review, the
  bus plan with the latency measurements, the partition abstract and the
  integration notes;
* ``make handoff``, which builds the hand-off views (GDS, LEF, Liberty at
  three corners, netlists, SPEF at three corners and the constraints of both
  modes) of both levels, reads each back and writes a manifest. The views
  are built, not committed.

Verdicts of run R1::

  SIGNOFF PASS sed_shank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS sed_top: 31 passed; not applicable: frozen, rebuilt, faults

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured (run C1)
   * - core clock at ss
     - 12.195 ns
     - setup +0.332 ns (partition), +1.597 ns (strip), +0.868 ns (flat)
   * - hold, both modes
     - no negative slack
     - +0.089 ns (partition), +0.025 ns (strip), +0.048 ns (flat)
   * - event latency, each shank alone
     - at most 10 cycles, equal
     - 7 cycles on every shank, on RTL, synthesized and routed netlists
   * - snippets per frame
     - at least 16
     - 31.24
   * - outline
     - partition at most 310,000 um2, strip at most 5,662,000 um2 at
       aspect about 5.5
     - 337.18 x 919.36 um, 5,579.80 x 1,014.56 um (aspect 5.50)
   * - channels between partitions
     - at most 30 um
     - 29.90 um
   * - ``clk`` pins of the partitions
     - within 100 ps
     - 2.7 ps at ss, 1.3 ps at ff
   * - partition clock insertion
     - at most 2.04 ns at ss
     - 2.033 ns
   * - static IR drop
     - 3% per rail over both levels
     - 0.69% (estimate)
   * - bus-plan segments
     - non-negative routed slack
     - least +2.409 ns setup, +0.206 ns hold

Open points and estimates
-------------------------

* The memories have a typical-only timing and power model. Paths through
  them are timed with the typical view under a wider derate at every
  corner, so their slacks, the strip's power (110.7 mW, 68.4 mW of it in
  the memories: 36.4 mW from their Liberty view and the fixed 4 mW each)
  and its IR drop are estimates. An earlier text of these notes gave
  97.3 mW for the memories; that figure also held the four partitions'
  29.0 mW.
* The partition's clock insertion was planned at 1.5 ns and is 2.033 ns.
  The specification holds it to a 2.04 ns ceiling, and flat timing checks
  the hold of every hop between partitions instead (run P5).
* The strip's least hold slack at sign-off is +0.025 ns, on the counter
  crossing from ``clk`` to ``pclk`` in shift mode at ff. The flow's own
  extraction sees +0.142 ns there, so its ECO stage does not repair it.
* The partition's mutation score on control logic sits exactly on its 70%
  bar. Its survivors lie in window entries 16 to 31, which no input can
  reach, since a shank never holds more than 16 entries (design review,
  finding N4). Only the unit test covers those entries.
* The equivalence check of the partition's RTL with its netlist rests on
  20,000 random cycles for one of its 12,500 compare points
  (``u_trough_detector.candidate_valid``), as the sign-off report notes.
* The size estimates of the requirements were corrected: the partition is
  9,679 cells against an estimate of 18,000, now 10,000, because the
  window holds 32 entries rather than 48. The locked cell limit of the
  partition (36,000) is an upper bound and was left as locked.
* The partition's Liberty views are characterized with the layout flow's
  extraction rules at every corner. Only its SPEF files follow the kit's
  rules of each corner.
* A capture cycle (``test_mode`` 1, ``scan_en`` 0) is not timed in either
  mode.
* Several read-back checks of ``make handoff`` have no faulty case yet
  (integration notes, Hand-off views).
