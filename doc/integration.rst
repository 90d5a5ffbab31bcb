Integration notes
=================

``unfolder_chip`` is a complete die with its own pad ring, so integration
means the package, the board and the host software. This note collects what
those need from the chip. One die, the layout of release 3.2, is sold in two
speed grades: 160 MHz for the dual ADC's 80 MS/s part, and 120 MHz for the
existing 60 MS/s boards. Release 3.2 signs off both grades on that layout,
a new layout of release 3.1's RTL with the same pins, pads and registers.
Release 4.0 keeps that die and adds a 64-window derivative on a larger die
(The 64-window derivative, below). The pins and registers are in the
interface document,
and the pad order with board timing in the generated pad list
(doc/pad_list.rst).

The 64-window derivative
------------------------

``unfolder_chip_w64`` is a second product from the same RTL, for detector
positions that see bursts of pulses. It has 64 window slots and a 512-word
output buffer, the same pins, pad order and package pinout, and runs at
120 MHz only, with the 60 MS/s ADC. What differs for integration:

.. list-table::
   :header-rows: 1

   * - Item
     - 32-window chip
     - Derivative
   * - die
     - 2,070 um square (4.28 mm2; 2,051 um before release 5.0)
     - 2,214 um square (4.90 mm2; 2,198 um before release 5.0)
   * - pad places
     - doc/pad_list.rst, pitch about 89 um
     - doc/pad_list_w64.rst, same order on each side, pitch about 98 um
   * - core clock
     - 160 MHz or 120 MHz by grade
     - 120 MHz only
   * - ``ID``
     - 0x5A35 (0x5A31 before release 5.0)
     - 0x5A65 (0x5A64 in release 4.0)
   * - ``STORED_WINDOWS``
     - 0 to 32, bit 6 reads 0
     - 0 to 64
   * - ``busy``
     - high while 32 slots are held
     - high while 64 slots are held
   * - header 0, bit 23
     - 0
     - slot bit 5
   * - views
     - ``build/handoff/unfolder_chip*``
     - ``build/handoff_w64/unfolder_chip_w64*``, with the 120 MHz
       functional and the scan shift constraints

A receiver written for the 32-window chip reads the derivative's frames
once it takes the slot as bit 23 above bits 28:24 of header 0, and host
software tells the two apart by ``ID``. The board timing at the pads is
that of the 120 MHz grade, with the derivative's own margins in its pad
list, and the scan chains, test mode and supplies are the same.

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
       corners, each written in a session of its own. The models hold
       delays and checks, not periods, so one set serves both grades: a
       slow-corner model written once with the 120 MHz grade's constraints
       (run ho120) differed from the 160 MHz one in one table entry, by
       0.01 ps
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
     - ``unfolder_chip_func_160mhz.sdc``, ``unfolder_chip_shift_160mhz.sdc``,
       ``unfolder_chip_func_120mhz.sdc``, ``unfolder_chip_shift_120mhz.sdc``
     - the functional and scan shift modes of each grade, as signed off;
       the two scan shift files are one and the same, since scan shift
       runs at 25 MHz in both grades

The pad list (doc/pad_list.rst) gives every pad with its budget and the
margins measured on the final layout in each grade, and the clock report
(doc/clock_report.rst) the insertion delay and skew of each group of sinks,
which is one tree for both grades, both generated from the same layout as
the views.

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
     - Release 3.2, 120 MHz grade
     - Release 3.2, 160 MHz grade
   * - power at the sustained workload, typical corner
     - 32.5 mW, of which 18.8 mW in the pads and 5.5 mW in the clock tree
     - 32.8 mW, of which 18.8 mW in the pads and 5.4 mW in the clock tree
       (limit 34.2 mW)
     - 43.2 mW, of which 25.1 mW in the pads and 7.1 mW in the clock tree
       (limit 45.6 mW)
   * - power at a low rate (single photons at 5 kHz), typical corner
     - 30.0 mW, of which 19.0 mW in the pads
     - 30.6 mW (limit 31.5 mW)
     - 40.7 mW (limit 42.0 mW)
   * - static drop, worst of VDD and VSS, each fed at its five pads
     - 1.13 mV, 0.09% of 1.2 V (limit 3%)
     - 1.22 mV, 0.10% of 1.2 V (limit 3%)
     - 1.58 mV, 0.13% of 1.2 V (limit 3%)
   * - DC current density in the power grid
     - at most 13.2% of the technology LEF's limit
     - not measured at this clock; the 160 MHz grade's currents are higher
     - at most 16.0% of the technology LEF's limit

