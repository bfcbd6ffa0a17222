V4: shift-mode timing views of the strip
========================================

``make handoff`` and then ``make handoff-fails`` at commit 52b2e6e, on a
copy of run C3's build (release 1.1), with ``TOP_THREADS=2 SHANK_THREADS=2
HANDOFF_THREADS=2``. Both commands ended with exit 0. The shift views had
been written on the same build in earlier passes of this work, by the
abstract script as committed in 1d606fa and unchanged since, and this pass
found them up to date. No layout stage ran in any pass. The strip's three
functional abstract sessions ran again because their script had changed,
and their Liberty views, LEF, netlist and SPEF came out byte for byte as
C3's. So did the 24 hand-off views of release 1.1, compared by SHA-256.

Cause
-----

The strip's Liberty views are written from the functional constraints,
which hold ``scan_clk`` and ``test_mode`` at 0. They carry no arc on either
port, and the scan ports have arcs only to ``clk`` and ``pclk``. An
integrator who times scan shift at the strip's boundary from its Liberty
view therefore cannot.

Fix
---

The abstract script now takes a mode. In the shift mode it reads the shift
constraints without their driving cells, which hold ``test_mode`` and
``scan_en`` at 1, on the parasitics that the functional session of the
same corner extracted, and writes ``sed_top_shift_CORNER.lib`` with the
library ``sed_top_shift_CORNER``. Only the functional sessions write the
LEF, the SPEF and the netlist. ``write_timing_model`` took the clocks
behind the root muxes (``scan_pclk`` is generated at the ``pclk`` mux)
without an error, and its log held only the tied-pin warning that the
functional sessions also give, so the script needed no other change. A
fast shift session repeated into a scratch folder wrote the same file.

``make handoff`` copies the three views, reads each back and lists them in
``MANIFEST.csv`` with their corner and the mode ``shift``. The timing view
read-back takes the mode too. For a shift view it requires exactly one
clock on a port in the shift constraints, a setup and a hold arc from
``scan_clk`` at every scan input and an arc from it at every scan output.
``scan_en`` is left out only while the shift constraints hold it.

Results
-------

Arcs at the scan ports, worst over each group at 0.1 ns transition and
0.020 pF (``scripts/view_report.py``, as ``make doc-figures`` prints them)::

  view: sed_top_shift_slow
  scan_apb_in    scan_clk  hold_rising              1    5.213    5.239
  scan_apb_in    scan_clk  setup_rising             1   -4.330   -4.220
  scan_apb_out   scan_clk  falling_edge             1    7.462    7.805
  scan_in        scan_clk  hold_rising              8    4.287    4.960
  scan_in        scan_clk  setup_rising             8   -3.983   -3.083
  scan_out       scan_clk  falling_edge             8    7.744    8.802
  view: sed_top_shift_fast
  scan_in        scan_clk  hold_rising              8    1.716    1.957
  scan_in        scan_clk  setup_rising             8   -1.617   -1.332
  scan_out       scan_clk  falling_edge             8    2.833    3.175

Read-back of the slow view (typical and fast give the same lines at their
corners)::

  [handoff read sed_top_shift_slow.lib] sed_top_shift_slow.lib: library sed_top_shift_slow at 1.6 V and 100.0 C, as sky130_fd_sc_hd__ss_100C_1v60
  [handoff read sed_top_shift_slow.lib] sed_top_shift_slow.lib pins against the ports of sed_top.v: all 221 match
  [handoff read sed_top_shift_slow.lib] sed_top_shift_slow.lib: 396 arcs, clocks scan_clk, 22 pins without an arc: apb_pready clk pclk scan_en test_mode {apb_pwdata[31]} ... {apb_pwdata[1]}
  [handoff read sed_top_shift_slow.lib] sed_top_shift_slow.lib: scan_clk arcs at all 18 scan ports, held scan_en, test_mode
  [handoff read sed_top_shift_slow.lib] PASS: sed_top_shift_slow.lib read and linked
  [handoff] wrote build/handoff/MANIFEST.csv, 27 views of commit 52b2e6e05bf67b7cc8f5c7c380bca211c241b2ed

