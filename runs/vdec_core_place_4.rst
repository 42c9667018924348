vdec_core placement with the timing fixes and three lanes
=========================================================

This run placed the partition from the RTL of commit 8ddc1fb: the parser,
tile manager and output formatter with registered port inputs, the vector
predictor with registered multiplier operands and codes, the deblocking
filter with its line selection registered ahead of the arithmetic, and
``LANES`` at 3 (runs/lanes.rst). The RTL was taken from the working tree at
09:18 UTC, once ``vdec_mvp*.sv``, ``vdec_dbf*.sv``, ``vdec_tmgr.sv`` and
``vdec_mbrx.sv`` had stood unchanged for 15 minutes, and it is identical to
that commit. The edits of ``vdec_dbf.sv`` from 09:20 on are not in it.

The outline is the interim one of the floorplan document, derived from the
same RTL. The run was ``make ci`` in a clean copy of the tree with eight
threads, which took the partition through placement and its checks, followed
by ``make -f flow/flow.mk core-images`` for the trial global route and the
pictures. Timing is the slow corner with scan flops, clock gates, derates and
uncertainty, and parasitics estimated from placement, before the reset and
clock trees are built.

Floorplan
---------

The die is 2,757.12 by 1,220.94 um (323 rows) and the core is inset by 9.60 um
at the sides and 7.56 um at the bottom and top.

=======  ===========  ============  ================================
Row      Orientation  Bottom (um)   Macros, west to east
=======  ===========  ============  ================================
1        MX           7.56          TB0, TB1, TB2
2        R0           362.88        TB3, RES, UF0, UF1
3        MX           481.66        UR0, UR1, UR2
4        R0           778.68        UR3, UR4
5        MX           897.46        NV0, NV1
=======  ===========  ============  ================================

The bands are 236.54 um (1), 178.24 um (2) and 197.14 um (3), the west
channel 100.32 um and the channels in a row 40.16 um. Rows 4 and 5 end at
1,719.04 um. The 203.84 um east of TB2 and UR2 is wider than the 200 um up to
which an east gap is blocked as a channel, so it keeps its rows. The placer
put no cell east of TB2 and 42 cells east of UR2 and UF1.

An earlier placement of the same RTL on the outline of commit 8ddc1fb (die
2,734.56 by 1,209.60 um) reached 60.4% and failed the floorplan check's
utilization limit. Its worst register path was -1.360 ns
(``u_interp/ufw_data[16]``) and its reset recovery -2.950 ns. The outline
above is 11.34 um (three rows) taller and 22.56 um wider.

Result
------

Every check of the landing run passed: ``core-check`` clean in the modes
``func``, ``shift``, ``bist`` and ``flow``, all eight groups of the floorplan
and scan check, every bad case rejected, and the early sign-off of both levels
(lock, sdc, constrained and exceptions). The timing target is missed.

=========================================  =================  =================
Figure                                     Wider outline,     This run
                                           05:47 RTL (P3)
=========================================  =================  =================
die                                        2,724 x 1,221 um   2,757 x 1,221 um
cells after synthesis (with ABC buffers)   39,946             40,897
logic cells after synthesis                not kept           38,250
scan flops                                 5,646              6,440
clock gates                                56                 71
cells placed (fill aside)                  not kept           46,351
cell and macro area                        1,907,340 um2      1,958,194 um2
utilization of the core                    58.5%              59.3%
WNS, slow, ``func``                        -7.714 ns          -2.420 ns
TNS, slow, ``func``                        -3,612 ns          -5,012 ns
global route overflow                      329                0
global route wirelength                    5.91 m             5.42 m
=========================================  =================  =================

Logic cells are those that ``scripts/count_cells.py`` counts, buffers and
ties aside.

=======  ==========  ============  ==============================================
Mode     WNS (ns)    TNS (ns)      Failing endpoints
=======  ==========  ============  ==============================================
func     -2.420      -5,012.232    38 on ``clk`` (-30.5 ns), 5,506 reset
                                   recoveries (-4,981.7 ns)
bist     -2.420      -5,012.232    the same worst path and total as ``func``
shift    +21.904     0             none
=======  ==========  ============  ==============================================

