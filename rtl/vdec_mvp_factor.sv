module vdec_mvp_factor (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        load,
    input  logic [1:0]  load_index,
    input  logic [4:0]  target_distance,
    input  logic [4:0]  source_distance,

    input  logic        phase,
    output logic [13:0] factor [2],
    output logic [15:0] factor3 [2]
);

    // a slot {list, neighbor index} holds DIST[list][target] * INV[DIST[list][neighbor]]
    // and three times that, for the radix-8 recoding in the scale units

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

    // operands
    logic [4:0] distance;
    logic [9:0] inverse_distance;
    logic [1:0] product_index;
    logic       product_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance <= '0;
            inverse_distance <= '0;
            product_index <= '0;
            product_pending <= 1'b0;
        end else begin
            product_pending <= load;
            if (load) begin
                distance <= target_distance;
                inverse_distance <= inverse(source_distance);
                product_index <= load_index;
            end
        end
    end

    // product, then its triple one cycle later
    logic [13:0] slot_factor [4];
    logic [15:0] slot_factor3 [4];
    logic [1:0]  triple_index;
    logic        triple_pending;
    logic [13:0] product;
    logic [13:0] tripled_source;

    assign product = 14'(distance * inverse_distance);
    assign tripled_source = slot_factor[triple_index];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_factor <= '{default: '0};
            slot_factor3 <= '{default: '0};
            triple_index <= '0;
            triple_pending <= 1'b0;
        end else begin
            triple_pending <= product_pending;
            if (product_pending) begin
                slot_factor[product_index] <= product;
                triple_index <= product_index;
            end
            if (triple_pending) begin
                slot_factor3[triple_index] <= {2'b00, tripled_source} + {1'b0, tripled_source, 1'b0};
            end
        end
    end

    // slots of the list in flight
    assign factor[0] = slot_factor[{phase, 1'b0}];
    assign factor[1] = slot_factor[{phase, 1'b1}];
    assign factor3[0] = slot_factor3[{phase, 1'b0}];
    assign factor3[1] = slot_factor3[{phase, 1'b1}];

endmodule
