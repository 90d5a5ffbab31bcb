Verification
============

The chip is verified at its pins by one self-checking testbench,
``unfolder_tb``, which holds ``unfolder_chip`` once as ``dut`` and drives it
as the board would. An ADC source streams a case's samples at half the core
clock's rate a little after each falling edge of ``adc_clk``, which is 80 MS/s
at the 6.25 ns that the 160 MHz grade's sign-off gives the bench
(``+period_ns``, the first clock of design.json) and 60 MS/s at the 8.333 ns
of the 120 MHz grade's (designs/unfolder_chip_120.json), an SPI master loads
settings and tables at 20 MHz (1 MHz in part of the ``spi`` run), and a link
receiver decodes the HDLC frames, checks their FCS, address and N(S), and
compares every header and hit word with the windows of the reference model.
Nothing inside the chip is read.

Each case is three vector files in ``tests/cases/``: the samples, the
register script, and the windows that the model expects. ``tests/gen_cases.py``
writes all of them from the reference model. A run is selected by ``+test``
and ``+seed``. The seed draws the phase of ``adc_clk`` against ``clk``, the
ADC data delay, the start jitter of SPI transfers and the phases of resets.
A run prints ``BENCH PASS`` as its last line only if no check failed, and a
watchdog ends it otherwise (1.5 ms of simulated time, 3 ms for
``full_store``, ``spi``, ``link_pause`` and ``resets``, and 4 ms for
``busy``).

This document describes the bench of releases 1.1 to 3.2, which was the
locked copy that the sign-off command compared until release 4.0 unlocked
it for the derivative (The 64-window derivative, below): release 1.1 added the
checks of ``STATUS.link_paused``, the ADC FIFO overflow and SPI at 1 MHz,
and releases 2.0 and 3.0 changed no line of it. Release 3.0 runs it at
6.25 ns and regenerated three of its cases (Cases of release 3.0, below).
It passes 16 of 16 items at 6.25 ns, and from release 3.1 the 120 MHz
grade's sign-off runs it at 8.333 ns as well, where it passes 16 of 16
items; CI runs it at both periods. Beside it under ``tests/`` stand the power
bench (Power, below), the unit tests of the logic that release 2.0 added
for its clock gates and of release 3.0's two-cycle waveform reads (Unit
tests, below), and a proof of those reads (Proof of the waveform reads,
below).

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Check
   * - frames
     - FCS residue, address, N(S), the header and every hit word are compared
       with the model's window of the same timestamp. A window may be
       skipped only where the run allows drops, and the next frame must then
       carry the ``dropped`` flag.
   * - ``link_clk``, ``link_data``
     - ``link_data`` changes only at falling edges of ``link_clk``, which is
       high for one ``clk`` period and low for at least one. Both are low in
       reset, and the first octet after it is 0x00, followed by flags. A
       pause starts only at an octet boundary, after at most four rising
       edges once ``link_ready`` has fallen, and the link resumes within six
       cycles of its rise.
   * - ``spi_miso``
     - Low outside the data bits of a read and while ``spi_cs_n`` is high.
   * - ``busy``
     - Low in reset and in the first ``clk`` cycle after it. Every high and
       every low level lasts at least 8 ``clk`` cycles, and rises are timed
       against the samples (below).
   * - ``STATUS``
     - Every read is compared in all 16 bits: ``busy``, ``settled``,
       ``fifo_overflow`` and ``sets_in_use`` with what the run has done,
       ``link_paused`` with its prediction from the pins (below). In
       ``reload``, where windows of both sets are pending, ``sets_in_use`` is
       checked against the sets that may be in use instead.

The ``busy`` levels are counted in rising edges of ``clk``, with the pin
sampled before each edge acts, from the first edge in reset onwards. A high
level that a reset cuts short is not judged. A rise that ends a low level of
more than 8 cycles was not held back by the minimum, so it comes one cycle
after the queue filled, which is when a window's first sample was written.
Samples reach the core exactly two ``clk`` cycles apart, so such a rise must
come the same number of cycles after the first sample of its window was put
on the ADC bus. The bench learns that delay from the first such rise of a
stream and requires it of every later one.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Checks beyond those of every run
   * - ``workload``
     - Ten pulses of one to four photons on a pedestal of 200, threshold 40.
     - Register defaults after power-up, frame spacing and
       ``UPDATE_CYCLES`` against the update bound (below).
   * - ``stitch``
     - Pulses from below saturation to low-gain clipping at gain ratios
       0x380 and 0xC40, with a reset between the two cases.
     - Stitched and saturated windows, and the first SPI access four cycles
       after reset.
   * - ``spi``
     - Every writable register at both ``spi_cs_n`` hold times over the
       phase of ``clk``, writes elsewhere between write and read, read-only
       and unused addresses, table words across the wrap of each table, then
       every writable register, three table words and ``STATUS`` at 1 MHz,
       and transfers begun in reset or running across one.
     - Every read value. A transfer touched by reset is ignored whole.
   * - ``link_pause``
     - The directed tests of ``STATUS.link_paused`` (below), then
       ``link_ready`` pulsed low at random, with chip address 0x7E and
       timestamps that need escape pairs.
     - ``link_paused`` as below. Pauses reached in flag fill, in frames and
       inside escape pairs.
   * - ``reload``
     - Set 1 loaded under traffic, then ``set_select`` switched to it.
     - ``STATUS.sets_in_use`` against the sets of the pending windows, before
       and after the switch and while set 1 is alone.
   * - ``full_store``
     - ``link_ready`` low from the start and dense photon trains that fill
       the output buffer and all 32 slots, then the link released.
     - The pin, ``STATUS`` (0x0103, since a link that has not run since
       reset sets no ``link_paused``) and 32 ``STORED_WINDOWS`` seen
       together, the solver stalled, no frame while paused, drops counted and
       flagged, and ``busy`` rising and falling.
   * - ``resets``
     - A random start state, then resets in mid-traffic stepped over four
       ``clk`` cycles of the FIFO's transfer, then an overflow of the ADC
       FIFO (below) and the ``status`` case behind it.
     - Defaults at power-up and after the last reset, the first SPI access
       four cycles after each reset, and the frames of each stream.
       ``fifo_overflow`` set until the next reset.
   * - ``resets_spi``
     - A random start state, reset stepped over the SPI command handshake,
       transfers cut by ``spi_cs_n`` and clocks past the end of a command.
     - No command survives a reset, and a cut transfer makes none.
   * - ``baseline``
     - A pedestal step of 90 codes under a threshold of 30.
     - ``MEAN_HG`` and ``MEAN_LG`` follow the step by the stuck rule.
   * - ``trigger``
     - A vetoed pulse, a continued window, photons in the edge columns and a
       second sync mark.
     - Windows and timestamps as the model gives them.
   * - ``busy``
     - The queue swept through short full and short not-full phases
       (below).
     - ``busy`` held at 8 cycles at least once high and once low, drops
       counted and flagged, and at least four rises timed.
   * - ``table_wait``
     - With the link held and the queue full, a ``TABLE_DATA`` read of the
       kernel library at each offset from 2 cycles before the solver's
       kernel copy to 2 cycles after it, at the run's SPI clock
       (``+spi_period_ns``, ``+spi_high_ns``), and two more at each offset
       whose dummy clocks are respaced so that the SPI side loads half a
       cycle before and half a cycle after the word's load that the
       arbiter gives.
     - Every word read at the run's SPI clock. The reads half a cycle
       early return 0 and those half a cycle late the word, so the wait is
       32 cycles less the offset inside the copy and none outside it, and
       the word is loaded at most 41 ``clk`` cycles after the last rising
       edge of the first octet.
   * - ``baseline_stuck``
     - ``BASELINE_STUCK`` at 65,535, the largest setting, with the trigger
       off: a pedestal of 1,000 and 500 codes, then a level 2,000 and 1,000
       codes over it under a threshold of 30 and ``BASELINE_SHIFT`` 2.
       ``adc_clk`` is stopped after 65,534, 65,535, 65,536 and 65,540
       samples at the level have reached the core.
     - ``MEAN_HG`` and ``MEAN_LG`` at each stop against the specification's
       update rule run on the same samples: held through the 65,534th
       sample over the threshold and moved by the 65,535th. The values
       after the 65,536th and the 65,540th need every later sample to
       update the means, as the ``above`` counter's saturation at 65,535
       gives.

