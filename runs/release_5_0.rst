Release 5.0
===========

Release 5.0 adds a memory test to both products: the 32-window chip in its
two speed grades and the 64-window derivative. A part tests its eight SRAMs
on request over SPI before it is mounted, and everything else stays as in
release 4.0: the pins, the frames, the registers up to 0x17 and the clock
targets. ``ID`` reads 0x5A35 in the 32-window chip and 0x5A65 in the
derivative. Each die grows to keep the 54% start utilization, inside the
locked bounds of 4,450,000 um2 and 5,050,000 um2.

Structure and size
------------------

The sequencer ``memory_bist`` sits beside the register file, and each of the
eight SRAM wrappers of either build holds a collar, ``bist_collar``
(doc/specification.rst, Memory test). The sequencer registers every command
(macro number, claim, ``A_BIST_EN``, access, write, address and the values of
the even and odd data bits), and the collar registers it again at the macro's
pins, so no test path crosses the die in one cycle. ``A_BIST_DIN`` comes from
two registers, one for the even and one for the odd bits, since both
backgrounds are made of those two values. A test read lands in the wrapper's
read register and is compared in the next cycle against the expected values,
which the collar carries in step with the read (one stage, two for a
waveform bank). Each collar's clock gate opens only while the sequencer
sends commands, and the sequencer's gate only for a start or a test.

Synthesis at the slow corner (``tools/unit_counts.tcl`` on the synthesized
netlists of the release layouts):

.. list-table::
   :header-rows: 1

   * - Unit
     - 32-window chip: cells, um2
     - Derivative: cells, um2
   * - sequencer
     - 276, 4,644
     - 271, 4,662
   * - collar, each waveform bank
     - 59, 1,765 to 1,771 (512x16)
     - 60 to 61, 1,820 to 1,827 (1024x16)
   * - collar, kernel library and reciprocal table
     - 55, 1,569 and 1,571
     - 55, 1,575 each
   * - collar, coefficient store
     - 134, 2,249 (64x64)
     - 132, 2,353 (256x64)
   * - collar, output buffer
     - 85, 1,803 (256x32)
     - 86, 1,854 (512x32)
   * - memory test in all
     - 841, 18,908
     - 840, 19,307
   * - standard cells of the chip
     - 29,879, 523,147 (release 4.0: 28,874, 503,294)
     - 30,118, 531,059 (release 4.0: 29,242, 511,846)

The plan estimated 1,000 to 1,500 cells and 30,000 um2. Before the flops
become scan flops the test takes about 19,000 um2, and the floorplan counts
their scan twins on top.

Die and core
------------

The flow sizes each core from the synthesized cells, their scan twins, the
tie cells and the macros at 54% (flow/core_size.tcl), with the same 361.5 um
from core edge to die edge, and stops if the die would pass the bound
(``DIE_MAX_AREA``). The 32-window chip no longer keeps release 1.1's die.

.. list-table::
   :header-rows: 1

   * - Product
     - Area counted
     - Core
     - Die
     - Release 4.0
   * - 32-window chip
     - 981,247 um2
     - 1,348.32 x 1,349.46 um (53.9%)
     - 2,070 um, 4,284,900 um2 (bound 4,450,000)
     - core 1,328.16 x 1,330.56 um, die 2,051 um
   * - derivative
     - 1,202,690 um2
     - 1,492.80 x 1,493.10 um (54.0%)
     - 2,214 um, 4,901,796 um2 (bound 5,050,000)
     - core 1,477.92 x 1,477.98 um, die 2,198 um

Floorplan
---------

The data flow is unchanged, so each product keeps its macro rows: the
32-window chip's banks and kernel library in the south row, the coefficient
store and reciprocal table in the north row and the output buffer mid east;
the derivative's banks alone in the south row and its three tables in the
north row. The macro placement, regions, channels, pad pitch and power grid
are derived again by query from the new outlines by the same scripts.

