Table reads behind the kernel copy
==================================

The sign-off configuration waives the crossing from the register file's read
data into the SPI shift logic with a written reason. That reason said the
data is fetched during the dummy octet and held for at least eight SPI
clocks before the SPI side loads it, which holds for register reads but not
for a ``TABLE_DATA`` read that waits at the table port behind the solver's
kernel copy. Nothing in the design changes here: the reason now states the
bound that such a read has, and a bench test sweeps the read across the
copy. Release 5.2's layouts are rebuilt bit for bit and signed off with the
new reason and bench.

The bound
---------

We count the read's path in ``clk`` edges from the last (8th) rising edge of
``spi_sclk`` in the first octet, where the read toggle flips:

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
   * - first flop of the toggle's synchronizer, or the next edge if it misses
     - 1, or 2
   * - second flop, ``reg_read``, ``table_request`` at the port
     - 3
   * - wait behind the kernel copy (the solver's request is high for 32
       cycles and always wins)
     - 0 to 32
   * - the table's three-cycle read, then the load into ``reg_read_data``
     - 4
   * - total, at most
     - 41

The first edge comes within one cycle of the octet's end, so the word is in
the register at most 41 cycles after it. The SPI side loads it at the falling
edge after the 16th rising edge, eight SPI periods and a high time later: at
least 48 ``clk`` cycles at the board's clocks (``spi_sclk`` at most 20 MHz,
``clk`` at 120 or 160 MHz). The reciprocal table's solver reads are single
cycles, so a read of that table waits at most one.

The bench test
--------------

``table_wait`` (tb/unfolder_tb.sv) holds the link, keeps the queue full so
that the solver takes window after window, and times each read from the
falls of ``busy``, which come 63 cycles after the first cycle of each copy.
At every offset from 2 cycles before the copy to 2 cycles after it, one read
runs at the run's SPI clock and must return the word, and two more have their
dummy clocks respaced so that the SPI side loads half a cycle before and half
a cycle after the load that the arbiter gives; the first must return the 0
that the command left in the register, the second the word. This fixes the
wait at each offset and the load to within half a cycle. The bench sees only
the pins, as the sign-off command's design check requires.

Run tw54 (``make bench-table-wait`` and ``make bench-table-wait-bad`` at
ef4501e, four CPUs, 2 min 11 s), 50 ns SPI periods with 20 ns high:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Reads
     - Longest wait
     - Word after the first octet, at most
     - Before the SPI side's load, at least
   * - 32-window chip, 120 MHz
     - 108
     - 32 cycles
     - 39.94 ``clk`` cycles
     - 87.2 ns
   * - derivative, 120 MHz
     - 108
     - 32 cycles
     - 39.94 ``clk`` cycles
     - 87.2 ns
   * - 32-window chip, 160 MHz
     - 108
     - 32 cycles
     - 39.94 ``clk`` cycles
     - 170.4 ns

The bad input, the 32-window chip at 25 MHz with a 12.5 MHz SPI clock,
whose dummy octet lasts 16 cycles, fails as it must::

    ERROR 3569940.000 ns tb: table_wait: wrong word on spi_miso at offset 0: 0000 read from kernel address 2b, 8e2b written

Offsets 0 to 22 returned 0 there, as the arbiter rule predicts. While the
test was written, a copy of the RTL with the host waiting one cycle longer
failed the late reads, and one with the word a cycle early failed the early
reads. The SPI master's period and high time now come from plusargs with
the old symmetric 50 ns as default, and all 23 earlier bench runs of both
builds gave logs identical to those before the change.

Limits: the early and late reads run ``spi_sclk`` faster than the board may,
which a simulation without delays allows; the 63 cycles from a copy to the
fall of ``busy`` were measured on the RTL; a simulation never misses the
synchronizer's first edge, so the 41st cycle is not exercised (the
measured 39.94 is 7.94 cycles without the wait). The test is not on the
sign-off command's list of bench runs, whose runs share a 40 s budget, and
CI runs it as ``ci-table-wait``.

Sign-off
--------

Both layouts were rebuilt from an empty build folder, in clean clones with an
empty HOME, and each came out bit for bit as release 5.1's (DEF sha256
df02031da3a1... and 925c3474ade8...; 3 min 49 s and 4 min 30 s).

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Outcome
   * - final54
     - ``make signoff`` in a clean clone of 945c572 (the crossing's new
       reason), 162 min in all
     - SIGNOFF PASS, 30 passed, for ``unfolder_chip``, ``unfolder_chip-120``
       and ``unfolder_chip_w64``, every recorded figure equal to
       runs/signoff.csv. The project's checks then passed, 26 of 26 with
       clock-path slew not applicable for the 32-window chip and 24 of 24
       for the derivative, with the scan and functional STIL files of
       release 5.2 (942e3638..., 2a86f1ec..., 2b04987b..., 79fae6b4...)
       and the committed clock reports and pad lists unchanged
   * - s54a, s54a-120, s54b
     - the sign-off command on each configuration (-j 6) in a clean clone
       of ef4501e (the bench with ``table_wait``), on its own rebuilt
       layouts
     - SIGNOFF PASS, 30 passed, each (20 min, 23 min and 24 min). Every
       figure equals final54's but the bench's simulation time: 22.5 s,
       26.1 s and 36.7 s of the 40 s budget
   * - ci54
     - CI (``bash .ci/run``) in a clean clone of ef4501e with an empty HOME
     - 17 passed, 0 failed, in 14 min 20 s, with ``ci-table-wait``

The crossings check lists the read-data crossing among those taken on their
written reason and not verified by the command itself::

    note: listed with a reason, and not verified: other/spi_cs_n, other/u_core.u_register_file.reg_read_data*, other/rst_n, other/rst_n#2

``table_wait`` is what stands behind that reason.

What was not run
----------------

No layout, power, pattern or grading run was repeated beyond what ``make
signoff`` runs. The kit's extra DRC rules and the strict antenna deck were
not run on these GDS files, which are release 5.1's (runs/release_5_1.rst).
