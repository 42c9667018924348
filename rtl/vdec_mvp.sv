module vdec_mvp (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [6:0]  cfg_width,
    input  logic [5:0]  cfg_height,
    input  logic        cfg_parity,
    input  logic [19:0] cfg_dist,
    input  logic [3:0]  cfg_ref_parity,
    input  logic        cfg_filter_off,

    input  logic        mbh_valid,
    output logic        mbh_ready,
    input  logic [2:0]  mbh_kind,
    input  logic [5:0]  mbh_qp,
    input  logic [3:0]  mbh_cbp,
    input  logic [1:0]  mbh_ref_idx,
    input  logic [31:0] mbh_mvd0,
    input  logic [31:0] mbh_mvd1,
    input  logic        mbh_field_start,

    output logic        cq_valid,
    input  logic        cq_ready,
    output logic [6:0]  cq_x,
    output logic [5:0]  cq_y,

    input  logic        col_valid,
    input  logic [30:0] col_data,

    output logic        tq_valid,
    input  logic        tq_ready,
    output logic [1:0]  tq_use,
    output logic [1:0]  tq_ref_idx,
    output logic [24:0] tq_pos0,
    output logic [24:0] tq_pos1,

    output logic        vs_valid,
    input  logic        vs_ready,
    output logic [47:0] vs_data,

    output logic        md_valid,
    input  logic        md_ready,
    output logic [2:0]  md_kind,
    output logic [1:0]  md_use,
    output logic [23:0] md_mv0,
    output logic [23:0] md_mv1,
    output logic [6:0]  md_x,
    output logic [5:0]  md_y,

    output logic        bs_valid,
    input  logic        bs_ready,
    output logic [15:0] bs_strength,
    output logic [5:0]  bs_qp,
    output logic [5:0]  bs_qp_left,
    output logic [5:0]  bs_qp_top,
    output logic [6:0]  bs_x,
    output logic [5:0]  bs_y,
    output logic        bs_last_col,
    output logic        bs_last_row,

    output logic [3:0]  sts_mv_latency,

    input  logic        test_mode,
    input  logic [2:0]  bist_group,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_invert,
    input  logic        bist_checker,
    input  logic        bist_compare,
    input  logic        bist_clear,
    output logic [1:0]  bist_fail
);

    localparam logic [2:0] KIND_P_SKIP = 3'd1;
    localparam logic [2:0] KIND_B_BI = 3'd2;
    localparam logic [2:0] KIND_B_DIRECT = 3'd3;
    localparam logic [2:0] KIND_B_SKIP = 3'd4;

    // macroblock steps, one a cycle:
    //   0-3    factor slots loaded (a direct macroblock waits at 2 for its co-located beat)
    //   3, 4   NV0 and NV1 read of the top-right word
    //   5, 6   first scaling stage, list 0 then list 1
    //   7, 8   median and difference add, final vectors registered
    //   8, 9   NV0 and NV1 written, vector compares for the strengths
    //   9      strengths and outputs, header accepted
    //   10, 11 word 0 read ahead after the last macroblock of a row
    // The header is accepted only at step 9 and read from mbh until then, which
    // the channel rules allow, so it is not copied.
    localparam logic [3:0] STEP_WAIT = 4'd2;
    localparam logic [3:0] STEP_READ0 = 4'd3;
    localparam logic [3:0] STEP_READ1 = 4'd4;
    localparam logic [3:0] STEP_SCALE1 = 4'd6;
    localparam logic [3:0] STEP_FINAL1 = 4'd8;
    localparam logic [3:0] STEP_DONE = 4'd9;
    localparam logic [3:0] STEP_AHEAD0 = 4'd10;
    localparam logic [3:0] STEP_AHEAD1 = 4'd11;

    function automatic logic [4:0] distance(input logic list, input logic index);
        return cfg_dist[5 * {list, index} +: 5];
    endfunction

    function automatic logic [1:0] offset_code(input logic parity);
        if (parity == cfg_parity) begin
            return 2'b00;
        end
        return parity ? 2'b01 : 2'b11;
    endfunction

    function automatic logic [1:0] lists_of(input logic [2:0] of_kind);
        if (of_kind > KIND_B_SKIP) begin
            return 2'b00;
        end
        return (of_kind < KIND_B_BI) ? 2'b01 : 2'b11;
    endfunction

    // control state
    logic       busy;
    logic [3:0] step;
    logic       started;
    logic       waiting_col;
    logic [1:0] queue_count;
    logic       start;
    logic       finish;
    logic       col_capture;

    assign start = mbh_valid && !busy && !md_valid && !tq_valid && !vs_valid && (queue_count != 2'd2);
    assign finish = busy && (step == STEP_DONE);
    assign mbh_ready = finish;
    assign col_capture = col_valid && waiting_col;

    // macroblock in work, decoded from the header into free-running registers;
    // the header is stable from start to step 9, so they are valid from step 0
    logic        direct;
    logic        intra;
    logic        skip;
    logic [1:0]  use_lists;
    logic [1:0]  ref_idx;
    logic [1:0]  target_code [2];
    logic [1:0]  parity_code [4];
    logic [31:0] mvd [2];
    logic [6:0]  x;
    logic [5:0]  y;
    logic        last_col;
    logic        last_row;
    logic        left_available;
    logic        top_available;
    logic        right_available;
    logic        corner_available;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            direct <= 1'b0;
            intra <= 1'b0;
            skip <= 1'b0;
            use_lists <= '0;
            ref_idx <= '0;
            target_code <= '{default: '0};
            parity_code <= '{default: '0};
        end else begin
            direct <= (mbh_kind == KIND_B_DIRECT) || (mbh_kind == KIND_B_SKIP);
            intra <= (mbh_kind > KIND_B_SKIP);
            skip <= (mbh_kind == KIND_P_SKIP);
            use_lists <= lists_of(mbh_kind);
            if (mbh_kind == KIND_B_DIRECT || mbh_kind == KIND_B_SKIP) begin
                ref_idx <= 2'b00;
                target_code[0] <= offset_code(cfg_ref_parity[0]);
                target_code[1] <= offset_code(cfg_ref_parity[2]);
            end else begin
                ref_idx <= mbh_ref_idx & lists_of(mbh_kind);
                target_code[0] <= offset_code(cfg_ref_parity[{1'b0, mbh_ref_idx[0]}]);
                target_code[1] <= offset_code(cfg_ref_parity[{1'b1, mbh_ref_idx[1]}]);
            end
            for (int index = 0; index < 4; index++) begin
                parity_code[index] <= offset_code(cfg_ref_parity[index]);
            end
        end
    end

    assign mvd[0] = skip ? 32'd0 : mbh_mvd0;
    assign mvd[1] = mbh_mvd1;

    // position flags follow x and y one cycle later, well before the first use at step 5
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_col <= 1'b0;
            last_row <= 1'b0;
            left_available <= 1'b0;
            top_available <= 1'b0;
            right_available <= 1'b0;
            corner_available <= 1'b0;
        end else begin
            last_col <= (x == cfg_width - 7'd1);
            last_row <= (y == cfg_height - 6'd1);
            left_available <= (x != 7'd0);
            top_available <= (y != 6'd0);
            right_available <= (y != 6'd0) && (x != cfg_width - 7'd1);
            corner_available <= (y != 6'd0) && (x != 7'd0);
        end
    end

    // position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= '0;
            y <= '0;
            started <= 1'b0;
        end else if (start) begin
            started <= 1'b1;
            if (mbh_field_start || !started) begin
                x <= '0;
                y <= '0;
            end else if (last_col) begin
                x <= '0;
                y <= last_row ? 6'd0 : y + 6'd1;
            end else begin
                x <= x + 7'd1;
            end
        end
    end

    // list in flight at the scaling, median and compare steps, decoded a cycle
    // ahead because they steer wide multiplexers
    logic phase;
    logic final_phase;
    logic compare_list;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
            final_phase <= 1'b0;
            compare_list <= 1'b0;
        end else begin
            phase <= busy && (step == STEP_SCALE1 - 4'd1);
            final_phase <= busy && (step == STEP_FINAL1 - 4'd1);
            compare_list <= busy && (step == STEP_DONE - 4'd1);
        end
    end

    // sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
            waiting_col <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            if (mbh_kind == KIND_B_DIRECT || mbh_kind == KIND_B_SKIP) begin
                step <= STEP_WAIT;
                waiting_col <= 1'b1;
            end else begin
                step <= '0;
            end
        end else if (busy) begin
            if (step == STEP_WAIT && direct) begin
                if (col_capture) begin
                    step <= STEP_READ0;
                    waiting_col <= 1'b0;
                end
            end else if ((step == STEP_DONE && !last_col) || step == STEP_AHEAD1) begin
                busy <= 1'b0;
            end else begin
                step <= step + 4'd1;
            end
        end
    end

    // co-located read and reply
    logic [11:0] col_x;
    logic [11:0] col_y;
    logic        col_parity;
    logic        col_vector_valid;
    logic [4:0]  col_distance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cq_valid <= 1'b0;
            col_x <= '0;
            col_y <= '0;
            col_parity <= 1'b0;
            col_vector_valid <= 1'b0;
            col_distance <= '0;
        end else begin
            if (start && (mbh_kind == KIND_B_DIRECT || mbh_kind == KIND_B_SKIP)) begin
                cq_valid <= 1'b1;
            end else if (cq_ready) begin
                cq_valid <= 1'b0;
            end
            if (col_capture) begin
                col_x <= col_data[11:0];
                col_y <= col_data[23:12];
                col_parity <= col_data[29];
                col_vector_valid <= col_data[30];
                col_distance <= col_data[28:24];
            end
        end
    end

    assign cq_x = x;
    assign cq_y = y;

    // factor slots
    logic        factor_load;
    logic [1:0]  factor_index;
    logic [4:0]  factor_target;
    logic [4:0]  factor_source;
    logic [13:0] factor [2];
    logic [15:0] factor3 [2];

    always_comb begin
        factor_load = 1'b0;
        factor_index = step[1:0];
        factor_target = distance(step[1], ref_idx[step[1]]);
        factor_source = distance(step[1], step[0]);
        if (col_capture) begin
            factor_load = 1'b1;
            factor_index = 2'd0;
            factor_target = distance(1'b0, 1'b0);
            factor_source = col_data[28:24];
        end else if (busy && direct && step == STEP_READ0) begin
            factor_load = 1'b1;
            factor_index = 2'd2;
            factor_target = distance(1'b1, 1'b0);
            factor_source = col_distance;
        end else if (busy && !direct && step <= STEP_READ0) begin
            factor_load = 1'b1;
        end
    end

    vdec_mvp_factor u_factor (
        .clk             (clk),
        .rst_n           (rst_n),
        .load            (factor_load),
        .load_index      (factor_index),
        .target_distance (factor_target),
        .source_distance (factor_source),
        .phase           (phase),
        .factor          (factor),
        .factor3         (factor3)
    );

    // neighbor memories
    logic        nv_read [2];
    logic        nv_write [2];
    logic [7:0]  nv_addr [2];
    logic [63:0] nv_din [2];
    logic [63:0] nv_dout [2];
    logic [23:0] result;

    assign nv_read[0] = busy && (step == STEP_READ0 || step == STEP_AHEAD0);
    assign nv_read[1] = busy && (step == STEP_READ1 || step == STEP_AHEAD1);
    assign nv_write[0] = busy && (step == STEP_FINAL1);
    assign nv_write[1] = busy && (step == STEP_DONE);
    assign nv_addr[0] = (step == STEP_READ0) ? {1'b0, x} + 8'd1 : (step == STEP_AHEAD0) ? 8'd0 : {1'b0, x};
    assign nv_addr[1] = (step == STEP_READ1) ? {1'b0, x} + 8'd1 : (step == STEP_AHEAD1) ? 8'd0 : {1'b0, x};
    assign nv_din[0] = {27'd0, mbh_cbp, intra, mbh_qp, ref_idx[0], use_lists[0], result};
    assign nv_din[1] = {38'd0, ref_idx[1], use_lists[1], result};

    vdec_sram #(.BITS(64), .GROUP(2)) u_nv0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .men          (nv_read[0] || nv_write[0]),
        .wen          (nv_write[0]),
        .ren          (nv_read[0]),
        .addr         (nv_addr[0]),
        .din          (nv_din[0]),
        .bm           ({64{1'b1}}),
        .dout         (nv_dout[0]),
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
        .bist_fail    (bist_fail[0])
    );

    vdec_sram #(.BITS(64), .GROUP(2)) u_nv1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .men          (nv_read[1] || nv_write[1]),
        .wen          (nv_write[1]),
        .ren          (nv_read[1]),
        .addr         (nv_addr[1]),
        .din          (nv_din[1]),
        .bm           ({64{1'b1}}),
        .dout         (nv_dout[1]),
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
        .bist_fail    (bist_fail[1])
    );

    // top and top-left window: every read enters it two cycles later, list by list
    logic [1:0]  read_delay [2];
    logic [23:0] top_mv [2];
    logic [1:0]  top_use;
    logic [1:0]  top_ref_idx;
    logic [5:0]  top_qp;
    logic        top_intra;
    logic [1:0]  top_cbp;
    logic [23:0] corner_mv [2];
    logic [1:0]  corner_use;
    logic [1:0]  corner_ref_idx;
    logic [5:0]  corner_qp;
    logic        corner_intra;
    logic [1:0]  corner_cbp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '{default: '0};
            top_mv <= '{default: '0};
            top_use <= '0;
            top_ref_idx <= '0;
            top_qp <= '0;
            top_intra <= 1'b0;
            top_cbp <= '0;
            corner_mv <= '{default: '0};
            corner_use <= '0;
            corner_ref_idx <= '0;
            corner_qp <= '0;
            corner_intra <= 1'b0;
            corner_cbp <= '0;
        end else begin
            for (int list = 0; list < 2; list++) begin
                read_delay[list] <= {read_delay[list][0], nv_read[list]};
                if (read_delay[list][1]) begin
                    corner_mv[list] <= top_mv[list];
                    corner_use[list] <= top_use[list];
                    corner_ref_idx[list] <= top_ref_idx[list];
                    top_mv[list] <= nv_dout[list][23:0];
                    top_use[list] <= nv_dout[list][24];
                    top_ref_idx[list] <= nv_dout[list][25];
                end
            end
            if (read_delay[0][1]) begin
                corner_qp <= top_qp;
                corner_intra <= top_intra;
                corner_cbp <= top_cbp;
                top_qp <= nv_dout[0][31:26];
                top_intra <= nv_dout[0][32];
                top_cbp <= nv_dout[0][36:35];
            end
        end
    end

    // the finished macroblock: outputs, and the next one's left neighbor
    logic [23:0] final_mv [2];
    logic [2:0]  done_kind;
    logic [1:0]  done_ref_idx;
    logic [5:0]  done_qp;
    logic [1:0]  done_cbp;
    logic [1:0]  done_use;

    assign done_use = lists_of(done_kind);

    // candidates of the list in flight
    logic [23:0] candidate_mv [4];
    logic        candidate_valid [4];
    logic        candidate_ref [4];
    logic [1:0]  candidate_code [4];
    logic        candidate_negate [4];

    always_comb begin
        if (direct) begin
            candidate_mv[0] = {col_y, col_x};
            candidate_valid[0] = col_vector_valid;
            candidate_ref[0] = 1'b0;
            candidate_code[0] = offset_code(col_parity);
            candidate_negate[0] = phase;
        end else begin
            candidate_mv[0] = final_mv[phase];
            candidate_valid[0] = left_available && done_use[phase];
            candidate_ref[0] = done_ref_idx[phase];
            candidate_code[0] = parity_code[{phase, done_ref_idx[phase]}];
            candidate_negate[0] = 1'b0;
        end

        candidate_mv[1] = top_mv[phase];
        candidate_valid[1] = top_available && top_use[phase];
        candidate_ref[1] = top_ref_idx[phase];

        candidate_mv[2] = nv_dout[phase][23:0];
        candidate_valid[2] = right_available && nv_dout[phase][24];
        candidate_ref[2] = nv_dout[phase][25];

        candidate_mv[3] = corner_mv[phase];
        candidate_valid[3] = corner_available && corner_use[phase];
        candidate_ref[3] = corner_ref_idx[phase];

        for (int candidate = 1; candidate < 4; candidate++) begin
            candidate_code[candidate] = parity_code[{phase, candidate_ref[candidate]}];
            candidate_negate[candidate] = 1'b0;
        end
    end

    // scaling, one unit per candidate and component
    logic [11:0] scaled_x [4];
    logic [11:0] scaled_y [4];

    for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
        logic [13:0] candidate_factor;
        logic [15:0] candidate_factor3;

        assign candidate_factor = factor[candidate_ref[candidate]];
        assign candidate_factor3 = factor3[candidate_ref[candidate]];

        vdec_mvp_scale #(.OFFSET(1'b0)) u_scale_x (
            .clk           (clk),
            .rst_n         (rst_n),
            .vector        (candidate_mv[candidate][11:0]),
            .valid         (candidate_valid[candidate]),
            .negate        (candidate_negate[candidate]),
            .source_offset (2'b00),
            .target_offset (2'b00),
            .factor        (candidate_factor),
            .factor3       (candidate_factor3),
            .scaled        (scaled_x[candidate])
        );

        vdec_mvp_scale #(.OFFSET(1'b1)) u_scale_y (
            .clk           (clk),
            .rst_n         (rst_n),
            .vector        (candidate_mv[candidate][23:12]),
            .valid         (candidate_valid[candidate]),
            .negate        (candidate_negate[candidate]),
            .source_offset (candidate_code[candidate]),
            .target_offset (target_code[phase]),
            .factor        (candidate_factor),
            .factor3       (candidate_factor3),
            .scaled        (scaled_y[candidate])
        );
    end

    // scaled candidates, C replaced by D when C is outside the field
    logic [11:0] median_in_x [3];
    logic [11:0] median_in_y [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            median_in_x <= '{default: '0};
            median_in_y <= '{default: '0};
        end else begin
            median_in_x[0] <= scaled_x[0];
            median_in_y[0] <= scaled_y[0];
            median_in_x[1] <= scaled_x[1];
            median_in_y[1] <= scaled_y[1];
            median_in_x[2] <= right_available ? scaled_x[2] : scaled_x[3];
            median_in_y[2] <= right_available ? scaled_y[2] : scaled_y[3];
        end
    end

    // median, then difference add; a difference beyond 13 bits saturates the
    // sum whatever the median, so it is clamped first to shorten the adder
    function automatic logic [12:0] clamp_difference(input logic [15:0] difference);
        if (difference[15:12] == 4'b0000 || difference[15:12] == 4'b1111) begin
            return difference[12:0];
        end
        return difference[15] ? 13'h1000 : 13'h0fff;
    endfunction

    function automatic logic [11:0] saturate_sum(input logic [11:0] value, input logic [12:0] difference);
        logic [13:0] sum;
        sum = {{2{value[11]}}, value} + {difference[12], difference};
        if (sum[13:11] == 3'b000 || sum[13:11] == 3'b111) begin
            return sum[11:0];
        end
        return sum[13] ? 12'h800 : 12'h7ff;
    endfunction

    function automatic logic [11:0] median_sum(
        input logic [11:0] a,
        input logic [11:0] b,
        input logic [11:0] c,
        input logic [15:0] difference
    );
        logic        a_above_b;
        logic        b_above_c;
        logic        a_above_c;
        logic [11:0] middle;
        a_above_b = $signed(a) > $signed(b);
        b_above_c = $signed(b) > $signed(c);
        a_above_c = $signed(a) > $signed(c);
        if (a_above_b == b_above_c) begin
            middle = b;
        end else if (a_above_b == a_above_c) begin
            middle = c;
        end else begin
            middle = a;
        end
        return saturate_sum(middle, clamp_difference(difference));
    endfunction

    logic [31:0] final_mvd;
    logic [23:0] final_value;

    assign final_mvd = mvd[final_phase];

    always_comb begin
        if (direct) begin
            final_value = {median_in_y[0], median_in_x[0]};
        end else if (use_lists[final_phase]) begin
            final_value[11:0] = median_sum(median_in_x[0], median_in_x[1], median_in_x[2], final_mvd[15:0]);
            final_value[23:12] = median_sum(median_in_y[0], median_in_y[1], median_in_y[2], final_mvd[31:16]);
        end else begin
            final_value = '0;
        end
    end

    // final vector: list 0 at step 7, list 1 at step 8, then moved to final_mv
    // one step later so that the previous vectors stay for the compares below
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else begin
            result <= final_value;
        end
    end

    // loop latency: cycles from the top-right NV0 read at step 3 (for a direct
    // macroblock, from the co-located beat) through the cycle that registers the
    // list-1 final vector, both counted; the largest since reset is kept
    logic [3:0] latency_count;
    logic [3:0] latency_total;

    assign latency_total = (latency_count == 4'd15) ? 4'd15 : latency_count + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_count <= '0;
            sts_mv_latency <= '0;
        end else begin
            if (col_capture || (busy && !direct && step == STEP_READ0)) begin
                latency_count <= 4'd1;
            end else begin
                latency_count <= latency_total;
            end
            if (busy && step == STEP_FINAL1 && latency_total > sts_mv_latency) begin
                sts_mv_latency <= latency_total;
            end
        end
    end

    // vector compares against the left and top neighbors, list 0 at step 8
    // and list 1 at step 9
    function automatic logic far_apart(input logic [11:0] a, input logic [11:0] b);
        logic [12:0] difference;
        difference = {a[11], a} - {b[11], b};
        return !((difference[12:2] == 11'h000) ||
                 ((difference[12:2] == 11'h7ff) && (difference[1:0] != 2'b00)));
    endfunction

    logic [1:0] left_far;
    logic [1:0] top_far;
    logic       left_far_now;
    logic       top_far_now;

    assign left_far_now = far_apart(result[11:0], final_mv[compare_list][11:0]) ||
                          far_apart(result[23:12], final_mv[compare_list][23:12]);
    assign top_far_now = far_apart(result[11:0], corner_mv[compare_list][11:0]) ||
                         far_apart(result[23:12], corner_mv[compare_list][23:12]);
    assign left_far[1] = left_far_now;
    assign top_far[1] = top_far_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_far[0] <= 1'b0;
            top_far[0] <= 1'b0;
        end else if (busy && step == STEP_FINAL1) begin
            left_far[0] <= left_far_now;
            top_far[0] <= top_far_now;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_mv <= '{default: '0};
        end else if (busy && (step == STEP_FINAL1 || step == STEP_DONE)) begin
            final_mv[compare_list] <= result;
        end
    end

    // boundary strengths
    logic [15:0] strength;

    vdec_mvp_strength u_strength (
        .filter_off   (cfg_filter_off),
        .left_edge    (!left_available),
        .top_edge     (!top_available),
        .intra        (intra),
        .cbp          (mbh_cbp),
        .use_lists    (use_lists),
        .ref_idx      (ref_idx),
        .left_intra   (done_kind > KIND_B_SKIP),
        .left_cbp     (done_cbp),
        .left_use     (done_use),
        .left_ref_idx (done_ref_idx),
        .left_far     (left_far),
        .top_intra    (corner_intra),
        .top_cbp      (corner_cbp),
        .top_use      (corner_use),
        .top_ref_idx  (corner_ref_idx),
        .top_far      (top_far),
        .strength     (strength)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_kind <= '0;
            done_ref_idx <= '0;
            done_qp <= '0;
            done_cbp <= '0;
        end else if (finish) begin
            done_kind <= mbh_kind;
            done_ref_idx <= ref_idx;
            done_qp <= mbh_qp;
            done_cbp <= {mbh_cbp[3], mbh_cbp[1]};
        end
    end

    // strengths queue, two entries
    localparam int ENTRY_BITS = 49;

    logic [ENTRY_BITS-1:0] queue_entry [2];
    logic [ENTRY_BITS-1:0] new_entry;
    logic                  queue_pop;

    assign new_entry = {strength, mbh_qp, left_available ? done_qp : 6'd0, top_available ? corner_qp : 6'd0,
                        x, y, last_col, last_row};
    assign queue_pop = bs_valid && bs_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_entry <= '{default: '0};
            queue_count <= '0;
        end else begin
            if (queue_pop) begin
                queue_entry[0] <= queue_entry[1];
            end
            if (finish) begin
                if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
                    queue_entry[0] <= new_entry;
                end else begin
                    queue_entry[1] <= new_entry;
                end
            end
            queue_count <= queue_count + {1'b0, finish} - {1'b0, queue_pop};
        end
    end

    assign bs_valid = (queue_count != 2'd0);
    assign {bs_strength, bs_qp, bs_qp_left, bs_qp_top, bs_x, bs_y, bs_last_col, bs_last_row} = queue_entry[0];

    // output handshakes
    logic vs_list;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            md_valid <= 1'b0;
            tq_valid <= 1'b0;
            vs_valid <= 1'b0;
            vs_list <= 1'b0;
        end else begin
            if (finish) begin
                md_valid <= 1'b1;
            end else if (md_ready) begin
                md_valid <= 1'b0;
            end
            if (finish) begin
                tq_valid <= 1'b1;
            end else if (tq_ready) begin
                tq_valid <= 1'b0;
            end
            if (finish) begin
                vs_valid <= 1'b1;
                vs_list <= 1'b0;
            end else if (vs_ready && vs_valid) begin
                vs_valid <= !vs_list;
                vs_list <= 1'b1;
            end
        end
    end

    assign md_kind = done_kind;
    assign md_use = done_use;
    assign md_mv0 = final_mv[0];
    assign md_mv1 = final_mv[1];
    assign md_x = x;
    assign md_y = y;

    // tile corner: (16 x + (mv.x >>> 2) - 1, 16 y + (mv.y >>> 2) - 1)
    function automatic logic [24:0] tile_corner(input logic [9:0] quarter_x, input logic [9:0] quarter_y);
        logic [12:0] column;
        logic [11:0] row;
        column = {2'b00, x, 4'd0} + {{3{quarter_x[9]}}, quarter_x} - 13'd1;
        row = {2'b00, y, 4'd0} + {{2{quarter_y[9]}}, quarter_y} - 12'd1;
        return {column, row};
    endfunction

    assign tq_use = done_use;
    assign tq_ref_idx = done_ref_idx;
    assign tq_pos0 = tile_corner(final_mv[0][11:2], final_mv[0][23:14]);
    assign tq_pos1 = tile_corner(final_mv[1][11:2], final_mv[1][23:14]);

    // vector store beat
    logic store_used;
    logic store_ref;

    assign store_used = done_use[vs_list];
    assign store_ref = done_ref_idx[vs_list];
    assign vs_data = {2'b01, vs_list, x, y, store_used,
                      store_used && cfg_ref_parity[{vs_list, store_ref}],
                      store_used ? distance(vs_list, store_ref) : 5'd0,
                      1'b0, final_mv[vs_list]};

endmodule
