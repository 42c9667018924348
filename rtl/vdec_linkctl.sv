module vdec_linkctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       mbist_en,
  input  logic       core_run,
  input  logic       link_pass,
  output logic       clk_reset_n,
  output logic       core_rst_n,
  output logic       core_released,
  output logic       link_open,
  output logic       hdr_drop,
  output logic       tile_drop,
  output logic       pix_pad,
  output logic       pix_pad_last,
  input  logic       hdr_valid,
  input  logic       hdr_last,
  input  logic       hdr_ready,
  input  logic       tile_valid,
  input  logic       tile_last,
  input  logic       tile_ready,
  input  logic       req_valid,
  input  logic [1:0] req_type,
  input  logic       req_ready,
  input  logic       pix_valid,
  input  logic       pix_last,
  input  logic       pix_ready,
  input  logic [4:0] pix_beats,
  output logic       core_hdr_valid,
  output logic       core_tile_valid,
  output logic       core_req_ready,
  output logic       core_pix_ready
);

  typedef enum logic [2:0] {
    STATE_RUN,
    STATE_STOP_1,
    STATE_STOP_2,
    STATE_HELD,
    STATE_DRAIN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       reset_sync_n;
  logic       run_request;

  logic       hdr_move;
  logic       tile_request;
  logic       tile_reply_done;
  logic       pix_move;

  logic       hdr_open;
  logic       hdr_open_next;
  logic [4:0] tiles_owed;
  logic [4:0] tiles_owed_next;
  logic [4:0] pix_count;
  logic [4:0] pix_count_next;
  logic [4:0] pix_length;
  logic [4:0] pix_length_next;
  logic       drained;
  logic       draining;

  // clk-domain reset
  // In test mode every clk flop and the core take rst_n from the port, so
  // that no scan flop of the strip can reset anything during shift.
  vdec_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_sync_n)
  );

  assign clk_reset_n = test_mode ? rst_n : reset_sync_n;
  assign core_rst_n  = test_mode ? rst_n : core_released;

  // software reset gated by the test pins
  assign run_request = core_run | test_mode | mbist_en;

  // core side of the links
  assign core_hdr_valid  = hdr_valid & link_pass;
  assign core_tile_valid = tile_valid & link_pass;
  assign core_req_ready  = req_ready & link_pass;
  assign core_pix_ready  = pix_ready & link_pass;

  // transfers at the ports
  assign hdr_move        = hdr_valid & hdr_ready;
  assign tile_request    = req_valid & req_ready & (req_type[1] == req_type[0]);
  assign tile_reply_done = tile_valid & tile_ready & tile_last;
  assign pix_move        = pix_valid & pix_ready;

  // open messages
  always_comb begin
    hdr_open_next = hdr_open;
    if (hdr_move) begin
      hdr_open_next = ~hdr_last;
    end

    tiles_owed_next = tiles_owed;
    if (tile_request & ~tile_reply_done) begin
      tiles_owed_next = tiles_owed + 5'd1;
    end else if (~tile_request & tile_reply_done) begin
      tiles_owed_next = tiles_owed - 5'd1;
    end

    pix_count_next  = pix_count;
    pix_length_next = pix_length;
    if (pix_move) begin
      if (pix_last) begin
        pix_count_next = 5'd0;
      end else begin
        pix_count_next = pix_count + 5'd1;
      end
      if (pix_count == 5'd0) begin
        pix_length_next = pix_beats;
      end
    end
  end

  assign drained = ~hdr_open_next & (tiles_owed_next == 5'd0) & (pix_count_next == 5'd0);

  // reset sequence
  always_comb begin
    state_next = state;
    case (state)
      STATE_RUN: begin
        if (!run_request) begin
          state_next = STATE_STOP_1;
        end
      end
      STATE_STOP_1: begin
        state_next = STATE_STOP_2;
      end
      STATE_STOP_2: begin
        state_next = STATE_HELD;
      end
      STATE_HELD: begin
        if (run_request) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (!run_request) begin
          state_next = STATE_STOP_1;
        end else if (drained) begin
          state_next = STATE_RUN;
        end
      end
      default: begin
        state_next = STATE_HELD;
      end
    endcase
  end

  assign draining = (state_next == STATE_DRAIN);

  always_ff @(posedge clk or negedge clk_reset_n) begin : decoder_side
    if (!clk_reset_n) begin
      state         <= STATE_HELD;
      core_released <= 1'b0;
      link_open     <= 1'b0;
      hdr_drop      <= 1'b0;
      tile_drop     <= 1'b0;
      pix_pad       <= 1'b0;
      pix_pad_last  <= 1'b0;
      hdr_open      <= 1'b0;
      tiles_owed    <= 5'd0;
      pix_count     <= 5'd0;
      pix_length    <= 5'd0;
    end else begin
      state         <= state_next;
      core_released <= (state_next != STATE_HELD);
      link_open     <= (state_next == STATE_RUN);
      hdr_drop      <= draining & hdr_open_next;
      tile_drop     <= draining & (tiles_owed_next != 5'd0);
      pix_pad       <= draining & (pix_count_next != 5'd0);
      pix_pad_last  <= draining & (pix_count_next != 5'd0) & (pix_count_next + 5'd1 == pix_length_next);
      hdr_open      <= hdr_open_next;
      tiles_owed    <= tiles_owed_next;
      pix_count     <= pix_count_next;
      pix_length    <= pix_length_next;
    end
  end

endmodule
