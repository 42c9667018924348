--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -564,19 +564,55 @@
     int beat;
     int sample;
     int value;
+    int label;
   } spot_t;
 
   spot_t spots [$];
   int    spots_checked = 0;
+  int    threshold_checked [128];
 
   function automatic void add_spots(int message, int beat, int first, int last, int value);
     spot_t spot;
     for (int k = first; k <= last; k++) begin
-      spot = '{message, beat, k, value};
+      spot = '{message, beat, k, value, -1};
       spots.push_back(spot);
     end
   endfunction
 
+  // boundary-strength cases of the vector compare: a case is an edge, list, reference parity and one of
+  // the differences below, numbered ((top edge * 2 + list) * 2 + parity) * 16 + kind
+  localparam int THRESHOLD_STEP [12][2] = '{'{0, 1}, '{0, -1}, '{0, 2}, '{0, -2}, '{0, 3}, '{0, -3}, '{0, 4}, '{0, -4},
+                                            '{3, 0}, '{-3, 0}, '{4, 0}, '{-4, 0}};
+  localparam int THRESHOLD_EXTREME [4][2] = '{'{-2048, 2047}, '{2047, -2048}, '{2045, 2047}, '{2047, 2045}};
+  // strength 1 from 2 apart vertically and 4 apart horizontally
+  localparam bit THRESHOLD_FAR [16] = '{0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 1, 1, 1, 1, 1, 1};
+
+  function automatic int threshold_label(int top_edge, int list, int parity, int kind);
+    return ((top_edge * 2 + list) * 2 + parity) * 16 + kind;
+  endfunction
+
+  function automatic string threshold_kind(int kind);
+    if (kind < 8 && THRESHOLD_STEP[kind][1] > 0) return $sformatf("vertical +%0d", THRESHOLD_STEP[kind][1]);
+    if (kind < 8) return $sformatf("vertical %0d", THRESHOLD_STEP[kind][1]);
+    if (kind < 12 && THRESHOLD_STEP[kind][0] > 0) return $sformatf("horizontal +%0d", THRESHOLD_STEP[kind][0]);
+    if (kind < 12) return $sformatf("horizontal %0d", THRESHOLD_STEP[kind][0]);
+    return $sformatf("vertical %0d against %0d", THRESHOLD_EXTREME[kind - 12][1], THRESHOLD_EXTREME[kind - 12][0]);
+  endfunction
+
+  function automatic string threshold_name(int label);
+    string side;
+    side = "left";
+    if (label >= 64) side = "top";
+    return $sformatf("%0s edge, list %0d, reference parity %0d, %0s", side, (label / 32) % 2, (label / 16) % 2,
+                     threshold_kind(label % 16));
+  endfunction
+
+  function automatic void add_threshold_spot(int message, int beat, int sample, int value, int label);
+    spot_t spot;
+    spot = '{message, beat, sample, value, label};
+    spots.push_back(spot);
+  endfunction
+
   always @(posedge clk) begin
     logic [127:0] expected_data;
     bit           expected_last;
