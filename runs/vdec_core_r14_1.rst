Release 1.2: clock trunk, rows 4 and 5, and the global route stage (Q6 to Q8)
=============================================================================

Q5 (runs/vdec_core_r12_2.rst) routed globally without overflow but read
-7.9 ns on the global route's parasitics before any repair, and no variant
of the stage reached detailed routing. Q6 and Q7 take Q5's synthesis
(commit 2000fcd) through the partition's flow again with the fixes below,
each judged at global route. Q8 is the run of record of release 1.2's RTL
with the arithmetic of the standard mended in four more places, from
synthesis, with the flow of Q7 and the stage's last fix. All runs use eight
threads. None was signed off.

Clock trunk
-----------

The bands' trees were balanced on the placement estimate. A session on
Q5's tree (X6: one global route, no repair, slow corner, worst slack
-0.551 ns on the placement estimate and -7.689 ns on the route) measured
each register's clock arrival before and after the global route::

    band 1: +0.87 to +1.82 ns      band 2: median +1.54 ns      band 3: -0.16 to -0.12 ns

The shift is common to bands 1 and 2, which the trunk fed down the middle
channel of rows 4 and 5. The global route took that net round the rows,
since the crossing signals fill the channel::

    Net clock_trunk_channel_net global route wire length: 3261.60um   (straight: 690 um, 0.66 pF)
    Net clock_band_2_net global route wire length: 2181.60um

and band 2's tree, which also took the area east of rows 4 and 5, had its
upper buffers over rows 4 and 5 (``clkbuf_regs_1_`` at 1,325, 1,034 um).

