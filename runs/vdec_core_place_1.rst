vdec_core placement, first RTL
==============================

The partition was taken from the RTL in ``rtl/`` as it stood at 04:56 UTC
through synthesis, floorplan and placement (ORFS stages 1 to 3, four
threads), and then held to its checks: ``core-check``, ``core-timing`` and
``core-check-floorplan`` of ``flow/flow.mk``. Timing is the slow corner in
mode ``func`` of the partition's constraints, with scan flops, clock gates,
derates and uncertainty, and parasitics estimated from placement.

Floorplan
---------

The partition takes the core of ``vdec`` below the strip. The core of the top
is 2,612 by 1,286 um, the strip 34 rows of 3.78 um (128.52 um) and the gap
10 um, which leaves at most 1,147.48 um. The die of ``vdec_core`` is therefore
2,612.16 by 1,145.34 um (5,442 sites by 303 rows). The core is inset by
9.60 um at the sides and 7.56 um at the bottom and top for the supply ring.

=======  ===========  ============  ================================
Row      Orientation  Bottom (um)   Macros, west to east
=======  ===========  ============  ================================
1        MX           7.56          TB0, TB1, TB2
2        R0           332.64        TB3, RES, UF0, UF1
3        MX           451.42        UR0, UR1, UR2
4        R0           733.32        UR3, UR4
5        MX           852.10        NV0, NV1
=======  ===========  ============  ================================

The LEF of the macros puts every signal pin on the south edge (Metal2,
0 to 0.26 um), so R0 faces a macro's pins south and MX north, and the table
faces every row to its band. The bands are 206.30 um (1), 163.12 um (2) and
166.90 um (3); band 3 is shorter than the 180 um of the plan because five rows
and two bands of the planned height do not fit 1,130 um of core. The west
channel is 100.32 um and the channels in a row 40.16 um. Rows 4 and 5 end at
1,719 um, 66% of the core width, and rows 1 and 3 leave 58.88 um at the east
edge, which is kept as a channel as well.

Result
------

The first placement failed two of the checks. With the two fixes below, a
second placement of the same RTL passed them.

========================================  ==================  ==================
Figure                                    First placement     Second placement
========================================  ==================  ==================
supply pins on no net (``core-check``)    13,698              0
``check_power_grid`` VDD_DEC, VSS         fail, fail          pass, pass
WNS, slow, ``func``                       -8.674 ns           -8.067 ns
TNS, slow, ``func``                       -4,711 ns           -4,628 ns
WNS, slow, ``shift``                      not run             +20.052 ns
cells (fill aside)                        not kept            48,890
cell and macro area                       not kept            1,930,948 um2
utilization of the core                   65.2%               65.9%
global route overflow                     not run             3,436
========================================  ==================  ==================

The supply pins belonged to the buffers that placement adds (port buffers and
6,334 repair buffers) after the grid had connected its cells. The flow now
runs ``global_connect`` after detailed placement, after clock tree repair and
after global route and fill. That alone cleared the pins and left the grid
failing.

The grid failed because every macro row cuts the Metal4 straps and the plan
keeps Metal4 out of the channels, so each band was a grid of its own, joined to
the others only through the macros. A Metal4 and Metal5 ring in the core margin
now joins every Metal5 strap, and with it every band, into one grid per net.

Lines from the second placement::

    [INFO FLW-0712] scan twins for 5617 flops
    [INFO FLW-0713] 21 clock gates from the rtl
    [INFO FLW-0723] scan chain 0: 703 flops
    [INFO RSZ-0038] Inserted 6334 buffers in 1388 nets.
    Design area 1930948 um^2 66% utilization.
    core-check: func: clean
    core-check: shift: clean
    core-check: bist: clean
    core-check: flow: clean
    core-timing: func: worst slack max -8.067, tns max -4628.218
    Total          1250131        636540           50.92%             7 /  7 / 3436

Cells
-----

==================  =======  ============
Kind                Cells    Area (um2)
==================  =======  ============
logic               30,738   287,352
flops (scan)        5,617    356,731
clock gates         21       648
buffers, inverters  11,148   81,592
ties                1,352    9,812
macros              14       1,194,813
==================  =======  ============

Without buffers and ties the partition has 36,376 cells and 0.645 mm2 of logic,
above the plan's 0.55 mm2 for both levels. The floorplan check holds the
utilization to 60%, and this placement misses it at 65.9%.

Worst paths
-----------

Worst path for each pair of start and end scope (slow, ``func``):

========  ======  ===============================================================
Slack     Levels  Path
========  ======  ===============================================================
-8.067    42      ``u_mvp/step`` to ``u_mvp/g_candidate[0].u_scale_y/sum_high``
-7.790    21      ``u_mbrx/mbh_kind`` to ``u_mvp/g_candidate[1].u_scale_y/carry_high``
-7.714    40      ``u_mvp/step`` to ``u_mvp/g_candidate[0].u_scale_x/low_carry``
-6.933    20      ``u_mbrx/mbh_kind`` to ``u_mvp/g_candidate[3].u_scale_y/carry_high``
-6.895    37      ``u_mvp/step`` to ``u_mvp/g_candidate[1].u_scale_y/low_carry``
-5.748    37      ``cfg_width`` to ``u_mvp/g_candidate[2].u_scale_y/low_carry``
-5.709    18      ``req_ready`` to ``u_tmgr/req_data``
-5.673    44      ``u_dbf/capture_column`` to ``u_dbf/u_edge/s1_q1``
-5.131    22      ``u_mbrx/mbh_kind`` to ``u_mvp/u_factor/distance``
-2.959    --      ``hdr_valid`` to ``u_mbrx/mbh_ref_idx``
========  ======  ===============================================================

The scaling multipliers of the vector predictor take their operands
unregistered: ``step`` selects the candidate (``candidate_mv`` arrives at
9.75 ns) and the parser's header fields reach ``ref_idx`` at 8.43 ns and
``target_code`` at 11.38 ns before the first multiplier stage starts. The
configuration inputs reach the same multipliers through ``candidate_valid``.
In the tile manager ``req_ready`` passes 18 levels into the request data
register, and in the deblocking filter the line selection (``line_p0`` at
4.23 ns) and the first filter stage share a cycle. Every other unit misses
only on the recovery of the core reset, by up to 1.17 ns, which the tree and
its repair will change.

Unchecked
---------

Timing was not repaired after placement, since ORFS repairs it with the clock
tree; the target of -0.36 ns at placement was missed by far on RTL paths. A
global route with the adjustments relaxed to 0.45, 0.35 and 0.1 stopped in
its third extra iteration with GRT-0229, so the overflow at other settings is
unknown.
