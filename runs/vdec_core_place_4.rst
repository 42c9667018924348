vdec_core placement with the timing fixes and three lanes
=========================================================

This run placed the partition from commit 8ddc1fb: the vector predictor and
the deblocking filter with registered operands and line selection, the
parser, tile manager and output formatter with registered port inputs, and
``LANES`` at 3 (runs/lanes.rst). It used the outline of that commit (die
2,734.56 by 1,209.60 um) and ``make core-place core-timing
core-check-floorplan`` with eight threads. Timing is the slow corner with
scan flops, clock gates, derates and uncertainty, at placement, before the
reset and clock trees are built.

Result
------

=====================================  ==============  ==============
Figure                                 Second RTL      This run
=====================================  ==============  ==============
logic cells after synthesis            --              38,250
scan flops                             5,646           6,440
clock gates                            56              71
cell and macro area                    1.906 mm2       1.902 mm2
utilization of the core                65.1%           60.4%
WNS, ``clk`` register paths            -6.751 ns       -1.360 ns
WNS, reset recovery                    -1.17 ns        -2.950 ns
TNS, all of ``func``                   -4,506 ns       -7,185 ns
WNS, ``shift``                         +21.55 ns       +21.41 ns
=====================================  ==============  ==============

::

    [INFO FLW-0712] scan twins for 6440 flops
    [INFO FLW-0713] 71 clock gates from the rtl
    Design area 1901547 um^2 59% utilization.
    core-timing: func: worst slack max -2.950, tns max -7184.673
    core-timing: func: target -0.36 ns missed (reported only)

Worst paths::

    max_delay/setup group asynchronous
    u_dbf/u_out/full[1]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    6.606    9.556   -2.950 (VIOLATED)
    u_mbist/bist_addr[4]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)   6.606    9.555   -2.949 (VIOLATED)
    max_delay/setup group clk
    u_interp/ufw_data[16]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)        6.443    7.802   -1.360 (VIOLATED)
    u_interp/ufw_data[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)         6.383    7.409   -1.025 (VIOLATED)
    u_tmgr/req_data[28]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)        6.405    7.411   -1.005 (VIOLATED)

Diagnosis
---------

The register paths of the vector predictor and the filter no longer lead.
The worst register path is now the interpolator's write data to UF: at three
lanes a UF word that straddles two strips is assembled from a held strip and
the residual add in the same cycle. The request data register of the tile
manager follows at -1.0 ns. The reset recovery paths are the core reset's
net from its pin to about 6,400 flops, which placement buffers only for
slew; the arrival of 9.56 ns against a required 6.61 ns needs a reset tree
built by the flow before clock tree synthesis, or a later release of the
core reset by the strip, which the partition's 2.2 ns input budget for
``rst_n`` does not give.

The placement target of -0.36 ns is missed. The floorplan check failed on
utilization (60.4% against 60%), which the outline of the next commit
widens.

Second placement on the widened outline
---------------------------------------

The same RTL was placed again on the outline that the next commit sets (die
2,757.12 by 1,220.94 um, band 1 at 236 um), from the record's RTL with only
``flow/vdec_core/config.mk``, ``flow/vdec/config.mk`` and
``doc/floorplan.rst`` taken from the working tree.

::

    core-check: func: clean
    core-check: shift: clean
    core-check: bist: clean
    core-check: flow: clean
        utilization 59.3% (cells and macros over the core), 56.9% without buffers and inverters
    PASS utilization
    core-timing: func: worst slack max -2.420, tns max -5012.232
    core-timing: shift: worst slack max 21.904, tns max 0.000
    u_interp/ufw_data[19]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.405    8.826   -2.420 (VIOLATED)
    u_mvp/median_y[17]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    6.614    8.884   -2.270 (VIOLATED)

Every floorplan and scan check passes. The interpolator's UF write data is
now the worst path at -2.42 ns: at three lanes the word that straddles two
strips is packed in the cycle of the residual add, which the four-lane
build does not do (its own synthesis met the period with 0.23 ns to spare
before placement). The next step is to register the packed word ahead of
the residual add, or to take four lanes and accept that both levels lie
418 cells further from the plan. Reset recovery stays at about -2.3 ns until
the core reset has a tree of its own.
