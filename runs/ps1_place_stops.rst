PS1: the strip's place stage on faulty inputs
=============================================

``make place-stops-fail`` (commit 922299b) runs the unchanged
flow/top/place.tcl on four faulty copies of its input,
``scan_stitch.odb``, one for each of its stops. Each copy is made by a
script in tests/cases from the good database. The target passes only if
every case exits non-zero, with its own stop's ``place:`` message and no
placed database written. It runs in CI's top check.

Run on a working build at 922299b, whose strip is built from
the same sources as run C5's (the place stage's input came out
byte-identical to C5's), at 8 threads. The target took 19 seconds, 8 of
them in the four cases:

::

  [place stops] reset_pin: u_shank3/rst_n on the rst_n port's net rst_n
  [place stops] reset_pin: stopped in 0.7 s: place: u_shank3/rst_n is not on the core reset _01572_
  [place stops] inverted_reset: u_shank2/rst_n behind reset_fault_inverter on net8721
  [place stops] inverted_reset: stopped in 0.6 s: place: u_shank2/rst_n takes _01572_ inverted
  [place stops] port_buffer: rst_n dont-touch, with 3 loads
  [place stops] port_buffer: stopped in 0.8 s: place: rst_n has 3 loads, not one port buffer
  [place stops] pin_reach: placement blockage 2577.28 150.42 2607.28 254.32 beside the addr0 pins of u_sram2.u_macro, open at 2 tap cell columns
  [place stops] pin_reach: stopped in 5.8 s: place: 7 memory pin drivers lie over 20.0 um from their pins: sram_pin_driver11490 ... sram_pin_driver11496
  place stops: 4 stopped as expected, 0 failed, in 7.7 s

The cases
---------

- ``reset_pin``: ``u_shank3/rst_n`` moved from the core reset's tree to
  the raw ``rst_n`` port net.
- ``inverted_reset``: an inverter put between ``u_shank2/rst_n`` and its
  net.
- ``port_buffer``: the ``rst_n`` port net marked dont-touch, so that port
  buffering leaves it with its three loads.
- ``pin_reach``: a hard placement blockage 30 um wide beside the west
  ``addr0`` pins of ``u_sram2``, open over the two tap cell columns inside
  it, so that legalization pushes seven drivers up to 32.7 um from their
  pins. A blockage over the tap cells as well stops first on the
  legalizer's own row check, never reaching the stage's stop.

The target failing
------------------

With the dont-touch line taken out of the ``port_buffer`` case for one run
(not kept), the stage passed on that case and the target failed:

::

  [place stops] port_buffer: FAILED, the stage passed in 6.7 s: (no message)
  place stops: 3 stopped as expected, 1 failed, in 14.0 s
  make: *** [flow/top.mk:197: place-stops-fail] Error 1

A wrong expected text for ``reset_pin`` gave ``FAILED, stopped on another
stop``, and the blockage over the tap cells gave ``FAILED, stopped with no
place: message``. Neither was kept.

Seen and left
-------------

- If the westmost partition's reset came straight from the ``rst_n``
  port through buffers alone, the stage's walk back to the core reset's
  source finds no driver and stops on a Tcl error (``invalid command name
  ""``) instead of a ``place:`` message. Such a netlist still stops the
  stage, but without saying why. The stage was not changed, since that
  would change the strip's flow after its release.
- ``signal_tree`` does not test for a buffer with no output net on the
  reset tree; found by reading, not tried.
- The top's stage macros expand the router's command line, with its
  thread count, when make reads them, so every top stage starts with the
  default count; the stages then set the strip's 8 threads from
  ``TOP_THREADS``, as their logs show.