``table_wait`` is not on sign-off's list of runs, whose runs share a
40 s budget. ``make bench-table-wait`` runs it in the simulator for the
32-window chip at 120 and 160 MHz and for the derivative at 120 MHz, with
50 ns SPI periods and 20 ns high times. At 120 MHz the word came at most
39.94 ``clk`` cycles after the first octet's last rising edge, at least
87.2 ns before the SPI side loaded it (170.4 ns at 160 MHz), and ``make
bench-table-wait-bad`` fails as it must at 25 MHz with a 12.5 MHz SPI
clock, where the dummy octet lasts 16 cycles (run tw54).

``baseline_stuck`` is not on sign-off's list either, since the
derivative's list already holds the twelve runs that sign-off takes at
most, and with 65,541 samples at the level the run takes 141,386 ``clk``
cycles at 120 MHz and 144,758 at 160 MHz. ``make bench-baseline-stuck`` runs it in the simulator for the
32-window chip at 120 and 160 MHz and for the derivative at 120 MHz, 11 s
to 13 s each.
``make bench-baseline-stuck-bad`` runs it on two copies of the RTL, each
with a planted fault (tests/faults): the ``above`` counter saturating at
65,534 leaves ``MEAN_HG`` at 1,000 after the 65,535th sample, and the
counter wrapping to 0 after 65,535 leaves it at 1,500 after the 65,536th,
where the rule gives 1,500 and 1,875. Both fail as they must (run bs55).

Every run but ``spi``, ``table_wait`` and ``baseline_stuck`` ends its last
case by draining the queue and reading ``STORED_WINDOWS`` (0), ``SOLVED_WINDOWS``,
``SENT_FRAMES`` and ``DROPPED_WINDOWS`` against the frames that arrived,
``STATUS``, the counters and ``STATUS`` after a ``CLEAR`` of bit 0, and
``STATUS`` after one of bit 1.

Cases of release 3.0
~~~~~~~~~~~~~~~~~~~~

Three cases were placed for release 2.0's sample rate and window time and
failed at 6.25 ns. ``tests/gen_cases.py`` regenerated them, and every other
case comes out unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Change
   * - ``reload``
     - The bench loads set 1 over SPI at 20 MHz, which takes about 7,800
       samples at 80 MS/s and 5,900 at 60 MS/s from the load's marker.
       The switch to set 1 now comes 10,000 samples after that marker
       (7,500 before), and six windows of set 0 (four before) go ahead of
       the load, so that three are still pending at the switch.
   * - ``full_store``
     - The three windows after the link is released come 16,000 samples
       after the last single photon (9,000 before). The bench releases the
       link 3,600 to 3,800 samples after that photon, and the solver frees a
       slot about every 3,140 samples, so four slots are free when they
       arrive. None is dropped, and the first carries the ``dropped`` flag.
   * - ``busy``
     - The sweep is placed by release 3.0's release times (The busy sweep,
       below).

Sustained workload
------------------

The ``workload`` run measures throughput from the frames alone. For each
frame the bench knows from the model when its window was complete in the
store (the cycle of its last sample plus 40). Where the next window was
already complete when a frame started, the solver had work waiting, and the
time to the next frame's start is one window of the solver. The longest of
these intervals is printed as ``FIGURE window_cycles`` and must stay within
6,400 cycles (scaled by 8 + 32 / ``LANES`` over 12), and at least four such
intervals are needed. ``UPDATE_CYCLES`` must be nonzero and at most
8 + 32 / ``LANES``. In run bench_final (below) the figures were 8 lanes, 11
cycles an update and 5,768 cycles a window. With release 3.0's RTL the
bench reports 8 lanes, 12 cycles an update and 6,284 cycles a window, at
6.25 ns and at 8.333 ns alike. The sign-off goal multiplies the window
figure by the period, which must give at most 40,000 ns
(39,275 ns in run s30g).

The busy sweep
--------------

