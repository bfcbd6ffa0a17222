V2: the partitions balanced to their mean register arrival
==========================================================

The flat check of release 1.1 missed hold by 9 ps at ``snip_valid`` at ff,
in every mode. The top's output ports are timed from the strip-wide mean
clock arrival, and the partitions hold most of the strip's registers. The
top balanced the partitions' ``clk`` pins to the insertion that the
partition's view gives for the sharpest edge (the first entry of
``max_clock_tree_path``, 1.642 ns at ss), and padded their feed with delay
cells. On run C3's layouts the partitions' registers then sat after the
top's, and the strip-wide mean with them:

.. list-table:: Mean register arrival against the top's, flat check, func mode
   :header-rows: 1

   * - Layout
     - ss
     - ff
     - Flat hold at ff
   * - C3 (release 1.1)
     - +0.058 to +0.061
     - +0.138 to +0.140
     - -0.009 (``snip_valid``)
   * - trial 1: mean table, clock buffer pads
     - +0.17
     - +0.05
     - +0.019
   * - trial 2, commit 2e1a2e5: as trial 1, aimed 0.14 ns early
     - -0.003 to 0.000
     - -0.011 to -0.010
     - +0.061

The C3 row comes from the flat check of commit fd26a9a on C3's inputs, the
trial 2 row from the same check on the layouts of commit 2e1a2e5 (``make
checks``). Trial 1 was read by a probe script outside the repository that
averaged every seventh register, so its figures are rounded.

Cause and fix
-------------

Three things stood between the view's figure and the routed layout:

- The partition's mean register arrival, midway between early and late,
  is 1.52 ns at ss for the 0.07 ns transition that its ``clk`` pin sees.
  The view's clock tree path gives 1.67 ns there, a derated figure and not
  the mean. The partition's abstract
  sessions now write the mean as a table over the ``clk`` transition
  beside each view (``sed_shank_CORNER.arrival``), and the top's tree reads
  it at each instance's transition.
- Delay cells scale by about 2.5 from ff to ss and the clock trees by
  about 2.8, so a feed balanced at ss with 3.2 ns of delay cells arrived
  late at ff. The feed is now padded with ``clkbuf_2`` alone, 20 of them.
- The placement estimate prices the top's long trunk higher than
  extraction does (``trunk_estimate_excess``), and the partitions' feed
  much less so. Balanced on the estimate in trial 1, the partitions came
  0.17 ns (ss) and 0.05 ns (ff) after the top once routed. The feed is now
  aimed 0.14 ns early at ss (``shank_feed_lead`` in the top's settings),
  which leaves both corners within 11 ps.

The strip's ECO gap g was raised from 0.04 to 0.045 ns in the same commit,
since run C3's correlation measured 0.045 ns in shift mode at ss. The
correlation of the trial 2 layout gives a widest hold gap of +0.039 ns at
the top (``make correlation-sed_top``).

Other figures of trial 2
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - C3
     - Trial 2
   * - top sign-off setup at ss
     - +1.457
     - +1.584
   * - top sign-off hold
     - +0.134
     - +0.142
   * - flat setup at ss
     - +0.587
     - +0.587
   * - flat hold, func, shift and capture at ff
     - -0.009, -0.009, -0.009
     - +0.061, +0.115, +0.115
   * - hops between neighbours, hold at ff
     - +0.530
     - +0.530
   * - least lane budget margin
     - 2.413 late, 0.189 early
     - 2.413 late, 0.189 early
   * - ``clk`` pin spread, ss and ff, worst mode
     - 2.7 ps, 1.4 ps
     - 2.9 ps, 1.4 ps
   * - bus plan, least setup and hold
     - +2.765, +0.344
     - +1.883, +0.361
   * - event latency on the routed netlists
     - 7 cycles every shank
     - 7 cycles every shank
   * - hold buffers added by the strip's ECO
     - 816
     - 986

The bus plan's least setup fell by 0.88 ns, on the segment from
``u_shank3`` to the landing. Its worst path now ends at
``u_event_landing.merge_record_q[9]`` behind a 1.18 ns hold delay cell. The
hold path there runs inside the landing, from ``g_stage[2].record_q[9]``,
whose gate branch is 0.43 ns earlier at ff than the merge register's. The
tree builder balances gated branches only coarsely, and the two branches
came out further apart than in C3. The segment keeps 1.88 ns of setup, and
no limit binds it. The top's sign-off setup and hold both improved, because
the lines between the levels no longer carry the partitions' lag.

Not done
--------

The feed's advance of 0.14 ns is a measured correction for the placement
estimate of this floorplan. A change to the trunk or the spine needs it
measured again: the flat check prints each partition's mean against the
top's for that.
