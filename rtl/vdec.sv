module vdec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hdr_valid,
  input  logic         hdr_last,
  input  logic [63:0]  hdr_data,
  output logic         hdr_ready,
  input  logic         tile_valid,
  input  logic         tile_last,
  input  logic [127:0] tile_data,
  output logic         tile_ready,
  output logic         req_valid,
  output logic [47:0]  req_data,
  input  logic         req_ready,
  output logic         pix_valid,
  output logic         pix_last,
  output logic [127:0] pix_data,
  input  logic         pix_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // resets and modes
  logic         clk_reset_n;
  logic         core_rst_n;
  logic         core_released;
  logic         core_run;
  logic         clamp_open;
  logic         clamped;
  logic         link_open_west;
  logic         link_open_east;
  logic         link_pass_west;
  logic         link_pass_east;
  logic         hdr_drop;
  logic         tile_drop;
  logic         pix_pad;
  logic         pix_pad_last;

  // u_core pins
  logic         core_hdr_valid;
  logic         core_hdr_ready;
  logic         core_tile_valid;
  logic         core_tile_ready;
  logic         core_req_valid;
  logic [47:0]  core_req_data;
  logic         core_req_ready;
  logic         core_pix_valid;
  logic         core_pix_last;
  logic [127:0] core_pix_data;
  logic         core_pix_ready;
  logic         core_sts_idle;
  logic         core_sts_field_toggle;
  logic [3:0]   core_sts_mv_latency;
  logic [4:0]   core_sts_pix_beats;
  logic [7:0]   core_scan_out;
  logic         core_mbist_done;
  logic         core_mbist_fail;
  logic [6:0]   cfg_width;
  logic [5:0]   cfg_height;
  logic         cfg_parity;
  logic [19:0]  cfg_dist;
  logic [3:0]   cfg_ref_parity;
  logic [4:0]   cfg_alpha_offset;
  logic [4:0]   cfg_beta_offset;
  logic         cfg_filter_off;

  // clamped core outputs
  logic         sts_idle;
  logic         sts_field_toggle;
  logic [3:0]   sts_mv_latency;
  logic [4:0]   sts_pix_beats;

  // register bus
  logic         write_enable;
  logic [11:0]  write_address;
  logic [31:0]  write_data;
  logic [11:0]  read_address;
  logic [31:0]  read_data;
  logic         ctrl_core_reset;
  logic         ctrl_isolate;
  logic         status_idle;
  logic         status_bist_done;
  logic         status_bist_fail;
  logic         status_core_reset;
  logic         status_clamped;
  logic         field_done;
  logic [3:0]   mv_latency;

  vdec_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  vdec_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_address      (read_address),
    .read_data         (read_data),
    .status_idle       (status_idle),
    .status_bist_done  (status_bist_done),
    .status_bist_fail  (status_bist_fail),
    .status_core_reset (status_core_reset),
    .status_clamped    (status_clamped),
    .field_done        (field_done),
    .mv_latency        (mv_latency),
    .ctrl_core_reset   (ctrl_core_reset),
    .ctrl_isolate      (ctrl_isolate),
    .irq               (irq),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_parity        (cfg_parity),
    .cfg_dist          (cfg_dist),
    .cfg_ref_parity    (cfg_ref_parity),
    .cfg_alpha_offset  (cfg_alpha_offset),
    .cfg_beta_offset   (cfg_beta_offset),
    .cfg_filter_off    (cfg_filter_off)
  );

  vdec_cdc u_cdc (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_reset_n       (clk_reset_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .ctrl_core_reset   (ctrl_core_reset),
    .ctrl_isolate      (ctrl_isolate),
    .core_run          (core_run),
    .clamp_open        (clamp_open),
    .core_released     (core_released),
    .clamped           (clamped),
    .sts_idle          (sts_idle),
    .sts_field_toggle  (sts_field_toggle),
    .sts_mv_latency    (sts_mv_latency),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .status_idle       (status_idle),
    .status_bist_done  (status_bist_done),
    .status_bist_fail  (status_bist_fail),
    .status_core_reset (status_core_reset),
    .status_clamped    (status_clamped),
    .field_done        (field_done),
    .mv_latency        (mv_latency)
  );

  vdec_linkctl u_linkctl (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .core_run        (core_run),
    .link_pass_west  (link_pass_west),
    .link_pass_east  (link_pass_east),
    .clk_reset_n     (clk_reset_n),
    .core_rst_n      (core_rst_n),
    .core_released   (core_released),
    .link_open_west  (link_open_west),
    .link_open_east  (link_open_east),
    .hdr_drop        (hdr_drop),
    .tile_drop       (tile_drop),
    .pix_pad         (pix_pad),
    .pix_pad_last    (pix_pad_last),
    .hdr_valid       (hdr_valid),
    .hdr_last        (hdr_last),
    .hdr_ready       (hdr_ready),
    .tile_valid      (tile_valid),
    .tile_last       (tile_last),
    .tile_ready      (tile_ready),
    .req_valid       (req_valid),
    .req_type        (req_data[47:46]),
    .req_ready       (req_ready),
    .pix_valid       (pix_valid),
    .pix_last        (pix_last),
    .pix_ready       (pix_ready),
    .pix_beats       (sts_pix_beats),
    .core_hdr_valid  (core_hdr_valid),
    .core_tile_valid (core_tile_valid),
    .core_req_ready  (core_req_ready),
    .core_pix_ready  (core_pix_ready)
  );

  vdec_clamp u_clamp (
    .clamp_open            (clamp_open),
    .test_mode             (test_mode),
    .mbist_en              (mbist_en),
    .link_open_west        (link_open_west),
    .link_open_east        (link_open_east),
    .hdr_drop              (hdr_drop),
    .tile_drop             (tile_drop),
    .pix_pad               (pix_pad),
    .pix_pad_last          (pix_pad_last),
    .clamped               (clamped),
    .link_pass_west        (link_pass_west),
    .link_pass_east        (link_pass_east),
    .core_hdr_ready        (core_hdr_ready),
    .core_tile_ready       (core_tile_ready),
    .core_req_valid        (core_req_valid),
    .core_req_data         (core_req_data),
    .core_pix_valid        (core_pix_valid),
    .core_pix_last         (core_pix_last),
    .core_pix_data         (core_pix_data),
    .core_sts_idle         (core_sts_idle),
    .core_sts_field_toggle (core_sts_field_toggle),
    .core_sts_mv_latency   (core_sts_mv_latency),
    .core_sts_pix_beats    (core_sts_pix_beats),
    .core_scan_out         (core_scan_out),
    .core_mbist_done       (core_mbist_done),
    .core_mbist_fail       (core_mbist_fail),
    .hdr_ready             (hdr_ready),
    .tile_ready            (tile_ready),
    .req_valid             (req_valid),
    .req_data              (req_data),
    .pix_valid             (pix_valid),
    .pix_last              (pix_last),
    .pix_data              (pix_data),
    .sts_idle              (sts_idle),
    .sts_field_toggle      (sts_field_toggle),
    .sts_mv_latency        (sts_mv_latency),
    .sts_pix_beats         (sts_pix_beats),
    .scan_out              (scan_out[7:0]),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail)
  );

  // strip chains are stitched by scan insertion
  assign scan_out[9:8] = 2'b00;

  vdec_core u_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_en         (mbist_en),
    .mbist_done       (core_mbist_done),
    .mbist_fail       (core_mbist_fail),
    .scan_in          (scan_in[7:0]),
    .scan_out         (core_scan_out),
    .hdr_valid        (core_hdr_valid),
    .hdr_last         (hdr_last),
    .hdr_data         (hdr_data),
    .hdr_ready        (core_hdr_ready),
    .tile_valid       (core_tile_valid),
    .tile_last        (tile_last),
    .tile_data        (tile_data),
    .tile_ready       (core_tile_ready),
    .req_valid        (core_req_valid),
    .req_data         (core_req_data),
    .req_ready        (core_req_ready),
    .pix_valid        (core_pix_valid),
    .pix_last         (core_pix_last),
    .pix_data         (core_pix_data),
    .pix_ready        (core_pix_ready),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_parity       (cfg_parity),
    .cfg_dist         (cfg_dist),
    .cfg_ref_parity   (cfg_ref_parity),
    .cfg_alpha_offset (cfg_alpha_offset),
    .cfg_beta_offset  (cfg_beta_offset),
    .cfg_filter_off   (cfg_filter_off),
    .sts_idle         (core_sts_idle),
    .sts_field_toggle (core_sts_field_toggle),
    .sts_mv_latency   (core_sts_mv_latency),
    .sts_pix_beats    (core_sts_pix_beats)
  );

endmodule
