module vdec_dbf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    input  logic        bs_valid,
    output logic        bs_ready,
    input  logic [15:0] bs_strength,
    input  logic [5:0]  bs_qp,
    input  logic [5:0]  bs_qp_left,
    input  logic [5:0]  bs_qp_top,
    input  logic [6:0]  bs_x,
    input  logic [5:0]  bs_y,
    input  logic        bs_last_col,
    input  logic        bs_last_row,

    output logic        ufr_en,
    output logic        ufr_we,
    output logic        ufr_sel,
    output logic [7:0]  ufr_addr,
    output logic [31:0] ufr_wdata,
    output logic [31:0] ufr_bm,
    input  logic [31:0] ufr_rdata,
    output logic        ufr_done,
    input  logic [1:0]  ufr_full,

    // positions come from the strength channel, so the field size is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [6:0]  cfg_width,
    input  logic [5:0]  cfg_height,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [4:0]  cfg_alpha_offset,
    input  logic [4:0]  cfg_beta_offset,

    output logic        fs_valid,
    input  logic        fs_ready,
    output logic [63:0] fs_data,
    output logic        fs_last,
    output logic [4:0]  fs_beats,
    output logic        fs_field_end,

    input  logic [2:0]  bist_group,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic        bist_invert,
    input  logic        bist_checker,
    input  logic        bist_compare,
    input  logic        bist_clear,
    output logic [4:0]  bist_fail
);

    // sections of a macroblock and steps within them
    typedef enum logic [3:0] {
        SEC_ACCEPT,
        SEC_WAIT,
        SEC_FLUSH_LEFT,
        SEC_SIGN,
        SEC_LEFT,
        SEC_VERTICAL,
        SEC_HORIZONTAL,
        SEC_FLUSH_OWN,
        SEC_GAP
    } section_t;

    typedef enum logic [3:0] {
        ST_LUMA_UPPER,
        ST_LUMA_ROW,
        ST_LUMA_TAIL,
        ST_CHROMA_UPPER,
        ST_CHROMA_ROW,
        ST_CHROMA_TAIL,
        ST_MESSAGE_END,
        ST_DRAIN,
        ST_RELEASE,
        ST_INNER_ROW,
        ST_JOB,
        ST_JOB_TAIL,
        ST_SINGLE
    } step_t;

    // word events on the message path
    typedef enum logic [1:0] {
        EV_MESSAGE,
        EV_HOLD,
        EV_ROW_P1,
        EV_ROW_P0
    } event_kind_t;

    typedef enum logic [1:0] {
        EDGE_LEFT,
        EDGE_TOP,
        EDGE_INNER
    } edge_t;

    typedef enum logic [1:0] {
        DEST_NONE,
        DEST_WINDOW,
        DEST_EVENT,
        DEST_SIGN
    } dest_t;

    typedef enum logic [1:0] {
        TRIG_NONE,
        TRIG_LINE,
        TRIG_JOB
    } trigger_t;

    typedef struct packed {
        logic        valid;
        dest_t       dest;
        logic [2:0]  window;
        trigger_t    trigger;
        edge_t       edge_type;
        logic [2:0]  segment;
        logic        luma;
        logic        slot;
        logic        post;
        logic [1:0]  word;
        event_kind_t kind;
        logic        comp;
        logic [1:0]  entry;
        logic        last;
    } uf_tag_t;

    typedef enum logic [1:0] {
        UR_NONE,
        UR_P0,
        UR_P1,
        UR_DIFF
    } ur_dest_t;

    typedef struct packed {
        ur_dest_t   dest;
        logic [2:0] field;
        logic       luma;
    } ur_tag_t;

    typedef struct packed {
        logic [1:0]  word;
        event_kind_t kind;
        logic        luma;
        logic        comp;
        logic [1:0]  entry;
        logic        last;
    } event_t;

    // datapath clock
    logic active;
    logic data_clk;

    vdec_clkgate u_clkgate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // macroblock state
    section_t   section;
    step_t      step;
    logic [4:0] row;
    logic       comp;
    logic [3:0] job;
    logic [4:0] cycle;
    logic [2:0] init_count;
    logic       init_busy;

    logic [15:0] m_strength;
    logic [5:0]  m_qp;
    logic [5:0]  m_qp_left;
    logic [5:0]  m_qp_top;
    logic [6:0]  m_x;
    logic [5:0]  m_y;
    logic        m_has_top;
    logic        m_last_col;
    logic        m_last_row;
    logic        m_sel;
    logic [11:0] m_base;
    logic        last_sel;

    logic        n_valid;
    logic [6:0]  n_x;
    logic [5:0]  n_y;
    logic        n_last_col;
    logic        n_last_row;
    logic        n_sel;
    logic [11:0] n_base;

    logic        pend_valid;
    logic [6:0]  pend_x;
    logic        n_load;

    logic [6:0]  alpha_set [5];
    logic [4:0]  beta_set [5];
    logic [3:0]  clip_set [5];

    logic [2:0]  reserved;
    logic [1:0]  alloc;
    logic [1:0]  entry_base;
    logic [1:0]  entry;

    logic        message_section;
    logic        with_left;
    logic        upper_rows;
    logic        rows_to_ur;
    logic        has_top;
    logic        n_is_left;

    assign message_section = (section == SEC_FLUSH_LEFT) || (section == SEC_LEFT) || (section == SEC_FLUSH_OWN);
    assign with_left = (section == SEC_LEFT);
    assign upper_rows = (n_y != 6'd0);
    assign rows_to_ur = !n_last_row;
    assign has_top = m_has_top;
    assign n_is_left = (m_x == n_x + 7'd1) && (m_y == n_y);

    logic [4:0] end_offset;

    assign end_offset = with_left ? 5'd1 : 5'd4;

    // job table of the horizontal section
    logic [3:0] job_count;
    logic       job_top;
    logic       job_chroma;
    logic [1:0] job_strip;
    logic       job_comp;
    logic       prev_top;
    logic       prev_chroma;
    logic [1:0] prev_strip;
    logic       prev_comp;
    logic [2:0] job_reads;
    logic [2:0] job_idle;
    logic [2:0] prev_writes;
    logic [4:0] write_start;

    function automatic logic [4:0] job_kind(input logic [3:0] index, input logic top_edge);
        // top, chroma, strip, comp
        if (!top_edge) begin
            job_kind = {1'b0, 1'b0, index[1:0], 1'b0};
        end else if (index < 4'd8) begin
            job_kind = {!index[0], 1'b0, index[2:1], 1'b0};
        end else begin
            job_kind = {1'b1, 1'b1, 1'b0, index[0], index[1]};
        end
    endfunction

    assign job_count = has_top ? 4'd12 : 4'd4;
    assign {job_top, job_chroma, job_strip, job_comp} = job_kind(job, has_top);
    assign job_reads = job_top ? 3'd3 : 3'd6;
    assign job_idle = (job == 4'd0) ? 3'd3 : (job_top ? 3'd2 : 3'd0);

    // The writes of the job before start in the fourth cycle of a step at the earliest, so its kind and the
    // first cycle of its writes are registered from the job number, and whether the next cycle writes is
    // decoded a cycle ahead. They are a cycle late only in the first cycle of a step, where no write is
    // decoded.
    logic [4:0] last_kind;
    logic [2:0] last_writes;
    logic       job_write;
    logic [1:0] job_write_index;

    assign last_kind = job_kind(job - 4'd1, has_top);
    assign last_writes = (job == 4'd0) ? 3'd0 : (last_kind[3] ? 3'd3 : 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {prev_top, prev_chroma, prev_strip, prev_comp} <= '0;
            prev_writes <= '0;
            write_start <= '0;
            job_write <= 1'b0;
            job_write_index <= '0;
        end else begin
            {prev_top, prev_chroma, prev_strip, prev_comp} <= last_kind;
            prev_writes <= last_writes;
            if (step == ST_JOB) begin
                write_start <= 5'(job_reads) + 5'(job_idle);
            end else begin
                write_start <= (has_top ? 5'd7 : 5'd9) - 5'(last_writes);
            end
            job_write <= ((step == ST_JOB) || (step == ST_JOB_TAIL)) && (job != 4'd0) && (cycle + 5'd1 >= write_start);
            job_write_index <= 2'(cycle + 5'd1 - write_start);
        end
    end

    // step decode
    logic        uf_read;
    logic        uf_write;
    logic        uf_use_n;
    logic [7:0]  uf_address;
    logic [1:0]  uf_mask;
    uf_tag_t     uf_tag;
    logic        ur_read;
    logic        ur_write_step;
    logic [11:0] ur_half_step;
    ur_tag_t     ur_tag;
    logic [4:0]  step_length;
    logic [1:0]  step_words;
    logic        stall;
    logic        release_now;
    logic        sign_pending_set;

    // halves of a UF word written: samples 3 and 2, samples 1 and 0
    localparam logic [1:0] MASK_ALL = 2'b11;
    localparam logic [1:0] MASK_HIGH = 2'b10;
    localparam logic [1:0] MASK_LOW = 2'b01;

    localparam logic [2:0] SRC_A0 = 3'd0;
    localparam logic [2:0] SRC_A1 = 3'd1;
    localparam logic [2:0] SRC_A2 = 3'd2;
    localparam logic [2:0] SRC_A3 = 3'd3;
    localparam logic [2:0] SRC_SIGN = 3'd4;

    // source of a write of the job before, registered a cycle ahead like the write itself
    function automatic logic [2:0] job_source(input logic top_edge, input logic chroma, input logic [1:0] index);
        if (!top_edge) begin
            job_source = {1'b0, index};
        end else if (!chroma) begin
            job_source = (index == 2'd0) ? SRC_A2 : ((index == 2'd1) ? SRC_A3 : ((index == 2'd2) ? SRC_A0 : SRC_A1));
        end else begin
            job_source = (index == 2'd0) ? SRC_A2 : ((index == 2'd1) ? SRC_A0 : SRC_A1);
        end
    endfunction

    logic [2:0] job_write_source;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_write_source <= SRC_A0;
        end else begin
            job_write_source <= job_source(last_kind[4], last_kind[3], 2'(cycle + 5'd1 - write_start));
        end
    end

    function automatic logic [7:0] luma_word(input logic [3:0] luma_row, input logic [1:0] index);
        luma_word = {2'b00, luma_row, index};
    endfunction

    function automatic logic [7:0] chroma_word(input logic component, input logic [2:0] chroma_row, input logic index);
        chroma_word = {3'b010, component, chroma_row, index};
    endfunction

    function automatic event_kind_t luma_kind(input logic [4:0] luma_row, input logic to_ur);
        if (!to_ur || luma_row < 5'd13) begin
            luma_kind = EV_MESSAGE;
        end else if (luma_row == 5'd13) begin
            luma_kind = EV_HOLD;
        end else if (luma_row == 5'd14) begin
            luma_kind = EV_ROW_P1;
        end else begin
            luma_kind = EV_ROW_P0;
        end
    endfunction

    function automatic event_kind_t chroma_kind(input logic [4:0] chroma_row, input logic to_ur);
        if (!to_ur || chroma_row < 5'd5) begin
            chroma_kind = EV_MESSAGE;
        end else if (chroma_row == 5'd5) begin
            chroma_kind = EV_HOLD;
        end else if (chroma_row == 5'd6) begin
            chroma_kind = EV_ROW_P1;
        end else begin
            chroma_kind = EV_ROW_P0;
        end
    endfunction

    logic       luma_message_row;
    logic       chroma_message_row;
    logic       chroma_last_row;

    assign luma_message_row = !rows_to_ur || (row < 5'd14);
    assign chroma_message_row = !rows_to_ur || (row < 5'd6);
    assign chroma_last_row = comp && (row == (rows_to_ur ? 5'd5 : 5'd7));

    logic       luma_step;
    edge_t      step_edge;
    logic [2:0] step_segment;

    assign luma_step = (step == ST_LUMA_UPPER) || (step == ST_LUMA_ROW) || (step == ST_INNER_ROW) ||
                       ((step == ST_JOB) && !job_chroma);

    always_comb begin
        if (step == ST_JOB) begin
            step_edge = job_top ? EDGE_TOP : EDGE_INNER;
            step_segment = {1'b1, !job_top, job_chroma ? job_strip[0] : job_strip[1]};
        end else if (step == ST_INNER_ROW) begin
            step_edge = EDGE_INNER;
            step_segment = {2'b01, row[3]};
        end else begin
            step_edge = EDGE_LEFT;
            step_segment = {2'b00, luma_step ? row[3] : row[2]};
        end
    end

    // queue entries are allocated when a step starts
    assign entry = (cycle == 5'd0) ? alloc : entry_base;

    // Every step issues a fixed pattern of accesses. Read data lands three cycles after the decode, and a line
    // reaches the result registers three cycles after its last word lands. The step patterns only write back
    // results of earlier steps and are long enough for one window and one set of result registers, so a stall
    // between steps needs no interlock. A change to a pattern must keep that property.
    always_comb begin
        uf_read = 1'b0;
        uf_write = 1'b0;
        uf_use_n = 1'b0;
        uf_address = '0;
        uf_mask = MASK_ALL;
        uf_tag = '0;
        ur_read = 1'b0;
        ur_write_step = 1'b0;
        ur_half_step = '0;
        ur_tag = '0;
        step_length = 5'd1;
        step_words = 2'd0;
        release_now = 1'b0;
        sign_pending_set = 1'b0;

        case (step)
            ST_LUMA_UPPER: begin
                step_length = 5'd4;
                step_words = 2'd2;
                uf_read = 1'b1;
                uf_use_n = 1'b1;
                uf_address = 8'd216 + {5'd0, row[0], cycle[1:0]};
                uf_tag.dest = DEST_EVENT;
                uf_tag.word = cycle[1:0];
            end

            ST_LUMA_ROW: begin
                step_words = luma_message_row ? 2'd2 : 2'd0;
                uf_use_n = 1'b1;
                if (with_left) begin
                    step_length = 5'd6;
                    case (cycle)
                        5'd0: begin
                            uf_read = 1'b1;
                            uf_use_n = 1'b0;
                            uf_address = luma_word(4'(row), 2'd0);
                            uf_tag.dest = DEST_WINDOW;
                            uf_tag.window = 3'd1;
                        end
                        5'd1: begin
                            uf_read = 1'b1;
                            uf_address = luma_word(4'(row), 2'd3);
                            uf_tag.dest = DEST_WINDOW;
                            uf_tag.window = 3'd0;
                            uf_tag.trigger = TRIG_LINE;
                            uf_tag.word = 2'd3;
                        end
                        5'd2, 5'd3, 5'd4: begin
                            uf_read = 1'b1;
                            uf_address = luma_word(4'(row), cycle[1:0] - 2'd2);
                            uf_tag.dest = DEST_EVENT;
                            uf_tag.word = cycle[1:0] - 2'd2;
                        end
                        default: begin
                            if (row != 5'd0) begin
                                uf_write = 1'b1;
                                uf_use_n = 1'b0;
                                uf_address = luma_word(4'(row - 5'd1), 2'd0);
                                uf_mask = MASK_LOW;
                            end
                        end
                    endcase
                end else begin
                    step_length = 5'd4;
                    uf_read = 1'b1;
                    uf_address = luma_word(4'(row), cycle[1:0]);
                    uf_tag.dest = DEST_EVENT;
                    uf_tag.word = cycle[1:0];
                end
            end

            ST_LUMA_TAIL: begin
                step_length = 5'd3;
                if (cycle == 5'd2) begin
                    uf_write = 1'b1;
                    uf_address = luma_word(4'd15, 2'd0);
                    uf_mask = MASK_LOW;
                end
            end

            ST_CHROMA_UPPER: begin
                step_length = 5'd2;
                step_words = 2'd1;
                uf_read = 1'b1;
                uf_use_n = 1'b1;
                uf_address = 8'd224 + {5'd0, comp, row[0], cycle[0]};
                uf_tag.dest = DEST_EVENT;
                uf_tag.word = {1'b0, cycle[0]};
            end

            ST_CHROMA_ROW: begin
                step_words = chroma_message_row ? 2'd1 : 2'd0;
                uf_use_n = 1'b1;
                if (with_left) begin
                    step_length = 5'd4;
                    case (cycle)
                        5'd0: begin
                            uf_read = 1'b1;
                            uf_use_n = 1'b0;
                            uf_address = chroma_word(comp, 3'(row), 1'b0);
                            uf_tag.dest = DEST_WINDOW;
                            uf_tag.window = 3'd1;
                        end
                        5'd1: begin
                            uf_read = 1'b1;
                            uf_address = chroma_word(comp, 3'(row), 1'b1);
                            uf_tag.dest = DEST_WINDOW;
                            uf_tag.window = 3'd0;
                            uf_tag.trigger = TRIG_LINE;
                            uf_tag.word = 2'd1;
                            uf_tag.last = 1'b1;
                        end
                        5'd2: begin
                            uf_read = 1'b1;
                            uf_address = chroma_word(comp, 3'(row), 1'b0);
                            uf_tag.dest = DEST_EVENT;
                            uf_tag.word = 2'd0;
                        end
                        default: begin
                            if (row >= 5'd2) begin
                                uf_write = 1'b1;
                                uf_use_n = 1'b0;
                                uf_address = chroma_word(comp, 3'(row - 5'd2), 1'b0);
                                uf_mask = MASK_LOW;
                            end
                        end
                    endcase
                end else begin
                    step_length = 5'd2;
                    uf_read = 1'b1;
                    uf_address = chroma_word(comp, 3'(row), cycle[0]);
                    uf_tag.dest = DEST_EVENT;
                    uf_tag.word = {1'b0, cycle[0]};
                    uf_tag.last = cycle[0];
                end
            end

            ST_CHROMA_TAIL: begin
                step_length = 5'd5;
                if (cycle == 5'd0) begin
                    uf_write = 1'b1;
                    uf_address = chroma_word(comp, 3'd6, 1'b0);
                    uf_mask = MASK_LOW;
                end else if (cycle == 5'd4) begin
                    uf_write = 1'b1;
                    uf_address = chroma_word(comp, 3'd7, 1'b0);
                    uf_mask = MASK_LOW;
                end
            end

            ST_MESSAGE_END: begin
                // The differences of a row are stored a cycle after its events. A flush has no chroma tail,
                // so its last word events are still landing in the first cycles.
                if (rows_to_ur) begin
                    step_length = 5'd5 + end_offset;
                    if (cycle >= end_offset) begin
                        ur_write_step = 1'b1;
                        ur_half_step = n_base + 12'd16 + 12'(cycle - end_offset);
                    end
                    if (cycle == end_offset) begin
                        uf_write = 1'b1;
                        uf_use_n = 1'b1;
                        uf_address = 8'd96 + {1'b0, n_x};
                        uf_mask = MASK_LOW;
                        sign_pending_set = !with_left;
                    end else if (cycle == end_offset + 5'd1 && with_left) begin
                        uf_write = 1'b1;
                        uf_address = 8'd96 + {1'b0, n_x};
                        uf_mask = MASK_LOW;
                    end
                end
            end

            ST_DRAIN: begin
                step_length = 5'd1;
            end

            ST_RELEASE: begin
                step_length = 5'd1;
                release_now = 1'b1;
            end

            ST_INNER_ROW: begin
                step_length = 5'd4;
                case (cycle)
                    5'd0: begin
                        if (row < 5'd16) begin
                            uf_read = 1'b1;
                            uf_address = luma_word(4'(row), 2'd1);
                            uf_tag.dest = DEST_WINDOW;
                            uf_tag.window = 3'd0;
                        end else if (row == 5'd16 && has_top) begin
                            uf_read = 1'b1;
                            uf_address = 8'd96 + {1'b0, m_x};
                            uf_tag.dest = DEST_SIGN;
                        end
                        if (row < 5'd5 && has_top) begin
                            ur_read = 1'b1;
                            ur_half_step = m_base + 12'd16 + 12'(row);
                            ur_tag.dest = UR_DIFF;
                        end
                    end
                    5'd1: begin
                        if (row < 5'd16) begin
                            uf_read = 1'b1;
                            uf_address = luma_word(4'(row), 2'd2);
                            uf_tag.dest = DEST_WINDOW;
                            uf_tag.window = 3'd1;
                            uf_tag.trigger = TRIG_LINE;
                        end
                    end
                    5'd2: begin
                        if (row >= 5'd2) begin
                            uf_write = 1'b1;
                            uf_address = luma_word(4'(row - 5'd2), 2'd1);
                            uf_mask = MASK_HIGH;
                        end
                    end
                    default: begin
                        if (row >= 5'd2) begin
                            uf_write = 1'b1;
                            uf_address = luma_word(4'(row - 5'd2), 2'd2);
                            uf_mask = MASK_LOW;
                        end
                    end
                endcase
            end

            ST_JOB, ST_JOB_TAIL: begin
                if (step == ST_JOB) begin
                    step_length = 5'(job_reads) + 5'(job_idle) + 5'(prev_writes);
                end else begin
                    step_length = has_top ? 5'd7 : 5'd9;
                end

                // reads of this job
                if (step == ST_JOB && cycle < 5'(job_reads)) begin
                    uf_read = 1'b1;
                    uf_tag.dest = DEST_WINDOW;
                    if (job_top) begin
                        uf_tag.window = 3'd3 + cycle[2:0];
                        uf_address = job_chroma ? chroma_word(job_comp, 3'(cycle), job_strip[0]) : luma_word(4'(cycle), job_strip);
                        if (cycle == 5'd2) begin
                            uf_tag.trigger = TRIG_JOB;
                        end
                        if (cycle < 5'd2) begin
                            ur_read = 1'b1;
                            ur_tag.dest = (cycle == 5'd0) ? UR_P0 : UR_P1;
                            ur_tag.luma = !job_chroma;
                            if (job_chroma) begin
                                ur_half_step = m_base + (cycle[0] ? 12'd12 : 12'd8) + {9'd0, job_comp, 1'b0} + {11'd0, job_strip[0]};
                                ur_tag.field = {1'b1, job_comp, job_strip[0]};
                            end else begin
                                ur_half_step = m_base + (cycle[0] ? 12'd4 : 12'd0) + {10'd0, job_strip};
                                ur_tag.field = {1'b0, job_strip};
                            end
                        end
                    end else begin
                        uf_tag.window = cycle[2:0];
                        uf_address = luma_word(4'(cycle + 5'd5), job_strip);
                        if (cycle == 5'd5) begin
                            uf_tag.trigger = TRIG_JOB;
                        end
                    end
                end

                // writes of the job before, after its last column has left the filter
                if (job_write && cycle != 5'd0) begin
                    logic [1:0] index;
                    index = job_write_index;
                    uf_write = 1'b1;
                    if (!prev_top) begin
                        uf_address = luma_word(4'd6 + 4'(index), prev_strip);
                    end else if (!prev_chroma) begin
                        case (index)
                            2'd0: uf_address = luma_word(4'd0, prev_strip);
                            2'd1: uf_address = luma_word(4'd1, prev_strip);
                            2'd2: uf_address = 8'd216 + {6'd0, prev_strip};
                            default: uf_address = 8'd220 + {6'd0, prev_strip};
                        endcase
                    end else begin
                        case (index)
                            2'd0: uf_address = chroma_word(prev_comp, 3'd0, prev_strip[0]);
                            2'd1: uf_address = 8'd224 + {5'd0, prev_comp, 1'b0, prev_strip[0]};
                            default: uf_address = 8'd226 + {5'd0, prev_comp, 1'b0, prev_strip[0]};
                        endcase
                    end
                end
            end

            ST_SINGLE: begin
                step_length = 5'd1;
                if (section == SEC_SIGN) begin
                    uf_write = 1'b1;
                    uf_address = 8'd96 + {1'b0, pend_x};
                    uf_mask = MASK_LOW;
                end
            end

            default: begin
                step_length = 5'd1;
            end
        endcase

        // fields that hold for a whole step
        uf_tag.valid = uf_read;
        uf_tag.luma = luma_step;
        uf_tag.comp = comp;
        uf_tag.entry = entry;
        uf_tag.kind = luma_step ? luma_kind(row, rows_to_ur) : chroma_kind(row, rows_to_ur);
        uf_tag.last = uf_tag.last && chroma_last_row;
        uf_tag.slot = row[0];
        uf_tag.post = with_left;
        uf_tag.edge_type = step_edge;
        uf_tag.segment = step_segment;
    end

    // the first cycle of a step waits for room in the output queue
    assign stall = ((cycle == 5'd0) && (3'(reserved) + 3'(step_words) > 3'd4)) ||
                   ((step == ST_DRAIN) && (reserved != 3'd0));

    logic step_done;
    logic step_start;

    assign step_done = !stall && (cycle == step_length - 5'd1);
    assign step_start = !stall && (cycle == 5'd0);

    // section sequencing
    section_t next_section;
    step_t    next_step;
    logic [4:0] next_row;
    logic       next_comp;
    logic [3:0] next_job;

    function automatic step_t first_step(input section_t target, input logic upper);
        case (target)
            SEC_FLUSH_LEFT, SEC_LEFT, SEC_FLUSH_OWN: first_step = upper ? ST_LUMA_UPPER : ST_LUMA_ROW;
            SEC_VERTICAL: first_step = ST_INNER_ROW;
            SEC_HORIZONTAL: first_step = ST_JOB;
            default: first_step = ST_SINGLE;
        endcase
    endfunction

    // order of sections: stale left flush, deferred sign, left edge, inner vertical, horizontal, own flush
    function automatic section_t section_after(input section_t current, input logic stale, input logic pending,
                                               input logic left, input logic own);
        section_after = SEC_GAP;
        case (current)
            SEC_WAIT: begin
                if (stale) begin
                    section_after = SEC_FLUSH_LEFT;
                end else if (pending) begin
                    section_after = SEC_SIGN;
                end else if (left) begin
                    section_after = SEC_LEFT;
                end else begin
                    section_after = SEC_VERTICAL;
                end
            end
            SEC_FLUSH_LEFT: begin
                section_after = pending ? SEC_SIGN : SEC_VERTICAL;
            end
            SEC_SIGN: begin
                section_after = left ? SEC_LEFT : SEC_VERTICAL;
            end
            SEC_LEFT: begin
                section_after = SEC_VERTICAL;
            end
            SEC_VERTICAL: begin
                section_after = SEC_HORIZONTAL;
            end
            SEC_HORIZONTAL: begin
                section_after = own ? SEC_FLUSH_OWN : SEC_GAP;
            end
            default: begin
                section_after = SEC_GAP;
            end
        endcase
    endfunction

    section_t after;
    logic     pending_after;
    logic     left_after;

    // a stale left neighbor is flushed first, which sets the pending sign and clears the left neighbor
    assign pending_after = pend_valid || ((section == SEC_FLUSH_LEFT) && rows_to_ur);
    assign left_after = n_valid && (section != SEC_FLUSH_LEFT) && n_is_left;
    assign after = section_after(section, n_valid && !n_is_left, pending_after, left_after, m_last_col);

    always_comb begin
        next_section = section;
        next_step = step;
        next_row = row;
        next_comp = comp;
        next_job = job;

        case (step)
            ST_LUMA_UPPER: begin
                if (row[0]) begin
                    next_step = ST_LUMA_ROW;
                    next_row = 5'd0;
                end else begin
                    next_row = row + 5'd1;
                end
            end
            ST_LUMA_ROW: begin
                if (row == 5'd15) begin
                    next_row = 5'd0;
                    next_comp = 1'b0;
                    if (with_left) begin
                        next_step = ST_LUMA_TAIL;
                    end else begin
                        next_step = upper_rows ? ST_CHROMA_UPPER : ST_CHROMA_ROW;
                    end
                end else begin
                    next_row = row + 5'd1;
                end
            end
            ST_LUMA_TAIL: begin
                next_row = 5'd0;
                next_comp = 1'b0;
                next_step = upper_rows ? ST_CHROMA_UPPER : ST_CHROMA_ROW;
            end
            ST_CHROMA_UPPER: begin
                if (row[0]) begin
                    next_step = ST_CHROMA_ROW;
                    next_row = 5'd0;
                end else begin
                    next_row = row + 5'd1;
                end
            end
            ST_CHROMA_ROW, ST_CHROMA_TAIL: begin
                if (step == ST_CHROMA_ROW && row != 5'd7) begin
                    next_row = row + 5'd1;
                end else if (step == ST_CHROMA_ROW && with_left) begin
                    next_step = ST_CHROMA_TAIL;
                end else if (!comp) begin
                    next_comp = 1'b1;
                    next_row = 5'd0;
                    next_step = upper_rows ? ST_CHROMA_UPPER : ST_CHROMA_ROW;
                end else begin
                    next_step = ST_MESSAGE_END;
                end
            end
            ST_MESSAGE_END: begin
                next_step = ST_DRAIN;
            end
            ST_DRAIN: begin
                next_step = ST_RELEASE;
            end
            ST_INNER_ROW: begin
                if (row == 5'd17) begin
                    next_section = after;
                    next_step = first_step(after, upper_rows);
                    next_row = 5'd0;
                    next_job = 4'd0;
                end else begin
                    next_row = row + 5'd1;
                end
            end
            ST_JOB: begin
                if (job == job_count - 4'd1) begin
                    next_step = ST_JOB_TAIL;
                end
                next_job = job + 4'd1;
            end
            default: begin
                next_section = after;
                next_step = first_step(after, (after == SEC_FLUSH_OWN) ? has_top : upper_rows);
                next_row = 5'd0;
                next_comp = 1'b0;
                next_job = 4'd0;
            end
        endcase
    end

    // parameter sets: luma left, top and inner, then chroma left and top
    logic       table_chroma;
    logic [5:0] table_qp;
    logic [6:0] table_alpha;
    logic [4:0] table_beta;
    logic [3:0] table_clip;

    assign table_chroma = (init_count >= 3'd3);
    assign table_qp = (init_count == 3'd0 || init_count == 3'd3) ? m_qp_left :
                      (init_count == 3'd1 || init_count == 3'd4) ? m_qp_top : m_qp;

    // the offsets change only while the block is idle, so a registered copy is one cycle late at no cost
    logic [4:0] alpha_offset;
    logic [4:0] beta_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alpha_offset <= '0;
            beta_offset <= '0;
        end else begin
            alpha_offset <= cfg_alpha_offset;
            beta_offset <= cfg_beta_offset;
        end
    end

    vdec_dbf_table u_table (
        .chroma       (table_chroma),
        .qp_p         (table_qp),
        .qp_q         (m_qp),
        .alpha_offset (alpha_offset),
        .beta_offset  (beta_offset),
        .alpha        (table_alpha),
        .beta         (table_beta),
        .clip         (table_clip)
    );

    // control registers
    logic bs_take;

    assign bs_take = bs_valid && bs_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            section <= SEC_ACCEPT;
            step <= ST_SINGLE;
            row <= '0;
            comp <= 1'b0;
            job <= '0;
            cycle <= '0;
            init_count <= '0;
            init_busy <= 1'b0;
            bs_ready <= 1'b1;
            last_sel <= 1'b1;
            n_valid <= 1'b0;
            pend_valid <= 1'b0;
            pend_x <= '0;
        end else begin
            if (init_busy) begin
                init_count <= init_count + 3'd1;
                if (init_count == 3'd4) begin
                    init_busy <= 1'b0;
                end
            end

            case (section)
                SEC_ACCEPT, SEC_GAP: begin
                    if (section == SEC_GAP) begin
                        section <= SEC_ACCEPT;
                    end
                    if (bs_take) begin
                        bs_ready <= 1'b0;
                        section <= SEC_WAIT;
                    end
                end

                // the edge parameters are ready before the first line reaches the filter
                SEC_WAIT: begin
                    if (ufr_full[m_sel]) begin
                        section <= after;
                        step <= first_step(after, upper_rows);
                        row <= '0;
                        comp <= 1'b0;
                        job <= '0;
                        cycle <= '0;
                        init_count <= 3'd0;
                        init_busy <= 1'b1;
                        last_sel <= m_sel;
                    end
                end

                default: begin
                    if (step_done) begin
                        cycle <= '0;
                        section <= next_section;
                        step <= next_step;
                        row <= next_row;
                        comp <= next_comp;
                        job <= next_job;

                        // the left neighbor is released at the end of its message
                        if (step == ST_RELEASE) begin
                            n_valid <= 1'b0;
                        end

                        if (next_section == SEC_GAP) begin
                            bs_ready <= 1'b1;
                        end

                        if (n_load) begin
                            n_valid <= 1'b1;
                        end
                    end else if (!stall) begin
                        cycle <= cycle + 5'd1;
                    end

                    if (sign_pending_set && !stall) begin
                        pend_valid <= 1'b1;
                        pend_x <= n_x;
                    end
                    if (section == SEC_SIGN && step_done) begin
                        pend_valid <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign active = (section != SEC_ACCEPT) && (section != SEC_WAIT);

    // the macroblock becomes the left neighbor, or the message source of its own flush
    assign n_load = step_done && (next_section != section) && (section != SEC_ACCEPT) && (section != SEC_WAIT) &&
                    (section != SEC_GAP) && ((next_section == SEC_FLUSH_OWN) ||
                    ((next_section == SEC_GAP) && (section == SEC_HORIZONTAL)));

    // descriptor banks load through clock gates
    logic m_clk;
    logic n_clk;

    vdec_clkgate u_m_gate (
        .clk         (clk),
        .enable      (bs_take),
        .test_enable (scan_en),
        .gated_clk   (m_clk)
    );

    always_ff @(posedge m_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_strength <= '0;
            m_qp <= '0;
            m_qp_left <= '0;
            m_qp_top <= '0;
            m_x <= '0;
            m_y <= '0;
            m_has_top <= 1'b0;
            m_last_col <= 1'b0;
            m_last_row <= 1'b0;
            m_sel <= 1'b0;
            m_base <= '0;
        end else begin
            m_strength <= bs_strength;
            m_qp <= bs_qp;
            m_qp_left <= bs_qp_left;
            m_qp_top <= bs_qp_top;
            m_x <= bs_x;
            m_y <= bs_y;
            m_has_top <= (bs_y != 6'd0);
            m_last_col <= bs_last_col;
            m_last_row <= bs_last_row;
            m_sel <= ((bs_x == 7'd0) && (bs_y == 6'd0)) ? 1'b0 : !last_sel;
            m_base <= 12'({bs_x, 4'd0}) + 12'({bs_x, 2'd0}) + 12'(bs_x);
        end
    end

    vdec_clkgate u_n_gate (
        .clk         (clk),
        .enable      (n_load),
        .test_enable (scan_en),
        .gated_clk   (n_clk)
    );

    always_ff @(posedge n_clk or negedge rst_n) begin
        if (!rst_n) begin
            n_x <= '0;
            n_y <= '0;
            n_last_col <= 1'b0;
            n_last_row <= 1'b0;
            n_sel <= 1'b0;
            n_base <= '0;
        end else begin
            n_x <= m_x;
            n_y <= m_y;
            n_last_col <= m_last_col;
            n_last_row <= m_last_row;
            n_sel <= m_sel;
            n_base <= m_base;
        end
    end

    for (genvar index = 0; index < 5; index++) begin : g_edge_set
        logic set_clk;

        vdec_clkgate u_gate (
            .clk         (clk),
            .enable      (init_busy && (init_count == 3'(index))),
            .test_enable (scan_en),
            .gated_clk   (set_clk)
        );

        logic [6:0] alpha;
        logic [4:0] beta;
        logic [3:0] clip;

        always_ff @(posedge set_clk or negedge rst_n) begin
            if (!rst_n) begin
                alpha <= '0;
                beta <= '0;
                clip <= '0;
            end else begin
                alpha <= table_alpha;
                beta <= table_beta;
                clip <= table_clip;
            end
        end

        assign alpha_set[index] = alpha;
        assign beta_set[index] = beta;
        assign clip_set[index] = clip;
    end

    // output queue bookkeeping
    logic queue_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
            alloc <= '0;
            entry_base <= '0;
        end else begin
            if (step_start && message_section) begin
                alloc <= alloc + step_words;
                entry_base <= alloc;
            end
            reserved <= reserved + ((step_start && message_section) ? 3'(step_words) : 3'd0) - (queue_pop ? 3'd1 : 3'd0);
        end
    end

    // memory port registers
    uf_tag_t uf_tag_issued;
    uf_tag_t uf_tag_flight;
    // the edge and segment of a line are read from the tag in flight
    /* verilator lint_off UNUSEDSIGNAL */
    uf_tag_t uf_tag_due;
    /* verilator lint_on UNUSEDSIGNAL */
    ur_tag_t ur_tag_issued;
    ur_tag_t ur_tag_flight;
    ur_tag_t ur_tag_due;

    logic [31:0] window [6];
    logic [31:0] result [4];
    logic [15:0] sign_bits;
    logic [159:0] diff_bits;

    logic        event_ur_write;
    logic [11:0] event_ur_half;
    logic [31:0] event_data;

    logic        ur_access;
    logic        ur_write;
    logic [11:0] ur_half;
    logic [31:0] ur_wdata;
    logic [31:0] ur_rdata;



    logic        in_step;
    logic [31:0] uf_write_data;
    logic        mask_high;
    logic        mask_low;

    assign ufr_bm = {{16{mask_high}}, {16{mask_low}}};

    assign in_step = !stall && (section != SEC_ACCEPT) && (section != SEC_WAIT) && (section != SEC_GAP);

    // The source of the write data is decoded from the step alone, since the data only matters in the cycles
    // that write. This keeps the cycle count off the wide data select.
    logic [2:0] write_source;

    always_comb begin
        case (step)
            ST_LUMA_ROW: write_source = row[0] ? SRC_A0 : SRC_A1;
            ST_LUMA_TAIL: write_source = SRC_A1;
            ST_CHROMA_ROW, ST_INNER_ROW: write_source = row[0] ? SRC_A1 : SRC_A0;
            ST_CHROMA_TAIL: write_source = (cycle == 5'd0) ? SRC_A0 : SRC_A1;
            ST_JOB, ST_JOB_TAIL: write_source = job_write_source;
            default: write_source = SRC_SIGN;
        endcase
    end

    always_comb begin
        case (write_source)
            SRC_A0: uf_write_data = result[0];
            SRC_A1: uf_write_data = result[1];
            SRC_A2: uf_write_data = result[2];
            SRC_A3: uf_write_data = result[3];
            default: uf_write_data = {16'd0, sign_bits};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ufr_en <= 1'b0;
            ufr_we <= 1'b0;
            ufr_done <= 1'b0;
            uf_tag_issued <= '0;
            uf_tag_flight <= '0;
            uf_tag_due <= '0;
            ur_access <= 1'b0;
            ur_write <= 1'b0;
            ur_tag_issued <= '0;
            ur_tag_flight <= '0;
            ur_tag_due <= '0;
        end else begin
            ufr_en <= in_step && (uf_read || uf_write);
            ufr_we <= in_step && uf_write;
            ufr_done <= in_step && release_now;
            uf_tag_issued <= (in_step && uf_read) ? uf_tag : '0;
            uf_tag_flight <= uf_tag_issued;
            uf_tag_due <= uf_tag_flight;

            // message rows written by word events take the port ahead of the step
            ur_access <= event_ur_write || (in_step && (ur_read || ur_write_step));
            ur_write <= event_ur_write || (in_step && ur_write_step);
            ur_tag_issued <= (in_step && ur_read) ? ur_tag : '0;
            ur_tag_flight <= ur_tag_issued;
            ur_tag_due <= ur_tag_flight;
        end
    end

    // address and data of both ports load only with an access
    logic uf_port_load;
    logic uf_port_clk;
    logic ur_port_load;
    logic ur_port_clk;

    assign uf_port_load = in_step && (uf_read || uf_write || release_now);
    assign ur_port_load = event_ur_write || (in_step && (ur_read || ur_write_step));

    vdec_clkgate u_uf_port_gate (
        .clk         (clk),
        .enable      (uf_port_load),
        .test_enable (scan_en),
        .gated_clk   (uf_port_clk)
    );

    always_ff @(posedge uf_port_clk or negedge rst_n) begin
        if (!rst_n) begin
            ufr_sel <= 1'b0;
            ufr_addr <= '0;
            ufr_wdata <= '0;
            mask_high <= 1'b0;
            mask_low <= 1'b0;
        end else begin
            ufr_sel <= (uf_use_n || release_now) ? n_sel : m_sel;
            ufr_addr <= uf_address;
            ufr_wdata <= uf_write_data;
            mask_high <= uf_mask[1];
            mask_low <= uf_mask[0];
        end
    end

    vdec_clkgate u_ur_port_gate (
        .clk         (clk),
        .enable      (ur_port_load),
        .test_enable (scan_en),
        .gated_clk   (ur_port_clk)
    );

    always_ff @(posedge ur_port_clk or negedge rst_n) begin
        if (!rst_n) begin
            ur_half <= '0;
            ur_wdata <= '0;
        end else begin
            ur_half <= event_ur_write ? event_ur_half : ur_half_step;
            ur_wdata <= event_ur_write ? event_data : diff_bits[31:0];
        end
    end

    // upper rows
    logic [63:0] ur_dout [5];
    logic [2:0]  ur_macro;
    logic [9:0]  ur_pick_issued;
    logic [9:0]  ur_pick_due;
    logic [63:0] ur_mask;

    assign ur_macro = ur_half[11:9];
    assign ur_mask = ur_half[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    vdec_sram #(.BITS(64), .GROUP(1)) u_ur0 (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
        .men (ur_access && (ur_macro == 3'd0)), .wen (ur_write), .ren (!ur_write),
        .addr (ur_half[8:1]), .din ({ur_wdata, ur_wdata}), .bm (ur_mask), .dout (ur_dout[0]),
        .bist_group (bist_group), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
        .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_invert (bist_invert),
        .bist_checker (bist_checker), .bist_compare (bist_compare), .bist_clear (bist_clear),
        .bist_fail (bist_fail[0])
    );

    vdec_sram #(.BITS(64), .GROUP(1)) u_ur1 (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
        .men (ur_access && (ur_macro == 3'd1)), .wen (ur_write), .ren (!ur_write),
        .addr (ur_half[8:1]), .din ({ur_wdata, ur_wdata}), .bm (ur_mask), .dout (ur_dout[1]),
        .bist_group (bist_group), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
        .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_invert (bist_invert),
        .bist_checker (bist_checker), .bist_compare (bist_compare), .bist_clear (bist_clear),
        .bist_fail (bist_fail[1])
    );

    vdec_sram #(.BITS(64), .GROUP(1)) u_ur2 (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
        .men (ur_access && (ur_macro == 3'd2)), .wen (ur_write), .ren (!ur_write),
        .addr (ur_half[8:1]), .din ({ur_wdata, ur_wdata}), .bm (ur_mask), .dout (ur_dout[2]),
        .bist_group (bist_group), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
        .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_invert (bist_invert),
        .bist_checker (bist_checker), .bist_compare (bist_compare), .bist_clear (bist_clear),
        .bist_fail (bist_fail[2])
    );

    vdec_sram #(.BITS(64), .GROUP(1)) u_ur3 (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
        .men (ur_access && (ur_macro == 3'd3)), .wen (ur_write), .ren (!ur_write),
        .addr (ur_half[8:1]), .din ({ur_wdata, ur_wdata}), .bm (ur_mask), .dout (ur_dout[3]),
        .bist_group (bist_group), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
        .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_invert (bist_invert),
        .bist_checker (bist_checker), .bist_compare (bist_compare), .bist_clear (bist_clear),
        .bist_fail (bist_fail[3])
    );

    vdec_sram #(.BITS(64), .GROUP(1)) u_ur4 (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
        .men (ur_access && (ur_macro == 3'd4)), .wen (ur_write), .ren (!ur_write),
        .addr (ur_half[8:1]), .din ({ur_wdata, ur_wdata}), .bm (ur_mask), .dout (ur_dout[4]),
        .bist_group (bist_group), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
        .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_invert (bist_invert),
        .bist_checker (bist_checker), .bist_compare (bist_compare), .bist_clear (bist_clear),
        .bist_fail (bist_fail[4])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ur_pick_issued <= '0;
            ur_pick_due <= '0;
        end else begin
            ur_pick_issued <= 10'b1 << {ur_macro, ur_half[0]};
            ur_pick_due <= ur_pick_issued;
        end
    end

    // one-hot select of the half word read two cycles before
    always_comb begin
        ur_rdata = '0;
        for (int index = 0; index < 10; index++) begin
            ur_rdata = ur_rdata | (ur_dout[index / 2][32 * (index % 2) +: 32] & {32{ur_pick_due[index]}});
        end
    end

    // Only the p1 row is needed in the cycle it lands. The p0 row and the differences are taken a cycle later
    // from a register, which keeps the wide select off the reconstruction of p2.
    logic [31:0] ur_held;
    ur_dest_t    ur_dest_held;
    logic        ur_luma_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ur_held <= '0;
            ur_dest_held <= UR_NONE;
            ur_luma_held <= 1'b0;
        end else begin
            ur_held <= ur_rdata;
            ur_dest_held <= ur_tag_due.dest;
            ur_luma_held <= ur_tag_due.luma;
        end
    end

    // p2 of the upper neighbor from p0, the saturated difference and its sign, which are picked while the
    // read is still landing
    logic [19:0] recon_field;
    logic [3:0]  recon_sign;

    logic [31:0] recon_p2;

    // fixed slices, so that no shifter is built
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recon_field <= '0;
            recon_sign <= '0;
        end else begin
            recon_field <= diff_bits[19:0];
            for (int f = 1; f < 8; f++) begin
                if (ur_tag_due.field == 3'(f)) begin
                    recon_field <= diff_bits[20 * f +: 20];
                end
            end
            recon_sign <= sign_bits[3:0];
            for (int s = 1; s < 4; s++) begin
                if (ur_tag_due.field[1:0] == 2'(s)) begin
                    recon_sign <= sign_bits[4 * s +: 4];
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [7:0] base;
            logic [7:0] distance;
            logic       negative;
            base = ur_held[8 * k +: 8];
            distance = {3'd0, recon_field[5 * k +: 5]};
            negative = ur_luma_held ? recon_sign[k] : base[7];
            recon_p2[8 * k +: 8] = negative ? (base - distance) : (base + distance);
        end
    end

    // filter line selection: a line is taken in the cycle its last word lands, straight from the read data,
    // and the other three columns of a horizontal job follow from the window
    logic       trigger_now;
    logic       capture;
    logic       take;
    logic       take_line;
    logic [1:0] capture_column;
    logic [1:0] capture_count;
    event_t     post_event;

    assign trigger_now = uf_tag_due.valid && (uf_tag_due.trigger != TRIG_NONE);
    assign take = trigger_now || capture;
    assign take_line = trigger_now && (uf_tag_due.trigger == TRIG_LINE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 1'b0;
            capture_column <= '0;
            capture_count <= '0;
            post_event <= '0;
        end else begin
            if (trigger_now) begin
                capture <= (uf_tag_due.trigger == TRIG_JOB);
                capture_column <= 2'd1;
                capture_count <= 2'd2;
                if (uf_tag_due.post) begin
                    post_event.word <= uf_tag_due.word;
                    post_event.kind <= uf_tag_due.kind;
                    post_event.luma <= uf_tag_due.luma;
                    post_event.comp <= uf_tag_due.comp;
                    post_event.entry <= uf_tag_due.entry;
                    post_event.last <= uf_tag_due.last;
                end
            end else if (capture) begin
                if (capture_count == 2'd0) begin
                    capture <= 1'b0;
                end else begin
                    capture_count <= capture_count - 2'd1;
                    capture_column <= capture_column + 2'd1;
                end
            end
        end
    end

    logic [23:0] p_word;
    logic [23:0] q_word;
    logic [7:0]  line_p2;
    logic [7:0]  line_p1;
    logic [7:0]  line_p0;
    logic [7:0]  line_q0;
    logic [7:0]  line_q1;
    logic [7:0]  line_q2;
    logic [7:0]  out_p1;
    logic [7:0]  out_p0;
    logic [7:0]  out_q0;
    logic [7:0]  out_q1;

    // The selects and the edge parameters of a line are registered from the tag in flight, which is due in the
    // next cycle, so that only registers drive the wide line multiplexer.
    logic       trigger_next;
    logic       line_pick;
    logic       job_pick;
    logic       p_from_read;
    logic       q_from_read;
    logic [1:0] line_strength;
    logic       line_luma;
    logic [6:0] line_alpha;
    logic [4:0] line_beta;
    logic [3:0] line_clip;
    logic [2:0] line_set;

    assign trigger_next = uf_tag_flight.valid && (uf_tag_flight.trigger != TRIG_NONE);

    always_comb begin
        if (uf_tag_flight.luma) begin
            line_set = {1'b0, uf_tag_flight.edge_type};
        end else begin
            line_set = (uf_tag_flight.edge_type == EDGE_TOP) ? 3'd4 : 3'd3;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_pick <= 1'b0;
            job_pick <= 1'b0;
            p_from_read <= 1'b0;
            q_from_read <= 1'b0;
            line_strength <= '0;
            line_luma <= 1'b0;
            line_alpha <= '0;
            line_beta <= '0;
            line_clip <= '0;
        end else begin
            line_pick <= trigger_next && (uf_tag_flight.trigger == TRIG_LINE);
            job_pick <= trigger_next && (uf_tag_flight.trigger == TRIG_JOB);
            p_from_read <= (uf_tag_flight.window == 3'd0);
            q_from_read <= (uf_tag_flight.window == 3'd1);
            if (trigger_next) begin
                line_strength <= m_strength[2 * uf_tag_flight.segment +: 2];
                line_luma <= uf_tag_flight.luma;
                line_alpha <= alpha_set[line_set];
                line_beta <= beta_set[line_set];
                line_clip <= clip_set[line_set];
            end
        end
    end

    // p2 p1 p0 of the left word and q0 q1 q2 of the right word
    assign p_word = p_from_read ? ufr_rdata[31:8] : window[0][31:8];
    assign q_word = q_from_read ? ufr_rdata[23:0] : window[1][23:0];

    always_comb begin
        if (line_pick) begin
            line_p2 = p_word[7:0];
            line_p1 = p_word[15:8];
            line_p0 = p_word[23:16];
            line_q0 = q_word[7:0];
            line_q1 = q_word[15:8];
            line_q2 = q_word[23:16];
        end else if (job_pick) begin
            line_p2 = window[0][7:0];
            line_p1 = window[1][7:0];
            line_p0 = window[2][7:0];
            line_q0 = window[3][7:0];
            line_q1 = window[4][7:0];
            line_q2 = ufr_rdata[7:0];
        end else begin
            line_p2 = window[0][15:8];
            line_p1 = window[1][15:8];
            line_p0 = window[2][15:8];
            line_q0 = window[3][15:8];
            line_q1 = window[4][15:8];
            line_q2 = window[5][15:8];
            for (int k = 2; k < 4; k++) begin
                if (capture_column == 2'(k)) begin
                    line_p2 = window[0][8 * k +: 8];
                    line_p1 = window[1][8 * k +: 8];
                    line_p0 = window[2][8 * k +: 8];
                    line_q0 = window[3][8 * k +: 8];
                    line_q1 = window[4][8 * k +: 8];
                    line_q2 = window[5][8 * k +: 8];
                end
            end
        end
    end

    vdec_dbf_edge u_edge (
        .clk         (data_clk),
        .rst_n       (rst_n),
        .in_p2       (line_p2),
        .in_p1       (line_p1),
        .in_p0       (line_p0),
        .in_q0       (line_q0),
        .in_q1       (line_q1),
        .in_q2       (line_q2),
        .in_strength (line_strength),
        .in_luma     (line_luma),
        .in_alpha    (line_alpha),
        .in_beta     (line_beta),
        .in_clip     (line_clip),
        .out_p1      (out_p1),
        .out_p0      (out_p0),
        .out_q0      (out_q0),
        .out_q1      (out_q1)
    );

    // result tags follow the filter stages
    logic       stage0_valid;
    logic       stage0_line;
    logic [1:0] stage0_index;
    logic       stage0_post;
    logic       stage1_valid;
    logic       stage1_line;
    logic [1:0] stage1_index;
    logic       stage1_post;
    logic       stage2_valid;
    logic       stage2_line;
    logic [1:0] stage2_index;
    logic       stage2_post;
    logic       post_valid;
    logic [3:0] post_hold;
    logic       post_row;
    logic       post_ur;
    logic       post_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage0_line <= 1'b0;
            stage0_index <= '0;
            stage0_post <= 1'b0;
            stage1_valid <= 1'b0;
            stage1_line <= 1'b0;
            stage1_index <= '0;
            stage1_post <= 1'b0;
            stage2_valid <= 1'b0;
            stage2_line <= 1'b0;
            stage2_index <= '0;
            stage2_post <= 1'b0;
            post_valid <= 1'b0;
            post_hold <= '0;
            post_row <= 1'b0;
            post_ur <= 1'b0;
            post_slot <= 1'b0;
        end else begin
            stage0_valid <= take;
            stage0_line <= take_line;
            stage0_index <= take_line ? {1'b0, uf_tag_due.slot} : (trigger_now ? 2'd0 : capture_column);
            stage0_post <= take_line && uf_tag_due.post;
            stage1_valid <= stage0_valid;
            stage1_line <= stage0_line;
            stage1_index <= stage0_index;
            stage1_post <= stage0_post;
            stage2_valid <= stage1_valid;
            stage2_line <= stage1_line;
            stage2_index <= stage1_index;
            stage2_post <= stage1_post;
            post_valid <= stage2_post;
            for (int word = 0; word < 4; word++) begin
                post_hold[word] <= stage2_post && (post_event.kind == EV_HOLD) && (post_event.word == 2'(word));
            end
            post_row <= stage2_post && (post_event.kind == EV_ROW_P0);
            post_ur <= stage2_post && ((post_event.kind == EV_ROW_P1) || (post_event.kind == EV_ROW_P0));
            post_slot <= stage2_index[0];
        end
    end

    // word events: message words, held rows, upper-row writes and differences
    logic   landing_event;
    event_t word_event;
    logic   event_valid;

    logic [31:0] post_data;

    assign landing_event = uf_tag_due.valid && (uf_tag_due.dest == DEST_EVENT);
    assign event_valid = landing_event || post_valid;
    assign post_data = {(post_slot ? result[1][31:16] : result[0][31:16]), window[0][15:0]};

    always_comb begin
        if (post_valid) begin
            word_event = post_event;
            event_data = post_data;
        end else begin
            word_event.word = uf_tag_due.word;
            word_event.kind = uf_tag_due.kind;
            word_event.luma = uf_tag_due.luma;
            word_event.comp = uf_tag_due.comp;
            word_event.entry = uf_tag_due.entry;
            word_event.last = uf_tag_due.last;
            event_data = ufr_rdata;
        end
    end

    logic        queue_write;
    logic [2:0]  diff_field;

    assign queue_write = event_valid && ((word_event.kind == EV_MESSAGE) || (word_event.kind == EV_HOLD));
    assign event_ur_write = post_ur || (!post_valid && landing_event &&
                            ((uf_tag_due.kind == EV_ROW_P1) || (uf_tag_due.kind == EV_ROW_P0)));

    // UR half word of a row event, formed for both sources ahead of the post select
    function automatic logic [11:0] row_half(input logic luma, input event_kind_t kind, input logic component,
                                             input logic [1:0] word);
        logic [11:0] offset;
        if (luma) begin
            offset = (kind == EV_ROW_P1) ? 12'd4 : 12'd0;
        end else begin
            offset = ((kind == EV_ROW_P1) ? 12'd12 : 12'd8) + {10'd0, component, 1'b0};
        end
        row_half = n_base + offset + {10'd0, word};
    endfunction

    assign event_ur_half = post_ur ? row_half(post_event.luma, post_event.kind, post_event.comp, post_event.word) :
                           row_half(uf_tag_due.luma, uf_tag_due.kind, uf_tag_due.comp, uf_tag_due.word);
    assign diff_field = word_event.luma ? {1'b0, word_event.word} : {1'b1, word_event.comp, word_event.word[0]};

    // saturated differences and signs of a held row against the row below it
    function automatic logic [23:0] row_difference(input logic [31:0] held_row, input logic [31:0] edge_row);
        for (int k = 0; k < 4; k++) begin
            logic [7:0] above;
            logic [7:0] below;
            logic [7:0] distance;
            above = held_row[8 * k +: 8];
            below = edge_row[8 * k +: 8];
            distance = (above > below) ? (above - below) : (below - above);
            row_difference[5 * k +: 5] = (distance > 8'd31) ? 5'd31 : distance[4:0];
            row_difference[20 + k] = (above < below);
        end
    endfunction

    function automatic logic [31:0] held_word(input logic [1:0] word);
        case (word)
            2'd0: held_word = window[2];
            2'd1: held_word = window[3];
            2'd2: held_word = window[4];
            default: held_word = window[5];
        endcase
    endfunction

    // The differences of a row event are formed a cycle later from copies of its word and of the held row
    // above it, away from the late event selects. A filtered word is picked by its own copy of the post select.
    logic        diff_capture;
    logic        diff_event;
    logic [2:0]  diff_event_field;
    logic [1:0]  diff_event_word;
    logic        diff_event_luma;
    logic [31:0] diff_above;
    logic [31:0] diff_below;
    logic        diff_clk;
    logic [19:0] diff_value;
    logic [3:0]  diff_sign;

    assign diff_capture = post_row || (!post_valid && landing_event && (uf_tag_due.kind == EV_ROW_P0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_event <= 1'b0;
            diff_event_field <= '0;
            diff_event_word <= '0;
            diff_event_luma <= 1'b0;
        end else begin
            diff_event <= diff_capture;
            diff_event_field <= diff_field;
            diff_event_word <= word_event.word;
            diff_event_luma <= word_event.luma;
        end
    end

    vdec_clkgate u_diff_gate (
        .clk         (clk),
        .enable      (diff_capture),
        .test_enable (scan_en),
        .gated_clk   (diff_clk)
    );

    always_ff @(posedge diff_clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_above <= '0;
            diff_below <= '0;
        end else begin
            diff_above <= held_word(post_row ? post_event.word : uf_tag_due.word);
            diff_below <= post_row ? post_data : ufr_rdata;
        end
    end

    assign {diff_sign, diff_value} = row_difference(diff_above, diff_below);

    vdec_dbf_out u_out (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .write    (queue_write),
        .entry    (word_event.entry + {1'b0, word_event.word[1]}),
        .upper    (word_event.word[0]),
        .commit   (word_event.word[0]),
        .last     (word_event.last),
        .wdata    (event_data),
        .fs_valid (fs_valid),
        .fs_ready (fs_ready),
        .fs_data  (fs_data),
        .fs_last  (fs_last),
        .pop      (queue_pop)
    );

    assign fs_beats = 5'd20 + (upper_rows ? 5'd4 : 5'd0) + (n_last_row ? 5'd4 : 5'd0);
    assign fs_field_end = n_last_col && n_last_row;

    // window words and result bytes load through their own clock gates, which replace the load multiplexers
    for (genvar index = 0; index < 6; index++) begin : g_window
        logic        from_uf;
        logic        from_ur;
        logic        from_event;
        logic        load_clk;
        logic [31:0] load_data;

        assign from_uf = uf_tag_due.valid && (uf_tag_due.dest == DEST_WINDOW) && (uf_tag_due.window == 3'(index));
        if (index == 0) begin : g_p2
            assign from_ur = (ur_dest_held == UR_P0);
            assign from_event = 1'b0;
            assign load_data = from_uf ? ufr_rdata : recon_p2;
        end else if (index == 1) begin : g_p1
            assign from_ur = (ur_tag_due.dest == UR_P1);
            assign from_event = 1'b0;
            assign load_data = from_uf ? ufr_rdata : ur_rdata;
        end else begin : g_held
            // Held rows come from landing or filtered words. The read data passes a single select, and each
            // window has its own copy of the post select.
            logic post_here;
            logic landing_here;

            assign post_here = post_hold[index - 2];
            assign landing_here = !post_valid && landing_event && (uf_tag_due.kind == EV_HOLD) &&
                                  (uf_tag_due.word == 2'(index - 2));
            assign from_event = post_here || landing_here;
            if (index == 2) begin : g_p0
                assign from_ur = (ur_dest_held == UR_P0);
                assign load_data = (!from_uf && from_ur) ? ur_held : ((!from_uf && post_here) ? post_data : ufr_rdata);
            end else begin : g_rows
                assign from_ur = 1'b0;
                assign load_data = (!from_uf && post_here) ? post_data : ufr_rdata;
            end
        end

        vdec_clkgate u_gate (
            .clk         (clk),
            .enable      (from_uf || from_ur || from_event),
            .test_enable (scan_en),
            .gated_clk   (load_clk)
        );

        logic [31:0] value;

        always_ff @(posedge load_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= load_data;
            end
        end

        assign window[index] = value;
    end

    logic [7:0] line_bytes [4];
    logic [7:0] column_bytes [4];

    assign line_bytes[0] = out_q0;
    assign line_bytes[1] = out_q1;
    assign line_bytes[2] = out_p1;
    assign line_bytes[3] = out_p0;
    assign column_bytes[0] = out_p1;
    assign column_bytes[1] = out_p0;
    assign column_bytes[2] = out_q0;
    assign column_bytes[3] = out_q1;

    // a line result fills one word, a column result one byte of every word
    for (genvar word = 0; word < 4; word++) begin : g_result
        for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
            logic load;
            logic load_clk;

            assign load = stage2_valid && (stage2_index == (stage2_line ? 2'(word) : 2'(byte_index)));

            vdec_clkgate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (load_clk)
            );

            logic [7:0] value;

            always_ff @(posedge load_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= stage2_line ? line_bytes[byte_index] : column_bytes[word];
                end
            end

            assign result[word][8 * byte_index +: 8] = value;
        end
    end

    // differences of the rows going to UR, or of the upper neighbor: UR words shift in from the top and
    // leave from the bottom, fields are written in place
    logic diff_shift;

    // The shift is registered from the cycle before, since it loads every field. A message end reserves no
    // queue words and so never stalls, and its writes start in its second cycle at the earliest.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_shift <= 1'b0;
        end else begin
            diff_shift <= (ur_tag_due.dest == UR_DIFF) ||
                          ((step == ST_MESSAGE_END) && rows_to_ur && (cycle + 5'd1 >= end_offset) &&
                           (cycle != step_length - 5'd1));
        end
    end

    for (genvar field = 0; field < 8; field++) begin : g_diff
        logic        load_clk;
        logic [19:0] shifted;
        logic [19:0] value;

        if (field < 6) begin : g_inside
            assign shifted = diff_bits[20 * field + 32 +: 20];
        end else if (field == 6) begin : g_across
            assign shifted = {ur_held[11:0], diff_bits[159:152]};
        end else begin : g_top
            assign shifted = ur_held[31:12];
        end

        vdec_clkgate u_gate (
            .clk         (clk),
            .enable      (diff_shift || (diff_event && diff_event_field == 3'(field))),
            .test_enable (scan_en),
            .gated_clk   (load_clk)
        );

        always_ff @(posedge load_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= diff_shift ? shifted : diff_value;
            end
        end

        assign diff_bits[20 * field +: 20] = value;
    end

    for (genvar nibble = 0; nibble < 4; nibble++) begin : g_sign
        logic load;
        logic load_clk;
        logic [3:0] value;

        assign load = (uf_tag_due.valid && uf_tag_due.dest == DEST_SIGN) ||
                      (diff_event && diff_event_luma && diff_event_word == 2'(nibble));

        vdec_clkgate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (load_clk)
        );

        always_ff @(posedge load_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= diff_event ? diff_sign : ufr_rdata[4 * nibble +: 4];
            end
        end

        assign sign_bits[4 * nibble +: 4] = value;
    end

endmodule
