ECO 1 sign-off, first runs
==========================

The ECO stage's database of X5 (runs/vdec_core_eco1_1.rst) was signed off
at both levels on 2026-12-23 with the ECO's own configurations,
``signoff/vdec_core_eco1.toml`` and ``signoff/vdec_eco1.toml``, at commit
fac37b5 and its working tree. The partition's views were written from the
ECO database by ``make eco1-views``, and the top's ECO variant (T19: T18 with
``u_core`` on the master of X5's abstract) by ``make eco1-top``.

Runs
----

==================================  ====================  ==========================================
Run                                 Threads, beside       Verdict
==================================  ====================  ==========================================
``vdec_core_eco1.toml --record``    ``-j 4``, the         SIGNOFF PASS, 31 passed, not applicable:
                                    project's checks      rebuilt, levels, record
``vdec_eco1.toml --record``,        ``-j 8``, alone       SIGNOFF PARTIAL, 30 passed, not
every check but ``drc``                                   applicable: rebuilt, faults, record, not
                                                          run: drc
``vdec_core_eco1.toml --release``   ``-j 4``, alone       SIGNOFF PASS, 32 passed, not applicable:
                                                          rebuilt, levels
``vdec_eco1.toml --only drc``       ``-j 8``, beside a    SIGNOFF PARTIAL, drc passed
                                    CI rehearsal
==================================  ====================  ==========================================

The partition's recorded run took 57 minutes, the top's 56. The top's DRC
was left out of its recorded run so that it would end within the session,
and ran alone afterwards (commit 0352dd5, 60 minutes, most of it in the
latch-up deck on one thread): 862 rules of the main and extra decks, 0
markers, no shape of the database missing from the GDS. Every check of the
top's ECO configuration has therefore passed, in two runs. Both runs wrote
their figures to ``runs/signoff.csv``. The partition's release run (commit
5b0873f, 11:50 to 12:37 UTC, nothing else of the project running) passed
every check, its record among them (18 of 18 figures within 2% of the
recorded run), the faults and the mutant draw included.

Partition
---------

``frozen`` kept ports, pins, pin order, outline, placement and clock tree,
with the 67 listed changes (65 removed cells, 2 moved start cells), and the
ECO's targets passed::

    cells_added pass 79 (at most 84)
    cells_removed pass 65 (at most 76)
    cells_resized pass 6 (at most 8)
    cells_moved pass 2 (at most 2)
    nets_rerouted pass 328 (at most 608)

The command counts a net as rerouted when its pins or wires differ: a
comparison of the two databases' DEF gives 184 changed nets, 65 removed and
79 added, 328 in all. The stage itself destroyed the wires of 176 nets; the
router's repair changed eight more.

``equiv`` proved the ECO's netlist against the patched synthesis (6,519
registers, 194 outputs, 3,628 macro inputs), ``rtl`` against the patched
RTL. Each planted fault failed the bench in its copy of the project::

    vertical_one pass caught by bench:run/test=mixed_fields: BENCH FAIL
    vertical_three pass caught by bench:run/test=mixed_fields: BENCH FAIL
    horizontal_swap pass caught by bench:run/test=mixed_fields: BENCH FAIL
    positive_only pass caught by bench:run/test=mixed_fields: BENCH FAIL

The fault patches name ``build/eco1/src``. The command copies the build
folder, so the patches applied in its copies without the symbolic link that
stops GNU patch in ``make eco1-faults``.

=====================  ======================  ======================
Figure                 R15 (release 1.0.1)     X5 (ECO 1)
=====================  ======================  ======================
Setup, worst           +0.185 ns               +0.134 ns
Hold, worst            +0.034 ns               +0.032 ns
Power, workload        73.27 mW                73.28 mW
IR drop, worst         --                      0.18% (VSS, 2.22 mV)
DRC (590 rules)        0                       0
LVS                    clean                   clean, 325,045 instances
Mutant draw            26 of 30, 18 of 20      26 of 30, 18 of 20
=====================  ======================  ======================

