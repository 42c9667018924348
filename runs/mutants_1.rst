Survivors of the mutant draws
=============================

The sign-off draws on ``signoff/vdec.toml`` and ``signoff/vdec_core.toml``
(default seed, signoff 1.6d) caught the mutants below, before and after the
bench's new BIST checks. Both drew the same mutants each time. Only
survivors 96 and 109 of the partition changed their verdict, and mutant 16
of the top moved from caught to hung, which also counts as caught. The
top-level draw stays open on the first row (the bar is 85%), and the
partition's passes.

=========================  ==========  ==========
Draw                       Before      After
=========================  ==========  ==========
Top, all modules           25 of 30    25 of 30
Top, control logic         18 of 20    18 of 20
Partition, all modules     26 of 30    26 of 30
Partition, control logic   16 of 20    18 of 20
=========================  ==========  ==========

Each survivor of both draws was studied for a test that would catch it. The
study ran copies of the bench, kept outside the repository, in which a model
of the mutated register or memory ran beside the design and was compared
with it wherever its value is used. The copies were run with the mutant
runs' start of all ones in registers that are never reset. All 11 bench runs
passed in every copy and no use of a mutated value differed.

Top level
---------

No test within the specification's inputs was found for any of the top-level
survivors, so the bench has no new check for them and the top-level draw
stays at 83.3%. Survivor 32 is shown equivalent over every operand set by
``make mutant-equivalence`` and stands in ``signoff/pending`` as a ``tool:``
row.

=====  ===========================================  ==========================================================
No.    Mutant                                       Why no output changes
=====  ===========================================  ==========================================================
6      ``vdec_interp_bst.sv:94``, lane 0 of the     The chain is eight deep and reaches the request link only
       boundary store's right column chain keeps    in beats 8 to 15. Every macroblock writes all 96 UF words,
       its value through reset                      eight of them into lane 0, before the write of word 95
                                                    starts the boundary store, so stale contents are shifted
                                                    out before they are sent.
7      ``vdec_mvp.sv:229``, the column ``x`` keeps  ``started`` is still reset, so the first macroblock after
       its value through reset                      a reset sets ``x`` to 0. Before that, ``x`` reaches only
                                                    idle memory pins and request data that loads when granted.
                                                    In the one cycle after, ``left_available`` feeds a flag
                                                    that the reset lists force to 0.
10     ``vdec_core.sv:551``, UF1's enable stuck at  Extra reads are never used. Extra writes fall in the left
       1 while the filter owns it                   edge section, either on words already read for the last
                                                    time or as a second write of the same value one cycle
                                                    later. A harmful write would need the interpolator to
                                                    refill UF1 within about 190 cycles of its release, and
                                                    it needs at least 264. The shortest gaps measured in
                                                    the bench's runs were 119 and 389 cycles.
27     ``vdec_dbf.sv:1866``, one extra shift of     The shift comes after the message end's last upper-row
       the difference chain after a message end     write, and the chain is loaded again in full (five reads
                                                    of the upper row or new differences for all eight fields)
                                                    before it is next used.
100    ``vdec_mvp.sv:476``, ``top_qp`` loads in     ``top_qp`` reaches only ``bs_qp_top`` and only with a top
       every cycle but a read's                     neighbour. The two versions differ only after a reset or
                                                    a BIST run. After a reset the first macroblock is at the
                                                    top of the field. A BIST run in the middle of a field
                                                    overwrites every memory, after which the output is not
                                                    defined.
105    ``vdec_interp.sv:347``, ``tk1_out`` is not   Its input is 0 while the unit is in reset, and outside test
       cleared at reset                             mode the reset lasts at least two clock edges. Only a
                                                    reset shorter than a cycle in test mode could leave it set,
                                                    and test mode holds every memory idle.
=====  ===========================================  ==========================================================

Partition
---------

The partition's draw left four survivors over all modules and four in
control logic. Two of them, both in the BIST controller, are now caught by
the bench's ``mbist`` run. With the registers out of reset it cuts runs
short after a quarter, a half and three quarters of a whole run, then makes
two whole runs with no reset between them. A whole run must take at least
15,360 cycles, since March C- makes ten accesses to each of 256 words, one
a cycle on a single-port macro, for two backgrounds in each of three groups
run one after another. The specification does not say what a run cut short
does, so the bench asks only what holds with healthy macros: ``mbist_done``
is still low when ``mbist_en`` falls, and ``mbist_fail`` stays low. The
``mbist`` run now takes 1.3 s instead of 0.7 s, and the 11 runs together
9.5 s.

=====  ===========================================  ==========================================================
No.    Mutant                                       Why no output changes, or the check that catches it
=====  ===========================================  ==========================================================
3      ``vdec_sram.sv:135``, the compare enable of  Only a macro that returns a wrong word could show it. The
       NV0's collar stuck at 0                      bench uses the kit's model, which returns what was
                                                    written, and the functional ports are held idle during a
                                                    run, so no input changes what a macro under test holds.
                                                    The same holds for the compare enable of every collar.