@@ -606,10 +642,18 @@
         end
         while (spots.size() != 0 && spots[0].message == sink_message && spots[0].beat == sink_beat) begin
           if (int'(pix_data[8 * spots[0].sample +: 8]) != spots[0].value) begin
-            fail($sformatf("cycle %0d: message %0d (x %0d, y %0d) beat %0d sample %0d is %0d, worked out as %0d", cycle,
-                           sink_message, sink_message % current.width, sink_message / current.width, sink_beat,
-                           spots[0].sample, pix_data[8 * spots[0].sample +: 8], spots[0].value));
+            if (spots[0].label >= 0) begin
+              fail($sformatf("cycle %0d: vector threshold, %s: message %0d (x %0d, y %0d) beat %0d sample %0d is %0d, worked out as %0d",
+                             cycle, threshold_name(spots[0].label), sink_message, sink_message % current.width,
+                             sink_message / current.width, sink_beat, spots[0].sample, pix_data[8 * spots[0].sample +: 8],
+                             spots[0].value));
+            end else begin
+              fail($sformatf("cycle %0d: message %0d (x %0d, y %0d) beat %0d sample %0d is %0d, worked out as %0d", cycle,
+                             sink_message, sink_message % current.width, sink_message / current.width, sink_beat,
+                             spots[0].sample, pix_data[8 * spots[0].sample +: 8], spots[0].value));
+            end
           end
+          if (spots[0].label >= 0) threshold_checked[spots[0].label]++;
           spots_checked++;
           void'(spots.pop_front());
         end
@@ -1463,6 +1507,327 @@
     end
   endfunction
 
+  // field of vector-compare cases for the boundary strength, B macroblocks of 72 by 2 with cbp 0 and flat
+  // levels of 100 and 104 in a checkerboard, so that every macroblock edge is a step of 4 that strength 1
+  // moves by 1 on each side and strength 0 leaves as it is
+  localparam int THRESHOLD_WIDTH = 72;
+  localparam int THRESHOLD_GROUP = 18;
+  localparam int THRESHOLD_LEVEL [2] = '{100, 104};
+
+  int threshold_mv [2][2][2][THRESHOLD_WIDTH];
+  int threshold_ref [2][THRESHOLD_WIDTH];
+  int threshold_case [2][2][THRESHOLD_WIDTH];
+
+  // Four groups of 18 columns, one for each list and reference parity. In the upper row the left edges
+  // step through the differences, in pairs that come back to the base vector, then a jump to 2047 and
+  // the extremes. Each lower macroblock is its upper neighbor plus the difference of its top case.
+  function automatic void threshold_layout();
+    int base [2][2];
+    int extreme [5];
+    int first;
+    int list;
+    int kind;
+    base = '{'{6, -5}, '{-9, 7}};
+    extreme = '{2047, -2048, 2047, 2045, 2047};
+    for (int y = 0; y < 2; y++) begin
+      for (int x = 0; x < THRESHOLD_WIDTH; x++) begin
+        threshold_case[0][y][x] = -1;
+        threshold_case[1][y][x] = -1;
+      end
+    end
+
+    for (int group = 0; group < 4; group++) begin
+      list = group % 2;
+      first = THRESHOLD_GROUP * group;
+      for (int x = first; x < first + THRESHOLD_GROUP; x++) begin
+        threshold_ref[0][x] = group / 2;
+        threshold_ref[1][x] = group / 2;
+        for (int l = 0; l < 2; l++) begin
+          for (int component = 0; component < 2; component++) threshold_mv[l][component][0][x] = base[l][component];
+        end
+      end
+
+      // differences of up to 4 in quarter samples
+      for (kind = 0; kind < 12; kind++) begin
+        if (kind % 2 == 0) begin
+          threshold_mv[list][0][0][first + 1 + kind] += THRESHOLD_STEP[kind][0];
+          threshold_mv[list][1][0][first + 1 + kind] += THRESHOLD_STEP[kind][1];
+        end
+        threshold_case[0][0][first + 1 + kind] = threshold_label(0, list, group / 2, kind);
+        threshold_case[1][1][first + kind] = threshold_label(1, list, group / 2, kind);
+      end
+
+      // 12-bit extremes
+      for (int k = 0; k < 5; k++) threshold_mv[list][1][0][first + 13 + k] = extreme[k];
+      for (kind = 12; kind < 16; kind++) begin
+        for (int k = 1; k < 5; k++) begin
+          if (extreme[k - 1] == THRESHOLD_EXTREME[kind - 12][0] && extreme[k] == THRESHOLD_EXTREME[kind - 12][1]) begin
+            threshold_case[0][0][first + 13 + k] = threshold_label(0, list, group / 2, kind);
+          end
+        end
+        for (int k = 0; k < 4; k++) begin
+          if (extreme[k] == THRESHOLD_EXTREME[kind - 12][0] && threshold_case[1][1][first + 13 + k] < 0) begin
+            threshold_case[1][1][first + 13 + k] = threshold_label(1, list, group / 2, kind);
+            break;
+          end
+        end
+      end
+    end
+
+    for (int x = 0; x < THRESHOLD_WIDTH; x++) begin
+      for (int l = 0; l < 2; l++) begin
+        for (int component = 0; component < 2; component++) threshold_mv[l][component][1][x] = threshold_mv[l][component][0][x];
+      end
+      if (threshold_case[1][1][x] >= 0) begin
+        list = (threshold_case[1][1][x] / 32) % 2;
+        kind = threshold_case[1][1][x] % 16;
+        if (kind < 12) begin
+          threshold_mv[list][0][1][x] += THRESHOLD_STEP[kind][0];
+          threshold_mv[list][1][1][x] += THRESHOLD_STEP[kind][1];
+        end else begin
+          threshold_mv[list][1][1][x] = THRESHOLD_EXTREME[kind - 12][1];
+        end
+      end
+    end
+  endfunction
+
+  // the model's median of the scaled neighbors A, B and C (D in the last column)
+  function automatic void threshold_prediction(input field_cfg_t c, input int list, input int x, input int y,
+                                               output int predicted [2]);
+    int  column [3];
+    int  row [3];
+    bit  available [3];
+    int  candidate [2][3];
+    int  source;
+    int  target;
+    column = '{x - 1, x, x + 1};
+    row = '{y, y - 1, y - 1};
+    available = '{x > 0, y > 0, y > 0 && x < c.width - 1};
+    if (!available[2] && y > 0 && x > 0) begin
+      available[2] = 1'b1;
+      column[2] = x - 1;
+    end
+    target = threshold_ref[y][x];
+    for (int n = 0; n < 3; n++) begin
+      candidate[0][n] = 0;
+      candidate[1][n] = 0;
+      if (available[n]) begin
+        source = threshold_ref[row[n]][column[n]];
+        scale_vector(threshold_mv[list][0][row[n]][column[n]], threshold_mv[list][1][row[n]][column[n]],
+                     c.\dist [list][source], c.par[list][source], c.\dist [list][target], c.par[list][target], c.parity,
+                     candidate[0][n], candidate[1][n]);
+      end
+    end
+    for (int component = 0; component < 2; component++) begin
+      predicted[component] = median3(candidate[component][0], candidate[component][1], candidate[component][2]);
+    end
+  endfunction
+
+  // one interpolated sample of a list, from the reference content that the fetch unit returns
+  function automatic int predicted_sample(field_cfg_t c, int list, int ref_index, int mv_x, int mv_y, int comp,
+                                          int column, int row);
+    int window [4][4];
+    int corner [2][2];
+    if (comp == 0) begin
+      for (int r = 0; r < 4; r++) begin
+        for (int k = 0; k < 4; k++) begin
+          window[r][k] = int'(ref_sample(seed, list, ref_index, 0, column + (mv_x >>> 2) - 1 + k,
+                                         row + (mv_y >>> 2) - 1 + r, c));
+        end
+      end
+      return luma_interp(window, mv_x & 3, mv_y & 3);
+    end
+    for (int r = 0; r < 2; r++) begin
+      for (int k = 0; k < 2; k++) begin
+        corner[r][k] = int'(ref_sample(seed, list, ref_index, comp, column + (mv_x >>> 3) + k, row + (mv_y >>> 3) + r, c));
+      end
+    end
+    return chroma_interp(corner[0][0], corner[0][1], corner[1][0], corner[1][1], mv_x & 7, mv_y & 7);
+  endfunction
+
+  // residuals that take the bi-predicted samples to the flat level of the macroblock
+  function automatic void threshold_samples(ref mb_t mb, input field_cfg_t c, input int x, input int y);
+    int i;
+    int j;
+    int comp;
+    int size;
+    int prediction [2];
+    for (int n = 0; n < 384; n++) begin
+      comp = n < 256 ? 0 : n < 320 ? 1 : 2;
+      size = comp == 0 ? 16 : 8;
+      i = comp == 0 ? n / 16 : (n % 64) / 8;
+      j = comp == 0 ? n % 16 : n % 8;
+      for (int l = 0; l < 2; l++) begin
+        prediction[l] = predicted_sample(c, l, threshold_ref[y][x], threshold_mv[l][0][y][x], threshold_mv[l][1][y][x],
+                                         comp, size * x + j, size * y + i);
+      end
+      mb.res[n] = THRESHOLD_LEVEL[(x + y) % 2] - ((prediction[0] + prediction[1] + 1) >>> 1);
+    end
+  endfunction
+
+  function automatic int threshold_worked(int label, int level, int other);
+    if (!THRESHOLD_FAR[label % 16]) return level;
+    return other > level ? level + 1 : level - 1;
+  endfunction
+
+  // p0 and q0 of luma lines that no other edge reaches: rows 3 to 12 of the left edges, columns 3 to
+  // 12 of the top edges
+  function automatic void threshold_spots(field_cfg_t c);
+    int rows [$];
+    int label;
+    int level;
+    for (int n = 0; n < c.width * c.height; n++) begin
+      int x;
+      int y;
+      x = n % c.width;
+      y = n / c.width;
+      level = THRESHOLD_LEVEL[(x + y) % 2];
+      rows.delete();
+      for (int r = y > 0 ? -2 : 0; r < 14; r++) rows.push_back(r);
+      if (y == c.height - 1) for (int r = 14; r < 16; r++) rows.push_back(r);
+      foreach (rows[beat]) begin
+        if (rows[beat] >= 3 && rows[beat] <= 12) begin
+          label = threshold_case[0][y][x];
+          if (label >= 0) add_threshold_spot(n, beat, 0, threshold_worked(label, level, 204 - level), label);
+          label = x + 1 < c.width ? threshold_case[0][y][x + 1] : -1;
+          if (label >= 0) add_threshold_spot(n, beat, 15, threshold_worked(label, level, 204 - level), label);
+        end
+        label = threshold_case[1][y][x];
+        if (label >= 0 && (rows[beat] == -1 || rows[beat] == 0)) begin
+          for (int k = 3; k <= 12; k++) begin
+            add_threshold_spot(n, beat, k, threshold_worked(label, rows[beat] < 0 ? 204 - level : level,
+                                                            rows[beat] < 0 ? level : 204 - level), label);
+          end
+        end
+      end
+    end
+  endfunction
+
+  // Edges whose strength rests on one difference alone, counted from the model's vector stores, which the
+  // request link shows to be the final vectors of the design: both lists used with the same parity on
+  // both sides, the other list equal and one component apart.
+  function automatic void threshold_cover(field_cfg_t c, output int covered [128]);
+    logic [47:0] store [2][2][THRESHOLD_WIDTH];
+    int          px;
+    int          py;
+    int          moved;
+    int          list;
+    int          kind;
+    int          difference [2];
+    int          p_y;
+    int          q_y;
+    bit          clean;
+    foreach (covered[n]) covered[n] = 0;
+    foreach (model.vector_stores[n]) begin
+      int list_index;
+      int x;
+      int y;
+      list_index = int'(model.vector_stores[n][45]);
+      x = int'(model.vector_stores[n][44:38]);
+      y = int'(model.vector_stores[n][37:32]);
+      if (y < 2 && x < THRESHOLD_WIDTH) store[list_index][y][x] = model.vector_stores[n];
+    end
+
+    for (int y = 0; y < c.height; y++) begin
+      for (int x = 0; x < c.width; x++) begin
+        for (int top_edge = 0; top_edge < 2; top_edge++) begin
+          if ((top_edge == 0 && x == 0) || (top_edge == 1 && y == 0)) continue;
+          px = top_edge == 0 ? x - 1 : x;
+          py = top_edge == 0 ? y : y - 1;
+          clean = 1'b1;
+          moved = 0;
+          list = 0;
+          for (int l = 0; l < 2; l++) begin
+            clean &= store[l][y][x][31] && store[l][py][px][31] && store[l][y][x][30] == store[l][py][px][30];
+            if (store[l][y][x][23:0] != store[l][py][px][23:0]) begin
+              moved++;
+              list = l;
+            end
+          end
+          if (!clean || moved != 1) continue;
+          difference[0] = int'($signed(store[list][y][x][11:0])) - int'($signed(store[list][py][px][11:0]));
+          difference[1] = int'($signed(store[list][y][x][23:12])) - int'($signed(store[list][py][px][23:12]));
+          p_y = int'($signed(store[list][py][px][23:12]));
+          q_y = int'($signed(store[list][y][x][23:12]));
+          kind = -1;
+          for (int k = 0; k < 4; k++) begin
+            if (difference[0] == 0 && p_y == THRESHOLD_EXTREME[k][0] && q_y == THRESHOLD_EXTREME[k][1]) kind = 12 + k;
+          end
+          for (int k = 0; k < 12; k++) begin
+            if (kind < 0 && difference[0] == THRESHOLD_STEP[k][0] && difference[1] == THRESHOLD_STEP[k][1]) kind = k;
+          end
+          if (kind >= 0) covered[threshold_label(top_edge, list, int'(store[list][y][x][30]), kind)]++;
+        end
+      end
+    end
+  endfunction
+
+  task automatic threshold_field();
+    field_cfg_t c;
+    mb_queue_t  mbs;
+    int         predicted [2];
+    int         covered [128];
+    string      line;
+    string      side;
+    c.width = THRESHOLD_WIDTH;
+    c.height = 2;
+    c.parity = 1'b0;
+    c.\dist [0] = '{4, 8};
+    c.\dist [1] = '{2, 16};
+    c.par = '{'{1'b0, 1'b1}, '{1'b0, 1'b1}};
+    c.alpha_offset = 0;
+    c.beta_offset = 0;
+    c.filter_off = 1'b0;
+    threshold_layout();
+    for (int y = 0; y < c.height; y++) begin
+      for (int x = 0; x < c.width; x++) begin
+        mb_t mb;
+        mb = blank_mb(B_BI);
+        mb.qp = 36;
+        mb.ref_idx = threshold_ref[y][x] != 0 ? 2'b11 : 2'b00;
+        for (int l = 0; l < 2; l++) begin
+          threshold_prediction(c, l, x, y, predicted);
+          mb.mvd_x[l] = threshold_mv[l][0][y][x] - predicted[0];
+          mb.mvd_y[l] = threshold_mv[l][1][y][x] - predicted[1];
+        end
+        threshold_samples(mb, c, x, y);
+        mbs.push_back(mb);
+      end
+    end
+    mbs[0].field_start = 1'b1;
+
+    configure(c);
+    foreach (threshold_checked[n]) threshold_checked[n] = 0;
+    start_field(c, mbs);
+    for (int y = 0; y < c.height; y++) begin
+      for (int x = 0; x < c.width; x++) begin
+        for (int l = 0; l < 2; l++) expect_vector(l, x, y, threshold_mv[l][0][y][x], threshold_mv[l][1][y][x]);
+      end
+    end
+    threshold_cover(c, covered);
+    threshold_spots(c);
+    wait_field_done(200000, "vector threshold field");
+    if (spots.size() != 0) fail($sformatf("%0d worked-out samples not seen", spots.size()));
+
+    // edges and checked samples of each case
+    for (int group = 0; group < 8; group++) begin
+      side = "left";
+      if (group >= 4) side = "top";
+      line = $sformatf("- vector threshold cover, %0s edges, list %0d, reference parity %0d, edges/samples:", side,
+                       (group / 2) % 2, group % 2);
+      for (int kind = 0; kind < 16; kind++) begin
+        if (kind > 0) line = {line, ","};
+        line = {line, $sformatf(" %s %0d/%0d", threshold_kind(kind), covered[16 * group + kind],
+                                threshold_checked[16 * group + kind])};
+        if (covered[16 * group + kind] == 0 || threshold_checked[16 * group + kind] != 20) begin
+          fail($sformatf("vector threshold cover, %s: %0d edges and %0d samples checked, 1 and 20 intended",
+                         threshold_name(16 * group + kind), covered[16 * group + kind], threshold_checked[16 * group + kind]));
+        end
+      end
+      $display("%s", line);
+    end
+  endtask
+
   task automatic run_mixed_fields();
     field_cfg_t p;
     field_cfg_t b;
@@ -1482,6 +1847,9 @@
     bring_up(p, '0);
     fetch_latency = 8;
     fetch_jitter = 8;
+    threshold_field();
+    wait_idle("vector threshold field");
+    configure(p);
     mbs = stim.random_field(p, P_WEIGHTS);
 
     // strength 1 across the top edge with p2 above and below p0
