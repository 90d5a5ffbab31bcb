Release 5.2
===========

Release 5.2 tests the SRAMs' functional inputs, which release 5.1's
production test could not see: a fault whose only effect reaches ``A_MEN``,
``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN`` or ``A_BM`` (the port logic that
drives them and the hold buffers on those nets) was seen by neither the
scan patterns, which took ``A_DOUT`` as unknown, nor the memory test, which
uses the BIST port. Two additions close the gap: multi-pulse scan patterns,
which write a word in one capture pulse and read it in a later one, and a
functional test at the pins, run after the memory test and graded by a
sequential fault simulation of the final netlist. The RTL, the netlists and
the layouts do not change: both DEFs are release 5.1's bit for bit.

The production test's coverage reaches the goal of 97% of collapsed
stuck-at faults in both products, 97.62% for the 32-window chip and 97.60%
for the derivative, and the scan patterns alone reach 97.49% and 97.47%.
The production test order, the SRAM model, the waveforms and the coverage
definitions are in doc/integration.rst, Production test; design review
rows 74 to 80 give the findings that shaped them.

Method and its limits
---------------------

Multi-pulse patterns
~~~~~~~~~~~~~~~~~~~~

The pattern generator (atpg/, ``make patterns``) now models each SRAM as a
memory during a capture of two to five pulses with ``scan_en`` low: the
contents and ``A_DOUT`` are unknown at the start, a word written through the
functional port is known from then on, a read of a known word drives it on
``A_DOUT`` from that edge, the BIST pins act only while ``A_BIST_EN`` is
high, and any functional access within one cycle of a change of
``A_BIST_EN`` leaves that macro unknown. Every multi-pulse pattern loads 0
into each collar's ``bist_enable`` and into the cell that it shifts into.
The targets are the AU faults whose effect reaches an SRAM's data, mask or
address inputs; for each the generator searches an unrolled model of the
pulses (write, then read; for an address bit, two writes at A and at A with
the bit turned over, then a read of A) and keeps a pattern only if fault
simulation of all pulses confirms a definite difference at a cell that the
unload observes. A fault that stops a write or a read (``A_WEN``,
``A_MEN`` or ``A_REN`` stuck inactive, the port's enable and write
registers stuck at 0, the collar's block stuck active) gives a known good
value against an unknown faulty one: class PT, never counted as detected.

Limits: the pulses run at the scan test's 25 MHz, so the patterns test no
delay; outputs are strobed in the first period only; the SRAM model is the
datasheet's behaviour as the kit's simulation model follows it (``A_DLY``
high), not a model of the array; a write that the datasheet forbids next to
an ``A_BIST_EN`` change is unknown, not lost.

Functional test
~~~~~~~~~~~~~~~

The functional test (scripts/functional_test.py, ``make functional``) is
written from the run description in tests/cases/functional: ``test_mode``
low, reset, the registers, the kernel library and reciprocal table loaded
over SPI and read back while the solver is idle, ADC samples for a first
pulse and a train whose 19 windows (35 in the derivative) fill the slots
and banks and overwrite earlier ones before ``link_ready`` rises, then the
link frames and the status counters. ``clk`` runs at 25 MHz, ``adc_clk``
and ``spi_sclk`` at 12.5 MHz from the same time base, every input change at
least 10 ns from every edge of each clock that samples it, every output
strobed at 36 ns. The expected outputs come from a four-state simulation of
the final netlist with the kit's cell and SRAM models, started from the
memory test's end state: every SRAM word holding the background (even bits
0, odd bits 1), every ``A_DOUT`` and every wrapper's read register
(``read_data``) the background word, which the memory test's last element
read and compared there. The frames decoded from the simulation equal the
reference model's hits for the same samples and settings, and every table
word reads back as written.

Grading
~~~~~~~

The grading (grading/, ``make grading``) is a program of the project's own:
an event-driven, three-valued simulation of the final netlist with the
cells' functions from the kit's typical Liberty, 64 faulty machines a word,
faults dropped at their first definite mismatch. It grades only the faults
that the scan patterns leave (classes AU, AB, UD, PT, BL and RE); those
with no effect at the functional constants (``test_mode`` and ``scan_en``
low, tie cells) are left out and counted as NE. A fault is DF only on a
definite mismatch at a strobed output; PF where it gives only unknown
values against known ones, and where a fault on the clock network gives a
definite mismatch (Attempts); UF otherwise. The SRAMs are modelled as in
the patterns, with the memory test's background in the words, ``A_DOUT``
and the read registers at the start, or unknown contents for the second
start of the plants.

