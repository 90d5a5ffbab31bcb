Photomultiplier waveform unfolder: specification
=================================================

The chip sits on the base of a large-area photomultiplier. It reads a dual
12-bit ADC at 80 MS/s in its 160 MHz grade, or at 60 MS/s in its 120 MHz
grade, merges the high-gain and low-gain samples into one signed trace, cuts
a 64-sample window around every pulse, and unfolds each window into
single-photon hits by nonnegative least squares. The hits leave
in HDLC frames over a 4-bit source-synchronous link. Settings and the two
solver tables are loaded over SPI.

The chip is built in IHP SG13G2 as one flat level, ``unfolder_chip``, with a
160 MHz core clock, eight SRAM macros, about 28,900 standard
cells and a ring of 64 pads. The same layout runs at 120 MHz with the
60 MS/s ADC (Clocks and board timing, below). A derivative,
``unfolder_chip_w64``, is built from the same RTL with twice the buffering,
64 window slots and a 512-word output buffer, for detector positions that
see bursts of pulses. It runs at 120 MHz only and is described where it
differs, and in full in its own section at the end. Ports, registers and the
outcome of colliding requests are listed in the interface document
(doc/interface.rst). This document gives the function, the number formats,
the timing and the physical plan that they follow from.

Data path
---------

Samples flow through the units below, all on the core clock ``clk`` except
the ADC capture.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``adc_capture``
     - ``adc_clk``
     - registers both samples on the rising edge of ``adc_clk`` and passes
       them, with the timestamp sync mark, through an 8-entry FIFO with Gray
       pointers into the ``clk`` domain
   * - ``baseline``
     - ``clk``
     - keeps a running mean of each gain between pulses and subtracts it
   * - ``stitcher``
     - ``clk``
     - selects the high-gain sample, or the scaled low-gain sample where the
       high gain saturates
   * - ``trigger``
     - ``clk``
     - compares with the threshold, delays by the pre-trigger, writes
       64-sample windows and their descriptors
   * - ``waveform_store``
     - ``clk``
     - four 512x16 SRAMs holding 32 windows (four 1024x16 holding 64 in
       the derivative)
   * - ``solver``
     - ``clk``
     - unfolds each window by projected coordinate descent
   * - ``hit_writer``
     - ``clk``
     - writes a header and the nonzero coefficients of each window into the
       output buffer
   * - ``link_framer``
     - ``clk``
     - sends each window as one HDLC frame on ``link_data`` and ``link_clk``
   * - ``spi_slave``
     - ``spi_sclk``
     - receives commands and returns read data
   * - ``register_file``
     - ``clk``
     - settings, status, counters and the write port into the two tables

ADC capture
~~~~~~~~~~~

