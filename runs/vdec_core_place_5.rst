vdec_core placement with unit reset stages and setup repair
===========================================================

This run placed the partition from the RTL of commit 0cd1224 with the
placement flow of commit f4b6357: the vector predictor and deblocking filter
timing rework, a reset stage for each unit, and the interpolator's sample
selection taken a cycle ahead of the residual add. The flow gained one step,
setup repair on placement parasitics after the placement's design repair
(``flow/scripts/place_repair.tcl``, ``POST_RESIZE_TCL``). The outline is
the same as in P5. The run was ``make core-place`` with six threads in a
copy of the tree, then ``core-timing``, ``core-check-floorplan`` and
``core-images``. Its synthesis read the constraints before the
configuration bound changed to one period (commit f4b6357), which matters
to no path before the clock tree::

    core-timing: func: worst slack max -0.141, tns max -0.825
    core-timing: shift: worst slack max 23.985, tns max 0.000
    core-timing: func: target -0.36 ns met (reported only)
        utilization 59.5% (cells and macros over the core), 57.1% without buffers and inverters
    8 passed, 0 failed

Reset recovery
--------------

In P5 the core reset came from the strip through the partition pin and
reached about 6,400 flops over one net, which placement buffered into
chains of ``sg13g2_buf_1``. Recovery missed by up to 2.4 ns at 5,506
endpoints. Each unit (parser, vector predictor, tile manager, interpolator,
filter, output formatter, memory BIST) and the partition's own registers now
take the reset through ``vdec_reset_stage``, one register that asserts with
``rst_n`` and releases a cycle later, bypassed in ``test_mode``. The
partition pin then drives eight register inputs, and each unit's reset net
starts at a register beside it. Before setup repair the worst recovery was
still -3.19 ns (``u_tmgr/u_tb0/dout[19]``), all of it in unsized repair
buffers; setup repair sized those trees, and no recovery path is among the
worst after it.

Interpolator write data
-----------------------

At three lanes each write to UF chose every sample from the two held
samples or the lane row by comparing its position with the held count, in
the cycle of the residual add and clip. The choice only depends on
registers of the stage before, so ``o8_take_held`` and ``o8_lane_index``
now hold it, computed a cycle ahead. A placement of the RTL before this
change, without the setup repair below, had the path at -1.88 ns; this run
has it at -0.14 ns, the worst register path, so the two changes are not
measured apart.

Setup repair after placement
----------------------------

ORFS repairs only slew, capacitance and fanout at placement, so the placed
netlist carried chains of ``sg13g2_buf_1`` and undersized gates on long
wires, and placed slack measured those rather than the logic. The new step
runs ``repair_timing -setup`` on placement parasitics before detailed
placement. It took 64 s and changed little area::

    [INFO RSZ-0094] Found 9920 endpoints with setup violations.
        0* |  0 |   0 |  0 | ... |   -3.185 |  -8741.2 | 9920 | u_tmgr/u_tb0/dout\[19\]$_DFF_PN0_/RESET_B
     final |  8 | 101 |  4 | ... |   -0.183 |    -10.3 |  140 | u_interp/o8_lane_index\[14\]$_DFF_PN0_/RESET_B

========================================  ==============  ==============
Figure                                    P5 (8ddc1fb)    This run (P6)
========================================  ==============  ==============
logic cells after synthesis               38,250          38,518
scan flops                                6,440           6,494
cell and macro area                       1,958,194 um2   1,965,575 um2
utilization of the core                   59.3%           59.5%
WNS, slow, ``func``                       -2.420 ns       -0.141 ns
TNS, slow, ``func``                       -5,012 ns       -0.825 ns
trial global route overflow               0               107
========================================  ==============  ==============

Worst paths
-----------

========  ======  ==========================================================
Slack     Points  Path
========  ======  ==========================================================
-0.141    22      ``u_interp/o7_word[6]`` to ``u_interp/ufw_data[18]``
-0.108    7       the port ``tile_valid`` to ``u_tmgr/write_enable[1]``
-0.065    25      ``u_interp/comp[1]`` to ``A_MEN`` of the TB3 macro
-0.055    5       ``A_DOUT[29]`` of the TB2 macro to ``u_tmgr/u_tb2/dout[29]``
-0.042    4       the port ``cfg_dist[4]`` to ``u_mvp/g_factor[1].u_factor/target[4]``
+0.036    24      ``u_interp/comp[1]`` to ``A_MEN`` of the TB2 macro
+0.097    2       ``u_tmgr/req_data[1]`` to the port ``req_data[1]``
========  ======  ==========================================================

The tile read enable (``tb_rd_en``) still leaves the interpolator
unregistered and crosses band 1 to the TB macros. Sizing brought it from
-1.44 ns to -0.07 ns, but it has no margin for the wire of the routed
design.

Congestion
----------

.. image:: img/vdec_core_place.png

.. image:: img/vdec_core_congestion.png

The trial global route now leaves 107 overflowing edges, against none in
P5, in band 2 near the middle of the die and at the east end of row 2::

    Metal2          202114         97960           48.47%             0 /  1 / 28
    Metal3          335398        190370           56.76%             1 /  0 / 24
    Metal4          478657        100199           20.93%             0 /  1 / 47
    Metal5          497228        223106           44.87%             1 /  0 /  8
    Total          1513397        611635           40.41%             2 /  2 / 107

Not checked in this run: hold (no clock tree), the modes other than
``func``, ``bist`` and ``shift``, and the early sign-off of both levels,
which CI runs on the landed tree.
