BP1: the bus plan's tables of release 1.1.2
===========================================

``make doc-figures DOC_RUN="C5 (commit 20be955)"`` at commit 9872551, in a
clone whose ``build/`` held run C5's finished build, the layouts that
release 1.1.2 (commit 5c66f1e) hands over. It builds nothing and took
34 seconds. It wrote the clock and view tables as before and, new, the
bus plan's three tables in ``build/doc_figures/bus_plan.rst``
(scripts/bus_plan_doc.py), which doc/bus_plan.rst now holds:

- Feedthrough pins, from the partition's LEF abstract and slow timing
  view: history 36 west and 48 east pins, events 96 and 128, configuration
  15 and 15, all on met3. All 147 west bus pins lie at the y of their east
  partner, and all 191 pins that the partition drives onto a bus have a
  clock-to-output arc alone.
- Segments, timed by the bus plan check's own scripts in sessions of
  ``make doc-figures``: layers, repeaters, and setup and hold at ss and ff
  in the ``func`` mode.
- Event latency, 7 cycles on every shank on the RTL (the sign-off
  testbench's ``latency`` run of C5), on the synthesized netlists and on
  the routed netlists.

The bus plan's least slacks as the document gives them::

  bus plan doc: least setup at ss +2.903 ns, u_shank3 to landing
  bus plan doc: least hold at ss +1.187 ns, u_shank3 to writer 1
  bus plan doc: least setup at ff +9.028 ns, u_shank3 to landing
  bus plan doc: least hold at ff +0.351 ns, u_shank3 to landing

Against the bus plan check
--------------------------

The segment slack files of ``make doc-figures`` are byte-identical to
those that ``make check-bus-plan`` wrote in C5's ``make signoff``
(``build/checks/final/bus_plan``), and so is the layer and repeater file.
The check's table, which gives setup at ss and hold at ff, reads:

::

  Segment                Layers                   Repeaters       Worst setup (ns)        Worst hold (ns)
  u_shank0 to u_shank1   li1,met1,met2,met3,met4          1      7.195 (func slow)      0.533 (func fast)
  u_shank1 to u_shank2   li1,met1,met2,met3,met4          1      7.198 (func slow)      0.532 (func fast)
  u_shank2 to u_shank3   li1,met1,met2,met3,met4          1      7.201 (func slow)      0.530 (func fast)
  u_shank3 to landing    li1,met1,met2,met3,met4         17      2.903 (func slow)      0.351 (func fast)
  landing to framer      li1,met1,met2,met3,met4         13      6.215 (func slow)      0.564 (func fast)
  u_shank3 to writer 0   li1,met1,met2,met3,met4          4      8.090 (func slow)      0.419 (func fast)
  u_shank3 to writer 1   li1,met1,met2,met3,met4          7      7.522 (func slow)      0.377 (func fast)
  u_shank3 to writer 2   li1,met1,met2,met3,met4          6      7.347 (func slow)      0.547 (func fast)
  u_shank3 to writer 3   li1,met1,met2,met3,met4         11      6.524 (func slow)      0.644 (func fast)

Every row agrees with the document's table. The hops between partitions
now use met4 as well (met1 to met3 in run C1).

Faulty inputs
-------------

The table writer stops on an input that it cannot read. Run by hand on
C5's files:

- a routed latency log without shank 2: ``bus plan doc: FAILED:
  /tmp/bpd/cut.log gives the latency of shanks [0, 1, 3], not of all 4``;
- a slack file with a hold figure replaced by ``x``: first ``could not
  convert string to float: 'x'``, which did not say where, so commit
  b7f2a1e names the line: ``bus plan doc: FAILED: /tmp/bpd/bad_fast.tsv:1:
  cannot read the slacks of u_shank0 to u_shank1``.

``make doc-figures`` also stops before any session when an input file or
the sign-off testbench's latency log is missing. These faulty cases are
not part of a make target: the tables are a report, and the check that
judges the segments is ``make check-bus-plan``, whose faulty case is in
``make checks-fail``.

Rerun
-----

Commits 141e43b and 2f47eac share the segment sessions' make macro with
the bus plan check and the Liberty pin walk with the view report. ``make
doc-figures`` on the same build after them wrote the same bus plan tables
and view reports, and ``make -n check-bus-plan`` expands as before.
