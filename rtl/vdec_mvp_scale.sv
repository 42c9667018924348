module vdec_mvp_scale #(
    parameter bit OFFSET = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [11:0] vector,
    input  logic        valid,
    input  logic        negate,
    input  logic [1:0]  source_offset,
    input  logic [1:0]  target_offset,
    input  logic [13:0] factor,
    input  logic [15:0] factor3,

    output logic [11:0] scaled
);

    // the whole scaling is one product plus a constant:
    //   t = n * factor + 256 - (n < 0) - 512 * off(pt),  n = +-(vector + off(pn))
    //   scaled = sat12(t >>> 9)
    // offsets are coded 00 for 0, 01 for +2 and 11 for -2

    localparam int WIDTH = 26;

    logic [11:0] operand;
    logic [1:0]  source_code;
    logic [1:0]  target_code;
    logic        round_down;

    assign operand = valid ? vector : 12'd0;
    assign source_code = (OFFSET && valid) ? source_offset : 2'b00;
    assign target_code = (OFFSET && valid) ? target_offset : 2'b00;

    // sign of +-(operand + off(pn)), for the rounding of negative products
    logic high_zero;
    logic high_ones;
    logic below_zero;
    logic above_zero;

    assign high_zero = (operand[11:2] == 10'h000);
    assign high_ones = (operand[11:2] == 10'h3ff);

    always_comb begin
        case (source_code)
            2'b01: begin
                below_zero = operand[11] && !(high_ones && operand[1]);
                above_zero = !operand[11] || (high_ones && operand[1:0] == 2'b11);
            end
            2'b11: begin
                below_zero = operand[11] || (high_zero && !operand[1]);
                above_zero = !operand[11] && !(high_zero && operand[1:0] != 2'b11);
            end
            default: begin
                below_zero = operand[11];
                above_zero = !operand[11] && !(high_zero && operand[1:0] == 2'b00);
            end
        endcase
        round_down = negate ? above_zero : below_zero;
    end

    // radix-8 recoding of the operand, four digits
    logic [3:0]  digit_bits [4];
    logic [2:0]  magnitude [4];
    logic        digit_negative [4];
    logic [15:0] multiple [4];
    logic [16:0] row_bits [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (k == 0) begin
                digit_bits[k] = {operand[2:0], 1'b0};
            end else begin
                digit_bits[k] = operand[3*k+2 -: 4];
            end
            case (digit_bits[k])
                4'b0000, 4'b1111: magnitude[k] = 3'd0;
                4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude[k] = 3'd1;
                4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude[k] = 3'd2;
                4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude[k] = 3'd3;
                default: magnitude[k] = 3'd4;
            endcase
            digit_negative[k] = digit_bits[k][3] ^ negate;
            case (magnitude[k])
                3'd1: multiple[k] = {2'b00, factor};
                3'd2: multiple[k] = {1'b0, factor, 1'b0};
                3'd3: multiple[k] = factor3;
                3'd4: multiple[k] = {factor, 2'b00};
                default: multiple[k] = 16'd0;
            endcase
            row_bits[k] = {~digit_negative[k], multiple[k] ^ {16{digit_negative[k]}}};
        end
    end

    // source parity row, +-2 factor
    logic        offset_negative;
    logic [14:1] offset_bits;

    // bit 0 of the inverted row equals its sign, and with the +1 it becomes the
    // sign one column up, placed in row 3
    assign offset_negative = source_code[1] ^ (negate & source_code[0]);
    assign offset_bits = (source_code[0] ? factor : 14'd0) ^ {14{offset_negative}};

    // constant row: rounding and target parity, and the sign-extension constant
    // -(585 * 2^16 + 2^15) of the inverted rows, in units of 512 modulo 2^17
    // (-2^15 only with the parity row)
    logic [16:0] constant_high;
    logic [WIDTH-1:0] constant_row;

    always_comb begin
        constant_high = OFFSET ? 17'd56128 : 17'd56192;
        if (target_code == 2'b01) begin
            constant_high = constant_high - 17'd2;
        end else if (target_code == 2'b11) begin
            constant_high = constant_high + 17'd2;
        end
        constant_row = {constant_high, round_down ? 9'h0ff : 9'h100};
    end

    // partial product rows; the +1 of each inverted row goes into a column that
    // is empty in another row (bits 0 to 8 of row 3, bit 9 of the constant, whose
    // high part is always even)
    logic [WIDTH-1:0] rows [6];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            rows[k] = WIDTH'({row_bits[k]}) << (3 * k);
        end
        rows[3][0] = digit_negative[0];
        rows[3][1] = OFFSET ? offset_negative : 1'b0;
        rows[3][3] = digit_negative[1];
        rows[3][6] = digit_negative[2];
        rows[4] = OFFSET ? {10'd0, ~offset_negative, offset_bits[14:1], 1'b0} : '0;
        rows[5] = constant_row;
        rows[5][9] = digit_negative[3];
    end

    // carry-save reduction, 6 rows to 2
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

    logic [WIDTH-1:0] level1 [4];
    logic [WIDTH-1:0] level2 [2];
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;
    logic             low_carry_next;

    always_comb begin
        {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
        {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        {carry_row, sum_row} = compress(level2[0], level2[1], level1[3]);
        low_carry_next = ({1'b0, sum_row[8:0]} + {1'b0, carry_row[8:0]}) > 10'd511;
    end

    // first stage register: upper halves and the carry out of the low nine bits
    logic [16:0] sum_high;
    logic [16:0] carry_high;
    logic        low_carry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_high <= '0;
            carry_high <= '0;
            low_carry <= 1'b0;
        end else begin
            sum_high <= sum_row[25:9];
            carry_high <= carry_row[25:9];
            low_carry <= low_carry_next;
        end
    end

    // second stage: final add and saturation
    logic [16:0] quotient;

    assign quotient = sum_high + carry_high + {16'd0, low_carry};

    always_comb begin
        if (quotient[16:11] == 6'b000000 || quotient[16:11] == 6'b111111) begin
            scaled = quotient[11:0];
        end else if (quotient[16]) begin
            scaled = 12'h800;
        end else begin
            scaled = 12'h7ff;
        end
    end

endmodule
