`timescale 1ns/1ps

module vdec_isolation_tb;

  localparam [11:0] ID_ADDR = 12'h000;
  localparam [11:0] CTRL_ADDR = 12'h004;
  localparam [11:0] STATUS_ADDR = 12'h008;
  localparam [11:0] IRQ_ADDR = 12'h00c;
  localparam [11:0] FIELD_ADDR = 12'h010;
  localparam [11:0] REFS_ADDR = 12'h014;
  localparam [11:0] FILTER_ADDR = 12'h018;
  localparam [11:0] MV_LATENCY_ADDR = 12'h01c;

  localparam [31:0] ID_VALUE = 32'h5644_4543;
  localparam integer TILE_BEATS = 60;
  localparam [31:0] CORE_RESET = 32'h1;
  localparam [31:0] ISOLATE = 32'h2;
  localparam [31:0] IRQ_ENABLE = 32'h4;
  localparam [31:0] STATUS_HELD = 32'h18;

  localparam real CLK_PERIOD = 7.142;

  // ports
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          hclk = 1'b0;
  reg          hresetn = 1'b0;
  reg          hdr_valid = 1'b0;
  reg          hdr_last = 1'b0;
  reg  [63:0]  hdr_data = 64'd0;
  wire         hdr_ready;
  reg          tile_valid = 1'b0;
  reg          tile_last = 1'b0;
  reg  [127:0] tile_data = 128'd0;
  wire         tile_ready;
  wire         req_valid;
  wire [47:0]  req_data;
  reg          req_ready = 1'b0;
  wire         pix_valid;
  wire         pix_last;
  wire [127:0] pix_data;
  reg          pix_ready = 1'b0;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'b010;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         irq;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [9:0]   scan_in = 10'd0;
  wire [9:0]   scan_out;
  reg          mbist_en = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  vdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hdr_valid     (hdr_valid),
    .hdr_last      (hdr_last),
    .hdr_data      (hdr_data),
    .hdr_ready     (hdr_ready),
    .tile_valid    (tile_valid),
    .tile_last     (tile_last),
    .tile_data     (tile_data),
    .tile_ready    (tile_ready),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .pix_valid     (pix_valid),
    .pix_last      (pix_last),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  `include "isolation_taps.vh"

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 hclk = ~hclk;
  end

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // verdict
  integer errors = 0;
  integer checks = 0;

  task note_error;
    begin
      errors = errors + 1;
      if (errors >= 200) begin
        $display("isolation: FAIL, stopped after %0d errors", errors);
        $finish;
      end
    end
  endtask

  initial begin
    #(2.0e6);
    $display("isolation: FAIL, watchdog at %0t", $realtime);
    $finish;
  end

  // stimulus and expected traffic of one field
  string       data_dir;
  reg [64:0]   hdr_mem [0:2047];
  reg [127:0]  tile_mem [0:TILE_BEATS * 32 - 1];
  reg [127:0]  col_mem [0:31];
  reg [47:0]   req_mem [0:3][0:255];
  reg [47:0]   req_load [0:255];
  reg [128:0]  pix_mem [0:2047];
  reg [31:0]   count_mem [0:5];
  reg [31:0]   regs_mem [0:2];
  integer      hdr_count;
  integer      req_count [0:3];
  integer      pix_count;
  reg [31:0]   field_regs [0:2];

  task load_field;
    input string name;
    integer type_index;
    integer n;
    string  prefix;
    begin
      prefix = {data_dir, "/", name};
      $readmemh({prefix, "_counts.hex"}, count_mem);
      $readmemh({prefix, "_regs.hex"}, regs_mem);
      hdr_count = count_mem[0];
      for (type_index = 0; type_index < 4; type_index = type_index + 1) req_count[type_index] = count_mem[1 + type_index];
      pix_count = count_mem[5];
      for (n = 0; n < 3; n = n + 1) field_regs[n] = regs_mem[n];
      if (^{hdr_count, pix_count, req_count[0], req_count[1], req_count[2], req_count[3], field_regs[0], field_regs[1],
            field_regs[2]} === 1'bx || hdr_count == 0 || hdr_count > 2048 || pix_count == 0 || pix_count > 2048
          || req_count[0] > 32 || req_count[1] > 256 || req_count[2] > 256 || req_count[3] > 32) begin
        $display("isolation: FAIL, no usable data in %0s", prefix);
        $finish;
      end
      $readmemh({prefix, "_hdr.hex"}, hdr_mem, 0, hdr_count - 1);
      $readmemh({prefix, "_pix.hex"}, pix_mem, 0, pix_count - 1);
      if (req_count[0] != 0) $readmemh({prefix, "_tile.hex"}, tile_mem, 0, TILE_BEATS * req_count[0] - 1);
      if (req_count[3] != 0) $readmemh({prefix, "_col.hex"}, col_mem, 0, req_count[3] - 1);
      for (type_index = 0; type_index < 4; type_index = type_index + 1) begin
        if (req_count[type_index] != 0) begin
          case (type_index)
            0: $readmemh({prefix, "_req0.hex"}, req_load, 0, req_count[0] - 1);
            1: $readmemh({prefix, "_req1.hex"}, req_load, 0, req_count[1] - 1);
            2: $readmemh({prefix, "_req2.hex"}, req_load, 0, req_count[2] - 1);
            default: $readmemh({prefix, "_req3.hex"}, req_load, 0, req_count[3] - 1);
          endcase
          for (n = 0; n < req_count[type_index]; n = n + 1) req_mem[type_index][n] = req_load[n];
        end
      end
    end
  endtask

  // outputs as the next rising clk edge takes them; every output of vdec comes from a register,
  // so the value in the low phase is the one at the edge
  reg         hdr_ready_seen;
  reg         tile_ready_seen;
  reg         req_valid_seen;
  reg [47:0]  req_data_seen;
  reg         pix_valid_seen;
  reg         pix_last_seen;
  reg [127:0] pix_data_seen;

  always @(negedge clk) begin
    hdr_ready_seen = hdr_ready;
    tile_ready_seen = tile_ready;
    req_valid_seen = req_valid;
    req_data_seen = req_data;
    pix_valid_seen = pix_valid;
    pix_last_seen = pix_last;
    pix_data_seen = pix_data;
  end

  // link partners
  reg         traffic_on = 1'b0;
  reg         source_on = 1'b0;
  integer     hdr_index = 0;
  integer     req_index [0:3];
  integer     pix_index = 0;
  integer     tile_next = 0;
  integer     col_next = 0;
  integer     fetch_type [0:63];
  integer     fetch_item [0:63];
  integer     fetch_due [0:63];
  integer     fetch_head = 0;
  integer     fetch_tail = 0;
  integer     fetch_beat = 0;
  reg  [15:0] stall = 16'hace1;
  integer     held_since = -1;

  task reset_links;
    integer type_index;
    begin
      hdr_index = 0;
      pix_index = 0;
      tile_next = 0;
      col_next = 0;
      fetch_head = 0;
      fetch_tail = 0;
      fetch_beat = 0;
      for (type_index = 0; type_index < 4; type_index = type_index + 1) req_index[type_index] = 0;
    end
  endtask

  function [8*20-1:0] request_name;
    input [1:0] kind;
    begin
      case (kind)
        2'd0: request_name = "tile read";
        2'd1: request_name = "vector store";
        2'd2: request_name = "boundary store";
        default: request_name = "co-located read";
      endcase
    end
  endfunction

  always @(posedge clk) begin : partners
    integer kind;
    integer length;
    reg     send;

    stall = {stall[14:0], stall[15] ^ stall[13] ^ stall[12] ^ stall[10]};

    // header beats
    if (hdr_valid && hdr_ready_seen) begin
      if (hdr_index == 0 && held_since >= 0) begin
        $display("isolation: header beat 0 offered from cycle %0d was taken at cycle %0d", held_since, cycle);
        held_since = -1;
      end
      if (!traffic_on) begin
        $display("isolation: FAIL cycle %0d: header beat %0d taken with the link closed", cycle, hdr_index);
        note_error;
      end
      hdr_index = hdr_index + 1;
    end
    send = source_on && hdr_index < hdr_count;
    hdr_valid <= #1 send;
    hdr_data <= #1 send ? hdr_mem[hdr_index][63:0] : 64'd0;
    hdr_last <= #1 send ? hdr_mem[hdr_index][64] : 1'b0;

    // requests, and replies in request order
    if (req_valid_seen && req_ready) begin
      kind = req_data_seen[47:46];
      checks = checks + 1;
      if (!traffic_on || req_index[kind] >= req_count[kind]) begin
        $display("isolation: FAIL cycle %0d: unexpected %0s %h", cycle, request_name(kind), req_data_seen);
        note_error;
      end else begin
        if (req_data_seen !== req_mem[kind][req_index[kind]]) begin
          $display("isolation: FAIL cycle %0d: %0s %0d is %h, the model expects %h", cycle, request_name(kind),
                   req_index[kind], req_data_seen, req_mem[kind][req_index[kind]]);
          note_error;
        end
        if (kind == 0 || kind == 3) begin
          fetch_type[fetch_tail % 64] = kind;
          fetch_item[fetch_tail % 64] = kind == 0 ? tile_next : col_next;
          fetch_due[fetch_tail % 64] = cycle + 5;
          fetch_tail = fetch_tail + 1;
          if (kind == 0) tile_next = tile_next + 1;
          else col_next = col_next + 1;
        end
      end
      req_index[kind] = req_index[kind] + 1;
    end
    req_ready <= #1 traffic_on ? !stall[3] : 1'b1;

    if (tile_valid && tile_ready_seen) begin
      length = fetch_type[fetch_head % 64] == 0 ? TILE_BEATS : 1;
      fetch_beat = fetch_beat + 1;
      if (fetch_beat == length) begin
        fetch_head = fetch_head + 1;
        fetch_beat = 0;
      end
    end
    send = fetch_head != fetch_tail && cycle >= fetch_due[fetch_head % 64] && !stall[7];
    tile_valid <= #1 send;
    if (send) begin
      length = fetch_type[fetch_head % 64] == 0 ? TILE_BEATS : 1;
      tile_last <= #1 fetch_beat == length - 1;
      tile_data <= #1 fetch_type[fetch_head % 64] == 0 ? tile_mem[fetch_item[fetch_head % 64] * TILE_BEATS + fetch_beat]
                                                      : col_mem[fetch_item[fetch_head % 64]];
    end else begin
      tile_last <= #1 1'b0;
      tile_data <= #1 128'd0;
    end

    // samples
    if (pix_valid_seen && pix_ready) begin
      checks = checks + 1;
      if (!traffic_on || pix_index >= pix_count) begin
        $display("isolation: FAIL cycle %0d: unexpected sample beat %h last %b", cycle, pix_data_seen, pix_last_seen);
        note_error;
      end else if ({pix_last_seen, pix_data_seen} !== pix_mem[pix_index]) begin
        $display("isolation: FAIL cycle %0d: sample beat %0d is %h last %b, the model expects %h last %b", cycle,
                 pix_index, pix_data_seen, pix_last_seen, pix_mem[pix_index][127:0], pix_mem[pix_index][128]);
        note_error;
      end
      pix_index = pix_index + 1;
    end
    pix_ready <= #1 traffic_on ? !stall[11] : 1'b1;
  end

  function field_complete;
    input dummy;
    begin
      field_complete = hdr_index == hdr_count && pix_index == pix_count && fetch_head == fetch_tail
                       && req_index[0] == req_count[0] && req_index[1] == req_count[1]
                       && req_index[2] == req_count[2] && req_index[3] == req_count[3];
    end
  endfunction

  task run_field;
    input string name;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      while (!field_complete(1'b0) && waited < limit) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (!field_complete(1'b0)) begin
        $display("isolation: FAIL field %0s not done after %0d cycles: %0d of %0d header beats, %0d of %0d sample beats, requests %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                 name, limit, hdr_index, hdr_count, pix_index, pix_count, req_index[0], req_count[0], req_index[1],
                 req_count[1], req_index[2], req_count[2], req_index[3], req_count[3]);
        note_error;
      end else begin
        $display("isolation: field %0s matches the model: %0d sample beats, %0d tile reads, %0d vector stores, %0d boundary beats, %0d co-located reads, done at cycle %0d",
                 name, pix_count, req_count[0], req_count[1], req_count[2], req_count[3], cycle);
      end
    end
  endtask

  // output checks: outputs never unknown once reset has acted, and clamped or at their always-on
  // value while the partition is off
  reg         known_check = 1'b0;
  reg         off_check = 1'b0;
  reg         link_low_check = 1'b0;
  reg         irq_expected = 1'b0;
  string      off_phase;
  integer     off_cycles = 0;
  reg [STRIP_FLOPS-1:0] strip_snapshot;

  task check_zero;
    input string  name;
    input [127:0] value;
    input integer width;
    integer bit_index;
    integer shown;
    begin
      shown = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0) begin
          if (shown < 4) begin
            if (width == 1) $display("isolation: FAIL cycle %0d: %0s is %b while %0s, its clamp value is 0",
                                     cycle, name, value[bit_index], off_phase);
            else $display("isolation: FAIL cycle %0d: %0s[%0d] is %b while %0s, its clamp value is 0",
                          cycle, name, bit_index, value[bit_index], off_phase);
          end
          shown = shown + 1;
          note_error;
        end
      end
    end
  endtask

  task check_value;
    input string name;
    input [31:0] value;
    input [31:0] expected;
    begin
      if (value !== expected) begin
        $display("isolation: FAIL cycle %0d: %0s is %h while %0s, its always-on value is %h", cycle,
                 name, value, off_phase, expected);
        note_error;
      end
    end
  endtask

  // An output that turns unknown is reported once, when it does. The partition's scan outputs
  // are left out while it runs, because its chains end at datapath flops that can load X from
  // memory words not written since power-up, and no requirement covers them in func mode.
  reg [13:0] unknown_seen = 14'd0;
  reg [13:0] unknown_now;
  reg        core_scan_check = 1'b1;
  reg        core_scan_noted = 1'b0;

  always @(negedge clk) begin : output_checks
    integer index;
    unknown_now = {^hdr_ready === 1'bx, ^tile_ready === 1'bx, ^req_valid === 1'bx, ^req_data === 1'bx,
                   ^pix_valid === 1'bx, ^pix_last === 1'bx, ^pix_data === 1'bx, ^ahb_hreadyout === 1'bx,
                   ^ahb_hresp === 1'bx, ^ahb_hrdata === 1'bx, ^irq === 1'bx,
                   ^scan_out[9:8] === 1'bx || (core_scan_check && ^scan_out[7:0] === 1'bx),
                   ^mbist_done === 1'bx, ^mbist_fail === 1'bx};
    if (known_check && (unknown_now & ~unknown_seen) != 14'd0) begin
      $display("isolation: FAIL cycle %0d: unknown output: hdr_ready %b tile_ready %b req_valid %b req_data %h pix_valid %b pix_last %b pix_data %h ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h irq %b scan_out %b mbist_done %b mbist_fail %b",
               cycle, hdr_ready, tile_ready, req_valid, req_data, pix_valid, pix_last, pix_data, ahb_hreadyout,
               ahb_hresp, ahb_hrdata, irq, scan_out, mbist_done, mbist_fail);
      note_error;
    end
    unknown_seen = known_check ? unknown_now : 14'd0;
    if (!core_scan_check && !core_scan_noted && ^scan_out[7:0] === 1'bx) begin
      $display("isolation: note cycle %0d: scan_out %b in func mode after power-up (not counted)", cycle,
               scan_out);
      core_scan_noted = 1'b1;
    end
    if (link_low_check && (hdr_ready !== 1'b0 || tile_ready !== 1'b0 || req_valid !== 1'b0 || pix_valid !== 1'b0)) begin
      $display("isolation: FAIL cycle %0d: link output high while the core is held (hdr_ready %b tile_ready %b req_valid %b pix_valid %b)",
               cycle, hdr_ready, tile_ready, req_valid, pix_valid);
      note_error;
    end
    if (off_check) begin
      off_cycles = off_cycles + 1;
      checks = checks + 1;
      check_zero("hdr_ready", hdr_ready, 1);
      check_zero("tile_ready", tile_ready, 1);
      check_zero("req_valid", req_valid, 1);
      check_zero("req_data", req_data, 48);
      check_zero("pix_valid", pix_valid, 1);
      check_zero("pix_last", pix_last, 1);
      check_zero("pix_data", pix_data, 128);
      check_zero("scan_out", scan_out[7:0], 8);
      check_zero("mbist_done", mbist_done, 1);
      check_zero("mbist_fail", mbist_fail, 1);
      check_value("ahb_hreadyout", ahb_hreadyout, 1);
      check_value("ahb_hresp", ahb_hresp, 0);
      check_value("irq", irq, irq_expected);
      if (^{ahb_hrdata, scan_out[9:8]} === 1'bx) begin
        $display("isolation: FAIL cycle %0d: ahb_hrdata %h scan_out[9:8] %b while %0s", cycle, ahb_hrdata,
                 scan_out[9:8], off_phase);
        note_error;
      end
      if (^strip_state === 1'bx) begin
        for (index = 0; index < STRIP_FLOPS; index = index + 1) begin
          if (strip_state[index] !== 1'b0 && strip_state[index] !== 1'b1) begin
            $display("isolation: FAIL cycle %0d: strip flop %0s is %b while %0s", cycle,
                     strip_flop(index), strip_state[index], off_phase);
            note_error;
          end
        end
      end
    end
  end

  // AHB-Lite master, driving 1 ns after the rising hclk edge
  task ahb_step;
    begin
      @(posedge hclk);
      #1;
    end
  endtask

  task ahb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      ahb_step;
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_step;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      ahb_step;
    end
  endtask

  task ahb_read;
    input  [11:0] address;
    output [31:0] data;
    begin
      ahb_step;
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_step;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      @(negedge hclk);
      data = ahb_hrdata;
      ahb_step;
    end
  endtask

  task expect_register;
    input [11:0]     address;
    input [31:0]     expected;
    input string what;
    reg   [31:0]     value;
    begin
      ahb_read(address, value);
      checks = checks + 1;
      if (value !== expected) begin
        $display("isolation: FAIL cycle %0d: %0s: register %h reads %h, expected %h", cycle, what, address, value, expected);
        note_error;
      end
    end
  endtask

  task wait_clk;
    input integer count;
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  task wait_idle;
    input string what;
    reg   [31:0]     status;
    integer          tries;
    begin
      tries = 0;
      status = 32'd0;
      while (status[0] !== 1'b1 && tries < 200) begin
        ahb_read(STATUS_ADDR, status);
        tries = tries + 1;
      end
      if (status[0] !== 1'b1) begin
        $display("isolation: FAIL %0s: STATUS idle stays 0 (STATUS %h)", what, status);
        note_error;
      end
    end
  endtask

  task configure;
    begin
      ahb_write(FIELD_ADDR, field_regs[0]);
      ahb_write(REFS_ADDR, field_regs[1]);
      ahb_write(FILTER_ADDR, field_regs[2]);
    end
  endtask

  // clamps first, then the core reset
  task power_up_order;
    reg [31:0] status;
    begin
      ahb_write(CTRL_ADDR, IRQ_ENABLE | CORE_RESET);
      off_phase = "the clamps are released and the core is held";
      wait_clk(40);
      if (hdr_index != 0) begin
        $display("isolation: FAIL cycle %0d: %0d header beats taken while CORE_RESET holds the core", cycle, hdr_index);
        note_error;
      end
      ahb_read(STATUS_ADDR, status);
      checks = checks + 1;
      if (status[4:3] !== 2'b01 || ^status === 1'bx) begin
        $display("isolation: FAIL cycle %0d: STATUS %h with the clamps released and the core held", cycle, status);
        note_error;
      end
      @(negedge clk);
      link_low_check = 1'b0;
      core_scan_check = 1'b0;
      if (off_check) $display("isolation: %0d cycles checked with the partition off, then clamped, then held", off_cycles);
      off_check = 1'b0;
      traffic_on = 1'b1;
      ahb_write(CTRL_ADDR, IRQ_ENABLE);
    end
  endtask

  function integer unknown_flops;
    input dummy;
    integer index;
    begin
      unknown_flops = 0;
      for (index = 0; index < CORE_FLOPS; index = index + 1) begin
        if (core_state[index] !== 1'b0 && core_state[index] !== 1'b1) unknown_flops = unknown_flops + 1;
      end
    end
  endfunction

  task compare_strip;
    input string what;
    integer index;
    integer changed;
    begin
      changed = 0;
      for (index = 0; index < STRIP_FLOPS; index = index + 1) begin
        if (strip_state[index] !== strip_snapshot[index]) begin
          if (changed < 8) $display("isolation: FAIL %0s: strip flop %0s was %b and is %b", what, strip_flop(index),
                                    strip_snapshot[index], strip_state[index]);
          changed = changed + 1;
          note_error;
        end
      end
      checks = checks + 1;
      $display("isolation: %0s: %0d of %0d strip flops changed", what, changed, STRIP_FLOPS);
    end
  endtask

  reg [31:0] latency;
  reg [31:0] first_filter;

  initial begin
    if (!$value$plusargs("data=%s", data_dir)) begin
      $display("isolation: FAIL, no +data folder");
      $finish;
    end
    reset_links;

    // resets, with the supply on and the core in its unknown power-on state
    wait_clk(8);
    known_check = 1'b1;
    link_low_check = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b1;
    ahb_step;
    hresetn = 1'b1;
    wait_clk(4);
    expect_register(ID_ADDR, ID_VALUE, "reset value");
    expect_register(CTRL_ADDR, 32'h3, "reset value");
    expect_register(STATUS_ADDR, STATUS_HELD, "reset value");

    // normal traffic
    load_field("before");
    configure;
    source_on = 1'b1;
    power_up_order;
    run_field("before", 60000);
    wait_idle("after the first field");
    ahb_read(MV_LATENCY_ADDR, latency);
    $display("isolation: MV_LATENCY %0d after the first field", latency);
    expect_register(IRQ_ADDR, 32'h1, "field done");
    irq_expected = 1'b1;

    // power-down: core reset, then clamps, then the supply
    traffic_on = 1'b0;
    source_on = 1'b0;
    ahb_write(CTRL_ADDR, IRQ_ENABLE | CORE_RESET);
    wait_clk(8);
    link_low_check = 1'b1;
    ahb_write(CTRL_ADDR, IRQ_ENABLE | CORE_RESET | ISOLATE);
    core_scan_check = 1'b1;
    wait_clk(8);
    expect_register(STATUS_ADDR, STATUS_HELD, "clamped and held");

    // the next field's registers, written before the supply goes
    first_filter = field_regs[2];
    load_field("after");
    ahb_write(FIELD_ADDR, field_regs[0]);
    ahb_write(REFS_ADDR, field_regs[1]);
    reset_links;

    // supply off, with the first header beat offered and held from here through power-up
    @(negedge clk);
    domain_off;
    off_phase = "the partition is off";
    source_on = 1'b1;
    held_since = cycle + 1;
    wait_clk(2);
    @(negedge clk);
    strip_snapshot = strip_state;
    off_check = 1'b1;
    checks = checks + 1;
    if (unknown_flops(1'b0) != CORE_FLOPS) begin
      $display("isolation: FAIL cycle %0d: only %0d of %0d partition flops are unknown with the supply off", cycle,
               unknown_flops(1'b0), CORE_FLOPS);
      note_error;
    end
    $display("isolation: partition off at cycle %0d, %0d of %0d partition flops unknown, %0d strip flops recorded",
             cycle, unknown_flops(1'b0), CORE_FLOPS, STRIP_FLOPS);
    wait_clk(100);
    @(negedge clk);
    compare_strip("100 cycles off");

    expect_register(ID_ADDR, ID_VALUE, "partition off");
    expect_register(CTRL_ADDR, IRQ_ENABLE | ISOLATE | CORE_RESET, "partition off");
    expect_register(STATUS_ADDR, STATUS_HELD, "partition off");
    expect_register(IRQ_ADDR, 32'h1, "partition off");
    expect_register(FIELD_ADDR, field_regs[0], "partition off");
    expect_register(REFS_ADDR, field_regs[1], "partition off");
    expect_register(FILTER_ADDR, first_filter, "partition off");
    ahb_write(FILTER_ADDR, field_regs[2]);
    expect_register(FILTER_ADDR, field_regs[2], "written while off");
    expect_register(MV_LATENCY_ADDR, 32'h0, "partition off");

    // rst_n is low when the supply returns
    wait_clk(20);
    #(CLK_PERIOD * 0.29);
    rst_n = 1'b0;
    wait_clk(10);
    @(negedge clk);
    domain_on;
    off_phase = "the partition is clamped after power-up";
    #0.5;
    $display("isolation: partition on at cycle %0d with rst_n low, %0d of %0d partition flops unknown", cycle,
             unknown_flops(1'b0), CORE_FLOPS);
    wait_clk(20);
    #(CLK_PERIOD * 0.53);
    rst_n = 1'b1;
    wait_clk(20);
    expect_register(STATUS_ADDR, STATUS_HELD, "after power-up, rst_n");
    expect_register(CTRL_ADDR, IRQ_ENABLE | ISOLATE | CORE_RESET, "after power-up, rst_n");

    // power-up: clamps released while the core reset holds, then the core reset
    expect_register(FIELD_ADDR, field_regs[0], "after power-up");
    expect_register(REFS_ADDR, field_regs[1], "after power-up");
    expect_register(FILTER_ADDR, field_regs[2], "after power-up");
    $display("isolation: %0d of %0d partition flops unknown before the core reset is released", unknown_flops(1'b0),
             CORE_FLOPS);
    power_up_order;
    run_field("after", 80000);
    $display("isolation: %0d of %0d partition flops unknown after the second field", unknown_flops(1'b0), CORE_FLOPS);
    wait_idle("after the second field");
    expect_register(IRQ_ADDR, 32'h1, "second field done");

    $display("isolation: %0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0) $display("isolation: PASS");
    else $display("isolation: FAIL");
    $finish;
  end

endmodule
