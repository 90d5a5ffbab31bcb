Release 3.2
===========

Release 3.2 is a new layout of release 3.1's RTL that widens the 160 MHz
grade's setup margin. Release 3.1's worst functional setup slack at the
slow corner was +5 ps, on the coefficient SRAM's read into its register; in
this layout it is +0.164 ns, on the lanes' multiply, and the two SRAM reads
that were closest have +0.25 ns. The 160 MHz configuration has a new goal,
``setup_slack_ns`` at least 0.100 ns over both modes and every corner, which
is met. The RTL, the pins, the pad ring, the die and core, the SRAMs and
their places, the constraints, the locked testbench and the locked limits
are release 3.1's; no timing exception was added or changed. Both grades
sign off from one ``make signoff``, as in release 3.1.

The change
----------

The cause was read from the paths of release 3.1's layout (runs/release_3_1.rst,
The thin margin at 160 MHz) and from the by-group breakdown below. The
coefficient SRAM's clock to ``A_DOUT`` takes 5.45 ns of the 6.25 ns period
at the slow corner with the derate, so its read register must sit at the
pin. Placement had put the read registers towards the logic that they feed:
the coefficient store's up to 195 um from their pins, behind a
``sg13g2_buf_1`` that repair added (0.302 ns on 45.7 fF), and the output
buffer's up to 262 um, behind a buffer or a pair of inverters. The
registers' outputs had 3.2 ns (coefficient store), 4.4 ns (output buffer)
and 2.1 ns (kernel library) of setup slack, so the long wire belongs on the
output side.

