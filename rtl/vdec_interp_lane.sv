module vdec_interp_lane (
    input  logic        rst_n,
    input  logic        clk_chain,
    input  logic        clk_sum,
    input  logic        clk_pel,
    input  logic        clk_pred,

    input  logic [31:0] window,
    input  logic [13:0] h_code,
    input  logic [13:0] v_code,
    input  logic [1:0]  lists,

    output logic [7:0]  pred
);

    // a tap is applied as 0, 4 or 8 times the sample plus -1, 0, 1 or 2 times it, two operands
    // a product; its code bits stand for 4, 8, 1, 2 and -1
    function automatic logic [15:0] coarse(logic [15:0] x, logic four, logic eight);
        return (four ? x << 2 : 16'd0) | (eight ? x << 3 : 16'd0);
    endfunction

    function automatic logic [15:0] fine(logic [15:0] x, logic one, logic two, logic minus);
        return (one ? x : 16'd0) | (two ? x << 1 : 16'd0) | (minus ? ~x : 16'd0);
    endfunction

    // c1 * a + c2 * b - neg * (edge0 + edge1); the code's constant adds one for each inverted
    // operand
    function automatic logic [15:0] filter(logic [15:0] edge0, logic [15:0] a, logic [15:0] b,
                                           logic [15:0] edge1, logic [13:0] code, logic [15:0] bias);
        logic [15:0] edges;
        edges = (code[10] ? ~edge0 : 16'd0) + (code[10] ? ~edge1 : 16'd0);
        return coarse(a, code[0], code[1]) + fine(a, code[2], code[3], code[4])
               + coarse(b, code[5], code[6]) + fine(b, code[7], code[8], code[9])
               + edges + (bias | {13'd0, code[13:11]});
    endfunction

    // horizontal filter
    logic [12:0] h_full;

    assign h_full = 13'(filter({8'd0, window[7:0]}, {8'd0, window[15:8]}, {8'd0, window[23:16]},
                           {8'd0, window[31:24]}, h_code, 16'd0));

    // rows of the two lists alternate, so a list sits on every other entry
    logic [12:0] chain [7];

    always_ff @(posedge clk_chain or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 7; i++) begin
                chain[i] <= '0;
            end
        end else begin
            chain[0] <= h_full;
            for (int i = 1; i < 7; i++) begin
                chain[i] <= chain[i - 1];
            end
        end
    end

    // vertical filter and rounding term
    logic [15:0] v_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] v_total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign v_next = filter({{3{chain[6][12]}}, chain[6]}, {{3{chain[4][12]}}, chain[4]},
                           {{3{chain[2][12]}}, chain[2]}, {{3{chain[0][12]}}, chain[0]},
                           v_code, 16'd32);

    always_ff @(posedge clk_sum or negedge rst_n) begin
        if (!rst_n) begin
            v_total <= '0;
        end else begin
            v_total <= v_next;
        end
    end

    // shift and clip
    logic [7:0] pel;
    logic [7:0] pel_prev;
    logic [7:0] pel_next;

    always_comb begin
        if (v_total[15]) begin
            pel_next = 8'd0;
        end else if (v_total[14]) begin
            pel_next = 8'd255;
        end else begin
            pel_next = v_total[13:6];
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
