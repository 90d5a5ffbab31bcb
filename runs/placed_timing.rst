Placed timing of the solver
===========================

The first placement (P1) missed the slow corner by 1.53 ns, against the
target of no worse than -0.42 ns before the clock tree. Each run below read
the worst paths of the flow's placement report
(build/flow/orfs/reports/.../3_detailed_place.rpt) and changed the cause.

P1: shared select ahead of the multiply
---------------------------------------

The worst path ran from the solver's ``head_group`` register through the
group decode, a buffered net to all eight lanes' operand multiplexers, and
the 18 x 16 multiply into ``product_q``::

   u_core.u_solver.u_control.head_group[1]  0.30
   u_core.u_solver._2050_/Y (a22oi_1)       3.33   slew 1.89 ns
   u_core.u_solver.gen_lane[2]...product_q  9.25   slack -1.53

The multiply itself took about 4.9 ns. The select net took 4 ns.

P2: own selects in every lane
-----------------------------

Each lane got its own one-hot select registers. Synthesis found them equal
and fed all lanes from one lane's register through shared gates again, and
the miss grew to 3.18 ns. A register copy alone does not remove the fanout.

P3 and P4: operand registers
----------------------------

Each lane now registers its multiplexed operands a cycle before the
multiply, in both passes. The update grows from 9 to 11 cycles at eight
lanes, inside the bound of 12, and a window from about 4,750 to 5,770
cycles, inside 6,400. The unit benches matched every output word of the
fixed-point model at 4, 8 and 16 lanes. The extra registers made the ring
region too wide for the band between the SRAM rows (P3: 836 um needed, 822
free), so its density went from 0.55 to 0.60 (P4). The worst path was then
the ring write: the shared select, the head multiplexer, the rounding add,
the subtraction and saturation into the ring, -2.15 ns.

P5 and P6: the ring write from registers
----------------------------------------

A group's head value is taken into the lane with its operands and travels
with the product, since no position of the group is written before the
group's own write. The write then starts at registers (P5, -0.53 ns). The
rounding ``(p + 2^14) >>> 15`` equals the product's upper bits plus bit 14,
so rounding and subtraction became one adder with a carry-in (P6,
-0.49 ns).

P7: SRAM pin registers at the macros
------------------------------------

The worst path was now an SRAM's DOUT into the wrapper's output register,
placed 0.5 ns of wire away::

   u_core.u_waveform_store.u_bank0.u_sram/A_DOUT[14]   6.73
   .../u_bank0.u_port.read_data[14]/D                  8.22   slack -0.49

Each SRAM's pin registers now have a region in a strip along the macro's pin
edge, at half density, and the front end's regions start behind the strips.
The ring region needed density 0.63 to fit the narrower band.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - P1
     - -1.53
     - -200.9
     - shared select into the lane multiply
   * - P4
     - -2.15
     - -376.0
     - shared select into the ring write
   * - P6
     - -0.49
     - -4.98
     - waveform SRAM DOUT into its register
   * - P7
     - -0.06
     - -0.25
     - within the target

Not yet checked at P7: the clock tree, routing and extracted parasitics. The
hold figure (-0.66 ns into the coefficient SRAM's inputs) has ideal clocks
and no hold repair yet.

After P7
--------

The core was then sized with the area that the floorplan adds (scan flops
and tie cells), which made it 1,328 um wide instead of 1,246, and the
solver's control and adder tree joined the ring's region because the
control's state registers had been placed 850 um from the ring. Placed
timing at that floorplan (commit 9c9adf4 on) is -0.53 ns, TNS -2.74 ns,
worst inside lane 0, and was not brought back within -0.42 ns. Repair after
the clock tree closes it: the routed layout meets setup with +0.376 ns
(full3).
