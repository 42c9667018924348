vdec_core placement, second RTL
===============================

This run took the RTL in ``rtl/`` as it stood at 05:47 UTC through the same
flow as the first (``make -f flow/flow.mk core-place NUM_CORES=4``), with the
supply ring and the ``global_connect`` hooks in place. The floorplan is the
one described in the record of the first RTL, unchanged. Timing is the slow
corner in mode ``func``, with scan flops, clock gates, derates and
uncertainty, and parasitics estimated from placement.

Result
------

=========================================  ===============  ===============
Figure                                     First RTL        Second RTL
=========================================  ===============  ===============
cells after synthesis (with ABC buffers)   45,117           39,946
cells placed (fill aside)                  48,890           45,625
cells placed, buffers and ties aside       36,376           33,709
cell and macro area                        1,930,948 um2    1,906,460 um2
utilization of the core                    65.9%            65.1%
WNS, slow, ``func``                        -8.067 ns        -6.751 ns
TNS, slow, ``func``                        -4,628 ns        -4,506 ns
WNS, slow, ``shift``                       +20.052 ns       +21.550 ns
global route overflow                      3,436            4,526
global route wirelength                    5.84 m           5.86 m
=========================================  ===============  ===============

``core-check`` is clean in the modes ``func``, ``shift``, ``bist`` and
``flow``: no unconstrained endpoint, no constraint that matches nothing, legal
macros, every supply pin on its net and both grids connected. The floorplan
check passes everything but the utilization. A sign-off run with ``--early``
on the placed database passed lock, constrained, exceptions and sdc in the
three modes, with the partition's port budgets given as in the constraints.

Lines from the run::

    Chip area for top module '\vdec_core': 1783318.438600
    [INFO RSZ-0026] Removed 2247 buffers.
    [INFO FLW-0712] scan twins for 5646 flops
    [INFO FLW-0713] 56 clock gates from the rtl
    [INFO FLW-0723] scan chain 0: 706 flops
    [INFO RSZ-0038] Inserted 6136 buffers in 1320 nets.
    Design area 1906460 um^2 65% utilization.
    core-timing: func: worst slack max -6.751, tns max -4505.746
    Metal4          396986        124711           31.41%             1 /  2 / 2858
    Total          1250131        637739           51.01%             6 /  6 / 4526
    PASS  sdc          32 of 32 items passed, 64 s

Cells by unit, buffers and ties aside:

======================  =======  ============
Unit                    Cells    Area (um2)
======================  =======  ============
``u_mvp``               11,623   167,241
``u_dbf``               9,660    180,223
``u_interp``            7,425    154,669
``u_ofmt``              1,942    47,058
``u_tmgr``              1,760    44,964
``u_mbrx``              605      16,039
``u_mbist``             168      3,803
``u_uf0``, ``u_uf1``    238      6,536
``vdec_core``           288      2,947
======================  =======  ============

Of all placed cells, 10,549 are buffers and inverters (78,349 um2), 1,353 are
ties (9,820 um2) and 14 are macros (1,194,813 um2). The 5,646 scan flops take
358,609 um2, more than all the other logic (263,142 um2).

Congestion
----------

.. image:: img/vdec_core_place.png

.. image:: img/vdec_core_congestion.png

The trial global route on the placed database (``core-images``, layer
adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) ends with 4,526
overflowing edges, 63% of them vertical on Metal4. They sit at the west end
of rows 4 and 5, where the tile link and the other nets from the north pins
go down the west channel, and in band 2 at the east end of rows 4 and 5,
where bands 2 and 3 join. At 65% the bands are too full for the planned
core. On the outline that 52% of the top's core gives for this area, the
overflow falls to 329 (see the record of the wider outline).

Worst paths
-----------

Worst path for each pair of start and end scope (slow, ``func``); the second
column counts the points of the path, inputs and outputs of cells:

========  ======  ======================================================================
Slack     Points  Path
========  ======  ======================================================================
-6.751    43      ``u_dbf/capture_column`` to ``u_dbf/u_edge/s1_q1``
-5.473    29      ``u_mvp/direct`` to ``u_mvp/g_candidate[0].u_scale_y/low_carry``
-5.170    36      ``u_mvp/final_phase`` to ``u_mvp/result``
-4.914    17      ``u_mvp/direct`` to ``u_mvp/u_factor/inverse_distance``
-4.908    18      ``req_ready`` to ``u_tmgr/req_data``
-4.825    21      ``u_mvp/direct`` to ``u_mvp/g_candidate[0].u_scale_x/low_carry``
-3.948    27      ``cfg_parity`` to ``u_mvp/g_candidate[0].u_scale_y/low_carry``
-3.396    25      ``u_mvp/phase`` to ``u_mvp/g_candidate[1].u_scale_x/sum_high``
-3.072    28      ``u_dbf/post_valid`` to ``u_dbf/diff_bits``
-2.872    12      ``hdr_valid`` to ``u_mbrx/idle``
========  ======  ======================================================================

Their origin in the RTL:

* Deblocking filter: the line selection after ``capture_column`` arrives at
  5.66 ns (``line_p1``) and the first stage of ``vdec_dbf_edge`` adds 7.5 ns
  to ``next_q1`` in the same cycle. The ``diff_bits`` path from ``post_valid``
  is a second long path in ``vdec_dbf``.
* Vector predictor: ``direct`` selects ``candidate_code`` (7.37 ns), which
  feeds the first multiplier stage of ``vdec_mvp_scale`` and the inverse
  distance of ``vdec_mvp_factor`` unregistered; ``final_phase`` to ``result``
  is 11.7 ns of logic in ``vdec_mvp``.
* Tile manager: ``req_ready`` passes 18 points into ``req_data``; with the
  input budget of 4.3 ns at the partition pin, the request data must be
  registered ahead of the ready.
* Configuration: ``cfg_parity`` reaches ``candidate_code`` at 2.90 ns and
  the scaling multiplier at 7.59 ns, against the bound of 4 ns; ``cfg_*``
  should end at registers in the partition.
* Parser: ``hdr_valid`` reaches ``phase_next`` at 7.88 ns.
* Every other unit misses only on the recovery of the core reset, by up to
  1.83 ns (``u_interp``); the reset tree is still a chain of ``sg13g2_buf_1``
  from ``repair_design``, and CTS repair will resize it.

After the clock tree
--------------------

A copy of this placement went on through ``core-cts``. The tree was built in
15 s with 126 delay buffers, and the hook after it read the constraints again
with the tree's mean arrival and repaired timing for 391 s:

===================================  ==========
Figure, slow, ``func``               After CTS
===================================  ==========
WNS                                  -3.955 ns
TNS                                  -4,858 ns
hold WNS                             +0.034 ns
buffers added by repair              247 setup, 830 hold
===================================  ==========

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 830 hold buffers.

The worst endpoints are still in the vector predictor's scaling multipliers.

Unchecked
---------

Timing was not repaired after placement, since ORFS repairs it with the clock
tree, so the slack above is the RTL's and ``repair_design``'s; the target of
-0.36 ns at placement is missed by the RTL paths above. The placement was made
with ``test_mode`` and ``mbist_en`` untimed in mode ``flow``; the constraints
now leave only ``test_mode`` untimed there, which the checks above already
use. Routing and the later stages were not run.
