module vdec_core #(
    parameter int LANES = 3,
    parameter int BLOCKS = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    // scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,
    input  logic         mbist_en,
    output logic         mbist_done,
    output logic         mbist_fail,

    input  logic         hdr_valid,
    input  logic         hdr_last,
    input  logic [63:0]  hdr_data,
    output logic         hdr_ready,

    input  logic         tile_valid,
    input  logic         tile_last,
    input  logic [127:0] tile_data,
    output logic         tile_ready,

    output logic         req_valid,
    output logic [47:0]  req_data,
    input  logic         req_ready,

    output logic         pix_valid,
    output logic         pix_last,
    output logic [127:0] pix_data,
    input  logic         pix_ready,

    input  logic [6:0]   cfg_width,
    input  logic [5:0]   cfg_height,
    input  logic         cfg_parity,
    input  logic [19:0]  cfg_dist,
    input  logic [3:0]   cfg_ref_parity,
    input  logic [4:0]   cfg_alpha_offset,
    input  logic [4:0]   cfg_beta_offset,
    input  logic         cfg_filter_off,

    output logic         sts_idle,
    output logic         sts_field_toggle,
    output logic [3:0]   sts_mv_latency,
    output logic [4:0]   sts_pix_beats
);

    // parser to vector predictor
    logic        mbh_valid;
    logic        mbh_ready;
    logic [2:0]  mbh_kind;
    logic [5:0]  mbh_qp;
    logic [1:0]  mbh_ref_idx;
    logic [31:0] mbh_mvd0;
    logic [31:0] mbh_mvd1;
    logic        mbh_field_start;

    // parser to interpolator
    logic        rsw_valid;
    logic        rsw_ready;
    logic [47:0] rsw_data;

    // vector predictor to tile manager
    logic        tq_valid;
    logic        tq_ready;
    logic [1:0]  tq_use;
    logic [1:0]  tq_ref_idx;
    logic [24:0] tq_pos0;
    logic [24:0] tq_pos1;
    logic        cq_valid;
    logic        cq_ready;
    logic [6:0]  cq_x;
    logic [5:0]  cq_y;
    logic        col_valid;
    logic [30:0] col_data;
    logic        vs_valid;
    logic        vs_ready;
    logic [47:0] vs_data;

    // vector predictor to interpolator
    logic        md_valid;
    logic        md_ready;
    logic [2:0]  md_kind;
    logic [1:0]  md_use;
    logic [23:0] md_mv0;
    logic [23:0] md_mv1;
    logic [6:0]  md_x;
    logic [5:0]  md_y;

    // vector predictor to deblocking filter
    logic        bs_valid;
    logic        bs_ready;
    logic [15:0] bs_strength;
    logic [5:0]  bs_qp;
    logic [5:0]  bs_qp_left;
    logic [5:0]  bs_qp_top;
    logic [6:0]  bs_x;
    logic [5:0]  bs_y;
    logic        bs_last_col;
    logic        bs_last_row;

    // tile manager to interpolator
    logic         tb_full;
    logic         tb_release;
    logic         tb_rd_en;
    logic [7:0]   tb_rd_addr;
    logic [127:0] tb_rd_data;

    // interpolator to tile manager
    logic        bst_valid;
    logic        bst_ready;
    logic [47:0] bst_data;

    // interpolator port of UF
    logic        ufw_en;
    logic        ufw_sel;
    logic [7:0]  ufw_addr;
    logic [31:0] ufw_data;
    logic        ufw_done;
    logic [1:0]  ufw_free;

    // filter port of UF
    logic        ufr_en;
    logic        ufr_we;
    logic        ufr_sel;
    logic [7:0]  ufr_addr;
    logic [31:0] ufr_wdata;
    logic [31:0] ufr_bm;
    logic [31:0] ufr_rdata;
    logic        ufr_done;
    logic [1:0]  ufr_full;

    // deblocking filter to output formatter
    logic        fs_valid;
    logic        fs_ready;
    logic [63:0] fs_data;
    logic        fs_last;
    logic [4:0]  fs_beats;
    logic        fs_field_end;

    // memory BIST bus
    logic [2:0]  bist_group;
    logic        controller_bist_en;
    logic        controller_bist_men;
    logic        controller_bist_wen;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic        bist_invert;
    logic        bist_checker;
    logic        bist_compare;
    logic        bist_clear;
    logic        bist_hold;
    logic [13:0] bist_fail;
    logic        macro_hold;

    // unit status
    logic        block_done;
    logic        channels_busy;
    logic        mbrx_idle;
    logic        tmgr_idle;
    logic        ofmt_idle;

    // functional macro ports stay off during scan and while the BIST runs
    assign macro_hold = test_mode | bist_hold;

    // The BIST controller's registers shift with the chains, so its enables
    // are cut while test_mode is high. The cut is made on the bus because the
    // wrappers' test_mode pin takes macro_hold, which is high during the BIST.
    assign bist_en  = controller_bist_en & ~test_mode;
    assign bist_men = controller_bist_men & ~test_mode;
    assign bist_wen = controller_bist_wen & ~test_mode;

    assign scan_out = '0;

    // unit resets
    logic        mbrx_rst_n;
    logic        mvp_rst_n;
    logic        tmgr_rst_n;
    logic        interp_rst_n;
    logic        dbf_rst_n;
    logic        ofmt_rst_n;
    logic        mbist_rst_n;
    logic        local_rst_n;

    vdec_reset_stage u_mbrx_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .unit_rst_n (mbrx_rst_n)
    );

    vdec_reset_stage u_mvp_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .unit_rst_n (mvp_rst_n)
    );

    vdec_reset_stage u_tmgr_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .unit_rst_n (tmgr_rst_n)
    );

    vdec_reset_stage u_interp_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .unit_rst_n (interp_rst_n)
    );

    vdec_reset_stage u_dbf_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .unit_rst_n (dbf_rst_n)
    );

    vdec_reset_stage u_ofmt_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .unit_rst_n (ofmt_rst_n)
    );

    vdec_reset_stage u_mbist_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .unit_rst_n (mbist_rst_n)
    );

    vdec_reset_stage u_local_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .unit_rst_n (local_rst_n)
    );

    vdec_mbrx #(.BLOCKS(BLOCKS)) u_mbrx (
        .clk             (clk),
        .rst_n           (mbrx_rst_n),
        .hdr_valid       (hdr_valid),
        .hdr_last        (hdr_last),
        .hdr_data        (hdr_data),
        .hdr_ready       (hdr_ready),
        .mbh_valid       (mbh_valid),
        .mbh_ready       (mbh_ready),
        .mbh_kind        (mbh_kind),
        .mbh_qp          (mbh_qp),
        .mbh_ref_idx     (mbh_ref_idx),
        .mbh_mvd0        (mbh_mvd0),
        .mbh_mvd1        (mbh_mvd1),
        .mbh_field_start (mbh_field_start),
        .rsw_valid       (rsw_valid),
        .rsw_ready       (rsw_ready),
        .rsw_data        (rsw_data),
        .block_done      (block_done),
        .idle            (mbrx_idle)
    );

    vdec_mvp u_mvp (
        .clk             (clk),
        .rst_n           (mvp_rst_n),
        .test_mode       (macro_hold),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_parity      (cfg_parity),
        .cfg_dist        (cfg_dist),
        .cfg_ref_parity  (cfg_ref_parity),
        .cfg_filter_off  (cfg_filter_off),
        .mbh_valid       (mbh_valid),
        .mbh_ready       (mbh_ready),
        .mbh_kind        (mbh_kind),
        .mbh_qp          (mbh_qp),
        .mbh_ref_idx     (mbh_ref_idx),
        .mbh_mvd0        (mbh_mvd0),
        .mbh_mvd1        (mbh_mvd1),
        .mbh_field_start (mbh_field_start),
        .col_valid       (col_valid),
        .col_data        (col_data),
        .tq_valid        (tq_valid),
        .tq_ready        (tq_ready),
        .tq_use          (tq_use),
        .tq_ref_idx      (tq_ref_idx),
        .tq_pos0         (tq_pos0),
        .tq_pos1         (tq_pos1),
        .cq_valid        (cq_valid),
        .cq_ready        (cq_ready),
        .cq_x            (cq_x),
        .cq_y            (cq_y),
        .vs_valid        (vs_valid),
        .vs_ready        (vs_ready),
        .vs_data         (vs_data),
        .md_valid        (md_valid),
        .md_ready        (md_ready),
        .md_kind         (md_kind),
        .md_use          (md_use),
        .md_mv0          (md_mv0),
        .md_mv1          (md_mv1),
        .md_x            (md_x),
        .md_y            (md_y),
        .bs_valid        (bs_valid),
        .bs_ready        (bs_ready),
        .bs_strength     (bs_strength),
        .bs_qp           (bs_qp),
        .bs_qp_left      (bs_qp_left),
        .bs_qp_top       (bs_qp_top),
        .bs_x            (bs_x),
        .bs_y            (bs_y),
        .bs_last_col     (bs_last_col),
        .bs_last_row     (bs_last_row),
        .sts_mv_latency  (sts_mv_latency),
        .bist_group      (bist_group),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_invert     (bist_invert),
        .bist_checker    (bist_checker),
        .bist_compare    (bist_compare),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[1:0])
    );

    vdec_tmgr u_tmgr (
        .clk          (clk),
        .rst_n        (tmgr_rst_n),
        .test_mode    (macro_hold),
        .tq_valid     (tq_valid),
        .tq_ready     (tq_ready),
        .tq_use       (tq_use),
        .tq_ref_idx   (tq_ref_idx),
        .tq_pos0      (tq_pos0),
        .tq_pos1      (tq_pos1),
        .cq_valid     (cq_valid),
        .cq_ready     (cq_ready),
        .cq_x         (cq_x),
        .cq_y         (cq_y),
        .col_valid    (col_valid),
        .col_data     (col_data),
        .vs_valid     (vs_valid),
        .vs_ready     (vs_ready),
        .vs_data      (vs_data),
        .bst_valid    (bst_valid),
        .bst_ready    (bst_ready),
        .bst_data     (bst_data),
        .tb_full      (tb_full),
        .tb_release   (tb_release),
        .tb_rd_en     (tb_rd_en),
        .tb_rd_addr   (tb_rd_addr),
        .tb_rd_data   (tb_rd_data),
        .tile_valid   (tile_valid),
        .tile_last    (tile_last),
        .tile_data    (tile_data),
        .tile_ready   (tile_ready),
        .req_valid    (req_valid),
        .req_data     (req_data),
        .req_ready    (req_ready),
        .bist_group   (bist_group),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[5:2]),
        .idle         (tmgr_idle)
    );

    vdec_interp #(.LANES(LANES)) u_interp (
        .clk          (clk),
        .rst_n        (interp_rst_n),
        .test_mode    (macro_hold),
        .scan_en      (scan_en),
        .md_valid     (md_valid),
        .md_ready     (md_ready),
        .md_kind      (md_kind),
        .md_use       (md_use),
        .md_mv0       (md_mv0),
        .md_mv1       (md_mv1),
        .md_x         (md_x),
        .md_y         (md_y),
        .rsw_valid    (rsw_valid),
        .rsw_ready    (rsw_ready),
        .rsw_data     (rsw_data),
        .tb_full      (tb_full),
        .tb_release   (tb_release),
        .tb_rd_en     (tb_rd_en),
        .tb_rd_addr   (tb_rd_addr),
        .tb_rd_data   (tb_rd_data),
        .ufw_en       (ufw_en),
        .ufw_sel      (ufw_sel),
        .ufw_addr     (ufw_addr),
        .ufw_data     (ufw_data),
        .ufw_done     (ufw_done),
        .ufw_free     (ufw_free),
        .bst_valid    (bst_valid),
        .bst_ready    (bst_ready),
        .bst_data     (bst_data),
        .bist_group   (bist_group),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[6])
    );

    vdec_dbf u_dbf (
        .clk              (clk),
        .rst_n            (dbf_rst_n),
        .test_mode        (macro_hold),
        .scan_en          (scan_en),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_alpha_offset (cfg_alpha_offset),
        .cfg_beta_offset  (cfg_beta_offset),
        .bs_valid         (bs_valid),
        .bs_ready         (bs_ready),
        .bs_strength      (bs_strength),
        .bs_qp            (bs_qp),
        .bs_qp_left       (bs_qp_left),
        .bs_qp_top        (bs_qp_top),
        .bs_x             (bs_x),
        .bs_y             (bs_y),
        .bs_last_col      (bs_last_col),
        .bs_last_row      (bs_last_row),
        .ufr_en           (ufr_en),
        .ufr_we           (ufr_we),
        .ufr_sel          (ufr_sel),
        .ufr_addr         (ufr_addr),
        .ufr_wdata        (ufr_wdata),
        .ufr_bm           (ufr_bm),
        .ufr_rdata        (ufr_rdata),
        .ufr_done         (ufr_done),
        .ufr_full         (ufr_full),
        .fs_valid         (fs_valid),
        .fs_ready         (fs_ready),
        .fs_data          (fs_data),
        .fs_last          (fs_last),
        .fs_beats         (fs_beats),
        .fs_field_end     (fs_field_end),
        .bist_group       (bist_group),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_invert      (bist_invert),
        .bist_checker     (bist_checker),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[11:7])
    );

    vdec_ofmt u_ofmt (
        .clk              (clk),
        .rst_n            (ofmt_rst_n),
        .fs_valid         (fs_valid),
        .fs_ready         (fs_ready),
        .fs_data          (fs_data),
        .fs_last          (fs_last),
        .fs_beats         (fs_beats),
        .fs_field_end     (fs_field_end),
        .pix_valid        (pix_valid),
        .pix_ready        (pix_ready),
        .pix_last         (pix_last),
        .pix_data         (pix_data),
        .sts_pix_beats    (sts_pix_beats),
        .sts_field_toggle (sts_field_toggle),
        .idle             (ofmt_idle)
    );

    vdec_mbist #(.MACROS(14)) u_mbist (
        .clk          (clk),
        .rst_n        (mbist_rst_n),
        .mbist_en     (mbist_en),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail),
        .bist_hold    (bist_hold),
        .bist_group   (bist_group),
        .bist_en      (controller_bist_en),
        .bist_men     (controller_bist_men),
        .bist_wen     (controller_bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    // UF owner flags, set for the filter by ufw_done and returned by ufr_done
    logic [1:0]  uf_filter;
    logic [1:0]  uf_interp;
    logic        uf_men [2];
    logic        uf_wen [2];
    logic        uf_ren [2];
    logic [7:0]  uf_addr [2];
    logic [31:0] uf_din [2];
    logic [31:0] uf_bm [2];
    logic [31:0] uf_dout [2];
    logic        uf_read_issued;
    logic        uf_read_due;

    always_ff @(posedge clk or negedge local_rst_n) begin
        if (!local_rst_n) begin
            uf_filter <= 2'b00;
        end else begin
            if (ufw_done) begin
                uf_filter[ufw_sel] <= 1'b1;
            end
            if (ufr_done) begin
                uf_filter[ufr_sel] <= 1'b0;
            end
        end
    end

    // The interpolator's flags are the same state in a register of their own, so that its tile reads
    // do not wait on the fanout of uf_filter into the macro selects below.
    always_ff @(posedge clk or negedge local_rst_n) begin
        if (!local_rst_n) begin
            uf_interp <= 2'b11;
        end else begin
            if (ufw_done) begin
                uf_interp[ufw_sel] <= 1'b0;
            end
            if (ufr_done) begin
                uf_interp[ufr_sel] <= 1'b1;
            end
        end
    end

    assign ufw_free = uf_interp;
    assign ufr_full = uf_filter;

    // each macro listens to its owner only
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            if (uf_filter[m]) begin
                uf_men[m] = ufr_en & (ufr_sel == m[0]);
                uf_wen[m] = ufr_we;
                uf_ren[m] = ~ufr_we;
                uf_addr[m] = ufr_addr;
                uf_din[m] = ufr_wdata;
                uf_bm[m] = ufr_bm;
            end else begin
                uf_men[m] = ufw_en & (ufw_sel == m[0]);
                uf_wen[m] = 1'b1;
                uf_ren[m] = 1'b0;
                uf_addr[m] = ufw_addr;
                uf_din[m] = ufw_data;
                uf_bm[m] = {32{1'b1}};
            end
        end
    end

    vdec_sram #(.BITS(32), .GROUP(2)) u_uf0 (
        .clk          (clk),
        .rst_n        (local_rst_n),
        .test_mode    (macro_hold),
        .men          (uf_men[0]),
        .wen          (uf_wen[0]),
        .ren          (uf_ren[0]),
        .addr         (uf_addr[0]),
        .din          (uf_din[0]),
        .bm           (uf_bm[0]),
        .dout         (uf_dout[0]),
        .bist_group   (bist_group),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[12])
    );

    vdec_sram #(.BITS(32), .GROUP(2)) u_uf1 (
        .clk          (clk),
        .rst_n        (local_rst_n),
        .test_mode    (macro_hold),
        .men          (uf_men[1]),
        .wen          (uf_wen[1]),
        .ren          (uf_ren[1]),
        .addr         (uf_addr[1]),
        .din          (uf_din[1]),
        .bm           (uf_bm[1]),
        .dout         (uf_dout[1]),
        .bist_group   (bist_group),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[13])
    );

    // filter read data from the macro it addressed two cycles earlier
    always_ff @(posedge clk or negedge local_rst_n) begin
        if (!local_rst_n) begin
            uf_read_issued <= 1'b0;
            uf_read_due <= 1'b0;
        end else begin
            uf_read_issued <= ufr_sel;
            uf_read_due <= uf_read_issued;
        end
    end

    assign ufr_rdata = uf_read_due ? uf_dout[1] : uf_dout[0];

    // a macroblock leaves the pipeline with the last beat of its message
    assign channels_busy = mbh_valid | rsw_valid | tq_valid | cq_valid | col_valid | vs_valid
                           | md_valid | bs_valid | bst_valid | fs_valid;

    always_ff @(posedge clk or negedge local_rst_n) begin
        if (!local_rst_n) begin
            block_done <= 1'b0;
            sts_idle <= 1'b0;
        end else begin
            block_done <= pix_valid & pix_ready & pix_last;
            sts_idle <= mbrx_idle & tmgr_idle & ofmt_idle & ~channels_busy & ~bist_hold;
        end
    end

endmodule
