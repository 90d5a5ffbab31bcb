# yambol-roc: photomultiplier waveform unfolder readout chip

`unfolder_chip` reads a dual 12-bit ADC at 60 or 80 MS/s, merges its high-gain and
low-gain samples, cuts a 64-sample window around every pulse and unfolds each
window into single-photon hits by nonnegative least squares, four sweeps of
projected coordinate descent with eight multiply lanes. The hits leave in HDLC
frames over a 4-bit link, and settings and tables load over SPI. It is built
in IHP SG13G2 as one flat level with eight SRAMs and a ring of 64 pads.

One design is built in two builds from the same RTL. The 32-window chip,
`unfolder_chip` (29,900 synthesized standard cells, 32 window slots and a
256-word output buffer, a 2,070 um die), is sold in two speed grades from
one layout: 120 MHz for the 60 MS/s boards, the specification's core clock,
and 160 MHz for the ADC's 80 MS/s part. The 64-window derivative,
`unfolder_chip_w64`, doubles the buffering for detector positions that see
bursts of pulses: 64 window slots in four 1024x16 banks, a 512-word output
buffer and a 256x64 coefficient store, with the same pins and function, on a
2,214 um die, at 120 MHz only. One define in the derivative's design
description chooses the build (doc/specification.rst, The 64-window
derivative). Both test their eight SRAMs on request over SPI with a March C-
memory test (doc/specification.rst, Memory test).

![final layout of the 32-window chip](runs/layout.png)

The derivative's layout is runs/w64_layout.png.

Release 5.0 is the current release. It adds a memory test to both
products: a March C- test of every SRAM, started and read over SPI
(`BIST_CONTROL` and `BIST_STATUS`), with a collar in each SRAM wrapper, and
each die grown to keep the 54% start utilization. `make signoff` from a
clean clone builds both layouts and ends SIGNOFF PASS for `unfolder_chip`
(160 MHz), `unfolder_chip-120` and `unfolder_chip_w64`, with the locked
limits and each configuration's goals, and every one of the project's own
checks passes on each layout, the two test-mode checks included
(runs/release_5_0.rst). Nothing is open: `signoff/pending` is empty.

## Targets and results

The specification's targets are the 120 MHz grade's. The 160 MHz grade of
the 32-window chip meets the same targets at its own clock, with the goals
that its configuration adds, and the derivative meets them at 120 MHz.

