Power
=====

Power of releases 1.1, 2.0, 3.0, 3.1 and 3.2 at two workloads, at the typical corner
(1.2 V, 25 C) in the functional mode, with each layout's extracted typical
parasitics and the functional SDC's 10 pF board loads. Activity comes from
a gate-level run of the final netlist without cell delays, so glitch power
is left out. The SRAM figures rest on the kit's typical Liberty views and
are estimates.

* Sustained workload: the testbench's own ``workload`` run (``+test=workload
  +seed=1``) over its whole length, as the sign-off command measures it.
  ``make power-tb-workload`` runs it through the project's power step; on
  release 1.1's layout that gave 48.2236 mW against sign-off's 48.2234 mW.
* Low-rate workload: the power bench's ``lowrate`` case, single photons at
  5 kHz (one every 12,000 ADC samples) on the workload's pedestal and noise,
  measured over the eight periods after setup (``make power-lowrate``).

The runs: release 1.1 is the layout of commit 79a64be (release build of
runs/release_1_1.rst), measured with the project's power step once it was
written; release 2.0 is the layout of runs/release_2_0.rst, measured by
``make power-tb-workload`` and by ``make checks`` (check-power-lowrate) on
it. Sign-off's own figure for release 2.0 is 32.54 mW (run record20).

By kind
-------

The clock network holds the buffers, clock gates and muxes from the clock
pads to the registers and SRAMs and the switching of their nets; a
register's own clock pin counts with the registers. Each cell gives the
total, then internal / switching / leakage, in mW.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.1 sustained
     - 2.0 sustained
     - 1.1 low-rate
     - 2.0 low-rate
   * - clock network
     - 6.636 (3.044 / 3.592 / 0.000)
     - 5.520 (3.165 / 2.355 / 0.001)
     - 6.512 (2.980 / 3.532 / 0.000)
     - 5.016 (2.868 / 2.148 / 0.001)
   * - registers
     - 18.339 (17.839 / 0.496 / 0.004)
     - 6.070 (5.770 / 0.296 / 0.004)
     - 17.363 (17.035 / 0.324 / 0.004)
     - 4.928 (4.683 / 0.241 / 0.004)
   * - combinational
     - 4.409 (1.340 / 3.065 / 0.003)
     - 2.098 (0.646 / 1.449 / 0.003)
     - 2.427 (0.738 / 1.685 / 0.003)
     - 1.114 (0.363 / 0.748 / 0.003)
   * - SRAMs (estimate)
     - 0.027
     - 0.021
     - 0.058
     - 0.005
   * - pads
     - 18.811 (5.862 / 12.949 / 0)
     - 18.830 (5.880 / 12.949 / 0)
     - 18.931 (5.904 / 13.027 / 0)
     - 18.950 (5.922 / 13.028 / 0)
   * - total
     - 48.224 (28.112 / 20.103 / 0.008)
     - 32.537 (15.481 / 17.048 / 0.008)
     - 45.292 (26.714 / 18.569 / 0.008)
     - 30.013 (13.840 / 16.165 / 0.008)

Release 2.0 is 32.5% below release 1.1 in the sustained workload (target
10%, 43.4 mW) and 33.7% below in the low-rate workload (target 25%,
33.97 mW). The pads are 18.8 to 19.0 mW in every column: ``link_clk`` alone
is 9.5 mW and ``link_data[0]`` and ``link_data[3]`` about 4.7 mW each, since
the clock and the flag fill toggle at 60 MHz into 10 pF whatever the hit
rate. The specification fixes both, so no change of the core reaches them.

By unit
-------