The queue is full only while all 32 slots are held, and the solver frees
one slot each time it reads a window. On release 3.0's RTL the first
release comes 195 ``clk`` cycles after the first window's first sample is
written, counted from the cycle that allocates its slot, and the later ones
6,281 cycles apart while windows are waiting. Both were measured on the
window queue's allocations and releases in the ``busy`` run at 6.25 ns and
at 8.333 ns, eight lanes (on release 2.0's RTL they were 194 and 5,768).
The ``busy`` case fills 31 slots behind the solver with 32 windows of one
photon. Then one window arrives in each solver period, about 2 cycles
earlier against the release each time, so the queue is full for 1, 2, 5, 7
and 11 cycles in turn. The steps are uneven because the period is odd:
every second release falls between two samples, and its window comes a
cycle earlier than the nominal step. One window between two releases makes
the queue full for good, and the sweep then runs back with two windows in
every period. The first leaves the queue short of full for 1, 4, 5 and 8
cycles once it comes after the release, one comes in the cycle of the
release and is dropped, and the second refills the queue where the first
was dropped.

The trigger's writes take precedence over the solver's reads of the store.
The sweep's seventh and eighth windows arrive 6 and 9 cycles ahead of their
releases, while the solver loads a window, and each delays its release and
every later one by a cycle (measured in the same runs). The generator
therefore places the second half of the sweep 2 cycles later.

In release 3.0's bench run the ``busy`` run reported
14 rises and 14 falls, the pin held for exactly 8 cycles four times high and
four times low, and 10 rises all 41.33 cycles after the first sample of
their window,
and ``full_store``
3 rises and 3 falls, none held, all 40.94 cycles after the first sample of
their window (run s30g).
In release 1.1's run bench_final the ``busy`` run reported 13 rises and 13
falls, the pin held for exactly 8 cycles four times high and four times
low, and 9 rises all 41.41 cycles after the first sample of their window,
and ``full_store`` 4 rises and 4 falls, none held, all 41.02 cycles after
their window's first sample. No other run fills the queue.

The sweep depends on those two release times. If the solver's timing
changes, the ``busy`` run fails on its count of held levels rather than
passing without short phases, and the figures in the generator must be
measured again.

Link pause status
-----------------

The bench predicts ``STATUS.link_paused`` from the pins. The link monitor
keeps a copy of the chip's two-flop ``link_ready`` synchronizer, and the
copy takes the same ``clk`` edges as the chip's because the bench changes
``link_ready`` at least an eighth of a period away from every ``clk`` edge. A pause cycle is then a
``clk`` cycle, after the first rising edge of ``link_clk`` since reset, in
which ``link_clk`` is low at an octet boundary and the copy is low. The
monitor counts these cycles. A reset or a write of ``CLEAR`` with bit 1
makes the prediction 0, and any later pause cycle makes it 1. The chip takes
a command up to eight cycles after its last SPI clock and fetches read data
somewhere inside the read, so a pause cycle during a clearing write leaves
the prediction open until the next pause, and bit 3 of a read during which a
clear bit may have been set is not compared. Only the random stimulus of
``link_pause`` and the sweep of ``CLEAR`` against a pause (below) meet these
cases. The directed tests state their own expected value as well, and the
bench fails where the prediction is not open and disagrees.

The directed tests run at the start of ``link_pause``, mostly in flag fill
with the trigger off. Their frames come from the ``status`` case, six
windows under chip address 0x7E, so that every frame starts with an escape
pair.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Stimulus
     - Check
   * - first access four cycles after power-up, after a reset with the bit
       set, and after a reset with ``link_ready`` low
     - ``STATUS`` reads exactly 0x0100. The read's command octet ends
       0.4 µs after the release and the core takes it within eight ``clk``
       cycles, so the read fetches its data within 0.5 µs. ``settled``
       cannot rise within 0.8 µs at 6.25 ns, or 1.1 µs at 8.333 ns (sample
       0 comes with the third ``adc_clk`` edge, and 64 samples follow), so
       the two cycles in which the framer waits for the synchronizer after
       reset are judged too.
   * - one cycle of low synchronized ``link_ready`` in each of the four
       cycles of an octet, timed from the ``link_clk`` edge of its high
       nibble
     - Only the cycle at the octet boundary, with ``link_clk`` low, is a
       pause. It holds ``link_clk`` low for exactly one more cycle and sets
       the bit. The other three change neither.
   * - reads, and writes of 0xFFFF to ``SCRATCH``, ``STATUS`` and the
       unused addresses 0x1C, 0x2C and 0x4C
     - The bit stays set.
   * - ``CLEAR`` with 0x0001, 0x0002 and 0xFFFE
     - Bit 0 alone leaves the bit, bit 1 clears it.
   * - ``link_ready`` low at the pad for five cycles, from each of the four
       phases of an octet
     - The bit is set each time.
   * - a clearing write against a one-cycle pause (below)
     - 0 for a pause before the write's cycle, 1 for one in it or later.
   * - the ``status`` case, with one pause in each of four frames, two
       aimed at escape pairs and two at frame octets
     - The bit is cleared before and reads 1 three times after. At least
       one pause of each kind must land (two and two in bench_final).
   * - the same, after the last frame
     - ``CLEAR`` bit 1 leaves ``SOLVED_WINDOWS``, ``SENT_FRAMES``,
       ``UPDATE_CYCLES`` and ``WINDOW_CYCLES``. The final checks then see
       bit 0 leave ``link_paused`` set.
   * - ``link_ready`` low from reset for 1,000 cycles, then high
     - ``link_clk`` does not rise and the bit stays 0, also once the link
       runs. The first pause after that sets it.

The order of a clearing write and a pause in the same ``clk`` cycle is fixed
inside the chip, but seen from the pins the cycle of the write is only
known to within eight cycles. The bench therefore starts the write a
quarter period after a ``clk`` edge S with no jitter, so that every edge of
the transfer keeps clear of ``clk``'s edges and the last rising
``spi_sclk`` edge falls between S + 188 and S + 189 at 6.25 ns (S + 141
and S + 142 at 8.333 ns), since the transfer's length is fixed in ns. The
bench computes that edge from the period. It sets the bit with a pause,
then puts a one-cycle pause 3 cycles before to 10 cycles after the edge
that follows the last ``spi_sclk`` rise (S + 189, or S + 142), at an octet
boundary, and reads ``STATUS`` after the write. On the RTL the register
file's write strobe lies in the cycle that begins 2 cycles after that edge.
We measured this at 8.333 ns with a probe on the strobe in a scratch copy
of the bench, which reaches inside the chip as the committed bench may not.
The same probe saw the framer's pause in exactly the cycle that the bench
aimed at, for every offset. At 6.25 ns the sweep reads 0 up to offset 1
and 1 from offset 2, as at 8.333 ns, which places the strobe at the same
offset. So the bit must read 0 for offsets -3 to 1,
where the clear comes after the pause, and 1 from offset 2 on, where the
pause wins or comes after the clear. A chip in which the clear won would
read 0 at offset 2. A change of the SPI path that moves the strobe fails the
sweep too, and the offset must then be measured again, since the
specification bounds it only by the eight cycles.

Until release 1.1 the bench compared only some bits of ``STATUS``. The one
expected value that now differs from release 1.0, where the bit read 0, is
``link_paused`` after a pause: in ``link_pause`` every read after one
expects it set.

ADC FIFO overflow
-----------------

At the end of ``resets``, ``adc_clk`` runs at the frequency of ``clk`` for
100 cycles while the ADC bus holds the ``status`` case's constant first
sample, and then at half again. The core drains one sample every second
cycle, so about half of these samples find the FIFO full.
``fifo_overflow`` must then read 1 through two reads and a write of
``CLEAR`` with every bit set. The ``status`` case that follows must arrive
whole, its frames compared with the model as in every run. Its timestamps
count from the case's own sync mark, which comes after the loss, so a sample
lost from a window or between the mark and a window fails the run. The number of samples lost and which they
are depend on the pointer synchronizers, which the specification does not
fix, so they are not checked. After the next reset ``STATUS`` reads 0x0100
again.

Mutants
-------

In run s30g, the sign-off of release 3.0's layout, the mutant check caught
27 of 30 mutants drawn over all modules (one more proved equivalent and one
set aside) and 18 of 20 in control logic (three more proved equivalent),
against bars of 85% and 70%. Three survivors are release 2.0's (21, 28 and
31, below). The two new ones are in control logic:

* 101 inverts ``read_q`` in waveform bank 1's port, so its read register
  loads at every edge but the second after a read. The kit's model settles
  DOUT at the read edge and holds it, so the word is right by the time
  ``read_valid`` rises and the testbench cannot see it. Both the
  ``sram_port`` and the ``waveform_store`` unit tests fail on it when it is
  applied by hand, the latter on the register check.
* 106 leaves the solver control's count of ring shifts ``shifted`` out of
  the reset. The count is cleared at the start of every window before it is
  read, and the load cannot complete until the window's kernel and
  reciprocal have arrived, whose flags are reset, so no output shows it.
  Applied by hand, it passes the unit tests and the four-state reset check.

The rest of this section is release 2.0's.

