package vdec_model_pkg;

  typedef struct {
    int width;
    int height;
    bit parity;
    // dist is a keyword, so the field is an escaped name and is written cfg.\dist [l][i]
    int \dist [2][2];
    bit par [2][2];
    int alpha_offset;
    int beta_offset;
    bit filter_off;
  } field_cfg_t;

  typedef struct {
    int       kind;
    int       qp;
    bit [3:0] cbp;
    bit [1:0] ref_idx;
    int       mvd_x [2];
    int       mvd_y [2];
    bit       field_start;
    int       res [384];
  } mb_t;

  typedef struct packed {
    logic [7:0] p2;
    logic [7:0] p1;
    logic [7:0] p0;
    logic [7:0] q0;
    logic [7:0] q1;
    logic [7:0] q2;
  } edge_line_t;

  typedef struct {
    bit       intra;
    bit [1:0] use_list;
    bit [1:0] ref_idx;
    int       mv_x [2];
    int       mv_y [2];
    int       qp;
  } mb_info_t;

  localparam int P_INTER = 0;
  localparam int P_SKIP = 1;
  localparam int B_BI = 2;
  localparam int B_DIRECT = 3;
  localparam int B_SKIP = 4;
  localparam int INTRA = 5;

  localparam int ALPHA [64] = '{
     0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  2,  2,  2,  3,  3,
     4,  4,  5,  5,  6,  7,  8,  9, 10, 11, 12, 13, 15, 16, 18, 20,
    22, 24, 26, 28, 30, 33, 33, 35, 35, 36, 37, 37, 39, 39, 42, 44,
    46, 48, 50, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64
  };
  localparam int BETA [64] = '{
     0,  0,  0,  0,  0,  0,  1,  1,  1,  1,  1,  1,  1,  2,  2,  2,
     2,  2,  3,  3,  3,  3,  4,  4,  4,  4,  5,  5,  5,  5,  6,  6,
     6,  7,  7,  7,  8,  8,  8,  9,  9, 10, 10, 11, 11, 12, 13, 14,
    15, 16, 17, 18, 19, 20, 21, 22, 23, 23, 24, 24, 25, 25, 26, 27
  };
  localparam int CLIP [64] = '{
     0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,
     1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  2,  2,
     2,  2,  2,  2,  2,  2,  3,  3,  3,  3,  3,  3,  3,  4,  4,  4,
     5,  5,  5,  6,  6,  6,  7,  7,  7,  7,  8,  8,  8,  9,  9,  9
  };

  // chroma quantisers of the quantisers 43 to 63, below which the two are equal
  localparam int CHROMA_QP [21] = '{
    42, 43, 43, 44, 44, 45, 45, 46, 46, 47, 47, 48, 48, 48, 49, 49, 49, 50, 50, 50, 51
  };

  // luma taps of each fraction over the samples two before to three after the integer sample, and
  // the shift that takes out their sum
  localparam int LUMA_TAPS [4][6] = '{
    '{ 0,  0,  1,  0,  0,  0},
    '{-1, -2, 96, 42, -7,  0},
    '{ 0, -1,  5,  5, -1,  0},
    '{ 0, -7, 42, 96, -2, -1}
  };
  localparam int LUMA_SHIFT [4] = '{0, 7, 3, 7};

  // small arithmetic

  function automatic int sign_extend(int value, int bits);
    int shift;
    shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int abs_value(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int sat12(int value);
    return clip3(-2048, 2047, value);
  endfunction

  function automatic bit is_intra(int kind);
    return (kind & 7) >= INTRA;
  endfunction

  function automatic bit has_residual(int kind);
    return (kind & 7) != P_SKIP && (kind & 7) != B_SKIP;
  endfunction

  // vector prediction

  function automatic int parity_offset(bit p, bit pc);
    return 2 * (int'(p) - int'(pc));
  endfunction

  function automatic int scale_component(int n, int dn, int dt);
    int magnitude;
    magnitude = abs_value(n);
    magnitude = (magnitude * dt * (512 / dn) + 256) >>> 9;
    return n < 0 ? -magnitude : magnitude;
  endfunction

  function automatic void scale_vector(int vx, int vy, int dn, bit pn, int dt, bit pt, bit pc,
                                       output int sx, output int sy);
    sx = sat12(scale_component(vx, dn, dt));
    sy = sat12(scale_component(vy + parity_offset(pn, pc), dn, dt) - parity_offset(pt, pc));
  endfunction

  // the median of the distances VAB, VBC and VCA picks the candidate opposite it
  function automatic void median_candidate(int ax, int ay, int bx, int by, int cx, int cy,
                                           output int mv_x, output int mv_y);
    int vab;
    int vbc;
    int vca;
    int low;
    int high;
    int middle;
    vab = abs_value(ax - bx) + abs_value(ay - by);
    vbc = abs_value(bx - cx) + abs_value(by - cy);
    vca = abs_value(cx - ax) + abs_value(cy - ay);
    low = vab < vbc ? vab : vbc;
    low = vca < low ? vca : low;
    high = vab > vbc ? vab : vbc;
    high = vca > high ? vca : high;
    middle = vab + vbc + vca - low - high;
    if (middle == vab) begin
      mv_x = cx;
      mv_y = cy;
    end else if (middle == vbc) begin
      mv_x = ax;
      mv_y = ay;
    end else begin
      mv_x = bx;
      mv_y = by;
    end
  endfunction

  function automatic int direct_component(int n, int dc, int dt);
    int magnitude;
    if (dc == 0) return 0;
    magnitude = ((16384 / dc) * (1 + abs_value(n) * dt) - 1) >>> 14;
    return n < 0 ? -magnitude : magnitude;
  endfunction

  function automatic void direct_vector(logic [30:0] col, int list, field_cfg_t cfg,
                                        output int mv_x, output int mv_y);
    int nx;
    int ny;
    int dc;
    int sx;
    int sy;
    mv_x = 0;
    mv_y = 0;
    if (!col[30]) return;
    dc = int'(col[28:24]);
    nx = sign_extend(int'(col[11:0]), 12);
    ny = sign_extend(int'(col[23:12]), 12) + parity_offset(col[29], cfg.parity);
    sx = direct_component(nx, dc, cfg.\dist [list][0]);
    sy = direct_component(ny, dc, cfg.\dist [list][0]);
    if (list == 1) begin
      sx = -sx;
      sy = -sy;
    end
    mv_x = sat12(sx);
    mv_y = sat12(sy - parity_offset(cfg.par[list][0], cfg.parity));
  endfunction

  // interpolation of one sample

  // window[r][k] is the sample at row offset r - 2 and column offset k - 2
  function automatic int luma_interp(int window [6][6], int fx, int fy);
    int h [6];
    int v;
    int tap_x;
    int tap_y;
    int shift;
    bit corner;
    fx = fx & 3;
    fy = fy & 3;

    // the quarter-quarter positions average the half-half sample with the nearest integer sample
    corner = (fx & 1) != 0 && (fy & 1) != 0;
    tap_x = corner ? 2 : fx;
    tap_y = corner ? 2 : fy;
    for (int r = 0; r < 6; r++) begin
      h[r] = 0;
      for (int k = 0; k < 6; k++) h[r] += LUMA_TAPS[tap_x][k] * window[r][k];
    end
    v = 0;
    for (int r = 0; r < 6; r++) v += LUMA_TAPS[tap_y][r] * h[r];
    if (corner) return clip3(0, 255, (v + 64 * window[2 + int'(fy == 3)][2 + int'(fx == 3)] + 64) >>> 7);

    shift = LUMA_SHIFT[fx] + LUMA_SHIFT[fy];
    if (shift == 0) return v;
    return clip3(0, 255, (v + (1 <<< (shift - 1))) >>> shift);
  endfunction

  function automatic int chroma_interp(int c00, int c01, int c10, int c11, int gx, int gy);
    gx = gx & 7;
    gy = gy & 7;
    return ((8 - gx) * (8 - gy) * c00 + gx * (8 - gy) * c01 + (8 - gx) * gy * c10 + gx * gy * c11 + 32) >>> 6;
  endfunction

  // boundary strength

  function automatic int segment_strength(int segment, mb_info_t q_mb, mb_info_t p_mb, bit p_available,
                                          bit filter_off);
    bit outer;
    outer = segment == 0 || segment == 1 || segment == 4 || segment == 5;
    if (filter_off) return 0;
    if (outer && !p_available) return 0;
    if (!outer) p_mb = q_mb;
    if (q_mb.intra || p_mb.intra) return 2;
    if (!outer) return 0;
    for (int l = 0; l < 2; l++) begin
      if (p_mb.use_list[l] != q_mb.use_list[l]) return 1;
      if (q_mb.use_list[l]) begin
        if (p_mb.ref_idx[l] != q_mb.ref_idx[l]) return 1;
        if (abs_value(p_mb.mv_x[l] - q_mb.mv_x[l]) >= 4) return 1;
        if (abs_value(p_mb.mv_y[l] - q_mb.mv_y[l]) >= 4) return 1;
      end
    end
    return 0;
  endfunction

  // edge filter

  function automatic int chroma_qp(int qp);
    return qp <= 42 ? qp : CHROMA_QP[qp - 43];
  endfunction

  function automatic void edge_params(int qp_p, int qp_q, int alpha_offset, int beta_offset,
                                      output int alpha, output int beta, output int c);
    int qa;
    int ia;
    int ib;
    qa = (qp_p + qp_q + 1) >>> 1;
    ia = clip3(0, 63, qa + alpha_offset);
    ib = clip3(0, 63, qa + beta_offset);
    alpha = ALPHA[ia];
    beta = BETA[ib];
    c = CLIP[ia];
  endfunction

  function automatic edge_line_t edge_filter(bit chroma, int strength, int alpha, int beta, int c,
                                             edge_line_t line);
    edge_line_t result;
    int p2;
    int p1;
    int p0;
    int q0;
    int q1;
    int q2;
    int ap;
    int aq;
    int s;
    bit small_step;
    int d;
    int new_p0;
    int new_q0;
    result = line;
    p2 = int'(line.p2);
    p1 = int'(line.p1);
    p0 = int'(line.p0);
    q0 = int'(line.q0);
    q1 = int'(line.q1);
    q2 = int'(line.q2);
    if (strength <= 0) return result;
    if (abs_value(p0 - q0) >= alpha || abs_value(p1 - p0) >= beta || abs_value(q1 - q0) >= beta) return result;
    ap = abs_value(p2 - p0);
    aq = abs_value(q2 - q0);

    // strength 2 reads p2 and q2 only for its choice, and chroma keeps p1 and q1
    if (strength >= 2) begin
      s = p0 + q0 + 2;
      small_step = abs_value(p0 - q0) < (alpha >>> 2) + 2;
      if (ap < beta && small_step) begin
        result.p0 = 8'((p1 + p0 + s) >>> 2);
        if (!chroma) result.p1 = 8'((2 * p1 + s) >>> 2);
      end else begin
        result.p0 = 8'((2 * p1 + s) >>> 2);
      end
      if (aq < beta && small_step) begin
        result.q0 = 8'((q1 + q0 + s) >>> 2);
        if (!chroma) result.q1 = 8'((2 * q1 + s) >>> 2);
      end else begin
        result.q0 = 8'((2 * q1 + s) >>> 2);
      end
      return result;
    end

    d = clip3(-c, c, (3 * (q0 - p0) + p1 - q1 + 4) >>> 3);
    new_p0 = clip3(0, 255, p0 + d);
    new_q0 = clip3(0, 255, q0 - d);
    result.p0 = 8'(new_p0);
    result.q0 = 8'(new_q0);
    if (chroma) return result;
    if (ap < beta) result.p1 = 8'(clip3(0, 255, p1 + clip3(-c, c, (3 * (new_p0 - p1) + p2 - new_q0 + 4) >>> 3)));
    if (aq < beta) result.q1 = 8'(clip3(0, 255, q1 - clip3(-c, c, (3 * (q1 - new_q0) + new_p0 - q2 + 4) >>> 3)));
    return result;
  endfunction

  // reference content

  function automatic int unsigned hash32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int fold_level(int unsigned level);
    int unsigned wrapped;
    wrapped = level & 511;
    return 32 + int'(((wrapped < 256 ? wrapped : 511 - wrapped) * 3) >> 2);
  endfunction

  function automatic int unsigned plane_key(int seed, int list, int ref_idx, int comp);
    return hash32(seed * 16 + (list & 1) * 8 + (ref_idx & 1) * 4 + comp);
  endfunction

  // The plane is a folded gradient cut into 32x16 regions. A region is flat (1 in 8), carries a
  // strong step (1 in 8), is rough (1 in 8) or is smooth with steps of 0 to 3. Samples stay within
  // 25 to 231.
  function automatic int plane_sample(int unsigned plane, int plane_width, int plane_height, int x, int y);
    int unsigned column;
    int unsigned row;
    int unsigned slope_x;
    int unsigned slope_y;
    int unsigned offset_x;
    int unsigned offset_y;
    int unsigned region_x;
    int unsigned region_y;
    int unsigned region;
    int unsigned noise;
    int unsigned split;
    int unsigned position;
    int level;
    int step;
    column = x < 0 ? 0 : x >= plane_width ? plane_width - 1 : x;
    row = y < 0 ? 0 : y >= plane_height ? plane_height - 1 : y;

    // negative slopes wrap around, which the fold ignores because it keeps only the low bits
    slope_x = (plane & 15) - 8;
    slope_y = ((plane >> 4) & 15) - 8;
    offset_x = (plane >> 16) & 31;
    offset_y = (plane >> 21) & 15;
    region_x = (column + offset_x) >> 5;
    region_y = (row + offset_y) >> 4;
    region = (plane ^ (region_x * 32'h9e3779b1) ^ (region_y * 32'h85ebca6b)) * 32'h7feb352d;
    region = region ^ (region >> 15);

    if (region >> 29 == 0) begin
      return fold_level(((plane >> 7) & 510) + ((region_x * 32 * slope_x + region_y * 16 * slope_y) >> 3));
    end

    level = fold_level(((plane >> 7) & 510) + ((column * slope_x + row * slope_y) >> 3));
    noise = ((column * 32'h27d4eb2f) ^ (row * 32'h165667b1) ^ plane) * 32'h846ca68b;
    if (region >> 29 == 2) level += int'(noise >> 28) - 7;
    else level += int'(noise >> 30);

    if (region >> 29 == 1) begin
      split = 4 + (region & 7);
      position = region[8] ? (row + offset_y) & 15 : ((column + offset_x) & 31) >> 1;
      step = 40 + int'((region >> 9) & 63);
      if (position >= split) level = level < 128 ? level + step : level - step;
    end
    return level;
  endfunction

  function automatic byte unsigned ref_sample(int seed, int list, int ref_idx, int comp, int x, int y,
                                              field_cfg_t cfg);
    int shift;
    shift = comp == 0 ? 4 : 3;
    return byte'(plane_sample(plane_key(seed, list, ref_idx, comp), cfg.width << shift, cfg.height << shift, x, y));
  endfunction

  // One vector in eight is not valid. Most are small, one in eight sits at the 12-bit limits and
  // one in eight spans the whole range, so that scaling saturates now and then.
  function automatic logic [30:0] colocated(int seed, int x, int y);
    int unsigned h;
    int unsigned g;
    int vx;
    int vy;
    int distance;
    h = hash32(int'(seed) * 32'h632be5ab ^ (x * 32'h9e3779b1) ^ (y * 32'h7f4a7c15) ^ 32'h5bd1e995);
    g = hash32(h ^ 32'h1b873593);
    distance = 1 + int'((h >> 4) % 31);
    case ((h >> 9) & 7)
      0: begin
        vx = g[0] ? 2047 : -2048;
        vy = g[1] ? 2047 : -2048;
      end
      1: begin
        vx = sign_extend(int'(g & 32'hfff), 12);
        vy = sign_extend(int'((g >> 12) & 32'hfff), 12);
      end
      default: begin
        vx = int'(g & 127) - 64;
        vy = int'((g >> 8) & 63) - 32;
      end
    endcase
    return {(h & 7) != 0, h[3], 5'(distance), 12'(vy), 12'(vx)};
  endfunction

  function automatic logic [127:0] tile_reply_beat(int seed, logic [47:0] request, int k, field_cfg_t cfg);
    logic [127:0] beat;
    int list;
    int ref_idx;
    int c0;
    int r0;
    int comp;
    int row;
    int column;
    int shift;
    int unsigned plane;
    beat = '0;

    if (request[47:46] == 2'd3) begin
      if (k == 0) beat[30:0] = colocated(seed, int'(request[44:38]), int'(request[37:32]));
      return beat;
    end
    if (request[47:46] != 2'd0 || k < 0 || k > 59) return beat;

    list = int'(request[45]);
    ref_idx = int'(request[44]);
    c0 = sign_extend(int'(request[43:31]), 13);
    r0 = sign_extend(int'(request[30:19]), 12);
    if (k < 42) begin
      comp = 0;
      row = r0 + (k >>> 1);
      column = c0 + 16 * (k & 1);
    end else begin
      comp = k < 51 ? 1 : 2;
      row = ((r0 + 2) >>> 1) + (k < 51 ? k - 42 : k - 51);
      column = (c0 + 2) >>> 1;
    end
    plane = plane_key(seed, list, ref_idx, comp);
    shift = comp == 0 ? 4 : 3;
    for (int s = 0; s < 16; s++) begin
      beat[8 * s +: 8] = 8'(plane_sample(plane, cfg.width << shift, cfg.height << shift, column + s, row));
    end
    return beat;
  endfunction

  // The spare upper bits of each residual field carry a running count to show that they are ignored.
  function automatic int header_beats(mb_t mb, output logic [63:0] beats [98]);
    for (int b = 0; b < 98; b++) beats[b] = '0;
    beats[0][2:0] = 3'(mb.kind);
    beats[0][8:3] = 6'(mb.qp);
    beats[0][12:9] = mb.cbp;
    beats[0][13] = mb.ref_idx[0];
    beats[0][14] = mb.ref_idx[1];
    beats[0][15] = mb.field_start;
    beats[1] = {16'(mb.mvd_y[1]), 16'(mb.mvd_x[1]), 16'(mb.mvd_y[0]), 16'(mb.mvd_x[0])};
    if (!has_residual(mb.kind)) return 2;

    for (int b = 0; b < 96; b++) begin
      for (int s = 0; s < 4; s++) beats[2 + b][16 * s +: 16] = {4'(4 * b + s), 12'(mb.res[4 * b + s])};
    end
    return 98;
  endfunction

  class vdec_model;
    logic [47:0]  tile_reads [$];
    logic [47:0]  col_reads [$];
    logic [47:0]  vector_stores [$];
    logic [47:0]  boundary_stores [$];
    logic [127:0] pix_data [$];
    bit           pix_last [$];

    local int         data_seed;
    local field_cfg_t field;
    local bit         in_field;
    local int         mb_x;
    local int         mb_y;
    local mb_info_t   row_info [2][120];

    // luma rows are kept modulo 32 and chroma rows modulo 16, which covers the current and upper
    // macroblock rows
    local byte unsigned luma [32][1920];
    local byte unsigned chroma [2][16][960];

    local int tile_luma [21][32];
    local int tile_chroma [2][9][16];
    local int pred [2][384];
    local int recon [384];

    function new(int seed);
      data_seed = seed;
      in_field = 0;
    endfunction

    function void start_field(field_cfg_t cfg);
      field = cfg;
      in_field = 0;
      mb_x = 0;
      mb_y = 0;
    endfunction

    function void push_mb(mb_t mb);
      int kind;
      mb_info_t cur;
      mb_info_t left;
      mb_info_t top;
      logic [127:0] col_beat;
      int strength [8];

      if (mb.field_start || !in_field) begin
        mb_x = 0;
        mb_y = 0;
        in_field = 1;
      end else begin
        mb_x++;
        if (mb_x >= field.width) begin
          mb_x = 0;
          mb_y++;
        end
      end

      kind = mb.kind & 7;
      cur.intra = is_intra(kind);
      cur.qp = mb.qp & 63;
      cur.use_list = 2'b00;
      cur.ref_idx = 2'b00;
      for (int l = 0; l < 2; l++) begin
        cur.mv_x[l] = 0;
        cur.mv_y[l] = 0;
      end

      // vectors
      case (kind)
        P_INTER, P_SKIP, B_BI: begin
          cur.use_list = kind == B_BI ? 2'b11 : 2'b01;
          cur.ref_idx = kind == P_SKIP ? 2'b00 : mb.ref_idx & cur.use_list;
          for (int l = 0; l < 2; l++) begin
            if (cur.use_list[l]) begin
              predict(l, int'(cur.ref_idx[l]), kind == P_SKIP, cur.mv_x[l], cur.mv_y[l]);
              if (kind != P_SKIP) begin
                cur.mv_x[l] = sat12(cur.mv_x[l] + sign_extend(mb.mvd_x[l], 16));
                cur.mv_y[l] = sat12(cur.mv_y[l] + sign_extend(mb.mvd_y[l], 16));
              end
            end
          end
        end
        B_DIRECT, B_SKIP: begin
          cur.use_list = 2'b11;
          col_reads.push_back({2'd3, 1'b0, 7'(mb_x), 6'(mb_y), 32'd0});
          col_beat = tile_reply_beat(data_seed, col_reads[$], 0, field);
          for (int l = 0; l < 2; l++) begin
            if (col_beat[30]) direct_vector(col_beat[30:0], l, field, cur.mv_x[l], cur.mv_y[l]);
            else predict(l, 0, 1'b0, cur.mv_x[l], cur.mv_y[l]);
          end
        end
        default: ;
      endcase

      for (int l = 0; l < 2; l++) begin
        if (cur.use_list[l]) begin
          vector_stores.push_back({2'd1, 1'(l), 7'(mb_x), 6'(mb_y), 1'b1, field.par[l][cur.ref_idx[l]],
                                   5'(field.\dist [l][cur.ref_idx[l]]), 1'b0, 12'(cur.mv_y[l]), 12'(cur.mv_x[l])});
        end else begin
          vector_stores.push_back({2'd1, 1'(l), 7'(mb_x), 6'(mb_y), 32'd0});
        end
      end

      // prediction and reconstruction
      for (int l = 0; l < 2; l++) begin
        if (cur.use_list[l]) predict_samples(l, int'(cur.ref_idx[l]), cur.mv_x[l], cur.mv_y[l]);
      end
      for (int i = 0; i < 384; i++) begin
        int p;
        int res;
        case (cur.use_list)
          2'b01: p = pred[0][i];
          2'b11: p = (pred[0][i] + pred[1][i] + 1) >>> 1;
          default: p = 0;
        endcase
        res = has_residual(kind) ? sign_extend(mb.res[i], 12) : 0;
        recon[i] = clip3(0, 255, p + res);
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) luma[(16 * mb_y + i) & 31][16 * mb_x + j] = byte'(recon[16 * i + j]);
      end
      for (int comp = 0; comp < 2; comp++) begin
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            chroma[comp][(8 * mb_y + i) & 15][8 * mb_x + j] = byte'(recon[256 + 64 * comp + 8 * i + j]);
          end
        end
      end
      push_boundary_store();

      // strengths
      if (mb_x > 0) left = row_info[mb_y & 1][mb_x - 1];
      else left = cur;
      if (mb_y > 0) top = row_info[(mb_y - 1) & 1][mb_x];
      else top = cur;
      for (int s = 0; s < 4; s++) strength[s] = segment_strength(s, cur, left, mb_x > 0, field.filter_off);
      for (int s = 4; s < 8; s++) strength[s] = segment_strength(s, cur, top, mb_y > 0, field.filter_off);
      row_info[mb_y & 1][mb_x] = cur;

      filter_macroblock(strength, cur.qp, left.qp, top.qp);

      // messages
      if (mb_x > 0) push_message(mb_x - 1, mb_y);
      if (mb_x == field.width - 1) push_message(mb_x, mb_y);
      if (mb_x == field.width - 1 && mb_y == field.height - 1) in_field = 0;
    endfunction

    local function void predict(int list, int ref_idx, bit skip, output int mv_x, output int mv_y);
      mb_info_t neighbor [3];
      bit available [3];
      bit usable [3];
      int cand_x [3];
      int cand_y [3];
      int usable_count;
      int up;
      up = (mb_y - 1) & 1;
      available[0] = mb_x > 0;
      available[1] = mb_y > 0;
      available[2] = mb_y > 0 && mb_x < field.width - 1;
      if (available[0]) neighbor[0] = row_info[mb_y & 1][mb_x - 1];
      if (available[1]) neighbor[1] = row_info[up][mb_x];
      if (available[2]) begin
        neighbor[2] = row_info[up][mb_x + 1];
      end else begin
        available[2] = mb_y > 0 && mb_x > 0;
        if (available[2]) neighbor[2] = row_info[up][mb_x - 1];
      end

      mv_x = 0;
      mv_y = 0;

      // skip prediction is zero at the field's left or top edge and beside a still list-0 neighbor
      if (skip) begin
        if (!available[0] || !available[1]) return;
        for (int n = 0; n < 2; n++) begin
          if (neighbor[n].use_list[0] && neighbor[n].ref_idx[0] == 1'b0 && neighbor[n].mv_x[0] == 0 &&
              neighbor[n].mv_y[0] == 0) return;
        end
      end

      // candidates
      usable_count = 0;
      for (int n = 0; n < 3; n++) begin
        int nb_ref;
        cand_x[n] = 0;
        cand_y[n] = 0;
        usable[n] = available[n] && !neighbor[n].intra && neighbor[n].use_list[list];
        if (usable[n]) begin
          nb_ref = int'(neighbor[n].ref_idx[list]);
          scale_vector(neighbor[n].mv_x[list], neighbor[n].mv_y[list], field.\dist [list][nb_ref],
                       field.par[list][nb_ref], field.\dist [list][ref_idx], field.par[list][ref_idx], field.parity,
                       cand_x[n], cand_y[n]);
          usable_count++;
        end
      end

      // a lone usable candidate is the neighbor's vector as stored
      if (usable_count == 1) begin
        for (int n = 0; n < 3; n++) begin
          if (usable[n]) begin
            mv_x = neighbor[n].mv_x[list];
            mv_y = neighbor[n].mv_y[list];
          end
        end
        return;
      end
      median_candidate(cand_x[0], cand_y[0], cand_x[1], cand_y[1], cand_x[2], cand_y[2], mv_x, mv_y);
    endfunction

    local function void predict_samples(int list, int ref_idx, int mv_x, int mv_y);
      logic [47:0] request;
      logic [127:0] beat;
      int ix;
      int iy;

      ix = 16 * mb_x + (mv_x >>> 2);
      iy = 16 * mb_y + (mv_y >>> 2);
      request = {2'd0, 1'(list), 1'(ref_idx), 13'(ix - 2), 12'(iy - 2), 19'd0};
      tile_reads.push_back(request);

      for (int k = 0; k < 60; k++) begin
        beat = tile_reply_beat(data_seed, request, k, field);
        for (int s = 0; s < 16; s++) begin
          if (k < 42) tile_luma[k >>> 1][16 * (k & 1) + s] = int'(beat[8 * s +: 8]);
          else if (k < 51) tile_chroma[0][k - 42][s] = int'(beat[8 * s +: 8]);
          else tile_chroma[1][k - 51][s] = int'(beat[8 * s +: 8]);
        end
      end

      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) pred[list][16 * i + j] = tile_luma_sample(i, j, mv_x & 3, mv_y & 3);
      end
      for (int comp = 0; comp < 2; comp++) begin
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            pred[list][256 + 64 * comp + 8 * i + j] = chroma_interp(
                tile_chroma[comp][i][j], tile_chroma[comp][i][j + 1],
                tile_chroma[comp][i + 1][j], tile_chroma[comp][i + 1][j + 1], mv_x & 7, mv_y & 7);
          end
        end
      end
    endfunction

    // A method is built out of line, where the package function would be inlined 256 times into the
    // unrolled loop and slow the build of every bench that uses the model.
    local function int tile_luma_sample(int i, int j, int fx, int fy);
      int window [6][6];
      for (int r = 0; r < 6; r++) begin
        for (int k = 0; k < 6; k++) window[r][k] = tile_luma[i + r][j + k];
      end
      return luma_interp(window, fx, fy);
    endfunction

    local function void push_boundary_store();
      int sample [4];
      for (int b = 0; b < 16; b++) begin
        for (int s = 0; s < 4; s++) begin
          if (b < 4) sample[s] = recon[16 * 15 + 4 * b + s];
          else if (b < 8) sample[s] = recon[256 + 64 * ((b - 4) >>> 1) + 8 * 7 + 4 * (b & 1) + s];
          else if (b < 12) sample[s] = recon[16 * (4 * (b - 8) + s) + 15];
          else sample[s] = recon[256 + 64 * ((b - 12) >>> 1) + 8 * (4 * (b & 1) + s) + 7];
        end
        boundary_stores.push_back({2'd2, 4'(b), 3'd0, 7'(mb_x), 8'(sample[3]), 8'(sample[2]), 8'(sample[1]),
                                   8'(sample[0])});
      end
    endfunction

    // one line of six samples starting at p2, stepping by (row_step, column_step)
    local function void filter_luma_line(int row, int column, int row_step, int column_step, int strength,
                                         int alpha, int beta, int c);
      edge_line_t line;
      line.p2 = luma[row & 31][column];
      line.p1 = luma[(row + row_step) & 31][column + column_step];
      line.p0 = luma[(row + 2 * row_step) & 31][column + 2 * column_step];
      line.q0 = luma[(row + 3 * row_step) & 31][column + 3 * column_step];
      line.q1 = luma[(row + 4 * row_step) & 31][column + 4 * column_step];
      line.q2 = luma[(row + 5 * row_step) & 31][column + 5 * column_step];
      line = edge_filter(1'b0, strength, alpha, beta, c, line);
      luma[(row + row_step) & 31][column + column_step] = line.p1;
      luma[(row + 2 * row_step) & 31][column + 2 * column_step] = line.p0;
      luma[(row + 3 * row_step) & 31][column + 3 * column_step] = line.q0;
      luma[(row + 4 * row_step) & 31][column + 4 * column_step] = line.q1;
    endfunction

    local function void filter_chroma_line(int comp, int row, int column, int row_step, int column_step,
                                           int strength, int alpha, int beta, int c);
      edge_line_t line;
      line.p2 = chroma[comp][row & 15][column];
      line.p1 = chroma[comp][(row + row_step) & 15][column + column_step];
      line.p0 = chroma[comp][(row + 2 * row_step) & 15][column + 2 * column_step];
      line.q0 = chroma[comp][(row + 3 * row_step) & 15][column + 3 * column_step];
      line.q1 = chroma[comp][(row + 4 * row_step) & 15][column + 4 * column_step];
      line.q2 = chroma[comp][(row + 5 * row_step) & 15][column + 5 * column_step];
      line = edge_filter(1'b1, strength, alpha, beta, c, line);
      chroma[comp][(row + 2 * row_step) & 15][column + 2 * column_step] = line.p0;
      chroma[comp][(row + 3 * row_step) & 15][column + 3 * column_step] = line.q0;
    endfunction

    local function void filter_macroblock(int strength [8], int qp, int qp_left, int qp_top);
      int alpha [3];
      int beta [3];
      int c [3];
      int chroma_alpha [2];
      int chroma_beta [2];
      int chroma_c [2];
      int luma_row;
      int luma_column;
      int chroma_row;
      int chroma_column;
      int s;

      // parameters of the left, inner and top edges
      edge_params(qp_left, qp, field.alpha_offset, field.beta_offset, alpha[0], beta[0], c[0]);
      edge_params(qp, qp, field.alpha_offset, field.beta_offset, alpha[1], beta[1], c[1]);
      edge_params(qp_top, qp, field.alpha_offset, field.beta_offset, alpha[2], beta[2], c[2]);
      edge_params(chroma_qp(qp_left), chroma_qp(qp), field.alpha_offset, field.beta_offset, chroma_alpha[0],
                  chroma_beta[0], chroma_c[0]);
      edge_params(chroma_qp(qp_top), chroma_qp(qp), field.alpha_offset, field.beta_offset, chroma_alpha[1],
                  chroma_beta[1], chroma_c[1]);
      luma_row = 16 * mb_y;
      luma_column = 16 * mb_x;
      chroma_row = 8 * mb_y;
      chroma_column = 8 * mb_x;

      // luma left and inner vertical
      for (int i = 0; i < 16; i++) begin
        s = i < 8 ? 0 : 1;
        if (strength[s] > 0) begin
          filter_luma_line(luma_row + i, luma_column - 3, 0, 1, strength[s], alpha[0], beta[0], c[0]);
        end
      end
      for (int i = 0; i < 16; i++) begin
        s = i < 8 ? 2 : 3;
        if (strength[s] > 0) begin
          filter_luma_line(luma_row + i, luma_column + 5, 0, 1, strength[s], alpha[1], beta[1], c[1]);
        end
      end

      // luma top and inner horizontal
      for (int j = 0; j < 16; j++) begin
        s = j < 8 ? 4 : 5;
        if (strength[s] > 0) begin
          filter_luma_line(luma_row - 3, luma_column + j, 1, 0, strength[s], alpha[2], beta[2], c[2]);
        end
      end
      for (int j = 0; j < 16; j++) begin
        s = j < 8 ? 6 : 7;
        if (strength[s] > 0) begin
          filter_luma_line(luma_row + 5, luma_column + j, 1, 0, strength[s], alpha[1], beta[1], c[1]);
        end
      end

      // chroma left and top, Cb then Cr
      for (int comp = 0; comp < 2; comp++) begin
        for (int i = 0; i < 8; i++) begin
          s = i < 4 ? 0 : 1;
          if (strength[s] > 0) begin
            filter_chroma_line(comp, chroma_row + i, chroma_column - 3, 0, 1, strength[s], chroma_alpha[0],
                               chroma_beta[0], chroma_c[0]);
          end
        end
        for (int j = 0; j < 8; j++) begin
          s = j < 4 ? 4 : 5;
          if (strength[s] > 0) begin
            filter_chroma_line(comp, chroma_row - 3, chroma_column + j, 1, 0, strength[s], chroma_alpha[1],
                               chroma_beta[1], chroma_c[1]);
          end
        end
      end
    endfunction

    local function void push_message(int x, int y);
      int luma_first;
      int luma_last;
      int chroma_first;
      int chroma_last;
      logic [127:0] beat;

      luma_first = y > 0 ? 16 * y - 2 : 0;
      luma_last = y == field.height - 1 ? 16 * y + 15 : 16 * y + 13;
      chroma_first = y > 0 ? 8 * y - 2 : 0;
      chroma_last = y == field.height - 1 ? 8 * y + 7 : 8 * y + 5;

      for (int r = luma_first; r <= luma_last; r++) begin
        for (int s = 0; s < 16; s++) beat[8 * s +: 8] = luma[r & 31][16 * x + s];
        pix_data.push_back(beat);
        pix_last.push_back(1'b0);
      end
      for (int comp = 0; comp < 2; comp++) begin
        for (int r = chroma_first; r <= chroma_last; r += 2) begin
          for (int s = 0; s < 8; s++) begin
            beat[8 * s +: 8] = chroma[comp][r & 15][8 * x + s];
            beat[64 + 8 * s +: 8] = chroma[comp][(r + 1) & 15][8 * x + s];
          end
          pix_data.push_back(beat);
          pix_last.push_back(1'b0);
        end
      end
      pix_last[$] = 1'b1;
    endfunction
  endclass

endpackage
