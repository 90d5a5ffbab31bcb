Integration notes
=================

``unfolder_chip`` is a complete die with its own pad ring, so integration
means the package, the board and the host software. This note collects what
those need from the chip. Release 3.0 is the chip's 160 MHz grade, for the
dual ADC's 80 MS/s part, and the same die runs at 120 MHz on the existing
60 MS/s boards. The pins and registers are in the interface document,
and the pad order with board timing in the generated pad list
(doc/pad_list.rst).

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/`` from the
final layout. They are built from the committed sources and never committed
themselves.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``unfolder_chip.gds``
     - sealed and filled GDS for the mask shop
   * - abstract
     - ``unfolder_chip.lef``
     - outline, bond pads and obstructions for package planning
   * - timing
     - ``unfolder_chip_<corner>.lib``
     - pin timing against the functional constraints at the slow
       (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
       corners, each written in a session of its own
   * - netlist
     - ``unfolder_chip.v``
     - final netlist with scan and spare cells, for gate-level simulation
       and test
   * - parasitics
     - ``unfolder_chip_<corner>.spef``
     - extracted from the final layout for each corner: capacitance 12%
       over nominal at slow and 12% under at fast, as the sign-off timing
       reads it
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the two modes, as signed off

The pad list (doc/pad_list.rst) gives every pad with its budget and the
margins measured on the final layout, and the clock report
(doc/clock_report.rst) the insertion delay and skew of each group of sinks,
both generated from the same layout as the views.

Package and board
-----------------

The chip keeps the 64-pin QFN and the pinout of the part that it replaces.
Each of the 64 pads has a 70 um bond pad on TopMetal2, and the pad list gives
their order on each side.

Supplies
--------

The core runs at 1.2 V (1.08 V at the slow corner) from five VDD/VSS pad
pairs, and the pads at 3.3 V from four IOVDD/IOVSS pairs. Every supply pad
should be bonded, since the static drop figures below assume all of them.
The output pads of ``link_data`` and ``link_clk`` are 30 mA drivers that
switch 10 pF together, and an IOVDD and an IOVSS pad sit on either side of
them for that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 120 MHz
     - Release 3.0, 160 MHz
   * - power at the sustained workload, typical corner
     - 32.5 mW, of which 18.8 mW in the pads and 5.5 mW in the clock tree
     - 43.2 mW, of which 25.1 mW in the pads and 7.1 mW in the clock tree
       (limit 45.6 mW)
   * - power at a low rate (single photons at 5 kHz), typical corner
     - 30.0 mW, of which 19.0 mW in the pads
     - 40.7 mW, of which 25.2 mW in the pads (limit 42.0 mW)
   * - static drop, worst of VDD and VSS, each fed at its five pads
     - 1.13 mV, 0.09% of 1.2 V (limit 3%)
     - 1.37 mV, 0.11% of 1.2 V (limit 3%)
   * - DC current density in the power grid
     - at most 13.2% of the technology LEF's limit
     - at most 14.4% of the technology LEF's limit

Release 2.0's figures are from runs/release_2_0.rst and runs/power.rst.
Release 1.1 drew 48.2 mW and 45.3 mW. Power scales with the clock, so the
160 MHz grade draws about a third more than the same die at 120 MHz. At
120 MHz release 3.0 draws
32.8 mW at the sustained workload and 30.5 mW at the low rate, from the
project's own power step (runs/power.rst). The
power comes from the activity of the testbench's workload run, without cell
delays, so glitch power is left out. The drop leaves out the pads' own
current, and IOVDD and IOVSS are not analysed, since they feed no core cell.

Board
-----

The board sets the grade by the clocks it supplies. Nothing on the chip
is set for it.

.. list-table::
   :header-rows: 1

   * - Clock
     - 160 MHz grade, 80 MS/s ADC
     - 120 MHz grade, 60 MS/s ADC
   * - ``clk``
     - 160 MHz
     - 120 MHz
   * - ``adc_clk``
     - 80 MHz
     - 60 MHz
   * - ``link_clk``, forwarded by the chip
     - 80 MHz
     - 60 MHz
   * - ``spi_sclk``
     - 20 MHz or less
     - 20 MHz or less
   * - ``clk`` in scan shift
     - 25 MHz
     - 25 MHz

The board budgets of every pin are the same in ns in both grades, and the
interface document lists them. The link's window at the receiver is half a
``link_clk`` period on each side of the rising edge, 6.25 ns at 160 MHz
against 8.3 ns at 120 MHz, of which the board takes its 2.0 ns of setup
or hold.

``adc_clk`` must come from the same reference as ``clk`` at exactly half its
frequency. The phase between them is free, but a frequency error fills the
ADC FIFO, which then drops samples and sets ``STATUS.fifo_overflow``.

``rst_n`` must stay low for at least 16 ``clk`` and 8 ``adc_clk`` cycles
with both clocks running, 100 ns at 160 MHz and 134 ns at 120 MHz. No order
between the core and I/O supplies was analysed here, so the board should
hold ``rst_n`` low until both supplies and both clocks are stable, and count
the reset from then. ``test_mode`` and ``scan_en`` are tied low in
operation, and ``scan_in`` may be left to a weak pull-down.

``busy`` is not timed against a clock at the pins, so the board must pass it
through a synchronizer of its own. Each level lasts at least 8 ``clk``
cycles. At 120 MHz that is 66.7 ns, so a board clock of 20 MHz or more sees
every change. At 160 MHz it is 50 ns, exactly one period of a 20 MHz
clock, so the board clock must be faster than 20 MHz (25 MHz leaves 10 ns
for the synchronizer's setup and hold).

The link receiver samples ``link_data`` on rising edges of ``link_clk``,
which stops, low, while ``link_ready`` is low. Its ``link_ready`` must
therefore be able to rise without ``link_clk`` edges: a receive FIFO must
compute its level on the side that it reads. It must also hunt for the
first flag, since the first octet after reset is 0x00.

A pause of the link is seen in ``STATUS.link_paused`` (release 1.1) only if
``link_ready`` stays low at the pad for five ``clk`` cycles or more (31.3 ns
at 160 MHz, 41.7 ns at 120 MHz). A shorter low may pass without a pause.

Host software
-------------

After reset the host

#. loads the kernel library and reciprocal table through ``TABLE_ADDRESS``
   and ``TABLE_DATA``, because their contents are undefined after reset,
#. sets ``CHIP_ADDRESS``, ``THRESHOLD``, ``SATURATION_LEVEL``,
   ``GAIN_RATIO``, ``PRETRIGGER`` and the baseline settings,
#. waits for ``STATUS.settled`` and sets ``CONTROL.trigger_enable``.

Each frame carries its window's timestamp, kernel set and flags. N(S) counts
frames modulo 8 and shows a lost frame. ``DROPPED_WINDOWS`` counts windows
lost to a full store, and the next stored window has its ``dropped`` flag.

To change kernels under traffic, the host writes a set whose bit in
``STATUS.sets_in_use`` is clear, then switches ``CONTROL.set_select`` to it.

From release 1.1, ``STATUS.link_paused`` tells the host that the board has
held the link since the bit was last cleared, in a frame or in flag fill.
It does not tell whether the link is held now, how often or for how long.
The host should write ``CLEAR`` with bit 1 only after it has read the bit
as 1, so that a pause between the read and the write is at worst merged
with the one already seen, and should clear the counters with bit 0 alone.
The bit stays 0 while a board holds ``link_ready`` low from reset and the
link has never run, so a link that never starts shows only as
``SENT_FRAMES`` staying at 0. ``ID`` reads 0x5A31 in both releases. A host
that must tell them apart holds ``link_ready`` low for a few microseconds
once the link runs and then reads ``STATUS``: bit 3 reads 1 only in release
1.1 and later.

Release 3.0 also reads 0x5A31 in ``ID``. At the pins it differs from
release 2.0 only in the solver's speed in ``clk`` cycles. After a window,
``UPDATE_CYCLES`` reads 12 at eight lanes where release 2.0 reads 11.

Test
----

For scan test, ``test_mode`` is raised while ``rst_n`` is low and kept high.
The four chains run from ``scan_in[i]`` to ``link_data[i]`` and shift at
25 MHz on the ``clk`` pad in both grades while ``scan_en`` is high. Scan
outputs are valid 12 ns after the rising edge of ``clk`` at its pad. The
``adc_clk`` and SPI domains run on ``clk`` in test mode, and ``rst_n``
drives every asynchronous reset directly. The tester holds ``spi_cs_n``
steady during scan shift, as it holds ``veto``, ``ts_sync``, ``link_ready``
and ``rst_n``, because the path from ``spi_cs_n`` into the first stage of
the SPI select synchronizer has no hold check in scan shift.

What is signed off
------------------

Release 2.0, laid out afresh from RTL with release 1.1's function, passed
the whole sign-off command from a clean clone with the locked testbench
(timing in both modes at the slow, typical and fast corners with extracted
parasitics and 5% OCV, clock-gating checks, DRC with the density rules,
LVS, gate-level simulation, equivalence with the RTL, crossings, power with
its goal of 43.4 mW and IR drop, and the sustained workload) and every
check of the project's own, the low-rate power among them
(runs/release_2_0.rst). Nothing stays open in ``signoff/pending``. Releases
1.0 and 1.1 are in runs/release.rst and runs/release_1_1.rst. Software tells release 1.1 and 2.0 from 1.0
as described under Host software; 1.1 and 2.0 behave alike at the pins.

Release 3.0, the 160 MHz grade, is signed off at 6.25 ns with the ADC at
80 MS/s: run release30, ``make signoff`` from a clean clone with an empty
build folder, ended SIGNOFF PASS with the lock, the record and the grade's
goals (period, window time and power), and every own check passed
(runs/release_3_0.rst). Its hand-off views are written by ``make handoff``
on that layout, and they are the hand-off of the current release. The
120 MHz grade is the same layout at a longer period, and it has no sign-off
run of its own. Every setup check has more room at 8.333 ns, and the hold
checks either do not depend on the period or gain with it, as that of
``link_data`` does. The testbench passes 16 of 16 items at 8.333 ns as
well, run from a copy whose design description carries that period.

Some figures rest on views that are less than a full model:

* The SRAMs are the kit's macros. DRC and LVS treat them and the pad cells
  as black boxes, and their timing comes from the kit's Liberty at the slow,
  typical and fast corners. The SRAMs' fast view is at -55 C, the cells' at
  -40 C.
* The power figure is an estimate from a zero-delay simulation of the
  workload at the typical corner.
* The figures of the pad list and the clock report are at the slow and fast
  corners only.
