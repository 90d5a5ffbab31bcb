The baseline's stuck rule at its largest setting
================================================

With ``BASELINE_STUCK`` at 65,535 the means follow a signal over the
threshold only from its 65,535th consecutive sample on, which needs the
``above`` counter to count to 65,535 and to stay there (specification,
Baseline). This record holds the bench test that runs that setting, the
two planted faults of the counter on which it fails, and the sign-off
runs at its commit. Nothing in the design changes.

Test
----

``baseline_stuck`` (tb/unfolder_tb.sv) powers up on a pedestal of 1,000
high-gain and 500 low-gain codes, which seeds both means exactly, leaves
the trigger off, and sets a threshold of 30, ``BASELINE_SHIFT`` 2 and
``BASELINE_STUCK`` 65,535. It stops ``adc_clk``, puts a level of 3,000 and
1,500 codes on the bus (under ``SATURATION_LEVEL``, so the stitched sample
is the high gain's), and runs ``adc_clk`` until 65,534, 65,535, 65,536 and
65,540 samples at the level have reached the core, stopping it at each.
The count follows the specification's Resets table: with ``adc_clk``
stopped, the sample captured at the last edge reaches the core only after
the next edge. At each stop it reads ``MEAN_HG`` and ``MEAN_LG`` over SPI
and compares them with the update rule of the specification's Baseline
section, run on the same samples.

Run bs55 (``make -j 9 bench-table-wait bench-table-wait-bad
bench-baseline-stuck bench-baseline-stuck-bad`` at cd42f94, nine CPUs,
1 min 35 s in all)::

    baseline-stuck-chip-120: pass on the RTL as it is in 17 s:
    baseline_stuck: BASELINE_STUCK 65535, MEAN_HG 1000, 1500, 1875 and 2644 and MEAN_LG 500, 750, 937 and 1322 after 65534, 65535, 65536 and 65540 samples over the threshold, as the update rule gives
    baseline-stuck-w64-120: pass on the RTL as it is in 15 s:
    baseline-stuck-chip-160: pass on the RTL as it is in 13 s:
    baseline-stuck-bad-above_saturation: the run with the baseline's above counter saturating at 65,534 failed as it must, in 16 s:
    ERROR 1167365.787 ns tb: baseline_stuck: MEAN_HG 1000 after 65535 samples over the threshold with BASELINE_STUCK 65535, 1500 expected
    baseline-stuck-bad-above_wraps: the run with the baseline's above counter wrapping to 0 after 65,535 failed as it must, in 17 s:
    ERROR 1171091.668 ns tb: baseline_stuck: MEAN_HG 1500 after 65536 samples over the threshold with BASELINE_STUCK 65535, 1875 expected

The derivative and the 160 MHz grade printed the same figures. The runs
take 141,386 ``clk`` cycles at 120 MHz and 144,758 at 160 MHz. The bad
inputs are the 32-window chip at 120 MHz on a copy of the RTL with
tests/faults/baseline_above_saturation.patch (the counter saturating at
65,534) or baseline_above_wraps.patch (no saturation, so it wraps to 0
after 65,535). The first never reaches the setting, and the means stay
on the pedestal; the second follows at the 65,535th sample and stops at
the 65,536th. In the same run the table reads of ``table_wait``, whose
make targets now share the bench's simulate step with this test, gave
run tw54's figures: 108 reads, at most 39.94 ``clk`` cycles, at least
87.2 ns (120 MHz) and 170.4 ns (160 MHz) before the SPI side's load, and
the 25 MHz run failed on the same wrong word.

The test is not on the sign-off command's list of bench runs: the
derivative's list already holds the twelve runs that sign-off takes at
most, and its runs take over the 40 s that sign-off asks of them together
on this machine (below). Sign-off's mutant draw therefore does not run it.
CI runs both targets as ``ci-baseline-stuck``.

Sign-off
--------

Both layouts were rebuilt from an empty build folder at this commit's
sources (the test changes no layout input) and came out bit for bit as
release 5.1's (DEF sha256 df02031da3a1... and 925c3474ade8...).

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Outcome
   * - s55a, s55a-120, s55b
     - the sign-off command on each configuration in the working checkout
       at cd42f94 (the bench with ``baseline_stuck``), on those layouts; the
       derivative's at -j 8 alone until its bench had run, then the 160 MHz
       grade's and, once its bench had run, the 120 MHz grade's, at -j 6
       beside it
     - SIGNOFF PASS, 30 passed, each (39 min, 36 min and 35 min, side by
       side). Every figure of runs/signoff.csv is equal (the derivative's
       setup slack 1.039048 ns, written there as 1.03905). The bench's
       simulation took 49.6 s, 43.5 s and 68.1 s, and sign-off noted each
       as over the 40 s that it asks of all runs together
   * - bt55
     - the sign-off command's lock, design and bench checks of the
       derivative (-j 8) at 98f074a, the commit before the test, and then at
       cd42f94, alone on the machine
     - both pass, 17 of 17 bench items; 72 s and 50 s of simulation, so the
       time over 40 s is this machine's and not the new test's, which no
       sign-off run starts
   * - ci55
     - CI (``bash .ci/run``) in a clean clone of cd42f94 with an empty HOME
     - 18 passed, 0 failed, in 26 min 54 s, with ``ci-baseline-stuck``
       (ci54 took 14 min 20 s on the machine before this one)

signoff/pending is empty.
