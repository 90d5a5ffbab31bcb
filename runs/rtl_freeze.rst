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