.. list-table::
   :header-rows: 1

   * - Figure
     - R2, 7e08bf4
     - V4, 52b2e6e
   * - hand-off views
     - 24
     - 27
   * - strip Liberty views with arcs on ``scan_clk``
     - 0 of 3
     - 3 of 6
   * - scan ports with ``scan_clk`` arcs in each shift view
     -
     - 18 of 18
   * - faulty cases
     - 40
     - 46
   * - read-back runs that must fail
     - 44
     - 50

Faulty cases
------------

Every case failed on its fault in ``make handoff-fails``:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Result line
   * - ``no_scan_out_arcs``
     - ``sed_top_shift_slow.lib`` without the timing groups of
       ``scan_out[7:0]``
     - ``sed_top_shift_slow.lib misses 8 arcs of scan_clk at scan ports,
       such as scan_out[0] (Reg Clk to Q), ...``
   * - ``no_scan_hold``
     - ``sed_top_shift_fast.lib`` without the hold arc of ``scan_apb_in``
     - ``sed_top_shift_fast.lib misses 1 arcs of scan_clk at scan ports,
       such as scan_apb_in (hold)``
   * - ``func_as_shift``
     - ``sed_top_typical.lib`` delivered as ``sed_top_shift_typical.lib``
     - ``sed_top_shift_typical.lib is library sed_top_typical at 1.8 V and
       25.0 C, ...``
   * - ``func_sdc_as_shift``
     - ``sed_top_func.sdc`` delivered as ``sed_top_shift.sdc``
     - ``sed_top_shift.sdc creates 2 clocks on ports (clk, pclk), not one``
   * - ``renamed_scan_ports``
     - every ``scan_*`` port renamed in ``sed_top.v`` and
       ``sed_top_shift_slow.lib``
     - ``sed_top.v has no scan port to check in sed_top_shift_slow.lib``
   * - ``unknown_mode``
     - the good views read back in the ``capture`` mode
     - ``unknown mode 'capture' of the timing view read-back``

The abstract script's two new guards were run once by hand on the C3
layout, outside ``make``, and both stopped the session: ``abstract: unknown
mode 'capture'``, and ``abstract: .../sed_top_slow.spef is missing, so the
slow shift view has no parasitics`` for a shift session without the
functional session's SPEF.

Open and not run
----------------

* Every figure of the shift views rests on the memories' typical view and
  is an estimate, as in the functional views.
* The abstract sessions of both modes read the constraints before the
  parasitics, while the delivered constraints are resolved with them, and
  the port budgets count from the register nearest the mean clock arrival.
  A scratch pass that read the parasitics first wrote the slow and fast
  shift views byte for byte as these, so the order does not move them. The
  typical view and the functional views were not tried.
* The read-back requires the kind of each scan port arc, not its value. A
  shift view written from wrong budgets would pass. No chip-level timing
  of a tester path was run with the views.
* ``scan_en`` has no arc in any shift view, because it is held. Its change
  between shift and capture is timed by no view, as before.
* ``apb_pready`` has no arc in the shift views. It is taken to be constant
  while ``test_mode`` holds the APB logic out of reset, which was not
  checked beyond the timer's report that no path passes it.
* ``make doc-figures`` ran in full on the same build at commit 6e7bed1 and
  printed the shift tables above. It now needs the shift views, so on a
  build of release 1.1, which has none, it stops and names them.
* ``make signoff`` was not run, because nothing in its path changed. The
  partition has no shift view.

Design review row
-----------------

Text for a V4 row of the design review:

* Failing case: an integrator times scan shift at the strip's boundary
  from its Liberty view and finds no arc on ``scan_clk`` or
  ``test_mode``, because the views are written from the functional
  constraints. The 17 ``apb_pwdata`` bits that no register takes have no
  arc, and nothing said so for shift.
* Severity: medium.
* Fix: shift-mode views ``sed_top_shift_slow.lib``,
  ``sed_top_shift_typical.lib`` and ``sed_top_shift_fast.lib`` from the
  shift constraints, with ``test_mode`` and ``scan_en`` held at 1, in
  ``make handoff`` and its manifest. Their read-back requires ``scan_clk``
  arcs at all 18 scan ports. The integration notes name these views and
  the shift constraints for shift, and list the 17 bits that have no arc
  in any view.
* Covered by: run V4, where ``make handoff`` read the three views back
  with arcs at every scan port and ``make handoff-fails`` saw the six
  faulty shift cases fail.
