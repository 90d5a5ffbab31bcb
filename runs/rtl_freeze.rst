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

