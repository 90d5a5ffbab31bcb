Release 5.1
===========

Release 5.1 adds a stuck-at scan pattern set to both products, the
32-window chip (one set for both speed grades) and the 64-window
derivative, with its coverage measured and checked by simulations that
share nothing with the generator. The RTL, the pins, the registers and the
locked limits do not change, and no test point is added. The scan test's
timing is new: every period starts with ``clk`` low, so both layouts were
rebuilt with the new scan constraints, and both came out new.

Scan test timing
----------------

Until release 5.0 the scan constraints and the integration notes had every
input change 0 to 2 ns after the rising edge of ``clk``. A period was then
a falling and then a rising edge, while the chains are stitched for the
other order: the 16 falling-edge SPI cells head a chain, and the last of
them and the rising-edge cell after it held the same bit after each shift
(design review row 66). The asynchronous inputs were free in capture with no
hold check, and ``rst_n`` had no removal check (row 67).

Now a period of 40 ns starts with ``clk`` low, every input changes at 0 ns,
the outputs are strobed at 15 ns, and ``clk`` is high from 20 to 30 ns
(doc/integration.rst, Production test). Three ways of writing this were
tried in ``constraints/shift.sdc``:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Result
   * - inputs 10 to 12 ns after the falling edge (``-clock_fall``)
     - timing right (t51b on release 5.0's layout: every slack met), but
       sign-off's sdc item failed: the locked board budget asks every timed
       input for a window that holds 0 to 2 ns against its clock
   * - inputs 0 to 12 ns after the falling edge
     - the budget held, but hold and removal at the falling-edge cells were
       now checked for a change at their own edge (-2.3 ns on ``scan_in[0]``
       and -2.0 ns of removal on ``rst_n`` at the slow corner, t51c). The
       hold repair that followed broke the functional bounds of ``rst_n``
       and ``scan_in`` (-1.69 ns, f51d)
   * - inputs 0 to 2 ns after the edge of a virtual clock ``tester`` whose
       edge starts the period
     - every input timed with setup and hold against both ``clk`` edges,
       ``rst_n`` with recovery and removal, and the budget held (t51d,
       then s51c and s51b)

The one-period bounds and hold exclusions of scan shift are gone, so
sign-off counts 20 exceptions, where release 5.0 had 24. The scan outputs
keep their 12 ns. Release 5.0 had hold buffers on the ADC inputs for scan
shift's hold at the rising edge; without them the 160 MHz grade's ADC setup
margin went from 1.43 to 4.83 ns and its hold margin from 7.64 to 4.76 ns
(doc/pad_list.rst).

The scan shift check (``make check-scan-shift``) follows the new periods and
shifts every bit of its stream through (6,145 of 6,145 bits on the
32-window chip, 6,307 of 6,307 on the derivative). In release 5.0's periods
it had allowed for the lost bit. The pattern checks show the fault itself:
applied with release 5.0's timing, the chain test and the first patterns
fail on pattern 0's last falling-edge cell and the rising-edge cell after
it (3,279 mismatched bits in the 32-window chip, 3,726 in the derivative,
most in the chain that holds the falling-edge cells).

Layouts
-------

Both layouts are rebuilt from release 5.0's inputs. The scan constraints
enter the tree's repair, so both changed from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - f51a, f51c
     - inputs from the falling edge, 10 to 12 ns
     - DEF changed (0c4c51d7..., 245cb880...); 32-window chip at 160 MHz
       +0.137 ns of setup slack in the flow's timing; sign-off's sdc item
       failed on the locked budget (above)
   * - f51d, f51e
     - inputs from the falling edge, 0 to 12 ns
     - functional setup -1.69 ns on ``scan_in[0]`` and -1.56 ns on ``rst_n``
       into the SPI shift register, from hold buffers for the scan mode
       (the derivative +0.369 ns, from +1.038)
   * - f51f, f51g
     - inputs from the virtual tester clock
     - 32-window chip +0.071 ns (a lane's multiply), under the goal of
       0.100 ns: the ECO worked only to a margin of 0.02 ns
   * - f51h, f51i
     - the ECO's setup margin raised to 0.15 ns
     - 32-window chip +0.180 ns; sign-off s51a, s51a-120 and s51b passed,
       but the scan shift mode's skew at the slow corner was 0.624 ns, over
       the 0.6 ns target: the kernel library's SRAM clock pins (2.548 ns)
       against the SPI falling-edge cells (3.172 ns)
   * - f51j
     - only the coefficient store's and output buffer's SRAM clocks one
       buffer earlier (the kernel library's and reciprocal table's reads
       have over 0.3 ns to spare at 160 MHz)
     - skew 0.581 ns (0.573 ns with sign-off's parasitics), functional
       setup +0.189 ns. Release layout of the
       32-window chip; the derivative, rebuilt from the same scripts, came
       out as f51i bit for bit

The DEF checksums (sha256) of the release layouts are df02031da3a1... for
the 32-window chip (release 5.0: c4e58e905d00...) and 925c3474ade8... for
the derivative (release 5.0: 04ce8f9aa152...), so both layouts are release
5.1's and are signed off as such.

Sign-off by mode and corner
---------------------------

Worst slack in ns, from the sign-off runs on the release layouts (s51c and
s51c-120 on the 32-window chip, s51b on the derivative). Setup includes the
output and recovery checks, and hold the output hold and removal checks.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 32-window chip, 160 MHz: setup, hold
     - 32-window chip, 120 MHz: setup, hold
     - Derivative, 120 MHz: setup, hold
   * - func, slow
     - +0.189, +0.213
     - +2.272, +0.213
     - +1.039, +0.292
   * - func, typical
     - +2.108, +0.136
     - +4.191, +0.136
     - +3.710, +0.193
   * - func, fast
     - +2.738, +0.063
     - +4.821, +0.063
     - +4.588, +0.108
   * - shift, slow
     - +3.400, +0.213
     - +3.400, +0.213
     - +2.922, +0.292
   * - shift, typical
     - +6.592, +0.136
     - +6.592, +0.136
     - +6.295, +0.193
   * - shift, fast
     - +8.206, +0.063
     - +8.206, +0.063
     - +7.997, +0.108

The worst functional setup path is a lane's multiply in both products, and
the worst scan shift setup is a scan output's 12 ns (``link_data[3]`` and
``link_data[2]``). The worst hold at each corner is into an SRAM's inputs,
the same in both modes (the reciprocal table's ``A_DIN`` at the slow
corner, the kernel library's collar into ``A_BIST_REN`` at the fast corner
of the 32-window chip). Release 5.0's scan shift setup was +1.402 ns in the
32-window chip and +0.937 ns in the derivative, on the window queue's clock
gate enable, whose input then had 2 ns to settle. In the new timing the
inputs settle 18 ns before the rising edge: their margins in the pad lists
are about 18 ns of setup and hold, less only where an input reaches the
falling-edge SPI cells, whose last edge is only 10 ns before the change: ``scan_in``
(hold 7.76 ns, setup 14.71 ns in the 32-window chip; 8.27 and 14.15 ns in
the derivative) and ``scan_en`` (8.42 and 16.38 ns; 9.05 and 15.02 ns).

Setup slack by group in the 32-window chip at 160 MHz (functional mode,
slow corner, ``make timing-breakdown``, run bd51a):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 5.1
     - Release 5.0
   * - lanes (the worst of the chip)
     - +0.189
     - +0.171
   * - coefficient store read
     - +0.237
     - +0.236
   * - output buffer read
     - +0.296
     - +0.309
   * - kernel library, reciprocal table reads
     - +0.351, +0.377
     - +0.487, +0.483
   * - memory test sequencer
     - +0.646
     - +0.782

The derivative's groups were not measured again: its breakdown run stopped
for want of a bound (its worst path has more than the 1 ns that the script
looks under), and its worst slack is +1.039 ns.

Clock tree, power and area
--------------------------

From ``make checks`` on the release layouts with the sign-off runs'
parasitics (doc/clock_report.rst, doc/clock_report_w64.rst), both clock pins
of every SRAM counted. The derivative's scan shift insertion delay, 3.469 ns,
is 31 ps inside the target; its latest sinks are the SPI falling-edge cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32-window chip
     - Derivative
   * - insertion, slow: func, shift
     - 3.016, 3.179 ns
     - 3.347, 3.469 ns
   * - skew, slow: func, shift
     - 0.410, 0.573 ns
     - 0.386, 0.508 ns
   * - insertion, fast: func, shift
     - 1.249, 1.321 ns
     - 1.343, 1.399 ns
   * - skew, fast: func, shift
     - 0.194, 0.267 ns
     - 0.130, 0.187 ns
   * - power, sustained workload (sign-off, typical)
     - 43.34 mW at 160 MHz, 32.90 mW at 120 MHz
     - 32.99 mW
   * - static IR drop, VDD and VSS
     - 0.116%, 0.096%
     - 0.103%, 0.084%

Pattern generation
------------------

The generator is the project's own program (atpg/, C++, ``make patterns``
and ``make VARIANT=w64 patterns``). It reads the final netlist, the chain
list and the cells' functions from the kit's typical Liberty, and the final
DEF only to count the physical cells outside the fault list. Its model of
the scan test:

* a stuck-at 0 and 1 at each input and output pin of every standard cell,
  tie, spare, clock-tree, hold and scan cells included, collapsed by
  equivalence within each cell and along nets with one load;
* a capture is the loaded state, the pattern's inputs and the test setup's
  constants, with every SRAM output unknown. A clock gate passes the enable
  from the loaded state, a cell behind a closed gate keeps its load, the
  falling-edge cells capture from the state after the rising edge, and a
  cell is clocked only where its clock pin changes between the two clock
  levels, so that a stuck clock stops it. No ``RESET_B`` of a chain cell
  can be low in a capture with ``rst_n`` high;
* shift-path faults (scan enables, scan data, clocks and resets of the
  cells, the chains' nets and buffers, the scan outputs) are judged by a
  three-valued simulation of the chain test from an unknown power-up state,
  then again with the unload shifting in pattern 0's load as the pattern
  file does; a fault counts as DC only where a known expected bit differs
  from a known faulty one;
* the other faults: random patterns, 64 at a time, with fault dropping;
  then a path search (PODEM) for each one left, limited to 2,000 backtracks,
  where a complete search that finds no test with the SRAM outputs free
  proves a fault redundant, and one that finds a test only with known SRAM
  outputs makes it AU; reset patterns (load, ``rst_n`` low a period with no
  clock pulse, unload); compaction by fault simulation in reverse order;
  every expected bit from a simulation of the final patterns, both edges;
* a scan cell whose data and scan data pins are on one net: its scan
  enable's faults have no effect in either mode and are RE.

Seed 1 and 8 threads are pinned in atpg/patterns.mk, and two runs gave the
same STIL and fault list byte for byte. The program also checks itself:
the chain inversions it traced against a full simulation of the chain
test, pattern 0 shifted in, captured and shifted out against the capture
model, no RE or AU fault detected by the final patterns, and no fault lost
by compaction.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32-window chip
     - Derivative
   * - pins of the netlist's standard cells (two faults each)
     - 129,700
     - 133,349
   * - faults, full and collapsed
     - 259,400 and 180,491
     - 266,698 and 183,518
   * - DS, DC
     - 128,533, 37,879
     - 130,353, 38,774
   * - TI, UU, BL, RE
     - 6,333, 1,301, 15, 529
     - 6,483, 1,365, 16, 537
   * - AU, AB, UD
     - 5,260, 108, 533
     - 5,341, 113, 536
   * - test coverage, collapsed (uncollapsed)
     - 96.58% (95.89%)
     - 96.58% (96.13%)
   * - fault coverage, collapsed (uncollapsed)
     - 92.20% (92.56%)
     - 92.16% (92.80%)
   * - patterns: chain test, capture, reset (before compaction)
     - 1, 1,286, 10 (1,985)
     - 1, 1,583, 9 (2,276)
   * - scan test time at 25 MHz
     - 76.5 ms: 1,298 x 1,473 x 40 ns
     - 96.5 ms: 1,594 x 1,513 x 40 ns
   * - STIL file
     - 15,833,076 bytes
     - 19,882,099 bytes
   * - run time in the program, 8 threads (of it the chain test)
     - 202 s (174 s)
     - 230 s (198 s)
   * - outside the fault list
     - 64 pad cells, 8 SRAMs, 214,258 physical cells of the layout
     - 64 pad cells, 8 SRAMs, 262,084 physical cells of the layout

The plan expected 110,000 to 150,000 collapsed faults. The counts are higher
because only equivalence is used, not dominance. The pin count by cell type
in the generator's report adds up to the full count (for the 32-window
chip: 5,926 scan flops give 71,112 faults, 463 clock gates 3,704).

Test coverage by top-level unit, 32-window chip (collapsed faults):

.. list-table::
   :header-rows: 1

   * - Unit
     - Faults
     - DS + DC
     - AU
     - Test coverage
   * - solver
     - 120,871
     - 114,815
     - 1,768
     - 98.24%
   * - front end
     - 21,760
     - 20,525
     - 396
     - 97.50%
   * - waveform store
     - 6,274
     - 4,753
     - 1,034
     - 81.53%
   * - register file
     - 5,391
     - 5,317
     - 36
     - 98.98%
   * - ADC capture
     - 4,921
     - 4,539
     - 60
     - 98.40%
   * - coefficient store
     - 3,597
     - 2,487
     - 801
     - 75.30%
   * - link framer
     - 3,579
     - 3,417
     - 64
     - 97.63%
   * - clock and scan (flow cells driving no unit)
     - 3,182
     - 1,179
     - 156
     - 86.18%
   * - hit writer
     - 2,197
     - 2,052
     - 26
     - 97.90%
   * - SPI slave
     - 1,934
     - 1,887
     - 36
     - 97.98%
   * - output buffer
     - 1,841
     - 1,257
     - 391
     - 75.00%
   * - memory test sequencer
     - 1,521
     - 1,496
     - 16
     - 98.55%
   * - kernel library, reciprocal table
     - 1,314, 1,323
     - 960, 980
     - 236, 236
     - 79.14%, 80.13%

The weakest units are the five memory wrappers. Their read registers load
the unknown SRAM outputs, and their hold buffers and collars drive only the
macros' inputs. The largest groups of untested faults (uncollapsed, 32-window
chip, from the generator's report):

.. list-table::
   :header-rows: 1

   * - Faults
     - Class
     - Where
     - Cause
   * - 3,127
     - TI
     - solver cells' ``RESET_B``
     - tied high: registers without a reset
   * - 1,224, 928, 332, 288, 276, 256
     - AU
     - hold buffers of the waveform store, coefficient store, kernel
       library, output buffer and reciprocal table
     - reach only SRAM inputs
   * - 1,189, 456
     - AU
     - solver cells' ``SCE``, buffers of the solver's scan-enable tree
     - the chain test's effect stays unknown (a loop of cells without
       reset through the scan path)
   * - 580
     - TI
     - front end cells' ``RESET_B``
     - tied high
   * - 416
     - TI
     - solver tie cells
     - held at their value
   * - 374
     - RE
     - solver cells' ``SCE``
     - data and scan data on one net
   * - 3 x 312
     - UU
     - spare cells' outputs
     - drive nothing

