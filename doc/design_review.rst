Design review
=============

The design was reviewed before any design work from its requirements and
its first specification alone, by working concrete cases through it by hand
and reporting only faults that could be shown. A second review of that
specification added the cases in rows 9 to 14, and the first layouts the
faults in rows 15 and 16. Making ``busy`` an asynchronous output after the
RTL freeze was reviewed in the same way, from the requirements and the
changed sections alone (rows 17 to 22), and so was the change of release
1.1, ``STATUS.link_paused`` (rows 23 to 34). The clock gating of release
2.0 was reviewed from the RTL changes, the specification and the
testbench, by working cases through in lockstep simulations against
release 1.1's RTL at 4, 8 and 16 lanes and by planting faults (rows 35 to
43); the review found no register that misses a load whose value is used,
and rows 44 and 45 came from the first sign-off runs. Each fault has a fix
or the reason for none, and a test or run that shows it.

The changes of release 3.0 for the 160 MHz grade (waveform reads in two
cycles and the update in 2G + 8 cycles) were reviewed from the RTL changes,
the specification and the benches by working cases through the changed
units by hand, recomputing the update, window and throughput figures, and
running the new RTL in four-state lockstep with release 2.0's RTL at 4, 8
and 16 lanes on every case of tests/cases (``make lockstep``, rows 46 to
52). A front-end change reviewed at the same time was not kept. Frames
agree octet for octet wherever no window is dropped. In ``busy`` and
``full_store`` the solver's speed decides which windows are dropped, and
there the windows that both releases sent agree in every field that does
not depend on the drops. A planted fault in a copy of the new RTL makes the
lockstep fail (``make lockstep-bad``).

The plan of release 4.0, the 64-window derivative, was reviewed before any
work on it, from the requirements, the released design and the kit's LEF
and Liberty files, by reading (rows 53 to 57). The same reading found the
1024x16's clock to DOUT (7.12 ns at the slow corner) inside the banks'
two-cycle read at 120 MHz, the 512x32's (6.38 ns) inside 8.333 ns but over
6.25 ns, so that the derivative has no 160 MHz grade, the SRAM clock pin
capacitance equal across sizes, and the power goal's margin enough for the
larger SRAMs. The layout and sign-off runs of release 4.0 confirm these
(runs/release_4_0.rst).

The plan of release 5.0, the memory test, was reviewed before any work on
it, from the requirements, the released design and the kit's SRAM views,
by reading (rows 58 to 62). Rows 63 to 65 were found while the test was
written and first run.

The plan of release 5.1, the scan test patterns, was reviewed before any
work on it, from the requirements, the released design and the kit's cell
views, by reading (rows 66 to 69). The plan first had the inputs change 0
to 2 ns after the rising edge, the asynchronous inputs free in capture, the
faults on SRAM inputs left to the memory test, and 60,000 to 80,000 faults
a product. The same reading found the test time, the clock gate's model,
the SRAM outputs reaching only read registers and the falling-edge
flip-flops feeding only ``spi_miso`` as the plan has them. Rows 70 to 73
were found while the patterns were made and checked.

