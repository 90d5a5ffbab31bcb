# yambol-roc: photomultiplier waveform unfolder readout chip

`unfolder_chip` reads a dual 12-bit ADC at 80 MS/s, merges its high-gain and
low-gain samples, cuts a 64-sample window around every pulse and unfolds each
window into single-photon hits by nonnegative least squares, four sweeps of
projected coordinate descent with eight multiply lanes. The hits leave in HDLC
frames over a 4-bit link, and settings and tables load over SPI. It is built
in IHP SG13G2 as one flat level: a 160 MHz core of 28,900 synthesized
standard cells, eight SRAMs and a ring of 64 pads. The same layout serves the
60 MS/s boards at 120 MHz.

![final layout](runs/layout.png)

Release 3.0 is the current release: the 160 MHz grade, for the ADC's
80 MS/s part, a new layout from RTL with release 2.0's function, package,
pad ring, pin order and die. The waveform SRAMs, whose read access is as
long as the new period, are read in two cycles, and the solver's update
takes one more pipeline stage, 12 cycles at eight lanes, the bound that the
architecture allows. `make signoff` from a clean clone ends SIGNOFF PASS at
6.25 ns with the locked testbench and the grade's goals, and every one of
the project's own checks passes (runs/release_3_0.rst). Nothing is open:
`signoff/pending` is empty.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 160 MHz (6.25 ns), setup slack >= 0 | +0.005 ns func slow (coefficient SRAM read); +1.393 ns shift slow | sign-off slack, goal `period_ns` |
| hold, slow, typical and fast | >= 0 | +0.073 ns worst (fast, both modes) | sign-off slack |
| window of the sustained workload | <= 40 us (6,400 cycles at 6.25 ns) | 6,284 cycles, 39.3 us | sign-off bench, goal `window_time_ns` |
| update bound | <= 8 + 32/8 = 12 cycles | 12 cycles | sign-off bench |
| power, sustained workload at 160 MHz | <= 45.6 mW (release 2.0's energy a sample, plus 5%) | 43.20 mW | sign-off power, goal |
| power, low-rate workload at 160 MHz | <= 42.0 mW | 40.73 mW | `make check-power-lowrate` |
| power at 120 MHz (existing boards) | reported | 32.80 mW sustained, 30.54 mW low-rate | `make power-tb-workload`, `make power-lowrate` with `POWER_PERIOD_NS=8.333` |
| clock gating | release 2.0's kept | 437 gates; 5,148 of 5,677 registers (90.7%, spares included) behind a gate | power breakdown |
| uncertainty | 250 ps setup, 50 ps hold | as required | sign-off sdc |
| scan shift | 25 MHz, four chains | 5,898 of 5,898 bits shifted through the four chains, every clock gate opened by `scan_en` | `make check-scan-shift`, `make check-floorplan` |
| insertion delay | <= 3.5 ns | 3.14 ns slow (functional), 3.22 ns (scan shift); 1.26 and 1.33 ns fast | `make check-clock` |
| skew | <= 0.6 ns | 0.447 ns slow and 0.160 ns fast (functional), 0.520 and 0.227 ns (scan shift); `adc_clk` and `spi_sclk` domains 0.089 and 0.242 ns slow | `make check-clock` |
| hold buffers | < 8% of cell area | 1.71% | `make check-hold-area` |
| start utilization | 54%, within a point | 54.1% (core 1328 x 1331 um and square die of 2051 um as released) | `make check-utilization` |
| layers | signals Metal1 to TopMetal1, TopMetal2 power | routing on Metal2 to TopMetal1; no signal wire, via or port on TopMetal2 (only the kit's bond pads and pad pins) | sign-off routing; `make check-signal-topmetal2` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | 0 violations | `make check-topmetal2` |
| static IR drop | <= 3% per rail | 0.11% (1.37 mV) at 43.2 mW | sign-off ir |
| DC current density | within the technology LEF | worst 14.4% of the limit | `make check-current-density` |
| DRC and LVS | clean | clean (kit deck with density; the extra rules and the strict antenna deck ran on their own, runs/release_3_0.rst) | sign-off drc, lvs |
| cells at `LANES` = 8 | about 31,000 | 28,920 synthesized, 35,675 placed | sign-off size |
| spare cells | about 1% | 456 spare cells in 38 groups | specification, Spare cells |

The figures are those of run s30g, the sign-off of the release layout, and
of `make checks` on the same layout; the clean-clone run release30 gave the
same layout (runs/release_3_0.rst). The power at 120 MHz is the project's
own power step, whose figure at 160 MHz matches sign-off's within 0.1%
(runs/power.rst). `busy` is an asynchronous output that the board
synchronizes: each level lasts at least 8 `clk` cycles, 50 ns at 160 MHz,
so the board's clock must be faster than 20 MHz in this grade
(doc/specification.rst, Clocks and board timing). runs/ holds the records
of every run that decided something.

## Releases

| Release | Commit | What it is | Built by |
|---|---|---|---|
| 1.0 | 2033edb | the chip as first signed off (runs/release.rst) | `make signoff` at that commit |
| 1.1 | 79a64be | 1.0 with `STATUS.link_paused` (bit 3) and `CLEAR` bit 1, in metal only on spare cells (runs/release_1_1.rst) | `make signoff` at that commit (it rebuilds 1.0 and applies the change) |
| 2.0 | 6773592 | 1.1's function, laid out afresh for power (runs/release_2_0.rst) | `make signoff` at that commit |
| 3.0 | this branch | the 160 MHz grade, a new layout from RTL (runs/release_3_0.rst, runs/speed_grade.rst) | `make signoff` |

Release 3.0 changes no pin, register or frame. What a user sees is the
throughput: `UPDATE_CYCLES` reads 12 at eight lanes (11 before) and a window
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
  from its pad; in scan shift, `spi_cs_n` into that synchronizer is timed
  as the other asynchronous inputs, so scan patterns must hold it steady.

The design review of the change is rows 46 to 52 of doc/design_review.rst,
with a four-state lockstep against release 2.0's RTL (`make lockstep`),
runs/rtl_freeze.rst records the RTL change with its reason, and three test
cases placed against release 2.0's timing were regenerated for the grade.

`make handoff` writes release 3.0's hand-off views into `build/handoff/`:
the GDS, the LEF abstract, Liberty and SPEF at the slow, typical and fast
corners (each corner's timing model in a session of its own, each corner's
SPEF from its own extraction), the netlist, and the SDC of each mode. The
pad list with board timing is doc/pad_list.rst and the clock report by sink
group doc/clock_report.rst, both measured on release 3.0, and
doc/integration.rst collects what chip integration needs.

## Open items

`signoff/pending` is empty, and no own check fails. What stands, each with
its reason in the document named:

- the functional setup slack at the slow corner is 5 ps, on the
  coefficient SRAM's read into its register beside the macro
  (runs/release_3_0.rst);
- the 120 MHz grade has no sign-off run of its own: the layout is signed
  off at 6.25 ns, the testbench passes 16 of 16 at 8.333 ns, and every check
  that depends on the period gains at the longer one
  (doc/integration.rst);
- five mutants that no specified output shows, one of which (the `busy`
  stretcher's count) was not reproduced as the check builds it, and one
  (waveform bank 1's read flag inverted) that only the unit tests see
  (doc/verification.rst, Mutants and Weaknesses);
- the exact check of a clearing write against a pause in the same cycle
  rests on the cycle of the write strobe measured on the RTL
  (doc/verification.rst);
- `ID` reads the same in all releases, and a link that never starts sets
  no `link_paused` (design review rows 26 and 31; integration notes);
- the FIFO entries' gated clock passes the test-mode clock multiplexer,
  which synthesis flags as a race in zero-delay simulation (design review
  row 37);
- a fault that only makes a register load more often costs power and is seen
  by no bench, except in the lanes, the SRAM ports and the waveform store
  (doc/verification.rst);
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
coverage and mutant checks, the unit tests and the waveform store's proof
with their planted faults,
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
and `make power-lowrate` give power by kind and unit on the final layout,
at 160 MHz or, with `POWER_PERIOD_NS=8.333`, at 120 MHz. `make
timing-breakdown` gives setup slack by unit with the worst paths, and `make
lockstep` runs the RTL against release 2.0's in four-state simulation.
The integration notes are in doc/integration.rst.

## Tools

The project needs the installed sign-off command `signoff` (the sign-off of
every level), OpenROAD-flow-scripts with OpenROAD, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, KLayout and Python 3. Synthesis, placement and
routing, simulation and equivalence checking use the team's own tools, which
`tools/README.rst` names with their versions and the step that each runs.
