Runs
====

One line for each run that decided something. Timing is the slow corner
(1.08 V, 125 C) with 5% derates and 250 ps of setup uncertainty, from the
flow's own report. Before the clock tree the clocks are ideal, so hold figures
there are only a guide. Cell area is standard cells without pads and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL or flow change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - P1
     - first full-size netlist, update in 2G + 5
     - placement
     - -1.53
     - -200.9
     - -0.74
     - not routed
     - not routed
     - 471,988
   * - P2
     - each lane registers its own group selects
     - placement
     - -3.18
     - -281.0
     - -0.74
     - not routed
     - not routed
     - not recorded
   * - P3
     - operand registers in the lanes, update in 2G + 7
     - floorplan (ring region did not fit)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P4
     - ring region at density 0.60
     - placement
     - -2.15
     - -376.0
     - -0.66
     - not routed
     - not routed
     - not recorded
   * - P5
     - head value carried with the residual product
     - placement
     - -0.53
     - -14.4
     - -0.71
     - not routed
     - not routed
     - not recorded
   * - P6
     - rounding and subtraction in one adder
     - placement
     - -0.49
     - -4.98
     - -0.71
     - not routed
     - not routed
     - not recorded
   * - P7
     - SRAM pin registers in strips at the pin edges, ring at 0.63
     - placement
     - -0.06
     - -0.25
     - -0.66
     - not routed
     - not routed
     - 500,626 (synthesis)

   * - L1
     - first routed layout: scan, trunk and tree, both modes repaired
     - routed, timing sign-off
     - -1.697
     - not recorded
     - 0.011
     - 0
     - 0 (router)
     - 647,354
   * - C1
     - equal chains, leaf balancing, busy clocked from the pad
     - routed, timing sign-off
     - 0.501
     - 0
     - -0.004
     - 0
     - 0 (router)
     - not recorded

   * - F2
     - clock gates at their registers, scan buffer names, first full run
       that read the netlist
     - full sign-off
     - 0.376
     - 0
     - 0.049
     - 0
     - 1 (M1Fil.h)
     - 628,234
   * - F3
     - Metal1 fill in the core
     - full sign-off, recorded
     - 0.376
     - 0
     - 0.049
     - 0
     - 0
     - 628,234
   * - F4
     - ``busy`` on the tree and stretched, falling-edge SPI registers
       off the mux, spare cells, ports on TopMetal1
     - full sign-off (routing: stale pending row; record)
     - 0.521
     - 0
     - 0.057
     - 0
     - 0
     - 633,937
   * - F5
     - clock muxes back at their RTL drive and tapped by timing
     - full sign-off (bench in mid-edit; record)
     - 0.494
     - 0
     - 0.062
     - 0
     - 0
     - 633,734
   * - closure
     - F5's layout, rebuilt by ``make finish``, final testbench
     - full sign-off, recorded, SIGNOFF PASS
     - 0.494
     - 0
     - 0.062
     - 0
     - 0
     - 633,734
   * - R1.0
     - ``make signoff`` from a clean clone of 2033edb, then ``--release``
     - full sign-off and release, SIGNOFF PASS
     - 0.494
     - 0
     - 0.062
     - 0
     - 0
     - 633,734
   * - eco1
     - release 1.1: ``STATUS.link_paused`` on spare cells, metal only
     - full sign-off, frozen failed on ``layers`` (Metal1 to TopMetal1
       listed as held); record had no row
     - 0.494
     - 0
     - 0.062
     - 0
     - 0
     - 633,734
   * - eco_record
     - ``[frozen]`` holds TopVia2 and TopMetal2 only; bench of release 1.1
     - full sign-off with ``--record``, SIGNOFF PASS
     - 0.494
     - 0
     - 0.062
     - 0
     - 0
     - 633,734
   * - R1.1
     - ``make signoff`` from a clean clone of 79a64be, then ``--release``
     - full sign-off and release, SIGNOFF PASS
     - 0.494
     - 0
     - 0.062
     - 0
     - 0
     - 633,734

   * - r20a
     - release 2.0: clock gates from register enables, SRAM ports load
       only for an access
     - routed GDS, power check only: 40.62 mW
     - 0.878
     - 0
     - 0.040
     - 0
     - not run
     - not measured
   * - r20b
     - clock tree of ``buf_2`` and ``buf_4``
     - routed GDS, power check only: 39.71 mW
     - 0.733
     - 0
     - 0.074
     - 0
     - not run
     - not measured
   * - r20d
     - RTL gates for the window queue and the FIFO entries; release 1.1's
       die and core kept
     - routed GDS, power check only: 38.50 mW
     - 0.804
     - 0
     - 0.064
     - 0
     - not run
     - not measured
   * - r20c_full
     - enables on the solver lanes' banks
     - full sign-off: rtl could not read two arrays; 32.08 mW
     - 0.788
     - 0
     - 0.052
     - 0
     - 0
     - 627,325
   * - r20e
     - FIFO entries and slot records as plain registers
     - ``make signoff``: mutants failed with no mutant on (reset of the
       slot records)
     - 0.985
     - 0
     - 0.049
     - 0
     - 0
     - 627,407
   * - release20
     - slot records' gate open in reset; clean clone of b6e9844
     - ``make signoff``: failed on record alone (runs/signoff.csv held
       release 1.0's figures)
     - 0.764
     - 0
     - 0.077
     - 0
     - 0
     - 630,348
   * - record20
     - release20's layout, ``--record``
     - full sign-off, SIGNOFF PASS; 32.54 mW
     - 0.764
     - 0
     - 0.077
     - 0
     - 0
     - 630,348
   * - R2.0
     - ``make signoff`` from a clean clone of 8d4caa2, then ``--release``
     - full sign-off and release, SIGNOFF PASS
     - 0.764
     - 0
     - 0.077
     - 0
     - 0
     - 630,348
   * - b20
     - release 2.0's layout timed at 6.25 ns
     - sign-off timing only, SIGNOFF FAIL on slack (567 endpoints)
     - -1.319
     - -199.8
     - 0.077
     - 0
     - 0
     - 630,348
   * - s30a
     - release 2.0's RTL synthesized and repaired at 6.25 ns
     - routed; sign-off timing and power
     - -0.844
     - -51.1
     - 0.044
     - 0
     - not run
     - not recorded
   * - s30c
     - solver in 2G + 8, two-cycle waveform reads, front end re-timed
     - floorplan refused: start utilization 55.4%, die of 2,070 um
     -
     -
     -
     -
     -
     - 521,175 synthesized
   * - s30d
     - s30c without the front-end change; front-end region takes every
       front-end cell
     - routed, flow's final timing
     - -0.206
     - -0.21
     - 0.084
     - 0
     - not run
     - not recorded
   * - s30e
     - select synchronizer: own branch, then delay chains, then the scan
       shift exception
     - routed; full sign-off, FAIL on bench (old cases) and constrained
     - 0.102
     - 0
     - 0.075
     - 0
     - 0
     - 650,328
   * - s30g
     - held waveform write (design review row 46), spi_cs_n bound in
       scan shift, regenerated cases
     - full sign-off with ``--record``, SIGNOFF PASS
     - 0.005
     - 0
     - 0.073
     - 0
     - 0
     - 649,474
   * - release30
     - ``make signoff`` from a clean clone of 9a07507, then ``--release``
     - full sign-off and release; see runs/release_3_0.rst
     - 0.005
     - 0
     - 0.073
     - 0
     - 0
     - 649,474
   * - s31a
     - 120 MHz grade's constraints and configuration, on release30's
       layout
     - full sign-off at 8.333 ns, FAIL on the record only (no rows yet)
     - 1.393
     - 0
     - 0.073
     - 0
     - 0
     - 649,474
   * - s31b
     - the same with ``--record``
     - full sign-off at 8.333 ns, SIGNOFF PASS
     - 1.393
     - 0
     - 0.073
     - 0
     - 0
     - 649,474
   * - s31c
     - 160 MHz configuration with its modes of its own
     - full sign-off at 6.25 ns, SIGNOFF PASS
     - 0.005
     - 0
     - 0.073
     - 0
     - 0
     - 649,474
   * - release31
     - ``make signoff`` from a clean clone of 8aa60b4 (both grades), then
       ``--release`` for each
     - full sign-off of both grades and release; see runs/release_3_1.rst
     - 0.005 / 1.393
     - 0
     - 0.073
     - 0
     - 0
     - 649,474
   * - r32a
     - SRAM read registers moved beside their pins after global placement
     - routed, flow's final timing
     - 0.037
     - 0
     - 0.076
     - 0
     - 0
     - not read
   * - r32b
     - r32a, registers taken out of a region that does not reach their pin
     - placement only (17 registers behind inverter pairs not moved)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - r32c
     - r32b, buffers and inverter pairs on the read data removed
     - routed, flow's final timing; the release 3.2 layout
     - 0.164
     - 0
     - 0.070
     - 0
     - 0
     - 647,055
   * - e1
     - sign-off of both grades on r32c's layout
     - full sign-off, FAIL on the record only (new figures)
     - 0.164 / 1.559
     - 0
     - 0.070
     - 0
     - 0
     - 647,055
   * - s32a, s32b
     - the same with ``--record`` (160 MHz, 120 MHz)
     - full sign-off, SIGNOFF PASS for both
     - 0.164 / 1.559
     - 0
     - 0.070
     - 0
     - 0
     - 647,055
   * - release32
     - ``make signoff`` from a clean clone of 221323c (both grades), then
       ``--release`` for each
     - full sign-off of both grades and release; see runs/release_3_2.rst
     - 0.164 / 1.559
     - 0
     - 0.070
     - 0
     - 0
     - 647,055
   * - d40a
     - derivative: the released settings with its SRAMs, rows and die
     - global route, 26 edges over by 30 tracks; not routed
     - -0.859 placed
     - not read
     - not read
     - 26 edges
     - not routed
     - not read
   * - d40b
     - d40a, east edge region at a density of 0.5
     - routed, flow's final timing
     - 0.986
     - 0
     - 0.026
     - 1 edge, 1 track
     - 0
     - not read
   * - d40c
     - d40b, routed repair's hold margin 0.1 ns
     - routed, no change; reverted
     - 0.986
     - 0
     - 0.026
     - 1 edge, 1 track
     - 0
     - not read
   * - d40d
     - d40b, the derivative's hold margin 0.15 ns; the release 4.0
       derivative layout
     - routed, flow's final timing
     - 0.998
     - 0
     - 0.049
     - 3 edges, 3 tracks
     - 0
     - 667,371
   * - s40a
     - sign-off of the derivative on d40d's layout with ``--record``
     - full sign-off, SIGNOFF PASS
     - 0.999 / 0.902
     - 0
     - 0.049
     - 0
     - 0
     - 667,371
   * - release40
     - ``make signoff`` from a clean clone of f9f10d6 (three
       configurations), then ``--release`` for each
     - full sign-off of both products and release, SIGNOFF PASS for all
       three; see runs/release_4_0.rst
     - 0.164 / 1.559 / 0.902
     - 0
     - 0.070 / 0.049
     - 0
     - 0
     - 647,055 / 667,371
   * - p50a
     - release 5.0, the memory test: both products on new dies, the
       collars' registers moved beside their BIST pins where a register
       drove the pin
     - placement; only 61 of 114 registers moved (55 of 121)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - f50a
     - p50a with each BIST pin traced through buffers to its register
       (32-window chip / derivative)
     - routed, flow's final timing
     - 0.106 / 0.959
     - 0
     - 0.075 / 0.120
     - 9 / 48 edges
     - 0
     - not read
   * - f50b
     - f50a with each SRAM's clock pins one buffer earlier; the release
       5.0 layout of the 32-window chip
     - routed, flow's final timing
     - 0.170 / 1.063
     - 0
     - 0.081 / 0.106
     - 9 / 20 edges
     - 0
     - 678,754 / not read
   * - f50c
     - f50b without the earlier SRAM clock in the derivative (its scan
       shift insertion and skew were over target); the release 5.0 layout
       of the derivative, equal to f50a's
     - routed, flow's final timing
     - 0.959
     - 0
     - 0.120
     - 48 edges
     - 0
     - 699,981
   * - s50a, s50b
     - sign-off with ``--record`` of f50b (both grades) and f50c
     - full sign-off, SIGNOFF PASS for all three configurations
     - 0.171 / 2.254 / 0.959 (func), 1.402 / 0.937 (shift)
     - 0
     - 0.080 / 0.120
     - 0
     - 0
     - 678,754 / 699,981
   * - release50
     - ``make signoff`` from a clean clone of c2318af (three
       configurations), then ``--release`` for each
     - full sign-off of both products and release, SIGNOFF PASS for all
       three; see runs/release_5_0.rst
     - 0.171 / 2.254 / 0.959 (func), 1.402 / 0.937 (shift)
     - 0
     - 0.080 / 0.120
     - 0
     - 0
     - 678,754 / 699,981
   * - f51a / f51c
     - release 5.1, scan inputs timed from the falling edge, 10 to 12 ns
       (32-window chip / derivative)
     - routed, flow's final timing
     - 0.137 / 0.976
     - 0
     - 0.077 / 0.109
     - not read
     - 0
     - not read
   * - f51d / f51e
     - scan inputs 0 to 12 ns from the falling edge
     - routed, flow's final timing
     - -1.687 (``scan_in``, ``rst_n`` into the SPI shift register) / 0.369
     - -30.770 / 0
     - 0.060 / 0.087
     - not read
     - 0
     - not read
   * - f51f / f51g
     - scan inputs from a virtual tester clock
     - routed, flow's final timing
     - 0.071 / 1.038
     - 0
     - 0.085 / 0.091
     - not read
     - 0
     - not read
   * - f51h / f51i
     - f51f with the ECO's setup margin at 0.15 ns; f51i is the
       derivative's release layout
     - routed, flow's final timing
     - 0.180 / 1.038
     - 0
     - 0.085 / 0.108
     - not read
     - 0
     - 671,359 / 691,510
   * - f51j
     - only the coefficient store's and output buffer's SRAM clocks one
       buffer earlier (scan shift skew 0.624 ns in f51h); the 32-window
       chip's release layout, the derivative rebuilt bit for bit
     - routed, flow's final timing
     - 0.188
     - 0
     - 0.063
     - not read
     - 0
     - 670,372
   * - s51c, s51b
     - sign-off with ``--record`` of f51j (both grades; s51a and s51a-120
       had recorded f51h) and f51i
     - full sign-off, SIGNOFF PASS for all three configurations
     - 0.189 / 2.272 / 1.039 (func), 3.400 / 2.922 (shift)
     - 0
     - 0.063 / 0.108
     - 0
     - 0
     - 670,372 / 691,510
   * - release51
     - ``make signoff`` from a clean clone of e5bb1bb (three
       configurations), then ``--release`` for each
     - full sign-off of both products and release; see
       runs/release_5_1.rst
     - 0.189 / 2.272 / 1.039 (func), 3.400 / 2.922 (shift)
     - 0
     - 0.063 / 0.108
     - 0
     - 0
     - 670,372 / 691,510

   * - final52
     - ``make signoff`` from a clean clone of aefdcc3 (release 5.2: the
       production test's multi-pulse patterns, functional test and
       grading; no RTL or layout change), its checks again at ba0a8a2, and
       ``--release`` for each configuration
     - full sign-off of both products and release; both DEFs release
       5.1's bit for bit; see runs/release_5_2.rst
     - 0.189 / 2.272 / 1.039 (func), 3.400 / 2.922 (shift)
     - 0
     - 0.063 / 0.108
     - 0
     - 0
     - 670,372 / 691,510
   * - final54, s54a, s54a-120, s54b
     - ``make signoff`` from a clean clone of 945c572 (the read-data
       crossing's reason with the table read's bound), then the sign-off
       command on each configuration in a clean clone of ef4501e (the
       bench's ``table_wait``); no RTL or layout change
     - full sign-off of both products; both DEFs release 5.1's bit for
       bit; see runs/table_read.rst
     - 0.189 / 2.272 / 1.039 (func), 3.400 / 2.922 (shift)
     - 0
     - 0.063 / 0.108
     - 0
     - 0
     - 670,372 / 691,510
   * - s55a, s55a-120, s55b
     - the sign-off command on each configuration at cd42f94 (the bench's
       ``baseline_stuck``), on both layouts rebuilt from an empty build
       folder; no RTL or layout change
     - full sign-off of both products; both DEFs release 5.1's bit for
       bit; see runs/baseline_stuck.rst
     - 0.189 / 2.272 / 1.039 (func), 3.400 / 2.922 (shift)
     - 0
     - 0.063 / 0.108
     - 0
     - 0
     - 670,372 / 691,510

From L1 on the figures are the sign-off command's (worst over both modes
and all corners); before it they are the flow's at the slow corner. At
8.333 ns the worst setup slack is the scan shift mode's, which is the same
in both grades; the functional mode's is +2.088 ns there (release 3.1) and
+2.247 ns (release 3.2). For r32a and r32c the figures are the flow's final
timing (setup at the slow corner in the functional mode, hold the worst of
both modes and all corners), and so are d40b to d40d's, at 8.333 ns. For
s40a the setup figures are the functional mode's and the worst over both
modes (the scan shift mode's). The d40 runs are the derivative's, timed at
120 MHz; the 32-window chip's netlist and layout were rebuilt after each
change and stayed release 3.2's files (runs/release_4_0.rst).
For r20a, r20b and r20d the timing is the flow's final timing (setup at
the slow corner, hold the worst of both modes and all corners), since only
the power check of sign-off ran on them.

Records
-------

* ``first_synthesis.rst``: cell count by unit and the choice of ``LANES``.
* ``placed_timing.rst``: runs P1 to P7, from a 1.5 ns miss to placed timing
  within the target.
* ``routed_layout.rst``: runs L1 and C1, the first routed layouts.
* ``full_signoff.rst``: the full sign-off runs full1 to full3 (F2, F3).
* ``rtl_freeze.rst``: the RTL at freeze, with its areas and sizes.
* ``flow_timing.rst``: the flow's final timing against sign-off's.
* ``closure.rst``: the closure run (F4, F5 and closure), SIGNOFF PASS.
* ``release.rst``: release 1.0, ``make signoff`` from a clean clone, the
  release run, the extra DRC rules and the strict antenna deck.
* ``release_1_1.rst``: release 1.1, the metal-only change on spare cells,
  its sign-off, figures before and after, and the checks run once on it.
* ``release_2_0.rst``: release 2.0, power recovery by clock gating, its
  runs, figures before and after, and the checks run once on it.
* ``speed_grade.rst``: release 2.0's layout at 6.25 ns by unit, each change
  of release 3.0 with its effect, and the figures before and after.
* ``release_3_0.rst``: release 3.0, the 160 MHz grade, its release runs and
  the checks run once on it.
* ``release_3_1.rst``: release 3.1, the 120 MHz grade's sign-off on release
  3.0's layout, with its paths, port margins and power, and the release
  runs of both grades.
* ``release_3_2.rst``: release 3.2, the new layout with the SRAM read
  registers at their pins, its runs, setup slack by group against release
  3.1, both grades at sign-off, the clock tree and the release runs.
* ``release_4_0.rst``: release 4.0, the 64-window derivative: the define
  and what it changes, the comparisons that keep the 32-window chip as
  released, the derivative's floorplan, runs, setup by group against the
  32-window chip at 120 MHz, sign-off, clock tree, layout figures, power
  and the release runs.
* ``power.rst``: power of releases 1.1, 2.0, 3.0, 3.1 and 3.2 by kind at
  the sustained and the low-rate workload, and each change tried; releases
  4.0 and 5.0; the memory test's power on release 5.1's layouts.
* ``release_5_1.rst``: release 5.1, the scan test's timing and pattern
  sets: the layouts rebuilt, sign-off by mode and corner, the generator's
  method, coverage and attempts, the checks of the pattern sets and the
  release runs.
* ``release_5_2.rst``: release 5.2, the SRAMs' functional inputs in the
  production test: the method and its limits, the multi-pulse patterns,
  the functional test and its grading, coverage of the scan patterns alone
  and of the whole test by class, unit, macro and pin, the enable plants
  from both starts, the checks and the release runs.
* ``table_read.rst``: the bound of a table read behind the solver's kernel
  copy, the bench's ``table_wait`` and its bad input, and the sign-off
  runs with the crossing's new reason.
* ``baseline_stuck.rst``: the bench's ``baseline_stuck`` at the largest
  ``BASELINE_STUCK``, its two planted faults, and the sign-off runs and CI
  at its commit.
* ``signoff.csv``: the main figures of s51c (``unfolder_chip``, the 160 MHz
  grade, and ``unfolder_chip-120``, the 120 MHz grade) and of s51b
  (``unfolder_chip_w64``, the derivative), written by the sign-off
  command's ``--record``.
* ``layout.png``: the 32-window chip's layout of release 5.1 (f51j);
  ``placed.png`` its placement. ``w64_layout.png`` and ``w64_placed.png``:
  the derivative's layout (f51i) and placement (f50c, which f51i keeps). ``eco_change.png``: release
  1.1's change, its nets over the cells around the spares.
* ``release_5_0.rst``: release 5.0, the memory test in both products, the
  new dies, the attempts f50a to f50c, slack by group and by mode, the
  clock tree, power at both workloads and during a test, and the release
  runs.
