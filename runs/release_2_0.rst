Release 2.0
===========

Release 2.0 is a new layout from RTL with release 1.1's function, package,
pad ring, pin order and die, made to cut power: at most 43.4 mW in the
sustained workload (10% below release 1.1's 48.22 mW) and at least 25% less
than release 1.1 in a low-rate workload of single photons at 5 kHz. It
draws 32.54 mW and 30.01 mW (runs/power.rst), and every target of release
1.1 is still met.

How it was built
----------------

Release 1.1's RTL patch and testbench patch went into ``rtl/`` and ``tb/``
first, so that ``tb/`` equals the locked testbench, and the change machinery
of release 1.1 (``eco/``, the rebuilt-base check, its sign-off
configuration) left the main line; releases 1.0 and 1.1 build from their own
commits. The breakdown of release 1.1 came next (runs/power.rst), and the
changes followed from it (runs/rtl_freeze.rst, design review rows 35 to
45): clock gates from register enables in synthesis, register enables in
the solver lanes and the SRAM ports, RTL gates for the window queue and the
ADC FIFO, and a clock tree of small buffers. The floorplan keeps release
1.1's die and core while the start utilization stays within a point of 54%.
``signoff/unfolder_chip.toml`` has the goal ``power_mw`` at most 43.4, and
``make checks`` holds the low-rate figure to 25% below release 1.1's
45.292 mW.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r20a to r20d
     - scratch layouts of the changes one after another, sign-off power
       check only
     - 40.62, 39.71, 38.50 and 32.08 mW (runs/power.rst)
   * - r20c_full
     - full sign-off of the first complete layout
     - every check passed but ``rtl``, which could not read the FIFO
       entries and slot records (design review row 44), and ``record``
   * - r20e
     - ``make signoff`` after that fix, scratch clone
     - every check passed but ``mutants``: the testbench failed ``resets``
       on the mutant check's reading of the RTL with no mutant on
       (design review row 45), and ``record``
   * - release20
     - ``make signoff`` from a clean clone of commit b6e9844, empty build
       folder, empty HOME
     - SIGNOFF FAIL on ``record`` alone (29 checks passed, the lock among
       them), since runs/signoff.csv still held release 1.0's figures;
       every own check passed but the pad list, which was then
       regenerated; 28 min 32 s
   * - record20
     - ``signoff run signoff/unfolder_chip.toml --record -j 8`` on
       release20's layout
     - SIGNOFF PASS, 29 checks passed; runs/signoff.csv renewed from it
   * - final20
     - ``make signoff`` from a clean clone of commit 8d4caa2 (the records of
       record20 committed), empty build folder, empty HOME
     - SIGNOFF PASS, 30 checks passed, lock and record among them; all 11
       own checks passed, the pad list and clock report unchanged; 29 min
       30 s
   * - release20_release
     - ``signoff run signoff/unfolder_chip.toml --release -j 8`` on
       final20's layout
     - SIGNOFF PASS, 30 checks passed; 14 min 55 s
   * - handoff
     - ``make handoff`` on final20's layout
     - GDS, LEF abstract, Liberty and SPEF at three corners, netlist and
       both SDCs in ``build/handoff/``
   * - extra DRC, strict antenna
     - the kit's extra DRC rules (``signoff/unfolder_chip_extra.toml --only
       drc``) and ``make check-antenna-strict`` on release20's GDS
     - see below

Every layout of the same commit is the same here: the flow runs with eight
threads pinned. Release20's and final20's final DEFs have the same sha256,
14788ae20b2c..., and their GDS files, which differ only in their time
stamps, compare equal in ``strmcmp``. Commits after 8d4caa2 change only
records and documents.

Before and after
----------------

