Release 3.1
===========

Release 3.1 signs off the chip's 120 MHz grade on release 3.0's layout:
``clk`` at 8.333 ns, ``adc_clk`` and the forwarded ``link_clk`` at
16.667 ns, for the existing 60 MS/s boards. The layout, the RTL, the locked
testbench and the locked limits are those of release 3.0; the DEF is the
same file (sha256 8d8017cd9f24...). Both grades now come from one ``make
signoff``, and each passes with the lock, the record and its goals.

How it was built
----------------

The 120 MHz grade differs from the 160 MHz grade only in the functional
mode's clock periods and its one-period bounds. ``scripts/grades.py``
writes the grade's constraints (``constraints/func_120.sdc``) and design
description (``designs/unfolder_chip_120.json``) from the 160 MHz grade's,
and ``make check-grades`` fails if the committed files differ from what it
writes (doc/integration.rst, Speed grades in sign-off). The sign-off
configuration ``signoff/unfolder_chip_120.toml``, named
``unfolder_chip-120``, includes the locked limits and the settings that both
grades share, and has the goals ``period_ns`` at most 8.333 and
``power_mw`` at most 34.2 (release 2.0's 32.54 mW plus 5%). ``make checks``
holds the low-rate power to 31.5 mW at 120 MHz (release 2.0's 30.01 mW plus
5%) beside the 42.0 mW at 160 MHz. Scan shift is one mode for both grades.

Nothing failed on the first run of the 120 MHz grade on release 3.0's
layout but the record, which had no rows for the new configuration yet, so
no constraint or layout was changed, and the 160 MHz grade's figures are
those of release 3.0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - s31a
     - ``signoff run signoff/unfolder_chip_120.toml -j 8`` on a copy of
       release30's layout (-D build=)
     - SIGNOFF FAIL: 29 checks passed, the record failed with no row for
       ``unfolder_chip-120``
   * - s31b
     - the same with ``--record``, in the checkout on the same layout
     - SIGNOFF PASS, 29 checks passed (record not applicable while it
       writes); the 120 MHz rows of runs/signoff.csv come from it
   * - s31c
     - ``signoff run signoff/unfolder_chip.toml -j 8`` after the modes
       moved from the common file into each configuration
     - SIGNOFF PASS, 30 checks passed, the record 23 of 23
   * - ho120
     - the slow-corner timing model of the hand-off written once with the
       120 MHz grade's constraints
     - equal to the 160 MHz model but for one table entry, 0.01 ps apart
   * - coef160
     - a timing session at the slow corner (160 MHz constraints, s31c's
       parasitics) on the coefficient SRAM's paths
     - the figures under "The thin margin at 160 MHz" below
   * - release31
     - ``make signoff`` from a clean clone of commit 8aa60b4, empty build
       folder, empty HOME
     - exit 0 in 40 min 38 s: SIGNOFF PASS for ``unfolder_chip``, 30
       checks passed, the lock, the record (23 of 23) and the goals (10 of
       10) among them, and for ``unfolder_chip-120``, 30 checks passed, the
       record (22 of 22) and the goals (9 of 9) among them; every own check
       passed (low-rate power 40.727 mW at 160 MHz and 30.545 mW at
       120 MHz, the pad list up to date, the grades' files as written); its
       DEF equals release 3.0's (sha256 8d8017cd9f24...), its GDS equals
       release30's by strmcmp, and its 120 MHz slack items equal s31b's
   * - release31, release
     - ``signoff run --release`` with each configuration on release31's
       layout
     - SIGNOFF PASS with the release bars for both: ``unfolder_chip-120``
       30 checks passed (11 min 7 s), ``unfolder_chip`` 30 checks passed
       (11 min 14 s)
   * - release31, hand-off
     - ``make handoff`` on release31's layout
     - GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast
       corners, netlist, and the functional and scan shift SDC of each
       grade, in ``build/handoff/``; the Liberty files and the netlist are
       byte for byte those of release 3.0's hand-off
   * - CI
     - ``.ci/run`` on a fresh clone of commit 1f64740, empty HOME
     - 8 passed, 0 failed, in 4 min 39 s, the bench at 8.333 ns
       (``ci-function-120``) among them

The 120 MHz grade at sign-off
-----------------------------

Run s31b, functional and scan shift modes, worst slack of each check in ns,
with 5% derates and 250 ps of setup and 50 ps of hold uncertainty. The scan
shift mode is the same in both grades, so its figures equal the 160 MHz
grade's.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func slow
     - +2.088
     - coefficient SRAM ``A_DOUT[23]`` to its read register
     - +0.220
     - coefficient store write data register to the SRAM's ``A_DIN[36]``
   * - func typical
     - +4.474
     - ``adc_hg[0]`` to its capture register
     - +0.128
     - the same write data path
   * - func fast
     - +5.016
     - ``scan_in[2]`` to a coefficient store register's scan input
     - +0.073
     - output buffer address register to its SRAM's ``A_ADDR[3]``
   * - shift slow
     - +1.393 (recovery)
     - ``rst_n`` to a solver control register's reset, bounded by 6.25 ns
     - +0.220
     - coefficient store write data to the SRAM
   * - shift typical
     - +2.439 (recovery)
     - the same reset path
     - +0.128
     - the same write data path
   * - shift fast
     - +3.015 (recovery)
     - the same reset path
     - +0.073
     - output buffer address to its SRAM

Other checks of the functional mode at the slow corner: recovery +4.434
(``rst_n`` to an SPI shift register), removal +0.759 (``spi_cs_n`` to the
SPI shift register it clears, +0.289 at the fast corner), output setup
+2.885 (``busy``), output hold +5.305 (``link_data[2]``), pulse width
+3.329. The worst hold paths are those of the 160 MHz grade, with the same
slacks. Of the hold checks only the link pads' depend on the period, and
they gain at 120 MHz (output hold +5.305 ns against +3.222 ns at the slow
corner).

Ports against the board (doc/pad_list.rst, measured on the release layout
with s31b's parasitics), worst margin in ns at the slow / fast corner:

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
     - 120 MHz grade
     - 160 MHz grade
   * - ``link_data[3:0]`` against ``link_clk``
     - board setup 2 ns, hold 2 ns
     - setup 5.36 / 5.79, hold 5.30 / 5.62
     - setup 3.28 / 3.71, hold 3.22 / 3.53
   * - ``adc_hg``, ``adc_lg`` against ``adc_clk`` falling
     - change 0 to 1.5 ns after the edge
     - setup 3.21 / 5.18, hold 9.94 / 9.04
     - setup 1.12 / 3.10, hold 7.86 / 6.95
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso`` against ``spi_sclk``
     - change 0 to 2 ns after the edge; board setup 2 ns
     - ``spi_mosi`` hold 2.53 / 1.09, ``spi_cs_n`` removal 0.76 / 0.29,
       ``spi_miso`` setup 15.57 / 19.77
     - the same (``spi_sclk`` is 50 ns in both grades)
   * - ``rst_n``, ``veto``, ``ts_sync``, ``link_ready``
     - one core period to the first register, after 2 ns
     - margin at least 4.43 / 5.54 (``rst_n``)
     - at least 2.35 / 3.46 (``rst_n``)
   * - ``busy``
     - one core period from its register
     - margin 2.89 / 6.00
     - margin 0.80 / 3.92
   * - ``scan_in[3:0]`` in mission mode
     - change 0 to 2 ns after ``clk``
     - setup 3.61 / 5.02, hold 0.69 / 0.32
     - setup 1.53 / 2.93, hold 0.69 / 0.32

Power at the typical corner, from the testbench's workload run without cell
delays:

.. list-table::
   :header-rows: 1

   * - Workload
     - 120 MHz grade
     - 160 MHz grade
   * - sustained (sign-off power)
     - 32.80 mW (goal 34.2 mW): pads 18.83, clock tree 5.37, registers
       6.53, logic 2.05 mW; s31b
     - 43.20 mW (goal 45.6 mW); s31c
   * - low rate (``make check-power-lowrate-120`` and
       ``check-power-lowrate``)
     - 30.55 mW (bound 31.5 mW)
     - 40.73 mW (bound 42.0 mW)

Static drop at 120 MHz is 1.06 mV on VDD (0.09%) and 0.90 mV on VSS, against
1.37 mV at 160 MHz. The clock report measured the functional mode with both
grades' constraints at the slow and fast corners: every insertion, skew and
slew figure is the same, since the two grades share one tree
(doc/clock_report.rst). The window of the sustained workload is 6,284
cycles in both grades, 52.4 us at 8.333 ns, and the update 12 cycles.

What was not run
----------------

* The kit's extra DRC rules and the strict antenna deck ran on this GDS for
  release 3.0 (runs/release_3_0.rst); the GDS is the same, so they were not
  run again, and they do not depend on the clock.
* The DC current density check reads the grid currents of the 160 MHz
  sign-off run, whose power is the higher; it was not run on the 120 MHz
  grade's currents.
* The hand-off's timing models were written once with each grade's
  constraints at the slow corner only (run ho120); ``make handoff`` writes
  one set, from the 160 MHz constraints.
* The unit benches other than the waveform store's run at 8.333 ns, as
  before; the top-level bench runs at both periods in sign-off and CI.

Found on the way
----------------

``make checks-bad`` at release 3.0's last commit showed
``check-pad-list-bad`` passing though it must fail: its two bad cases
stopped on ``spi_cs_n`` in scan mode, because their measurements predated
release 3.0's one-period bound on that pin in scan shift, and neither
reached the fault it was written for. ``make checks-bad`` is not part of
``make signoff``, so release 3.0's runs did not show it. The cases now hold
release 3.1's own measurements of all three modes, and each fails for its
own reason again (a stale document, a missing hold figure).

The record of the 120 MHz grade holds ``max_delays_ns`` = 14.583, against
6.25 for the 160 MHz grade. The 120 MHz grade's constraints bound
crossings and asynchronous inputs by 8.333 ns in the functional mode and by
6.25 ns in scan shift, and no path is given 14.583 ns; the figure equals
the sum of the two. It is recorded as the command gives it.

The thin margin at 160 MHz
--------------------------

Release 3.0's functional setup slack at the slow corner is +5 ps, and this
release leaves it as it is, since the layout does not change. The path
(run coef160) launches at the coefficient SRAM's clock pin, which the tree
reaches at 2.820 ns, while the read register beside it is clocked at
2.706 ns behind a clock gate and a buffer. The SRAM's clock to ``A_DOUT``
is 5.446 ns with the derate, a ``sg13g2_buf_1`` that repair put on the read
data adds 0.302 ns, and the register, a scan flip-flop, needs 0.401 ns of
setup. The write paths into the same SRAM have room: setup slack 4.28 ns on
``A_WEN``, 4.32 ns on ``A_MEN``, 4.54 ns on ``A_REN``, 4.95 ns on ``A_DIN``
and 5.09 ns on ``A_ADDR``, and their worst hold slack is +0.220 ns.

What would be tried first in a new layout, without a run here: give the
SRAM's clock pin an earlier branch of the tree, so that it arrives before
the read register rather than 0.11 ns after it. An earlier SRAM clock moves
margin from the write paths' setup, which has over 4 ns, to the read path,
and it widens the write paths' hold, which is measured against the SRAM's
clock edge. Next, place the read register at the SRAM's ``A_DOUT`` pins, so
that the read data needs no buffer. Each would be judged at placement with
the timing breakdown, and neither is known to hold until a layout shows it.

What stands
-----------

* The functional setup slack of the 160 MHz grade at the slow corner is
  5 ps, as in release 3.0; the 120 MHz grade has 2.088 ns on the same path.
* In scan shift, ``spi_cs_n`` into the select synchronizer has no hold
  check, so scan patterns must hold it steady (both grades).
* The mutant draw at 120 MHz left the survivors of release 3.0 (21, 28, 31,
  101 and 106), the same draw at the other period (doc/verification.rst,
  Mutants).

Summary
-------

Release 3.1 changed no layout, RTL, pin or register: its DEF is release
3.0's file. It adds the 120 MHz grade's sign-off. The 120 MHz grade's
functional constraints and design description are written by
``scripts/grades.py`` from the 160 MHz grade's, which stay the one source,
and ``make check-grades`` fails if they drift apart; ``signoff/unfolder_chip_120.toml``
signs that grade off with the locked limits, and ``make signoff`` runs both
configurations on the one layout, then the project's own checks, the
low-rate power at both clocks among them (doc/integration.rst, Speed grades
in sign-off). The pad list gives each pin's margins in both grades, and the
clock report shows the one tree's figures unchanged between them.
