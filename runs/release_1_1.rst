Release 1.1
===========

This record describes commit 79a64be and later records up to 36e180c,
where the files that it names stand; release 2.0 took them out of the main
line (runs/release_2_0.rst).

Release 1.1 adds ``STATUS.link_paused`` (bit 3) and the clear bit 1 of
``CLEAR`` to release 1.0, as a change in metal only on the released layout.
The specification (Pause, under the link) and the interface give the
behaviour. The change was made as it would be after tape-out: the cells,
and every mask below Metal1, stay those of release 1.0, and spare cells
that the floorplan placed for such a change take the new logic.

How it is built
---------------

Release 1.0 is the base. Its RTL, bench and layout scripts stay in this
checkout as they were released, so ``make base`` rebuilds its layout, and
every build of the base checks that the final DEF equals the released one
(sha256 8dbc5a893898..., flow/base.mk), failing on any difference. We chose
this over building the base from the history by commit, which a shallow
clone cannot do, and over a parameter in the RTL, which would rename cells
and nets in synthesis and so change the released layout. CI builds the base
to its routed DEF and compares it too, so a commit that moves the base fails
there. ``make check-base-def-bad`` runs the comparison on a DEF of its own
(tests/cases/base_changed.def) and fails as it must::

   base: final DEF sha256 bd0497338fb2... differs from release 1.0's 8dbc5a893898...: FAIL

The changes of RTL and bench are the patches ``eco/link_paused.patch`` and
``eco/link_paused_bench.patch``, which ``make eco-source`` applies to a copy
of ``rtl/`` and ``tb/`` in ``build/eco/source``. The bench's new vectors,
the ``status`` case, stand with the others in ``tests/cases/``, where the
simulations read them. Synthesis of that copy is the reference of the
equivalence check. ``eco/link_paused.tcl`` is the layout change, a script
on release 1.0's final database, and ``make eco`` runs it and then the
base's own GDS and final-timing recipes on the result in
``build/eco/flow``. ``signoff/unfolder_chip_eco.toml`` signs it off with the
same limits, a ``[frozen]`` table against release 1.0's DEF and goals of
zero cells added, removed, resized and moved. ``make signoff`` does all of
it, then runs the project's checks on the changed layout.

The logic on spare cells
------------------------

The synthesized 1.0 netlist already holds most of what the change needs.
A random-vector simulation of the base netlist in a scratch script, not
kept (the equivalence check of the result proves what it found), showed ``u_core.u_register_file._0050_``
equal to the decode of the ``STATUS`` address, ``_0026_`` and ``_0002_``
equal to the complements of address bits [3:2] = 11 and [6:4] = 000,
``_0020_`` to bits [1:0] = 00, ``_0753_`` and ``u_core._1074_`` to the
complements of the write strobe and of write data bit 1. A pause is
``link_clk`` low now and in the next cycle, so a NOR of the ``link_clk``
register's output and its D input gives it with one gate. The ``STATUS``
read puts bit 3 through an o21ai whose A2 input is 0 at the ``STATUS``
address, so a multiplexer on that input adds the new bit there and leaves
every other address as it was.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Function
     - Joins
     - Distance (um)
   * - ``spare_link_framer_0_flop_7``
     - ``link_started`` register
     - core reset leaf ``net8381``
     - 12
   * - ``spare_link_framer_0_mux2_6``
     - ``link_started | link_clk``
     - ``link_clk`` register output ``_002_``
     - 25 (210 to the register)
   * - ``spare_link_framer_0_nor2_2``
     - pause, ``~(link_clk | link_clk_next)``
     - ``link_clk`` register and its D net ``_0569_``
     - 229
   * - ``spare_link_framer_0_nand2_0``
     - ``~(pause & link_started)``
     - the SPI slave group's NAND
     - 508
   * - ``spare_register_file_0_nor2_2``
     - address [6:2] = 00011
     - ``_0026_``, ``_0002_``
     - 107, 94
   * - ``spare_register_file_0_nor2_3``
     - write strobe and data bit 1
     - ``_0753_``, ``u_core._1074_``
     - 115, 113
   * - ``spare_register_file_0_mux2_6``
     - address 0x0C (A0 stays tied low)
     - ``_0020_``
     - 72
   * - ``spare_register_file_0_nand2_0``
     - ``~clear``
     - own group
     - 4
   * - ``spare_register_file_0_nand2_1``
     - ``~(link_paused & ~clear)``
     - own group
     - 4
   * - ``spare_spi_slave_0_nand2_0``
     - next ``link_paused``
     - register file group
     - 65 to 82
   * - ``spare_register_file_0_flop_7``
     - ``link_paused`` register
     - core reset leaf ``net8355``
     - 23
   * - ``spare_spi_slave_0_mux2_6``
     - ``STATUS`` bit 3 into the read multiplexer
     - ``_0050_``, ``_0162_``, the o21ai ``_1182_``
     - 118, 171, 160

