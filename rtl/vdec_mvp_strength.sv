module vdec_mvp_strength (
    input  logic       filter_off,
    input  logic       left_edge,
    input  logic       top_edge,

    input  logic       intra,
    input  logic [1:0] use_lists,
    input  logic [1:0] ref_idx,

    input  logic       left_intra,
    input  logic [1:0] left_use,
    input  logic [1:0] left_ref_idx,
    input  logic [1:0] left_far,

    input  logic       top_intra,
    input  logic [1:0] top_use,
    input  logic [1:0] top_ref_idx,
    input  logic [1:0] top_far,

    output logic [15:0] strength
);

    // far: the list's vectors differ by 4 or more in either component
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
        input logic moved
    );
        if (off) begin
            return 2'd0;
        end
        if (either_intra) begin
            return 2'd2;
        end
        if (moved) begin
            return 2'd1;
        end
        return 2'd0;
    endfunction

    logic left_motion;
    logic top_motion;

    assign left_motion = motion(left_use, use_lists, left_ref_idx, ref_idx, left_far);
    assign top_motion = motion(top_use, use_lists, top_ref_idx, ref_idx, top_far);

    // both segments of an edge take the same strength, since the vectors and
    // references are those of the whole macroblock
    logic [1:0] left_strength;
    logic [1:0] top_strength;
    logic [1:0] inner_strength;

    assign left_strength = edge_strength(filter_off || left_edge, left_intra || intra, left_motion);
    assign top_strength = edge_strength(filter_off || top_edge, top_intra || intra, top_motion);
    assign inner_strength = edge_strength(filter_off, intra, 1'b0);

    // segments 0 and 1 left, 2 and 3 inner vertical, 4 and 5 top, 6 and 7
    // inner horizontal
    assign strength = {{2{inner_strength}}, {2{top_strength}}, {2{inner_strength}}, {2{left_strength}}};

endmodule
