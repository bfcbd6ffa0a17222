K2: the reset arcs of the strip's views
=======================================

The strip's slow view gave the ``rst_n`` setup arc from ``pclk`` as +6.446
ns in release 1.1 (run C3) and -0.949 ns in release 1.1.1 (run C4), both at
0.1 ns transitions. This run traced every reset arc of the strip's views to
the paths and constraints behind it, corrected the views and added a
read-back check.

What was run
------------

All sessions ran in the layout tool at 4 threads, on a copy of run C4's
build (partition and strip of release 1.1.1) and read-only on run C3's
build. At commit 5685887 a scratch session loaded each routed strip as
``flow/top/abstract.tcl`` does (one corner's libraries, the mode's
constraints without driving cells, propagated clocks, the view's SPEF),
reported every path from ``rst_n`` and ``presetn``, and wrote the model
again after one change at a time. ``make handoff`` at 5685887 wrote the
views before the fix. At 090ca91 ``make sed_top-abstract`` wrote the
corrected views, and at 278d2e6 ``make handoff`` and then ``make
handoff-fails`` (``THREADS=4 TOP_THREADS=4``) both ended with exit 0, and
``make doc-figures`` printed the reset rows of the Integration notes. The
new read-back was also run on run C3's delivered views, and on views that
090ca91's abstract script wrote from C3's routed strip in a scratch folder.
No layout, constraint or sign-off limit changed, so neither ``make
signoff`` nor ``make checks`` was run again.

Trace
-----

Each reset reaches the reset pins of two-flop synchronizers (recovery
checks of ``sky130_fd_sc_hd__sdfrtp_1``). The constraints bound each path
with ``set_max_delay 12.195 -ignore_clock_latency`` from the port and no
input delay. At ss, on run C4's layout, without a port driver::

  rst_n   -> u_core_reset_sync (clk)          0.436 ns, 2 buffers, recovery -0.416, slack 12.175
  rst_n   -> u_core_reset_apb_sync (pclk)     3.433 ns, 11 buffers, recovery -0.398, slack 9.161
  presetn -> u_apb_reset_sync (pclk)          0.771 ns, 4 buffers, recovery -0.408, slack 11.832
  early clock arrival at the synchronizers:   clk 6.151, pclk 3.991, scan_clk 6.199 (shift mode)

The model writer gives each reset and clock pin the worst, over that
clock's synchronizers, of the data delay plus the recovery value minus the
early clock arrival at the synchronizer: 3.433 - 0.398 - 3.991 = -0.956 ns
for ``rst_n`` from ``pclk`` at zero transitions. The scratch session moved
the constraint and the latency one at a time:

.. list-table:: Slow view's reset arcs at zero transitions, run C4's layout
   :header-rows: 1

   * - Change
     - ``rst_n``, ``clk``
     - ``rst_n``, ``pclk``
     - ``presetn``, ``pclk``
   * - none (view as delivered)
     - -6.131
     - -0.956
     - -3.628
   * - bound 10.195 ns instead of 12.195
     - -6.131
     - -0.956
     - -3.628
   * - bound without ``-ignore_clock_latency``
     - -6.131
     - -0.956
     - -3.628
   * - no bound at all
     - -6.131
     - -0.956
     - -3.628
   * - setup uncertainty 0 instead of 0.37
     - -6.131
     - -0.956
     - -3.628
   * - 1 ns source latency on ``pclk``
     - -6.131
     - -0.956
     - -3.628
   * - 1 ns network latency on ``pclk`` in place of its tree
     - -6.131
     - +2.074
     - -0.597
   * - no latency at the six synchronizer clock pins
     - +0.020
     - +3.034
     - +0.363

The writer reads neither the bound nor ``-ignore_clock_latency``, and the
arc follows the clock latency one for one. It treats the reset as an input
clocked at the clock pin and credits the whole insertion at the
synchronizer, which the strip's constraint does not grant. In the shift
views ``scan_pclk`` is generated at the ``pclk`` root mux, and its 2.496
ns from the ``scan_clk`` port to that mux stays credited even with no
latency at the pins. It goes only when the generated clock is taken out,
so that ``scan_clk`` clocks the same registers.

The move between the releases
-----------------------------

The path changed, against the finding. ``rst_n`` enters at x = 1536 um,
and the APB synchronizer sits at x = 5267 um, in the same places in both
layouts. After the tree both layouts fed it through 36 small buffers, and
the flow timed it at -0.995 ns (C3) and -0.670 ns (C4) against its bound
at global route. The route stage's repair then left C3 with 59 buffers
(mostly ``buf_6`` in turn with ``buf_8`` and ``buf_12``) and 10.822 ns, and rebuilt
C4's feed as 11 buffers (``buf_8`` and ten ``buf_12``) and 3.433 ns. The
route script did not change between the two runs. The strip's clock tree
did (the partitions' feed advance and arrival tables), and with it the timing
that the repair started from. ``u_core_reset_apb_sync`` saw 3.970 ns of
``pclk`` insertion in C3 and 3.991 ns in C4, and a recovery value of
-0.413 and -0.398 ns, so the 7.39 ns move is the buffered wire alone. Both
layouts meet the bound, with 1.786 ns (C3) and 9.161 ns (C4) to spare at
ss.

Which value is true
-------------------

Neither view value is what the strip's own constraint asks of the reset.
Each was the synchronizer's recovery margin against the clock pin, 4.03
ns too low at ss because it credits the ``pclk`` insertion. Under the
strip's bound the reset's share is the port-to-synchronizer delay plus the
recovery margin: 10.456 ns at ss on C3's layout and 3.081 ns on C4's, at
0.1 ns transitions. The C4 figure is the one that describes release 1.1.1,
because its layout is the delivered one. An integrator who releases the
reset asynchronously needs no arc against ``clk`` or ``pclk``. One who
keeps the strip's bound at chip level must leave the reset tree the rest
of one core period.

Fix
---

``flow/top/abstract.tcl`` writes each view, then a second model in the same
session with the generated clocks taken out and no latency at the clock
pins of every register that a path from ``::async_inputs`` ends on, and
gives the reset pins the timing groups of the second model with their
table templates. Clearing the latency also moves the arcs of paths that the
synchronizers launch (``apb_pready``'s clock-to-output fell from 7.1 to 2.9
ns in the scratch model), which is why only the reset pins' arcs are
taken. A comparison of every pin's attributes and tables showed that the
six views differ from the ones written at 5685887 only in the timing
groups of ``rst_n`` and ``presetn``.

``scripts/handoff_read_reset_arcs.tcl`` reads each strip view back against
the delivered netlist, SPEF and constraints of its corner and mode. It
takes the asynchronous inputs from the ``set_max_delay
-ignore_clock_latency`` lines of the delivered constraints, times every
path from them, and requires each view table, read at the ports'
transitions under the delivered driving cells, to match the worst
synchronizer of its clock port within 0.01 ns. The six read-backs run in
``make handoff``, and ``make handoff-fails`` runs a 61st faulty case,
``credited_reset_arc``.

Results
-------

Reset arcs at 0.1 ns transitions (``scripts/view_report.py``). "Before" is
the view of each release; "after" is 090ca91's abstract script on the same
layout.

.. list-table::
   :header-rows: 1

   * - View
     - Arc
     - C3 before
     - C3 after
     - C4 before
     - C4 after
   * - ``sed_top_slow``
     - ``rst_n``, ``clk``
     - -6.336
     - -0.156
     - -6.124
     - +0.067
   * - ``sed_top_slow``
     - ``rst_n``, ``pclk``
     - +6.446
     - +10.456
     - -0.949
     - +3.081
   * - ``sed_top_slow``
     - ``presetn``, ``pclk``
     - -3.560
     - +0.451
     - -3.622
     - +0.409
   * - ``sed_top_typical``
     - ``rst_n``, ``clk``
     - -3.543
     - -0.051
     - -3.429
     - +0.070
   * - ``sed_top_typical``
     - ``rst_n``, ``pclk``
     - +3.495
     - +5.731
     - -0.512
     - +1.735
   * - ``sed_top_typical``
     - ``presetn``, ``pclk``
     - -1.970
     - +0.266
     - -2.003
     - +0.244
   * - ``sed_top_fast``
     - ``rst_n``, ``clk``
     - -2.345
     - -0.020
     - -2.268
     - +0.060
   * - ``sed_top_fast``
     - ``rst_n``, ``pclk``
     - +2.352
     - +3.834
     - -0.337
     - +1.150
   * - ``sed_top_fast``
     - ``presetn``, ``pclk``
     - -1.301
     - +0.181
     - -1.320
     - +0.167
   * - ``sed_top_shift_slow``
     - ``rst_n``, ``scan_clk``
     - none
     - not written
     - -3.160
     - +3.081
   * - ``sed_top_shift_slow``
     - ``presetn``, ``scan_clk``
     - none
     - not written
     - -5.833
     - +0.409
   * - ``sed_top_shift_typical``
     - ``rst_n``, ``scan_clk``
     - none
     - not written
     - -1.774
     - +1.735
   * - ``sed_top_shift_typical``
     - ``presetn``, ``scan_clk``
     - none
     - not written
     - -3.265
     - +0.244
   * - ``sed_top_shift_fast``
     - ``rst_n``, ``scan_clk``
     - none
     - not written
     - -1.163
     - +1.150
   * - ``sed_top_shift_fast``
     - ``presetn``, ``scan_clk``
     - none
     - not written
     - -2.146
     - +0.167

Release 1.1 had no shift views. The read-back of the corrected C4 views, at
the ports' transitions::

  [handoff read sed_top func slow reset arcs] sed_top_slow rst_n from pclk: view +3.064 ns, strip +3.064 ns at u_core_reset_apb_sync.sync_q$_DFF_PN0_/RESET_B, difference +0.000 ns, clock insertion there 4.166 ns
  [handoff read sed_top func slow reset arcs] PASS: sed_top_slow.lib gives all 3 reset arcs within 0.01 ns of the strip's own timing
  [handoff read sed_top shift slow reset arcs] PASS: sed_top_shift_slow.lib gives all 2 reset arcs within 0.01 ns of the strip's own timing
  [handoff] wrote build/handoff/MANIFEST.csv, 30 views of commit 278d2e6847dae66fa3cad7f2cbbd8874223f122f

Every arc of the six corrected views matched to 0.000 ns. The same check
fails all nine arcs of C3's delivered views (by 1.47 to 6.16 ns) and all
fifteen of C4's views before the fix (by 1.48 to 6.23 ns), for example::

  handoff: sed_top_slow.lib has 3 reset arcs off the strip's own timing by more than 0.01 ns: presetn from pclk is -3.671 ns in the view and +0.384 ns in the strip; rst_n from clk is -6.126 ns in the view and +0.050 ns in the strip; rst_n from pclk is -0.990 ns in the view and +3.064 ns in the strip

The faulty case failed on its fault::

  [handoff credited reset arc] Error: handoff_read_reset_arcs.tcl, 215 handoff: sed_top_slow.lib has 1 reset arcs off the strip's own timing by more than 0.01 ns: rst_n from pclk is -0.936 ns
  [handoff credited reset arc] the read-back failed on the fault, as it must

All 61 faulty cases and 66 read-backs that must fail did so.

Open
----

* The reset arcs still follow the layout within the 12.195 ns bound, so a
  new layout can move ``rst_n``'s arc to ``pclk`` again. Holding it would
  take a tighter bound in the constraints and a new layout, which this run
  did not make.
* The views are written from the layout flow's form of the constraints,
  which times ``scan_en`` and the scan inputs. The reset arcs do not depend
  on that, but the other arcs were not compared with the sign-off form.
* The partition's views were not examined. Its constraints bound no port
  as asynchronous.
* The C3 "after" views were written in a scratch folder and are not
  delivered.
