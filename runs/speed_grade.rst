Speed grade: 160 MHz
====================

Release 3.0 is the chip's 160 MHz grade, for the dual ADC's 80 MS/s part.
The core clock stays twice the sample rate, so ``clk`` runs at 6.25 ns,
``adc_clk`` and the forwarded ``link_clk`` at 12.5 ns. Function, package,
pad ring, pin order and die are those of release 2.0. This record starts
with release 2.0's layout timed at the new clocks, which is where the
changes of release 3.0 come from.

Release 2.0 at 6.25 ns
----------------------

Run b20 is the sign-off command's timing (``signoff run
signoff/unfolder_chip.toml --only timing -j 8 -D
build=<release 2.0's build>``) on release 2.0's routed layout, with the
functional constraints at 6.25 ns for ``clk``, 12.5 ns for ``adc_clk`` and
``link_clk``, and 6.25 ns on crossings and asynchronous inputs. Everything
else (5% OCV, 250 ps setup and 50 ps hold uncertainty, the board's loads) is
as released. The functional mode misses setup at the slow corner by
1.319 ns, with 567 of 11,765 endpoints failing and a total negative slack
of 199.8 ns. The other corners, the scan shift mode and hold pass.

.. list-table:: Release 2.0's layout at 8.333 ns (record20) and at 6.25 ns (b20), worst slack in ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup at 8.333
     - Setup at 6.25
     - Hold (both)
     - Worst setup path at 8.333
     - Worst hold path
   * - func
     - slow
     - +0.764
     - -1.319
     - +0.207
     - ``spi_cs_n`` to the SPI select synchronizer
     - coefficient store write data to its SRAM
   * - func
     - typical
     - +2.860
     - +0.777
     - +0.123
     - ``spi_cs_n`` to the SPI select synchronizer
     - coefficient store write data to its SRAM
   * - func
     - fast
     - +4.039
     - +1.956
     - +0.077
     - ``spi_cs_n`` to the SPI select synchronizer
     - coefficient store write data to its SRAM
   * - shift
     - slow
     - +2.405
     - +1.110
     - +0.207
     - waveform bank 2 read data to ``link_data[3]``
     - coefficient store write data to its SRAM
   * - shift
     - typical
     - +4.384
     - +2.301
     - +0.123
     - ``rst_n`` to the reciprocal table's host pipe
     - coefficient store write data to its SRAM
   * - shift
     - fast
     - +5.047
     - +2.964
     - +0.077
     - ``rst_n`` to the output buffer's read pipe
     - coefficient store write data to its SRAM

The hold paths do not depend on the period. At 6.25 ns the worst setup
path of the scan shift mode is ``rst_n`` to the reciprocal table's host
pipe at every corner, bounded by one core period as an asynchronous input.

By unit
~~~~~~~

The project's breakdown (``scripts/timing_breakdown.py`` on the same
layout, constraints and sign-off's slow-corner parasitics) gives the same
worst slack, total and count, and splits them by unit. SRAM read paths go
by the macro that starts them, every other path by its endpoint. The link
outputs and the SRAM inputs are left out, since each of their endpoints has
more than 1 ns of slack.

.. list-table:: Functional mode, slow corner, run b20
   :header-rows: 1

   * - Group
     - Worst (ns)
     - TNS (ns)
     - Failing
     - Worst endpoint
   * - asynchronous inputs
     - -1.319
     - -1.3
     - 1
     - SPI select synchronizer, from ``spi_cs_n``
   * - waveform bank 3 read
     - -0.975
     - -14.1
     - 16
     - its read data register
   * - projection (reciprocal multiply, clamp, write-back)
     - -0.947
     - -18.6
     - 71
     - coefficient field of the clamp and write-back
   * - waveform bank 1 read
     - -0.831
     - -12.7
     - 16
     - its read data register
   * - lanes
     - -0.817
     - -49.9
     - 113
     - product register of the 18 x 16 multiply
   * - adder tree
     - -0.798
     - -2.8
     - 8
     - running sum, from the control's step decode
   * - tables (SRAM input registers)
     - -0.792
     - -0.9
     - 3
     - coefficient store write data, from the control
   * - waveform bank 0 read
     - -0.777
     - -12.2
     - 16
     - its read data register
   * - front end (stitcher, baseline, trigger)
     - -0.765
     - -13.4
     - 48
     - stitcher's low-gain product, from the baseline accumulator
   * - waveform bank 2 read
     - -0.746
     - -11.8
     - 16
     - its read data register
   * - clock-gating checks
     - -0.654
     - -3.2
     - 6
     - enables of the baseline's clock gates
   * - residual ring
     - -0.649
     - -58.5
     - 244
     - head registers, from the lanes' rounding and subtraction
   * - coefficient store read
     - -0.101
     - -0.3
     - 8
     - its read data register
   * - output buffer read
     - -0.011
     - -0.0
     - 1
     - its read data register
   * - output buffer and hit writer
     - +0.144
     - 0
     - 0
     -
   * - window queue
     - +0.205
     - 0
     - 0
     -
   * - register file and SPI
     - +0.326
     - 0
     - 0
     -
   * - reciprocal table read
     - +0.461
     - 0
     - 0
     -
   * - kernel library read
     - +0.520
     - 0
     - 0
     -
   * - ADC capture
     - +0.523
     - 0
     - 0
     -
   * - solver kernel
     - +0.740
     - 0
     - 0
     -
   * - solver control
     - +0.871
     - 0
     - 0
     -
   * - ``busy``
     - +0.880
     - 0
     - 0
     -

Worst paths
~~~~~~~~~~~

The ten worst paths, one for each endpoint register, with the clock's part
in each. Launch and capture are the clock's arrival at the two registers
(capture counted from its own edge), the credit is the common path's
pessimism, and the derate is what 5% OCV leaves on the divergent clock
paths after that credit, estimated from the arrivals. For an SRAM path the
macro column is the Liberty's clock-to-output delay with the derate, which
holds the macro's internal clock delay.

.. list-table:: Run b20, slow corner, ns
   :header-rows: 1

   * - Slack
     - Launch
     - Capture
     - Credit
     - Derate
     - Macro
     - Stages
     - Path
   * - -1.319
     - pad
     - none
     -
     -
     -
     - 8
     - ``spi_cs_n`` to the SPI select synchronizer, behind five hold delay
       cells that the pad's fanout to the SPI shift logic shares
   * - -0.975
     - 2.851
     - 2.608
     - 0.183
     - 0.090
     - 6.596
     - 7
     - waveform bank 3 to its read data register
   * - -0.947
     - 2.858
     - 2.715
     - 0.216
     - 0.063
     -
     - 36
     - projection ``previous`` to a coefficient field: the add of the step
       and the clamp as a ripple carry chain
   * - -0.914
     - 2.832
     - 2.700
     - 0.216
     - 0.061
     -
     - 35
     - projection ``step`` to another coefficient field
   * - -0.913
     - 2.858
     - 2.720
     - 0.216
     - 0.063
     -
     - 36
     - the same, field 2
   * - -0.855
     - 2.858
     - 2.765
     - 0.216
     - 0.066
     -
     - 36
     - the same, field 1
   * - -0.831
     - 2.810
     - 2.660
     - 0.239
     - 0.035
     - 6.599
     - 7
     - waveform bank 1 to its read data register
   * - -0.817
     - 2.830
     - 2.618
     - 0.183
     - 0.089
     -
     - 45
     - lane 1 multiplicand to its product
   * - -0.811
     - 2.897
     - 2.733
     - 0.292
     - -0.010
     -
     - 45
     - lane 5 multiplicand to its product
   * - -0.798
     - 2.994
     - 2.710
     - 0.216
     - 0.069
     -
     - 40
     - control ``step`` to the adder tree's running sum

So the clock costs these paths little: the registers' clocks arrive within
0.3 ns of each other, and the derate on the divergent parts is under
0.1 ns. The misses are in the logic, which was mapped and sized for
8.333 ns, and in the 512x16 macros, whose clock-to-output delay alone
(6.6 ns with the derate) exceeds the period.

Changes
-------

Each change was judged on a scratch layout: placement with ideal clocks
(estimates) for the RTL, the routed layout with the flow's own final timing
(extracted, each mode and corner in a session of its own) for the rest, and
the sign-off command where the run says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - Kept
   * - s30a
     - release 2.0's RTL, synthesized and repaired at 6.25 ns
     - routed: every path met but the four waveform banks' reads
       (-0.844 ns, 77 endpoints, -51.1 ns in all); lanes -0.017, front end
       -0.146, clock-gating checks of the baseline -0.461, output buffer
       read -0.024; sustained power 42.56 mW (sign-off's power check)
     - yes, as the base
   * - waveform reads in two cycles
     - a grant never follows a grant, the read register beside each
       512x16 macro loads at the second edge after the read, and the
       constraints give that path two cycles
     - the waveform reads leave the worst list (see s30d)
     - yes
   * - solver update in 2G + 8
     - the projection over one more stage (reciprocal multiply halves,
       their sum and the carry in stages of their own, the clamp after),
       controls and ring commands registered a cycle ahead
     - placement: ring -2.240 to +0.316 ns, projection -0.359 to +0.436,
       adder tree +0.190 to +0.542; window 5,768 to 6,284 cycles
     - yes
   * - one byte product a lane in the operand cycle
     - the lane multiply split over the operand and the multiply cycle
     - +27,800 um2 of cells, start utilization 55.3%, outside the released
       core; not placed
     - no
   * - front end re-timed (s30c)
     - samples and settings registered on arrival, the threshold test as a
       carry-save sum, carries looked ahead in the baseline
     - placement: front end -0.823 to -0.013 ns, clock gates -0.090 to
       +0.500; but +1,138 cells and +21,800 um2, start utilization 55.4%,
       so the floorplan refused the released die (2,070 um needed)
     - no
   * - s30d
     - the front-end region takes every front-end cell (synthesis names
       shared cells at the front end's own level, and 800 of them had been
       placed outside the fence), release 2.0's front end
     - routed: front end +0.349, clock-gating checks +0.175, lanes +0.203,
       output buffer read +0.095; only ``spi_cs_n`` into the select
       synchronizer missed, -0.206 ns
     - yes
   * - s30e, first
     - the select synchronizer on a buffer of its own from the pad before
       the hold repair
     - -0.656 ns: the repair put its hold cells on that branch too
     - no
   * - s30e, second
     - a delay chain of its own for the synchronizer, its length chosen by
       the two checks, and its clock one tree level earlier
     - no length met both at placement (best: setup +0.003, hold -0.046
       ns); see below
     - no
   * - s30e
     - scan shift: ``spi_cs_n`` into the select synchronizer's first stage
       timed as the other asynchronous inputs (no hold check), and the
       synchronizer on a buffer of its own after the hold repair
     - routed: +0.102 ns functional slow, hold +0.076 ns fast; sign-off
       passed every layout and timing check but ``constrained``, which
       asked for a bound on that path in scan shift too
     - yes
   * - s30f
     - that bound: one core period from ``spi_cs_n`` to the synchronizer
       in scan shift
     - routed as s30e; the design review then found row 46
     - yes
   * - s30g
     - a trigger write in the cycle after a read grant waits a cycle in a
       holding register (design review row 46)
     - SIGNOFF PASS at 6.25 ns, 28 checks passed (lock and record not
       applicable in a scratch folder); the release layout
     - yes

In scan shift the tester drives ``spi_cs_n`` against the ``clk`` pad's
edge, and the synchronizer's first stage is clocked about 1.3 ns after that
edge at the fast corner, so its hold check needs about 1.2 ns of delay cells
there. The same cells take 2.6 times as long at the slow corner, where the
functional bound leaves 2.9 ns after the board's 2 ns and the pad. Both
checks cannot be met with delay cells. The first stage samples ``spi_cs_n``
asynchronously in operation, so in scan shift it is now treated as
``veto``, ``ts_sync`` and ``link_ready`` are: scan patterns hold it steady,
the scan shift simulation ties it high, and its path is bounded by one core
period with no hold check. The SPI shift logic keeps both checks.

Release 3.0 against release 2.0 at 6.25 ns
------------------------------------------

Run s30g is the sign-off of release 3.0's layout (``signoff run
signoff/unfolder_chip.toml -j 8 --record``), and release30 the clean-clone
``make signoff`` that rebuilt the same DEF (runs/release_3_0.rst). Release
2.0's figures are run b20 and record20.

.. list-table:: Worst slack in ns, release 2.0's layout at 6.25 ns (b20) against release 3.0 (s30g)
   :header-rows: 1

   * - Mode and corner
     - Setup, 2.0
     - Setup, 3.0
     - Hold, 2.0
     - Hold, 3.0
   * - func slow
     - -1.319
     - +0.005
     - +0.207
     - +0.220
   * - func typical
     - +0.777
     - +2.390
     - +0.123
     - +0.128
   * - func fast
     - +1.956
     - +2.932
     - +0.077
     - +0.073
   * - shift slow
     - +1.110
     - +1.393
     - +0.207
     - +0.220
   * - shift typical
     - +2.301
     - +2.439
     - +0.123
     - +0.128
   * - shift fast
     - +2.964
     - +3.015
     - +0.077
     - +0.073

Release 3.0's worst paths: setup, the coefficient SRAM's read into its
register beside the macro at the slow corner (+0.005 ns; the macro takes its
clock 0.11 ns after the register, and its clock-to-output is 5.45 ns with
the derate), then the output buffer's read (+0.103), the lanes' multiply
(+0.184) and the baseline's clock-gate enables (+0.302); hold, the
coefficient SRAM's write data at the slow and typical corners and the
kernel library's write enable at the fast one. In scan shift the worst
setup path is the reset of a solver control register from ``rst_n``,
bounded by one core period.

.. list-table:: By unit, functional mode, slow corner, worst setup slack in ns
   :header-rows: 1

   * - Group
     - 2.0 at 6.25 (b20)
     - 3.0 (s30g)
   * - asynchronous inputs (``spi_cs_n``)
     - -1.319
     - over +1
   * - waveform reads (worst bank)
     - -0.975
     - over +1 (two cycles)
   * - projection
     - -0.947
     - +0.538
   * - lanes
     - -0.817
     - +0.184
   * - adder tree
     - -0.798
     - +0.436
   * - front end
     - -0.765
     - +0.449
   * - clock-gating checks
     - -0.654
     - +0.302
   * - residual ring
     - -0.649
     - +0.459
   * - coefficient store read
     - -0.101
     - +0.005
   * - output buffer read
     - -0.011
     - +0.103
   * - kernel library and reciprocal table reads
     - +0.461
     - +0.493

.. list-table:: Release 2.0 (record20, 120 MHz) against release 3.0 (s30g and its checks, 160 MHz)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - clk insertion delay, slow, functional / shift
     - 3.16 / 3.16 ns
     - 3.14 / 3.22 ns
   * - clk insertion delay, fast, functional / shift
     - 1.29 ns
     - 1.26 / 1.33 ns
   * - clk skew, slow, functional / shift
     - 0.440 / 0.440 ns
     - 0.447 / 0.520 ns
   * - clk skew, fast, functional / shift
     - 0.173 / 0.173 ns
     - 0.160 / 0.227 ns
   * - ``adc_clk`` and ``spi_sclk`` skew, slow
     - 0.128 and 0.116 ns
     - 0.089 and 0.242 ns
   * - hold buffers
     - 1.57%
     - 1.71% (11,120 um2)
   * - synthesized / placed cells
     - 28,000 / 34,367
     - 28,920 / 35,675
   * - registers (synthesized)
     - 5,535
     - 5,639
   * - utilization, start / end
     - 53.2% / 54.8%
     - 54.1% / 55.8%
   * - IR drop, worst rail
     - 0.09% (1.13 mV)
     - 0.11% (1.37 mV)
   * - current density, worst of the LEF limit
     - 13.2%
     - 14.4%
   * - power, sustained / low-rate, 160 MHz
     - 42.80 / 40.02 mW
     - 43.20 / 40.73 mW
   * - power, sustained / low-rate, 120 MHz
     - 32.54 / 30.01 mW
     - 32.80 / 30.54 mW
   * - update / window, eight lanes
     - 11 / 5,768 cycles
     - 12 / 6,284 cycles (39.3 us at 160 MHz)

Not run: a sign-off of the 120 MHz grade (the layout is signed off at
6.25 ns; doc/integration.rst gives the argument), timing at 8.333 ns of
release 3.0's layout, and the front-end re-timing and the split multiply
past placement.
