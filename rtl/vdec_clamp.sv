module vdec_clamp (
  input  logic         clamp_open,
  input  logic         test_mode,
  input  logic         mbist_en,
  input  logic         link_open_west,
  input  logic         link_open_east,
  input  logic         hdr_drop,
  input  logic         tile_drop,
  input  logic         pix_pad,
  input  logic         pix_pad_last,
  output logic         clamped,
  output logic         link_pass_west,
  output logic         link_pass_east,
  input  logic         core_hdr_ready,
  input  logic         core_tile_ready,
  input  logic         core_req_valid,
  input  logic [47:0]  core_req_data,
  input  logic         core_pix_valid,
  input  logic         core_pix_last,
  input  logic [127:0] core_pix_data,
  input  logic         core_sts_idle,
  input  logic         core_sts_field_toggle,
  input  logic [3:0]   core_sts_mv_latency,
  input  logic [4:0]   core_sts_pix_beats,
  input  logic [7:0]   core_scan_out,
  input  logic         core_mbist_done,
  input  logic         core_mbist_fail,
  output logic         hdr_ready,
  output logic         tile_ready,
  output logic         req_valid,
  output logic [47:0]  req_data,
  output logic         pix_valid,
  output logic         pix_last,
  output logic [127:0] pix_data,
  output logic         sts_idle,
  output logic         sts_field_toggle,
  output logic [3:0]   sts_mv_latency,
  output logic [4:0]   sts_pix_beats,
  output logic [7:0]   scan_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic core_open;

  // clamp enable
  assign clamped        = ~clamp_open & ~(test_mode | mbist_en);
  assign core_open      = ~clamped;
  assign link_pass_west = link_open_west & core_open;
  assign link_pass_east = link_open_east & core_open;

  // link outputs
  // The drop and pad drivers share the gate level with the clamp and are
  // themselves held off by the clamp, so every output is 0 while clamped.
  assign hdr_ready  = (core_hdr_ready & link_pass_west) | (hdr_drop & core_open);
  assign tile_ready = (core_tile_ready & link_pass_west) | (tile_drop & core_open);
  assign req_valid  = core_req_valid & link_pass_west;
  assign req_data   = core_req_data & {48{link_pass_west}};
  assign pix_valid  = (core_pix_valid & link_pass_east) | (pix_pad & core_open);
  assign pix_last   = (core_pix_last & link_pass_east) | (pix_pad_last & core_open);
  assign pix_data   = core_pix_data & {128{link_pass_east}};

  // status, scan and bist
  assign sts_idle         = core_sts_idle & core_open;
  assign sts_field_toggle = core_sts_field_toggle & core_open;
  assign sts_mv_latency   = core_sts_mv_latency & {4{core_open}};
  assign sts_pix_beats    = core_sts_pix_beats & {5{core_open}};
  assign scan_out         = core_scan_out & {8{core_open}};
  assign mbist_done       = core_mbist_done & core_open;
  assign mbist_fail       = core_mbist_fail & core_open;

endmodule
