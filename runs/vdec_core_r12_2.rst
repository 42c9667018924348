Release 1.2: the partition through global routing (Q5, T21)
===========================================================

Q5 takes release 1.2's RTL through the partition's flow from synthesis, with
eight threads, to see whether its layout closes in the locked outline. The
first commit of the run is 2000fcd, whose only change to the layout is the
macro placement below. None of these runs is a layout of record, and no
sign-off was run on them.

Aligned channels in rows 2 and 3
--------------------------------

Q1's global route stopped on a parser net that crossed row 2 beside UF0
and row 3 beside UR2 and jogged over UF0 between the two channels. A macro
of row 2 now starts no further west than the macro in the same place of
row 3: RES at UR1 and UF0 at UR2, 228 um east of RES. Rows 2 and 3 then
leave a second straight crossing at x 1,719 to 1,759 um beside the one at
894 to 935 um, and row 2 ends 115 um short of the east edge, a gap that is
kept free of cells. ``check_floorplan.py`` holds each channel of the row
with fewer macros within one of its partner's, and rejects a case with UF0
moved back to 40 um past RES (``make core-check-cases``).

A net that joins two bands has to reach a channel to cross a row. Counted
on the placed database as the extra length to the nearest free column, for
each net with pins on both sides of a row::

    Q3 (8877939, rows as before)     894 nets, 575 mm
    Q5 (2000fcd, aligned rows)       819 nets, 381 mm

The tile manager (168 nets, 149 mm) and the vector predictor (281 nets,
92 mm) hold most of Q5's. A similar variant of release 1.0.1's floorplan,
which moved RES, UF0 and UF1 196 um east, was stopped at placement
(runs/vdec_core_route_1.rst); this one places within the target.

Placement and clock tree
------------------------

``make core-timing`` and ``make core-check-floorplan`` on Q5's placement::

    core-timing: func: worst slack max -0.053, tns max -0.087
    core-timing: func: target -0.36 ns met (reported only)
    utilization 65.0% (cells and macros over the core), 61.3% without buffers and inverters
    7 passed, 0 failed   (utilization reported under its pending row)

The trial global route of ``make core-images`` (placement adjustments) ends
with 4,600 overflowing edges, 53% of them vertical on Metal4, against 0
and 107 for the placements of release 1.0.1 that routed. Its map shows
band 2 over 100% at x 1,100 to 1,300 um, the west end and the middle channel
of rows 4 and 5, and the east end of row 2.

The picture (``scripts/layout_png.py --units``) colours Q5's cells by unit.
The interpolator (blue) fills band 1 and the middle of bands 2 and 3 east of
rows 4 and 5, the vector predictor (red) band 3 and the west of band 2, the
filter (green) the east of bands 2 and 3, and the tile manager (orange) the
west end of band 1. The second picture is the trial global route's map.

.. image:: img/vdec_core_q5_units.png

.. image:: img/vdec_core_q5_congestion.png

After the clock tree (``4_1_cts.log``), the bands' trees were balanced to
2.905 ns and the repairs ended at +0.096 ns setup (margin 0.1 ns) and
+0.050 ns hold, 2,220,078 um2 and 67% of the core.

Global routing
--------------

The flow's global route (adjustments 0.3, 0.3, 0.15, 0.15) cleared its
overflow within its extra iterations, 6.55 m of wire::

    Total          1836429        734953           40.02%             0 /  0 /  0

