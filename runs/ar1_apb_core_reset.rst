AR1: the APB side's view of the core reset
==========================================

Up to release 1.1.2, ``STATUS.core_reset`` and the write check of
``CONFIG`` and ``CONTROL`` read a second two-flop synchronizer of
``core_rst_n``, the ``pclk`` copy of ``rst_n`` that already holds the
handshake flops in reset. The APB reset cleared that second synchronizer
to "out of reset". The APB side therefore saw a core reset two ``pclk``
edges after the handshake was held, and it forgot a core reset in
progress whenever its own reset ended. A ``CONTROL`` write in that window
was acknowledged and then lost in the held handshake.

Commit 9e04fef makes the status bit and the write check read
``core_rst_n`` itself, and removes the second synchronizer and its two
flops. The Interface (APB registers) now gives the edges: an access
decided at any ``pclk`` edge from the first after ``rst_n`` falls to the
second after it rises sees the core in reset, one decided at the third
edge after the rise or later sees it out of reset, and an APB reset does
not change this.

The testbench run
-----------------

The run ``apb_resets`` (commits ae574dd to 8ce557e, merged in b5d65dd) is
listed behind ``apb`` at both levels, as ``+test=apb,apb_resets``, since
the sign-off takes at most twelve runs. It makes 9 trials of each case,
three each of a ``CONFIG`` write, a ``CONTROL`` write and a ``STATUS``
read, at random offsets:

1. an APB reset that ends inside a core reset of 1.3 to 2.1 us, with the
   access decided at the second edge after ``presetn`` rises;
2. ``rst_n`` falling 15 to 85 ns before the edge that decides the access;
3. an APB reset alone, with the core running;
4. an access at the second or at the third edge after ``rst_n`` rises, at
   the end of every core reset of cases 1 and 2.

Each trial checks the completion edge, ``apb_pslverr``, the read data and
``CONFIG`` read back, and then runs traffic against the model, so that the
core is seen to hold the configuration that the register says. The same
commits replace the testbench's view of the core reset from ``pclk``,
which allowed either answer for 600 ns after ``rst_n`` fell, 800 ns after
it rose and 600 ns after any change of ``presetn``, with the per-edge view
of the Interface. Only a change of ``rst_n`` less than 15 ns before the
edge that counts leaves either answer open.

Results
-------

With ``rtl/top/sed_apb_regs.sv`` of commit dc50d4d (release 1.1.2's RTL)
in place of the mended file, ``+test=apb_resets`` failed with 54
failures. Cases 1, 2 and 4 failed and case 3 passed, as it must on that
RTL. Some of the lines::

  BENCH FAIL CONFIG write at edge 2 after presetn rises inside a core reset: CONFIG write of 0f0b00e0 completed with pslverr 0, expected 1
  BENCH FAIL CONFIG write at edge 2 after presetn rises inside a core reset: read of 004 gave 0f0b00e0 (pslverr 0), expected 06060141
  BENCH FAIL CONTROL write at edge 2 after presetn rises inside a core reset: CONTROL write of 1 completed with pslverr 0, expected 1
  BENCH FAIL STATUS read at edge 2 after presetn rises inside a core reset: STATUS reads 00000002 (pslverr 0), expected 00000003 in bits ffffffff
  BENCH FAIL CONFIG write at the first edge, 49.97 ns after rst_n fell: CONFIG write of 01080080 completed with pslverr 0, expected 1
  BENCH FAIL STATUS read at the first edge, 20.82 ns after rst_n fell: STATUS reads 00000002 (pslverr 0), expected 00000001 in bits fffffffd
  BENCH FAIL 54 failures in test apb_resets

With the tighter view, the runs ``resets`` (20 failure lines) and
``random_resets`` (9) also fail on that RTL. Both passed it before.

On the mended RTL (commit 8ce557e) the run passes in 4.7 s, and with
``apb`` in 6.8 s. It also passes with seeds 2 to 9, from three random
start states and from all ones, and in four states. Every listed run
passes, one at a time. Together they take 50.7 s, against 44.5 s at
commit bdc1115, and the sign-off asks for 40 s.

The planted fault ``tests/cases/bench_core_reset_status.sed`` puts the
second synchronizer back on a copy of the mended file. ``make
bench-fails`` builds the testbench on it and runs ``+test=apb,apb_resets``,
which fails with 48 failures, the first::

  BENCH FAIL CONFIG write at edge 2 after presetn rises inside a core reset: CONFIG write of 0f0b00e0 completed with pslverr 0, expected 1

What the run leaves out
-----------------------

* ``STATUS.config_busy`` is not checked at the edges around a reset.
* No core reset of ``apb_resets`` falls during traffic. Such resets are
  driven by ``resets`` and ``random_resets``.
* In each trial the access at the fall and the one at the release are of
  the same kind.
* The testbench cannot place a rise of ``rst_n`` within 1 ns before a
  ``pclk`` edge, and reports it as a failure. No listed run does so.
* The twelve runs take 50.7 s together, over the 40 s that the sign-off
  asks for.

The path that the Interface's 15 ns rests on, from ``rst_n`` through the
clear arc of the ``pclk`` synchronizer to the response registers, is
timed by ``make check-reset-response`` on the routed strip (run C6).