8      ``vdec_dbf_edge.sv:69``, the filter's line   Changes no output for any input. ``strength`` loads with
       register keeps ``strength`` through reset    ``alpha`` at every edge of the filter's clock, and until
                                                    the first edge after a reset ``alpha`` is 0 in both
                                                    versions. No line is then enabled, since \|``p0`` -
                                                    ``q0``\| < 0 cannot hold, and ``strength`` reaches the
                                                    next stage only as ``!enable || strength[1]``, which is
                                                    1 either way.
19     ``vdec_dbf.sv:1088``, the inner-edge         Every macroblock loads the three parameter sets in the
       parameter set keeps ``alpha`` through reset  three cycles after it leaves ``SEC_WAIT``. Inner edges
                                                    start in the first of them at the earliest, with
                                                    ``ST_INNER_ROW``, whose first line reads its second word
                                                    in the second cycle and takes its parameters two cycles
                                                    later, one cycle after the inner set is loaded.
                                                    After a reset no line of an inner edge takes ``alpha``
                                                    before the set has been loaded again.
28     ``vdec_interp.sv:607``, ``o7_second`` set    Changes no output for any input. With three lanes the
       by a row stage that is not valid             strips start at columns 0, 2, 5, 8, 10 and 13 of luma and
                                                    0, 2 and 5 of chroma, so a strip row reaches at most one
                                                    more UF word and ``o7_words`` is 0 or 1. Only a chroma
                                                    strip 7 would give 2, and the strip count stops at 2 in
                                                    chroma. ``o7_second`` is 0 in both versions.
94     ``vdec_mvp.sv:467``, ``top_use[1]`` loads    NV1's read data register changes only on a read, and
       NV1's read data in every cycle, not only     both versions load it two cycles after each read. They
       two cycles after a read                      differ after a BIST run, whose reads leave their last
                                                    word there, and after power-up, until the next NV1
                                                    read. The top and top-left candidates count only below
                                                    row 0, where each is loaded by a read of the same field
                                                    first (word ``x`` by macroblock ``x`` - 1, word 0 ahead
                                                    after the last macroblock of a row). After a reset or a
                                                    BIST run a new field starts in row 0. Only a BIST run
                                                    between two macroblocks below row 0 shows the change,
                                                    and such a run overwrites the row above and the upper
                                                    rows, for which the specification gives no outcome.
96     ``vdec_mbist.sv:78``, a rise of              Caught by the whole run that follows a whole run. The
       ``mbist_en`` does not return the group to 1  group stays where the last run stopped, so that run tests
                                                    group 3 alone and ends after 5,131 cycles. It survived
                                                    because a core reset came between the bench's two runs.
101    ``vdec_mvp.sv:467``, the same for            As 94.
       ``top_ref_idx[1]``
109    ``vdec_mbist.sv:57``, the access enable      Caught by the run cut short after a half. A whole run
       inverted, so the march makes no access and   makes no access in the march and no compare, and passes.
       the other states of a run access the macros  A run cut on a read reads and compares the word at its
                                                    address in the next cycle, which the march never wrote,
                                                    and ``mbist_fail`` rises. The cut after a quarter
                                                    raised no fail in that run.
=====  ===========================================  ==========================================================

For survivors 8, 19, 94 and 101 the copies of the bench were also run from
a random start. The mutated value differed from the design's in 1 to 4 edges
of the filter's clock (8), in 554 to 16,003 cycles (19), and in 7 to 42,125
cycles (94 and 101, the most in ``mbist``), but never where it is used. No
row of two words occurred in any run (28). Survivors 8, 19 and 28 change no
output, but the sign-off proof leaves them undecided on this design.

Weaknesses
----------

* With the default seed, tests alone cannot bring the top-level draw to 26
  of 30.
* The partition's draw keeps six survivors. Survivors 8, 19 and 28 change no
  output, which rests on the reasoning above and the copies of the bench,
  with no script of the project to prove it as ``make mutant-equivalence``
  does for 32.
* No collar can be shown to report a wrong word with the kit's model
  (survivor 3). The bench shows that BIST passes on healthy macros and that
  its runs have their full length, not that it finds a faulty macro.
* The specification does not say what a BIST run cut short does. The bench
  holds such runs only to ``mbist_done`` low and ``mbist_fail`` low.
* The bench does not check that ``req_data`` and ``pix_data`` hold while
  their valid is low, which the sign-off draw counts as an output change.
  None of the survivors above turns on it, but such a check could catch
  others.

Draws after the closure changes
-------------------------------

The RTL changes of the closure pass (the write-data copy in ``vdec_mvp``
and the BIST gating in ``vdec_sram``, runs/vdec_core_closure_1.rst) moved
some line numbers, and the draws were run again on commit f02cde3 and
ea0024d with ``signoff run --only bench,mutants,coverage``. The top's draw
gave the same figures and survivors (25 of 30 and 18 of 20, survivor 32
undecided). The partition's gave 26 of 30 and 18 of 20 with the survivors
above, its number 28 now being 29. Both draws were run again on commit 581a7a7,
after the last change to ``vdec_mvp`` (commit 64ba0a9), with the same
figures and survivors.
