C6: clean sign-off of release 1.1.3
===================================

One ``make signoff SIGNOFF_FLAGS=--record`` of commit c9054e9, in a fresh
clone with an empty build folder and the pinned thread counts (the strip's
stages at 8, its synthesis at 4). It took 48 minutes, with a CI
run beside it. The partition's layout is that of release 1.1.2: its
sign-off figures are run C5's to the last digit. The strip was laid out
again from the new RTL (run AR1). A working build made before this run,
from 9e04fef with the floorplan changes of 23197cb in its working tree,
gave the same final DEF of both levels and the same synthesized netlist,
byte for byte, and the probes below were made on copies of it.

Verdicts::

  SIGNOFF OPEN sed_shank (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN sed_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

The mutation verdicts are those of run C5: 22 of 30 and 12 of 20 at the
partition, 26 of 30 and 13 of 20 at the strip, against bars of 26 and
14. runs/signoff.csv comes from this run.

The strip's routing at the new netlist
--------------------------------------

The unchanged flow stopped in the strip's route stage. The first global
route ended with one gcell edge one track over its adjusted capacity, at
x 5,168 to 5,175 um, y 552 to 559 um, where the last memory column's east
edge (x 5,172.7 um) meets the middle channel's exit::

  violation type: Vertical congestion
  	srcs: net:clknet_10_6_0__01551_ net:clknet_5_3_0__01555_ net:net13658 net:net4345 net:net4449 net:net4797 net:net7385 net:net9029
  	comment: capacity:7 usage:8 congestion:1

The memory covers two thirds of that column of gcells. The eight nets
come out of the channel and climb north along the edge to cells placed
flush with it, at x 5,174 to 5,178 um, among them the memories' read
clock gates and the history writers' frame flops. Release 1.1's layouts
had overflowed near x = 5,175 um in the same way (run A1). Soft blockages
7 um wide now keep that edge clear north and south of the channel exit,
and the floorplan check and its bad case count them (commit 23197cb).

The first global route then passed, but the route stage's repair left one
edge one track over, inside the east logic region at x 5,258 um, y 759 um,
on the region's mux and slew buffer nets. The region's cells filled 60 to
75% of every bin of 20 by 100 um, against a placement density of 0.55,
and the tightest area was at 110% of what detailed routing can fill. Run
C5's layout, rebuilt here from commit dc50d4d, stood at 109% there and
passed. These were tried at global route, each from the same stage:

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - a full global route again after repair, in place of the incremental update
     - 1 edge over, same area
   * - routability-driven global placement
     - 20 edges over in the first route
   * - the same with its density cap at 0.65
     - 24 edges over, over the last column's north margin
   * - the east region starting 30 um from the last column
     - 13 edges over in the first route, at the column's north corner
   * - the east region starting 35 um from the last column
     - no overflow in either route, tightest area 109%
   * - 45 um and 35 um at placement seeds 2 and 3
     - 1 and 44 edges at seed 2, 198 and 385 at seed 3

The region now starts 35 um east of the column. The seeds were tried only
to see how far the result depends on the placement's start: the strip's
routing is near its limit at the east end and over the last column, and
another netlist can overflow again. The project's seed stays 1.

The partitions' feed
--------------------

The feed is aimed 0.195 ns before the top's mean at ss, an advance set on
release 1.1.2's layout. On the new layout the partitions' registers come
71 to 75 ps before the top's mean at ss and 19 to 20 ps before it at ff.
Two probes on the same placement, with the tree and everything after
built again, gave:

.. list-table::
   :header-rows: 1

   * - Advance of the feed (ns)
     - Partitions against the top's mean, ss / ff (ps)
     - Flat hold, ``func`` / ``shift`` at ff (ns)
   * - 0.195 (kept)
     - -71 to -75 / -19 to -20
     - +0.058 / +0.121
   * - 0.125
     - +39 to +42 / +23 to +24
     - +0.065 / +0.130
   * - 0.150
     - +82 to +85 / +32 to +33
     - +0.123 / +0.146

The tree does not follow the advance in proportion, so the setting was kept and
the balance is listed in the release notes. Flat hold
in the ``func`` mode is set by ``scan_out[7]`` behind its lock-up latch,
not by the balance.

Figures against release 1.1.2
-----------------------------

Slacks are in ns, setup at ss and hold at ff. Sign-off figures come from
the sign-off command, the others from the project's checks in the same
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - C5 (release 1.1.2)
     - C6 (release 1.1.3)
   * - partition setup, hold (sign-off)
     - +0.443, +0.157
     - +0.443, +0.157
   * - strip setup, hold (sign-off)
     - +1.930, +0.148
     - +1.779, +0.133
   * - flat setup, ``func``
     - +0.587
     - +0.587
   * - flat setup, ``shift`` and capture
     - +8.532
     - +9.594
   * - flat hold, ``func`` / ``shift`` / capture
     - +0.146 / +0.146 / +0.146
     - +0.058 / +0.121 / +0.122
   * - capture, top: setup, hold
     - +8.532, +0.151
     - +9.594, +0.134
   * - capture, partition: setup, hold
     - +0.310, +0.160
     - +0.310, +0.160
   * - hops between partitions, least hold
     - +0.530
     - +0.530
   * - lane budgets, least margin at ss (late, early)
     - 1.054, 0.864
     - 1.034, 0.864
   * - partitions' mean register arrival against the top's, ss / ff
     - +10 to +14 ps / -8 to -9 ps
     - -71 to -75 ps / -19 to -20 ps
   * - ``clk`` pin spread, ss / ff
     - 3.7 / 1.8 ps
     - 3.4 / 1.6 ps
   * - bus plan, least setup / hold
     - +2.903 / +0.351
     - +2.933 / +0.359
   * - partition clock insertion
     - 1.856
     - 1.856
   * - IR drop, partition / strip
     - 0.008% / 0.30%
     - 0.008% / 0.30%
   * - event latency
     - 7 cycles on every shank
     - 7 cycles on every shank
   * - hold cells of the strip (``make hold-buffers``)
     - 1,543
     - 1,887
   * - ``rst_n`` to the APB response registers (``make check-reset-response``)
     - not timed
     - 6.705 ns, bound 12.195 ns
   * - power: partition, top's own cells, strip (sign-off, tt)
     - 1.565, 6.258, 45.32 mW
     - 1.565, 6.350, 45.42 mW (targets 3.0, 6.7, 60)

The strip's sign-off setup is now set by the output ``evt_data[27]``,
where the ``snip_ready`` port buffer's delay cell set it in run C5.

Reset response
--------------

``make check-reset-response`` in this run, with the arrival at each
register's data pin, its setup and their sum, in ns at ss::

  sed_top, func mode, slow corner, inputs from build/checks/final/inputs, bound 12.195 ns
  u_apb_regs.pslverr_q$_SDFF_PP0_/D            6.445     0.260     6.705
  u_apb_regs.prdata_q[0]$_SDFF_PP0_/D          5.661     0.254     5.914
  PASS, both response registers see rst_n within 12.195 ns

Bus plan
--------

``make check-bus-plan`` in this run::

  Segment                Layers                   Repeaters       Worst setup (ns)        Worst hold (ns)
  -------------------------------------------------------------------------------------------------------
  u_shank0 to u_shank1   li1,met1,met2,met3,met4          1      7.195 (func slow)      0.533 (func fast)
  u_shank1 to u_shank2   li1,met1,met2,met3,met4          1      7.198 (func slow)      0.532 (func fast)
  u_shank2 to u_shank3   li1,met1,met2,met3               1      7.200 (func slow)      0.530 (func fast)
  u_shank3 to landing    li1,met1,met2,met3,met4         12      2.933 (func slow)      0.389 (func fast)
  landing to framer      li1,met1,met2,met3,met4         18      5.297 (func slow)      0.974 (func fast)
  u_shank3 to writer 0   li1,met1,met2,met3,met4          3      8.081 (func slow)      0.359 (func fast)
  u_shank3 to writer 1   li1,met1,met2,met3,met4          6      8.006 (func slow)      0.380 (func fast)
  u_shank3 to writer 2   li1,met1,met2,met3,met4          6      7.356 (func slow)      0.458 (func fast)
  u_shank3 to writer 3   li1,met1,met2,met3,met4          9      7.039 (func slow)      0.563 (func fast)

Hold cells
----------

::

  Hold buffers by endpoint class, fast corner, one corner a session, build/sed_top/finish.odb

  Class          Buffers    cts  route    eco  Ends  Worst hold   Launch  Capture    Late   Cells  Worst path
  -----------------------------------------------------------------------------------------------------------
  scan hops          887     58    299    530   562   0.164 shift   -0.050    2.435  +2.485   0.127  scan_apb_in to u_apb_regs.config_held_q[1]$_DFFE_PP_/SCD
  ports              146     18      7    121    75   0.142 shift   -0.050    2.436  +2.486   0.133  apb_pwdata[18] to u_apb_regs.config_q[8]$_DFFE_PP1P_/D
  bus segments       154      0    154      0   140   0.388 func    2.122    2.380  +0.258   0.126  u_shank3/evt_e_record[101] to u_event_landing.g_hold[0].record_q[11]$_DFF_P_/D
  landing             60      0      0     60    60   0.173 func    2.450    2.386  -0.065   0.052  u_event_landing.g_stage[4].record_q[15]$_DFF_P_/Q to u_event_landing.g_stage[5].record_q[15]$_DFF_P_/D
  memories             0      0      0      0
  other              640    103    137    400   396   0.185 func    2.438    2.438  +0.000   0.073  u_history_writer0.first_row_q[0]$_DFFE_PP_/Q to u_history_writer0.g_word[0].data_q[0]$_DFF_P_/D
  -----------------------------------------------------------------------------------------------------------
  total             1887

CI (run CI2)
------------

``.ci/run`` in a clean clone with an empty HOME passed at c9054e9, beside
this run, in 1,278 s, and alone at 9487e0e, which adds only records and
documents, in 1,157 s::

  [ci] bench-fails passed
  [ci] ci-top-check passed
  ci: 7 passed, 0 failed

Its planted faults now include the second status synchronizer::

  bench_fails: bench_core_reset_status failed as it must: BENCH FAIL CONFIG write at edge 2 after presetn rises inside a core reset: CONFIG write of 0f0b00e0 completed with pslverr 0, expected 1

Not run or not checked
----------------------

* The causes of the lower strip slacks at sign-off and of the larger
  number of hold cells were not examined one by one.
* ``make handoff`` and ``make correlation`` were run on this build after
  the sign-off (runs R6 and E3), not in it.
