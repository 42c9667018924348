ECO 1: one make signoff, and the top's release run
===================================================

``make signoff`` of a clean clone of commit bd9b7c9, in an empty build
folder on this machine, eight threads for the flow (``NUM_CORES=8``),
started on 2026-12-23 at 15:03 UTC. It rebuilt release 1.0.1's databases of
both levels from the committed files, compared them with release 1.0.1's
sums, ran ECO 1's stage on the rebuilt partition, wrote the top's ECO
variant, and ran the ECO levels' sign-off with the project's checks. Every
step passed but the last, the top's sign-off, which stopped at once on a
flag of this run (below). The top's release run then judged the same
databases and failed on the mutant draw alone.

Steps and times
---------------

====================================  ===========  ==========================================
Step                                  Ended (UTC)  Result
====================================  ===========  ==========================================
``core-finish`` (R15's base variant,  16:03        GDS; 60 min, beside a mutant run of the
synthesis to GDS)                                  top's base configuration (below)
``core-eco`` (two rounds)             16:23        the figures of R15 to the picosecond:
                                                   round 1 setup -0.341 -> +0.183 ns, hold
                                                   -0.190 -> +0.041 ns; round 2 +0.185 and
                                                   +0.042 ns, clean in every mode
``core-eco-gds``                      16:26        GDS of the variant ``eco``
``eco1-base-top`` (views, T18,        16:29        the 5 files equal release 1.0.1's
``release-match``)
``eco1-partition`` (synthesis,        16:45        4 registers changed
comparison, stage, cases)                          (``u_mvp.left_far[1:0]``,
                                                   ``u_mvp.top_far[1:0]``); cells added 79,
                                                   removed 65, resized 6, moved 2, nets
                                                   rerouted 176 by the stage; setup +0.185 ->
                                                   +0.134 ns; every bad case rejected
``top-chain`` (``eco1-views``,        16:47        status 0, 2 min
``eco1-top``)
``upf-check``, ``clock-report``,      16:57        each status 0 (``wells-check`` the last,
``scan-shift``, ``isolation``,                     9 min)
``flat-timing``, ``bist``,
``wells-check``
``core-signoff`` (``-j 4``,           17:35        SIGNOFF PASS vdec_core-eco1: 30 passed;
``--record``)                                      not applicable: lock, rebuilt, levels,
                                                   record
``top-signoff`` (``-j 1``)            17:35        SIGNOFF ERROR, stopped at once
====================================  ===========  ==========================================

From the clean clone to the end of the partition's sign-off took 2 h 32
min. ``core-finish`` took 60 minutes against 43 in the run of d42770b
(runs/vdec_signoff_2.rst), since the mutant run below shared the machine.

The rebuild
-----------

``release-match`` compared the rebuilt DEF, netlist and abstract of R15 and
T18 with ``runs/release_1_0_1.sha256`` and found all five equal: make
rebuilds release 1.0.1's databases bit for bit. The ECO stage on them gave
the counts, the register list and the timing of X5 (runs/vdec_core_eco1_1.rst)
line for line, and every start point's slack of ``make eco1-after``
unchanged (setup from ``result`` +0.353 ns, ``final_mv`` +0.573,
``corner_mv`` +0.384, ``left_list`` +0.550, ``top_list`` +0.160 in func at
the slow corner; hold at least +0.387 ns at the fast corner).

The partition's sign-off
------------------------

``SIGNOFF PASS vdec_core-eco1: 30 passed``. Its figures were those of the
recorded run of 5b0873f to the last digit, so ``--record`` left
``runs/signoff.csv`` unchanged: setup +0.13351 ns, hold +0.031532 ns, 73.282
mW, 41,512 cells at synthesis, 72,816 timed endpoints. ``lock`` had nothing
to compare in a clone outside the project's own checkout; it was compared
in the release runs, which run in that checkout.

The project's checks
--------------------

All seven steps passed on the ECO's final netlists, as in ``make
eco1-checks`` of the session before: ``scan-shift``, ``isolation`` (patched
model), ``bist`` (``bist-netlist``; ``bist-power``: BIST group 2 at 94.00
mW against the workload's peak of 101.21 mW, estimates at the typical
corner), ``flat-timing`` (worst setup +0.270 ns in bist at the slow
corner, worst hold +0.013 ns at the fast corner), ``clock-report``
(partition mean insertion 2.511 ns, no clock net over a fanout of 8),
``upf-check`` (4 commands accepted, 28 not checked, 0 failed) and
``wells-check`` (9 rules, no marker).

