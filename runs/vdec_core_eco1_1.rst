ECO 1 tests on the patched copy
===============================

The patched copy of ECO 1 (``make eco1-src``: ``rtl.patch``,
``model.patch`` and ``bench.patch`` of ``eco/eco1`` on the frozen sources of
release 1.0.1) was simulated with the testbench's own Verilator build, four
threads, on 2026-12-23.

====================================  ==========================================  =========
Target                                Result                                      Time
====================================  ==========================================  =========
``make eco1-bench``                   11 of 11 runs pass, 10.8 s of simulation    323 s
                                      (``mixed_fields`` 7.5 s)
``make eco1-model-selftest``          2488 passed, 0 failed                       30 s
``make eco1-bench-unpatched``         the frozen RTL fails the threshold case,    338 s
                                      so the target passes
``make eco1-faults``                  4 of 4 faults fail the testbench            1438 s
====================================  ==========================================  =========

The times include a Verilator build of about 5.3 minutes each.

The frozen self-test fails on the patched model, as it should, in the two
cases whose vertical difference of 2 and 3 now gives strength 1::

    FAIL strength 10: got 1, expected 0
    FAIL strength 18: got 1, expected 0

``selftest.patch`` moves those cases to differences of 1 and adds four
cases at the new threshold.

The first failing check of the patched testbench on the frozen RTL (the run
stops at 402 errors)::

    ERROR mixed_fields: cycle 2192: vector threshold, left edge, list 0, reference parity 0,
      vertical +2: message 2 (x 2, y 0) beat 3 sample 15 is 100, worked out as 101

The first failing check under each planted fault:

===================  ============================================================
Fault                First failing check
===================  ============================================================
``vertical_one``     left edge, list 0, parity 0, vertical +1: sample 15 is 101,
                     worked out as 100
``vertical_three``   left edge, list 0, parity 0, vertical +2: sample 15 is 100,
                     worked out as 101
``horizontal_swap``  left edge, list 0, parity 0, vertical +2: sample 15 is 100,
                     worked out as 101
``positive_only``    left edge, list 0, parity 0, vertical -2: sample 15 is 104,
                     worked out as 103
===================  ============================================================

Each check was also seen to fail on a bad input: ``eco1-bench-unpatched``
pointed at the patched RTL reports that the RTL was not caught, and a fault
patch that changes only a comment is reported as not caught.

Every top edge case was reached once with 20 samples checked. Each left edge
case was reached once or twice (the second edge is one of the row below with
the same difference, which only the comparison with the model checks).

Not covered
-----------

* Only luma samples are worked out by hand at the threshold; chroma relies
  on the comparison with the model.
* Field parity 1, P macroblocks and direct or skip vectors are not run at
  the threshold.
* The testbench prints its first 40 errors, so under each fault only the
  first failing cases are seen, not every case that the fault breaks.
* The fault patches name ``build/eco1/src``; with ``build`` a symbolic link,
  as on this machine, GNU patch refuses to follow it, so ``make eco1-faults``
  applies them to a copy of the sources. Their use as ``[[fault]]`` entries
  of the ECO's sign-off configuration is not yet tried.

The ECO stage, first trials
---------------------------

``make eco1-synth`` synthesized the patched partition with the frozen
settings, and ``make eco1-compare`` (``scripts/eco_compare.py``) compared it
with the base synthesis and with the routed database's own netlist, cut at
registers and inputs, by random words (131,168 patterns) and SAT proofs in
Yosys. The changed registers are exactly ``u_mvp.left_far[1:0]`` and
``u_mvp.top_far[1:0]``. Every net of the new cones whose function the
database already has is reused, so only the unmatched gates are added.

``make eco1-route`` (``flow/scripts/eco1_patch.tcl``) then patched a copy of
R15's variant ``eco``, placed the new cells with the start cells locked,
repaired, and routed the changed nets. Two trials on the same inputs, with
the stage's own reports by the method of the partition's ECO stage (func
mode, slow corner, worst setup):

=================================  ============  ============  ============
Figure                             Start (R15)   Trial 1       Trial 2
=================================  ============  ============  ============
Setup, func, slow                  +0.185 ns     -1.736 ns     -0.172 ns
Hold, func, slow                   +0.042 ns     +0.044 ns     +0.045 ns
Hold, func, fast                   +0.050 ns     +0.050 ns     +0.049 ns
Worst from ``result``              +1.339 ns     -1.736 ns     -0.172 ns
Worst from ``top_list``            +1.077 ns     not read      -0.139 ns
Fanout misses                      0             1             1
=================================  ============  ============  ============