The generator's report also counts the AU faults at each SRAM pin they
reach: in the 32-window chip every macro has AU faults at ``A_ADDR``,
``A_DIN``, ``A_MEN``, ``A_WEN`` (or ``A_REN``) and at the BIST pins that its
collar drives. The BIST pins' faults are seen by the memory test; the
functional pins' faults by neither test. The hand-off copies the report
beside each pattern file.

Attempts at the coverage goal
-----------------------------

The goal is a test coverage of 97% of collapsed faults in each product. It
was not met after the attempts below, each on the release layouts or their
predecessors with the same netlist structure:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Test coverage: 32-window chip, derivative
     - What it showed
   * - random patterns and the path search (2,000 backtracks a fault),
       chain test simulated from an unknown start
     - 96.10%, 96.04%
     - the largest loss is AU: shift-path faults whose effect stays
       unknown, and faults that reach only SRAM inputs
   * - the chain test simulated from all-0 and all-1 power-up states
     - 98.21%, 98.07%
     - withdrawn: a part's power-up state is neither, and the pattern
       checks, which start from unknown values, did not see those faults
   * - a stronger search, 20,000 backtracks a fault
     - 96.12%, not run
     - AB fell from 107 to 49 faults, 0.02 points: the search limit is not
       what holds coverage back
   * - the chain test again with pattern 0's real load on ``scan_in``
       during its unload, and the scan enables of cells whose data and scan
       data are one net classed RE
     - 96.58%, 96.58%
     - 613 and 715 more DC faults, 454 and 476 more RE; 150 of the new DC
       faults of each product, planted in the checks' simulation, were each
       detected at the pads (on f51h's 32-window layout and the derivative's
       release layout)

