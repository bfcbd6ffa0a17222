R2: release bars on release 1.1
===============================

Run R2 applied the sign-off command's release bars to the build of run C3,
at commit 7e08bf4, which differs from C3's commit eaefe31 only in texts and
in two make rules that the build did not need. It ran ``signoff run
signoff/sed_shank.toml --release -j 8`` and then the same for
``signoff/sed_top.toml``, in the clean clone of C3 (29 minutes)::

  SIGNOFF FAIL sed_shank (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL sed_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Under the release bars nothing may be open, so the two mutation rows of
tb/pending become failures, and the strip's ``levels`` fails because the
partition's own run failed::

  fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
  fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)
  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
  fail sed_shank: build/signoff/sed_shank/report.json says FAIL

Every other check passed at both levels, ``record`` included: each main
figure lay within 2% of runs/signoff.csv, which C3 had renewed. The
release is therefore not signed off. The testbench is locked at its
release 1.0 text, and its runs cannot reach the window entries that no
shank ever fills, nor tell a clock gate that stays open from one that
opens only when needed. A mutation bar that the locked bench can meet needs
either a bench that counts for the partition at a release or a proof that
decides the enable mutants, and neither was available.

``make handoff`` then built the views of both levels from the same build
and read each back::

  [handoff] wrote build/handoff/MANIFEST.csv, 24 views of commit 7e08bf498c353258e69f8cb768eac25c62ce9343
  [handoff] 24 views in build/handoff, every one read back

``make handoff-fails`` made its 44 faulty read-backs on those views, and
every one failed on its fault::

  [handoff bad cases] every faulty view stopped the read-back
