Verification
============

The chip is verified at its pins by one self-checking testbench,
``unfolder_tb``, which holds ``unfolder_chip`` once as ``dut`` and drives it
as the board would. An ADC source streams a case's samples at 60 MS/s a
little after each falling edge of ``adc_clk``, an SPI master loads settings
and tables at 20 MHz, and a link receiver decodes the HDLC frames, checks
their FCS, address and N(S), and compares every header and hit word with the
windows of the reference model. Nothing inside the chip is read.

Each case is three vector files in ``tests/cases/``: the samples, the
register script, and the windows that the model expects. ``tests/gen_cases.py``
writes all of them from the reference model. A run is selected by ``+test``
and ``+seed``. The seed draws the phase of ``adc_clk`` against ``clk``, the
ADC data delay, the start jitter of SPI transfers and the phases of resets.
A run prints ``BENCH PASS`` as its last line only if no check failed, and a
watchdog ends it otherwise (1.5 ms of simulated time, 3 ms for
``full_store`` and 4 ms for ``busy``).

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
       and unused addresses, table words across the wrap of each table, and
       transfers begun in reset or running across one.
     - Every read value. A transfer touched by reset is ignored whole.
   * - ``link_pause``
     - ``link_ready`` pulsed low at random, with chip address 0x7E and
       timestamps that need escape pairs.
     - Pauses reached in flag fill, in frames and inside escape pairs.
   * - ``reload``
     - Set 1 loaded under traffic, then ``set_select`` switched to it.
     - ``STATUS.sets_in_use`` against the sets of the pending windows, before
       and after the switch and while set 1 is alone.
   * - ``full_store``
     - ``link_ready`` low from the start and dense photon trains that fill
       the output buffer and all 32 slots, then the link released.
     - The pin, ``STATUS.busy`` and 32 ``STORED_WINDOWS`` seen together, the
       solver stalled, no frame while paused, drops counted and flagged, and
       ``busy`` rising and falling.
   * - ``resets``
     - A random start state, then resets in mid-traffic stepped over four
       ``clk`` cycles of the FIFO's transfer.
     - Defaults at power-up and after the last reset, the first SPI access
       four cycles after each reset, and the frames of each stream.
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

Every run but ``spi`` ends its last case by draining the queue and
reading ``STORED_WINDOWS`` (0), ``SOLVED_WINDOWS``, ``SENT_FRAMES`` and
``DROPPED_WINDOWS`` against the frames that arrived, ``STATUS``, and the
counters after a ``CLEAR``.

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
8 + 32 / ``LANES``. In run tb_final the figures were 8 lanes, 11 cycles an
update and 5,768 cycles a window.

The busy sweep
--------------

The queue is full only while all 32 slots are held, and the solver frees
one slot each time it reads a window. On the RTL the first release came 194
``clk`` cycles after the first window's first sample was written, and the
later ones 5,768 cycles apart while windows were waiting (a probe on the
queue's full flag in a scratch build, in runs ``full_store`` with seed 6 and
``busy`` with seeds 11 and 5). The ``busy`` case fills 31 slots behind the
solver with 32 windows of one photon. Then one window arrives in each solver
period, 2 cycles earlier against the release each time, so the queue is full
for 2, 4, 6 and 8 cycles in turn.
One window between two releases makes the queue full for good, and the sweep
then runs back with two windows in every period. The first refills the
queue 2, 4, 6 and 8 cycles after the release once it comes late enough, and
the second refills it where the first was dropped. The same probe saw
exactly these phases in both seeds.

In run tb_final the ``busy`` run reported 13 rises and 13 falls, the pin
held for exactly 8 cycles four times high and four times low, and 9 rises
all 41.41 cycles after the first sample of their window. ``full_store``
reported 4 rises and 4 falls, none held, all 41.02 cycles after their
window's first sample. No other run fills the queue.

The sweep depends on those two release times. If the solver's timing
changes, the ``busy`` run fails on its count of held levels rather than
passing without short phases, and the two figures in the generator must
be measured again.

Mutants
-------

In run tb_final the mutant check caught 26 of 30 mutants drawn over all
modules, where 26 are needed, and 20 of 20 in control logic, with 3 more
proved equivalent.
The four survivors cannot be seen at any port or register with the behaviour
that the specification defines.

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
       baseline needs 64 samples to settle. A scratch run of ``trigger``
       with ``veto`` high across the reset passed on the RTL and on both
       readings of the mutant.
   * - 22
     - the ADC FIFO's read pointer moves one ``clk`` cycle after the sample
       is taken instead of with it
     - The read side takes the same entries in the same cycles, and only the
       write side's view of the read pointer lags one cycle more. That keeps
       the full flag up one cycle longer, which matters only when the FIFO
       fills.
       With ``adc_clk`` exactly half of ``clk`` it holds at most two
       entries, and the specification does not define the fill level at
       which samples are lost.
   * - 23
     - the ADC domain gets no clock in test mode
     - With ``test_mode`` high only scan shift and capture are defined (the
       specification, section Test mode), and the RTL has no scan chains.
       A functional run in test mode would check behaviour that is
       undefined, and would not hold on the netlist with chains. The flow's
       chain list puts the ADC capture flops on the chains, so the scan
       shift check of the routed netlist is where a dead ADC clock in test
       mode shows. That check was not run here.
   * - 29
     - the ``busy`` stretcher, when idle, looks at the queue state only
       every second ``clk`` edge
     - Every change of the pin is then on time or one cycle late, the same
       for a whole reset period, because the edges it looks at keep their
       parity. The pin's delay is specified only against the internal queue
       state, and the delay from the ADC pads to a window's first write is
       not specified, so a constant extra cycle looks like a longer pipeline
       and passes the rise timing check (a scratch copy of the mutant gave
       42.41 cycles in place of 41.41 for every rise). It would drop the
       pulse of a queue that is full for exactly one cycle, but releases and
       openings fall an even number of cycles apart on this RTL, so no
       specified stimulus reaches that case.

The sign-off's bounded proof found no difference for 21, 22 and 29 within
7 cycles from reset and could not close them. Two survivors of an earlier
draw, ``STATUS.sets_in_use`` seeing set 0 in use while the solver works on
another set and ``SCRATCH`` written by reads, are not in this draw. Scratch
copies of the RTL with these changes fail ``reload`` and ``spi``
respectively.

Weaknesses
----------

* The four surviving mutants above.
* Test mode and scan are not exercised: ``test_mode``, ``scan_en`` and
  ``scan_in`` are tied low.
* The delay of the ``busy`` pin is checked only for being the same from
  rise to rise within a stream. Its relation to ``STATUS.busy`` is checked
  only once, in ``full_store``, where the queue stays full for thousands of
  cycles.
* The ``busy`` sweep is placed by release times measured on the RTL, not
  taken from the specification, which gives the window time as about 5,770
  cycles.
* ``STATUS.fifo_overflow`` is only checked low. No run breaks the ratio of
  ``adc_clk`` to ``clk`` or stops ``adc_clk``.
* SPI runs at 20 MHz only, with hold times of 10 and 25 ns.
* Setting a set's tables while windows that name it are pending (mixed
  tables) is not checked, since the specification leaves which window sees
  the new words free.

What was run
------------

Run tb_final (``signoff run signoff/unfolder_chip.toml --only
design,bench,coverage,mutants -j 4 --out build/signoff/tb_final``) passed
all four groups. The 11 runs took 9.6 s of simulation together, coverage
reached 99.45% of lines (908 of 913) and 98.41% of branches (433 of 440),
and the mutants gave the counts above.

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