In run record20 (below) the mutant check caught 27 of 30 mutants drawn over
all modules, where 26 are needed, and 20 of 20 in control logic. The RTL
changes of release 2.0 moved the draw. Five more mutants were proved
equivalent and replaced (a lane's ``issue`` forced on in two lanes, the
framer's escape clear, the control's ``accumulate`` strobe held longer
than it is read, the hit writer's state match), and one was set aside as a change of an idle SRAM's pins (the
coefficient store's ``A_MEN`` held high). The three survivors are not seen at
any port with the behaviour that the specification defines.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - #
     - Change
     - Why no specified output shows it
   * - 21
     - the second flop of the ``veto`` synchronizer is never reset
     - Whether the flop is clocked through reset or holds its value, it
       takes the reset first stage at the next ``clk`` edge, so it differs
       at most until the first edge after reset. No window can open then,
       since ``trigger_enable`` is cleared by the same reset and the
       baseline needs 64 samples to settle.
   * - 28
     - bit 0 of the ``busy`` stretcher's count, in the multiplexer after
       its decrement, stuck at 1
     - Read as the count sticking at an odd value, ``busy`` would stop
       following the queue, which the bench's level checks see, so the
       multiplexer as the check's reader builds it must act otherwise. The
       unit test ``level_stretcher`` fails on the change as we read it; the
       check's own mutant was not reproduced.
   * - 31
     - the ADC domain gets no clock in test mode (the clock multiplexer's
       test input stuck at 0)
     - With ``test_mode`` high only scan shift and capture are defined
       (specification, Test mode), and the bench holds ``test_mode`` low.
       The scan shift check of the routed netlist shifts through the ADC
       capture's flops, where a dead clock would show.

The mutants in the new logic and near it were also applied by hand to
copies of the RTL and run against the unit tests (Unit tests, below): the
lane's ``issue`` forced on (7) fails ``solver_lane`` ("multiplicand_q loaded
outside an issue"), the idle SRAM enable held high (29) fails
``sram_port`` ("A_MEN 1, no request"), and the escape clear, the
``accumulate`` strobe and the hit writer's state match fail
``link_framer``, ``solver_control`` and ``hit_writer``. No bench run is
changed by them, except as the specification allows.

Release 1.1's draw (runs mutants_final and eco_record) caught 26 of 30 and
20 of 20, with survivors 21, a lag of the FIFO's read pointer by one
cycle, 31 and a parity of the ``busy`` stretcher's idle check; a second
draw (``--seed 2``) caught 27 of 30 and 19 of 20, and its survivors were
not examined.

Unit tests
----------

Ten self-checking benches under ``tests/unit`` (``make unit-tests``, about
a second in all, four-state) test the logic that release 2.0 gates and the
waveform store's two-cycle reads of release 3.0, each against a model of
its own, and the neighbours of the mutants above. The waveform store's
bench runs ``clk`` at 6.25 ns. The others keep the clocks they were
written with, ``clk`` at 8.333 ns and the FIFO's write clock at
16.667 ns, since in a simulation without cell delays the period does not
change what they check.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - What it checks
   * - ``async_fifo``
     - every word's order and content against a queue model, writes at
       60 MHz and reads at 120 MHz with a drifting phase, every pointer
       value and fill level, full at every entry (8,684 words, 4,165 pushes
       refused)
   * - ``sram_port``
     - reads, writes and idle cycles on the 64 x 64 SRAM against a memory
       model, the output register holding until the next read, a write then
       a read of the same word, resets in an access, and ``A_MEN`` low in
       every cycle without a request
   * - ``window_queue``
     - every output in every cycle against a model, allocate and release in
       one cycle at every fill level, allocates refused while full, and a
       reset low from the start with no falling edge
   * - ``solver_lane``
     - all eight lanes: every product and ring write against a reference,
       taps masked past sample 63, and every register held while the lane is
       idle
   * - ``test_mode``
     - the core in test mode: each of its 53 RTL clock gates passes every
       edge with its enable low while ``scan_en`` is high, and blocks with
       ``scan_en`` low
   * - ``level_stretcher``, ``link_framer``, ``hit_writer``, ``solver_control``
     - the ``busy`` stretcher's held levels, frames decoded from the
       framer's pins with FCS and escapes, windows committed by the hit
       writer while the buffer is full, and the solver's strobes step by
       step against the update schedule of 2G + 8 cycles
   * - ``waveform_store``
     - the four banks with the kit's 512 x 16 model, over 30,000 random
       cycles in which the trigger writes at most every second cycle,
       partly as whole windows stored one sample every second cycle with a
       request in every gap. Concurrent assertions check at each bank's
       macro pins that no access reaches the macro at the edge after a
       read, that DOUT does not change in the cycle before the load, and
       that the read-data register beside it loads only at the second edge
       after a read and then takes DOUT. A scoreboard of the four banks
       checks every word returned four cycles after its grant against the
       banks as they stood at the grant, that each write reaches its bank
       once, at the next edge or one later if it came in the cycle after a
       grant, and that a grant never comes with a write or a held write,
       in the cycle after a grant or without a request. The stimulus
       includes held writes to the word read and to others, reads of words
       just written, and resets in mid-read and with a write held, each
       with a coverage goal

The counts in the table are those that the benches printed in
``make unit-tests`` at the release 3.0 commit, where ``waveform_store``
printed 7,883 grants, 28,706 words checked and 11,235 writes, 6,556 of
them held.

``make unit-tests-bad`` plants five faults, each as a one-line edit of a
copy of one RTL file, and each bench must fail with the message named:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Failure
   * - the waveform read-data register loads at the first edge after the
       read
     - ``waveform_store``: "read-data register loaded at an edge that is
       not the second after a read"
   * - waveform reads granted in consecutive cycles
     - ``waveform_store``: "macro accessed at the edge after its read"
   * - ``read_valid`` three cycles after the grant
     - ``waveform_store``: "read_valid 1, no grant 4 cycles ago"
   * - a trigger write in the cycle after a grant sent straight to its
       bank
     - ``waveform_store``: "macro accessed at the edge after its read"
   * - a FIFO whose entries are all clocked on every push, which passes 9
       of the 11 bench runs
     - ``async_fifo``: "word 0 reads 1937d36, 0552327 written"

The early load and the write sent straight to its bank return the right
words in simulation, because the kit's model settles DOUT at the read edge
and keeps it through a write. Only the assertions see them.

Proof of the waveform reads
---------------------------

``tests/formal`` proves the rules at the macro pins for any inputs by
k-induction (``make formal-tests``), assuming only that the trigger never
writes in two consecutive cycles, which the RTL also asserts. The waveform
store is proven with each macro replaced by a free model, whose DOUT takes
any word at a read and holds otherwise, and the registers start from any
state with reset asserted in the first cycle. The assertions say that no
access reaches a bank's macro at the edge after a read, that DOUT does not
change in the cycle before the load, that the read-data register takes
DOUT at the second edge after a read unless a reset comes between, and
that it holds at every other edge. Cover statements show in each bank a
load after a read, a held write landing at the load edge and a new read at
the load edge, and a held write (13 covers). ``make formal-tests-bad``
plants the early load, the consecutive grants and the write sent straight
to its bank, and each must fail on its own named assertion of the proof.
At the release 3.0 commit the proof passed with all 13 covers reached, and
the three faults failed ``load_only_after_read``, ``access_after_read``
and ``access_after_read``, at steps 5, 4 and 4.

Power
-----

The power bench (``tests/power``) runs the sustained workload or the
low-rate case on the final netlist and marks the window after setup. The
low-rate case (``lowrate``) has single photons at 5 kHz, one every 12,000
ADC samples, on the workload's pedestal and noise, with eight periods after
setup; its sample file holds one period and a loop word that plays it eight
times. A pass needs every expected frame. The toggles over the window,
read as activity on every pin, go into a power step at the typical corner
with the final layout's parasitics and the functional SDC's loads.
``make power-tb-workload`` runs the testbench's own workload run over its
whole length, as the sign-off command does, and gave 48.2236 mW on release
1.1's layout against sign-off's 48.2234 mW. The power step stops when more
than 0.1% of pins get no activity or a net driver has no parasitics, and
``make power-bad`` shows it stopping on the activity of another netlist and
on the parasitics of another layout. The power step runs at the period of
design.json's first clock unless it is given one, and the power bench takes
its period from the step. ``make checks`` runs the low-rate case at 6.25 ns
whatever that period is, and holds its figure to at most 42.0 mW, release
2.0's 30.01 mW at 120 MHz times 160 / 120 plus 5%. It fails on release
1.1's own figure of 45.29 mW at 120 MHz (``make check-power-lowrate-bad``).
``make check-power-lowrate-120`` runs the same case at 8.333 ns with the
120 MHz grade's constraints and holds it to at most 31.5 mW, release 2.0's
figure plus 5%; it fails on release 1.1's figure as well
(``make check-power-lowrate-120-bad``).

Faults planted in ``link_paused``
---------------------------------

For release 1.1, whose draw did not reach the new logic, we planted faults in it by hand,
in a scratch copy of the RTL where a plusarg selects each, and ran
``link_pause`` and ``resets`` with the bench of bench_final on every one.
The copy is not kept. The table gives the first failing check.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First failure
   * - a clear wins over a pause in the same cycle
     - ``link_pause``: "link_paused reads 0 after a clear with a pause 2 clk cycles after the write"
   * - ``CLEAR`` bit 0 clears the bit in place of bit 1
     - ``link_pause``: "CLEAR bit 0 alone: STATUS reads 0102, expected 010a"
   * - a write to any address with bit 1 set clears the bit
     - ``link_pause``: "write of FFFF to 16: STATUS reads 0102, expected 010a"
   * - the bit follows the pause and holds nothing
     - ``link_pause``: "one cycle of low link_ready 5 cycles after an octet: STATUS reads 0102, expected 010a"
   * - the bit resets to 1
     - both runs, ``link_pause``: "first access after power-up: STATUS reads 0108, expected 0100"
   * - the bit read as ``STATUS[4]``
     - ``link_pause``: "one cycle of low link_ready 5 cycles after an octet: STATUS reads 0112, expected 010a"
   * - the wait before the first rising edge of ``link_clk`` counts as a pause
     - both runs, ``link_pause``: "first access after power-up: STATUS reads 0108, expected 0100"
   * - the framer's record of the first ``link_clk`` edge is never reset
     - both runs, ``link_pause``: "first access after a reset with link_paused set: STATUS reads 0108, expected 0100"
   * - a pause between the two nibbles of an octet counts
     - ``link_pause``: "one cycle of low link_ready 3 cycles after an octet: STATUS reads 010a, expected 0102"
   * - a low ``link_ready`` counts while ``link_clk`` is high
     - ``link_pause``: "one cycle of low link_ready 2 cycles after an octet: STATUS reads 010a, expected 0102"
   * - ``fifo_overflow`` never reaches ``STATUS``
     - ``resets``: "after adc_clk ran at the rate of clk: STATUS reads 0102, expected 0106"
   * - mutant 22, for comparison
     - none, both runs pass

The 64-window derivative
------------------------

The derivative is built from the same RTL with the define ``UNFOLDER_W64``,
which its design description (designs/unfolder_chip_w64.json) sets for the
RTL and for the bench. The bench takes the slot count and the buffer depth
from the RTL package, names the top module by the same define, and expects
the derivative's ``ID`` (0x5A64) and header bit 23. For release 4.0 the
bench was unlocked. Its diff replaces the fixed 32 and 256 by the build's
values and adds the derivative's checks. On the 32-window chip every run of
design.json at 6.25 ns and of the 120 MHz grade's description at 8.333 ns
printed the same lines as the released bench (Verilator, the report lines
of the simulator itself aside), with the same ``FIGURE`` lines.

The derivative's twelve runs are the chip's eleven, driven by the build's
values, and one more, ``buffer``. Three of them store windows in slots 32
to 63 while others are solved and compare every frame with the model:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it shows in the derivative
   * - ``full_store``
     - ``full_store_w64``
     - all 64 slots held (``busy with 64 stored, STATUS 0103``), the next
       windows dropped (64 stored, 5 solved, 49 dropped), the dropped flag
       on the next stored window and ``DROPPED_WINDOWS`` at the end
   * - ``busy``
     - ``busy_w64``
     - the ``busy`` pin and ``STATUS.busy`` at 64 held slots, with the
       sweep placed by the release times measured on the 32-window chip
   * - ``buffer``
     - ``buffer_w64``
     - ``link_ready`` held low until the hit writer stalls with exactly 512
       words pending (windows of 122, 130, 130 and 130 words, the next one
       of 130), the solver stalled and the queue at 64; then the link is
       released and every frame's FCS, N(S) and words are checked across
       the address wrap from 511 to 0 and the pointers' own wrap; ``ID``
       read as 0x5A64
   * - every run
     - 
     - ``ID`` and the defaults after reset against the build's values

Each of these was seen to fail on a copy of the RTL with one planted fault,
built for the derivative: the descriptor at 32 + slot (``buffer``,
``full_store`` and ``busy``), the full bound at 256 or 513 words
(``buffer``), the queue full at 32 slots (``buffer``, ``full_store``),
header bit 23 tied low (``buffer``, ``busy``), ``ID`` 0x5A31 (``buffer``,
``workload``) and a 6-bit ``STORED_WINDOWS`` (``buffer``, ``full_store``).
The model's tests cover both builds, and each of header bit 23 dropped,
slots counted modulo 32, the descriptor at 32 + slot and the buffer wrap at
256 fails them.

The unit tests of the waveform store, the coefficient store and the output
buffer run at both depths (``make unit-tests``, 15 tests), and so does the
proof of the waveform reads (``make formal-tests``). The coefficient store's
test writes every word, and the descriptors of every slot at word
SLOTS + slot beside the solver's reads. The output buffer's test takes the
hit writer, the buffer and the framer as the core joins them, and checks
that a hit is refused at exactly the depth pending and taken one word below
it, and that the addresses wrap at the last word. ``make unit-tests-bad``
plants 19 faults, among them the descriptor at 32 + slot and the full bound
at 256 in the derivative, and each fails its test. A full bound of 511 in
the derivative, which no pin shows because the framer reads up to two words
ahead while paused, failed the output buffer's test when planted by hand
(``0 hits taken at 511``).

The memory test
---------------

Release 5.0 adds the memory test (doc/specification.rst, Memory test). The
bench stays unlocked. Its diff adds checks and raises the watchdog of the
runs that take a test by one test's length. Every earlier check and
``FIGURE`` line stays, and only the expected ``ID`` changes (0x5A35, 0x5A65)
and the ``spi`` run's sweep of read-only registers, which no longer writes
0x18 but checks 0x18 and 0x19 as specified. Sign-off allows the derivative
no further run, so the cases go into existing runs, the same in every build
and at both periods of the 32-window chip:

.. list-table::
   :header-rows: 1

   * - Run
     - Memory test content
   * - ``stitch``, ``spi``, ``link_pause``, ``full_store``, ``resets``,
       ``resets_spi``, ``baseline``, ``reload``
     - a whole test with the fault injection on one macro each (1, 2, 3,
       5, 6, 7, 0 and 4), which must end with ``done`` and that fail bit
       alone. The next start must read 0x0001, the fail bit and ``done``
       cleared, and a reset at a random point of that test must return
       every register to its default (``BIST_STATUS`` 0) with ``busy`` low.
       Then the tables are loaded and the run's case is checked against the
       model. ``spi`` also checks that writes of ``BIST_CONTROL`` with bit 0
       clear and of ``BIST_STATUS`` change nothing
   * - ``trigger``
     - starts refused with the trigger on and windows pending, with windows
       stored, with the solver on the last window, with one frame left in
       the output buffer, with the link paused inside the last frame after
       its last word was read, and with the trigger on and the chip
       otherwise idle. Then a whole test with ADC pulses present (235 to 481
       pulses): ``CONTROL`` set to trigger on reads back, a second start is
       refused (0x0005) and the test keeps its length, two ``TABLE_DATA``
       writes and a read leave ``TABLE_ADDRESS`` as it was and the read
       returns 0, ``CLEAR`` clears the five counters and
       ``STATUS.link_paused``, no window is stored and no frame sent. After
       the test three pulses store two windows, so the trigger setting
       written during the test takes effect
   * - ``workload``, ``busy``, ``buffer``
     - none, so the sustained workload's figures and power stay as they
       were

The bench measures the test at the pins: ``busy`` is high for exactly the
specified cycles, and each run with a test prints ``FIGURE bist_cycles``,
78,134 in the 32-window chip at both periods and 148,534 in the derivative.
It also checks that the specified figure equals the sum over the macros'
words. The model (model/unfolder_model.py) takes ``BIST_CONTROL``,
``BIST_STATUS`` and the test time, and 7 new tests in tests/model check it.
The runs take 25.3 s in all at 6.25 ns, 20.5 s at 8.333 ns and 35.4 s in
the derivative (``rtl_simulation_s``, on a loaded machine), under the 40 s
that sign-off asks for.

Each new check was seen to fail on a copy of the RTL with one planted
fault, on the 32-window chip at 6.25 ns: a fail flag stuck at 0 (8 runs,
``BIST_STATUS`` 0002 for 0102), a start accepted with the trigger on
(``reload``, ``trigger``), a ``TABLE_DATA`` write or read granted during a
test (``TABLE_ADDRESS`` stepped), the test one cycle longer or shorter (9
runs), the framer's term left out of the idle condition, no refusal while a
test runs, the trigger not held off, the injection raising other macros'
bits too, ``busy`` showing only the full queue, fail bits kept by the next
start, a start on any ``BIST_CONTROL`` write, ``done`` set at reset, the
injection field not taken, the trigger held off after the test, and a
``CONTROL`` write blocked during the test. Leaving out the stored-window,
solver or output-buffer term of the idle condition alone is not seen at the
pins, since each case also holds another term (Weaknesses).

The collar and sequencer have a unit bench of their own
(tests/unit/memory_bist_tb.sv, ``make unit-tests``, in both builds). The
real sequencer drives eight wrappers' real ports and collars, each on an
SRAM model of the bench's own that takes planted faults, at the sizes of
the build: 16, 32 and 64 bits, 64 to 1,024 words, the banks with their
two-cycle read. It runs 49 whole tests: fault-free, then with one fault of
each kind on one macro of each class at a time, the other macros clean,
and the fail bits must equal exactly the faulted set. The 38 kinds of
fault are stuck-at 0 and 1, rising and falling transitions, an
``A_DOUT`` bit stuck, an address that reaches no word, two addresses that
reach one word, one address that reaches two words, inversion, idempotent
and state coupling between two words in one bit, and state coupling
between neighbouring bits of a word. 152 of 152 planted faults are found on
their own macro, and 8 of 8 couplings between bits two apart, which
neither background can show, raise nothing, as they must. Independently of
the RTL's assertions, the bench checks at each macro's pins every
operation, address and data word of the March, the claim, entry and exit
cycles with random functional requests beside them, the idle cycle after
every bank read, the fail flag in every cycle against its own compare, the
cycle count, the injection on each macro, refusals and a reset during a
test. The six entry and exit assertions in each collar and the bank's
assertion that no access follows a read are active in every bench run and
unit test.

Four planted design faults (tests/faults, ``make unit-tests-bad`` in both
builds) each fail the unit bench: a collar's compare held off and a fail
flag stuck at 0 (``fail flag 0, 1 expected from the read register``), the
entry's idle cycle left out (``idle cycle after A_BIST_EN rose``, and the
collar's assertion), and a bank's write in the cycle after its read
(``bank accessed in the cycle after a read``, and the port's assertion).
The proof of the waveform reads now has the sequencer drive the collars
and fails on the last of these.

The test mode is checked on each product's final netlist by two checks of
the project's own (``make checks``), since sign-off's equivalence holds
``test_mode`` and ``scan_en`` at 0. The equivalence checker proves the
final netlist equal to the synthesized one with ``test_mode`` high and
``scan_en`` low (19,955 compare points in the 32-window chip, 20,461 in the
derivative), and CI does the same on each placed netlist. A simulation
loads 32 random states through the four chains, captures each with random
inputs and compares all 188,384 (193,440 in the derivative) unloaded bits
with the synthesized netlist's next state from the same load, with each
SRAM's read latch holding the same random word in both. Both fail on a
netlist whose ADC clock multiplexer takes ``adc_clk`` on its test input
(``make checks-bad``).

Sign-off's mutant draw on release 5.0's RTL (run s50a) caught 29 of 30
over all modules and 18 of 20 in control logic, and every mutant drawn in
the memory test's own modules. The survivors are the lost resets of the
``veto`` synchronizer's output and the solver control's ``shifted`` (as
before), and bank 1's read flag inverted
in its port, which the kit's model hides because it holds ``A_DOUT`` after a
read (the same kind as release 3.0's survivor 101). A second draw with
another seed (``--seed 2``, not a sign-off figure) caught 25 of 30 and 17 of
20, under the all-modules bar. Its one survivor near the memory test is
bank 0's ``read_wait`` inverted, for the same reason. The other four were
not analysed.

Release 5.1
-----------

Release 5.1 changes no RTL. It adds the tests that release 5.0 left open
and checks of the scan pattern set (below).

The ``baseline`` run of every build and grade now separates the terms of
the memory test's idle condition. After its last window has opened, the
bench stops ``adc_clk`` (a board may stop it, specification, Resets), lets
the earlier windows drain, turns the trigger off and makes four starts,
each of which must be refused with ``BIST_STATUS`` 0004, ``BIST_CONTROL``
unchanged and ``busy`` low: with the window decided and none of its samples
written, with it half written (``STORED_WINDOWS`` reads 0), in the five
cycles in which the solver has taken the window and reads its descriptor
before the hit writer reserves the header, and in the five cycles after the
solver's last item before the framer reads the window's words. The last two
are placed at cycle offsets from the restart of ``adc_clk`` that were
measured on the RTL. The bench keeps them honest by checking that the
delay from an SPI start to ``busy`` is the same for both accepted starts of
the run and that the window's frame opens 6,381 to 6,385 cycles after the
restart, and the frame is still compared with the model. ``make
bench-faults`` runs ``baseline`` in the three configurations on five
planted faults (tests/faults), each leaving one term out (the trigger's
``writing`` and its two parts, the stored windows and the empty buffer),
and each fails on its own start, after the unpatched runs pass. The
solver's term has no planted fault: while the solver holds a window, the
window is still stored or its header is already reserved, so in no run of
the three configurations did that term hold alone for a single cycle.

The port's unit test (tests/unit/sram_port_tb.sv) now also runs a waveform
bank, with its two-cycle read, on the kit's model and on a model of its own
whose output changes to a new random word in every cycle but the one in
which the read register takes it. Both fail on the two mutants that
sign-off's draws left alive, the bank's read flag and its ``read_wait``
inverted (tests/faults, ``make unit-tests-bad``, with the data check and
the flag checks). The sign-off draw is unchanged, so those mutants still
survive there, where only the testbench counts.

``make lockstep`` against release 2.0's RTL passed 36 of 36 runs (4, 8 and
16 lanes, 12 cases each, 2 min 51 s with four jobs). The lockstep never
starts a memory test, so it says nothing of it.

The scan pattern set of each product is checked on its final netlist by
simulations that read the STIL file with a reader of their own
(scripts/stil.py) and share nothing with the generator (``make checks``):

* ``check-patterns`` applies the chain test and patterns 0 to 2 at the pads
  with the test's waveform, then loads every pattern into the cells (by
  forcing the cell models' data and clock pins), captures once and reads
  every cell back. Every expected bit that is not X must match.
  ``check-patterns-bad`` turns one expected bit over, and
  ``check-patterns-timing-bad`` applies the same patterns with release 5.0's
  timing (inputs 2 ns after the rising edge). Both must fail, the second on
  pattern 0's last falling-edge cell and the rising-edge cell after it.
* ``check-pattern-faults`` plants 200 faults that the fault list classes DS
  (seed 5101), each on its own pin in one instrumented netlist, and runs
  each on its detecting pattern, and 20 DC faults (seed 5102) through the
  chain test at the pads. Each must change a known expected bit.
  ``check-pattern-faults-bad`` adds an undetectable fault claimed as
  detected, which must be reported.
* ``check-pattern-redundant`` proves 20 RE faults (seed 5102) redundant by
  equivalence of the faulty and the fault-free netlists with ``test_mode``
  high and ``scan_en`` low, registers paired, once in a capture and once in
  a reset pattern. An undecided proof is listed, never counted as proved.
  The bad input is a DS fault claimed as RE.
* ``check-patterns-sdf`` repeats the serial part with the layout's delays
  (SDF written from the final layout with each corner's extraction) at the
  slow and the fast corner, with the cells' timing checks active. The bad
  input makes ``link_data[0]``'s pad 36 ns slow.

``pattern-check-tests`` runs all of these and their bad inputs on a small
stitched chip of tests/cases/patterns in under a minute, and CI runs it
with the generator's six unit tests (tests/cases/atpg, ``make
pattern-tests`` and ``make pattern-tests-bad``).

A stuck-at 0 on the driver of waveform bank 0's ``macro_write`` (design
review row 68) is ATPG-untestable in the fault list (it reaches only
``A_WEN``), and planted in the check's simulation with pattern 0 it changed
no expected bit. With the same fault written into the RTL
(tests/faults/bank_write_stuck_low.patch, run by ``make
bench-fault-bank_write_stuck_low-unfolder_chip
BENCH_FAULT_PATCHES=bank_write_stuck_low``), the ``baseline`` run's memory
test passed with its expected status, and the run failed only on the frames
that followed, whose windows were read from the unwritten bank.

Release 5.2
-----------

Release 5.2 changes no RTL. The memory test's unit bench
(tests/unit/memory_bist_tb.sv) ends with one more fault-free test, run with
the chip idle as the production test runs it, and then checks that every
wrapper's read register holds the background word (even bits 0, odd bits
1) that the test's last element read and compared there. The functional
test and its grading start from that state. A patch that makes the port
clear its read register when idle (tests/faults/read_register_cleared.patch,
``make bist-fault-read-register-cleared`` and its ``-w64`` twin, part of
``make unit-tests-bad``) fails the check on every macro in both builds.

The production test's new parts are checked on the final netlists (``make
checks``, runs/release_5_2.rst):

