# yambol-roc: photomultiplier waveform unfolder readout chip

`unfolder_chip` reads a dual 12-bit ADC at 60 MS/s, merges its high-gain and
low-gain samples, cuts a 64-sample window around every pulse and unfolds each
window into single-photon hits by nonnegative least squares, four sweeps of
projected coordinate descent with eight multiply lanes. The hits leave in HDLC
frames over a 4-bit link, and settings and tables load over SPI. It is built
in IHP SG13G2 as one flat level: a 120 MHz core of about 30,000 standard
cells, eight SRAMs and a ring of 64 pads.

![placed layout](runs/placed.png)

The chip is **not signed off**. It has been taken through placement; the clock
tree, routing and the full sign-off run are the open work.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz, WNS >= 0 | placed, ideal clock: WNS -0.06 ns, TNS -0.25 ns | runs P7 |
| hold, slow and fast | >= 0 | not measured (no clock tree yet) | |
| uncertainty | 250 ps setup, 50 ps hold | in the constraints | constraints/ |
| scan shift | 25 MHz, four chains | constrained; chains not stitched yet | |
| insertion delay | <= 3.5 ns | not measured | |
| skew | <= 0.6 ns | not measured | |
| hold buffers | < 8% of cell area | not measured | |
| start utilization | 54% | 53.9% (core 1246 x 1247 um, die 1968 um) | runs P7 |
| layers | signals Metal1 to TopMetal1 | set in the flow; not routed | |
| static IR drop | <= 3% per rail | not measured | |
| update bound | <= 8 + 32/8 = 12 cycles | 11 cycles (bench) | sign-off bench, commit eecbadf |
| window | <= 6,400 cycles | 5,768 cycles (bench) | sign-off bench, commit eecbadf |
| cells at `LANES` = 8 | about 31,000 | 30,425 standard cells | runs/first_synthesis.rst |

The sign-off command's `lock`, `design`, `bench` and `coverage` checks pass on
the RTL. The open items are listed in `signoff/pending`.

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
folder outside the checkout.

## Tools

The project needs the installed sign-off command `signoff` (the sign-off of
every level), OpenROAD-flow-scripts with OpenROAD, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, KLayout and Python 3. Synthesis, placement and
routing, simulation and equivalence checking use the team's own tools, which
`tools/README.rst` names with their versions and the step that each runs.
