Survivors of release 1.2's mutant draw
======================================

The top-level draw on release 1.2's RTL (M1 on commit 9808b6d, M2 on
commit 4461547) caught 25 of 30 mutants over all modules and 18 of 20 in
control logic. M2 took 1,380 s with ``signoff run signoff/vdec.toml --only
mutants -j 4``::

    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Its survivors are M1's, 6, 11, 17, 27 and 32, and each was studied for a
test that would catch it. None of them changes a port of ``vdec`` for any
input that the specification allows, so the bench has no new check and the
draw stays at 83.3%, below the bar of 85%.

The study ran copies of the bench and of the RTL, kept outside the
repository. Each survivor was applied by hand to its own copy of the RTL,
and all 12 bench runs passed on every copy (survivors 6 and 32 from a random
start of the registers that are never reset). A second copy of the bench
kept a model of the mutated state beside the unchanged design, for
survivors 11 and 27, and compared it with the design's wherever that state
is read. The comparisons were seen to fail on a changed model: with UF1's
extra writes allowed while the interpolator owns it, 604 reads of UF1 differ
in ``workload``, and with the cycle that the shift condition leaves out
moved to the message end's second cycle, 135 of its UR writes differ.

=====  ===========================================  ==========================================================
No.    Mutant                                       Why no output changes
=====  ===========================================  ==========================================================
6      ``vdec_interp_bst.sv:94``, lane 0 of the     Each macroblock captures exactly eight words into the
       boundary store's right column chain keeps    eight-deep chain (luma rows 0, 4, 8 and 12, word 3, and
       its value through reset                      rows 0 and 4 of Cb and Cr, word 1), all before the write
                                                    of word 95 that starts the store. The chain reaches
                                                    ``req_data`` only while the beat index is 8 to 15, and
                                                    the index is 0 after a reset, so stale contents are
                                                    replaced before they are shown.
11     ``vdec_core.sv:558``, UF1's enable stuck at  Extra reads are never selected, since ``ufr_rdata`` takes
       1 while the filter owns it                   UF1 only two cycles after a read of UF1. Extra writes copy
                                                    the filter's writes to UF0 while it owns UF1. When UF1
                                                    holds the left neighbor, each lands on a word that the
                                                    neighbor's message read in an earlier step. When UF1
                                                    holds the next macroblock, the interpolator has filled it
                                                    after the release, which takes at least 374 steps of its
                                                    sequencer (384 a macroblock, 10 of them before the first
                                                    output row). The filter's writes to UF0 end at most 186
                                                    cycles after the release (a pending sign word, then the
                                                    vertical and horizontal sections, which never stall).
                                                    The only later write is a message end's sign word, which
                                                    the pending sign step then writes into UF1 with the same
                                                    value and mask, or which a new field writes again before
                                                    its second row reads it.
17     ``vdec_ofmt.sv:64``, bit 4 of a ring         The filter gives ``fs_beats`` as 20 + 4 + 4 at most, so
       entry's length stuck at 1 where a beat's     bit 4 of every message length is 1. ``make
       half is written                              ofmt-length-proof`` proves ``vdec_ofmt`` equal to the
                                                    mutant by k-induction, with ``fs_beats`` 20, 24 or 28,
                                                    for each of the three entries. With ``fs_beats`` free
                                                    (``make ofmt-length-proof-cases``) the same proofs find
                                                    ``sts_pix_beats`` different after four to eight cycles.
27     ``vdec_dbf.sv:1866``, bit 3 of               The message end's shift count becomes six, and the sixth
       ``step_length - 5'd1`` inverted in           shift falls in the drain cycle, after the fifth UR write.
       ``diff_shift``                               The chain is next read by the top edge's reconstruction,
                                                    after the vertical section has loaded all five words from
                                                    UR again, or by the next message end, after that
                                                    message's word events have written all eight fields.
32     ``vdec_mvp.sv:231``, ``x`` keeps its value   ``started`` is still reset, so the first start after a
       through reset                                reset sets ``x`` to 0. Before that, ``x`` reaches only the
                                                    position flags, which load again in the cycle after the
                                                    start, idle NV pins and request words that load only when
                                                    granted. In that cycle ``left_available`` reaches
                                                    ``first_valid`` only through ``done_use``, which is reset.
=====  ===========================================  ==========================================================

Over the 12 runs the model of UF1 took 15,237 extra writes, and no read of
UF1 differed from the design's. The model of the chain differed from the
design's in up to 112,987 cycles of a run (``mixed_fields``), and never in a
cycle that reads it. Lines from the monitors::

    mixed_fields: M11 summary: spurious 10308, live-changing 9623, diverging reads 0
    mixed_fields: M27 summary: chain differs in 112987 cycles, differing uses 0
    backpressure: M11 fresh summary: writes into the other macro while one holds an unread macroblock 2, min margin 196

Every refill of a UF macro took at least 384 cycles after its release, and
ended at least 196 cycles after the filter's last write to the other macro.
The two writes in ``backpressure`` are sign words of a last-of-row
macroblock, held back by the sample link.

=========================  ==========  ==========
Draw                       Before      After
=========================  ==========  ==========
Top, all modules           25 of 30    25 of 30
Top, control logic         18 of 20    18 of 20
=========================  ==========  ==========

Weaknesses
----------

* Tests alone cannot bring this draw to 26 of 30 with the default seed.
* Survivors 6, 11, 27 and 32 rest on the reasoning above and on the bench's
  runs, with no proof. The proof of 17 covers ``vdec_ofmt`` alone and takes
  the range of ``fs_beats`` from the filter's assignment, which the script
  requires to be unchanged. It takes about 90 s and runs before the draw in
  ``make mutants``.
* The sign-off's bench and mutant checks run the 11 runs that
  ``design.json`` lists, which leave out ``arithmetic``, so its cases catch
  no mutant of the draw.
