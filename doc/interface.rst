Interface
=========

This is what the board and the host see of ``unfolder_chip``: its pins, its
registers, and what happens when two requests meet on one address or
resource. The 64-window derivative ``unfolder_chip_w64`` has the same pins,
registers and outcomes except where a row below gives its own value. Formats and behaviour are defined in the specification
(doc/specification.rst).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - core clock, 160 MHz, or 120 MHz with the 60 MS/s ADC (120 MHz only
       in the derivative); 25 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - reset, active low, at least 16 ``clk`` and 8 ``adc_clk`` cycles
   * - ``adc_clk``
     - in
     - 
     - ADC data clock, 80 MHz, or 60 MHz in the 120 MHz grade, exactly half
       of ``clk`` in frequency
   * - ``adc_hg[11:0]``
     - in
     - ``adc_clk``
     - high-gain sample, unsigned
   * - ``adc_lg[11:0]``
     - in
     - ``adc_clk``
     - low-gain sample, unsigned
   * - ``ts_sync``
     - in
     - async
     - a rising edge restarts the timestamp; high as the ``adc_clk``
       domain leaves reset counts as a rising edge
   * - ``veto``
     - in
     - async
     - high: no new window opens
   * - ``busy``
     - out
     - async
     - high while all window slots (32, or 64 in the derivative) are full,
       each level held for at least 8 ``clk`` cycles; the board
       synchronizes it
   * - ``link_data[3:0]``
     - out
     - ``link_clk``
     - frame nibbles; scan outputs when ``test_mode`` is high
   * - ``link_clk``
     - out
     - 
     - ``clk`` divided by 2, stopped during a pause
   * - ``link_ready``
     - in
     - async
     - low: pause the link at the next octet boundary
   * - ``spi_sclk``
     - in
     - 
     - SPI clock, mode 0, up to 20 MHz
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI select, active low; held steady in scan shift
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, low outside read data
   * - ``test_mode``
     - in
     - static
     - scan test; changes only while ``rst_n`` is low
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - ``clk``
     - scan chain inputs

Clocks and board timing
-----------------------

The two grades are one chip. The board sets the grade by the clocks it
supplies, and every figure in ``clk`` cycles holds in both.

.. list-table::
   :header-rows: 1

   * - Clock or budget
     - 160 MHz grade
     - 120 MHz grade
   * - ``clk``
     - 6.25 ns
     - 8.333 ns
   * - ``adc_clk`` (ADC rate)
     - 12.5 ns (80 MS/s)
     - 16.667 ns (60 MS/s)
   * - ``link_clk``
     - 12.5 ns
     - 16.667 ns
   * - ``spi_sclk``
     - 50 ns or longer
     - 50 ns or longer
   * - ``clk`` in scan shift
     - 40 ns
     - 40 ns
   * - ``adc_hg``, ``adc_lg``
     - change 0 to 1.5 ns after the falling edge of ``adc_clk``, captured
       on the rising edge
     - the same
   * - ``link_data``
     - setup 2.0 ns and hold 2.0 ns at the board around the rising edge of
       ``link_clk``, into 10 pF, in a window of 6.25 ns on each side
     - the same, in a window of 8.3 ns on each side
   * - ``link_data`` in scan shift
     - valid 12 ns after the rising edge of ``clk`` at its pad
     - the same
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso``
     - 2.0 ns against ``spi_sclk``
     - the same
   * - ``busy`` level, at least
     - 50 ns (8 ``clk`` cycles), seen by a board clock faster than 20 MHz
     - 66.7 ns, seen by a board clock of 20 MHz or more
   * - ``rst_n`` low, at least
     - 100 ns (16 ``clk`` and 8 ``adc_clk`` cycles)
     - 134 ns
   * - ``ts_sync`` high and low, at least
     - 25 ns (2 ``adc_clk`` cycles each)
     - 33.3 ns
   * - ``veto`` high, at least
     - 25 ns (4 ``clk`` cycles), which block at least one sample; h
       cycles block at least (h - 2) / 2 samples, rounded down
     - 33.3 ns

The specification derives these budgets (Clocks and board timing).

