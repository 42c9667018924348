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
    input  logic [3:0] in_clip,

    output logic [7:0] out_p1,
    output logic [7:0] out_p0,
    output logic [7:0] out_q0,
    output logic [7:0] out_q1
);

    // clip(0, 255, sample + delta) for a delta of at most 16 in size, which can only clip a sample whose upper
    // four bits are all 0 or all 1, so the clip is found from the low four bits
    function automatic logic [7:0] moved(input logic [7:0] sample, input logic signed [4:0] delta);
        logic signed [5:0] low;
        low = $signed({2'b00, sample[3:0]}) + 6'(delta);
        if ((sample[7:4] == 4'd0) && (low < 0)) begin
            moved = 8'd0;
        end else if ((sample[7:4] == 4'hf) && (low > 6'sd15)) begin
            moved = 8'd255;
        end else begin
            moved = sample + 8'(delta);
        end
    endfunction

    // sample moved by (sum >> 3) clipped to +-limit: the clip compares the unshifted sum against 8 limit, and
    // the three possible moves are formed beside it
    function automatic logic [7:0] limited_move(input logic [7:0] sample, input logic signed [9:0] sum,
                                                input logic [3:0] limit);
        logic signed [9:0] above;
        logic signed [9:0] below;
        above = sum - 10'($signed({3'd0, limit, 3'd0})) - 10'sd8;
        below = sum + 10'($signed({3'd0, limit, 3'd0}));
        if (above >= 0) begin
            limited_move = moved(sample, 5'($signed({1'b0, limit})));
        end else if (below < 0) begin
            limited_move = moved(sample, 5'(-$signed({1'b0, limit})));
        end else begin
            limited_move = moved(sample, 5'(sum >>> 3));
        end
    endfunction

    // line register
    logic [7:0] p2;
    logic [7:0] p1;
    logic [7:0] p0;
    logic [7:0] q0;
    logic [7:0] q1;
    logic [7:0] q2;
    logic [7:0] p0_n;
    logic [7:0] q0_n;
    logic [1:0] strength;
    logic       luma;
    logic [6:0] alpha;
    logic [4:0] beta;
    logic [3:0] clip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2 <= '0;
            p1 <= '0;
            p0 <= '0;
            q0 <= '0;
            q1 <= '0;
            q2 <= '0;
            p0_n <= '1;
            q0_n <= '1;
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
            p0_n <= ~in_p0;
            q0_n <= ~in_q0;
            strength <= in_strength;
            luma <= in_luma;
            alpha <= in_alpha;
            beta <= in_beta;
            clip <= in_clip;
        end
    end

    // stage 1: decisions, the first strength-1 delta and the bases of the second
    // The comparisons take |a - b| < t as two signed differences against t, so no absolute value is formed first.
    function automatic logic below(input logic [7:0] a, input logic [7:0] b, input logic [7:0] limit);
        logic signed [9:0] ahead;
        logic signed [9:0] behind;
        ahead = 10'(a) - 10'(b) - 10'(limit);
        behind = 10'(b) - 10'(a) - 10'(limit);
        below = (ahead < 0) && (behind < 0);
    endfunction

    logic               enable;
    logic               near_edge;
    logic               p_smooth;
    logic               q_smooth;
    logic               strength_two;
    logic signed [9:0]  delta_sum;
    logic signed [9:0]  delta_high;
    logic signed [9:0]  delta_low;
    logic signed [4:0]  delta;
    logic signed [4:0]  delta_negated;
    logic signed [9:0]  p_base;
    logic signed [9:0]  q_base;
    logic [7:0]         p0_sum;
    logic [7:0]         q0_sum;

    assign enable = (strength != 2'd0) && below(p0, q0, {1'b0, alpha}) && below(p1, p0, {3'd0, beta}) &&
                    below(q1, q0, {3'd0, beta});
    assign near_edge = below(p0, q0, {3'd0, alpha[6:2]} + 8'd2);
    assign p_smooth = below(p2, p0, {3'd0, beta});
    assign q_smooth = below(q2, q0, {3'd0, beta});
    assign strength_two = enable && strength[1];

    // p0 and q0 have inverted copies in the line register for the sums below, which splits the load of each
    // sample. The inversion keeps synthesis from merging a copy with its sample.
    assign p0_sum = ~p0_n;
    assign q0_sum = ~q0_n;

    // The strength-1 sums are used only on filtered lines, where |p0 - q0| < alpha and the other differences
    // are below beta, so they stay within 200 in size and are formed in 10 bits. The clip of the delta
    // compares the unshifted sum against 8 c, beside the sum itself.
    assign delta_sum = 10'sd3 * (10'($signed({1'b0, q0_sum})) - 10'($signed({1'b0, p0_sum}))) + 10'($signed({1'b0, p1})) - 10'($signed({1'b0, q1})) + 10'sd4;
    assign delta_high = 10'sd3 * (10'($signed({1'b0, q0_sum})) - 10'($signed({1'b0, p0_sum}))) + 10'($signed({1'b0, p1})) - 10'($signed({1'b0, q1})) - 10'($signed({3'd0, clip, 3'd0})) - 10'sd4;
    assign delta_low = 10'sd3 * (10'($signed({1'b0, q0_sum})) - 10'($signed({1'b0, p0_sum}))) + 10'($signed({1'b0, p1})) - 10'($signed({1'b0, q1})) + 10'($signed({3'd0, clip, 3'd0})) + 10'sd4;

    // the q side takes its own register of the negated delta, which halves the load on each
    always_comb begin
        if (delta_high >= 0) begin
            delta = 5'($signed({1'b0, clip}));
            delta_negated = 5'(-$signed({1'b0, clip}));
        end else if (delta_low < 0) begin
            delta = 5'(-$signed({1'b0, clip}));
            delta_negated = 5'($signed({1'b0, clip}));
        end else begin
            delta = 5'(delta_sum >>> 3);
            delta_negated = 5'(-(delta_sum >>> 3));
        end
    end

    // Q1 is q1 less the clipped (3 (q1 - Q0) + P0 - q2 + 4) >> 3, which equals q1 plus the clipped
    // (3 (Q0 - q1) + q2 - P0 + 3) >> 3, so the q base carries 3 and both sides use the same clip.
    assign p_base = 10'sd3 * (10'($signed({1'b0, p0_sum})) - 10'($signed({1'b0, p1}))) + 10'($signed({1'b0, p2})) - 10'($signed({1'b0, q0_sum})) + 10'sd4;
    assign q_base = 10'sd3 * (10'($signed({1'b0, q0_sum})) - 10'($signed({1'b0, q1}))) + 10'($signed({1'b0, q2})) - 10'($signed({1'b0, p0_sum})) + 10'sd3;

    logic               s1_final;
    logic               s1_luma;
    logic               s1_p_strong;
    logic               s1_p_weak;
    logic               s1_p1_strong;
    logic               s1_q_strong;
    logic               s1_q_weak;
    logic               s1_q1_strong;
    logic               s1_p_smooth;
    logic               s1_q_smooth;
    logic [3:0]         s1_clip;
    logic [7:0]         s1_p1;
    logic [7:0]         s1_p0;
    logic [7:0]         s1_q0;
    logic [7:0]         s1_q1;
    logic signed [4:0]  s1_delta;
    logic signed [4:0]  s1_q_delta;
    logic               s1_p_sign_n;
    logic               s1_q_sign_n;
    logic signed [9:0]  s1_p_base;
    logic signed [9:0]  s1_q_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_final <= 1'b1;
            s1_luma <= 1'b0;
            s1_p_strong <= 1'b0;
            s1_p_weak <= 1'b0;
            s1_p1_strong <= 1'b0;
            s1_q_strong <= 1'b0;
            s1_q_weak <= 1'b0;
            s1_q1_strong <= 1'b0;
            s1_p_smooth <= 1'b0;
            s1_q_smooth <= 1'b0;
            s1_clip <= '0;
            s1_p1 <= '0;
            s1_p0 <= '0;
            s1_q0 <= '0;
            s1_q1 <= '0;
            s1_delta <= '0;
            s1_q_delta <= '0;
            s1_p_sign_n <= 1'b1;
            s1_q_sign_n <= 1'b1;
            s1_p_base <= '0;
            s1_q_base <= '0;
        end else begin
            s1_final <= !enable || strength[1];
            s1_luma <= luma;
            s1_p_strong <= strength_two && p_smooth && near_edge;
            s1_p_weak <= strength_two && !(p_smooth && near_edge);
            s1_p1_strong <= strength_two && luma && p_smooth && near_edge;
            s1_q_strong <= strength_two && q_smooth && near_edge;
            s1_q_weak <= strength_two && !(q_smooth && near_edge);
            s1_q1_strong <= strength_two && luma && q_smooth && near_edge;
            s1_p_smooth <= p_smooth;
            s1_q_smooth <= q_smooth;
            s1_clip <= clip;
            s1_p1 <= p1;
            s1_p0 <= p0;
            s1_q0 <= q0;
            s1_q1 <= q1;
            s1_delta <= delta;
            s1_q_delta <= delta_negated;
            s1_p_sign_n <= !delta[4];
            s1_q_sign_n <= !delta_negated[4];
            s1_p_base <= p_base;
            s1_q_base <= q_base;
        end
    end

    // stage 2: strength-2 values
    logic [7:0] p0_strong;
    logic [7:0] p1_strong;
    logic [7:0] q0_strong;
    logic [7:0] q1_strong;
    logic [7:0] smooth_p1;
    logic [7:0] smooth_p0;
    logic [7:0] smooth_q0;
    logic [7:0] smooth_q1;

    // luma and chroma share the sums, and a weak p0 or q0 takes the value of a strong p1 or q1
    assign p0_strong = 8'((10'(s1_p1) + 10'({s1_p0, 1'b0}) + 10'(s1_q0) + 10'd2) >> 2);
    assign p1_strong = 8'((10'({s1_p1, 1'b0}) + 10'(s1_p0) + 10'(s1_q0) + 10'd2) >> 2);
    assign q0_strong = 8'((10'(s1_q1) + 10'({s1_q0, 1'b0}) + 10'(s1_p0) + 10'd2) >> 2);
    assign q1_strong = 8'((10'({s1_q1, 1'b0}) + 10'(s1_q0) + 10'(s1_p0) + 10'd2) >> 2);

    assign smooth_p1 = s1_p1_strong ? p1_strong : s1_p1;
    assign smooth_q1 = s1_q1_strong ? q1_strong : s1_q1;
    assign smooth_p0 = ({8{s1_p_strong}} & p0_strong) | ({8{s1_p_weak}} & p1_strong) |
                       ({8{!s1_p_strong && !s1_p_weak}} & s1_p0);
    assign smooth_q0 = ({8{s1_q_strong}} & q0_strong) | ({8{s1_q_weak}} & q1_strong) |
                       ({8{!s1_q_strong && !s1_q_weak}} & s1_q0);

    // stage 2: strength-1 p0 and q0, and the sums for p1 and q1
    logic [7:0]         p0_new;
    logic [7:0]         q0_new;
    logic signed [4:0]  p0_clip_step;
    logic signed [4:0]  q0_clip_step;
    logic signed [9:0]  p_delta_wide;
    logic signed [9:0]  q_delta_wide;
    logic signed [9:0]  p1_sum;
    logic signed [9:0]  q1_sum;

    // Effective moves after the clip, at most 9 in size. A move of at most 16 can only clip a sample whose upper
    // four bits are all 0 or all 1, so the clip is found from the low four bits, and the move is then read from
    // them as well instead of from the full sum.
    logic signed [5:0] p0_low_moved;
    logic signed [5:0] q0_low_moved;
    logic              p0_under;
    logic              p0_over;
    logic              q0_under;
    logic              q0_over;

    assign p0_low_moved = $signed({2'b00, s1_p0[3:0]}) + 6'(s1_delta);
    assign q0_low_moved = $signed({2'b00, s1_q0[3:0]}) + 6'(s1_q_delta);
    assign p0_under = (s1_p0[7:4] == 4'd0) && (p0_low_moved < 0);
    assign p0_over = (s1_p0[7:4] == 4'hf) && (p0_low_moved > 6'sd15);
    assign q0_under = (s1_q0[7:4] == 4'd0) && (q0_low_moved < 0);
    assign q0_over = (s1_q0[7:4] == 4'hf) && (q0_low_moved > 6'sd15);

    assign p0_new = p0_under ? 8'd0 : (p0_over ? 8'd255 : s1_p0 + 8'(s1_delta));
    assign q0_new = q0_under ? 8'd0 : (q0_over ? 8'd255 : s1_q0 + 8'(s1_q_delta));

    // a negative delta can only clip p0 at 0 and q0 at 255, a positive one p0 at 255 and q0 at 0
    assign p0_clip_step = s1_delta[4] ? 5'd0 - {1'b0, s1_p0[3:0]} : {1'b0, ~s1_p0[3:0]};
    assign q0_clip_step = s1_q_delta[4] ? {1'b0, s1_q0[3:0]} : 5'd0 - {1'b0, ~s1_q0[3:0]};

    // An inverted copy of each delta sign drives the sign extension in the sums, which splits its load. The
    // inversion keeps synthesis from merging the copy with the delta register.
    assign p_delta_wide = $signed({{5{!s1_p_sign_n}}, s1_delta});
    assign q_delta_wide = $signed({{5{!s1_q_sign_n}}, s1_q_delta});

    // The sums for p1 and q1 are formed for an unclipped move and for a clip of either side, and the clip
    // only selects among them. Both sides never clip on a filtered line, because p0 and q0 would then lie
    // more than alpha apart.
    always_comb begin
        if (p0_under || p0_over) begin
            p1_sum = s1_p_base + 10'(p0_clip_step) * 10'sd3 + p_delta_wide;
            q1_sum = s1_q_base + q_delta_wide * 10'sd3 - 10'(p0_clip_step);
        end else if (q0_under || q0_over) begin
            p1_sum = s1_p_base + p_delta_wide * 10'sd3 + 10'(q0_clip_step);
            q1_sum = s1_q_base - 10'(q0_clip_step) * 10'sd3 + q_delta_wide;
        end else begin
            p1_sum = s1_p_base + p_delta_wide * 10'sd4;
            q1_sum = s1_q_base + q_delta_wide * 10'sd4;
        end
    end

    logic               s2_final;
    logic               s2_luma;
    logic               s2_p_smooth;
    logic               s2_q_smooth;
    logic [3:0]         s2_clip;
    logic [7:0]         s2_p1;
    logic [7:0]         s2_p0;
    logic [7:0]         s2_q0;
    logic [7:0]         s2_q1;
    logic signed [9:0]  s2_p1_sum;
    logic signed [9:0]  s2_q1_sum;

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
            s2_p1 <= smooth_p1;
            s2_p0 <= s1_final ? smooth_p0 : p0_new;
            s2_q0 <= s1_final ? smooth_q0 : q0_new;
            s2_q1 <= smooth_q1;
            s2_p1_sum <= p1_sum;
            s2_q1_sum <= q1_sum;
        end
    end

    // stage 3: strength-1 p1 and q1 for luma
    assign out_p0 = s2_p0;
    assign out_q0 = s2_q0;
    assign out_p1 = (!s2_final && s2_luma && s2_p_smooth) ? limited_move(s2_p1, s2_p1_sum, s2_clip) : s2_p1;
    assign out_q1 = (!s2_final && s2_luma && s2_q_smooth) ? limited_move(s2_q1, s2_q1_sum, s2_clip) : s2_q1;

endmodule
