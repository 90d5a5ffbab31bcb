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