Total power in mW. The clock tree row holds the clock network above;
repair and hold buffers, scan buffers and spare cells belong to no unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1 sustained
     - 2.0 sustained
     - 1.1 low-rate
     - 2.0 low-rate
   * - front end and ADC capture with its FIFO
     - 4.471
     - 1.891
     - 5.031
     - 2.627
   * - waveform store
     - 0.842
     - 0.087
     - 0.972
     - 0.134
   * - window queue
     - 0.750
     - 0.046
     - 0.767
     - 0.047
   * - solver control
     - 0.708
     - 0.381
     - 0.698
     - 0.308
   * - solver residual ring
     - 1.221
     - 0.860
     - 0.418
     - 0.307
   * - solver kernel registers
     - 0.009
     - 0.008
     - 0.003
     - 0.003
   * - solver lanes, eight together
     - 8.292
     - 3.120
     - 5.871
     - 1.211
   * - solver adder tree
     - 0.483
     - 0.194
     - 0.285
     - 0.067
   * - solver projection
     - 0.709
     - 0.119
     - 0.712
     - 0.043
   * - solver, its own level
     - 0.028
     - 0.030
     - 0.009
     - 0.010
   * - solver tables: coefficient store, kernel library, reciprocal table
     - 1.191
     - 0.173
     - 1.191
     - 0.140
   * - output buffer and hit writer
     - 0.933
     - 0.057
     - 0.944
     - 0.053
   * - link framer
     - 0.812
     - 0.418
     - 0.832
     - 0.431
   * - register file and SPI
     - 0.905
     - 0.161
     - 0.925
     - 0.151
   * - core level: resets, ``busy``, scan outputs
     - 0.047
     - 0.047
     - 0.048
     - 0.044
   * - clock tree: buffers, gates, muxes and nets
     - 6.636
     - 5.520
     - 6.512
     - 5.016
   * - pads
     - 18.811
     - 18.830
     - 18.931
     - 18.950
   * - repair, hold and scan buffers, spare cells
     - 1.376
     - 0.593
     - 1.141
     - 0.470

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 sustained
     - 2.0 sustained
     - 1.1 low-rate
     - 2.0 low-rate
   * - registers behind a clock gate (spare flops included)
     - 2,123 of 5,530 (38.4%)
     - 5,165 of 5,572 (92.7%)
     - 2,123 of 5,530
     - 5,165 of 5,572
   * - their power
     - 0.917
     - 4.369
     - 0.321
     - 3.260
   * - registers on an ungated clock, their power
     - 3,407, 17.423
     - 407, 1.701
     - 3,407, 17.042
     - 407, 1.667
   * - clock power above the gates (trunk and buffers to the gates, the
       ungated registers and the SRAMs)
     - 6.379 (96.1%)
     - 3.089 (56.0%)
     - 6.372 (97.8%)
     - 3.083 (61.5%)
   * - in the clock gates
     - 0.084 (44 gates)
     - 1.409 (437 gates)
     - 0.080
     - 1.255
   * - below the gates
     - 0.174
     - 1.022
     - 0.060
     - 0.679

The 407 ungated registers of release 2.0 are the ADC pad registers and
FIFO pointers, the SPI shift logic, synchronizers, the spare flops, and
enables and state that change in most cycles.

Changes tried
-------------

Each change was judged on a scratch layout of its own, taken to the routed
GDS (the flow runs in minutes here), with the sign-off command's power check
(``--only power``) on the sustained workload. The die of the first two
layouts came out at 2,040 um before the floorplan kept release 1.1's die and
core, which moves the figure by little.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Sustained power (mW)
     - Kept
   * - release 1.1
     - none
     - 48.22
     - n/a
   * - r20a
     - clock gates from every register enable (240 gates), SRAM pins and
       output register loading only for an access
     - 40.62 (sequential 18.34 to 11.44)
     - yes
   * - r20b
     - clock tree of ``buf_2`` and ``buf_4`` in place of the builder's
       choice, mostly ``buf_8``
     - 39.71 (clock 6.52 to 5.62)
     - yes
   * - r20d
     - RTL gates for the window queue's slot records and each ADC FIFO
       entry; release 1.1's die and core kept
     - 38.50
     - yes
   * - r20c
     - enables on the solver lanes' register banks
     - 32.08 (sequential 10.32 to 6.08, combinational 3.69 to 2.08)
     - yes
   * - release 2.0
     - RTL reader fixes and the slot records' gate open in reset
       (design review rows 44 and 45)
     - 32.54
     - yes

r20c's low-rate figure, from the power bench on its layout, was 29.58 mW.
Not tried, as the targets were met with margin: a gate at the root of the
solver and of the output buffer and hit writer, which would stop the clock
tree above their bank gates while they idle (3.1 mW of clock power lies
above the gates in release 2.0); one RTL gate for each lane bank in place of
the 18 small gates a lane gets from synthesis (the gates draw 1.4 mW); and
non-default rules or buffer sizes below the gates.

Release 3.0, the 160 MHz grade
------------------------------

