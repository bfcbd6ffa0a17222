S3: strip with the 32-entry partition
=====================================

``make sed_top-gds`` rebuilt both levels from commit f8bd26e, in 2.5
minutes from synthesis to the merged GDS. Figures from the flow's own
extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
   * - global placement
     - -5.169 ns
     - +0.074 ns
   * - placement
     - +1.884 ns
     - +0.129 ns
   * - clock tree
     - +0.958 ns
     - +0.083 ns
   * - global route, repaired
     - +1.523 ns
     - +0.122 ns
   * - finish
     - +1.614 ns
     - +0.095 ns

The top has 13,816 cells of its own after synthesis. The partitions now
stand at a pitch of 368.0 um, which left channels of 30.82 um because the
origins were rounded up to the 0.92 um grid. That breaks the requirement
of 30 um at most, so the origins are now rounded down (commit cb5d5ad).
The strip is 5,579.80 x 1,014.56 um.

Flat timing (run F1) then showed the configuration lane's first register
3.5 mm from ``u_shank3``'s ``cfg_e`` pins, 0.28 ns over their budget. The
register was moved into the landing region (commit e44de61).