What is left is in two kinds of AU fault. A fault that reaches only an
SRAM's functional inputs could be tested only through a model of the macro,
writing in one capture and reading back in a later one; the macros' clocks
run through every shift, in which their enables follow the shifted data, so
such a test needs sequential generation across captures, which the
generator does not do. A shift-path fault inside a loop of cells without a
reset (with ``SCE`` stuck at 0, a cell of the solver's ring takes the
output of a cell two places further down its own chain) keeps the loop's
power-up value for the whole chain test: a part would show a sequence that
the fault-free part does not, but no simulation from an unknown start can
say which. Test points, or a reset on those registers, are left to a later
release; this one changes no RTL.

Checks of the pattern sets
--------------------------

Run by ``make checks`` on the release layouts (the derivative's in run
checks51b; the 32-window chip's in checks51a):

.. list-table::
   :header-rows: 1

   * - Check
     - 32-window chip
     - Derivative
   * - chain test and patterns 0 to 2 at the pads
     - 23,233 of 23,233 expected bits
     - 23,897 of 23,897 expected bits
   * - every pattern loaded into the cells, captured and read back
     - 7,515,808 of 7,515,808 bits (1,296 patterns, 10 reset)
     - 9,480,848 of 9,480,848 bits (1,592 patterns, 9 reset)
   * - 200 DS and 20 DC faults planted (seeds 5101, 5102)
     - 220 of 220 detected
     - 220 of 220 detected
   * - 20 RE faults proved redundant in capture and in a reset pattern
     - 20 of 20 proved, 0 undecided
     - 20 of 20 proved, 0 undecided
   * - the serial part with the layout's delays, slow and fast
     - 0 of 23,233 bits mismatched at either corner
     - 0 of 23,897 bits mismatched at either corner

The SDF comes from the final layout and each corner's extraction. The
simulator annotated every cell and all nets but the bond pads' (60 of
94,351 interconnect entries have no instance in the netlist), and the
SRAM models' per-bit timing checks, which their models check bus-wide, stay
at their default limits, so their hold reports are listed and not counted.
Before the release sets, all 304 and 299 RE faults of the first sets were
proved (3.5 min per 100), and 254 RE faults of an earlier 32-window set,
made before reset patterns existed, were found detectable by a reset pattern
(buffers of the ``rst_n`` tree); since then reset patterns are part of the
set and the proofs check both a capture and a reset pattern.

