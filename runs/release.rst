Release 1.0
===========

Release 1.0 is the layout that commit 2033edb builds. Its final DEF is the
one of the closure run (sha256 8dbc5a893898...), since the commits after
c9863ef changed only documents and a check.

make signoff from a clean clone
-------------------------------

Commit 2033edb was cloned into a new folder with an empty ``build/``, and
``make signoff`` ran there with ``HOME`` set to an empty folder. It rebuilt
the chip from the sources to the sealed, filled GDS, ran the sign-off
command and then the project's own checks, and ended with exit 0::

   SIGNOFF PASS unfolder_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed against the locked limits, and the record check
found every main figure within 2% of runs/signoff.csv (22 of 22). All ten
own checks passed with the closure run's figures. The pad list and the clock
report that the checks regenerated equalled the committed ones, so the clone
was left without a change.

.. list-table:: Time of each stage (wall clock, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, constraint check, netlist into the database
     - 8 s
   * - floorplan, pad ring, macros, power grid
     - 5 s
   * - placement, scan stitching, spare cells
     - 15 s
   * - clock tree and repair in both modes
     - 22 s
   * - global route with repair and antennas
     - 10 s
   * - detailed route and fill cells
     - 4 s
   * - ECO on the routed layout
     - 6 s
   * - final database
     - 5 s
   * - GDS merge, seal ring and metal fill
     - 75 s (fill 58 s)
   * - extraction and final timing, 2 modes at 3 corners
     - 43 s
   * - sign-off command, every check
     - 13 min 7 s
   * - own checks (``make checks``)
     - 5 min 42 s
   * - total
     - 22 min 6 s

A first attempt from a clone of commit 6395067 was run with ``HOME`` unset.
Magic, which the LVS check runs, stopped with a segmentation fault while it
started up, so LVS ended in error and the run in SIGNOFF FAIL. With ``HOME``
set to an empty folder Magic starts, as a separate start of it showed, and
the clone was made again for the run above.

Release bars
------------

``signoff run signoff/unfolder_chip.toml --release -j 8 --out
build/signoff/release`` on the clone's result ended::

   SIGNOFF PASS unfolder_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

As the command states for a release of over 10,000 cells, it left out the
kit's extra DRC rules, which ran on their own (below).

Checks run once on the release candidate
----------------------------------------

Extra DRC rules. ``signoff run signoff/unfolder_chip_extra.toml --only drc
-j 2 --out build/signoff/extra_drc``, the configuration variant with the
extra rules on, on the GDS of the closure run (the same layout):
PASS, 3 of 3 items, in 8,046 s (2 h 14 min), of which the extra rules took
7,776 s on one core, with no marker counted::

   PASS  drc          3 of 3 items passed, 8046 s
   note: not counted: 773 markers inside black boxes, where a bond pad meets
   its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 773 markers not counted are not fixed and are listed here. Pad.fR is the
kit's recommended exit length of 7.0 um for the metal that leaves a bond
pad. The floorplan puts each bond pad straight against the 3 um pad strip
of its I/O cell, as the kit's bond pad and I/O cells are drawn to abut, so
the exit on each metal is 3 um. They lie inside the kit's cells, which the
check treats as black boxes, and the run of the main rules (closure) gives
the same 773. A longer exit would need metal of the project's own between
each bond pad and its cell, which was not tried.

Strict antenna deck. ``make check-antenna-strict`` builds the stricter copy
of the kit's antenna deck, in which a driver that only a higher metal joins
no longer counts, and ran it on the closure run's GDS on one core in 16.1
minutes: 0 markers in all 31 rules. On its bad input
(``make check-antenna-strict-bad``, a 200 um Metal2 wire on a small gate
with no diode) it failed with 6 markers of ratio 1543, and the stock deck
passes a variant of that input whose diode only Metal3 joins, which the
strict deck fails.

Open items
----------

None: ``signoff/pending`` is empty, and every own check passes. The
weaknesses of the testbench that doc/verification.rst lists (four mutants
that no specified output shows, test mode not simulated at RTL) stand as
written there.