The plan of release 5.2, the test of the SRAMs' functional inputs, was
reviewed before any work on it, from the requirements, the released design
and the kit's SRAM views, by reading (rows 74 to 78), and row 79 was found
when the functional test was first run, row 80 when its grading was
checked. The plan first had the functional test start from unknown SRAM
contents, a read enable listed as detected by the multi-pulse patterns,
``A_BIST_EN`` modelled only when loaded high, the 10 ns rule against
``clk`` edges only, four capture pulses at most and 30 minutes of grading.
The same reading found the functional test's length, an SPI read at 25 MHz,
the capture of ``A_DOUT`` within one 40 ns period, the kit model's
``A_DOUT`` changing only on a read and the scan-enable faults where D and
SCD share a net as the plan has them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Pedestal 200 on both gains and ratio 16: a saturated pulse of 10,000
       counts is stored as 13,000, because the low-gain pedestal is scaled
       by the ratio and only the high-gain one is subtracted. An unsigned
       stitched value also wraps after baseline subtraction.
     - high
     - A running mean for each gain, stitching on pedestal-free samples, a
       signed 16-bit saturating result, and a stated ratio format with its
       clipping range.
     - bench run ``pedestals`` at ratios below and above 8; model tests
   * - 2
     - SPI at 20 MHz with ``spi_cs_n`` rising 10 or 25 ns after the last
       clock edge: a reset of the whole SPI domain clears the command before
       the core has taken it, and reads have no time to fetch data.
     - high
     - ``spi_cs_n`` clears only the bit counter and shift register, finished
       commands wait in a holding register with a request toggle, and reads
       have a dummy octet.
     - bench run ``spi``
   * - 3
     - ``link_ready`` falls in mid-frame while ``link_clk`` runs on: the
       board keeps sampling, neither a held nibble nor a flag is legal inside
       a frame, and the frame is lost. A frame started before its last hit
       runs dry the same way.
     - high
     - Pause at an octet boundary by stopping ``link_clk``, with a stated
       bound on the nibbles after the fall; a frame starts only once its
       header is written.
     - bench run ``link_pause``
   * - 4
     - ``link_data`` and ``link_clk`` into 10 pF break the output pads'
       Liberty limits of 2.1 pF and the default slew limit.
     - high
     - 30 mA pads on the link, each output pad's outside pin held to its
       tables' range in the sign-off configuration, 10 pF kept in the
       constraints.
     - sign-off timing, electrical items of the output pads
   * - 5
     - ``link_data`` against the forwarded ``link_clk``: timing analysis
       checks hold against the ``clk`` edge at the same instant, which never
       launches data, with about -2.6 ns of slack at the fast corner.
     - high
     - A hold multicycle from ``clk`` to ``link_data``, because data changes
       only at the edge at which ``link_clk`` falls.
     - bench assertion in every run; sign-off output hold in ``func``
   * - 6
     - The first pipeline table counted the lane multiplier once and had no
       cycle for the ring advance; with two-stage multipliers an update took
       13 or 14 cycles against the bound of 12.
     - medium
     - Every cycle of both passes counted, the running sum as one more
       adder operand, the advance folded into the last ring write: 2G + 5
       cycles planned, 2G + 7 built after placed timing asked for operand
       registers in the lanes (11 against the bound of 12).
     - bench run ``workload``: ``FIGURE update_cycles`` and
       ``window_cycles`` against the locked goals
   * - 7
     - A kernel set reloaded while windows that name it are queued: taps
       are copied per window but reciprocals read per update, so the window
       mixes old taps with new reciprocals.
     - medium
     - A set is rewritten only while no stored or active window names it;
       a status register shows the sets in use.
     - bench run ``kernel_reload``
   * - 8
     - The 12 low-gain bits and ``adc_clk`` do not fit in the west half of
       the south side.
     - medium
     - The 13 signal pads take the 13 westmost slots with ``adc_clk`` in the
       middle; the bus crosses the SRAM row on Metal5 and TopMetal1.
     - floorplan check in CI; ADC input timing in sign-off
   * - 9
     - Pedestal 200, threshold 30, mean 0 after reset: every sample is over
       the threshold, so the mean never updates and the store fills with
       pedestal windows. A pedestal step of more than the threshold does
       the same later.
     - high
     - The mean seeds from the first 64 samples after reset with the
       trigger off, and follows again once the signal has stayed over the
       threshold for ``BASELINE_STUCK`` samples.
     - bench run ``baseline``; model tests
   * - 10
     - The board's receive FIFO derives ``link_ready`` from its write clock,
       which is ``link_clk``. Once ``link_clk`` stops, ``link_ready`` can
       never rise again and the link deadlocks.
     - medium
     - The specification requires the board to raise ``link_ready``
       without ``link_clk`` edges. Keeping ``link_clk`` running would bring
       back fault 3.
     - specification (Pause); bench run ``link_pause`` drives
       ``link_ready`` from its own clock
   * - 11
     - A pulse over the threshold in the last pre-trigger samples after a
       window's end falls in neither that window nor a new one, and is not
       counted as dropped.
     - medium
     - Such a sample opens a window directly behind the current one, with
       the ``continued`` flag.
     - bench run ``baseline``; model tests
   * - 12
     - Scan capture between the ``adc_clk`` or SPI domain and ``clk`` is
       timed in neither mode: ``func`` treats it as asynchronous, and
       ``shift`` with ``scan_en`` held at 1 disables the functional paths.
     - medium
     - The ``shift`` constraints leave ``scan_en`` free, so capture paths
       between the multiplexed domains get setup and hold checks at 25 MHz.
     - sign-off timing in ``shift``
   * - 13
     - ``rst_n`` asserts near a ``clk`` edge while the solver reads a table:
       the SRAM's address and enable change inside its setup and hold
       window, which can disturb stored words without any error.
     - medium
     - The specification declares all SRAM contents undefined after
       ``rst_n``, and the host reloads both tables before enabling the
       trigger.
     - bench run ``resets`` reloads the tables after every reset
   * - 14
     - A read starts while ``rst_n`` is low and ``rst_n`` rises after its
       first bit. The bit counter takes the rest as a new command, and the
       dummy bits can decode as a write to a wrong register.
     - medium
     - A transfer counts only if it begins after the core has left reset
       and has seen ``spi_cs_n`` high; otherwise it is ignored whole.
     - bench run ``spi``
   * - 15
     - Found in the first routed layout: ``busy`` leaves through a 16 mA pad
       that takes 4.5 ns into the board's 10 pF, and its 2.0 ns budget counts
       from the clock pad. With 2.5 ns of clock insertion it misses by
       1.7 ns. Clocking its register from the clock pad ahead of the tree
       met the budget but put that register 2.2 ns ahead of the tree's
       sinks, against the 0.6 ns skew target (clock report of full3).
     - high
     - ``busy`` becomes an asynchronous status output after the RTL freeze.
       Its register is back on the tree, each level lasts at least 8
       ``clk`` cycles, and the board synchronizes it. The pad path is
       bounded by one core period from the register, with no hold check.
     - sign-off timing and the clock report on the closed layout; bench
       monitor of the least level time
   * - 16
     - Found in the first sign-off run: every signal pad's net reaches
       TopMetal2, while the signal layers end at TopMetal1. The shape that
       counted was the chip's port, which the floorplan's bond pad command
       draws on the bond pad's highest layer, TopMetal2. No wire or via of a
       signal net was on TopMetal2.
     - low
     - Each signal port is drawn on the bond pad's TopMetal1 instead, in the
       same place. What remains on TopMetal2 is the kit's bond pad and the
       pad cell's pin, which wire bonding needs on the top metal.
     - sign-off routing, top layer; ``make check-signal-topmetal2``
   * - 17
     - The requirements time board pins against a clock at the pads or
       synchronize them on chip, and give ``busy`` no class of its own. A
       board that samples ``busy`` on ``clk`` would now see it change about
       7.7 ns after the clock pad's edge, inside its setup window.
     - medium
     - None in the design: met from a register on the tree, ``busy`` misses
       by 1.7 ns, and clocked ahead of the tree it breaks the skew target.
       The specification, the pin table, the pad list and the integration
       notes state that the board synchronizes ``busy``. The pinout is kept.
     - integration notes, Board
   * - 18
     - Nothing checked the new behaviour: every check of ``busy`` in the
       bench passed with the plain output register, so a mutant of the hold
       count would survive.
     - medium
     - The bench measures every high and low level of ``busy`` in every run
       against the 8-cycle minimum.
     - every bench run
   * - 19
     - Queue full for one cycle: ``busy`` is high for 8 cycles, 8 of them
       while the queue is no longer full, where the text said up to 7.
     - low
     - The text gives up to 8 cycles, the cycle of lag included.
     - specification, window queue
   * - 20
     - ``rst_n`` falls 10 ns after ``busy`` rose: the level lasts 10 ns. In
       scan shift the pin's register is part of a chain.
     - low
     - The rule is stated for operation, with both exceptions.
     - specification, window queue
   * - 21
     - The README, the open items and the freeze record still named the
       register clocked at the pad.
     - low
     - Brought up to date with the closed layout.
     - runs/rtl_freeze.rst
   * - 22
     - ``level_stretcher`` with ``CYCLES`` = 1 declares a counter of width
       0, and at 8 its load value 7 came from a 3-bit wrap.
     - low
     - The load is computed at full width, and the module states that
       ``CYCLES`` is 2 or more.
     - lint of the module
   * - 23
     - CLEAR 0x0002 written during a pause that goes on: the row of
       requests that meet said the bit stays set, then that the clear is
       undone in the next cycle, which reads as a cycle at 0.
     - medium
     - The row says that a clear in a pause cycle has no effect, so a
       clear anywhere inside a pause leaves the bit at 1.
     - interface, requests that meet; bench
   * - 24
     - The pause cycle was defined by the synchronized ``link_ready``,
       which no pin shows, and the text left open whether the first
       cycle at the boundary counts.
     - medium
     - A pause cycle is defined at the pins: after the first rising edge
       of ``link_clk``, a cycle in which ``link_clk`` is low and stays
       low in the next cycle.
     - specification, Pause
   * - 25
     - A clear or a read of ``STATUS`` sent while a pause starts or
       ends: the core takes the command within eight cycles, so either
       outcome is possible, and the interface did not say so.
     - low
     - The interface states that the order is free within that window.
     - interface, requests that meet
   * - 26
     - Reset released with ``link_ready`` low and kept low: the link
       never starts and the bit stays 0, which looks like a quiet
       detector.
     - low
     - None in the bit: a bit for a link that never started costs logic
       that the spares near the register file cannot give. The
       integration notes say that such a link shows only as
       ``SENT_FRAMES`` at 0, and the text says "at least two cycles".
     - integration notes, Host software
   * - 27
     - A low of ``link_ready`` of one to three cycles reaches an octet
       boundary only in some phases, so the bit may stay 0.
     - low
     - The specification and the integration notes give five ``clk``
       cycles at the pad as the shortest low that always sets the bit.
     - specification, Pause
   * - 28
     - A host that reads 0, then writes ``CLEAR`` 0x0002, loses a pause
       between the two.
     - low
     - The integration notes tell the host to clear bit 1 only after
       reading it as 1, and what the bit does and does not tell.
     - integration notes, Host software
   * - 29
     - ``CLEAR`` 0x0003: bit 1 acts at the end of the write cycle, bit 0
       through the registered counter clear one cycle later.
     - low
     - The interface gives both timings. The offset is not visible at
       the pins.
     - interface, register map
   * - 30
     - Two sticky bits in ``STATUS`` with different clear rules, and
       only "sticky" written for ``fifo_overflow``.
     - low
     - The register map says "sticky until reset" for ``fifo_overflow``.
     - interface, register map
   * - 31
     - Release 1.0 and 1.1 read the same ``ID``, so software on a mixed
       system reads "never paused" from a 1.0 part.
     - low
     - None in the chip: ``ID`` is a constant that a metal-only change
       on these spares cannot change. The integration notes give a test
       sequence that tells the releases apart.
     - integration notes, Host software
   * - 32
     - The integration notes did not mention the bit or the shortest low
       of ``link_ready``.
     - low
     - Added to Board and Host software.
     - integration notes
   * - 33
     - Nothing tested the bit, so mutants of the new logic would
       survive.
     - medium
     - Bench checks of the bit in a frame and in flag fill, across
       reads, cleared by bit 1 and not by bit 0, a pause in the cycle of
       the clearing write, and after reset.
     - bench, release 1.1 patch; mutants
   * - 34
     - The change edited the frozen RTL, and its spare registers lie
       outside the scan chains with no document saying so.
     - medium
     - The RTL and the frozen scripts stay as released; the change is a
       patch in ``eco/`` applied to a copy, with its own sign-off
       configuration. The specification states that scan test does not
       cover the bit.
     - runs/release_1_1.rst
   * - 35
     - The SRAM port's output register loads only after a read. The
       specification wants no logic between the macro's output and that
       register, which now holds only because synthesis makes the load
       enable a clock gate rather than a multiplexer.
     - low
     - None in the RTL. In the first full layout the read register took D
       straight from the macro's output (192 flops), with 1.29 ns of setup
       slack from the macro at the slow corner. Nothing checks the
       structure automatically.
     - unit test ``sram_port``; sign-off slack
   * - 36
     - FIFO entry gates: a planted fault that clocks every entry on every
       push passes 9 of the 11 bench runs, since with a steady fill level
       the whole stream, sync mark included, moves by one sample.
     - medium
     - A FIFO unit test against a queue model through every pointer phase
       and overflow, which fails on that fault.
     - unit test ``async_fifo``, ``make unit-tests-bad``
   * - 37
     - The FIFO entries take their clock through the test-mode clock
       multiplexer and their gate, while their data comes from registers
       right behind the multiplexer, and synthesis warns of a race in
       zero-delay simulation. Hold on the entries' data pins is 0.13 ns
       at the fast corner.
     - low
     - None. Event-driven simulation with non-blocking assignments is
       race-free here, and the gate-level runs pass; hold is met at every
       sign-off.
     - sign-off gatesim and slack
   * - 38
     - Window queue: the bench allocates and releases in the same cycle
       once, and releases while full 17 times.
     - low
     - A unit test against a model with both in one cycle at every fill
       level, full with a refused allocate, and empty.
     - unit test ``window_queue``
   * - 39
     - Lane enables: only ``full_store`` stalls the solver between updates,
       and only it catches a missing stall term in the select enable.
     - low
     - The bench keeps that run; a lane unit test checks every product and
       ring write against a reference and that the registers hold while
       idle.
     - bench ``full_store``; unit test ``solver_lane``
   * - 40
     - The floorplan check held only the scan flops' test enables to
       ``scan_en``, not those of the clock gates that synthesis makes.
     - medium
     - The check now holds every clock gate's test enable to the
       ``scan_en`` pad (437 gates in the first full layout, none off).
     - ``make check-floorplan``; CI
   * - 41
     - The specification said that ``scan_en`` has no effect with
       ``test_mode`` low, but it reaches every scan flop and clock gate
       whatever ``test_mode`` is (true since release 1.0). Release 2.0
       adds the FIFO entries to what a high ``scan_en`` upsets in
       operation.
     - medium
     - The specification now says that the board must hold ``scan_en`` and
       ``test_mode`` low in operation, as the integration notes did.
     - specification, Test mode; unit test ``test_mode``
   * - 42
     - Registers without a reset now keep their power-up value until their
       first load, and X could reach an output.
     - low
     - None needed. Four-state lockstep runs show no X where release 1.1
       had none, and the reset check passes.
     - ``make check-reset-x``
   * - 43
     - The clock tree of small buffers could change skew and latency.
     - low
     - No functional effect; skew and insertion delay are measured at
       sign-off and in the clock report.
     - sign-off clocks; ``make check-clock``
   * - 44
     - The FIFO's entry array, written from eight gated processes, and the
       window queue's slot records, an unpacked array loaded whole, came out
       of the RTL reader of the sign-off command as a memory that no cell
       maps, so the final netlist could not be compared with the RTL.
     - medium
     - Each entry is a register of its own generate block, and the slot
       records a packed array. The crossing rule of the FIFO names
       ``gen_entry``.
     - sign-off rtl
   * - 45
     - With the reset low from the start and no falling edge, the window
       queue's slot records were never cleared in the mutant check's
       reading of the RTL, since their gated clock did not run in reset,
       and ``STATUS`` read 0xff02 after power-up.
     - medium
     - The gate also opens while the reset is low, as synthesis does for
       the gates it makes.
     - sign-off mutants (``resets``, seed 7); unit test ``window_queue``
   * - 46
     - Grant in cycle 0 for a quad of the window being solved, and a
       trigger write of the window being stored in cycle 1, which happens
       after every grant while a window is written. The bank's macro took
       the read at the end of cycle 1 and the write at the end of cycle 2,
       6.25 ns later, while the Liberty gives 6.25 to 6.56 ns from the read
       edge to DOUT at the slow corner. The kit gives no cycle time for the
       macro, and only its simulation model keeps DOUT through a write, so
       neither the unit test nor the proof could show the fault.
     - medium
     - A trigger write in the cycle after a grant waits one cycle in a
       holding register, and no grant is given while it goes in, so no
       bank is accessed at the edge after a read. The trigger writes at most
       every second cycle, which the RTL asserts. The workload's window
       stays at 6,284 cycles.
     - unit test ``waveform_store`` and the proof, both with the rule that
       no access reaches a macro at the edge after its read, and a planted
       write sent straight to its bank that both catch
   * - 47
     - ``busy`` at 160 MHz: with the queue full for one cycle, ``busy`` is
       high for 8 ``clk`` cycles, 50.0 ns, exactly one period of a 20 MHz
       board clock, so a level that starts and ends inside the setup windows
       of two board edges can be missed. The documents still promised that
       a board clock of 20 MHz or more sees every change.
     - medium
     - The stretcher keeps its 8 cycles, which the locked testbench checks.
       The specification and the integration notes give each grade's
       figure: 50 ns at 160 MHz, seen by a board clock of 25 MHz or more,
       and 66.7 ns at 120 MHz, seen at 20 MHz or more.
     - specification, Which figures change with the clock; bench run
       ``busy``
   * - 48
     - ``make unit-tests`` failed: the solver control's unit bench still
       named the removed ports ``advance``, ``write`` and ``head_group``.
       Only the chip bench and the lockstep checked the 2G + 8 schedule
       and the ring command copies.
     - medium
     - The unit bench follows the new ports and schedule: every ring write
       at steps G + 8 to 2G + 7 by group, every advance, the copies of the
       shift command, the combine and store strobes and the coefficient
       write-back and read-ahead.
     - unit test ``solver_control``
   * - 49
     - With the front-end change, a ``veto`` edge one sample before a pulse
       acted one sample earlier than in release 2.0 (window at timestamp
       0x2020 against 0x2021 for a veto up to sample 1003), because the
       trigger decided two cycles later.
     - low
     - The front-end change was not kept (runs/speed_grade.rst), and the
       same directed cases agree with release 2.0 on the released RTL.
     - lockstep on directed ``veto`` cases
   * - 50
     - ``busy`` and ``full_store`` fill the queue, so which windows are
       dropped depends on how soon the solver frees a slot: at eight lanes
       release 3.0 sent 49 windows of ``busy`` against release 2.0's 50.
     - low
     - None in the design. Solved and dropped windows add up alike, and
       every window that both releases sent agrees in set, flags, hit
       count, timestamp and hits. The three cases placed against release
       2.0's window time were regenerated for the new grade.
     - ``make lockstep``, matched by timestamp in these two cases; bench
       runs ``busy``, ``full_store`` and ``reload``
   * - 51
     - The documents described the 120 MHz grade wherever a figure depends
       on the period, said that the banks are read at the edge after the
       grant (it is the second), and called the 512x16 access as long as
       the period, where the Liberty gives 6.25 ns only at the least slew
       and load. At 6.25 ns the 64x64 coefficient SRAM leaves
       6.25 - 0.25 - 5.15 x 1.05 = 0.59 ns for the register's setup and
       the skew.
     - low
     - Each period-dependent figure is given for both grades, and the
       read paths in cycles.
     - specification; sign-off timing of the release 3.0 layout
   * - 52
     - Registers added without a reset (the projection's new stage, the
       ring command copies, the held write) keep X until their first load,
       and X could reach an output.
     - low
     - None needed. In four-state lockstep at 4, 8 and 16 lanes on every
       case, no control output of the new RTL is X after reset while
       release 2.0's is known, and no nibble of a frame is X.
     - ``make lockstep``
   * - 53
     - In the derivative, a window stored in slot 32 while the solver works
       on another puts its descriptor at word 32 + 32 = 64, past a 64x64
       coefficient store, or, with a 6-bit address, wraps to word 0 and
       overwrites the coefficients of the window being solved. Every burst
       does this.
     - high
     - The derivative's coefficient store is a 256x64 (the kit has no
       128x64), with each descriptor at word SLOTS + slot, 64 + slot.
     - derivative's bench runs ``buffer``, ``full_store`` and ``busy``
       (slots 32 to 63 stored while windows are solved, every frame against
       the model); unit tests ``coefficient_store`` and
       ``coefficient_store_w64`` with their planted faults
   * - 54
     - The larger macros add about 210,000 um2. In the released 2,051 um die
       the start utilization would be about 66%, the flow's core sizing
       stops, and the utilization and floorplan checks fail.
     - high
     - The derivative keeps the 54% start utilization on a larger square
       die (2,198 um), with the same pads, order and edges, and its own
       locked limits give the die area that 54% allows.
     - ``make VARIANT=w64 check-utilization`` and ``check-floorplan``;
       sign-off goals ``die_area_um2`` and ``die_squareness_um``
   * - 55
     - A buffer case that only goes past word 256 passes a derivative whose
       full test still compares against 256 with 9-bit pointers: with the
       link paused the hit writer overwrites unread words once 512 are
       pending, and the wraps at 511 and at the pointers' own limit are
       never reached.
     - high
     - The derivative's pointers are one bit wider and its full condition
       is at 512 words. The bench holds ``link_ready`` low until exactly
       512 words are pending, with 130-word windows at the boundary, then
       releases it and checks every frame across both wraps.
     - derivative's bench run ``buffer``; unit tests ``output_buffer`` and
       ``output_buffer_w64`` with their planted faults (full at 256, at
       513, read wrap at 256; a bound of 511, which the pins do not show,
       fails the unit test)
   * - 56
     - A top-level parameter with generate blocks renames the 32-window
       chip's instances (generate scopes), so its multicycle patterns on
       the waveform banks match nothing and its layout comes out new, with
       0.064 ns over the 160 MHz grade's setup goal. A part in production
       would be signed off on a layout that is not its masks.
     - high
     - One define in the derivative's design description chooses the
       build, and the SRAM wrappers are picked by module name, so the
       32-window elaboration keeps every name. Its netlist and DEF equal
       release 3.2's.
     - netlist and DEF comparisons against release 3.2
       (runs/release_4_0.rst)
   * - 57
     - CI would never place the derivative. A macro query by the old master
       names, a hard-coded macro list in the floorplan check or the core
       sizing would fail only in ``make signoff``, an hour and a half in.
     - medium
     - Macros are found by instance name, the checks take each layout's
       SRAM list, and CI runs the derivative's flow through placement.
     - ``make ci``: the derivative's lock, design and bench, placement,
       equivalence of its placed netlist, early sign-off and floorplan
       check
   * - 58
     - A comparator between ``A_DOUT`` and a new register: at 160 MHz the
       coefficient store's and output buffer's reads had +0.258 and
       +0.248 ns (release 3.2), and an XOR and a 64-input OR tree cost 0.5
       to 1.0 ns. On a waveform bank the new register lies outside the
       two-cycle exception, a one-cycle path of about -0.9 ns, and
       "r0 w1" on one word starts a write in a bank read's second cycle.
     - high
     - A test read lands in the wrapper's own read register and is
       compared one cycle later. The sequencer leaves one idle cycle after
       every bank read, and the bank's assertion forbids any access,
       functional or test, in the cycle after a read.
     - sign-off of the 160 MHz grade with the read groups in the timing
       breakdown (runs/release_5_0.rst); the bank assertion in every bench
       run and unit test
   * - 59
     - The datasheet forbids any operation in the cycle before and after
       ``A_BIST_EN`` changes. A collar that raises ``A_BIST_EN`` and issues
       w0 at word 0 from the same register stage breaks it, and neither
       the kit's model nor its Liberty shows it, so word 0 or the last
       word could fail on good parts.
     - high
     - Fixed entry and exit in every collar: claim, ``A_BIST_EN`` raised
       with both enables low, one idle cycle, the March, one idle cycle,
       ``A_BIST_EN`` lowered, one more cycle with the functional enable
       held low.
     - six assertions in each collar, active in every bench run and unit
       test; the memory test in the bench on RTL and at gate level; the
       planted fault without the entry's idle cycle
   * - 60
     - ``CONTROL`` written to 1 during a test opens a window whose writes
       are lost, the solver and framer then read test patterns, and a
       frame of them leaves with a valid FCS. ``TABLE_DATA`` writes are
       granted and lost, and a second start is accepted because every
       idle condition still holds.
     - medium
     - While the test runs no window opens, table accesses are dropped,
       a start is refused and no frame is sent. doc/interface.rst states
       each outcome.
     - bench case with ADC pulses that writes ``CONTROL``, ``TABLE_DATA``,
       ``CLEAR`` and a second start during a test, checks that no frame
       leaves and each stated outcome, then passes a workload after the
       tables are loaded again
   * - 61
     - The kit's model never fails and the bench cannot reach inside the
       design, so every run reads the fail bits as 0, and any fault that
       holds a fail flag or a compare enable at 0 passes every test.
     - medium
     - ``BIST_CONTROL`` bits 4:1 invert the expected data of one chosen
       macro.
     - the bench raises each of the eight fail bits alone and sees it
       cleared by the next start; the unit bench's planted memory faults;
       mutants in the collars
   * - 62
     - The derivative's design description already has twelve bench runs,
       the most that sign-off allows, so a run of its own fails the design
       check, and a test of about 1.25 ms also passes the 1,500 us watchdog
       of most runs.
     - medium
     - The test cases go into existing runs, whose watchdogs are raised,
       with all runs under 40 seconds together.
     - ``signoff run --only design,bench`` on all three configurations
   * - 63
     - The plan's idle condition (trigger off, no stored window, solver
       idle, output buffer empty) misses a window that the trigger has
       decided or is still writing, a window whose last hits the hit
       writer has not yet committed, and a frame still on the link. A
       start in any of these would store or send a window of test
       patterns, or send a frame during the test.
     - medium
     - The start also waits for the trigger's delay line, window and
       descriptor, for every written word of the output buffer to be
       read, and for the framer to be idle with no word queued.
     - bench case that starts a test while a window is pending and while
       frames are on the link (refused)
   * - 64
     - The test's registers sit behind clock gates that are closed while
       it is idle. The simulator applies an asynchronous reset only at its
       edge or at a clock edge, so where the core's reset starts low from a
       random state, those registers keep random values, and the bench's
       random-start runs read a random ``BIST_STATUS`` or trip the
       assertions.
     - low
     - The gates also open while the core's reset is low.
     - bench runs ``resets`` and ``resets_spi`` from random starts;
       gate-level runs from random starts
   * - 65
     - The bench's SPI test wrote every unused register, 0x18 included, so
       in release 5.0 it started a memory test in the middle of its checks.
     - low
     - The SPI test expects the new registers as specified.
     - bench run ``spi``
   * - 66
     - With inputs changing just after the rising edge, a scan period is a
       falling and then a rising edge. The 16 SPI shift flip-flops take the
       falling edge and head a chain, so after each shift the last of them
       and the rising-edge flip-flop after it hold the same bit, and at the
       first unload edge the last one's capture is lost. A simulation that
       loads each flip-flop directly in that order cannot see it, and a
       tester fails good parts.
     - high
     - Every input changes while ``clk`` is low before the rising edge (a
       return-to-zero clock), so that a period is a rising and then a
       falling edge, as the stitching assumes. ``constraints/shift.sdc`` and
       the integration notes take this timing.
     - ``make check-patterns``: the chain test and the first patterns by
       real shifting, pattern 0 loading opposite values into the last
       falling-edge flip-flop and the rising-edge one after it; the same
       run with release 5.0's timing fails (``make
       check-patterns-timing-bad``, 3,279 and 3,726 bits)
   * - 67
     - ``veto``, ``ts_sync``, ``link_ready`` and ``spi_cs_n`` were free in
       capture but returned to their shift value 0 to 2 ns after the capture
       edge, where their first stages had no hold check, and a reset
       pattern released ``rst_n`` there with no removal check. A good part
       captures the shift value, and zero-delay cell models pass.
     - high
     - With the timing of row 66 no input changes near an edge. Every
       tester input is timed in scan shift with setup and hold from the
       falling edge before its change, and ``rst_n`` with recovery and
       removal.
     - sign-off's scan shift mode in both grades and the derivative (s51c,
       s51c-120, s51b); the chain test and three patterns simulated with
       the layout's delays at the slow and the fast corner (``make
       check-patterns-sdf``)
   * - 68
     - Faults that reach only an SRAM's functional inputs (the
       ``macro_write`` gate that drives only ``A_WEN``, hold buffers on
       ``A_DIN`` and ``A_WEN``) reach no observed point while ``A_DOUT`` is
       unknown, so they would be counted as unused and leave the
       denominator. The memory test uses the BIST port only, so a bank with
       ``A_WEN`` stuck at 0 passes both tests and the coverage is
       overstated.
     - medium
     - Such faults are ATPG-untestable, stay in the denominator and are
       counted by macro and pin; what stays untested is named in the
       integration notes.
     - a stuck-at 0 planted on one bank's ``macro_write`` driver, run
       against the pattern set and the memory test: AU in the fault list,
       and the memory test passes with it (runs/release_5_1.rst)
   * - 69
     - The plan's 60,000 to 80,000 collapsed faults a product is about half
       the real count, since each scan flip-flop keeps about ten fault
       classes (its pins sit on the scan-enable, clock and reset trees), so
       the generator's run time would be sized too small.
     - medium
     - The estimate is 110,000 to 150,000, replaced by the counts of each
       final netlist, and the run time is sized from them.
     - the generator's full and collapsed counts, with a pin count by cell
       type of the final netlist: 259,400 and 180,491 faults, 266,698 and
       183,518, under four minutes at 8 threads
   * - 70
     - Every timed input has a board budget of 0 to 2 ns against its clock
       pin. With the inputs changing while ``clk`` is low, that window can
       be given neither from the rising edge, where the timer pairs an input
       with the falling edge 10 ns after it, before the input has changed,
       nor from the falling edge, where it puts a change on the SPI cells'
       capture edge, whose hold repair broke the functional bounds of
       ``rst_n`` and ``scan_in``.
     - medium
     - The inputs are timed from a virtual clock ``tester`` whose edge
       starts the period, 20 ns before the rising edge of ``clk``.
     - sign-off's sdc and slack items in scan shift (t51d, s51c, s51b)
   * - 71
     - Rebuilt with the new scan constraints, the 32-window chip's tree put
       the kernel library's SRAM clock pins, taken one buffer early, 0.624
       ns before the SPI falling-edge registers in scan shift at the slow
       corner, over the 0.6 ns skew target.
     - medium
     - Only the coefficient store's and the output buffer's SRAM clocks are
       taken early, whose reads need it at 160 MHz (0.573 ns).
     - ``make check-clock``
   * - 72
     - The first pattern sets called 254 faults on the ``rst_n`` tree
       redundant, which a reset pattern detects, and in the derivative
       pattern 0 loaded the same value into the last falling-edge cell and
       the one after it, an off-by-one on the chains one cell shorter than
       the longest.
     - medium
     - Reset patterns are part of the set, the redundancy proofs check a
       capture and a reset pattern, and the generator places pattern 0's
       opposite values by each chain's own length.
     - ``make check-pattern-redundant``; ``make check-patterns`` (pattern
       0's two cells reported by name)
   * - 73
     - A chain test counted from all-0 and all-1 power-up states called
       about 4,300 shift-path faults detected whose effect a part's unknown
       power-up state can hide, which put coverage at 98.2%.
     - medium
     - The chain test is simulated from an unknown state, and a fault counts
       only where a known expected bit differs from a known faulty one.
     - ``make check-pattern-faults`` (DC faults through the chain test at
       the pads from an unknown start)
   * - 74
     - Bank 0's ``macro_write`` stuck at 0: the bank never writes, so in a
       functional test from unknown SRAM contents the faulty part's solver
       reads unknown words and ``link_data`` is unknown where the good part's
       is known, a possible detection only. ``macro_read`` stuck at 0 is the
       same in a multi-pulse pattern, where ``A_DOUT`` keeps an unknown
       value.
     - high
     - The memory test runs before the functional test in the same
       power-up, and its last element reads the background from every word,
       so the functional test starts from that background. Faults that stop
       a read or a write are possible detections (PT) in the multi-pulse
       patterns and never counted there.
     - stuck-at 0 on ``macro_write``, ``macro_read`` and ``macro_enable`` of
       every wrapper graded in both products from the background and from
       unknown contents (``make grading``): 64 of 64 and 62 of 62 plants DF
       from the memory test's end state, every one PF from unknown
       contents. With only the SRAM words taken from the background, the 8
       plants whose net also feeds the port's ``read_q`` stayed PF, since
       ``read_data`` never loaded; the start state now has every read
       register on the background word that the memory test compared there
       (runs/release_5_2.rst)
   * - 75
     - ``bist_enable`` is a scan cell. In about half of all patterns it holds
       a 1 (the next cell's bit) before the last shift edge, so
       ``A_BIST_EN`` falls at that edge and a write at the first capture
       edge comes in the cycle after the change, which the kit's datasheet
       forbids. The kit's model is a plain multiplexer, so every simulation
       shows the write succeed while a good part may lose it.
     - high
     - A multi-pulse pattern loads 0 into every collar's ``bist_enable`` and
       into the cell that it shifts into. An access within one cycle of a
       change of ``A_BIST_EN`` makes that macro unknown in the model, and the
       BIST pins act only while ``A_BIST_EN`` is high.
     - a monitor of the datasheet's rule on every macro across the last
       shift edge and each pulse in ``make check-patterns``; a pattern
       loaded without the constraint trips it (``make checks-bad``). No
       multi-pulse pattern of either product breaks the rule, and the
       generator refused none
   * - 76
     - The functional test's 10 ns rule kept inputs away from ``clk`` edges
       only. ``rst_n`` (through the ADC-domain reset synchronizer) and
       ``ts_sync`` are sampled by ``adc_clk``, and a change at an
       ``adc_clk`` edge makes sample 0, every timestamp and the FCS depend on
       the part's delays.
     - medium
     - Every input change is at least 10 ns from every edge of each clock
       that samples it, ``adc_clk`` and ``spi_sclk`` included, with
       ``adc_clk`` at 12.5 MHz.
     - ``make check-functional-timing``, which fails on a change 5 ns from
       an ``adc_clk`` edge; the functional test with the layout's delays at
       the slow and the fast corner (``make check-functional-sdf``): every
       strobe matched in both products at both corners
   * - 77
     - Grading about 6,000 faults over a functional test of 80,000 periods
       by levelized evaluation of the whole netlist is about 1e12 cell
       evaluations, one to two hours on eight threads, against a budget of
       30 minutes.
     - medium
     - Event-driven evaluation with fault dropping, only the faults that the
       scan patterns leave, and faults with no effect in functional mode left
       out with their count. The budget, sized from a timed run on a sample,
       is at most 60 minutes a product.
     - a timed grading run of each product on eight threads: a sample of
       200 faults first (102 s and 146 s), then in full, 409 s and 533 s
   * - 78
     - A bank's address test (write D1 at A, write D2 at A with a bit
       flipped, read A) sets ``read_q`` at the third edge and ``read_wait``
       at the fourth, and ``read_data`` loads ``A_DOUT`` only at the fifth,
       past a cap of four pulses, so every bank ``A_ADDR`` fault would stay
       untested.
     - medium
     - Up to five capture pulses. The BIST pins are inert while
       ``A_BIST_EN`` is low.
     - a generator unit test on a two-cycle wrapper with an ``A_ADDR`` pin
       stuck at each value, detected within the cap (``make
       pattern-tests``); bank address faults in the planted sample. Every
       bank ``A_ADDR`` fault is detected in both products; 49 and 47 of the
       multi-pulse patterns have five pulses
   * - 79
     - An SPI table read while the solver runs waits for the solver's reads,
       and the interface document said the wait fits well within the dummy
       octet. In the functional test, at 25 MHz with a 12.5 MHz SPI clock,
       the dummy octet is 16 ``clk`` cycles, and a kernel library read taken
       while the solver ran returned a wrong word.
     - low
     - No change to the design. The solver holds the port for at most 32
       cycles, its kernel copy, so a read's word is fetched at most 41
       ``clk`` cycles after the last rising edge of its first octet, and
       the dummy octet lasts at least 48 ``clk`` cycles at the board's
       clocks. The interface document and the read-data crossing's reason
       give that bound. The functional test reads the tables while the
       solver is idle.
     - the bench's ``table_wait``, a read swept one ``clk`` cycle at a time
       across the kernel copy at 120 MHz with 50 ns SPI periods and 20 ns
       high times, every word checked (``make bench-table-wait``); it fails
       at 25 MHz with a 12.5 MHz SPI clock (``make bench-table-wait-bad``).
       The functional test's table reads, every word as written (``make
       functional``), both products
   * - 80
     - The planted check of the grading's detections (120 a product) found
       38 and 35 DF faults that gave only unknown values in the simulation
       with the kit's models: stuck ``A_MEN`` drivers, whose read took the
       bench's unknown ``A_DOUT`` where the grading holds the background
       word, and faults on the clock network, where a register on a stuck or
       unknown clock holds its state in the grading and turns unknown in the
       kit's flip-flop model when its data change.
     - medium
     - The bench presets every SRAM model's output register to the
       background word, as the memory test leaves it, and the grading counts
       a definite mismatch of a clock-network fault only as PF (107 and 109
       faults; whole coverage 97.62% and 97.60%).
     - ``make check-functional-faults``; a grading unit test with a clock
       pin stuck that must stay PF (``make grading-tests``)
