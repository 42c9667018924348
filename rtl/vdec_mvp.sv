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

    localparam logic [2:0] KIND_P_INTER = 3'd0;
    localparam logic [2:0] KIND_P_SKIP = 3'd1;
    localparam logic [2:0] KIND_B_BI = 3'd2;
    localparam logic [2:0] KIND_B_DIRECT = 3'd3;
    localparam logic [2:0] KIND_B_SKIP = 3'd4;

    // macroblock steps, one a cycle:
    //   0      NV0 read of the top-right word in its first cycle (a direct
    //          macroblock then waits here for its co-located beat), factor
    //          distances of list 0
    //   1      NV1 read, factor distances of list 1
    //   2, 3   candidates registered, list 0 then list 1
    //   3, 4   scaling products
    //   4, 5   saturated candidates moved next to the select
    //   5, 6   distances of the candidate pairs, candidates plus difference
    //   6, 7   prediction select, final vectors registered
    //   7, 8   vector compares for the strengths, NV0 and NV1 written a
    //          step later
    //   9      strengths and outputs, header accepted
    //   10, 11 word 0 read ahead after the last macroblock of a row
    // The header stays on mbh until step 9. Its fields reach the datapath only
    // through the registers below, because the parser sits far from this unit.
    localparam logic [3:0] STEP_READ0 = 4'd0;
    localparam logic [3:0] STEP_READ1 = 4'd1;
    localparam logic [3:0] STEP_LOAD0 = 4'd2;
    localparam logic [3:0] STEP_MOVE0 = 4'd4;
    localparam logic [3:0] STEP_FINAL1 = 4'd7;
    localparam logic [3:0] STEP_COMPARE1 = 4'd8;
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

    // control state; idle and finish are registered a cycle ahead because they
    // steer most of the unit
    logic       busy;
    logic [3:0] step;
    logic       started;
    logic       waiting_col;
    logic [1:0] queue_count;
    logic       idle;
    logic       start;
    logic       finish;
    logic       col_capture;
    logic       loop_start;
    logic       first_step;

    assign start = mbh_valid && idle;
    assign mbh_ready = finish;
    assign col_capture = col_valid && waiting_col;
    assign loop_start = busy && (step == STEP_READ0) && (!waiting_col || col_valid);

    // outputs and the queue fill only through finish, which needs busy, so a
    // cycle without busy or start leaves them free for the next one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
            finish <= 1'b0;
            first_step <= 1'b0;
        end else begin
            idle <= !busy && !start && !md_valid && !tq_valid && !vs_valid && (queue_count != 2'd2);
            finish <= busy && (step == STEP_DONE - 4'd1);
            first_step <= start;
        end
    end

    // macroblock in work, decoded from the header into free-running registers;
    // the header is stable from start to step 9, so they are valid from step 0
    // (target_code from step 1)
    logic        direct;
    logic        skip;
    logic        intra;
    logic [1:0]  use_lists;
    logic [1:0]  adds_difference;
    logic [1:0]  ref_idx;
    logic [1:0]  target_code [2];
    logic [1:0]  parity_code [4];
    logic [5:0]  qp;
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
            skip <= 1'b0;
            intra <= 1'b0;
            use_lists <= '0;
            adds_difference <= '0;
            ref_idx <= '0;
            target_code <= '{default: '0};
            parity_code <= '{default: '0};
            qp <= '0;
        end else begin
            direct <= (mbh_kind == KIND_B_DIRECT) || (mbh_kind == KIND_B_SKIP);
            skip <= (mbh_kind == KIND_P_SKIP);
            intra <= (mbh_kind > KIND_B_SKIP);
            use_lists <= lists_of(mbh_kind);
            adds_difference <= (mbh_kind == KIND_P_INTER) ? 2'b01 : (mbh_kind == KIND_B_BI) ? 2'b11 : 2'b00;
            if (mbh_kind == KIND_P_INTER || mbh_kind == KIND_B_BI) begin
                ref_idx <= mbh_ref_idx & lists_of(mbh_kind);
            end else begin
                ref_idx <= 2'b00;
            end
            target_code[0] <= parity_code[{1'b0, ref_idx[0]}];
            target_code[1] <= parity_code[{1'b1, ref_idx[1]}];
            for (int index = 0; index < 4; index++) begin
                parity_code[index] <= offset_code(cfg_ref_parity[index]);
            end
            qp <= mbh_qp;
        end
    end

    // position flags follow x and y one cycle later, before the first use at step 2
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

    // list at the factor, load, move and compare steps, decoded a cycle ahead
    // because they steer wide multiplexers; the list follows the data from the
    // move to the top compare, and the left compare has a copy of its own
    logic factor_list;
    logic load_list;
    logic move_list;
    logic spread_list;
    logic select_list;
    logic left_list;
    logic top_list;
    logic next_list;

    assign next_list = busy && (step == STEP_LOAD0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_list <= 1'b0;
            load_list <= 1'b0;
            move_list <= 1'b0;
            spread_list <= 1'b0;
            select_list <= 1'b0;
            left_list <= 1'b0;
            top_list <= 1'b0;
        end else begin
            factor_list <= loop_start;
            load_list <= next_list;
            move_list <= busy && (step == STEP_MOVE0);
            spread_list <= move_list;
            select_list <= spread_list;
            left_list <= busy && (step == STEP_FINAL1);
            top_list <= select_list;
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
            step <= STEP_READ0;
            waiting_col <= (mbh_kind == KIND_B_DIRECT) || (mbh_kind == KIND_B_SKIP);
        end else if (busy) begin
            if (col_capture) begin
                waiting_col <= 1'b0;
            end
            if ((step == STEP_DONE && !last_col) || step == STEP_AHEAD1) begin
                busy <= 1'b0;
            end else if (step != STEP_READ0 || loop_start) begin
                step <= step + 4'd1;
            end
        end
    end

    // co-located read and reply; a direct macroblock whose reply is not valid
    // is predicted from its neighbors like an inter macroblock
    logic [4:0] col_distance;
    logic       col_ok;
    logic       colocated;

    assign colocated = direct && (waiting_col ? col_data[30] : col_ok);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cq_valid <= 1'b0;
            col_distance <= '0;
            col_ok <= 1'b0;
        end else begin
            if (start && (mbh_kind == KIND_B_DIRECT || mbh_kind == KIND_B_SKIP)) begin
                cq_valid <= 1'b1;
            end else if (cq_ready) begin
                cq_valid <= 1'b0;
            end
            if (col_capture) begin
                col_distance <= col_data[28:24];
                col_ok <= col_data[30];
            end
        end
    end

    assign cq_x = x;
    assign cq_y = y;

    // factors of the list in flight for neighbor index 0 and 1, list 0 from the
    // distances at step 0 and list 1 at step 1; a valid co-located vector takes
    // index 0 with its distance, taken from the reply while it waits for it
    logic [4:0]  factor_source [2];
    logic [18:0] factor [2];
    logic [20:0] factor3 [2];
    logic [13:0] rounding [2];

    always_comb begin
        if (colocated) begin
            factor_source[0] = waiting_col ? col_data[28:24] : col_distance;
        end else begin
            factor_source[0] = distance(factor_list, 1'b0);
        end
        factor_source[1] = distance(factor_list, 1'b1);
    end

    // one unit for each neighbor index, so that each target register feeds
    // only its own two products
    for (genvar index = 0; index < 2; index++) begin : g_factor
        vdec_mvp_factor u_factor (
            .clk             (clk),
            .rst_n           (rst_n),
            .target_distance (distance(factor_list, ref_idx[factor_list])),
            .source_distance (factor_source[index]),
            .direct          (colocated && (index == 0)),
            .factor          (factor[index]),
            .factor3         (factor3[index]),
            .rounding        (rounding[index])
        );
    end

    // neighbor memories
    logic        nv_read [2];
    logic        nv_write [2];
    logic [7:0]  nv_addr [2];
    logic [63:0] nv_din [2];
    logic [63:0] nv_dout [2];
    logic [23:0] result;
    logic [23:0] nv_result;

    // enables decoded ahead, so that flops drive the macro pins; the writes
    // follow a decode of step 6 through flops rather than decoding step 7,
    // which would merge the list-0 write with left_list
    logic read_ahead [2];
    logic read1;
    logic write_ahead;
    logic write [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ahead <= '{default: 1'b0};
            read1 <= 1'b0;
            write_ahead <= 1'b0;
            write <= '{default: 1'b0};
        end else begin
            read_ahead[0] <= busy && step == STEP_DONE && last_col;
            read_ahead[1] <= busy && step == STEP_AHEAD0;
            read1 <= loop_start;
            write_ahead <= busy && step == STEP_FINAL1 - 4'd1;
            write[0] <= write_ahead;
            write[1] <= write[0];
        end
    end

    assign nv_read[0] = first_step || read_ahead[0];
    assign nv_read[1] = read1 || read_ahead[1];
    assign nv_write[0] = write[0];
    assign nv_write[1] = write[1];
    assign nv_addr[0] = (step == STEP_READ0) ? {1'b0, x} + 8'd1 : (step == STEP_AHEAD0) ? 8'd0 : {1'b0, x};
    assign nv_addr[1] = (step == STEP_READ1) ? {1'b0, x} + 8'd1 : (step == STEP_AHEAD1) ? 8'd0 : {1'b0, x};
    assign nv_din[0] = {31'd0, intra, qp, ref_idx[0], use_lists[0], nv_result};
    assign nv_din[1] = {38'd0, ref_idx[1], use_lists[1], nv_result};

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

    // top and top-left window: every read enters it two cycles later, list by
    // list. A direct macroblock reads NV0 before its co-located beat arrives,
    // so while a macroblock is in work list 0 enters at the load step instead,
    // from the read data that the memory still holds.
    logic        first_list;
    logic        window_load [2];
    logic [1:0]  read_delay [2];
    logic [23:0] top_mv [2];
    logic [1:0]  top_use;
    logic [1:0]  top_ref_idx;
    logic [5:0]  top_qp;
    logic        top_intra;
    logic [23:0] corner_mv [2];
    logic [1:0]  corner_use;
    logic [1:0]  corner_ref_idx;
    logic [5:0]  corner_qp;
    logic        corner_intra;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '{default: '0};
            top_mv <= '{default: '0};
            top_use <= '0;
            top_ref_idx <= '0;
            top_qp <= '0;
            top_intra <= 1'b0;
            corner_mv <= '{default: '0};
            corner_use <= '0;
            corner_ref_idx <= '0;
            corner_qp <= '0;
            corner_intra <= 1'b0;
        end else begin
            for (int list = 0; list < 2; list++) begin
                read_delay[list] <= {read_delay[list][0], nv_read[list]};
                if (window_load[list]) begin
                    corner_mv[list] <= top_mv[list];
                    corner_use[list] <= top_use[list];
                    corner_ref_idx[list] <= top_ref_idx[list];
                    top_mv[list] <= nv_dout[list][23:0];
                    top_use[list] <= nv_dout[list][24];
                    top_ref_idx[list] <= nv_dout[list][25];
                end
            end
            if (window_load[0]) begin
                corner_qp <= top_qp;
                corner_intra <= top_intra;
                top_qp <= nv_dout[0][31:26];
                top_intra <= nv_dout[0][32];
            end
        end
    end

    // the finished macroblock: outputs, and the next one's left neighbor
    logic [23:0] final_mv [2];
    logic [2:0]  done_kind;
    logic [1:0]  done_use;
    logic [1:0]  done_ref_idx;
    logic [5:0]  done_qp;

    assign window_load[0] = busy ? first_list : read_delay[0][1];
    assign window_load[1] = read_delay[1][1];

    // candidate A, registered a step ahead of the others: the left neighbor's
    // vector of list 0 at step 1 and of list 1 at step 2, or a valid co-located
    // vector, taken from the reply while the macroblock waits for it
    logic [23:0] first_mv;
    logic        first_valid;
    logic        first_ref;
    logic [1:0]  first_code;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_list <= 1'b0;
            first_mv <= '0;
            first_valid <= 1'b0;
            first_ref <= 1'b0;
            first_code <= '0;
        end else begin
            first_list <= busy && (step == STEP_READ1);
            if (colocated) begin
                if (waiting_col) begin
                    first_mv <= col_data[23:0];
                    first_valid <= 1'b1;
                    first_ref <= 1'b0;
                    first_code <= offset_code(col_data[29]);
                end
            end else begin
                first_mv <= final_mv[first_list];
                first_valid <= left_available && done_use[first_list];
                first_ref <= done_ref_idx[first_list];
                first_code <= parity_code[{first_list, done_ref_idx[first_list]}];
            end
        end
    end

    // candidates of both lists: A as registered above, B (top), C (top right)
    // and D (top left)
    logic [23:0] source_mv [4][2];
    logic        source_valid [4][2];
    logic        source_ref [4][2];
    logic [1:0]  source_code [4][2];

    always_comb begin
        for (int list = 0; list < 2; list++) begin
            source_mv[0][list] = first_mv;
            source_valid[0][list] = first_valid;
            source_ref[0][list] = first_ref;
            source_code[0][list] = first_code;

            source_mv[1][list] = top_mv[list];
            source_valid[1][list] = top_available && top_use[list];
            source_ref[1][list] = top_ref_idx[list];

            source_mv[2][list] = nv_dout[list][23:0];
            source_valid[2][list] = right_available && nv_dout[list][24];
            source_ref[2][list] = nv_dout[list][25];

            source_mv[3][list] = corner_mv[list];
            source_valid[3][list] = corner_available && corner_use[list];
            source_ref[3][list] = corner_ref_idx[list];

            for (int candidate = 1; candidate < 4; candidate++) begin
                source_code[candidate][list] = parity_code[{list[0], source_ref[candidate][list]}];
            end
        end
    end

    // Scaling, one unit per candidate. A lone usable candidate is taken as
    // stored, so every unit then scales by 1 without parity offsets.
    logic [11:0] scaled_x [4];
    logic [11:0] scaled_y [4];
    logic [2:0]  usable;
    logic        unscaled;

    always_comb begin
        usable[0] = first_valid;
        usable[1] = source_valid[1][load_list];
        usable[2] = right_available ? source_valid[2][load_list] : source_valid[3][load_list];
    end

    assign unscaled = !(direct && col_ok) && ((usable == 3'b001) || (usable == 3'b010) || (usable == 3'b100));

    for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
        vdec_mvp_scale #(.FIRST(candidate == 0)) u_scale (
            .clk           (clk),
            .rst_n         (rst_n),
            .next_list     ({2{next_list}}),
            .vector        (source_mv[candidate]),
            .valid         (source_valid[candidate]),
            .ref_index     (source_ref[candidate]),
            .source_offset (source_code[candidate]),
            .target_offset (target_code),
            .factor        (factor),
            .factor3       (factor3),
            .rounding      (rounding),
            .direct        ({2{direct && col_ok}}),
            .unscaled      (unscaled),
            .scaled_x      (scaled_x[candidate]),
            .scaled_y      (scaled_y[candidate])
        );
    end

    // Candidates whose choice does not depend on the vectors are picked at
    // the load step, beside the scaling, and follow it to the select: A
    // alone for a valid co-located vector, none for a list not used or a
    // P_SKIP prediction forced to zero, and the only usable one of A, B and C.
    logic       skip_zero;
    logic       fixed_now;
    logic [2:0] fixed_pick_now;
    logic       fixed [4];
    logic [2:0] fixed_pick [4];

    always_comb begin
        skip_zero = !left_available || !top_available ||
                    (first_valid && !first_ref && first_mv == 24'd0) ||
                    (top_use[0] && !top_ref_idx[0] && top_mv[0] == 24'd0);
        if (direct && col_ok) begin
            fixed_now = 1'b1;
            fixed_pick_now = 3'b001;
        end else if (!use_lists[load_list] || (skip && skip_zero)) begin
            fixed_now = 1'b1;
            fixed_pick_now = 3'b000;
        end else begin
            fixed_now = unscaled;
            fixed_pick_now = usable;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fixed <= '{default: 1'b0};
            fixed_pick <= '{default: '0};
        end else begin
            fixed[0] <= fixed_now;
            fixed_pick[0] <= fixed_pick_now;
            for (int stage = 1; stage < 4; stage++) begin
                fixed[stage] <= fixed[stage - 1];
                fixed_pick[stage] <= fixed_pick[stage - 1];
            end
        end
    end

    // saturated candidates A, B and C, with C replaced by D when C is outside
    // the field, registered next to the select with the list's difference
    logic [11:0] median_x [3];
    logic [11:0] median_y [3];
    logic [15:0] difference_x;
    logic [15:0] difference_y;
    logic [31:0] move_mvd;

    assign move_mvd = move_list ? mbh_mvd1 : mbh_mvd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            median_x <= '{default: '0};
            median_y <= '{default: '0};
            difference_x <= '0;
            difference_y <= '0;
        end else begin
            median_x[0] <= scaled_x[0];
            median_y[0] <= scaled_y[0];
            median_x[1] <= scaled_x[1];
            median_y[1] <= scaled_y[1];
            median_x[2] <= right_available ? scaled_x[2] : scaled_x[3];
            median_y[2] <= right_available ? scaled_y[2] : scaled_y[3];
            if (adds_difference[move_list]) begin
                difference_x <= move_mvd[15:0];
                difference_y <= move_mvd[31:16];
            end else begin
                difference_x <= '0;
                difference_y <= '0;
            end
        end
    end

    // distances |dx| + |dy| of the pairs AB, BC and CA, and each candidate
    // plus the difference, so that the select step only compares and picks.
    // A distance takes two adds in series, and synthesis maps adders as
    // ripple chains, so each add is split in halves and its upper half added
    // for both carries. A difference beyond 13 bits saturates the sum
    // whatever the value, so that adder takes its low 13 bits and the check
    // of the high ones runs beside it.
    function automatic logic [12:0] split_sum(input logic [12:0] a, input logic [12:0] b, input logic carry_in);
        logic [6:0] lower;
        logic [6:0] upper [2];
        lower = {1'b0, a[5:0]} + {1'b0, b[5:0]} + {6'd0, carry_in};
        upper[0] = a[12:6] + b[12:6];
        upper[1] = a[12:6] + b[12:6] + 7'd1;
        return {upper[lower[6]], lower[5:0]};
    endfunction

    function automatic logic [11:0] magnitude(input logic [11:0] a, input logic [11:0] b);
        logic [12:0] forward;
        logic [11:0] backward;
        forward = split_sum({a[11], a}, ~{b[11], b}, 1'b1);
        backward = 12'(split_sum({b[11], b}, ~{a[11], a}, 1'b1));
        return forward[12] ? backward : forward[11:0];
    endfunction

    function automatic logic [12:0] spread(input logic [11:0] ax, input logic [11:0] ay,
                                           input logic [11:0] bx, input logic [11:0] by);
        return split_sum({1'b0, magnitude(ax, bx)}, {1'b0, magnitude(ay, by)}, 1'b0);
    endfunction

    function automatic logic [11:0] saturate_sum(input logic [11:0] value, input logic [15:0] difference);
        logic [13:0] sum;
        sum = {{2{value[11]}}, value} + {difference[12], difference[12:0]};
        if (difference[15:12] != 4'b0000 && difference[15:12] != 4'b1111) begin
            return difference[15] ? 12'h800 : 12'h7ff;
        end else if (sum[13:11] == 3'b000 || sum[13:11] == 3'b111) begin
            return sum[11:0];
        end
        return sum[13] ? 12'h800 : 12'h7ff;
    endfunction

    logic [12:0] pair_distance [3];
    logic [23:0] candidate_sum [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_distance <= '{default: '0};
            candidate_sum <= '{default: '0};
        end else begin
            for (int candidate = 0; candidate < 3; candidate++) begin
                pair_distance[candidate] <= spread(median_x[candidate], median_y[candidate],
                                                   median_x[(candidate + 1) % 3], median_y[(candidate + 1) % 3]);
                candidate_sum[candidate] <= {saturate_sum(median_y[candidate], difference_y),
                                             saturate_sum(median_x[candidate], difference_x)};
            end
        end
    end

    // prediction select: with m the median of the distances AB, BC and CA,
    // C where m is AB, else A where m is BC, else B
    logic       ab_above_bc;
    logic       ab_below_bc;
    logic       ab_above_ca;
    logic       ab_below_ca;
    logic       bc_above_ca;
    logic       bc_below_ca;
    logic       median_ab;
    logic       median_bc;
    logic [2:0] pick;

    always_comb begin
        ab_above_bc = pair_distance[0] > pair_distance[1];
        ab_below_bc = pair_distance[0] < pair_distance[1];
        ab_above_ca = pair_distance[0] > pair_distance[2];
        ab_below_ca = pair_distance[0] < pair_distance[2];
        bc_above_ca = pair_distance[1] > pair_distance[2];
        bc_below_ca = pair_distance[1] < pair_distance[2];
        median_ab = !((ab_above_bc && ab_above_ca) || (ab_below_bc && ab_below_ca));
        median_bc = !((ab_below_bc && bc_above_ca) || (ab_above_bc && bc_below_ca));
        if (fixed[3]) begin
            pick = fixed_pick[3];
        end else if (median_ab) begin
            pick = 3'b100;
        end else if (median_bc) begin
            pick = 3'b001;
        end else begin
            pick = 3'b010;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else begin
            result <= ({24{pick[0]}} & candidate_sum[0]) |
                      ({24{pick[1]}} & candidate_sum[1]) |
                      ({24{pick[2]}} & candidate_sum[2]);
        end
    end

    // The neighbor memories take their write data from a copy of the final
    // vector one cycle later, and write one cycle later, so that the wire to
    // NV0 and NV1 leaves the compares at result and the median logic before
    // it. Routed, one net had carried both and missed setup on the compares
    // by 0.65 ns.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nv_result <= '0;
        end else begin
            nv_result <= result;
        end
    end

    // loop latency: cycles from the top-right NV0 read at step 0 (for a direct
    // macroblock, the cycle of the co-located beat) through the cycle that
    // registers the list-1 final vector, both counted; the largest since reset is kept
    logic [3:0] latency_count;
    logic [3:0] latency_total;

    assign latency_total = (latency_count == 4'd15) ? 4'd15 : latency_count + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_count <= '0;
            sts_mv_latency <= '0;
        end else begin
            if (loop_start) begin
                latency_count <= 4'd1;
            end else begin
                latency_count <= latency_total;
            end
            if (busy && step == STEP_FINAL1 && latency_total > sts_mv_latency) begin
                sts_mv_latency <= latency_total;
            end
        end
    end

    // vector compares against the left and top neighbors, list 0 at step 7 and
    // list 1 at step 8; the final vector then replaces the left one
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
    logic       compare;

    assign left_far_now = far_apart(result[11:0], final_mv[left_list][11:0]) ||
                          far_apart(result[23:12], final_mv[left_list][23:12]);
    assign top_far_now = far_apart(result[11:0], corner_mv[top_list][11:0]) ||
                         far_apart(result[23:12], corner_mv[top_list][23:12]);
    assign compare = busy && (step == STEP_FINAL1 || step == STEP_COMPARE1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_far <= '0;
            top_far <= '0;
        end else if (compare) begin
            left_far[left_list] <= left_far_now;
            top_far[top_list] <= top_far_now;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_mv <= '{default: '0};
        end else if (busy && step == STEP_FINAL1) begin
            final_mv[0] <= result;
        end else if (busy && step == STEP_COMPARE1) begin
            final_mv[1] <= result;
        end
    end

    // boundary strengths
    logic [15:0] strength;

    vdec_mvp_strength u_strength (
        .filter_off   (cfg_filter_off),
        .left_edge    (!left_available),
        .top_edge     (!top_available),
        .intra        (intra),
        .use_lists    (use_lists),
        .ref_idx      (ref_idx),
        .left_intra   (done_kind > KIND_B_SKIP),
        .left_use     (done_use),
        .left_ref_idx (done_ref_idx),
        .left_far     (left_far),
        .top_intra    (corner_intra),
        .top_use      (corner_use),
        .top_ref_idx  (corner_ref_idx),
        .top_far      (top_far),
        .strength     (strength)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_kind <= '0;
            done_use <= '0;
            done_ref_idx <= '0;
            done_qp <= '0;
        end else if (finish) begin
            done_kind <= mbh_kind;
            done_use <= use_lists;
            done_ref_idx <= ref_idx;
            done_qp <= qp;
        end
    end

    // strengths queue, two entries
    localparam int ENTRY_BITS = 49;

    logic [ENTRY_BITS-1:0] queue_entry [2];
    logic [ENTRY_BITS-1:0] new_entry;
    logic                  queue_pop;

    assign new_entry = {strength, qp, left_available ? done_qp : 6'd0, top_available ? corner_qp : 6'd0,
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

    // vector store beats, their reference fields registered with the outputs
    logic       store_parity [2];
    logic [4:0] store_distance [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_parity <= '{default: 1'b0};
            store_distance <= '{default: '0};
        end else if (finish) begin
            for (int list = 0; list < 2; list++) begin
                store_parity[list] <= use_lists[list] && cfg_ref_parity[{list[0], ref_idx[list]}];
                store_distance[list] <= use_lists[list] ? distance(list[0], ref_idx[list]) : 5'd0;
            end
        end
    end

    assign vs_data = {2'b01, vs_list, x, y, done_use[vs_list], store_parity[vs_list], store_distance[vs_list],
                      1'b0, final_mv[vs_list]};

endmodule