* the multi-pulse scan patterns by ``check-patterns``: every pattern loaded
  into the cells with each pulse simulated and the SRAM models starting
  unknown, the first ones shifted in at the pads, and a monitor of the
  datasheet's ``A_BIST_EN`` rule on every macro; by
  ``check-pattern-faults``, whose planted sample now includes faults that
  only the multi-pulse patterns detect; and by
  ``check-pattern-redundant-scan-enable``, 20 proofs a product of the
  scan-enable faults called redundant, with ``scan_en`` free;
* the functional test by ``check-functional`` (at the pads from the memory
  test's end state, every strobe), ``check-functional-sdf`` (the same with
  the layout's delays at the slow and the fast corner),
  ``check-functional-timing`` (every input change at least 10 ns from every
  edge of each clock that samples it) and ``check-functional-faults`` (120
  faults that the grading lists as DF, seed 5201, each planted in the
  netlist and run to four periods past its listed period);
* the grading by its unit tests on two small netlists with an SRAM
  (tests/cases/grading, ``make grading-tests``): a fault seen at the period
  worked out by hand, the faults behind the functional constants left out,
  a write enable and a read enable stuck at 0 detected from the background
  and only possibly detected from an unknown start, a clock pin stuck with
  a definite mismatch counted as PF, and a functional test whose expected
  bit is wrong refused.

Each of these fails on its bad input (``make checks-bad``, ``make
grading-tests-bad``, ``make pattern-tests-bad``): a possible detection
claimed as detected, a pattern without the ``bist_enable`` constraint, an
input change 5 ns from an ``adc_clk`` edge, a flipped expected bit of the
functional test, an NE fault claimed as DF, and a wrong expectation for
each unit test.

Weaknesses
----------

* The memory test's idle term for the solver is never alone, so its
  removal shows at no pin. The trigger's one-cycle wait for the descriptor
  is never alone either. Two of the starts of ``baseline`` are placed by
  cycle offsets measured on the RTL, so a timing change inside those
  five-cycle spans that leaves the frame's timing alone would be seen only
  by ``make bench-faults``. The bench stops ``adc_clk`` for about 55,000
  cycles there, which the Resets table allows, while ADC capture describes
  ``adc_clk`` only as running at half the rate of ``clk``.
* The unit bench's address fault that reaches no word reads a constant; a
  macro that held its last output instead could escape March C-. Memory
  faults are planted one at a time, and word coupling is modelled only
  within one bit position.
* ``table_wait`` times its reads from the falls of ``busy``, which come 63
  cycles after the first cycle of a kernel copy while the queue is full, a
  figure measured on the RTL of both products. Its early and late reads
  run ``spi_sclk`` faster than the board may, which a simulation without
  delays allows. A simulation never misses the synchronizer's first edge,
  so the bound's extra cycle for a metastable edge is not exercised.
* ``baseline_stuck`` is outside sign-off's list of runs, so sign-off's
  mutant draw does not run it. It reaches the stuck setting in one stretch
  at one level, with the high gain under ``SATURATION_LEVEL``, and counts
  the samples that reach the core by the Resets table's rule for a stopped
  ``adc_clk``. The ``above`` counter's saturation shows only at this
  setting, since at any lower one the means follow before the counter
  reaches 65,535.
* Sign-off asks that the bench's runs take under 40 s together, since its
  gate-level and mutant checks repeat them, and notes a bench over that
  while it passes. On the machine of runs s55a, s55a-120 and s55b they
  took 49.6 s, 43.5 s and 68.1 s, and the derivative's took 72 s at
  98f074a and 50 s at cd42f94, run alone one after the other (bt55), so
  the spread is the machine's and not the bench's. Release 5.2's took
  45.8 s, 33.7 s and 63.9 s, and s54b's 36.7 s.

* In the derivative the ``busy`` sweep is placed by release times measured
  on the 32-window chip, not on the derivative, and ``full_store`` does not
  check the exact point at which the solver stalls (``buffer`` does).
* A full bound one word early in the derivative is seen only by the output
  buffer's unit test, not at the pins.
* The 32-window chip's design description has no ``buffer`` run: its bench
  runs stay those of release 3.2. The run passes on the 32-window chip
  (two windows fill the 256 words), but it is not part of its sign-off.

* The three surviving mutants above; survivor 28 was not reproduced as
  the check builds it.
* Test mode and scan are not exercised by the testbench, which holds
  ``test_mode``, ``scan_en`` and ``scan_in`` low. They are checked on the
  final netlists instead: the test-mode equivalence and capture checks, the
  scan shift check, and the checks of the pattern set above. Only the chain
  test and the first patterns are applied at the pads and with the layout's
  delays; the others are loaded into the cells. The SRAMs start unknown in
  every one of these simulations. The scan-enable faults called redundant
  because a cell's data and scan data are one net are proved for a sample
  of 20 a product with ``scan_en`` free, not all of them.
* The functional test's start state, every SRAM word and read register on
  the background, rests on the memory test having passed; the memory
  test's unit bench checks it on the RTL, not on the netlist. The grading
  runs without delays at the typical library's functions; only the good
  part is simulated with the layout's delays. The memory test is not
  graded. A fault on the clock network counts at most as PF, because the
  kit's models cannot confirm what a register on a stuck or unknown clock
  holds; some of these would show on a tester.
* ``busy`` never changes in the functional test, and its table reads run
  only while the solver is idle (design review row 79).
* A fault that makes a register load an unchanged value more often only
  costs power, and neither bench sees it, except for the lanes' four
  enables and the SRAM port's ``A_MEN`` and read flag, which the unit tests
  check directly. The power figures are where such faults show.
* The unit tests run one seed each, with their coverage goals asserted, and
  reach some internal names (the lane registers, ``read_q``, ``A_MEN``, the
  waveform banks' macro pins and read-data registers), so a rename stops
  their build. Of the SRAM wrappers only the tables' 256 x 16 has no unit
  test; the others are tested through the waveform store, coefficient
  store and output buffer tests at both depths.
* The kit's simulation model of the 512 x 16 SRAM settles DOUT at the read
  edge, so no simulation shows a read-data register that loads one edge
  early. Only the assertions of the waveform store's bench and the proof
  see it. The proof covers the waveform store alone, with a free model in
  place of the macro, and says nothing of the solver's requests.
* The unit benches other than ``waveform_store`` run at 8.333 ns. Without
  cell delays this does not change what they check, but none of them runs
  at 6.25 ns.
* In ``reload`` at 80 MS/s the status read and the write that the bench
  makes at the switch's own marker take 243 of the 250 samples that the
  bench allows ahead of an event, so a slower SPI sequence there would fail
  the run.
* The power bench's noise repeats with each 12,000-sample period, and its
  activity comes from a run without cell delays, so glitch power is left
  out, as in the sign-off's figure.
* The power step matches sign-off only on the testbench's own workload run
  over its whole length. The power bench's sustained window, after setup,
  read 50.70 mW on release 1.1, 5.1% above sign-off's 48.22 mW, since the
  solver works through its backlog there and setup and the closing reads
  are left out. Registers start at zero as in sign-off's run; a random
  start moved release 1.1's figure by 1%.
* The delay of the ``busy`` pin is checked only for being the same from
  rise to rise within a stream. Its relation to ``STATUS.busy`` is checked
  only once, in ``full_store``, where the queue stays full for thousands of
  cycles.
* The ``busy`` sweep is placed by release times measured on the RTL (a
  release every 6,281 cycles, the first after 195), not taken from the
  specification, which gives the window time of the sustained workload as
  6,284 cycles. Two of its windows delay their releases by a cycle each,
  which the generator allows for by a measured figure as well.
* The overflow is made only by an ``adc_clk`` at the rate of ``clk``. No
  run stops ``clk`` or ``adc_clk``, and the number and place of the lost
  samples are not checked, since the specification does not fix them.
* At 1 MHz the ``spi`` run covers register and table accesses and
  ``STATUS`` at a hold time of 10 ns. Cut transfers and transfers across a
  reset run at 20 MHz only.
* The cycle in which the chip takes a write is measured on the RTL, not
  taken from the specification, so the exact check of ``CLEAR`` against a
  pause in the same cycle rests on that measurement.
* In the random stimulus of ``link_pause`` a read or a clearing write during
  which a pause fell leaves ``link_paused`` unjudged for that read.
* Setting a set's tables while windows that name it are pending (mixed
  tables) is not checked, since the specification leaves which window sees
  the new words free.

What was run
------------

Release 5.2's sign-off runs (s52a and s52a-120 on the 32-window chip, s52b
on the derivative, in the clean clone final52, runs/release_5_2.rst) gave
the same recorded figures as release 5.1's: design 14 of 14 items, bench 16
of 16 and 17 of 17 items (45.8 s, 33.7 s and 63.9 s of simulation on a
machine loaded with other runs; sign-off passes them and notes the two over
40 s), coverage 99.74% of lines and 99.09% of branches (99.27% in the
derivative), mutants 29 of 30 and 18 of 20 with the survivors above, and
gate-level 22 of 22 items (24 of 24 in the derivative). ``make unit-tests``
passed 20 of 20 runs and ``make unit-tests-bad`` saw every planted fault
fail, the port that clears its read register included (CI run ci52).

