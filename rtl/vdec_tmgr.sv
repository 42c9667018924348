module vdec_tmgr (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         tq_valid,
    output logic         tq_ready,
    input  logic [1:0]   tq_use,
    input  logic [1:0]   tq_ref_idx,
    input  logic [24:0]  tq_pos0,
    input  logic [24:0]  tq_pos1,

    input  logic         cq_valid,
    output logic         cq_ready,
    input  logic [6:0]   cq_x,
    input  logic [5:0]   cq_y,

    output logic         col_valid,
    output logic [30:0]  col_data,

    input  logic         vs_valid,
    output logic         vs_ready,
    input  logic [47:0]  vs_data,

    input  logic         bst_valid,
    output logic         bst_ready,
    input  logic [47:0]  bst_data,

    output logic         tb_full,
    input  logic         tb_release,
    input  logic         tb_rd_en,
    input  logic [7:0]   tb_rd_addr,
    output logic [127:0] tb_rd_data,

    input  logic         tile_valid,
    input  logic         tile_last,
    input  logic [127:0] tile_data,
    output logic         tile_ready,

    output logic         req_valid,
    output logic [47:0]  req_data,
    input  logic         req_ready,

    input  logic [2:0]   bist_group,
    input  logic         bist_en,
    input  logic         bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [7:0]   bist_addr,
    input  logic         bist_invert,
    input  logic         bist_checker,
    input  logic         bist_compare,
    input  logic         bist_clear,
    output logic [3:0]   bist_fail,

    output logic         idle
);

    // bank states
    logic [1:0] bank_busy;
    logic [1:0] bank_full;
    logic       fill_bank;
    logic       read_bank;
    logic [1:0] bank_busy_next;
    logic [1:0] bank_full_next;
    logic       fill_bank_next;
    logic       read_bank_next;
    logic [1:0] read_open;

    // tile read sequencer
    localparam logic [1:0] TILE_IDLE = 2'd0;
    localparam logic [1:0] TILE_LIST0 = 2'd1;
    localparam logic [1:0] TILE_LIST1 = 2'd2;
    localparam logic [1:0] TILE_ACK = 2'd3;

    logic [1:0] tile_state;
    logic       tile_bank;
    logic       tile_none;
    logic       tile_claim;

    // kinds of the outstanding replies, oldest first
    localparam int REPLIES = 4;

    logic       kind_colocated [REPLIES];
    logic       kind_list [REPLIES];
    logic       kind_bank [REPLIES];
    logic       kind_final [REPLIES];
    logic [1:0] kind_read;
    logic [1:0] kind_write;
    logic [2:0] kind_count;
    logic       kind_push;
    logic       kind_pop;
    logic       kind_room;

    // request arbiter, grant register and output register
    logic        request_open;
    logic        request_load;
    logic        pick_colocated;
    logic        pick_tile;
    logic        pick_vector;
    logic        pick_boundary;
    logic        grant_colocated;
    logic        grant_tile;
    logic        grant_vector;
    logic        grant_boundary;
    logic        grant_valid;
    logic [47:0] request_word;
    logic        tile_issued;
    logic        tile_list;
    logic [24:0] tile_position;
    logic [12:0] tile_column;
    logic [11:0] tile_row;
    logic        tile_final;

    // reply path
    logic         beat_accept;
    logic         beat_taken;
    logic         beat_last;
    logic         reply_done;
    logic [1:0]   kind_head;
    logic [5:0]   beat_index;
    logic [5:0]   index_head;
    logic [1:0]   write_enable;
    logic [7:0]   write_addr;
    logic         write_final;
    logic [127:0] tile_word;
    logic         shifted_word;
    logic [63:0]  row_middle;
    logic [127:0] bank_din;

    // macro ports
    logic         bank_men [2];
    logic         bank_wen [2];
    logic         bank_ren [2];
    logic [7:0]   bank_addr [2];
    logic [63:0]  macro_dout [4];
    logic         read_bank_issued;
    logic         read_bank_due;

    // the tq beat stays on its channel until its reads have been loaded into the request register
    // from its fields, then the acknowledge state takes it.
    assign tile_claim = (tile_state == TILE_IDLE) & tq_valid & ~bank_busy[fill_bank];
    assign tq_ready = (tile_state == TILE_ACK);

    assign tile_list = (tile_state == TILE_LIST1);
    assign tile_position = tile_list ? tq_pos1 : tq_pos0;
    assign tile_final = tile_list | ~tq_use[1];

    // tq carries (ix - 1, iy - 1), and the tile starts one sample further left and up
    assign tile_column = tile_position[24:12] - 13'd1;
    assign tile_row = tile_position[11:0] - 12'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_state <= TILE_IDLE;
            tile_bank <= 1'b0;
            tile_none <= 1'b0;
        end else begin
            case (tile_state)
                TILE_IDLE: begin
                    if (tile_claim) begin
                        tile_bank <= fill_bank;
                        tile_none <= (tq_use == 2'b00);
                        if (tq_use[0]) begin
                            tile_state <= TILE_LIST0;
                        end else if (tq_use[1]) begin
                            tile_state <= TILE_LIST1;
                        end else begin
                            tile_state <= TILE_ACK;
                        end
                    end
                end
                TILE_LIST0: begin
                    if (tile_issued) begin
                        tile_state <= tq_use[1] ? TILE_LIST1 : TILE_ACK;
                    end
                end
                TILE_LIST1: begin
                    if (tile_issued) begin
                        tile_state <= TILE_ACK;
                    end
                end
                default: begin
                    tile_state <= TILE_IDLE;
                end
            endcase
        end
    end

    // request arbiter. The chosen source is held in the grant register, and the request register
    // loads from it only while empty, so req_ready reaches req_valid alone. Requests leave at most
    // every other cycle, far more than the 20 or so of a macroblock need.
    assign kind_room = (kind_count != 3'(REPLIES));
    assign grant_valid = grant_colocated | grant_tile | grant_vector | grant_boundary;
    assign request_open = ~grant_valid;
    assign request_load = grant_valid & ~req_valid;
    assign tile_issued = request_load & grant_tile;

    always_comb begin
        pick_colocated = 1'b0;
        pick_tile = 1'b0;
        pick_vector = 1'b0;
        pick_boundary = 1'b0;
        if (request_open) begin
            if (cq_valid && !cq_ready && kind_room) begin
                pick_colocated = 1'b1;
            end else if (((tile_state == TILE_LIST0) || (tile_state == TILE_LIST1)) && kind_room) begin
                pick_tile = 1'b1;
            end else if (vs_valid && !vs_ready) begin
                pick_vector = 1'b1;
            end else if (bst_valid && !bst_ready) begin
                pick_boundary = 1'b1;
            end
        end
    end

    // every source holds its beat until its acknowledge, which follows the load of the request
    // register by one cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_colocated <= 1'b0;
            grant_tile <= 1'b0;
            grant_vector <= 1'b0;
            grant_boundary <= 1'b0;
            cq_ready <= 1'b0;
            vs_ready <= 1'b0;
            bst_ready <= 1'b0;
        end else begin
            if (request_open) begin
                grant_colocated <= pick_colocated;
                grant_tile <= pick_tile;
                grant_vector <= pick_vector;
                grant_boundary <= pick_boundary;
            end else if (request_load) begin
                grant_colocated <= 1'b0;
                grant_tile <= 1'b0;
                grant_vector <= 1'b0;
                grant_boundary <= 1'b0;
            end
            cq_ready <= request_load & grant_colocated;
            vs_ready <= request_load & grant_vector;
            bst_ready <= request_load & grant_boundary;
        end
    end

    // the grants are one-hot, so the request is an AND-OR of the sources
    assign request_word = ({48{grant_colocated}} & {2'd3, 1'b0, cq_x, cq_y, 32'd0})
                          | ({48{grant_tile}} & {2'd0, tile_list, tq_ref_idx[tile_list], tile_column, tile_row, 19'd0})
                          | ({48{grant_vector}} & vs_data)
                          | ({48{grant_boundary}} & bst_data);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_data <= '0;
        end else begin
            req_valid <= request_load | (req_valid & ~req_ready);
            if (request_load) begin
                req_data <= request_word;
            end
        end
    end

    // reply kind queue
    assign kind_push = pick_colocated | pick_tile;
    assign kind_pop = reply_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < REPLIES; i++) begin
                kind_colocated[i] <= 1'b0;
                kind_list[i] <= 1'b0;
                kind_bank[i] <= 1'b0;
                kind_final[i] <= 1'b0;
            end
            kind_read <= '0;
            kind_write <= '0;
            kind_count <= '0;
        end else begin
            if (kind_push) begin
                kind_colocated[kind_write] <= pick_colocated;
                kind_list[kind_write] <= tile_list;
                kind_bank[kind_write] <= tile_bank;
                kind_final[kind_write] <= tile_final;
                kind_write <= kind_write + 2'd1;
            end
            if (kind_pop) begin
                kind_read <= kind_read + 2'd1;
            end
            kind_count <= kind_count + {2'b00, kind_push} - {2'b00, kind_pop};
        end
    end

    // tile link, always able to take a beat and registered at the port. The kind queue and the beat
    // index advance on the registered beat, so the beat on the link is looked up one beat ahead.
    assign beat_accept = tile_valid & tile_ready;
    assign beat_taken = col_valid | (write_enable != 2'b00);
    assign reply_done = beat_taken & beat_last;
    assign kind_head = kind_read + {1'b0, reply_done};
    assign index_head = reply_done ? 6'd0 : beat_index + {5'd0, beat_taken};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_ready <= 1'b0;
            tile_word <= '0;
            beat_last <= 1'b0;
            beat_index <= '0;
            col_valid <= 1'b0;
            write_enable <= '0;
            write_addr <= '0;
            write_final <= 1'b0;
        end else begin
            tile_ready <= 1'b1;
            tile_word <= tile_data;
            beat_last <= tile_last;
            beat_index <= index_head;
            col_valid <= beat_accept & kind_colocated[kind_head];
            write_enable[0] <= beat_accept & ~kind_colocated[kind_head] & ~kind_bank[kind_head];
            write_enable[1] <= beat_accept & ~kind_colocated[kind_head] & kind_bank[kind_head];
            write_addr <= {1'b0, kind_list[kind_head], index_head};
            write_final <= tile_last & kind_final[kind_head];
        end
    end

    assign col_data = tile_word[30:0];

    // The second word of each luma row holds columns 8 to 23, the upper half of the row's first
    // beat and the lower half of its second, so that every three-lane strip of the interpolator
    // finds its window in one word.
    assign shifted_word = (write_addr[5:0] < 6'd42) & write_addr[0];
    assign bank_din = shifted_word ? {tile_word[63:0], row_middle} : tile_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_middle <= '0;
        end else if ((write_enable != 2'b00) && !shifted_word) begin
            row_middle <= tile_word[127:64];
        end
    end

    // bank ownership
    always_comb begin
        bank_busy_next = bank_busy;
        bank_full_next = bank_full;
        fill_bank_next = fill_bank;
        read_bank_next = read_bank;
        if (tile_claim) begin
            bank_busy_next[fill_bank] = 1'b1;
            fill_bank_next = ~fill_bank;
        end
        // a bank without tiles is full once its tq beat is acknowledged
        if ((tile_state == TILE_ACK) && tile_none) begin
            bank_full_next[tile_bank] = 1'b1;
        end
        for (int b = 0; b < 2; b++) begin
            if (write_enable[b] && write_final) begin
                bank_full_next[b] = 1'b1;
            end
        end
        if (tb_release) begin
            bank_busy_next[read_bank] = 1'b0;
            bank_full_next[read_bank] = 1'b0;
            read_bank_next = ~read_bank;
        end
    end

    // read_open keeps the bank selection of the interpolator's reads in a register, so that
    // tb_rd_en passes one gate to the macros
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_busy <= '0;
            bank_full <= '0;
            fill_bank <= 1'b0;
            read_bank <= 1'b0;
            read_open <= '0;
        end else begin
            bank_busy <= bank_busy_next;
            bank_full <= bank_full_next;
            fill_bank <= fill_bank_next;
            read_bank <= read_bank_next;
            read_open[0] <= ~read_bank_next & bank_full_next[0];
            read_open[1] <= read_bank_next & bank_full_next[1];
        end
    end

    assign tb_full = bank_full[read_bank];

    // bank ports, a bank is written by the tile link or read by the interpolator
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_wen[b] = write_enable[b];
            bank_ren[b] = tb_rd_en & read_open[b];
            bank_men[b] = bank_wen[b] | bank_ren[b];
            bank_addr[b] = bank_wen[b] ? write_addr : tb_rd_addr;
        end
    end

    vdec_sram #(.BITS(64), .GROUP(0)) u_tb0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .men          (bank_men[0]),
        .wen          (bank_wen[0]),
        .ren          (bank_ren[0]),
        .addr         (bank_addr[0]),
        .din          (bank_din[63:0]),
        .bm           ({64{1'b1}}),
        .dout         (macro_dout[0]),
        .bist_group   (bist_group),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[0])
    );

    vdec_sram #(.BITS(64), .GROUP(0)) u_tb1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .men          (bank_men[0]),
        .wen          (bank_wen[0]),
        .ren          (bank_ren[0]),
        .addr         (bank_addr[0]),
        .din          (bank_din[127:64]),
        .bm           ({64{1'b1}}),
        .dout         (macro_dout[1]),
        .bist_group   (bist_group),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[1])
    );

    vdec_sram #(.BITS(64), .GROUP(0)) u_tb2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .men          (bank_men[1]),
        .wen          (bank_wen[1]),
        .ren          (bank_ren[1]),
        .addr         (bank_addr[1]),
        .din          (bank_din[63:0]),
        .bm           ({64{1'b1}}),
        .dout         (macro_dout[2]),
        .bist_group   (bist_group),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[2])
    );

    vdec_sram #(.BITS(64), .GROUP(0)) u_tb3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .men          (bank_men[1]),
        .wen          (bank_wen[1]),
        .ren          (bank_ren[1]),
        .addr         (bank_addr[1]),
        .din          (bank_din[127:64]),
        .bm           ({64{1'b1}}),
        .dout         (macro_dout[3]),
        .bist_group   (bist_group),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[3])
    );

    // read data from the bank that took the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank_issued <= 1'b0;
            read_bank_due <= 1'b0;
        end else begin
            read_bank_issued <= read_bank;
            read_bank_due <= read_bank_issued;
        end
    end

    assign tb_rd_data = read_bank_due ? {macro_dout[3], macro_dout[2]} : {macro_dout[1], macro_dout[0]};

    assign idle = (tile_state == TILE_IDLE) & (kind_count == 3'd0) & ~grant_valid & ~req_valid & (write_enable == 2'b00)
                  & ~cq_ready & ~vs_ready & ~bst_ready & (bank_busy == 2'b00);

endmodule