Release 3.0's targets are at 160 MHz: at most 45.6 mW in the sustained
workload (sign-off's power check, goal ``power_mw``) and at most 42.0 mW in
the low-rate workload (``make check-power-lowrate``), release 2.0's 32.54
and 30.01 mW scaled by 160/120, plus 5%. The power step takes the period
from design.json's first clock, or from ``POWER_PERIOD_NS``, and the ADC
clock stays half of it. The low-rate case is written in ADC samples, so at
160 MHz its photons come every 150 us (6.67 kHz) in place of every 200 us,
at the same energy a sample.

Release 2.0's layout (runs power20) and release 3.0's (run s30g), mW:

.. list-table::
   :header-rows: 1

   * - Workload and clock
     - Release 2.0
     - Release 3.0
   * - sustained, 160 MHz
     - 42.80 (sign-off 42.796, the power step 42.7964)
     - 43.20 (sign-off)
   * - sustained, 120 MHz
     - 32.54
     - 32.80 (the power step)
   * - low-rate, 160 MHz
     - 40.02
     - 40.73
   * - low-rate, 120 MHz
     - 30.01 (reproduced)
     - 30.54

By kind, release 3.0 (the power step, except the sign-off column):

.. list-table::
   :header-rows: 1

   * - Kind
     - Sustained 160 MHz (sign-off's split)
     - Sustained 120 MHz
     - Low-rate 160 MHz
     - Low-rate 120 MHz
   * - clock network
     - 7.08
     - 5.38
     - 6.55
     - 4.91
   * - registers
     - 8.44
     - 6.53
     - 7.39
     - 5.54
   * - combinational
     - 2.53
     - 2.05
     - 1.53
     - 1.15
   * - SRAMs (estimate)
     - 0.02
     - 0.02
     - 0.01
     - 0.01
   * - pads
     - 25.13
     - 18.82
     - 25.25
     - 18.94

The project's power step on the sustained workload at 160 MHz gave
43.2004 mW against sign-off's 43.1998 mW on the same layout.
Sign-off counts the clock gates' own power with the registers, and the
project's breakdown with the clock network, so their split differs by that.
Release 3.0 draws 0.4 mW more than release 2.0 at 160 MHz in the sustained
workload and 0.7 mW more at the low rate: repair at the shorter period
sized cells up (placed cells 34,367 to 35,675) and the solver gained a
stage. 5,148 of 5,677 registers (90.7%, spares included) take their clock
through one of the 437 gates. The pads take 58 to 62% of every figure:
``link_clk`` and the flag fill toggle at half the core clock whatever the
hit rate, and ``link_clk`` alone drew 12.7 mW of release 2.0's 42.80 mW at
160 MHz. Both targets are met, so nothing was tried for power in this
release.

Release 3.1, both grades
------------------------

Release 3.1 signs off the same layout at 120 MHz with targets of its own:
at most 34.2 mW in the sustained workload (the 120 MHz configuration's goal
``power_mw``) and at most 31.5 mW in the low-rate workload (``make
check-power-lowrate-120``), release 2.0's figures plus 5%. The 120 MHz
grade's sign-off (run s31b) gave 32.80 mW sustained, the figure that the
power step gave for release 3.0 at that clock, with 18.83 mW in the pads,
5.37 mW in the clock network, 6.53 mW in registers and 2.05 mW in logic.
The low-rate check at 120 MHz, which now reads the 120 MHz grade's
constraints, gave 30.545 mW, and the one at 160 MHz 40.727 mW as before.

Release 3.2, both grades
------------------------

Release 3.2 is a new layout of the same RTL with the SRAM read registers at
their data pins (runs/release_3_2.rst); nothing was changed for power, and
the targets of release 3.1 stand. Sign-off's power check gave 43.19 mW at
160 MHz (run s32a: pads 25.13, clock network 7.11, registers 8.43, logic
2.51, SRAMs 0.02 mW, the SRAMs an estimate from their typical views) and
32.79 mW at 120 MHz (run s32b: pads 18.83, clock network 5.39, registers
6.52, logic 2.03 mW), against 43.20 and 32.80 mW for release 3.1. The
low-rate checks gave 40.739 mW at 160 MHz and 30.554 mW at 120 MHz (40.727
and 30.545 mW before). The read registers' outputs now drive the long wires
that their inputs drove before, so the change moves power between nets and
leaves the totals within 0.03%.

Release 4.0, the 64-window derivative
-------------------------------------

The derivative runs at 120 MHz with that grade's targets: at most 34.2 mW
in the sustained workload (its configuration's goal ``power_mw``) and at
most 31.5 mW in the low-rate workload (``make VARIANT=w64
check-power-lowrate-120``). Its sign-off (run s40a) gave 33.02 mW
sustained: pads 18.82, clock network 5.60, registers 6.52, logic 2.06 and
SRAMs 0.02 mW, the SRAMs an estimate from their typical views. The
low-rate check gave 30.739 mW. Against the 32-window chip at 120 MHz
(32.79 and 30.554 mW, run s32b and release 3.2's check) the derivative
draws 0.23 and 0.19 mW more, most of it in the clock network (5.60 against
5.39 mW), whose trunk is one buffer longer and which reaches 152 more
registers of the wider queue and pointers. The 32-window chip's layout is
release 3.2's, so its figures are unchanged.

Release 5.0, the memory test
----------------------------

Release 5.0 adds the memory test and lays both products out again on
larger dies (runs/release_5_0.rst). The test's registers sit behind clock
gates that are closed while it is idle, so the workloads see only their
clock pins' leakage and the longer wires of the larger dies. Sign-off's
figures at the typical corner (runs s50a and s50b), and the low-rate checks
(``make checks``, ``make VARIANT=w64 checks``):

.. list-table::
   :header-rows: 1

   * - Product and grade
     - Sustained (goal)
     - Low-rate (bound)
     - Release 4.0 sustained, low-rate
   * - 32-window chip, 160 MHz
     - 43.35 mW (45.6)
     - 40.898 mW (42.0)
     - 43.19, 40.739 mW
   * - 32-window chip, 120 MHz
     - 32.91 mW (34.2)
     - 30.673 mW (31.5)
     - 32.79, 30.554 mW
   * - derivative, 120 MHz
     - 33.04 mW (34.2)
     - 30.779 mW (31.5)
     - 33.02, 30.739 mW

By kind, the 32-window chip at 160 MHz draws pads 25.13, clock network
7.25, registers 8.44, logic 2.51 and SRAMs 0.02 mW (an estimate from their
typical views) in the sustained workload, and the derivative pads 18.84,
clock network 5.62, registers 6.50, logic 2.06 and SRAMs 0.02 mW.

During a memory test (``make power-bist``, the power bench's ``bist`` run:
an idle chip with the trigger off, the window from the rise of ``busy`` to
its fall, which the gate-level run counts as exactly the test's cycles) the
chip draws 40.11 mW at 160 MHz and 30.08 mW at 120 MHz in the 32-window
chip, and 30.32 mW in the derivative. The link's clock and flag fill,
which run whatever the chip does, take most of it: pads 25.32 mW at
160 MHz, clock network 7.18, registers 6.66, logic 0.53 and SRAMs 0.43 mW.
The SRAMs' share rests on their typical Liberty views and is an estimate.

Release 5.2, the memory test on release 5.1's layouts
-----------------------------------------------------

Release 5.1 rebuilt both layouts and left the memory test's power at
release 5.0's figures. ``make power-bist`` on release 5.1's layouts, which
release 5.2 keeps (runs pb52-160, pb52-120 and pb52-w64, the power bench's
``bist`` run from the rise of ``busy`` to its fall, at the typical corner):

.. list-table::
   :header-rows: 1

   * - Product and grade
     - Total
     - Pads
     - Clock network
     - Registers
     - Logic
     - SRAMs (estimate)
     - Release 5.0
   * - 32-window chip, 160 MHz
     - 40.099 mW
     - 25.331
     - 7.178
     - 6.656
     - 0.509
     - 0.425
     - 40.11 mW
   * - 32-window chip, 120 MHz
     - 30.074 mW
     - 18.997
     - 5.383
     - 4.993
     - 0.382
     - 0.319
     - 30.08 mW
   * - derivative, 120 MHz
     - 30.297 mW
     - 19.002
     - 5.505
     - 4.966
     - 0.397
     - 0.428
     - 30.32 mW

The figures are within 0.03 mW of release 5.0's. The SRAMs' share rests on
their typical Liberty views and is an estimate.
