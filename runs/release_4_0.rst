Release 4.0
===========

Release 4.0 adds a second product, ``unfolder_chip_w64``, a derivative with
twice the buffering: 64 window slots and a 512-word output buffer, on its
own square die, sold at 120 MHz only. It is built from the same RTL as the
32-window chip, which stays release 3.2 in netlist and layout. Both products
sign off from one ``make signoff``: the 32-window chip in its two grades and
the derivative in its one, three configurations in all.

.. image:: w64_layout.png
   :width: 400

One source, two builds
----------------------

One define, ``UNFOLDER_W64``, chooses the build. Only the derivative's
design description (designs/unfolder_chip_w64.json) sets it, for the RTL and
for the testbench. The RTL package turns it into two numbers, and every
width and address in the RTL follows from them:

.. list-table::
   :header-rows: 1

   * - Package value
     - 32-window chip
     - Derivative
     - Used for
   * - ``SLOTS``
     - 32
     - 64
     - queue entries and pointers, slot fields, ``busy``, ``STORED_WINDOWS``
       (``SLOT_COUNT_BITS``), waveform addresses, descriptor word
       ``SLOTS + slot``
   * - ``BUFFER_WORDS``
     - 256
     - 512
     - hit writer and framer pointers (one bit wider than the address), the
       full condition
   * - ``CHIP_ID``
     - 0x5A31
     - 0x5A64
     - the ``ID`` register

The same define picks, by module name, the wrapper of the four banks
(``sram_512x16`` or ``sram_1024x16``), of the coefficient store
(``sram_64x64`` or ``sram_256x64``) and of the output buffer (``sram_256x32``
or ``sram_512x32``), and names the top module (``unfolder_chip`` or
``unfolder_chip_w64``). A top-level parameter with generate blocks was not
used: a generate block around an instance adds a scope to its name
(``genblk1.u_bank0...`` in a test with both the synthesis tool and the
flow's Yosys), which would rename the 32-window chip's instances and leave
its multicycle exceptions on the waveform banks matching nothing. The
instance names are the same in both builds, so the derivative takes the
120 MHz grade's constraints (constraints/func_120.sdc) and the scan shift
constraints as they are.

The 32-window chip as released
------------------------------

After every RTL and flow change the 32-window chip was built again and
compared with release 3.2's files:

.. list-table::
   :header-rows: 1

   * - Build
     - Synthesized netlist
     - DEF of every stage
     - Final DEF sha256
   * - f40a: flow checkout, 8 threads
     - equal (``cmp``)
     - 1_synth to 6_final equal
     - 36d6120162b5034df0bde653fc540a5d96988204a4e1aab1c566348a218f28af
   * - m40a: working checkout at ac8fc18
     - equal
     - 6_final equal
     - the same
   * - release40: clean clone of f9f10d6
     - equal
     - 6_final equal
     - the same

Its sign-off in both grades, its own checks, its hand-off views and its
clock report and pad list are therefore release 3.2's (runs/release_3_2.rst);
the release40 figures below repeat them.

Floorplan of the derivative
---------------------------

The derivative keeps the pads, their order and edges, and the specification's
54% start utilization, counted by the same core sizing. Cells, scan flops,
tie cells and macros take 1,178,807 um2, so the core is 1,477.92 x 1,477.98 um
and, with the same 361 um from core edge to die edge, the die is 2,198 um
square (4,831,204 um2, against the locked bound of 4,880,000 um2). The flow
stops if the die would exceed the bound (``DIE_MAX_AREA``).

The macros are placed again from the data flow by flow/macro_placement.tcl,
now found by instance name, with the rows in flow/config_w64.mk:

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, from the west
     - Reason
   * - south, pins north
     - waveform banks 0 to 3
     - under the ADC capture and the front end, which write them
   * - north, pins south
     - coefficient store, reciprocal table, kernel library
     - the solver's tables face the solver; the northeast corner (about
       440 um) stays free for the clock entry
   * - east edge, middle
     - output buffer
     - between the hit writer and the link pads

In the released chip the kernel library ends the south row. Beside banks
336 um tall it would have its port strip 227 um above its pins, since the
strips of a row start at the row's highest top edge, so it joins the tables
in the north row, which are as tall as it is. The southeast corner, about
500 x 336 um beside bank 3, is left to standard cells, and the placer
leaves it nearly empty, as the picture shows.