but the global route's parasitics put the worst slack at -3.502 ns (TNS
-296 ns, 1,461 endpoints) after the design repair, against +0.096 ns after
the tree. A report on the same global route without the repairs shows why:
drivers such as ``u_interp/_2631_`` (an ``a21oi_1`` from ``tk4_list`` to the
lanes' ``v_taps``) and ``u_interp/_2667_`` carry 0.5 to 0.6 pF, about
2.5 mm of wire for nets that placement estimated short, and the clock
reaches ``u_mvp/result`` 2.0 ns after ``u_mvp/left_far``. The interpolator's
lanes and the vector predictor spread over two or three bands, so their
nets and the bands' clock branches take the detours to the channels that
placement's estimate does not see.

The setup repair took 45 minutes to bring the worst slack to -1.398 ns
(``u_interp/g_lane[0].u_lane/v_top[19]``) and TNS to -42.6 ns, with 84
buffers removed, 1,404 cells resized and 532 inserted. The incremental
route after it then stopped the flow::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

on four edges, each one track over, at x 1,181 to 1,188 um and y 662 to
778 um in band 2. The stock repairs end each round in an incremental route,
which has no extra iterations. Three other ways through the stage were run
from the same tree:

=====  ===============================================  =================================================
Run    Change                                           End
=====  ===============================================  =================================================
Q5     the flow of 2000fcd                              GRT-0232 after the stock setup repair (-1.398 ns)
Q5b    stock repairs skipped, ``grt_repair.tcl`` alone  EST-0104 (inconsistent parasitics state) in its
       with its design repair inside the incremental    first design repair, 15 minutes in
       route
Q5c    stock repairs, every incremental route with      the stock repair again to -1.397 ns (TNS -105 ns,
       ``-allow_congestion`` (a wrapper of              29 minutes), then EST-0005 (no global route to
       ``global_route``)                                estimate from) after the antenna repair
Q5d    stock repairs skipped, ``grt_repair.tcl`` in     EST-0104 in its first design repair again, before any
                                                        incremental route, 18 minutes in
       the stock order (design repair, then the
       incremental route of the moved cells), each
       incremental route accepting overflow and the
       partition routed again in full where no route
       is left to estimate from; one setup round on
       the worst tenth of the failing endpoints
=====  ===============================================  =================================================

A fifth run, Q5e, kept the stock repairs and gave every incremental route
``-allow_congestion`` with a full route as fallback wherever no route was
left to estimate from. The stock setup repair again ended at -1.397 ns
(TNS -105.2 ns, 1,718 s), and each incremental route after it left routes
to estimate from, so the fallback never ran. The antenna repair then
inserted 126 and 4 diodes through its own incremental routes, and the
estimate after it stopped the stage with EST-0005 as in Q5c. The loss of
the route therefore comes from the antenna repair's reroute on a congested
partition, which no hook of the stage reaches. The wrapper is not in the
flow.

Q5c ran the committed flow of c3e7546. Q5b, Q5d and Q5e ran edits of
``grt_repair.tcl``, ``route_settings.tcl`` and ``config.mk`` in the working
tree that were never committed; each is described above as it was run.
The stage is back to the flow of 2000fcd (commit 365f7ea). EST-0104 comes
from the resizer's first design repair after the stage's incremental routes
whichever way the repairs are ordered, and EST-0005 from the estimate after
an incremental route that accepted overflow, so a working variant has to
route in full after such a round; none was run.

Clock and data on the global route
----------------------------------

The share of the clock in the global route's slack was measured on Q5's
tree in sessions of their own (X1, and X2 below; the flow's constraints and layer settings,
slow corner, one global route with its extra iterations, no repair), with
the clocks propagated and then ideal::

    placement estimate, propagated clocks    worst -0.418 ns
    global route, propagated clocks          worst -7.920 ns, TNS -2,494.9 ns
    global route, ideal clocks               worst -7.849 ns, TNS -516.0 ns

The worst paths are the data's own: ``u_interp/v_taps[5]`` (-7.85 ns),
``u_mvp/difference_x[14]`` (-6.15 ns) and ``u_mvp/left_far[0]`` (-4.45 ns),
each through drivers of 0.5 to 1.4 pF. Four fifths of the total, however,
is the clock's: the bands' trees were balanced on placement's estimate, and
their branches detour on the global route, so the same registers arrive up
to 2 ns apart. ``report_clock_skew`` crashed on the global route's
parasitics (a stack trace in ``sta::ClkSkews::reportClkSkew``), so the
spread was read from the paths.

Routing the clock nets on Metal4 and Metal5 only (``set_routing_layers
-clock Metal4-Metal5``, the same session otherwise) was tried, since Metal4
carried 15% of its capacity, and made both worse::

    global route, propagated clocks          worst -7.809 ns, TNS -4,140.9 ns
    global route, ideal clocks               worst -7.750 ns, TNS -1,408.3 ns

It is not in the flow.

Mutant draw with the arithmetic run (M3)
----------------------------------------

design.json listed eleven bench runs and left out ``arithmetic``, so the
sign-off's bench and mutant draw never ran it. Its bench runs now come from
``tb/bench.mk`` (``scripts/design_files.py``, commit 5953b63).
``signoff run signoff/vdec.toml --only bench,mutants -j 4``::

    PASS  bench        16 of 16 items passed, 876 s
    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The survivors are M2's (6, 11, 17, 27 and 32), and 18 of 20 control
mutants are caught. The draw took 2,222 s beside the partition's runs.

Top on the placed partition's views (T21)
-----------------------------------------

While the partition routed, ``make top-route`` was run on the views of Q5's
tree stage (``make core-abstract ABSTRACT_SOURCE=4_cts ABSTRACT_VARIANT=base``,
the partition's insertion set by hand to 2.9 ns, four threads, 10 minutes
from synthesis). The strip, the grid by region and the partition's
placement built and routed with release 1.2's partition::

    repair_timing: 21 endpoints with setup violations, 2 with hold violations
    [INFO GRT-0012] Found 0 antenna violations.

The views of a placed partition have no routed clock, so the top's timing
there says nothing of the final top.

What follows
------------

The partition does not close in its locked outline with the flow as it
stands, and detailed routing was not started, since the global route's
slack was far from the target. The measurements point at two causes, in
this order:

* The clock: four fifths of the global route's total negative slack is
  skew that the bands' trees did not have at the tree stage. The trees'
  branches need routes that placement's estimate predicts, for example by
  routing the clock nets first with a rule of their own, or by building the
  trees on the global route's parasitics.
* The data: the interpolator no longer fits band 1 and the vector
  predictor spreads over bands 2 and 3, so their nets cross the macro rows.
  Keeping each unit's cells on one side of a row (regions failed for
  release 1.0.1's units, runs/vdec_core_route_2.rst) or a smaller
  interpolator is the next choice; the outline and the bands' limits stay
  as the floorplan gives them.

The incremental route of the global route stage also needs a full route
after any round that leaves overflow. The top, the sign-off of both levels
and the project's checks of the final netlists follow once the partition
routes.