Lines from the run::

    Chip area for top module '\vdec_core': 1824859.655800
    [INFO RSZ-0026] Removed 2623 buffers.
    [INFO FLW-0712] scan twins for 6440 flops
    [INFO FLW-0713] 71 clock gates from the rtl
    [INFO FLW-0723] scan chain 3: 808 flops
    [INFO RSZ-0038] Inserted 6285 buffers in 1364 nets.
    Design area 1958194 um^2 59% utilization.
        utilization 59.3% (cells and macros over the core), 56.9% without buffers and inverters
        chains of 805, 805, 805, 808, 802, 808, 802, 805 flops
    8 passed, 0 failed
    core-check-cases: every bad case was rejected
    core-timing: func: worst slack max -2.420, tns max -5012.232
    core-timing: shift: worst slack max 21.904, tns max 0.000
    core-timing: func: target -0.36 ns missed (reported only)
    SIGNOFF PARTIAL vdec_core (not signed off): 4 passed; not applicable: placement; ...

Cells
-----

Cells by unit, with buffers, inverters and ties aside:

=================  =======  ============
Unit               Cells    Area (um2)
=================  =======  ============
``u_dbf``          9,906    197,242
``u_mvp``          12,298   190,169
``u_interp``       7,178    158,798
``u_ofmt``         1,801    46,405
``u_tmgr``         1,625    44,241
``u_mbrx``         770      24,523
``u_mbist``        168      3,796
``u_uf0``          119      3,268
``u_uf1``          119      3,268
``vdec_core``      292      3,095
=================  =======  ============

Of the 46,351 placed cells, 10,720 are buffers and inverters (78,845 um2),
1,341 are ties (9,732 um2) and 14 are macros (1,194,813 um2). The 6,440 scan
flops take 409,042 um2 and the other logic 265,762 um2, clock gates included.

Congestion
----------

.. image:: img/vdec_core_place_4.png

.. image:: img/vdec_core_congestion_4.png

The trial global route (layer adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5, six threads, 3 min 38 s) leaves no overflowing edge::

    Metal2          202114        102903           50.91%             0 /  0 /  0
    Metal3          335398        187099           55.78%             0 /  0 /  0
    Metal4          478657         97003           20.27%             0 /  0 /  0
    Metal5          497228        220935           44.43%             0 /  0 /  0
    Total          1513397        607940           40.17%             0 /  0 /  0

Band 2 west of x = 1,700 um, the channels between the macros and a strip
along the north edge run at 85 to 100% of their capacity, so they have
little room for the buffers of the clock tree and of timing repair.

Worst paths
-----------

Worst path on ``clk`` for each pair of start and end scope (slow, ``func``);
the second column counts the points of the path, inputs and outputs of
cells:

========  ======  ==========================================================================
Slack     Points  Path
========  ======  ==========================================================================
-2.420    27      ``u_interp/o8_second`` to ``u_interp/ufw_data[19]``
-0.927    14      ``u_mvp/move_list`` to ``u_mvp/difference_x[2]``
-0.677    20      ``u_interp/comp[0]`` to ``A_MEN`` of the TB2 macro
-0.381    2       ``u_tmgr/tile_ready`` to the port ``tile_ready``
-0.071    5       ``A_DOUT[31]`` of the TB2 macro to ``u_tmgr/u_tb2/dout[31]``
+0.069    21      ``u_interp/comp[0]`` to ``A_MEN`` of the TB0 macro
+0.084    16      ``u_tmgr/grant_boundary`` to ``u_tmgr/req_data[42]``
+0.090    21      ``u_interp/comp[0]`` to ``A_MEN`` of the TB3 macro
+0.199    2       the port ``tile_data[127]`` to ``u_tmgr/tile_word[127]``
+0.274    20      ``u_dbf/u_edge/s2_clip[0]`` to ``u_dbf/g_result[0].g_byte[0].value[2]``
========  ======  ==========================================================================

The four paths below -0.36 ns and their origin:

* Interpolator write data (``vdec_interp.sv``, residual add and clip). At
  three lanes ``HELD`` is 2, so ``row_sample`` compares each position with
  the held count, subtracts it and selects among the two held samples and
  the lane row, and the 13-bit residual add and the clip follow in the same
  cycle before ``ufw_data``. ``o8_second`` selects ``word_held`` and the word
  half, and seven ``sg13g2_buf_1`` of fanout repair on the way add 2.34 ns.
  Two undersized gates at the end of the path take 2.83 ns:
  ``u_interp/_3344_`` (``sg13g2_nor3_1``, 8 loads, 0.127 pF, 2.4 ns slew)
  and ``u_interp/_3372_`` (``sg13g2_nor2_2``). The four-lane build has no
  held samples, so this path came with ``LANES`` = 3. It accounts for 24
  of the 34 endpoints below -0.36 ns, bits 0 to 7 and 16 to 31 of
  ``ufw_data``.
