module vdec_interp_lane (
    input  logic        rst_n,
    input  logic        clk_part,
    input  logic        clk_chain,
    input  logic        clk_sum,
    input  logic        clk_pel,
    input  logic        clk_pred,

    input  logic [47:0] window,
    input  logic [27:0] h_code,
    input  logic [29:0] v_code,
    input  logic [1:0]  pel_shift,
    input  logic [1:0]  lists,

    output logic [7:0]  pred
);

    // Each tap adds up to three shifted copies of its operand, each chosen by a one-hot field of
    // the code, and a subtracted copy is inverted with its one in the bias. Code fields: tap 0
    // -1 (0); tap 1 -1, -2, -8 (3:1) and +1 (4); tap 2 4, 8, 32, 64 (8:5), 2, 8, 32 (11:9) and 1,
    // 2 (13:12); tap 3 4, 32, 64 (16:14), 2, 8, 32 (19:17) and 1, 2 (21:20); tap 4 -1, -2, -8
    // (24:22) and +1 (25); tap 5 -1 (26).
    function automatic logic [19:0] pick(logic [19:0] x, logic [3:0] select, logic [11:0] shifts,
                                         logic negative);
        logic [19:0] sum;
        sum = '0;
        for (int s = 0; s < 4; s++) begin
            sum = sum | ({20{select[s]}} & ((x << shifts[3 * s +: 3]) ^ {20{negative}}));
        end
        return sum;
    endfunction

    // taps 0 to 2 (first) or taps 5 to 3, the outer tap first
    function automatic logic [19:0] half_filter(logic first, logic [19:0] outer, logic [19:0] inner,
                                                logic [19:0] major, logic [26:0] code, logic [19:0] bias);
        logic [2:0]  inner_minus;
        logic        inner_plus;
        logic        outer_minus;
        logic [3:0]  major_select;
        logic [2:0]  middle_select;
        logic [1:0]  minor_select;
        logic [19:0] inversions;
        if (first) begin
            outer_minus = code[0];
            inner_minus = code[3:1];
            inner_plus = code[4];
            major_select = code[8:5];
            middle_select = code[11:9];
            minor_select = code[13:12];
        end else begin
            outer_minus = code[26];
            inner_minus = code[24:22];
            inner_plus = code[25];
            major_select = {code[16:15], 1'b0, code[14]};
            middle_select = code[19:17];
            minor_select = code[21:20];
        end
        inversions = {18'd0, 1'b0, outer_minus} + {18'd0, 1'b0, inner_minus != 3'd0};
        return pick(outer, {3'd0, outer_minus}, 12'd0, 1'b1)
               + pick(inner, {1'b0, inner_minus}, {3'd0, 3'd3, 3'd1, 3'd0}, 1'b1)
               + pick(inner, {3'd0, inner_plus}, 12'd0, 1'b0)
               + pick(major, major_select, {3'd6, 3'd5, 3'd3, 3'd2}, 1'b0)
               + pick(major, {1'b0, middle_select}, {3'd0, 3'd5, 3'd3, 3'd1}, 1'b0)
               + pick(major, {2'd0, minor_select}, {6'd0, 3'd1, 3'd0}, 1'b0)
               + (bias | inversions);
    endfunction

    // horizontal filter in two halves, added on the way into the chain
    logic [16:0] h_left;
    logic [16:0] h_right;
    logic [7:0]  nearest;

    always_ff @(posedge clk_part or negedge rst_n) begin
        if (!rst_n) begin
            h_left <= '0;
            h_right <= '0;
            nearest <= '0;
        end else begin
            h_left <= 17'(half_filter(1'b1, {12'd0, window[7:0]}, {12'd0, window[15:8]},
                                      {12'd0, window[23:16]}, h_code[26:0], 20'd0));
            h_right <= 17'(half_filter(1'b0, {12'd0, window[47:40]}, {12'd0, window[39:32]},
                                       {12'd0, window[31:24]}, h_code[26:0], 20'd0));
            nearest <= h_code[27] ? window[31:24] : window[23:16];
        end
    end

    // rows of the two lists alternate, so a list sits on every other entry; the integer sample
    // that the e, g, p and r positions add rides along
    logic [16:0] chain [11];
    logic [7:0]  sample [7];

    always_ff @(posedge clk_chain or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 11; i++) begin
                chain[i] <= '0;
            end
            for (int i = 0; i < 7; i++) begin
                sample[i] <= '0;
            end
        end else begin
            chain[0] <= h_left + h_right;
            for (int i = 1; i < 11; i++) begin
                chain[i] <= chain[i - 1];
            end
            sample[0] <= nearest;
            for (int i = 1; i < 7; i++) begin
                sample[i] <= sample[i - 1];
            end
        end
    end

    // vertical filter in two halves, the rounding term in the first; bit 28 adds 64 times the
    // integer sample of tap row 3 (bit 29 set) or 2
    function automatic logic [19:0] widen(logic [16:0] x);
        return {{3{x[16]}}, x};
    endfunction

    logic [19:0] round;
    logic [7:0]  corner;
    logic [19:0] v_top;
    logic [19:0] v_bottom;

    assign round = {10'd0, v_code[27], 2'd0, v_code[28], ~v_code[28] & ~v_code[27], 5'd0};
    assign corner = v_code[29] ? sample[4] : sample[6];

    always_ff @(posedge clk_sum or negedge rst_n) begin
        if (!rst_n) begin
            v_top <= '0;
            v_bottom <= '0;
        end else begin
            v_top <= half_filter(1'b1, widen(chain[10]), widen(chain[8]), widen(chain[6]),
                                 v_code[26:0], round);
            v_bottom <= half_filter(1'b0, widen(chain[0]), widen(chain[2]), widen(chain[4]),
                                    v_code[26:0], {6'd0, corner & {8{v_code[28]}}, 6'd0});
        end
    end

    // sum, shift by 6, 7 (pel_shift[1]) or 10 (pel_shift[0]) and clip
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] v_total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  pel;
    logic [7:0]  pel_prev;
    logic [7:0]  pel_next;
    logic        high;

    assign v_total = v_top + v_bottom;

    always_comb begin
        if (pel_shift[0]) begin
            high = v_total[18];
            pel_next = v_total[17:10];
        end else if (pel_shift[1]) begin
            high = v_total[18:15] != 4'd0;
            pel_next = v_total[14:7];
        end else begin
            high = v_total[18:14] != 5'd0;
            pel_next = v_total[13:6];
        end
        if (v_total[19]) begin
            pel_next = 8'd0;
        end else if (high) begin
            pel_next = 8'd255;
        end
    end

    always_ff @(posedge clk_pel or negedge rst_n) begin
        if (!rst_n) begin
            pel <= '0;
            pel_prev <= '0;
        end else begin
            pel <= pel_next;
            pel_prev <= pel;
        end
    end

    // list 0 is a step ahead of list 1; a single list is averaged with itself
    logic [7:0] first;
    logic [7:0] second;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] average;
    /* verilator lint_on UNUSEDSIGNAL */

    assign first = lists[0] ? pel_prev : pel;
    assign second = lists[1] ? pel : pel_prev;
    assign average = {1'b0, first} + {1'b0, second} + 9'd1;

    always_ff @(posedge clk_pred or negedge rst_n) begin
        if (!rst_n) begin
            pred <= '0;
        end else begin
            pred <= (lists != 2'b00) ? average[8:1] : 8'd0;
        end
    end

endmodule
