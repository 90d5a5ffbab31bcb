# yambol-roc: photomultiplier waveform unfolder readout chip

`unfolder_chip` reads a dual 12-bit ADC at 60 MS/s, merges its high-gain and
low-gain samples, cuts a 64-sample window around every pulse and unfolds each
window into single-photon hits by nonnegative least squares, four sweeps of
projected coordinate descent with eight multiply lanes. The hits leave in HDLC
frames over a 4-bit link, and settings and tables load over SPI. It is built
in IHP SG13G2 as one flat level: a 120 MHz core of about 30,500 standard
cells, eight SRAMs and a ring of 64 pads.

![final layout](runs/layout.png)

The chip is **not signed off**. It has been taken from RTL to a sealed,
filled GDS, and the last whole sign-off run (clean1, `make signoff` from a
clean clone) ends SIGNOFF OPEN with 28 checks passed, among them timing in
both modes at all three corners, DRC, LVS, gate-level simulation,
equivalence, power and IR drop. One item of the sign-off command
stays open: the pad nets touch TopMetal2 at the kit's bond pads, where the
locked top layer is TopMetal1. One target of the project's own checks is
missed: clock skew, because the busy output register is clocked at the pad
on purpose. Both are listed in `signoff/pending`. The RTL is frozen
(runs/rtl_freeze.rst).

## Targets and results

Figures are from the full sign-off run full3 (layout of commit 1b7ced5 with
the fill of commit dca3612) and the project's own
checks on that layout (`make checks`), unless a row names another run.

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz, setup slack >= 0 | +0.376 ns func slow; +2.79 ns shift slow | sign-off slack |
| hold, slow, typical and fast | >= 0 | +0.049 ns worst (fast, both modes) | sign-off slack |
| uncertainty | 250 ps setup, 50 ps hold | as required | sign-off sdc |
| scan shift | 25 MHz, four chains | 1,373, 1,373, 1,372, 1,372 flops; 5,751 of 5,751 bits shifted through | `make check-scan-shift` |
| insertion delay | <= 3.5 ns | 2.66 ns slow, 1.14 ns fast | `make check-clock` |
| skew | <= 0.6 ns | **2.20 ns** with the busy register clocked at the pad on purpose; 0.43 ns across the tree's flops and SRAM clock pins | `make check-clock` |
| hold buffers | < 8% of cell area | 1.36% | `make check-hold-area` |
| start utilization | 54% | 53.8% (core 1328 x 1331 um, die 2051 um) | `make check-utilization` |
| layers | signals Metal1 to TopMetal1, TopMetal2 power | core routing on Metal2 to TopMetal1; **46 pad nets touch TopMetal2 at their bond pads** | sign-off routing |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | 0 violations | `make check-topmetal2` |
| static IR drop | <= 3% per rail | 0.19% (2.2 mV) at 48.2 mW | sign-off ir |
| DC current density | within the technology LEF | worst 21.2% of the limit | `make check-current-density` |
| DRC and LVS | clean | clean (kit deck with density, extra rules left out as at a release) | sign-off drc, lvs |
| update bound | <= 8 + 32/8 = 12 cycles | 11 cycles | sign-off bench |
| window | <= 6,400 cycles | 5,768 cycles | sign-off bench |
| cells at `LANES` = 8 | about 31,000 | 30,524 synthesized | sign-off size |

`make signoff` from a fresh clone of commit 387a726 (run clean1) rebuilt the
chip from the sources and ended SIGNOFF OPEN with 28 checks passed and the
routing top-layer item open; its figures match full3's and the own checks
repeat them exactly. runs/ holds the records of every run that decided
something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `unfolder_chip` is the top |
| `tb/`, `tests/` | the top-level testbench, its vector generator and vectors, the model's tests |
| `model/` | bit-exact reference model of the data path (Python) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pad ring, macro placement, regions, power grid and placement scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and the records of those that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the sign-off command's design, bench and mutant
checks, the flow through placement (which stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence of the placed netlist with the RTL, the early sign-off of the
placed layout, and the floorplan check with its failing case. `make place`
alone builds the placed layout into `build/`, which should be a link to a
folder outside the checkout. `make finish` takes the chip on to the sealed,
filled GDS, `make handoff` writes the hand-off views (GDS, abstract, timing
models and parasitics at three corners, netlist, constraints) into
`build/handoff/`, and `make signoff` rebuilds everything from the sources and
runs the sign-off command and the project's own checks (`make checks`) on
the result. The integration notes are in doc/integration.rst.

## Tools

The project needs the installed sign-off command `signoff` (the sign-off of
every level), OpenROAD-flow-scripts with OpenROAD, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, KLayout and Python 3. Synthesis, placement and
routing, simulation and equivalence checking use the team's own tools, which
`tools/README.rst` names with their versions and the step that each runs.
