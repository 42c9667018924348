module vdec_interp #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,

    input  logic         md_valid,
    output logic         md_ready,
    input  logic [2:0]   md_kind,
    input  logic [1:0]   md_use,
    // only the fractions of the vectors matter here, the tile is placed by the tile manager
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]  md_mv0,
    input  logic [23:0]  md_mv1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [6:0]   md_x,
    input  logic [5:0]   md_y,

    input  logic         rsw_valid,
    output logic         rsw_ready,
    input  logic [47:0]  rsw_data,

    input  logic         tb_full,
    output logic         tb_release,
    output logic         tb_rd_en,
    output logic [7:0]   tb_rd_addr,
    input  logic [127:0] tb_rd_data,

    output logic         ufw_en,
    output logic         ufw_sel,
    output logic [7:0]   ufw_addr,
    output logic [31:0]  ufw_data,
    output logic         ufw_done,
    input  logic [1:0]   ufw_free,

    output logic         bst_valid,
    input  logic         bst_ready,
    output logic [47:0]  bst_data,

    input  logic [2:0]   bist_group,
    input  logic         bist_en,
    input  logic         bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [7:0]   bist_addr,
    input  logic         bist_invert,
    input  logic         bist_checker,
    input  logic         bist_compare,
    input  logic         bist_clear,
    output logic         bist_fail
);

    // strips of adjacent columns, one lane each, go down the rows; five and seven lanes would
    // take as many strips as four and six, so they build four and six
    localparam int WIDTH = (LANES >= 8) ? 8 : (LANES >= 6) ? 6 : (LANES >= 4) ? 4 : 3;
    localparam int TAPS = WIDTH + 5;
    localparam int LUMA_STRIPS = (WIDTH == 3) ? 6 : (WIDTH == 4) ? 4 : (WIDTH == 6) ? 3 : 2;
    localparam int CHROMA_STRIPS = (WIDTH == 3) ? 3 : (WIDTH == 8) ? 1 : 2;
    // samples of a word that a strip leaves to the next one
    localparam int HELD = (WIDTH % 4 == 0) ? 0 : 2;

    function automatic logic [4:0] strip_start(logic chroma, logic [2:0] strip);
        logic [4:0] start;
        if (WIDTH == 3) begin
            // widths 2, 3, 3 leave at most two samples of a word to the next strip
            case (strip)
                3'd0: start = 5'd0;
                3'd1: start = 5'd2;
                3'd2: start = 5'd5;
                3'd3: start = 5'd8;
                3'd4: start = 5'd10;
                3'd5: start = 5'd13;
                default: start = chroma ? 5'd8 : 5'd16;
            endcase
        end else begin
            start = 5'(32'(strip) * WIDTH);
        end
        if (chroma && start > 5'd8) begin
            start = 5'd8;
        end else if (start > 5'd16) begin
            start = 5'd16;
        end
        return start;
    endfunction

    function automatic logic [4:0] strip_end(logic chroma, logic [2:0] strip);
        logic last;
        last = chroma ? (strip == 3'(CHROMA_STRIPS - 1)) : (strip == 3'(LUMA_STRIPS - 1));
        if (last) begin
            return chroma ? 5'd8 : 5'd16;
        end
        return strip_start(chroma, strip + 3'd1);
    endfunction

    // filter codes, in the lane's fields
    localparam logic [1:0] INTEGER = 2'd0;
    localparam logic [1:0] HALF = 2'd1;
    localparam logic [1:0] QUARTER_LEFT = 2'd2;
    localparam logic [1:0] QUARTER_RIGHT = 2'd3;

    function automatic logic [26:0] luma_code(logic [1:0] kind);
        logic [26:0] code;
        code = '0;
        case (kind)
            INTEGER: begin
                code[6] = 1'b1;
            end
            HALF: begin
                code[1] = 1'b1;
                code[5] = 1'b1;
                code[12] = 1'b1;
                code[14] = 1'b1;
                code[20] = 1'b1;
                code[22] = 1'b1;
            end
            QUARTER_LEFT: begin
                code[0] = 1'b1;
                code[2] = 1'b1;
                code[8] = 1'b1;
                code[11] = 1'b1;
                code[15] = 1'b1;
                code[18] = 1'b1;
                code[21] = 1'b1;
                code[24] = 1'b1;
                code[25] = 1'b1;
            end
            default: begin
                code[3] = 1'b1;
                code[4] = 1'b1;
                code[7] = 1'b1;
                code[10] = 1'b1;
                code[13] = 1'b1;
                code[16] = 1'b1;
                code[19] = 1'b1;
                code[23] = 1'b1;
                code[26] = 1'b1;
            end
        endcase
        return code;
    endfunction

    // bilinear weights 8 - g on tap 2 and g on tap 3
    function automatic logic [26:0] chroma_code(logic [2:0] fraction);
        logic [3:0]  near;
        logic [26:0] code;
        near = 4'd8 - {1'b0, fraction};
        code = '0;
        code[5] = (near[3:2] == 2'b01);
        code[6] = near[3];
        code[9] = (near[1:0] == 2'b11);
        code[12] = near[0];
        code[13] = (near[1:0] == 2'b10);
        code[14] = fraction[2];
        code[17] = (fraction[1:0] == 2'b11);
        code[20] = fraction[0];
        code[21] = (fraction[1:0] == 2'b10);
        return code;
    endfunction

    // A quarter position filters with the quarter taps in its own direction and the integer
    // taps in the other. Where both fractions are odd, both directions filter with the half
    // taps and the lane adds 64 times the nearest integer sample.
    function automatic logic [1:0] luma_kind(logic [1:0] along, logic across_odd);
        if (along == 2'd0) begin
            return INTEGER;
        end else if ((along == 2'd2) || across_odd) begin
            return HALF;
        end
        return along[1] ? QUARTER_RIGHT : QUARTER_LEFT;
    endfunction

    // {nearest sample from column 3, code}
    function automatic logic [27:0] h_select(logic chroma, logic [2:0] along, logic across_odd);
        if (chroma) begin
            return {1'b0, chroma_code(along)};
        end
        return {along[1:0] == 2'd3, luma_code(luma_kind(along[1:0], across_odd))};
    endfunction

    // {nearest sample from row 3, add it and shift by 7, shift by 10, code}
    function automatic logic [29:0] v_select(logic chroma, logic [2:0] along, logic across_odd);
        if (chroma) begin
            return {3'd0, chroma_code(along)};
        end
        return {along[1:0] == 2'd3, along[0] & across_odd, along[0] ^ across_odd,
                luma_code(luma_kind(along[1:0], across_odd))};
    endfunction

    // next macroblock
    logic       desc_full;
    logic       desc_res;
    logic [1:0] desc_lists;
    logic [5:0] desc_frac0;
    logic [5:0] desc_frac1;
    logic [6:0] desc_x;
    logic       desc_first;

    // macroblock in work
    logic       active;
    logic       cur_res;
    logic [1:0] cur_lists;
    logic [5:0] cur_frac0;
    logic [5:0] cur_frac1;
    logic [6:0] cur_x;
    logic       cur_sel;

    logic       start;
    logic       mb_done;
    logic [8:0] ring_filled;
    logic       bst_busy;

    assign md_ready = ~desc_full;
    assign start = ~active & desc_full & tb_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_full <= 1'b0;
            desc_res <= 1'b0;
            desc_lists <= '0;
            desc_frac0 <= '0;
            desc_frac1 <= '0;
            desc_x <= '0;
            desc_first <= 1'b0;
        end else if (md_valid && md_ready) begin
            desc_full <= 1'b1;
            desc_res <= (md_kind != 3'd1) && (md_kind != 3'd4);
            desc_lists <= md_use;
            desc_frac0 <= {md_mv0[14:12], md_mv0[2:0]};
            desc_frac1 <= {md_mv1[14:12], md_mv1[2:0]};
            desc_x <= md_x;
            desc_first <= (md_x == 7'd0) && (md_y == 6'd0);
        end else if (start) begin
            desc_full <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            cur_res <= 1'b0;
            cur_lists <= '0;
            cur_frac0 <= '0;
            cur_frac1 <= '0;
            cur_x <= '0;
            cur_sel <= 1'b1;
        end else if (start) begin
            active <= 1'b1;
            cur_res <= desc_res;
            cur_lists <= desc_lists;
            cur_frac0 <= desc_frac0;
            cur_frac1 <= desc_frac1;
            cur_x <= desc_x;
            cur_sel <= desc_first ? 1'b0 : ~cur_sel;
        end else if (mb_done) begin
            active <= 1'b0;
        end
    end

    // read sequencer
    logic       running;
    logic [1:0] comp;
    logic [2:0] strip;
    logic [4:0] row;
    logic [1:0] phase;

    logic       chroma;
    logic [3:0] first_column;
    logic [4:0] window_end;
    logic       straddle;
    logic       second_word;
    logic       last_strip;
    logic       last_row;
    logic       list;
    logic       part;
    logic       list_done;
    logic       row_done;
    logic       out_row;
    logic       dummy;
    logic [6:0] res_needed;
    logic       res_wait;
    logic       stall;
    logic       issue;
    logic [5:0] word;

    assign chroma = (comp != 2'd0);
    assign first_column = 4'(strip_start(chroma, strip));
    // The second word of a luma row holds columns 8 to 23, so a window that ends past column 15
    // reads that word alone where it starts at column 8 or later, and both words otherwise.
    assign window_end = {1'b0, first_column} + 5'(TAPS - 1);
    assign straddle = ~chroma & (window_end >= 5'd16) & ~first_column[3];
    assign last_strip = chroma ? (strip == 3'(CHROMA_STRIPS - 1)) : (strip == 3'(LUMA_STRIPS - 1));
    assign last_row = chroma ? (row == 5'd10) : (row == 5'd20);
    assign list = straddle ? phase[1] : phase[0];
    assign part = straddle & phase[0];
    assign second_word = ~chroma & (window_end >= 5'd16) & (part | ~straddle);
    assign list_done = ~straddle | phase[0];
    assign row_done = list & list_done;
    assign out_row = chroma ? (row >= 5'd3) : (row >= 5'd5);
    // two steps past chroma row 8 bring it to tap 3, without a read
    assign dummy = chroma & (row >= 5'd9);

    // residual words needed by the row this step completes
    always_comb begin
        if (!chroma) begin
            res_needed = {row - 5'd4, 2'b00};
        end else begin
            res_needed = {2'b10, comp[1], 4'd0} + {1'b0, row, 1'b0} - 7'd4;
        end
    end

    assign res_wait = cur_res & (ring_filled < {2'b00, res_needed});

    // reads wait before an output row while the filter owns the macro or the row's residual
    // words are missing, and before a boundary sample while the last store is still going out;
    // nothing after the reads can stall
    assign stall = (out_row & (~ufw_free[cur_sel] | res_wait)) | (bst_busy & (last_row | last_strip));
    assign issue = running & ~stall;

    always_comb begin
        if (!chroma) begin
            word = {row, second_word};
        end else if (comp[1]) begin
            word = 6'd51 + {1'b0, row};
        end else begin
            word = 6'd42 + {1'b0, row};
        end
    end

    assign tb_rd_en = issue & ~dummy & cur_lists[list];
    assign tb_rd_addr = {1'b0, list, word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            comp <= '0;
            strip <= '0;
            row <= '0;
            phase <= '0;
        end else if (start) begin
            running <= 1'b1;
            comp <= '0;
            strip <= '0;
            row <= '0;
            phase <= '0;
        end else if (issue) begin
            if (!row_done) begin
                phase <= phase + 2'd1;
            end else begin
                phase <= '0;
                if (!last_row) begin
                    row <= row + 5'd1;
                end else begin
                    row <= '0;
                    if (!last_strip) begin
                        strip <= strip + 3'd1;
                    end else begin
                        strip <= '0;
                        if (comp == 2'd2) begin
                            running <= 1'b0;
                        end else begin
                            comp <= comp + 2'd1;
                        end
                    end
                end
            end
        end
    end

    // step tokens
    logic       tk1_read;
    logic [3:0] tk1_base;
    logic [3:0] tk1_start;
    logic       tk1_straddle;
    logic       tk1_part;
    logic       tk1_list;
    logic       tk1_chroma;
    logic       tk1_step;
    logic       tk1_out;
    logic       tk1_last;

    logic       tk2_read;
    logic [3:0] tk2_base;
    logic [3:0] tk2_start;
    logic       tk2_straddle;
    logic       tk2_part;
    logic       tk2_list;
    logic       tk2_chroma;
    logic       tk2_step;
    logic       tk2_out;
    logic       tk2_last;

    logic       tk3_list;
    logic       tk3_chroma;
    logic       tk3_step;
    logic       tk3_out;
    logic       tk4_list;
    logic       tk4_chroma;
    logic       tk4_step;
    logic       tk4_out;
    logic       tk5_step;
    logic       tk5_out;
    logic       tk6_step;
    logic       tk6_out;
    logic       tk7_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tk1_read <= 1'b0;
            tk1_base <= '0;
            tk1_start <= '0;
            tk1_straddle <= 1'b0;
            tk1_part <= 1'b0;
            tk1_list <= 1'b0;
            tk1_chroma <= 1'b0;
            tk1_step <= 1'b0;
            tk1_out <= 1'b0;
            tk1_last <= 1'b0;
            tk2_read <= 1'b0;
            tk2_base <= '0;
            tk2_start <= '0;
            tk2_straddle <= 1'b0;
            tk2_part <= 1'b0;
            tk2_list <= 1'b0;
            tk2_chroma <= 1'b0;
            tk2_step <= 1'b0;
            tk2_out <= 1'b0;
            tk2_last <= 1'b0;
            tk3_list <= 1'b0;
            tk3_chroma <= 1'b0;
            tk3_step <= 1'b0;
            tk3_out <= 1'b0;
            tb_release <= 1'b0;
            tk4_list <= 1'b0;
            tk4_chroma <= 1'b0;
            tk4_step <= 1'b0;
            tk4_out <= 1'b0;
            tk5_step <= 1'b0;
            tk5_out <= 1'b0;
            tk6_step <= 1'b0;
            tk6_out <= 1'b0;
            tk7_out <= 1'b0;
        end else begin
            tk1_read <= tb_rd_en;
            if (chroma) begin
                tk1_base <= first_column - 4'd2;
            end else if (second_word) begin
                tk1_base <= first_column + 4'd8;
            end else begin
                tk1_base <= first_column;
            end
            tk1_start <= first_column;
            tk1_straddle <= straddle;
            tk1_part <= part;
            tk1_list <= list;
            tk1_chroma <= chroma;
            tk1_step <= issue & list_done;
            tk1_out <= issue & row_done & out_row;
            tk1_last <= issue & row_done & last_row & last_strip & comp[1];
            tk2_read <= tk1_read;
            tk2_base <= tk1_base;
            tk2_start <= tk1_start;
            tk2_straddle <= tk1_straddle;
            tk2_part <= tk1_part;
            tk2_list <= tk1_list;
            tk2_chroma <= tk1_chroma;
            tk2_step <= tk1_step;
            tk2_out <= tk1_out;
            tk2_last <= tk1_last;
            tk3_list <= tk2_list;
            tk3_chroma <= tk2_chroma;
            tk3_step <= tk2_step;
            tk3_out <= tk2_out;
            // the bank's last data is in the window by now
            tb_release <= tk2_last;
            tk4_list <= tk3_list;
            tk4_chroma <= tk3_chroma;
            tk4_step <= tk3_step;
            tk4_out <= tk3_out;
            tk5_step <= tk4_step;
            tk5_out <= tk4_out;
            tk6_step <= tk5_step;
            tk6_out <= tk5_out;
            tk7_out <= tk6_out;
        end
    end

    // filter codes, a cycle ahead of their stage
    logic [27:0] h_taps;
    logic [29:0] v_taps;
    logic [1:0]  pel_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_taps <= '0;
            v_taps <= '0;
            pel_shift <= '0;
        end else begin
            h_taps <= h_select(tk2_chroma, tk2_list ? cur_frac1[2:0] : cur_frac0[2:0],
                               tk2_list ? cur_frac1[3] : cur_frac0[3]);
            v_taps <= v_select(tk4_chroma, tk4_list ? cur_frac1[5:3] : cur_frac0[5:3],
                               tk4_list ? cur_frac1[0] : cur_frac0[0]);
            pel_shift <= v_taps[28:27];
        end
    end

    // strip window, filled from two reads where the strip straddles the row's words
    logic [255:0]      doubled;
    logic [8*TAPS-1:0] rotated;
    logic [7:0]        window [TAPS];
    logic [TAPS-1:0]   window_enable;

    assign doubled = {tb_rd_data, tb_rd_data};
    assign rotated = doubled[{1'b0, tk2_base, 3'b000} +: 8 * TAPS];

    for (genvar t = 0; t < TAPS; t++) begin : g_window
        logic       upper;
        logic       sample_clk;
        logic [7:0] sample;

        assign upper = ({1'b0, tk2_start} + 5'(t)) >= 5'd16;
        assign window_enable[t] = tk2_read & (~tk2_straddle | (tk2_part == upper));

        vdec_clkgate u_window_gate (
            .clk         (clk),
            .enable      (window_enable[t]),
            .test_enable (scan_en),
            .gated_clk   (sample_clk)
        );

        always_ff @(posedge sample_clk or negedge rst_n) begin
            if (!rst_n) begin
                sample <= '0;
            end else begin
                sample <= rotated[8 * t +: 8];
            end
        end

        assign window[t] = sample;
    end

    // lanes
    logic clk_part;
    logic clk_chain;
    logic clk_sum;
    logic clk_pel;
    logic clk_pred;
    logic [7:0] pred [WIDTH];

    vdec_clkgate u_part_gate (
        .clk         (clk),
        .enable      (tk3_step),
        .test_enable (scan_en),
        .gated_clk   (clk_part)
    );

    vdec_clkgate u_chain_gate (
        .clk         (clk),
        .enable      (tk4_step),
        .test_enable (scan_en),
        .gated_clk   (clk_chain)
    );

    vdec_clkgate u_sum_gate (
        .clk         (clk),
        .enable      (tk5_step),
        .test_enable (scan_en),
        .gated_clk   (clk_sum)
    );

    vdec_clkgate u_pel_gate (
        .clk         (clk),
        .enable      (tk6_step),
        .test_enable (scan_en),
        .gated_clk   (clk_pel)
    );

    vdec_clkgate u_pred_gate (
        .clk         (clk),
        .enable      (tk7_out),
        .test_enable (scan_en),
        .gated_clk   (clk_pred)
    );

    for (genvar k = 0; k < WIDTH; k++) begin : g_lane
        vdec_interp_lane u_lane (
            .rst_n     (rst_n),
            .clk_part  (clk_part),
            .clk_chain (clk_chain),
            .clk_sum   (clk_sum),
            .clk_pel   (clk_pel),
            .clk_pred  (clk_pred),
            .window    ({window[k + 5], window[k + 4], window[k + 3],
                            window[k + 2], window[k + 1], window[k]}),
            .h_code    (h_taps),
            .v_code    (v_taps),
            .pel_shift (pel_shift),
            .lists     (cur_lists),
            .pred      (pred[k])
        );
    end

    // output sequencer
    logic [1:0] out_comp;
    logic [2:0] out_strip;
    logic [3:0] out_row_index;
    logic       out_chroma;
    logic [4:0] out_first;
    logic [2:0] out_end;
    logic [1:0] out_words;
    logic [6:0] out_word;
    logic       out_last_row;
    logic       out_last_strip;

    assign out_chroma = (out_comp != 2'd0);
    assign out_first = strip_start(out_chroma, out_strip);
    assign out_end = 3'(strip_end(out_chroma, out_strip) >> 2);
    assign out_words = 2'(out_end - out_first[4:2]);
    assign out_word = out_chroma ? {1'b1, 1'b0, out_comp[1], out_row_index[2:0], out_first[2]}
                                 : {1'b0, out_row_index, out_first[3:2]};
    assign out_last_row = out_chroma ? (out_row_index == 4'd7) : (out_row_index == 4'd15);
    assign out_last_strip = out_chroma ? (out_strip == 3'(CHROMA_STRIPS - 1))
                                       : (out_strip == 3'(LUMA_STRIPS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_comp <= '0;
            out_strip <= '0;
            out_row_index <= '0;
        end else if (start) begin
            out_comp <= '0;
            out_strip <= '0;
            out_row_index <= '0;
        end else if (tk6_out) begin
            if (!out_last_row) begin
                out_row_index <= out_row_index + 4'd1;
            end else begin
                out_row_index <= '0;
                if (!out_last_strip) begin
                    out_strip <= out_strip + 3'd1;
                end else begin
                    out_strip <= '0;
                    out_comp <= out_comp + 2'd1;
                end
            end
        end
    end

    // output row stages
    logic       o7_valid;
    logic [1:0] o7_words;
    logic [6:0] o7_word;
    logic [1:0] o7_held;
    logic       o8_valid;
    logic [1:0] o8_words;
    logic [6:0] o8_word;
    logic [1:0] o8_held;
    logic       o9_second;
    logic [6:0] o9_word;
    logic       o8_second;
    logic [1:0] o8_word_held;
    logic       o9_take_held [4];
    logic [3:0] o9_lane_index [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            o7_valid <= 1'b0;
            o7_words <= '0;
            o7_word <= '0;
            o7_held <= '0;
            o8_valid <= 1'b0;
            o8_words <= '0;
            o8_word <= '0;
            o8_held <= '0;
            o9_second <= 1'b0;
            o9_word <= '0;
            for (int q = 0; q < 4; q++) begin
                o9_take_held[q] <= 1'b0;
                o9_lane_index[q] <= 4'(q);
            end
        end else begin
            o7_valid <= tk6_out;
            o7_words <= out_words;
            o7_word <= out_word;
            o7_held <= out_first[1:0];
            o8_valid <= o7_valid;
            o8_words <= o7_words;
            o8_word <= o7_word;
            o8_held <= o7_held;
            o9_second <= o8_second;
            o9_word <= o8_word;
            for (int q = 0; q < 4; q++) begin
                o9_take_held[q] <= {1'b0, o8_second, 2'(q)} < {2'b00, o8_word_held};
                o9_lane_index[q] <= {1'b0, o8_second, 2'(q)} - {2'b00, o8_word_held};
            end
        end
    end

    // the source of each sample of the next write is chosen a cycle ahead, which keeps the
    // held-sample count off the residual add
    assign o8_second = o8_valid & (o8_words == 2'd2);
    assign o8_word_held = o8_second ? o8_held : o7_held;

    // residual reads
    logic       res_read_first;
    logic       res_read_second;
    logic       res_read;
    logic [6:0] res_offset;

    assign res_read_first = tk6_out & (out_words != 2'd0) & cur_res;
    assign res_read_second = o7_valid & (o7_words == 2'd2) & cur_res;
    assign res_read = res_read_first | res_read_second;
    assign res_offset = res_read_second ? o7_word + 7'd1 : out_word;

    // output row: samples left by the previous strip, then the lanes
    logic [7:0] lane_row [16];
    logic [7:0] held [2];

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            lane_row[j] = (j < WIDTH) ? pred[j % WIDTH] : 8'd0;
        end
    end

    function automatic logic [7:0] row_sample(logic [1:0] held_count, logic [3:0] position);
        logic [3:0] index;
        if (position < {2'b00, held_count}) begin
            return held[position[0]];
        end
        index = position - {2'b00, held_count};
        return lane_row[index];
    endfunction

    if (HELD > 0) begin : g_held
        logic        spill_clk;
        logic [15:0] spill [16];

        vdec_clkgate u_spill_gate (
            .clk         (clk),
            .enable      (o8_valid),
            .test_enable (scan_en),
            .gated_clk   (spill_clk)
        );

        // one entry a row, taken back by the next strip 16 luma or 8 chroma rows later
        always_ff @(posedge spill_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int i = 0; i < 16; i++) begin
                    spill[i] <= '0;
                end
            end else begin
                for (int q = 0; q < 2; q++) begin
                    spill[0][8 * q +: 8] <= row_sample(o8_held, {o8_words, 1'b0, q[0]});
                end
                for (int i = 1; i < 16; i++) begin
                    spill[i] <= spill[i - 1];
                end
            end
        end

        assign held[0] = o8_word[6] ? spill[7][7:0] : spill[15][7:0];
        assign held[1] = o8_word[6] ? spill[7][15:8] : spill[15][15:8];
    end else begin : g_no_held
        assign held[0] = 8'd0;
        assign held[1] = 8'd0;
    end

    // residual add and clip
    logic        second;
    logic        write;
    logic [47:0] res_dout;
    logic [47:0] residual;
    logic [31:0] recon;

    assign second = o9_second;
    assign write = second | (o8_valid & (o8_words != 2'd0));
    assign residual = cur_res ? res_dout : 48'd0;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            logic [7:0]  sample;
            logic [12:0] total;
            sample = o9_take_held[q] ? held[q[0]] : lane_row[o9_lane_index[q]];
            total = {5'd0, sample} + {residual[12 * q + 11], residual[12 * q +: 12]};
            if (total[12]) begin
                recon[8 * q +: 8] = 8'd0;
            end else if (total[11:8] != 4'd0) begin
                recon[8 * q +: 8] = 8'd255;
            end else begin
                recon[8 * q +: 8] = total[7:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ufw_en <= 1'b0;
            ufw_addr <= '0;
            ufw_data <= '0;
            ufw_done <= 1'b0;
        end else begin
            ufw_en <= write;
            ufw_addr <= {1'b0, second ? o9_word + 7'd1 : o8_word};
            ufw_data <= recon;
            ufw_done <= mb_done;
        end
    end

    assign ufw_sel = cur_sel;

    // Cr word 95 is written last
    assign mb_done = ufw_en & (ufw_addr == 8'd95);

    // boundary store
    vdec_interp_bst u_bst (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .capture      (ufw_en),
        .capture_word (ufw_addr[6:0]),
        .capture_data (ufw_data),
        .start        (mb_done),
        .start_x      (cur_x),
        .busy         (bst_busy),
        .bst_valid    (bst_valid),
        .bst_ready    (bst_ready),
        .bst_data     (bst_data)
    );

    // residual ring, written from a four-word queue in cycles without a read
    logic [8:0]  ring_base;
    logic [8:0]  ring_write;
    logic [8:0]  ring_taken;
    logic [8:0]  ring_held;
    logic [2:0]  queue_count;
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [47:0] queue [4];
    logic [3:0]  queue_clk;
    logic        push;
    logic        pop;

    assign ring_filled = ring_write - ring_base;
    assign ring_held = ring_taken - ring_base;
    assign rsw_ready = ~queue_count[2] & (ring_held != 9'd256);
    assign push = rsw_valid & rsw_ready;
    assign pop = (queue_count != 3'd0) & ~res_read;

    for (genvar e = 0; e < 4; e++) begin : g_queue
        vdec_clkgate u_queue_gate (
            .clk         (clk),
            .enable      (push & (queue_tail == e)),
            .test_enable (scan_en),
            .gated_clk   (queue_clk[e])
        );

        always_ff @(posedge queue_clk[e] or negedge rst_n) begin
            if (!rst_n) begin
                queue[e] <= '0;
            end else begin
                queue[e] <= rsw_data;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_base <= '0;
            ring_write <= '0;
            ring_taken <= '0;
            queue_count <= '0;
            queue_head <= '0;
            queue_tail <= '0;
        end else begin
            if (mb_done && cur_res) begin
                ring_base <= ring_base + 9'd96;
            end
            if (pop) begin
                ring_write <= ring_write + 9'd1;
                queue_head <= queue_head + 2'd1;
            end
            if (push) begin
                ring_taken <= ring_taken + 9'd1;
                queue_tail <= queue_tail + 2'd1;
            end
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
        end
    end

    vdec_sram #(.BITS(48), .GROUP(0)) u_res (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .men          (res_read | pop),
        .wen          (pop),
        .ren          (res_read),
        .addr         (res_read ? ring_base[7:0] + {1'b0, res_offset} : ring_write[7:0]),
        .din          (queue[queue_head]),
        .bm           ({48{1'b1}}),
        .dout         (res_dout),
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
        .bist_fail    (bist_fail)
    );

endmodule