Limits: zero-delay simulation at the typical library's functions; no delay,
bridging or IDDQ faults; the start state rests on a part having passed the
memory test with a single stuck-at fault (a fault on a read register's path
fails that test, so the register holds the background word); the grading
uses the generator's netlist reader (atpg/netlist.cpp) but not its
evaluator, and the checks below, which simulate the netlist with the kit's
models, share neither.

Figures
-------

All figures are of the release layouts (DEF sha256 df02031da3a1... and
925c3474ade8...), from the runs named in the Runs table: pat52 and pat52w
(``make patterns``), fun52 and fun52w (``make functional``), grade52 and
grade52w (``make grading``), on 8 threads each, with other runs beside
them on the machine, so the run times are upper figures.

.. list-table:: Scan patterns alone (collapsed faults; uncollapsed in brackets)
   :header-rows: 1

   * - Figure
     - 32-window chip
     - Derivative
   * - faults
     - 180,491 (259,400)
     - 183,518 (266,698)
   * - DS, DC
     - 130,116, 37,879
     - 131,915, 38,774
   * - TI, UU, BL, RE
     - 6,333, 1,301, 15, 529
     - 6,483, 1,365, 16, 537
   * - AU, AB, UD, PT
     - 3,392, 61, 1, 864
     - 3,520, 36, 5, 867
   * - test coverage
     - 97.49% (97.56%); release 5.1: 96.58%
     - 97.47% (97.56%); release 5.1: 96.58%
   * - fault coverage
     - 93.08% (94.16%)
     - 93.01% (94.19%)
   * - multi-pulse patterns (3, 4, 5 pulses)
     - 90 (6, 35, 49), 313 extra pulses
     - 87 (7, 33, 47), 301 extra pulses
   * - multi-pulse targets: searched, tests found, no test, aborted
     - 516: 323, 318, 0, 5
     - 504: 345, 343, 2, 0
   * - faults the multi-pulse patterns detect
     - 1,583 collapsed (4,160 uncollapsed)
     - 1,562 collapsed (3,691 uncollapsed)
   * - other patterns: chain test, capture, reset
     - 1, 1,286, 10
     - 1, 1,583, 9
   * - scan test time at 25 MHz
     - 81.793 ms: 1,387 x 1,473 x 40 ns + 313 x 40 ns
     - 101.746 ms: 1,681 x 1,513 x 40 ns + 301 x 40 ns
   * - STIL file
     - 16,906,866 bytes, sha256 942e36383485d6fed046fea8cf9e6debf5182ddfbf8648bdedd9d7f69c480a85
     - 20,947,963 bytes, sha256 2b04987b9fa7d5e1485d975937b4279cbaa06b7ed8fb7a42df81b5edc4055337
   * - generator run time (total before writing)
     - 502.9 s (multi-pulse 229.5 s)
     - 416.7 s (multi-pulse 106.9 s)

.. list-table:: Functional test
   :header-rows: 1

   * - Figure
     - 32-window chip
     - Derivative
   * - periods of 40 ns, time at 25 MHz
     - 84,534, 3.381 ms
     - 92,822, 3.713 ms
   * - SPI clocks (writes, reads)
     - 29,216 (528, 517)
     - 29,216 (528, 517)
   * - windows stored, frames compared with the model
     - 19, 3 (182 hits)
     - 35, 4 (274 hits)
   * - strobes, all known
     - 591,738
     - 649,754
   * - STIL file
     - 10,907,965 bytes, sha256 2a86f1ec3d7af64ba32fbd7c41e96006da0e7790d70dadc74ba88458fa4bbdc9
     - 11,977,126 bytes, sha256 79fae6b467b9dcdecd190c753fcc65c618c450fbc0d0bfe5d569a67175044de0

