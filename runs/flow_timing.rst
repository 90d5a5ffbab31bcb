Final timing against sign-off
=============================

The flow's last timing report (the finish stage's ``6_report``) read the
slow and fast corners in one session, with the flow's own extraction at
nominal capacitance. On the layout of full3 (build/snap3) it failed three
ports at the slow corner that sign-off passed:

.. list-table::
   :header-rows: 1

   * - Path (func, slow)
     - Stock report (ns)
     - Stock, port nets left out (ns)
     - Final timing stage (ns)
     - Sign-off full3 (ns)
   * - busy, output delay against clk
     - -1.754
     - 0.395
     - 0.363
     - 0.376
   * - spi_cs_n into ``u_select_sync.stage1``
     - -1.839
     - 1.227
     - 1.181
     - 1.203
   * - link_clk, output delay against clk
     - -3.485
     - -1.489
     - -1.567, reported apart
     - not timed

Cause
-----

Each port's net runs from the bond pad to the pad cell by abutment and has
no routed metal. Sign-off's extraction writes nothing for such a net, so it
keeps the pad's Liberty pin capacitance (0.23 pF) and the SDC load. The
router's extraction puts the pad cell's own pad metal on it instead, about
1.5 pF at the pad pin (1.62 pF in all on spi_cs_n), which that Liberty
capacitance already holds. The board's driver then took 1.82 ns in place of
0.25 ns and the input pad 2.28 ns in place of 0.78 ns, and busy's pad drove
11.6 pF in place of 10 pF. This accounts for busy and spi_cs_n, and for
about 2 ns of link_clk through the clk input pad.

The rest of link_clk is the router's timer. It times the forwarded clock's
own arrival at its port as data launched by link_clk, against the port's
``set_output_delay -clock clk``. Sign-off's timer makes no endpoint of the
port on which the generated clock is defined: full3 lists no func slack at
link_clk at any corner. With sign-off's own parasitics read in,
the router's timer still gave -1.53 ns there.

Corners in one session were not the cause here. The slow corner alone gave
the same -3.485 ns, and the fast corner's worst hold (0.069 ns with the port
nets left out) was the same alone and beside the slow one. Nor were ideal
clocks or an SDC read without ``::clock_tree_built``: the stock report reads
the SDC written after the tree repair, with every clock propagated, and
propagates them again. The stock report also timed neither the typical
corner nor the shift mode, and read the same nominal capacitance at every
corner.

Fix
---

``make final-timing`` (part of ``make finish``) times each mode (func,
shift) at each corner (slow, typ, fast) in a session of its own, with
``tools/final_timing.tcl``. A session reads the final DEF, the corner's
views of the cells, pads and SRAMs, and the mode's SDC with
``::clock_tree_built`` set, and propagates every clock. The parasitics of
each corner come from ``flow/extraction.tcl``: the platform's rules, nets
without routed metal left out, capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one, resistance as extracted. Sign-off's parasitics of
full3 show the same scaling in their capacitance unit, with one resistance
for all corners. The first version of the stage extracted with the router
and missed by 41.8 ps (below), so OpenROAD now extracts, and the router
times.
Recovery, removal and clock gating checks are on, as in sign-off. The
forwarded clock's own path is written to ``forwarded_clocks.rpt`` and then
cut from the slacks. Neither SDC sources sign-off's port helper, so in both
tools the port delays count from the clock edge at the port.

Each scene writes ``summary.txt``, ``setup.rpt`` and ``hold.rpt`` (five
worst paths a group), ``forwarded_clocks.rpt`` and ``annotation.rpt`` to
``build/flow/final_timing/MODE/CORNER/``, each corner's SPEF lies beside
them, and the stage writes one
table, ``build/flow/final_timing/summary.txt``, headed by the hashes of the
DEF and SDCs that it read. ``make check-final-timing
SIGNOFF_REPORT=.../report.json`` sets it beside a sign-off run with
``scripts/compare_timing.py``, and fails where a slack differs by more than
25 ps, or where the two did not read the same layout and constraints.
``make check-final-timing-bad`` fails on the stock report's figure in
``tests/cases/final_timing_off.txt``.

Result on full3, router's extraction
------------------------------------

