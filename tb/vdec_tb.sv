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
  // the first failure of a named case is shown even past the first 40
  function automatic void fail(string message, bit shown = 1'b0);
    errors++;
    if (errors <= 40 || shown) $display("[%0t] ERROR %s: %s", $realtime, test_name, message);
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

  // rules worked out by the bench
  localparam int PLAN_ROWS = 8;
  localparam int PLAN_COLUMNS = 120;
  localparam int SIX_TAP [4][6] = '{'{0, 0, 8, 0, 0, 0}, '{-1, -2, 96, 42, -7, 0}, '{0, -1, 5, 5, -1, 0},
                                    '{0, -7, 42, 96, -2, -1}};

  typedef struct {
    logic [31:0] word;
    string       label;
  } vector_spot_t;

  // samples worked out by hand from the filter and interpolation rules, each under the name of its case
  typedef struct {
    int    message;
    int    beat;
    int    sample;
    int    value;
    string label;
  } spot_t;

  // The reference content of the fetch unit, the six-tap and bilinear prediction, the vector
  // prediction, the strength-1 filter and the expectations built from them sit in a class, so that
  // its functions are not inlined at every call.
  class rules;
    int           data_seed;
    bit           directed;
    int           directed_step [int];
    bit [1:0]     plan_uses [PLAN_ROWS][PLAN_COLUMNS];
    bit [1:0]     plan_refs [PLAN_ROWS][PLAN_COLUMNS];
    int           plan_mv [PLAN_ROWS][PLAN_COLUMNS][2][2];
    int           branches [string];
    vector_spot_t vector_spots [int];
    logic [47:0]  tile_expect [$];
    spot_t        spots [$];
    int           case_due [string];
    int           case_seen [string];
    int           case_failed [string];
    int           target_x [int];
    int           target_y [int];
    string        problems [$];

    function new(int seed);
      data_seed = seed;
      directed = 1'b0;
    endfunction

    static function int clip_range(int low, int high, int value);
      return value < low ? low : value > high ? high : value;
    endfunction

    static function int saturate(int value);
      return value < -2048 ? -2048 : value > 2047 ? 2047 : value;
    endfunction

    static function int magnitude(int value);
      return value < 0 ? -value : value;
    endfunction

    // the candidate opposite the median of the distances AB, BC and CA: 0 A, 1 B, 2 C
    static function int median_pick(int x [3], int y [3]);
      int distance [3];
      int low;
      int high;
      int middle;
      for (int n = 0; n < 3; n++) begin
        distance[n] = magnitude(x[n] - x[(n + 1) % 3]) + magnitude(y[n] - y[(n + 1) % 3]);
      end
      low = distance[0] < distance[1] ? distance[0] : distance[1];
      low = distance[2] < low ? distance[2] : low;
      high = distance[0] > distance[1] ? distance[0] : distance[1];
      high = distance[2] > high ? distance[2] : high;
      middle = distance[0] + distance[1] + distance[2] - low - high;
      return middle == distance[0] ? 2 : middle == distance[1] ? 0 : 1;
    endfunction

    static function int parity_shift(bit p, bit pc);
      return 2 * (int'(p) - int'(pc));
    endfunction

    static function int neighbor_scale(int n, int dn, int dt);
      int s;
      s = (magnitude(n) * dt * (512 / dn) + 256) >>> 9;
      return n < 0 ? -s : s;
    endfunction

    function void candidate(field_cfg_t c, int list, int column, int row, int target_ref,
                            output int sx, output int sy);
      int source;
      source = int'(plan_refs[row][column][list]);
      sx = saturate(neighbor_scale(plan_mv[row][column][list][0], c.\dist [list][source], c.\dist [list][target_ref]));
      sy = saturate(neighbor_scale(plan_mv[row][column][list][1] + parity_shift(c.par[list][source], c.parity),
                                   c.\dist [list][source], c.\dist [list][target_ref])
                    - parity_shift(c.par[list][target_ref], c.parity));
    endfunction

    function void rule_prediction(field_cfg_t c, int list, int x, int y, int target_ref, bit skip,
                                  output int px, output int py);
      int column [3];
      int row [3];
      bit present [3];
      bit usable [3];
      int cx [3];
      int cy [3];
      int count;
      int pick;
      column = '{x - 1, x, x + 1};
      row = '{y, y - 1, y - 1};
      present = '{x > 0, y > 0, y > 0 && x < c.width - 1};
      if (!present[2] && y > 0 && x > 0) begin
        present[2] = 1'b1;
        column[2] = x - 1;
      end
      px = 0;
      py = 0;

      // P_SKIP zero rules on A and B, unscaled
      if (skip) begin
        if (!present[0] || !present[1]) begin
          branches["P_SKIP zero, A or B outside"]++;
          return;
        end
        for (int n = 0; n < 2; n++) begin
          if (plan_uses[row[n]][column[n]][0] && plan_refs[row[n]][column[n]][0] == 1'b0
              && plan_mv[row[n]][column[n]][0][0] == 0 && plan_mv[row[n]][column[n]][0][1] == 0) begin
            branches["P_SKIP zero, A or B a zero vector"]++;
            return;
          end
        end
      end

      count = 0;
      for (int n = 0; n < 3; n++) begin
        usable[n] = present[n] && plan_uses[row[n]][column[n]][list];
        cx[n] = 0;
        cy[n] = 0;
        if (usable[n]) begin
          candidate(c, list, column[n], row[n], target_ref, cx[n], cy[n]);
          count++;
        end
      end
      // a lone usable candidate is the neighbor's vector as stored, without scaling or parity step
      if (count == 1) begin
        for (int n = 0; n < 3; n++) begin
          if (usable[n]) begin
            px = plan_mv[row[n]][column[n]][list][0];
            py = plan_mv[row[n]][column[n]][list][1];
          end
        end
        branches["one usable candidate"]++;
        return;
      end

      pick = median_pick(cx, cy);
      px = cx[pick];
      py = cy[pick];
      branches[pick == 2 ? "median AB: C" : pick == 0 ? "median BC: A" : "median CA: B"]++;
    endfunction

    function void rule_direct(logic [30:0] col, int list, field_cfg_t c, output int vx, output int vy);
      int n [2];
      int s [2];
      int dc;
      dc = int'(col[28:24]);
      n[0] = int'($signed(col[11:0]));
      n[1] = int'($signed(col[23:12])) + parity_shift(col[29], c.parity);
      for (int k = 0; k < 2; k++) begin
        s[k] = n[k] == 0 ? 0 : ((16384 / dc) * (1 + magnitude(n[k]) * c.\dist [list][0]) - 1) >>> 14;
        if (n[k] < 0) s[k] = -s[k];
      end
      if (list == 0) begin
        vx = saturate(s[0]);
        vy = saturate(s[1] - parity_shift(c.par[0][0], c.parity));
      end else begin
        vx = saturate(-s[0]);
        vy = saturate(-s[1] - parity_shift(c.par[1][0], c.parity));
      end
      branches["direct, scaled"]++;
    endfunction

    // reference content as the fetch unit returns it: the planes of the model, except in a directed
    // field, where rows of list 0, reference 0 hold 0 up to their step column and 255 after it
    function int reference_sample(field_cfg_t c, bit directed_field, int list, int ref_index, int comp, int column,
                                  int row);
      int shift;
      int width;
      int height;
      shift = comp == 0 ? 4 : 3;
      width = c.width << shift;
      height = c.height << shift;
      column = column < 0 ? 0 : column >= width ? width - 1 : column;
      row = row < 0 ? 0 : row >= height ? height - 1 : row;
      if (directed_field && list == 0 && ref_index == 0 && comp == 0 && directed_step.exists(row)) begin
        return column > directed_step[row] ? 255 : 0;
      end
      return plane_sample(plane_key(data_seed, list, ref_index, comp), width, height, column, row);
    endfunction

    static function int to_sample(int value);
      return value < 0 ? 0 : value > 255 ? 255 : value;
    endfunction

    function int six_tap(int w [6][6], int fx, int fy);
      int h [6];
      int v;
      v = 0;
      if (fy == 0) begin
        for (int k = 0; k < 6; k++) v += SIX_TAP[fx][k] * w[2][k];
        return to_sample(fx == 2 ? (v + 4) >>> 3 : (v + 64) >>> 7);
      end
      if (fx == 0) begin
        for (int r = 0; r < 6; r++) v += SIX_TAP[fy][r] * w[r][2];
        return to_sample(fy == 2 ? (v + 4) >>> 3 : (v + 64) >>> 7);
      end
      for (int r = 0; r < 6; r++) begin
        h[r] = 0;
        for (int k = 0; k < 6; k++) h[r] += SIX_TAP[fx != 2 && fy == 2 ? fx : 2][k] * w[r][k];
      end
      for (int r = 0; r < 6; r++) v += SIX_TAP[fx == 2 && fy != 2 ? fy : 2][r] * h[r];
      if (fx == 2 && fy == 2) return to_sample((v + 32) >>> 6);
      if (fx == 2 || fy == 2) return to_sample((v + 512) >>> 10);
      return to_sample((v + 64 * w[fy == 3 ? 3 : 2][fx == 3 ? 3 : 2] + 64) >>> 7);
    endfunction

    function int predicted_sample(field_cfg_t c, int list, int ref_index, int mv_x, int mv_y, int comp,
                                  int column, int row);
      int w [6][6];
      int gx;
      int gy;
      int corner [2][2];
      if (comp == 0) begin
        if ((mv_x & 3) == 0 && (mv_y & 3) == 0) begin
          return reference_sample(c, directed, list, ref_index, 0, column + (mv_x >>> 2), row + (mv_y >>> 2));
        end
        for (int r = 0; r < 6; r++) begin
          for (int k = 0; k < 6; k++) begin
            w[r][k] = reference_sample(c, directed, list, ref_index, 0, column + (mv_x >>> 2) - 2 + k,
                                       row + (mv_y >>> 2) - 2 + r);
          end
        end
        return six_tap(w, mv_x & 3, mv_y & 3);
      end
      gx = mv_x & 7;
      gy = mv_y & 7;
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 2; k++) begin
          corner[r][k] = reference_sample(c, directed, list, ref_index, comp, column + (mv_x >>> 3) + k,
                                          row + (mv_y >>> 3) + r);
        end
      end
      return ((8 - gx) * (8 - gy) * corner[0][0] + gx * (8 - gy) * corner[0][1] + (8 - gx) * gy * corner[1][0]
              + gx * gy * corner[1][1] + 32) >>> 6;
    endfunction

    // strength-1 filter of one line p2 p1 p0 q0 q1 q2
    function void strength_one(input int alpha, input int beta, input int c, input bit chroma,
                               input int line [6], output int result [6]);
      int d;
      result = line;
      if (magnitude(line[2] - line[3]) >= alpha || magnitude(line[1] - line[2]) >= beta
          || magnitude(line[4] - line[3]) >= beta) return;
      d = clip_range(-c, c, (3 * (line[3] - line[2]) + line[1] - line[4] + 4) >>> 3);
      result[2] = to_sample(line[2] + d);
      result[3] = to_sample(line[3] - d);
      if (chroma) return;
      if (magnitude(line[0] - line[2]) < beta) begin
        result[1] = to_sample(line[1] + clip_range(-c, c, (3 * (result[2] - line[1]) + line[0] - result[3] + 4) >>> 3));
      end
      if (magnitude(line[5] - line[3]) < beta) begin
        result[4] = to_sample(line[4] - clip_range(-c, c, (3 * (line[4] - result[3]) + result[2] - line[5] + 4) >>> 3));
      end
    endfunction

    // true for the first failure of a case
    function bit first_failure(string label);
      if (case_failed.exists(label)) begin
        case_failed[label]++;
        return 1'b0;
      end
      case_failed[label] = 1;
      return 1'b1;
    endfunction

    function void count_case(string label);
      if (!case_due.exists(label)) begin
        case_due[label] = 0;
        case_seen[label] = 0;
      end
      case_due[label]++;
    endfunction

    static function int vector_key(int list, int x, int y);
      return (list << 16) | (x << 8) | y;
    endfunction

    static function string vector_text(logic [31:0] word);
      if (!word[31]) return $sformatf("not valid (%h)", word);
      return $sformatf("(%0d, %0d) parity %0d distance %0d", $signed(word[11:0]), $signed(word[23:12]), word[30],
                       word[29:25]);
    endfunction

    function void set_target(int n, int list, int vx, int vy);
      target_x[2 * n + list] = vx;
      target_y[2 * n + list] = vy;
    endfunction

    static function logic [31:0] store_word(field_cfg_t c, int list, int ref_index, int vx, int vy);
      return {1'b1, c.par[list][ref_index], 5'(c.\dist [list][ref_index]), 1'b0, 12'(vy), 12'(vx)};
    endfunction

    // every vector store and tile read of a field, worked out from the macroblocks as the source sends
    // them; a macroblock given a target vector gets the vector difference that reaches it
    function mb_queue_t plan(field_cfg_t c, mb_queue_t mbs);
      if (c.width > PLAN_COLUMNS || c.height > PLAN_ROWS) begin
        problems.push_back($sformatf("bench: field of %0d by %0d beyond the vector plan", c.width, c.height));
        return mbs;
      end
      foreach (mbs[n]) begin
        int        x;
        int        y;
        int        kind;
        bit [1:0]  uses;
        bit [1:0]  refs;
        int        px;
        int        py;
        int        vector [2][2];
        bit [31:0] word;
        bit        direct;
        bit        difference;
        bit [30:0] reply;
        if (n >= c.width * c.height) break;
        x = n % c.width;
        y = n / c.width;
        kind = mbs[n].kind & 7;
        uses = kind == P_INTER || kind == P_SKIP ? 2'b01
               : kind == B_BI || kind == B_DIRECT || kind == B_SKIP ? 2'b11 : 2'b00;
        refs = kind == P_SKIP || kind == B_DIRECT || kind == B_SKIP ? 2'b00 : mbs[n].ref_idx & uses;
        direct = kind == B_DIRECT || kind == B_SKIP;
        difference = kind == P_INTER || kind == B_BI;
        reply = colocated(data_seed, x, y);
        for (int l = 0; l < 2; l++) begin
          vector[l] = '{0, 0};
          if (!uses[l]) continue;
          if (direct && reply[30]) begin
            rule_direct(reply, l, c, vector[l][0], vector[l][1]);
            continue;
          end

          // a co-located reply that is not valid leaves a direct macroblock to its neighbors, with
          // reference index 0 and no difference
          if (direct) branches["direct, co-located not valid"]++;
          rule_prediction(c, l, x, y, int'(refs[l]), kind == P_SKIP, px, py);
          if (target_x.exists(2 * n + l) && difference) begin
            mbs[n].mvd_x[l] = target_x[2 * n + l] - px;
            mbs[n].mvd_y[l] = target_y[2 * n + l] - py;
            if (magnitude(mbs[n].mvd_x[l]) > 32767 || magnitude(mbs[n].mvd_y[l]) > 32767) begin
              problems.push_back($sformatf("bench: macroblock (%0d, %0d) cannot reach its list-%0d target", x, y, l));
            end
          end
          if (!difference) begin
            vector[l] = '{px, py};
          end else begin
            vector[l][0] = saturate(px + int'($signed(16'(mbs[n].mvd_x[l]))));
            vector[l][1] = saturate(py + int'($signed(16'(mbs[n].mvd_y[l]))));
          end
        end
        plan_uses[y][x] = uses;
        plan_refs[y][x] = refs;
        plan_mv[y][x] = vector;
        for (int l = 0; l < 2; l++) begin
          word = uses[l] ? store_word(c, l, int'(refs[l]), vector[l][0], vector[l][1]) : 32'd0;
          vector_spots[vector_key(l, x, y)] = '{word, "vector rules"};
          count_case("vector rules");
          if (uses[l]) begin
            tile_expect.push_back({2'd0, 1'(l), refs[l], 13'(16 * x + (vector[l][0] >>> 2) - 2),
                                   12'(16 * y + (vector[l][1] >>> 2) - 2), 19'd0});
            count_case("tile corner");
          end
        end
      end
      target_x.delete();
      target_y.delete();
      return mbs;
    endfunction

    // kept in message and beat order, because the sink looks only at the head
    function void add_spots(int message, int beat, int first, int last, int value, string label);
      spot_t spot;
      int    place;
      for (int k = first; k <= last; k++) begin
        spot = '{message, beat, k, value, label};
        place = spots.size();
        while (place > 0 && (spots[place - 1].message > message
                             || (spots[place - 1].message == message && spots[place - 1].beat > beat))) begin
          place--;
        end
        spots.insert(place, spot);
        count_case(label);
      end
    endfunction

    // a residual that takes the list-0 prediction at the macroblock's vector to the given samples
    function mb_t set_samples(mb_t mb, field_cfg_t c, int x, int y, int luma [16][16], int chroma [8][8],
                              int mv_x, int mv_y);
      int i;
      int j;
      int comp;
      int size;
      for (int n = 0; n < 384; n++) begin
        comp = n < 256 ? 0 : n < 320 ? 1 : 2;
        size = comp == 0 ? 16 : 8;
        i = comp == 0 ? n / 16 : (n % 64) / 8;
        j = comp == 0 ? n % 16 : n % 8;
        mb.res[n] = (comp == 0 ? luma[i][j] : chroma[i][j])
                    - predicted_sample(c, 0, int'(mb.ref_idx[0]), mv_x, mv_y, comp, size * x + j, size * y + i);
      end
      return mb;
    endfunction

    static function int threshold_label(int top_edge, int list, int parity, int kind);
      return ((top_edge * 2 + list) * 2 + parity) * 16 + kind;
    endfunction

    static function string threshold_kind(int kind);
      if (kind < 8 && THRESHOLD_STEP[kind][1] > 0) return $sformatf("vertical +%0d", THRESHOLD_STEP[kind][1]);
      if (kind < 8) return $sformatf("vertical %0d", THRESHOLD_STEP[kind][1]);
      if (kind < 12 && THRESHOLD_STEP[kind][0] > 0) return $sformatf("horizontal +%0d", THRESHOLD_STEP[kind][0]);
      if (kind < 12) return $sformatf("horizontal %0d", THRESHOLD_STEP[kind][0]);
      return $sformatf("vertical %0d against %0d", THRESHOLD_EXTREME[kind - 12][1], THRESHOLD_EXTREME[kind - 12][0]);
    endfunction

    static function string threshold_name(int label);
      string side;
      side = "left";
      if (label >= 64) side = "top";
      return $sformatf("vector threshold, %0s edge, list %0d, reference parity %0d, %0s", side, (label / 32) % 2,
                       (label / 16) % 2, threshold_kind(label % 16));
    endfunction

    // A flat step of 4 at strength 1 and clip 2 (quantiser 36): d = (12 - 4 + 4) >> 3 = 1, so p0 and q0 move
    // by 1 toward each other. p1 and q1 stay, because 3 (P0 - p1) + p2 - Q0 and 3 (q1 - Q0) + P0 - q2 are
    // both 0, and (0 + 4) >> 3 = 0 under the Q1 rule as under the P1 rule.
    static function int threshold_worked(int label, int level, int other, bit inner);
      if (!THRESHOLD_FAR[label % 16] || inner) return level;
      return other > level ? level + 1 : level - 1;
    endfunction

    // a hand-worked vector, held against the rules, the model and, through the request monitor, the design
    function void expect_vector(vdec_model m, field_cfg_t c, int list, int x, int y, int ref_index, int vx, int vy,
                                string label);
      logic [31:0] word;
      int          key;
      bit          found;
      word = store_word(c, list, ref_index, vx, vy);
      key = vector_key(list, x, y);
      if (!vector_spots.exists(key)) begin
        problems.push_back($sformatf("bench: %s: no vector store planned for macroblock (%0d, %0d) list %0d", label, x,
                                     y, list));
        return;
      end
      if (vector_spots[key].word !== word) begin
        problems.push_back($sformatf("bench: %s: macroblock (%0d, %0d) list %0d worked out as %s, the rules give %s",
                                     label, x, y, list, vector_text(word), vector_text(vector_spots[key].word)));
      end
      found = 1'b0;
      foreach (m.vector_stores[n]) begin
        if (int'(m.vector_stores[n][45]) == list && int'(m.vector_stores[n][44:38]) == x
            && int'(m.vector_stores[n][37:32]) == y) begin
          found = 1'b1;
          if (m.vector_stores[n][31:0] !== word) begin
            problems.push_back($sformatf("model: %s: macroblock (%0d, %0d) list %0d stores %s, worked out as %s", label,
                                         x, y, list, vector_text(m.vector_stores[n][31:0]), vector_text(word)));
          end
        end
      end
      if (!found) begin
        problems.push_back($sformatf("model: %s: no list-%0d vector store for macroblock (%0d, %0d)", label, list, x,
                                     y));
      end
      case_due[vector_spots[key].label]--;
      vector_spots[key] = '{word, label};
      count_case(label);
    endfunction

    function void relabel_vector(int list, int x, int y, string label);
      int key;
      key = vector_key(list, x, y);
      if (!vector_spots.exists(key)) return;
      case_due[vector_spots[key].label]--;
      vector_spots[key].label = label;
      count_case(label);
    endfunction
  endclass

  rules rule;

  // problems the rules found in the stimulus or the model, reported as failures
  function automatic void report_problems();
    while (rule.problems.size() != 0) fail(rule.problems.pop_front());
  endfunction

  function automatic void expect_vector(int list, int x, int y, int ref_index, int vx, int vy, string label);
    rule.expect_vector(model, current, list, x, y, ref_index, vx, vy, label);
    report_problems();
  endfunction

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
    bit          directed;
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
    return request[47:46] == 2'd3 ? 1 : 60;
  endfunction

  // tile: luma rows 0 to 20 from the corner, two beats a row, then Cb and Cr rows 0 to 8 from the
  // chroma corner ((c0 + 2) >> 1, (r0 + 2) >> 1)
  function automatic logic [127:0] tile_beat(fetch_item_t item, int k);
    logic [127:0] beat;
    logic [47:0]  r;
    int           c0;
    int           r0;
    int           comp;
    int           row;
    int           column;
    beat = '0;
    r = item.request;
    if (r[47:46] == 2'd3) begin
      if (k == 0) beat[30:0] = colocated(rule.data_seed, int'(r[44:38]), int'(r[37:32]));
      return beat;
    end
    c0 = int'($signed(r[43:31]));
    r0 = int'($signed(r[30:19]));
    if (k < 42) begin
      comp = 0;
      row = r0 + k / 2;
      column = c0 + 16 * (k % 2);
    end else begin
      comp = k < 51 ? 1 : 2;
      row = ((r0 + 2) >>> 1) + (k < 51 ? k - 42 : k - 51);
      column = (c0 + 2) >>> 1;
    end
    for (int s = 0; s < 16; s++) begin
      beat[8 * s +: 8] = 8'(rule.reference_sample(item.cfg, item.directed, int'(r[45]), int'(r[44]), comp, column + s,
                                                  row));
    end
    return beat;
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

  function automatic void check_rules(logic [47:0] r);
    logic [47:0] expected;
    int          key;
    string       got;
    string       worked;
    if (r[47:46] == 2'd1) begin
      key = rules::vector_key(int'(r[45]), int'(r[44:38]), int'(r[37:32]));
      if (rule.vector_spots.exists(key)) begin
        if (r[31:0] !== rule.vector_spots[key].word) begin
          got = rules::vector_text(r[31:0]);
          worked = rules::vector_text(rule.vector_spots[key].word);
          fail($sformatf("cycle %0d: %s: macroblock (%0d, %0d) list %0d stores %s, worked out as %s", cycle,
                         rule.vector_spots[key].label, r[44:38], r[37:32], r[45], got, worked),
               rule.first_failure(rule.vector_spots[key].label));
        end
        rule.case_seen[rule.vector_spots[key].label]++;
        rule.vector_spots.delete(key);
      end
    end else if (r[47:46] == 2'd0 && rule.tile_expect.size() != 0) begin
      expected = rule.tile_expect.pop_front();
      if (r !== expected) begin
        fail($sformatf("cycle %0d: tile corner: %s, worked out as %s", cycle, request_text(r), request_text(expected)));
      end
      rule.case_seen["tile corner"]++;
    end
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
    check_rules(r);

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
        item.directed = rule.directed;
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
        tile_data <= tile_beat(fetch_queue[0], fetch_beat);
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

  // edge tables, CLIP as amended
  localparam int EDGE_ALPHA [64] = '{
     0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  2,  2,  2,  3,  3,
     4,  4,  5,  5,  6,  7,  8,  9, 10, 11, 12, 13, 15, 16, 18, 20,
    22, 24, 26, 28, 30, 33, 33, 35, 35, 36, 37, 37, 39, 39, 42, 44,
    46, 48, 50, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64
  };
  localparam int EDGE_BETA [64] = '{
     0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  1,  1,  2,  2,  2,
     2,  2,  3,  3,  3,  3,  4,  4,  4,  4,  5,  5,  5,  5,  6,  6,
     6,  7,  7,  7,  8,  8,  8,  9,  9, 10, 10, 11, 11, 12, 13, 14,
    15, 16, 17, 18, 19, 20, 21, 22, 23, 23, 24, 24, 25, 25, 26, 27
  };
  localparam int EDGE_CLIP [64] = '{
     0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,
     1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  2,  2,
     2,  2,  2,  2,  2,  2,  3,  3,  3,  3,  3,  3,  3,  4,  4,  4,
     5,  5,  5,  6,  6,  6,  7,  7,  7,  7,  8,  8,  8,  9,  9,  9
  };

  function automatic int edge_index(int qp_p, int qp_q, int offset);
    int index;
    index = ((qp_p + qp_q + 1) >>> 1) + offset;
    return index < 0 ? 0 : index > 63 ? 63 : index;
  endfunction

  // chroma quantisers of the luma quantisers 43 to 63, below which the two are equal
  localparam int CHROMA_QP_HIGH [21] = '{42, 43, 43, 44, 44, 45, 45, 46, 46, 47, 47, 48, 48, 48, 49, 49, 49, 50, 50, 50,
                                         51};

  function automatic int chroma_qp(int qp);
    return qp < 43 ? qp : CHROMA_QP_HIGH[qp - 43];
  endfunction

  // sample sink
  int     spots_checked = 0;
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
        while (rule.spots.size() != 0 && rule.spots[0].message == sink_message && rule.spots[0].beat == sink_beat) begin
          if (int'(pix_data[8 * rule.spots[0].sample +: 8]) != rule.spots[0].value) begin
            fail($sformatf("cycle %0d: %s: message %0d (x %0d, y %0d) beat %0d sample %0d is %0d, worked out as %0d",
                           cycle, rule.spots[0].label, sink_message, sink_message % current.width,
                           sink_message / current.width, sink_beat, rule.spots[0].sample,
                           pix_data[8 * rule.spots[0].sample +: 8], rule.spots[0].value),
                 rule.first_failure(rule.spots[0].label));
          end
          rule.case_seen[rule.spots[0].label]++;
          spots_checked++;
          void'(rule.spots.pop_front());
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

  task automatic expect_mv_latency_set(string what);
    logic [31:0] value;
    repeat (6) @(posedge hclk);
    ahb_read(MV_LATENCY_ADDR, value);
    if (value == 32'h0 || value[31:4] != '0) fail($sformatf("%s: MV_LATENCY reads %h after the field", what, value));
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
    rule.spots.delete();
    rule.vector_spots.delete();
    rule.tile_expect.delete();
  endfunction

  task automatic start_field(field_cfg_t c, mb_queue_t mbs);
    @(negedge clk);
    forget_expectations();
    current = c;
    mbs = rule.plan(c, mbs);
    report_problems();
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
    if (field_done() && (rule.vector_spots.size() != 0 || rule.tile_expect.size() != 0)) begin
      fail($sformatf("%s: %0d vector stores and %0d tile reads worked out from the rules not seen", what,
                     rule.vector_spots.size(), rule.tile_expect.size()));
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
    expect_register(MV_LATENCY_ADDR, 32'h0, $sformatf("%s: MV_LATENCY with the core held", what));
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

  // list-0 vectors across the top edge of macroblocks 59 to 64, upper row then lower row
  localparam int EDGE_VECTORS [2][6][2] = '{'{'{0, 0}, '{0, 0}, '{12, 8}, '{0, 0}, '{2, 1}, '{0, 0}},
                                            '{'{0, 0}, '{0, 0}, '{12, 8}, '{8, 0}, '{6, 1}, '{0, 2}}};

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

  // B field of two rows in which each odd macroblock of the lower row has one usable candidate, B, C
  // or D in turn: an upper neighbor of reference index 1 with a vector near a rounding step of the
  // scaling to index 0. The other neighbors are intra.
  localparam bit SWEEP_USABLE [16] = '{1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 0, 1, 0};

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
      x = k % c.width;
      if (k < c.width ? SWEEP_USABLE[x] : x % 2 == 1) begin
        mb = blank_mb(B_BI);
        mb.qp = stim.range(STIMULUS, 24, 40);
        mb.cbp = 4'(stim.word(STIMULUS));
        mb.ref_idx = k < c.width ? 2'b11 : 2'b00;
        stim.fill_residual(mb, 4, 1'b0);
        if (k < c.width) begin
          for (int l = 0; l < 2; l++) begin
            rule.set_target(k, l, rounding_edge(factor[l], 0), rounding_edge(factor[l], offset[l]));
          end
        end
      end else begin
        mb = blank_mb(INTRA);
        mb.qp = stim.range(STIMULUS, 24, 40);
        stim.fill_intra(mb);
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

  // fields of strength-1 lines around the clip limit of the delta, on the macroblock edges of a
  // checkerboard of vectors 8 quarter samples apart, with a quantiser for each column, so that the
  // edges' indices reach each step of the CLIP table
  localparam int PLANE_WIDTH = 8;
  localparam int PLANE_HEIGHT = 2;
  localparam int LIMIT_FIELDS = 3;
  localparam int LIMIT_QP [LIMIT_FIELDS][PLANE_WIDTH] = '{'{15, 16, 29, 30, 37, 38, 44, 45},
                                                          '{47, 48, 50, 51, 53, 54, 57, 58},
                                                          '{60, 61, 63, 62, 59, 55, 52, 49}};

  int plane_luma [PLANE_HEIGHT * 16][PLANE_WIDTH * 16];
  int plane_chroma [2][PLANE_HEIGHT * 8][PLANE_WIDTH * 8];
  int worked_luma [PLANE_HEIGHT * 16][PLANE_WIDTH * 16];
  int worked_chroma [2][PLANE_HEIGHT * 8][PLANE_WIDTH * 8];
  int luma_clip [PLANE_HEIGHT * 16][PLANE_WIDTH * 16];
  int chroma_clip [2][PLANE_HEIGHT * 8][PLANE_WIDTH * 8];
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

  // a line for the edge between quantisers qp_p and qp_q, filtered by the strength-1 rule, chroma lines
  // on the chroma quantisers; where the line is filtered, p0 and q0 must also move as the line was built to
  function automatic void limit_case(input field_cfg_t c, input int kind, input int qp_p, input int qp_q,
                                     output int line [6], output int result [6], output int clip);
    int alpha;
    int beta;
    int moved [2];
    if (kind >= 2) begin
      qp_p = chroma_qp(qp_p);
      qp_q = chroma_qp(qp_q);
    end
    alpha = EDGE_ALPHA[edge_index(qp_p, qp_q, c.alpha_offset)];
    beta = EDGE_BETA[edge_index(qp_p, qp_q, c.beta_offset)];
    clip = EDGE_CLIP[edge_index(qp_p, qp_q, c.alpha_offset)];
    limit_line(kind, clip, beta, line, moved[0], moved[1]);
    rule.strength_one(alpha, beta, clip, kind >= 2, line, result);
    if (clip > 0 && rules::magnitude(line[2] - line[3]) < alpha && rules::magnitude(line[1] - line[2]) < beta
        && rules::magnitude(line[4] - line[3]) < beta && (result[2] != moved[0] || result[3] != moved[1])) begin
      fail($sformatf("bench: line %p at clip %0d gives %0d, %0d by the rule and %0d, %0d as built", line, clip,
                     result[2], result[3], moved[0], moved[1]));
    end
  endfunction

  function automatic mb_queue_t limit_field(field_cfg_t c, int qps [PLANE_WIDTH]);
    mb_queue_t mbs;
    int        line [6];
    int        result [6];
    int        clip;
    int        boundary;
    int        across;
    int        comp;
    int        i;
    int        j;
    int        vx;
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

    // luma lines on rows and columns 3 to 12 of each macroblock edge and chroma lines on rows 1 to 6 and
    // columns 2 to 5, which no edge filtered earlier touches, so that each line keeps the sums it was
    // built with; p1 to q1 are worked out in luma, p0 and q0 in chroma
    for (int y = 0; y < c.height; y++) begin
      for (int x = 0; x < c.width; x++) begin
        if (x > 0) begin
          boundary = 16 * x;
          for (int r = 3; r < 13; r++) begin
            across = 16 * y + r;
            limit_case(c, 0, qps[x - 1], qps[x], line, result, clip);
            for (int k = 0; k < 6; k++) plane_luma[across][boundary - 3 + k] = line[k];
            for (int k = 1; k < 5; k++) begin
              worked_luma[across][boundary - 3 + k] = result[k];
              luma_clip[across][boundary - 3 + k] = clip;
            end
          end
        end
        if (y > 0) begin
          boundary = 16 * y;
          for (int column = 3; column < 13; column++) begin
            across = 16 * x + column;
            limit_case(c, 1, qps[x], qps[x], line, result, clip);
            for (int k = 0; k < 6; k++) plane_luma[boundary - 3 + k][across] = line[k];
            for (int k = 1; k < 5; k++) begin
              worked_luma[boundary - 3 + k][across] = result[k];
              luma_clip[boundary - 3 + k][across] = clip;
            end
          end
        end
        for (int m = 0; m < 2; m++) begin
          if (x > 0) begin
            for (int r = 1; r < 7; r++) begin
              limit_case(c, 2, qps[x - 1], qps[x], line, result, clip);
              for (int k = 1; k < 5; k++) plane_chroma[m][8 * y + r][8 * x - 3 + k] = line[k];
              for (int k = 2; k < 4; k++) begin
                worked_chroma[m][8 * y + r][8 * x - 3 + k] = result[k];
                chroma_clip[m][8 * y + r][8 * x - 3 + k] = clip;
              end
            end
          end
          if (y > 0) begin
            for (int column = 2; column < 6; column++) begin
              limit_case(c, 3, qps[x], qps[x], line, result, clip);
              for (int k = 1; k < 5; k++) plane_chroma[m][8 * y - 3 + k][8 * x + column] = line[k];
              for (int k = 2; k < 4; k++) begin
                worked_chroma[m][8 * y - 3 + k][8 * x + column] = result[k];
                chroma_clip[m][8 * y - 3 + k][8 * x + column] = clip;
              end
            end
          end
        end
      end
    end

    for (int y = 0; y < c.height; y++) begin
      for (int x = 0; x < c.width; x++) begin
        mb_t mb;
        mb = zero_vector_mb(qps[x], 4'b1111);
        vx = (x + y) % 2 == 1 ? 8 : 0;
        rule.set_target(c.width * y + x, 0, vx, 0);
        for (int n = 0; n < 384; n++) begin
          comp = n < 256 ? 0 : n < 320 ? 1 : 2;
          i = comp == 0 ? n / 16 : (n % 64) / 8;
          j = comp == 0 ? n % 16 : n % 8;
          if (comp == 0) begin
            mb.res[n] = plane_luma[16 * y + i][16 * x + j]
                        - rule.predicted_sample(c, 0, 0, vx, 0, 0, 16 * x + j, 16 * y + i);
          end else begin
            mb.res[n] = plane_chroma[comp - 1][8 * y + i][8 * x + j]
                        - rule.predicted_sample(c, 0, 0, vx, 0, comp, 8 * x + j, 8 * y + i);
          end
        end
        mbs.push_back(mb);
      end
    end
    mbs[0].field_start = 1'b1;
    return mbs;
  endfunction

  // every worked sample of the built lines, in the order of the messages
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
          if (worked_luma[rows[r]][16 * x + k] >= 0) begin
            rule.add_spots(n, beat, k, k, worked_luma[rows[r]][16 * x + k],
                      $sformatf("strength-1 lines at CLIP %0d", luma_clip[rows[r]][16 * x + k]));
          end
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
              rule.add_spots(n, beat, k, k, worked_chroma[m][rows[r] + k / 8][8 * x + k % 8],
                        $sformatf("strength-1 lines at CLIP %0d", chroma_clip[m][rows[r] + k / 8][8 * x + k % 8]));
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

    // P field: alpha 20, beta 20 and clip 2 at quantiser 40
    p = make_cfg(120, 2, 1'b0);
    p.alpha_offset = -9;
    p.beta_offset = 13;
    bring_up(p, '0);
    fetch_latency = 8;
    fetch_jitter = 8;
    mbs = stim.random_field(p, P_WEIGHTS);

    // strength 1 across the top edge from a vector difference of 8, with p2 above and below p0
    foreach (mbs[n]) begin
      int x;
      int y;
      x = n % p.width;
      y = n / p.width;
      if ((x >= 30 && x < 34) || x >= 116) begin
        mbs[n] = zero_vector_mb(40, 4'b1111);
        rule.set_target(n, 0, 8 * y, 0);
        if (y == 0) edge_pattern(100, 110, 90, 100, 100, luma, chroma);
        else top_pattern(104, 104, luma, chroma);
        mbs[n] = rule.set_samples(mbs[n], p, x, y, luma, chroma, 8 * y, 0);
      end
    end

    // equal and different vectors across the top edge, no coded blocks
    for (int k = 0; k < 6; k++) begin
      for (int y = 0; y < 2; y++) begin
        mbs[120 * y + 59 + k] = zero_vector_mb(36, 4'b0000);
        rule.set_target(120 * y + 59 + k, 0, EDGE_VECTORS[y][k][0], EDGE_VECTORS[y][k][1]);
      end
    end
    mbs[0].field_start = 1'b1;
    start_field(p, mbs);
    for (int x = 30; x < 120; x++) begin
      if (x < 34 || x >= 116) begin
        expect_vector(0, x, 0, 0, 0, 0, "top-edge strength 1 from a vector difference");
        expect_vector(0, x, 1, 0, 8, 0, "top-edge strength 1 from a vector difference");
      end
    end
    for (int k = 0; k < 6; k++) begin
      for (int y = 0; y < 2; y++) begin
        expect_vector(0, 59 + k, y, 0, EDGE_VECTORS[y][k][0], EDGE_VECTORS[y][k][1], "vectors across the top edge");
      end
    end

    // strength 1, alpha 20, beta 20, clip 2: p1 = p0 = 100, q0 = q1 = q2 = 104, p2 110 or 90, so d = 1,
    // P1 = 100 + ((3 + p2 - 103 + 4) >> 3) and Q1 = 104 - ((3 + 101 - 104 + 4) >> 3) = 104
    for (int x = 30; x < 120; x++) begin
      if (x < 34 || x >= 116) begin
        rule.add_spots(120 + x, 0, 2, 5, 101, "P field top edge, strength 1");
        rule.add_spots(120 + x, 0, 10, 13, 99, "P field top edge, strength 1");
        rule.add_spots(120 + x, 1, 2, 5, 101, "P field top edge, strength 1");
        rule.add_spots(120 + x, 1, 10, 13, 101, "P field top edge, strength 1");
        rule.add_spots(120 + x, 2, 2, 5, 103, "P field top edge, strength 1");
        rule.add_spots(120 + x, 2, 10, 13, 103, "P field top edge, strength 1");
        rule.add_spots(120 + x, 3, 2, 13, 104, "P field top edge, strength 1");
        rule.add_spots(120 + x, 18, 9, 14, 101, "P field top edge, strength 1");
        rule.add_spots(120 + x, 19, 1, 6, 103, "P field top edge, strength 1");
        rule.add_spots(120 + x, 23, 9, 14, 101, "P field top edge, strength 1");
        rule.add_spots(120 + x, 24, 1, 6, 103, "P field top edge, strength 1");
      end
    end
    wait_field_done(400000, "P field of 120 macroblocks a row");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));

    // B field: alpha 37, beta 11 at quantiser 43, and alpha 37, beta 10 at its chroma quantiser 42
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

    // strength 2, alpha 37, beta 11: p1 110, p0 120, q0 124, q1 = q2 = 126, so s = p0 + q0 + 2 = 246 and
    // |p0 - q0| < (37 >> 2) + 2; where |p2 - p0| < 11, P0 = (p1 + p0 + s) >> 2 = 119 and
    // P1 = (2 p1 + s) >> 2 = 116, else P0 = (2 p1 + s) >> 2 = 116 with p1 kept; Q0 = (q1 + q0 + s) >> 2 = 124
    // and Q1 = (2 q1 + s) >> 2 = 124; chroma lines keep their samples, because |p1 - p0| = 10 is not below
    // the chroma beta of 10
    for (int x = 0; x < 120; x++) begin
      int p2 [2];
      bit below_beta [2];
      if (x == 2 || x == 3 || x == 60 || x == 61 || x == 118 || x == 119) begin
        p2[0] = x < 50 ? 118 : x < 100 ? 125 : 118;
        p2[1] = x < 50 ? 100 : x < 100 ? 60 : 125;
        for (int side = 0; side < 2; side++) below_beta[side] = p2[side] > 109 && p2[side] < 131;
        for (int side = 0; side < 2; side++) begin
          rule.add_spots(120 + x, 0, 2 + 8 * side, 5 + 8 * side, below_beta[side] ? 116 : 110,
                         "intra top edge, strength 2");
          rule.add_spots(120 + x, 1, 2 + 8 * side, 5 + 8 * side, below_beta[side] ? 119 : 116,
                         "intra top edge, strength 2");
        end
        rule.add_spots(120 + x, 2, 2, 13, 124, "intra top edge, strength 2");
        rule.add_spots(120 + x, 3, 2, 13, 124, "intra top edge, strength 2");
        for (int beat = 18; beat < 24; beat += 5) begin
          rule.add_spots(120 + x, beat, 9, 14, 120, "intra top edge, strength 2, chroma beta 10");
          rule.add_spots(120 + x, beat + 1, 1, 6, 124, "intra top edge, strength 2, chroma beta 10");
        end
      end
    end
    wait_field_done(400000, "B field of 120 macroblocks a row");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));

    // B field in which the top-left neighbor D stands in for C in the last column: distances of
    // powers of two scale a neighbor's vector to itself, so the predictions can be worked by hand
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

    // upper row: A alone, so (3, -2) + (5, -7) and then (8, -9) + (10, -12); list 1 alike
    expect_vector(0, 2, 0, 0, 8, -9, "one usable candidate");
    expect_vector(1, 2, 0, 0, -4, 10, "one usable candidate");
    expect_vector(0, 3, 0, 0, 18, -21, "one usable candidate");
    expect_vector(1, 3, 0, 0, -10, 24, "one usable candidate");

    // (2, 1): A intra counts as zero, B (8, -9), C (18, -21): AB 17, BC 22, CA 39, median BC, so A (0, 0)
    // plus (-5, 7); list 1: AB 14, BC 20, CA 34, so A plus (3, -9)
    expect_vector(0, 2, 1, 0, -5, 7, "distance median BC: A");
    expect_vector(1, 2, 1, 0, 3, -9, "distance median BC: A");

    // (3, 1): A (-5, 7), B (18, -21), D (8, -9): AB 51, BC 22, CA 29, median CA, so B; list 1 A (3, -9),
    // B (-10, 24), D (-4, 10): AB 46, BC 20, CA 26, so B
    expect_vector(0, 3, 1, 0, 18, -21, "distance median CA: B, with D for C");
    expect_vector(1, 3, 1, 0, -10, 24, "distance median CA: B, with D for C");
    wait_field_done(100000, "B field with hand-set neighbor vectors");

    // one candidate of reference index 1 near a rounding step of the scaling to index 0, with new distances
    // each time; it is taken as stored, which its scaled vector is not wherever the two distances differ
    for (int f = 0; f < 4; f++) begin
      neighbors = make_cfg(16, 2, 1'(f));
      wait_idle("median sweep");
      configure(neighbors);
      start_field(neighbors, median_sweep(neighbors));
      for (int x = 1; x < 16; x += 2) begin
        for (int l = 0; l < 2; l++) rule.relabel_vector(l, x, 1, "one usable candidate near a scaling step");
      end
      wait_field_done(100000, $sformatf("median sweep %0d", f));
    end

    // P field at the rails: alpha 56, beta 22 and clip 7 at quantiser 45 (chroma 54, 20 and 6 at index 53),
    // strength 1 on the left edges of the right column, whose vectors are 8 quarter samples to the right
    rail = make_cfg(2, 3, 1'b1);
    rail.alpha_offset = 10;
    rail.beta_offset = 10;
    wait_idle("median sweep");
    configure(rail);
    mbs.delete();
    for (int k = 0; k < 6; k++) begin
      mb_t mb;
      mb = zero_vector_mb(45, 4'b1111);
      rule.set_target(k, 0, 8 * (k % 2), 0);
      rail_pattern(k % 2, k / 2, k < 2 ? 1 : 0, luma, chroma);
      mb = rule.set_samples(mb, rail, k % 2, k / 2, luma, chroma, 8 * (k % 2), 0);
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    start_field(rail, mbs);

    // the left edge of the upper row: p0 clipped at 255 in luma rows 0 to 5, q0 in rows 10 to 13,
    // and in chroma p0 clipped at 0 in rows 0 to 3, q0 in rows 4 and 5
    for (int beat = 0; beat < 14; beat++) begin
      if (beat < 6) begin
        rule.add_spots(0, beat, 13, 13, 254, "strength 1 at the rails");
        rule.add_spots(0, beat, 14, 15, 255, "strength 1 at the rails");
      end else if (beat >= 10) begin
        rule.add_spots(0, beat, 13, 13, 245, "strength 1 at the rails");
        rule.add_spots(0, beat, 14, 14, 247, "strength 1 at the rails");
        rule.add_spots(0, beat, 15, 15, 253, "strength 1 at the rails");
      end
    end
    for (int beat = 14; beat < 20; beat++) begin
      for (int half = 0; half < 2; half++) begin
        rule.add_spots(0, beat, 7 + 8 * half, 7 + 8 * half, beat % 3 == 1 ? 2 : 0, "strength 1 at the rails");
      end
    end
    for (int beat = 0; beat < 14; beat++) begin
      if (beat < 6) begin
        rule.add_spots(1, beat, 0, 0, 253, "strength 1 at the rails");
        rule.add_spots(1, beat, 1, 1, 247, "strength 1 at the rails");
        rule.add_spots(1, beat, 2, 2, 245, "strength 1 at the rails");
      end else if (beat >= 10) begin
        rule.add_spots(1, beat, 0, 1, 255, "strength 1 at the rails");
        rule.add_spots(1, beat, 2, 2, 254, "strength 1 at the rails");
      end
    end
    for (int beat = 14; beat < 20; beat++) begin
      for (int half = 0; half < 2; half++) begin
        rule.add_spots(1, beat, 8 * half, 8 * half, beat % 3 == 1 ? 0 : 2, "strength 1 at the rails");
      end
    end

    // the left edge of the lowest row: p1 clipped at 255 in luma rows 0 to 7 and at 0 in rows 8 to 15
    for (int beat = 2; beat < 18; beat++) begin
      rule.add_spots(4, beat, 13, 15, beat < 10 ? 255 : 0, "strength 1 at the rails");
    end
    for (int beat = 2; beat < 18; beat++) begin
      rule.add_spots(5, beat, 0, 0, beat < 10 ? 251 : 5, "strength 1 at the rails");
      rule.add_spots(5, beat, 1, 1, beat < 10 ? 242 : 18, "strength 1 at the rails");
      rule.add_spots(5, beat, 2, 2, beat < 10 ? 240 : 21, "strength 1 at the rails");
    end
    wait_field_done(100000, "P field at the rails");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));

    // strength-1 lines at the clip limit, P fields of eight by two
    for (int f = 0; f < LIMIT_FIELDS; f++) begin
      limit = make_cfg(PLANE_WIDTH, PLANE_HEIGHT, 1'(f));
      wait_idle("P field before the clip limit");
      configure(limit);
      start_field(limit, limit_field(limit, LIMIT_QP[f]));
      limit_spots(limit);
      wait_field_done(100000, $sformatf("clip limit field %0d", f));
      if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));
    end
    $display("[%0t] %s: %0d samples checked against values worked out by hand", $realtime, test_name, spots_checked);
    report_mv_latency();
  endtask

  // boundary-strength cases of the vector compare: a case is an edge, list, reference parity and one of
  // the differences below, numbered ((top edge * 2 + list) * 2 + parity) * 16 + kind
  localparam int THRESHOLD_STEP [12][2] = '{'{0, 1}, '{0, -1}, '{0, 2}, '{0, -2}, '{0, 3}, '{0, -3}, '{0, 4}, '{0, -4},
                                            '{3, 0}, '{-3, 0}, '{4, 0}, '{-4, 0}};
  localparam int THRESHOLD_EXTREME [4][2] = '{'{-2048, 2047}, '{2047, -2048}, '{2045, 2047}, '{2047, 2045}};
  // strength 1 from 4 apart in either component
  localparam bit THRESHOLD_FAR [16] = '{0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 1, 1, 1, 1, 0, 0};

  // field of vector-compare cases for the boundary strength, B macroblocks of 72 by 2 with cbp 0 and flat
  // levels of 100 and 104 in a checkerboard, so that every macroblock edge is a step of 4 that strength 1
  // moves by 1 on each side and strength 0 leaves as it is
  localparam int THRESHOLD_WIDTH = 72;
  localparam int THRESHOLD_GROUP = 18;
  localparam int THRESHOLD_LEVEL [2] = '{100, 104};

  int threshold_mv [2][2][2][THRESHOLD_WIDTH];
  int threshold_ref [2][THRESHOLD_WIDTH];
  int threshold_case [2][2][THRESHOLD_WIDTH];

  // Four groups of 18 columns, one for each list and reference parity. In the upper row the left edges
  // step through the differences, in pairs that come back to the base vector, then a jump to 2047 and
  // the extremes. Each lower macroblock is its upper neighbor plus the difference of its top case.
  function automatic void threshold_layout();
    int base [2][2];
    int extreme [5];
    int first;
    int list;
    int kind;
    base = '{'{6, -5}, '{-9, 7}};
    extreme = '{2047, -2048, 2047, 2045, 2047};
    for (int y = 0; y < 2; y++) begin
      for (int x = 0; x < THRESHOLD_WIDTH; x++) begin
        threshold_case[0][y][x] = -1;
        threshold_case[1][y][x] = -1;
      end
    end

    for (int group = 0; group < 4; group++) begin
      list = group % 2;
      first = THRESHOLD_GROUP * group;
      for (int x = first; x < first + THRESHOLD_GROUP; x++) begin
        threshold_ref[0][x] = group / 2;
        threshold_ref[1][x] = group / 2;
        for (int l = 0; l < 2; l++) begin
          for (int component = 0; component < 2; component++) threshold_mv[l][component][0][x] = base[l][component];
        end
      end

      // differences of up to 4 in quarter samples
      for (kind = 0; kind < 12; kind++) begin
        if (kind % 2 == 0) begin
          threshold_mv[list][0][0][first + 1 + kind] += THRESHOLD_STEP[kind][0];
          threshold_mv[list][1][0][first + 1 + kind] += THRESHOLD_STEP[kind][1];
        end
        threshold_case[0][0][first + 1 + kind] = rules::threshold_label(0, list, group / 2, kind);
        threshold_case[1][1][first + kind] = rules::threshold_label(1, list, group / 2, kind);
      end

      // 12-bit extremes
      for (int k = 0; k < 5; k++) threshold_mv[list][1][0][first + 13 + k] = extreme[k];
      for (kind = 12; kind < 16; kind++) begin
        for (int k = 1; k < 5; k++) begin
          if (extreme[k - 1] == THRESHOLD_EXTREME[kind - 12][0] && extreme[k] == THRESHOLD_EXTREME[kind - 12][1]) begin
            threshold_case[0][0][first + 13 + k] = rules::threshold_label(0, list, group / 2, kind);
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (extreme[k] == THRESHOLD_EXTREME[kind - 12][0] && threshold_case[1][1][first + 13 + k] < 0) begin
            threshold_case[1][1][first + 13 + k] = rules::threshold_label(1, list, group / 2, kind);
            break;
          end
        end
      end
    end

    for (int x = 0; x < THRESHOLD_WIDTH; x++) begin
      for (int l = 0; l < 2; l++) begin
        for (int component = 0; component < 2; component++) begin
          threshold_mv[l][component][1][x] = threshold_mv[l][component][0][x];
        end
      end
      if (threshold_case[1][1][x] >= 0) begin
        list = (threshold_case[1][1][x] / 32) % 2;
        kind = threshold_case[1][1][x] % 16;
        if (kind < 12) begin
          threshold_mv[list][0][1][x] += THRESHOLD_STEP[kind][0];
          threshold_mv[list][1][1][x] += THRESHOLD_STEP[kind][1];
        end else begin
          threshold_mv[list][1][1][x] = THRESHOLD_EXTREME[kind - 12][1];
        end
      end
    end
  endfunction

  // residuals that take the bi-predicted samples to the flat level of the macroblock
  function automatic mb_t threshold_samples(mb_t mb, field_cfg_t c, int x, int y);
    int i;
    int j;
    int comp;
    int size;
    int prediction [2];
    for (int n = 0; n < 384; n++) begin
      comp = n < 256 ? 0 : n < 320 ? 1 : 2;
      size = comp == 0 ? 16 : 8;
      i = comp == 0 ? n / 16 : (n % 64) / 8;
      j = comp == 0 ? n % 16 : n % 8;
      for (int l = 0; l < 2; l++) begin
        prediction[l] = rule.predicted_sample(c, l, threshold_ref[y][x], threshold_mv[l][0][y][x],
                                              threshold_mv[l][1][y][x], comp, size * x + j, size * y + i);
      end
      mb.res[n] = THRESHOLD_LEVEL[(x + y) % 2] - ((prediction[0] + prediction[1] + 1) >>> 1);
    end
    return mb;
  endfunction

  // p1 to q1 of luma lines that no other edge reaches: rows 3 to 12 of the left edges, columns 3 to 12
  // of the top edges
  function automatic void threshold_spots(field_cfg_t c);
    int    rows [$];
    int    label;
    int    level;
    string name;
    for (int n = 0; n < c.width * c.height; n++) begin
      int x;
      int y;
      x = n % c.width;
      y = n / c.width;
      level = THRESHOLD_LEVEL[(x + y) % 2];
      rows.delete();
      for (int r = y > 0 ? -2 : 0; r < 14; r++) rows.push_back(r);
      if (y == c.height - 1) for (int r = 14; r < 16; r++) rows.push_back(r);
      foreach (rows[beat]) begin
        if (rows[beat] >= 3 && rows[beat] <= 12) begin
          label = threshold_case[0][y][x];
          if (label >= 0) begin
            name = rules::threshold_name(label);
            rule.add_spots(n, beat, 0, 0, rules::threshold_worked(label, level, 204 - level, 1'b0), name);
            rule.add_spots(n, beat, 1, 1, rules::threshold_worked(label, level, 204 - level, 1'b1), name);
          end
          label = x + 1 < c.width ? threshold_case[0][y][x + 1] : -1;
          if (label >= 0) begin
            name = rules::threshold_name(label);
            rule.add_spots(n, beat, 14, 14, rules::threshold_worked(label, level, 204 - level, 1'b1), name);
            rule.add_spots(n, beat, 15, 15, rules::threshold_worked(label, level, 204 - level, 1'b0), name);
          end
        end
        label = threshold_case[1][y][x];
        if (label >= 0 && rows[beat] >= -2 && rows[beat] <= 1) begin
          for (int k = 3; k <= 12; k++) begin
            rule.add_spots(n, beat, k, k, rules::threshold_worked(label, rows[beat] < 0 ? 204 - level : level,
                                                                  rows[beat] < 0 ? level : 204 - level,
                                                                  rows[beat] == -2 || rows[beat] == 1),
                           rules::threshold_name(label));
          end
        end
      end
    end
  endfunction

  // Edges whose strength rests on one difference alone, counted from the planned vectors, which the
  // request link shows to be the final vectors of the design: both lists used with the same parity on
  // both sides, the other list equal and one component apart.
  function automatic void threshold_cover(field_cfg_t c, output int covered [128]);
    int px;
    int py;
    int moved;
    int list;
    int kind;
    int difference [2];
    int p_y;
    int q_y;
    bit clean;
    foreach (covered[n]) covered[n] = 0;
    for (int y = 0; y < c.height; y++) begin
      for (int x = 0; x < c.width; x++) begin
        for (int top_edge = 0; top_edge < 2; top_edge++) begin
          if ((top_edge == 0 && x == 0) || (top_edge == 1 && y == 0)) continue;
          px = top_edge == 0 ? x - 1 : x;
          py = top_edge == 0 ? y : y - 1;
          clean = 1'b1;
          moved = 0;
          list = 0;
          for (int l = 0; l < 2; l++) begin
            clean &= rule.plan_uses[y][x][l] && rule.plan_uses[py][px][l]
                     && c.par[l][rule.plan_refs[y][x][l]] == c.par[l][rule.plan_refs[py][px][l]];
            if (rule.plan_mv[y][x][l][0] != rule.plan_mv[py][px][l][0]
                || rule.plan_mv[y][x][l][1] != rule.plan_mv[py][px][l][1]) begin
              moved++;
              list = l;
            end
          end
          if (!clean || moved != 1) continue;
          difference[0] = rule.plan_mv[y][x][list][0] - rule.plan_mv[py][px][list][0];
          difference[1] = rule.plan_mv[y][x][list][1] - rule.plan_mv[py][px][list][1];
          p_y = rule.plan_mv[py][px][list][1];
          q_y = rule.plan_mv[y][x][list][1];
          kind = -1;
          for (int k = 0; k < 4; k++) begin
            if (difference[0] == 0 && p_y == THRESHOLD_EXTREME[k][0] && q_y == THRESHOLD_EXTREME[k][1]) kind = 12 + k;
          end
          for (int k = 0; k < 12; k++) begin
            if (kind < 0 && difference[0] == THRESHOLD_STEP[k][0] && difference[1] == THRESHOLD_STEP[k][1]) kind = k;
          end
          if (kind >= 0) begin
            covered[rules::threshold_label(top_edge, list, int'(c.par[list][rule.plan_refs[y][x][list]]), kind)]++;
          end
        end
      end
    end
  endfunction

  function automatic field_cfg_t threshold_cfg();
    field_cfg_t c;
    c.width = THRESHOLD_WIDTH;
    c.height = 2;
    c.parity = 1'b0;
    c.\dist [0] = '{4, 8};
    c.\dist [1] = '{2, 16};
    c.par = '{'{1'b0, 1'b1}, '{1'b0, 1'b1}};
    c.alpha_offset = 0;
    c.beta_offset = 0;
    c.filter_off = 1'b0;
    return c;
  endfunction

  task automatic threshold_field(field_cfg_t c);
    mb_queue_t  mbs;
    int         covered [128];
    string      line;
    string      side;
    int         seen;
    int         groups;
    int         kinds;
    string      name;
    threshold_layout();
    for (int y = 0; y < c.height; y++) begin
      for (int x = 0; x < c.width; x++) begin
        mb_t mb;
        mb = blank_mb(B_BI);
        mb.qp = 36;
        mb.ref_idx = threshold_ref[y][x] != 0 ? 2'b11 : 2'b00;
        for (int l = 0; l < 2; l++) begin
          rule.set_target(c.width * y + x, l, threshold_mv[l][0][y][x], threshold_mv[l][1][y][x]);
        end
        mb = threshold_samples(mb, c, x, y);
        mbs.push_back(mb);
      end
    end
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);
    threshold_cover(c, covered);
    threshold_spots(c);
    wait_field_done(200000, "vector threshold field");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));

    // edges and checked samples of each case
    groups = 8;
    for (int group = 0; group < groups; group++) begin
      side = "left";
      if (group >= 4) side = "top";
      line = $sformatf("- vector threshold cover, %0s edges, list %0d, reference parity %0d, edges/samples:", side,
                       (group / 2) % 2, group % 2);
      kinds = 16;
      for (int kind = 0; kind < kinds; kind++) begin
        name = rules::threshold_name(16 * group + kind);
        seen = rule.case_seen.exists(name) ? rule.case_seen[name] : 0;
        if (kind > 0) line = {line, ","};
        line = {line, $sformatf(" %s %0d/%0d", rules::threshold_kind(kind), covered[16 * group + kind], seen)};
        if (covered[16 * group + kind] == 0 || seen != 40) begin
          fail($sformatf("%s: %0d edges and %0d samples checked, 1 and 40 intended", name,
                         covered[16 * group + kind], seen));
        end
      end
      $display("%s", line);
    end
  endtask

  // luma columns of every row of a message in a field of one row, where beat k holds row k
  function automatic void add_row_spots(int message, int first, int last, int value, string label);
    for (int row = 0; row < 16; row++) rule.add_spots(message, row, first, last, value, label);
  endfunction

  // a chroma column of both components in a field of one row, two rows a beat from beat 16
  function automatic void add_chroma_spots(int message, int column, int value, string label);
    for (int beat = 16; beat < 24; beat++) begin
      rule.add_spots(message, beat, column, column, value, label);
      rule.add_spots(message, beat, 8 + column, 8 + column, value, label);
    end
  endfunction

  function automatic void flat_samples(input int left, input int right, input int chroma_level,
                                       output int luma [16][16], output int chroma [8][8]);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) luma[i][j] = j < 8 ? left : right;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) chroma[i][j] = chroma_level;
    end
  endfunction

  // the line 7E 7E 7E | 81 81 81 at quantiser 16 with FILTER 0x00000F00, across the left edge of a
  // macroblock whose vector is 8 quarter samples from its neighbor's, and across the inner edge of a
  // P_INTER macroblock with cbp 0xF
  task automatic clip_case_field(field_cfg_t c);
    mb_queue_t mbs;
    int        luma [16][16];
    int        chroma [8][8];
    if (filter_word(c) !== 32'h0000_0f00) fail($sformatf("bench: FILTER %h for the CLIP case", filter_word(c)));
    for (int x = 0; x < 3; x++) begin
      mb_t mb;
      mb = zero_vector_mb(16, 4'b1111);
      rule.set_target(x, 0, x == 2 ? 8 : 0, 0);
      if (x == 0) flat_samples('h7e, 'h81, 'h80, luma, chroma);
      else if (x == 1) flat_samples('h7e, 'h7e, 'h7e, luma, chroma);
      else flat_samples('h81, 'h81, 'h81, luma, chroma);
      mb = rule.set_samples(mb, c, x, 0, luma, chroma, x == 2 ? 8 : 0, 0);
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    // ia 16, ib 31: alpha 4, beta 6, CLIP 1; d = clip(-1, 1, (9 + 0 + 4) >> 3) = 1, so P0 = 7F and Q0 = 80;
    // P1 = 7E + ((3 + 7E - 80 + 4) >> 3) = 7E and Q1 = 81 - ((3 + 7F - 81 + 4) >> 3) = 81
    add_row_spots(1, 13, 14, 'h7e, "CLIP 1 at index 16, strength 1 from vectors");
    add_row_spots(1, 15, 15, 'h7f, "CLIP 1 at index 16, strength 1 from vectors");
    add_row_spots(2, 0, 0, 'h80, "CLIP 1 at index 16, strength 1 from vectors");
    add_row_spots(2, 1, 2, 'h81, "CLIP 1 at index 16, strength 1 from vectors");
    add_chroma_spots(1, 7, 'h7f, "CLIP 1 at index 16, strength 1 from vectors");
    add_chroma_spots(2, 0, 'h80, "CLIP 1 at index 16, strength 1 from vectors");
    add_row_spots(0, 5, 7, 'h7e, "CLIP line on the inner edge of an inter macroblock, strength 0");
    add_row_spots(0, 8, 10, 'h81, "CLIP line on the inner edge of an inter macroblock, strength 0");
    add_row_spots(0, 13, 15, 'h81, "equal vectors across a macroblock edge, strength 0");
    add_row_spots(1, 0, 2, 'h7e, "equal vectors across a macroblock edge, strength 0");
    wait_field_done(50000, "CLIP case field");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));
  endtask

  // an intra macroblock at quantiser 40, offsets 0: ia 40, alpha 35, beta 9
  task automatic intra_field(field_cfg_t c);
    mb_queue_t mbs;
    mb_t       mb;
    int        luma [16][16];
    int        chroma [8][8];
    mb = blank_mb(INTRA);
    mb.qp = 40;
    mb.field_start = 1'b1;
    flat_samples('h64, 'h68, 'h66, luma, chroma);
    intra_samples(mb, luma, chroma);
    mbs.push_back(mb);
    start_field(c, mbs);

    // 64 64 64 | 68 68 68 across the inner vertical edge: s = 100 + 104 + 2 = 206, |p0 - q0| = 4 < (35 >> 2) + 2
    // and ap = aq = 0, so P0 = (100 + 100 + 206) >> 2 = 65, P1 = (200 + 206) >> 2 = 65,
    // Q0 = (104 + 104 + 206) >> 2 = 67 and Q1 = (208 + 206) >> 2 = 67
    add_row_spots(0, 5, 5, 'h64, "intra inner edge at quantiser 40, strength 2");
    add_row_spots(0, 6, 7, 'h65, "intra inner edge at quantiser 40, strength 2");
    add_row_spots(0, 8, 9, 'h67, "intra inner edge at quantiser 40, strength 2");
    add_row_spots(0, 10, 10, 'h68, "intra inner edge at quantiser 40, strength 2");
    wait_field_done(50000, "intra field");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));
  endtask

  // P_INTER macroblocks at quantiser 40, offsets 0: ia 40, alpha 35, beta 9, CLIP 3
  task automatic quantiser_40_field(field_cfg_t c);
    mb_queue_t mbs;
    int        luma [16][16];
    int        chroma [8][8];
    for (int x = 0; x < 4; x++) begin
      mb_t mb;
      mb = zero_vector_mb(40, 4'b1111);
      rule.set_target(x, 0, x == 3 ? 8 : 0, 0);
      if (x < 2) flat_samples('h80, 'h84, 'h80, luma, chroma);
      else flat_samples(x == 2 ? 100 : 104, x == 2 ? 100 : 104, x == 2 ? 100 : 104, luma, chroma);
      if (x == 2) for (int i = 0; i < 16; i++) luma[i][14] = 104;
      mb = rule.set_samples(mb, c, x, 0, luma, chroma, x == 3 ? 8 : 0, 0);
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    // P_INTER with equal vectors and references, cbp 0xF: the inner edges and the edge between them keep
    // their samples
    for (int x = 0; x < 2; x++) begin
      add_row_spots(x, 5, 7, 'h80, "inner edge of a P_INTER macroblock at quantiser 40, strength 0");
      add_row_spots(x, 8, 10, 'h84, "inner edge of a P_INTER macroblock at quantiser 40, strength 0");
    end
    add_row_spots(0, 13, 15, 'h84, "equal vectors across a macroblock edge, strength 0");
    add_row_spots(1, 0, 2, 'h80, "equal vectors across a macroblock edge, strength 0");
    add_row_spots(1, 13, 15, 'h84, "equal vectors across a macroblock edge, strength 0");
    add_row_spots(2, 0, 2, 100, "equal vectors across a macroblock edge, strength 0");

    // strength 1 from vectors, 100 104 100 | 104 104 104: d = (12 + 0 + 4) >> 3 = 2, P0 = Q0 = 102,
    // P1 = 104 + ((-6 + 100 - 102 + 4) >> 3) = 103, Q1 = 104 - ((3 (104 - 102) + 102 - 104 + 4) >> 3) = 103
    // (104 by the former rule); chroma 100 100 | 104 104: d = 1
    add_row_spots(2, 13, 13, 100, "strength-1 Q1 rounding");
    add_row_spots(2, 14, 14, 103, "strength-1 Q1 rounding");
    add_row_spots(2, 15, 15, 102, "strength-1 Q1 rounding");
    add_row_spots(3, 0, 0, 102, "strength-1 Q1 rounding");
    add_row_spots(3, 1, 1, 103, "strength-1 Q1 rounding");
    add_row_spots(3, 2, 2, 104, "strength-1 Q1 rounding");
    add_chroma_spots(2, 7, 101, "strength-1 Q1 rounding");
    add_chroma_spots(3, 0, 103, "strength-1 Q1 rounding");
    wait_field_done(50000, "quantiser 40 field");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));
  endtask

  // the model's expectation of one luma row of a message in a field of one row, and of the matching
  // sample of the macroblock's boundary store, for a row whose reference the bench replaced
  function automatic void replace_row(int message, int row, int values [16]);
    logic [127:0] beat;
    logic [47:0]  store;
    for (int s = 0; s < 16; s++) beat[8 * s +: 8] = 8'(values[s]);
    model.pix_data[24 * message + row] = beat;
    store = model.boundary_stores[16 * message + 8 + row / 4];
    store[8 * (row % 4) +: 8] = 8'(values[15]);
    model.boundary_stores[16 * message + 8 + row / 4] = store;
  endfunction

  // vectors (1, 0) and (3, 0) over reference rows that step from 0 to 255, no residual, filter off
  task automatic interpolation_field(field_cfg_t c);
    mb_queue_t mbs;
    int        worked [2][2][16];
    for (int x = 0; x < 2; x++) begin
      mb_t mb;
      mb = zero_vector_mb(32, 4'b0000);
      rule.set_target(x, 0, x == 0 ? 1 : 3, 0);
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;

    // row 5 holds 0 up to column 6, row 10 up to column 25
    rule.directed_step.delete();
    rule.directed_step[5] = 6;
    rule.directed_step[10] = 25;
    rule.directed = 1'b1;
    start_field(c, mbs);

    // (1, 0): ix = 0, QL (-1, -2, 96, 42, -7, 0) on columns 4 to 9 of row 5, 0 0 0 255 255 255, gives
    // (35 x 255 + 64) >> 7 = 70 at column 6; one column left only tap 4 meets 255, (-7 x 255 + 64) >> 7 < 0,
    // one column right taps 2 to 4 do, 131 x 255, above 255; row 10 is 0 throughout
    // (3, 0): ix = 16, QR (0, -7, 42, 96, -2, -1) on columns 23 to 28 of row 10 gives (93 x 255 + 64) >> 7 = 185
    // at column 9, 0 left of it, 255 right of it; row 5 is 255 throughout
    for (int j = 0; j < 16; j++) begin
      worked[0][0][j] = j < 6 ? 0 : j == 6 ? 70 : 255;
      worked[0][1][j] = 0;
      worked[1][0][j] = 255;
      worked[1][1][j] = j < 9 ? 0 : j == 9 ? 185 : 255;
    end
    for (int x = 0; x < 2; x++) begin
      replace_row(x, 5, worked[x][0]);
      replace_row(x, 10, worked[x][1]);
      for (int j = 0; j < 16; j++) begin
        rule.add_spots(x, 5, j, j, worked[x][0][j],
                       x == 0 ? "six-tap quarter sample, fraction 1" : "six-tap rows beside the step");
        rule.add_spots(x, 10, j, j, worked[x][1][j],
                       x == 1 ? "six-tap quarter sample, fraction 3" : "six-tap rows beside the step");
      end
    end
    wait_field_done(50000, "interpolation field");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));
    rule.directed = 1'b0;
    rule.directed_step.delete();
  endtask

  // field parity and reference parities 0, distances 1, so candidates keep their vectors
  task automatic median_field(field_cfg_t c);
    mb_queue_t mbs;
    for (int n = 0; n < 6; n++) begin
      mb_t mb;
      mb = zero_vector_mb(stim.range(STIMULUS, 24, 40), 4'(stim.word(STIMULUS)));
      stim.fill_residual(mb, 8, 1'b0);
      mbs.push_back(mb);
    end
    rule.set_target(0, 0, 0, 0);
    rule.set_target(1, 0, 0, 0);
    rule.set_target(2, 0, 0, 20);
    rule.set_target(3, 0, 16, 0);
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    // (1, 1): A (16, 0), B (0, 0), C (0, 20): AB 16, BC 20, CA 36, median BC, so A; no difference
    expect_vector(0, 1, 1, 0, 16, 0, "distance median BC: A, A (16, 0) B (0, 0) C (0, 20)");
    // (2, 1): A (16, 0), B (0, 20), D (0, 0) for C: AB 36, BC 20, CA 16, median BC, so A
    expect_vector(0, 2, 1, 0, 16, 0, "distance median BC: A, with D for C");
    wait_field_done(50000, "distance median field");
  endtask

  // P_SKIP in a P field of five by four with distances 1 and 2 and parities 0 and 1 for reference
  // indices 0 and 1; each P_SKIP carries reference index 1 in its header, which it must ignore.
  // Layout: kind, reference index, target vector
  localparam int SKIP_LAYOUT [20][4] = '{'{P_INTER, 0, 8, 4}, '{P_INTER, 0, -6, 10}, '{P_INTER, 0, 0, 0},
                                         '{P_INTER, 0, -4, 2}, '{P_SKIP, 1, 0, 0},
                                         '{P_SKIP, 1, 0, 0}, '{P_INTER, 0, 4, -2}, '{P_SKIP, 1, 0, 0},
                                         '{P_INTER, 0, 4, -2}, '{P_INTER, 0, -4, 2},
                                         '{P_INTER, 1, 0, 0}, '{P_SKIP, 1, 0, 0}, '{P_INTER, 0, 0, 0},
                                         '{P_SKIP, 1, 0, 0}, '{P_SKIP, 1, 0, 0},
                                         '{P_INTER, 0, 1, 0}, '{P_SKIP, 1, 0, 0}, '{INTRA, 0, 0, 0},
                                         '{P_SKIP, 1, 0, 0}, '{P_INTER, 0, 2, 2}};

  task automatic skip_field(field_cfg_t c);
    mb_queue_t mbs;
    foreach (SKIP_LAYOUT[n]) begin
      mb_t mb;
      mb = blank_mb(SKIP_LAYOUT[n][0]);
      mb.qp = stim.range(STIMULUS, 24, 40);
      mb.cbp = 4'(stim.word(STIMULUS));
      mb.ref_idx = 2'(SKIP_LAYOUT[n][1]);
      if (SKIP_LAYOUT[n][0] == INTRA) stim.fill_intra(mb);
      else stim.fill_residual(mb, 8, 1'b0);
      if (SKIP_LAYOUT[n][0] == P_INTER) rule.set_target(n, 0, SKIP_LAYOUT[n][2], SKIP_LAYOUT[n][3]);
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    // (4, 0): B outside; A (-4, 2) alone would have given (-4, 2)
    expect_vector(0, 4, 0, 0, 0, 0, "P_SKIP zero: B outside the field");
    // (0, 1): A outside; B (8, 4), C (-6, 10): AB 12, BC 20, CA 16 would have given B
    expect_vector(0, 0, 1, 0, 0, 0, "P_SKIP zero: A outside the field");
    // (2, 1): B (0, 0) of index 0; A (4, -2), C (-4, 2): AB 6, BC 6, CA 12 would have given C
    expect_vector(0, 2, 1, 0, 0, 0, "P_SKIP zero: B a reference-0 zero vector");
    // (3, 2) and (4, 2): A (0, 0) of index 0, the second a P_SKIP itself; B (4, -2), C (-4, 2) and
    // B (-4, 2), D (4, -2) would have given C and D
    expect_vector(0, 3, 2, 0, 0, 0, "P_SKIP zero: A a reference-0 zero vector");
    expect_vector(0, 4, 2, 0, 0, 0, "P_SKIP zero: A a reference-0 zero vector");
    // (1, 2): A (0, 0) of index 1 is no zero case; scaled from distance 2, parity 1: y = (2 x 256 + 256) >> 9
    // = 1, so A (0, 1), B (4, -2), C (0, 0): AB 7, BC 6, CA 1, median BC, so A
    expect_vector(0, 1, 2, 0, 0, 1, "P_SKIP, A a reference-1 zero vector: distance median BC: A");
    // (1, 3): A (1, 0), B (0, 1), C (0, 0): AB 2, BC 1, CA 1, median BC, so A
    expect_vector(0, 1, 3, 0, 1, 0, "P_SKIP, no zero neighbor: distance median BC: A");
    wait_field_done(80000, "P_SKIP field");
  endtask

  // direct vectors of seed 1's co-located replies: x, y, the reply's low 31 bits, then list 0 and list 1,
  // for DIST[0][0] 3, DIST[1][0] 5, PAR[0][0] 1, PAR[1][0] 0, field parity 0
  localparam int DIRECT_CASES [5][7] = '{'{3, 1, 32'h4900_4ff8, -2, -1, 4, -2},
                                         '{2, 0, 32'h6d60_6f90, -25, 354, 43, -593},
                                         '{4, 1, 32'h6b80_0800, -558, -559, 930, 929},
                                         '{0, 0, 32'h50ff_5026, 7, -4, -11, 3},
                                         '{1, 0, 32'h2f01_bfe8, 7, -4, -11, 3}};

  task automatic direct_field(field_cfg_t c);
    mb_queue_t mbs;
    bit        worked;
    for (int n = 0; n < 12; n++) mbs.push_back(stim.random_mb(n % 2 == 0 ? B_DIRECT : B_SKIP));
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    // s = sign(n) (((16384 / dc) (1 + |n| dt) - 1) >> 14)
    // (3, 1): dc 9, n (-8, 4): list 0 dt 3: (1820 x 25 - 1) >> 14 = 2, (1820 x 13 - 1) >> 14 = 1, so (-2, 1 - 2);
    //   list 1 dt 5: (1820 x 41 - 1) >> 14 = 4, (1820 x 21 - 1) >> 14 = 2, so (4, -2)
    // (2, 0): dc 13, parity 1, n (-112, 1544): list 0: (1260 x 337 - 1) >> 14 = 25, (1260 x 4633 - 1) >> 14 = 356,
    //   so (-25, 354); list 1: (1260 x 561 - 1) >> 14 = 43, (1260 x 7721 - 1) >> 14 = 593, so (43, -593)
    // (4, 1): dc 11, parity 1, n (-2048, -2046): list 0: (1489 x 6145 - 1) >> 14 = 558, (1489 x 6139 - 1) >> 14
    //   = 557, so (-558, -559); list 1: 930 and 929, so (930, 929)
    // (0, 0): dc 16, n (38, -11): list 0: (1024 x 115 - 1) >> 14 = 7, (1024 x 34 - 1) >> 14 = 2, so (7, -2 - 2);
    //   list 1: (1024 x 191 - 1) >> 14 = 11, (1024 x 56 - 1) >> 14 = 3, so (-11, 3)
    // (1, 0): not valid, so each list takes A alone, the stored vectors of (0, 0)
    worked = 1'b1;
    foreach (DIRECT_CASES[k]) begin
      if (colocated(seed, DIRECT_CASES[k][0], DIRECT_CASES[k][1]) !== 31'(DIRECT_CASES[k][2])) worked = 1'b0;
    end
    if (worked) begin
      foreach (DIRECT_CASES[k]) begin
        for (int l = 0; l < 2; l++) begin
          expect_vector(l, DIRECT_CASES[k][0], DIRECT_CASES[k][1], 0, DIRECT_CASES[k][3 + 2 * l],
                        DIRECT_CASES[k][4 + 2 * l], DIRECT_CASES[k][2][30] ? "direct scaling" :
                        "direct, co-located not valid: A alone");
        end
      end
    end else begin
      $display("- direct cases worked out for seed 1 only, not checked with seed %0d", seed);
    end
    wait_field_done(50000, "direct field");
  endtask

  // list-0 index 1 at distance 2 beside index 0 at distance 1, all parities 0
  task automatic lone_candidate_field(field_cfg_t c);
    mb_queue_t mbs;
    for (int x = 0; x < 3; x++) mbs.push_back(zero_vector_mb(32, 4'b0000));
    mbs[0].ref_idx = 2'b01;
    mbs[0].mvd_x[0] = 16;
    mbs[0].mvd_y[0] = 8;
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    // (1, 0): A alone, so its stored (16, 8) and not the scaled ((16 x 256 + 256) >> 9, (8 x 256 + 256) >> 9)
    // = (8, 4); (2, 0): A alone again, of its own index
    expect_vector(0, 0, 0, 1, 16, 8, "lone_candidate: no neighbor, the difference alone");
    expect_vector(0, 1, 0, 0, 16, 8, "lone_candidate: A of index 1 alone, taken as stored");
    expect_vector(0, 2, 0, 0, 16, 8, "lone_candidate: A of index 0 alone");
    wait_field_done(50000, "lone candidate field");
  endtask

  // B fields in which each odd macroblock of an odd row takes reference index 0 and its neighbors A, B
  // and C index 1, at another distance, so all three are scaled before the median. Every neighbor serves
  // one such macroblock alone, so its vector is drawn for it: three in four times until the median
  // picks C, and in two draws of three C's y lies near a rounding step of the scaling.
  localparam int SCALED_WIDTH = 17;
  localparam int SCALED_HEIGHT = 8;
  localparam int SCALED_FIELDS = 6;
  localparam string SCALED_PICK [3] = '{"A", "B", "C"};

  // a vector component of 1 to 11 bits, kept mostly below saturation after the scaling
  function automatic int scaled_component(int dn, int dt);
    int limit;
    limit = 1 << stim.range(STIMULUS, 1, 11);
    if (limit > 2047 * dn / dt) limit = 2047 * dn / dt + 1;
    return stim.range(STIMULUS, 1 - limit, limit - 1);
  endfunction

  // the median's pick (0 A, 1 B, 2 C) among neighbors of reference index 1 for target index 0
  function automatic int scaled_pick(field_cfg_t c, int list, int v [3][2]);
    int sx [3];
    int sy [3];
    for (int n = 0; n < 3; n++) begin
      sx[n] = rules::saturate(rules::neighbor_scale(v[n][0], c.\dist [list][1], c.\dist [list][0]));
      sy[n] = rules::saturate(rules::neighbor_scale(v[n][1] + rules::parity_shift(c.par[list][1], c.parity),
                                                    c.\dist [list][1], c.\dist [list][0])
                              - rules::parity_shift(c.par[list][0], c.parity));
    end
    return rules::median_pick(sx, sy);
  endfunction

  task automatic scaled_median_field(field_cfg_t c, int field, ref int picks [3]);
    mb_queue_t mbs;
    int        pick [SCALED_HEIGHT][SCALED_WIDTH][2];
    int        factor;
    int        offset;
    int        v [3][2];
    int        column [3];
    int        row [3];
    for (int n = 0; n < SCALED_WIDTH * SCALED_HEIGHT; n++) begin
      mb_t mb;
      int  x;
      int  y;
      x = n % SCALED_WIDTH;
      y = n / SCALED_WIDTH;
      mb = blank_mb(B_BI);
      mb.qp = stim.range(STIMULUS, 24, 40);
      mb.ref_idx = y % 2 == 1 && x % 2 == 1 ? 2'b00 : 2'b11;
      mbs.push_back(mb);
    end

    // neighbor vectors of each odd macroblock of the odd rows
    for (int y = 1; y < SCALED_HEIGHT; y += 2) begin
      for (int x = 1; x < SCALED_WIDTH - 1; x += 2) begin
        column = '{x - 1, x, x + 1};
        row = '{y, y - 1, y - 1};
        for (int l = 0; l < 2; l++) begin
          factor = c.\dist [l][0] * (512 / c.\dist [l][1]);
          offset = 2 * (int'(c.par[l][1]) - int'(c.parity));
          for (int tries = 0; tries < 60; tries++) begin
            for (int n = 0; n < 3; n++) begin
              for (int k = 0; k < 2; k++) v[n][k] = scaled_component(c.\dist [l][1], c.\dist [l][0]);
            end
            if (tries % 3 != 2) v[2][1] = rounding_edge(factor, offset);
            pick[y][x][l] = scaled_pick(c, l, v);
            if (pick[y][x][l] == 2 || (x + y + l) % 4 == 0) break;
          end
          for (int n = 0; n < 3; n++) rule.set_target(row[n] * SCALED_WIDTH + column[n], l, v[n][0], v[n][1]);
        end
      end
    end
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    for (int y = 1; y < SCALED_HEIGHT; y += 2) begin
      for (int x = 1; x < SCALED_WIDTH - 1; x += 2) begin
        for (int l = 0; l < 2; l++) begin
          rule.relabel_vector(l, x, y, $sformatf("scaled_median: A, B and C scaled, the median picks %s",
                                                 SCALED_PICK[pick[y][x][l]]));
          picks[pick[y][x][l]]++;
        end
      end
    end
    wait_field_done(300000, $sformatf("scaled median field %0d", field));
  endtask

  // Two P_INTER macroblocks at quantiser 46 with reference indices 0 and 1, so strength 1 on their edge.
  // The residuals take the reference planes to 80 throughout and to A4 in the chroma of the right one,
  // the samples that tiles of 80 and chroma residuals of 36 give.
  task automatic chroma_qp_field(field_cfg_t c);
    mb_queue_t mbs;
    int        luma [16][16];
    int        chroma [8][8];
    for (int x = 0; x < 2; x++) begin
      mb_t mb;
      mb = zero_vector_mb(46, 4'b0000);
      mb.ref_idx = 2'(x);
      flat_samples('h80, 'h80, x == 0 ? 'h80 : 'ha4, luma, chroma);
      mb = rule.set_samples(mb, c, x, 0, luma, chroma, 0, 0);
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    // chroma index (QPc[46] + QPc[46] + 1) >> 1 = 44: alpha 39, beta 11, CLIP 3, and 80 80 | A4 A4 gives
    // d = clip(-3, 3, (108 + 0 + 4) >> 3) = 3, so P0 = 83 and Q0 = A1; the luma index 46 would give CLIP 4,
    // 84 and A0
    expect_vector(0, 1, 0, 1, 0, 0, "chroma_qp: A alone");
    add_chroma_spots(0, 6, 'h80, "chroma_qp: chroma edge at index 44 for quantisers 46");
    add_chroma_spots(0, 7, 'h83, "chroma_qp: chroma edge at index 44 for quantisers 46");
    add_chroma_spots(1, 0, 'ha1, "chroma_qp: chroma edge at index 44 for quantisers 46");
    add_chroma_spots(1, 1, 'ha4, "chroma_qp: chroma edge at index 44 for quantisers 46");
    add_row_spots(0, 13, 15, 'h80, "chroma_qp: flat luma edge");
    add_row_spots(1, 0, 2, 'h80, "chroma_qp: flat luma edge");
    wait_field_done(50000, "chroma quantiser field");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));
  endtask

  // P_INTER macroblocks at quantiser 40 with vectors (0, 0) and (0, 2), samples 80 and 84 as tiles of 80
  // and residuals of 0 and 4 give
  task automatic vertical_threshold_field(field_cfg_t c);
    mb_queue_t mbs;
    int        luma [16][16];
    int        chroma [8][8];
    for (int x = 0; x < 2; x++) begin
      mb_t mb;
      mb = zero_vector_mb(40, 4'b0000);
      mb.mvd_y[0] = 2 * x;
      flat_samples('h80 + 4 * x, 'h80 + 4 * x, 'h80 + 4 * x, luma, chroma);
      mb = rule.set_samples(mb, c, x, 0, luma, chroma, 0, 2 * x);
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    // vectors 2 apart vertically give strength 0, so 80 80 | 84 84 stays; strength 1 at index 40 (CLIP 3)
    // would give d = (12 - 4 + 4) >> 3 = 1 and 80 81 | 83 84
    expect_vector(0, 1, 0, 0, 0, 2, "vertical_threshold: A alone plus (0, 2)");
    add_row_spots(0, 13, 15, 'h80, "vertical_threshold: vectors 2 apart vertically, strength 0");
    add_row_spots(1, 0, 2, 'h84, "vertical_threshold: vectors 2 apart vertically, strength 0");
    add_chroma_spots(0, 7, 'h80, "vertical_threshold: vectors 2 apart vertically, strength 0");
    add_chroma_spots(1, 0, 'h84, "vertical_threshold: vectors 2 apart vertically, strength 0");
    wait_field_done(50000, "vertical threshold field");
    if (rule.spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", rule.spots.size()));
  endtask

  // the fetch unit and the model draw the reference planes and co-located replies from one data seed
  function automatic void use_data_seed(int data_seed);
    model = new(data_seed);
    rule.data_seed = data_seed;
  endfunction

  // B_BI macroblocks with final vectors (20, 8), (-12, 4) and (18, 10), (-10, 2), then a B_DIRECT
  // macroblock whose co-located reply is not valid, then a row of intra macroblocks
  localparam int DIRECT_INTRA_MV [2][2][2] = '{'{'{20, 8}, '{-12, 4}}, '{'{18, 10}, '{-10, 2}}};

  task automatic direct_intra_field(field_cfg_t c);
    mb_queue_t   mbs;
    int          data_seed;
    logic [30:0] reply;
    logic [31:0] latency;

    // the first data seed from the run's own whose reply for (2, 0) is not valid
    data_seed = seed;
    reply = colocated(data_seed, 2, 0);
    while (reply[30] && data_seed < seed + 1000) begin
      data_seed++;
      reply = colocated(data_seed, 2, 0);
    end
    if (reply[30]) begin
      fail("direct_intra: no data seed gives a co-located reply that is not valid", 1'b1);
      return;
    end
    use_data_seed(data_seed);

    for (int n = 0; n < 6; n++) begin
      mb_t mb;
      mb = blank_mb(n < 2 ? B_BI : n == 2 ? B_DIRECT : INTRA);
      if (n < 2) begin
        for (int l = 0; l < 2; l++) rule.set_target(n, l, DIRECT_INTRA_MV[n][l][0], DIRECT_INTRA_MV[n][l][1]);
      end
      if (n > 2) stim.fill_intra(mb);
      mbs.push_back(mb);
    end
    mbs[0].field_start = 1'b1;
    start_field(c, mbs);

    // (2, 0): B and C lie outside the field, so each list takes A alone with reference index 0, the stored
    // vectors of (1, 0)
    expect_vector(0, 2, 0, 0, 18, 10, "direct_intra: co-located not valid, A alone");
    expect_vector(1, 2, 0, 0, -10, 2, "direct_intra: co-located not valid, A alone");
    wait_field_done(50000, "direct field with a co-located reply that is not valid");
    use_data_seed(seed);

    // the largest vector-loop count since reset, this field's included
    repeat (6) @(posedge hclk);
    ahb_read(MV_LATENCY_ADDR, latency);
    if (latency > 8) fail($sformatf("direct_intra: MV_LATENCY reads %0d, above 8 cycles", latency), 1'b1);
  endtask

  // each directed field, or with +only=name the named one alone
  string only_field = "";
  bit    first_field = 1'b1;

  function automatic bit field_chosen(string name);
    return only_field == "" || only_field == name;
  endfunction

  task automatic next_field(field_cfg_t c);
    if (first_field) begin
      bring_up(c, '0);
      fetch_latency = 6;
      fetch_jitter = 4;
      first_field = 1'b0;
    end else begin
      wait_idle("directed field");
      configure(c);
    end
  endtask

  task automatic run_arithmetic();
    field_cfg_t c;
    void'($value$plusargs("only=%s", only_field));

    if (field_chosen("clip")) begin
      c = make_cfg(3, 1, 1'b0);
      c.beta_offset = 15;
      next_field(c);
      clip_case_field(c);
    end

    if (field_chosen("intra")) begin
      c = make_cfg(1, 1, 1'b0);
      next_field(c);
      intra_field(c);
    end

    if (field_chosen("quantiser_40")) begin
      c = make_cfg(4, 1, 1'b0);
      next_field(c);
      quantiser_40_field(c);
    end

    if (field_chosen("interpolation")) begin
      c = make_cfg(2, 1, 1'b0);
      c.filter_off = 1'b1;
      next_field(c);
      interpolation_field(c);
    end

    if (field_chosen("median")) begin
      c = make_cfg(3, 2, 1'b0);
      c.par = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
      c.\dist = '{'{1, 1}, '{1, 1}};
      next_field(c);
      median_field(c);
    end

    if (field_chosen("skip")) begin
      c = make_cfg(5, 4, 1'b0);
      c.par = '{'{1'b0, 1'b1}, '{1'b0, 1'b0}};
      c.\dist = '{'{1, 2}, '{1, 1}};
      next_field(c);
      skip_field(c);
    end

    if (field_chosen("direct")) begin
      c = make_cfg(6, 2, 1'b0);
      c.par[0][0] = 1'b1;
      c.par[1][0] = 1'b0;
      c.\dist [0][0] = 3;
      c.\dist [1][0] = 5;
      next_field(c);
      direct_field(c);
    end

    if (field_chosen("lone_candidate")) begin
      c = make_cfg(3, 1, 1'b0);
      c.\dist = '{'{1, 2}, '{1, 2}};
      c.par = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
      next_field(c);
      lone_candidate_field(c);
    end

    if (field_chosen("scaled_median")) begin
      int picks [3];
      picks = '{0, 0, 0};
      for (int f = 0; f < SCALED_FIELDS; f++) begin
        c = make_cfg(SCALED_WIDTH, SCALED_HEIGHT, 1'(stim.word(STIMULUS)));
        for (int l = 0; l < 2; l++) begin
          while (c.\dist [l][1] == c.\dist [l][0]) c.\dist [l][1] = stim.range(STIMULUS, 1, 31);
        end

        // In the first four fields the neighbors' parity offset is nonzero, and bit 1 of the factor
        // differs from the sign of that offset. The carry-save row of the offset then meets the
        // negative rounding constant at bit 2, where the low columns decide the rounding.
        if (f < 4) begin
          for (int l = 0; l < 2; l++) begin
            c.par[l][1] = !c.parity;
            while (c.\dist [l][1] == c.\dist [l][0]
                   || (((c.\dist [l][0] * (512 / c.\dist [l][1])) >> 1) & 1) == int'(c.parity)) begin
              c.\dist [l][0] = stim.range(STIMULUS, 1, 31);
              c.\dist [l][1] = stim.range(STIMULUS, 1, 31);
            end
          end
        end
        next_field(c);
        scaled_median_field(c, f, picks);
      end
      $display("- scaled_median: the median picks A %0d, B %0d and C %0d times", picks[0], picks[1], picks[2]);
    end

    if (field_chosen("chroma_qp")) begin
      c = make_cfg(2, 1, 1'b0);
      c.\dist = '{'{1, 1}, '{1, 1}};
      c.par = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
      next_field(c);
      chroma_qp_field(c);
    end

    if (field_chosen("direct_intra")) begin
      c = make_cfg(3, 2, 1'b0);
      c.\dist = '{'{1, 2}, '{1, 2}};
      c.par = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
      next_field(c);
      direct_intra_field(c);
    end

    if (field_chosen("vertical_threshold")) begin
      c = make_cfg(2, 1, 1'b0);
      c.\dist = '{'{1, 1}, '{1, 1}};
      c.par = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
      next_field(c);
      vertical_threshold_field(c);
    end

    if (field_chosen("threshold")) begin
      c = threshold_cfg();
      next_field(c);
      threshold_field(c);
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

  localparam int LATENCY_HOLDS [4] = '{5, 12, 23, 40};

  task automatic run_fabric_reset();
    field_cfg_t  c;
    logic [31:0] value;
    c = make_cfg(4, 2, 1'b0);
    c.alpha_offset = -3;
    bring_up(c, IRQ_ENABLE);
    fetch_latency = 40;
    fetch_jitter = 12;

    // MV_LATENCY after hresetn for several hold lengths, then the core back up
    foreach (LATENCY_HOLDS[k]) latency_after_hresetn(make_cfg(2, 1, 1'b0), LATENCY_HOLDS[k]);
    configure(c);
    power_up(IRQ_ENABLE);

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

  // reads of one address in every hclk cycle, the first address phase at once
  task automatic ahb_read_stream(input logic [11:0] address, output logic [31:0] values [24]);
    ahb_address(address, 1'b0);
    for (int n = 0; n < 24; n++) begin
      ahb_step();
      if (n == 23) ahb_idle();
      @(negedge hclk);
      values[n] = ahb_hrdata;
    end
    ahb_step();
  endtask

  // MV_LATENCY set by P_INTER macroblocks, then hresetn low for a number of hclk cycles and released
  // with CTRL at its reset value: every read from the first cycle on must be 0
  task automatic latency_after_hresetn(field_cfg_t c, int hold);
    logic [31:0] value;
    logic [31:0] reads [24];
    string       text;
    int          tries;
    mb_queue_t   mbs;
    configure(c);
    power_up('0);
    tries = 0;
    do begin
      mbs.delete();
      for (int n = 0; n < c.width * c.height; n++) mbs.push_back(stim.random_mb(P_INTER));
      mbs[0].field_start = 1'b1;
      run_field(c, mbs, 50000, "P_INTER field before hresetn");
      repeat (6) @(posedge hclk);
      ahb_read(MV_LATENCY_ADDR, value);
      tries++;
    end while (value == 0 && tries < 4);
    if (value == 0) fail("MV_LATENCY after hresetn: MV_LATENCY still 0 after P_INTER fields");
    wait_idle("P_INTER field before hresetn");

    @(posedge hclk);
    #2.7;
    hresetn = 1'b0;
    repeat (hold - 1) @(posedge hclk);
    ahb_step();
    hresetn = 1'b1;
    ahb_read_stream(MV_LATENCY_ADDR, reads);
    isolate_check = 1'b1;
    link_low_check = 1'b1;
    text = "";
    foreach (reads[n]) text = {text, $sformatf(" %0d", reads[n])};
    rule.count_case("MV_LATENCY after hresetn");
    rule.case_seen["MV_LATENCY after hresetn"]++;
    foreach (reads[n]) begin
      if (reads[n] !== 32'h0) begin
        fail($sformatf("MV_LATENCY after hresetn: %0d before it, hresetn low %0d hclk cycles, then reads:%s", value,
                       hold, text), 1'b1);
        break;
      end
    end
    expect_register(CTRL_ADDR, CTRL_RESET_VALUE, "after hresetn and the MV_LATENCY reads");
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
    expect_mv_latency_set("field after the header case");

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
    expect_mv_latency_set("field after the sample case");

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

  // every case with checks worked out by hand or from the rules must have been reached
  function automatic void report_cases();
    string line;
    int    thresholds;
    thresholds = 0;
    foreach (rule.case_due[label]) begin
      if (label.substr(0, 16) == "vector threshold,") thresholds++;
      else $display("- case %s: %0d of %0d checks made", label, rule.case_seen[label], rule.case_due[label]);
      if (rule.case_seen[label] == 0) fail($sformatf("case never reached: %s", label), 1'b1);
    end
    if (thresholds != 0) $display("- case vector threshold: %0d cases, each in the cover lines above", thresholds);
    line = "- vector rule branches:";
    foreach (rule.branches[branch]) line = {line, $sformatf(" %s %0d,", branch, rule.branches[branch])};
    $display("%s", line);
  endfunction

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
    rule = new(seed);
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
      "arithmetic": begin
        watchdog_ns = 8.0e6;
        run_arithmetic();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_cases();

    $display("[%0t] %s: %0d cycles, %0d tile reads, %0d co-located reads, %0d vector stores, %0d boundary beats",
             $realtime, test_name, cycle, request_count[0], request_count[3], request_count[1], request_count[2]);
    $display("[%0t] %s: cycles waiting for ready on the header, tile, request and sample links: %0d, %0d, %0d, %0d",
             $realtime, test_name, wait_cycles[HDR_LINK], wait_cycles[TILE_LINK], wait_cycles[REQ_LINK],
             wait_cycles[PIX_LINK]);
    run_complete = 1'b1;
    $finish;
  end

endmodule
