Release 1.2: first partitions of the AVS+ RTL (Q1 to Q4)
========================================================

Release 1.2 replaces the block's arithmetic with the AVS+ standard's and
grows the partition after the outline was fixed. These runs take the new RTL
through the partition's flow as it stands, to see what its layout needs.
None is a layout of record, and no sign-off was run on them.

The RTL of both runs is that of commit 8877939 (the vector predictor before
its adder split of 0dc79f4). Q1 ran ``make core-finish`` at eight threads,
from synthesis on. Q2 ran ``make core-place`` at four threads with
``SETUP_MOVE_SEQUENCE=unbuffer,sizeup,swap,clone,split`` in the environment,
that is the placement repair without its buffer move. The flow and the
constraints are the committed ones in both.

Synthesis and floorplan
-----------------------

``scripts/count_cells.py --units`` on Q1's ``1_2_yosys.v`` against release
1.0.1's synthesis (R7, ``LANES`` = 3):

=====================  ===========  ===========
Logic cells            R7           Q1
=====================  ===========  ===========
vector predictor       13,962       16,830
interpolator           7,983        13,839
deblocking filter      11,405       10,914
tile manager           1,904        2,429
output formatter       2,019        2,019
partition              39,062       47,805
flip-flops             6,519        7,544
=====================  ===========  ===========

The six-tap luma filters nearly double the interpolator, and the distance
median and direct scaling add a fifth to the vector predictor. The floor
plan check (``make core-check-floorplan``) reads::

    utilization 62.1% (cells and macros over the core), 61.2% without buffers and inverters   (Q1, floorplan)
    utilization 65.1% (cells and macros over the core), 61.2% without buffers and inverters   (Q1, placed)
    utilization 57.9% ... 60.1% ...   (release 1.1's RTL, floorplan and placed, same flow)

so the partition places 5 points above release 1.1's and 4.1 points over
the floorplan's 61%. At the top's core this is about 55% before repair
against the specification's 52% starting utilization, which was met at RTL
freeze. The outline is locked, so the miss stands in ``signoff/pending`` as
``floorplan-utilization`` and the floorplan check reports it without
failing. Every other floorplan check passes, and ``make core-check`` is
clean in func, shift, bist and the flow mode.

Placement
---------

Q1's placement repair::

    [INFO RSZ-0094] Found 37 endpoints with setup violations.
           0* | ... |   -1.497 |  -22.7 | -33.2 | 37 | u_mvp/result\[23\]$_DFF_PN0_/D
        final | ... |   -0.350 |   -3.6 |  -3.0 | 19 | u_mvp/result\[23\]$_DFF_PN0_/D
    [INFO RSZ-0040] Inserted 80 buffers.

and ``make core-timing`` with the fitted wire capacitance::

    core-timing: func: worst slack max -0.830, tns max -13.967
    core-timing: func: target -0.36 ns missed (reported only)

All 20 failing endpoints are ``u_mvp/result``, from ``pair_distance``
through the median's compare and select, which started the repair at
-1.497 ns. 47 of the 80 buffers that the repair inserted stand in one chain
of single-fanout ``sg13g2_buf_1`` (``u_mvp/rebuffer28130`` to
``rebuffer28169``, 4.2 ns) between an ``a22oi`` and a ``nand3`` that lie
11 um apart, at the west end of band 2. The clock tree stage then read
-2.35 ns on the same path, with the skew between the band 2 and band 3
trees added.

Q3 repeats Q1's placement from the same RTL at the same eight threads, with
the repair's buffer move left out. It starts from the same -1.497 ns and
ends at -0.586 ns (``make core-timing``, TNS -7.39), so the chain cost about
0.24 ns and the rest is the path itself. Q2 did the same at four threads,
whose global placement differs, and placed at +0.113 ns (TNS 0, 65.0%).

Q4 is the placement of the CI rehearsal of commit fef630d (eight threads,
the committed flow), whose vector predictor splits the pair-distance and
factor adders in halves (commit 0dc79f4)::

    utilization 64.9% (cells and macros over the core), 61.3% without buffers and inverters
    core-timing: func: worst slack max 0.129, tns max 0.000

so the RTL of the landing places within the target with the flow as it
stands; the adder split, not the buffer move, closed the path.

The picture (``scripts/layout_png.py --units``, runs/img/vdec_core_q1_units.png)
colours Q1's cells by unit: the interpolator (blue) no longer fits band 1
and fills the east of bands 2 and 3, the vector predictor (red) holds band 3
and the west of band 2, and the filter (green) the joined east of bands 2
and 3.

.. image:: img/vdec_core_q1_units.png

Global route
------------

Q1's global route stopped after its 30 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          400696        164493           41.05%             0 /  1 /  2
    Metal3          457814        291014           63.57%             1 /  0 / 25
    Metal4          482635         76925           15.94%             0 /  1 /  4
    Metal5          495444        239152           48.27%             1 /  0 /  3
    Total          1836589        771584           42.01%             2 /  2 / 34
    [ERROR GRT-0116] Global routing finished with congestion.

29 of the 34 overflows are one net, ``u_mbrx/net27747``, a parser net from
band 2 to two buffers in band 1. Rows 2 and 3 stand back to back, and the
net crosses row 2 through the channel beside UF0 (x 1,531 to 1,571 um) and
row 3 through the one beside UR2 (x 1,719 to 1,759 um); the jog between them
lies over UF0, where the horizontal capacity is 0. Only the channel at x 894
to 934 um is open through both rows. The crossings of rows 2 and 3 grew
because the interpolator's cells in bands 2 and 3 talk to RES and UF in row 2
and TB in row 1.

The new tests on release 1.1's RTL
----------------------------------

The tests of release 1.2 were run on release 1.1's RTL: the ``rtl/`` of
commit 041d430 with ECO 1's ``eco/eco1/rtl.patch`` applied, built with the
current model and testbench (one-off, outside the repository). Each fails
there, and passes on this commit's RTL (``make bench``, 12 of 12, and ``make
sram-test-mode``)::

    arithmetic: cycle 76: tile corner: tile read list 0 ref 0 column -1 row -1, worked out as ... column -2 row -2
    arithmetic: CLIP 1 at index 16, strength 1 from vectors: message 1 (x 1, y 0) beat 0 sample 15 is 126, worked out as 127
    arithmetic: intra inner edge at quantiser 40, strength 2: message 0 (x 0, y 0) beat 0 sample 7 is 102, worked out as 101
    fabric_reset: MV_LATENCY after hresetn: 7 before it, hresetn low 5 hclk cycles, reads from the first cycle after: 0 0 0 7 7 7 7 0 0 ...
    sram-test-mode: ERROR RES word 5a reads 0000ffffffffffff after the shift, 0000456789abcdef before it