The stage ran on build/snap3's DEF, with the func SDC that full3 read (that
of commit 8e52381, where busy still has an output delay against clk; since
b60ef09 busy is bounded by ``set_max_delay``), against
build/signoff/full3/report.json::

   git show 8e52381:constraints/func.sdc > build/ftiming/func_full3.sdc
   make final-timing FLOW_BUILD=build/ftiming/snap3 FINAL_TIMING_DEF=build/snap3/def/6_final.def \
     TIMING_SDC_func=build/ftiming/func_full3.sdc THREADS=2 -j2
   make check-final-timing FLOW_BUILD=build/ftiming/snap3 SIGNOFF_REPORT=build/signoff/full3/report.json

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow (ns)
     - Setup, sign-off (ns)
     - Difference (ps)
     - Hold, flow (ns)
     - Hold, sign-off (ns)
     - Difference (ps)
   * - func
     - slow
     - 0.3633
     - 0.3762
     - -12.9
     - 0.2454
     - 0.2351
     - +10.3
   * - func
     - typ
     - 2.5935
     - 2.6008
     - -7.3
     - 0.1525
     - 0.1445
     - +8.0
   * - func
     - fast
     - 3.6801
     - 3.6835
     - -3.4
     - 0.0527
     - 0.0493
     - +3.4
   * - shift
     - slow
     - 2.7525
     - 2.7943
     - -41.8
     - 0.2454
     - 0.2351
     - +10.3
   * - shift
     - typ
     - 4.2025
     - 4.2170
     - -14.5
     - 0.1524
     - 0.1445
     - +7.9
   * - shift
     - fast
     - 4.9463
     - 4.9542
     - -7.9
     - 0.0527
     - 0.0493
     - +3.4

Eleven of the twelve figures lie within 25 ps, and the check fails on shift
setup at the slow corner, 41.8 ps below sign-off. The worst path there
(``link_data[3]``) starts behind 2.6 ns of clock tree and ends at a port, so
nothing cancels the tree's latency, which reads 35 ps longer than in
sign-off. The difference is the extraction itself. On the same rules the
router's extraction gives 17% more capacitance on the clock trunk's nets
(0.4 um wires under a non-default rule), 7% more on the other clock nets and
3% more on signal nets, about 0.1 fF more a pin. Sign-off's own SPEF read
into the same sessions gave all twelve figures within 0.7 ps, and
OpenROAD's extraction of the same DEF with the same rules (13 s) wrote a SPEF
equal to sign-off's typical one but for its date. The remaining gap would
close only with sign-off's extractor, which the flow does not run.

The same gap is larger inside the core, where it does not yet set a worst
figure. At func slow, endpoints within 1 ns of the worst setup slack read a
median of 109 ps below sign-off (124 ps at most), while the port paths that
set full3's worst figures agree. With the func.sdc of b60ef09 the worst
func setup at the slow corner becomes such a path (0.5723 ns at
``gen_lane[5].u_lane.product_q[31]``, which full3 read at 0.6823 ns), so the
next sign-off should be expected about 0.1 ns above the flow there.

Result on full4, OpenROAD's extraction
--------------------------------------

The stage with OpenROAD's extraction ran on the DEF of full4 (build/snap4,
the layout with ``busy`` on the tree) and the constraints of commit b60ef09,
which full4 read (``make final-timing FLOW_BUILD=build/ft4
FINAL_TIMING_DEF=build/snap4/def/6_final.def THREADS=4``). Every figure lies
within 1.3 ps of sign-off's.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow (ns)
     - Setup, sign-off (ns)
     - Hold, flow (ns)
     - Hold, sign-off (ns)
   * - func
     - slow
     - 0.5206
     - 0.5213
     - 0.2281
     - 0.2278
   * - func
     - typ
     - 3.2954
     - 3.2955
     - 0.1366
     - 0.1365
   * - func
     - fast
     - 4.3338
     - 4.3339
     - 0.0574
     - 0.0571
   * - shift
     - slow
     - 3.0488
     - 3.0501
     - 0.2281
     - 0.2278
   * - shift
     - typ
     - 4.3104
     - 4.3111
     - 0.1366
     - 0.1364
   * - shift
     - fast
     - 5.0059
     - 5.0057
     - 0.0574
     - 0.0571

``make check-final-timing`` itself was not run on full4, because the func
SDC has changed since by a comment, and the check refuses constraints that
differ. It runs on the closed layout (runs/closure.rst).

Not run
-------

The router's own repairs still see its extraction, which reads about 0.1 ns
pessimistic inside the core at the slow corner; they were left so. The
forwarded clock's own path to its port is timed by neither tool, and its
pad path is part of the ``link_data`` checks against ``link_clk``.
