One make signoff of one commit (R15, T18)
=========================================

``make signoff`` of a clean clone of commit d42770b, in an empty build
folder on this machine, eight threads (``NUM_CORES=8``), started at
17:51 UTC and ran every step of the target without a hand step: the
partition R15 from synthesis to its repaired GDS, then ``make
signoff-levels`` with the partition's sign-off, the views, the top T18, the
project's checks of both final netlists and the top's sign-off.

Steps and times
---------------

=================================  ===========  =======  ======
Step                               Ended (UTC)  Minutes  Status
=================================  ===========  =======  ======
``core-finish`` (synthesis to      18:34        43       0
GDS, R15's base variant)
``core-eco`` (two rounds),         18:59        25       0
``core-eco-gds``
``core-signoff``                   19:11        12       0
``top-chain`` (views one corner a  19:04        5        0
session, T18, shared inputs)
``upf-check``                      19:04        0        0
``clock-report``                   19:04        0        0
``scan-shift``                     19:05        0        0
``isolation``                      19:05        1        0
``flat-timing``                    19:06        1        0
``bist`` (``bist-netlist``,        19:09        5        0
``bist-power``)
``wells-check``                    19:13        8        0
``top-signoff``                    20:20        67       0
=================================  ===========  =======  ======

The steps after the ECO stage ran two at a time as committed: the
partition's sign-off beside ``top-chain`` and then the seven checks, and the
top's sign-off alone after both, since it reads the partition's report.

The ECO stage
-------------

The stage's two rounds gave the figures of R13 and R14 to the last digit::

    core-eco: func slow setup -0.341 -> 0.183 ns
    core-eco: func slow hold -0.190 -> 0.041 ns
    core-eco: func fast hold -0.249 -> 0.048 ns
    core-eco: func slow setup 0.183 -> 0.185 ns
    core-eco: func slow hold 0.041 -> 0.042 ns
    core-eco: func fast hold 0.048 -> 0.050 ns
    core-eco: shift fast hold -0.005 -> 0.050 ns
    core-eco: round 2 left the partition clean

The partition's sign-off
------------------------

``signoff run signoff/vdec_core.toml --record``, 12 minutes::

    figures: bench_cycles_per_mb=577 bench_mb_latency_cycles=1937 bench_mv_latency_cycles=7 synth_cells=41731 die_area_um2=3.3663e+06 core_area_um2=3.3014e+06 cell_area_um2=8.8502e+05 wire_length_um=4.7554e+06 power_mw=73.267 period_ns=7.142 setup_slack_ns=0.18497 hold_slack_ns=0.034279 timed_endpoints=72816 exceptions=8 excepted_endpoints=352 max_delays_ns=7.142
    SIGNOFF PASS vdec_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The project's checks on R15 and T18
-----------------------------------

==================  ==========================================================
Check               Figures
==================  ==========================================================
``upf-check``       vdec: 4 commands accepted, 28 not checked, 0 failed
``clock-report``    the top leads u_core/clk by 2.536 ns, the partition's
                    mean register insertion is 2.506 ns; largest clock
                    fanout 8, 0 nets over the limit of 8; utilization 56.3%
                    of the top's core (reported only)
``scan-shift``      ten chains: 815 flops in chains 0 to 6, 814 in chain 7,
                    54 in chain 8 and 119 in chain 9 (``hclk``); longest
                    chain 815 flops, 1,015 shift cycles
``isolation``       608 checks, 0 errors, 5,036 cycles; 500 of the 6,519
                    partition flops still unknown after the second field
``flat-timing``     worst setup +0.343 ns (func and bist, slow), worst hold
                    +0.017 ns (every mode, fast); func_off +0.456 ns,
                    shift +6.087 ns setup
``bist``            BIST ends 15,378 cycles after ``mbist_en``, every macro
                    2,560 writes and reads; group 2 draws 94.00 mW (macros
                    45.17 mW) against the workload's peak slot of 101.21 mW
                    (macros 34.04 mW), ratio 0.93, and 1.20 times the
                    sustained 78.06 mW; estimates at the typical corner
``wells-check``     9 rules of the kit's NWell deck, no marker on the
                    partition's full layout
==================  ==========================================================

The top's sign-off
------------------

``signoff run signoff/vdec.toml --record``, 67 minutes, 53 of them in
``drc`` (862 rules, the latch-up deck the last to end)::

    PASS  slack        84 of 84 items passed, 16 s
    PASS  clocks       32 of 32 items passed, 278 s
    PASS  ir           3 of 3 items passed, 310 s
    PASS  lvs          10 of 10 items passed, 329 s
    PASS  gatesim      22 of 22 items passed, 437 s
    PASS  mutants      2 of 2 items passed, 586 s
            note: nothing fails under the pending row vdec:mutants:all in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 3187 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_cycles_per_mb=577 bench_mb_latency_cycles=1937 bench_mv_latency_cycles=7 synth_cells=1315 die_area_um2=3.9125e+06 core_area_um2=3.7519e+06 cell_area_um2=32507 wire_length_um=2.5784e+05 power_mw=83.042 period_ns=7.142 setup_slack_ns=0.47189 hold_slack_ns=0.020323 timed_endpoints=3976 exceptions=15 excepted_endpoints=469 max_delays_ns=7.142 mb_latency_slots=3.357 die_aspect=2.0002
    SIGNOFF PASS vdec: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``make signoff`` ended with ``signoff: every level and check passed``.

Figures from the top's report:

==================  ===============================================================
Item                Figure
==================  ===============================================================
setup               +0.472 ns, ``tile_valid`` to ``u_linkctl/tiles_owed[4]``, func,
                    slow
hold                +0.020 ns, ``hdr_data[9]`` to ``u_core/hdr_data[9]``, every
                    mode, fast (+0.239 ns at the slow corner)
port skew           0.010 ns on ``hclk`` (119 port registers), 0.006 ns on ``clk``
                    (32), slow corner
IR drop             VDD_DEC 0.639% (7.67 mV), VSS 0.494% (5.93 mV), VDD 0.0855%
                    (1.03 mV), at the workload's average power with the partition
                    at 80.17 mW
LVS                 90,982 instances, 2,429 nets and 498 ports compared, 0 opens,
                    0 shorts
mutants             26 of 30 (86.7%), 18 of 20 (90%)
goals               die 3,912,500 um2, aspect 2.0002
==================  ===============================================================

The mutant draw's ``tool:`` row
-------------------------------

In this run the command's proof decided survivor 32 equivalent, and the
check passed with a note that nothing failed under the pending row. Commit
c50e723 removed the row. The first release run of the top (below) then
left the same survivor undecided, so commit 32d113a puts the row back.

The proof of survivor 32 has two steps, each under a fixed CPU limit set by
the command (``prlimit --cpu``). Its PDR step on the spread model is the
one that runs out:

=====================  ============================  ============================
                       T18's sign-off run            first release run, ``-j 8``
=====================  ============================  ============================
PDR (``spread32``),    converged, last frame at      566 obligations open at
limit 21 s CPU         18.33 s                       18.31 s, then stopped
miter (``proof32``),   "Networks are equivalent",    not reached
limit 20 s CPU         4.55 s
draw                   26 of 30 (86.7%)              25 of 30 (83.3%)
=====================  ============================  ============================

The same proof with the same inputs needs about 18 s of CPU time on a quiet
machine, close to its limit, and in both release runs it had not converged
at that point. The second release run's PDR step ran with only that run's
own checks beside it (``-j 4``); the cause of the slower progress is
presumably contention for shared caches and memory, which was not
measured. Whether
the survivor is decided therefore depends on the load, and the row is true
whenever the machine is loaded, as in CI. ``make mutant-equivalence`` shows
the mutant changes no output over every operand set.

The partition's power in the top's configuration
------------------------------------------------

The top's sign-off configuration gives the partition's power as 80.17 mW,
E8's figure, where R15's run gives 73.27 mW. The top's power and its drops on
VDD_DEC and VSS are therefore about 9% pessimistic. The figure was left as
it stands so that the run of record is of one commit; the derivation of the
drop in the specification's terms (document "Floorplan, power and
clocking", section Static IR drop) uses these pessimistic figures.

Hand-off views
--------------

``make handoff handoff-check`` on R15 and T18 (4 minutes, beside the top's
DRC), manifest header ``commit d42770b``, ``tree clean``::

    handoff: vdec_core on this extraction: func slow setup 0.185 0.000
    handoff: vdec_core on this extraction: func fast hold 0.050 0.000
    handoff: vdec on this extraction: func slow setup 0.472 0.000
    handoff: vdec on this extraction: func fast hold 0.021 0.000
    handoff-check: 495 signal bits in 11 buses and 26 single pins agree in vdec.lef, vdec_slow.lib, vdec_typ.lib, vdec_fast.lib and vdec.v
    handoff-check: each Liberty file has pg_pin VDD, VDD_DEC and VSS, and every signal pin is related to the supply of its cells in vdec_pwr.v
    handoff-check: PASS

=======================  =============  =======================  =============
File                     Bytes          File                     Bytes
=======================  =============  =======================  =============
vdec.gds                 86,974,524     vdec_core.v              18,633,919
vdec.lef                 80,715         vdec_core_pwr.v          28,046,399
vdec_slow.lib            409,912        vdec_core_slow.spef      61,550,444
vdec_typ.lib             410,028        vdec_core_typ.spef       61,562,802
vdec_fast.lib            409,909        vdec_core_fast.spef      61,587,197
vdec.v                   3,224,387      vdec_core_func.sdc       208,921
vdec_pwr.v               5,419,788      vdec_core_shift.sdc      205,194
vdec_slow.spef           3,652,183      vdec_core_bist.sdc       208,921
vdec_typ.spef            3,652,969      vdec_func.sdc            211,054
vdec_fast.spef           3,653,997      vdec_func_off.sdc        210,746
vdec.upf                 1,939          vdec_shift.sdc           209,334
vdec_core.upf            809            vdec_bist.sdc            211,054
=======================  =============  =======================  =============

``make images`` on R15 and T18 drew ``runs/img/vdec_route.png`` and
``runs/img/vdec_core_route.png`` byte for byte equal to the committed
pictures of T16 and R13, as the layouts are equal.

Release runs
------------

Each on the databases of this run, with its own ``--out``:

==========  =========  ======  ===================================================
Level       Commit     Cores   Result
==========  =========  ======  ===================================================
partition   d42770b    4       SIGNOFF PASS vdec_core: 28 passed (31 minutes,
                               beside the top's DRC and ``make handoff``); its
                               ``record`` check found the 18 recorded figures
                               unchanged
top         c50e723    8       ``FAIL mutants 1 of 2 items passed``: 25 of 30,
                               survivor 32 undecided, with no pending row; the
                               run was stopped after this, its verdict decided
top         32d113a    4       ``FAIL mutants``: 25 of 30 under the restored
                               ``tool:`` row (at a release an open item fails);
                               ``SIGNOFF FAIL vdec (not signed off): 29
                               passed; failed: mutants`` (71 minutes); DRC
                               passed at 4,278 s, and the ``record`` check
                               found the 20 recorded figures unchanged
==========  =========  ======  ===================================================

Between the two top runs only ``signoff/pending`` changed. The ``lock``
check, which reads the lock beside the project's checkout, was run from the
project's own checkout with ``--only lock`` on both levels and passed.

A try with ``patience = 2`` (a scratch configuration that included
``signoff/vdec.toml``, ``--only mutants``, not committed) showed that the
setting does not scale the proofs' CPU limits: its proofs still ran under
``prlimit --cpu=20``. The run was stopped before it reached survivor 32.

CI
--

A clean-clone rehearsal of ``.ci/run`` on commit 32d113a (empty HOME, eight
threads for the flow, beside the top's second release run) passed in 650 s.
Its mutant check decided survivor 32 (``PASS mutants``, with the note that
nothing failed under the pending row).
