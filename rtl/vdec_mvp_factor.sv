module vdec_mvp_factor (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [4:0]  target_distance,
    input  logic [4:0]  source_distance [2],

    output logic [13:0] factor [2],
    output logic [15:0] factor3 [2]
);

    // factor[i] = target * INV[source[i]] and factor3[i] three times that, for
    // the radix-8 recoding in the scale units, registered one cycle after the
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

    // distances
    logic [4:0] target;
    logic [4:0] source [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= '0;
            source <= '{default: '0};
        end else begin
            target <= target_distance;
            source <= source_distance;
        end
    end

    // products; the triple comes from a table of 3 * INV, so that it takes no
    // adder after the product
    logic [9:0]  source_inverse [2];
    logic [10:0] source_inverse3 [2];

    always_comb begin
        for (int index = 0; index < 2; index++) begin
            source_inverse[index] = inverse(source[index]);
            source_inverse3[index] = 11'(3 * source_inverse[index]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor <= '{default: '0};
            factor3 <= '{default: '0};
        end else begin
            for (int index = 0; index < 2; index++) begin
                factor[index] <= 14'(target * source_inverse[index]);
                factor3[index] <= 16'(target * source_inverse3[index]);
            end
        end
    end

endmodule
