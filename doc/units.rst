Unit interfaces of vdec_core
============================

The units of ``vdec_core`` talk over valid/ready channels with the rules of
the external links. Every unit runs on ``clk``. Each unit, and the
partition's own registers, take the core reset ``rst_n`` through a register
of their own (``vdec_reset_stage``), which asserts with ``rst_n`` and
releases one cycle after it, so that each unit's reset net starts at a
register near the unit and its buffer tree has the whole period for
recovery. All units leave reset on the same edge. In ``test_mode`` the
register is bypassed and ``rst_n`` reaches every flop directly.
Widths are in bits. A channel is named by its prefix, and its signals are
``PREFIX_valid``, ``PREFIX_ready`` and the fields listed.

Parser to vector predictor (``mbh``)
------------------------------------

One transfer a macroblock, after its beat 1.

===================  =====  ==========================================
Field                Width  Content
===================  =====  ==========================================
``mbh_kind``         3      kind, reserved codes already mapped to 5
``mbh_qp``           6
``mbh_ref_idx``      2      bit ``l`` for list ``l``
``mbh_mvd0``         32     list-0 difference, y in 31:16, x in 15:0
``mbh_mvd1``         32     list-1 difference
``mbh_field_start``  1
===================  =====  ==========================================

Parser to interpolator (``rsw``)
--------------------------------

``rsw_data`` (48): one residual word, four 12-bit samples, sample 0 in 11:0.
96 words for each macroblock that has residuals, in link order.

Vector predictor to tile manager
--------------------------------

``tq`` (one transfer a macroblock, intra included, in macroblock order):

==============  =====  =============================================
Field           Width  Content
==============  =====  =============================================
``tq_use``      2      lists used
``tq_ref_idx``  2
``tq_pos0``     25     list-0 (``ix`` - 1, ``iy`` - 1): column in 24:12,
                       row in 11:0
``tq_pos1``     25     list-1 (``ix`` - 1, ``iy`` - 1)
==============  =====  =============================================

The tile manager requests each tile one sample further left and up, at
(``ix`` - 2, ``iy`` - 2).

``cq`` (co-located read): ``cq_x`` (7), ``cq_y`` (6). The reply comes back on
``col`` with ``col_data`` (31), the beat's bits 30:0. ``col`` has no ready.

``vs`` (vector stores): ``vs_data`` (48), a request beat of type 1.

Vector predictor to interpolator (``md``)
-----------------------------------------

One transfer a macroblock, in macroblock order.

===============  =====  ============================================
Field            Width  Content
===============  =====  ============================================
``md_kind``      3
``md_use``       2
``md_mv0``       24     list-0 vector, y in 23:12, x in 11:0
``md_mv1``       24
``md_x``         7
``md_y``         6
===============  =====  ============================================

Vector predictor to deblocking filter (``bs``)
----------------------------------------------

One transfer a macroblock, through a queue of two entries inside the vector
predictor.

=================  =====  ==========================================
Field              Width  Content
=================  =====  ==========================================
``bs_strength``    16     segment ``s`` in bits 2 ``s`` + 1 to 2 ``s``
``bs_qp``          6      this macroblock's quantiser
``bs_qp_left``     6
``bs_qp_top``      6
``bs_x``           7
``bs_y``           6
``bs_last_col``    1      ``x`` = ``W`` - 1
``bs_last_row``    1      ``y`` = ``H`` - 1
=================  =====  ==========================================

Tile manager to interpolator
----------------------------

``tb_full`` (1): the bank for the interpolator's next macroblock holds its
tiles. ``tb_release`` (1, a one-cycle pulse): the interpolator has finished
that bank. The interpolator reads with ``tb_rd_en`` (1) and ``tb_rd_addr``
(8) and gets ``tb_rd_data`` (128) two cycles later, always from the bank it
owns. Banks are handed over alternately, bank 0 first after reset.

Interpolator and deblocking filter to UF
----------------------------------------

UF0 and UF1 sit in ``vdec_core``, each with a port select. A macro belongs to
the interpolator until the interpolator's ``ufw_done`` pulse for it, then to
the filter until the filter's ``ufr_done`` pulse. Macroblock ``n`` of a field
uses UF ``n`` mod 2, and the owner flags start at the interpolator with UF0
next.

Interpolator port: ``ufw_en``, ``ufw_sel`` (macro), ``ufw_addr`` (8),
``ufw_data`` (32), ``ufw_done``, and ``ufw_free`` (2) from the core, the
macros that the interpolator owns.

Filter port: ``ufr_en``, ``ufr_we``, ``ufr_sel``, ``ufr_addr`` (8),
``ufr_wdata`` (32), ``ufr_bm`` (32, bit mask), ``ufr_rdata`` (32, two cycles
after the read), ``ufr_done``, and ``ufr_full`` (2) from the core, the macros
that the filter owns.

Interpolator to tile manager (``bst``)
--------------------------------------

``bst_data`` (48): a boundary store beat, type 2, sixteen a macroblock.

Deblocking filter to output formatter (``fs``)
----------------------------------------------

``fs_data`` (64): eight samples of the message in order, half a sample-link
beat, low half first. ``fs_last`` (1) on the message's last word.
``fs_beats`` (5): the message length in sample-link beats, valid with every
word. ``fs_field_end`` (1): the message is the field's last, valid with
every word.

Output formatter
----------------

Packs two ``fs`` words into one beat, keeps a FIFO of at least four beats, and
drives ``pix_valid``, ``pix_last``, ``pix_data`` and ``sts_pix_beats`` from
registers. It toggles ``sts_field_toggle`` when the ``pix_last`` beat of a
field's last message moves.

Common unit ports
-----------------

Every unit that owns macros takes the BIST bus below, ``test_mode`` and
``bist_clear``, and returns one ``bist_fail`` bit a macro. Every unit that
gates a clock takes ``scan_en`` for the gate's test enable.

Memory BIST
-----------

``vdec_mbist`` drives one broadcast bus to every ``vdec_sram`` wrapper:

====================  =====  ===============================================
Signal                Width  Content
====================  =====  ===============================================
``bist_group``        3      one-hot: the group whose macros take the bus
``bist_en``           1      ``A_BIST_EN`` for the selected group
``bist_men``          1
``bist_wen``          1
``bist_ren``          1
``bist_addr``         8
``bist_invert``       1      data is the background inverted
``bist_checker``      1      checkerboard background, else solid
``bist_compare``      1      compare the read data two cycles after this read
====================  =====  ===============================================

The background of a word at address ``a``, bit ``b`` is 0 for the solid
background and (``a`` + ``b``) mod 2 for the checkerboard, inverted when
``bist_invert`` is set. Each wrapper sets a sticky fail flag ``bist_fail``
on a miscompare, cleared at the start of a run (``bist_clear``).

Wrappers
--------

``vdec_sram #(BITS, GROUP)``: 256 words of ``BITS`` (64, 48 or 32), BIST group
``GROUP`` (0 to 2 for groups 1 to 3); functional port ``men``, ``wen``,
``ren``, ``addr``, ``din``, ``bm``, ``dout`` (registered), the BIST bus above
with ``group_index``, and ``bist_fail``. Only the macros of the kit are
instantiated, by name.

``vdec_clkgate``: ``clk``, ``enable``, ``test_enable``, ``gated_clk``, around
``sg13g2_slgcp_1`` (``GATE`` enable, ``SCE`` test enable).

``vdec_sync #(STAGES=2, RESET_VALUE=0)``: ``clk``, ``rst_n``, ``d``, ``q``.
