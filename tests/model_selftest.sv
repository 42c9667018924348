module vdec_model_selftest;
  import vdec_model_pkg::*;

  int checks = 0;
  int failures = 0;

  localparam int SCALE_CASES [16][4] = '{
    '{  100,  1,  1,   100},
    '{ -100,  1,  1,  -100},
    '{ 2047,  2,  2,  2047},
    '{-2048, 16, 16, -2048},
    '{   37,  3,  3,    37},
    '{ 2047,  3,  3,  2039},
    '{-2047,  3,  3, -2039},
    '{  256,  5,  5,   255},
    '{  700,  7,  7,   699},
    '{ 1000, 31, 31,   969},
    '{    1, 31, 31,     1},
    '{    0,  7,  7,     0},
    '{  100,  2,  4,   200},
    '{    5,  4,  1,     1},
    '{   -7,  1, 31,  -217},
    '{    1, 31,  1,     0}
  };

  localparam int PARITY_CASES [7][9] = '{
    '{0,     8,     6, 2, 1, 4, 0,    16,    16},
    '{1,    -5,     3, 1, 0, 1, 1,    -5,     1},
    '{0,     0,     0, 3, 0, 3, 1,     0,    -2},
    '{1,     4,     4, 1, 1, 2, 0,     8,    10},
    '{0,  2047,  2047, 1, 1, 2, 0,  2047,  2047},
    '{0, -2048, -2048, 1, 0, 1, 1, -2048, -2048},
    '{1,     0,    -2, 1, 0, 1, 0,     0,    -2}
  };

  localparam int MEDIAN_CASES [4][4] = '{
    '{    3,   -1,  7,  3},
    '{    5,    5, -2,  5},
    '{-2048, 2047,  0,  0},
    '{   -4,   -9, -6, -6}
  };

  localparam int DIRECT_CASES [3][9] = '{
    '{1,    10,   -6, 2, 1,    20,    -8,   -10,     2},
    '{0,    10,   -6, 2, 1,     0,     0,     0,     0},
    '{1, -2048, 2047, 1, 0, -2048,  2047,  2047, -2048}
  };

  localparam int LUMA_CASES [6][7] = '{
    '{0, 10, 20, 30, 2, 0,  25},
    '{0, 10, 20, 30, 1, 2,  23},
    '{1,  0,  0,  0, 2, 2, 255},
    '{2,  0,  0,  0, 2, 0,   0},
    '{3,  0,  0,  0, 0, 3,  29},
    '{4,  0,  0,  0, 0, 0,  77}
  };

  localparam int CHROMA_CASES [4][7] = '{
    '{ 10,  20, 30, 40, 4, 4, 25},
    '{ 10,  20, 30, 40, 0, 0, 10},
    '{ 10,  20, 30, 40, 7, 0, 19},
    '{100, 200, 50,  0, 3, 5, 71}
  };

  localparam int PARAM_CASES [5][7] = '{
    '{30, 33,   0,   0, 22,  6, 1},
    '{62, 62,   5,   5, 64, 27, 6},
    '{ 0,  1, -16, -16,  0,  0, 0},
    '{40, 40,   0,   0, 35,  9, 2},
    '{20, 21,   3,  -2, 10,  3, 1}
  };

  localparam int FILTER_CASES [16][17] = '{
    '{1, 2, 20, 11, 0, 118, 110, 120, 124, 126, 125, 118, 110, 119, 124, 126, 125},
    '{1, 2, 20, 11, 0, 100, 110, 120, 124, 126, 125, 100, 110, 116, 124, 126, 125},
    '{0, 1, 20, 20, 1, 110, 100, 100, 104, 104, 104, 110, 101, 101, 103, 104, 104},
    '{0, 1, 20, 20, 1,  90, 100, 100, 104, 104, 104,  90,  99, 101, 103, 104, 104},
    '{0, 2, 40, 10, 0, 100, 102, 104, 108, 110, 112, 100, 104, 105, 107, 109, 112},
    '{0, 2, 40, 10, 0,  80, 102, 104, 108, 110, 112,  80, 102, 105, 107, 109, 112},
    '{0, 2, 20, 10, 0, 100, 100, 100, 108, 108, 108, 100, 100, 102, 106, 108, 108},
    '{0, 2, 40, 10, 0, 100,  90, 104, 108, 110, 112, 100,  90, 104, 108, 110, 112},
    '{0, 0, 40, 10, 2, 100, 102, 104, 108, 110, 112, 100, 102, 104, 108, 110, 112},
    '{0, 1,  4, 10, 2, 100, 102, 104, 108, 110, 112, 100, 102, 104, 108, 110, 112},
    '{1, 1, 20, 20, 2, 100, 100, 100, 110, 110, 110, 100, 100, 102, 108, 110, 110},
    '{0, 1, 20, 20, 2, 104, 104, 104, 100, 100, 100, 104, 104, 103, 101, 100, 100},
    '{1, 2, 20, 11, 0, 100, 110, 120, 124, 122, 100, 100, 110, 116, 122, 122, 100},
    '{1, 2, 20, 11, 0, 118, 110, 120, 124, 130, 125, 118, 110, 119, 125, 130, 125},
    '{1, 2, 20, 11, 0, 118, 110, 120, 124, 122, 100, 118, 110, 119, 122, 122, 100},
    '{0, 1, 20, 20, 2, 100, 100, 100, 110, 110, 110, 100, 100, 102, 108, 110, 110}
  };

  localparam int TABLE_SUMS [3][4] = '{
    '{17, 163, 540, 898},
    '{13,  64, 150, 345},
    '{ 0,  11,  31,  58}
  };

  localparam int STRENGTH_CASES [19][20] = '{
    '{0, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1, 0, 0, 0,  0,  0, 0, 0, 2},
    '{0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1, 0, 0, 0,  0,  0, 0, 0, 0},
    '{0, 1, 1, 1, 0, 0, 0,  0,  0, 0, 0, 1, 0, 0, 0,  0,  0, 0, 0, 0},
    '{2, 0, 0, 1, 0, 0, 0,  0,  0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 2},
    '{2, 0, 0, 0, 1, 0, 2,  0,  0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1},
    '{3, 0, 0, 0, 1, 0, 2,  0,  0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0},
    '{0, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0, 1, 0, 2,  0,  0, 0, 0, 1},
    '{1, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0, 1, 0, 2,  0,  0, 0, 0, 0},
    '{4, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0, 1, 0, 4,  0,  0, 0, 0, 1},
    '{5, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0, 1, 0, 4,  0,  0, 0, 0, 0},
    '{0, 1, 0, 0, 1, 0, 0,  3, -3, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0},
    '{0, 1, 0, 0, 1, 0, 0,  4,  0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1},
    '{4, 1, 0, 0, 1, 0, 0,  0, -4, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1},
    '{0, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0, 3, 0, 0,  0,  0, 0, 0, 1},
    '{0, 1, 0, 0, 1, 1, 0,  0,  0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1},
    '{6, 0, 0, 0, 1, 0, 0, 40,  0, 0, 0, 0, 3, 1, 0,  0,  0, 0, 0, 0},
    '{7, 0, 0, 0, 1, 0, 8,  0,  0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1},
    '{5, 1, 0, 0, 3, 0, 0,  0,  0, 5, 0, 0, 3, 0, 0,  0,  0, 0, 0, 1},
    '{1, 1, 0, 0, 1, 2, 0,  2,  2, 9, 9, 0, 1, 0, 0,  0,  0, 0, 0, 0}
  };

  localparam int VECTOR_CASES [12][5] = '{
    '{0, 0, 1,  8,  4},
    '{0, 1, 0,  0,  0},
    '{1, 0, 1, 12, -4},
    '{1, 1, 0,  0,  0},
    '{2, 0, 0,  0,  0},
    '{2, 1, 0,  0,  0},
    '{3, 0, 1,  8,  0},
    '{3, 1, 0,  0,  0},
    '{4, 0, 1, 17, -1},
    '{4, 1, 0,  0,  0},
    '{5, 0, 1,  9,  0},
    '{5, 1, 1, -3,  5}
  };

  localparam int TILE_CASES [6][4] = '{
    '{0, 0,  1,  0},
    '{0, 0, 18, -2},
    '{0, 0,  1, 15},
    '{0, 1, 19, 14},
    '{0, 0, 33, 15},
    '{1, 0, 30, 16}
  };

  function automatic void check(string name, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic void check_bits(string name, logic [127:0] got, logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endfunction

  function automatic void check_word(string name, logic [47:0] got, logic [47:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endfunction

  function automatic int reference(int seed, int list, int ref_idx, int comp, int x, int y, field_cfg_t cfg);
    return int'(ref_sample(seed, list, ref_idx, comp, x, y, cfg));
  endfunction

  function automatic field_cfg_t default_cfg(int width, int height);
    field_cfg_t cfg;
    cfg.width = width;
    cfg.height = height;
    cfg.parity = 0;
    cfg.\dist [0][0] = 2;
    cfg.\dist [0][1] = 4;
    cfg.\dist [1][0] = 3;
    cfg.\dist [1][1] = 5;
    cfg.par[0][0] = 0;
    cfg.par[0][1] = 1;
    cfg.par[1][0] = 0;
    cfg.par[1][1] = 1;
    cfg.alpha_offset = 0;
    cfg.beta_offset = 0;
    cfg.filter_off = 0;
    return cfg;
  endfunction

  function automatic mb_t blank_mb(int kind, int qp);
    mb_t mb;
    mb.kind = kind;
    mb.qp = qp;
    mb.cbp = 0;
    mb.ref_idx = 2'b00;
    mb.field_start = 0;
    for (int l = 0; l < 2; l++) begin
      mb.mvd_x[l] = 0;
      mb.mvd_y[l] = 0;
    end
    for (int i = 0; i < 384; i++) mb.res[i] = 0;
    return mb;
  endfunction

  function automatic mb_t flat_intra(int luma_value, int cb_value, int cr_value);
    mb_t mb;
    mb = blank_mb(INTRA, 40);
    for (int i = 0; i < 256; i++) mb.res[i] = luma_value;
    for (int i = 256; i < 320; i++) mb.res[i] = cb_value;
    for (int i = 320; i < 384; i++) mb.res[i] = cr_value;
    return mb;
  endfunction

  function automatic mb_info_t info_from_row(int row [20], int first);
    mb_info_t info;
    info.intra = row[first] != 0;
    info.use_list = 2'(row[first + 1]);
    info.ref_idx = 2'(row[first + 2]);
    info.cbp = 4'(row[first + 3]);
    info.mv_x[0] = row[first + 4];
    info.mv_y[0] = row[first + 5];
    info.mv_x[1] = row[first + 6];
    info.mv_y[1] = row[first + 7];
    info.qp = 30;
    return info;
  endfunction

  function automatic int beat_sample(logic [127:0] beat, int s);
    return int'(beat[8 * s +: 8]);
  endfunction

  // arithmetic

  task automatic arithmetic_cases();
    int sx;
    int sy;
    int mv_x;
    int mv_y;
    int alpha;
    int beta;
    int c;
    int window [4][4];
    int row [20];
    field_cfg_t cfg;
    edge_line_t line;
    edge_line_t result;
    logic [30:0] col;

    foreach (SCALE_CASES[n]) begin
      check($sformatf("scale %0d", n), scale_component(SCALE_CASES[n][0], SCALE_CASES[n][1], SCALE_CASES[n][2]),
            SCALE_CASES[n][3]);
    end

    foreach (PARITY_CASES[n]) begin
      scale_vector(PARITY_CASES[n][1], PARITY_CASES[n][2], PARITY_CASES[n][3], PARITY_CASES[n][4] != 0,
                   PARITY_CASES[n][5], PARITY_CASES[n][6] != 0, PARITY_CASES[n][0] != 0, sx, sy);
      check($sformatf("parity %0d x", n), sx, PARITY_CASES[n][7]);
      check($sformatf("parity %0d y", n), sy, PARITY_CASES[n][8]);
    end

    foreach (MEDIAN_CASES[n]) begin
      check($sformatf("median %0d", n), median3(MEDIAN_CASES[n][0], MEDIAN_CASES[n][1], MEDIAN_CASES[n][2]),
            MEDIAN_CASES[n][3]);
    end

    cfg = default_cfg(2, 1);
    cfg.\dist [0][0] = 4;
    cfg.\dist [1][0] = 2;
    cfg.par[1][0] = 1;
    foreach (DIRECT_CASES[n]) begin
      col = {DIRECT_CASES[n][0] != 0, DIRECT_CASES[n][4] != 0, 5'(DIRECT_CASES[n][3]), 12'(DIRECT_CASES[n][2]),
             12'(DIRECT_CASES[n][1])};
      for (int l = 0; l < 2; l++) begin
        direct_vector(col, l, cfg, mv_x, mv_y);
        check($sformatf("direct %0d list %0d x", n, l), mv_x, DIRECT_CASES[n][5 + 2 * l]);
        check($sformatf("direct %0d list %0d y", n, l), mv_y, DIRECT_CASES[n][6 + 2 * l]);
      end
    end

    foreach (LUMA_CASES[n]) begin
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 4; k++) begin
          case (LUMA_CASES[n][0])
            0: window[r][k] = k < 3 ? LUMA_CASES[n][1 + k] : 40;
            1: window[r][k] = k == 1 || k == 2 ? 255 : 0;
            2: window[r][k] = k == 1 || k == 2 ? 0 : 255;
            3: window[r][k] = 16 * r + k;
            default: window[r][k] = r == 1 && k == 1 ? 77 : 200;
          endcase
        end
      end
      check($sformatf("luma %0d", n), luma_interp(window, LUMA_CASES[n][4], LUMA_CASES[n][5]), LUMA_CASES[n][6]);
    end

    foreach (CHROMA_CASES[n]) begin
      check($sformatf("chroma %0d", n), chroma_interp(CHROMA_CASES[n][0], CHROMA_CASES[n][1], CHROMA_CASES[n][2],
                                                       CHROMA_CASES[n][3], CHROMA_CASES[n][4], CHROMA_CASES[n][5]),
            CHROMA_CASES[n][6]);
    end

    foreach (PARAM_CASES[n]) begin
      edge_params(PARAM_CASES[n][0], PARAM_CASES[n][1], PARAM_CASES[n][2], PARAM_CASES[n][3], alpha, beta, c);
      check($sformatf("params %0d alpha", n), alpha, PARAM_CASES[n][4]);
      check($sformatf("params %0d beta", n), beta, PARAM_CASES[n][5]);
      check($sformatf("params %0d c", n), c, PARAM_CASES[n][6]);
    end

    for (int r = 0; r < 4; r++) begin
      int sums [3];
      sums = '{0, 0, 0};
      for (int i = 16 * r; i < 16 * r + 16; i++) begin
        sums[0] += ALPHA[i];
        sums[1] += BETA[i];
        sums[2] += CLIP[i];
      end
      for (int t = 0; t < 3; t++) check($sformatf("table %0d row %0d", t, r), sums[t], TABLE_SUMS[t][r]);
    end

    foreach (FILTER_CASES[n]) begin
      line = {8'(FILTER_CASES[n][5]), 8'(FILTER_CASES[n][6]), 8'(FILTER_CASES[n][7]), 8'(FILTER_CASES[n][8]),
              8'(FILTER_CASES[n][9]), 8'(FILTER_CASES[n][10])};
      result = edge_filter(FILTER_CASES[n][0] != 0, FILTER_CASES[n][1], FILTER_CASES[n][2], FILTER_CASES[n][3],
                           FILTER_CASES[n][4], line);
      check($sformatf("filter %0d p2", n), int'(result.p2), FILTER_CASES[n][11]);
      check($sformatf("filter %0d p1", n), int'(result.p1), FILTER_CASES[n][12]);
      check($sformatf("filter %0d p0", n), int'(result.p0), FILTER_CASES[n][13]);
      check($sformatf("filter %0d q0", n), int'(result.q0), FILTER_CASES[n][14]);
      check($sformatf("filter %0d q1", n), int'(result.q1), FILTER_CASES[n][15]);
      check($sformatf("filter %0d q2", n), int'(result.q2), FILTER_CASES[n][16]);
    end

    foreach (STRENGTH_CASES[n]) begin
      for (int i = 0; i < 20; i++) row[i] = STRENGTH_CASES[n][i];
      check($sformatf("strength %0d", n), segment_strength(row[0], info_from_row(row, 3), info_from_row(row, 11),
                                                           row[1] != 0, row[2] != 0), row[19]);
    end
  endtask

  // whole fields

  task automatic flat_field();
    vdec_model model;
    mb_t mb;
    int index;
    int expected_beats;
    model = new(1);
    model.start_field(default_cfg(2, 3));
    for (int n = 0; n < 6; n++) begin
      mb = flat_intra(77, 77, 77);
      mb.field_start = n == 0;
      mb.kind = n == 3 ? 6 : INTRA;
      model.push_mb(mb);
    end
    check("flat beats", model.pix_data.size(), 144);
    check("flat last flags", model.pix_last.size(), 144);
    check("flat tile reads", model.tile_reads.size(), 0);
    check("flat co-located reads", model.col_reads.size(), 0);
    check("flat vector stores", model.vector_stores.size(), 12);
    check("flat boundary stores", model.boundary_stores.size(), 96);
    foreach (model.pix_data[b]) check_bits($sformatf("flat beat %0d", b), model.pix_data[b], {16{8'd77}});

    index = 0;
    for (int n = 0; n < 6; n++) begin
      expected_beats = n < 2 ? 20 : n < 4 ? 24 : 28;
      for (int b = 0; b < expected_beats; b++) begin
        check($sformatf("flat last %0d.%0d", n, b), int'(model.pix_last[index]), int'(b == expected_beats - 1));
        index++;
      end
    end
    foreach (model.vector_stores[w]) begin
      check_word($sformatf("flat vector store %0d", w), model.vector_stores[w],
            {2'd1, 1'(w & 1), 7'((w >> 1) % 2), 6'((w >> 1) / 2), 32'd0});
    end
    foreach (model.boundary_stores[w]) begin
      check_word($sformatf("flat boundary store %0d", w), model.boundary_stores[w],
            {2'd2, 4'(w & 15), 3'd0, 7'((w >> 4) % 2), {4{8'd77}}});
    end
  endtask

  task automatic intra_edges();
    vdec_model model;
    mb_t mb;
    int expected;
    model = new(2);
    model.start_field(default_cfg(2, 1));
    mb = flat_intra(100, 50, 50);
    mb.field_start = 1;
    model.push_mb(mb);
    check("left edge waits", model.pix_data.size(), 0);
    model.push_mb(flat_intra(104, 50, 50));
    check("left edge beats", model.pix_data.size(), 48);
    for (int r = 0; r < 16; r++) begin
      for (int s = 0; s < 16; s++) begin
        expected = s < 14 ? 100 : s == 14 ? 101 : 102;
        check($sformatf("left edge p %0d.%0d", r, s), beat_sample(model.pix_data[r], s), expected);
        expected = s < 2 ? 103 : 104;
        check($sformatf("left edge q %0d.%0d", r, s), beat_sample(model.pix_data[24 + r], s), expected);
      end
    end
    check_bits("left edge chroma", model.pix_data[16], {16{8'd50}});

    model = new(3);
    model.start_field(default_cfg(2, 2));
    for (int n = 0; n < 4; n++) begin
      mb = n < 2 ? flat_intra(100, 60, 50) : flat_intra(104, 70, 50);
      mb.field_start = n == 0;
      model.push_mb(mb);
    end
    check("top edge beats", model.pix_data.size(), 96);
    check_bits("top edge upper row 13", model.pix_data[13], {16{8'd100}});
    check_bits("top edge upper row 14", model.pix_data[40], {16{8'd101}});
    check_bits("top edge upper row 15", model.pix_data[41], {16{8'd102}});
    check_bits("top edge row 0", model.pix_data[42], {16{8'd103}});
    check_bits("top edge row 1", model.pix_data[43], {16{8'd103}});
    check_bits("top edge row 2", model.pix_data[44], {16{8'd104}});
    check_bits("top edge row 15", model.pix_data[57], {16{8'd104}});
    check_bits("top edge cb upper", model.pix_data[58], {{8{8'd63}}, {8{8'd60}}});
    check_bits("top edge cb rows 0 1", model.pix_data[59], {{8{8'd70}}, 8'd69, {7{8'd68}}});
    check_bits("top edge cb rows 2 3", model.pix_data[60], {16{8'd70}});
    check_bits("top edge cr", model.pix_data[63], {16{8'd50}});
    check_bits("top edge cr last", model.pix_data[67], {16{8'd50}});
    check("top edge last flag", int'(model.pix_last[67]), 1);
  endtask

  task automatic corner_order();
    vdec_model model;
    mb_t mb;
    model = new(4);
    model.start_field(default_cfg(2, 2));
    for (int n = 0; n < 4; n++) begin
      mb = flat_intra(n == 3 ? 104 : 100, 50, 50);
      mb.field_start = n == 0;
      model.push_mb(mb);
    end
    check("corner beats", model.pix_data.size(), 96);
    check_bits("corner left row 0", model.pix_data[42], {8'd102, 8'd101, {14{8'd100}}});
    check_bits("corner upper row 14", model.pix_data[68], {16{8'd101}});
    check_bits("corner upper row 15", model.pix_data[69], {{14{8'd102}}, {2{8'd101}}});
    check_bits("corner row 0", model.pix_data[70], {{14{8'd103}}, {2{8'd102}}});
    check_bits("corner row 1", model.pix_data[71], {{14{8'd103}}, {2{8'd102}}});
    check_bits("corner row 2", model.pix_data[72], {{14{8'd104}}, {2{8'd103}}});
  endtask

  task automatic skip_prediction();
    vdec_model model;
    field_cfg_t cfg;
    mb_t mb;
    logic [47:0] word;
    int seed;
    seed = 11;
    cfg = default_cfg(2, 1);
    model = new(seed);
    model.start_field(cfg);
    mb = flat_intra(128, 128, 128);
    mb.field_start = 1;
    model.push_mb(mb);
    mb = blank_mb(P_SKIP, 30);
    mb.ref_idx = 2'b11;
    mb.mvd_x[0] = 5;
    mb.mvd_y[0] = 5;
    model.push_mb(mb);
    check("skip tile reads", model.tile_reads.size(), 1);
    check_word("skip tile read", model.tile_reads[0], {2'd0, 1'b0, 1'b1, 13'd15, 12'hfff, 19'd0});
    check_word("skip vector store 0", model.vector_stores[2], {2'd1, 1'b0, 7'd1, 6'd0, 1'b1, 1'b1, 5'd4, 1'b0, 24'd0});
    check_word("skip vector store 1", model.vector_stores[3], {2'd1, 1'b1, 7'd1, 6'd0, 32'd0});
    for (int b = 0; b < 16; b++) begin
      word = model.boundary_stores[16 + b];
      check($sformatf("skip boundary %0d head", b), int'(word[47:32]), int'({2'd2, 4'(b), 3'd0, 7'd1}));
      for (int s = 0; s < 4; s++) begin
        if (b < 4) check($sformatf("skip luma row %0d.%0d", b, s), int'(word[8 * s +: 8]),
                         reference(seed, 0, 1, 0, 16 + 4 * b + s, 15, cfg));
        else if (b < 8) check($sformatf("skip chroma row %0d.%0d", b, s), int'(word[8 * s +: 8]),
                              reference(seed, 0, 1, 1 + (b - 4) / 2, 8 + 4 * (b & 1) + s, 7, cfg));
        else if (b < 12) check($sformatf("skip luma column %0d.%0d", b, s), int'(word[8 * s +: 8]),
                               reference(seed, 0, 1, 0, 31, 4 * (b - 8) + s, cfg));
        else check($sformatf("skip chroma column %0d.%0d", b, s), int'(word[8 * s +: 8]),
                   reference(seed, 0, 1, 1 + (b - 12) / 2, 15, 4 * (b & 1) + s, cfg));
      end
    end
  endtask

  function automatic int expected_bi_sample(int seed, field_cfg_t cfg, int comp, int i, int j, int residual);
    int window [4][4];
    int p0;
    int p1;
    if (comp == 0) begin
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 4; k++) window[r][k] = reference(seed, 0, 0, 0, j + k - 1, i + r - 1, cfg);
      end
      p0 = luma_interp(window, 2, 0);
    end else begin
      p0 = chroma_interp(reference(seed, 0, 0, comp, j, i, cfg), reference(seed, 0, 0, comp, j + 1, i, cfg),
                         reference(seed, 0, 0, comp, j, i + 1, cfg), reference(seed, 0, 0, comp, j + 1, i + 1, cfg),
                         2, 0);
    end
    p1 = reference(seed, 1, 0, comp, j, i, cfg);
    return clip3(0, 255, ((p0 + p1 + 1) >> 1) + sign_extend(residual, 12));
  endfunction

  task automatic bi_prediction();
    vdec_model model;
    field_cfg_t cfg;
    mb_t mb;
    logic [47:0] word;
    int seed;
    int comp;
    int i;
    int j;
    int index;
    seed = 12;
    cfg = default_cfg(2, 1);
    model = new(seed);
    model.start_field(cfg);
    mb = blank_mb(B_BI, 30);
    mb.field_start = 1;
    mb.mvd_x[0] = 2;
    for (int n = 0; n < 384; n++) mb.res[n] = n % 13 - 6;
    mb.res[16 * 15 + 1] = 2047;
    mb.res[16 * 15 + 2] = -2048;
    mb.res[16 * 15 + 3] = 32'h1005;
    mb.res[16 * 9 + 15] = -300;
    model.push_mb(mb);
    check_word("bi vector store 0", model.vector_stores[0], {2'd1, 1'b0, 7'd0, 6'd0, 1'b1, 1'b0, 5'd2, 1'b0, 24'd2});
    check_word("bi vector store 1", model.vector_stores[1], {2'd1, 1'b1, 7'd0, 6'd0, 1'b1, 1'b0, 5'd3, 1'b0, 24'd0});
    check_word("bi tile read 0", model.tile_reads[0], {2'd0, 1'b0, 1'b0, 13'h1fff, 12'hfff, 19'd0});
    check_word("bi tile read 1", model.tile_reads[1], {2'd0, 1'b1, 1'b0, 13'h1fff, 12'hfff, 19'd0});
    for (int b = 0; b < 16; b++) begin
      word = model.boundary_stores[b];
      for (int s = 0; s < 4; s++) begin
        if (b < 4) begin
          comp = 0;
          i = 15;
          j = 4 * b + s;
        end else if (b < 8) begin
          comp = 1 + (b - 4) / 2;
          i = 7;
          j = 4 * (b & 1) + s;
        end else if (b < 12) begin
          comp = 0;
          i = 4 * (b - 8) + s;
          j = 15;
        end else begin
          comp = 1 + (b - 12) / 2;
          i = 4 * (b & 1) + s;
          j = 7;
        end
        index = comp == 0 ? 16 * i + j : 256 + 64 * (comp - 1) + 8 * i + j;
        check($sformatf("bi boundary %0d.%0d", b, s), int'(word[8 * s +: 8]),
              expected_bi_sample(seed, cfg, comp, i, j, mb.res[index]));
      end
    end
    check("bi clip high", int'(model.boundary_stores[0][15:8]), 255);
    check("bi clip low", int'(model.boundary_stores[0][23:16]), 0);
  endtask

  task automatic segment_edges();
    vdec_model model;
    field_cfg_t cfg;
    mb_t mb;
    int seed;
    int target;
    int expected;
    seed = 13;
    cfg = default_cfg(2, 1);
    model = new(seed);
    model.start_field(cfg);
    for (int n = 0; n < 2; n++) begin
      mb = blank_mb(P_INTER, 40);
      mb.field_start = n == 0;
      mb.cbp = n == 0 ? 4'b0010 : 4'b0000;
      target = n == 0 ? 100 : 104;
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) mb.res[16 * i + j] = target - reference(seed, 0, 0, 0, 16 * n + j, i, cfg);
      end
      for (int comp = 1; comp < 3; comp++) begin
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            mb.res[192 + 64 * comp + 8 * i + j] = target - reference(seed, 0, 0, comp, 8 * n + j, i, cfg);
          end
        end
      end
      model.push_mb(mb);
    end
    check("segment beats", model.pix_data.size(), 48);
    for (int r = 0; r < 16; r++) begin
      for (int s = 0; s < 16; s++) begin
        expected = r < 8 && s == 15 ? 101 : 100;
        check($sformatf("segment luma p %0d.%0d", r, s), beat_sample(model.pix_data[r], s), expected);
        expected = r < 8 && s == 0 ? 103 : 104;
        check($sformatf("segment luma q %0d.%0d", r, s), beat_sample(model.pix_data[24 + r], s), expected);
      end
    end
    for (int b = 16; b < 24; b++) begin
      for (int s = 0; s < 16; s++) begin
        expected = (b & 3) < 2 && s % 8 == 7 ? 101 : 100;
        check($sformatf("segment chroma p %0d.%0d", b, s), beat_sample(model.pix_data[b], s), expected);
        expected = (b & 3) < 2 && s % 8 == 0 ? 103 : 104;
        check($sformatf("segment chroma q %0d.%0d", b, s), beat_sample(model.pix_data[24 + b], s), expected);
      end
    end
  endtask

  task automatic vector_field();
    vdec_model model;
    mb_t mb;
    logic [47:0] word;
    int n;
    model = new(4);
    model.start_field(default_cfg(3, 2));

    mb = blank_mb(P_INTER, 30);
    mb.field_start = 1;
    mb.mvd_x[0] = 8;
    mb.mvd_y[0] = 4;
    model.push_mb(mb);
    mb = blank_mb(P_INTER, 30);
    mb.mvd_x[0] = 12;
    mb.mvd_y[0] = -4;
    model.push_mb(mb);
    model.push_mb(flat_intra(90, 90, 90));
    model.push_mb(blank_mb(P_SKIP, 30));
    mb = blank_mb(P_INTER, 30);
    mb.ref_idx = 2'b01;
    mb.mvd_x[0] = 1;
    mb.mvd_y[0] = 1;
    model.push_mb(mb);
    mb = blank_mb(B_BI, 30);
    mb.mvd_x[1] = 32'hfffd;
    mb.mvd_y[1] = 5;
    model.push_mb(mb);

    check("vector stores", model.vector_stores.size(), 12);
    foreach (VECTOR_CASES[c]) begin
      n = VECTOR_CASES[c][0];
      word = model.vector_stores[2 * n + VECTOR_CASES[c][1]];
      check($sformatf("vector %0d head", c), int'(word[47:32]),
            int'({2'd1, 1'(VECTOR_CASES[c][1]), 7'(n % 3), 6'(n / 3)}));
      check($sformatf("vector %0d valid", c), int'(word[31]), VECTOR_CASES[c][2]);
      check($sformatf("vector %0d x", c), int'(signed'(word[11:0])), VECTOR_CASES[c][3]);
      check($sformatf("vector %0d y", c), int'(signed'(word[23:12])), VECTOR_CASES[c][4]);
    end
    check("vector 4 parity", int'(model.vector_stores[8][30]), 1);
    check("vector 4 distance", int'(model.vector_stores[8][29:25]), 4);
    check("vector 5 list 1 distance", int'(model.vector_stores[11][29:25]), 3);

    check("tile reads", model.tile_reads.size(), 6);
    foreach (TILE_CASES[c]) begin
      word = model.tile_reads[c];
      check($sformatf("tile %0d type", c), int'(word[47:46]), 0);
      check($sformatf("tile %0d list", c), int'(word[45]), TILE_CASES[c][0]);
      check($sformatf("tile %0d ref", c), int'(word[44]), TILE_CASES[c][1]);
      check($sformatf("tile %0d column", c), int'(signed'(word[43:31])), TILE_CASES[c][2]);
      check($sformatf("tile %0d row", c), int'(signed'(word[30:19])), TILE_CASES[c][3]);
      check($sformatf("tile %0d zero", c), int'(word[18:0]), 0);
    end
  endtask

  task automatic mixed_field();
    vdec_model model;
    field_cfg_t cfg;
    mb_t mb;
    logic [63:0] beats [98];
    logic [127:0] reply;
    int count;
    int lists;
    int directs;
    int index;
    int expected_beats;
    int unsigned state;
    cfg = default_cfg(4, 3);
    cfg.parity = 1;
    model = new(5);
    model.start_field(cfg);
    lists = 0;
    directs = 0;
    state = 32'h1234567;
    for (int n = 0; n < 12; n++) begin
      state = hash32(state + n);
      mb = blank_mb(int'(state % 8), 20 + int'(state >> 8) % 30);
      mb.field_start = n == 0;
      mb.cbp = 4'(state >> 16);
      mb.ref_idx = 2'(state >> 20);
      mb.mvd_x[0] = int'(state >> 22) % 64 - 32;
      mb.mvd_y[1] = -int'(state >> 24) % 64;
      for (int i = 0; i < 384; i++) mb.res[i] = is_intra(mb.kind) ? 100 + i % 7 : i % 11 - 5;
      count = header_beats(mb, beats);
      check($sformatf("header %0d count", n), count, has_residual(mb.kind) ? 98 : 2);
      check_bits($sformatf("header %0d beat 0", n), {64'd0, beats[0]},
                 {112'd0, mb.field_start, mb.ref_idx, mb.cbp, 6'(mb.qp), 3'(mb.kind)});
      if (count == 98) check($sformatf("header %0d residual", n), int'(signed'(beats[97][59:48])), mb.res[383]);
      lists += mb.kind == 0 || mb.kind == 1 ? 1 : mb.kind < 5 ? 2 : 0;
      directs += mb.kind == 3 || mb.kind == 4;
      model.push_mb(mb);
    end
    check("mixed tile reads", model.tile_reads.size(), lists);
    check("mixed co-located reads", model.col_reads.size(), directs);
    check("mixed vector stores", model.vector_stores.size(), 24);
    check("mixed boundary stores", model.boundary_stores.size(), 192);
    check("mixed beats", model.pix_data.size(), 4 * (20 + 24 + 28));
    index = 0;
    for (int n = 0; n < 12; n++) begin
      expected_beats = n < 4 ? 20 : n < 8 ? 24 : 28;
      for (int b = 0; b < expected_beats; b++) begin
        check($sformatf("mixed last %0d.%0d", n, b), int'(model.pix_last[index]), int'(b == expected_beats - 1));
        index++;
      end
    end
    foreach (model.col_reads[c]) begin
      reply = tile_reply_beat(5, model.col_reads[c], 0, cfg);
      check($sformatf("co-located reply %0d", c), int'(reply[127:31] == '0 && reply[28:24] != 0), 1);
    end
    reply = tile_reply_beat(5, {2'd0, 1'b1, 1'b0, 13'h1ff5, 12'hfff, 19'd0}, 47, cfg);
    check("tile corner outside", beat_sample(reply, 3), reference(5, 1, 0, 2, 0, 0, cfg));
    check("tile corner replicated", beat_sample(reply, 3), reference(5, 1, 0, 2, -40, -9, cfg));
    check("tile corner inside", beat_sample(reply, 9), reference(5, 1, 0, 2, 4, 0, cfg));
    reply = tile_reply_beat(5, {2'd0, 1'b0, 1'b1, 13'd20, 12'd7, 19'd0}, 3, cfg);
    check("tile right half", beat_sample(reply, 0), reference(5, 0, 1, 0, 36, 8, cfg));
    reply = tile_reply_beat(5, {2'd0, 1'b0, 1'b1, 13'd20, 12'd7, 19'd0}, 40, cfg);
    check("tile chroma row", beat_sample(reply, 15), reference(5, 0, 1, 1, 25, 6, cfg));
  endtask

  initial begin
    arithmetic_cases();
    flat_field();
    intra_edges();
    corner_order();
    skip_prediction();
    bi_prediction();
    segment_edges();
    vector_field();
    mixed_field();
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
