module ofmt_length_miter (
    input logic         clk,
    input logic         rst_n,
    input logic         fs_valid,
    input logic [63:0]  fs_data,
    input logic         fs_last,
    input logic [4:0]   fs_beats,
    input logic         fs_field_end,
    input logic         pix_ready
);

    logic         ready [2];
    logic         valid [2];
    logic         last [2];
    logic [127:0] data [2];
    logic [4:0]   beats [2];
    logic         toggle [2];
    logic         idle [2];
    logic [14:0]  length [2];
    logic [1:0]   write_index [2];
    logic [1:0]   read_index [2];
    logic [1:0]   count [2];
    logic         high_half [2];
    logic [390:0] rest [2];

    vdec_ofmt u_design (
        .clk (clk), .rst_n (rst_n), .fs_valid (fs_valid), .fs_ready (ready[0]), .fs_data (fs_data),
        .fs_last (fs_last), .fs_beats (fs_beats), .fs_field_end (fs_field_end), .pix_valid (valid[0]),
        .pix_ready (pix_ready), .pix_last (last[0]), .pix_data (data[0]), .sts_pix_beats (beats[0]),
        .sts_field_toggle (toggle[0]), .idle (idle[0]), .state_length (length[0]),
        .state_write (write_index[0]), .state_read (read_index[0]), .state_count (count[0]),
        .state_high (high_half[0]), .state_rest (rest[0])
    );

    vdec_ofmt_mutant u_mutant (
        .clk (clk), .rst_n (rst_n), .fs_valid (fs_valid), .fs_ready (ready[1]), .fs_data (fs_data),
        .fs_last (fs_last), .fs_beats (fs_beats), .fs_field_end (fs_field_end), .pix_valid (valid[1]),
        .pix_ready (pix_ready), .pix_last (last[1]), .pix_data (data[1]), .sts_pix_beats (beats[1]),
        .sts_field_toggle (toggle[1]), .idle (idle[1]), .state_length (length[1]),
        .state_write (write_index[1]), .state_read (read_index[1]), .state_count (count[1]),
        .state_high (high_half[1]), .state_rest (rest[1])
    );

    logic first = 1'b1;

    always @(posedge clk) first <= 1'b0;

    always @* begin
        if (first) assume (!rst_n);
`ifndef FREE_BEATS
        // message lengths of vdec_dbf
        assume (fs_beats == 5'd20 || fs_beats == 5'd24 || fs_beats == 5'd28);
`endif

        if (!first) begin
            // outputs
            assert (ready[0] == ready[1]);
            assert (valid[0] == valid[1]);
            assert (last[0] == last[1]);
            assert (data[0] == data[1]);
            assert (beats[0] == beats[1]);
            assert (toggle[0] == toggle[1]);
            assert (idle[0] == idle[1]);

`ifndef FREE_BEATS
            // induction lemmas: the copies differ only in bit 4 of an entry that has never been written, and
            // every entry that holds a beat or its first half has bit 4 set
            assert (rest[0] == rest[1]);
            assert (write_index[0] == write_index[1] && read_index[0] == read_index[1]);
            assert (count[0] == count[1] && high_half[0] == high_half[1]);
            assert (write_index[0] != 2'd3 && read_index[0] != 2'd3);
            assert (write_index[0] == 2'((32'(read_index[0]) + 32'(count[0])) % 3));
            for (int i = 0; i < 3; i++) begin
                assert (length[0][5 * i +: 4] == length[1][5 * i +: 4]);
                if (length[0][5 * i + 4] != length[1][5 * i + 4]) assert (length[0][5 * i +: 5] == 5'd0);
                if (length[0][5 * i +: 5] != 5'd0) assert (length[0][5 * i + 4]);
                if (2'(i) == write_index[0] && high_half[0]) assert (length[0][5 * i + 4]);
                for (int k = 0; k < 3; k++) begin
                    if (32'(k) < 32'(count[0]) && 32'(i) == (32'(read_index[0]) + 32'(k)) % 3) begin
                        assert (length[0][5 * i + 4]);
                    end
                end
            end
`endif
        end
    end

endmodule
