module vdec_mbrx #(
    parameter int BLOCKS = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        hdr_valid,
    input  logic        hdr_last,
    input  logic [63:0] hdr_data,
    output logic        hdr_ready,

    output logic        mbh_valid,
    input  logic        mbh_ready,
    output logic [2:0]  mbh_kind,
    output logic [5:0]  mbh_qp,
    output logic [1:0]  mbh_ref_idx,
    output logic [31:0] mbh_mvd0,
    output logic [31:0] mbh_mvd1,
    output logic        mbh_field_start,

    output logic        rsw_valid,
    input  logic        rsw_ready,
    output logic [47:0] rsw_data,

    input  logic        block_done,
    output logic        idle
);

    localparam logic [1:0] BEAT0 = 2'd0;
    localparam logic [1:0] BEAT1 = 2'd1;
    localparam logic [1:0] RESIDUAL = 2'd2;

    // residual words waiting for the output register
    localparam int WORDS = 2;

    logic        link_accept;
    logic        beat_valid;
    logic        beat_last;
    logic [63:0] beat_data;

    logic [1:0]  phase;
    logic [1:0]  phase_next;
    logic        header_beat0;
    logic        header_beat1;
    logic        residual_push;
    logic [2:0]  kind_in;
    logic [47:0] word_in;

    logic        mbh_valid_next;
    logic [47:0] word_ring [WORDS];
    logic        word_read;
    logic        word_write;
    logic [1:0]  word_count;
    logic [1:0]  words_next;
    logic        word_load;
    logic [2:0]  blocks;
    logic [2:0]  blocks_next;
    logic        header_open;
    logic        ready_quiet;
    logic        ready_more;
    logic        ready_last;

    // header link, registered at the port without a load enable. The parser takes every beat in the
    // cycle after it moved, and idle falls in that cycle too.
    assign link_accept = hdr_valid & hdr_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_last <= 1'b0;
            beat_data <= '0;
        end else begin
            beat_valid <= link_accept;
            beat_last <= hdr_last;
            beat_data <= hdr_data;
        end
    end

    assign header_beat0 = beat_valid & (phase == BEAT0);
    assign header_beat1 = beat_valid & (phase == BEAT1);
    assign residual_push = beat_valid & (phase == RESIDUAL);

    // reserved kinds decode as intra
    assign kind_in = (beat_data[2:1] == 2'b11) ? 3'd5 : beat_data[2:0];

    // twelve bits of each sample field
    assign word_in = {beat_data[59:48], beat_data[43:32], beat_data[27:16], beat_data[11:0]};

    // message phase
    always_comb begin
        phase_next = phase;
        if (beat_valid) begin
            if (phase == BEAT0) begin
                phase_next = BEAT1;
            end else begin
                phase_next = beat_last ? BEAT0 : RESIDUAL;
            end
        end
    end

    // header register
    assign mbh_valid_next = (mbh_valid & ~mbh_ready) | header_beat1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbh_valid <= 1'b0;
            mbh_kind <= '0;
            mbh_qp <= '0;
            mbh_ref_idx <= '0;
            mbh_field_start <= 1'b0;
            mbh_mvd0 <= '0;
            mbh_mvd1 <= '0;
        end else begin
            mbh_valid <= mbh_valid_next;
            if (header_beat0) begin
                mbh_kind <= kind_in;
                mbh_qp <= beat_data[8:3];
                mbh_ref_idx <= beat_data[14:13];
                mbh_field_start <= beat_data[15];
            end
            if (header_beat1) begin
                mbh_mvd0 <= beat_data[31:0];
                mbh_mvd1 <= beat_data[63:32];
            end
        end
    end

    // Residual words wait in a ring for the output register, which loads only while empty, so
    // rsw_ready reaches rsw_valid alone. Words leave at most every other cycle, while the
    // interpolator takes 96 a macroblock.
    assign word_load = ~rsw_valid & (word_count != 2'd0);
    assign words_next = word_count + {1'b0, residual_push} - {1'b0, word_load};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsw_valid <= 1'b0;
            rsw_data <= '0;
            word_read <= 1'b0;
            word_write <= 1'b0;
            word_count <= '0;
            for (int i = 0; i < WORDS; i++) begin
                word_ring[i] <= '0;
            end
        end else begin
            rsw_valid <= word_load | (rsw_valid & ~rsw_ready);
            word_count <= words_next;
            if (word_load) begin
                rsw_data <= word_ring[word_read];
                word_read <= ~word_read;
            end
            if (residual_push) begin
                word_ring[word_write] <= word_in;
                word_write <= ~word_write;
            end
        end
    end

    // macroblocks are counted from their first header beat to the last beat of their message. A new
    // one is taken only while fewer than BLOCKS are open, so that headers do not queue up ahead of
    // the interpolator and stretch the latency past four slots.
    assign blocks_next = blocks + {2'b00, header_beat0} - {2'b00, block_done};

    // hdr_ready for the next cycle covers the beat on the link now, which the parser takes in the
    // next cycle, and the beat after it. Only the final select depends on the link, on whether a
    // beat moves now and whether it is the last of its message.
    assign header_open = ~mbh_valid_next & (blocks_next < 3'(BLOCKS));

    always_comb begin
        case (phase_next)
            BEAT0: begin
                ready_quiet = header_open;
                ready_more = 1'b1;
                ready_last = 1'b1;
            end
            BEAT1: begin
                ready_quiet = 1'b1;
                ready_more = (words_next < 2'(WORDS));
                ready_last = 1'b0;
            end
            default: begin
                ready_quiet = (words_next < 2'(WORDS));
                ready_more = (words_next < 2'(WORDS - 1));
                ready_last = header_open;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= BEAT0;
            blocks <= '0;
            hdr_ready <= 1'b0;
            idle <= 1'b0;
        end else begin
            phase <= phase_next;
            blocks <= blocks_next;
            hdr_ready <= link_accept ? (hdr_last ? ready_last : ready_more) : ready_quiet;
            idle <= (phase_next == BEAT0) & (blocks_next == 3'd0) & ~mbh_valid_next & (words_next == 2'd0)
                    & ~(word_load | (rsw_valid & ~rsw_ready));
        end
    end

endmodule
