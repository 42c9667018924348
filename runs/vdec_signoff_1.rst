Rebuild of both levels on the replaced machine (R14, T17)
=========================================================

The machine that held R13 and T16 was replaced, so every database was lost.
Both levels were built again in an empty build folder, eight threads, with
the steps of ``make signoff``.

Runs and commits
----------------

* R14, the partition: ``make signoff`` of a clean clone of commit 724d44a
  ran ``core-finish``, ``core-eco`` and ``core-eco-gds`` (synthesis
  14:14 UTC, GDS of the repaired partition 15:22 UTC, 68 minutes in all on
  this machine, against 1 h 48 min and 41 min for R13's stages on the
  former one). The run was then stopped, and ``make signoff-levels`` of
  commit cf6a274 took the partition's sign-off, the views, the top and the
  project's checks. Between 724d44a and cf6a274 only the ``signoff`` target's
  order of steps and the README changed, so no stage read a changed file.
* T17, the top on R14's views (``make core-abstract`` and ``make top-finish``,
  4 minutes).

R14 reproduces R13
------------------

R14's ECO stage reported the same figures as R13's, round by round::

    core-eco: func slow setup -0.341 -> 0.183 ns
    core-eco: func slow hold -0.190 -> 0.041 ns
    core-eco: func fast hold -0.249 -> 0.048 ns
    core-eco: func slow setup 0.183 -> 0.185 ns
    core-eco: shift fast hold -0.005 -> 0.050 ns
    core-eco: round 2 left the partition clean

The partition's whole sign-off run (``make core-signoff``, with
``--record``, 14 minutes) passed, with the figures of R13's run to the last
digit, so ``runs/signoff.csv`` is unchanged for ``vdec_core``::

    figures: ... cell_area_um2=8.8502e+05 wire_length_um=4.7554e+06 power_mw=73.267 setup_slack_ns=0.18497 hold_slack_ns=0.034279 timed_endpoints=72816 ...
    SIGNOFF PASS vdec_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The project's checks on R14 and T17
-----------------------------------

Run by ``make signoff-levels`` at commit cf6a274, all passed:

==================  =======  ====================================================
Check               Minutes  Figures
==================  =======  ====================================================
``upf-check``       0        vdec: 4 commands accepted, 28 not checked, 0 failed
``clock-report``    1        the top leads u_core/clk by 2.536 ns, the
                             partition's mean insertion is 2.506 ns; no clock
                             net over the fanout limit of 8
``scan-shift``      1        ten chains (815 flops in chains 0 to 6, 814 in
                             chain 7, 54 and 119 in the strip), 1,015 shift
                             cycles
``isolation``       2        608 checks, 0 errors, 5,036 cycles
``flat-timing``     3        every mode at slow and fast: worst setup
                             +0.343 ns (func and bist, slow), worst hold
                             +0.017 ns (fast)
``bist``            7        BIST ends 15,378 cycles after ``mbist_en``, every
                             macro 2,560 writes and reads; group 2 draws 94.00
                             mW against the workload's peak slot of 101.21 mW
                             (0.93), estimates at the typical corner
``wells-check``     8        9 rules, no marker on the partition
==================  =======  ====================================================

The top's sign-off
------------------

The first ``make signoff-levels`` started the top's sign-off beside the
partition's. The partition's run empties its report folder first, and the
top's run reads the partition's report, so the top failed ``drc``,
``lvs``, ``power``, ``ir`` and ``levels`` with::

    error run: macro.report: there is no file build/signoff/vdec_core/report.json

Commit 395086b runs the top's sign-off after the partition's. On that
commit the top's sign-off (``make top-signoff``) was started at 16:26 UTC
on T17. At 17:03 UTC every check but ``drc`` had a verdict, and all passed
but ``mutants``; of the DRC decks, the main decks, the NWell rules and five
of the six extra decks had ended with 0 markers, and the sixth was still
running. The session ended before the run did, so T17 has no verdict, and
the top of record stays T12.

Mutant draw of the top
----------------------

With signoff 1.6d alone on this machine (commit 724d44a), the command's
equivalence proof decided survivor 32 for the first time: 26 of 30
(86.7%), with a note that nothing failed under the ``tool:`` row. Commit
395086b took the row out. In the top's sign-off run on T17, beside that run's
other checks, the same proof left it undecided again (25 of 30,
``FAIL mutants 1 of 2 items passed``), while the CI rehearsal's own draw on
395086b, beside the top's DRC and the rehearsal's placement, decided it (26 of 30). The proof runs under a fixed CPU limit, and
whether survivor 32 is decided depends on the load of the machine, so the
row was put back (commit a823de4) with both results in its reason.

CI
--

A clean-clone rehearsal of ``.ci/run`` on commit 395086b (empty HOME, eight
threads, beside the top's sign-off) passed in 12 minutes.
