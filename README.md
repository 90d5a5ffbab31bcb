# yambol-roc: photomultiplier waveform unfolder readout chip

`unfolder_chip` reads a dual 12-bit ADC at 60 or 80 MS/s, merges its high-gain and
low-gain samples, cuts a 64-sample window around every pulse and unfolds each
window into single-photon hits by nonnegative least squares, four sweeps of
projected coordinate descent with eight multiply lanes. The hits leave in HDLC
frames over a 4-bit link, and settings and tables load over SPI. It is built
in IHP SG13G2 as one flat level with eight SRAMs and a ring of 64 pads.

One design is built in two builds from the same RTL. The 32-window chip,
`unfolder_chip` (28,900 synthesized standard cells, 32 window slots and a
256-word output buffer, a 2,051 um die), is sold in two speed grades from
one layout: 120 MHz for the 60 MS/s boards, the specification's core clock,
and 160 MHz for the ADC's 80 MS/s part. The 64-window derivative,
`unfolder_chip_w64`, doubles the buffering for detector positions that see
bursts of pulses: 64 window slots in four 1024x16 banks, a 512-word output
buffer and a 256x64 coefficient store, with the same pins and function, on a
2,198 um die, at 120 MHz only. One define in the derivative's design
description chooses the build (doc/specification.rst, The 64-window
derivative).

![final layout of the 32-window chip](runs/layout.png)

The derivative's layout is runs/w64_layout.png.

Release 4.0 is the current release. It adds the derivative, signed off
at 120 MHz, and keeps the 32-window chip as released in 3.2: its
synthesized netlist and its DEF are release 3.2's files, byte for byte.
`make signoff` from a clean clone builds both layouts and ends SIGNOFF
PASS for `unfolder_chip` (160 MHz), `unfolder_chip-120` and
`unfolder_chip_w64`, with the locked limits and each configuration's
goals, and every one of the project's own checks passes on each layout
(runs/release_4_0.rst). Nothing is open: `signoff/pending` is empty.

## Targets and results

The specification's targets are the 120 MHz grade's. The 160 MHz grade of
the 32-window chip meets the same targets at its own clock, with the goals
that its configuration adds, and the derivative meets them at 120 MHz.

