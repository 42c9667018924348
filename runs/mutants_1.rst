Survivors of the top-level mutant draw
======================================

The sign-off draw on ``signoff/vdec.toml`` (default seed, signoff 1.6d)
catches 25 of 30 mutants over all modules and 18 of 20 in control logic.
The partition's own draw catches 26 of 30 and 16 of 20 and passes. Each
survivor of the top-level draw was studied for a test that would catch it.
The study ran copies of the bench, kept outside the repository, in which a
model of the mutated register or memory ran beside the design and was
compared with it wherever its value is used. The copies were run with the
mutant runs' start of all ones in registers that are never reset. All 11
bench runs passed in every copy and no use of a mutated value differed.

No test within the specification's inputs was found for any of them, so the
bench is unchanged and the top-level draw stays open at 83.3% (the bar is
85%). Survivor 32 is shown equivalent over every operand set by ``make
mutant-equivalence`` and stands in ``signoff/pending`` as a ``tool:`` row.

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

Weaknesses
----------

* With the default seed, tests alone cannot bring the top-level draw to 26
  of 30.
* The partition's draw has survivors that were not studied: 94 and 101
  (stuck conditions at ``vdec_mvp.sv:467``), 96 and 109 (``vdec_mbist.sv``)
  in control logic, and 3, 8, 19 and 28 over all modules.
* The bench does not check that ``req_data`` and ``pix_data`` hold while
  their valid is low, which the sign-off draw counts as an output change.
  None of the six mutants above turns on it, but such a check could catch
  others.
