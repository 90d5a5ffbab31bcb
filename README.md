# yambol-roc: photomultiplier waveform unfolder readout chip

`unfolder_chip` reads a dual 12-bit ADC at 60 MS/s, merges its high-gain and
low-gain samples, cuts a 64-sample window around every pulse and unfolds each
window into single-photon hits by nonnegative least squares, four sweeps of
projected coordinate descent with eight multiply lanes. The hits leave in HDLC
frames over a 4-bit link, and settings and tables load over SPI. It is built
in IHP SG13G2 as one flat level: a 120 MHz core of about 30,500 standard
cells, eight SRAMs and a ring of 64 pads.

![final layout](runs/layout.png)

The chip is signed off. `make signoff` from a clean clone of commit 2033edb
rebuilt it from the sources to the sealed, filled GDS and ended SIGNOFF PASS
with 30 checks passed, among them timing in both modes at all three corners,
DRC, LVS, gate-level simulation, equivalence, power and IR drop, and the
sustained workload within the update bound. Every one of the project's own
checks passed, and `signoff run --release` on the same result passed too.
Nothing is open: `signoff/pending` is empty. The table gives the figures of
the closure run on the same layout (runs/closure.rst), which the clean clone
repeated within 2%. The RTL is frozen, with one recorded change since
(runs/rtl_freeze.rst).

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz, setup slack >= 0 | +0.494 ns func slow; +2.806 ns shift slow | sign-off slack |
| hold, slow, typical and fast | >= 0 | +0.062 ns worst (fast, both modes) | sign-off slack |
| uncertainty | 250 ps setup, 50 ps hold | as required | sign-off sdc |
| scan shift | 25 MHz, four chains | 5,756 of 5,756 bits shifted through the four chains | `make check-scan-shift` |
| insertion delay | <= 3.5 ns | 2.54 ns func slow, 2.67 ns shift slow, 1.13 ns fast | `make check-clock` |
| skew | <= 0.6 ns | 0.417 ns func slow, 0.555 ns shift slow, 0.165 and 0.213 ns fast; `adc_clk` and `spi_sclk` domains 0.076 and 0.178 ns | `make check-clock` |
| hold buffers | < 8% of cell area | 1.29% | `make check-hold-area` |
| start utilization | 54% | 53.8% (core 1328 x 1331 um, die 2051 um square) | `make check-utilization` |
| layers | signals Metal1 to TopMetal1, TopMetal2 power | routing on Metal2 to TopMetal1; no signal wire, via or port on TopMetal2 (only the kit's bond pads and pad pins) | sign-off routing; `make check-signal-topmetal2` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | 0 violations | `make check-topmetal2` |
| static IR drop | <= 3% per rail | 0.18% (2.17 mV) at 48.3 mW | sign-off ir |
| DC current density | within the technology LEF | worst 23.1% of the limit | `make check-current-density` |
| DRC and LVS | clean | clean (kit deck with density; the extra rules ran on their own, runs/release.rst) | sign-off drc, lvs |
| update bound | <= 8 + 32/8 = 12 cycles | 11 cycles | sign-off bench |
| window | <= 6,400 cycles | 5,768 cycles | sign-off bench |
| cells at `LANES` = 8 | about 31,000 | 30,480 synthesized | sign-off size |

`busy` is an asynchronous output that the board synchronizes: each level
lasts at least 8 `clk` cycles, and its pad path is bounded by one core
period (doc/specification.rst, Clocks and board timing). runs/ holds the
records of every run that decided something.

## Release

Release 1.0 is the layout of commit 2033edb (runs/release.rst): `make
signoff` from a clean clone and `signoff run --release` on its result both
ended SIGNOFF PASS. The kit's extra DRC rules, which a release of this size
leaves out, ran once on their own on that layout, and so did the strict
antenna deck. `make handoff` writes the hand-off views from the final layout
into `build/handoff/`: the GDS, the LEF abstract, Liberty and SPEF at the
slow, typical and fast corners (each corner's timing model in a session of
its own, each corner's SPEF from its own extraction), the netlist, and the
SDC of each mode. The pad list with board timing is doc/pad_list.rst and the
clock report by sink group doc/clock_report.rst, and doc/integration.rst
collects what chip integration needs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `unfolder_chip` is the top |
| `tb/`, `tests/` | the top-level testbench, its vector generator and vectors, the model's tests |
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

It runs the model's tests, the sign-off command's design, bench, coverage and
mutant checks, the flow through placement (which stops on an unconstrained endpoint,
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
