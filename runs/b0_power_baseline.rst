B0: power breakdown of release 1.0 at the workload
===================================================

This run splits the strip's power at the workload before any clock is
gated, so that the gating of release 1.1 can start from the largest parts
and be measured against them. It is ``make power-breakdown`` at commit
c015560, on the layouts built at main 01bf40f, whose RTL and layouts are
those of release 1.0 (39aa36c): the partition's ``final.odb`` and the top's
``finish.odb``.

How the figures are made
------------------------

The bench's workload run (``+test=workload`` of ``tb/sed_tb.sv``, the run
that sign-off's power check uses) runs in the simulator on the routed
netlists of both levels, with the kit's cell models without timing and the
memory model ``tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v``. It passes,
ends after 85,245 cycles and dumps every net of the top and of the four
partitions. Every cycle, from one rising edge of ``clk`` to the next, then
gets one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Cycles
     - Rule
   * - frame
     - 3,348
     - a beat (a valid sample taken at an ADC port) in this cycle or in
       one of the 12 before it. The last write of a beat's samples reaches
       the memories eight edges after the beat.
   * - backlog
     - 14,322
     - not frame, and the extractor is busy or the output register holds
       a snippet word
   * - idle
     - 67,575
     - the rest, with reset and start-up

Each change in the dump is counted in the class of the cycle in which it
happens, and the time that a net spends high is split at the cycle edges.
No toggle is therefore made or lost where the classes meet, and the three
classes add up to the whole run: 82,039.0 nJ against 82,039.2 nJ. Changes
of one net within one time step count once, so glitches are not counted,
as in sign-off. The dump ends at the last change, 5.7 ns before the bench
finishes, which is 0.0005% of the run.

One SAIF file per class gives all 308,744 connected pins their activity.
The router's timing engine reads both netlists with their parasitics,
extracted at tt with the kit's nominal RC rules, and the functional
constraints. It then reports every cell's power at tt. The engine gives
any pin of a defined clock the clock's own rate and ignores the file there,
as a two-cell netlist showed, so the session removes the clocks once the
constraints have set drivers and loads. Clock gates are found by
structure. Gates and buffers are traced from the clock ports to the clock
pins, and each register is tied to the first gate above it. A gate belongs
to the state file when most of its registers are site words. Each memory's
clock pins are charged from their toggles and the Liberty's energy per
edge, and the rest of its power stays with the memory. mW below are
averaged over the whole run of 1,039.6 us.

By level and kind
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Kind
     - mW
     - frame
     - backlog
     - idle
   * - partition (mean of four)
     - ungated registers
     - 4.083
     - 0.170
     - 0.684
     - 3.229
   * -
     - state file gates
     - 0.226
     - 0.013
     - 0.036
     - 0.177
   * -
     - state file registers
     - 0.018
     - 0.013
     - 0.000
     - 0.005
   * -
     - clock tree ahead of the gates
     - 2.923
     - 0.115
     - 0.491
     - 2.317
   * -
     - logic
     - 0.041
     - 0.041
     - 0.000
     - 0.000
   * -
     - total
     - 7.292
     - 0.353
     - 1.211
     - 5.728
   * - top
     - ungated registers
     - 5.900
     - 0.238
     - 1.013
     - 4.649
   * -
     - other gates
     - 0.462
     - 0.018
     - 0.095
     - 0.348
   * -
     - registers behind other gates
     - 0.029
     - 0.002
     - 0.027
     - 0.000
   * -
     - clock tree ahead of the gates
     - 6.545
     - 0.257
     - 1.100
     - 5.189
   * -
     - logic
     - 0.434
     - 0.085
     - 0.348
     - 0.001
   * -
     - total
     - 13.371
     - 0.601
     - 2.584
     - 10.187
   * - memories (eight)
     - ``clk0`` pins (writes)
     - 18.115
     - 0.711
     - 3.044
     - 14.360
   * -
     - ``clk1`` pins (reads)
     - 18.115
     - 0.711
     - 3.044
     - 14.360
   * -
     - rest
     - 0.143
     - 0.006
     - 0.025
     - 0.112
   * - strip
     - cells and memories
     - 78.911
     - 3.439
     - 13.541
     - 61.930
   * -
     - with the limits' 4 mW a memory
     - 110.911
     -
     -
     -

