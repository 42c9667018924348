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
the document "Blaine-VDEC specification", section Boundary strengths, reads
for the macroblock edges:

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

The stage
---------

The ECO is made on R15's routed and repaired partition (variant ``eco``, the
partition of release 1.0.1), by the targets of ``eco/eco1_flow.mk``:

================================  ==============================================
Target                            Step
================================  ==============================================
``make eco1-synth``               synthesis of the patched copy with the frozen
                                  settings
``make eco1-compare``             the changed registers, from the two syntheses,
                                  and the patch, from the routed database's
                                  netlist (``scripts/eco_compare.py``)
``make eco1-before``              figures of the start in every mode and corner
``make eco1-stage``               the patch placed, repaired and routed
                                  (``eco1-route``), figures after it
                                  (``eco1-after``), the proof against the new
                                  synthesis (``eco1-check``), final report and
                                  GDS (``eco1-gds``)
``make eco1-cases``               the bad cases of the comparison and checks
``make eco1-views``               the partition's views, one corner a session
``make eco1-top``                 the top's ECO variant
================================  ==============================================

The comparison finds the registers whose next state changed by structural
hashing and SAT proofs on every point that is not structurally equal:
``u_mvp.left_far[1:0]`` and ``u_mvp.top_far[1:0]``, and no other. Random
words alone miss the change, since the horizontal compare is almost always
true for random vectors. The patch then cuts the new cones at every net whose
function the routed database already has (the vertical subtractor's
difference bits, the horizontal compare and the list multiplexers), so that
those nets keep their cells, repair buffers and hold buffers. Only the 76
gates that have no match are added, and the 65 cells that the old compare
leaves without a load are removed.

The new cells are placed with every start cell locked, at the centroid of
their pins, and legalized. Repair uses new buffers and the sizing of new
cells. The stage may also upsize a start cell on a setup path into the
changed registers, and it did so for six cells after no new buffer met setup.
Only the changed nets are routed again, and filler is inserted afresh.

The targets of the stage are bounded from the 76 new gates and written in
``signoff/vdec_core_eco1.toml``, where the sign-off judges them:

====================  ======  =====================================================
Figure                Target  Reason
====================  ======  =====================================================
cells added           84      the new gates and a tenth of them in repair buffers
cells removed         76      the old compare differs from the new one only in the
                              threshold
cells resized         8       start cells on the changed cone, a tenth of the new
                              gates
cells moved           2       only the start cells listed under ``except``
nets rerouted         608     four signal pins a new gate, and as many
                              neighbouring nets again for the router's repair
====================  ======  =====================================================

The sign-off counts a net as rerouted when its pins or wires differ from the
start, so removed and added nets count too.

The top
-------

The top's own layout does not change. Its ECO variant is T18's routed
database with ``u_core`` moved onto a master read from the ECO partition's
abstract, in a library named after the variant; the base's library is then
dropped. The partition's pins and obstructions are unchanged, and
``make eco1-top`` fails unless the ECO abstract equals the base's byte for
byte. The variant is then reported and streamed by the flow with the ECO
partition's views and GDS. A database that is only read and written again is
byte for byte the start, which the sign-off's ``[frozen]`` check refuses as a
start, and a database rebuilt from DEF loses the module hierarchy through
which the top's constraints and reports name cells.

Sign-off
--------

Each level has an ECO configuration that includes the same locked limits
file as its base configuration and the same common settings
(``signoff/vdec_core.common.toml``, ``signoff/vdec.common.toml``):

================================  ====================================================
Configuration                     ECO part
================================  ====================================================
``signoff/vdec_core_eco1.toml``   design and synthesis of the patched copy, the ECO's
                                  database and GDS, ``[frozen]`` against R15's
                                  variant ``eco`` keeping ports, pins, pin order,
                                  outline, placement and clock tree, the ECO's
                                  targets, and the four planted faults as
                                  ``[[fault]]`` entries that must fail the bench
``signoff/vdec_eco1.toml``        the top's ECO variant, the ECO partition's views and
                                  report, ``[frozen]`` against T18 keeping every item
                                  and every layer
================================  ====================================================

The partition's ``except`` list names the 65 removed cells and the two
upsized start cells that legalization moved (``u_mvp._5618_`` by two sites
and ``u_mvp.place20005`` by nine, each in its row). The four start cells that
were upsized in place (``place20048``, ``u_mvp._5491_``,
``u_mvp.place16396``, ``u_mvp.place17310``) are named in the configuration's
comment only, because the check lists only moved and removed cells and
refuses an ``except`` name that matches no change.

The project's own checks run on the ECO's final netlists with
``make eco1-checks``: ``scan-shift``, ``isolation`` (its data from the
patched model), ``bist-netlist``, ``bist-power``, ``flat-timing``,
``clock-report``, ``upf-check`` and ``wells-check``. ``make signoff``
rebuilds release 1.0.1's databases, checks them against the sums of
``runs/release_1_0_1.sha256`` (``make release-match``), runs the ECO stage
and signs off both ECO levels with these checks; ``make signoff-base`` signs
off release 1.0.1 alone. ``make handoff`` writes the ECO's views,
``make handoff-base`` those of release 1.0.1.

Status
------

Release 1.1 was not signed off. The partition passed its release run:
``SIGNOFF PASS vdec_core-eco1: 32 passed`` at ``-j 4`` (commit 5b0873f), with
setup +0.134 ns, hold +0.032 ns, the targets above met (79 added, 65
removed, 6 resized, 2 moved, 328 nets rerouted) and the four planted faults
caught. The top's release run at ``-j 1`` (commit bd9b7c9) gave ``SIGNOFF
FAIL vdec-eco1: 31 passed; failed: mutants``, the command's processor limit
having stopped its proof of an equivalent mutant of the deblocking filter.
The figures and their runs are in runs/vdec_eco1_signoff_1.rst and
runs/vdec_eco1_signoff_2.rst.

Release 1.2 uses the standard's threshold of 4 quarter samples in both
components, with the rest of the AVS+ arithmetic, and is laid out anew. The
patches in ``eco/eco1`` apply only to release 1.1's sources, so
``eco/eco1.mk`` and its targets are left out of the build and CI. They run at commit 041d430, where the Makefile includes them.
