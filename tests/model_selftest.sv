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

  // A, B, C and the chosen candidate
  localparam int MEDIAN_CASES [7][8] = '{
    // VAB 16, VBC 20, VCA 36: median VBC, so A
    '{   16,    0,    0,     0,  0, 20,    16,    0},
    // VAB 10, VBC 2, VCA 12: median VAB, so C
    '{    0,    0,   10,     0, 12,  0,    12,    0},
    // VAB 2, VBC 9 + 1 = 10, VCA 8: median VCA, so B
    '{    0,    0,    1,     1, -8,  0,     1,    1},
    // VAB 4, VBC 4, VCA 8: VAB is tested first, so C
    '{    0,    0,    4,     0,  8,  0,     8,    0},
    // VAB 2, VBC 1 + 10 = 11, VCA 1 + 10 = 11: VBC before VCA, so A
    '{    3,   -3,    5,    -3,  4,  7,     3,   -3},
    '{    0,    0,    0,     0,  0,  0,     0,    0},
    // VAB 8190, VBC 4095, VCA 4095: median 4095 = VBC, so A
    '{-2048, 2047, 2047, -2048,  0,  0, -2048, 2047}
  };

  // n, dc, dt and sign(n) (((16384 / dc) (1 + |n| dt) - 1) >> 14)
  localparam int DIRECT_SCALE_CASES [11][4] = '{
    // 5461 x 8 - 1 = 43687, >> 14 = 2
    '{    1,  3,  7,      2},
    // 5461 x 701 - 1 = 3828160, >> 14 = 233 (rounded 512 / dc scaling gives 232)
    '{  100,  3,  7,    233},
    '{ -100,  3,  7,   -233},
    // 8192 x 4 - 1 = 32767, >> 14 = 1 (rounded 512 / dc scaling gives 2)
    '{    3,  2,  1,      1},
    // 2340 x 49 - 1 = 114659, >> 14 = 6 (rounded 512 / dc scaling gives 7)
    '{    6,  7,  8,      6},
    // 528 x 962 - 1 = 507935, >> 14 = 31 (rounded 512 / dc scaling gives 30)
    '{   31, 31, 31,     31},
    // 3276 - 1 = 3275, >> 14 = 0
    '{    0,  5,  9,      0},
    // 528 x 6 - 1 = 3167, >> 14 = 0
    '{    5, 31,  1,      0},
    // 16384 x 63458 - 1, >> 14 = 63457
    '{ 2047,  1, 31,  63457},
    // 16384 x 63551 - 1, >> 14 = 63550
    '{-2050,  1, 31, -63550},
    // 5461 x 14330 - 1 = 78256129, >> 14 = 4776
    '{ 2047,  3,  7,   4776}
  };

  // valid, col x, col y, dc, pcol, then list 0 and list 1 with DIST 7 and 3, PAR 0 and 1
  localparam int DIRECT_CASES [5][9] = '{
    // n (10, -4): x (5461 x 71 - 1) >> 14 = 23 and (5461 x 31 - 1) >> 14 = 10,
    // y (5461 x 29 - 1) >> 14 = 9 and (5461 x 13 - 1) >> 14 = 4, then 4 - 2
    '{1,    10,   -6, 3, 1,    23,    -9,   -10,     2},
    '{0,    10,   -6, 2, 1,     0,     0,     0,     0},
    // x 14336 and 6144, y 14329 and 6141, all saturated
    '{1, -2048, 2047, 1, 0, -2048,  2047,  2047, -2048},
    // n (6, 0): x (2340 x 43 - 1) >> 14 = 6 and (2340 x 19 - 1) >> 14 = 2, list 1 y 0 - 2
    '{1,     6,    0, 7, 0,     6,     0,    -2,    -2},
    // n (-3, 1): x (8192 x 22 - 1) >> 14 = 10 and (8192 x 10 - 1) >> 14 = 4,
    // y (8192 x 8 - 1) >> 14 = 3 and (8192 x 4 - 1) >> 14 = 1, then -1 - 2
    '{1,    -3,   -1, 2, 1,   -10,     3,     4,    -3}
  };

  // window 0 is ROWS[r] + COLUMNS[k], so HALF, QL and QR give 311, 3280 and 6398 over the columns and 228, 3032
  // and 3808 over the rows
  localparam int LUMA_ROWS [6] = '{8, 0, 20, 32, 32, 40};
  localparam int LUMA_COLUMNS [6] = '{16, 0, 11, 64, 64, 80};

  // window, fx, fy, sample
  localparam int LUMA_CASES [26][4] = '{
    '{0, 0, 0,  31},
    // (128 x 20 + 3280 + 64) >> 7
    '{0, 1, 0,  46},
    // (8 x 20 + 311 + 4) >> 3
    '{0, 2, 0,  59},
    // (128 x 20 + 6398 + 64) >> 7
    '{0, 3, 0,  70},
    // (128 x 11 + 3032 + 64) >> 7
    '{0, 0, 1,  35},
    // (8 x 11 + 228 + 4) >> 3
    '{0, 0, 2,  40},
    // (128 x 11 + 3808 + 64) >> 7
    '{0, 0, 3,  41},
    // (8 x 228 + 8 x 311 + 32) >> 6 = 4344 >> 6
    '{0, 2, 2,  67},
    // (8 x 3032 + 128 x 311 + 512) >> 10 = 64576 >> 10
    '{0, 2, 1,  63},
    // (8 x 3808 + 128 x 311 + 512) >> 10 = 70784 >> 10
    '{0, 2, 3,  69},
    // (128 x 228 + 8 x 3280 + 512) >> 10 = 55936 >> 10
    '{0, 1, 2,  54},
    // (128 x 228 + 8 x 6398 + 512) >> 10 = 80880 >> 10
    '{0, 3, 2,  78},
    // (4312 + 64 x W[2][2] 31 + 64) >> 7 = 6360 >> 7
    '{0, 1, 1,  49},
    // (4312 + 64 x W[2][3] 84 + 64) >> 7 = 9752 >> 7
    '{0, 3, 1,  76},
    // (4312 + 64 x W[3][2] 43 + 64) >> 7 = 7128 >> 7
    '{0, 1, 3,  55},
    // (4312 + 64 x W[3][3] 96 + 64) >> 7 = 10520 >> 7
    '{0, 3, 3,  82},
    // (42 x 255 - 7 x 255 + 64) >> 7 = 8989 >> 7 (the four-tap -1 7 3 -1 filter gives 64)
    '{1, 1, 0,  70},
    // (5 x 255 - 255 + 4) >> 3
    '{1, 2, 0, 128},
    // (96 x 255 - 2 x 255 - 255 + 64) >> 7 = 23779 >> 7
    '{1, 3, 0, 185},
    '{2, 0, 1,  70},
    // (10 x 255 + 4) >> 3 = 319
    '{3, 2, 0, 255},
    // (8 x 138 x 255 + 512) >> 10 = 275
    '{3, 1, 2, 255},
    // (-2 x 255 + 4) >> 3 = -64
    '{4, 2, 0,   0},
    // (8 x -510 + 32) >> 6 = -64
    '{4, 2, 2,   0},
    // (-4080 + 64 x 0 + 64) >> 7 = -32
    '{4, 3, 3,   0},
    '{5, 0, 0,  77}
  };

  localparam int CHROMA_CASES [4][7] = '{
    '{ 10,  20, 30, 40, 4, 4, 25},
    '{ 10,  20, 30, 40, 0, 0, 10},
    '{ 10,  20, 30, 40, 7, 0, 19},
    '{100, 200, 50,  0, 3, 5, 71}
  };

  localparam int PARAM_CASES [8][7] = '{
    '{30, 33,   0,   0, 22,  6, 2},
    '{62, 62,   5,   5, 64, 27, 9},
    '{ 0,  1, -16, -16,  0,  0, 0},
    '{40, 40,   0,   0, 35,  9, 3},
    '{20, 21,   3,  -2, 10,  3, 1},
    '{16, 16,   0,  15,  4,  6, 1},
    '{15, 15,   0,   0,  3,  2, 0},
    '{45, 44,   0,   1, 39, 13, 4}
  };

  // chroma edges at quantisers p and q and offsets: QPC 44 and 44 give index 44, where the luma average is 46;
  // QPC 42 and 51 give 47, where the luma average is 53
  localparam int CHROMA_PARAM_CASES [5][7] = '{
    '{46, 46, 0, 0, 39, 11, 3},
    '{42, 63, 0, 0, 44, 14, 4},
    '{63, 63, 0, 0, 52, 18, 6},
    '{43, 40, 0, 0, 36, 10, 3},
    '{30, 33, 0, 0, 22,  6, 2}
  };

  // the first and last index of each CLIP value
  localparam int CLIP_STEPS [19][2] = '{
    '{ 0, 0}, '{15, 0}, '{16, 1}, '{29, 1}, '{30, 2}, '{37, 2}, '{38, 3}, '{44, 3}, '{45, 4}, '{47, 4},
    '{48, 5}, '{50, 5}, '{51, 6}, '{53, 6}, '{54, 7}, '{57, 7}, '{58, 8}, '{60, 8}, '{61, 9}
  };

  // chroma, strength, alpha, beta, c, the line p2 to q2, then the filtered line
  localparam int FILTER_CASES [24][17] = '{
    // s 246, P0 (110 + 120 + 246) >> 2 = 119, Q0 (126 + 124 + 246) >> 2 = 124
    '{1, 2, 20, 11, 0, 118, 110, 120, 124, 126, 125, 118, 110, 119, 124, 126, 125},
    // ap 20: P0 (2 x 110 + 246) >> 2 = 116
    '{1, 2, 20, 11, 0, 100, 110, 120, 124, 126, 125, 100, 110, 116, 124, 126, 125},
    // d (12 + 100 - 104 + 4) >> 3 = 1, P1 + ((3 + 110 - 103 + 4) >> 3 = 1), Q1 - ((3 + 101 - 104 + 4) >> 3 = 0)
    '{0, 1, 20, 20, 1, 110, 100, 100, 104, 104, 104, 110, 101, 101, 103, 104, 104},
    // P1 + ((3 + 90 - 103 + 4) >> 3 = -1)
    '{0, 1, 20, 20, 1,  90, 100, 100, 104, 104, 104,  90,  99, 101, 103, 104, 104},
    // s 214: P0 (102 + 104 + 214) >> 2 = 105, P1 (204 + 214) >> 2 = 104,
    // Q0 (110 + 108 + 214) >> 2 = 108, Q1 (220 + 214) >> 2 = 108
    '{0, 2, 40, 10, 0, 100, 102, 104, 108, 110, 112, 100, 104, 105, 108, 108, 112},
    // ap 24: P0 (2 x 102 + 214) >> 2 = 104
    '{0, 2, 40, 10, 0,  80, 102, 104, 108, 110, 112,  80, 102, 104, 108, 108, 112},
    // |p0 - q0| 8 is not below 20 / 4 + 2, s 210: P0 (200 + 210) >> 2 = 102, Q0 (216 + 210) >> 2 = 106
    '{0, 2, 20, 10, 0, 100, 100, 100, 108, 108, 108, 100, 100, 102, 106, 108, 108},
    '{0, 2, 40, 10, 0, 100,  90, 104, 108, 110, 112, 100,  90, 104, 108, 110, 112},
    '{0, 0, 40, 10, 2, 100, 102, 104, 108, 110, 112, 100, 102, 104, 108, 110, 112},
    '{0, 1,  4, 10, 2, 100, 102, 104, 108, 110, 112, 100, 102, 104, 108, 110, 112},
    // d (30 + 4) >> 3 = 4, clipped to 2
    '{1, 1, 20, 20, 2, 100, 100, 100, 110, 110, 110, 100, 100, 102, 108, 110, 110},
    // d (-12 + 4) >> 3 = -1, P1 + ((-3 + 3 + 4) >> 3), Q1 - ((-3 + 3 + 4) >> 3)
    '{0, 1, 20, 20, 2, 104, 104, 104, 100, 100, 100, 104, 104, 103, 101, 100, 100},
    // ap 20, aq 24: P0 (220 + 246) >> 2 = 116, Q0 (244 + 246) >> 2 = 122
    '{1, 2, 20, 11, 0, 100, 110, 120, 124, 122, 100, 100, 110, 116, 122, 122, 100},
    // Q0 (130 + 124 + 246) >> 2 = 125
    '{1, 2, 20, 11, 0, 118, 110, 120, 124, 130, 125, 118, 110, 119, 125, 130, 125},
    // aq 24: Q0 (244 + 246) >> 2 = 122
    '{1, 2, 20, 11, 0, 118, 110, 120, 124, 122, 100, 118, 110, 119, 122, 122, 100},
    // P1 + ((6 + 100 - 108 + 4) >> 3 = 0), Q1 - ((6 + 102 - 110 + 4) >> 3 = 0)
    '{0, 1, 20, 20, 2, 100, 100, 100, 110, 110, 110, 100, 100, 102, 108, 110, 110},
    // chroma with ap 2 but |p0 - q0| 8 not below 7, s 250: P0 (220 + 250) >> 2 = 117, Q0 (252 + 250) >> 2 = 125
    '{1, 2, 20, 11, 0, 118, 110, 120, 128, 126, 125, 118, 110, 117, 125, 126, 125},
    // aq 22, s 214: P0 105, P1 104, Q0 (226 + 214) >> 2 = 110
    '{0, 2, 40, 10, 0, 100, 102, 104, 108, 113, 130, 100, 104, 105, 110, 113, 130},
    // qa 16, CLIP[16] 1: d (9 + 4) >> 3 = 1, P1 + ((3 + 126 - 128 + 4) >> 3 = 0), Q1 - ((3 + 127 - 129 + 4) >> 3 = 0)
    '{0, 1,  4,  6, 1, 126, 126, 126, 129, 129, 129, 126, 126, 127, 128, 129, 129},
    // intra at quantiser 40, s 206: P0 (100 + 100 + 206) >> 2 = 101, P1 406 >> 2, Q0 and Q1 414 >> 2
    '{0, 2, 35,  9, 3, 100, 100, 100, 104, 104, 104, 100, 101, 101, 103, 103, 104},
    // d 1, Q1 - ((3 + 101 - 100 + 4) >> 3 = 1), where q1 + ((-3 + 100 - 101 + 4) >> 3) keeps 104
    '{0, 1, 20, 20, 2, 100, 100, 100, 104, 104, 100, 100, 100, 101, 103, 103, 100},
    // d 1, Q1 - ((3 + 101 - 108 + 4) >> 3 = 0), where q1 + ((-3 + 108 - 101 + 4) >> 3) gives 105
    '{0, 1, 20, 20, 2, 100, 100, 100, 104, 104, 108, 100, 100, 101, 103, 104, 108},
    // |p0 - q0| 7 is not below 7, s 209: P0 (200 + 209) >> 2 = 102, Q0 (214 + 209) >> 2 = 105
    '{0, 2, 20, 10, 0, 100, 100, 100, 107, 107, 107, 100, 100, 102, 105, 107, 107},
    // s 208: P0 and P1 408 >> 2 = 102, Q0 and Q1 420 >> 2 = 105
    '{0, 2, 20, 10, 0, 100, 100, 100, 106, 106, 106, 100, 102, 102, 105, 105, 106}
  };

  localparam int TABLE_SUMS [3][4] = '{
    '{17, 163, 540, 898},
    '{13,  64, 150, 345},
    '{ 0,  18,  45, 112}
  };

  // segment, p available, filter off, then intra, lists, reference indices and vectors of q and p
  localparam int STRENGTH_CASES [27][18] = '{
    '{0, 1, 0, 1, 0, 0,  0,    0, 0,  0, 0, 1, 0,  0,    0, 0, 0, 2},
    '{0, 0, 0, 0, 1, 0,  0,    0, 0,  0, 1, 0, 0,  0,    0, 0, 0, 0},
    '{0, 1, 1, 1, 0, 0,  0,    0, 0,  0, 1, 0, 0,  0,    0, 0, 0, 0},
    '{2, 0, 0, 1, 0, 0,  0,    0, 0,  0, 0, 1, 0,  0,    0, 0, 0, 2},
    // an inner edge of an inter macroblock
    '{2, 0, 0, 0, 1, 0,  0,    0, 0,  0, 0, 1, 0,  0,    0, 0, 0, 0},
    '{3, 1, 0, 0, 3, 3,  5,    7, -9, 2, 0, 1, 0,  0,    0, 0, 0, 0},
    '{0, 1, 0, 0, 1, 0,  0,    0, 0,  0, 0, 1, 0,  0,    0, 0, 0, 0},
    '{1, 0, 0, 1, 0, 0,  0,    0, 0,  0, 1, 0, 0,  0,    0, 0, 0, 0},
    '{4, 1, 0, 0, 1, 0,  0,    0, 0,  0, 1, 0, 0,  0,    0, 0, 0, 2},
    '{6, 1, 1, 1, 0, 0,  0,    0, 0,  0, 1, 0, 0,  0,    0, 0, 0, 0},
    // |dx| 3 and |dy| 3 stay below 4
    '{0, 1, 0, 0, 1, 0,  3,   -3, 0,  0, 0, 1, 0,  0,    0, 0, 0, 0},
    '{0, 1, 0, 0, 1, 0,  4,    0, 0,  0, 0, 1, 0,  0,    0, 0, 0, 1},
    '{4, 1, 0, 0, 1, 0,  0,   -4, 0,  0, 0, 1, 0,  0,    0, 0, 0, 1},
    '{0, 1, 0, 0, 1, 0,  0,    0, 0,  0, 0, 3, 0,  0,    0, 0, 0, 1},
    '{0, 1, 0, 0, 1, 1,  0,    0, 0,  0, 0, 1, 0,  0,    0, 0, 0, 1},
    '{6, 0, 0, 0, 1, 0, 40,    0, 0,  0, 0, 3, 1,  0,    0, 0, 0, 0},
    '{7, 0, 0, 0, 1, 0,  0,    0, 0,  0, 0, 1, 0,  0,    0, 0, 0, 0},
    '{5, 1, 0, 0, 3, 0,  0,    0, 5,  0, 0, 3, 0,  0,    0, 0, 0, 1},
    // list 1 used by neither side
    '{1, 1, 0, 0, 1, 2,  2,    1, 9,  9, 0, 1, 0,  0,    0, 0, 0, 0},
    '{0, 1, 0, 0, 1, 0,  0,    2, 0,  0, 0, 1, 0,  0,    0, 0, 0, 0},
    '{0, 1, 0, 0, 1, 0,  3,   -1, 0,  0, 0, 1, 0,  0,    0, 0, 0, 0},
    '{4, 1, 0, 0, 3, 0,  0,    0, 0, -4, 0, 3, 0,  0,    0, 0, 0, 1},
    '{1, 1, 0, 0, 3, 0,  0,    0, 3,  1, 0, 3, 0,  0,    0, 0, 0, 0},
    // 2047 - 2045, then 2047 - 2043
    '{5, 1, 0, 0, 1, 0,  0, 2047, 0,  0, 0, 1, 0,  0, 2045, 0, 0, 0},
    '{5, 1, 0, 0, 1, 0,  0, 2047, 0,  0, 0, 1, 0,  0, 2043, 0, 0, 1},
    '{4, 1, 0, 0, 2, 2,  0,    0, 0,  0, 0, 2, 0,  0,    0, 0, 0, 1},
    '{0, 1, 0, 0, 1, 0,  0,    0, 0,  0, 0, 1, 0, -3,    1, 0, 0, 0}
  };

  localparam int VECTOR_CASES [12][5] = '{
    '{0, 0, 1,  8,  4},
    '{0, 1, 0,  0,  0},
    // A (8, 4) alone, plus (12, -4)
    '{1, 0, 1, 20,  0},
    '{1, 1, 0,  0,  0},
    '{2, 0, 0,  0,  0},
    '{2, 1, 0,  0,  0},
    '{3, 0, 1,  0,  0},
    '{3, 1, 0,  0,  0},
    // A (0, -2), B (40, -2), C intra (0, 0): VAB 40, VBC 42, VCA 2, median VAB, so C, plus (1, 1)
    '{4, 0, 1,  1,  1},
    '{4, 1, 0,  0,  0},
    // A (1, 2) from reference 1, B intra, D (20, 0): VAB 3, VBC 20, VCA 21, median VBC, so A
    '{5, 0, 1,  1,  2},
    '{5, 1, 1, -3,  5}
  };

  localparam int TILE_CASES [6][4] = '{
    '{0, 0,  0, -1},
    '{0, 0, 19, -2},
    '{0, 0, -2, 14},
    '{0, 1, 14, 14},
    '{0, 0, 30, 14},
    '{1, 0, 29, 15}
  };

  // macroblocks (1, 0), (2, 0), (0, 1) and the P_SKIP at (1, 1) below an intra (0, 0): kind, reference index
  // and difference, then valid, vector and distance of the list-0 store, with DIST 1 and 2 for list 0
  localparam int SKIP_FIELDS [5][4][4] = '{
    '{'{P_INTER, 0,   8, 0}, '{P_INTER, 0,  4, 4}, '{P_SKIP,  1,  0,  0}, '{P_SKIP, 0, 0, 0}},
    '{'{P_INTER, 0,   0, 0}, '{P_INTER, 0, 12, 4}, '{P_INTER, 0,  4,  4}, '{P_SKIP, 0, 0, 0}},
    '{'{P_INTER, 0,   8, 0}, '{P_INTER, 0,  2, 2}, '{P_INTER, 1,  -8, 0}, '{P_SKIP, 1, 0, 0}},
    '{'{P_INTER, 0,   8, 0}, '{P_INTER, 0, 12, 0}, '{P_INTER, 0, -4, -4}, '{P_SKIP, 0, 0, 0}},
    '{'{INTRA,   0,   0, 0}, '{INTRA,   0,  0, 0}, '{P_INTER, 0,  6,  2}, '{P_SKIP, 0, 0, 0}}
  };
  localparam int SKIP_VECTORS [5][4][4] = '{
    // A (0, 0) with reference 0 from a P_SKIP whose header asked for 1: zero, where the median would give C
    '{'{1,  8, 0, 1}, '{1, 12, 4, 1}, '{1, 0,  0, 1}, '{1, 0,  0, 1}},
    // B (0, 0) with reference 0: zero, where the median would give C (12, 4)
    '{'{1,  0, 0, 1}, '{1, 12, 4, 1}, '{1, 4,  4, 1}, '{1, 0,  0, 1}},
    // C (8, 0) alone is taken as stored for reference 1, and A (0, 0) with reference 1 does not count: VAB 8,
    // VBC 4, VCA 12, so C
    '{'{1,  8, 0, 1}, '{1, 10, 2, 1}, '{1, 0,  0, 2}, '{1, 10, 2, 1}},
    // VAB 8, VBC 12, VCA 20, so A
    '{'{1,  8, 0, 1}, '{1, 20, 0, 1}, '{1, 4, -4, 1}, '{1, 4, -4, 1}},
    // A alone beside intra B and C
    '{'{0,  0, 0, 0}, '{0,  0, 0, 0}, '{1, 6,  2, 1}, '{1, 6,  2, 1}}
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

  function automatic void check_vector(string name, logic [47:0] word, int valid, int x, int y, int distance);
    check($sformatf("%s valid", name), int'(word[31]), valid);
    check($sformatf("%s x", name), int'(signed'(word[11:0])), x);
    check($sformatf("%s y", name), int'(signed'(word[23:12])), y);
    check($sformatf("%s distance", name), int'(word[29:25]), distance);
  endfunction

  // The simulator inlines package functions at every call of the unrolled checks but keeps class methods
  // out of line, so the reference plane is read through a class to keep the build small.
  class reference_plane;
    static function int sample(int seed, int list, int ref_idx, int comp, int x, int y, field_cfg_t cfg);
      return int'(ref_sample(seed, list, ref_idx, comp, x, y, cfg));
    endfunction
  endclass

  function automatic int reference(int seed, int list, int ref_idx, int comp, int x, int y, field_cfg_t cfg);
    return reference_plane::sample(seed, list, ref_idx, comp, x, y, cfg);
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

  // every distance 1 and every parity 0, so that scaling keeps a vector
  function automatic field_cfg_t unit_cfg(int width, int height);
    field_cfg_t cfg;
    cfg = default_cfg(width, height);
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 2; i++) begin
        cfg.\dist [l][i] = 1;
        cfg.par[l][i] = 0;
      end
    end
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

  // Residuals of a macroblock in the top row whose list-0 reference-0 vector is a whole number of chroma
  // samples, so that it reconstructs to the left and right values in the left and right halves.
  function automatic mb_t with_targets(mb_t mb, int seed, field_cfg_t cfg, int luma_column, int luma_left,
                                       int luma_right, int chroma_left, int chroma_right);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        mb.res[16 * i + j] = (j < 8 ? luma_left : luma_right) - reference(seed, 0, 0, 0, luma_column + j, i, cfg);
      end
    end
    for (int comp = 1; comp < 3; comp++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          mb.res[192 + 64 * comp + 8 * i + j] = (j < 4 ? chroma_left : chroma_right) -
                                                reference(seed, 0, 0, comp, luma_column / 2 + j, i, cfg);
        end
      end
    end
    return mb;
  endfunction

  function automatic mb_info_t info_from_row(int row [18], int first);
    mb_info_t info;
    info.intra = row[first] != 0;
    info.use_list = 2'(row[first + 1]);
    info.ref_idx = 2'(row[first + 2]);
    info.mv_x[0] = row[first + 3];
    info.mv_y[0] = row[first + 4];
    info.mv_x[1] = row[first + 5];
    info.mv_y[1] = row[first + 6];
    info.qp = 30;
    return info;
  endfunction

  function automatic int beat_sample(logic [127:0] beat, int s);
    return int'(beat[8 * s +: 8]);
  endfunction

  // quarter filters over the samples two before to three after the integer sample s2
  function automatic int quarter_left(int s0, int s1, int s2, int s3, int s4);
    return clip3(0, 255, (-s0 - 2 * s1 + 96 * s2 + 42 * s3 - 7 * s4 + 64) >>> 7);
  endfunction

  function automatic int quarter_right(int s1, int s2, int s3, int s4, int s5);
    return clip3(0, 255, (-7 * s1 + 42 * s2 + 96 * s3 - 2 * s4 - s5 + 64) >>> 7);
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
    int window [6][6];
    int row [18];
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
      median_candidate(MEDIAN_CASES[n][0], MEDIAN_CASES[n][1], MEDIAN_CASES[n][2], MEDIAN_CASES[n][3],
                       MEDIAN_CASES[n][4], MEDIAN_CASES[n][5], mv_x, mv_y);
      check($sformatf("median %0d x", n), mv_x, MEDIAN_CASES[n][6]);
      check($sformatf("median %0d y", n), mv_y, MEDIAN_CASES[n][7]);
    end

    foreach (DIRECT_SCALE_CASES[n]) begin
      check($sformatf("direct scale %0d", n), direct_component(DIRECT_SCALE_CASES[n][0], DIRECT_SCALE_CASES[n][1],
                                                                DIRECT_SCALE_CASES[n][2]), DIRECT_SCALE_CASES[n][3]);
    end

    cfg = default_cfg(2, 1);
    cfg.\dist [0][0] = 7;
    cfg.\dist [1][0] = 3;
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
      for (int r = 0; r < 6; r++) begin
        for (int k = 0; k < 6; k++) begin
          case (LUMA_CASES[n][0])
            0: window[r][k] = LUMA_ROWS[r] + LUMA_COLUMNS[k];
            1: window[r][k] = k < 3 ? 0 : 255;
            2: window[r][k] = r < 3 ? 0 : 255;
            3: window[r][k] = k == 2 || k == 3 ? 255 : 0;
            4: window[r][k] = k == 2 || k == 3 ? 0 : 255;
            default: window[r][k] = r == 2 && k == 2 ? 77 : 200;
          endcase
        end
      end
      check($sformatf("luma %0d fraction %0d %0d", n, LUMA_CASES[n][1], LUMA_CASES[n][2]),
            luma_interp(window, LUMA_CASES[n][1], LUMA_CASES[n][2]), LUMA_CASES[n][3]);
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

    foreach (CHROMA_PARAM_CASES[n]) begin
      edge_params(chroma_qp(CHROMA_PARAM_CASES[n][0]), chroma_qp(CHROMA_PARAM_CASES[n][1]), CHROMA_PARAM_CASES[n][2],
                  CHROMA_PARAM_CASES[n][3], alpha, beta, c);
      check($sformatf("chroma params %0d alpha", n), alpha, CHROMA_PARAM_CASES[n][4]);
      check($sformatf("chroma params %0d beta", n), beta, CHROMA_PARAM_CASES[n][5]);
      check($sformatf("chroma params %0d c", n), c, CHROMA_PARAM_CASES[n][6]);
    end

    foreach (CLIP_STEPS[n]) check($sformatf("clip %0d", CLIP_STEPS[n][0]), CLIP[CLIP_STEPS[n][0]], CLIP_STEPS[n][1]);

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
      for (int i = 0; i < 18; i++) row[i] = STRENGTH_CASES[n][i];
      check($sformatf("strength %0d", n), segment_strength(row[0], info_from_row(row, 3), info_from_row(row, 10),
                                                           row[1] != 0, row[2] != 0), row[17]);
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

  // Intra edges at quantiser 40 (alpha 35, beta 9) across flat 100 | 104 take the line 100 101 101 | 103 103 104.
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
        expected = s < 14 ? 100 : 101;
        check($sformatf("left edge p %0d.%0d", r, s), beat_sample(model.pix_data[r], s), expected);
        expected = s < 2 ? 103 : 104;
        check($sformatf("left edge q %0d.%0d", r, s), beat_sample(model.pix_data[24 + r], s), expected);
      end
    end
    check_bits("left edge chroma", model.pix_data[16], {16{8'd50}});

    // Cb 60 | 70: |p0 - q0| 10 is not below 35 / 4 + 2, so P0 (120 + 132) >> 2 = 63 and Q0 (140 + 132) >> 2 = 68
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
    check_bits("top edge upper row 15", model.pix_data[41], {16{8'd101}});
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

    // the inner vertical edge of one intra macroblock, 0x64 | 0x68
    model = new(6);
    model.start_field(default_cfg(1, 1));
    mb = flat_intra('h64, 50, 50);
    mb.field_start = 1;
    for (int i = 0; i < 16; i++) begin
      for (int j = 8; j < 16; j++) mb.res[16 * i + j] = 'h68;
    end
    model.push_mb(mb);
    check("inner edge beats", model.pix_data.size(), 24);
    for (int r = 0; r < 16; r++) begin
      check_bits($sformatf("inner edge row %0d", r), model.pix_data[r],
                 {{6{8'h68}}, 8'h67, 8'h67, 8'h65, 8'h65, {6{8'h64}}});
    end
    check_bits("inner edge chroma", model.pix_data[16], {16{8'd50}});
  endtask

  // Intra edges at quantiser 46: luma takes index 46 (alpha 42), chroma index 44 (alpha 39), so Cb 60 | 100 stays
  // and Cr 60 | 98 takes P0 (120 + 160) >> 2 = 70 and Q0 (196 + 160) >> 2 = 89.
  task automatic chroma_edges();
    vdec_model model;
    mb_t mb;
    model = new(9);
    model.start_field(default_cfg(2, 1));
    mb = flat_intra(100, 60, 60);
    mb.qp = 46;
    mb.field_start = 1;
    model.push_mb(mb);
    mb = flat_intra(104, 100, 98);
    mb.qp = 46;
    model.push_mb(mb);
    check("chroma edge beats", model.pix_data.size(), 48);
    check_bits("chroma edge luma p", model.pix_data[0], {{2{8'd101}}, {14{8'd100}}});
    check_bits("chroma edge luma q", model.pix_data[24], {{14{8'd104}}, {2{8'd103}}});
    for (int b = 0; b < 4; b++) begin
      check_bits($sformatf("chroma edge cb p %0d", b), model.pix_data[16 + b], {16{8'd60}});
      check_bits($sformatf("chroma edge cb q %0d", b), model.pix_data[40 + b], {16{8'd100}});
      check_bits($sformatf("chroma edge cr p %0d", b), model.pix_data[20 + b], {2{8'd70, {7{8'd60}}}});
      check_bits($sformatf("chroma edge cr q %0d", b), model.pix_data[44 + b], {2{{7{8'd98}}, 8'd89}});
    end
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
    check_bits("corner left row 0", model.pix_data[42], {8'd101, 8'd101, {14{8'd100}}});
    check_bits("corner upper row 14", model.pix_data[68], {16{8'd101}});
    check_bits("corner upper row 15", model.pix_data[69], {16{8'd101}});

    // columns 0 and 1 hold 103 after the left edge: s 205, Q0 and Q1 (206 + 205) >> 2 = 102
    check_bits("corner row 0", model.pix_data[70], {{14{8'd103}}, {2{8'd102}}});
    check_bits("corner row 1", model.pix_data[71], {{14{8'd103}}, {2{8'd102}}});
    check_bits("corner row 2", model.pix_data[72], {{14{8'd104}}, {2{8'd103}}});
  endtask

  // A P_SKIP in the top row predicts zero although A alone would give (8, 4), and it takes reference 0
  // whatever its header says.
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
    mb = blank_mb(P_INTER, 30);
    mb.field_start = 1;
    mb.mvd_x[0] = 8;
    mb.mvd_y[0] = 4;
    model.push_mb(mb);
    mb = blank_mb(P_SKIP, 30);
    mb.ref_idx = 2'b11;
    mb.mvd_x[0] = 5;
    mb.mvd_y[0] = 5;
    model.push_mb(mb);
    check("skip tile reads", model.tile_reads.size(), 2);
    check_word("skip tile read", model.tile_reads[1], {2'd0, 1'b0, 1'b0, 13'd14, 12'hffe, 19'd0});
    check_word("skip vector store 0", model.vector_stores[2], {2'd1, 1'b0, 7'd1, 6'd0, 1'b1, 1'b0, 5'd2, 1'b0, 24'd0});
    check_word("skip vector store 1", model.vector_stores[3], {2'd1, 1'b1, 7'd1, 6'd0, 32'd0});
    for (int b = 0; b < 16; b++) begin
      word = model.boundary_stores[16 + b];
      check($sformatf("skip boundary %0d head", b), int'(word[47:32]), int'({2'd2, 4'(b), 3'd0, 7'd1}));
      for (int s = 0; s < 4; s++) begin
        if (b < 4) check($sformatf("skip luma row %0d.%0d", b, s), int'(word[8 * s +: 8]),
                         reference(seed, 0, 0, 0, 16 + 4 * b + s, 15, cfg));
        else if (b < 8) check($sformatf("skip chroma row %0d.%0d", b, s), int'(word[8 * s +: 8]),
                              reference(seed, 0, 0, 1 + (b - 4) / 2, 8 + 4 * (b & 1) + s, 7, cfg));
        else if (b < 12) check($sformatf("skip luma column %0d.%0d", b, s), int'(word[8 * s +: 8]),
                               reference(seed, 0, 0, 0, 31, 4 * (b - 8) + s, cfg));
        else check($sformatf("skip chroma column %0d.%0d", b, s), int'(word[8 * s +: 8]),
                   reference(seed, 0, 0, 1 + (b - 12) / 2, 15, 4 * (b & 1) + s, cfg));
      end
    end
  endtask

  function automatic int expected_bi_sample(int seed, field_cfg_t cfg, int comp, int i, int j, int residual);
    int window [6][6];
    int p0;
    int p1;
    if (comp == 0) begin
      for (int r = 0; r < 6; r++) begin
        for (int k = 0; k < 6; k++) window[r][k] = reference(seed, 0, 0, 0, j + k - 2, i + r - 2, cfg);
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
    check_word("bi tile read 0", model.tile_reads[0], {2'd0, 1'b0, 1'b0, 13'h1ffe, 12'hffe, 19'd0});
    check_word("bi tile read 1", model.tile_reads[1], {2'd0, 1'b1, 1'b0, 13'h1ffe, 12'hffe, 19'd0});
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

  // Vector (1, 0) takes the left quarter filter along rows and (0, 3) the right one along columns, from the
  // tile at (ix - 2, iy - 2). Chroma reads its corner at ((c0 + 2) >> 1, (r0 + 2) >> 1).
  task automatic quarter_prediction();
    vdec_model model;
    field_cfg_t cfg;
    mb_t mb;
    logic [47:0] word;
    int seed;
    int x;
    int y;
    int expected;
    seed = 14;
    cfg = default_cfg(2, 1);
    cfg.filter_off = 1;
    model = new(seed);
    model.start_field(cfg);
    mb = blank_mb(P_INTER, 30);
    mb.field_start = 1;
    mb.mvd_x[0] = 1;
    model.push_mb(mb);
    mb = blank_mb(P_INTER, 30);
    mb.mvd_x[0] = -1;
    mb.mvd_y[0] = 3;
    model.push_mb(mb);
    check_word("quarter tile read 0", model.tile_reads[0], {2'd0, 1'b0, 1'b0, 13'h1ffe, 12'hffe, 19'd0});
    check_word("quarter tile read 1", model.tile_reads[1], {2'd0, 1'b0, 1'b0, 13'd14, 12'hffe, 19'd0});
    check_vector("quarter vector 1", model.vector_stores[2], 1, 0, 3, 2);

    for (int n = 0; n < 2; n++) begin
      for (int b = 0; b < 16; b++) begin
        word = model.boundary_stores[16 * n + b];
        for (int s = 0; s < 4; s++) begin
          if (b < 4 || (b >= 8 && b < 12)) begin
            x = b < 4 ? 16 * n + 4 * b + s : 16 * n + 15;
            y = b < 4 ? 15 : 4 * (b - 8) + s;
            if (n == 0) begin
              expected = quarter_left(reference(seed, 0, 0, 0, x - 2, y, cfg), reference(seed, 0, 0, 0, x - 1, y, cfg),
                                      reference(seed, 0, 0, 0, x, y, cfg), reference(seed, 0, 0, 0, x + 1, y, cfg),
                                      reference(seed, 0, 0, 0, x + 2, y, cfg));
            end else begin
              expected = quarter_right(reference(seed, 0, 0, 0, x, y - 1, cfg), reference(seed, 0, 0, 0, x, y, cfg),
                                       reference(seed, 0, 0, 0, x, y + 1, cfg), reference(seed, 0, 0, 0, x, y + 2, cfg),
                                       reference(seed, 0, 0, 0, x, y + 3, cfg));
            end
          end else begin
            x = b < 8 ? 8 * n + 4 * (b & 1) + s : 8 * n + 7;
            y = b < 8 ? 7 : 4 * (b & 1) + s;
            expected = n == 0 ?
                chroma_interp(reference(seed, 0, 0, 1 + ((b >> 1) & 1), x, y, cfg),
                              reference(seed, 0, 0, 1 + ((b >> 1) & 1), x + 1, y, cfg),
                              reference(seed, 0, 0, 1 + ((b >> 1) & 1), x, y + 1, cfg),
                              reference(seed, 0, 0, 1 + ((b >> 1) & 1), x + 1, y + 1, cfg), 1, 0) :
                chroma_interp(reference(seed, 0, 0, 1 + ((b >> 1) & 1), x, y, cfg),
                              reference(seed, 0, 0, 1 + ((b >> 1) & 1), x + 1, y, cfg),
                              reference(seed, 0, 0, 1 + ((b >> 1) & 1), x, y + 1, cfg),
                              reference(seed, 0, 0, 1 + ((b >> 1) & 1), x + 1, y + 1, cfg), 0, 3);
          end
          check($sformatf("quarter %0d boundary %0d.%0d", n, b, s), int'(word[8 * s +: 8]), expected);
        end
      end
    end
  endtask

  // Flat P_INTER macroblocks with cbp 0xF and equal vectors keep 0x80 | 0x84 at their inner and left edges,
  // where strength 1 with c 3 would give 80 81 82 | 82 83 84 (d (12 + 4) >> 3 = 2). Then a vector difference
  // gives the left edge strength 1 with CLIP[16] 1.
  task automatic inter_edges();
    vdec_model model;
    field_cfg_t cfg;
    mb_t mb;
    int seed;
    seed = 13;
    cfg = default_cfg(2, 1);
    model = new(seed);
    model.start_field(cfg);
    for (int n = 0; n < 2; n++) begin
      mb = blank_mb(P_INTER, 40);
      mb.field_start = n == 0;
      mb.cbp = 4'hf;
      model.push_mb(with_targets(mb, seed, cfg, 16 * n, 'h80, 'h84, 'h80, 'h80));
    end
    check("coded edge beats", model.pix_data.size(), 48);
    for (int n = 0; n < 2; n++) begin
      for (int r = 0; r < 16; r++) begin
        check_bits($sformatf("coded edge %0d row %0d", n, r), model.pix_data[24 * n + r], {{8{8'h84}}, {8{8'h80}}});
      end
      for (int b = 16; b < 24; b++) check_bits($sformatf("coded edge %0d chroma %0d", n, b), model.pix_data[24 * n + b],
                                               {16{8'h80}});
    end

    // FILTER 0x00000F00 at quantiser 16: ia 16, ib 31, alpha 4, beta 6, c 1 on 7E 7E 7E | 81 81 81
    cfg.beta_offset = 15;
    model = new(seed);
    model.start_field(cfg);
    mb = blank_mb(P_INTER, 16);
    mb.field_start = 1;
    mb.cbp = 4'hf;
    model.push_mb(with_targets(mb, seed, cfg, 0, 'h7e, 'h7e, 'h7e, 'h7e));
    mb = blank_mb(P_INTER, 16);
    mb.cbp = 4'hf;
    mb.mvd_x[0] = 16;
    model.push_mb(with_targets(mb, seed, cfg, 20, 'h81, 'h81, 'h81, 'h81));
    check("clip edge beats", model.pix_data.size(), 48);
    for (int r = 0; r < 16; r++) begin
      check_bits($sformatf("clip edge p row %0d", r), model.pix_data[r], {8'h7f, {15{8'h7e}}});
      check_bits($sformatf("clip edge q row %0d", r), model.pix_data[24 + r], {{15{8'h81}}, 8'h80});
    end
    for (int b = 16; b < 24; b++) begin
      check_bits($sformatf("clip edge p chroma %0d", b), model.pix_data[b], {2{8'h7f, {7{8'h7e}}}});
      check_bits($sformatf("clip edge q chroma %0d", b), model.pix_data[24 + b], {2{{7{8'h81}}, 8'h80}});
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

  // (1, 1) of a 3 x 2 field with A (16, 0), B (0, 0) and C (0, 20) takes A (a component-wise median gives (0, 0))
  task automatic median_field();
    vdec_model model;
    mb_t mb;
    int differences [5][2];
    int vectors [5][2];
    differences = '{'{0, 0}, '{0, 0}, '{0, 20}, '{16, 0}, '{0, 0}};
    vectors = '{'{0, 0}, '{0, 0}, '{0, 20}, '{16, 0}, '{16, 0}};
    model = new(7);
    model.start_field(unit_cfg(3, 2));
    for (int n = 0; n < 5; n++) begin
      mb = blank_mb(P_INTER, 30);
      mb.field_start = n == 0;
      mb.mvd_x[0] = differences[n][0];
      mb.mvd_y[0] = differences[n][1];
      model.push_mb(mb);
    end
    for (int n = 0; n < 5; n++) begin
      check_vector($sformatf("median field %0d", n), model.vector_stores[2 * n], 1, vectors[n][0], vectors[n][1], 1);
    end
  endtask

  // A lone usable candidate is taken as stored: (16, 8) for distance 2, or of the opposite parity, stays (16, 8)
  // where scaling to distance 1 would give (8, 4), or (8, 5) with the parity step.
  task automatic lone_field();
    vdec_model model;
    field_cfg_t cfg;
    mb_t mb;
    cfg = unit_cfg(3, 1);
    cfg.\dist [0][1] = 2;
    for (int parity = 0; parity < 2; parity++) begin
      cfg.par[0][1] = 1'(parity);
      model = new(10);
      model.start_field(cfg);
      mb = blank_mb(P_INTER, 30);
      mb.field_start = 1;
      mb.ref_idx = 2'b01;
      mb.mvd_x[0] = 16;
      mb.mvd_y[0] = 8;
      model.push_mb(mb);
      model.push_mb(blank_mb(P_INTER, 30));
      check_vector($sformatf("lone parity %0d", parity), model.vector_stores[2], 1, 16, 8, 1);
    end
  endtask

  // A direct macroblock whose co-located reply is not valid predicts each list from its neighbors with reference
  // 0 and no difference: at (2, 0) A alone gives (18, 10) and (-10, 2).
  task automatic intra_colocated();
    vdec_model model;
    field_cfg_t cfg;
    mb_t mb;
    int seed;
    seed = 1;
    while (colocated(seed, 2, 0) >> 30 != 0) seed++;
    cfg = unit_cfg(3, 2);
    cfg.\dist [0][1] = 2;
    cfg.\dist [1][1] = 2;
    for (int kind = B_DIRECT; kind <= B_SKIP; kind++) begin
      model = new(seed);
      model.start_field(cfg);
      mb = blank_mb(B_BI, 30);
      mb.field_start = 1;
      mb.mvd_x = '{20, -12};
      mb.mvd_y = '{8, 4};
      model.push_mb(mb);
      mb = blank_mb(B_BI, 30);
      mb.mvd_x = '{-2, 2};
      mb.mvd_y = '{2, -2};
      model.push_mb(mb);
      model.push_mb(blank_mb(kind, 30));
      check($sformatf("intra co-located %0d reads", kind), model.col_reads.size(), 1);
      check_vector($sformatf("intra co-located %0d list 0", kind), model.vector_stores[4], 1, 18, 10, 1);
      check_vector($sformatf("intra co-located %0d list 1", kind), model.vector_stores[5], 1, -10, 2, 1);
    end
  endtask

  task automatic skip_rules();
    vdec_model model;
    field_cfg_t cfg;
    mb_t mb;
    cfg = unit_cfg(3, 2);
    cfg.\dist [0][1] = 2;
    foreach (SKIP_FIELDS[c]) begin
      model = new(8);
      model.start_field(cfg);
      mb = flat_intra(90, 90, 90);
      mb.field_start = 1;
      model.push_mb(mb);
      for (int m = 0; m < 4; m++) begin
        mb = SKIP_FIELDS[c][m][0] == INTRA ? flat_intra(90, 90, 90) : blank_mb(SKIP_FIELDS[c][m][0], 30);
        mb.ref_idx = 2'(SKIP_FIELDS[c][m][1]);
        mb.mvd_x[0] = SKIP_FIELDS[c][m][2];
        mb.mvd_y[0] = SKIP_FIELDS[c][m][3];
        model.push_mb(mb);
      end
      for (int m = 0; m < 4; m++) begin
        check_vector($sformatf("skip rule %0d macroblock %0d", c, m), model.vector_stores[2 * m + 2],
                     SKIP_VECTORS[c][m][0], SKIP_VECTORS[c][m][1], SKIP_VECTORS[c][m][2], SKIP_VECTORS[c][m][3]);
      end
      check($sformatf("skip rule %0d tile reference", c), int'(model.tile_reads[$][44]), 0);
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

    // corner (-11, -1): Cr beat 51 starts at ((-11 + 2) >> 1, (-1 + 2) >> 1) = (-5, 0)
    reply = tile_reply_beat(5, {2'd0, 1'b1, 1'b0, 13'h1ff5, 12'hfff, 19'd0}, 51, cfg);
    check("tile corner outside", beat_sample(reply, 3), reference(5, 1, 0, 2, 0, 0, cfg));
    check("tile corner replicated", beat_sample(reply, 3), reference(5, 1, 0, 2, -40, -9, cfg));
    check("tile corner inside", beat_sample(reply, 9), reference(5, 1, 0, 2, 4, 0, cfg));

    // corner (20, 7): luma beat 41 is row 27 from column 36, Cb beat 44 row (9 >> 1) + 2 from column 22 >> 1
    reply = tile_reply_beat(5, {2'd0, 1'b0, 1'b1, 13'd20, 12'd7, 19'd0}, 3, cfg);
    check("tile right half", beat_sample(reply, 0), reference(5, 0, 1, 0, 36, 8, cfg));
    reply = tile_reply_beat(5, {2'd0, 1'b0, 1'b1, 13'd20, 12'd7, 19'd0}, 41, cfg);
    check("tile last luma row", beat_sample(reply, 0), reference(5, 0, 1, 0, 36, 27, cfg));
    reply = tile_reply_beat(5, {2'd0, 1'b0, 1'b1, 13'd20, 12'd7, 19'd0}, 44, cfg);
    check("tile chroma row", beat_sample(reply, 15), reference(5, 0, 1, 1, 26, 6, cfg));

    // corner (13, 3): Cr beat 59 is row (5 >> 1) + 8 from column 15 >> 1, and beat 60 is past the tile
    reply = tile_reply_beat(5, {2'd0, 1'b0, 1'b0, 13'd13, 12'd3, 19'd0}, 59, cfg);
    check("tile last chroma row", beat_sample(reply, 0), reference(5, 0, 0, 2, 7, 10, cfg));
    reply = tile_reply_beat(5, {2'd0, 1'b0, 1'b0, 13'd13, 12'd3, 19'd0}, 60, cfg);
    check_bits("tile past the end", reply, '0);
  endtask

  initial begin
    arithmetic_cases();
    flat_field();
    intra_edges();
    chroma_edges();
    corner_order();
    skip_prediction();
    bi_prediction();
    quarter_prediction();
    inter_edges();
    vector_field();
    median_field();
    lone_field();
    intra_colocated();
    skip_rules();
    mixed_field();
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
