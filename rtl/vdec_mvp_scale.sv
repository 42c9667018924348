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
    input  logic [18:0] factor [2],
    input  logic [20:0] factor3 [2],
    input  logic [13:0] rounding [2],

    input  logic [1:0]  direct,
    input  logic        unscaled,

    output logic [11:0] scaled_x,
    output logic [11:0] scaled_y
);

    // each component is one product plus a constant:
    //   t = n * f + r - 2^S * off(pt),  n = +-(v + off(pn))
    //   scaled = sat12(t >>> S)
    // a neighbor takes f = DIST[list][target] * INV[DIST[list][neighbor]] at
    // S = 9 with r = 256, or 255 for n < 0; the first unit also scales the
    // co-located vector, so it works at S = 14 with the factor unit's f and
    // rounding k (r = k, or 16383 - k for n < 0), which for a neighbor are 32
    // times the values above; offsets are coded 00 for 0, 01 for +2 and 11
    // for -2 and apply to y only, and a zero vector takes no target offset;
    // unscaled takes f = 1 and no offsets, which keeps the vector

    localparam int SHIFT = FIRST ? 14 : 9;
    localparam int FACTOR_BITS = SHIFT + 5;
    localparam int MULTIPLE_BITS = FACTOR_BITS + 2;
    localparam int WIDTH = SHIFT + 17;
    localparam int HALF = WIDTH - 9;
    localparam int EXTRA = SHIFT - 9;

    typedef struct packed {
        logic [3:0][2:0] magnitude;
        logic [3:0]      negative;
        logic            offset_digit;
        logic            offset_negative;
    } digits_t;

    typedef struct packed {
        digits_t digits;
        logic    negative_operand;
    } recoded_t;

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
    function automatic recoded_t recode(
        input logic [11:0] vector_value,
        input logic [1:0]  offset,
        input logic        negate
    );
        digits_t    digits;
        logic       operand_negative;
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
        operand_negative = negate ? (!below_zero && !is_zero) : below_zero;
        return {digits, operand_negative};
    endfunction

    // The low part of the constant row holds the rounding constant and, at
    // bit 9, the +1 of a negative top digit. At S = 14 the two overlap, so
    // they are added here, beside the recoding, and registered with it.
    function automatic logic [SHIFT:0] constant_low(
        input recoded_t         recoded,
        input logic [SHIFT-1:0] round_value
    );
        logic [SHIFT-1:0] round_bits;
        round_bits = FIRST ? round_value : SHIFT'(256);
        return {1'b0, round_bits ^ {SHIFT{recoded.negative_operand}}} + ((SHIFT + 1)'(recoded.digits.negative[3]) << 9);
    endfunction

    // operand registers: recoded digits, zero for a candidate that is not
    // valid, target offset, factor and constant
    digits_t                  digits_x;
    digits_t                  digits_y;
    logic [1:0]               target;
    logic [FACTOR_BITS-1:0]   candidate_factor;
    logic [MULTIPLE_BITS-1:0] candidate_factor3;
    logic [SHIFT:0]           low_x;
    logic [SHIFT:0]           low_y;
    recoded_t                 next_x;
    recoded_t                 next_y;

    assign next_x = valid_x ? recode(vector_x, 2'b00, negated[0]) : '0;
    assign next_y = valid_y ? recode(vector_y, unscaled ? 2'b00 : offset_y, negated[1]) : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            digits_x <= '0;
            digits_y <= '0;
            target <= '0;
            candidate_factor <= '0;
            candidate_factor3 <= '0;
            low_x <= '0;
            low_y <= '0;
        end else begin
            digits_x <= next_x.digits;
            digits_y <= next_y.digits;
            target <= (valid_y && !unscaled) ? target_y : 2'b00;
            if (unscaled) begin
                candidate_factor <= FACTOR_BITS'(1 << SHIFT);
                candidate_factor3 <= MULTIPLE_BITS'(3 << SHIFT);
            end else begin
                candidate_factor <= factor[source_ref][18 -: FACTOR_BITS];
                candidate_factor3 <= factor3[source_ref][20 -: MULTIPLE_BITS];
            end
            low_x <= constant_low(next_x, rounding[source_ref][SHIFT-1:0]);
            low_y <= constant_low(next_y, rounding[source_ref][SHIFT-1:0]);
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
    // 2^M too much (M the width of m), which the constant row takes back
    // together with the target offset (the constant -585 * 2^M is 439 * 64
    // in units of 2^(S+1) modulo 2^16); the +1 of each inverted row but the
    // top one, and of a negative offset row, goes into an empty low column of
    // a later row
    function automatic logic [2*HALF:0] multiply(
        input digits_t                  digits,
        input logic [1:0]               offset,
        input logic [FACTOR_BITS-1:0]   factor_value,
        input logic [MULTIPLE_BITS-1:0] factor3_value,
        input logic [SHIFT:0]           low_value
    );
        logic [MULTIPLE_BITS-1:0] multiple;
        logic [FACTOR_BITS-1:0]   offset_bits;
        logic [15:0]              constant_high;
        logic [WIDTH-1:0]         rows [6];
        logic [WIDTH-1:0]         level1 [4];
        logic [WIDTH-1:0]         level2 [2];
        logic [WIDTH-1:0]         sum_row;
        logic [WIDTH-1:0]         carry_row;
        logic                     low_carry;
        for (int k = 0; k < 4; k++) begin
            case (digits.magnitude[k])
                3'd1: multiple = {2'b00, factor_value};
                3'd2: multiple = {1'b0, factor_value, 1'b0};
                3'd3: multiple = factor3_value;
                3'd4: multiple = {factor_value, 2'b00};
                default: multiple = '0;
            endcase
            rows[k] = WIDTH'({~digits.negative[k], multiple ^ {MULTIPLE_BITS{digits.negative[k]}}}) << (3 * k);
        end
        rows[1][0] = digits.negative[0];
        rows[1][1] = digits.offset_negative;
        rows[2][3] = digits.negative[1];
        rows[3][6] = digits.negative[2];
        offset_bits = (digits.offset_digit ? factor_value : '0) ^ {FACTOR_BITS{digits.offset_negative}};
        rows[4] = {{(WIDTH - FACTOR_BITS - 1){digits.offset_negative}}, offset_bits, 1'b0};
        case (offset)
            2'b01: constant_high = 16'd28095;
            2'b11: constant_high = 16'd28097;
            default: constant_high = 16'd28096;
        endcase
        rows[5] = {constant_high, low_value};

        // carry-save reduction, 6 rows to 2, and the carry out of the nine
        // lowest bits
        {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
        {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        {carry_row, sum_row} = compress(level2[0], level2[1], level1[3]);
        low_carry = ({1'b0, sum_row[8:0]} + {1'b0, carry_row[8:0]}) > 10'd511;
        return {carry_row[WIDTH-1:9], sum_row[WIDTH-1:9], low_carry};
    endfunction

    // At S = 14 the five bits from 9 up, still in carry-save form, are added
    // in the move step rather than in the product step, which keeps the
    // product's carry chain as short as in the other units.
    function automatic logic [34:0] fold(input logic [2*HALF:0] product);
        logic [HALF-1:0]  carry_part;
        logic [HALF-1:0]  sum_part;
        logic [EXTRA:0]   middle;
        carry_part = product[2*HALF:HALF+1];
        sum_part = product[HALF:1];
        middle = (EXTRA + 1)'((carry_part & HALF'((1 << EXTRA) - 1)) + (sum_part & HALF'((1 << EXTRA) - 1)) +
                             HALF'(product[0]));
        return {carry_part[HALF-1:EXTRA], sum_part[HALF-1:EXTRA], middle[EXTRA]};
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

    // product registers: upper parts of the two rows and the carry from below
    logic [2*HALF:0] product_x;
    logic [2*HALF:0] product_y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_x <= '0;
            product_y <= '0;
        end else begin
            product_x <= multiply(digits_x, 2'b00, candidate_factor, candidate_factor3, low_x);
            product_y <= multiply(digits_y, target, candidate_factor, candidate_factor3, low_y);
        end
    end

    assign scaled_x = saturate(fold(product_x));
    assign scaled_y = saturate(fold(product_y));

endmodule
