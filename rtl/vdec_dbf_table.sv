module vdec_dbf_table (
    input  logic       chroma,
    input  logic [5:0] qp_p,
    input  logic [5:0] qp_q,
    input  logic [4:0] alpha_offset,
    input  logic [4:0] beta_offset,
    output logic [6:0] alpha,
    output logic [4:0] beta,
    output logic [3:0] clip
);

    function automatic logic [5:0] chroma_qp(input logic [5:0] qp);
        case (qp)
            6'd43: return 6'd42;
            6'd44, 6'd45: return 6'd43;
            6'd46, 6'd47: return 6'd44;
            6'd48, 6'd49: return 6'd45;
            6'd50, 6'd51: return 6'd46;
            6'd52, 6'd53: return 6'd47;
            6'd54, 6'd55, 6'd56: return 6'd48;
            6'd57, 6'd58, 6'd59: return 6'd49;
            6'd60, 6'd61, 6'd62: return 6'd50;
            6'd63: return 6'd51;
            default: return qp;
        endcase
    endfunction

    logic [5:0]        side_p;
    logic [5:0]        side_q;
    logic [5:0]        average;
    logic signed [7:0] alpha_sum;
    logic signed [7:0] beta_sum;
    logic [5:0]        alpha_index;
    logic [5:0]        beta_index;

    assign side_p = chroma ? chroma_qp(qp_p) : qp_p;
    assign side_q = chroma ? chroma_qp(qp_q) : qp_q;
    assign average = 6'((7'(side_p) + 7'(side_q) + 7'd1) >> 1);
    assign alpha_sum = $signed({2'b00, average}) + 8'($signed(alpha_offset));
    assign beta_sum = $signed({2'b00, average}) + 8'($signed(beta_offset));
    assign alpha_index = (alpha_sum < 0) ? 6'd0 : (alpha_sum > 8'sd63) ? 6'd63 : alpha_sum[5:0];
    assign beta_index = (beta_sum < 0) ? 6'd0 : (beta_sum > 8'sd63) ? 6'd63 : beta_sum[5:0];

    always_comb begin
        case (alpha_index)
            6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: alpha = 7'd0;
            6'd6, 6'd7, 6'd8, 6'd9, 6'd10: alpha = 7'd1;
            6'd11, 6'd12, 6'd13: alpha = 7'd2;
            6'd14, 6'd15: alpha = 7'd3;
            6'd16, 6'd17: alpha = 7'd4;
            6'd18, 6'd19: alpha = 7'd5;
            6'd20: alpha = 7'd6;
            6'd21: alpha = 7'd7;
            6'd22: alpha = 7'd8;
            6'd23: alpha = 7'd9;
            6'd24: alpha = 7'd10;
            6'd25: alpha = 7'd11;
            6'd26: alpha = 7'd12;
            6'd27: alpha = 7'd13;
            6'd28: alpha = 7'd15;
            6'd29: alpha = 7'd16;
            6'd30: alpha = 7'd18;
            6'd31: alpha = 7'd20;
            6'd32: alpha = 7'd22;
            6'd33: alpha = 7'd24;
            6'd34: alpha = 7'd26;
            6'd35: alpha = 7'd28;
            6'd36: alpha = 7'd30;
            6'd37, 6'd38: alpha = 7'd33;
            6'd39, 6'd40: alpha = 7'd35;
            6'd41: alpha = 7'd36;
            6'd42, 6'd43: alpha = 7'd37;
            6'd44, 6'd45: alpha = 7'd39;
            6'd46: alpha = 7'd42;
            6'd47: alpha = 7'd44;
            6'd48: alpha = 7'd46;
            6'd49: alpha = 7'd48;
            6'd50: alpha = 7'd50;
            6'd51: alpha = 7'd52;
            6'd52: alpha = 7'd53;
            6'd53: alpha = 7'd54;
            6'd54: alpha = 7'd55;
            6'd55: alpha = 7'd56;
            6'd56: alpha = 7'd57;
            6'd57: alpha = 7'd58;
            6'd58: alpha = 7'd59;
            6'd59: alpha = 7'd60;
            6'd60: alpha = 7'd61;
            6'd61: alpha = 7'd62;
            6'd62: alpha = 7'd63;
            default: alpha = 7'd64;
        endcase
    end

    always_comb begin
        case (beta_index)
            6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: beta = 5'd0;
            6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12: beta = 5'd1;
            6'd13, 6'd14, 6'd15, 6'd16, 6'd17: beta = 5'd2;
            6'd18, 6'd19, 6'd20, 6'd21: beta = 5'd3;
            6'd22, 6'd23, 6'd24, 6'd25: beta = 5'd4;
            6'd26, 6'd27, 6'd28, 6'd29: beta = 5'd5;
            6'd30, 6'd31, 6'd32: beta = 5'd6;
            6'd33, 6'd34, 6'd35: beta = 5'd7;
            6'd36, 6'd37, 6'd38: beta = 5'd8;
            6'd39, 6'd40: beta = 5'd9;
            6'd41, 6'd42: beta = 5'd10;
            6'd43, 6'd44: beta = 5'd11;
            6'd45: beta = 5'd12;
            6'd46: beta = 5'd13;
            6'd47: beta = 5'd14;
            6'd48: beta = 5'd15;
            6'd49: beta = 5'd16;
            6'd50: beta = 5'd17;
            6'd51: beta = 5'd18;
            6'd52: beta = 5'd19;
            6'd53: beta = 5'd20;
            6'd54: beta = 5'd21;
            6'd55: beta = 5'd22;
            6'd56, 6'd57: beta = 5'd23;
            6'd58, 6'd59: beta = 5'd24;
            6'd60, 6'd61: beta = 5'd25;
            6'd62: beta = 5'd26;
            default: beta = 5'd27;
        endcase
    end

    always_comb begin
        case (alpha_index)
            6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15: clip = 4'd0;
            6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29: clip = 4'd1;
            6'd30, 6'd31, 6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37: clip = 4'd2;
            6'd38, 6'd39, 6'd40, 6'd41, 6'd42, 6'd43, 6'd44: clip = 4'd3;
            6'd45, 6'd46, 6'd47: clip = 4'd4;
            6'd48, 6'd49, 6'd50: clip = 4'd5;
            6'd51, 6'd52, 6'd53: clip = 4'd6;
            6'd54, 6'd55, 6'd56, 6'd57: clip = 4'd7;
            6'd58, 6'd59, 6'd60: clip = 4'd8;
            default: clip = 4'd9;
        endcase
    end

endmodule