In that run ``arithmetic`` stops before its later cases. Run one case at a
time (``+only=``) on release 1.0.1's RTL, the same but for ECO 1's
threshold, each of the quarter-sample (64 for 70 and 128 for 185), distance
median, ``P_SKIP`` and direct scaling cases fails with its name.

Mutant draw (M1)
----------------

``signoff run signoff/vdec.toml --only mutants -j 4`` on commit 9808b6d::

    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    note: survivor 6 (all): rtl/vdec_interp_bst.sv:94: u_core.u_interp.u_bst.g_right[0].right is never reset
    note: survivor 11 (all): rtl/vdec_core.sv:558: 'ufr_en & (ufr_sel == m[0])' stuck at 1 ... u_core.u_uf1.men
    note: survivor 17 (all): rtl/vdec_ofmt.sv:64: bit 4 of the value after 'if (high_half) begin' stuck at 1 ... ring_length
    note: survivor 27 (all): rtl/vdec_dbf.sv:1866: bit 3 of 'step_length - 5'd1' inverted ... diff_shift
    note: survivor 32 (all): rtl/vdec_mvp.sv:231: u_core.u_mvp.x is never reset

The control draw caught 18 of 20. The draw before (same RTL but the bench of
f240ecd) also left survivor 8 (the count handshake's acknowledge stuck at 0),
which the reads of ``MV_LATENCY`` while the core is held now catch; one
mutant set aside there was redrawn as 17. 6 and 32 are argued equivalent
(every entry of the lane's chain is replaced before it is read, and ``x`` is
forced to 0 by the first start after a reset), not proved. The miss stands
in ``signoff/pending`` as ``vdec:mutants:all``.

What follows
------------

The layout of release 1.2 needs, in this order: band heights derived again from the new units' areas, with band 1
taller for the interpolator, or the interpolator's lanes made smaller; and a
global route with no overflow before detailed routing. Until then the
partition's timing and routing rows of the README stand as not run for
release 1.2.
