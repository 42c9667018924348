module vdec_cdc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clk_reset_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       test_mode,
  input  logic       ctrl_core_reset,
  input  logic       ctrl_isolate,
  output logic       core_run,
  output logic       clamp_open,
  input  logic       core_released,
  input  logic       clamped,
  input  logic       sts_idle,
  input  logic       sts_field_toggle,
  input  logic [3:0] sts_mv_latency,
  input  logic       mbist_done,
  input  logic       mbist_fail,
  output logic       status_idle,
  output logic       status_bist_done,
  output logic       status_bist_fail,
  output logic       status_core_reset,
  output logic       status_clamped,
  output logic       field_done,
  output logic [3:0] mv_latency
);

  logic       core_live;
  logic       core_live_last;
  logic       field_toggle_last;
  logic       field_event;
  logic       field_pending;
  logic       field_launch;
  logic       field_request;
  logic       field_request_seen;
  logic       field_request_last;
  logic       field_ack;

  logic       fabric_reset_sync_n;
  logic       decoder_reset_sync_n;
  logic       latency_clk_reset_n;
  logic       latency_hclk_reset_n;
  logic [3:0] latency_hold;
  logic       latency_toggle;
  logic       latency_toggle_seen;
  logic       latency_toggle_last;
  logic       latency_ack;
  logic       latency_load;

  logic       clamp_state;
  logic       bist_done_seen;
  logic       bist_done_last;
  logic       bist_fail_hold;

  // software reset and isolation into clk
  // Both are kept active low on the clk side, so that the clk-domain reset
  // leaves the core held and clamped until the registers say otherwise.
  vdec_sync u_core_run_sync (
    .clk   (clk),
    .rst_n (clk_reset_n),
    .d     (~ctrl_core_reset),
    .q     (core_run)
  );

  vdec_sync u_clamp_open_sync (
    .clk   (clk),
    .rst_n (clk_reset_n),
    .d     (~ctrl_isolate),
    .q     (clamp_open)
  );

  // field events
  // A toggle only counts while the core is out of reset and unclamped in
  // this cycle and the one before, because a core reset or a clamp edge
  // also moves the toggle back to 0. The event then crosses as a request
  // held until acknowledged, so that a reset of either side alone makes no
  // edge for the other.
  assign core_live    = core_released & ~clamped;
  assign field_event  = core_live & core_live_last & (sts_field_toggle ^ field_toggle_last);
  assign field_launch = (field_event | field_pending) & ~field_request & ~field_ack;

  // largest vector-loop count
  // A reset of either side clears both halves of the handshake, so that a
  // toggle or count left behind on one side is never taken as new after the
  // release. Each side takes the other's reset through a reset synchronizer,
  // which test mode bypasses as it does the strip's own. In test mode the
  // clk synchronizer's own flops also take clk's reset, so that every clk
  // register's reset comes from rst_n and no reset crosses into clk.
  vdec_sync u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (test_mode ? clk_reset_n : hresetn),
    .d     (1'b1),
    .q     (fabric_reset_sync_n)
  );

  vdec_sync u_decoder_reset_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (decoder_reset_sync_n)
  );

  assign latency_clk_reset_n  = test_mode ? clk_reset_n : clk_reset_n & fabric_reset_sync_n;
  assign latency_hclk_reset_n = test_mode ? hresetn : hresetn & decoder_reset_sync_n;

  assign latency_load = (latency_toggle == latency_ack) & (sts_mv_latency != latency_hold);

  vdec_sync u_field_ack_sync (
    .clk   (clk),
    .rst_n (clk_reset_n),
    .d     (field_request_last),
    .q     (field_ack)
  );

  vdec_sync u_latency_ack_sync (
    .clk   (clk),
    .rst_n (latency_clk_reset_n),
    .d     (latency_toggle_last),
    .q     (latency_ack)
  );

  always_ff @(posedge clk or negedge clk_reset_n) begin : decoder_side
    if (!clk_reset_n) begin
      core_live_last    <= 1'b0;
      field_toggle_last <= 1'b0;
      field_pending     <= 1'b0;
      field_request     <= 1'b0;
      clamp_state       <= 1'b1;
    end else begin
      core_live_last    <= core_live;
      field_toggle_last <= sts_field_toggle;
      field_pending     <= (field_pending | field_event) & ~field_launch;
      field_request     <= field_launch | (field_request & ~field_ack);
      clamp_state       <= clamped;
    end
  end

  always_ff @(posedge clk or negedge latency_clk_reset_n) begin : decoder_count
    if (!latency_clk_reset_n) begin
      latency_hold   <= 4'd0;
      latency_toggle <= 1'b0;
    end else if (latency_load) begin
      latency_hold   <= sts_mv_latency;
      latency_toggle <= ~latency_toggle;
    end
  end

  // status levels into hclk
  vdec_sync u_idle_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (sts_idle),
    .q     (status_idle)
  );

  vdec_sync u_bist_done_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (mbist_done),
    .q     (bist_done_seen)
  );

  vdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (~core_released),
    .q     (status_core_reset)
  );

  vdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_clamped_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (clamp_state),
    .q     (status_clamped)
  );

  // field request and latency toggle into hclk
  vdec_sync u_field_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (field_request),
    .q     (field_request_seen)
  );

  vdec_sync u_latency_toggle_sync (
    .clk   (hclk),
    .rst_n (latency_hclk_reset_n),
    .d     (latency_toggle),
    .q     (latency_toggle_seen)
  );

  // The fail flag is taken without a synchronizer one cycle after done is
  // seen, since the core holds it steady while done is high.
  always_ff @(posedge hclk or negedge hresetn) begin : fabric_side
    if (!hresetn) begin
      field_request_last <= 1'b0;
      bist_done_last     <= 1'b0;
      bist_fail_hold     <= 1'b0;
    end else begin
      field_request_last <= field_request_seen;
      bist_done_last     <= bist_done_seen;
      if (bist_done_seen & ~bist_done_last) begin
        bist_fail_hold <= mbist_fail;
      end
    end
  end

  always_ff @(posedge hclk or negedge latency_hclk_reset_n) begin : fabric_count
    if (!latency_hclk_reset_n) begin
      latency_toggle_last <= 1'b0;
      mv_latency          <= 4'd0;
    end else begin
      latency_toggle_last <= latency_toggle_seen;
      if (latency_toggle_seen != latency_toggle_last) begin
        mv_latency <= latency_hold;
      end
    end
  end

  assign field_done       = field_request_seen & ~field_request_last;
  assign status_bist_done = bist_done_last;
  assign status_bist_fail = bist_done_last & bist_fail_hold;

endmodule