Each check fails on its bad input (``make checks-bad``, run bad51): an
expected bit turned over, release 5.0's timing (3,279 and 3,726 mismatched
bits), an undetectable fault claimed as DS and DC, a DS fault claimed as RE
(a difference found), and ``link_data[0]``'s pad 36 ns slow in the SDF
(1,419 and 1,497 mismatched bits).

The generator's unit tests (``make pattern-tests``) pass 6 of 6 on netlists
of tests/cases/atpg: a wide AND found by the search and not by random
loads, a redundant fault proven, a cell behind a closed clock gate holding,
a falling-edge cell capturing after the rising edge, an SRAM output masked
with its input-only faults AU, and a scan enable without effect classed
RE. ``make pattern-tests-bad`` gives each a wrong expectation, and each
fails.

A stuck-at 0 on the SRAM's write enable
---------------------------------------

Design review row 68 asks what a stuck-at 0 on the driver of one waveform
bank's ``macro_write`` does. In the 32-window chip that driver is bank 0's
AND gate ``u_core.u_waveform_store.u_bank0._071_`` and the buffer after it
into ``A_WEN``; its output stuck at 0 is one AU fault of five, since it
reaches only ``A_WEN``. Planted in the pattern checks' simulation with
pattern 0 (``scripts/check_pattern_faults.py`` on a one-line fault list), it
changed no expected bit. Written into the RTL as
tests/faults/bank_write_stuck_low.patch (bank 0's ``A_WEN`` held low) and
run in the bench's ``baseline`` run at 160 MHz (``make
bench-fault-bank_write_stuck_low-unfolder_chip
BENCH_FAULT_PATCHES=bank_write_stuck_low``), the memory test ran its
78,134 cycles and ended with its expected status, since it writes through
the BIST port, and the run failed only on the frames that followed (21
errors, the first "frame 0 (window 0, sample 695): header 0000001b, expected
00000021"). A part with this fault passes both the scan test and the memory
test and fails in operation. The integration notes name it with the other
faults that reach only SRAM inputs.

What release 5.0 left open
--------------------------

* Idle terms of the memory test: the ``baseline`` run of every build and
  grade now makes four starts that one term alone must refuse (a window
  decided and not written, half written, taken by the solver before its
  header is reserved, and in the buffer before the framer reads it), each
  refused as specified. ``make bench-faults`` leaves each of five terms out
  in turn (the trigger's writing and its two parts, the stored windows, the
  empty buffer), and each fails its run in all three configurations; the
  unpatched runs pass. The solver's term is never alone and has no planted
  fault (doc/verification.rst, Release 5.1). Bench runs of sign-off (s51c,
  s51c-120, s51b): 16 of 16, 16 of 16 and 17 of 17 items.
* The read-flag mutant: the port's unit test now runs a waveform bank on the
  kit's model and on a model whose output changes every cycle but the one
  the read register takes; the read flag and ``read_wait`` inverted
  (tests/faults/port_read_flag_inverted.patch and port_read_wait_inverted.patch)
  each fail it (``make unit-tests-bad``). Sign-off's draw still counts the
  first as a survivor, since only the testbench counts there: mutants 29 of
  30 and 18 of 20 in s51c and s51b.
* doc/verification.rst's weakness on test mode now names the test-mode
  checks and the pattern checks, and what they leave out.
* ``make lockstep`` against release 2.0's RTL: 36 of 36 runs passed (4, 8
  and 16 lanes, 12 cases each, 2 min 51 s with four jobs); in ``busy`` and
  ``full_store``, where the solver's speed decides the drops, the frames
  matched by timestamp agreed.
