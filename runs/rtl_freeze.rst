RTL freeze
==========

The RTL is frozen at commit 732732b, the last one that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a
failing test, and is recorded here with it.

.. list-table:: The design at freeze
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - standard cells
     - 30,478
     - synthesis at the slow corner (build/flow/synth/unit_counts.txt)
   * - standard-cell area
     - 501,213 um2
     - synthesis
   * - SRAM area
     - 337,469 um2 (8 macros)
     - synthesis
   * - pad cells
     - 64, 921,600 um2
     - synthesis
   * - area that the floorplan adds
     - 113,328 um2 (5,490 flops to scan flops, 4,616 tie cells)
     - flow/core_size.tcl
   * - core
     - 1,328.16 x 1,330.56 um, 53.9% utilized at the start
     - floorplan
   * - die
     - 2,051 x 2,051 um with the pad ring, bond pads and seal ring
     - floorplan

Changes after freeze
--------------------

``busy`` as an asynchronous output (commit b60ef09). The clock report of
full3 put the ``busy`` output register, clocked from the clock pad ahead of
the tree, 2.2 ns before every other sink, against the 0.6 ns skew target.
The requirements give ``busy`` no board clock budget, so the board now
synchronizes it, and ``level_stretcher`` holds each level for at least 8
``clk`` cycles. The register went back on the tree. The change was
reviewed from the requirements and the changed sections (design review rows
15 and 17 to 22).

.. list-table::
   :header-rows: 1

   * - Figure
     - At freeze
     - After the change
   * - standard cells
     - 30,478
     - 30,434
   * - standard-cell area
     - 501,213 um2
     - 501,172 um2
   * - ``busy`` logic
     - 1 register
     - 12 cells, 287 um2

The count fell by 44 cells in all, though the stretcher added 11. The
solver came out 102 cells smaller and the front end 43 larger, with smaller
moves elsewhere: synthesis reran with the changed constraints, where
``busy`` no longer has an output delay against ``clk`` (unit counts of the
netlists of full3 and full5). The core and die stay as frozen.

``STATUS.link_paused`` for release 1.1. The specification changed after
release 1.0: ``STATUS[3]`` records that the board has paused the link since
the bit was last cleared, and ``CLEAR`` bit 1 clears it (specification,
Pause; design review rows 23 to 34). The RTL change adds two registers, the
framer's record of the first rising edge of ``link_clk`` since reset and the
sticky bit in the register file, and a term of the ``STATUS`` read. Because
release 1.0 had taped out, the frozen RTL in ``rtl/`` is left as released
and the change is the patch ``eco/link_paused.patch``, built in metal on
spare cells (runs/release_1_1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Patched RTL
   * - registers
     - 5,493
     - 5,495
   * - synthesized cells
     - 30,480
     - 30,522
   * - cells in the layout
     - 35,777
     - 35,777, 12 spare cells now in use

The synthesized count is that of the patched RTL on its own, the reference
of the equivalence check (sign-off figures ``registers`` and
``synth_cells``). The layout keeps every cell of release 1.0.


Power recovery for release 2.0. Release 2.0 is laid out afresh from RTL with
release 1.1's function, pinout, pad ring and die, to cut power by at least
10% in the sustained workload and by at least 25% in a low-rate workload
(runs/power.rst). Release 1.1's RTL patch and testbench patch were first
applied to ``rtl/`` and ``tb/``, so that ``tb/`` equals the locked testbench.
The breakdown of release 1.1 put 18.3 of its 48.2 mW in register clock pins
and 6.6 mW in the clock tree, with 4,562 of the 5,530 flops changing in
fewer than one cycle in twenty, and the pads at 18.8 mW, which no change of
the core can touch. The RTL changes follow from that (design review rows
35 to 45):

* SRAM ports load their pin registers only for an access and their output
  register only after a read;
* the window queue's slot records and each ADC FIFO entry get an RTL clock
  gate with ``scan_en`` as its test enable, and the slot records' gate also
  opens in reset;
* the solver's lanes load each register bank only in the cycles whose value
  is used, from issue and prepare enables that the control decodes a cycle
  ahead;
* the FIFO entries and slot records are written as plain registers, so that
  the RTL reader of the sign-off command finds no memory in them.

Synthesis turns every register enable of six bits or more into a clock gate
(tools/README.rst), which needs the reset timed and the test pins delayed in
the synthesis view of the functional SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - registers
     - 5,495
     - 5,535
   * - synthesized cells
     - 30,522
     - 28,000
   * - clock gates
     - 44
     - 437
   * - cells in the layout, fill and taps left out
     - 35,777
     - 34,367
   * - standard-cell area
     - 633,734 um2
     - 630,348 um2
   * - start utilization (core 1,328.16 x 1,330.56 um kept)
     - 53.9%
     - 53.3%

The release 2.0 figures are those of the sign-off run record20
(runs/release_2_0.rst). The 40 new registers are the lanes' enables (32)
and the SRAM ports' read flags (8). The start utilization moved by 0.6 point,
less than one, so the core outline and the die stay as released.

Solver and waveform store for the 160 MHz grade (release 3.0). At 6.25 ns
release 2.0's routed layout misses setup in the projection (previous and
step into the coefficient word, -0.95 ns), the lane multiply (-0.82 ns),
the step decode into the adder tree (-0.80 ns), the scale and first
reciprocal multiply (-0.74 ns), the lanes' writes into the ring (-0.65 ns,
244 endpoints) and the coefficient store's write data (-0.79 ns). The same
RTL synthesized at 6.25 ns and placed is worst in the ring (-2.24 ns), where
a decode of the control state selects all 80 x 18 ring multiplexers. The
waveform SRAMs' access of 6.25 ns at the slow corner is longer than the
period. The changes:

* a waveform read takes two cycles: a grant never follows a grant, the
  output register takes DOUT at the second edge after the read, and the
  data is valid four cycles after the grant (a parameter of ``sram_port``,
  two for the 512x16 wrapper only). The solver asks for the next four
  samples in the cycle the previous ones arrive, so the load keeps its pace;
* an update takes 2G + 8 cycles, the bound of 8 + 32 / LANES. The new stage
  is in the projection: the reciprocal multiply takes the low 24 bits of
  g >>> 10 while its saturation is decided beside it, the two halves are
  summed split at bit 17, the carry is added in a stage of its own, and a
  saturated value gives +64d or -64d there;
* the clamp finds its bounds from the carry out of the low 16 bits and the
  step's upper bits, and the coefficient word takes the new coefficient
  from its register a cycle after the clamp;
* the adder tree, projection and coefficient memory controls are registers
  loaded a cycle ahead, and so are the ring's commands, with a copy for
  each head position, head group and body bank. The advance and the writes
  are decoded from the current step, which keeps the stall handshake out of
  their path.

The figures are placement estimates with ideal clocks at the slow corner,
from ``make place`` and scripts/timing_breakdown.py, before (the frozen RTL)
and after (the changed RTL). The waveform reads are timed here as single
cycle paths, since these runs came before their multicycle exception.

.. list-table::
   :header-rows: 1

   * - Group, worst setup slack
     - Before
     - After
   * - residual ring
     - -2.240 ns
     - +0.316 ns
   * - projection
     - -0.359 ns
     - +0.436 ns
   * - lanes (multiply)
     - -0.003 ns
     - +0.028 ns
   * - adder tree
     - +0.190 ns
     - +0.542 ns
   * - solver control
     - +0.915 ns
     - -0.149 ns (reset), -0.009 ns (ring command copies)
   * - update, eight lanes
     - 11 cycles
     - 12 cycles
   * - window in the testbench's workload, eight lanes
     - 5,768 cycles
     - 6,284 cycles
   * - registers
     - 5,535
     - 5,611
   * - synthesized cells, standard-cell area
     - 28,502, 493,550 um2
     - 28,536, 497,643 um2
   * - start utilization (core 1,328.16 x 1,330.56 um kept)
     - 53.5%
     - 53.8%

Several solver paths stayed short of the 0.8 ns of margin that the clock
tree and routing were thought to need at placement: the lane multiply, the
lanes' writes into the ring, the ring command copies, whose next value
still depends on the load counters, and the lanes' issue enables, which
wait for the item handshake of a stall (-0.01 ns to +0.44 ns). A lane that
forms its two byte products in the operand cycle, leaving one add for the
multiply cycle, was synthesized but grew the solver by about 27,800 um2,
which puts the start utilization at 55.3% and the core outside the
released outline. It was not placed or timed, and is not in. Routed and
repaired at 6.25 ns the solver met with room to spare (run s30g: lanes
+0.184 ns, adder tree +0.436, ring +0.459, projection +0.538,
runs/speed_grade.rst).

A front-end re-timing (samples and settings registered on arrival, the
stitcher's threshold test as a carry-save sum, carries looked ahead in the
baseline) took the front end from -0.823 to -0.013 ns at placement, but
added 1,138 cells and 21,800 um2, so the start utilization rose to 55.4% and
the floorplan refused the released die. It is not in: a placement region
that holds every front-end cell met the front end at +0.449 ns routed.

The design review of these changes (doc/design_review.rst, row 46) found
that a trigger write in the cycle after a grant reached its bank at the
edge right after the read. Such a write now waits one cycle in a holding
register of the waveform store (28 flip-flops), so that no bank
is accessed in the second cycle of a read. The window of the sustained
workload stays at 6,284 cycles. Release 3.0 synthesizes to 28,920 cells
with 5,639 registers (run s30g).
