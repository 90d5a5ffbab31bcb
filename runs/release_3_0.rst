Release 3.0
===========

Release 3.0 is the chip's 160 MHz grade: ``clk`` at 6.25 ns, ``adc_clk``
and the forwarded ``link_clk`` at 12.5 ns, for the dual ADC's 80 MS/s part.
It is a new layout from RTL with release 2.0's function, package, pad ring,
pin order and die, and it serves the 60 MS/s boards at 120 MHz as well. It
meets the period at the slow corner with 5 ps to spare, takes a window of
the sustained workload in 39.3 us, and draws 43.2 mW (40.7 mW at the low
rate) at 160 MHz, while every target of release 2.0 is still met.

How it was built
----------------

The timing breakdown of release 2.0's layout at 6.25 ns came first
(runs/speed_grade.rst), and the changes followed from it: the waveform
SRAMs read in two cycles, the solver's update in 2G + 8 cycles, synthesis
and repair at the new period, a front-end region that holds every
front-end cell, and the SPI select synchronizer on a branch of its own from
its pad. The design review of the RTL changes (doc/design_review.rst, rows
46 to 52) added the held waveform write. ``signoff/unfolder_chip.toml`` has
the goals ``period_ns`` at most 6.25, ``window_time_ns`` at most 40,000 and
``power_mw`` at most 45.6, and ``make checks`` holds the low-rate figure to
42.0 mW at 160 MHz. design.json gives the new clocks, so that the sign-off
command runs the locked testbench, coverage, mutants, gate-level runs and
the power workload at 6.25 ns. Three test cases placed against release
2.0's timing were regenerated for the grade (tests/gen_cases.py).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - s30g
     - the release layout in a scratch copy of the tree, then ``signoff
       run signoff/unfolder_chip.toml -j 8 --record``
     - SIGNOFF PASS, 28 checks passed (lock and record not applicable
       outside the checkout); runs/signoff.csv renewed from it; every own
       check passed on its layout
   * - release30
     - ``make signoff`` from a clean clone of commit 9a07507, empty build
       folder, empty HOME
     - SIGNOFF PASS, 30 checks passed, the lock, the record (23 of 23) and
       the goals (10 of 10) among them, in 29 min 22 s; every own check
       passed (the low-rate power 40.727 mW, the clock-path slew check not
       applicable as before); its DEF equals s30g's (sha256
       8d8017cd9f24...) and its GDS equals s30g's by strmcmp
   * - release30, release
     - ``signoff run signoff/unfolder_chip.toml --release -j 6`` on
       release30's layout
     - SIGNOFF PASS, 30 checks passed, with the release bars (15 min 8 s)
   * - release30, hand-off
     - ``make handoff`` on release30's layout
     - GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast
       corners, netlist, and the SDC of each mode, in ``build/handoff/``
   * - extra DRC
     - ``signoff run signoff/unfolder_chip_extra.toml --only drc`` on the
       release GDS (s30g's, equal to release30's)
     - PASS in 6,758 s, no marker counted; the same 773 uncounted Pad.fR
       markers where each bond pad meets its I/O cell, inside the kit's cells
   * - strict antenna
     - ``make check-antenna-strict`` on the same GDS
     - 0 markers, pass; KLayout ran 9.9 minutes on one thread

From ``make signoff`` (release30):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 255 s
   PASS  slack        39 of 39 items passed, 229 s
   PASS  power        5 of 5 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  lvs          25 of 25 items passed, 879 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_update_cycles=12 bench_window_cycles=6284 synth_cells=28920
   power_mw=43.2 period_ns=6.25 setup_slack_ns=0.005136 hold_slack_ns=0.07338
   window_time_ns=39275
   SIGNOFF PASS unfolder_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Before and after
----------------

runs/speed_grade.rst gives release 2.0's layout at 6.25 ns against release
3.0 by mode, corner and unit, with the worst paths. In short:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - setup, functional, slow / typical / fast, at 6.25 ns
     - -1.319 / +0.777 / +1.956 ns
     - +0.005 / +2.390 / +2.932 ns
   * - setup, scan shift, slow / typical / fast
     - +1.110 / +2.301 / +2.964 ns
     - +1.393 / +2.439 / +3.015 ns
   * - hold, both modes, slow / typical / fast
     - +0.207 / +0.123 / +0.077 ns
     - +0.220 / +0.128 / +0.073 ns
   * - ``clk`` insertion, slow, functional / shift
     - 3.16 / 3.16 ns
     - 3.14 / 3.22 ns
   * - ``clk`` skew, slow, functional / shift
     - 0.440 / 0.440 ns
     - 0.447 / 0.520 ns
   * - power, sustained / low-rate, 160 MHz
     - 42.80 / 40.02 mW
     - 43.20 / 40.73 mW
   * - power, sustained / low-rate, 120 MHz
     - 32.54 / 30.01 mW
     - 32.80 / 30.54 mW
   * - IR drop
     - 0.09%
     - 0.11%
   * - hold buffers
     - 1.57%
     - 1.71%
   * - synthesized / placed cells
     - 28,000 / 34,367
     - 28,920 / 35,675
   * - utilization, start / end
     - 53.2% / 54.8%
     - 54.1% / 55.8%
   * - update / window, eight lanes
     - 11 / 5,768 cycles
     - 12 / 6,284 cycles

The core and die of release 2.0 are kept: the start utilization of 54.1%
is within a point of 54%.

What stands
-----------

* The functional setup slack at the slow corner is 5 ps, on the
  coefficient SRAM's read into its register beside the macro, whose clock
  arrives 0.11 ns after the register's. Every figure is the same in the
  clean-clone build, so the margin holds for this layout only.
* The 120 MHz grade has no sign-off run of its own (doc/integration.rst).
* In scan shift, ``spi_cs_n`` into the select synchronizer has no hold
  check, as the other asynchronous inputs, so scan patterns must hold it
  steady.
* The mutant draw left two new survivors in control logic: waveform bank
  1's read flag inverted, which two unit tests catch, and the solver
  control's shift count left out of the reset, which no output shows
  (doc/verification.rst, Mutants).

Summary
-------

Release 3.0 changed no pin, register or frame. What a user sees is the
throughput: ``UPDATE_CYCLES`` reads 12 at eight lanes (11 before) and a window
of the sustained workload takes 6,284 cycles (5,768). Its changes, each
from the timing breakdown of release 2.0's layout at 6.25 ns
(runs/speed_grade.rst):

- the waveform SRAMs are read in two cycles: a grant never follows a grant,
  the read register beside each macro loads at the second edge after the
  read, and a trigger write in the cycle after a grant waits one cycle, so
  that no bank access starts while a read is under way; the constraints
  give that path two cycles, and a bench and a proof of its own hold the
  rule (tests/unit, tests/formal);
- the solver's update takes 2G + 8 cycles, with the reciprocal multiply,
  its rounding and the clamp over one more stage and the ring's commands
  registered a cycle ahead, a copy for each bank;
- synthesis and repair at 6.25 ns, a front-end region that takes every
  front-end cell, and the SPI select synchronizer on a buffer of its own
  from its pad; in scan shift, ``spi_cs_n`` into that synchronizer is timed
  as the other asynchronous inputs, so scan patterns must hold it steady.

The design review of the change is rows 46 to 52 of doc/design_review.rst,
with a four-state lockstep against release 2.0's RTL (``make lockstep``),
runs/rtl_freeze.rst records the RTL change with its reason, and three test
cases placed against release 2.0's timing were regenerated for the grade.
