First full-size synthesis
=========================

The whole RTL was synthesized at eight lanes against the slow corner, with
hierarchy and registers kept (``make synth``, build/flow/synth). The netlist
holds 30,069 standard cells, 4,867 of them registers, in 471,988 um2, besides
the 8 SRAMs and 64 pads. The synthesis estimate missed ``clk`` by 0.78 ns in
the lane multiply, which the placement runs then took up.

.. list-table:: Cells by unit, eight lanes
   :header-rows: 1

   * - Unit
     - Cells
     - Plan's estimate
   * - solver (lanes, ring, adder tree, projection, kernel, control)
     - 20,276
     - 19,500 with control
   * - front end (baseline, stitcher, trigger)
     - 4,836
     - 4,000 with capture and store
   * - ADC capture
     - 1,070
     - 
   * - waveform store
     - 254
     - 
   * - register file
     - 1,173
     - 2,500 with SPI
   * - SPI
     - 331
     - 
   * - link framer
     - 772
     - 1,000
   * - hit writer
     - 496
     - 
   * - coefficient store
     - 346
     - 
   * - rest (tables, output buffer, clock and reset logic)
     - 515
     - 
   * - total
     - 30,069
     - 29,500

The eight lanes came to 10,223 cells, about 1,280 a lane. Four lanes would
give about 24,900 cells and sixteen about 40,300, so eight is the value
nearest the planned 31,000, and ``LANES`` stays at 8. After the lane changes
of the placement runs the count is 30,425 (run P7).