``flow/read_registers.tcl``, run after global placement, moves each register
that an SRAM's ``A_DOUT`` pin drives to the row beside that pin, outside the
macro's halo, takes off the buffers and inverter pairs that timing-driven
placement had put between the pin and the register, and takes a register out
of its placement region where the region does not reach the pin (the output
buffer's port registers are in the east edge region, whose west side lies
east of most of that SRAM's pins). Detailed placement legalizes them. In this
layout it moved 128 registers (the coefficient store's 64, the output
buffer's 32, the kernel library's and the reciprocal table's 16 each) by
128 um on average, took 105 of them out of their regions and removed 34
inverters. The waveform banks' read data passes a gate in the port first,
since their registers load only at the second edge after a read, so the
script leaves them; they sat within 26 um of their pins already, and their
reads are two-cycle paths with over 5 ns of slack.

An earlier branch of the tree for the SRAM clock pins was not tried. After
the move the SRAM reads are no longer the worst paths (the lanes are), an
earlier SRAM clock would not widen the worst slack, and in release 3.1 the
SRAM pins were already the earliest sinks of the tree, so any earlier clock
for them would have come out of the scan shift mode's skew, 0.520 ns of the
0.6 ns target.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - bd31, bdp31
     - ``scripts/timing_breakdown.py`` on release 3.1's layout: the routed
       layout with the flow's slow-corner extraction (bd31), and the placed
       layout with ideal clocks (bdp31)
     - the "release 3.1" columns below; routed worst +0.005 ns (coefficient
       store read), placed +0.095 ns for that read and -0.068 ns for the
       output buffer read
   * - r32a
     - read registers moved to their pins, region membership kept, the
       flow to the routed layout and its final timing
     - coefficient store read +0.300 ns; the output buffer read +0.037 ns
       and worst: 16 of its registers sat behind inverter pairs from
       timing-driven placement and were not moved, and detailed placement
       put 7 more back at the east edge region's side
   * - r32b
     - r32a, with registers out of a region that does not reach their pin;
       judged at placement
     - 111 registers moved; the 17 behind inverter pairs were still not
       moved: the script followed only a chain whose last net has one load,
       and before scan stitching a register's scan input is tied to its data
       input, so that net has two pins on the register; not routed
   * - r32c
     - r32b, with the buffers and inverter pairs on the read data removed;
       the flow to GDS
     - 128 registers moved, 34 inverters removed; final timing worst setup
       +0.164 ns at the slow corner (lanes), coefficient store read
       +0.258 ns, output buffer read +0.248 ns, hold +0.220 / +0.131 /
       +0.070 ns; the release layout
   * - bd32, bdp32
     - the breakdown on r32c's routed and placed layouts
     - the "release 3.2" columns below
   * - e1
     - ``signoff run`` of each grade on r32c's layout, without ``--record``
     - both SIGNOFF FAIL on the record alone (new setup slack and
       excepted endpoints); every other check passed
   * - s32a, s32b
     - the same with ``--record``, ``unfolder_chip`` and
       ``unfolder_chip-120``
     - SIGNOFF PASS for both, 29 checks each (the record not applicable
       while it writes); runs/signoff.csv holds their figures, and the
       project's own checks all passed on the same layout
   * - release32
     - ``make signoff`` from a clean clone of commit 221323c, empty build
       folder, empty HOME
     - its DEF equals r32c's (sha256 36d6120162b5...); the result is under
       "Release runs" below

Setup slack by group
--------------------

``make timing-breakdown``, functional mode at the 160 MHz grade, slow corner,
routed layout with the flow's extraction (equal to sign-off's) and, in the
last two columns, the placed layout with ideal clocks. SRAM read paths go by
the macro that starts them, every other path by its endpoint; "over 1" means
that the group has no endpoint within 1 ns of the period.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 3.1, routed (bd31)
     - Release 3.2, routed (bd32)
     - Release 3.1, placed (bdp31)
     - Release 3.2, placed (bdp32)
   * - coefficient store read
     - +0.005
     - +0.258
     - +0.095
     - +0.239
   * - output buffer read
     - +0.103
     - +0.248
     - -0.068
     - +0.264
   * - lanes
     - +0.184
     - +0.164
     - -0.053
     - -0.049
   * - clock-gating checks
     - +0.302
     - +0.551
     - +0.088
     - -0.112
   * - adder tree
     - +0.436
     - +0.424
     - +0.227
     - +0.218
   * - front end
     - +0.449
     - +0.424
     - -0.484
     - -0.489
   * - residual ring
     - +0.459
     - +0.757
     - -0.807
     - -0.815
   * - kernel library read
     - +0.493
     - +0.562
     - +0.363
     - +0.406
   * - projection
     - +0.538
     - +0.544
     - +0.322
     - +0.305
   * - reciprocal table read
     - +0.538
     - +0.559
     - +0.388
     - +0.405
   * - register file and SPI
     - +0.755
     - +0.937
     - over 1
     - over 1
   * - other outputs (``busy``)
     - +0.802
     - +0.718
     - +0.415
     - +0.407
   * - solver control
     - +0.887
     - over 1
     - -0.350
     - -0.365
   * - all
     - +0.005
     - +0.164
     - -1.059 (link outputs)
     - -1.052 (link outputs)

The placed figures have ideal clocks and no repair after the tree, so the
link outputs, which the tree's latency places against the forwarded clock,
the ring and the front end read negative there in both layouts; repair
after the tree closes them. At placement the two SRAM reads gain 0.144
and 0.332 ns; of the other groups only the clock-gating checks move by as
much as 0.2 ns (down, on a front-end gate's enable). Routed, the other groups moved by up to 0.3 ns either way
with the new tree and repair (the ring and the clock-gating checks gained,
the lanes lost 0.020 ns). The worst path of release 3.2 launches at a lane's
multiplicand register at 2.658 ns and is captured at the product register
at 2.498 ns (early, with 0.172 ns of pessimism removed), through 33 stages.

Both grades at sign-off
-----------------------

Runs s32a (160 MHz) and s32b (120 MHz), worst slack in ns, 5% derates, 250
ps of setup and 50 ps of hold uncertainty. Scan shift is one mode for both
grades, so its figures are the same in both runs.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 160 MHz
     - Setup, 120 MHz
     - Worst setup path
     - Hold (both)
     - Worst hold path
   * - func slow
     - +0.164
     - +2.247
     - lane 0's multiplicand register to its product register (both grades)
     - +0.220
     - coefficient store write data register to the SRAM's ``A_DIN[17]``
   * - func typical
     - +2.366
     - +4.449
     - the same lane path
     - +0.131
     - the same write data path
   * - func fast
     - +2.949
     - +5.032
     - ``scan_in[3]`` to a coefficient store read register's scan input
     - +0.070
     - kernel library write data register to its SRAM's ``A_DIN[15]``
   * - shift slow
     - +1.559
     - +1.559
     - ``rst_n`` to a solver control register's reset, bounded by 6.25 ns
     - +0.220
     - coefficient store write data to the SRAM
   * - shift typical
     - +2.565
     - +2.565
     - ``rst_n`` to the coefficient store's read flag reset
     - +0.131
     - the same write data path
   * - shift fast
     - +3.094
     - +3.094
     - ``rst_n`` to a link framer register's reset
     - +0.070
     - kernel library write data to its SRAM

Release 3.1 had +0.005 / +2.390 / +2.932 ns (func, 160 MHz),
+2.088 / +4.474 / +5.015 ns (func, 120 MHz), +1.393 / +2.439 / +3.015 ns
(shift) and hold +0.220 / +0.128 / +0.073 ns. Other checks of the
functional mode at 160 MHz, slow corner: recovery +3.614 ns (the core
reset to a lane register), removal +0.882 ns (the ADC reset into a pointer
synchronizer's first stage), output setup +0.718 ns (``busy``, bounded by
one period), ``link_data`` setup +3.430 and hold +3.066 ns against
``link_clk``, ADC inputs setup +1.279 ns.

Ports against the board (doc/pad_list.rst, regenerated on this layout with
s32a's and s32b's parasitics), worst margin in ns at the slow / fast corner:

.. list-table::
   :header-rows: 1

   * - Pins
     - 160 MHz grade
     - 120 MHz grade
     - Release 3.1, 160 MHz
   * - ``link_data[3:0]`` against ``link_clk``
     - setup 3.43 / 3.75, hold 3.07 / 3.49
     - setup 5.51 / 5.84, hold 5.15 / 5.57
     - setup 3.28 / 3.71, hold 3.22 / 3.53
   * - ``adc_hg``, ``adc_lg`` against ``adc_clk`` falling
     - setup 1.28 / 3.10, hold 7.58 / 6.87
     - setup 3.36 / 5.18, hold 9.66 / 8.95
     - setup 1.12 / 3.10, hold 7.86 / 6.95
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso``
     - ``spi_mosi`` hold 2.41 / 1.04, ``spi_cs_n`` removal 0.91 / 0.36,
       ``spi_miso`` setup 14.62 / 19.49
     - the same
     - 2.53 / 1.09, 0.76 / 0.29, 15.57 / 19.77
   * - ``rst_n``, ``veto``, ``ts_sync``, ``link_ready``
     - at least 2.40 / 3.48 (``rst_n``)
     - at least 4.48 / 5.57 (``rst_n``)
     - 2.35 / 3.46
   * - ``busy``
     - 0.72 / 3.93
     - 2.80 / 6.02
     - 0.80 / 3.92
   * - ``scan_in[3:0]`` in mission mode
     - setup 1.50 / 2.95, hold 0.74 / 0.32
     - setup 3.58 / 5.03, hold 0.74 / 0.32
     - setup 1.53 / 2.93, hold 0.69 / 0.32

Clock tree
----------

doc/clock_report.rst, regenerated on this layout with s32a's parasitics.
Arrival times from the ``clk`` port, late arrivals with the 5% derate, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - insertion, slow, functional / scan shift
     - 3.144 / 3.218
     - 3.021 / 3.064
   * - skew, slow, functional / scan shift (target 0.6)
     - 0.447 / 0.520
     - 0.430 / 0.472
   * - insertion, fast, functional / scan shift
     - 1.258 / 1.325
     - 1.214 / 1.273
   * - skew, fast, functional / scan shift
     - 0.160 / 0.227
     - 0.151 / 0.210
   * - SRAM clock pins, slow: earliest to latest
     - 2.697 to 2.870
     - 2.592 to 2.721
   * - SRAM clock pins, fast
     - 1.098 to 1.159
     - 1.063 to 1.110
   * - ``adc_clk`` and ``spi_sclk`` domains, skew at slow
     - 0.089 and 0.242
     - 0.087 and 0.181

The SRAM clock pins at the slow corner (timing session on the flow's
extraction, equal to sign-off's), release 3.1 / 3.2: coefficient store
2.820 / 2.721, kernel library 2.750 / 2.592, output buffer 2.697 / 2.697,
reciprocal table 2.870 / 2.646, waveform banks 0 to 3 2.749, 2.733, 2.741,
2.799 / 2.616, 2.634, 2.691, 2.592. They are still the earliest sinks of
``clk``; no register is clocked earlier than 2.592 ns.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - hold buffers (``make check-hold-area``)
     - 1.71% (11,120 um2)
     - 1.70% (10,970 um2)
   * - utilization, start / end
     - 54.1% / 55.8%
     - 54.1% / 55.7%
   * - standard cells in the final DEF, fill and antenna diodes left out
     - 35,856
     - 35,623
   * - cell area (sign-off)
     - 649,474 um2
     - 647,055 um2
   * - wire length (sign-off)
     - 2,126,660 um
     - 2,101,320 um
   * - static drop, VDD, 160 MHz / 120 MHz
     - 1.37 / 1.06 mV
     - 1.58 mV (0.13%) / 1.22 mV (0.10%)
   * - DC current density (160 MHz currents)
     - 14.4% of the LEF limit
     - 16.0% of the LEF limit

Power
-----

Typical corner, activity of the testbench's workload run without cell
delays (sustained, sign-off's power check) and of the project's low-rate
bench (``make check-power-lowrate`` and ``check-power-lowrate-120``):

.. list-table::
   :header-rows: 1

   * - Workload
     - 160 MHz grade
     - 120 MHz grade
   * - sustained
     - 43.19 mW (goal 45.6): pads 25.13, clock tree 7.11, registers 8.43,
       logic 2.51, SRAMs 0.02 (estimate, typical views); s32a. Release
       3.1: 43.20 mW
     - 32.79 mW (goal 34.2): pads 18.83, clock tree 5.39, registers 6.52,
       logic 2.03; s32b. Release 3.1: 32.80 mW
   * - low rate
     - 40.739 mW (bound 42.0). Release 3.1: 40.727 mW
     - 30.554 mW (bound 31.5). Release 3.1: 30.545 mW

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - release32
     - ``make signoff`` from a clean clone of commit 221323c in the work
       area, empty build folder, empty HOME
     - finished in 47 min 0 s with no failure: SIGNOFF PASS for
       ``unfolder_chip``, 30 checks passed, the lock (3 of 3), the record
       (23 of 23) and the goals (11 of 11, ``setup_slack_ns`` among them)
       included, and for ``unfolder_chip-120``, 30 checks passed, the
       record (22 of 22) and the goals (9 of 9) included; every own check
       passed (clock report, hold area 1.70%, utilization 54.1% / 55.7%,
       TopMetal2 spacing, current density 16.0%, reset X, scan shift 5,898
       of 5,898 bits, pad list up to date, signal TopMetal2, low-rate power
       40.739 mW at 160 MHz and 30.554 mW at 120 MHz, grades), and the
       checkout stayed clean, so the committed clock report and pad list
       are what it wrote. Its DEF equals r32c's (sha256
       36d6120162b5034df0bde653fc540a5d96988204a4e1aab1c566348a218f28af)
       and its GDS equals r32c's by ``strmcmp``
   * - release32, release
     - ``signoff run --release`` with each configuration on release32's
       layout
     - SIGNOFF PASS with the release bars for both: ``unfolder_chip`` 30
       checks passed, the lock, the record (23 of 23) and the goals (11 of
       11) included, and ``unfolder_chip-120`` 30 checks passed (15 min
       46 s), the record (22 of 22) and the goals (9 of 9) included
   * - release32, hand-off
     - ``make handoff`` on release32's layout
     - GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast
       corners, netlist, and the functional and scan shift SDC of each
       grade, in ``build/handoff/``
   * - release32, bad cases
     - ``make checks-bad`` in the same checkout
     - all 14 bad cases failed as they must, each for its own reason
   * - release32, strict antenna
     - ``make check-antenna-strict ANTENNA_THREADS=4`` on release32's GDS
     - 0 markers, pass; KLayout ran 11.0 minutes on four threads
   * - release32, extra DRC
     - ``signoff run signoff/unfolder_chip_extra.toml --only drc -j 4`` on
       release32's GDS
     - PASS in 4,079 s, no marker counted; the same 773 uncounted Pad.fR
       markers as in release 3.0, where each bond pad meets its I/O cell,
       inside the kit's cells
   * - CI
     - ``.ci/run`` on a fresh clone of commit 04b0d9d, empty HOME
     - 8 passed, 0 failed (ci-model, ci-function, ci-function-120,
       ci-unit, place, ci-equivalence, ci-early, ci-floorplan) in 5 min
       36 s

What was not run
----------------

* An earlier SRAM clock branch (see The change).
* DC current density reads the 160 MHz sign-off run's currents only.
* The hand-off's timing models are written with the 160 MHz constraints,
  one set for both grades, as in release 3.1.

Found on the way
----------------

The clock report falls back on an extraction of its own when the sign-off
run's SPEF is older than the layout. Timed straight from that extraction,
the timer read about a third of the clock trunk's capacitance and put the
clocks 0.9 ns early at the slow corner: on this layout the scan shift skew
read 0.642 ns and failed, where the sign-off SPEF gives 0.472 ns. The
extraction is now written out and read back before timing, which gives
0.484 ns at nominal RC (``scripts/clock_sinks.tcl``). A release run
always has the sign-off SPEF, so no released figure came from the fallback.

A first sign-off attempt on r32c's layout was stopped after LVS failed on a
GDS of the previous layout: ``make final-timing`` builds the final DEF but
not the GDS, and the run had been started without ``make finish``.

Summary
-------

Release 3.2 changes no RTL, pin, register, constraint or pad: its layout
is built from release 3.1's sources with one more placement step. After
global placement each register that an SRAM's data output drives goes to the
row beside that pin, and the buffers that placement had put on the read data
come off (``flow/read_registers.tcl``). The coefficient store's read, the
worst path of releases 3.0 and 3.1 at 160 MHz, goes from a slack of +0.005
ns to one of +0.258 ns and the output buffer's from +0.103 ns to +0.248 ns,
and the worst path is now a lane's multiply at +0.164 ns. The 160 MHz
configuration adds the goal ``setup_slack_ns`` of at least 0.100 ns. The
figures before and after by group, and the runs, are in runs/release_3_2.rst.