From commit d0a4b41 the area east of rows 4 and 5 is a band of its own
(band 4), and the trunk runs from the pin down that open area to a junction
that feeds bands 2 and 4, and through the channel of rows 2 and 3 nearest
the pin (x 1,719 to 1,759 um) to band 1. On Q6 (Q5's placement, new tree)
the same measurement (X7: -7.853 ns, TNS -1,968.4 ns before any repair)
reads::

    band 1: -0.26 to +0.35 ns   band 2: +0.14 to +0.23 ns   band 3: -0.16 to -0.12 ns   band 4: -0.14 to +0.04 ns
    Net clock_trunk_crossing_net global route wire length: 381.60um

Q6's tree repairs ended at +0.091 ns setup and +0.050 ns hold.

Rows 4 and 5
------------

Q6's global route (0 overflow, 338 s) still opened the repair at -3.960 ns
with 2,785 failing endpoints after the design repair (TNS -1,190 ns), and
the stock setup repair was stopped after an hour at -1.028 ns (TNS -651 ns).
The worst path starts at ``u_mvp/difference_x[14]``, which placement put at
the south mouth of the middle channel of rows 4 and 5, 285 um below its
loads::

    wire28075/X (sg13g2_buf_8)                 1.055 pF   at 1,153, 351 um (band 1)
    u_mvp/load_slew28074/X (sg13g2_buf_8)      3.672 ns   at 1,732, 650 um

The route went down through band 1 and up through the channel at x 1,719
um. About 540 nets cross rows 4 and 5, most of them the vector predictor's
(``cross45.py`` count on the placed database), through a west channel of
100 um and a middle one of 40 um. From commit 1fd44d6 rows 4 and 5 keep
160 um between their macros (``ROWS45_CHANNEL``), and end at 1,839 um
(67% of the width, within the floorplan check's 70%).

=====================================  ===============  ===============
Q5's synthesis, slow corner            Q6 (40 um)       Q7 (160 um)
=====================================  ===============  ===============
placed WNS (``make core-timing``)      -0.053 ns (Q5)   +0.076 ns
utilization, placed                    65.0%            64.9%
global route, overflow and time        0, 338 s         0, 214 s
after the design repair (X8, X9)       -3.215 ns,       -1.203 ns,
                                       TNS -476.9 ns    TNS -45.0 ns
stock setup repair at global route     stopped at       -0.372 ns,
                                       -1.028 ns        TNS -7.2 ns, 330 s
=====================================  ===============  ===============

The floorplan checks pass on Q7's placement, the utilization reported under
its pending row.

The global route stage
----------------------

The stage now lets every incremental route of the stock repairs accept
overflow (a wrapper of ``global_route`` in ``route_settings.tcl``), skips
the antenna repair until after the detailed route (``SKIP_ANTENNA_REPAIR``),
since its reroute lost Q5e's route, and routes the partition again in full
only where an incremental route left a congestion report.

Q7 ran two earlier forms of the hook. The first kept R13's design repair,
``limit_buffers.tcl`` and a second setup repair, each legalized inside an
incremental route, and crashed in ``grt::GlobalRouter::addDirtyNet`` while
``detailed_placement`` moved the buffers that ``limit_buffers.tcl`` makes in
odb. The second routed the partition in full after each repair instead.
The stock repairs ended at -0.372 ns without overflow, but the full route
after the hook's design repair took the worst slack back to -1.2 ns
(``u_interp/ufw_data[5]``), the hook's setup repair reached -1.027 ns, and
the last full route (13 extra iterations) left -2.008 ns, TNS -17.7 ns, and
28 slew misses of up to 5.7 ns. A full route does not keep the routes that
the setup repair chose, so the hook now makes no repair of its own, and
the slew and capacitance misses go to the ECO stage on the routed
partition (commit a7f66d7).

Q8: release 1.2 with the four mends
-----------------------------------

Q8's RTL carries the four mends of the vector prediction and the deblocking
filter (a lone candidate unscaled, chroma quantisers on chroma edges,
neighbor prediction for a direct macroblock whose co-located block is
intra, and the threshold of 4 in both components).
``scripts/count_cells.py --units`` on the synthesis::

    logic 48,388 (Q5's synthesis 47,932): vector predictor 17,174 (+389), interpolator 13,856, deblocking filter 11,139 (+223)

``make core-timing`` and ``make core-check-floorplan`` on the placement::

    core-timing: func: worst slack max -0.005, tns max -0.005
    utilization 65.1% (cells and macros over the core), 61.4% without buffers and inverters
    7 passed, 0 failed

The tree's repairs ended at +0.088 ns setup and +0.050 ns hold, the bands'
mean arrivals at 2.63 to 2.68 ns. ``make core-check`` is clean in every
mode, and every bad case of ``make core-check-cases`` is rejected.

The global route stage (31 minutes) routed without overflow in 203 s and
needed no full route at its end::

    repair_design: 465 buffers in 399 nets, 686 s
    repair_timing: 667 endpoints from -1.723 ns (TNS -143.7 ns) to -0.226 ns, 439 s
    after the incremental route: worst slack max -0.301, tns max -8.0

It leaves 12 slew misses, the worst on ``u_tmgr/_1520_``, a ``nor`` that
drives two SRAM input buffers (5.7 ns against 2.5 ns), and one SRAM enable
at 0.62 ns against 0.60 ns, for the ECO stage.

.. image:: img/vdec_core_q8_units.png

The picture (``scripts/layout_png.py --units``) colours Q8's placed cells
by unit: the vector predictor (red) fills band 3 and the west of band 2,
the interpolator (blue) band 1 and the middle of bands 2 and 4, the
filter (green) band 4, and the tile manager (orange) the west end of band 1.

The detailed route (ORFS's ``detail_route.tcl``, eight threads) ended
its fourth iteration without violations, 51 minutes in::

    [INFO DRT-0199]   Number of violations = 25661.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 10192.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 103.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 4)
    [INFO GRT-0012] Found 239 antenna violations.
    [INFO GRT-0015] Inserted 484 diodes.

Three more antenna rounds inserted 21, 5 and 1 diodes, each followed by a
detailed route, and the stage ended clean, 1 h 52 min after it started::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Design area 2254923 um^2 68% utilization.

Fill followed (``5_route.odb``, drawn below by ``scripts/layout_png.py``).
No parasitics were extracted and no GDS was written, so no routed timing figure of Q8 is claimed. The ECO stage,
the top on Q8's views, the sign-off of both levels and the project's
netlist checks were not run.

.. image:: img/vdec_core_q8_route.png

Tests of the four mends
-----------------------

The cases ``lone_candidate``, ``chroma_qp``, ``direct_intra`` and
``vertical_threshold`` of the ``arithmetic`` run (``+only=`` selects one)
each fail on the RTL of b4ff75e with their name, for example::

    lone_candidate: A of index 1 alone, taken as stored: macroblock (1, 0) list 0 stores (8, 4) parity 0 distance 1, worked out as (16, 8) parity 0 distance 1
    chroma_qp: chroma edge at index 44 for quantisers 46: message 0 (x 0, y 0) beat 16 sample 7 is 132, worked out as 131
    direct_intra: co-located not valid, A alone: macroblock (2, 0) list 0 stores (0, 0) parity 0 distance 1, worked out as (18, 10) parity 0 distance 1
    vertical_threshold: vectors 2 apart vertically, strength 0: message 0 (x 0, y 0) beat 0 sample 15 is 129, worked out as 128

and pass on Q8's RTL, where ``make bench`` passes 12 of 12 runs with 572
cycles a macroblock, 1,917 cycles of latency and a vector loop of 8.

The mutant draw of the CI rehearsal of 2337a6f caught 24 of 30: the
survivors of M3 and 28, a flipped carry bit in candidate C's vertical
scaling product (``rtl/vdec_mvp_scale.sv:214``), which the bench reached
only through lone candidates before they were taken unscaled. The case
``scaled_median`` (commit b3a23ec) adds six B fields whose candidates are
all scaled before the median, with C the pick in 306 of 384 predictions and its y near a rounding step in two draws of three; it fails on the mutation applied by hand to candidate C's vertical product (each of the four carry-save steps tried). The draw of the CI rehearsal of d3049de caught 25 of 30 and 19 of 20 control mutants, with M3's five survivors.

Both CI rehearsals (clean clone, empty HOME, beside Q8's detailed route)
passed: 2337a6f in 1,935 s and d3049de in 1,807 s. The rehearsal of
9ec7da2, whose scaled_median stimulus calls the rules class's median, passed
in 1,307 s on a quiet machine, with the same draw (25 of 30, 19 of 20).