| Target | Specification, 120 MHz | 32-window chip, 120 MHz grade (s50a-120) | 32-window chip, 160 MHz grade: goal, measured (s50a) | Derivative, 120 MHz (s50b) | Source |
|---|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 8.333 ns, setup slack >= 0 | +2.254 ns func slow (a lane's multiply); +1.402 ns shift slow | 6.25 ns with setup slack >= 0.100 ns: +0.171 ns func slow (same path); +1.402 ns shift slow | +0.959 ns func slow (a lane's multiply); +0.937 ns shift slow | sign-off slack, goals `period_ns`, `setup_slack_ns` |
| hold, slow, typical and fast | >= 0 | +0.237, +0.147, +0.080 ns (both modes) | the same paths | +0.262, +0.184, +0.120 ns | sign-off slack |
| memory test paths | inside the period | sequencer +2.865 ns, collars +3.083, BIST pins +5.652 | sequencer +0.782 ns, collars +1.000 (a fail flag), BIST pins +3.569 | sequencer +1.382 ns, collars +2.265, BIST pins +5.471 | timing breakdown (runs/release_5_0.rst) |
| ADC data clock | 60 MHz (16.667 ns), data within 1.5 ns of the falling edge | setup margin 3.47 ns, hold 8.95 ns | 80 MHz: setup 1.39 ns, hold 6.87 ns | setup 2.42 ns, hold 8.87 ns | doc/pad_list.rst, doc/pad_list_w64.rst |
| link, forwarded clock at clk/2 | 60 MHz, board setup and hold 2.0 ns into 10 pF | margins setup 5.26 ns, hold 5.37 ns | 80 MHz: setup 3.18 ns, hold 3.29 ns | setup 5.34 ns, hold 5.49 ns | sign-off port budgets, pad lists |
| crossings and asynchronous inputs | within one core period | 8.333 ns, worst margin 4.38 ns | 6.25 ns, worst margin 2.30 ns | 8.333 ns, worst margin 3.67 ns | sign-off constrained, pad lists |
| update bound | <= 8 + 32/8 = 12 cycles | 12 cycles | 12 cycles | 12 cycles | sign-off bench |
| window of the sustained workload | <= 6,400 cycles at eight lanes | 6,284 cycles, 52.4 us | <= 40 us: 6,284 cycles, 39.3 us | 6,284 cycles, 52.4 us | sign-off bench, goals |
| memory test time | none | 78,134 cycles, 651.1 us | 78,134 cycles, 488.3 us | 148,534 cycles, 1,237.8 us | sign-off bench, `FIGURE bist_cycles` |
| power, sustained workload | <= 34.2 mW (release 2.0's 32.54 mW plus 5%) | 32.91 mW | <= 45.6 mW: 43.35 mW | 33.04 mW | sign-off power, goal `power_mw` |
| power, low-rate workload | <= 31.5 mW (release 2.0's 30.01 mW plus 5%) | 30.67 mW | <= 42.0 mW: 40.90 mW | 30.78 mW | `make check-power-lowrate-120`, `check-power-lowrate` |
| power during a memory test | none | 30.08 mW | 40.11 mW | 30.32 mW | `make power-bist` (runs/power.rst) |
| uncertainty | 250 ps setup, 50 ps hold | as required | as required | as required | sign-off sdc |
| scan shift | 25 MHz, four chains | 6,146 of 6,146 bits shifted through the four chains; one mode for both grades | the same | 6,308 of 6,308 bits | `make check-scan-shift` |
| test mode | none | final netlist equal to the synthesized one with `test_mode` high (19,955 compare points); 188,384 of 188,384 captured bits as the synthesized netlist's next state | the same layout | 20,461 compare points; 193,440 of 193,440 bits | `make check-test-mode-equivalence`, `check-test-mode-capture` |
| insertion delay | <= 3.5 ns | 3.01 ns slow (functional), 3.13 ns (scan shift); 1.23 and 1.29 ns fast | the same tree and figures | 3.36 and 3.45 ns slow; 1.35 and 1.40 ns fast | `make check-clock` |
| skew | <= 0.6 ns | 0.467 ns slow and 0.184 ns fast (functional), 0.593 and 0.252 ns (scan shift); both clock pins of every SRAM 2.54 to 2.68 ns slow | the same | 0.349 and 0.121 ns (functional), 0.447 and 0.173 ns (scan shift); SRAM clock pins 3.09 to 3.21 ns slow | `make check-clock` |
| static IR drop | <= 3% per rail | 0.09% (1.08 mV) | 0.12% (1.38 mV) | 0.10% (1.21 mV) | sign-off ir |
| DC current density | within the technology LEF | not measured at 120 MHz, whose currents are lower | worst 16.9% of the limit | 13.6% of the limit | `make check-current-density` |
| hold buffers | < 8% of cell area | 2.19% | the same layout | 3.44% | `make check-hold-area` |
| start utilization | 54%, within a point | 53.8% (core 1,348 x 1,349 um, square die of 2,070 um, 4.28 mm2 against the locked 4.45) | the same layout | 53.9% (core 1,493 x 1,493 um, square die of 2,214 um, 4.90 mm2 against the locked 5.05) | `make check-utilization`, sign-off goals |
| layers | signals Metal1 to TopMetal1, TopMetal2 power | routing on Metal2 to TopMetal1; no signal wire, via or port on TopMetal2 (only the kit's bond pads and pad pins) | the same layout | the same | sign-off routing; `make check-signal-topmetal2` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | 0 violations | the same layout | 0 violations | `make check-topmetal2` |
| DRC and LVS | clean | clean (kit deck with density; the strict antenna deck and the extra rules on this GDS, runs/release_5_0.rst) | the same GDS | clean (the same decks) | sign-off drc, lvs |
| cells at `LANES` = 8 | about 31,000 | 29,925 synthesized (841 of them the memory test), 37,151 standard cells in the final layout (fill and antenna diodes left out) | the same | 30,164 synthesized (840 the memory test) | sign-off size |
| spare cells | about 1% | 39 groups, 7,218 um2 (1.14% of standard-cell area) | the same | 41 groups, 7,588 um2 (1.18%) | specification, Spare cells |
| clock gating | release 2.0's kept | 463 gates; 5,396 of 5,926 registers (91.1%, spares included) behind a gate | the same | 469 gates; 5,562 of 6,086 registers (91.4%) | power breakdown |

The 32-window chip's figures are those of runs s50a and s50a-120, the
sign-off of its layout in each grade, which wrote runs/signoff.csv, and of
`make checks` on the same layout; the derivative's are those of s50b and
`make VARIANT=w64 checks`. Release 5.0's clean-clone run release50 rebuilt
both layouts and repeated them (runs/release_5_0.rst). The port margins are
the worst at the slow or fast corner from the pad lists. `busy` is an
asynchronous output that the board synchronizes: each level lasts at least
8 `clk` cycles, 66.7 ns at 120 MHz and 50 ns at 160 MHz, so in the 160 MHz
grade the board's clock must be faster than 20 MHz (doc/specification.rst,
Clocks and board timing). During a memory test `busy` is high for the
test's cycles. runs/ holds the records of every run that decided something.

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
| 5.0 | c2318af (records on this branch) | the memory test in both products, each on a new die at 54% (runs/release_5_0.rst) | `make signoff` |

Release 5.0 adds the memory test. A sequencer, `memory_bist`, runs March
C- (10 operations a word, once with a solid and once with an alternating
data background) over each SRAM in turn, through a collar in each wrapper
whose registers drive the macro's BIST port from beside it. A test read
lands in the wrapper's own read register and is compared a cycle later, so
the read paths and the waveform banks' two-cycle exception stay as they
were, and one idle cycle follows every bank read. Each collar raises and
lowers `A_BIST_EN` with both enables low and an idle cycle inside, as the
kit's datasheet asks, which an assertion in every collar checks. A start is
accepted only while the chip is idle, and while the test runs no window
opens, table accesses are dropped, a second start is refused and `busy` is
high; afterwards the tables must be loaded again. `ID` reads 0x5A35 and
0x5A65. The design review of the plan and of what the work found is rows 58
to 65 of doc/design_review.rst. The testbench, still unlocked, runs a whole
test in nine runs of each build and grade, with each fail bit raised by the
injection field, and a unit bench plants 152 memory faults of every class
in a fault-capable SRAM model, each found on its own macro. Two checks of
the project's own cover test mode on each final netlist: equivalence with
the synthesized netlist with `test_mode` high, and random scan loads
captured against the synthesized netlist's next state. The production test
procedure, scan and then the memory test, is in doc/integration.rst; stuck-at
fault coverage is not measured, since there is no ATPG tool. Both dies are
new: 2,070 um (from 2,051) and 2,214 um (from 2,198).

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

- the memory test's idle condition has three terms (no stored window, the
  solver idle, the output buffer empty) whose removal alone no pin shows,
  and a start just after the trigger is turned off with a window still being
  written is not tested (doc/verification.rst, Weaknesses);
- stuck-at fault coverage of the scan test is not measured, since the
  machine has no ATPG tool; the two test-mode checks stand in for it
  (doc/integration.rst, Production test);
- the 32-window chip's scan shift skew at the slow corner is 0.593 ns of the
  0.6 ns allowed, with its SRAMs clocked one buffer earlier for the 160 MHz
  reads, and the derivative's scan shift insertion delay 3.45 ns of 3.5 ns
  (runs/release_5_0.rst);
- the derivative's bench runs take 35.4 s of the 40 s that sign-off allows;
- three survivors of sign-off's mutant draw on release 5.0's RTL: the
  `veto` synchronizer's and the solver control's `shifted` lost resets, as
  before, and a waveform bank's
  read flag inverted in its port, which the kit's SRAM model hides by
  holding DOUT after a read; a draw with another seed than sign-off's falls
  under the bar (doc/verification.rst, Mutants, The memory test);
- the exact check of a clearing write against a pause in the same cycle
  rests on the cycle of the write strobe measured on the RTL
  (doc/verification.rst);
- `ID` reads 0x5A31 in every release of the 32-window chip before 5.0, and
  a link that never starts sets no `link_paused` (design review rows 26 and
  31; integration notes);
- in the derivative, a full bound one word early would show at no pin, only
  in the output buffer's unit test, and the `busy` sweep is placed by
  release times measured on the 32-window chip (doc/verification.rst);
- the FIFO entries' gated clock passes the test-mode clock multiplexer,
  which synthesis flags as a race in zero-delay simulation (design review
  row 37);
- a fault that only makes a register load more often costs power and is seen
  by no bench, except in the lanes, the SRAM ports and the waveform store
  (doc/verification.rst);
- the recommended rule Pad.fR of the kit's extra DRC rules marks each bond
  pad's 3 um metal exit into its I/O cell, inside the kit's cells, where the
  check counts nothing (runs/release.rst).