Release 5.1's sign-off runs (s51c and s51c-120 on the 32-window chip,
s51b on the derivative, runs/release_5_1.rst) gave design 14 of 14 items,
bench 16 of 16 items at both periods of the 32-window chip and 17 of 17 in
the derivative (28.5 s, 25.2 s and 34.5 s of simulation), coverage 99.74%
of lines and 99.09% of branches (99.27% in the derivative), mutants 29 of 30
and 18 of 20 with the survivors above, and gate-level 22 of 22 items (24 of
24 in the derivative) in each configuration. ``make unit-tests`` passed 20
of 20 runs and ``make unit-tests-bad`` saw every planted fault fail, the
two port faults included, and ``make bench-faults`` 15 of 15 planted runs
fail after the three unpatched ones passed.

Release 5.0's sign-off runs (s50a and s50a-120 on the 32-window chip,
s50b on the derivative, runs/release_5_0.rst) gave design 14 of 14 items,
bench 16 of 16 items at both periods of the 32-window chip and 17 of 17 in
the derivative, coverage 99.74% of lines and 99.09% of branches (99.27% in
the derivative), mutants 29 of 30 and 18 of 20, and gate-level 22 of 22
items (24 of 24 in the derivative) in each configuration, and the clean
clone's ``make signoff`` (release50) repeated them.

