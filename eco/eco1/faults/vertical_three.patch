deliberate test bug: the vertical vector compare keeps a difference of 2 near, as if the threshold were 3.

--- a/build/eco1/src/rtl/vdec_mvp.sv
+++ b/build/eco1/src/rtl/vdec_mvp.sv
@@ -724,8 +724,7 @@
     function automatic logic far_apart_vertical(input logic [11:0] a, input logic [11:0] b);
         logic [12:0] difference;
         difference = {a[11], a} - {b[11], b};
-        return !((difference[12:1] == 12'h000) ||
-                 ((difference[12:1] == 12'hfff) && difference[0]));
+        return ($signed(difference) > 13'sd2) || ($signed(difference) < -13'sd2);
     endfunction
 
     logic [1:0] left_far;