Release 1.1's figures are those of runs/release_1_1.rst (run eco_record
and its own checks), release 2.0's those of record20 and ``make checks`` on
release20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - power, sustained workload (sign-off)
     - 48.22 mW
     - 32.54 mW
   * - power, low-rate workload (power bench)
     - 45.29 mW
     - 30.01 mW
   * - setup, func, slow / typical / fast
     - +0.494 / +3.290 / +4.331 ns
     - +0.764 / +2.860 / +4.039 ns
   * - setup, shift, slow / typical / fast
     - +2.805 / +4.145 / +4.898 ns
     - +2.405 / +4.384 / +5.047 ns
   * - hold, func and shift, slow / typical / fast
     - +0.203 / +0.126 / +0.062 ns
     - +0.207 / +0.123 / +0.077 ns
   * - insertion delay of ``clk``, slow (func, shift) / fast
     - 2.54, 2.67 / 1.13 ns
     - 3.16, 3.16 / 1.29 ns
   * - skew of ``clk``, slow (func, shift) / fast (func, shift)
     - 0.417, 0.555 / 0.165, 0.213 ns
     - 0.440, 0.440 / 0.173, 0.173 ns
   * - skew of ``adc_clk`` and ``spi_sclk``, slow
     - 0.076 and 0.178 ns
     - 0.128 and 0.116 ns
   * - hold buffers
     - 1.29% of cell area
     - 1.57% (9,908 um2)
   * - synthesized cells
     - 30,522
     - 28,000
   * - cells in the layout, fill and taps left out
     - 35,777
     - 34,367
   * - clock gates
     - 44
     - 437
   * - utilization, start / end
     - 53.8% / 54.6%
     - 53.2% / 54.8%
   * - static IR drop, worst rail
     - 0.18% (2.17 mV)
     - 0.09% (1.13 mV)
   * - DC current density, worst
     - 23.0% of the limit
     - 13.2% of the limit
   * - update and window cycles
     - 11 and 5,768
     - 11 and 5,768
   * - scan shift
     - 5,756 of 5,756 bits
     - 5,794 of 5,794 bits

The insertion delay grew by 0.6 ns: the small buffers and the level of a
clock gate add to every path. It stays 0.34 ns under its target. Skew in
scan shift fell from 0.555 to 0.440 ns. The report lines::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  power        5 of 5 items passed, 381 s
   PASS  slack        39 of 39 items passed, 273 s
   PASS  clocks       16 of 16 items passed, 298 s
   PASS  mutants      2 of 2 items passed, 740 s
   SIGNOFF PASS unfolder_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of ``make checks`` on release20::

   check-hold-area         hold area: 9908 um2, 1.57% of standard cells (limit under 8%): pass
   check-utilization       utilization: start 53.2% (target 54 +- 1), end 54.8%: pass
   check-current-density   current density: worst 13.2% of the LEF limit: pass
   check-reset-x           reset X: busy, link_clk, link_data and spi_miso known in 400 of 400 clk cycles after a 16-cycle reset from all X: pass
   check-scan-shift        scan shift: 5794 of 5794 bits out of link_data as shifted in, 0 netlist faults, simulator exit 0: pass
   check-power-lowrate     low-rate power: 30.013 mW, 33.7% below 45.292 mW (at most 33.969 mW, 25% below): pass

Checks run once on the GDS
--------------------------

Extra DRC rules. ``signoff run signoff/unfolder_chip_extra.toml --only drc``
on release20's GDS passed in 4,022 s: 863 rules with density, no marker
counted. As on the earlier releases, 773 markers of the recommended rule
Pad.fR lie inside the kit's cells where each bond pad meets its I/O cell,
and the check counts none of them (runs/release.rst).

Strict antenna deck. ``make check-antenna-strict`` on release20's GDS:
0 markers, in 11.9 min on one thread.

Not run
-------

The hand-off views' own timing was not compared with sign-off's. Scan
capture is not simulated; the scan shift check shifts the chains only. The
review's four-state lockstep runs against release 1.1 ran on the RTL before
design review rows 44 and 45 and were not repeated after them.
