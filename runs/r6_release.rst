R6: release run of release 1.1.3
================================

Run R6 applied the release bars with ``signoff run CONFIG -j 8 --release``
to C6's build, in C6's clone checked out at the release commit 8f4cabe,
which adds C6's runs/signoff.csv, pending rows and document figures to
the built commit c9054e9. The
partition's run went first and the strip's followed it alone. They took
18 and 21 minutes.

Verdicts::

  SIGNOFF FAIL sed_shank (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL sed_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Under the release bars every open item is a failure, so the mutation bars
fail both levels, and the strip's ``levels`` follows the partition's
verdict. ``record`` passes at both levels against runs/signoff.csv of C6.

Hand-off
--------

``make handoff`` in the same clone, beside the partition's release run,
wrote 30 views of commit 8f4cabe and read every one back. Each reset arc
of the strip's views matched the strip's own timing of its path within
0.001 ns. At ss::

  sed_top_slow presetn from pclk: view +0.276 ns, strip +0.276 ns at u_apb_reset_sync.meta_q$_DFF_PN0_/RESET_B, difference +0.000 ns, clock insertion there 4.128 ns
  sed_top_slow rst_n from clk: view -0.126 ns, strip -0.127 ns at u_core_reset_sync.sync_q$_DFF_PN0_/RESET_B, difference +0.000 ns, clock insertion there 6.029 ns
  sed_top_slow rst_n from pclk: view +2.576 ns, strip +2.576 ns at u_core_reset_apb_sync.sync_q$_DFF_PN0_/RESET_B, difference +0.000 ns, clock insertion there 4.128 ns

``make handoff-fails`` then stopped the read-back on every faulty view (66
read-backs that must fail), the credited reset arc among them (``rst_n
from pclk is -1.424 ns`` in the faulty slow view). ``make checks-fail``
saw every project check fail on its faulty input, the new reset response
check among them, at a bound of 1 ns::

  reset response: FAIL u_apb_regs.pslverr_q$_SDFF_PP0_/D sees rst_n 6.705 ns after it falls, over 1.000 ns

Correlation (run E3)
--------------------

``make signoff-timing-sed_top correlation-sed_top`` on C6's build, in the
same clone, beside the partition's release run. The partition's layout is release
1.1.2's, so its correlation of run E2 (widest hold gap +0.043 ns against
its 0.08 ns) stands and was not run again::

  sed_top func ss hold: 62 endpoints, gap -0.136 to +0.036 ns (flow minus sign-off)
  sed_top func ff hold: 63 endpoints, gap -0.132 to +0.026 ns (flow minus sign-off)
  sed_top shift ss hold: 65 endpoints, gap -0.234 to +0.036 ns (flow minus sign-off)
  sed_top shift ff hold: 72 endpoints, gap -0.097 to +0.026 ns (flow minus sign-off)
  sed_top: widest hold gap +0.036 ns; rows in build/correlation/sed_top/summary.csv and endpoints.csv

The widest gap, on ``u_history_writer1.g_word[0].data_q[4]/D`` at ss, is
within the ECO's g of 0.045 ns, and at ff, where the ECO's aim binds, it
is +0.026 ns on ``u_history_writer0.g_word[1].address_q[7]/SCD``. The
setting is unchanged.

Documents
---------

``make doc-figures DOC_RUN="C6 (commit c9054e9)"`` in the same clone
wrote the bus plan's tables and the view and clock reports from which
doc/bus_plan.rst and doc/integration.rst take run C6's figures.
