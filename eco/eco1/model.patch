--- a/model/vdec_model_pkg.sv
+++ b/model/vdec_model_pkg.sv
@@ -198,7 +198,8 @@
       if (q_mb.use_list[l]) begin
         if (p_mb.ref_idx[l] != q_mb.ref_idx[l]) return 1;
         if (abs_value(p_mb.mv_x[l] - q_mb.mv_x[l]) >= 4) return 1;
-        if (abs_value(p_mb.mv_y[l] - q_mb.mv_y[l]) >= 4) return 1;
+        // vertical vectors are in quarter samples of the field, whose row is two frame rows
+        if (abs_value(p_mb.mv_y[l] - q_mb.mv_y[l]) >= 2) return 1;
       end
     end
     return 0;