Registers
---------

Registers are 16 bits wide. Unused bits read as 0 and ignore writes.
Addresses not listed read as 0 and ignore writes. RW registers other than
``BIST_CONTROL`` return what was written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - R
     - 0x5A35
     - chip identifier; 0x5A65 in the derivative (0x5A31 and 0x5A64
       before release 5.0, without the memory test)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - [0] ``trigger_enable``, [3:1] ``set_select``
   * - 0x02
     - ``CHIP_ADDRESS``
     - RW
     - 0x0003
     - [7:0] HDLC address octet
   * - 0x03
     - ``THRESHOLD``
     - RW
     - 0x0064
     - [15:0] signed threshold on the stitched sample
   * - 0x04
     - ``SATURATION_LEVEL``
     - RW
     - 0x0FA0
     - [11:0] raw high-gain code from which the low gain is used
   * - 0x05
     - ``GAIN_RATIO``
     - RW
     - 0x0100
     - [11:0] unsigned, 8 fraction bits
   * - 0x06
     - ``PRETRIGGER``
     - RW
     - 0x0008
     - [3:0] samples before the first sample over the threshold
   * - 0x07
     - ``BASELINE_SHIFT``
     - RW
     - 0x0006
     - [3:0] k of the mean's time constant 2^k samples, values over 12 act
       as 12
   * - 0x08
     - ``BASELINE_HOLDOFF``
     - RW
     - 0x0010
     - [7:0] quiet samples before the mean follows again
   * - 0x09
     - ``BASELINE_STUCK``
     - RW
     - 0x0400
     - [15:0] samples over the threshold after which the mean follows
   * - 0x0A
     - ``TABLE_ADDRESS``
     - RW
     - 0x0000
     - [8] table (0 kernel library, 1 reciprocal table), [7:0] word
   * - 0x0B
     - ``TABLE_DATA``
     - RW
     - 
     - [15:0] the word at ``TABLE_ADDRESS``; each access increments
       ``TABLE_ADDRESS[7:0]``, wrapping within the table
   * - 0x0C
     - ``CLEAR``
     - W
     - 
     - writing bit 0 as 1 clears ``DROPPED_WINDOWS``, ``SOLVED_WINDOWS``,
       ``SENT_FRAMES``, ``UPDATE_CYCLES`` and ``WINDOW_CYCLES`` one cycle
       after the write strobe; writing bit 1 as 1 (from release 1.1)
       clears ``STATUS.link_paused`` at the end of the strobe's cycle;
       each bit acts alone; reads 0
   * - 0x0D
     - ``STATUS``
     - R
     - 0x0100
     - [0] ``busy``, [1] ``settled``, [2] ``fifo_overflow`` (sticky
       until reset), [3] ``link_paused`` (from release 1.1; sticky until
       reset or ``CLEAR`` bit 1; reads 0 in release 1.0),
       [15:8] ``sets_in_use``
   * - 0x0E
     - ``STORED_WINDOWS``
     - R
     - 0
     - [6:0] windows stored and not yet taken by the solver, 0 to 32
       (bit 6 reads 0), or 0 to 64 in the derivative. ``busy`` counts every
       held slot, including the window being written and the one the solver
       is reading, so it can be high while this reads 31 (63)
   * - 0x0F
     - ``DROPPED_WINDOWS``
     - R
     - 0
     - [15:0] windows dropped, saturating
   * - 0x10
     - ``SOLVED_WINDOWS``
     - R
     - 0
     - [15:0] windows unfolded, wrapping; a window counts as the solver
       hands its last item to the hit writer
   * - 0x11
     - ``SENT_FRAMES``
     - R
     - 0
     - [15:0] frames sent, wrapping; a frame counts as its closing flag is
       sent
   * - 0x12
     - ``UPDATE_CYCLES``
     - R
     - 0
     - [7:0] longest interval between consecutive updates of one sweep,
       in ``clk`` cycles, saturating (below)
   * - 0x13
     - ``WINDOW_CYCLES``
     - R
     - 0
     - [15:0] longest window in the solver, in ``clk`` cycles, saturating
       (below)
   * - 0x14
     - ``MEAN_HG``
     - R
     - 0
     - [11:0] high-gain pedestal
   * - 0x15
     - ``MEAN_LG``
     - R
     - 0
     - [11:0] low-gain pedestal
   * - 0x16
     - ``SCRATCH``
     - RW
     - 0x0000
     - [15:0] free for the host
   * - 0x17
     - ``LANES``
     - R
     - LANES
     - [4:0] number of solver multiply lanes
   * - 0x18
     - ``BIST_CONTROL``
     - RW
     - 0x0000
     - write: [0] ``start``, a 1 requests a memory test; [4] ``inject``,
       [3:1] ``inject_macro``, taken with an accepted start. A write with
       bit 0 at 0 does nothing. Read: [4:1] as taken by the last accepted
       start, [0] reads 0
   * - 0x19
     - ``BIST_STATUS``
     - R
     - 0x0000
     - [0] ``running``, [1] ``done``, [2] ``refused``, [15:8] ``fail``, bit
       8 + n for macro n (below)

