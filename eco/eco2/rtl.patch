--- a/rtl/rev_code.v
+++ b/rtl/rev_code.v
@@ -19,7 +19,7 @@
     (* keep *) sg13g2_tiehi u_ver3_hi (.L_HI (high[3]));
     (* keep *) sg13g2_tielo u_ver3_lo (.L_LO (low[3]));
 
-    // Version 2 (release 1.1): 0010
-    assign version = {low[3], low[2], high[1], low[0]};
+    // Version 3 (release 1.2): 0011
+    assign version = {low[3], low[2], high[1], high[0]};
 
 endmodule