The partitions differ by little: 7.289, 7.292, 7.292 and 7.293 mW from
``u_shank0`` to ``u_shank3``. The partition has no gate outside the state
file, and the top has none inside one. The netlists hold 384 state file
gates with 11,524 registers behind them (2,880 site words and one scan
lock-up latch a partition) and 197 other gates with 4,642 registers.

By unit
-------

In mW per partition and for the top, with each unit's clock gates and
gated registers. The clock tree ahead of the gates stands on a row of its
own.

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Ungated registers
     - mW
     - frame
     - backlog
     - idle
   * - clock tree
     - 273 cells
     - 2.923
     - 0.115
     - 0.491
     - 2.317
   * - suppression window
     - 736
     - 2.429
     - 0.106
     - 0.406
     - 1.917
   * - threshold unit (0.244 mW of it in the state file)
     - 147
     - 0.758
     - 0.078
     - 0.117
     - 0.563
   * - stations and lanes
     - 156
     - 0.521
     - 0.023
     - 0.087
     - 0.411
   * - event stage
     - 98
     - 0.342
     - 0.014
     - 0.057
     - 0.271
   * - config
     - 30
     - 0.110
     - 0.004
     - 0.019
     - 0.088
   * - beat counter
     - 28
     - 0.098
     - 0.005
     - 0.016
     - 0.077
   * - trough detector
     - 28
     - 0.096
     - 0.007
     - 0.015
     - 0.073
   * - scan lock-up latches
     - 7
     - 0.016
     - 0.001
     - 0.003
     - 0.012

.. list-table::
   :header-rows: 1

   * - Top unit
     - Ungated registers
     - mW
     - frame
     - backlog
     - idle
   * - clock tree (with the root muxes)
     - 311 cells
     - 6.545
     - 0.257
     - 1.100
     - 5.189
   * - history writers
     - 668
     - 2.307
     - 0.151
     - 0.377
     - 1.778
   * - extractor (0.061 mW in its four capture gates and their registers)
     - 449
     - 1.902
     - 0.081
     - 0.643
     - 1.178
   * - landing
     - 348
     - 1.145
     - 0.046
     - 0.192
     - 0.907
   * - queue (0.428 mW in its 191 entry gates)
     - 52
     - 0.620
     - 0.028
     - 0.105
     - 0.487
   * - core control
     - 134
     - 0.516
     - 0.020
     - 0.087
     - 0.409
   * - framer
     - 67
     - 0.292
     - 0.014
     - 0.073
     - 0.205
   * - APB (on ``pclk``)
     - 72
     - 0.030
     - 0.001
     - 0.005
     - 0.024
   * - reset synchronizers and the rest
     - 7
     - 0.013
     - 0.002
     - 0.002
     - 0.009

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Cycles
     - Energy (nJ)
     - mW over the run
     - mW while in the class
   * - frame
     - 3,348
     - 3,575.6
     - 3.439
     - 87.57
   * - backlog
     - 14,322
     - 14,078.3
     - 13.541
     - 80.60
   * - idle
     - 67,575
     - 64,385.1
     - 61.930
     - 78.12
   * - whole run
     - 85,245
     - 82,039.2
     - 78.911
     - 78.91

These figures are for cells and memories, without the limits' fixed 32 mW.
The strip draws 78.1 mW while idle and only 9.4 mW more during frames, so
idle cycles, 79% of the run, take 78% of the energy. Requests wait in the
queue for their age in 43,391 of the idle cycles. They sit in gated
registers and are not counted as work.

Comparison with sign-off
------------------------

Sign-off's figures are those of release run R1, read from its reports.

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off (mW)
     - B0 (mW)
     - Difference
   * - each partition
     - 7.24 (``u_shank0``)
     - 7.289 (``u_shank0``)
     - +0.6%
   * - top's own cells
     - 13.39
     - 13.371
     - -0.15%
   * - eight memories
     - 36.37
     - 36.374
     - 0.0%
   * - strip
     - 110.73
     - 110.911
     - +0.16%