Distances are Manhattan, centre to centre, to the nearest other cell on the
net, as the ECO stage prints them (``build/eco/flow/eco/eco.log``). The
register file's own group has two NANDs, so the third NAND and the second
multiplexer come from the SPI slave's group, 60 um below it. The two reset
leaves are the nearest ones of the core reset tree with room under the
fanout limit of 8 (4 and 6 loads before). No spare input is left both tied
and driven: each input that the change uses leaves its tie cell, and the
others stay tied. One tie cell (``spare_register_file_0_tie_0``) now drives
no input. 12 nets are new and 17 of the base changed their pins (the 9 nets
named above, the two reset leaves and six tie nets). These 29 nets, and no
other, were routed again, incrementally, in 1 s. A comparison of the base
and changed DEFs, section by section in a scratch script, found every
component, pin, special net and blockage unchanged and no other net's
wiring moved, and ``frozen`` counts the same 29 nets. Metal fill is redone over the whole die by the base's
own fill script; its Activ and GatPoly fill depends only on the cells and
comes out as release 1.0's, which ``frozen`` confirms (base_layers).

No new path needed a repair. The final timing of the changed layout
reports the paths through the new nets (``change_max.rpt`` and
``change_min.rpt`` for each mode and corner): the worst setup slack is
2.997 ns at the slow corner (address register to ``reg_read_data[3]``) and
the worst hold slack 0.223 ns at the fast corner (into the ``link_started``
register), so no inverter pair was needed.

Sign-off of the changed layout
------------------------------

``[frozen]`` keeps ports, clock tree, placement, base layers, pins, pin
order and outline, and holds the layers TopVia2 and TopMetal2. The
command's ``layers`` key lists layers that must stay unchanged. Metal1 to
TopMetal1 and their vias, which a metal-only change may touch, are
therefore left out of it; a first run that listed them failed frozen with
one changed item for each of them. Below Metal1, base_layers holds the
cells in their places and the fill.

Run eco_record (``signoff run signoff/unfolder_chip_eco.toml --record -j 8``
on the layout that ``make eco`` built from commit 1bb1b43, with the bench
of that commit) ended::

   SIGNOFF PASS unfolder_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

``equiv`` proved the changed netlist equal to a synthesis of the patched
RTL, with the two spare flops matched to the new registers, and ``rtl``
compared it with the patched RTL. The bench of release 1.1 passed on the
RTL and, in ``gatesim``, on the changed netlist (22 of 22 items). The run
wrote the main figures to runs/signoff.csv under ``unfolder_chip_eco``.
An earlier run on the same layout, with the bench of release 1.0 and
``layers`` listing Metal1 to TopMetal1, failed only frozen (those layers) and
record (no row yet).


Before and after
----------------

Figures of the sign-off command: before is the last full run on release
1.0's layout (the closure layout, runs/closure.rst), after is run
eco_record (below). Skew and insertion delay are from ``make check-clock``
on each layout. The power comes from the workload run of each release's
bench, and the 1.1 bench reads ``STATUS`` more often, which moves it by
0.04 mW; the static drop follows the power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack func, slow / typical / fast (ns)
     - 0.494 / 3.290 / 4.331
     - 0.494 / 3.290 / 4.331
   * - setup slack shift, slow / typical / fast (ns)
     - 2.806 / 4.146 / 4.898
     - 2.805 / 4.145 / 4.898
   * - hold slack func, slow / typical / fast (ns)
     - 0.2034 / 0.1262 / 0.0621
     - 0.2034 / 0.1262 / 0.0623
   * - hold slack shift, slow / typical / fast (ns)
     - 0.2034 / 0.1262 / 0.0621
     - 0.2034 / 0.1262 / 0.0623
   * - ``clk`` insertion delay func, slow / fast (ns)
     - 2.535 / 1.083
     - 2.535 / 1.083
   * - ``clk`` skew func, slow / fast (ns)
     - 0.417 / 0.165
     - 0.417 / 0.165
   * - ``clk`` insertion delay shift, slow / fast (ns)
     - 2.673 / 1.131
     - 2.673 / 1.131
   * - ``clk`` skew shift, slow / fast (ns)
     - 0.555 / 0.213
     - 0.555 / 0.213
   * - ``adc_clk`` and ``spi_sclk`` domain skew, slow / fast (ns)
     - 0.076 / 0.178; 0.038 / 0.073
     - 0.076 / 0.178; 0.038 / 0.073
   * - ``adc_clk`` and ``spi_sclk`` domain insertion delay, slow / fast (ns)
     - 1.719 / 1.879; 0.676 / 0.758
     - 1.719 / 1.879; 0.676 / 0.758
   * - static IR drop, VDD / VSS
     - 0.181% / 0.150%
     - 0.181% / 0.150%
   * - power at the workload, typical corner
     - 48.26 mW
     - 48.22 mW
   * - registers / synthesized cells
     - 5,493 / 30,480
     - 5,495 / 30,522
   * - wire length / vias
     - 1,949,145 um / 272,002
     - 1,951,411 um / 272,087
   * - placed cells / cell area
     - 35,777 / 633,734 um2
     - 35,777 / 633,734 um2