An update takes 2G + 8 ``clk`` cycles in release 3.0, with G = 16 /
``LANES``, against 2G + 7 before. ``UPDATE_CYCLES`` therefore reads 12 at
eight lanes (11 in release 2.0), 16 at four and 10 at sixteen. A window of
the testbench's sustained workload takes 6,284 cycles at eight lanes from
one frame's start to the next (5,768 in release 2.0), which is 39.3 us at
160 MHz and 52.4 us at 120 MHz, so ``WINDOW_CYCLES`` reads correspondingly
more than in release 2.0 for the same windows.

Memory test
-----------

A write of ``BIST_CONTROL`` with bit 0 set starts the memory test of the
specification (Memory test) if no test runs and the chip is idle:
``CONTROL.trigger_enable`` at 0, no window decided, being written or waiting
for its descriptor, ``STORED_WINDOWS`` at 0, the solver idle, every word of
the output buffer read by the framer and no frame on the link. An accepted
start clears ``done``, ``refused`` and ``fail``, takes ``inject`` and
``inject_macro``, and sets ``running`` from the next ``clk`` cycle. ``running``
stays set for 78,134 ``clk`` cycles in the 32-window chip (488.3 us at
160 MHz, 651.1 us at 120 MHz) and 148,534 in the derivative (1,237.8 us), and
``done`` is set as it falls. The ``busy`` pin is high for the same cycles,
one cycle later. A start that is not accepted sets ``refused`` and changes
nothing else. ``done``, ``refused`` and the fail bits hold until the next
accepted start or a reset.

.. list-table::
   :header-rows: 1

   * - Macro n
     - SRAM
     - Words, 32-window chip / derivative
   * - 0 to 3
     - waveform banks 0 to 3
     - 512 / 1,024
   * - 4
     - kernel library
     - 256
   * - 5
     - reciprocal table
     - 256
   * - 6
     - coefficient store
     - 64 / 256
   * - 7
     - output buffer
     - 256 / 512

Fail bit n is set when a word read from macro n differs from the expected
word, and a part passes when ``BIST_STATUS`` reads 0x0002 (``done``, no fail
bit). With ``inject`` set, every compare of macro ``inject_macro`` expects the
complement of the written data, so a good part shows ``done`` with exactly
that fail bit set (0x0002 | 1 << (8 + n)).

A test that runs to its end leaves the alternating background in every
word of every SRAM (0xAAAA in a 16-bit word), and one cut short by a reset
leaves the contents undefined. Either way the kernel library and
reciprocal table must be loaded again before windows are enabled. The
queue and the output buffer are empty, and slots, buffer words and N(S) go
on from where they stood.

Shared resources
----------------

