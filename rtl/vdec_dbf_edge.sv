module vdec_dbf_edge (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [7:0] in_p2,
    input  logic [7:0] in_p1,
    input  logic [7:0] in_p0,
    input  logic [7:0] in_q0,
    input  logic [7:0] in_q1,
    input  logic [7:0] in_q2,
    input  logic [1:0] in_strength,
    input  logic       in_luma,
    input  logic [6:0] in_alpha,
    input  logic [4:0] in_beta,
    input  logic [2:0] in_clip,

    output logic [7:0] out_p1,
    output logic [7:0] out_p0,
    output logic [7:0] out_q0,
    output logic [7:0] out_q1
);

    function automatic logic [7:0] abs_diff(input logic [7:0] a, input logic [7:0] b);
        abs_diff = (a > b) ? (a - b) : (b - a);
    endfunction

    function automatic logic [7:0] clip_pixel(input logic signed [10:0] value);
        if (value < 0) begin
            clip_pixel = 8'd0;
        end else if (value > 11'sd255) begin
            clip_pixel = 8'd255;
        end else begin
            clip_pixel = value[7:0];
        end
    endfunction

    function automatic logic signed [3:0] clip_delta(input logic signed [11:0] value, input logic [2:0] limit);
        logic signed [11:0] shifted;
        logic signed [11:0] bound;
        shifted = value >>> 3;
        bound = {9'd0, limit};
        if (shifted > bound) begin
            clip_delta = bound[3:0];
        end else if (shifted < -bound) begin
            clip_delta = 4'(-bound);
        end else begin
            clip_delta = shifted[3:0];
        end
    endfunction

    // line register
    logic [7:0] p2;
    logic [7:0] p1;
    logic [7:0] p0;
    logic [7:0] q0;
    logic [7:0] q1;
    logic [7:0] q2;
    logic [1:0] strength;
    logic       luma;
    logic [6:0] alpha;
    logic [4:0] beta;
    logic [2:0] clip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2 <= '0;
            p1 <= '0;
            p0 <= '0;
            q0 <= '0;
            q1 <= '0;
            q2 <= '0;
            strength <= '0;
            luma <= 1'b0;
            alpha <= '0;
            beta <= '0;
            clip <= '0;
        end else begin
            p2 <= in_p2;
            p1 <= in_p1;
            p0 <= in_p0;
            q0 <= in_q0;
            q1 <= in_q1;
            q2 <= in_q2;
            strength <= in_strength;
            luma <= in_luma;
            alpha <= in_alpha;
            beta <= in_beta;
            clip <= in_clip;
        end
    end

    // stage 1: decisions, strength-2 values and the first strength-1 delta
    logic [7:0]         diff_pq;
    logic [7:0]         diff_p;
    logic [7:0]         diff_q;
    logic [7:0]         diff_p2;
    logic [7:0]         diff_q2;
    logic               enable;
    logic               near_edge;
    logic               p_smooth;
    logic               q_smooth;
    logic [7:0]         p0_strong;
    logic [7:0]         p0_q0_sum;
    logic [7:0]         p0_weak;
    logic [7:0]         q0_strong;
    logic [7:0]         q0_p0_sum;
    logic [7:0]         q0_weak;
    logic signed [11:0] delta_sum;
    logic signed [11:0] p_base;
    logic signed [11:0] q_base;
    logic [7:0]         next_p1;
    logic [7:0]         next_p0;
    logic [7:0]         next_q0;
    logic [7:0]         next_q1;

    assign diff_pq = abs_diff(p0, q0);
    assign diff_p = abs_diff(p1, p0);
    assign diff_q = abs_diff(q1, q0);
    assign diff_p2 = abs_diff(p2, p0);
    assign diff_q2 = abs_diff(q2, q0);

    assign enable = (strength != 2'd0) && (diff_pq < {1'b0, alpha}) && (diff_p < {3'd0, beta}) && (diff_q < {3'd0, beta});
    assign near_edge = diff_pq < ({3'd0, alpha[6:2]} + 8'd2);
    assign p_smooth = diff_p2 < {3'd0, beta};
    assign q_smooth = diff_q2 < {3'd0, beta};

    assign p0_strong = 8'((11'(p2) + 11'({p1, 1'b0}) + 11'({p0, 1'b0}) + 11'({q0, 1'b0}) + 11'(q1) + 11'd4) >> 3);
    assign q0_strong = 8'((11'(q2) + 11'({q1, 1'b0}) + 11'({q0, 1'b0}) + 11'({p0, 1'b0}) + 11'(p1) + 11'd4) >> 3);

    // chroma shares these trees: p1 + 2 p0 + q0 and 2 p1 + p0 + q0
    assign p0_q0_sum = 8'((10'(luma ? p2 : p0) + 10'(p1) + 10'(p0) + 10'(q0) + 10'd2) >> 2);
    assign q0_p0_sum = 8'((10'(luma ? q2 : q0) + 10'(q1) + 10'(q0) + 10'(p0) + 10'd2) >> 2);
    assign p0_weak = 8'((10'({p1, 1'b0}) + 10'(p0) + 10'(luma ? q1 : q0) + 10'd2) >> 2);
    assign q0_weak = 8'((10'({q1, 1'b0}) + 10'(q0) + 10'(luma ? p1 : p0) + 10'd2) >> 2);

    assign delta_sum = 12'sd3 * (12'($signed({1'b0, q0})) - 12'($signed({1'b0, p0}))) + 12'($signed({1'b0, p1})) - 12'($signed({1'b0, q1})) + 12'sd4;
    assign p_base = 12'sd3 * (12'($signed({1'b0, p0})) - 12'($signed({1'b0, p1}))) + 12'($signed({1'b0, p2})) - 12'($signed({1'b0, q0})) + 12'sd4;
    assign q_base = 12'sd3 * (12'($signed({1'b0, q0})) - 12'($signed({1'b0, q1}))) + 12'($signed({1'b0, q2})) - 12'($signed({1'b0, p0})) + 12'sd4;

    always_comb begin
        next_p1 = p1;
        next_p0 = p0;
        next_q0 = q0;
        next_q1 = q1;
        if (enable && strength[1]) begin
            if (luma) begin
                if (p_smooth && near_edge) begin
                    next_p0 = p0_strong;
                    next_p1 = p0_q0_sum;
                end else begin
                    next_p0 = p0_weak;
                end
                if (q_smooth && near_edge) begin
                    next_q0 = q0_strong;
                    next_q1 = q0_p0_sum;
                end else begin
                    next_q0 = q0_weak;
                end
            end else begin
                next_p0 = p_smooth ? p0_q0_sum : p0_weak;
                next_q0 = q_smooth ? q0_p0_sum : q0_weak;
            end
        end
    end

    logic               s1_final;
    logic               s1_luma;
    logic               s1_p_smooth;
    logic               s1_q_smooth;
    logic [2:0]         s1_clip;
    logic [7:0]         s1_p1;
    logic [7:0]         s1_p0;
    logic [7:0]         s1_q0;
    logic [7:0]         s1_q1;
    logic signed [3:0]  s1_delta;
    logic signed [11:0] s1_p_base;
    logic signed [11:0] s1_q_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_final <= 1'b1;
            s1_luma <= 1'b0;
            s1_p_smooth <= 1'b0;
            s1_q_smooth <= 1'b0;
            s1_clip <= '0;
            s1_p1 <= '0;
            s1_p0 <= '0;
            s1_q0 <= '0;
            s1_q1 <= '0;
            s1_delta <= '0;
            s1_p_base <= '0;
            s1_q_base <= '0;
        end else begin
            s1_final <= !enable || strength[1];
            s1_luma <= luma;
            s1_p_smooth <= p_smooth;
            s1_q_smooth <= q_smooth;
            s1_clip <= clip;
            s1_p1 <= next_p1;
            s1_p0 <= next_p0;
            s1_q0 <= next_q0;
            s1_q1 <= next_q1;
            s1_delta <= clip_delta(delta_sum, clip);
            s1_p_base <= p_base;
            s1_q_base <= q_base;
        end
    end

    // stage 2: strength-1 p0 and q0, and the sums for p1 and q1
    logic signed [10:0] p0_moved;
    logic signed [10:0] q0_moved;
    logic [7:0]         p0_new;
    logic [7:0]         q0_new;
    logic signed [4:0]  p0_step;
    logic signed [4:0]  q0_step;
    logic signed [11:0] p1_sum;
    logic signed [11:0] q1_sum;

    assign p0_moved = 11'($signed({1'b0, s1_p0})) + 11'(s1_delta);
    assign q0_moved = 11'($signed({1'b0, s1_q0})) - 11'(s1_delta);
    assign p0_new = clip_pixel(p0_moved);
    assign q0_new = clip_pixel(q0_moved);

    // effective moves after the clip, at most 6 in size: a clip only happens within 5 of either rail, so the
    // move is then read from the low bits of the sample instead of a subtraction
    always_comb begin
        if (p0_moved < 0) begin
            p0_step = 5'd0 - {2'b00, s1_p0[2:0]};
        end else if (p0_moved > 11'sd255) begin
            p0_step = {2'b00, ~s1_p0[2:0]};
        end else begin
            p0_step = 5'(s1_delta);
        end
        if (q0_moved < 0) begin
            q0_step = {2'b00, s1_q0[2:0]};
        end else if (q0_moved > 11'sd255) begin
            q0_step = 5'd0 - {2'b00, ~s1_q0[2:0]};
        end else begin
            q0_step = 5'(s1_delta);
        end
    end

    assign p1_sum = s1_p_base + 12'(p0_step) * 12'sd3 + 12'(q0_step);
    assign q1_sum = s1_q_base - 12'(q0_step) * 12'sd3 - 12'(p0_step);

    logic               s2_final;
    logic               s2_luma;
    logic               s2_p_smooth;
    logic               s2_q_smooth;
    logic [2:0]         s2_clip;
    logic [7:0]         s2_p1;
    logic [7:0]         s2_p0;
    logic [7:0]         s2_q0;
    logic [7:0]         s2_q1;
    logic signed [11:0] s2_p1_sum;
    logic signed [11:0] s2_q1_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_final <= 1'b1;
            s2_luma <= 1'b0;
            s2_p_smooth <= 1'b0;
            s2_q_smooth <= 1'b0;
            s2_clip <= '0;
            s2_p1 <= '0;
            s2_p0 <= '0;
            s2_q0 <= '0;
            s2_q1 <= '0;
            s2_p1_sum <= '0;
            s2_q1_sum <= '0;
        end else begin
            s2_final <= s1_final;
            s2_luma <= s1_luma;
            s2_p_smooth <= s1_p_smooth;
            s2_q_smooth <= s1_q_smooth;
            s2_clip <= s1_clip;
            s2_p1 <= s1_p1;
            s2_p0 <= s1_final ? s1_p0 : p0_new;
            s2_q0 <= s1_final ? s1_q0 : q0_new;
            s2_q1 <= s1_q1;
            s2_p1_sum <= p1_sum;
            s2_q1_sum <= q1_sum;
        end
    end

    // stage 3: strength-1 p1 and q1 for luma
    logic signed [3:0] p1_delta;
    logic signed [3:0] q1_delta;

    assign p1_delta = clip_delta(s2_p1_sum, s2_clip);
    assign q1_delta = clip_delta(s2_q1_sum, s2_clip);

    assign out_p0 = s2_p0;
    assign out_q0 = s2_q0;
    assign out_p1 = (!s2_final && s2_luma && s2_p_smooth) ? clip_pixel(11'($signed({1'b0, s2_p1})) + 11'(p1_delta)) : s2_p1;
    assign out_q1 = (!s2_final && s2_luma && s2_q_smooth) ? clip_pixel(11'($signed({1'b0, s2_q1})) + 11'(q1_delta)) : s2_q1;

endmodule
