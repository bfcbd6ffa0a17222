B1: testbench, coverage and mutants on the RTL
==============================================

The sign-off command ran the bench, coverage and mutants of the top on the
RTL of commit 30bd7e0 (48 window entries).

All eleven runs passed (16 of 16 items), in 80 s with the build. Figures:
``bench_snippets_per_frame`` 31.24, ``bench_event_latency_cycles`` 7,
``bench_event_latency_spread_cycles`` 0. Coverage passed (3 of 3 items).

Mutants failed: 22 of 30 caught over all modules (73%, against 85%), and
the control draw passed. Seven of the eleven survivors sat in window
entries 25 to 44 or in the free-entry picker's high bits, for example:

::

  survivor 6 (all): rtl/shank/sed_suppression_window.sv:42: bit 1 of a constant
    inverted in 'frame_gap <= 5'd4', in ... g_compare[38].frame_near
  survivor 92 (control): rtl/shank/sed_suppression_window.sv:79:
    u_shank3.u_suppression_window.write[25] stuck at 1

Reading them led to finding N4 of the design review: no input can fill the
window past about 17 entries. The window was set to 32 entries (commit
46f5c6f). The other survivors were a queue decision that depends on which
shank's frame number it reads (all shanks frame together), a memory chip
select that rewrites the same word one cycle later, an inverted clock on
one state-file clock gate, and the extractor's header push when its output
buffer is full, which no run reached.

The bench's own author also found two faults in the RTL that Verilator
from zero initial values does not show: records of frame 0 were lost from
a random start state, and a stale word's data turned to X while stalled in
the four-state simulator. Both were fixed in the RTL afterwards (run B2).
