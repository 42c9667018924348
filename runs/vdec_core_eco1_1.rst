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

Trial 2 added 78 cells and removed 65, resized 6 start cells and moved 2,
and rerouted 174 nets, with no router or antenna violation. Its setup miss
runs from ``result[12]`` to ``top_far[0]`` through the new vertical compare.
The stage is not yet closed: setup and the one fanout miss must be mended,
the resized start cells brought within the ECO's own targets or listed, and
the ECO's sign-off configurations written and run.