Release 4.0 adds the derivative. Its sign-off run s40a (runs/release_4_0.rst)
gave design 14 of 14 items, bench 17 of 17, coverage 99.70% of lines (993
of 996) and 99.17% of branches (476 of 480), mutants 27 of 30 and 18 of 20
whose five survivors (22, 28, 30, 101 and 106 in its own draw) are the
32-window chip's survivors 21, 28, 31, 101 and 106 at the same places, each
with its reason under Mutants, the gate-level runs 24 of 24, and equivalence of
the final netlist (equiv 6 of 6, rtl 7 of 7; 356 of 18,368 compare points
rest on 20,000 random cycles). The scan chains of its layout shifted 6,053
of 6,053 bits.

Release 3.2 is a new layout of the same RTL and bench. Its sign-off runs,
s32a at 6.25 ns and s32b at 8.333 ns (runs/release_3_2.rst), gave design 14
of 14 items, bench 16 of 16, coverage 99.70% of lines (993 of 996) and
98.96% of branches (475 of 480) with the same lines and branches uncovered,
mutants 27 of 30 and 18 of 20 with the survivors of release 3.0, the
gate-level runs 22 of 22 on the synthesized and the new final netlist, and
sign-off's equivalence checks of the final netlist (equiv 6 of 6, rtl 7 of
7, both with ``scan_en`` and ``test_mode`` at 0; 356 of the rtl check's
17,904 compare points rest on 20,000 random cycles rather than a proof, as
in release 3.1), in each grade. The scan chains of the new layout shifted 5,898 of 5,898
bits (``make check-scan-shift``).