* Vector predictor vector difference (``vdec_mvp.sv``, ``move_mvd`` and
  ``difference_x``). ``move_list`` selects between ``mbh_mvd1`` and
  ``mbh_mvd0`` and indexes ``adds_difference``. Its single register reaches
  the selects through four ``sg13g2_buf_1`` on 0.21, 0.15, 0.11 and
  0.05 pF (3.29 ns of 7.20 ns), and ``u_mvp/_3708_`` (``sg13g2_a21oi_1``)
  drives 0.138 pF of wire into ``difference_x[2]`` (1.37 ns). The path has
  only eight logic cells, so the miss is fanout and wire. Eight bits of
  ``difference_x`` miss the target.
* Tile read enable (``vdec_interp.sv`` ``tb_rd_en``, ``vdec_tmgr.sv``
  ``bank_ren``). ``issue`` is ``running`` and not ``stall``, and ``stall``
  includes the residual wait, which compares ``ring_filled`` with the words
  needed by the row from ``comp``. The enable leaves the interpolator
  unregistered and passes one gate in the tile manager to ``A_MEN`` of TB2,
  which stands at the east end of row 1 (x = 1,759 to 2,544 um). Its
  ``sg13g2_nor3_1`` in the interpolator (0.098 pF, 1.52 ns) and the
  ``sg13g2_nor2b_1`` in the wrapper of TB2 (0.115 pF, 1.29 ns) drive the
  wire across band 1. TB0 and TB3 pass with 0.07 and 0.09 ns.
* Tile link ready (``vdec_tmgr.sv``). The ``tile_ready`` register is placed
  at (1,578, 643) um in band 2, beside its internal loads, and its own output
  drives 0.298 pF (1.44 ns) towards the pin at the west end of the north
  edge. The output budget of 4.8 ns leaves 1.94 ns for the path.

Three bits of the read data of TB2 miss by up to 0.071 ns, on the macro's
access and the wire from its pins to the wrapper's register.

Reset recovery accounts for 5,506 failing endpoints and -4,981.7 ns of the
TNS. ``rst_n`` arrives at 2.2 ns (the 1.5 ns budget and the strip's 0.7 ns),
and ``repair_design`` has split its net to the 6,440 flops into a tree of
``sg13g2_buf_1``, nine stages deep on the worst path. Its first three stages
each drive 0.22 to 0.24 pF with slews of 1.4 ns and take 3.88 ns, so the
worst endpoint sees the reset at 8.884 ns against a required 6.614 ns::

                               2.200    2.200 ^ input external delay
         1    0.004    0.031    0.009    2.209 ^ rst_n (in)
         1    0.002    0.032    0.092    2.301 ^ input1468/X (sg13g2_buf_1)
         4    0.235    1.475    1.108    3.409 ^ fanout8093/X (sg13g2_buf_1)
         4    0.217    1.366    1.379    4.789 ^ fanout7107/X (sg13g2_buf_1)
         6    0.229    1.443    1.389    6.177 ^ fanout7106/X (sg13g2_buf_1)
         ...
         8    0.051    0.329    0.443    8.883 ^ fanout7078/X (sg13g2_buf_1)
                       0.329    0.001    8.884 ^ u_mvp/median_y[17]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                               -0.328    6.614   library recovery time
                                        -2.270   slack (VIOLATED)

The worst recovery of each unit is -2.270 ns (``u_mvp``), -2.263 ns
(``u_dbf``), -2.204 ns (``u_ofmt``), -2.081 ns (``u_mbist``), -1.706 ns
(``u_interp``), -1.703 ns (``u_tmgr``), -1.313 ns (``u_mbrx``) and
-1.131 ns (``u_uf0``, ``u_uf1``). No placement step sizes this tree for timing, since
the flow repairs timing only after the clock tree.

Unchecked
---------

Timing was not repaired after placement, and neither the clock tree nor a
reset tree was built, so the slack above is that of the RTL and of
``repair_design``. Hold, the fast corner and the mode ``flow`` were not
timed. Only a global route was tried. The top was synthesized and held to its
early sign-off with views of this placement, but it was not placed on the new
outline.