The worst setup path is ``u_mvp/median_y[13]`` to ``u_mvp/result[21]``
in every case, outside the ECO's cone, and the worst hold is in shift mode at
the fast corner (``mbist_en`` to ``u_mbist/state[2]``). The drop of setup on
the worst path is coupling to ECO wires: the DEF comparison shows neither of
its long nets changed, and the extraction before and after (the stage's
OpenRCX SPEFs, slow corner) gives::

    u_mvp/median_y[13]  total 0.1558 -> 0.1648 pF, of which u_mvp/net18379 (rerouted) 0 -> 8.8 fF
    u_mvp/_0117_        total 0.2611 -> 0.2653 pF, of which eco1_net_10 (new) 0 -> 6.3 fF

An STA session on each database with these SPEFs reads the path at +0.196
ns before and +0.134 ns after. These comparisons were one-off probes with
``report_checks`` and short scripts over the DEF and SPEF files, not kept in
the repository.

.. image:: img/vdec_core_eco1_route.png
   :alt: X5, the ECO partition, routed (make eco1-images)

The ECO's 79 cells lie between x = 1,382 and 1,813 um and y = 748 and 1,085
um of the partition's 2,757 by 1,221 um, among the vector predictor's cells;
at this scale the layout cannot be told from R15's.

Top
---

``frozen`` kept every item and every layer of T18 (23 of 23, no change),
DRC found no marker,
``levels`` read the partition's report as PASS, and ``macros`` found no
difference between the ECO abstract, its Liberty views and the layout.

=====================  ======================  ======================
Figure                 T18 (release 1.0.1)     T19 (ECO 1)
=====================  ======================  ======================
Setup, worst           +0.472 ns               +0.432 ns
Hold, worst            +0.020 ns               +0.016 ns
Power, workload        76.14 mW                76.15 mW
IR drop, VDD_DEC       0.58% (7.01 mV)         0.58% (7.01 mV)
IR drop, VSS           0.45% (5.42 mV)         0.45% (5.43 mV)
DRC (862 rules)        0                       0
LVS                    clean                   clean, 90,982 instances
Mutant draw            26 of 30, 18 of 20      26 of 30, 18 of 20
=====================  ======================  ======================

The top's setup and hold come from the partition's new views: the worst
setup (``tile_valid`` into ``u_core``) and the worst hold (``hdr_data[9]``
into ``u_core`` at the fast corner) are pin arcs of the partition, which
moved by up to 64 ps at the slow corner and 24 ps at the fast one, where the
ECO's new loads and rerouted nets share a cone with the pins.

Project checks
--------------

``make eco1-checks`` (commit fac37b5, beside the partition's run) on the
netlists of X5 and T19:

==================  ========================================================
Check               Result
==================  ========================================================
``scan-shift``      PASS, ten chains
``isolation``       PASS, 608 checks, data from the patched model
``bist-netlist``    PASS, 14 memories in three groups
``bist-power``      PASS, highest group 94.00 mW against a workload peak
                    of 101.21 mW (estimate, typical corner, placement
                    parasitics)
``flat-timing``     PASS, worst setup +0.270 ns, worst hold +0.013 ns
                    (R15 and T18: +0.343 and +0.017 ns)
``clock-report``    PASS, largest clock fanout 8, utilization 56.3%
``upf-check``       PASS
``wells-check``     PASS, 9 rules, no marker
==================  ========================================================

The partition's mean register clock insertion is 2.511 ns (R15: 2.506 ns).

Hand-off
--------

``make handoff`` (commit fac37b5) wrote 25 views of ECO 1 to
``build/handoff`` and its check passed; the largest are ``vdec.gds`` (87.1
MB), the partition's SPEFs (61.6 MB each), ``vdec_core_pwr.v`` (28.0 MB) and
``vdec_core.v`` (18.6 MB), and the Liberty views of the top are 0.41 MB a
corner.

What failed on the way
----------------------

* The first ``except`` list named the six resized start cells as well; the
  check refused the four that did not move ("names that match no change").
* The first top variant was T18's database read and written again. It was
  byte for byte T18's, and ``frozen`` stopped with "frozen.start is the final
  layout itself".
* A variant rebuilt from T18's DEF under the ECO abstract lost the module
  hierarchy (19 modules in T18, 1 after), and the flow's final report could
  not find 2,002 nets and pins of its own SPEF.
* ``release-match`` and its bad case (one changed sum) were run on the
  databases of R15 and T18; a rebuild has not been compared yet.

Not run
-------

* The top's release run of ECO 1.
* A whole ``make signoff`` with the ECO.
