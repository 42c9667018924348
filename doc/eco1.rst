ECO 1: vertical vector threshold
================================

ECO 1 changes one rule of the boundary strength on the routed partition of
release 1.0.1. It is the first change to a released block, so the frozen
design stays as it is and the change is made on its database.

The rule
--------

Vectors are held in quarter samples of their own field, and one field row is
two frame rows. A vertical difference of 4 quarter field samples is therefore
twice the distance that the horizontal test uses. After the ECO, the rule of
the document "Blaine-VDEC specification", section Boundary strengths, reads for the
macroblock edges:

* 1 on a macroblock edge where, for some list, one macroblock uses the list
  and the other does not, or both use it with different reference indices,
  or the vectors differ by 4 or more quarter samples in the horizontal
  component, or by 2 or more in the vertical component.

Every other strength rule, the inner edges, the filter, the ports and the
registers stay as they are.

=============================  ==================  ==================
Vector difference              Release 1.0.1       ECO 1
=============================  ==================  ==================
horizontal, \|dx\| >= 4        strength 1          strength 1
horizontal, \|dx\| <= 3        no strength         no strength
vertical, \|dy\| >= 4          strength 1          strength 1
vertical, \|dy\| = 2 or 3      no strength         strength 1
vertical, \|dy\| <= 1          no strength         no strength
=============================  ==================  ==================

The difference is taken on 13 bits, so 2047 against -2048 is 4095 apart and
far.

In the RTL the change is the vertical compare of the vector predictor
(``far_apart_vertical`` on ``result[23:12]`` in ``rtl/vdec_mvp.sv``), and only
the registers ``left_far`` and ``top_far`` change their next state.

Sources
-------

The frozen sources are not edited. The change is a set of patches in
``eco/eco1`` that ``make eco1-src`` applies, in this order, to a copy in
``build/eco1/src``:

==================  ============================================================
Patch               Content
==================  ============================================================
``rtl.patch``       the vertical compare of ``rtl/vdec_mvp.sv``
``model.patch``     the reference model's strength rule
``selftest.patch``  the model self-test's expectations under the new rule
``bench.patch``     the testbench cases of the threshold
==================  ============================================================

The sign-off configurations of the ECO read the design from
``designs/vdec_core_eco1.json`` and ``designs/vdec_eco1.json``, which
``scripts/design_files.py`` writes with every file taken from the copy.

Tests
-----

The testbench's ``mixed_fields`` run opens with a field of 72 by 2
bi-predicted macroblocks that reaches every case of the threshold. All
macroblocks have QP 36 (alpha 30, beta 8, CLIP 2) and ``cbp`` 0 on both
sides, and the samples are flat at 100 or 104 in a checkerboard. Every
macroblock edge is therefore a step of 4 inside alpha and beta, which
strength 1 narrows by moving ``p0`` and ``q0`` by one each, and which
strength 0 leaves alone. The vector differences are set through the
differences of the headers against the model's prediction:

* vertical differences of 1, 2, 3 and 4 quarter samples, in both
  directions;
* horizontal differences of 3 and 4, in both directions;
* 2047 against -2048 and 2047 against 2045, each way round, in the vertical
  component;

each at a left and a top edge, for list 0 and list 1 and for both reference
parities, 128 cases in all. Each case checks 20 luma samples against values
worked out by hand, and the run fails if a case was not reached.

=============================  =============================================
Target                         Purpose
=============================  =============================================
``make eco1-bench``            the eleven runs on the patched copy
``make eco1-model-selftest``   the model self-test under the new rule
``make eco1-bench-unpatched``  the patched testbench on the frozen RTL, which
                               must fail in the threshold case
``make eco1-faults``           four planted faults, each of which must fail
                               the testbench
=============================  =============================================

The planted faults in ``eco/eco1/faults`` are a vertical threshold of 1, a
vertical threshold of 3, the change made on the horizontal compare in place
of the vertical, and the change made for positive differences only. Their
results are in runs/vdec_core_eco1_1.rst.

Status
------

The patched sources and their tests are in place. The ECO stage on the
routed partition (``make eco1-stage``: ``eco1-route``, ``eco1-after``,
``eco1-check`` and ``eco1-gds``, after ``eco1-synth`` and ``eco1-compare``,
in ``eco/eco1_flow.mk``) routes clean and meets setup and hold in every mode
at both corners, the worst setup +0.134 ns (runs/vdec_core_eco1_1.rst). The
top's ECO variant, the sign-off configurations of both levels and release
1.1 are not yet made.
