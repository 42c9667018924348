deliberate test bug: the halved vertical threshold holds for positive differences only, and negative ones keep 4.

--- a/build/eco1/src/rtl/vdec_mvp.sv
+++ b/build/eco1/src/rtl/vdec_mvp.sv
@@ -725,7 +725,7 @@
         logic [12:0] difference;
         difference = {a[11], a} - {b[11], b};
         return !((difference[12:1] == 12'h000) ||
-                 ((difference[12:1] == 12'hfff) && difference[0]));
+                 ((difference[12:2] == 11'h7ff) && (difference[1:0] != 2'b00)));
     endfunction
 
     logic [1:0] left_far;
