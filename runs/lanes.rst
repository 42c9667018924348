Lane count from the first synthesis
===================================

The interpolator's lane count ``LANES`` (3 to 8) was set from the first
synthesis of both levels, so that they come together nearest the planned
32,000 cells. Both levels were synthesized with the flow's own script
(``make core-synth`` with ``VERILOG_TOP_PARAMS="LANES 3"`` and ``"LANES 4"``,
and ``make top-synth`` for the strip), on the RTL of commit 7fb287a, and
counted with ``scripts/count_cells.py`` on ``1_2_yosys.v``: logic cells with
buffers, ties and macros aside, inverters counted as logic.

======  ==============  ===========  ============  ===============  ===============
LANES   vdec_core       vdec strip   both levels   chip area of     bench
        logic cells     logic cells                vdec_core (um2)  cycles_per_mb
======  ==============  ===========  ============  ===============  ===============
3       36,931          1,205        38,136        1,789,309        576
4       37,349          1,205        38,554        1,788,395        461
======  ==============  ===========  ============  ===============  ===============

The chip area includes the 14 macros (1,194,813 um2) and plain flip-flops,
before scan replacement. Lane counts 5 and 7 build 4 and 6 lanes, and 6 and 8
add 2,650 and 3,570 cells to the four-lane count in the interpolator's own
synthesis, so they lie further from the plan.

Both levels exceed the plan by about a fifth at any lane count. The vector
predictor (about 10,000 cells with its eight scaling datapaths) and the
deblocking filter (about 8,500) are the largest units; the plan's estimate
of 0.55 mm2 of cells did not foresee them.

``LANES`` is 3, the count nearest the plan. Three lanes need 395 cycles for
a bi-predicted macroblock in the interpolator, and the whole block sustains
576 cycles a macroblock in the bench's workload run, within the
specification's 686 but above the 480 that the plan expected at four lanes.
The latency from header to samples is 1,935 cycles, 3.36 slots of 576.
These bench figures come from a scratch build of the same RTL with the
default changed to 3, before that change was committed.
