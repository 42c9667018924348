module vdec_mvp_factor (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [4:0]  target_distance,
    input  logic [4:0]  source_distance,

    output logic [13:0] factor,
    output logic [15:0] factor3
);

    // factor = target * INV[source] and factor3 three times that, for the
    // radix-8 recoding in the scale units, registered one cycle after the
    // distances

    function automatic logic [9:0] inverse(input logic [4:0] distance);
        case (distance)
            5'd1: return 10'd512;
            5'd2: return 10'd256;
            5'd3: return 10'd170;
            5'd4: return 10'd128;
            5'd5: return 10'd102;
            5'd6: return 10'd85;
            5'd7: return 10'd73;
            5'd8: return 10'd64;
            5'd9: return 10'd56;
            5'd10: return 10'd51;
            5'd11: return 10'd46;
            5'd12: return 10'd42;
            5'd13: return 10'd39;
            5'd14: return 10'd36;
            5'd15: return 10'd34;
            5'd16: return 10'd32;
            5'd17: return 10'd30;
            5'd18: return 10'd28;
            5'd19: return 10'd26;
            5'd20: return 10'd25;
            5'd21: return 10'd24;
            5'd22: return 10'd23;
            5'd23: return 10'd22;
            5'd24: return 10'd21;
            5'd25: return 10'd20;
            5'd26: return 10'd19;
            5'd27: return 10'd18;
            5'd28: return 10'd18;
            5'd29: return 10'd17;
            5'd30: return 10'd17;
            5'd31: return 10'd16;
            // distance 0 is outside the register range and scales to zero
            default: return 10'd0;
        endcase
    endfunction

    function automatic logic [10:0] inverse3(input logic [4:0] distance);
        case (distance)
            5'd1: return 11'd1536;
            5'd2: return 11'd768;
            5'd3: return 11'd510;
            5'd4: return 11'd384;
            5'd5: return 11'd306;
            5'd6: return 11'd255;
            5'd7: return 11'd219;
            5'd8: return 11'd192;
            5'd9: return 11'd168;
            5'd10: return 11'd153;
            5'd11: return 11'd138;
            5'd12: return 11'd126;
            5'd13: return 11'd117;
            5'd14: return 11'd108;
            5'd15: return 11'd102;
            5'd16: return 11'd96;
            5'd17: return 11'd90;
            5'd18: return 11'd84;
            5'd19: return 11'd78;
            5'd20: return 11'd75;
            5'd21: return 11'd72;
            5'd22: return 11'd69;
            5'd23: return 11'd66;
            5'd24: return 11'd63;
            5'd25: return 11'd60;
            5'd26: return 11'd57;
            5'd27: return 11'd54;
            5'd28: return 11'd54;
            5'd29: return 11'd51;
            5'd30: return 11'd51;
            5'd31: return 11'd48;
            default: return 11'd0;
        endcase
    endfunction

    // distances
    logic [4:0] target;
    logic [4:0] source;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= '0;
            source <= '0;
        end else begin
            target <= target_distance;
            source <= source_distance;
        end
    end

    // products; the triple comes from a table of 3 * INV, so that it takes no
    // adder after the product, and the five rows are reduced in carry-save
    // form before the one add
    function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    function automatic logic [15:0] times_target(input logic [4:0] multiplier, input logic [10:0] value);
        logic [15:0] rows [5];
        logic [15:0] level1 [2];
        logic [15:0] level2 [2];
        logic [15:0] level3 [2];
        for (int k = 0; k < 5; k++) begin
            rows[k] = multiplier[k] ? 16'(value) << k : 16'd0;
        end
        {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
        {level2[1], level2[0]} = compress(level1[0], level1[1], rows[3]);
        {level3[1], level3[0]} = compress(level2[0], level2[1], rows[4]);
        return level3[0] + level3[1];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor <= '0;
            factor3 <= '0;
        end else begin
            factor <= 14'(times_target(target, {1'b0, inverse(source)}));
            factor3 <= times_target(target, inverse3(source));
        end
    end

endmodule
