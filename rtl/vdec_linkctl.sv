module vdec_linkctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       mbist_en,
  input  logic       core_run,
  input  logic       link_pass_west,
  input  logic       link_pass_east,
  output logic       clk_reset_n,
  output logic       core_rst_n,
  output logic       core_released,
  output logic       link_open_west,
  output logic       link_open_east,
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
  logic       in_run;
  logic       in_held;
  logic       in_drain;
  logic       recovering;
  logic       drained;
  logic       open_next;
  logic       release_next;

  logic       hdr_move;
  logic       tile_request;
  logic       tile_reply_done;
  logic       tiles_up;
  logic       tiles_down;
  logic       pix_move;

  logic       hdr_open;
  logic       hdr_open_next;

  logic [4:0] tiles_owed;
  logic [4:0] tiles_owed_next;
  logic [4:0] tiles_owed_up;
  logic [4:0] tiles_owed_down;
  logic       tiles_zero;
  logic       tiles_zero_next;
  logic       tiles_one;
  logic       tiles_one_next;
  logic       tiles_full;
  logic       tiles_full_next;
  logic       tiles_two;
  logic       tiles_almost_full;

  logic [4:0] pix_count;
  logic [4:0] pix_count_next;
  logic [4:0] pix_count_up;
  logic [4:0] pix_length;
  logic [4:0] pix_length_next;
  logic       pix_zero;
  logic       pix_zero_next;
  logic       pix_full;
  logic       pix_full_next;
  logic       pix_at_last;
  logic       pix_at_last_next;
  logic       pix_almost_full;
  logic       pix_near_end;
  logic       beats_two;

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
  assign core_hdr_valid  = hdr_valid & link_pass_west;
  assign core_tile_valid = tile_valid & link_pass_west;
  assign core_req_ready  = req_ready & link_pass_west;
  assign core_pix_ready  = pix_ready & link_pass_east;

  // transfers at the ports
  assign hdr_move        = hdr_valid & hdr_ready;
  assign tile_request    = req_valid & req_ready & (req_type[1] == req_type[0]);
  assign tile_reply_done = tile_valid & tile_ready & tile_last;
  assign tiles_up        = tile_request & ~tile_reply_done;
  assign tiles_down      = ~tile_request & tile_reply_done;
  assign pix_move        = pix_valid & pix_ready;

  // steps and flags of the registered counts
  // The port transfers arrive late in the cycle, so every comparison is made
  // on the registers and the transfers only select among the results.
  assign tiles_owed_up     = tiles_owed + 5'd1;
  assign tiles_owed_down   = tiles_owed - 5'd1;
  assign tiles_two         = (tiles_owed == 5'd2);
  assign tiles_almost_full = (tiles_owed == 5'd30);
  assign pix_count_up      = pix_count + 5'd1;
  assign pix_almost_full   = (pix_count == 5'd30);
  assign pix_near_end      = (pix_count + 5'd2 == pix_length);
  assign beats_two         = (pix_beats == 5'd2);

  // open messages
  always_comb begin
    hdr_open_next = hdr_open;
    if (hdr_move) begin
      hdr_open_next = ~hdr_last;
    end

    tiles_owed_next = tiles_owed;
    tiles_one_next  = tiles_one;
    tiles_full_next = tiles_full;
    if (tiles_up) begin
      tiles_owed_next = tiles_owed_up;
      tiles_one_next  = tiles_zero;
      tiles_full_next = tiles_almost_full;
    end else if (tiles_down) begin
      tiles_owed_next = tiles_owed_down;
      tiles_one_next  = tiles_two;
      tiles_full_next = tiles_zero;
    end

    pix_count_next   = pix_count;
    pix_length_next  = pix_length;
    pix_zero_next    = pix_zero;
    pix_full_next    = pix_full;
    pix_at_last_next = pix_at_last;
    if (pix_move) begin
      if (pix_last) begin
        pix_count_next   = 5'd0;
        pix_zero_next    = 1'b1;
        pix_full_next    = 1'b0;
        pix_at_last_next = 1'b0;
      end else begin
        pix_count_next   = pix_count_up;
        pix_zero_next    = pix_full;
        pix_full_next    = pix_almost_full;
        // the count stands at the last beat of an open message
        pix_at_last_next = ~pix_full & (pix_zero ? beats_two : pix_near_end);
      end
      if (pix_zero) begin
        pix_length_next = pix_beats;
      end
    end
  end

  // drain decision
  // The reply is the outer select here, which maps to fewer levels than the
  // same choice inside the if chain above.
  assign tiles_zero_next = tile_reply_done ? (tile_request ? tiles_zero : tiles_one)
                                          : (tile_request ? tiles_full : tiles_zero);
  assign drained         = ~hdr_open_next & tiles_zero_next & pix_zero_next;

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

  // link and reset decisions
  // An open message keeps the drain going, so the drop and pad enables take
  // the state and the message flags, not the drain decision itself.
  assign in_run       = (state == STATE_RUN);
  assign in_held      = (state == STATE_HELD);
  assign in_drain     = (state == STATE_DRAIN);
  assign recovering   = run_request & (in_held | in_drain);
  assign open_next    = run_request & (in_run | (in_drain & drained));
  assign release_next = ~((state == STATE_STOP_2) | (in_held & ~run_request) | (state > STATE_DRAIN));

  // one copy of the link state at each end of the strip
  // Synthesis keeps the module of each copy, so the two flops are not merged.
  vdec_link_state u_west_state (
    .clk         (clk),
    .clk_reset_n (clk_reset_n),
    .open_next   (open_next),
    .link_open   (link_open_west)
  );

  vdec_link_state u_east_state (
    .clk         (clk),
    .clk_reset_n (clk_reset_n),
    .open_next   (open_next),
    .link_open   (link_open_east)
  );

  always_ff @(posedge clk or negedge clk_reset_n) begin : decoder_side
    if (!clk_reset_n) begin
      state         <= STATE_HELD;
      core_released <= 1'b0;
      hdr_drop      <= 1'b0;
      tile_drop     <= 1'b0;
      pix_pad       <= 1'b0;
      pix_pad_last  <= 1'b0;
      hdr_open      <= 1'b0;
      tiles_owed    <= 5'd0;
      tiles_zero    <= 1'b1;
      tiles_one     <= 1'b0;
      tiles_full    <= 1'b0;
      pix_count     <= 5'd0;
      pix_length    <= 5'd0;
      pix_zero      <= 1'b1;
      pix_full      <= 1'b0;
      pix_at_last   <= 1'b0;
    end else begin
      state         <= state_next;
      core_released <= release_next;
      hdr_drop      <= recovering & hdr_open_next;
      tile_drop     <= recovering & ~tiles_zero_next;
      pix_pad       <= recovering & ~pix_zero_next;
      pix_pad_last  <= recovering & pix_at_last_next;
      hdr_open      <= hdr_open_next;
      tiles_owed    <= tiles_owed_next;
      tiles_zero    <= tiles_zero_next;
      tiles_one     <= tiles_one_next;
      tiles_full    <= tiles_full_next;
      pix_count     <= pix_count_next;
      pix_length    <= pix_length_next;
      pix_zero      <= pix_zero_next;
      pix_full      <= pix_full_next;
      pix_at_last   <= pix_at_last_next;
    end
  end

endmodule