* Review row 64: the specification (Memory test) now says why the test's
  clock gates open while the core's reset is low. A reset edge from the
  testbench was tried in a scratch copy without those gate terms: with
  ``rst_n`` high for three edges then low, or starting at X, random-start
  runs of ``resets`` still failed in some seeds in both simulators, since
  the edge reaches only the reset synchronizer. No RTL change was made.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - t51a to t51e
     - ``signoff run --only`` slack, sdc and the other timing items with
       each version of the scan constraints (the first four on release
       5.0's layout)
     - the table under Scan test timing
   * - s51t
     - whole sign-off of f51a's 32-window layout
     - sdc failed on the locked budget of the scan inputs; every other item
       that ran passed, and the run was stopped before goals and record
   * - s51u, s51v
     - whole sign-off of f51f's 32-window layout and f51g's derivative,
       before the bench's new cases were committed
     - every item passed but record (exceptions and wire length changed);
       s51v stopped after 25 passing items, as s51b replaced it
   * - s51a, s51a-120, s51b
     - ``--record`` on f51h's 32-window layout and f51i's derivative (-j 8)
     - SIGNOFF PASS, 29 passed each; the derivative's record stands
   * - s51c, s51c-120
     - ``--record`` on f51j's 32-window layout (-j 8 and -j 6)
     - SIGNOFF PASS, 29 passed each; goals 11 of 11 and 9 of 9
       (``setup_slack_ns`` +0.189); coverage 99.74% of lines and 99.09% of
       branches, mutants 29 of 30 and 18 of 20, gate-level 22 of 22
   * - bd51a
     - ``make timing-breakdown`` on f51j's layout
     - the table of setup slack by group
   * - checks51a, checks51b
     - ``make checks`` and ``make VARIANT=w64 checks`` on the release
       layouts (the derivative's pad list and clock report rerun after a
       fix of their scripts for the virtual clock)
     - 20 of 20 and 18 of 18 pass (the pattern checks above, hold buffers
       1.68% and 3.13% of cell area, utilization 53.8% and 53.9% at the
       start, current density 15.4% and 13.9% of the limit, low-rate power
       40.857 mW at 160 MHz, 30.642 mW and 30.719 mW at 120 MHz)
   * - patterns
     - ``make patterns`` on each release layout; attempts 1 to 3 of the
       coverage goal in their own folders
     - the tables under Pattern generation and Attempts
   * - bad51
     - ``make checks-bad`` in the working checkout
     - 21 of 21 bad inputs failed as they must, the five of the pattern
       checks among them (one flipped bit: 23,232 of 23,233 and 7,515,807 of
       7,515,808; release 5.0's timing: 3,279 bits; the false claim: 220 of
       222; the wrong redundancy: a difference found; the slow pad: 1,419
       bits); the derivative's timing and slow-pad cases also fail (3,726 and
       1,497 bits)
   * - a51a, a51c
     - the strict antenna deck on each release GDS (``make
       check-antenna-strict``, 1 thread)
     - 0 markers on both
   * - x51a, x51c
     - the kit's extra DRC rules on each release GDS
       (signoff/unfolder_chip_extra.toml and unfolder_chip_w64_extra.toml,
       ``--only drc``, one thread)
     - 32-window chip: PASS, no marker counted, in 8,932 s (the 773
       markers of rule Pad.fR inside the kit's pad cells are not counted, as
       in earlier releases); derivative: PASS, no marker counted,
       in 11,591 s (the same 773 uncounted Pad.fR markers)
   * - rel51a, rel51a-120, rel51b
     - ``signoff run --release`` on each configuration in the working
       checkout (-j 6)
     - SIGNOFF PASS, 30 passed, for each of the three (the DEFs being the
       clean clone's bit for bit)
   * - release51
     - ``make signoff`` in a clean clone of e5bb1bb, empty build folder and
       HOME
     - exit 0 in 103 min 52 s: both layouts rebuilt bit for bit (DEF sha256
       df02031d... and 925c3474...), SIGNOFF PASS for ``unfolder_chip`` (30
       passed: lock, record 24 of 24, goals 11 of 11), ``unfolder_chip-120``
       (30 passed: record 23 of 23, goals 9 of 9) and ``unfolder_chip_w64``
       (30 passed: lock 2 of 2, record 23 of 23, goals 9 of 9); own checks
       20 of 20 and 18 of 18, the pattern checks among them, with the same
       figures as the working checkout's and the same pattern files
       (unfolder_chip.stil sha256 881c3c65...). The checkout was left with
       both clock reports changed: the committed ones had been written with
       the flow's extraction before the final sign-off runs existed, and
       ``make checks`` writes them with the sign-off runs' parasitics. The
       reports in this commit are the clean clone's
   * - handoff51
     - ``make handoff`` in the same clone
     - exit 0 in 16 s (the layouts and pattern sets were up to date): GDS,
       LEF, Liberty and SPEF at three corners, netlist, SDC of each grade,
       and each product's STIL file with its report and checksum
       (unfolder_chip.stil 881c3c65b24fc2c0e277f339f9880dcc37066e3684528116858289f3a3e9ca51,
       unfolder_chip_w64.stil 231891269643360a6a86303fece6d97208e2299d1742ea0108bc836fe0858367),
       each equal to the working checkout's
   * - ci51
     - CI (``bash .ci/run``) on a fresh clone of 51554d2 with an empty
       HOME
     - 16 passed, 0 failed in 10 min 47 s, the new step ``ci-patterns``
       (the generator's unit tests and bad inputs, and the pattern checks'
       small chip) among them

What was not run
----------------

* Transition (at-speed) faults, bridging faults and IDDQ: the pattern set
  targets stuck-at faults only.
* Patterns through a model of the SRAMs (a write in one capture read back in
  a later one): the generator makes single-capture patterns only.
* Only the chain test and patterns 0 to 2 are applied at the pads and with
  the layout's delays; every other pattern is checked by loading the cells
  directly, which leaves the shift of those patterns to the chain test's.
* The redundancy proofs hold ``scan_en`` low, so they say nothing of the 454
  and 476 scan-enable faults that the generator calls redundant because the
  cell's data and scan data are one net; the proofs' sample of 20 was drawn
  from all RE faults.
* The memory test's power at the new layouts (``make power-bist``): the
  README gives release 5.0's figures.
* The derivative's setup slack by group (its breakdown run needs a bound).
* The 32-window chip's current density at 120 MHz, as before.

Summary
-------

Release 5.1 adds the scan test's patterns. A program of the project's own
(atpg/, ``make patterns``) lists a stuck-at fault at each pin of every
standard cell of a product's final netlist, simulates the scan test as a
tester applies it (SRAM outputs unknown, clock gates and the falling-edge
SPI cells as they behave), and writes a STIL file with the chain test, the
capture patterns and reset patterns that pulse ``rst_n``. The checks of the
set read that file themselves and simulate the netlist with the kit's cell
models: the chain test and the first patterns at the pads, also with the
layout's delays at both corners, every pattern loaded into the cells and
read back, 220 planted faults a product, and 20 redundancy proofs by the
equivalence checker. Each scan test period now starts with ``clk`` low, so
that a period is a rising and then a falling edge, as the chains are
stitched, and every input is timed with setup and hold in scan shift
(design review rows 66 to 73). Both layouts were rebuilt from the same
inputs with the new constraints, and the 32-window chip's SRAMs other than
the coefficient store and output buffer went back to their own clock
leaves to keep the scan shift skew under 0.6 ns. The test coverage is
96.58% in both products, short of the 97% goal; ``make handoff`` writes each
pattern file beside the other views with its checksum, and the production
test with its waveforms, procedures and figures is in doc/integration.rst.
The bench now separates the memory test's idle terms, and the SRAM port's
unit test runs a waveform bank on a model that does not hold its output.
