--- a/rtl/vdec_mvp.sv
+++ b/rtl/vdec_mvp.sv
@@ -720,6 +720,14 @@
                  ((difference[12:2] == 11'h7ff) && (difference[1:0] != 2'b00)));
     endfunction
 
+    // a field row is two frame rows, so the vertical test takes half the distance
+    function automatic logic far_apart_vertical(input logic [11:0] a, input logic [11:0] b);
+        logic [12:0] difference;
+        difference = {a[11], a} - {b[11], b};
+        return !((difference[12:1] == 12'h000) ||
+                 ((difference[12:1] == 12'hfff) && difference[0]));
+    endfunction
+
     logic [1:0] left_far;
     logic [1:0] top_far;
     logic       left_far_now;
@@ -727,9 +735,9 @@
     logic       compare;
 
     assign left_far_now = far_apart(result[11:0], final_mv[left_list][11:0]) ||
-                          far_apart(result[23:12], final_mv[left_list][23:12]);
+                          far_apart_vertical(result[23:12], final_mv[left_list][23:12]);
     assign top_far_now = far_apart(result[11:0], corner_mv[top_list][11:0]) ||
-                         far_apart(result[23:12], corner_mv[top_list][23:12]);
+                         far_apart_vertical(result[23:12], corner_mv[top_list][23:12]);
     assign compare = busy && (step == STEP_FINAL1 || step == STEP_COMPARE1);
 
     always_ff @(posedge clk or negedge rst_n) begin