.. list-table:: Grading and the whole production test (collapsed; uncollapsed in brackets)
   :header-rows: 1

   * - Figure
     - 32-window chip
     - Derivative
   * - faults graded, left out as NE
     - 1,504 simulated, 3,358 NE
     - 1,491 simulated, 3,490 NE
   * - DF, PF, UF of the graded faults
     - 227 (281), 508 (635), 769 (1,707)
     - 231 (296), 506 (614), 754 (1,785)
   * - DF by scan class
     - PT 213, BL 11, AB 3
     - PT 216, BL 12, AB 3
   * - clock-network faults with a definite mismatch, counted as PF
     - 107 (149)
     - 109 (148)
   * - whole test: DS + DC + DF
     - 168,222
     - 170,920
   * - whole test: NE, PF, UF (not detected)
     - 2,901, 504, 697
     - 3,014, 502, 693
   * - whole test: TI, UU, BL', RE'
     - 6,333, 1,301, 4, 529
     - 6,483, 1,365, 4, 537
   * - whole test coverage
     - 97.62% (97.66%)
     - 97.60% (97.66%)
   * - whole fault coverage
     - 93.20% (94.27%)
     - 93.14% (94.30%)
   * - good machine
     - 591,738 of 591,738 strobes matched, 45.7 s
     - 649,754 of 649,754, 65.0 s
   * - grading run time, sample of 200 faults (seed 1)
     - 101.9 s (62.0 s of faulty machines; sized at about 505 s for all)
     - 145.8 s (87.0 s; sized at about 705 s)
   * - grading run time, full
     - 408.8 s (faulty machines 213.8 s, plants of both starts 148.0 s)
     - 533.3 s (faulty machines 269.6 s, plants 197.3 s)

