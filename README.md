# yambol-roc: photomultiplier waveform unfolder readout chip

`unfolder_chip` reads a dual 12-bit ADC at 60 MS/s, merges its high-gain and
low-gain samples, cuts a 64-sample window around every pulse and unfolds each
window into single-photon hits by nonnegative least squares, four sweeps of
projected coordinate descent with eight multiply lanes. The hits leave in HDLC
frames over a 4-bit link, and settings and tables load over SPI. It is built
in IHP SG13G2 as one flat level: a 120 MHz core of about 30,500 standard
cells, eight SRAMs and a ring of 64 pads.

![final layout](runs/layout.png)

Release 2.0 is the current release: a new layout from RTL with the function
of release 1.1, the same package, pad ring, pin order and die, and about a
third less power. Clock gates on the registers that load in only some
cycles, SRAM pins that move only for an access, and a clock tree of small
buffers took the sustained workload from 48.2 to 32.5 mW and the low-rate
workload (single photons at 5 kHz) from 45.3 to 30.0 mW; 18.8 mW of either
is the link pads, which toggle at 60 MHz whatever the hit rate
(runs/power.rst). `make signoff` from a clean clone ended SIGNOFF PASS with
the locked testbench and the power goal, and every one of the project's own
checks passed (runs/release_2_0.rst). Nothing is open: `signoff/pending` is
empty.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| power, sustained workload | <= 43.4 mW (10% below release 1.1's 48.22 mW) | 32.54 mW | sign-off power, goal |
| power, low-rate workload | >= 25% below release 1.1's 45.29 mW | 30.01 mW, 33.7% below | `make check-power-lowrate` |
| core clock, slow corner, 5% OCV | 120 MHz, setup slack >= 0 | +0.764 ns func slow; +2.405 ns shift slow | sign-off slack |
| hold, slow, typical and fast | >= 0 | +0.077 ns worst (fast, both modes) | sign-off slack |
| clock gating | enable paths timed | every gate's enable timed as a clock-gating check | sign-off slack |
| uncertainty | 250 ps setup, 50 ps hold | as required | sign-off sdc |
| scan shift | 25 MHz, four chains | 5,794 of 5,794 bits shifted through the four chains, every clock gate opened by `scan_en` | `make check-scan-shift`, `make check-floorplan` |
| insertion delay | <= 3.5 ns | 3.16 ns slow (both modes), 1.29 ns fast | `make check-clock` |
| skew | <= 0.6 ns | 0.440 ns slow and 0.173 ns fast (both modes); `adc_clk` and `spi_sclk` domains 0.128 and 0.116 ns slow | `make check-clock` |
| hold buffers | < 8% of cell area | 1.57% | `make check-hold-area` |
| start utilization | 54%, within a point | 53.2% (release 1.1's core 1328 x 1331 um kept, die 2051 um square) | `make check-utilization` |
| layers | signals Metal1 to TopMetal1, TopMetal2 power | routing on Metal2 to TopMetal1; no signal wire, via or port on TopMetal2 (only the kit's bond pads and pad pins) | sign-off routing; `make check-signal-topmetal2` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | 0 violations | `make check-topmetal2` |
| static IR drop | <= 3% per rail | 0.09% (1.13 mV) at 32.5 mW | sign-off ir |
| DC current density | within the technology LEF | worst 13.2% of the limit | `make check-current-density` |
| DRC and LVS | clean | clean (kit deck with density; the extra rules and the strict antenna deck ran on their own, runs/release_2_0.rst) | sign-off drc, lvs |
| update bound | <= 8 + 32/8 = 12 cycles | 11 cycles | sign-off bench |
| window | <= 6,400 cycles | 5,768 cycles | sign-off bench |
| cells at `LANES` = 8 | about 31,000 | 28,000 synthesized, 34,367 placed | sign-off size |
| spare cells | about 1% | 444 spare cells in 37 groups | specification, Spare cells |

The figures are those of run record20 and of `make checks` on the same
layout (runs/release_2_0.rst). `busy` is an asynchronous output that the
board synchronizes: each level lasts at least 8 `clk` cycles, and its pad
path is bounded by one core period (doc/specification.rst, Clocks and board
timing). runs/ holds the records of every run that decided something.

## Releases

| Release | Commit | What it is | Built by |
|---|---|---|---|
| 1.0 | 2033edb | the chip as first signed off (runs/release.rst) | `make signoff` at that commit |
| 1.1 | 79a64be | 1.0 with `STATUS.link_paused` (bit 3) and `CLEAR` bit 1, in metal only on spare cells (runs/release_1_1.rst) | `make signoff` at that commit (it rebuilds 1.0 and applies the change) |
| 2.0 | this branch | 1.1's function, laid out afresh for power (runs/release_2_0.rst) | `make signoff` |

Release 2.0 changes no pin, register or frame. Its RTL holds release 1.1's
change, which release 1.1 had as patches applied to a copy, and adds:

- clock gates made by synthesis from every register enable of six bits or
  more, and RTL gates for the window queue's slot records and each ADC FIFO
  entry, all with `scan_en` as their test enable;
- enables on the solver lanes' operand, product and select registers, which
  load only in the cycles of an update whose value is used and never while
  the solver idles;
- SRAM ports whose address and write data load only for an access and whose
  output register loads only after a read;
- a clock tree of `sg13g2_buf_2` and `sg13g2_buf_4` only.

The function, frames and update timing are those of release 1.1, checked by
the locked testbench, and the specification says that the board must hold
`scan_en` low in operation, which was true before and was not written. The
design review of the change is rows 35 to 45 of doc/design_review.rst, and
runs/rtl_freeze.rst records the RTL change with its reason.

`make handoff` writes release 2.0's hand-off views into `build/handoff/`:
the GDS, the LEF abstract, Liberty and SPEF at the slow, typical and fast
corners (each corner's timing model in a session of its own, each corner's
SPEF from its own extraction), the netlist, and the SDC of each mode. The
pad list with board timing is doc/pad_list.rst and the clock report by sink
group doc/clock_report.rst, both measured on release 2.0, and
doc/integration.rst collects what chip integration needs.

## Open items

`signoff/pending` is empty, and no own check fails. What stands, each with
its reason in the document named:

- three mutants that no specified output shows, one of which (the `busy`
  stretcher's count) was not reproduced as the check builds it
  (doc/verification.rst, Mutants and Weaknesses);
- the exact check of a clearing write against a pause in the same cycle
  rests on the cycle of the write strobe measured on the RTL
  (doc/verification.rst);
- `ID` reads the same in all releases, and a link that never starts sets
  no `link_paused` (design review rows 26 and 31; integration notes);
- the FIFO entries' gated clock passes the test-mode clock multiplexer,
  which synthesis flags as a race in zero-delay simulation; hold on their
  data is 0.13 ns at the fast corner (design review row 37);
- a fault that only makes a register load more often costs power and is seen
  by no bench, except in the lanes and the SRAM ports (doc/verification.rst);
- the insertion delay of `clk` grew to 3.16 ns of its 3.5 ns at the slow
  corner, and `spi_cs_n` has the smallest pad margin, 1.20 ns of hold in
  scan mode at the slow corner (doc/clock_report.rst, doc/pad_list.rst);
- the recommended rule Pad.fR of the kit's extra DRC rules marks each bond
  pad's 3 um metal exit into its I/O cell, inside the kit's cells, where the
  check counts nothing (runs/release.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `unfolder_chip` is the top |
| `tb/`, `tests/` | the top-level testbench (locked), its vector generator and vectors, the model's tests, the unit tests and the power bench |
| `model/` | bit-exact reference model of the data path (Python) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pad ring, macro placement, regions, power grid, placement, spare cells, clock tree and extraction scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, design review, verification, integration notes, pad list, clock report |
| `runs/` | the table of runs and the records of those that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the unit tests with their planted FIFO fault,
the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout, and the floorplan check with its failing
case. `make place` alone builds the placed layout into `build/`, which
should be a link to a folder outside the checkout. `make finish` takes it on
to the sealed, filled GDS, `make handoff` writes the hand-off views (GDS,
abstract, timing models and parasitics at three corners, netlist,
constraints) into `build/handoff/`, and `make signoff` rebuilds everything
from the sources and runs the sign-off command and the project's own checks
(`make checks`, among them the low-rate power). `make power-tb-workload`
and `make power-lowrate` give power by kind and unit on the final layout.
The integration notes are in doc/integration.rst.

## Tools

The project needs the installed sign-off command `signoff` (the sign-off of
every level), OpenROAD-flow-scripts with OpenROAD, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, KLayout and Python 3. Synthesis, placement and
routing, simulation and equivalence checking use the team's own tools, which
`tools/README.rst` names with their versions and the step that each runs.
