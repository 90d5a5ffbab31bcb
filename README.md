# yambol-roc: photomultiplier waveform unfolder readout chip

`unfolder_chip` reads a dual 12-bit ADC at 60 MS/s, merges its high-gain and
low-gain samples, cuts a 64-sample window around every pulse and unfolds each
window into single-photon hits by nonnegative least squares, four sweeps of
projected coordinate descent with eight multiply lanes. The hits leave in HDLC
frames over a 4-bit link, and settings and tables load over SPI. It is built
in IHP SG13G2 as one flat level: a 120 MHz core of about 30,500 standard
cells, eight SRAMs and a ring of 64 pads.

![final layout](runs/layout.png)

Release 1.1 is the current release: release 1.0's layout with one change of
specification, `STATUS.link_paused`, made in metal only on spare cells, as a
change after tape-out would be. `make signoff` from a clean clone of commit
79a64be rebuilt release 1.0 from the sources, checked its final DEF against
the released one, made the change, and ended SIGNOFF PASS with 31 checks
passed, among them frozen (no cell added, removed, resized or moved),
equivalence with the changed RTL, timing in both modes at all three
corners, DRC, LVS, gate-level simulation, power and IR drop, and the
sustained workload within the update bound. Every one of the project's own
checks passed, and `signoff run --release` on the same result passed too.
Nothing is open:
`signoff/pending` is empty. The table gives the figures of release 1.1
(runs/release_1_1.rst); every figure of the layout equals release 1.0's or
lies within a few picoseconds of it.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz, setup slack >= 0 | +0.494 ns func slow; +2.805 ns shift slow | sign-off slack |
| hold, slow, typical and fast | >= 0 | +0.062 ns worst (fast, both modes) | sign-off slack |
| uncertainty | 250 ps setup, 50 ps hold | as required | sign-off sdc |
| scan shift | 25 MHz, four chains | 5,756 of 5,756 bits shifted through the four chains | `make check-scan-shift` |
| insertion delay | <= 3.5 ns | 2.54 ns func slow, 2.67 ns shift slow, 1.13 ns fast | `make check-clock` |
| skew | <= 0.6 ns | 0.417 ns func slow, 0.555 ns shift slow, 0.165 and 0.213 ns fast; `adc_clk` and `spi_sclk` domains 0.076 and 0.178 ns | `make check-clock` |
| hold buffers | < 8% of cell area | 1.29% | `make check-hold-area` |
| start utilization | 54% | 53.8% (core 1328 x 1331 um, die 2051 um square) | `make check-utilization` |
| layers | signals Metal1 to TopMetal1, TopMetal2 power | routing on Metal2 to TopMetal1; no signal wire, via or port on TopMetal2 (only the kit's bond pads and pad pins) | sign-off routing; `make check-signal-topmetal2` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | 0 violations | `make check-topmetal2` |
| static IR drop | <= 3% per rail | 0.18% (2.17 mV) at 48.2 mW | sign-off ir |
| DC current density | within the technology LEF | worst 23.0% of the limit | `make check-current-density` |
| DRC and LVS | clean | clean (kit deck with density; the extra rules ran on their own, runs/release_1_1.rst) | sign-off drc, lvs |
| update bound | <= 8 + 32/8 = 12 cycles | 11 cycles | sign-off bench |
| window | <= 6,400 cycles | 5,768 cycles | sign-off bench |
| cells at `LANES` = 8 | about 31,000 | 30,522 synthesized from release 1.1's RTL (30,480 at 1.0); 35,777 placed in both | sign-off size |
| metal-only change (1.1) | no cell added, removed, resized or moved | 0, 0, 0, 0; 29 nets routed again | sign-off frozen |

`busy` is an asynchronous output that the board synchronizes: each level
lasts at least 8 `clk` cycles, and its pad path is bounded by one core
period (doc/specification.rst, Clocks and board timing). runs/ holds the
records of every run that decided something.

## Releases

| Release | Commit | What it is | Built by |
|---|---|---|---|
| 1.0 | 2033edb | the chip as first signed off (runs/release.rst) | `make base` |
| 1.1 | 79a64be | 1.0 with `STATUS.link_paused` (bit 3) and `CLEAR` bit 1, in metal only (runs/release_1_1.rst) | `make eco`, `make signoff` |

Release 1.0's RTL, bench and layout scripts stay in this checkout as they
were released. `make base` rebuilds its layout and fails unless the final
DEF equals the released one. The change of release 1.1 is two patches in
`eco/`, one of the RTL and one of the bench, which make applies to a copy,
and a script, `eco/link_paused.tcl`, that wires the new logic on release
1.0's final database from 12 spare cells. No cell is added, removed,
resized or moved, and only the 29 nets whose pins changed are routed again.
`make eco` builds the changed layout in `build/eco/flow/`, and `make
signoff` signs it off with `signoff/unfolder_chip_eco.toml`, whose
`[frozen]` table compares it with release 1.0. What changed for the user is
in the specification (Pause, under the link), the interface and the
integration notes.

`make handoff` writes release 1.1's hand-off views into `build/handoff/`: the
GDS, the LEF abstract, Liberty and SPEF at the slow, typical and fast
corners (each corner's timing model in a session of its own, each corner's
SPEF from its own extraction), the netlist, and the SDC of each mode. The
pad list with board timing is doc/pad_list.rst and the clock report by sink
group doc/clock_report.rst, both measured on release 1.1, and
doc/integration.rst collects what chip integration needs.

The kit's extra DRC rules, which a release of this size leaves out, and the
strict antenna deck ran once on their own on each release's layout
(runs/release.rst, runs/release_1_1.rst).

## Open items

`signoff/pending` is empty, and no own check fails. What stands, each with
its reason in the document named:

- four mutants that no specified output shows, among them the ADC FIFO's
  pop enable, which the new overflow run does not catch either
  (doc/verification.rst, Mutants and Weaknesses);
- the exact check of a clearing write against a pause in the same cycle
  rests on the cycle of the write strobe measured on the RTL
  (doc/verification.rst);
- `ID` reads the same in both releases, and a link that never starts sets
  no `link_paused` (design review rows 26 and 31; integration notes);
- the release 1.1 logic lies outside the scan chains (specification, Pause);
- the skew of `clk` in scan shift at the slow corner, 0.555 ns, is 45 ps
  under its target, and `spi_cs_n` has the smallest pad margin, 1.44 ns at
  its crossing (doc/clock_report.rst, doc/pad_list.rst);
- the recommended rule Pad.fR of the kit's extra DRC rules marks each bond
  pad's 3 um metal exit into its I/O cell, inside the kit's cells, where the
  check counts nothing (runs/release.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `unfolder_chip` is the top |
| `tb/`, `tests/` | the top-level testbench, its vector generator and vectors, the model's tests |
| `model/` | bit-exact reference model of the data path (Python) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pad ring, macro placement, regions, power grid, placement, spare cells, clock tree and extraction scripts; the base check |
| `eco/` | release 1.1: the RTL and bench patches and the script of the metal-only change |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, design review, verification, integration notes, pad list, clock report |
| `runs/` | the table of runs and the records of those that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the sign-off command's design, bench, coverage and
mutant checks on release 1.0's RTL and bench, the flow through placement
(which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence of the
placed netlist with the RTL, the early sign-off of the placed layout, the
floorplan check with its failing case, release 1.0's routed layout against
the released DEF, and the design, bench, coverage and mutant checks of
release 1.1 on the patched copy. CI fails there if the base no longer
builds to the released DEF.
`make place` alone builds the placed layout into `build/`, which should be a
link to a folder outside the checkout. `make finish` or `make base` takes
release 1.0 on to the sealed, filled GDS, `make eco` builds release 1.1 from
it, `make handoff` writes release 1.1's hand-off views (GDS, abstract,
timing models and parasitics at three corners, netlist, constraints) into
`build/handoff/`, and `make signoff` rebuilds everything from the sources
and runs the sign-off command and the project's own checks (`make checks`)
on release 1.1. The integration notes are in doc/integration.rst.

## Tools

The project needs the installed sign-off command `signoff` (the sign-off of
every level), OpenROAD-flow-scripts with OpenROAD, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, KLayout and Python 3. Synthesis, placement and
routing, simulation and equivalence checking use the team's own tools, which
`tools/README.rst` names with their versions and the step that each runs.