The budget of design review row 77 is 60 minutes a product on 8 threads;
both full runs took under 9 minutes. The sample ran before the clock-
network rule (below), which changes what a detection counts as, not what is
simulated. Whole test coverage is (DS + DC + DF) / (all - TI - UU - BL' -
RE'), where BL' and RE' are the BL and RE faults that the functional test
does not detect; NE, PF and UF stay in the denominator.

.. list-table:: Total production test time
   :header-rows: 1

   * - Step
     - 32-window chip, 160 MHz grade
     - 32-window chip, 120 MHz grade
     - Derivative
   * - scan test at 25 MHz
     - 81.793 ms
     - 81.793 ms
     - 101.746 ms
   * - memory test at the grade's clock
     - 0.488 ms (78,134 cycles)
     - 0.651 ms
     - 1.238 ms (148,534 cycles)
   * - functional test at 25 MHz
     - 3.381 ms
     - 3.381 ms
     - 3.713 ms
   * - total, without the tester's set-up and power-up
     - 85.66 ms
     - 85.83 ms
     - 106.70 ms

Coverage by unit
~~~~~~~~~~~~~~~~

Test coverage of collapsed faults, scan patterns alone and whole test
(from the grading reports):

.. list-table::
   :header-rows: 1

   * - Unit
     - 32-window chip, scan / whole
     - Derivative, scan / whole
   * - solver
     - 98.24% / 98.24%
     - 98.25% / 98.25%
   * - front end
     - 97.53% / 97.54%
     - 97.33% / 97.33%
   * - register file
     - 98.98% / 98.98%
     - 99.13% / 99.13%
   * - waveform store
     - 91.17% / 92.44%
     - 91.02% / 92.19%
   * - coefficient store
     - 90.01% / 92.07%
     - 90.47% / 92.47%
   * - output buffer
     - 90.16% / 92.18%
     - 89.35% / 91.71%
   * - kernel library
     - 90.27% / 91.76%
     - 91.38% / 93.05%
   * - reciprocal table
     - 91.17% / 92.72%
     - 90.95% / 92.50%
   * - link framer
     - 97.63% / 97.63%
     - 97.50% / 97.50%
   * - hit writer
     - 97.90% / 97.90%
     - 97.73% / 97.73%
   * - ADC capture
     - 98.40% / 98.40%
     - 97.96% / 97.96%
   * - SPI slave
     - 97.98% / 97.98%
     - 98.23% / 98.24%
   * - memory test sequencer
     - 98.55% / 98.55%
     - 98.80% / 98.80%
   * - clock and scan (trees, multiplexers, scan-out)
     - 86.33% / 86.33%
     - 87.73% / 87.73%

SRAM functional inputs by macro and pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AU faults that reach each pin (uncollapsed; a fault is counted at every pin
it reaches): before the multi-pulse patterns (release 5.1's classes), after
them, and after the functional test as well. ``A_DOUT`` counts the faults
that needed a known SRAM output.

.. list-table:: 32-window chip
   :header-rows: 1

   * - Macro
     - A_ADDR
     - A_DIN
     - A_BM
     - A_DOUT
     - A_MEN
     - A_WEN
     - A_REN
   * - waveform bank 0
     - 80 / 0 / 0
     - 172 / 0 / 0
     - 16 / 0 / 0
     - 122 / 0 / 0
     - 4 / 2 / 2
     - 10 / 1 / 1
     - 0
   * - waveform bank 1
     - 84 / 0 / 0
     - 188 / 0 / 0
     - 16 / 0 / 0
     - 128 / 0 / 0
     - 4 / 2 / 2
     - 10 / 1 / 1
     - 0
   * - waveform bank 2
     - 104 / 0 / 0
     - 172 / 0 / 0
     - 16 / 0 / 0
     - 124 / 0 / 0
     - 4 / 2 / 2
     - 10 / 1 / 1
     - 0
   * - waveform bank 3
     - 96 / 0 / 0
     - 172 / 0 / 0
     - 16 / 0 / 0
     - 128 / 0 / 0
     - 4 / 2 / 2
     - 10 / 1 / 1
     - 8 / 4 / 4
   * - kernel library
     - 84 / 0 / 0
     - 184 / 0 / 0
     - 16 / 0 / 0
     - 80 / 0 / 0
     - 0
     - 6 / 1 / 1
     - 0
   * - reciprocal table
     - 76 / 0 / 0
     - 100 / 0 / 0
     - 16 / 0 / 0
     - 80 / 0 / 0
     - 4 / 2 / 2
     - 6 / 1 / 1
     - 0
   * - coefficient store
     - 60 / 0 / 0
     - 892 / 0 / 0
     - 64 / 0 / 0
     - 320 / 0 / 0
     - 4 / 2 / 2
     - 10 / 3 / 3
     - 0
   * - output buffer
     - 108 / 0 / 0
     - 324 / 0 / 0
     - 32 / 0 / 0
     - 160 / 0 / 0
     - 4 / 2 / 2
     - 10 / 1 / 1
     - 0
   * - all
     - 692 / 0 / 0
     - 2,204 / 0 / 0
     - 192 / 0 / 0
     - 1,142 / 0 / 0
     - 28 / 14 / 14
     - 72 / 10 / 10
     - 8 / 4 / 4

.. list-table:: Derivative
   :header-rows: 1

   * - Macro
     - A_ADDR
     - A_DIN
     - A_BM
     - A_DOUT
     - A_MEN
     - A_WEN
     - A_REN
   * - waveform bank 0
     - 120 / 0 / 0
     - 180 / 0 / 0
     - 16 / 0 / 0
     - 124 / 0 / 0
     - 8 / 4 / 4
     - 10 / 1 / 1
     - 0
   * - waveform bank 1
     - 84 / 0 / 0
     - 160 / 0 / 0
     - 16 / 0 / 0
     - 134 / 0 / 0
     - 4 / 2 / 2
     - 10 / 1 / 1
     - 0
   * - waveform bank 2
     - 88 / 0 / 0
     - 124 / 0 / 0
     - 16 / 0 / 0
     - 124 / 0 / 0
     - 0
     - 6 / 1 / 1
     - 0
   * - waveform bank 3
     - 76 / 0 / 0
     - 180 / 0 / 0
     - 16 / 0 / 0
     - 118 / 0 / 0
     - 0
     - 6 / 1 / 1
     - 0
   * - kernel library
     - 80 / 0 / 0
     - 84 / 0 / 0
     - 16 / 0 / 0
     - 80 / 0 / 0
     - 0
     - 6 / 1 / 1
     - 0
   * - reciprocal table
     - 80 / 0 / 0
     - 144 / 0 / 0
     - 16 / 0 / 0
     - 80 / 0 / 0
     - 8 / 4 / 4
     - 10 / 1 / 1
     - 4 / 2 / 2
   * - coefficient store
     - 64 / 8 / 8
     - 520 / 0 / 0
     - 64 / 0 / 0
     - 320 / 0 / 0
     - 8 / 4 / 4
     - 10 / 1 / 1
     - 0
   * - output buffer
     - 116 / 0 / 0
     - 340 / 0 / 0
     - 32 / 0 / 0
     - 160 / 0 / 0
     - 0
     - 10 / 1 / 1
     - 0
   * - all
     - 708 / 8 / 8
     - 1,732 / 0 / 0
     - 192 / 0 / 0
     - 1,140 / 0 / 0
     - 28 / 14 / 14
     - 68 / 8 / 8
     - 4 / 2 / 2

The faults that the multi-pulse patterns take from AU at ``A_MEN``,
``A_WEN`` and ``A_REN`` become PT or DS; the PT ones are graded, and 213
and 216 of them are DF in the functional test. What stays at these pins
after both is UF: faults such as the write gate's enable input stuck at 1,
which makes ``A_WEN`` follow the registered write request, and the
functional port never raises that request without its enable, so no test of
the function can see it. The derivative's 8 ``A_ADDR`` faults left (2
collapsed) are on the coefficient store's address bit 7: the 64-window
build uses 128 of the macro's 256 words, so every address that the store
forms has bit 7 at 0, and the generator's complete search over five pulses
found no test ("no test 2" in pat52w's report). The BIST pins' AU faults
(1,292 and 1,424 uncollapsed) stay: the memory test uses those pins and
detects such faults, but it is not graded here.

Largest groups still untested
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the grading reports (uncollapsed faults, by unit, cell type and pin):

.. list-table::
   :header-rows: 1

   * - Group (32-window chip; derivative)
     - Class
     - Cause
   * - solver flip-flops' ``RESET_B`` (3,127; 3,141), other units' (580,
       255, 250; 621, 260, 250)
     - TI
     - the registers without a reset have ``RESET_B`` tied high
   * - solver flip-flops' ``SCE`` (1,189; 1,197), front end's (224; 284), and
       the scan-enable buffers and inverters (456 and 253; 480 and 210)
     - NE
     - scan enables stuck at 0 have no effect in functional mode, and their
       effect in the chain test is hidden by the unknown power-up state of
       register loops without a reset (runs/release_5_1.rst, Attempts)
   * - solver tie-high cells (416; 415)
     - TI
     - tied
   * - scan enable of cells whose data and scan data are one net (374; 381)
     - RE
     - no effect in either mode (proved, below)
   * - clock-and-scan multiplexers' unused outputs (3 x 312; 3 x 328)
     - UU
     - drive nothing observed or stored
   * - waveform store delay cells (264; 336)
     - UF
     - reach only the SRAMs' BIST port, which the functional test leaves
       idle; the memory test covers that port
   * - solver clock gates' ``CLK`` (204; 207)
     - PF
     - a gated clock stuck stops registers whose power-up state then shows
       as unknown

The SRAM enable plants
----------------------

Design review row 74 asks for stuck-at 0 on every wrapper's
``macro_write``, ``macro_read`` and ``macro_enable``, graded from the
memory test's end state and from unknown contents. The plant list
(tests/cases/grading/plants_<top>.txt, written by ``make grading-plants``
from each final netlist) takes the cell that drives each of ``A_MEN``,
``A_WEN`` and ``A_REN``, the source of the net where that driver is a
buffer (the port's ``macro_enable``), and the three macro pins.

.. list-table::
   :header-rows: 1

   * - Start
     - 32-window chip (64 plants)
     - Derivative (62 plants)
   * - memory test's end state
     - 64 DF; kernel library at period 26,863, reciprocal table at 44,066,
       output buffer at 74,507, coefficient store at 74,509, waveform banks
       at 74,519
     - 62 DF
   * - unknown SRAM contents and read registers
     - 64 PF
     - 62 PF

From unknown contents a write that never happens leaves an unknown word,
and a read that never happens leaves an unknown word in the read register,
so no strobe can be a definite mismatch: the test order, with the memory
test first, is what makes these faults detectable. The first grading of
this release, with only the SRAM contents taken from the background, left 8
of the 24 driver plants PF from the background too: those whose net also
feeds the port's ``read_q``, so that ``read_data`` never loaded and kept an
unknown value. A part that passes the memory test holds the background word
there, which the test's last read compared; with that in the start state
(and in the netlist simulations, which preset the same registers) all
plants are DF. The memory test's unit bench now checks this state after a
test with the chip idle, and fails on a port that clears its read register
when idle (tests/faults/read_register_cleared.patch).

Three of these plants were also run in the netlist simulation of the
pattern checks' kind (scripts/check_functional.py, faults mode):
``macro_read`` of the coefficient store and waveform bank 0 and the kernel
library's read-enable driver gave a definite mismatch at the grading's
period; with the preset of the read registers taken out of a scratch copy
of the bench, the same three gave only unknown values (8,373, 8,423 and 5
unknown strobes).

Scan-enable faults called redundant
-----------------------------------

The generator classes RE the scan-enable faults of cells whose data and
scan data pins are one net (458 in the 32-window chip, 476 in the
derivative). ``make check-pattern-redundant-scan-enable`` proves a seeded
sample of 20 a product redundant by equivalence of the faulty and the
fault-free netlists with ``scan_en`` left free: see Checks.

Checks
------

Run by ``make checks`` and ``make VARIANT=w64 checks`` in the clean clone
(final52, at ba0a8a2), after its three sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - 32-window chip
     - Derivative
   * - ``check-patterns``: chain test and patterns 0 to 2 shifted at the pads
     - 23,233 of 23,233 expected bits
     - 23,897 of 23,897
   * - the same, the set-up and the last multi-pulse patterns shifted at the
       pads (1,295 to 1,298; 1,591 to 1,594)
     - 22,982 of 22,982
     - 23,687 of 23,687
   * - every pattern loaded into the cells, each pulse simulated, the SRAM
       models from unknown contents
     - 8,021,060 of 8,021,060 bits in 1,386 patterns (505,252 in the 90
       multi-pulse ones)
     - 9,982,111 of 9,982,111 in 1,679 (501,263 in the 87)
   * - the datasheet's ``A_BIST_EN`` rule on every macro, last shift edge
       and each pulse
     - 0 breaks in multi-pulse patterns
     - 0 breaks in multi-pulse patterns
   * - ``check-pattern-faults``: planted faults (seeds 5101, 5103, 5102)
     - 320 of 320: 200 DS of single captures, 100 DS of multi-pulse
       patterns, 20 DC through the chain test at the pads
     - 320 of 320
   * - ``check-pattern-redundant``: RE faults proved with ``scan_en`` low
     - 20 of 20
     - 20 of 20
   * - ``check-pattern-redundant-scan-enable``: scan-enable faults of cells
       whose D and SCD share a net, proved with ``scan_en`` free
     - 20 of 20 (of 458)
     - 20 of 20 (of 476)
   * - ``check-patterns-sdf``: the serial parts with the layout's delays
     - slow and fast: every bit
     - slow and fast: every bit
   * - ``check-functional``: at the pads from the memory test's end state
     - 591,738 of 591,738 strobes
     - 649,754 of 649,754
   * - ``check-functional-sdf``: the same with the layout's delays
     - slow and fast: every strobe; outputs settle by 27.7 ns (slow) and
       23.2 ns (fast), strobe at 36 ns
     - slow and fast: every strobe; by 27.9 ns (slow)
   * - ``check-functional-timing``: input changes against every edge of
       each clock that samples them
     - 16,657 changes, none nearer than 10 ns (closest 10 ns: ``rst_n`` to
       ``clk`` and ``adc_clk``, ``spi_mosi`` to ``spi_sclk``)
     - 20,007 changes, none nearer than 10 ns
   * - ``check-functional-faults``: DF faults of the grading planted
       (seed 5201), each run to four periods past its listed period
     - 120 of 120 (of 227 DF), each first at its listed period; 38 of 120
       at aefdcc3, before the fix (Attempts)
     - 120 of 120 (of 231 DF); 35 of 120 before the fix (checks52w)

In single captures the rule monitor counts ``A_BIST_EN`` changes next to an
access (1,108 and 1,387 patterns) without failing: there the SRAM outputs
are unknown and no expected bit depends on a macro. The SRAM models' timing
checks report ``$hold`` on their per-bit checks, which their notifier does
not act on; these are listed and not counted, as in release 5.1, and the
fast corner's functional run lists one ``$setup`` report in the first
period, from the unknown start.

Each check fails on its bad input (``make checks-bad`` in the working
checkout, run bad52: 27 of 27 failed as they must, in 25 min 46 s). Those
of this release:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a multi-pulse pattern loaded with ``bist_enable`` at 1
       (``check-patterns-rule-bad``)
     - the rule broken in 90 multi-pulse patterns; 8,018,243 of 8,021,060
       bits
   * - 20 PT faults claimed as DS (``check-pattern-faults-possible-bad``)
     - 326 of 340 detected: 14 of the 20 gave no definite difference (6 did
       in the check's simulation, where the generator's PT is the cautious
       class)
   * - a scan-enable fault with an effect claimed as RE
       (``check-pattern-redundant-scan-enable-bad``)
     - 0 of 1 proved, a difference found
   * - one expected bit of the functional test turned over
       (``check-functional-bad``)
     - 591,737 of 591,738 strobes
   * - ``adc_clk``'s edges moved to 5 ns from the data
       (``check-functional-timing-bad``)
     - 5,395 of 16,657 changes nearer than 10 ns
   * - an NE fault claimed as DF (``check-functional-faults-bad``)
     - 0 of 1 give a definite mismatch (also after ba0a8a2)
   * - release 5.0's scan timing, a flipped bit, a slow pad, a false claim,
       a DS fault claimed as RE (release 5.1's)
     - each fails; with release 5.0's timing the rule monitor also sees one
       multi-pulse pattern break it

The generator's unit tests (``make pattern-tests``) pass 10 of 10, among
them an SRAM data pin and an address pin of a two-cycle wrapper stuck at
each value detected within five pulses, a write enable stuck at 0 PT only,
and an ``A_BIST_EN`` change next to an access reported; each of the 10
fails on its bad input. The grading's unit tests (``make grading-tests``)
pass 6 of 6 and fail 6 of 6 on their bad inputs. Both run in CI, with the
pattern checks on a small stitched chip (``make pattern-check-tests``:
400, 218 and 561 bits, 234 planted faults, 12 and 10 proofs).

Attempts
--------

The goal was reached at the first full run of each product: the multi-pulse
patterns take the scan patterns alone past 97%, and the functional test
adds about 0.1 point. Two changes followed, each from a check:

* The first grading (grade52-first) took only the SRAM words from the
  background. 8 of its 24 driver plants stayed PF from that start, those
  whose net also feeds the port's ``read_q``. The start state now has every
  read register on the background word (above), and the plant list gained
  the sources of buffered enable nets: 40 of 40 and 38 of 38 driver plants
  DF. Whole coverage 97.67%, then 97.68% and 97.66%.
* ``check-functional-faults`` on that grading (final52 and checks52w) found
  38 of 120 and 35 of 120 sampled DF faults without a definite mismatch in
  the kit-model simulation. Two causes: the bench left every SRAM model's
  ``A_DOUT`` unknown, where the grading holds the background word of the
  memory test's last read (a stuck ``A_MEN`` driver then read an unknown
  word); and faults on the clock network. A register on a stuck or
  unknown clock holds its state in the grading, as a real register whose
  clock never toggles does, while the kit's flip-flop model turns its
  output unknown whenever its data change under an unknown clock, so the
  kit's models cannot confirm such a detection. The bench now presets each
  SRAM model's output register to the background word, and the grading
  counts a definite mismatch of a fault on the clock network (the nets from
  the clock pins of flip-flops, clock gates and SRAMs back through buffers,
  inverters, delay cells, pads, clock gates and clock multiplexers) as PF:
  107 and 109 faults. Whole coverage 97.62% and 97.60%; the unit tests
  gained a clock-network fault that must stay PF.

What release 5.1 left open
--------------------------

* The memory test's power (``make power-bist``) on release 5.1's layouts,
  which this release keeps: 40.099 mW at 160 MHz and 30.074 mW at 120 MHz
  in the 32-window chip, 30.297 mW in the derivative (pb52-160, pb52-120,
  pb52-w64; runs/power.rst has them by kind). Release 5.0's layouts gave
  40.11, 30.08 and 30.32 mW.
* The setup breakdown by group now bounds its listing at 1 ns above the
  worst slack (scripts/timing_paths.tcl), so a layout with a wide margin
  lists its worst endpoints. The derivative at 120 MHz (bd52-w64, the
  flow's extraction at the slow corner): lanes +1.039 ns, output buffer read
  +1.057, register file and SPI +1.133, adder tree and front end +1.162,
  clock-gating checks +1.197, projection +1.218, residual ring +1.485,
  memory test collars +1.919, output buffer and hit writer +1.960, memory
  test sequencer +1.964, tables +1.993; the BIST pins lie more than 1 ns
  above the worst path and are not listed. The 32-window chip at 120 MHz
  (bd52-120): lanes +2.272 ns, memory test sequencer +2.729, register file
  and SPI +3.251; at 160 MHz (bd52-160) lanes +0.189 ns and the sequencer
  +0.646 ns, as bd51a.
* The README is a front page again (about 150 lines): what the design is,
  the layout picture, the targets table, one line a release, building and
  testing, the tools (the sign-off command among them) and the open items;
  each release's narrative is in its runs/release_*.rst (Summary).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - early52
     - ``make signoff`` in a clean clone of fab62c0 (empty build folder and
       HOME), before the read registers' start state was added
     - both layouts built bit for bit as release 5.1's (DEF sha256
       df02031da3a1... and 925c3474ade8...); SIGNOFF PASS, 30 passed, for
       ``unfolder_chip``, ``unfolder_chip-120`` and ``unfolder_chip_w64``.
       Its own checks were stopped at their start, since aefdcc3 had
       changed the grading's start state; final52 ran them
   * - pat52, pat52w
     - ``make patterns`` in the working checkout (8 threads)
     - the tables above; the same STIL files as final52's
   * - fun52, fun52w
     - ``make functional``, before and after the read registers' preset
     - the same STIL files both times (2a86f1ec..., 79fae6b4...)
   * - grade52-first
     - ``make grading`` of the 32-window chip with the SRAM words alone
       from the background (fab62c0)
     - whole test 97.67%; 16 of 24 driver plants DF, 8 PF (Attempts)
   * - grade52a, grade52a-w64
     - ``make grading`` at aefdcc3 (8 threads), before the clock-network
       rule
     - 97.68% and 97.66%; 334 and 340 DF, which the planted check did not
       all confirm (Attempts)
   * - grade52, grade52w
     - ``make grading`` with the clock-network rule (8 threads)
     - the tables above: 97.62% and 97.60%, every plant DF from the end
       state and PF from unknown contents
   * - sample52, sample52w
     - ``make grading-sample`` (200 faults, seed 1, 8 threads)
     - 101.9 s and 145.8 s, sized at about 505 s and 705 s for all
   * - plant52
     - three enable plants in the netlist simulation, with and without the
       read registers' preset (scratch copy of the bench)
     - 3 of 3 definite mismatches at the grading's periods with it; 0 of 3
       without it
   * - unit52
     - the memory test's unit bench with the read-register check, both
       builds, and ``make bist-fault-read-register-cleared`` (and ``-w64``)
     - PASS (50 tests each); both patched runs fail on "read register after
       the test of macro 0: 0000, aaaa expected"
   * - bd52-160, bd52-120, bd52-w64
     - setup breakdown by group of each release layout (the flow's
       extraction, slow corner)
     - What release 5.1 left open, above
   * - pb52-160, pb52-120, pb52-w64
     - ``make power-bist`` on each release layout and grade
     - 40.099, 30.074 and 30.297 mW (runs/power.rst)
   * - bad52
     - ``make checks-bad`` in the working checkout
     - 27 of 27 bad inputs failed as they must, in 25 min 46 s (Checks)
   * - ci52, ci52b
     - CI (``bash .ci/run``) on fresh clones of aefdcc3 and of ba0a8a2 with
       an empty HOME
     - 16 passed, 0 failed each (22 min 26 s and 18 min 23 s on a loaded
       machine); at ba0a8a2 the grading's unit tests pass 6 of 6 and fail 6
       of 6 on their bad inputs, the generator's 10 of 10, and the memory
       test's read-register check fails on its patched runs in both builds
   * - final52
     - ``make signoff`` in a clean clone of aefdcc3 (empty build folder linked
       outside it, empty HOME)
     - both layouts built bit for bit as release 5.1's; SIGNOFF PASS, 30
       passed, for ``unfolder_chip`` (s52a), ``unfolder_chip-120``
       (s52a-120) and ``unfolder_chip_w64`` (s52b), every recorded figure
       equal to runs/signoff.csv. The 32-window chip's own checks then
       passed but ``check-functional-faults`` (82 of 120, Attempts); the
       derivative's were stopped after four passing checks for the fix
   * - final52-checks
     - in the same clone pulled to ba0a8a2: ``make checks`` and ``make
       VARIANT=w64 checks``, side by side
     - every check passed: 26 of 26 with clock-path slew not applicable
       in the 32-window chip (46 min 22 s), 24 of 24 in the derivative
       (66 min 11 s), the figures under Checks; the scan and functional
       STIL files equal to the working checkout's, and the committed clock
       reports and pad lists unchanged
   * - rel52a, rel52a-120, rel52b
     - ``signoff run --release`` on each configuration (-j 6), in the clone
       of early52 pulled to aefdcc3, on its layouts
     - SIGNOFF PASS, 30 passed, release true, for each of the three (1,717
       s, 1,820 s and 2,260 s); DEF sha256 df02031da3a1... and
       925c3474ade8...
   * - handoff52
     - ``make handoff`` in final52 after its checks
     - exit 0 in 1 min 33 s: GDS, LEF, Liberty and SPEF at three
       corners, netlist and the SDC of each grade, and per product the scan
       and the functional STIL file with report and checksum
       (unfolder_chip.stil 942e3638..., unfolder_chip_functional.stil
       2a86f1ec..., unfolder_chip_w64.stil 2b04987b...,
       unfolder_chip_w64_functional.stil 79fae6b4...)
   * - checks52w
     - ``make VARIANT=w64 checks`` in the working checkout at aefdcc3
     - check-functional-faults 85 of 120 (Attempts); check-current-density
       and check-pad-list could not run there, for want of a sign-off run
       in that build folder; every other check passed

What was not run
----------------

* Transition (at-speed), bridging and IDDQ faults; every capture pulse,
  multi-pulse ones included, runs at 25 MHz.
* The memory test is not graded, so the faults on the BIST pins' nets stay
  AU in these figures although the memory test exercises them.
* The grading and the netlist simulations run at the typical library's
  functions without delay; only the check with the layout's delays
  (``check-functional-sdf``) times the functional test, at the slow and the
  fast corner, and it simulates the good part only.
* ``busy`` never changes in the functional test, and the SPI table reads run
  only while the solver is idle (design review row 79).
* The 32-window chip's current density at 120 MHz, as before.
