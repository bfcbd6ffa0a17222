CP1: capture timing of both levels and across them
==================================================

This run timed the capture mode (``test_mode`` 1, ``scan_en`` 0,
``scan_clk`` on both trees) for the first time, on the routed partition and
strip of commit 01bf40f. The constraints and checks come from commit
adc2860. You repeat it with ``make check-capture-timing check-flat-timing``
and ``make check-capture-timing-fails``. Every slack comes from the checks'
own extraction (the kit's maximum RC rules at ss, minimum at ff).

Results
-------

Capture passes at both levels and across them. No path fails, so the
layouts were not changed.

.. list-table::
   :header-rows: 1

   * - Timing
     - ss setup (ns)
     - ss hold (ns)
     - ff setup (ns)
     - ff hold (ns)
   * - ``sed_shank`` alone
     - +0.214
     - +0.360
     - +1.106
     - +0.050
   * - ``sed_top`` alone
     - +4.908
     - +0.314
     - +9.564
     - +0.042
   * - flat strip
     - +4.908
     - +0.314
     - +9.564
     - +0.048
   * - ``clk`` to ``pclk`` handshakes, ``sed_top``
     - +47.377
     - +0.512
     - +48.895
     - +0.113
   * - ``pclk`` to ``clk`` handshakes, ``sed_top``
     - +42.566
     - +4.070
     - +47.439
     - +1.366

The partition's worst setup path is the ``scan_out[2]`` lock-up latch,
whose port budget is the same half period as in shift. The strip's worst
setup path is the ``rst_n`` bound of one core period (run H1). The
thinnest handshake is the counter snapshot into ``u_apb_regs.counters_q``
at ff::

  scan_clk   scan_pclk  hold       0.113  u_apb_regs.counters_q[26]$_DFF_PP0_/D

In the flat timing the partition hops have at least +0.376 ns of hold, and
the lane budgets hold at all four positions with +1.249 ns late and
+0.081 ns early, as in shift.

Capture against shift
---------------------

The two test modes give the same figures. A comparison of every endpoint
of the flat strip (46,672 hold and 46,678 setup endpoints at each corner)
found no difference in slack. The kit's ``sdfxtp``, ``sdfrtp`` and
``sdlclkp`` views give their setup and hold checks at ``D``, ``SCD`` and
``GATE`` no condition on ``SCE``, so the timer checks the functional
inputs while ``scan_en`` is 1 as well. The shift mode, and the ECO's shift
scenes at the top, therefore already covered the capture hold of the
handshakes. The capture check keeps that cover explicit, in case a later
view or timer drops the checks that a held ``scan_en`` makes void.

Bad case
--------

Two ``clkdlybuf4s50_1`` cells in front of the ``scan_clk`` input of the
``pclk`` root mux delay only the test-mode ``pclk`` tree. The faulty top's
parasitics are estimates, because the two cells are not routed. With the
same estimates and no cells the handshake has +0.243 ns at ff. With the
cells both checks fail::

  [capture timing bad case] level: FAIL hold slack -0.416 ns from scan_clk to scan_pclk at u_apb_regs.counters_q[26]$_DFF_PP0_/D
  [capture flat timing bad case] flat: FAIL hold slack -0.416 ns

On the same faulty top the functional mode passes (+0.115 ns hold at ff)
and the shift mode fails on the same endpoint, as the section above
expects.

What was not checked
--------------------

- The bad case checks the top alone and the flat strip. No faulty
  partition was made for the partition's capture check.
- Capture at the typical corner was not timed.
- The capture port budgets (10 ns and 0 ns) are the shift mode's. They
  are not limits of the specification and were not derived from a tester.
- A whole sign-off run was not made. Sign-off's ``sdc``, ``constrained``
  and ``exceptions`` groups passed on the partition with its new capture
  branch in the constraints.
