module vdec_sram #(
    parameter int BITS = 64,
    parameter int GROUP = 0
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,

    input  logic            men,
    input  logic            wen,
    input  logic            ren,
    input  logic [7:0]      addr,
    input  logic [BITS-1:0] din,
    input  logic [BITS-1:0] bm,
    output logic [BITS-1:0] dout,

    input  logic [2:0]      bist_group,
    input  logic            bist_en,
    input  logic            bist_men,
    input  logic            bist_wen,
    input  logic            bist_ren,
    input  logic [7:0]      bist_addr,
    input  logic            bist_invert,
    input  logic            bist_checker,
    input  logic            bist_compare,
    input  logic            bist_clear,
    output logic            bist_fail
);

    logic            selected;
    logic            macro_bist_en;
    logic            macro_bist_men;
    logic            macro_bist_wen;
    logic            macro_bist_ren;
    logic [7:0]      macro_bist_addr;
    logic [BITS-1:0] background;
    logic [BITS-1:0] macro_dout;
    logic            macro_men;

    assign selected = bist_group[GROUP];
    assign macro_bist_en = selected & bist_en;
    assign macro_bist_men = selected & bist_men;
    assign macro_bist_wen = selected & bist_wen;
    assign macro_bist_ren = selected & bist_ren;

    // The broadcast address and background reach only the group under
    // test, because each toggle of an idle macro's BIST inputs still costs
    // its internal power (make bist-power).
    assign macro_bist_addr = bist_addr & {8{selected}};

    // the macro stays idle while scan shifts through the logic around it
    assign macro_men = men & ~test_mode;

    // data background: solid or checkerboard by address and bit
    always_comb begin
        for (int bit_index = 0; bit_index < BITS; bit_index++) begin
            background[bit_index] = selected & ((bist_checker & (bist_addr[0] ^ bit_index[0])) ^ bist_invert);
        end
    end

    generate
        if (BITS == 64) begin : g_256x64
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (macro_men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (bm),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (macro_bist_en),
                .A_BIST_MEN  (macro_bist_men),
                .A_BIST_WEN  (macro_bist_wen),
                .A_BIST_REN  (macro_bist_ren),
                .A_BIST_ADDR (macro_bist_addr),
                .A_BIST_DIN  (background),
                .A_BIST_BM   ({BITS{1'b1}})
            );
        end else if (BITS == 48) begin : g_256x48
            RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (macro_men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (bm),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (macro_bist_en),
                .A_BIST_MEN  (macro_bist_men),
                .A_BIST_WEN  (macro_bist_wen),
                .A_BIST_REN  (macro_bist_ren),
                .A_BIST_ADDR (macro_bist_addr),
                .A_BIST_DIN  (background),
                .A_BIST_BM   ({BITS{1'b1}})
            );
        end else begin : g_256x32
            RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (macro_men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (bm),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (macro_bist_en),
                .A_BIST_MEN  (macro_bist_men),
                .A_BIST_WEN  (macro_bist_wen),
                .A_BIST_REN  (macro_bist_ren),
                .A_BIST_ADDR (macro_bist_addr),
                .A_BIST_DIN  (background),
                .A_BIST_BM   ({BITS{1'b1}})
            );
        end
    endgenerate

    // read data capture, first flop after the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout <= '0;
        end else begin
            dout <= macro_dout;
        end
    end

    // collar compare, aligned to the captured read data
    logic            compare_issued;
    logic            compare_due;
    logic [2:0]      pattern_issued;
    logic [2:0]      pattern_due;
    logic [BITS-1:0] expected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_issued <= 1'b0;
            compare_due <= 1'b0;
            pattern_issued <= '0;
            pattern_due <= '0;
        end else begin
            compare_issued <= selected & bist_compare;
            compare_due <= compare_issued;
            if (selected) begin
                pattern_issued <= {bist_checker, bist_invert, bist_addr[0]};
            end
            pattern_due <= pattern_issued;
        end
    end

    always_comb begin
        for (int bit_index = 0; bit_index < BITS; bit_index++) begin
            expected[bit_index] = (pattern_due[2] & (pattern_due[0] ^ bit_index[0])) ^ pattern_due[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_due && (dout != expected)) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
