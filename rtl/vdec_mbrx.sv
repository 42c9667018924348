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
    output logic [3:0]  mbh_cbp,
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

    logic        link_accept;
    logic        beat_valid;
    logic        beat_last;
    logic [63:0] beat_data;
    logic        beat_take;
    logic        beat_hold;
    logic        stage_next;

    logic [1:0]  phase;
    logic [1:0]  phase_next;
    logic        header_beat0;
    logic        header_beat1;
    logic        residual_push;
    logic [2:0]  kind_in;
    logic [47:0] word_in;

    logic        mbh_valid_next;
    logic        skid_valid;
    logic        skid_valid_next;
    logic [47:0] skid_data;
    logic        head_load;
    logic        rsw_valid_next;
    logic [2:0]  blocks;
    logic [2:0]  blocks_next;
    logic        take_now;
    logic        take_next;

    // header link, registered at the port. A beat that the parser cannot take yet stays in the
    // port register, and hdr_ready is low exactly while it stays.
    assign link_accept = hdr_valid & hdr_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_last <= 1'b0;
            beat_data <= '0;
        end else begin
            beat_valid <= stage_next;
            if (!beat_hold) begin
                beat_last <= hdr_last;
                beat_data <= hdr_data;
            end
        end
    end

    // a beat 0 waits for a free header register and fewer than BLOCKS open macroblocks, a residual
    // word for the skid entry
    always_comb begin
        case (phase)
            BEAT0: take_now = ~mbh_valid & (blocks < 3'(BLOCKS));
            BEAT1: take_now = 1'b1;
            default: take_now = ~skid_valid;
        endcase
    end

    assign beat_take = beat_valid & take_now;
    assign beat_hold = beat_valid & ~take_now;
    assign stage_next = link_accept | beat_hold;

    assign header_beat0 = beat_take & (phase == BEAT0);
    assign header_beat1 = beat_take & (phase == BEAT1);
    assign residual_push = beat_take & (phase == RESIDUAL);

    // reserved kinds decode as intra
    assign kind_in = (beat_data[2:1] == 2'b11) ? 3'd5 : beat_data[2:0];

    // twelve bits of each sample field
    assign word_in = {beat_data[59:48], beat_data[43:32], beat_data[27:16], beat_data[11:0]};

    // message phase
    always_comb begin
        phase_next = phase;
        if (beat_take) begin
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
            mbh_cbp <= '0;
            mbh_ref_idx <= '0;
            mbh_field_start <= 1'b0;
            mbh_mvd0 <= '0;
            mbh_mvd1 <= '0;
        end else begin
            mbh_valid <= mbh_valid_next;
            if (header_beat0) begin
                mbh_kind <= kind_in;
                mbh_qp <= beat_data[8:3];
                mbh_cbp <= beat_data[12:9];
                mbh_ref_idx <= beat_data[14:13];
                mbh_field_start <= beat_data[15];
            end
            if (header_beat1) begin
                mbh_mvd0 <= beat_data[31:0];
                mbh_mvd1 <= beat_data[63:32];
            end
        end
    end

    // residual words, output register plus one skid entry
    assign head_load = ~rsw_valid | rsw_ready;
    assign rsw_valid_next = head_load ? (skid_valid | residual_push) : 1'b1;
    assign skid_valid_next = head_load ? (skid_valid & residual_push) : (skid_valid | residual_push);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsw_valid <= 1'b0;
            rsw_data <= '0;
            skid_valid <= 1'b0;
            skid_data <= '0;
        end else begin
            rsw_valid <= rsw_valid_next;
            skid_valid <= skid_valid_next;
            if (head_load) begin
                if (skid_valid) begin
                    rsw_data <= skid_data;
                end else if (residual_push) begin
                    rsw_data <= word_in;
                end
                if (skid_valid & residual_push) begin
                    skid_data <= word_in;
                end
            end else if (residual_push) begin
                skid_data <= word_in;
            end
        end
    end

    // macroblocks are counted from their first header beat to the last beat of their message. A new
    // one is taken only while fewer than BLOCKS are open, so that headers do not queue up ahead of
    // the interpolator and stretch the latency past four slots.
    assign blocks_next = blocks + {2'b00, header_beat0} - {2'b00, block_done};

    // whether the parser can take, in the next cycle, the beat that the port register will hold
    always_comb begin
        case (phase_next)
            BEAT0: take_next = ~mbh_valid_next & (blocks_next < 3'(BLOCKS));
            BEAT1: take_next = 1'b1;
            default: take_next = ~skid_valid_next;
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
            hdr_ready <= ~stage_next | take_next;
            idle <= (phase_next == BEAT0) & (blocks_next == 3'd0) & ~mbh_valid_next & ~rsw_valid_next & ~stage_next;
        end
    end

endmodule