The regions, channels, pad pitch (97 um) and power grid come from the new
outline and macro edges by the same scripts. The port strips are 32 um
deep, the front end takes 392 x 376 um above banks 0 and 1, the residual
ring and lanes 926 x 563 um at a density of 0.63, and the east edge
129 x 939 um. The read registers go beside their ``A_DOUT`` pins as in
release 3.2 (128 moved). The clock trunk from the northeast pad takes seven
``sg13g2_buf_16`` over 1,538 um, against six over 1,450 um in the 32-window
chip.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - d40a
     - the released settings with the derivative's SRAMs, rows and die
     - placed (ideal clocks, slow, 120 MHz): front end -0.859 ns (register
       file settings to the baseline over 1.3 mm), lanes -0.550; after the
       tree and repair every endpoint met. Global route: 26 gcell edges
       over capacity by 30 tracks, tightest area 101% at the output
       buffer's corners in the 99 um east edge region. Not routed
   * - d40b
     - east edge region sized at a density of 0.5 over its height (129 um
       wide); the buffer stands in 211 um of its 939 um, so the cells
       beside it keep the global 0.65
     - global route 1 edge over by 1 track, tightest 95%; routed with 0
       violations. Final timing: func slow setup +0.986 ns, hold +0.139 /
       +0.076 / +0.026 ns at slow, typical and fast (output buffer
       ``A_DIN[15]``)
   * - d40c
     - hold margin of the routed repair raised to 0.1 ns
     - no change: the routed repair's rounds are undone, as its own
       extraction reads the scan shift setup at -1.45 ns where final timing
       reads +0.90. Reverted
   * - d40d
     - hold margin of the derivative's repair 0.15 ns (0.1 in the 32-window
       chip)
     - final timing: func slow setup +0.998 ns, shift slow +0.902, hold
       +0.209 / +0.114 / +0.049 ns; global route 3 edges over by 3 tracks,
       tightest 95%; 0 routing violations; 836 more hold cells. Release
       layout (m40a and release40 rebuilt it bit for bit)

The derivative is synthesized and repaired against 8.333 ns, so the
placement's negative figures at ideal clocks were closed by the repair after
the tree without a change of floorplan.

Setup slack by group
--------------------

Functional mode at 120 MHz, slow corner, routed, the sign-off parasitics of
each layout (``scripts/timing_breakdown.py``, run bd40): the derivative
against the 32-window chip's release layout timed with the same 120 MHz
constraints.

.. list-table::
   :header-rows: 1

   * - Group
     - 32-window chip, ns
     - Derivative, ns
   * - register file and SPI
     - +3.020
     - +0.999
   * - output buffer read
     - +2.331
     - +1.024
   * - lanes
     - +2.247
     - +1.158
   * - adder tree
     - +2.507
     - +1.235
   * - projection
     - +2.627
     - +1.236
   * - clock-gating checks
     - +2.635
     - +1.378
   * - residual ring
     - +2.840
     - +1.457
   * - front end
     - +2.507
     - +1.492
   * - window queue
     - +3.876
     - +1.888
   * - solver control
     - +3.148
     - +2.086
   * - ADC capture
     - +3.363
     - +2.230
   * - coefficient store read
     - +2.341
     - +2.318
   * - kernel library read
     - +2.645
     - +2.569
   * - reciprocal table read
     - +2.642
     - +2.621

The 32-window chip is synthesized and repaired for 6.25 ns, so at 8.333 ns
it has 2.2 ns and more everywhere. The derivative is built for 8.333 ns and
its groups sit between 1.0 and 2.6 ns. Its worst functional path is the
register file's read of an SPI address across the east edge (+0.999 ns,
21 stages). The output buffer's read has +1.024 ns, the 512x32's 6.74 ns
from clock to ``A_DOUT`` with the derate leaving about 1 ns for the wire and
the register, as the specification estimates. The 256x64 coefficient
store reads as its 64x64 did (+2.318 against +2.341).

Sign-off of the derivative
--------------------------

Run s40a (working checkout at ac8fc18 with the configurations of 7b224a7,
layout d40d, ``--record``):
SIGNOFF PASS unfolder_chip_w64, 29 checks passed, goals 9 of 9
(``period_ns`` 8.333, ``power_mw`` 33.02 against 34.2, ``die_area_um2``
4,831,204 against 4,880,000, ``die_squareness_um`` 0, the update and window
bounds). Worst slack by mode and corner, ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Path
     - Hold
     - Path
   * - func slow
     - +0.999
     - SPI ``reg_address[6]`` -> register file ``reg_read_data[2]``
     - +0.209
     - output buffer ``macro_write_data[15]`` -> ``A_DIN[15]``
   * - func typical
     - +3.738
     - lane 6 ``tap_q[3]`` -> ``product_q[32]``
     - +0.113
     - the same
   * - func fast
     - +4.690
     - ``scan_in[2]`` -> coefficient store ``read_data[18]`` scan input
     - +0.049
     - the same
   * - shift slow
     - +0.902
     - ``rst_n`` -> ADC FIFO write pointer synchronizer reset (recovery)
     - +0.209
     - the same
   * - shift typical
     - +2.171
     - the same recovery path
     - +0.113
     - the same
   * - shift fast
     - +2.876
     - ``rst_n`` -> link framer ``link_data[1]`` reset (recovery)
     - +0.049
     - the same

