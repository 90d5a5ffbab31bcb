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