The top's sign-off step
-----------------------

The run was started with ``SIGNOFF_TOP_FLAGS="--record --release"`` (a
setting that commit bd9b7c9 added for the top's step), so
that the top's sign-off, the last step and alone on the machine, would also
be its release run. The command refuses the pair::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and ``make signoff`` ended with ``signoff: failed: top-signoff``. The setting
was taken out of the Makefile again after this run: even alone, a release
run made inside a clone is not a full one, since ``lock`` has nothing to
compare there, so the top's sign-off step is a recorded run only, as
before. A whole ``make
signoff`` with the top's step passing has therefore not been made.

The top's release run
---------------------

``signoff run signoff/vdec_eco1.toml -j 1 --release``, commit bd9b7c9,
from the project's own checkout with its build folder pointed at the clone's,
so that it judged the databases of the run above and read the partition's
report of its ``core-signoff``. It ran from 17:52 to 20:12 UTC with nothing
else of the project on the machine (a first start from the clone itself was
stopped after a minute, since ``lock`` has nothing to compare there)::

    SIGNOFF FAIL vdec-eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

Every other check passed: ``lock``, ``equiv``, ``frozen`` (23 of 23, every
layer of T18), ``drc`` (3 of 3), ``lvs``, ``ir``, ``slack`` (84 of 84),
``electrical``, ``clocks``, ``bench``, ``gatesim`` (22 of 22) and ``record``
(20 of 20 items, against the recorded run of fac37b5): setup
+0.43226 ns, hold +0.016463 ns, 76.154 mW, 3,976 timed endpoints. The
mutant draw::

    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Its survivors were 6, 7, 10 and 27, as in every run, and 32: bit 3 of the
rounding constant of ``delta_low`` in ``vdec_dbf_edge.sv``, line 143, which
changes no output for any operands (``make mutant-equivalence``) and which
the ECO does not touch. The command's proof of it,
``prlimit --cpu=20 ... yosys-abc ... dprove``, printed ``Reached limit on the
number of timeframes (8)`` and ended without a verdict, where in the recorded
run of fac37b5 (``-j 8``) and in the mutant run of release 1.0.1's top below
it went on to ``Networks are equivalent``. This is the fault of release
1.0.1's row ``vdec:mutants:all``; it now stands for the ECO's top too, as
the ``tool:`` row ``vdec-eco1:mutants:all`` in ``signoff/pending``. A
release run fails on any open item, so the top's release run cannot pass
unless the proof ends inside the limit. No second release run was made
this session.

The hand-off views
------------------

``make handoff`` in the same clone (17:08 to 17:13 UTC) wrote the 25 views
and the manifest, and its check passed. Every view equals the one that
commit fac37b5 wrote from the first ECO database, byte for byte, except the
dates: each SPEF's ``*DATE`` line, and in ``vdec.gds`` the time stamps of
the library record and of 327 structure records (of 8,732,161 records, read
record by record by a one-off script that is not committed). Sizes:
``vdec.gds`` 87.1 MB, ``vdec_core_{slow,typ,fast}.spef`` 61.6 MB each,
``vdec_core_pwr.v`` 28.0 MB, ``vdec_core.v`` 18.6 MB, ``vdec_pwr.v`` 5.4
MB, ``vdec_{slow,typ,fast}.spef`` 3.65 MB each, ``vdec.v`` 3.2 MB,
``vdec_{slow,typ,fast}.lib`` 0.41 MB each, seven SDCs of about 0.21 MB,
``vdec.lef`` 80.7 kB and two UPFs.

The mutant row of release 1.0.1
-------------------------------

``signoff run signoff/vdec.toml --only mutants -j 1`` on release 1.0.1's
top (15:03 to 15:23 UTC, beside ``core-finish`` at eight threads) decided
survivor 32 equivalent: 26 of 30 (86.7%, 4 proved equivalent) and 18 of 20
(90%). The command then notes that nothing fails under the pending row
``vdec:mutants:all``. The row stays, since the command version (1.6d) and
its fixed proof limit are unchanged and the proof has been left undecided
in other runs; its text names this run.

Not run, and open
-----------------

* A whole ``make signoff`` whose top step passes.
* A release run of the top that passes: the draw depends on the command's
  proof of survivor 32 ending inside its processor limit.