| Target | Specification, 120 MHz | 32-window chip, 120 MHz grade (s32b) | 32-window chip, 160 MHz grade: goal, measured (s32a) | Derivative, 120 MHz (s40a) | Source |
|---|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 8.333 ns, setup slack >= 0 | +2.247 ns func slow (a lane's multiply); +1.559 ns shift slow | 6.25 ns with setup slack >= 0.100 ns: +0.164 ns func slow (same path); +1.559 ns shift slow | +0.999 ns func slow (register file read of an SPI address); +0.902 ns shift slow (`rst_n` recovery) | sign-off slack, goals `period_ns`, `setup_slack_ns` |
| hold, slow, typical and fast | >= 0 | +0.070 ns worst (fast, both modes) | +0.070 ns (same paths) | +0.049 ns (fast, output buffer write data) | sign-off slack |
| ADC data clock | 60 MHz (16.667 ns), data within 1.5 ns of the falling edge | setup margin 3.36 ns, hold 8.95 ns | 80 MHz: setup 1.28 ns, hold 6.87 ns | setup 2.23 ns, hold 9.04 ns | doc/pad_list.rst, doc/pad_list_w64.rst |
| link, forwarded clock at clk/2 | 60 MHz, board setup and hold 2.0 ns into 10 pF | margins setup 5.51 ns, hold 5.15 ns | 80 MHz: setup 3.43 ns, hold 3.07 ns | setup 5.34 ns, hold 5.51 ns | sign-off port budgets, pad lists |
| crossings and asynchronous inputs | within one core period | 8.333 ns, worst margin 4.48 ns (`rst_n`) | 6.25 ns, worst margin 2.40 ns | 8.333 ns, worst margin 4.13 ns (`ts_sync`) | sign-off constrained, pad lists |
| update bound | <= 8 + 32/8 = 12 cycles | 12 cycles | 12 cycles | 12 cycles | sign-off bench |
| window of the sustained workload | <= 6,400 cycles at eight lanes | 6,284 cycles, 52.4 us | <= 40 us: 6,284 cycles, 39.3 us | 6,284 cycles, 52.4 us | sign-off bench, goals |
| power, sustained workload | <= 34.2 mW (release 2.0's 32.54 mW plus 5%) | 32.79 mW | <= 45.6 mW: 43.19 mW | 33.02 mW | sign-off power, goal `power_mw` |
| power, low-rate workload | <= 31.5 mW (release 2.0's 30.01 mW plus 5%) | 30.55 mW | <= 42.0 mW: 40.74 mW | 30.74 mW | `make check-power-lowrate-120`, `check-power-lowrate` |
| uncertainty | 250 ps setup, 50 ps hold | as required | as required | as required | sign-off sdc |
| scan shift | 25 MHz, four chains | 5,898 of 5,898 bits shifted through the four chains, every clock gate opened by `scan_en`; one mode for both grades | the same | 6,053 of 6,053 bits | `make check-scan-shift`, `make check-floorplan` |
| insertion delay | <= 3.5 ns | 3.02 ns slow (functional), 3.06 ns (scan shift); 1.21 and 1.27 ns fast | the same tree and figures | 3.21 and 3.22 ns slow; 1.32 and 1.35 ns fast | `make check-clock` |
| skew | <= 0.6 ns | 0.430 ns slow and 0.151 ns fast (functional), 0.472 and 0.210 ns (scan shift); `adc_clk` and `spi_sclk` domains 0.087 and 0.181 ns slow | the same | 0.377 and 0.147 ns (functional), 0.385 and 0.175 ns (scan shift); SRAM clock pins 2.83 to 2.93 ns slow | `make check-clock` |
| static IR drop | <= 3% per rail | 0.10% (1.22 mV) | 0.13% (1.58 mV) | 0.10% (1.2 mV) | sign-off ir |
| DC current density | within the technology LEF | not measured at 120 MHz, whose currents are lower | worst 16.0% of the limit | 13.6% of the limit | `make check-current-density` |
| hold buffers | < 8% of cell area | 1.70% | the same layout | 2.65% | `make check-hold-area` |
| start utilization | 54%, within a point | 54.1% (core 1328 x 1331 um, square die of 2051 um) | the same layout | 53.9% (core 1478 x 1478 um, square die of 2198 um, 4.83 mm2 against the locked 4.88) | `make check-utilization`, sign-off goals |
| layers | signals Metal1 to TopMetal1, TopMetal2 power | routing on Metal2 to TopMetal1; no signal wire, via or port on TopMetal2 (only the kit's bond pads and pad pins) | the same layout | the same | sign-off routing; `make check-signal-topmetal2` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | 0 violations | the same layout | 0 violations | `make check-topmetal2` |
| DRC and LVS | clean | clean (kit deck with density; the extra rules and the strict antenna deck on this GDS, runs/release_3_2.rst) | the same GDS | clean (kit deck with density; the extra rules and the strict antenna deck on this GDS, runs/release_4_0.rst) | sign-off drc, lvs |
| cells at `LANES` = 8 | about 31,000 | 28,920 synthesized, 35,623 standard cells in the final layout (fill and antenna diodes left out) | the same | 29,288 synthesized | sign-off size |
| spare cells | about 1% | 456 spare cells in 38 groups | the same | in proportion, by the same script | specification, Spare cells |
| clock gating | release 2.0's kept | 437 gates; 5,148 of 5,677 registers (90.7%, spares included) behind a gate | the same | 442 gates; 5,306 of 5,829 registers (91.0%) | power breakdown |

The 32-window chip's figures are those of runs s32b and s32a, the sign-off
of its layout in each grade, which wrote runs/signoff.csv; release 4.0's
clean-clone run release40 rebuilt the same layout and repeated them
(runs/release_4_0.rst). The derivative's are those of s40a, its sign-off,
and of `make VARIANT=w64 checks` on the same layout. The port margins are
the worst at the slow or fast corner from the pad lists. `busy` is an
asynchronous output that the board synchronizes: each level lasts at least
8 `clk` cycles, 66.7 ns at 120 MHz and 50 ns at 160 MHz, so in the 160 MHz
grade the board's clock must be faster than 20 MHz (doc/specification.rst,
Clocks and board timing). runs/ holds the records of every run that decided
something.

## Releases

| Release | Commit | What it is | Built by |
|---|---|---|---|
| 1.0 | 2033edb | the chip as first signed off (runs/release.rst) | `make signoff` at that commit |
| 1.1 | 79a64be | 1.0 with `STATUS.link_paused` (bit 3) and `CLEAR` bit 1, in metal only on spare cells (runs/release_1_1.rst) | `make signoff` at that commit (it rebuilds 1.0 and applies the change) |
| 2.0 | 6773592 | 1.1's function, laid out afresh for power (runs/release_2_0.rst) | `make signoff` at that commit |
| 3.0 | 9a07507 (records to 4c86a2a) | the 160 MHz grade, a new layout from RTL (runs/release_3_0.rst, runs/speed_grade.rst) | `make signoff` at that commit |
| 3.1 | 8aa60b4 (records to fb22b5f) | release 3.0's layout signed off in both grades, 120 MHz and 160 MHz (runs/release_3_1.rst) | `make signoff` at that commit |
| 3.2 | 221323c (records to b689287) | 3.1's RTL in a new layout with the SRAM read registers at their pins, both grades (runs/release_3_2.rst) | `make signoff` at that commit |
| 4.0 | f9f10d6 (records on this branch) | the 64-window derivative `unfolder_chip_w64` at 120 MHz, and the 32-window chip as in 3.2, from one RTL (runs/release_4_0.rst) | `make signoff` |

Release 4.0 adds the derivative. Its RTL is the 32-window chip's with the
define `UNFOLDER_W64`, which sets 64 slots and 512 buffer words in the RTL
package and picks the larger SRAMs' wrappers by module name, so that the
32-window build keeps every instance name; a generate block would have
renamed them. Where the derivative differs, the specification and the
interface give both builds: `busy` at 64 held slots, `STORED_WINDOWS` 0 to
64 (bit 6 reads 0 in the 32-window chip), the slot's sixth bit in header 0's
bit 23 (zero in the 32-window chip), descriptors at word 64 + slot, the
buffer's wrap and full condition at 512 words, and `ID` 0x5A64. Its die is
sized at the same 54% start utilization, with the banks alone in the south
row and the kernel library beside the coefficient store and reciprocal
table in the north row. The testbench was unlocked for this release: it
takes the slots and buffer depth from the build, runs every check of the
32-window chip with the same results, and adds the derivative's cases (all
64 slots filled and the next window dropped, slots 32 to 63 stored while
windows are solved, a link paused until exactly 512 words are pending and
then checked across the wraps). The unit tests of the waveform store,
coefficient store and output buffer and the waveform store's proof run at
both depths, and CI places the derivative. The design review of the plan is
rows 53 to 57 of doc/design_review.rst.

Release 3.2 changes no RTL, pin, register, constraint or pad: its layout
is built from release 3.1's sources with one more placement step. After
global placement each register that an SRAM's data output drives goes to the
row beside that pin, and the buffers that placement had put on the read data
come off (`flow/read_registers.tcl`). The coefficient store's read, the
worst path of releases 3.0 and 3.1 at 160 MHz, goes from a slack of +0.005
ns to one of +0.258 ns and the output buffer's from +0.103 ns to +0.248 ns,
and the worst path is now a lane's multiply at +0.164 ns. The 160 MHz
configuration adds the goal `setup_slack_ns` of at least 0.100 ns. The
figures before and after by group, and the runs, are in runs/release_3_2.rst.

Release 3.1 changed no layout, RTL, pin or register: its DEF is release
3.0's file. It adds the 120 MHz grade's sign-off. The 120 MHz grade's
functional constraints and design description are written by
`scripts/grades.py` from the 160 MHz grade's, which stay the one source,
and `make check-grades` fails if they drift apart; `signoff/unfolder_chip_120.toml`
signs that grade off with the locked limits, and `make signoff` runs both
configurations on the one layout, then the project's own checks, the
low-rate power at both clocks among them (doc/integration.rst, Speed grades
in sign-off). The pad list gives each pin's margins in both grades, and the
clock report shows the one tree's figures unchanged between them.

Release 3.0 changed no pin, register or frame. What a user sees is the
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

`make handoff` writes the hand-off views of the 32-window chip into
`build/handoff/` and those of the derivative, named `unfolder_chip_w64`,
into `build/handoff_w64/`: the GDS, the LEF abstract, Liberty and SPEF at the slow,
typical and fast corners (each corner's timing model in a session of its
own, each corner's SPEF from its own extraction), the netlist, and the
functional and scan shift SDC of each grade. The pad list with board timing
in both grades is doc/pad_list.rst and the clock report by sink group
doc/clock_report.rst, both measured on the release layout, the derivative's
are doc/pad_list_w64.rst and doc/clock_report_w64.rst, and
doc/integration.rst collects what chip integration needs.

## Open items

`signoff/pending` is empty, and no own check fails. What stands, each with
its reason in the document named:

- five mutants that no specified output shows, one of which (the `busy`
  stretcher's count) was not reproduced as the check builds it, and one
  (waveform bank 1's read flag inverted) that only the unit tests see
  (doc/verification.rst, Mutants and Weaknesses);
- the exact check of a clearing write against a pause in the same cycle
  rests on the cycle of the write strobe measured on the RTL
  (doc/verification.rst);
- `ID` reads the same in all releases of the 32-window chip (the derivative
  reads its own), and a link that never starts sets no `link_paused`
  (design review rows 26 and 31; integration notes);
- in the derivative, a full bound one word early would show at no pin, only
  in the output buffer's unit test, and the `busy` sweep is placed by
  release times measured on the 32-window chip (doc/verification.rst);
- the derivative's fast-corner hold margin is +0.049 ns, on the output
  buffer's write data, with a hold repair margin of 0.15 ns where the
  32-window chip has 0.1 (runs/release_4_0.rst);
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
| `rtl/` | SystemVerilog, one module per file; `unfolder_chip` is the top, `unfolder_chip_w64` with the define `UNFOLDER_W64` |
| `tb/`, `tests/` | the top-level testbench (unlocked for release 4.0), its vector generator and vectors, the model's tests, the unit tests and the power bench |
| `model/` | bit-exact reference model of the data path (Python) |
| `constraints/` | SDC for the functional mode of each grade and the scan shift mode |
| `designs/` | the 120 MHz grade's design description, written by `scripts/grades.py`, and the derivative's |
| `flow/` | floorplan, pad ring, macro placement, regions, power grid, placement, spare cells, clock tree and extraction scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, design review, verification, integration notes, pad list, clock report |
| `runs/` | the table of runs and the records of those that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks at 160 MHz and its lock, design and bench checks
at 120 MHz with `make check-grades`, the unit tests and the waveform store's proof
with their planted faults,
the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout, and the floorplan check with its failing
cases; then, for the derivative, the lock, design and bench checks, the
flow through placement, the equivalence of its placed netlist, its early
sign-off and its floorplan check. `make place` alone builds the placed layout into `build/`, which
should be a link to a folder outside the checkout, and `make VARIANT=w64
place` the derivative's into `build/flow_w64/`; every flow, check, power and
hand-off target takes `VARIANT=w64` in the same way. `make finish` takes it on
to the sealed, filled GDS, `make handoff` writes the hand-off views (GDS,
abstract, timing models and parasitics at three corners, netlist,
constraints of each grade) of both products, and `make signoff`
rebuilds both layouts from the sources, runs the sign-off command for each
of the three configurations and the project's own checks on each layout
(`make checks` and `make VARIANT=w64 checks`, among them the low-rate power
at each product's clocks). `make power-tb-workload`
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