Trial 1 timed the new nets without wire, because ``read_spef`` drops the
estimated parasitics; the stage now writes one SPEF a corner from the start's
extraction for untouched nets and the placement or global-route estimate for
changed ones, and places new cells at the centroid of their pins in
iterations. Trial 2 missed setup, since the new compare sits 13 to 14 gates
behind the reused subtractor, and overloaded a reused copy of ``left_list``
(10 loads against 8). Repair may now size start cells in the changed
registers' fan-in, a second repair runs at global route, and the choice
among equal nets weighs fanout and drive. A third run stopped in the
global-route repair (RSZ-0074), so only the placement repair may buffer a
touched start net, and a fourth left ``result[17]`` at 0.31 pF against 0.30,
so slew and capacitance are repaired to 80% of their limits.

The closed stage
----------------

The last run of ``make eco1-stage`` passed ``eco1-route``, ``eco1-after``
(every met slack still met, no missed one worse, no new limit miss), ``eco1-check`` and ``eco1-gds``; ``make eco1-cases`` rejected its bad
inputs. Timing after extraction with OpenRCX, worst slack in ns, start to
ECO:

=======  ==================  ================  ==================  ================
Mode     Setup, slow         Hold, slow        Setup, fast         Hold, fast
=======  ==================  ================  ==================  ================
func     0.185 -> 0.134      0.042 -> 0.047    1.316 -> 1.317      0.050 -> 0.051
shift    23.226 -> 23.221    0.042 -> 0.047    26.593 -> 26.589    0.050 -> 0.051
bist     0.185 -> 0.134      0.042 -> 0.047    1.316 -> 1.317      0.050 -> 0.051
=======  ==================  ================  ==================  ================

Worst slack into ``left_far`` and ``top_far`` from each start point, func
mode, in ns:

=============  ===============  ===============  ===============  ===============
From           Setup, slow      Hold, slow       Setup, fast      Hold, fast
=============  ===============  ===============  ===============  ===============
result         1.339 -> 0.353   2.148 -> 2.435   4.502 -> 4.244   0.863 -> 0.895
final_mv       1.440 -> 0.573   1.449 -> 1.612   4.582 -> 4.394   0.605 -> 0.641
corner_mv      1.544 -> 0.384   2.012 -> 2.121   4.897 -> 4.540   0.727 -> 0.748
left_list      1.608 -> 0.550   1.214 -> 1.332   4.605 -> 4.395   0.632 -> 0.670
top_list       1.077 -> 0.160   1.019 -> 1.090   4.708 -> 4.464   0.367 -> 0.387
=============  ===============  ===============  ===============  ===============

Slew, capacitance and fanout misses are 0 before and after. The stage added
79 cells (76 gates of the patch and 3 repair buffers) and removed 65,
resized 6 start cells on setup paths into ``top_far`` and ``left_far``
(``place20048``, ``u_mvp/_5491_``, ``_5618_``, ``place16396``,
``place17310``, ``place20005``), of which 2 moved in legalization, and
rerouted 176 nets, with no router or antenna violation. A metal-only version
would have needed 79 spare cells of the kinds added (24 ``nand2_1``, 9
``xnor2``, 5 ``xor2`` and smaller counts of 13 other kinds, a ``buf_8`` and
two ``buf_2``), and the six resized start cells at their old sizes.

The comparison found random words blind to the change: 131,072 patterns
gave the four registers the same signatures as the base, since the
horizontal compare is almost always true for random vectors; the SAT proofs
found it. ``eco1-check`` proves the four registers equal to the new
synthesis and every other of 16,935 points equal to the start (16,874
structurally, 61 by proof).

Open points: the worst setup of the partition fell from 0.185 to 0.134 ns on
``median_y[13]`` to ``result[21]``, a path outside the ECO's cone whose nets
gained about 5% capacitance, presumably from coupling to rerouted
neighbors (not confirmed). The margin from ``top_list`` is 0.160 ns. The
resized and moved start cells and the start loads moved behind a new
buffer on one reused net are not yet within a ``[frozen]`` list. Neither
sign-off's ``equiv`` nor DRC has run on the ECO's GDS.
