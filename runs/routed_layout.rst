First routed layouts
====================

The placed chip (run P7) was taken through scan stitching, the clock tree,
global and detailed routing and judged by the sign-off command's timing and
layout checks: run layout1 (commit cec0056) and, after the fixes below,
run close1 (commit 9c9adf4). Figures are the command's own, from extracted
parasitics with 5% derates, slow corner at maximum RC and fast at minimum.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout1
     - close1
   * - setup WNS, func slow / typ / fast (ns)
     - -1.697 / 1.304 / 2.809
     - 0.501 / 2.748 / 3.769
   * - setup WNS, shift slow / typ / fast (ns)
     - 1.198 / 3.131 / 4.225
     - 2.203 / 3.683 / 4.515
   * - hold WNS, func slow / typ / fast (ns)
     - 0.096 / 0.059 / 0.025
     - 0.072 / 0.042 / -0.004
   * - hold WNS, shift slow / typ / fast (ns)
     - 0.015 / 0.011 / 0.014
     - 0.072 / 0.042 / -0.004
   * - clock latency, skew (ns)
     - 2.63, 1.68
     - 3.00, 3.37
   * - worst clock-pin slew at typical (ps)
     - 201
     - 189
   * - port register spread (ns)
     - 1.24
     - 0.78
   * - router violations
     - 0
     - 0
   * - cell area (um2), utilization
     - 647,354, 63.4%
     - not rerun

layout1
-------

Hold was met everywhere, with both modes loaded at both corners during
repair, so scan capture between the multiplexed domains was repaired too.
The failures were:

* ``busy`` missed setup by 1.70 ns. Its 16 mA pad takes 4.5 ns into the
  board's 10 pF (slew 3.7 ns), and the 2.0 ns budget counts from the clock
  pad, so 2.5 ns of clock insertion could not fit::

     clkbuf_leaf_164__007_/X                               2.53
     u_core.u_front_end.u_trigger.u_window_queue.allocated[5]/Q  2.98
     pad_busy.u_cell/pad (sg13g2_IOPadOut16mA)             7.78   slack -1.697

  The fix moved the pad next to ``clk`` and drives it from a register of its
  own, clocked from the clock pad's net after the tree (listed under
  ``[[timing.offset]]``). In close1 it meets setup and hold at every corner.
* Clock skew 1.68 ns: the solver ring's gated branches arrived last and the
  SRAMs first. The tree builder reported its ``-max_skew`` bound as met.
* 45 functional endpoints up to 0.69 ns short, led by
  ``adc_capture.sample_lg`` to ``stitcher.partial_low``; after the tree
  balancing and the region change these met (close1 +0.50 ns).
* 46 pad nets touch TopMetal2 at the bond pads, which are TopMetal2 in the
  kit. This stays open: every pad of the chip needs it.

close1
------

Chains were cut from one band walk into four equal runs, since placement
repair had broken two scan links with buffers. Leaves more than 0.45 ns
ahead of the latest got a delay buffer, which brought setup and the port
registers into their limits but raised the skew figure to 3.37 ns, with the
busy register clocked early inside it, and moved the ``adc_clk`` port
registers 0.55 ns apart (limit 0.5). One ring shift pair misses hold by
4 ps at the fast corner.

Not judged in these runs: DRC, LVS, power, IR drop, gate-level simulation
and equivalence of the routed netlist (the full run, full1, covers them).
