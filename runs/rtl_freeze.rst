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
