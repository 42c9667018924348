--- a/tests/model_selftest.sv
+++ b/tests/model_selftest.sv
@@ -95,7 +95,7 @@
     '{ 0,  11,  31,  58}
   };
 
-  localparam int STRENGTH_CASES [19][20] = '{
+  localparam int STRENGTH_CASES [23][20] = '{
     '{0, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1, 0, 0, 0,  0,  0, 0, 0, 2},
     '{0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1, 0, 0, 0,  0,  0, 0, 0, 0},
     '{0, 1, 1, 1, 0, 0, 0,  0,  0, 0, 0, 1, 0, 0, 0,  0,  0, 0, 0, 0},
@@ -106,7 +106,8 @@
     '{1, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0, 1, 0, 2,  0,  0, 0, 0, 0},
     '{4, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0, 1, 0, 4,  0,  0, 0, 0, 1},
     '{5, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0, 1, 0, 4,  0,  0, 0, 0, 0},
-    '{0, 1, 0, 0, 1, 0, 0,  3, -3, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0},
+    '{0, 1, 0, 0, 1, 0, 0,  3, -1, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0},
+    '{0, 1, 0, 0, 1, 0, 0,  0,  2, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1},
     '{0, 1, 0, 0, 1, 0, 0,  4,  0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1},
     '{4, 1, 0, 0, 1, 0, 0,  0, -4, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1},
     '{0, 1, 0, 0, 1, 0, 0,  0,  0, 0, 0, 0, 3, 0, 0,  0,  0, 0, 0, 1},
@@ -114,7 +115,10 @@
     '{6, 0, 0, 0, 1, 0, 0, 40,  0, 0, 0, 0, 3, 1, 0,  0,  0, 0, 0, 0},
     '{7, 0, 0, 0, 1, 0, 8,  0,  0, 0, 0, 0, 1, 0, 0,  0,  0, 0, 0, 1},
     '{5, 1, 0, 0, 3, 0, 0,  0,  0, 5, 0, 0, 3, 0, 0,  0,  0, 0, 0, 1},
-    '{1, 1, 0, 0, 1, 2, 0,  2,  2, 9, 9, 0, 1, 0, 0,  0,  0, 0, 0, 0}
+    '{1, 1, 0, 0, 1, 2, 0,  2,  1, 9, 9, 0, 1, 0, 0,  0,  0, 0, 0, 0},
+    '{4, 1, 0, 0, 3, 0, 0,  0,  0, 0, -2, 0, 3, 0, 0,  0,  0, 0, 0, 1},
+    '{1, 1, 0, 0, 3, 0, 0,  0,  0, 3, 1, 0, 3, 0, 0,  0,  0, 0, 0, 0},
+    '{5, 1, 0, 0, 1, 0, 0,  0, 2047, 0, 0, 0, 1, 0, 0,  0, 2045, 0, 0, 1}
   };
 
   localparam int VECTOR_CASES [12][5] = '{
