module vdec_mvp_scale #(
    parameter bit FIRST = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  next_list,
    input  logic [23:0] vector [2],
    input  logic        valid [2],
    input  logic        ref_index [2],
    input  logic [1:0]  source_offset [2],
    input  logic [1:0]  target_offset [2],
    input  logic [13:0] factor [2],
    input  logic [15:0] factor3 [2],

    input  logic [1:0]  direct,

    output logic [11:0] scaled_x,
    output logic [11:0] scaled_y
);

    // each component is one product plus a constant:
    //   t = n * factor + 256 - (n < 0) - 512 * off(pt),  n = +-(v + off(pn))
    //   scaled = sat12(t >>> 9)
    // with factor = DIST[list][target] * INV[DIST[list][neighbor]]; offsets are
    // coded 00 for 0, 01 for +2 and 11 for -2 and apply to y only, and a zero
    // vector takes no target offset

    localparam int WIDTH = 26;

    typedef struct packed {
        logic [3:0][2:0] magnitude;
        logic [3:0]      negative;
        logic            offset_digit;
        logic            offset_negative;
        logic            rounding;
    } digits_t;

    // list of the operands registered at the end of this cycle; next_list and
    // direct arrive twice, so that the x and y halves each keep a copy of their
    // own and no select spreads across the whole candidate
    logic [1:0] list;
    logic [1:0] negated;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list <= '0;
            negated <= '0;
        end else begin
            list <= next_list;
            negated <= {2{FIRST}} & direct & next_list;
        end
    end

    // candidate of the list in flight; the top registers candidate A one step
    // ahead, so that the first unit takes a single source, which is the
    // co-located vector of a direct macroblock for both lists, negated for list 1
    logic [11:0] vector_x;
    logic        valid_x;
    logic        source_ref;
    logic [11:0] vector_y;
    logic        valid_y;
    logic [1:0]  offset_y;
    logic [1:0]  target_y;

    always_comb begin
        if (FIRST) begin
            vector_x = vector[0][11:0];
            valid_x = valid[0];
            source_ref = ref_index[0];
            vector_y = vector[0][23:12];
            valid_y = valid[0];
            offset_y = source_offset[0];
        end else begin
            vector_x = vector[list[0]][11:0];
            valid_x = valid[list[0]];
            source_ref = ref_index[list[0]];
            vector_y = vector[list[1]][23:12];
            valid_y = valid[list[1]];
            offset_y = source_offset[list[1]];
        end
        target_y = target_offset[list[1]];
    end

    // radix-8 recoding of v into four digits, negated with the operand; the
    // source offset +-2 becomes a fifth row of +-2 * factor, and the rounding
    // needs the sign of n itself
    function automatic digits_t recode(
        input logic [11:0] vector_value,
        input logic [1:0]  offset,
        input logic        negate
    );
        digits_t    digits;
        logic [3:0] bits;
        logic       high_zero;
        logic       high_ones;
        logic       below_zero;
        logic       is_zero;
        for (int k = 0; k < 4; k++) begin
            if (k == 0) begin
                bits = {vector_value[2:0], 1'b0};
            end else begin
                bits = vector_value[3*k+2 -: 4];
            end
            case (bits)
                4'b0000, 4'b1111: digits.magnitude[k] = 3'd0;
                4'b0001, 4'b0010, 4'b1101, 4'b1110: digits.magnitude[k] = 3'd1;
                4'b0011, 4'b0100, 4'b1011, 4'b1100: digits.magnitude[k] = 3'd2;
                4'b0101, 4'b0110, 4'b1001, 4'b1010: digits.magnitude[k] = 3'd3;
                default: digits.magnitude[k] = 3'd4;
            endcase
            digits.negative[k] = bits[3] ^ negate;
        end
        digits.offset_digit = offset[0];
        digits.offset_negative = offset[0] & (offset[1] ^ negate);

        // sign and zero of v + off(pn)
        high_zero = (vector_value[11:1] == 11'h000);
        high_ones = (vector_value[11:1] == 11'h7ff);
        case (offset)
            2'b01: begin
                below_zero = vector_value[11] && !high_ones;
                is_zero = high_ones && !vector_value[0];
            end
            2'b11: begin
                below_zero = vector_value[11] || high_zero;
                is_zero = (vector_value[11:0] == 12'd2);
            end
            default: begin
                below_zero = vector_value[11];
                is_zero = high_zero && !vector_value[0];
            end
        endcase
        digits.rounding = negate ? (!below_zero && !is_zero) : below_zero;
        return digits;
    endfunction

    // operand registers: recoded digits, zero for a candidate that is not
    // valid, target offset and factor
    digits_t     digits_x;
    digits_t     digits_y;
    logic [1:0]  target;
    logic [13:0] candidate_factor;
    logic [15:0] candidate_factor3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            digits_x <= '0;
            digits_y <= '0;
            target <= '0;
            candidate_factor <= '0;
            candidate_factor3 <= '0;
        end else begin
            digits_x <= valid_x ? recode(vector_x, 2'b00, negated[0]) : '0;
            digits_y <= valid_y ? recode(vector_y, offset_y, negated[1]) : '0;
            target <= valid_y ? target_y : 2'b00;
            candidate_factor <= factor[source_ref];
            candidate_factor3 <= factor3[source_ref];
        end
    end

    function automatic logic [2*WIDTH-1:0] compress(
        input logic [WIDTH-1:0] a,
        input logic [WIDTH-1:0] b,
        input logic [WIDTH-1:0] c
    );
        logic [WIDTH-1:0] sum;
        logic [WIDTH-1:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // partial product rows: an inverted row reads {~s, m ^ s} and is worth
    // 2^16 too much, which the constant row takes back together with the
    // rounding and the target offset (the constant -585 * 2^16 is 439 * 64 in
    // units of 1024 modulo 2^16); the +1 of each inverted row, and of a
    // negative offset row, goes into an empty low column of a later row
    function automatic logic [34:0] multiply(
        input digits_t     digits,
        input logic [1:0]  offset,
        input logic [13:0] factor_value,
        input logic [15:0] factor3_value
    );
        logic [15:0]      multiple;
        logic [13:0]      offset_bits;
        logic [15:0]      constant_high;
        logic [WIDTH-1:0] rows [6];
        logic [WIDTH-1:0] level1 [4];
        logic [WIDTH-1:0] level2 [2];
        logic [WIDTH-1:0] sum_row;
        logic [WIDTH-1:0] carry_row;
        logic             low_carry;
        for (int k = 0; k < 4; k++) begin
            case (digits.magnitude[k])
                3'd1: multiple = {2'b00, factor_value};
                3'd2: multiple = {1'b0, factor_value, 1'b0};
                3'd3: multiple = factor3_value;
                3'd4: multiple = {factor_value, 2'b00};
                default: multiple = 16'd0;
            endcase
            rows[k] = WIDTH'({~digits.negative[k], multiple ^ {16{digits.negative[k]}}}) << (3 * k);
        end
        rows[1][0] = digits.negative[0];
        rows[1][1] = digits.offset_negative;
        rows[2][3] = digits.negative[1];
        rows[3][6] = digits.negative[2];
        offset_bits = (digits.offset_digit ? factor_value : 14'd0) ^ {14{digits.offset_negative}};
        rows[4] = {{11{digits.offset_negative}}, offset_bits, 1'b0};
        case (offset)
            2'b01: constant_high = 16'd28095;
            2'b11: constant_high = 16'd28097;
            default: constant_high = 16'd28096;
        endcase
        rows[5] = {constant_high, digits.negative[3], digits.rounding ? 9'h0ff : 9'h100};

        // carry-save reduction, 6 rows to 2, and the carry out of the nine
        // bits below t >>> 9
        {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
        {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        {carry_row, sum_row} = compress(level2[0], level2[1], level1[3]);
        low_carry = ({1'b0, sum_row[8:0]} + {1'b0, carry_row[8:0]}) > 10'd511;
        return {carry_row[25:9], sum_row[25:9], low_carry};
    endfunction

    // final add and saturation, in the step that moves the candidate to the
    // median; the upper nine bits are added for both carries from the lower
    // eight, because that step also carries the candidate across the unit
    function automatic logic [11:0] saturate(input logic [34:0] halves);
        logic [8:0]  lower;
        logic [8:0]  upper [2];
        logic [16:0] quotient;
        lower = {1'b0, halves[25:18]} + {1'b0, halves[8:1]} + {8'd0, halves[0]};
        upper[0] = halves[34:26] + halves[17:9];
        upper[1] = halves[34:26] + halves[17:9] + 9'd1;
        quotient = {upper[lower[8]], lower[7:0]};
        if (quotient[16:11] == 6'b000000 || quotient[16:11] == 6'b111111) begin
            return quotient[11:0];
        end
        return quotient[16] ? 12'h800 : 12'h7ff;
    endfunction

    // product registers: upper halves of the two rows and the carry from below
    logic [34:0] product_x;
    logic [34:0] product_y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_x <= '0;
            product_y <= '0;
        end else begin
            product_x <= multiply(digits_x, 2'b00, candidate_factor, candidate_factor3);
            product_y <= multiply(digits_y, target, candidate_factor, candidate_factor3);
        end
    end

    assign scaled_x = saturate(product_x);
    assign scaled_y = saturate(product_y);

endmodule
