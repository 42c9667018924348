module vdec_reset_stage (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic unit_rst_n
);

    logic released;

    // The unit's reset net starts at this register, so that its buffer tree has a full cycle for
    // recovery. Assertion stays asynchronous and release comes one cycle after the partition's.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released <= 1'b0;
        end else begin
            released <= 1'b1;
        end
    end

    // scan resets every flop from the port
    assign unit_rst_n = test_mode ? rst_n : released;

endmodule