Release 2.0's figures are from runs/release_2_0.rst and runs/power.rst, and
release 3.2's from its sign-off runs of each grade (s32a, s32b) and the
project's low-rate power checks at each clock (runs/release_3_2.rst). Release 1.1 drew
48.2 mW and 45.3 mW. Power scales with the clock, so the 160 MHz grade draws
about a third more than the same die at 120 MHz. The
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
interface document lists them; the pad list gives each pin's margins in
each grade. The link's window at the receiver is half a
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
   and ``TABLE_DATA``, because their contents are undefined after power-up,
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

Release 5.0 adds the memory test, and ``ID`` reads 0x5A35 in the 32-window
chip and 0x5A65 in the derivative, so host software tells the parts that
have it from earlier ones. ``BIST_CONTROL`` and ``BIST_STATUS`` (0x18 and
0x19) read 0 in earlier releases. A board that keeps ``busy`` as a
throttle sees it high for the whole test, 0.49 to 1.24 ms.

Production test
---------------

Each part is tested in three steps within one power-up: a scan test of the
logic, then the memory test, which the part runs itself on request over
SPI, then a functional test at the pins. Both products follow the same
procedure on the same pins, and only the chain lengths, the memory test's
time and the functional test's frames differ.

The order matters. A part that passes the memory test holds its background
in every SRAM word and in every read register when the functional test
starts, and the functional test's expected outputs are simulated from that
state. ``rst_n`` may be asserted between the steps, but only while the chip
is idle with no table access pending, which keeps that state
(specification, Resets and Memory test). A fault that stops an SRAM write
or read (a write enable stuck inactive, for example) then shows as a wrong
word at the link or at ``spi_miso``, where from unknown contents it could
only give an unknown one. A read enable stuck inactive leaves the read register on the
background word, which is wrong wherever the test reads another.

Scan test
~~~~~~~~~

``test_mode`` is raised while ``rst_n`` is low and kept high for the whole
scan test. The clock multiplexers then put the ``adc_clk`` and SPI domains on
``clk``, and ``rst_n`` drives every asynchronous reset directly, so every
flip-flop of the core is clocked from the ``clk`` pad. The flip-flops form
four chains, each from ``scan_in[i]`` to ``link_data[i]``.

.. list-table:: Scan chains of the release 5.1 layouts
   :header-rows: 1

   * - Chain
     - 32-window chip
     - Derivative
   * - 0
     - 1,472
     - 1,512
   * - 1
     - 1,472
     - 1,511
   * - 2
     - 1,472
     - 1,511
   * - 3
     - 1,471
     - 1,511
   * - total
     - 5,887
     - 6,045

The stitching writes each layout's chain order to
``build/flow/scan/chains.txt`` (``build/flow_w64`` for the derivative), and
the lengths change with every new layout. The 16 SPI shift flip-flops, which
take the falling edge of ``clk`` in test mode, head chain 0 in the 32-window
chip and chain 1 in the derivative. No lockup latch is needed, and every
chain moves one place per ``clk`` period. In the release 5.1 layouts the
inverters on some links come in pairs, so each flip-flop takes the bit
shifted in without inversion. The flip-flops of the spare cells (39 in the
32-window chip, 41 in the derivative) are on no chain.

