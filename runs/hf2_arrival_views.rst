HF2: the partition's mean register arrival tables in the hand-off
===================================================================

``make handoff`` and then ``make handoff-fails`` at commit 39de466, on a
copy of run C3's build (release 1.1) with the strip's shift views of run
V4, with ``THREADS=2 SHANK_THREADS=2 TOP_THREADS=2 HANDOFF_THREADS=2``.
Both commands ended with exit 0. The read-back sessions had run at
4c60a8f, with the changes of e6215e1 and 39de466 in the working tree, and at
39de466 make found them up to date and wrote the manifest. It lists 30
views, every one read back, and the 27 views that the build already held
came out byte for byte as before, compared by SHA-256 against its earlier
manifest.

Cause
-----

The partition's view sessions write ``sed_shank_CORNER.arrival`` beside
each timing view, and the strip's clock tree balances the partitions to
the slow and fast tables (Partition abstract, Clock). The hand-off carried
none of them, so an integrator who places the partition in another top
could not balance to the mean register arrival.

Fix
---

``make handoff`` copies the three tables and lists them in ``MANIFEST.csv``
as the kind ``arrival``, level ``sed_shank``, their corner and the mode
``func``. ``scripts/handoff_read_arrival.py`` reads the three together. It
requires a title naming the level and corner, two numbers on every other
line that is not a comment, at least five rows, transitions rising
strictly from 0, positive arrivals, a slow table below the 2.04 ns
insertion ceiling that it takes from ``flow/shank/settings.tcl``, the same
transitions in all three, and slow above typical above fast at each. The
other read-backs do not depend on the tables, so a new table does not
start them again.

Results
-------

::

  [handoff read sed_shank arrival] sed_shank_slow.arrival: 7 rows, transitions 0 to 0.800 ns, arrivals 1.4889 to 1.7511 ns
  [handoff read sed_shank arrival] sed_shank_typical.arrival: 7 rows, transitions 0 to 0.800 ns, arrivals 0.8197 to 0.9176 ns
  [handoff read sed_shank arrival] sed_shank_fast.arrival: 7 rows, transitions 0 to 0.800 ns, arrivals 0.5464 to 0.5778 ns
  [handoff read sed_shank arrival] sed_shank_slow.arrival lies below the 2.04 ns insertion ceiling
  [handoff read sed_shank arrival] slow above typical above fast at all 7 transitions
  [handoff] wrote build/handoff/MANIFEST.csv, 30 views of commit 39de46632a9edf3b010bfa8fce161f4802384c5f

.. list-table::
   :header-rows: 1

   * - Figure
     - V4, 52b2e6e
     - HF2, 39de466
   * - hand-off views
     - 27
     - 30
   * - faulty cases
     - 46
     - 60
   * - read-back runs that must fail
     - 50
     - 65

Each of the 14 new cases failed on its fault, and ``missing_arrival`` also
failed the manifest. The lines are in the Integration notes (Hand-off
views). Two of the cases give the read-back flow settings without the
ceiling and settings that do not exist, so that a ceiling it cannot read
is a failure.

How the build was brought up to date
------------------------------------

A first pass at commit 4c60a8f ran the partition's three view sessions
again, because their stamp predated the tables' writer in the view script.
They wrote the same tables and views. The pass then began to rebuild the
strip's layout from its floorplan, because the strip's stage stamps predate
the changes to its clock tree script and settings that balance it to the
tables. That pass was stopped in global placement, and the strip's
floorplan, scan swap and grid results and stamps were restored from C3's
build, which the seeded build matched. The passes recorded here held the
strip's routed database, GDS and seven views at their C3 state with make's
``-o`` option. The strip's netlists, SPEF and constraints and every
read-back ran again only because the checkout is newer than the build.

Open and not run
----------------

* The strip in this build is C3's, which balanced the partitions to the
  Liberty view's clock tree path. The hand-off of a clean build at this
  commit rebuilds the strip with the balancing to these tables. That was
  not run.
* The read-back checks the form, the ceiling and the order of the corners,
  not the figures. A table of another layout of the partition passes, and
  nothing compares the tables with the timing views' clock tree paths.
* The typical-above-fast comparison runs the same code as slow-above-typical,
  which ``crossed_arrival`` fails. No case breaks it alone.
* The ceiling is checked on the slow table only, and the faster tables are
  held under it through the order of the corners.
* ``make signoff`` and ``make doc-figures`` were not run, because nothing
  in their paths changed.