Where two requests meet, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - waveform bank
     - trigger write and solver read in the same cycle
     - The trigger's write always proceeds, because samples cannot wait.
       The solver reads all four banks together and retries in the next
       cycle. A read of the banks takes two cycles, so a read is never
       granted in the cycle after a grant. Its data is valid four cycles
       after the grant (three in release 2.0). A trigger write in the
       cycle after a grant waits one cycle in a holding register, and no
       read is granted while it goes into its bank. The read returns the
       words as they were at its grant. The trigger writes at most every
       second cycle, so a read waits at most three cycles, and the solver,
       which asks for the next four samples when the previous ones arrive,
       loads a window at four samples every four cycles.
   * - waveform slot
     - trigger writing a slot that the solver reads
     - Cannot happen. A slot is written only while it is free, and freed
       only after the solver has read it.
   * - coefficient SRAM
     - solver access and descriptor write in the same cycle
     - The solver wins. The descriptor write waits, and the window is
       offered to the solver only after its descriptor is written.
   * - kernel library, reciprocal table
     - solver read and SPI access in the same cycle
     - The solver wins, and the SPI access waits. At the board's clocks
       (``spi_sclk`` at most 20 MHz, ``clk`` at 120 or 160 MHz) the dummy
       octet of a read lasts at least 48 ``clk`` cycles. A read waits at
       most 32 cycles, behind the solver's kernel copy, so its word is
       fetched at most 41 ``clk`` cycles after the last rising edge of its
       first octet. At a lower ratio a read can return a wrong word: at 25 MHz with a
       12.5 MHz SPI clock (16 cycles) a read while the solver ran did, so the
       production test reads the tables only while the solver is idle. A
       write to a word that
       the solver is reading is applied after the read, so the solver sees
       the old word. Which window first uses the new word is free, so a set
       in use must not be written.
   * - output buffer
     - hit writer write and framer read in the same cycle
     - The framer's read wins, and the write waits one cycle. The framer
       reads only words of windows whose header is written, so the two
       never touch one word.
   * - counter registers
     - ``CLEAR`` in the cycle of a counted event
     - The clear acts first and the event is counted after it, so the
       counter reads 1.
   * - ``UPDATE_CYCLES``, ``WINDOW_CYCLES``
     - ``CLEAR`` in the cycle a new maximum is recorded
     - The register holds the new value.
   * - ``STATUS.link_paused``
     - ``CLEAR`` with bit 1 set, and a pause cycle
     - A clear in a pause cycle leaves the bit at 1, so a clear anywhere
       inside a pause has no effect. Only a clear in a cycle without a
       pause takes the bit to 0. Seen from the pins, the order of the
       write and a pause that starts or ends within the eight ``clk``
       cycles after the 24th rising edge of ``spi_sclk``, in which the
       core takes the write, is free.
   * - ``STATUS.link_paused``
     - ``STATUS`` read and a pause
     - The bit is taken when the core handles the read, within the eight
       ``clk`` cycles after the last rising edge of the first octet, and
       the order of that and a pause starting in the same window is free.
       A read never clears the bit.
   * - ``TABLE_ADDRESS``
     - SPI write of ``TABLE_ADDRESS`` and increment by a ``TABLE_DATA``
       access
     - Cannot meet: SPI commands are handled one at a time, in order.
   * - memory test
     - start while the chip is not idle, or while a test runs
     - The start is refused: ``BIST_STATUS.refused`` is set and a running
       test goes on.
   * - memory test
     - ``CONTROL`` written during a test
     - The value is stored and reads back, but no window opens until the
       test ends. A ``trigger_enable`` of 1 then takes effect at once, so the
       tables should be loaded first.
   * - memory test
     - ``TABLE_DATA`` read or written during a test
     - The access is dropped: no table is accessed, ``TABLE_ADDRESS`` does
       not step, and a read returns 0.
   * - memory test
     - ``CLEAR`` during a test
     - It acts on the counters and ``STATUS.link_paused`` as always, and the
       test goes on.
   * - memory test
     - ``rst_n`` during a test
     - The test ends at once, every register takes its reset value
       (``BIST_STATUS`` 0), and the SRAMs' contents are undefined.
   * - settings
     - SPI write while the core uses the setting
     - The new value is used from the next cycle. ``set_select`` is taken
       when a window opens, ``CHIP_ADDRESS`` as the address octet is
       formed, just after the opening flag, and the baseline and trigger
       settings at each sample.
