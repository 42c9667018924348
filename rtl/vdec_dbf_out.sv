module vdec_dbf_out (
    input  logic        clk,
    input  logic        data_clk,
    input  logic        rst_n,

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

    logic [63:0] words [4];
    logic [3:0]  full;
    logic [3:0]  ends;
    logic [1:0]  head;

    assign fs_valid = full[head];
    assign fs_data = words[head];
    assign fs_last = ends[head];
    assign pop = fs_valid && fs_ready;

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 4; index++) begin
                words[index] <= '0;
            end
        end else if (write) begin
            if (upper) begin
                words[entry][63:32] <= wdata;
            end else begin
                words[entry][31:0] <= wdata;
            end
        end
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
