module vdec_interp_bst (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        capture,
    input  logic [6:0]  capture_word,
    input  logic [31:0] capture_data,

    input  logic        start,
    input  logic [6:0]  start_x,
    output logic        busy,

    output logic        bst_valid,
    input  logic        bst_ready,
    output logic [47:0] bst_data
);

    // captured words
    logic       bottom_word;
    logic       right_word;
    logic [1:0] right_lane;

    assign bottom_word = capture_word[6] ? (capture_word[3:1] == 3'd7) : (capture_word[5:2] == 4'd15);
    assign right_word = capture_word[6] ? capture_word[0] : (capture_word[1:0] == 2'd3);
    assign right_lane = capture_word[6] ? capture_word[2:1] : capture_word[3:2];

    // emission
    logic [3:0] index;
    logic [6:0] x;
    logic       pop;

    assign pop = busy & bst_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            index <= '0;
            x <= '0;
        end else if (start) begin
            busy <= 1'b1;
            index <= '0;
            x <= start_x;
        end else if (pop) begin
            busy <= (index != 4'd15);
            index <= index + 4'd1;
        end
    end

    // bottom rows, beats 0 to 7
    logic        bottom_enable;
    logic        bottom_clk;
    logic [31:0] bottom [8];

    assign bottom_enable = (capture & bottom_word) | (pop & ~index[3]);

    vdec_clkgate u_bottom_gate (
        .clk         (clk),
        .enable      (bottom_enable),
        .test_enable (scan_en),
        .gated_clk   (bottom_clk)
    );

    always_ff @(posedge bottom_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                bottom[i] <= '0;
            end
        end else begin
            bottom[0] <= capture_data;
            for (int i = 1; i < 8; i++) begin
                bottom[i] <= bottom[i - 1];
            end
        end
    end

    // right-hand columns, beats 8 to 15, a chain for each sample of a beat
    logic [31:0] right_head;

    for (genvar lane = 0; lane < 4; lane++) begin : g_right
        logic       right_enable;
        logic       right_clk;
        logic [7:0] right [8];

        assign right_enable = (capture & right_word & (right_lane == lane)) | (pop & index[3]);

        vdec_clkgate u_right_gate (
            .clk         (clk),
            .enable      (right_enable),
            .test_enable (scan_en),
            .gated_clk   (right_clk)
        );

        always_ff @(posedge right_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int i = 0; i < 8; i++) begin
                    right[i] <= '0;
                end
            end else begin
                right[0] <= capture_data[31:24];
                for (int i = 1; i < 8; i++) begin
                    right[i] <= right[i - 1];
                end
            end
        end

        assign right_head[8 * lane +: 8] = right[7];
    end

    assign bst_valid = busy;
    assign bst_data = {2'd2, index, 3'd0, x, index[3] ? right_head : bottom[7]};

endmodule