Cell by cell against sign-off's report, the partition's registers and gates
agree to 0.3%. Its clock tree is 0.048 mW (1.7%) higher, almost all of it
switching power on the leaf nets of the tree, that is, wire capacitance.
B0 extracts with the kit's nominal rules, and sign-off extracts on its own.
Logic is 2% lower in the partition and 3% lower in the top (0.014 mW).
Neither count includes glitches. The strip differs by 0.18 mW, which is
four times the partition's tree difference. B0 takes each partition's own
activity where sign-off counts ``u_shank0``'s figure four times, and that
adds only 0.011 mW. The fixed 4 mW a memory comes from the
limits and is added in both. Sign-off's groups also agree with B0's kinds.
Its partition clock figure of 3.10 mW is the tree and the site gates
(3.149 mW here), and its 4.10 mW of sequential power is the registers
(4.101 mW). The top's 7.01, 5.93 and 0.45 mW compare with 7.007, 5.929
and 0.434 mW here.

Cause of each large part
------------------------

* Memories, 36.2 of their 36.4 mW. Their Liberty charges 13.81 pJ at every
  rise and every fall of ``clk0`` and of ``clk1``, and the same value
  whatever ``csb0`` and ``csb1`` hold, so each memory pays 55.2 pJ a cycle
  (4.53 mW at 82 MHz). In this run each memory is written in 496 cycles
  (0.6%) and read in 2,400 to 2,928 (2.8 to 3.4%). Almost all of their
  power is therefore spent in cycles without an access. Output switching
  and leakage take 0.018 mW a memory.
* The top's clock tree, 6.5 mW. Its 311 cells toggle at every edge and
  drive the spine to the four partition ``clk`` pins, the east trunk of
  4.3 mm with its delay pads, about 1,800 ungated registers, the clock pins
  of the 197 gates and the 16 memory clock pins.
* The top's ungated registers, 5.9 mW. Every one of them takes every edge.
  The history writers' 668 registers (2.2 mW) have work only in frame
  beats, and their outputs change 0.002 times a cycle on average. The
  landing's 348 (1.1 mW) move only with the 175 records of the run. The
  extractor's 449 (1.5 mW) work only in the backlog, 17% of the cycles.
* Each partition's ungated registers, 4.1 mW. There are 1,230 of them. The
  suppression window's 736 entry registers take 2.4 mW, and an entry loads
  only when a candidate arrives, so over the run each output changes 0.5
  times on average, against 85,245 clock edges. The station and lane registers (156) carry samples only
  in frame beats and records only with events. The threshold unit's
  pipeline (147) works only in beats.
* Each partition's clock tree, 2.9 mW. Its 273 cells take every edge and
  drive the 1,230 ungated registers and the clock pins of the 96 site
  gates. The gates take 0.23 mW, because each clock pin toggles at every
  edge although its site is written once a frame. The 2,880 site words
  behind them take only 0.018 mW.
* The queue's 191 entry gates and the buffers behind them, 0.43 mW, for
  the same reason as the site gates. The 4,202 entry registers behind them take 0.001 mW.
* Logic, 0.04 mW a partition and 0.43 mW in the top, most of it the
  extractor's in the backlog.

Correction
----------

Run C1's record and the release notes give the strip as 110.7 mW with
97.3 mW of it in the memories. The 97.35 mW is sign-off's macro figure,
which holds the eight memories' 68.4 mW (36.37 mW from their Liberty and
the limits' 32 mW) and the four partitions' 29.0 mW.

What was not checked
--------------------

* The memories have a typical view only, and their clock-pin energy is
  Liberty's flat value per edge. Nothing here tells whether the silicon
  spends it on unselected cycles.
* The 12-cycle tail of a frame is a definition. With a tail of zero the
  pipeline's cycles after the beats would go to the backlog and idle
  classes. That case was not run.
* Sign-off's own parasitics were not read, so the partition tree's 1.7%
  is put down to extraction without a direct comparison.
* ``make power-breakdown`` needs the final layouts of both levels, which CI
  does not build. It is not part of ``make ci``. ``make
  power-breakdown-fails`` was run here: the activity reader fails on a dump
  line that it cannot read, and the power session fails on activity
  without ``u_shank1`` (17.92% of the pins unannotated, over 2.0%).