Board timing at the pads (doc/pad_list_w64.rst, worst of slow and fast;
the 32-window chip's 120 MHz grade in brackets): ADC data setup 2.23 ns
(3.36) and hold 9.04 ns (8.95); ``link_data`` setup 5.34 ns (5.51) and hold
5.51 ns (5.15); asynchronous inputs at least 4.13 ns within the period
(4.48); ``busy`` 1.99 ns. The port registers' clock skew is 0.071 ns
(``clk``), 0.067 ns (``adc_clk``) and 0.116 ns (``spi_sclk``) at the slow
corner.

Clock tree (doc/clock_report_w64.rst, s40a parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional
     - Scan shift
   * - insertion delay, slow
     - 3.208 ns
     - 3.217 ns
   * - skew, slow
     - 0.377 ns
     - 0.385 ns
   * - insertion delay, fast
     - 1.317 ns
     - 1.345 ns
   * - skew, fast
     - 0.147 ns
     - 0.175 ns
   * - SRAM clock pins, slow
     - 2.832 to 2.933 ns
     - the same
   * - SRAM clock pins, fast
     - 1.170 to 1.206 ns
     - the same

The SRAM clock pins are the earliest sinks, as in the 32-window chip
(2.592 to 2.721 ns at slow), and the longer trunk adds about 0.2 ns of
insertion against its 3.021 ns.

Layout figures (``make VARIANT=w64 checks`` on the same layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - 32-window chip
   * - die, core
     - 2,198 um square, core 1,477.92 x 1,477.98 um
     - 2,051 um, core 1,328.16 x 1,330.56 um
   * - utilization, start and end
     - 53.9% and 55.6%
     - 54.1% and 55.7%
   * - synthesized cells
     - 29,288
     - 28,920
   * - hold buffers
     - 17,661 um2, 2.65% of cell area
     - 1.70%
   * - IR drop, VDD
     - 0.10% (1.2 mV)
     - 0.10% at 120 MHz
   * - current density
     - 13.6% of the LEF limit
     - 16.0% (at 160 MHz)
   * - scan shift
     - 6,053 of 6,053 bits through four chains
     - 5,898 of 5,898
   * - TopMetal2 spacing, signal TopMetal2
     - 0 violations, 0 signal shapes
     - the same

The residual ring and the lanes hold 19,449 cells in their 926 x 563 um
region at a density of 0.63. Global routing found the tightest area of the
die inside it, at its north edge next to the coefficient store's port strip
(95% of what detailed routing can fill), and one of the five gcell edges
over capacity by one track; three of the others lie at the output buffer's
northeast corner. The 32-window chip's tightest area, also in its ring,
reads 90%. Detailed routing left no violation.

Power
-----

At the typical corner and 120 MHz:

.. list-table::
   :header-rows: 1

   * - Workload
     - Derivative
     - 32-window chip at 120 MHz
     - Bound
   * - sustained (sign-off power, workload run)
     - 33.02 mW (s40a)
     - 32.79 mW (s32b)
     - 34.2 mW
   * - low-rate (``make VARIANT=w64 check-power-lowrate-120``)
     - 30.739 mW
     - 30.554 mW
     - 31.5 mW

The project's power step on the testbench's workload run (``make
VARIANT=w64 power-tb-workload``) gave 33.019 mW, equal to sign-off's: pads
18.82, clock network 5.61, registers 6.52, logic 2.06 and SRAMs 0.02 mW. The
SRAMs' figure is an estimate from their typical views. Against the 32-window
chip the clock network draws 0.21 mW more, for the longer trunk and the 152
more registers of the wider queue and pointers; the rest is within 0.02 mW.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - release40
     - clean clone of f9f10d6 in /work, empty build folder and HOME,
       ``make signoff`` (both layouts, three configurations, both products'
       own checks)
     - ended without failure in 79 min 34 s. SIGNOFF PASS unfolder_chip, 30
       passed (lock, record 23 of 23, goals 11 of 11, setup +0.164 ns);
       SIGNOFF PASS unfolder_chip-120, 30 passed (record 22 of 22, goals 9
       of 9); SIGNOFF PASS unfolder_chip_w64, 30 passed (record 22 of 22,
       goals 9 of 9, setup +0.902 ns, hold +0.049 ns, 33.02 mW). Own checks
       13 of 13 on the 32-window chip with release 3.2's figures, 11 of 11
       on the derivative with s40a's. The checkout stayed clean: the clock
       reports and pad lists came out as committed
   * - release40 --release
     - ``signoff run --release`` of each configuration on release40's build,
       4 threads, each its own folder
     - SIGNOFF PASS for all three, 30 passed each (23.3, 22.9 and 27.2 min)
   * - release40 layouts
     - comparisons
     - 32-window chip: netlist and DEF equal release 3.2's, GDS equal by
       strmcmp; derivative: DEF equal d40d's
       (eccbcb225d5df0ba832bb199137f45014650e2011e7095f809eb3b0cda99f9aa)
   * - release40 hand-off and bad inputs
     - ``make handoff`` and ``make checks-bad`` in release40
     - every view of both products written, the derivative's into
       ``build/handoff_w64/`` as ``unfolder_chip_w64*``; 14 of 14 bad
       inputs failed as they must
   * - ci40
     - ``.ci/run`` on a fresh clone of 7a59969, empty build folder and HOME
     - 13 passed, 0 failed in 6 min 51 s: model, function at 160 and
       120 MHz, unit tests and proof with their faults, placement,
       equivalence, early sign-off and floorplan of the 32-window chip, then
       the derivative's lock, design and bench, placement, equivalence of
       its placed netlist, early sign-off and floorplan check. The
       derivative's floorplan step also ran the 32-window chip's failing
       case, which failed there for a missing SRAM LEF (see Found on the
       way)
   * - ci40b
     - the same on a fresh clone of 0bc1b14
     - 13 passed, 0 failed in 6 min 38 s; the derivative's floorplan step
       passed its check (0 misses) and its moved-bank case failed on the
       south row as it must
   * - x40
     - the kit's extra DRC rules on the derivative's GDS
       (signoff/unfolder_chip_w64_extra.toml, ``--only drc``, layout d40d
       streamed in the working checkout)
     - PASS, no marker counted, in 9,800 s (the extra rules on one core);
       the 773 markers of rule Pad.fR inside the kit's pad cells, where a
       bond pad meets its I/O cell, are not counted, as on the 32-window
       chip
   * - a40
     - the strict antenna deck on the derivative's GDS (``make VARIANT=w64
       check-antenna-strict``, 1 thread)
     - 0 markers, pass (12.7 min)

What was not run
----------------

* The 32-window chip's extra DRC rules and strict antenna deck were not run
  again: its GDS is streamed from release 3.2's DEF, on which both ran
  (runs/release_3_2.rst).
* A 160 MHz grade of the derivative: the 512x32's access time rules it out
  (doc/specification.rst, The 64-window derivative).
* The 32-window chip's current density at 120 MHz, as in release 3.2: its
  figure is the 160 MHz grade's, whose currents are higher. The
  derivative's was measured at its own 120 MHz currents.
* The lockstep of ``make lockstep`` against release 2.0's RTL was run on two
  of its cases after the bench change (``workload`` and ``busy``, 2 of 2
  passed), not on all 36.
* One set of timing models per product, as before; the derivative's are
  written against its 120 MHz constraints.

Found on the way
----------------

* The first derivative placement overflowed at the output buffer's corners
  in the east edge region, which the 32-window chip sizes at the global
  density over the whole height. In the derivative the 191 um buffer takes
  a larger share of that height, so the region is sized at 0.5 (d40b).
* The routed repair could not raise the derivative's fast-corner hold on the
  output buffer's write data, since it weighs its rounds against the scan
  shift setup that its own extraction reads short; the margin was given to
  the repair after the tree instead (d40d).
* The first CI run (ci40) ran the floorplan check's failing case, a
  32-window layout, under the derivative's views too, where it failed for
  a missing SRAM LEF rather than for the faults it holds. The derivative's
  CI step now runs its check and its own failing case, a bank moved out of
  the south row (commit 0bc1b14).
* The power flow and the power bench named the top module ``unfolder_chip``;
  the bench now picks it by the define, as the testbench does.
* The southeast corner of the derivative's core, about 500 x 336 um beside
  bank 3, stays nearly empty: the placer keeps the logic near the regions
  that hold it. It costs no target, and the die is set by the 54% start
  utilization, not by that corner.

Summary
-------

Release 4.0 adds the derivative. Its RTL is the 32-window chip's with the
define ``UNFOLDER_W64``, which sets 64 slots and 512 buffer words in the RTL
package and picks the larger SRAMs' wrappers by module name, so that the
32-window build keeps every instance name; a generate block would have
renamed them. Where the derivative differs, the specification and the
interface give both builds: ``busy`` at 64 held slots, ``STORED_WINDOWS`` 0 to
64 (bit 6 reads 0 in the 32-window chip), the slot's sixth bit in header 0's
bit 23 (zero in the 32-window chip), descriptors at word 64 + slot, the
buffer's wrap and full condition at 512 words, and ``ID`` 0x5A64. Its die is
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
