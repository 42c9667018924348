module vdec_tb;
  import vdec_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_ADDR = 12'h00c;
  localparam logic [11:0] FIELD_ADDR = 12'h010;
  localparam logic [11:0] REFS_ADDR = 12'h014;
  localparam logic [11:0] FILTER_ADDR = 12'h018;
  localparam logic [11:0] MV_LATENCY_ADDR = 12'h01c;

  localparam logic [31:0] ID_VALUE = 32'h5644_4543;
  localparam logic [31:0] CTRL_RESET_VALUE = 32'h0000_0003;
  localparam logic [31:0] STATUS_RESET_VALUE = 32'h0000_0018;
  localparam logic [31:0] FIELD_RESET_VALUE = 32'h0000_0102;
  localparam logic [31:0] REFS_RESET_VALUE = 32'h0000_8421;

  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] ISOLATE = 32'h2;
  localparam logic [31:0] IRQ_ENABLE = 32'h4;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BIST_DONE = 1;
  localparam int STATUS_BIST_FAIL = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_CLAMPS = 4;

  localparam int HDR_LINK = 0;
  localparam int TILE_LINK = 1;
  localparam int REQ_LINK = 2;
  localparam int PIX_LINK = 3;

  localparam int STIMULUS = 0;
  localparam int LINKS = 1;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hdr_valid = 1'b0;
  logic         hdr_last = 1'b0;
  logic [63:0]  hdr_data = '0;
  logic         hdr_ready;
  logic         tile_valid = 1'b0;
  logic         tile_last = 1'b0;
  logic [127:0] tile_data = '0;
  logic         tile_ready;
  logic         req_valid;
  logic [47:0]  req_data;
  logic         req_ready = 1'b0;
  logic         pix_valid;
  logic         pix_last;
  logic [127:0] pix_data;
  logic         pix_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;
  logic         mbist_en = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready    (ahb_hready),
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

  // run settings
  string test_name = "workload";
  int    seed = 1;
  real   clk_period = 7.142;
  real   watchdog_ns = 4.0e6;
  int    errors = 0;
  bit    run_complete = 1'b0;
  longint cycle = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    $finish;
  end

  // failures and verdict
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("[%0t] ERROR %s: %s", $realtime, test_name, message);
    if (errors == 40) $display("[%0t] further errors are only counted", $realtime);
    if (errors >= 400) $finish;
  endfunction

  final begin
    if (!run_complete && errors == 0) begin
      errors++;
      $display("ERROR %s: run stopped before its end", test_name);
    end
    if (errors != 0) begin
      $error("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

  // link stalls
  int stall_pct [4] = '{0, 0, 0, 0};
  int stall_max [4] = '{1, 1, 1, 1};
  int stall_left [4] = '{0, 0, 0, 0};

  function automatic bit link_stalled(int link);
    if (stall_left[link] > 0) begin
      stall_left[link]--;
      return 1'b1;
    end
    if (stall_pct[link] > 0 && stim.range(LINKS, 0, 99) < stall_pct[link]) begin
      stall_left[link] = stim.range(LINKS, 0, stall_max[link] - 1);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void set_stalls(int link, int percent, int longest);
    stall_pct[link] = percent;
    stall_max[link] = longest;
    stall_left[link] = 0;
  endfunction

  // field configuration
  vdec_model  model;
  field_cfg_t current;

  function automatic field_cfg_t make_cfg(int width, int height, bit parity);
    field_cfg_t c;
    c.width = width;
    c.height = height;
    c.parity = parity;
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 2; i++) begin
        c.\dist [l][i] = stim.range(STIMULUS, 1, 31);
        c.par[l][i] = 1'(stim.word(STIMULUS));
      end
    end
    c.alpha_offset = 0;
    c.beta_offset = 0;
    c.filter_off = 1'b0;
    return c;
  endfunction

  function automatic logic [31:0] field_word(field_cfg_t c);
    return {15'd0, c.parity, 2'd0, 6'(c.height), 1'b0, 7'(c.width)};
  endfunction

  function automatic logic [31:0] refs_word(field_cfg_t c);
    return {8'd0, c.par[1][1], c.par[1][0], c.par[0][1], c.par[0][0],
            5'(c.\dist [1][1]), 5'(c.\dist [1][0]), 5'(c.\dist [0][1]), 5'(c.\dist [0][0])};
  endfunction

  function automatic logic [31:0] filter_word(field_cfg_t c);
    return {15'd0, c.filter_off, 3'd0, 5'(c.beta_offset), 3'd0, 5'(c.alpha_offset)};
  endfunction

  function automatic int message_length(int message, int width, int height);
    int y;
    y = message / width;
    if (height == 1) return 24;
    if (y == 0) return 20;
    if (y == height - 1) return 28;
    return 24;
  endfunction

  // macroblocks
  localparam int P_WEIGHTS [8] = '{40, 25, 0, 0, 0, 20, 8, 7};
  localparam int B_WEIGHTS [8] = '{8, 6, 26, 18, 18, 14, 5, 5};

  typedef mb_t mb_queue_t [$];

  function automatic mb_t blank_mb(int kind);
    mb_t mb;
    mb.kind = kind;
    mb.qp = 32;
    mb.cbp = 4'b0000;
    mb.ref_idx = 2'b00;
    mb.mvd_x = '{0, 0};
    mb.mvd_y = '{0, 0};
    mb.field_start = 1'b0;
    for (int i = 0; i < 384; i++) mb.res[i] = 0;
    return mb;
  endfunction

  // random stimulus sits in a class because module functions are inlined at every call
  class stimulus;
    int unsigned state [2];

    function new(int seed);
      int unsigned mixed;
      mixed = $unsigned(seed) * 32'h9e37_79b9 + 32'h7f4a_7c15;
      state[STIMULUS] = mixed == 0 ? 32'h1 : mixed;
      state[LINKS] = mixed ^ 32'h5bd1_e995;
      if (state[LINKS] == 0) state[LINKS] = 32'h2;
    endfunction

    function int unsigned word(int stream);
      int unsigned s;
      s = state[stream];
      s ^= s << 13;
      s ^= s >> 17;
      s ^= s << 5;
      state[stream] = s;
      return s;
    endfunction

    function int range(int stream, int low, int high);
      int unsigned span;
      span = $unsigned(high - low + 1);
      return low + int'(word(stream) % span);
    endfunction

    function int vector_difference();
      int pick;
      pick = range(STIMULUS, 0, 31);
      if (pick == 0) return range(STIMULUS, -32768, 32767);
      if (pick < 3) return range(STIMULUS, -3000, 3000);
      return range(STIMULUS, -24, 24);
    endfunction

    // smooth intra content, so that edges are filtered, with a few values outside 0 to 255
    function void fill_intra(ref mb_t mb);
      int base;
      int slope_x;
      int slope_y;
      base = range(STIMULUS, 40, 200);
      slope_x = range(STIMULUS, -3, 3);
      slope_y = range(STIMULUS, -3, 3);
      for (int i = 0; i < 256; i++) begin
        mb.res[i] = base + (slope_x * (i % 16) + slope_y * (i / 16)) / 2 + range(STIMULUS, -2, 2);
      end
      for (int i = 256; i < 384; i++) begin
        mb.res[i] = base + (slope_x * (i % 8) + slope_y * ((i - 256) % 64 / 8)) / 2 + range(STIMULUS, -2, 2);
      end
      if (range(STIMULUS, 0, 3) == 0) begin
        mb.res[range(STIMULUS, 0, 383)] = range(STIMULUS, -2048, -1);
        mb.res[range(STIMULUS, 0, 383)] = range(STIMULUS, 256, 2047);
      end
    endfunction

    function void fill_residual(ref mb_t mb, input int limit, input bit nonzero);
      for (int i = 0; i < 384; i++) begin
        mb.res[i] = range(STIMULUS, -limit, limit);
        if (nonzero && mb.res[i] == 0) mb.res[i] = range(STIMULUS, 0, 1) != 0 ? 1 : -1;
      end
      if (!nonzero && range(STIMULUS, 0, 7) == 0) mb.res[range(STIMULUS, 0, 383)] = range(STIMULUS, -2048, 2047);
    endfunction

    function mb_t random_mb(int kind);
      mb_t mb;
      mb = blank_mb(kind);
      mb.qp = range(STIMULUS, 0, 3) == 0 ? range(STIMULUS, 0, 63) : range(STIMULUS, 20, 50);
      mb.cbp = 4'(word(STIMULUS));
      mb.ref_idx = 2'(word(STIMULUS));
      for (int l = 0; l < 2; l++) begin
        mb.mvd_x[l] = vector_difference();
        mb.mvd_y[l] = vector_difference();
      end
      if (kind >= INTRA) fill_intra(mb);
      else fill_residual(mb, 16, 1'b0);
      return mb;
    endfunction

    // weights of kinds 0 to 7
    function int pick_kind(int weights [8]);
      int total;
      int pick;
      total = 0;
      for (int k = 0; k < 8; k++) total += weights[k];
      pick = range(STIMULUS, 0, total - 1);
      for (int k = 0; k < 8; k++) begin
        if (pick < weights[k]) return k;
        pick -= weights[k];
      end
      return 0;
    endfunction

    function mb_queue_t random_field(field_cfg_t c, int weights [8]);
      mb_queue_t mbs;
      for (int n = 0; n < c.width * c.height; n++) mbs.push_back(random_mb(pick_kind(weights)));
      mbs[0].field_start = 1'b1;
      return mbs;
    endfunction
  endclass

  stimulus stim;

  // header source
  mb_t         source_queue [$];
  logic [63:0] source_beats [98];
  int          source_count = 0;
  int          source_index = 0;
  bit          source_active = 1'b0;
  bit          source_hold = 1'b0;
  bit          source_reset_request = 1'b0;
  int          source_pause_beat = -1;
  bit          source_paused = 1'b0;
  longint      header_start_cycle [$];

  // a link is frozen for a reset case only while no first header beat is offered, and the source
  // then holds, so that no stale macroblock can start once the core reset ends
  function automatic bit freeze_links();
    if (source_active && source_index == 0) return 1'b0;
    source_hold = 1'b1;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (hdr_valid && hdr_ready) begin
      if (source_index == 0) header_start_cycle.push_back(cycle);
      source_index++;
      if (source_index == source_count) source_active = 1'b0;
    end

    if (source_reset_request) begin
      source_reset_request = 1'b0;
      source_active = 1'b0;
      source_queue.delete();
      hdr_valid <= 1'b0;
    end else if (!hdr_valid || hdr_ready) begin
      if (!source_active && !source_hold && source_queue.size() != 0) begin
        source_count = header_beats(source_queue.pop_front(), source_beats);
        source_index = 0;
        source_active = 1'b1;
      end
      if (source_active && source_index == source_pause_beat && !source_paused) source_paused = freeze_links();
      if (source_active && !source_paused && !(source_hold && source_index == 0) && !link_stalled(HDR_LINK)) begin
        hdr_valid <= 1'b1;
        hdr_data <= source_beats[source_index];
        hdr_last <= source_index == source_count - 1;
      end else begin
        hdr_valid <= 1'b0;
      end
    end
  end

  // fetch unit and request monitor
  typedef struct {
    logic [47:0] request;
    longint      due;
    field_cfg_t  cfg;
  } fetch_item_t;

  fetch_item_t fetch_queue [$];
  int          fetch_beat = 0;
  int          fetch_latency = 4;
  int          fetch_jitter = 0;
  bit          fetch_reset_request = 1'b0;
  int          fetch_pause_beat = -1;
  int          fetch_pause_owed = 2;
  bit          fetch_paused = 1'b0;
  bit          fetch_offer_dummy = 1'b0;
  bit          fetch_dummy_shown = 1'b0;
  int          boundary_index = 0;
  int          req_pause_index = -1;
  bit          req_paused = 1'b0;
  int          request_count [4] = '{0, 0, 0, 0};

  function automatic int reply_length(logic [47:0] request);
    return request[47:46] == 2'd3 ? 1 : 56;
  endfunction

  function automatic string request_text(logic [47:0] r);
    case (r[47:46])
      2'd0: return $sformatf("tile read list %0d ref %0d column %0d row %0d", r[45], r[44],
                             $signed(r[43:31]), $signed(r[30:19]));
      2'd1: return $sformatf("vector store list %0d x %0d y %0d valid %0d parity %0d distance %0d mv (%0d, %0d)",
                             r[45], r[44:38], r[37:32], r[31], r[30], r[29:25], $signed(r[11:0]), $signed(r[23:12]));
      2'd2: return $sformatf("boundary store beat %0d x %0d samples %h", r[45:42], r[38:32], r[31:0]);
      default: return $sformatf("co-located read x %0d y %0d", r[44:38], r[37:32]);
    endcase
  endfunction

  function automatic void check_request(logic [47:0] r);
    logic [47:0] expected;
    bit          known;
    string       name;
    known = 1'b1;
    case (r[47:46])
      2'd0: begin
        name = "tile read";
        if (model.tile_reads.size() == 0) known = 1'b0;
        else expected = model.tile_reads.pop_front();
      end
      2'd1: begin
        name = "vector store";
        if (model.vector_stores.size() == 0) known = 1'b0;
        else expected = model.vector_stores.pop_front();
      end
      2'd2: begin
        name = "boundary store";
        if (model.boundary_stores.size() == 0) known = 1'b0;
        else expected = model.boundary_stores.pop_front();
      end
      default: begin
        name = "co-located read";
        if (model.col_reads.size() == 0) known = 1'b0;
        else expected = model.col_reads.pop_front();
      end
    endcase
    request_count[r[47:46]]++;
    if (!known) begin
      fail($sformatf("cycle %0d: unexpected request %s (%h)", cycle, request_text(r), r));
    end else if (r !== expected) begin
      fail($sformatf("cycle %0d: %s %0d: expected %s (%h), got %s (%h)", cycle, name,
                     request_count[r[47:46]] - 1, request_text(expected), expected, request_text(r), r));
    end

    if (r[47:46] == 2'd2) begin
      if (int'(r[45:42]) != boundary_index) begin
        fail($sformatf("cycle %0d: boundary store beat index %0d where %0d is due", cycle, r[45:42], boundary_index));
      end
      boundary_index = (int'(r[45:42]) + 1) % 16;
      if (boundary_index == req_pause_index && !req_paused) req_paused = freeze_links();
    end
  endfunction

  always @(posedge clk) begin
    fetch_item_t item;

    if (req_valid && req_ready) begin
      check_request(req_data);
      if (req_data[47:46] == 2'd0 || req_data[47:46] == 2'd3) begin
        item.request = req_data;
        item.due = cycle + longint'(fetch_latency) + longint'(stim.range(LINKS, 0, fetch_jitter));
        item.cfg = current;
        fetch_queue.push_back(item);
      end
    end

    if (tile_valid && tile_ready) begin
      if (fetch_dummy_shown) begin
        fail($sformatf("cycle %0d: tile beat taken while rst_n was low", cycle));
      end else if (fetch_queue.size() == 0) begin
        fail($sformatf("cycle %0d: tile beat taken with no reply owed", cycle));
      end else begin
        fetch_beat++;
        if (fetch_beat == reply_length(fetch_queue[0].request)) begin
          void'(fetch_queue.pop_front());
          fetch_beat = 0;
        end
      end
    end

    if (fetch_reset_request) begin
      fetch_reset_request = 1'b0;
      fetch_queue.delete();
      fetch_beat = 0;
      boundary_index = 0;
      tile_valid <= 1'b0;
      fetch_dummy_shown = 1'b0;
    end else if (fetch_dummy_shown && rst_n) begin
      tile_valid <= 1'b0;
      fetch_dummy_shown = 1'b0;
    end else if (!tile_valid || tile_ready) begin
      if (fetch_queue.size() != 0 && fetch_queue[0].request[47:46] == 2'd0 && fetch_beat == fetch_pause_beat
          && fetch_queue.size() >= fetch_pause_owed && !fetch_paused) begin
        fetch_paused = freeze_links();
      end
      if (fetch_queue.size() != 0 && cycle >= fetch_queue[0].due && !fetch_paused && !link_stalled(TILE_LINK)) begin
        tile_valid <= 1'b1;
        tile_data <= tile_reply_beat(seed, fetch_queue[0].request, fetch_beat, fetch_queue[0].cfg);
        tile_last <= fetch_beat == reply_length(fetch_queue[0].request) - 1;
      end else if (fetch_offer_dummy && !rst_n && fetch_queue.size() == 0) begin
        tile_valid <= 1'b1;
        tile_data <= {4{32'hdead_beef}};
        tile_last <= 1'b1;
        fetch_dummy_shown = 1'b1;
      end else begin
        tile_valid <= 1'b0;
      end
    end

    req_ready <= !req_paused && !link_stalled(REQ_LINK);
  end

  // sample sink
  int     sink_message = 0;
  int     sink_beat = 0;
  int     pad_remaining = 0;
  int     pad_beats = 0;
  bit     sink_reset_request = 1'b0;
  int     sink_pause_beat = -1;
  bit     sink_paused = 1'b0;
  int     field_samples = 0;
  longint message_first_cycle [$];
  longint message_last_cycle [$];

  // samples worked out by hand from the filter rules, in message order
  typedef struct {
    int message;
    int beat;
    int sample;
    int value;
  } spot_t;

  spot_t spots [$];
  int    spots_checked = 0;

  function automatic void add_spots(int message, int beat, int first, int last, int value);
    spot_t spot;
    for (int k = first; k <= last; k++) begin
      spot = '{message, beat, k, value};
      spots.push_back(spot);
    end
  endfunction

  always @(posedge clk) begin
    logic [127:0] expected_data;
    bit           expected_last;
    int           length;

    if (pix_valid && pix_ready) begin
      if (pad_remaining > 0) begin
        if (pix_data !== '0 || pix_last !== (pad_remaining == 1)) begin
          fail($sformatf("cycle %0d: padding beat %0d of %0d after a core reset: data %h last %0d", cycle,
                         pad_beats, pad_beats + pad_remaining, pix_data, pix_last));
        end
        pad_remaining--;
        pad_beats++;
      end else begin
        length = message_length(sink_message, current.width, current.height);
        if (model.pix_data.size() == 0) begin
          fail($sformatf("cycle %0d: unexpected sample beat %h (message %0d beat %0d)", cycle, pix_data,
                         sink_message, sink_beat));
        end else begin
          expected_data = model.pix_data.pop_front();
          expected_last = model.pix_last.pop_front();
          if (pix_data !== expected_data || pix_last !== expected_last) begin
            fail($sformatf("cycle %0d: message %0d (x %0d, y %0d) beat %0d: expected %h last %0d, got %h last %0d",
                           cycle, sink_message, sink_message % current.width, sink_message / current.width,
                           sink_beat, expected_data, expected_last, pix_data, pix_last));
          end
        end
        while (spots.size() != 0 && spots[0].message == sink_message && spots[0].beat == sink_beat) begin
          if (int'(pix_data[8 * spots[0].sample +: 8]) != spots[0].value) begin
            fail($sformatf("cycle %0d: message %0d (x %0d, y %0d) beat %0d sample %0d is %0d, worked out as %0d", cycle,
                           sink_message, sink_message % current.width, sink_message / current.width, sink_beat,
                           spots[0].sample, pix_data[8 * spots[0].sample +: 8], spots[0].value));
          end
          spots_checked++;
          void'(spots.pop_front());
        end
        if (pix_last !== (sink_beat == length - 1)) begin
          fail($sformatf("cycle %0d: message %0d beat %0d: pix_last %0d in a message of %0d beats", cycle,
                         sink_message, sink_beat, pix_last, length));
        end
        if (sink_beat == 0) message_first_cycle.push_back(cycle);
        field_samples += 16;
        if (pix_last) begin
          message_last_cycle.push_back(cycle);
          sink_message++;
          sink_beat = 0;
        end else begin
          sink_beat++;
        end
      end
    end

    if (sink_reset_request) begin
      sink_reset_request = 1'b0;
      sink_beat = 0;
      pad_remaining = 0;
    end
    if (sink_pause_beat >= 0 && sink_beat == sink_pause_beat && !sink_paused) sink_paused = freeze_links();
    pix_ready <= !sink_paused && !link_stalled(PIX_LINK);
  end

  // protocol checks on the outputs
  bit           checks_on = 1'b0;
  bit           relax_links = 1'b0;
  bit           gate_closed = 1'b0;
  bit           link_low_check = 1'b0;
  bit           isolate_check = 1'b0;
  bit           req_held = 1'b0;
  logic [47:0]  req_held_data = '0;
  bit           pix_held = 1'b0;
  logic [127:0] pix_held_data = '0;
  bit           pix_held_last = 1'b0;
  int           wait_cycles [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (checks_on) begin
      if (!relax_links && rst_n) begin
        if (req_held && (!req_valid || req_data !== req_held_data)) begin
          fail($sformatf("cycle %0d: request %h withdrawn or changed before it moved (now valid %0d data %h)",
                         cycle, req_held_data, req_valid, req_data));
        end
        if (pix_held && (!pix_valid || pix_data !== pix_held_data || pix_last !== pix_held_last)) begin
          fail($sformatf("cycle %0d: sample beat %h withdrawn or changed before it moved", cycle, pix_held_data));
        end
      end

      // a beat withdrawn during a core reset shows that the link gate has closed, and the link outputs
      // then stay low through the two forced cycles and the core reset that follows
      if (relax_links && rst_n) begin
        if (gate_closed && (hdr_ready || tile_ready || req_valid || pix_valid)) begin
          fail($sformatf("cycle %0d: link output high again after the link gate closed (hdr_ready %0d tile_ready %0d req_valid %0d pix_valid %0d)",
                         cycle, hdr_ready, tile_ready, req_valid, pix_valid));
        end
        if ((req_held && !req_valid) || (pix_held && !pix_valid)) gate_closed = 1'b1;
      end else begin
        gate_closed = 1'b0;
      end
      if ((!rst_n || link_low_check) && (hdr_ready || tile_ready || req_valid || pix_valid)) begin
        fail($sformatf("cycle %0d: link active during reset (hdr_ready %0d tile_ready %0d req_valid %0d pix_valid %0d)",
                       cycle, hdr_ready, tile_ready, req_valid, pix_valid));
      end
      if (isolate_check && !test_mode && !mbist_en
          && (hdr_ready || tile_ready || req_valid || req_data != '0 || pix_valid || pix_last || pix_data != '0
              || mbist_done || mbist_fail || scan_out[7:0] != '0)) begin
        fail($sformatf("cycle %0d: core output not clamped to 0 while isolated", cycle));
      end
      if (mbist_fail) fail($sformatf("cycle %0d: mbist_fail is high", cycle));
    end
    if (hdr_valid && !hdr_ready) wait_cycles[HDR_LINK]++;
    if (tile_valid && !tile_ready) wait_cycles[TILE_LINK]++;
    if (req_valid && !req_ready) wait_cycles[REQ_LINK]++;
    if (pix_valid && !pix_ready) wait_cycles[PIX_LINK]++;
    req_held = req_valid && !req_ready;
    req_held_data = req_data;
    pix_held = pix_valid && !pix_ready;
    pix_held_data = pix_data;
    pix_held_last = pix_last;
  end

  bit irq_seen = 1'b0;

  always @(posedge hclk) begin
    if (checks_on) begin
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is low");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
    end
    if (irq) irq_seen = 1'b1;
  end

  // AHB-Lite master
  // the master drives 1 ns after the rising edge and samples read data in mid-phase, because a
  // process resumed by a clock edge in Verilator commits its non-blocking writes before the
  // design samples them
  task automatic ahb_step();
    @(posedge hclk);
    #1;
  endtask

  task automatic ahb_address(input logic [11:0] address, input bit write);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // the _now tasks start their address phase at once, just after an hclk edge
  task automatic ahb_write_now(input logic [11:0] address, input logic [31:0] data);
    ahb_address(address, 1'b1);
    ahb_step();
    ahb_idle();
    ahb_hwdata = data;
    ahb_step();
  endtask

  task automatic ahb_read_now(input logic [11:0] address, output logic [31:0] data);
    ahb_address(address, 1'b0);
    ahb_step();
    ahb_idle();
    @(negedge hclk);
    data = ahb_hrdata;
    ahb_step();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_step();
    ahb_write_now(address, data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_step();
    ahb_read_now(address, data);
  endtask

  task automatic ahb_write_then_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] readback);
    ahb_step();
    ahb_address(address, 1'b1);
    ahb_step();
    ahb_address(address, 1'b0);
    ahb_hwdata = data;
    ahb_step();
    ahb_idle();
    @(negedge hclk);
    readback = ahb_hrdata;
    ahb_step();
  endtask

  task automatic ahb_write_stream(input logic [11:0] address, input logic [31:0] data, input int count);
    ahb_step();
    for (int n = 0; n < count; n++) begin
      ahb_address(address, 1'b1);
      ahb_hwdata = data;
      ahb_step();
    end
    ahb_idle();
    ahb_step();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    repeat (6) @(posedge hclk);
    ahb_read(STATUS_ADDR, value);
  endtask

  task automatic report_mv_latency();
    logic [31:0] value;
    repeat (6) @(posedge hclk);
    ahb_read(MV_LATENCY_ADDR, value);
    $display("FIGURE mv_latency_cycles %0d", value);
    if (value[31:4] != '0) fail($sformatf("MV_LATENCY reads %h", value));
  endtask

  // bring-up and fields
  task automatic start_resets();
    repeat (8) @(posedge clk);
    repeat (2) @(posedge hclk);
    checks_on = 1'b1;
    isolate_check = 1'b1;
    link_low_check = 1'b1;
  endtask

  task automatic release_rst_n();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic release_hresetn();
    ahb_step();
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
  endtask

  task automatic configure(field_cfg_t c);
    ahb_write(FIELD_ADDR, field_word(c));
    ahb_write(REFS_ADDR, refs_word(c));
    ahb_write(FILTER_ADDR, filter_word(c));
  endtask

  // clamps first, then the core reset
  task automatic power_up(logic [31:0] irq_bits);
    isolate_check = 1'b0;
    ahb_write(CTRL_ADDR, CORE_RESET | irq_bits);
    repeat (16) @(posedge clk);
    link_low_check = 1'b0;
    ahb_write(CTRL_ADDR, irq_bits);
    repeat (8) @(posedge clk);
  endtask

  task automatic bring_up(field_cfg_t c, logic [31:0] irq_bits);
    start_resets();
    release_rst_n();
    release_hresetn();
    configure(c);
    power_up(irq_bits);
  endtask

  function automatic void forget_expectations();
    model.tile_reads.delete();
    model.col_reads.delete();
    model.vector_stores.delete();
    model.boundary_stores.delete();
    model.pix_data.delete();
    model.pix_last.delete();
    spots.delete();
  endfunction

  task automatic start_field(field_cfg_t c, mb_queue_t mbs);
    @(negedge clk);
    forget_expectations();
    current = c;
    model.start_field(c);
    sink_message = 0;
    sink_beat = 0;
    field_samples = 0;
    header_start_cycle.delete();
    message_first_cycle.delete();
    message_last_cycle.delete();
    foreach (mbs[n]) begin
      model.push_mb(mbs[n]);
      source_queue.push_back(mbs[n]);
    end
  endtask

  function automatic bit field_done();
    return source_queue.size() == 0 && !source_active && fetch_queue.size() == 0 && pad_remaining == 0
           && sink_beat == 0 && model.tile_reads.size() == 0 && model.col_reads.size() == 0
           && model.vector_stores.size() == 0 && model.boundary_stores.size() == 0 && model.pix_data.size() == 0;
  endfunction

  task automatic wait_field_done(input int limit, input string what);
    int waited;
    waited = 0;
    while (!field_done() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!field_done()) begin
      fail($sformatf("%s not finished after %0d cycles: %0d macroblocks unsent, source active %0d, %0d replies owed",
                     what, limit, source_queue.size(), source_active, fetch_queue.size()));
      fail($sformatf("%s: sink at message %0d beat %0d, still due %0d tile reads, %0d co-located reads, %0d vector stores, %0d boundary beats, %0d sample beats",
                     what, sink_message, sink_beat, model.tile_reads.size(), model.col_reads.size(),
                     model.vector_stores.size(), model.boundary_stores.size(), model.pix_data.size()));
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      ahb_read(STATUS_ADDR, status);
      tries++;
    end while (!status[STATUS_IDLE] && tries < 200);
    if (!status[STATUS_IDLE]) fail($sformatf("%s: STATUS idle stays 0 (STATUS %h)", what, status));
  endtask

  task automatic run_field(field_cfg_t c, mb_queue_t mbs, int limit, string what);
    start_field(c, mbs);
    wait_field_done(limit, what);
  endtask

  // core reset in mid-traffic and link recovery
  task automatic wait_source_uncommitted();
    int waited;
    waited = 0;
    source_hold = 1'b1;
    do begin
      @(negedge clk);
      waited++;
    end while (source_active && source_index == 0 && hdr_valid && waited < 20000);
    if (waited >= 20000) fail("header source stuck on a first beat");
  endtask

  // called at a falling clk edge once the link gate is closed
  function automatic void core_reset_acts();
    link_low_check = 1'b1;
    relax_links = 1'b0;
    if (sink_beat > 0) begin
      pad_remaining = message_length(sink_message, current.width, current.height) - sink_beat;
      pad_beats = 0;
      $display("[%0t] %s: core reset with message %0d open after %0d beats, %0d padding beats due", $realtime,
               test_name, sink_message, sink_beat, pad_remaining);
    end
    sink_beat = 0;
    if (boundary_index != 0) begin
      $display("[%0t] %s: core reset cuts a boundary store after %0d beats", $realtime, test_name, boundary_index);
    end
    boundary_index = 0;
    if (source_active && source_index > 0) begin
      $display("[%0t] %s: core reset with a header message open after %0d of %0d beats", $realtime, test_name,
               source_index, source_count);
    end
    if (fetch_queue.size() != 0) begin
      $display("[%0t] %s: core reset with %0d replies owed, the first after %0d beats", $realtime, test_name,
               fetch_queue.size(), fetch_beat);
    end
    forget_expectations();
    source_queue.delete();
    if (source_active && source_index == 0 && !hdr_valid) source_active = 1'b0;
    release_pauses();
  endfunction

  function automatic void release_pauses();
    source_pause_beat = -1;
    source_paused = 1'b0;
    fetch_pause_beat = -1;
    fetch_paused = 1'b0;
    sink_pause_beat = -1;
    sink_paused = 1'b0;
    req_pause_index = -1;
    req_paused = 1'b0;
  endfunction

  task automatic wait_recovery(string what);
    int waited;
    waited = 0;
    while ((pad_remaining != 0 || fetch_queue.size() != 0 || source_active) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("%s: links not recovered (%0d padding beats due, %0d replies owed, header source active %0d)",
                     what, pad_remaining, fetch_queue.size(), source_active));
    end
  endtask

  task automatic soft_reset(int hold_cycles, logic [31:0] irq_bits, string what);
    wait_source_uncommitted();
    relax_links = 1'b1;
    ahb_write(CTRL_ADDR, CORE_RESET | irq_bits);
    repeat (8) @(posedge clk);
    @(negedge clk);
    core_reset_acts();
    repeat (hold_cycles) @(posedge clk);
    link_low_check = 1'b0;
    ahb_write(CTRL_ADDR, irq_bits);
    wait_recovery(what);
    wait_idle(what);
    source_hold = 1'b0;
  endtask

  // rst_n resets the link partners with the block
  task automatic assert_rst_n();
    #(clk_period * 0.29);
    $display("[%0t] %s: rst_n with message %0d at beat %0d, header beat %0d of %0d, %0d replies owed", $realtime,
             test_name, sink_message, sink_beat, source_active ? source_index : 0, source_active ? source_count : 0,
             fetch_queue.size());
    rst_n = 1'b0;
    @(negedge clk);
    source_reset_request = 1'b1;
    fetch_reset_request = 1'b1;
    sink_reset_request = 1'b1;
    forget_expectations();
    release_pauses();
    source_hold = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_messages(int count, int limit, string what);
    int waited;
    waited = 0;
    while (sink_message < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (sink_message < count) fail($sformatf("%s: only %0d messages after %0d cycles", what, sink_message, limit));
  endtask

  // a tile reply stopped in mid-reply with further reads owed, then a sample message opened
  task automatic freeze_in_traffic(string what, int owed);
    int waited;
    fetch_pause_owed = owed;
    fetch_pause_beat = 12;
    waited = 0;
    while (!fetch_paused && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!fetch_paused) fail($sformatf("%s: no tile reply with %0d reads owed", what, owed));
    sink_pause_beat = 3;
    waited = 0;
    while (!sink_paused && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // runs
  task automatic run_workload();
    field_cfg_t c;
    mb_queue_t  mbs;
    int         first;
    int         last;
    int         count;
    longint     span;
    longint     latency;
    longint     worst;
    int         cycles_per_mb;
    c = make_cfg(16, 4, 1'b0);
    bring_up(c, '0);
    fetch_latency = 4;

    for (int y = 0; y < c.height; y++) begin
      for (int x = 0; x < c.width; x++) begin
        mb_t mb;
        if ((y == 0 && (x == 3 || x == 10)) || (y == c.height - 1 && x == 6)) begin
          mb = blank_mb(INTRA);
          mb.qp = stim.range(STIMULUS, 28, 44);
          stim.fill_intra(mb);
        end else begin
          mb = blank_mb(B_BI);
          mb.qp = stim.range(STIMULUS, 28, 44);
          mb.cbp = 4'b1111;
          mb.ref_idx = 2'(stim.word(STIMULUS));
          for (int l = 0; l < 2; l++) begin
            mb.mvd_x[l] = stim.range(STIMULUS, -12, 12);
            mb.mvd_y[l] = stim.range(STIMULUS, -12, 12);
          end
          stim.fill_residual(mb, 10, 1'b1);
        end
        mbs.push_back(mb);
      end
    end
    mbs[0].field_start = 1'b1;
    run_field(c, mbs, 200000, "workload field");

    first = c.width;
    last = c.width * (c.height - 1);
    if (message_first_cycle.size() > last && message_last_cycle.size() > last && header_start_cycle.size() > last) begin
      span = message_first_cycle[last] - message_first_cycle[first];
      count = last - first;
      cycles_per_mb = int'((span + longint'(count) / 2) / longint'(count));
      worst = 0;
      for (int m = first; m < last; m++) begin
        latency = message_last_cycle[m] - header_start_cycle[m];
        if (latency > worst) worst = latency;
      end
      if ($test$plusargs("verbose")) begin
        for (int m = 0; m < c.width * c.height; m++) begin
          $display("message %0d (x %0d, y %0d): header at %0d, first beat at %0d, last beat at %0d, latency %0d", m,
                   m % c.width, m / c.width, header_start_cycle[m], message_first_cycle[m], message_last_cycle[m],
                   message_last_cycle[m] - header_start_cycle[m]);
        end
      end
      $display("FIGURE cycles_per_mb %0d", cycles_per_mb);
      $display("FIGURE mb_latency_cycles %0d", worst);
      if (cycles_per_mb > 686) fail($sformatf("%0d cycles a macroblock, above 686", cycles_per_mb));
      if (worst > 4 * cycles_per_mb) fail($sformatf("macroblock latency %0d above four slots", worst));
    end else begin
      fail("workload: too few messages to measure");
    end
    report_mv_latency();
  endtask

  task automatic run_backpressure();
    field_cfg_t c;
    field_cfg_t p;
    c = make_cfg(6, 3, 1'b1);
    c.alpha_offset = 3;
    c.beta_offset = -2;
    bring_up(c, '0);
    fetch_latency = 6;
    fetch_jitter = 40;
    set_stalls(HDR_LINK, 10, 12);
    set_stalls(TILE_LINK, 8, 10);
    set_stalls(REQ_LINK, 8, 30);
    set_stalls(PIX_LINK, 3, 400);
    run_field(c, stim.random_field(c, B_WEIGHTS), 200000, "B field under back-pressure");

    p = make_cfg(4, 2, 1'b0);
    p.filter_off = 1'b1;
    wait_idle("back-pressure");
    configure(p);
    set_stalls(HDR_LINK, 30, 4);
    set_stalls(TILE_LINK, 30, 4);
    set_stalls(REQ_LINK, 30, 4);
    set_stalls(PIX_LINK, 30, 4);
    run_field(p, stim.random_field(p, P_WEIGHTS), 100000, "P field, filter off, under back-pressure");
    report_mv_latency();
  endtask

  // zero vectors: the prediction is the reference sample itself, so a residual sets the sample
  function automatic void set_samples(ref mb_t mb, input field_cfg_t c, input int x, input int y,
                                      input int luma [16][16], input int chroma [8][8]);
    int i;
    int j;
    int comp;
    for (int n = 0; n < 384; n++) begin
      comp = n < 256 ? 0 : n < 320 ? 1 : 2;
      i = comp == 0 ? n / 16 : (n % 64) / 8;
      j = comp == 0 ? n % 16 : n % 8;
      mb.res[n] = (comp == 0 ? luma[i][j] : chroma[i][j])
                  - int'(ref_sample(seed, 0, 0, comp, (comp == 0 ? 16 : 8) * x + j, (comp == 0 ? 16 : 8) * y + i, c));
    end
  endfunction

  // upper rows p2, p1, p0 at the bottom of a macroblock, flat elsewhere
  function automatic void edge_pattern(input int flat, input int p2_left, input int p2_right, input int p1,
                                       input int p0, output int luma [16][16], output int chroma [8][8]);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        luma[i][j] = i == 13 ? (j < 8 ? p2_left : p2_right) : i == 14 ? p1 : i == 15 ? p0 : flat;
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        chroma[i][j] = i == 5 ? (j < 4 ? p2_left : p2_right) : i == 6 ? p1 : i == 7 ? p0 : flat;
      end
    end
  endfunction

  // lower rows q0, q1 and below
  function automatic void top_pattern(input int q0, input int rest, output int luma [16][16],
                                      output int chroma [8][8]);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) luma[i][j] = i == 0 ? q0 : rest;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) chroma[i][j] = i == 0 ? q0 : rest;
    end
  endfunction

  function automatic void intra_samples(ref mb_t mb, input int luma [16][16], input int chroma [8][8]);
    for (int i = 0; i < 256; i++) mb.res[i] = luma[i / 16][i % 16];
    for (int i = 0; i < 128; i++) mb.res[256 + i] = chroma[(i % 64) / 8][i % 8];
  endfunction

  // strength-1 lines at the rails, where the clip to 0 or 255 cuts a move short: p0 or q0 in the
  // first two patterns, p1 in the third; p2 p1 p0 | q0 q1 q2, then the flat values left and right
  // of them, for each half of the edge
  localparam int RAIL [3][2][8] = '{'{'{254, 255, 254, 255, 245, 245, 250, 245},
                                      '{245, 245, 255, 254, 255, 254, 245, 254}},
                                    '{'{2, 0, 1, 0, 10, 10, 2, 10},
                                      '{10, 10, 0, 1, 0, 1, 10, 1}},
                                    '{'{255, 255, 253, 253, 240, 240, 255, 240},
                                      '{0, 0, 2, 2, 21, 21, 0, 21}}};

  function automatic int rail_sample(input int pattern, input bit second_half, input bit right, input int column,
                                     input int size);
    int line [8];
    line = RAIL[pattern][second_half];
    if (!right) return column < size - 3 ? line[6] : line[column - (size - 3)];
    return column < 3 ? line[3 + column] : line[7];
  endfunction

  function automatic void rail_pattern(input int x, input int luma_pattern, input int chroma_pattern,
                                       output int luma [16][16], output int chroma [8][8]);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) luma[i][j] = rail_sample(luma_pattern, i >= 8, x != 0, j, 16);
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) chroma[i][j] = rail_sample(chroma_pattern, i >= 4, x != 0, j, 8);
    end
  endfunction

  // vector differences of a field of four by two, list 0 x and y, then list 1 x and y
  localparam int NEIGHBOR_MVD [8][4] = '{'{0, 0, 0, 0}, '{3, -2, -1, 1}, '{5, -7, -3, 9}, '{10, -12, -6, 14},
                                         '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{-5, 7, 3, -9}, '{0, 0, 0, 0}};

  // a vector component v for which |n| f + 256, with n = v + offset, lies within 16 of a multiple
  // of 512, so that the scaling is tried just below and just above a rounding step
  function automatic int rounding_edge(int factor, int offset);
    int n;
    for (int tries = 0; tries < 400; tries++) begin
      n = stim.range(STIMULUS, 1, 2000);
      if ((n * factor + 256 + 16) % 512 < 32) break;
    end
    if (stim.range(STIMULUS, 0, 1) == 0) n = -n;
    return n - offset;
  endfunction

  // B field of two rows in which the odd macroblocks of the lower row predict the vector of B or C alone:
  // the other candidates sit at the two ends of the 12-bit range, so the median is the scaled candidate
  function automatic mb_queue_t median_sweep(field_cfg_t c);
    mb_queue_t mbs;
    int        factor [2];
    int        offset [2];
    for (int l = 0; l < 2; l++) begin
      factor[l] = c.\dist [l][0] * (512 / c.\dist [l][1]);
      offset[l] = 2 * (int'(c.par[l][1]) - int'(c.parity));
    end
    for (int k = 0; k < 2 * c.width; k++) begin
      mb_t mb;
      int  x;
      bit  exposer;
      x = k % c.width;
      exposer = k >= c.width && x % 2 == 1;
      mb = blank_mb(B_BI);
      mb.qp = stim.range(STIMULUS, 24, 40);
      mb.cbp = 4'(stim.word(STIMULUS));
      mb.ref_idx = exposer ? 2'b00 : 2'b11;
      stim.fill_residual(mb, 4, 1'b0);
      for (int l = 0; l < 2; l++) begin
        if (k < c.width) begin
          // an odd column shows its own vector when the next column is at the top of the range, and the
          // next column's when it is there itself
          if ((x % 2 == 1 && stim.range(STIMULUS, 0, 1) == 0)
              || (x % 2 == 0 && x != 0 && mbs[k - 1].mvd_x[l] != 2047)) begin
            mb.mvd_x[l] = 2047;
            mb.mvd_y[l] = 2047;
          end else begin
            mb.mvd_x[l] = rounding_edge(factor[l], 0);
            mb.mvd_y[l] = rounding_edge(factor[l], offset[l]);
          end
        end else if (!exposer) begin
          mb.mvd_x[l] = -32768;
          mb.mvd_y[l] = -32768;
        end
      end
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    return mbs;
  endfunction

  function automatic mb_t zero_vector_mb(int qp, bit [3:0] cbp);
    mb_t mb;
    mb = blank_mb(P_INTER);
    mb.qp = qp;
    mb.cbp = cbp;
    return mb;
  endfunction

  function automatic void expect_vector(int list, int x, int y, int vx, int vy);
    bit found;
    found = 1'b0;
    foreach (model.vector_stores[n]) begin
      if (int'(model.vector_stores[n][45]) == list && int'(model.vector_stores[n][44:38]) == x
          && int'(model.vector_stores[n][37:32]) == y) begin
        found = 1'b1;
        if (int'($signed(model.vector_stores[n][11:0])) != vx
            || int'($signed(model.vector_stores[n][23:12])) != vy) begin
          fail($sformatf("stimulus: macroblock (%0d, %0d) gets list-%0d vector (%0d, %0d), (%0d, %0d) intended", x, y,
                         list, $signed(model.vector_stores[n][11:0]), $signed(model.vector_stores[n][23:12]), vx, vy));
        end
      end
    end
    if (!found) fail($sformatf("stimulus: no list-%0d vector store for macroblock (%0d, %0d)", list, x, y));
  endfunction

  // field of strength-1 lines around the clip limit of the delta
  localparam int PLANE_WIDTH = 8;
  localparam int PLANE_HEIGHT = 2;
  localparam int LUMA_LINES [4] = '{3, 4, 11, 12};

  // quantiser, alpha offset and beta for clip values 1, 2, 3, 4 and 6
  localparam int LIMIT_QP [5][3] = '{'{30, 0, 6}, '{40, 0, 9}, '{50, 0, 17}, '{48, 12, 15}, '{51, 12, 18}};
  localparam int LIMIT_CLIP [5] = '{1, 2, 3, 4, 6};

  int plane_luma [PLANE_HEIGHT * 16][PLANE_WIDTH * 16];
  int plane_chroma [2][PLANE_HEIGHT * 8][PLANE_WIDTH * 8];
  int worked_luma [PLANE_HEIGHT * 16][PLANE_WIDTH * 16];
  int worked_chroma [2][PLANE_HEIGHT * 8][PLANE_WIDTH * 8];
  int limit_lines [4];

  // s = 3 (q0 - p0) + p1 - q1 + 4 from 8c - 8 to 8c + 16 and its negatives: p0 moves by c - 1 below 8c and
  // by c from 8c on, by 1 - c at -8c + 8 and by -c from -8c + 7 on, and q0 the opposite way
  function automatic void limit_line(input int kind, input int c, input int beta, output int line [6],
                                     output int moved_p0, output int moved_q0);
    int spread [7];
    int target;
    int offset;
    int sum;
    int step;
    int odd;
    int base;
    int delta;
    target = limit_lines[kind] % 50;
    limit_lines[kind]++;
    offset = target % 25 - 8;
    sum = target < 25 ? 8 * c + offset : -(8 * c + offset);
    step = (sum - 4) >>> 1;
    odd = sum - 4 - 2 * step;
    base = 128 - (step >>> 1);
    // p2 - p0 and q2 - q0 on both sides of beta and past the saturation at 31, which moves only p1 and q1
    spread = '{0, beta - 1, beta, 1 - beta, -beta, 33, -33};
    line = '{base + spread[limit_lines[kind] % 7], base + odd, base, base + step, base + step,
             base + step + spread[(limit_lines[kind] + 3) % 7]};
    if (target < 25) delta = offset < 0 ? c - 1 : c;
    else delta = offset == -8 ? 1 - c : -c;
    moved_p0 = base + delta;
    moved_q0 = base + step - delta;
  endfunction

  function automatic mb_queue_t limit_field(field_cfg_t c, int qp, int clip, int beta);
    mb_queue_t mbs;
    int        line [6];
    int        moved [2];
    int        boundary;
    int        across;
    int        comp;
    int        i;
    int        j;
    // loops bounded by the field size, since Verilator unrolls those with small constant bounds
    for (int r = 0; r < 16 * c.height; r++) begin
      for (int k = 0; k < 16 * c.width; k++) begin
        plane_luma[r][k] = 128;
        worked_luma[r][k] = -1;
      end
    end
    for (int r = 0; r < 8 * c.height; r++) begin
      for (int k = 0; k < 8 * c.width; k++) begin
        for (int m = 0; m < 2; m++) begin
          plane_chroma[m][r][k] = 128;
          worked_chroma[m][r][k] = -1;
        end
      end
    end
    limit_lines = '{0, 0, 0, 0};

    // lines only on luma rows and columns 3, 4, 11, 12 and chroma rows 1 to 6 and columns 2 to 5, which
    // no edge filtered earlier touches, so that each line keeps the sum it was built with
    for (int y = 0; y < c.height; y++) begin
      for (int x = 0; x < c.width; x++) begin
        for (int e = x == 0 ? 1 : 0; e < 2; e++) begin
          boundary = 16 * x + 8 * e;
          foreach (LUMA_LINES[n]) begin
            across = 16 * y + LUMA_LINES[n];
            limit_line(0, clip, beta, line, moved[0], moved[1]);
            for (int k = 0; k < 6; k++) plane_luma[across][boundary - 3 + k] = line[k];
            worked_luma[across][boundary - 1] = moved[0];
            worked_luma[across][boundary] = moved[1];
          end
        end
        for (int e = y == 0 ? 1 : 0; e < 2; e++) begin
          boundary = 16 * y + 8 * e;
          foreach (LUMA_LINES[n]) begin
            across = 16 * x + LUMA_LINES[n];
            limit_line(1, clip, beta, line, moved[0], moved[1]);
            for (int k = 0; k < 6; k++) plane_luma[boundary - 3 + k][across] = line[k];
            worked_luma[boundary - 1][across] = moved[0];
            worked_luma[boundary][across] = moved[1];
          end
        end
        for (int m = 0; m < 2; m++) begin
          if (x != 0) begin
            for (int r = 1; r < 7; r++) begin
              limit_line(2, clip, beta, line, moved[0], moved[1]);
              for (int k = 1; k < 5; k++) plane_chroma[m][8 * y + r][8 * x - 3 + k] = line[k];
              worked_chroma[m][8 * y + r][8 * x - 1] = moved[0];
              worked_chroma[m][8 * y + r][8 * x] = moved[1];
            end
          end
          if (y != 0) begin
            for (int column = 2; column < 6; column++) begin
              limit_line(3, clip, beta, line, moved[0], moved[1]);
              for (int k = 1; k < 5; k++) plane_chroma[m][8 * y - 3 + k][8 * x + column] = line[k];
              worked_chroma[m][8 * y - 1][8 * x + column] = moved[0];
              worked_chroma[m][8 * y][8 * x + column] = moved[1];
            end
          end
        end
      end
    end

    for (int y = 0; y < c.height; y++) begin
      for (int x = 0; x < c.width; x++) begin
        mb_t mb;
        mb = zero_vector_mb(qp, 4'b1111);
        for (int n = 0; n < 384; n++) begin
          comp = n < 256 ? 0 : n < 320 ? 1 : 2;
          i = comp == 0 ? n / 16 : (n % 64) / 8;
          j = comp == 0 ? n % 16 : n % 8;
          if (comp == 0) begin
            mb.res[n] = plane_luma[16 * y + i][16 * x + j]
                        - int'(ref_sample(seed, 0, 0, 0, 16 * x + j, 16 * y + i, c));
          end else begin
            mb.res[n] = plane_chroma[comp - 1][8 * y + i][8 * x + j]
                        - int'(ref_sample(seed, 0, 0, comp, 8 * x + j, 8 * y + i, c));
          end
        end
        mbs.push_back(mb);
      end
    end
    mbs[0].field_start = 1'b1;
    return mbs;
  endfunction

  // p0 and q0 of every built line, in the order of the messages
  function automatic void limit_spots(field_cfg_t c);
    int beat;
    int rows [$];
    for (int n = 0; n < c.width * c.height; n++) begin
      int x;
      int y;
      x = n % c.width;
      y = n / c.width;
      beat = 0;
      rows.delete();
      for (int r = y > 0 ? -2 : 0; r < 14; r++) rows.push_back(16 * y + r);
      if (y == c.height - 1) for (int r = 14; r < 16; r++) rows.push_back(16 * y + r);
      foreach (rows[r]) begin
        for (int k = 0; k < 16; k++) begin
          if (worked_luma[rows[r]][16 * x + k] >= 0) add_spots(n, beat, k, k, worked_luma[rows[r]][16 * x + k]);
        end
        beat++;
      end
      for (int m = 0; m < 2; m++) begin
        rows.delete();
        if (y > 0) rows.push_back(8 * y - 2);
        for (int r = 0; r < 6; r += 2) rows.push_back(8 * y + r);
        if (y == c.height - 1) rows.push_back(8 * y + 6);
        foreach (rows[r]) begin
          for (int k = 0; k < 16; k++) begin
            if (worked_chroma[m][rows[r] + k / 8][8 * x + k % 8] >= 0) begin
              add_spots(n, beat, k, k, worked_chroma[m][rows[r] + k / 8][8 * x + k % 8]);
            end
          end
          beat++;
        end
      end
    end
  endfunction

  task automatic run_mixed_fields();
    field_cfg_t p;
    field_cfg_t b;
    field_cfg_t neighbors;
    field_cfg_t rail;
    field_cfg_t limit;
    mb_queue_t  mbs;
    int         luma [16][16];
    int         chroma [8][8];
    int         vx [6];
    int         vy [6];

    // P field: alpha 20, beta 20 and clip 1 at quantiser 40
    p = make_cfg(120, 2, 1'b0);
    p.alpha_offset = -9;
    p.beta_offset = 13;
    bring_up(p, '0);
    fetch_latency = 8;
    fetch_jitter = 8;
    mbs = stim.random_field(p, P_WEIGHTS);

    // strength 1 across the top edge with p2 above and below p0
    foreach (mbs[n]) begin
      int x;
      int y;
      x = n % p.width;
      y = n / p.width;
      if ((x >= 30 && x < 34) || x >= 116) begin
        mbs[n] = zero_vector_mb(40, 4'b1111);
        if (y == 0) edge_pattern(100, 110, 90, 100, 100, luma, chroma);
        else top_pattern(104, 104, luma, chroma);
        set_samples(mbs[n], p, x, y, luma, chroma);
      end
    end

    // equal and different vectors across the top edge, no coded blocks
    vx = '{0, 0, 12, 0, 2, 0};
    vy = '{0, 0, 8, 0, 1, 0};
    for (int k = 0; k < 6; k++) mbs[59 + k] = zero_vector_mb(36, 4'b0000);
    mbs[61].mvd_x[0] = 12;
    mbs[61].mvd_y[0] = 8;
    mbs[63].mvd_x[0] = 2;
    mbs[63].mvd_y[0] = 1;
    for (int k = 0; k < 5; k++) mbs[120 + 59 + k] = zero_vector_mb(36, 4'b0000);
    mbs[120 + 61].mvd_x[0] = 12;
    mbs[120 + 61].mvd_y[0] = 8;
    mbs[120 + 62].mvd_x[0] = 6;
    mbs[120 + 62].mvd_y[0] = -1;
    mbs[120 + 63].mvd_x[0] = 4;
    mbs[120 + 63].mvd_y[0] = 1;
    mbs[0].field_start = 1'b1;
    start_field(p, mbs);
    for (int x = 30; x < 120; x++) begin
      if (x < 34 || x >= 116) begin
        expect_vector(0, x, 0, 0, 0);
        expect_vector(0, x, 1, 0, 0);
      end
    end
    expect_vector(0, 60, 0, 0, 0);
    expect_vector(0, 61, 0, 12, 8);
    expect_vector(0, 62, 0, 0, 0);
    expect_vector(0, 63, 0, 2, 1);
    expect_vector(0, 60, 1, 0, 0);
    expect_vector(0, 61, 1, 12, 8);
    expect_vector(0, 62, 1, 8, 0);
    expect_vector(0, 63, 1, 6, 1);

    // strength 1, alpha 20, beta 20, clip 1: p1 = p0 = 100, q0 = q1 = q2 = 104, p2 110 or 90
    for (int x = 30; x < 120; x++) begin
      if (x < 34 || x >= 116) begin
        add_spots(120 + x, 0, 2, 5, 101);
        add_spots(120 + x, 0, 10, 13, 99);
        add_spots(120 + x, 1, 2, 5, 101);
        add_spots(120 + x, 1, 10, 13, 101);
        add_spots(120 + x, 2, 2, 5, 103);
        add_spots(120 + x, 2, 10, 13, 103);
        add_spots(120 + x, 3, 2, 13, 104);
        add_spots(120 + x, 18, 9, 14, 101);
        add_spots(120 + x, 19, 1, 6, 103);
        add_spots(120 + x, 23, 9, 14, 101);
        add_spots(120 + x, 24, 1, 6, 103);
      end
    end
    wait_field_done(400000, "P field of 120 macroblocks a row");
    if (spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", spots.size()));

    // B field: alpha 37, beta 11 at quantiser 43
    b = make_cfg(120, 2, 1'b1);
    wait_idle("P field");
    configure(b);
    mbs = stim.random_field(b, B_WEIGHTS);

    // intra top edges with |p2 - p0| on both sides of beta
    foreach (mbs[n]) begin
      int x;
      int y;
      int p2_left;
      int p2_right;
      x = n % b.width;
      y = n / b.width;
      if (x == 2 || x == 3 || x == 60 || x == 61 || x == 118 || x == 119) begin
        mbs[n] = blank_mb(x == 61 ? 6 : INTRA);
        mbs[n].qp = 43;
        p2_left = x < 50 ? 118 : x < 100 ? 125 : 118;
        p2_right = x < 50 ? 100 : x < 100 ? 60 : 125;
        if (y == 0) edge_pattern(120, p2_left, p2_right, 110, 120, luma, chroma);
        else top_pattern(124, 126, luma, chroma);
        intra_samples(mbs[n], luma, chroma);
      end
    end

    // direct and skip runs, then intra after inter
    for (int x = 20; x < 30; x++) begin
      mbs[x] = stim.random_mb(x % 2 != 0 ? B_DIRECT : B_SKIP);
      mbs[120 + x] = stim.random_mb(x % 3 != 0 ? B_SKIP : B_DIRECT);
    end
    mbs[40] = stim.random_mb(B_BI);
    mbs[41] = stim.random_mb(INTRA);
    mbs[42] = stim.random_mb(P_INTER);
    mbs[43] = stim.random_mb(7);
    mbs[120 + 44] = stim.random_mb(B_DIRECT);
    mbs[120 + 45] = stim.random_mb(INTRA);
    mbs[0].field_start = 1'b1;
    start_field(b, mbs);

    // strength 2, alpha 37, beta 11: p1 110, p0 120, q0 124, q1 = q2 = 126
    for (int x = 0; x < 120; x++) begin
      int p2 [2];
      bit below_beta [2];
      if (x == 2 || x == 3 || x == 60 || x == 61 || x == 118 || x == 119) begin
        p2[0] = x < 50 ? 118 : x < 100 ? 125 : 118;
        p2[1] = x < 50 ? 100 : x < 100 ? 60 : 125;
        for (int side = 0; side < 2; side++) below_beta[side] = p2[side] > 109 && p2[side] < 131;
        for (int side = 0; side < 2; side++) begin
          add_spots(120 + x, 0, 2 + 8 * side, 5 + 8 * side,
                    below_beta[side] ? (p2[side] + 110 + 120 + 124 + 2) >> 2 : 110);
        end
        for (int side = 0; side < 2; side++) begin
          add_spots(120 + x, 1, 2 + 8 * side, 5 + 8 * side,
                    below_beta[side] ? (p2[side] + 2 * 110 + 2 * 120 + 2 * 124 + 126 + 4) >> 3
                                     : (2 * 110 + 120 + 126 + 2) >> 2);
        end
        add_spots(120 + x, 2, 2, 13, 122);
        add_spots(120 + x, 3, 2, 13, 124);
        for (int beat = 18; beat < 24; beat += 5) begin
          for (int side = 0; side < 2; side++) begin
            add_spots(120 + x, beat, 9 + 3 * side, 11 + 3 * side, below_beta[side] ? 119 : 116);
          end
          add_spots(120 + x, beat + 1, 1, 6, 124);
        end
      end
    end
    wait_field_done(400000, "B field of 120 macroblocks a row");
    if (spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", spots.size()));

    // B field in which the top-left neighbor D stands in for C in the last column: distances of
    // powers of two scale a neighbor's vector to itself, so the medians can be set by hand
    neighbors = make_cfg(4, 2, 1'b0);
    neighbors.\dist [0][0] = 4;
    neighbors.\dist [1][0] = 8;
    wait_idle("B field of 120 macroblocks a row");
    configure(neighbors);
    mbs.delete();
    for (int k = 0; k < 8; k++) begin
      mb_t mb;
      mb = blank_mb(k == 5 ? INTRA : B_BI);
      mb.qp = stim.range(STIMULUS, 24, 40);
      mb.cbp = 4'(stim.word(STIMULUS));
      if (k == 5) stim.fill_intra(mb);
      else stim.fill_residual(mb, 6, 1'b0);
      mb.mvd_x = '{NEIGHBOR_MVD[k][0], NEIGHBOR_MVD[k][2]};
      mb.mvd_y = '{NEIGHBOR_MVD[k][1], NEIGHBOR_MVD[k][3]};
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    start_field(neighbors, mbs);
    expect_vector(0, 2, 1, 0, 0);
    expect_vector(1, 2, 1, 0, 0);
    expect_vector(0, 3, 1, 5, -7);
    expect_vector(1, 3, 1, -3, 9);
    wait_field_done(100000, "B field with hand-set neighbor vectors");

    // B and C candidates alone through the scaling, near its rounding steps, with new distances each time
    for (int f = 0; f < 4; f++) begin
      neighbors = make_cfg(16, 2, 1'(f));
      wait_idle("median sweep");
      configure(neighbors);
      run_field(neighbors, median_sweep(neighbors), 100000, $sformatf("median sweep %0d", f));
    end

    // P field at the rails: alpha 56, beta 22 and clip 3 at quantiser 45
    rail = make_cfg(2, 3, 1'b1);
    rail.alpha_offset = 10;
    rail.beta_offset = 10;
    wait_idle("median sweep");
    configure(rail);
    mbs.delete();
    for (int k = 0; k < 6; k++) begin
      mb_t mb;
      mb = zero_vector_mb(45, 4'b1111);
      rail_pattern(k % 2, k / 2, k < 2 ? 1 : 0, luma, chroma);
      set_samples(mb, rail, k % 2, k / 2, luma, chroma);
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    start_field(rail, mbs);

    // the left edge of the upper row: p0 clipped at 255 in luma rows 0 to 5, q0 in rows 10 to 13,
    // and in chroma p0 clipped at 0 in rows 0 to 3, q0 in rows 4 and 5
    for (int beat = 0; beat < 14; beat++) begin
      if (beat < 6) begin
        add_spots(0, beat, 13, 13, 254);
        add_spots(0, beat, 14, 15, 255);
      end else if (beat >= 10) begin
        add_spots(0, beat, 13, 13, 245);
        add_spots(0, beat, 14, 14, 247);
        add_spots(0, beat, 15, 15, 253);
      end
    end
    for (int beat = 14; beat < 20; beat++) begin
      for (int half = 0; half < 2; half++) add_spots(0, beat, 7 + 8 * half, 7 + 8 * half, beat % 3 == 1 ? 2 : 0);
    end
    for (int beat = 0; beat < 14; beat++) begin
      if (beat < 6) begin
        add_spots(1, beat, 0, 0, 253);
        add_spots(1, beat, 1, 1, 247);
        add_spots(1, beat, 2, 2, 245);
      end else if (beat >= 10) begin
        add_spots(1, beat, 0, 1, 255);
        add_spots(1, beat, 2, 2, 254);
      end
    end
    for (int beat = 14; beat < 20; beat++) begin
      for (int half = 0; half < 2; half++) add_spots(1, beat, 8 * half, 8 * half, beat % 3 == 1 ? 0 : 2);
    end

    // the left edge of the lowest row: p1 clipped at 255 in luma rows 0 to 7 and at 0 in rows 8 to 15
    for (int beat = 2; beat < 18; beat++) add_spots(4, beat, 13, 15, beat < 10 ? 255 : 0);
    for (int beat = 2; beat < 18; beat++) begin
      add_spots(5, beat, 0, 0, beat < 10 ? 251 : 5);
      add_spots(5, beat, 1, 1, beat < 10 ? 242 : 18);
      add_spots(5, beat, 2, 2, beat < 10 ? 240 : 21);
    end
    wait_field_done(100000, "P field at the rails");
    if (spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", spots.size()));

    // strength-1 lines at the clip limit, P fields of eight by two
    foreach (LIMIT_CLIP[f]) begin
      limit = make_cfg(PLANE_WIDTH, PLANE_HEIGHT, 1'(f));
      limit.alpha_offset = LIMIT_QP[f][1];
      wait_idle("P field before the clip limit");
      configure(limit);
      start_field(limit, limit_field(limit, LIMIT_QP[f][0], LIMIT_CLIP[f], LIMIT_QP[f][2]));
      limit_spots(limit);
      wait_field_done(100000, $sformatf("clip limit field with clip %0d", LIMIT_CLIP[f]));
      if (spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", spots.size()));
    end
    $display("[%0t] %s: %0d samples checked against values worked out by hand", $realtime, test_name, spots_checked);
    report_mv_latency();
  endtask

  task automatic check_field_end(field_cfg_t c, string what);
    logic [31:0] value;
    if (field_samples != c.width * c.height * 384) begin
      fail($sformatf("%s: %0d samples arrived, %0d expected", what, field_samples, c.width * c.height * 384));
    end
    repeat (2000) @(posedge clk);
    if (sink_message != c.width * c.height || sink_beat != 0) begin
      fail($sformatf("%s: %0d messages and %0d beats after the end", what, sink_message, sink_beat));
    end
    read_status(value);
    if (!value[STATUS_IDLE]) fail($sformatf("%s: STATUS %h not idle after the field", what, value));
    ahb_read(IRQ_ADDR, value);
    if (value !== 32'h1) fail($sformatf("%s: IRQ reads %h after the field", what, value));
    if (irq !== 1'b1) fail($sformatf("%s: irq low with field done and IRQ_ENABLE set", what));
    ahb_write(IRQ_ADDR, 32'h1);
    expect_register(IRQ_ADDR, 32'h0, what);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail($sformatf("%s: irq stays high after the clear", what));
  endtask

  task automatic run_field_end();
    field_cfg_t c;
    mb_queue_t  mbs;
    c = make_cfg(3, 2, 1'b1);
    c.alpha_offset = -16;
    c.beta_offset = 15;
    bring_up(c, IRQ_ENABLE);
    fetch_latency = 10;
    fetch_jitter = 10;

    // quantisers that take the alpha index below 0 here, and to 57 and above 63 in the next field
    mbs = stim.random_field(c, B_WEIGHTS);
    mbs[0].qp = 4;
    mbs[1].qp = 2;
    run_field(c, mbs, 100000, "field of three by two");
    check_field_end(c, "field of three by two");

    c = make_cfg(2, 1, 1'b0);
    c.alpha_offset = 15;
    c.beta_offset = -16;
    configure(c);
    mbs = stim.random_field(c, P_WEIGHTS);
    mbs[0].qp = 42;
    mbs[1].qp = 63;
    run_field(c, mbs, 100000, "field of one row");
    check_field_end(c, "field of one row");
    report_mv_latency();
  endtask

  task automatic run_decoder_reset();
    field_cfg_t  c;
    logic [31:0] value;
    int          waited;
    c = make_cfg(4, 2, 1'b1);
    c.beta_offset = 4;
    bring_up(c, IRQ_ENABLE);
    fetch_latency = 10;
    fetch_jitter = 20;

    // a finished field leaves the field-done toggle set, cleared here in IRQ
    run_field(c, stim.random_field(c, B_WEIGHTS), 100000, "field before rst_n");
    check_field_end(c, "field before rst_n");

    set_stalls(PIX_LINK, 5, 20);
    fetch_latency = 40;
    start_field(c, stim.random_field(c, '{10, 2, 10, 4, 2, 2, 0, 0}));
    wait_messages(1, 50000, "second field");

    // the link partners are reset with rst_n, so the header may stop in mid-message too
    source_pause_beat = 30;
    waited = 0;
    while (!source_paused && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    freeze_in_traffic("rst_n", 1);

    set_stalls(PIX_LINK, 0, 1);
    set_stalls(REQ_LINK, 0, 1);
    fetch_offer_dummy = 1'b1;
    assert_rst_n();
    read_status(value);
    if (!value[STATUS_CORE_RESET] || !value[STATUS_CLAMPS]) begin
      fail($sformatf("STATUS %h during rst_n: core not in reset or clamps off", value));
    end

    // the next field is offered while rst_n holds
    start_field(c, stim.random_field(c, B_WEIGHTS));
    repeat (12) @(posedge clk);
    if (header_start_cycle.size() != 0) fail("header beat taken during rst_n");
    @(posedge clk);
    #(clk_period * 0.41);
    rst_n = 1'b1;

    ahb_step();
    ahb_read_now(FIELD_ADDR, value);
    if (value !== field_word(c)) begin
      fail($sformatf("FIELD reads %h in the first cycle after rst_n, expected %h", value, field_word(c)));
    end
    expect_register(CTRL_ADDR, IRQ_ENABLE, "after rst_n");
    expect_register(IRQ_ADDR, 32'h0, "IRQ after rst_n");
    if (irq !== 1'b0) fail("irq raised by rst_n");
    expect_register(REFS_ADDR, refs_word(c), "after rst_n");
    expect_register(FILTER_ADDR, filter_word(c), "after rst_n");
    fetch_offer_dummy = 1'b0;
    wait_field_done(100000, "field after rst_n");
    check_field_end(c, "field after rst_n");
    report_mv_latency();
  endtask

  task automatic run_fabric_reset();
    field_cfg_t  c;
    logic [31:0] value;
    c = make_cfg(4, 2, 1'b0);
    c.alpha_offset = -3;
    bring_up(c, IRQ_ENABLE);
    fetch_latency = 40;
    fetch_jitter = 12;

    // field done left pending, so that hresetn has a set IRQ bit to clear
    run_field(c, stim.random_field(c, B_WEIGHTS), 100000, "field before hresetn");
    repeat (8) @(posedge hclk);
    expect_register(IRQ_ADDR, 32'h1, "field before hresetn");
    wait_idle("field before hresetn");
    start_field(c, stim.random_field(c, '{10, 2, 10, 4, 2, 2, 0, 0}));
    wait_messages(1, 50000, "second field");
    freeze_in_traffic("hresetn", 2);
    wait_source_uncommitted();
    relax_links = 1'b1;
    @(posedge hclk);
    #2.7;
    hresetn = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    isolate_check = 1'b1;
    core_reset_acts();
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high during hresetn");
    repeat (10) @(posedge hclk);

    // write in the first cycle after hresetn rises
    ahb_step();
    hresetn = 1'b1;
    ahb_write_now(FILTER_ADDR, 32'h0001_0a15);
    expect_register(FILTER_ADDR, 32'h0001_0a15, "write in the first cycle after hresetn");
    expect_register(ID_ADDR, ID_VALUE, "after hresetn");
    expect_register(CTRL_ADDR, CTRL_RESET_VALUE, "after hresetn");
    expect_register(IRQ_ADDR, 32'h0, "after hresetn");
    expect_register(FIELD_ADDR, FIELD_RESET_VALUE, "after hresetn");
    expect_register(REFS_ADDR, REFS_RESET_VALUE, "after hresetn");
    repeat (6) @(posedge hclk);
    expect_register(STATUS_ADDR, STATUS_RESET_VALUE, "after hresetn");
    expect_register(MV_LATENCY_ADDR, 32'h0, "after hresetn");
    if (irq !== 1'b0) fail("irq high after hresetn");
    repeat (40) @(posedge clk);

    configure(c);
    power_up(IRQ_ENABLE);
    wait_recovery("after hresetn");
    wait_idle("after hresetn");
    source_hold = 1'b0;
    run_field(c, stim.random_field(c, P_WEIGHTS), 100000, "field after hresetn");
    check_field_end(c, "field after hresetn");
    report_mv_latency();
  endtask

  task automatic run_soft_reset_tile();
    field_cfg_t c;
    mb_queue_t  mbs;
    int         waited;
    c = make_cfg(4, 2, 1'b1);
    bring_up(c, '0);
    fetch_latency = 60;
    fetch_jitter = 20;
    mbs = stim.random_field(c, '{2, 1, 30, 10, 4, 2, 0, 0});
    start_field(c, mbs);
    wait_messages(1, 50000, "first field");

    fetch_pause_beat = 20;
    waited = 0;
    while (!fetch_paused && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (!fetch_paused) fail("no tile reply with a further read outstanding");
    soft_reset(40, '0, "core reset in mid-tile");

    fetch_latency = 6;
    fetch_jitter = 6;
    run_field(c, stim.random_field(c, '{2, 1, 30, 10, 4, 2, 0, 0}), 100000, "field after the core reset");

    // a second core reset while the strip still drops the replies owed from the first one
    fetch_latency = 60;
    fetch_jitter = 20;
    start_field(c, stim.random_field(c, '{2, 1, 30, 10, 4, 2, 0, 0}));
    wait_messages(1, 50000, "field before the repeated reset");
    fetch_pause_beat = 20;
    waited = 0;
    while (!fetch_paused && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (!fetch_paused) fail("no tile reply with a further read outstanding before the repeated reset");
    wait_source_uncommitted();
    relax_links = 1'b1;
    ahb_write(CTRL_ADDR, CORE_RESET);
    repeat (8) @(posedge clk);
    @(negedge clk);
    core_reset_acts();
    fetch_paused = 1'b1;
    repeat (40) @(posedge clk);
    link_low_check = 1'b0;
    ahb_write(CTRL_ADDR, '0);
    repeat (20) @(posedge clk);
    if (fetch_queue.size() == 0) fail("no tile replies owed when the core reset is repeated");
    relax_links = 1'b1;
    ahb_write(CTRL_ADDR, CORE_RESET);
    repeat (8) @(posedge clk);
    @(negedge clk);
    link_low_check = 1'b1;
    relax_links = 1'b0;
    repeat (40) @(posedge clk);
    link_low_check = 1'b0;
    fetch_paused = 1'b0;
    ahb_write(CTRL_ADDR, '0);
    wait_recovery("repeated core reset");
    wait_idle("repeated core reset");
    source_hold = 1'b0;
    fetch_latency = 6;
    fetch_jitter = 6;
    run_field(c, stim.random_field(c, '{2, 1, 30, 10, 4, 2, 0, 0}), 100000, "field after the repeated reset");
    report_mv_latency();
  endtask

  task automatic run_soft_reset_links();
    field_cfg_t c;
    int         waited;
    c = make_cfg(3, 2, 1'b0);
    bring_up(c, '0);
    fetch_latency = 8;
    fetch_jitter = 8;

    // header link in mid-macroblock
    start_field(c, stim.random_field(c, '{20, 0, 20, 10, 0, 10, 0, 0}));
    wait_messages(1, 50000, "field before the header case");
    source_pause_beat = 40;
    waited = 0;
    while (!source_paused && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (!source_paused) fail("header source never reached beat 40");
    soft_reset(30, '0, "core reset in mid-macroblock");
    run_field(c, stim.random_field(c, B_WEIGHTS), 100000, "field after the header case");

    // sample link in mid-message
    wait_idle("before the sample case");
    start_field(c, stim.random_field(c, B_WEIGHTS));
    wait_messages(1, 50000, "field before the sample case");
    sink_pause_beat = 5;
    waited = 0;
    while (!sink_paused && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (!sink_paused) fail("sink never reached beat 5");
    soft_reset(30, '0, "core reset in mid-message");
    if (pad_beats == 0) fail("no padding beats after the core reset");
    run_field(c, stim.random_field(c, B_WEIGHTS), 100000, "field after the sample case");

    // request link in mid-boundary-store
    wait_idle("before the request case");
    start_field(c, stim.random_field(c, P_WEIGHTS));
    wait_messages(1, 50000, "field before the request case");
    req_pause_index = 7;
    waited = 0;
    while (!req_paused && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (!req_paused) fail("request link never reached boundary beat 7");
    soft_reset(30, '0, "core reset in mid-boundary-store");
    run_field(c, stim.random_field(c, P_WEIGHTS), 100000, "field after the request case");
    report_mv_latency();
  endtask

  task automatic check_register_masks();
    logic [31:0] value;
    logic [11:0] address [3];
    logic [31:0] mask [3];
    address = '{FIELD_ADDR, REFS_ADDR, FILTER_ADDR};
    mask = '{32'h0001_3f7f, 32'h00ff_ffff, 32'h0001_1f1f};
    foreach (address[n]) begin
      ahb_write(address[n], 32'hffff_ffff);
      expect_register(address[n], mask[n], "all ones written");
      ahb_write_then_read(address[n], 32'h0, value);
      if (value !== 32'h0) fail($sformatf("register %h reads %h in the cycle after a write of 0", address[n], value));
      ahb_write_then_read(address[n], 32'ha5a5_a5a5, value);
      if (value !== (32'ha5a5_a5a5 & mask[n])) begin
        fail($sformatf("register %h reads %h in the cycle after a write of a5a5a5a5", address[n], value));
      end
      ahb_write(address[n], 32'h5a5a_5a5a);
      expect_register(address[n], 32'h5a5a_5a5a & mask[n], "5a5a5a5a written");
    end

    ahb_write(CTRL_ADDR, 32'hffff_ffff);
    expect_register(CTRL_ADDR, 32'h7, "all ones written to CTRL");
    ahb_write_then_read(CTRL_ADDR, 32'hffff_fffb, value);
    if (value !== 32'h3) fail($sformatf("CTRL reads %h in the cycle after a write", value));

    // read-only registers and unmapped addresses ignore writes
    ahb_write(ID_ADDR, 32'h0);
    ahb_write(STATUS_ADDR, 32'hffff_ffff);
    ahb_write(MV_LATENCY_ADDR, 32'hffff_ffff);
    ahb_write(IRQ_ADDR, 32'hffff_ffff);
    foreach (address[n]) ahb_write(address[n] + 12'h020, 32'hffff_ffff);
    ahb_write(12'h800, 32'hffff_ffff);
    ahb_write(12'hffc, 32'hffff_ffff);
    expect_register(ID_ADDR, ID_VALUE, "ID after a write");
    expect_register(MV_LATENCY_ADDR, 32'h0, "MV_LATENCY after a write");
    expect_register(IRQ_ADDR, 32'h0, "IRQ after a write");
    expect_register(CTRL_ADDR, 32'h3, "CTRL after writes elsewhere");
    foreach (address[n]) begin
      expect_register(address[n], 32'h5a5a_5a5a & mask[n], "after writes elsewhere");
      expect_register(address[n] + 12'h020, 32'h0, "unmapped address");
    end
    expect_register(12'h800, 32'h0, "unmapped address");
    expect_register(12'hffc, 32'h0, "unmapped address");
    expect_register(12'h03c, 32'h0, "unmapped address");

    // ahb_hsize is not decoded, and idle or unselected transfers do nothing
    ahb_step();
    ahb_address(FILTER_ADDR, 1'b1);
    ahb_hsize = 3'b000;
    ahb_step();
    ahb_idle();
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0001_0203;
    ahb_step();
    expect_register(FILTER_ADDR, 32'h0001_0203, "byte-size write");
    ahb_step();
    ahb_address(FILTER_ADDR, 1'b1);
    ahb_htrans = 2'b00;
    ahb_step();
    ahb_address(FILTER_ADDR, 1'b1);
    ahb_hsel = 1'b0;
    ahb_hwdata = 32'h0000_0707;
    ahb_step();
    ahb_idle();
    ahb_hwdata = 32'h0000_0909;
    ahb_step();
    expect_register(FILTER_ADDR, 32'h0001_0203, "idle and unselected transfers");
  endtask

  task automatic run_registers();
    field_cfg_t  c;
    logic [31:0] value;
    bit          seen;

    // hresetn acts asynchronously, so a pulse over a single hclk edge at power-up is enough
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    start_resets();
    release_rst_n();
    repeat (2) @(posedge hclk);

    expect_register(ID_ADDR, ID_VALUE, "reset value");
    expect_register(CTRL_ADDR, CTRL_RESET_VALUE, "reset value");
    repeat (6) @(posedge hclk);
    expect_register(STATUS_ADDR, STATUS_RESET_VALUE, "reset value");
    expect_register(IRQ_ADDR, 32'h0, "reset value");
    expect_register(FIELD_ADDR, FIELD_RESET_VALUE, "reset value");
    expect_register(REFS_ADDR, REFS_RESET_VALUE, "reset value");
    expect_register(FILTER_ADDR, 32'h0, "reset value");
    expect_register(MV_LATENCY_ADDR, 32'h0, "reset value");
    if (irq !== 1'b0) fail("irq high after reset");
    check_register_masks();

    // field done with the interrupt masked, then enabled
    c = make_cfg(2, 1, 1'b1);
    configure(c);
    power_up('0);
    fetch_latency = 4;
    read_status(value);
    if (value[4:3] != 2'b00) fail($sformatf("STATUS %h after power-up", value));
    run_field(c, stim.random_field(c, B_WEIGHTS), 50000, "field with the interrupt masked");
    read_status(value);
    if (value[2:0] != 3'b001) fail($sformatf("STATUS %h after a field", value));
    expect_register(IRQ_ADDR, 32'h1, "field done, interrupt masked");
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    ahb_write(IRQ_ADDR, 32'h0);
    expect_register(IRQ_ADDR, 32'h1, "field done after a write of 0");
    ahb_write(CTRL_ADDR, IRQ_ENABLE);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b1) fail("irq low after IRQ_ENABLE set with field done pending");
    ahb_write(IRQ_ADDR, 32'h1);
    expect_register(IRQ_ADDR, 32'h0, "field done after a write of 1");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high after the clear");

    // clears in every cycle around the end of the next field, so one meets the field-done event
    start_field(c, stim.random_field(c, P_WEIGHTS));
    while (sink_message != c.width * c.height - 1 || sink_beat == 0) @(negedge clk);
    irq_seen = 1'b0;
    ahb_write_stream(IRQ_ADDR, 32'h1, 400);
    seen = irq_seen;
    wait_field_done(50000, "field with clears at its end");
    repeat (8) @(posedge hclk);
    ahb_read(IRQ_ADDR, value);
    if (value !== 32'h0) fail($sformatf("IRQ reads %h: the field-done event came after the clears", value));
    else if (!seen) fail("field-done event lost to a clear in the same cycle");
    report_mv_latency();
  endtask

  // March C- makes ten accesses a word of 256, for each background and group in turn, on single-port
  // macros, so no whole run can end sooner
  localparam int BIST_MIN_CYCLES = 3 * 2 * 10 * 256;

  task automatic whole_bist(string what);
    int waited;
    @(negedge clk);
    mbist_en = 1'b1;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (mbist_done !== 1'b1) fail($sformatf("%s: mbist_done low %0d cycles after mbist_en", what, waited));
    else $display("[%0t] %s: %s done after %0d cycles", $realtime, test_name, what, waited);
    if (waited < BIST_MIN_CYCLES) fail($sformatf("%s: done after %0d cycles, under the %0d of a whole march",
                                                 what, waited, BIST_MIN_CYCLES));
    if (mbist_fail !== 1'b0) fail($sformatf("%s: mbist_fail high at the end", what));
  endtask

  // mbist_en dropped in mid-run: healthy macros must give no fail, early or late
  task automatic interrupted_bist(int cycles);
    @(negedge clk);
    mbist_en = 1'b1;
    repeat (cycles) @(posedge clk);
    if (mbist_done !== 1'b0) fail($sformatf("mbist_done high %0d cycles into the run", cycles));
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (20) @(posedge clk);
  endtask

  task automatic run_mbist();
    field_cfg_t  c;
    logic [31:0] value;

    // hresetn stays low, so the registers hold the core reset and the clamps
    start_resets();
    release_rst_n();
    repeat (20) @(posedge clk);
    @(negedge clk);
    isolate_check = 1'b0;
    link_low_check = 1'b0;
    whole_bist("BIST in decoder reset");
    repeat (20) @(posedge clk);
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    isolate_check = 1'b1;
    link_low_check = 1'b1;
    repeat (20) @(posedge clk);

    c = make_cfg(3, 2, 1'b1);
    release_hresetn();
    configure(c);
    power_up('0);
    fetch_latency = 6;
    fetch_jitter = 6;
    run_field(c, stim.random_field(c, B_WEIGHTS), 100000, "field after BIST");
    report_mv_latency();

    // with the registers out of reset: runs cut short in each group, then two whole runs with no reset
    // between them, the last seen in STATUS
    interrupted_bist(BIST_MIN_CYCLES / 4);
    interrupted_bist(BIST_MIN_CYCLES / 2);
    interrupted_bist(BIST_MIN_CYCLES * 3 / 4);
    whole_bist("BIST after interrupted runs");
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (20) @(posedge clk);
    whole_bist("BIST straight after another");
    read_status(value);
    if (value[2:1] != 2'b01) fail($sformatf("STATUS %h at the end of the last BIST", value));
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (20) @(posedge clk);
  endtask

  task automatic run_power_sequence();
    field_cfg_t  c;
    logic [31:0] value;
    c = make_cfg(3, 2, 1'b0);
    c.alpha_offset = 5;
    c.beta_offset = 5;
    start_resets();
    release_rst_n();
    release_hresetn();
    configure(c);
    fetch_latency = 6;

    // rst_n pulse while isolated
    assert_rst_n();
    read_status(value);
    if (!value[STATUS_CLAMPS] || !value[STATUS_CORE_RESET]) fail($sformatf("STATUS %h in rst_n while isolated", value));
    repeat (10) @(posedge clk);
    #(clk_period * 0.53);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    read_status(value);
    if (!value[STATUS_CLAMPS] || !value[STATUS_CORE_RESET]) fail($sformatf("STATUS %h after rst_n, isolated", value));

    // header held valid across power-up
    start_field(c, stim.random_field(c, '{10, 5, 10, 5, 5, 5, 0, 0}));
    repeat (30) @(posedge clk);
    isolate_check = 1'b0;
    ahb_write(CTRL_ADDR, CORE_RESET);
    repeat (40) @(posedge clk);
    if (header_start_cycle.size() != 0 || !hdr_valid) fail("header not held while CORE_RESET holds");
    read_status(value);
    if (value[STATUS_CLAMPS] || !value[STATUS_CORE_RESET]) fail($sformatf("STATUS %h with clamps released", value));
    link_low_check = 1'b0;
    ahb_write(CTRL_ADDR, 32'h0);
    wait_field_done(100000, "field after power-up");
    report_mv_latency();

    // power-down
    wait_idle("before power-down");
    relax_links = 1'b1;
    ahb_write(CTRL_ADDR, CORE_RESET);
    repeat (8) @(posedge clk);
    link_low_check = 1'b1;
    relax_links = 1'b0;
    ahb_write(CTRL_ADDR, CORE_RESET | ISOLATE);
    repeat (8) @(posedge clk);
    isolate_check = 1'b1;
    read_status(value);
    if (!value[STATUS_CLAMPS] || !value[STATUS_CORE_RESET]) fail($sformatf("STATUS %h after power-down", value));
    repeat (50) @(posedge clk);

    // test_mode opens the clamps, and rst_n reaches the core directly
    @(negedge clk);
    link_low_check = 1'b0;
    test_mode = 1'b1;
    read_status(value);
    if (value[STATUS_CLAMPS]) fail($sformatf("STATUS %h with test_mode set", value));
    assert_rst_n();
    repeat (4) @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    repeat (8) @(posedge clk);
    link_low_check = 1'b1;
    read_status(value);
    if (!value[STATUS_CLAMPS] || !value[STATUS_CORE_RESET]) fail($sformatf("STATUS %h after test_mode", value));
    repeat (20) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stim = new(seed);
    model = new(seed);
    current = make_cfg(2, 1, 1'b0);
    $display("%s: seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "mixed_fields": begin
        watchdog_ns = 8.0e6;
        run_mixed_fields();
      end
      "field_end": run_field_end();
      "decoder_reset": run_decoder_reset();
      "fabric_reset": run_fabric_reset();
      "soft_reset_tile": run_soft_reset_tile();
      "soft_reset_links": run_soft_reset_links();
      "registers": run_registers();
      "mbist": run_mbist();
      "power_sequence": run_power_sequence();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0t] %s: %0d cycles, %0d tile reads, %0d co-located reads, %0d vector stores, %0d boundary beats",
             $realtime, test_name, cycle, request_count[0], request_count[3], request_count[1], request_count[2]);
    $display("[%0t] %s: cycles waiting for ready on the header, tile, request and sample links: %0d, %0d, %0d, %0d",
             $realtime, test_name, wait_cycles[HDR_LINK], wait_cycles[TILE_LINK], wait_cycles[REQ_LINK],
             wait_cycles[PIX_LINK]);
    run_complete = 1'b1;
    $finish;
  end

endmodule
