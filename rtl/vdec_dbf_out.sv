module vdec_dbf_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write,
    input  logic [1:0]  entry,
    input  logic        upper,
    input  logic        commit,
    input  logic        last,
    input  logic [31:0] wdata,

    output logic        fs_valid,
    input  logic        fs_ready,
    output logic [63:0] fs_data,
    output logic        fs_last,
    output logic        pop
);

    logic [31:0] halves [8];
    logic [3:0]  full;
    logic [3:0]  ends;
    logic [1:0]  head;

    assign fs_valid = full[head];
    assign fs_data = {halves[{head, 1'b1}], halves[{head, 1'b0}]};
    assign fs_last = ends[head];
    assign pop = fs_valid && fs_ready;

    // each half word has its own clock gate in place of a load multiplexer
    for (genvar index = 0; index < 8; index++) begin : g_half
        logic load;
        logic half_clk;

        assign load = write && ({entry, upper} == 3'(index));

        vdec_clkgate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (half_clk)
        );

        logic [31:0] value;

        always_ff @(posedge half_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= wdata;
            end
        end

        assign halves[index] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= '0;
            ends <= '0;
            head <= '0;
        end else begin
            if (pop) begin
                full[head] <= 1'b0;
                head <= head + 2'd1;
            end
            if (write && commit) begin
                full[entry] <= 1'b1;
                ends[entry] <= last;
            end
        end
    end

endmodule