Both 12-bit samples are unsigned ADC codes, captured on the rising edge of
``adc_clk`` by registers next to the pads. Each ``adc_clk`` cycle writes one
FIFO entry of {high gain, low gain, sync mark}. The ``clk`` side reads at most
one entry every second cycle, so ``adc_clk`` must be exactly half of ``clk``
in frequency (both come from the board's reference), while its phase is
free. If the FIFO is full when a sample arrives, the sample is lost and the
sticky overflow bit in ``STATUS`` is set until the next reset. In normal
operation the FIFO holds up to two entries.

``ts_sync`` passes a two-flop synchronizer on ``adc_clk``. If ``ts_sync`` is
first seen high at the edge that captures sample n, sample n + 2 carries the
sync mark. ``ts_sync`` high as the ``adc_clk`` domain leaves reset counts as a
rising edge, so sample 2 carries the mark. The marked sample has timestamp 0,
and the timestamp of each later sample is one more, wrapping at 2^32. Before
the first mark after reset, the first sample after reset has timestamp 0.

Baseline
~~~~~~~~

For each gain the baseline keeps an unsigned 24-bit accumulator ``acc`` with
12 integer and 12 fraction bits. Its integer part ``mean = acc >> 12`` is the
pedestal. The pedestal-free sample is ``x - mean``, a signed 13-bit value.

After reset the tracker seeds itself. The first sample after reset loads
``acc = x << 12`` for each gain, and the next 63 samples update the mean
whatever their level. The trigger stays off during these 64 samples, and the
``settled`` status bit rises after them.

After the seed, the mean is updated only between pulses. For every sample
the stitched value (below) is compared with the threshold, and two counters
are updated with that result: ``quiet`` counts consecutive samples at or
below the threshold (saturating at 255), and ``above`` counts consecutive
samples over it (saturating at 65,535). A sample updates both means when

* it is in the seed, or
* ``quiet >= BASELINE_HOLDOFF``, or
* ``above >= BASELINE_STUCK``.

The last rule lets the tracker follow a pedestal step that is larger than
the threshold: a signal that stays over the threshold for longer than any
pulse is taken as a new pedestal. Both counters take the current sample before the test, so a sample over
the threshold never updates the means by the holdoff rule, and with
``BASELINE_STUCK`` at 1,024 the 1,024th sample over it is the first that
does. The counters also run during the seed. The update is
``acc = acc + (((x << 12) - acc) >>> k)``, with ``k = min(BASELINE_SHIFT, 12)``
and an arithmetic shift that rounds towards minus infinity. The counters and
the update use the means from before this sample's update.

Stitcher
~~~~~~~~

Let ``hg`` and ``lg`` be the raw codes and ``dh``, ``dl`` their
pedestal-free values. The stitched sample is a signed 16-bit value:

* ``dh`` where ``hg < SATURATION_LEVEL``;
* otherwise ``((dl * GAIN_RATIO) >>> 8)``, saturated to -32,768 to 32,767.

``GAIN_RATIO`` is unsigned with 4 integer and 8 fraction bits (0 to 15.996).
A low-gain excursion of at most 4,095 codes times a ratio of at most 8 fits
the signed range. At larger ratios, excursions above ``32,767 / ratio`` codes
clip at 32,767. Pulses are taken as positive-going.

Trigger and windows
~~~~~~~~~~~~~~~~~~~

Samples are numbered n = 0, 1, ... from reset. A sample is over the threshold
when its stitched value is greater than ``THRESHOLD`` (signed). The trigger
is armed when ``CONTROL.trigger_enable`` is 1, the baseline has settled and
the synchronized ``veto`` is low. ``veto`` passes a two-flop synchronizer on
``clk``, so it takes effect within four ``clk`` cycles.

Let E be the index of the last sample of the most recent window, stored or
dropped (minus infinity after reset), and P the pre-trigger setting
(``PRETRIGGER``, 0 to 15). An armed sample n over the threshold with n > E
opens a window whose first sample is F = max(n - P, E + 1), and E becomes
F + 63. A sample over the threshold inside the current window opens nothing.
So a pulse that rises in the last P samples of a window, after its end, gets
a window that starts directly behind it. A window whose first sample is
E + 1 has the ``continued`` flag, whether it got there by this rule or by
n - P alone. ``PRETRIGGER`` and ``CONTROL.set_select`` are taken at the
sample that opens the window, and each sample keeps the stitched value and
saturation test of the settings in force when it arrived.

A window is written into the next slot of a circular queue of 32 slots, or
64 in the derivative. Each sample is written when the fifteenth sample after
it arrives, so a window is stored, and offered to the solver, only after the
15 samples that follow its last. A slot is held from the window's first
sample until the solver has read it. The slot
is checked when the window's first sample is written: if all slots are
held, the window is dropped (a slot freed in that same cycle comes too
late), ``DROPPED_WINDOWS`` counts it, and the
next stored window carries the ``dropped`` flag. Slots are used in order
0, 1, ... 31, 0 (up to 63 in the derivative), and a dropped window uses none.

The queue is full while all slots are held, which ``STATUS.busy`` shows
directly. The ``busy`` pin follows it one ``clk`` cycle later, and in
operation holds each level for at least 8 ``clk`` cycles (50 ns at 160 MHz,
66.7 ns at 120 MHz), because the board samples it on a clock of its own. The
pin takes the queue's state again when the 8 cycles have passed. So it can
stay high for up to 8 cycles after the queue has stopped being full, or low
for up to 8 cycles while it is full, the cycle of lag included. For example,
if the queue is full for one cycle only, ``busy`` is high for 8 cycles and low
for at least the next 8. A shorter state, such as a slot freed just before
a window opens, is shown for the whole hold, so none is lost. ``busy`` is low
while ``rst_n`` is low, which can cut a level short, and in scan shift the
pin's register is part of a chain.

Each stored window gets a 64-bit descriptor in word S + slot of the
coefficient SRAM, where S is the number of slots, written before the window
is offered to the solver. That is word 32 + slot of the 64x64 store, and in
the derivative word 64 + slot of a 256x64 store. The kit has no 128x64, and
the derivative's 32 + slot would run past a 64-word store or, wrapped, onto
the coefficients of the window being solved.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - timestamp of the window's first sample
   * - 34:32
     - kernel set, ``CONTROL.set_select`` when the window opened
   * - 35
     - ``saturated``: some sample of the window had ``hg >= SATURATION_LEVEL``
   * - 36
     - ``continued``: F = E + 1 of the previous window
   * - 37
     - ``dropped``: a window was dropped since the previous stored window
   * - 63:38
     - zero

The waveform store holds sample s of slot w in bank s mod 4 at address
16w + s/4. The solver frees a slot once it has read the window.

A read of the waveform SRAMs takes two cycles, because their access time at
the slow corner is longer than the 6.25 ns period once the pins' slew and
load are counted. A solver request is granted in a cycle without a trigger
write and without a grant in the cycle before, so grants are at least two
cycles apart. The banks take the read from their pin registers at the
second edge after the grant, no bank is accessed at the next edge, and the
output registers take DOUT at the edge after that. The four samples are
valid four cycles after the grant. A trigger write that comes in the cycle
after a grant would reach its bank at the edge after the read, so it waits
one cycle in a holding register and no grant is given while it goes in. The
trigger writes at most every second cycle, so the holding register is free
again before its next write. While a window is being stored the solver is
then granted every fourth cycle, and otherwise it asks for the next four
samples in the cycle the previous ones arrive, so a window loads at four
samples every four cycles either way.

Solver
~~~~~~

The solver unfolds one window at a time, oldest first. It models the window
y (64 samples) as a sum of single-photon responses

   y[i] = sum over j, p of x[j, p] h_p[i - j],

where h_p is the 16-tap response at sub-sample phase p (0 or 1) and x[j, p]
is the nonnegative amplitude of a photon at sample j and phase p. There are
128 coefficients. The solver minimizes the squared residual by projected
coordinate descent, in four sweeps. Each sweep updates the columns in the
order j = 0 to 63, and for each j phase 0 then phase 1.

Kernel set s occupies words 32s to 32s + 31 of the kernel library, with
tap k of phase p at word 32s + 16p + k. At the start of a window its 32 taps
are copied into flip-flops.

Column (j, p) touches samples j to j + 15. For j > 48 some of them lie past
sample 63. Those taps are masked: the 16 residual positions 64 to 79 are
guard positions that hold zero and are never written. Its Gram diagonal is
then the sum of the squares of the taps k <= 63 - j. The reciprocal table
holds, for set s and phase p, the reciprocal of the interior column's
diagonal at word 32s + 16p and those of the 15 edge columns j = 49 to 63 at
word 32s + 16p + (j - 48).

.. list-table:: Solver number formats
   :header-rows: 1

   * - Quantity
     - Format
   * - kernel tap h
     - signed 16-bit, 15 fraction bits
   * - reciprocal d
     - unsigned 16-bit, 12 fraction bits (0 to 15.9998), the host's
       ``min(65535, 4096 / sum of h^2)`` rounded half up, with h the stored
       taps as real values, and 65535 where every tap is zero
   * - residual r
     - signed 18-bit, 2 fraction bits (quarter ADC codes)
   * - coefficient x
     - unsigned 16-bit, 2 fraction bits
   * - dot product g
     - signed 38-bit, 17 fraction bits, exact

A window is loaded as ``r[i] = sample[i] << 2`` for i < 64 and ``r[i] = 0``
for i >= 64, with every x at zero. One update of column (j, p) is, in
integer arithmetic with ``>>>`` as an arithmetic shift towards minus
infinity:

#. ``g = sum over k of h_p[k] * r[j + k]`` (exact, 38 bits).
#. ``gs = g >>> 10``, saturated to signed 24 bits.
#. ``step = (gs * d + 2^16) >>> 17``, with d the reciprocal of column
   (j, p).
#. ``x' = min(65535, max(0, x + step))`` and ``delta = x' - x``.
#. For each k with j + k <= 63:
   ``r[j + k] = sat18(r[j + k] - ((delta * h_p[k] + 2^14) >>> 15))``.

After the fourth sweep every nonzero x becomes a hit. Coefficients are held
in words 0 to 31 of the coefficient SRAM between sweeps: word w holds, from
bit 0 upwards, x[2w, 0], x[2w, 1], x[2w + 1, 0] and x[2w + 1, 1].

Update pipeline
~~~~~~~~~~~~~~~

The residual is an 80-position ring of 18-bit registers that rotates so that
positions j to j + 15 of the current column always sit at the 16 head
registers. The ``LANES`` multipliers (18 x 16 bits) take the 16 taps in
G = 16 / LANES groups. Each lane registers its operands a cycle before it
multiplies, because the head multiplexers and the multiplier together do not
fit one cycle at the slow corner. For eight lanes, G = 2, and an update
takes 2G + 8 = 12 cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to G - 1
     - dot pass: head registers and taps through the lane multiplexers into
       the operand registers, one group a cycle
   * - 1 to G
     - lane multiply, products registered
   * - 2 to G + 1
     - adder tree over the lanes with the running sum as one more operand
   * - G + 2
     - both halves of the reciprocal multiply on the low 24 bits of g >>> 10,
       with its saturation decided beside them
   * - G + 3
     - sum of the two halves, split at bit 17 into the upper part and a
       carry of 0 to 2, and the previous coefficient selected
   * - G + 4
     - carry added and the step registered, or +64d or -64d if g >>> 10
       saturated
   * - G + 5
     - clamp, delta and coefficient register
   * - G + 6 to 2G + 5
     - residual pass: delta and the taps into the operand registers, one
       group a cycle, with the group's head values taken along; in cycle
       G + 6 the new coefficient is also stored into the coefficient word
   * - G + 7 to 2G + 6
     - lane multiply, products registered
   * - G + 8 to 2G + 7
     - rounding, subtraction and write of each group into the ring; the
       last write of phase 1 also advances the ring by one position

A saturated g >>> 10 of 2^23 - 1 or -2^23 gives a step of exactly 64d or
-64d for every 16-bit reciprocal d, so the multiply needs no saturated
operand. For example, with d = 4096, a saturated positive g gives
((2^23 - 1) x 4096 + 2^16) >>> 17 = 262,144 = 64 x 4096.

A group's head values can travel with its product because no position of
that group is written before the group's own write. The next update reads
the ring in the cycle after the last write, so there is no bypass. The
reciprocal of the next column is read in cycle G + 2 and arrives at the end
of cycle G + 5, after its last use in cycle G + 4. Coefficient words are
read ahead and written back once per four updates: the word is written in
cycle G + 7 of the fourth update, and the next one read in cycle G + 8.
After column 63 the ring has advanced 64 positions, and 16 more advances
bring position 0 back to the head before the next sweep. The last sweep
skips them.

All controls of the adder tree, the projection, the coefficient memory and
the ring come from registers that are loaded a cycle ahead. The ring's
shift and write commands have one register for each head position and
head group, and one for each body bank, so that every multiplexer select
and clock gate enable starts at a register of its own.

The update bound is 8 + 32 / LANES cycles, 12 at eight lanes, 16 at four
and 10 at sixteen, and the schedule uses exactly that. The first schedule of
2G + 5 cycles failed placed timing by 1.5 ns in the lane multiply, and the
2G + 7 of release 2.0 misses 160 MHz in the projection (runs/ has the
records). A window takes 4 x 128 x 12 + 3 x 16 = 6,192 cycles of sweeps,
plus the window load (80 ring shifts, overlapped with the 32-word kernel
copy) and the pipeline drain, 6,284 cycles in all in the testbench's
workload against the bound of 6,400. At 160 MHz that is 39.3 us, about
25,500 windows a second, and at 120 MHz 52.4 us, about 19,100 windows a
second. At four lanes an update takes 16 cycles and at sixteen 10.

The ``UPDATE_CYCLES`` register holds the longest interval, in ``clk``
cycles, between the starts of two consecutive updates of one sweep since
the last clear, so the realignment between sweeps is not counted.
``WINDOW_CYCLES`` holds the longest time from the cycle the solver takes a
window to the cycle its last item enters the hit writer. The solver stalls while the output buffer is full and
never drops a hit, so both grow when the link is paused.

Hit words and the output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each window the hit writer writes two header words and then one word
for every nonzero coefficient, in the solver's order, into the 256-word
circular output buffer (512 words in the derivative). The header is written last, once the hit count is
known, and only then is the window handed to the framer.

.. list-table:: Output buffer words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header 0
     - 31:29
     - kernel set
   * -
     - 28:24
     - slot, bits 4:0
   * -
     - 23
     - slot, bit 5 in the derivative; zero in the 32-window chip
   * -
     - 18:16
     - flags {dropped, continued, saturated}
   * -
     - 7:0
     - number of hits, 0 to 128
   * - header 1
     - 31:0
     - timestamp of the window's first sample
   * - hit
     - 31:16
     - amplitude x (2 fraction bits)
   * -
     - 6:1
     - sample j
   * -
     - 0
     - phase p

All other bits are zero. A receiver written for the 32-window chip reads
the derivative's frames once it takes the slot as bit 23 above bits 28:24.
A window of 128 hits takes 130 words, so one
largest window always fits, and the solver waits for space otherwise. The
buffer is full when all its words (256, or 512) are written and not yet
read, and its addresses wrap from the last word to word 0.

Link frames
~~~~~~~~~~~

Each window leaves as one HDLC I-frame, following the frame format of the
HDLC family (The HDLC Family of Protocols, frame format and I-frame control
field):

.. list-table::
   :header-rows: 1

   * - Field
     - Octets
     - Content
   * - opening flag
     - 1
     - 0x7E
   * - address
     - 1
     - ``CHIP_ADDRESS``
   * - control
     - 1
     - I-frame: ``N(S) << 1``, with P/F and N(R) zero. N(S) counts frames
       modulo 8 from 0 after reset
   * - information
     - 8 + 4 x hits
     - header 0, header 1, then the hits, each word most significant octet
       first
   * - FCS
     - 2
     - FCS-16, low octet first
   * - closing flag
     - 1
     - 0x7E

The FCS is the HDLC frame check sequence over address, control and
information: polynomial x^16 + x^12 + x^5 + 1, initial value 0xFFFF, octets
taken least significant bit first (the reflected form), and the ones'
complement of the remainder sent. Over the nine ASCII octets "123456789" it
is 0x906E, sent as 0x6E then 0x90. A receiver that runs the same CRC over
address to FCS is left with 0xF0B8.

The link is four bits wide, so it uses octet escaping in place of bit
stuffing. Between the flags, every octet 0x7E or 0x7D is sent as 0x7D
followed by the octet XOR 0x20. Frames follow each other with at least the
closing flag and the next opening flag between them, and idle time is
filled with flags.

Each octet is sent as two nibbles on ``link_data[3:0]``, bits 3:0 first.
``link_clk`` is ``clk`` divided by 2, high for one ``clk`` cycle and low for
one. ``link_data`` changes only at falling edges of ``link_clk``, and the
board samples it at rising edges. A frame starts only once its window's
header is in the buffer, so it never runs dry.

Pause
^^^^^

``link_ready`` passes a two-flop synchronizer on ``clk``. When the
synchronized value is low at an octet boundary, the framer holds
``link_clk`` low and ``link_data`` steady until it is high again, and then
goes on with the next octet. Inside a frame or an escape pair, and in flag
fill, it pauses the same way. At most four rising edges of ``link_clk``
follow the falling edge of ``link_ready`` at the pad, and the link resumes
within six ``clk`` cycles of its rising edge. Because ``link_clk`` stops,
the board must be able to raise ``link_ready`` without ``link_clk`` edges:
its receive FIFO must compute its level on the side that it reads, not from
the write clock. A board that cannot do so deadlocks the link.

From release 1.1, ``STATUS.link_paused`` (bit 3) records that the link has
paused. A pause cycle is a ``clk`` cycle, after the first rising edge of
``link_clk`` since reset, in which ``link_clk`` is low and stays low in the
next cycle. That happens only at an octet boundary with the synchronized
``link_ready`` low, whether the octet lies inside a frame, in an escape
pair or in flag fill. The bit is set at the end of every pause cycle and
stays set, through any number of reads, until a reset or a write of
``CLEAR`` with bit 1 set. A write of ``CLEAR`` with bit 0 alone leaves it,
and one with bit 1 alone leaves the counters. A pause cycle that is also
the cycle of the clearing write wins, so the bit stays set and no pause is
lost. ``STATUS`` still resets to 0x0100.

The wait from reset to the first rising edge of ``link_clk`` is no pause.
The synchronizer resets low, so the framer waits at least two cycles after
every reset, and these must not set the bit. A board that holds
``link_ready`` low from reset on therefore leaves the bit at 0 until the
link has run and then paused. A low of ``link_ready`` at the pad that lasts
five ``clk`` cycles or more always reaches an octet boundary, pauses the
link and sets the bit. A shorter low may do neither. The bit was added to
the released layout in metal only, on spare cells, and its two registers
lie outside the scan chains, so scan test does not cover its logic.

During reset ``link_clk`` and ``link_data`` are low. Because ``link_data``
changes only at falling edges of ``link_clk``, the first octet after reset
is 0x00, sent as two zero nibbles, and flag fill starts with the second. A
receiver hunts for the first flag as usual.

SPI and registers
~~~~~~~~~~~~~~~~~

The SPI port is a mode 0 slave (clock idle low, data sampled on rising and
changed on falling edges), most significant bit first, one command for each
low period of ``spi_cs_n``. The first octet is {R/W, address[6:0]}, with
R/W = 1 for a read.

* Write: the octet, then 16 data bits; 24 clocks.
* Read: the octet, 8 dummy clocks, then 16 data bits on ``spi_miso``; 32
  clocks. The first data bit is on ``spi_miso`` after the falling edge that
  follows the 16th rising edge.

``spi_miso`` is low outside the data bits of a read. Clocks past the end of
a command are ignored until ``spi_cs_n`` rises. A write cut short by
``spi_cs_n`` makes no command. A read is handed to the core at the end of its
first octet, so a ``TABLE_DATA`` read cut short after that still steps
``TABLE_ADDRESS``.

The board keeps ``spi_sclk`` at 20 MHz or less with high and low times of at
least 20 ns, ``spi_cs_n`` low at least 25 ns before the first rising edge and
at least 10 ns after the last, and high for at least 100 ns between
transfers. Each finished command is copied into a holding register in the
SPI domain and flips a request toggle. The core takes it within eight
``clk`` cycles after the last rising edge of the first octet for a read, or
the 24th for a write. A read fetches its data during the dummy octet, and the
data is stable well before the first data bit leaves.

A transfer counts only if its falling edge of ``spi_cs_n`` comes after the
core has left reset and has seen ``spi_cs_n`` high. A transfer counts if
``spi_cs_n`` is high when ``rst_n`` rises and falls at least four ``clk``
cycles later. A transfer that begins while ``rst_n`` is low, or is already
running when reset ends, is ignored whole, so a reset released in
mid-transfer cannot turn the rest of it into a command.

Tables are loaded through ``TABLE_ADDRESS`` and ``TABLE_DATA``. A write of
``TABLE_DATA`` stores the word at ``TABLE_ADDRESS`` and increments it; a
read returns the word there and increments it. Bit 8 of the address selects
the reciprocal table.

Kernel sets in use
^^^^^^^^^^^^^^^^^^

Taps are copied once per window but reciprocals are read at every update,
so a set must not change while a window that names it is stored or being
solved. ``STATUS.sets_in_use`` has a bit for every set named by a window
being written or stored, by the window in the solver, or by
``CONTROL.set_select``. To load new tables under traffic, software writes a
set whose bit is clear, then switches ``CONTROL.set_select`` to it. The chip
does not block a write to a set in use, and the windows that name it are
then unfolded with mixed tables.

Resets
------

``rst_n`` asserts asynchronously everywhere. It is released by a two-flop
synchronizer in each of the ``clk`` and ``adc_clk`` domains, and the SPI shift
logic is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high.
``rst_n`` must be low for at least 16 ``clk`` cycles and 8 ``adc_clk`` cycles
with both clocks running (100 ns at 160 MHz, 134 ns at 120 MHz), which flushes
the reset synchronizers, the FIFO pointers and their synchronizers, and the
SPI request toggles. ``test_mode`` changes only while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n``
     - Every register of every domain returns to its reset value: settings
       to their defaults, counters to zero, the window queue, the solver, the
       output buffer and the FIFO empty, N(S) to 0, the baseline reseeds.
       The contents of the eight SRAMs and their read registers, which
       have no reset, are kept when ``rst_n`` falls while the chip is idle
       with no table access pending, and are undefined otherwise, because
       reset can then cut an access short. After such a reset the host
       reloads both tables before it sets ``CONTROL.trigger_enable``.
   * - ``clk`` domain alone
     - cannot be reset without the others: every domain shares ``rst_n``
   * - ``adc_clk`` domain alone
     - the same. If ``adc_clk`` stops, its domain keeps its state, and the
       sample captured at the last edge before the stop reaches the core
       only after the next edge, since the FIFO is written one edge after
       the capture. Until then the core sees no new samples, and a window
       that ended fewer than 15 samples before the stop is stored only once
       the clock resumes
   * - ``spi_cs_n`` high (SPI shift logic alone)
     - the bit counter and shift register clear. A command already handed
       to the core stands, and a partial one is discarded. Settings and
       tables are untouched

No port accepts a transfer while the logic behind it is in reset: samples
that arrive while the ``adc_clk`` domain is in reset are not written into
the FIFO, SPI transfers follow the rule above, and the link stays low. The
first sample captured after the ``adc_clk`` domain leaves reset is sample 0.

Test mode
---------

With ``test_mode`` high, clock multiplexers put the ``adc_clk`` and SPI
domains on ``clk``, and the reset synchronizers are bypassed, so that
``rst_n`` drives every asynchronous reset from the tester. Scan flip-flops
form four chains of equal length, from ``scan_in[i]`` to ``link_data[i]``,
and shift at 25 MHz on the ``clk`` pad while ``scan_en`` is high. Clock
gates are forced on by ``scan_en``. ``scan_en`` reaches every scan
flip-flop and clock gate whatever the level of ``test_mode``, so the board
must hold both low in operation. With ``scan_en`` low, ``scan_in`` has no
effect.

Only scan shift and capture are defined with ``test_mode`` high. The
functional ports are then not used: the SPI logic, for example, is reset by
``rst_n`` alone and the ADC FIFO is written on every ``clk`` edge, so neither
works as in operation.

In scan shift the tester holds ``spi_cs_n`` steady, as it holds ``veto``,
``ts_sync``, ``link_ready`` and ``rst_n``. In operation the first stage of
the SPI select synchronizer samples ``spi_cs_n`` asynchronously.

Pads
----

The 64 pads are 46 signal and 18 supply pads, five core pairs and four I/O
pairs, 16 on each side. Buses keep their bit order, and supply pads sit
between groups of signals.

.. list-table::
   :header-rows: 1

   * - Side
     - Slots in order
   * - west, south to north
     - ``adc_hg[0:3]``, VDD, VSS, ``adc_hg[4:7]``, IOVDD, IOVSS,
       ``adc_hg[8:11]``
   * - south, west to east
     - ``adc_lg[0:5]``, ``adc_clk``, ``adc_lg[6:11]``, VDD, VSS, IOVDD
   * - east, south to north
     - ``ts_sync``, ``rst_n``, VDD, VSS, ``spi_miso``, ``spi_mosi``,
       ``spi_cs_n``, ``spi_sclk``, ``link_ready``, IOVDD, ``link_data[0:1]``,
       ``link_clk``, ``link_data[2:3]``, IOVSS
   * - north, west to east
     - ``veto``, VDD, VSS, IOVDD, IOVSS, ``test_mode``, ``scan_en``,
       ``scan_in[0:3]``, IOVSS, VDD, VSS, ``busy``, ``clk``

``busy`` keeps its slot next to ``clk`` from the first pad plan. Inputs use
``sg13g2_IOPadIn``, ``link_data`` and ``link_clk`` use
``sg13g2_IOPadOut30mA``, and the other outputs ``sg13g2_IOPadOut16mA``. The
low-gain bus takes the 13 westmost south slots with ``adc_clk`` in its middle,
since the south row of SRAMs leaves no room for it in the west half.

Clocks and board timing
-----------------------

The chip comes in two grades that share one layout. The 160 MHz grade pairs
with the dual ADC's 80 MS/s part and the 120 MHz grade with the 60 MS/s
part, which the existing boards carry. The core clock is twice the sample
rate in both. The layout is closed at 160 MHz and signed off in each grade
with that grade's clocks, so the grade is set only by the clocks that the
board supplies, and nothing on the chip needs to know it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, 160 MHz grade
     - Period, 120 MHz grade
     - Sinks
   * - ``clk``
     - north pad
     - 6.25 ns
     - 8.333 ns
     - every core register and all eight SRAMs
   * - ``clk`` in scan shift
     - north pad
     - 40 ns
     - 40 ns
     - every scan flip-flop, the ``adc_clk`` and SPI domains included
   * - ``adc_clk``
     - south pad
     - 12.5 ns
     - 16.667 ns
     - ADC capture and the FIFO's write side
   * - ``spi_sclk``
     - east pad
     - 50 ns or longer
     - 50 ns or longer
     - SPI shift logic
   * - ``link_clk``
     - east pad, ``clk`` divided by 2
     - 12.5 ns
     - 16.667 ns
     - forwarded with ``link_data``

The three input clocks are asynchronous to each other. Every crossing passes
a two-flop synchronizer, a Gray-coded FIFO pointer, or a holding register
qualified by a synchronized toggle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pads
   * - ``adc_hg``, ``adc_lg``
     - change 0 to 1.5 ns after the falling edge of ``adc_clk``, captured
       on the rising edge
   * - ``link_data`` (functional)
     - setup 2.0 ns and hold 2.0 ns at the board around the rising edge of
       ``link_clk``, into 10 pF
   * - ``link_data`` (scan shift)
     - valid 12 ns after the rising edge of ``clk`` at its pad, into 10 pF
   * - ``veto``, ``ts_sync``, ``link_ready``, ``rst_n``
     - asynchronous, synchronized on chip, bounded by one core period of
       the 160 MHz grade (6.25 ns), which covers both grades
   * - ``ts_sync`` (functional)
     - high and low for at least 2 ``adc_clk`` cycles each, since a shorter
       pulse can fall between the synchronizer's edges and leave the
       timestamp's origin as it was
   * - ``veto`` (functional)
     - high for at least 4 ``clk`` cycles. It blocks every sample that the
       trigger decides from 3 cycles after it rises until 1 cycle after it
       falls, and the trigger decides a sample every second cycle, so h
       cycles block at least (h - 2) / 2 samples, rounded down
   * - ``busy`` (functional)
     - asynchronous, synchronized by the board, each level held for at
       least 8 ``clk`` cycles; its pad path is bounded by one core period
       from its register, into 10 pF
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso``
     - 2.0 ns against ``spi_sclk``; ``spi_cs_n`` held steady in scan shift
   * - ``busy``, ``link_clk``, ``spi_miso`` (scan shift)
     - 2.0 ns against ``clk``, into 10 pF

The budgets are the same in ns for both grades, except the minimum widths
of ``ts_sync`` and ``veto``, which are counted in cycles. Crossings between
the clocks are bounded by 6.25 ns as well.

The board's 10 pF is above every output pad's Liberty capacitance limit
(2.1 pF at the slow corner), though the pads' delay tables reach 30 pF. The
sign-off configuration therefore holds each output pad's outside pin to its
tables' range, and the constraints keep the full 10 pF in both modes.

``busy`` has no board budget against a clock. Timed against the ``clk``
pad with a 2.0 ns setup at the board, it could not be met from a register
on the tree. The 16 mA pad into 10 pF alone takes 4.5 ns at the slow
corner, while 4.0 ns of the 6.25 ns period is left after the board's setup
and the uncertainty (6.1 ns of the 8.333 ns period), and the clock's
insertion delay and the register come on top. A register clocked ahead of
the tree would break the skew target instead. The board therefore
synchronizes ``busy`` as the chip synchronizes ``veto``. The minimum level
time of 8 ``clk`` cycles makes every change visible to a board clock whose
period, with the setup and hold window of its synchronizer, fits within one
level. At 120 MHz the level lasts 66.7 ns, so a board clock of 20 MHz or
more sees every change. At 160 MHz it lasts 50 ns, exactly one period of a
20 MHz clock, so the board clock must be faster than 20 MHz (25 MHz leaves
10 ns).

``link_data`` changes only on the ``clk`` edge at which ``link_clk`` falls,
so each side of the board's window has half a ``link_clk`` period, 6.25 ns
at 160 MHz and 8.3 ns at 120 MHz, less the mismatch of the two pad paths.
With the board's 2.0 ns of setup and of hold, 4.25 ns (6.3 ns at 120 MHz)
is left on each side for that mismatch. Timing analysis would pair each
rising edge of ``link_clk`` with the ``clk`` edge at the same instant for
hold, an edge that never launches data. A hold multicycle moves that check
to the previous edge, and the testbench asserts that ``link_data`` changes
only at falling edges of ``link_clk``.

Which figures change with the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything that this document states in ``clk`` cycles holds in both
grades, so its length in time scales with the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - 160 MHz
     - 120 MHz
   * - update, eight lanes
     - 12 ``clk``
     - 75 ns
     - 100 ns
   * - window of the testbench's sustained workload, eight lanes
     - 6,284 ``clk``
     - 39.3 us
     - 52.4 us
   * - window bound
     - 6,400 ``clk``
     - 40.0 us
     - 53.3 us
   * - throughput in the sustained workload
     - one window per 6,284 ``clk``
     - about 25,500 windows a second
     - about 19,100 windows a second
   * - ``busy``'s minimum level time
     - 8 ``clk``
     - 50 ns
     - 66.7 ns
   * - ``rst_n``'s minimum low time
     - 16 ``clk`` and 8 ``adc_clk``
     - 100 ns
     - 134 ns
   * - SPI command taken by the core, at most
     - 8 ``clk``
     - 50 ns
     - 66.7 ns
   * - first SPI transfer after reset: ``spi_cs_n`` high as ``rst_n``
       rises, falling at least
     - 4 ``clk`` later
     - 25 ns
     - 33.3 ns
   * - ``veto`` high, at least
     - 4 ``clk``
     - 25 ns
     - 33.3 ns
   * - ``veto`` in effect, at most
     - 4 ``clk``
     - 25 ns
     - 33.3 ns
   * - link resumes after ``link_ready`` rises, at most
     - 6 ``clk``
     - 37.5 ns
     - 50 ns
   * - ``link_ready`` low that always pauses the link
     - 5 ``clk``
     - 31.3 ns
     - 41.7 ns
   * - link rate, one nibble per ``link_clk`` period
     - 2 ``clk`` a nibble
     - 320 Mbit/s
     - 240 Mbit/s

The pause also lets at most four rising edges of ``link_clk`` through after
``link_ready`` falls, which is a count of edges in both grades. What is
given in ns does not change: the board budgets above, the SPI port at
20 MHz or less with its setup, hold and gap times, and scan shift at
25 MHz.

Power scales with the clock, because the activity in each ``clk`` cycle is
the same in both grades and leakage is negligible (0.008 mW of release
2.0's 32.5 mW, runs/power.rst). The targets are set for each grade
(Targets, below). The release layout draws
43.2 mW in the sustained workload and 40.7 mW in the low-rate one at
160 MHz, and 32.8 mW and 30.6 mW at 120 MHz (the sign-off runs of each
grade, s32a and s32b, and the project's low-rate power checks,
runs/release_3_2.rst).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core clock
     - 160 MHz at slow, 1.08 V, 125 C with 5% OCV; hold also at fast
   * - setup margin at 160 MHz
     - at least 0.1 ns of setup slack in both modes at every corner, so that
       an ECO or a new extraction does not take the grade's margin away
   * - uncertainty
     - 250 ps setup, 50 ps hold
   * - scan shift
     - 25 MHz on the ``clk`` pad, four chains
   * - insertion delay
     - at most 3.5 ns from the ``clk`` pad
   * - skew
     - at most 0.6 ns across flip-flops and SRAM clock pins
   * - hold buffers
     - under 8% of standard-cell area
   * - utilization
     - 54% of the core at the start
   * - layers
     - signals on Metal1 to Metal5 and TopMetal1, TopMetal2 for power only
   * - static IR drop
     - at most 3% of each rail
   * - electromigration
     - DC current density within the technology LEF
   * - update bound
     - 8 + 32 / LANES cycles; 6,400 cycles a window at eight lanes
   * - window time
     - at most 40 us a window in the sustained workload (6,400 cycles at
       6.25 ns)
   * - power at 160 MHz, typical corner
     - at most 45.6 mW in the sustained workload and 42.0 mW in the
       low-rate workload

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Clock to DOUT, slow / fast
     - Read path, DOUT to its register
   * - 4 x waveform
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 32 window slots, sample-interleaved
     - 6.25 / 2.29 ns
     - 2 cycles
   * - kernel library
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 8 sets of 2 x 16 taps
     - 4.99 / 1.83 ns
     - 1 cycle
   * - reciprocal table
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 8 sets of 2 x 16 reciprocals
     - 4.99 / 1.83 ns
     - 1 cycle
   * - coefficients
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - coefficients of the current window, and 32 descriptors
     - 5.15 / 1.88 ns
     - 1 cycle
   * - output buffer
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - circular buffer of headers and hits
     - 5.13 / 1.88 ns
     - 1 cycle

Every SRAM sits behind a wrapper that registers all its inputs next to the
macro and captures DOUT in a register next to it. A request thus returns
data three cycles later, or four for the waveform banks.

The 512x16's clock to DOUT at the slow corner, 6.25 ns, equals the period
of the 160 MHz grade, and with 5% OCV and real slews it is about 6.6 ns
(runs/speed_grade.rst). Its read path is therefore a two-cycle path, timed
against 12.5 ns by a multicycle exception, which leaves about 5.9 ns for the
clock skew, the register's setup time and the uncertainty. The waveform
store never reads a bank at two consecutive edges, and the register loads
only at the second edge after the read (Trigger and windows, above). The
other macros' 4.99 to 5.15 ns, 5.2 to 5.4 ns with 5% OCV, leave 0.8 to
1.0 ns of the 6.25 ns period for the clock skew, the register's setup time,
the 250 ps of uncertainty and the slews, so no logic may sit between DOUT
and its register. Timed at 6.25 ns on release 2.0's layout, the coefficient
and output buffer reads missed by 0.10 and 0.01 ns (runs/speed_grade.rst).
On release 3.0's layout their worst slack was
+0.005 ns and +0.103 ns (run s30g), with the read registers up to 195 and
262 um from their pins behind a buffer. Release 3.2's placement puts each
register that a DOUT pin drives in the row beside that pin, and the two
reads have +0.258 ns and +0.248 ns (run s32a).

The macros' inputs need up to 1.0 ns of hold at the slow corner and 0.42 ns
at the fast one, which the hold repair supplies next to the macro, on the
BIST pins as on the functional ones. A_DLY is tied to 1 and both bit masks
to ones. Until release 5.0 the BIST pins were tied inactive. From release
5.0 they are driven by the memory test below, and ``A_BIST_CLK`` is on the
same clock net as ``A_CLK``.

Memory test
-----------

From release 5.0 both products test their eight SRAMs on request over SPI,
so that a part's memories are checked before it is mounted. A sequencer,
``memory_bist``, sits beside the register file. Each SRAM wrapper holds a
collar, ``bist_collar``, whose registers drive the macro's BIST port next to
the macro. The sequencer sends every operation to the collars as a
registered command (macro number, enables, write, address, and the value of
the even and of the odd data bits), and each collar registers it once more
at the pins, so no test path crosses the die in one cycle. ``A_BIST_BM`` is
tied to ones. A test read lands in the wrapper's own read-data register,
the one that ``A_DOUT`` already drives, and the collar compares that register
with the expected word in the next cycle. So ``A_DOUT`` keeps its one load,
no gate sits between ``A_DOUT`` and a register, and the banks' two-cycle
exception still covers every register that their ``A_DOUT`` reaches. Each
collar keeps a sticky fail flag, and only the eight flags return to the
register file. The sequencer's and the collars' clocks are gated off while
no test runs, and every register of the test is on the scan chains.

The test runs March C- over every word, once with a solid data background
(all bits of the word equal) and once with an alternating one (even bits
equal to the value, odd bits its complement, so neighbouring bits of a word
hold opposite values):

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations on each word
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

That is 10 operations a word for each background. Up runs from word 0 to
the last word, down the other way. The macros are tested one at a time in
the order of their numbers: waveform banks 0 to 3 (macros 0 to 3), kernel
library (4), reciprocal table (5), coefficient store (6) and output buffer
(7). The waveform banks keep their rule that no access starts in the second
cycle of a read, so one idle cycle follows every read of a bank, also
between the read and the write of one word. Their elements 1 to 4 then take
three cycles a word and element 5 takes two. The test detects, in every bit
of the array and of ``A_DOUT``, stuck-at and transition faults, address
decoder faults (a word that no address reaches, an address that reaches
two words, or two addresses that reach one word), and coupling faults
between two words in one bit position, of the inversion, idempotent and
state kinds. The alternating background adds state coupling between
neighbouring bits of one word, which needs the two bits at opposite values.
It does not test the functional port's input pins, which only the macro's
own multiplexer connects to the array, the bit masks, or data retention.

The kit's datasheet allows no operation in the cycle before and the cycle
after ``A_BIST_EN`` changes, with ``A_MEN`` and ``A_BIST_MEN`` low. Each
macro's test therefore takes these cycles, as seen at its pins:

#. claim: the collar holds the functional enable low.
#. ``A_BIST_EN`` rises, with both enables low.
#. one idle cycle.
#. the March with the solid background, then with the alternating one.
#. one idle cycle.
#. ``A_BIST_EN`` falls, with both enables low.
#. the functional enable is held low for one more cycle.

A macro of W words thus takes 6 + 20 W cycles, or 6 + 30 W for a waveform
bank, and a whole test takes the sum over the eight macros plus 6 cycles of
start and end. The test runs at the core clock of the grade.

.. list-table:: Test time
   :header-rows: 1

   * - Product
     - Cycles
     - Time
   * - 32-window chip
     - 78,134
     - 488.3 us at 160 MHz, 651.1 us at 120 MHz
   * - 64-window derivative
     - 148,534
     - 1,237.8 us at 120 MHz

A start (``BIST_CONTROL`` bit 0 written as 1) is accepted only while no test
runs and the chip is idle: ``CONTROL.trigger_enable`` is 0, no window is
decided, being written or waiting for its descriptor, ``STORED_WINDOWS`` is 0,
the solver is idle, every word written to the output buffer has been read,
and the framer has no frame on the link and no word queued. Otherwise the
start is refused: ``BIST_STATUS.refused`` is set and nothing else changes.
An accepted start clears ``done``, ``refused`` and the eight fail bits, takes
the injection field of the same write, and sets ``running`` from the next
cycle for exactly the cycles of the table. ``done`` is set as ``running``
falls. The ``busy`` pin follows ``running`` one cycle later, so it is high for
exactly the test's cycles (``STATUS.busy`` still shows the full queue only).

While the test runs, it owns the memories, and the functional side is held
off:

* no window opens, whatever ``CONTROL`` holds. A write of ``CONTROL`` is
  stored and reads back, and takes effect when the test ends.
* ``TABLE_DATA`` accesses are dropped: neither table is accessed,
  ``TABLE_ADDRESS`` does not step, and a read returns 0.
* a second start is refused (``refused`` set, the test goes on).
* ``CLEAR`` acts on the counters and ``STATUS.link_paused`` as always and
  leaves the test alone.
* no frame is sent, since none is stored.
* every register can be read, and the settings written, as usual.

A reset (``rst_n``) ends the test at once and returns every register to its
reset value. A test that runs to its end leaves the alternating background
with the value 0 in every word (0xAAAA in a 16-bit word), and one cut short
by a reset leaves the contents undefined. Either way the kernel library and
the reciprocal table must be loaded again before ``trigger_enable`` is set.
The queue and the output buffer are empty, and slots, buffer words and N(S)
go on from where they stood. The coefficient store holds no descriptor of a
stored window, and the solver's first sweep reads no stored coefficient, so
its contents do no harm.

The test's registers sit behind clock gates that are closed while it is
idle, and both gates are also open while the core's reset is low. On
silicon the asynchronous reset alone would clear them. The gates are opened
for simulation, which applies an asynchronous reset only at its edge or at
a clock edge: from a random start the core's reset, which comes from a
synchronizer, can already be low, so with the gates closed those registers
would keep random values and ``BIST_STATUS`` would read random bits. Giving
the reset an edge from the testbench instead was tried in release 5.1 (the
pin high for a few ``clk`` edges, then low, or starting at X). It did not
serve: the edge reaches only the synchronizer, and from random starts both
simulators still tripped the collars' assertions in some seeds. The RTL is
therefore kept as it is, and the gates cost nothing in operation, since the
core's reset is low only at power-up and on request.

The kit's SRAM model never fails, so ``BIST_CONTROL`` has an
injection field that lets a test raise each fail bit. With bit 4 set, every
compare of the macro numbered by bits 3:1 expects the complement of the
written data, so a good macro raises its own fail bit at its first read and
no other bit.

Size
----

``LANES`` is set to 8 after the first full-size synthesis at the slow
corner, which counted the cells below (runs/first_synthesis.rst). About
1,280 cells go with each lane, so four lanes would give about 24,900 cells
and sixteen about 40,300, and eight is the value nearest the planned 31,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - solver: lanes, ring, adder tree, projection, kernel flops, control
     - 20,276
   * - front end: baseline, stitcher, trigger
     - 4,836
   * - ADC capture and FIFO
     - 1,070
   * - register file and SPI
     - 1,504
   * - link framer
     - 772
   * - hit writer
     - 496
   * - coefficient and waveform stores
     - 600
   * - tables, output buffer, clock, reset and test logic
     - 515
   * - total
     - 30,069

The operand registers added to the lanes for timing bring the count to
30,425. In release 2.0 clock gates take the place of most enable
multiplexers, and the chip synthesizes to 28,000 cells (runs/rtl_freeze.rst).
Release 3.0 adds the solver's extra pipeline stage, the copies of the ring
commands, the waveform ports' second read flag and the held write, and
synthesizes to 28,920 cells.

Release 5.0 adds the memory test. Synthesis at the slow corner counts its
cells as below, before the flops become scan flops. The 32-window chip
then synthesizes to 29,879 cells (523,147 um2) against release 4.0's
28,874 (503,294 um2), and the derivative to 30,118 cells.

.. list-table:: Memory test, 32-window chip
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - sequencer ``memory_bist``
     - 276
     - 4,644
   * - collar of each waveform bank (512x16)
     - 59
     - 1,765 to 1,771
   * - collar of the kernel library, reciprocal table (256x16)
     - 55
     - 1,569, 1,571
   * - collar of the coefficient store (64x64)
     - 134
     - 2,249
   * - collar of the output buffer (256x32)
     - 85
     - 1,803
   * - total
     - 841
     - 18,908

The rest of the difference comes from the functional ports' hold-off gates,
the register file's new registers, the idle condition, and synthesis
itself, which moves the unchanged units by up to 150 cells.

Floorplan
---------

Data flows from the southwest to the centre and out to the east, and the
floorplan follows it. The south row holds, from the west, the four waveform
SRAMs and the kernel library, mirrored (MX) so that their pins face north.
The north row holds, from the west, the coefficient SRAM and the reciprocal
table in R0, pins facing south, and leaves the northeast corner free for the
clock entry. The output buffer sits in the middle of the east edge, between
the hit writer and the link pads. SRAMs stay in R0 or MX so that their
Metal4 supply pins run upright under the Metal5 straps of the macro grid.

ADC capture and its FIFO sit in the southwest corner above the first
waveform SRAM. The low-gain bits and ``adc_clk`` reach it over the SRAM row
on Metal5 and TopMetal1, which the SRAMs leave free. The front end lies above
the west half of the south row, the solver in the centre, and the hit
writer, framer, SPI and register file along the east edge. The residual ring
and the lanes form one group in the centre with its own placement region and
a lower target density, because the ring's fanout to the lanes is the
densest wiring of the chip.

The core is sized from the synthesized area at 54% utilization, macros
included, which gives about 1,300 um on a side. With 180 um I/O cells, bond
pads and the seal ring the die is about 2,000 um square, which fits 16 pad
slots of 80 um on each side. From release 5.0 the memory test's cells and
their scan flops give a core of 1,348 x 1,349 um and a die of 2,070 um
(2,051 um before), inside the 4,450,000 um2 that the package allows.

Clock gating
------------

Most registers take their clock through a latch-based gate
(``sg13g2_slgcp_1``) that opens only in the cycles in which they load.
Synthesis turns every register enable of six bits or more into such a gate,
with at most 32 bits behind one, and the RTL gives enables to banks that
load in only some cycles:

* the SRAM ports load the address only with a request and the write data
  only with a write, so an idle macro sees no toggles, and the output
  register loads only at the end of a read's access (the edge after the
  read, or the second edge after it for the waveform banks) and holds that
  word until the next one;
* the solver's lanes load their operands in the issue cycles of an update
  (4 of its 12 cycles), their products one cycle later, the head values of
  the residual pass only in that pass, and the selects in the cycle before
  each issue and through a window load or a stall, so a lane holds still
  between windows.

Where an enable is too narrow for synthesis, the RTL places the gate: one
for the window queue's slot records, which change only when a slot is
allocated or released, and one for each ADC FIFO entry, written once in
eight pushes. The solver's ring, kernel taps and projection fields had
their gates already.

Every gate takes ``scan_en`` as its test enable, so all gates are open in
scan shift and the chains shift through every register. A gate's enable is
timed as a clock-gating check against the clock at the gate. Of the 5,572
registers of release 2.0, spare flops included, 5,165 are behind a gate
(runs/power.rst).

Clock tree
----------

The clock enters at the northeast corner, while most sinks (ADC capture,
waveform SRAMs, front end and ring) lie to the west and south. A trunk of
large buffers on a non-default rule runs from the clock pad to the centroid
of the sinks, and the tree below it is balanced under a skew bound. The
tree is built of the two smallest buffers that drive a cluster of eight
sinks (``sg13g2_buf_2`` and ``sg13g2_buf_4``), which keeps its power low,
and each clock gate is placed at the centroid of its registers. SRAM
clock pins are balanced with the flip-flops. The estimated insertion delay
is about 2.6 ns against the 3.5 ns target. The ring, the pre-trigger line and
the scan chains are shift registers whose neighbours share leaf buffers, to
keep hold repair small.

The input pads pass a falling edge about 0.57 ns later than a rising one at
the slow corner. The SPI shift-out registers, which take the falling edge of
``spi_sclk`` (or of ``clk`` in test mode), therefore hang on inverters fed
straight from the SPI clock multiplexer's output, skipping the tree's
buffers, which puts them within the skew target of their domain. In scan
shift both clock multiplexers pass ``clk``, and their branches must then
overlap the main tree. Each multiplexer keeps the drive of its cell in the
RTL and takes its ``clk`` input from the trunk net that gives the best
overlap.

Spare cells
-----------

About 1% of the standard-cell area is left as spare gates for metal-only
changes: groups of two NAND, two NOR and two inverters, a multiplexer, a scan
flip-flop and a clock buffer, with their inputs tied low. Each unit of 100
cells or more gets groups in proportion to its cells, placed at the middle of
equal parts of its area, so that a change in any unit finds spares within
about 200 um. The spare flip-flops hang on the core clock and stay out of the
scan chains.

Power
-----

Each core supply pad feeds a core ring on TopMetal1 and TopMetal2. The grid
has Metal1 rails, vertical TopMetal1 straps and horizontal TopMetal2 straps,
with Metal5 straps across each SRAM's Metal4 supply pins. TopMetal2 lines
wider than 5 um keep 5 um apart where they run side by side for over 50 um.
Static IR drop is held to 3% of each rail at the sustained workload's power.

At the typical corner and 160 MHz the chip draws at most 45.6 mW in the
sustained workload, and at most 42.0 mW in a low-rate workload (single
photons at 5 kHz on the same pedestal and noise). Both limits are release
2.0's figures at 120 MHz (32.54 mW and 30.01 mW) scaled by the clock, plus
5%. At 120 MHz the limits are release 2.0's figures plus 5%, 34.2 mW and
31.5 mW. The link pads take about 19 mW of either at 120 MHz, since ``link_clk``
and the flag fill toggle at 60 MHz whatever the hit rate. At 160 MHz they
toggle at 80 MHz, and all pads take 25.1 mW of the sustained workload's
43.2 mW (run s32a). The
figures of each release are in runs/power.rst.

The 64-window derivative
------------------------

Positions that see bursts of pulses (afterpulse trains, showers,
light-injection calibration) lose windows when the 32-slot queue is full,
and link time when the output buffer fills during a pause. The derivative
``unfolder_chip_w64`` doubles both, with the same pins, pad order, function
and registers otherwise. It is built from the same RTL: one define,
``UNFOLDER_W64``, which only its design description sets, chooses the number
of slots (32 or 64) and the buffer depth (256 or 512) in the RTL package,
and every width and address follows from those two. The same define picks
the SRAM wrapper of each bank, of the coefficient store and of the output
buffer, and names the top module. We use a define rather than a top-level
parameter because a generate block around an instance adds a scope to its
name, which would rename the 32-window chip's instances and leave its
timing exceptions matching nothing. The 32-window chip's netlist and layout
stay those of release 3.2.

.. list-table:: Differences of the derivative
   :header-rows: 1

   * - Item
     - 32-window chip
     - Derivative
   * - top module and cell
     - ``unfolder_chip``
     - ``unfolder_chip_w64``
   * - waveform banks
     - 4 x RM_IHPSG13_1P_512x16_c2_bm_bist, 32 slots
     - 4 x RM_IHPSG13_1P_1024x16_c2_bm_bist, 64 slots
   * - coefficient store
     - RM_IHPSG13_1P_64x64_c2_bm_bist, descriptors at 32 + slot
     - RM_IHPSG13_1P_256x64_c2_bm_bist, descriptors at 64 + slot
   * - output buffer
     - RM_IHPSG13_1P_256x32_c2_bm_bist, 256 words
     - RM_IHPSG13_1P_512x32_c2_bm_bist, 512 words
   * - ``busy``
     - all 32 slots held
     - all 64 slots held
   * - ``STORED_WINDOWS``
     - 0 to 32, bit 6 reads 0
     - 0 to 64
   * - header 0, bit 23
     - 0
     - slot bit 5
   * - ``ID``
     - 0x5A35 (0x5A31 before release 5.0)
     - 0x5A65 (0x5A64 in release 4.0)
   * - core clock
     - 160 MHz, or 120 MHz
     - 120 MHz only

The derivative has no 160 MHz grade. The 512x32's clock to DOUT is 6.38 ns
at the slow corner before OCV, over the 6.25 ns period, and its read is a
one-cycle path like the other single-port reads. At 8.333 ns it leaves about
1.3 ns for the skew, the register's setup time and the uncertainty. The
1024x16 banks (7.12 ns) keep the two-cycle read of the 512x16, and the
256x64 has the 64x64's access time.

.. list-table:: Derivative's new memories
   :header-rows: 1

   * - Instance
     - Macro
     - Size, um
     - Clock to DOUT, slow / fast
     - Read path
   * - 4 x waveform
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 236.8 x 336.46
     - 7.12 / 2.62 ns
     - 2 cycles
   * - coefficients
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 5.15 / 1.88 ns
     - 1 cycle
   * - output buffer
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 6.38 / 2.34 ns
     - 1 cycle

Every target of the Targets section holds for the derivative at 120 MHz
(8.333 ns at the slow corner with 5% OCV, in both modes), with the 120 MHz
grade's power limits of 34.2 mW sustained and 31.5 mW low-rate. Its die is
square and sized as the chip's is, at 54% start utilization. The larger
macros add about 210,000 um2 and the logic about 15,000 um2, so the die
grows from 2,051 um to 2,198 um on a side (core 1,478 um), with the same
pads, pad order and edges. From release 5.0 the memory test's cells take it
to 2,214 um (core 1,493 um).

The floorplan follows the same data flow. The south row holds the four
banks alone, pins facing north, under the ADC capture and the front end.
The banks are now 336 um tall against the tables' 119 um, so the kernel
library moves to the north row, beside the coefficient store and the
reciprocal table, where its read registers sit at its pin edge next to the
solver instead of 227 um above its pins behind the taller banks. The
output buffer keeps the middle of the east edge, and the northeast corner
stays free for the clock entry, whose trunk is one buffer longer. The east
edge region is sized at a density of 0.5 over its height, since the buffer
takes 211 um of it, and the hold repair works to a margin of 0.15 ns,
which keeps the output buffer's write data off the fast corner's limit.
The derivative's synthesized netlist has 29,288 cells, with 3% more logic
area than the 32-window chip synthesized at the same clock, for the larger
window queue and the wider pointers.
