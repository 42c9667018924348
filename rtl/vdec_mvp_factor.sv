module vdec_mvp_factor (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [4:0]  target_distance,
    input  logic [4:0]  source_distance,
    input  logic        direct,

    output logic [18:0] factor,
    output logic [20:0] factor3,
    output logic [13:0] rounding
);

    // factor in units of 2^-14, target * 32 * INV[source] for a neighbor and
    // target * (16384 / source) for a direct macroblock, and factor3 three
    // times that for the radix-8 recoding in the scale units; rounding is
    // added ahead of the shift for a non-negative operand, 16384 / source - 1
    // for a direct macroblock and half a unit for a neighbor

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

    function automatic logic [14:0] quotient(input logic [4:0] distance);
        case (distance)
            5'd1: return 15'd16384;
            5'd2: return 15'd8192;
            5'd3: return 15'd5461;
            5'd4: return 15'd4096;
            5'd5: return 15'd3276;
            5'd6: return 15'd2730;
            5'd7: return 15'd2340;
            5'd8: return 15'd2048;
            5'd9: return 15'd1820;
            5'd10: return 15'd1638;
            5'd11: return 15'd1489;
            5'd12: return 15'd1365;
            5'd13: return 15'd1260;
            5'd14: return 15'd1170;
            5'd15: return 15'd1092;
            5'd16: return 15'd1024;
            5'd17: return 15'd963;
            5'd18: return 15'd910;
            5'd19: return 15'd862;
            5'd20: return 15'd819;
            5'd21: return 15'd780;
            5'd22: return 15'd744;
            5'd23: return 15'd712;
            5'd24: return 15'd682;
            5'd25: return 15'd655;
            5'd26: return 15'd630;
            5'd27: return 15'd606;
            5'd28: return 15'd585;
            5'd29: return 15'd564;
            5'd30: return 15'd546;
            5'd31: return 15'd528;
            default: return 15'd0;
        endcase
    endfunction

    function automatic logic [15:0] quotient3(input logic [4:0] distance);
        case (distance)
            5'd1: return 16'd49152;
            5'd2: return 16'd24576;
            5'd3: return 16'd16383;
            5'd4: return 16'd12288;
            5'd5: return 16'd9828;
            5'd6: return 16'd8190;
            5'd7: return 16'd7020;
            5'd8: return 16'd6144;
            5'd9: return 16'd5460;
            5'd10: return 16'd4914;
            5'd11: return 16'd4467;
            5'd12: return 16'd4095;
            5'd13: return 16'd3780;
            5'd14: return 16'd3510;
            5'd15: return 16'd3276;
            5'd16: return 16'd3072;
            5'd17: return 16'd2889;
            5'd18: return 16'd2730;
            5'd19: return 16'd2586;
            5'd20: return 16'd2457;
            5'd21: return 16'd2340;
            5'd22: return 16'd2232;
            5'd23: return 16'd2136;
            5'd24: return 16'd2046;
            5'd25: return 16'd1965;
            5'd26: return 16'd1890;
            5'd27: return 16'd1818;
            5'd28: return 16'd1755;
            5'd29: return 16'd1692;
            5'd30: return 16'd1638;
            5'd31: return 16'd1584;
            default: return 16'd0;
        endcase
    endfunction

    function automatic logic [13:0] quotient_less(input logic [4:0] distance);
        case (distance)
            5'd1: return 14'd16383;
            5'd2: return 14'd8191;
            5'd3: return 14'd5460;
            5'd4: return 14'd4095;
            5'd5: return 14'd3275;
            5'd6: return 14'd2729;
            5'd7: return 14'd2339;
            5'd8: return 14'd2047;
            5'd9: return 14'd1819;
            5'd10: return 14'd1637;
            5'd11: return 14'd1488;
            5'd12: return 14'd1364;
            5'd13: return 14'd1259;
            5'd14: return 14'd1169;
            5'd15: return 14'd1091;
            5'd16: return 14'd1023;
            5'd17: return 14'd962;
            5'd18: return 14'd909;
            5'd19: return 14'd861;
            5'd20: return 14'd818;
            5'd21: return 14'd779;
            5'd22: return 14'd743;
            5'd23: return 14'd711;
            5'd24: return 14'd681;
            5'd25: return 14'd654;
            5'd26: return 14'd629;
            5'd27: return 14'd605;
            5'd28: return 14'd584;
            5'd29: return 14'd563;
            5'd30: return 14'd545;
            5'd31: return 14'd527;
            default: return 14'd0;
        endcase
    endfunction

    // distances, and the per-unit values of the source distance looked up
    // here rather than ahead of the product
    logic [4:0]  target;
    logic [4:0]  source;
    logic        source_direct;
    logic [14:0] unit;
    logic [15:0] unit3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= '0;
            source <= '0;
            source_direct <= 1'b0;
            unit <= '0;
            unit3 <= '0;
        end else begin
            target <= target_distance;
            source <= source_distance;
            source_direct <= direct;
            if (direct) begin
                unit <= quotient(source_distance);
                unit3 <= quotient3(source_distance);
            end else begin
                unit <= {inverse(source_distance), 5'd0};
                unit3 <= {inverse3(source_distance), 5'd0};
            end
        end
    end

    // products; the triple comes from tables of 3 * INV and 3 * (16384 /
    // source), so that it takes no adder after the product, and the five
    // rows are reduced in carry-save form before the one add
    function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    // the final add is split in halves, its upper half added for both
    // carries, because the synthesis maps adders as ripple chains
    function automatic logic [20:0] times_target(input logic [4:0] multiplier, input logic [15:0] value);
        logic [20:0] rows [5];
        logic [20:0] level1 [2];
        logic [20:0] level2 [2];
        logic [20:0] level3 [2];
        logic [11:0] lower;
        logic [9:0]  upper [2];
        for (int k = 0; k < 5; k++) begin
            rows[k] = multiplier[k] ? 21'(value) << k : 21'd0;
        end
        {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
        {level2[1], level2[0]} = compress(level1[0], level1[1], rows[3]);
        {level3[1], level3[0]} = compress(level2[0], level2[1], rows[4]);
        lower = {1'b0, level3[0][10:0]} + {1'b0, level3[1][10:0]};
        upper[0] = level3[0][20:11] + level3[1][20:11];
        upper[1] = level3[0][20:11] + level3[1][20:11] + 10'd1;
        return {upper[lower[11]], lower[10:0]};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor <= '0;
            factor3 <= '0;
            rounding <= '0;
        end else begin
            factor <= 19'(times_target(target, {1'b0, unit}));
            factor3 <= times_target(target, unit3);
            rounding <= source_direct ? quotient_less(source) : 14'd8192;
        end
    end

endmodule
