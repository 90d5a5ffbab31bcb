Closure
=======

Run closure is the whole sign-off command with ``--record`` on the layout
that ``make finish`` builds from commit c9863ef (``signoff run
signoff/unfolder_chip.toml -j 8 --record``), followed by the project's own
checks on the same layout (``make checks``). It ended::

   SIGNOFF PASS unfolder_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record was written to runs/signoff.csv rather than compared. The same
layout had been judged as run full5 (build/snap5, DEF identical) before the
last testbench and configuration commits, where bench and coverage failed on
a testbench in the middle of its edit and the record on the moved figures.

What changed since full3
------------------------

* ``busy`` became an asynchronous status output, its register back on the
  clock tree, each level held for 8 ``clk`` cycles (runs/rtl_freeze.rst).
  func.sdc bounds its pad path by one core period with no hold check, and the
  timing offset entry is gone from the sign-off configuration.
* The SPI domain's falling-edge registers hang on inverters fed from the SPI
  clock mux's output. The input pad passes a falling edge about 0.57 ns after
  a rising one at the slow corner, which had put them 0.61 ns behind the
  rest of their domain.
* Each clock mux gets back the drive of its RTL cell (the SPI one had been
  cut to ``mux2_1``, with a 0.55 ns output slew) and takes the trunk net at
  which its registers best overlap the main tree in scan shift. Both kept
  the trunk's end, so the drive did it: shift mode's spread fell from
  0.724 ns (full4) to 0.555 ns.
* The signal ports are drawn on the bond pads' TopMetal1, so the routing
  check's top-layer item passes (design review row 16).
* 37 groups of spare cells, 6,848 um2 or 1.14% of the standard-cell area at
  placement, spread over the twelve units of 100 cells or more.
* The flow's last timing report is now a session for each mode and corner,
  with OpenROAD's extraction (runs/flow_timing.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - closure
   * - verdict
     - FAIL (two stale pending rows), OPEN in clean1
     - PASS
   * - setup slack, func slow / typ / fast (ns)
     - 0.376 / 2.601 / 3.683
     - 0.494 / 3.290 / 4.331
   * - setup slack, shift slow / typ / fast (ns)
     - 2.794 / 4.217 / 4.954
     - 2.806 / 4.146 / 4.898
   * - hold slack, func and shift, slow / typ / fast (ns)
     - 0.235 / 0.144 / 0.049
     - 0.203 / 0.126 / 0.062
   * - routing, top layer
     - 46 nets on TopMetal2
     - 0
   * - clock skew, all of ``clk``, func slow / fast (ns)
     - 2.204 / 0.956
     - 0.417 / 0.165
   * - clock skew, all of ``clk`` in shift, slow / fast (ns)
     - 2.625 / 1.132
     - 0.555 / 0.213
   * - skew in the ``spi_sclk`` domain, func slow / fast (ns)
     - 0.610 / 0.265
     - 0.178 / 0.073
   * - skew in the ``adc_clk`` domain, func slow / fast (ns)
     - 0.103 / 0.039
     - 0.076 / 0.038
   * - insertion delay of ``clk``, func slow / fast (ns)
     - 2.657 / 1.140
     - 2.535 / 1.083
   * - insertion delay of ``clk``, shift slow / fast (ns)
     - 3.078 / 1.316
     - 2.673 / 1.131
   * - hold buffers, share of standard-cell area
     - 1.36%
     - 1.29% (8,168 um2)
   * - utilization, start / end
     - 53.8% / 54.6%
     - 53.8% / 55.0%
   * - standard cells placed, cell area
     - not recorded, 628,234 um2
     - 35,777, 633,734 um2
   * - wire length
     - 2.01 m
     - 1.95 m, none on Metal1 or TopMetal2
   * - power at the workload, IR drop
     - 48.2 mW, 0.19%
     - 48.3 mW, 0.18% (2.17 mV)
   * - DC current density, worst share of the LEF limit
     - 21.2%
     - 23.1%
   * - bench, coverage, mutants
     - 15 items, 3 of 3, 27 of 30 and 20 of 20
     - 16 items, 99.45% lines and 98.41% branches, 26 of 30 and 20 of 20
   * - die, core
     - 2,051 um square, 1,328.16 x 1,330.56 um
     - the same

The skew figures are the project's clock report (``make check-clock``):
the spread of late arrivals, with the constraints' derates, over every
flip-flop and SRAM clock pin of a domain, falling-edge registers at their
active edge. The full3 column comes from the same script run on that
layout afterwards. The sign-off command's own ``clock_skew_ns`` (0.327 ns)
is measured differently and is not the target's figure.

Own checks
----------

``make checks`` on the same layout passed every check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, both modes, slow and fast
     - every domain within 0.6 ns skew and 3.5 ns insertion (worst skew
       0.555 ns, shift slow: SRAM clock pins at 2.118 ns against the SPI
       shift-out registers at 2.673 ns)
   * - hold buffers
     - 1.29% of standard-cell area
   * - utilization
     - 53.8% at the start
   * - TopMetal2 spacing (TM2.bR)
     - 0 violations
   * - signal shapes on TopMetal2
     - 0 in the DEF and the GDS; the 46 bond pads and the pad cells' pins
       are the kit's
   * - DC current density
     - worst 23.1% of the technology LEF's limit
   * - clock-path slew
     - not applicable: no constraint sets a clock-path limit
   * - four-state reset
     - every control output known in 400 of 400 cycles
   * - scan shift
     - every bit of the four chains shifted through
   * - pad list
     - regenerated from this layout (doc/pad_list.rst)

The flow's final timing (``make check-final-timing``) lies within 0.6 ps of
this run at every mode and corner (runs/flow_timing.rst). The strict
antenna deck (``make check-antenna-strict``) found no marker in this GDS.

Not run
-------

The kit's extra DRC rules are left out of this run, as at a release of over
10,000 cells; they ran once on this GDS on their own (runs/release.rst). The
typical corner is timed by the sign-off command but not by the clock report
or the pad list.