The collars' registers that drive BIST pins are moved after global placement
to the row beside the middle of their pins, as the read registers are
(flow/read_registers.tcl), together with any buffers and inverters that
timing-driven placement put between register and pin. Both clock pins of
every SRAM are on the ``clk`` net, count in the trunk's centroid
(flow/clock_trunk.tcl) and in the clock report's SRAM group, and share one
leaf. After the tree, each SRAM's leaf buffer, which drives nothing but the
macro's two clock pins, is taken out and the pins hang on its input net
(flow/cts_repair.tcl, Attempts below).

.. image:: layout.png

.. image:: w64_layout.png

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - p50a
     - both products on their new dies; the collars' registers moved beside
       their BIST pins where a register drove a pin directly
     - placed: only 61 of 114 registers moved in the 32-window chip (55 of
       121 in the derivative), the rest stood behind buffers and inverter
       pairs that timing-driven placement had added. Not routed
   * - p50b, f50a
     - each BIST pin traced back through buffers and inverters to its
       register, and the register moved with that chain (114 registers and
       91 buffers, 121 and 104 in the derivative)
     - routed with 0 violations. 32-window chip at 160 MHz: setup +0.106 ns
       on the coefficient store's read, whose macro was clocked 0.316 ns
       after its read register (2.801 against 2.485 ns; release 4.0 had
       0.168 ns and +0.258 ns of slack). Derivative: setup +0.959 ns, hold
       +0.263 / +0.185 / +0.120 ns at slow, typical and fast
   * - f50b
     - each SRAM's clock pins one buffer earlier: after the tree, the leaf
       buffer that drives only a macro's two clock pins is taken out and the
       pins hang on its input net
     - 32-window chip at 160 MHz: setup +0.170 ns (a lane's multiply),
       coefficient store read +0.236 ns, output buffer read +0.309 ns; hold
       +0.238 / +0.147 / +0.081 ns; global route 9 edges over by 9 tracks,
       0 routing violations. Release layout of the 32-window chip. In the
       derivative the loaded input nets (0.31 ns of slew) delayed the
       branches below them: scan shift insertion 3.53 ns and skew 0.63 ns,
       over the 3.5 and 0.6 ns targets (``make VARIANT=w64 check-clock``),
       although sign-off passed
   * - f50c
     - the earlier SRAM clock in the 32-window chip only
       (``SRAM_CLOCK_EARLY``), since the derivative's reads have over a
       nanosecond at 8.333 ns
     - the derivative's layout is f50a's again (DEF sha256 04ce8f9a...):
       setup +0.959 ns, scan shift insertion 3.45 ns, skew 0.447 ns; global
       route 48 edges over by 53 tracks, which detailed routing cleared (0
       violations). Release layout of the derivative

Setup slack by group
--------------------

Functional mode, slow corner, routed, each layout's final parasitics
(``scripts/timing_breakdown.py`` with a bound of 7 or 9 ns, run bd50, on
f50b's layout for the 32-window chip and f50c's for the derivative). The
memory test's groups are the sequencer's registers, the collars' registers
(the fail flags after the compare are the worst) and the BIST pins of the
macros.

.. list-table::
   :header-rows: 1

   * - Group
     - 32-window chip, 160 MHz
     - 32-window chip, 120 MHz
     - Derivative, 120 MHz
   * - worst of the chip
     - +0.171 (lanes)
     - +2.254 (lanes)
     - +0.959 (lanes)
   * - coefficient store read
     - +0.236
     - +2.319
     - +2.141
   * - output buffer read
     - +0.309
     - +2.392
     - +1.042
   * - kernel library, reciprocal table reads
     - +0.487, +0.483
     - +2.570, +2.566
     - +2.429, +2.414
   * - memory test sequencer
     - +0.782
     - +2.865
     - +1.382
   * - memory test collars
     - +1.000 (coefficient store's fail flag)
     - +3.083
     - +2.265
   * - memory test pins
     - +3.569 (coefficient store ``A_BIST_DIN``)
     - +5.652
     - +5.471

Each read of a macro at 160 MHz sits between +0.24 and +0.49 ns, and the
memory test's own paths have at least +0.78 ns there: the sequencer's
commands cross the die from register to register, and the collar's compare
of up to 64 bits after the read register is a cycle of its own.

Sign-off by mode and corner
---------------------------

Worst slack in ns, from the sign-off runs on the release layouts (s50a and
s50a-120 on the 32-window chip, s50b on the derivative):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 32-window chip, 160 MHz: setup, hold
     - 32-window chip, 120 MHz: setup, hold
     - Derivative, 120 MHz: setup, hold
   * - func, slow
     - +0.171, +0.237
     - +2.254, +0.237
     - +0.959, +0.262
   * - func, typical
     - +2.335, +0.147
     - +4.418, +0.147
     - +3.666, +0.184
   * - func, fast
     - +2.887, +0.080
     - +4.970, +0.080
     - +4.681, +0.120
   * - shift, slow
     - +1.402, +0.237
     - +1.402, +0.237
     - +0.937, +0.262
   * - shift, typical
     - +2.444, +0.147
     - +2.444, +0.147
     - +2.167, +0.184
   * - shift, fast
     - +3.058, +0.080
     - +3.058, +0.080
     - +2.871, +0.120

The worst functional setup path is a lane's multiply (``tap_q`` to
``product_q``) in all three. The worst hold at the slow corner is an SRAM's
``A_DIN`` (coefficient store), at the fast corner a waveform bank's
``A_WEN`` in the 32-window chip and a scan input of the solver's kernel
registers in the derivative. The worst shift setup is the window queue's
clock gate enable in both products.

Clock tree
----------

From ``make check-clock`` on the release layouts (doc/clock_report.rst,
doc/clock_report_w64.rst), both clock pins of every SRAM counted:

.. list-table::
   :header-rows: 1

   * - Figure
     - 32-window chip
     - Derivative
   * - insertion, slow: func, shift
     - 3.005, 3.131 ns
     - 3.355, 3.453 ns
   * - insertion, fast: func, shift
     - 1.226, 1.294 ns
     - 1.345, 1.397 ns
   * - skew, slow: func, shift
     - 0.467, 0.593 ns
     - 0.349, 0.447 ns
   * - skew, fast: func, shift
     - 0.184, 0.252 ns
     - 0.121, 0.173 ns
   * - SRAM clock pins (16), slow
     - 2.538 to 2.676 ns
     - 3.085 to 3.209 ns
   * - SRAM clock pins (16), fast
     - 1.042 to 1.093 ns
     - 1.241 to 1.292 ns
   * - hold buffers
     - 14,898 um2, 2.19% of standard cells
     - 24,101 um2, 3.44%

In the 32-window chip the SRAMs are the earliest sinks, one buffer ahead of
the registers, and the scan shift skew of 0.593 ns, from them to the SPI
registers on their falling edge, is close to the 0.6 ns target. The
derivative's insertion in scan shift, 3.453 ns, is the closest of its
figures to its target.

Power
-----

Typical corner, 10 pF board loads (runs/power.rst):

.. list-table::
   :header-rows: 1

   * - Workload
     - 32-window chip, 160 MHz
     - 32-window chip, 120 MHz
     - Derivative, 120 MHz
   * - sustained (sign-off)
     - 43.35 mW (goal 45.6)
     - 32.91 mW (34.2)
     - 33.04 mW (34.2)
   * - low-rate (``make checks``)
     - 40.898 mW (42.0)
     - 30.673 mW (31.5)
     - 30.779 mW (31.5)
   * - during a memory test (``make power-bist``)
     - 40.105 mW
     - 30.079 mW
     - 30.324 mW

IR drop: 0.12% (1.38 mV) at 160 MHz, 0.09% at 120 MHz and 0.10% (1.21 mV)
in the derivative. Current density: 16.9% of the LEF limit in the
32-window chip at 160 MHz, 13.6% in the derivative.

Test time
---------

.. list-table::
   :header-rows: 1

   * - Product
     - Cycles
     - Time
     - Measured
   * - 32-window chip
     - 78,134
     - 488.3 us at 160 MHz, 651.1 us at 120 MHz
     - ``FIGURE bist_cycles 78134`` in the bench at both periods, 78,134
       cycles of ``busy`` in the gate-level power runs
   * - derivative
     - 148,534
     - 1,237.8 us at 120 MHz
     - ``FIGURE bist_cycles 148534``; 148,534 cycles at gate level

The plan's estimates were 0.5 ms, 0.65 ms and 1.25 ms.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - s50a, s50a-120
     - ``signoff run signoff/unfolder_chip.toml --record`` and the same for
       ``unfolder_chip_120.toml``, on f50b's layout (-j 6)
     - SIGNOFF PASS, 29 passed each; goals 11 of 11 and 9 of 9
       (``setup_slack_ns`` +0.171); coverage 99.74% of lines and 99.09% of
       branches, mutants 29 of 30 and 18 of 20, gate-level 22 of 22
   * - s50b
     - ``signoff run signoff/unfolder_chip_w64.toml --record`` on f50c's
       layout
     - SIGNOFF PASS, 29 passed; coverage 99.74% and 99.27%, mutants 29 of
       30 and 18 of 20
   * - checks50
     - ``make checks`` and ``make VARIANT=w64 checks`` on the same layouts
     - 15 of 15 and 13 of 13 pass, the test-mode checks among them (the
       pad lists regenerated first, since the layouts are new)
   * - a50a, a50c
     - the strict antenna deck on each release GDS (``make
       check-antenna-strict``, 1 thread)
     - 0 markers on both
   * - x50a
     - the kit's extra DRC rules on the 32-window chip's GDS
       (signoff/unfolder_chip_extra.toml, ``--only drc``, f50b's layout,
       one thread)
     - PASS, no marker counted, in 9,706 s; the 773 markers of rule Pad.fR
       inside the kit's pad cells, where a bond pad meets its I/O cell, are
       not counted, as in earlier releases
   * - x50c
     - the kit's extra DRC rules on the derivative's GDS
       (signoff/unfolder_chip_w64_extra.toml, ``--only drc``, f50c's
       layout, one thread)
     - PASS, no marker counted, in 12,418 s (the extra rules alone 10,753
       s, on a loaded machine); the same uncounted Pad.fR markers inside
       the kit's pad cells
   * - bd50
     - ``scripts/timing_breakdown.py`` on each layout at each grade, bound
       7 or 9 ns
     - the tables above
   * - bad50
     - ``make checks-bad`` in the working checkout
     - 16 of 16 bad inputs failed as they must, the two test-mode checks'
       (an ADC clock multiplexer fed ``adc_clk`` on its test input: not
       equivalent, and 132,789 of 188,384 captured bits as expected) among
       them
   * - release50
     - ``make signoff`` in a clean clone of c2318af, empty build folder and
       HOME
     - exit 0 in 90 min 46 s: both layouts rebuilt bit for bit (DEF sha256
       c4e58e90... for the 32-window chip, 04ce8f9a... for the derivative),
       SIGNOFF PASS for ``unfolder_chip`` (30 passed: lock, record 24 of
       24, goals 11 of 11), ``unfolder_chip-120`` (30 passed: record 23 of
       23, goals 9 of 9) and ``unfolder_chip_w64`` (30 passed: lock 2 of 2,
       record 23 of 23, goals 9 of 9); own checks 15 of 15 and 13 of 13,
       the checkout left clean (pad lists and clock reports regenerated
       identically)
   * - handoff50
     - ``make handoff`` in the same clone after release50
     - every view of both products written (GDS, LEF, Liberty and SPEF at
       three corners, netlist, the SDC of each mode and grade), the
       derivative's into ``build/handoff_w64/`` as ``unfolder_chip_w64*``;
       the GDS of both products equal to the working checkout's by strmcmp
       (exit 0)
   * - rel50
     - ``signoff run --release`` on each configuration, in the working
       checkout at 25188ed (this record's edits uncommitted) on the same
       layouts (-j 4)
     - SIGNOFF PASS, 30 passed, for all three (27, 28 and 34 min, two side
       by side)
   * - ci50
     - ``.ci/run`` on a fresh clone of c2318af, empty build folder and HOME
     - 15 passed, 0 failed in 11 min 19 s: model, function at 160 and
       120 MHz, unit tests with the memory test's bench and planted faults
       and the proof, placement, equivalence and test-mode equivalence of
       the placed netlist, early sign-off and floorplan of the 32-window
       chip, then the same for the derivative
   * - ci50b
     - the same on a fresh clone of 4818bf1, after the records
     - 15 passed, 0 failed in 10 min 41 s

Found on the way
----------------

* The plan's idle condition for a start missed a window still in the
  trigger's delay line or being written, a window whose hits the hit writer
  had not committed, and a frame still on the link. The start now waits for
  all of them (design review row 63).
* The test's clock gates are closed while it is idle. The simulator applies
  an asynchronous reset only at its edge or at a clock edge, so with a core
  reset that started low from a random state those registers kept random
  values, and the first bench run from a random start tripped the bank's
  assertion. The gates also open while the core's reset is low (row 64).
* The bench's SPI test wrote 0x18 among the unused registers and so started
  a memory test (row 65).
* Timing-driven placement had put buffers and inverter pairs between most
  collar registers and their BIST pins, so moving only the registers that
  drove a pin directly left half of them in place (p50a).
* The layout pictures are drawn at twice their size and scaled down, since
  the viewer leaves out cells under about a pixel, which the derivative's
  2.2 mm die reached at 600 pixels.
* The power bench's window first opened at the end of the SPI write, about
  100 ns after ``busy`` rose, and counted 12 to 17 cycles too few; it now
  opens at the rise, and the gate-level runs count exactly the specified
  cycles.

What was not run
----------------

* The kit's extra DRC rules ran on both release GDS files (runs x50a and
  x50c); no other deck was added.
* Stuck-at fault coverage of the scan test: there is no ATPG tool on the
  machine (doc/integration.rst, Production test).
* The lockstep of ``make lockstep`` against release 2.0's RTL was not run
  again.
* The memory test's power at the fast and slow corners, and the IR drop
  during a test: only the typical corner's power was measured.
* The 32-window chip's current density at 120 MHz, as before; its figure is
  the 160 MHz grade's, whose currents are higher.

Summary
-------

Release 5.0 adds the memory test. A sequencer, ``memory_bist``, runs March
C- (10 operations a word, once with a solid and once with an alternating
data background) over each SRAM in turn, through a collar in each wrapper
whose registers drive the macro's BIST port from beside it. A test read
lands in the wrapper's own read register and is compared a cycle later, so
the read paths and the waveform banks' two-cycle exception stay as they
were, and one idle cycle follows every bank read. Each collar raises and
lowers ``A_BIST_EN`` with both enables low and an idle cycle inside, as the
kit's datasheet asks, which an assertion in every collar checks. A start is
accepted only while the chip is idle, and while the test runs no window
opens, table accesses are dropped, a second start is refused and ``busy`` is
high; afterwards the tables must be loaded again. ``ID`` reads 0x5A35 and
0x5A65. The design review of the plan and of what the work found is rows 58
to 65 of doc/design_review.rst. The testbench, still unlocked, runs a whole
test in nine runs of each build and grade, with each fail bit raised by the
injection field, and a unit bench plants 152 memory faults of every class
in a fault-capable SRAM model, each found on its own macro. Two checks of
the project's own cover test mode on each final netlist: equivalence with
the synthesized netlist with ``test_mode`` high, and random scan loads
captured against the synthesized netlist's next state. The production test
procedure, scan and then the memory test, is in doc/integration.rst; release
5.0 had no scan patterns and measured no stuck-at coverage. Both dies are
new: 2,070 um (from 2,051) and 2,214 um (from 2,198).