Release 3.0's figures come from run s30g, the sign-off of the release
layout (runs/speed_grade.rst): design 14 of 14 items, bench 16 of 16 items
(all 11 runs, 12.2 s of simulation together), coverage 99.70% of lines
(993 of 996) and 98.96% of branches (475 of 480), mutants 27 of 30 and 18
of 20, and the gate-level runs 22 of 22 items, each run from three random
starts and from all ones, on the synthesized and the final netlist. The
uncovered lines are the projection's clamp of a coefficient at 65,535,
which no case reaches. The unit tests, the waveform store's proof and both planted-fault
targets passed, and ``make lockstep`` passed 36 of 36 runs (4, 8 and 16
lanes, 12 cases each) with its planted fault caught by ``make
lockstep-bad``. The bench also passed 16 of 16 at 8.333 ns in a scratch
copy with design.json's periods changed.

Release 3.1's 120 MHz grade, run s31b on the same layout and RTL
(runs/release_3_1.rst): design 14 of 14 items, bench 16 of 16 items at
8.333 ns, coverage 99.70% of lines (993 of 996) and 98.96% of branches (475
of 480), the same lines and branches uncovered, mutants 27 of 30 and 18 of
20 with the survivors of release 3.0, and the gate-level runs 22 of 22
items. The 160 MHz grade's figures are s30g's, and run s31c on the same
layout gave them again.
The rest of this section is release 2.0's and earlier.

Release 2.0's figures come from run record20, the sign-off of the release
layout (runs/release_2_0.rst): design 14 of 14 items, bench 16 of 16 items
(all 11 runs, 12.5 s of simulation together), coverage 99.69% of lines
(950 of 953) and 98.70% of branches (457 of 463), mutants 27 of 30 and 20
of 20, and the gate-level runs 22 of 22 items, each run from three random
starts and from all ones, on the synthesized and the final netlist. The
unit tests passed in ``make unit-tests``. The review ran the 11 bench runs
four-state, and in lockstep against release 1.1's RTL with no mismatch at
4, 8 and 16 lanes, on the RTL before the last two fixes (design review rows
44 and 45); they were not repeated four-state after those.

The figures of release 1.1 below come from three runs made while its
patched RTL and bench stood in place of ``rtl/`` and ``tb/`` (commit
79a64be), each with its own ``--out`` folder named after the run, and each
passed.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Command
     - Result
   * - bench_final
     - ``signoff run signoff/unfolder_chip.toml --only design,bench -j 4``
     - design 14 of 14 items, all 11 runs pass, 12.1 s of simulation
       together
   * - coverage_final
     - ``signoff run signoff/unfolder_chip.toml --only coverage -j 4``
     - 99.68% of lines (922 of 925), 98.66% of branches (441 of 447)
   * - mutants_final
     - ``signoff run signoff/unfolder_chip.toml --only mutants -j 4``
     - 26 of 30 over all modules, 20 of 20 in control logic, 3 more
       proved equivalent

The sign-off of release 1.1, run eco_record (``signoff run
signoff/unfolder_chip_eco.toml --record -j 8`` at that commit), repeated them on the
patched copy with the same outcome (bench 16 of 16 items, coverage 99.68%
of lines and 98.66% of branches, mutants 26 of 30 and 20 of 20), and ran the
bench on the changed layout's netlist in its gate-level runs (22 of 22
items).

The same 11 runs, on the same RTL and bench, also passed in the four-state
simulator, where the random start state of ``resets`` and ``resets_spi``
is left to the simulator's unknown values.

Release 1.0's run tb_final (``signoff run signoff/unfolder_chip.toml --only
design,bench,coverage,mutants -j 4 --out build/signoff/tb_final``) gave 9.6 s
of simulation, 99.45% of lines (908 of 913), 98.41% of branches (433 of 440)
and the same mutant counts.

The checks on ``busy`` were seen to fail in scratch copies that are not kept.
With the bench's minimum raised to 9 cycles, the ``busy`` run failed with
"busy high for 8 clk cycles, at least 9 required". With the stretcher set to
7 cycles it failed with "busy high for 7 clk cycles", and set to 2 cycles
with highs of 2, 4 and 6 cycles. Shifting one timed rise by a cycle in the
bench gave "busy rose 42.41 clk cycles after the first sample 23663 of its
window, earlier rises 41.41". An RTL copy that drove ``busy`` high for two
cycles after reset failed ``trigger`` with "busy high in the first cycle
after reset". The ``busy``, ``full_store`` and ``trigger`` runs also passed
in a four-state simulator.