The synthesized count is that of the patched RTL, the reference for
equivalence; the layout keeps its 35,777 cells.

make signoff from a clean clone
-------------------------------

Commit 79a64be was cloned into a new folder with an empty ``build/``, and
``make signoff`` ran there with ``HOME`` set to an empty folder. It rebuilt
release 1.0 to its sealed, filled GDS, checked the final DEF against the
released one, made the change, ran the sign-off command and the project's
checks, and ended with exit 0::

   base: final DEF sha256 8dbc5a893898ae940d734683df13057b599d2c4300b36370d9f20e1a12f1b2e7 is release 1.0's: pass
   SIGNOFF PASS unfolder_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock check passed against the locked limits, and the record check found
all 22 main figures within 2% of eco_record's. The changed layout's DEF
(sha256 f37c1ae56ec8...) is the one of eco_record, and ``strmcmp`` finds its
GDS equal to the one on which the extra rules and the strict antenna deck
ran. All ten own checks passed, and the pad list and clock report that they
regenerated equalled the committed ones. The time of each stage comes from
the files that each wrote.

.. list-table:: Time of each stage (wall clock, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - release 1.0: synthesis and netlist into the database
     - 8 s
   * - release 1.0: floorplan, placement, clock tree, global and detailed
       route, ECO of the routed layout, final database
     - 69 s
   * - release 1.0: GDS merge, seal ring and fill; extraction and final
       timing
     - 87 s; 50 s
   * - patched copy and its synthesis
     - 8 s
   * - the change on spare cells, with its incremental route
     - 2 s
   * - changed layout: GDS merge, seal ring and fill; extraction and final
       timing
     - 84 s; 49 s
   * - sign-off command, every check
     - 16 min 10 s
   * - own checks (``make checks`` on the changed layout)
     - 7 min 30 s
   * - total
     - 29 min 37 s


Release bars
------------

``signoff run signoff/unfolder_chip_eco.toml --release -j 8 --out
build/signoff/release`` on the clone's result ended, in 1,018 s::

   SIGNOFF PASS unfolder_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

As the command states for a release of over 10,000 cells, it left out the
kit's extra DRC rules, which ran on their own (below). The main rules
counted no marker, and gave the same 773 uncounted Pad.fR markers inside the
kit's cells as release 1.0 (runs/release.rst).

``make handoff`` in the clone then wrote release 1.1's views into
``build/handoff/``: the GDS, the LEF abstract, Liberty and SPEF at the slow,
typical and fast corners, the netlist (with the change's nets) and the SDC
of each mode.

Checks run once on the changed layout
-------------------------------------

Extra DRC rules. ``signoff run signoff/unfolder_chip_eco_extra.toml --only
drc -j 2`` on the changed layout's GDS in a scratch clone (the same GDS by
``strmcmp``; the clone's copy of the configuration also held the first
``[frozen]`` table, which ``--only drc`` does not read): PASS, 3 of 3 items,
in 9,227 s, of which the extra rules took 9,000 s on one core while other
runs shared the machine, with no marker counted::

   PASS  drc          3 of 3 items passed, 9227 s
   note: not counted: 773 markers inside black boxes, where a bond pad meets
   its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

These are the 773 Pad.fR markers of release 1.0 (runs/release.rst), where
each bond pad abuts its I/O cell, left as they were.


Strict antenna deck. ``make check-antenna-strict CHECKS_FLOW=build/eco/flow``
ran on the changed layout's GDS in a scratch clone, whose GDS ``strmcmp``
finds equal to the one of eco_record: 0 markers in all rules, in 12.8
minutes on one core.

Not run
-------

Scan test does not reach the change, since both spare flops stay out of the
chains, and the specification says so. The reference model holds no
``STATUS`` register, so it has no part in the change. The mutant draw put
no mutant on the new logic, so faults were planted in it by hand instead
(doc/verification.rst), and the ADC FIFO's pop-enable mutant, which the new
overflow run was meant to catch, still survives there with its reason. The
extra DRC rules and the strict antenna deck were not run again on release
1.0, whose layout did not change.
