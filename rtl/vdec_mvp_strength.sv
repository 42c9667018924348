module vdec_mvp_strength (
    input  logic       filter_off,
    input  logic       left_edge,
    input  logic       top_edge,

    input  logic       intra,
    input  logic [3:0] cbp,
    input  logic [1:0] use_lists,
    input  logic [1:0] ref_idx,

    input  logic       left_intra,
    input  logic [1:0] left_cbp,
    input  logic [1:0] left_use,
    input  logic [1:0] left_ref_idx,
    input  logic [1:0] left_far,

    input  logic       top_intra,
    input  logic [1:0] top_cbp,
    input  logic [1:0] top_use,
    input  logic [1:0] top_ref_idx,
    input  logic [1:0] top_far,

    output logic [15:0] strength
);

    // far: the list's vectors differ by 4 or more in a component
    function automatic logic motion(
        input logic [1:0] use_p,
        input logic [1:0] use_q,
        input logic [1:0] ref_p,
        input logic [1:0] ref_q,
        input logic [1:0] far
    );
        logic differs;
        differs = 1'b0;
        for (int list = 0; list < 2; list++) begin
            if (use_p[list] != use_q[list]) begin
                differs = 1'b1;
            end else if (use_p[list] && (ref_p[list] != ref_q[list] || far[list])) begin
                differs = 1'b1;
            end
        end
        return differs;
    endfunction

    function automatic logic [1:0] edge_strength(
        input logic off,
        input logic either_intra,
        input logic either_coded,
        input logic moved
    );
        if (off) begin
            return 2'd0;
        end
        if (either_intra) begin
            return 2'd2;
        end
        if (either_coded || moved) begin
            return 2'd1;
        end
        return 2'd0;
    endfunction

    logic left_motion;
    logic top_motion;

    assign left_motion = motion(left_use, use_lists, left_ref_idx, ref_idx, left_far);
    assign top_motion = motion(top_use, use_lists, top_ref_idx, ref_idx, top_far);

    // left edge: left's blocks 1 and 3 against blocks 0 and 2
    assign strength[1:0] = edge_strength(filter_off || left_edge, left_intra || intra,
                                         left_cbp[0] || cbp[0], left_motion);
    assign strength[3:2] = edge_strength(filter_off || left_edge, left_intra || intra,
                                         left_cbp[1] || cbp[2], left_motion);

    // inner vertical edge
    assign strength[5:4] = edge_strength(filter_off, intra, cbp[0] || cbp[1], 1'b0);
    assign strength[7:6] = edge_strength(filter_off, intra, cbp[2] || cbp[3], 1'b0);

    // top edge: top's blocks 2 and 3 against blocks 0 and 1
    assign strength[9:8] = edge_strength(filter_off || top_edge, top_intra || intra,
                                         top_cbp[0] || cbp[0], top_motion);
    assign strength[11:10] = edge_strength(filter_off || top_edge, top_intra || intra,
                                           top_cbp[1] || cbp[1], top_motion);

    // inner horizontal edge
    assign strength[13:12] = edge_strength(filter_off, intra, cbp[0] || cbp[2], 1'b0);
    assign strength[15:14] = edge_strength(filter_off, intra, cbp[1] || cbp[3], 1'b0);

endmodule
