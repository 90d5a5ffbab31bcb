# yambol-roc: photomultiplier waveform unfolder readout chip

`unfolder_chip` reads a dual 12-bit ADC at 60 or 80 MS/s, merges its high-gain and
low-gain samples, cuts a 64-sample window around every pulse and unfolds each
window into single-photon hits by nonnegative least squares, four sweeps of
projected coordinate descent with eight multiply lanes. The hits leave in HDLC
frames over a 4-bit link, and settings and tables load over SPI. It is built
in IHP SG13G2 as one flat level with eight SRAMs and a ring of 64 pads.

Two products come from the same RTL. The 32-window chip, `unfolder_chip`
(32 window slots, a 256-word output buffer, a 2,070 um die), is sold in two
speed grades from one layout: 120 MHz, the specification's core clock, and
160 MHz for the ADC's 80 MS/s part. The 64-window derivative,
`unfolder_chip_w64` (64 slots, a 512-word output buffer, a 2,214 um die),
runs at 120 MHz with the same pins and function. Both test their eight SRAMs
on request with a March C- memory test (doc/specification.rst).

![final layout of the 32-window chip](runs/layout.png) (the derivative's: runs/w64_layout.png)

Release 5.2 is the current release: the SRAMs' functional inputs tested by
multi-pulse scan patterns and a functional test graded by the project's own
fault simulation, which bring the production test to 97.62% and 97.60% test
coverage, on release 5.1's layouts bit for bit (runs/release_5_2.rst). At
cd42f94, with the bench test of the baseline at its largest
`BASELINE_STUCK`, both layouts were rebuilt bit for bit from an empty build
folder and ended SIGNOFF PASS for `unfolder_chip` (160 MHz),
`unfolder_chip-120` and `unfolder_chip_w64` (runs/baseline_stuck.rst); since
then only the specification's text has changed.
Every check of the project's own passed on the same layouts at 945c572
(final54, runs/table_read.rst) and was not run again: since then only the
chip-level bench, its make targets, CI and the documents have changed,
and none of these checks simulates that bench.

## Targets and results

The specification's targets are the 120 MHz grade's; the 160 MHz grade
meets them at its own clock with the goals that its configuration adds.

| Target | Specification, 120 MHz | 32-window chip, 120 MHz grade (s55a-120) | 32-window chip, 160 MHz grade: goal, measured (s55a) | Derivative, 120 MHz (s55b) | Source |
|---|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 8.333 ns, setup slack >= 0 | +2.272 ns func slow (a lane's multiply); +3.400 ns shift slow (a scan output's 12 ns) | 6.25 ns with setup slack >= 0.100 ns: +0.189 ns func slow (same path); +3.400 ns shift slow | +1.039 ns func slow (a lane's multiply); +2.922 ns shift slow | sign-off slack, goals `period_ns`, `setup_slack_ns` |
| hold, slow, typical and fast | >= 0 | +0.213, +0.136, +0.063 ns (both modes) | the same paths | +0.292, +0.193, +0.108 ns | sign-off slack |
| memory test paths | inside the period | sequencer +2.729 ns; collars and BIST pins over 1 ns above the worst path, not listed (bd52-120) | sequencer +0.646 ns (bd52-160) | sequencer +1.964 ns, collars +1.919 ns (bd52-w64) | timing breakdown (runs/release_5_2.rst) |
| ADC data clock | 60 MHz (16.667 ns), data within 1.5 ns of the falling edge | setup margin 6.33 ns, hold 6.79 ns | 80 MHz: setup 4.25 ns, hold 4.71 ns | setup 6.41 ns, hold 6.46 ns | doc/pad_list.rst, doc/pad_list_w64.rst |
| link, forwarded clock at clk/2 | 60 MHz, board setup and hold 2.0 ns into 10 pF | margins setup 5.56 ns, hold 5.32 ns | 80 MHz: setup 3.47 ns, hold 3.23 ns | setup 5.35 ns, hold 5.63 ns | sign-off port budgets, pad lists |
| crossings and asynchronous inputs | within one core period | 8.333 ns, worst margin 4.12 ns (`rst_n`) | 6.25 ns, worst margin 2.03 ns | 8.333 ns, worst margin 3.26 ns | sign-off constrained, pad lists |
| update bound | <= 8 + 32/8 = 12 cycles | 12 cycles | 12 cycles | 12 cycles | sign-off bench |
| window of the sustained workload | <= 6,400 cycles at eight lanes | 6,284 cycles, 52.4 us | <= 40 us: 6,284 cycles, 39.3 us | 6,284 cycles, 52.4 us | sign-off bench, goals |
| memory test time | none | 78,134 cycles, 651.1 us | 78,134 cycles, 488.3 us | 148,534 cycles, 1,237.8 us | sign-off bench, `FIGURE bist_cycles` |
| power, sustained workload | <= 34.2 mW (release 2.0's 32.54 mW plus 5%) | 32.90 mW | <= 45.6 mW: 43.34 mW | 32.99 mW | sign-off power, goal `power_mw` |
| power, low-rate workload | <= 31.5 mW (release 2.0's 30.01 mW plus 5%) | 30.64 mW | <= 42.0 mW: 40.86 mW | 30.72 mW | `make check-power-lowrate-120`, `check-power-lowrate` |
| power during a memory test | none | 30.07 mW | 40.10 mW | 30.30 mW | `make power-bist` (runs/power.rst) |
| uncertainty | 250 ps setup, 50 ps hold | as required | as required | as required | sign-off sdc |
| scan shift | 25 MHz, four chains | 6,145 of 6,145 bits shifted through the four chains, every period a rising then a falling edge; one mode for both grades | the same | 6,307 of 6,307 bits | `make check-scan-shift` |
| test mode | none | final netlist equal to the synthesized one with `test_mode` high (19,955 compare points); 188,384 of 188,384 captured bits as the synthesized netlist's next state | the same layout | 20,461 compare points; 193,440 of 193,440 bits | `make check-test-mode-equivalence`, `check-test-mode-capture` |
| production test coverage (stuck-at, collapsed) | release 5.2's goal: test coverage >= 97% | scan patterns alone 97.49% (fault coverage 93.08%, 180,491 faults); with the functional test 97.62% (93.20%): goal met | the same test | 97.47% (93.01%, 183,518 faults); 97.60% (93.14%): goal met | `make patterns`, `make grading` |
| scan patterns | none | 1 chain test, 1,286 captures, 10 reset captures, 90 multi-pulse captures, every expected bit matched in simulation | the same | 1, 1,583, 9 and 87 | `make patterns`, `make check-patterns` |
| functional test | <= 10 ms a product at 25 MHz | 84,534 periods, 3.381 ms; every strobe matched, also with the layout's delays | the same | 92,822 periods, 3.713 ms | `make functional`, `make check-functional-sdf` |
| production test time | none | 85.8 ms: scan 81.8 ms at 25 MHz, memory test 0.65 ms, functional test 3.4 ms | 85.7 ms (memory test 0.49 ms) | 106.7 ms: 101.7, 1.24 and 3.71 ms | runs/release_5_2.rst |
| insertion delay | <= 3.5 ns | 3.02 ns slow (functional), 3.18 ns (scan shift); 1.25 and 1.32 ns fast | the same tree and figures | 3.35 and 3.47 ns slow; 1.34 and 1.40 ns fast | `make check-clock` |
| skew | <= 0.6 ns | 0.410 ns slow and 0.194 ns fast (functional), 0.573 and 0.267 ns (scan shift); both clock pins of every SRAM 2.61 to 2.87 ns slow | the same | 0.386 and 0.130 ns (functional), 0.508 and 0.187 ns (scan shift) | `make check-clock` |
| static IR drop | <= 3% per rail | 0.09% (1.09 mV) | 0.12% (1.39 mV) | 0.10% (1.23 mV) | sign-off ir |
| DC current density | within the technology LEF | not measured at 120 MHz, whose currents are lower | worst 15.4% of the limit | 13.9% of the limit | `make check-current-density` |
| hold buffers | < 8% of cell area | 1.68% (release 5.0: 2.19%, with hold buffers on the inputs for the old scan timing) | the same layout | 3.13% | `make check-hold-area` |
| start utilization | 54%, within a point | 53.8% (core 1,348 x 1,349 um, square die of 2,070 um, 4.28 mm2 against the locked 4.45) | the same layout | 53.9% (core 1,493 x 1,493 um, square die of 2,214 um, 4.90 mm2 against the locked 5.05) | `make check-utilization`, sign-off goals |
| layers | signals Metal1 to TopMetal1, TopMetal2 power | routing on Metal2 to TopMetal1; no signal wire, via or port on TopMetal2 (only the kit's bond pads and pad pins) | the same layout | the same | sign-off routing; `make check-signal-topmetal2` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | 0 violations | the same layout | 0 violations | `make check-topmetal2` |
| DRC and LVS | clean | clean (kit deck with density; the strict antenna deck and the kit's extra rules on this GDS, runs/release_5_1.rst) | the same GDS | clean (the same decks) | sign-off drc, lvs |
| cells at `LANES` = 8 | about 31,000 | 29,925 synthesized (841 of them the memory test), 36,495 standard cells in the final netlist (fill, tap and antenna diodes are not in it) | the same | 30,164 synthesized (840 the memory test) | sign-off size |
| spare cells | about 1% | 39 groups, 7,218 um2 (1.14% of standard-cell area) | the same | 41 groups, 7,588 um2 (1.18%) | specification, Spare cells |
| clock gating | release 2.0's kept | 463 gates; 5,396 of 5,926 registers (91.1%, spares included) behind a gate | the same | 469 gates; 5,562 of 6,086 registers (91.4%) | power breakdown |

The figures are those of the sign-off runs named in the header, at
cd42f94 (their figures equal runs/signoff.csv, release 5.1's, and release
5.2's runs; runs/baseline_stuck.rst), and of `make checks` on the same
layouts (final54, runs/table_read.rst); port margins are
the worst of the slow and fast corners (pad lists). runs/README.rst lists
every run that decided something.

## Releases

| Release | Commit | What it is | Built by |
|---|---|---|---|
| 1.0 | 2033edb | the chip as first signed off (runs/release.rst) | `make signoff` at that commit |
| 1.1 | 79a64be | 1.0 with `STATUS.link_paused` (bit 3) and `CLEAR` bit 1, in metal only on spare cells (runs/release_1_1.rst) | `make signoff` at that commit (it rebuilds 1.0 and applies the change) |
| 2.0 | 6773592 | 1.1's function, laid out afresh for power (runs/release_2_0.rst) | `make signoff` at that commit |
| 3.0 | 9a07507 (records to 4c86a2a) | the 160 MHz grade, a new layout from RTL (runs/release_3_0.rst, runs/speed_grade.rst) | `make signoff` at that commit |
| 3.1 | 8aa60b4 (records to fb22b5f) | release 3.0's layout signed off in both grades, 120 MHz and 160 MHz (runs/release_3_1.rst) | `make signoff` at that commit |
| 3.2 | 221323c (records to b689287) | 3.1's RTL in a new layout with the SRAM read registers at their pins, both grades (runs/release_3_2.rst) | `make signoff` at that commit |
| 4.0 | f9f10d6 (records to feae5e3) | the 64-window derivative `unfolder_chip_w64` at 120 MHz, and the 32-window chip as in 3.2, from one RTL (runs/release_4_0.rst) | `make signoff` at that commit |
| 5.0 | c2318af (records to 17c0058) | the memory test in both products, each on a new die at 54% (runs/release_5_0.rst) | `make signoff` |
| 5.1 | e5bb1bb (records to 93b181f) | scan test patterns of both products with their coverage, the scan test's periods starting with `clk` low, both layouts rebuilt (runs/release_5_1.rst) | `make signoff`, `make handoff` |
| 5.2 | ba0a8a2 (records on this branch) | the SRAMs' functional inputs in the production test: multi-pulse scan patterns, a graded functional test, 97% coverage in both products; 5.1's layouts (runs/release_5_2.rst) | `make signoff`, `make handoff` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the unit tests and proofs with their planted
faults, the bench's table reads swept across the solver's kernel copy and
their failure at a slow clock, the bench's baseline at the largest
`BASELINE_STUCK` and its failure on two planted faults of the counter
behind it, the unit tests of the pattern generator, the pattern checks and
the fault grading, and the flow of each product through placement with
its equivalence, early sign-off and floorplan checks. `build/` should be a link to a folder outside
the checkout. `make finish` takes the 32-window chip to its sealed, filled
GDS, and `make VARIANT=w64 finish` the derivative; every flow, check, power
and hand-off target takes `VARIANT=w64` in the same way. `make signoff`
rebuilds both layouts from the sources, runs the sign-off command on the
three configurations and then the project's own checks on each layout
(`make checks`), and `make handoff` writes each product's hand-off views
(GDS, abstract, timing models and parasitics at three corners, netlist,
constraints of each grade, scan and functional test files). `make
patterns` makes the scan pattern set, `make functional` the functional
test and `make grading` grades it; `make checks-bad` shows every own check
fail on its bad input, and doc/integration.rst collects what chip
integration and production test need.

## Tools

The project needs the installed sign-off command `signoff` (the sign-off of
every level), OpenROAD-flow-scripts with OpenROAD, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, KLayout, g++ and Python 3. Synthesis,
placement and routing, simulation and equivalence checking use the team's
own tools, which `tools/README.rst` names with their versions and the step
that each runs.

## Open items

`signoff/pending` is empty, and no own check fails. What stands, with its
reason in the document named:

- the production test's coverage rests on simulations without delays,
  counts the memory test's BIST-pin faults as untested, and leaves the
  shift-path faults of register loops without a reset unseen; its
  functional test never toggles `busy` and reads the tables only while the
  solver is idle, since at its 25 MHz a read beside the solver returned a
  wrong word (runs/release_5_2.rst; design review row 79);
- the memory test's idle term for the solver is never alone, and some
  bench checks and starts rest on cycles measured on the RTL
  (doc/verification.rst, Weaknesses);
- the 32-window chip's scan shift skew is 0.573 ns of 0.6 ns, the
  derivative's scan shift insertion delay 3.47 ns of 3.5 ns
  (runs/release_5_1.rst); the bench's runs took 49.6 s, 43.5 s and
  68.1 s in the three sign-off runs, over the 40 s that sign-off asks of
  them together, which it notes and passes (runs/baseline_stuck.rst);
- three survivors of sign-off's mutant draw: the `veto` synchronizer's and
  the solver control's `shifted` lost resets, and a waveform bank's read
  flag inverted in its port, which the kit's SRAM model hides
  (doc/verification.rst, Mutants);
- `ID` reads 0x5A31 before release 5.0, a link that never starts sets no
  `link_paused`, and the FIFO entries' gated clock passes the test-mode
  clock multiplexer (design review rows 26, 31 and 37);
- a fault that only makes a register load more often is seen by no bench
  outside the lanes, the SRAM ports and the waveform store
  (doc/verification.rst);
- the kit's recommended rule Pad.fR marks each bond pad's metal exit inside
  the kit's cells, where the check counts nothing (runs/release.rst).
