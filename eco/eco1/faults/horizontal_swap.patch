deliberate test bug: the halved threshold is applied to the horizontal component and the vertical keeps 4.

--- a/build/eco1/src/rtl/vdec_mvp.sv
+++ b/build/eco1/src/rtl/vdec_mvp.sv
@@ -734,10 +734,10 @@
     logic       top_far_now;
     logic       compare;
 
-    assign left_far_now = far_apart(result[11:0], final_mv[left_list][11:0]) ||
-                          far_apart_vertical(result[23:12], final_mv[left_list][23:12]);
-    assign top_far_now = far_apart(result[11:0], corner_mv[top_list][11:0]) ||
-                         far_apart_vertical(result[23:12], corner_mv[top_list][23:12]);
+    assign left_far_now = far_apart_vertical(result[11:0], final_mv[left_list][11:0]) ||
+                          far_apart(result[23:12], final_mv[left_list][23:12]);
+    assign top_far_now = far_apart_vertical(result[11:0], corner_mv[top_list][11:0]) ||
+                         far_apart(result[23:12], corner_mv[top_list][23:12]);
     assign compare = busy && (step == STEP_FINAL1 || step == STEP_COMPARE1);
 
     always_ff @(posedge clk or negedge rst_n) begin