.. list-table:: Pins in scan test
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - high
     - high
   * - ``scan_en``
     - high
     - low
   * - ``clk``
     - 25 MHz
     - one period of 40 ns
   * - ``scan_in[3:0]``
     - chain inputs
     - not used
   * - ``link_data[3:0]``
     - chain outputs
     - chain outputs
   * - ``rst_n``
     - high
     - high, or low to test the resets
   * - other inputs
     - held steady
     - the pattern's values

Every period of the scan test is 40 ns (25 MHz) and starts with ``clk``
low. The tester changes its inputs at the start of the period, strobes the
outputs at 15 ns, and pulses ``clk`` from 20 ns to 30 ns. A period is thus a
rising and then a falling edge, which is the order the chains are stitched
in: the rising edge moves the rising-edge flip-flops (the first of them after
the SPI segment takes the last SPI flip-flop's bit) and the falling edge
then moves the 16 SPI flip-flops. No input changes near either edge.

.. list-table:: Waveform of a scan test period
   :header-rows: 1

   * - Signal
     - 0 ns
     - 15 ns
     - 20 ns
     - 30 ns
   * - ``clk`` (pulse)
     - low
     -
     - rises
     - falls
   * - ``clk`` (no pulse)
     - low
     -
     -
     -
   * - every input, ``scan_en``, ``rst_n``, ``veto``, ``ts_sync``,
       ``link_ready`` and ``spi_cs_n`` included
     - changes
     -
     -
     -
   * - every output
     -
     - strobed
     -
     -

Release 5.0 had the inputs change 0 to 2 ns after the rising edge. A period
was then a falling and then a rising edge, so after each shift the last SPI
flip-flop and the rising-edge flip-flop after it held the same bit, and at
the first unload edge the SPI flip-flops shifted before the next one took
the last one's capture. A tester with that timing fails good parts, and a
simulation that loads the flip-flops directly does not show it.

The test starts with ``test_mode`` raised while ``rst_n`` is low, then
``rst_n`` high, and ``test_mode`` stays high throughout. ``adc_clk`` and
``spi_sclk`` are held low. The clock multiplexers then put the ADC and SPI
domains on ``clk``, and ``rst_n`` drives every asynchronous reset directly.

.. list-table:: Procedures of the pattern set
   :header-rows: 1

   * - Procedure
     - Periods
     - Pins
   * - test setup
     - 4, no pulse
     - every input low but ``spi_cs_n`` and ``link_ready``; ``test_mode``
       rises in the second period, ``rst_n`` in the fourth
   * - load and unload
     - as many as the longest chain has flip-flops, each with a pulse
     - ``scan_en`` and ``rst_n`` high, ``spi_cs_n`` and ``link_ready``
       high, the other free inputs low; ``scan_in[i]`` driven and
       ``link_data[i]`` strobed every period
   * - capture
     - 1, with a pulse
     - ``scan_en`` low, ``rst_n`` high, the free inputs at the pattern's
       values; ``busy``, ``link_clk``, ``spi_miso`` and ``link_data``
       strobed before the edge
   * - reset capture
     - 1, no pulse
     - ``scan_en`` and ``rst_n`` low, the free inputs at the pattern's
       values

The free inputs of a capture are ``adc_hg``, ``adc_lg``, ``spi_mosi``,
``spi_cs_n``, ``veto``, ``ts_sync``, ``link_ready`` and ``scan_in``. A
pattern is loaded while the previous one's response is unloaded, so a part
takes (patterns + 1) x (longest chain + 1) periods, which is 58.9 us a
pattern in the 32-window chip and 60.5 us in the derivative.

Sign-off's scan shift mode (``constraints/shift.sdc``) times shift and
capture together with these budgets in both speed grades and in the
derivative. The inputs are timed from a virtual clock, ``tester``, whose
edge starts each period, so that every input is checked against both edges
of ``clk`` in the period where it is used.

.. list-table:: Scan timing at the pads
   :header-rows: 1

   * - Pins
     - Budget
   * - every input but ``clk``, ``test_mode``, ``adc_clk`` and ``spi_sclk``
     - changes 0 to 2.0 ns into the period: setup 18 ns before the rising
       and 28 ns before the falling edge, hold 20 ns after the rising and
       10 ns after the falling edge before it, and recovery and removal for
       ``rst_n`` from the same times
   * - ``link_data``
     - valid 12 ns after the rising edge of ``clk``, into 10 pF
   * - ``busy``, ``link_clk``, ``spi_miso``
     - valid 5 ns before the next rising edge (at the strobe), into 10 pF

Multi-pulse captures
~~~~~~~~~~~~~~~~~~~~

From release 5.2 the pattern set also holds captures of two to five
periods, each with a clock pulse, ``scan_en`` low and the free inputs held
at the pattern's values throughout. Outputs are strobed in the first period
only. These patterns test the SRAMs' functional inputs, which a single
capture cannot see: a word is written in one pulse and read in a later one,
and the read register takes it before the unload. A data input is tested by
writing a word with the bit opposite to the stuck value and reading it
back. An address input is tested by writing D1 at A and D2 at A with the bit
flipped, then reading A. A waveform bank needs five pulses for this,
because its read register loads two edges after the read. Every pulse has
the period and waveform of a shift period, so sign-off's scan shift mode
already times these captures.

The generator and the checks model each SRAM as a memory during the
pulses:

* its contents and ``A_DOUT`` are unknown when the capture starts, because
  the shift clocks the macros with arbitrary port and collar states;
* a word written through the functional port is known from then on, and a
  read of a known word drives that word on ``A_DOUT`` from that edge on (the
  kit's model with ``A_DLY`` high), while a read of an unknown word gives
  an unknown value;
* the BIST pins act only while ``A_BIST_EN`` is high;
* the kit's datasheet forbids a functional access in the cycle before or
  after a change of ``A_BIST_EN``. An access (``A_MEN`` high or unknown) at
  either edge around a change of ``A_BIST_EN`` (or where it is unknown)
  makes that macro's words and ``A_DOUT`` unknown.

``bist_enable`` is a scan cell, so before the last shift edge it holds the
bit meant for the next cell of its chain, and ``A_BIST_EN`` may change at
that edge. Every multi-pulse pattern therefore loads 0 into each collar's
``bist_enable`` and into the cell that it shifts into, and no multi-pulse
pattern may break the datasheet's rule on any macro.

A fault that stops a write or a read (``A_WEN``, ``A_MEN`` or ``A_REN``
stuck inactive, the port's enable and write registers stuck at 0, or the
collar's block stuck active) leaves the faulty macro's word or ``A_DOUT`` at
an unknown earlier value. The pattern then gives a known good value against
an unknown faulty one, which is a possible detection (class PT) and is never
counted as detected. The functional test detects these faults.

Fault model and coverage
~~~~~~~~~~~~~~~~~~~~~~~~

The faults are single stuck-at-0 and stuck-at-1 faults at every input and
output pin of every standard cell of the final netlist, clock tree, hold,
scan, tie and spare cells included, collapsed by equivalence (a pin fault
equal in its cell to another, and a cell output that drives a single input).
Three kinds of cell are outside the fault list and are counted on their own:
the physical cells with no logic (fill, decap, tap and antenna diodes), the
pad cells, which the tester's continuity and leakage tests cover, and the
eight SRAM macros, which the memory test covers.

The generator (``make patterns``, ``make VARIANT=w64 patterns``) reads the
final netlist, the chain list and the cells' functions from the kit's
Liberty. In a capture the SRAM outputs are unknown, so a read register that
loads from ``A_DOUT`` captures an unknown value, which the pattern file
masks. A clock gate passes the enable computed from the loaded state, and a
flip-flop behind a closed gate keeps its load. Every fault ends in one
class.

.. list-table:: Fault classes
   :header-rows: 1

   * - Class
     - Meaning
   * - DS
     - detected by a capture or reset pattern
   * - DC
     - detected by the chain test (faults on the shift path)
   * - TI
     - tied: held at its stuck value by the test setup or a tie cell
   * - UU
     - unused: reaches no observed point and no SRAM input
   * - BL
     - blocked: reaches an observed point only past a tied value
   * - RE
     - redundant: proven untestable by a complete search
   * - AU
     - ATPG-untestable: needs an SRAM output, reaches only an SRAM's
       functional inputs, or needs a state that no load sets
   * - PT
     - possibly detected by a multi-pulse pattern: a known good value
       against an unknown faulty one, not counted as detected
   * - AB
     - aborted at the search limit
   * - UD
     - undetected

Test coverage is (DS + DC) / (all - TI - UU - BL - RE), and fault coverage
is (DS + DC) / all. A fault whose effect reaches only an SRAM's ``A_MEN``,
``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN`` or ``A_BM`` needs a multi-pulse
pattern; one that stops a write or a read is PT there and stays in the
denominator until the functional test detects it.

The figures below are those of ``make patterns`` on the release 5.1
layouts, which release 5.2 keeps (seed 1, 8 threads, a search limit of
2,000 backtracks a fault; runs/release_5_2.rst).

.. list-table:: Stuck-at faults and coverage of the scan patterns alone
   :header-rows: 1

   * - Figure
     - 32-window chip
     - Derivative
   * - faults, full and collapsed
     - 259,400 and 180,491
     - 266,698 and 183,518
   * - DS, DC (collapsed)
     - 130,116 and 37,879
     - 131,915 and 38,774
   * - TI, UU, BL, RE
     - 6,333, 1,301, 15, 529
     - 6,483, 1,365, 16, 537
   * - AU, AB, UD, PT
     - 3,392, 61, 1, 864
     - 3,520, 36, 5, 867
   * - test coverage, collapsed (uncollapsed)
     - 97.49% (97.56%)
     - 97.47% (97.56%)
   * - fault coverage, collapsed (uncollapsed)
     - 93.08% (94.16%)
     - 93.01% (94.19%)
   * - patterns: chain test, capture, reset, multi-pulse
     - 1, 1,286, 10, 90
     - 1, 1,583, 9, 87
   * - scan test time at 25 MHz
     - 81.8 ms
     - 101.7 ms
   * - pattern file
     - 16.9 MB
     - 20.9 MB

Release 5.1's single-capture set had 96.58% in both products. The
multi-pulse patterns detect 1,583 and 1,562 more collapsed faults, nearly
all of the AU faults on the SRAMs' data, mask and address inputs and their
hold buffers. Most of the AU faults left are scan-enable and clock faults
on the shift path whose effect stays unknown in a simulation from power-up:
with ``SCE`` stuck at 0, a cell of the solver's ring or lanes takes its
data input in shift, which closes a loop through cells further down its
own chain that have no reset, so the chain test sees only the loop's
unknown power-up state. A tester would see most of these faults, but no
simulation from an unknown start can show it, so they are not counted. In
functional mode they have no effect (NE in the grading). The units with
the lowest coverage are the memory wrappers (89% to 91%), whose PT faults
the functional test takes up.

``make handoff`` writes each product's pattern file beside its other views
(``build/handoff/unfolder_chip.stil``,
``build/handoff_w64/unfolder_chip_w64.stil``) with its SHA-256 checksum and
the generator's report, and the functional test's file beside it.

The pattern set is checked on each final netlist by a simulation with the
kit's cell models that reads the STIL file itself and shares nothing with
the generator (``make check-patterns``, ``check-pattern-faults``,
``check-pattern-redundant``, ``check-pattern-redundant-scan-enable`` and
``check-patterns-sdf``, all run by ``make checks``; runs/release_5_2.rst
has the figures). Every multi-pulse pattern is loaded into the cells with
each pulse simulated, the first ones are shifted in at the pads, and a
monitor of the datasheet's ``A_BIST_EN`` rule watches every macro across
the last shift edge and each pulse. Three earlier checks of the project's
own remain: ``make check-scan-shift`` shifts a random stream through every
chain, ``make check-test-mode-equivalence`` proves the netlist equal to the
synthesized one with ``test_mode`` high and ``scan_en`` low, and ``make
check-test-mode-capture`` captures 32 random loads against the synthesized
netlist's next state.

Transition (at-speed) faults, bridging faults and IDDQ are not measured.

Memory test
~~~~~~~~~~~

After the scan test the part is reset with ``test_mode`` and ``scan_en``
low, and ``clk`` runs at the grade's frequency. The memory test then runs
over SPI (the specification and the interface document, Memory test):

#. write 0x0001 to ``BIST_CONTROL`` (0x18). The part is idle after reset, so
   the start is accepted.
#. wait for the test time below. ``busy`` is high for exactly these cycles.
#. read ``BIST_STATUS`` (0x19) until ``done`` (bit 1) is set.
#. reload the kernel library and the reciprocal table before the chip is
   used, because the test overwrites every SRAM.

A part that passes ends the test with the alternating background in every
SRAM word (specification, Memory test). Each wrapper's read register ends on
the background word, which the test read and compared last, and keeps it
until the next read (the memory test's unit bench checks this with the chip
idle). The functional test starts from these contents.

.. list-table:: Memory test time
   :header-rows: 1

   * - Product
     - Cycles
     - Time
   * - 32-window chip
     - 78,134
     - 488.3 us at 160 MHz, 651.1 us at 120 MHz
   * - Derivative
     - 148,534
     - 1,237.8 us at 120 MHz

.. list-table:: Outcome
   :header-rows: 1

   * - ``BIST_STATUS``
     - Meaning
   * - 0x0002
     - pass
   * - bit 1 and bit 8 + n set
     - SRAM n failed (interface document, Memory test, for the numbers)
   * - bit 2 set
     - the start was refused because the part was not idle

A write of 0x0011 + 2n instead starts a test in which every compare of
SRAM n expects the complement. A good part then ends with ``done`` and fail
bit 8 + n alone, which shows that the bit can be raised.

Functional test
~~~~~~~~~~~~~~~

The third step runs the chip in its functional mode at the pins, from the
memory test's background. It catches the faults that the scan patterns see
only as unknown values: those that stop an SRAM write or read, and those on
paths that test mode bypasses. ``test_mode``, ``scan_en`` and ``scan_in``
stay low. After a reset the tester writes the settings over SPI, loads the
kernel library and the reciprocal table and reads both back, then drives a
first pulse and a train of pulses into the ADC pins. ``link_ready`` stays
low while the windows fill their slots and banks, so that later windows
overwrite earlier slots before the solver reads them, and then rises, and
the first frames and the status counters are read back.

.. list-table:: Functional test of each product
   :header-rows: 1

   * - Figure
     - 32-window chip
     - Derivative
   * - periods of 40 ns
     - 84,534
     - 92,822
   * - time at 25 MHz
     - 3.381 ms
     - 3.713 ms
   * - SPI clocks (writes, reads)
     - 29,216 (528, 517)
     - 29,216 (528, 517)
   * - windows stored, frames compared
     - 19, 3 (182 hits)
     - 35, 4 (274 hits)
   * - strobes (all known)
     - 591,738
     - 649,754

Every period is 40 ns. ``clk`` runs at 25 MHz, low at the start of the
period and high from 20 ns to 30 ns. ``adc_clk`` (12.5 MHz, half of ``clk``
as ADC capture requires) and ``spi_sclk`` (12.5 MHz, one clock every two
periods) change 10 ns into a period, and every other input changes at 0 ns.
Every output is strobed at 36 ns.

.. list-table:: Waveform of a functional test period
   :header-rows: 1

   * - Signal
     - 0 ns
     - 10 ns
     - 20 ns
     - 30 ns
     - 36 ns
   * - ``clk``
     - low
     -
     - rises
     - falls
     -
   * - ``adc_clk``, ``spi_sclk``
     -
     - rise or fall
     -
     -
     -
   * - every other input
     - changes
     -
     -
     -
     -
   * - every output
     -
     -
     -
     -
     - strobed

Every input change is at least 10 ns from every edge of each clock that
samples it: ``clk`` for most inputs, ``adc_clk`` for the ADC data,
``ts_sync`` and ``rst_n`` (through the ADC domain's reset synchronizer),
and ``spi_sclk`` for ``spi_mosi`` and ``spi_cs_n``. Each synchronizer's
outcome is then decided by the sequence and not by the part's delays, and a
simulation with the layout's delays at the slow and the fast corner gives
the same outputs at every strobe. At 25 MHz with a 12.5 MHz SPI clock the
dummy octet of an SPI read lasts 16 ``clk`` cycles, so the test reads the
tables back while the solver is idle (interface document, table access).

The test file is STIL, ``<top>_functional.stil``, with one vector a period
and the expected outputs at every strobe. They come from a four-state
simulation of the final netlist with the kit's models, every SRAM model
holding the memory test's background and every ``A_DOUT`` and read
register (each wrapper's ``read_data``) the background word at the start,
and the frames decoded
from it must equal the reference model's hits for the same samples and
settings. ``make functional`` writes it from the run description in
tests/cases/functional, and ``make handoff`` copies it with its checksum
beside the scan patterns.

The functional test's faults are graded by a sequential fault simulation
of the final netlist (``make grading``), a program of the project's own.
Only the faults that the scan patterns leave are graded, and those with no
effect at the functional mode's constants (``test_mode`` and ``scan_en``
low, such as a scan enable stuck at 0) are left out and counted as NE. A
fault counts as detected (DF) only on a definite mismatch at a strobed
output. One that gives only unknown values against known ones is a possible
detection (PF) and is not counted, and so is a definite mismatch of a fault
on the clock network: a register on a stuck or unknown clock holds its
state in the grading, while the kit's cell models make it unknown when its
data change, so their simulation cannot confirm such a detection.

Coverage of the production test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coverage is given for the scan patterns alone and for the production test
as a whole, the scan patterns followed by the functional test. For the
whole test a fault is detected if it is DS, DC or DF, and test coverage is
(DS + DC + DF) / (all - TI - UU - BL' - RE'), where BL' and RE' are the BL
and RE faults that the functional test does not detect. The goal of at
least 97% of collapsed stuck-at faults applies to the whole test in each
product. The memory test is not graded, so the faults on the nets of the
BIST pins, which it exercises, count as untested here.

.. list-table:: Coverage of the production test (release 5.2, runs/release_5_2.rst)
   :header-rows: 1

   * - Figure
     - 32-window chip
     - Derivative
   * - scan patterns alone: test, fault coverage
     - 97.49%, 93.08%
     - 97.47%, 93.01%
   * - faults graded by the functional test, NE left out
     - 1,504, 3,358
     - 1,491, 3,490
   * - DF, PF, UF
     - 227, 508, 769
     - 231, 506, 754
   * - whole test: test coverage, collapsed (uncollapsed)
     - 97.62% (97.66%)
     - 97.60% (97.66%)
   * - whole test: fault coverage, collapsed (uncollapsed)
     - 93.20% (94.27%)
     - 93.14% (94.30%)
   * - stuck-at 0 plants on the SRAM enables: from the memory test's end
       state, from unknown contents
     - 64 DF, 64 PF
     - 62 DF, 62 PF
   * - production test time: scan, memory test, functional test
     - 81.8 ms + 0.5 ms (0.7 ms at 120 MHz) + 3.4 ms = 85.7 ms (85.8 ms)
     - 101.7 ms + 1.2 ms + 3.7 ms = 106.7 ms

The goal is met in both products. The plants show why the order matters:
from unknown SRAM contents a write enable, read enable or macro enable
stuck inactive gives only unknown values at the pins, and from the memory
test's end state each gives a wrong word.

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
(runs/release_3_0.rst).

Release 3.1 signs off the 120 MHz grade on the same layout, and both grades
come from one ``make signoff``: the layout is built once, the sign-off
command runs on it for each grade, and the project's own checks follow,
the low-rate power at both clocks among them. At 120 MHz the sign-off run
passed every check with the locked testbench and limits: the bench, its
coverage and mutants, the gate-level runs and power all ran at 8.333 ns,
and timing in both modes at the three corners met with the worst setup
slack +2.088 ns in the functional mode at the slow corner (the coefficient
SRAM's read, as at 160 MHz) and the worst hold slack +0.073 ns at the fast
corner, the same hold paths as at 160 MHz. The release runs, figures and
paths are in runs/release_3_1.rst. The hand-off views of ``make handoff``
are those of the current release for both grades.

Release 3.2 lays the same RTL out afresh with each SRAM's read registers at
its data pins, which takes the 160 MHz grade's worst setup slack from
+0.005 ns to +0.164 ns (a lane's multiply, functional mode, slow corner);
the 160 MHz configuration holds it to at least 0.100 ns by a goal. At
120 MHz the worst functional setup slack is +2.247 ns on the same path, and
the worst hold slack is +0.070 ns at the fast corner in both grades. The
pins, their budgets and the registers are unchanged. Every port margin
under 8 ns moved by at most 0.3 ns; the larger ones of the SPI pins and
``scan_en`` by up to 1.1 ns, ``spi_miso``'s setup margin to 14.62 ns at the
slow corner from 15.57 ns (doc/pad_list.rst, runs/release_3_2.rst).

Release 4.0 adds the derivative. ``make signoff`` builds both layouts and
runs the sign-off command on three configurations: the 32-window chip at
160 MHz and 120 MHz, whose netlist and DEF are release 3.2's files byte for
byte, and ``signoff/unfolder_chip_w64.toml``, which includes the
derivative's own locked limits (its die area bound among them) and signs it
off at 120 MHz with the 120 MHz grade's power budget. The derivative's worst
setup slack is +0.902 ns (scan shift, ``rst_n`` recovery, slow corner) and
+0.999 ns in the functional mode, and its worst hold slack +0.049 ns at the
fast corner (runs/release_4_0.rst).

Speed grades in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The two grades share everything but the functional mode's clock periods and
the one-period bounds on crossings and asynchronous inputs. The 160 MHz
grade's files are the one source: ``constraints/func.sdc``, from which the
layout is built, and ``design.json``. ``scripts/grades.py`` (``make
grades``) writes the 120 MHz grade's ``constraints/func_120.sdc`` and
``designs/unfolder_chip_120.json`` from them, replacing only the periods of
``clk`` (8.333 ns) and ``adc_clk`` (16.667 ns) and the bounds (8.333 ns).
It stops if the source uses the 160 MHz period anywhere that no rule of it
replaces, and ``make check-grades``, run by ``make checks`` and by CI, fails
when a committed file differs from what it writes, so the grades cannot
drift apart unseen. A generated file was chosen over an SDC that reads the
period from a variable, because the pad list and other own checks read the
constraints as text, and the hand-off gives each grade a complete SDC of its
own. Scan shift is one mode, ``constraints/shift.sdc``, in both grades and
in the derivative, since the tester's 25 MHz does not depend on the grade.

The sign-off configurations ``signoff/unfolder_chip.toml`` (160 MHz) and
``signoff/unfolder_chip_120.toml`` (named ``unfolder_chip-120``) both include
the locked limits, ``signoff/unfolder_chip.layout.toml`` with the layout's
files and SRAMs, and ``signoff/unfolder_chip.common.toml``, which holds the
views, crossings and scan settings that the derivative shares, and each
names its own design description, modes and goals. The record of sign-off
figures, ``runs/signoff.csv``, holds the rows of all three configurations,
each under its configuration's name.

Some figures rest on views that are less than a full model:

* The SRAMs are the kit's macros. DRC and LVS treat them and the pad cells
  as black boxes, and their timing comes from the kit's Liberty at the slow,
  typical and fast corners. The SRAMs' fast view is at -55 C, the cells' at
  -40 C.
* The power figure is an estimate from a zero-delay simulation of the
  workload at the typical corner.
* The figures of the pad list and the clock report are at the slow and fast
  corners only.
