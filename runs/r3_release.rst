R3: release run of release 1.1.1
================================

Run R3 applied the release bars with ``signoff run CONFIG --release`` to
C4's build, in C4's clone checked out at the release commit 47b662c. The
commits between C4's 56dbc79 and 47b662c change texts, runs/signoff.csv
and two comments in the clock tree and abstract scripts.

Verdicts::

  SIGNOFF FAIL sed_shank (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL sed_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Under the release bars every open item is a failure, so the mutation bars
of run C4 fail both levels, and the strip's ``levels`` follows the
partition's verdict. ``record`` passes at both levels against the
runs/signoff.csv of C4.

The first release run of the strip was started beside the partition's,
which empties the partition's sign-off folder while it runs. The strip's
run then found no sign-off of the partition: its ``levels``, ``lvs``
(``nothing shows that this macro is clean``) and ``record`` (``power_mw:
39.008, recorded as 45.27``, the partitions' 6.26 mW missing) failed as
well. The strip's run was repeated alone after the partition's had ended,
with the verdict above, in which ``levels`` reads
``build/signoff/sed_shank/report.json says FAIL``. Run them one after the
other.

Correlation of the new layouts
------------------------------

``make signoff-timing-sed_top correlation-sed_top`` on the layouts of
commit 2e1a2e5, which are byte-identical to C4's, compared the flow's hold
slack with sign-off's on the 50 worst endpoints of each mode and corner
(flow minus sign-off):

.. list-table::
   :header-rows: 1

   * - Level
     - func ss
     - func ff
     - shift ss
     - shift ff
   * - strip, C4's layout
     - -0.174 to +0.039
     - -0.005 to +0.017
     - -0.254 to +0.038
     - -0.101 to +0.017
   * - partition, C3's layout (unchanged)
     - -0.032 to +0.043
     - -0.044 to +0.015
     - -0.032 to +0.043
     - -0.044 to +0.015

The strip's widest gap, +0.039 ns, lies inside its new g of 0.045 ns, and
the partition's, +0.043 ns, inside its 0.08 ns. The partition's row is run
C3's on the same layout.

Hand-off
--------

``make handoff`` at the release commit, on a copy of C4's build, built and
read back 30 views (the 24 of release 1.1, three shift-mode Liberty views
of the strip and the partition's three arrival tables) and wrote
MANIFEST.csv for commit 47b662c. The copy's routed strip and its GDS are
byte-identical to C4's. ``make handoff-fails`` failed all 65 faulty
read-backs on their faults::

  [handoff] wrote build/handoff/MANIFEST.csv, 30 views of commit 47b662c76f339d1bdc6f9c0cee34a96fe5e0533b
  [handoff] 30 views in build/handoff, every one read back
  [handoff bad cases] every faulty view stopped the read-back

The first ``make handoff`` in that copy ran twice side by side, by a
slip in starting it. Its views were therefore read back again from scratch
in a single session, with the lines above.

Not run
-------

Release 1.1 (7e08bf4) was not rebuilt in this session; nothing it reads
has changed since run R2. The commits after the release commit add this
record and the CI time, and tidy the flat check and the strip's tree
script (commit a81a70e). After that tidy the strip's final DEF and every
flat-check report came out byte-identical, and the flat check's bad cases
still fail.
