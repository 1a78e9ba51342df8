--- a/rtl/corr_array.v
+++ b/rtl/corr_array.v
@@ -32,6 +32,7 @@
     output        array_busy,
     output        sweep_active,
     input         bist_en,
+    input         bist_go,
     input         bist_men,
     input         bist_wen,
     input         bist_ren,
@@ -103,6 +104,7 @@
         .coef_wr_addr (coef_wr_addr),
         .coef_wr_ack  (coef_wr_ack),
         .bist_en      (bist_en),
+        .bist_go      (bist_go),
         .hist_men     (hist_men),
         .hist_wen     (hist_wen),
         .hist_ren     (hist_ren),
--- a/rtl/corr_seq.v
+++ b/rtl/corr_seq.v
@@ -18,6 +18,7 @@
     input      [7:0]  coef_wr_addr,
     output reg        coef_wr_ack,
     input             bist_en,
+    input             bist_go,
     output reg        hist_men,
     output reg        hist_wen,
     output reg        hist_ren,
@@ -96,7 +97,9 @@
     // Decide the next cycle of the coefficient port
     wire last_tap = issuing & (tap == LAST_TAP);
     wire slot_free = ~issuing | last_tap;
-    wire write_go = coef_wr_req & ~coef_wr_ack & ~bist_en & slot_free;
+    // A march takes the coefficient ports on the edge after go, so a write decided with go high would be lost while
+    // coef_wr_ack clears the word: hold it as in the march.
+    wire write_go = coef_wr_req & ~coef_wr_ack & ~(bist_go | bist_en) & slot_free;
     wire start = slot_free & ~write_go & search_en & (queue_count != 2'd0);
     wire issue_next = start | (issuing & ~last_tap);
 
--- a/rtl/mbist.v
+++ b/rtl/mbist.v
@@ -7,6 +7,7 @@
     input        bist_start,
     output       bist_active,
     output       bist_en,
+    output       bist_go,
     output       bist_men,
     output       bist_wen,
     output       bist_ren,
@@ -236,6 +237,7 @@
 
     assign bist_active = active_reg;
     assign bist_en = en_reg;
+    assign bist_go = go;
     assign bist_men = men_reg;
     assign bist_wen = wen_reg;
     assign bist_ren = ren_reg;
--- a/rtl/pdet_core.v
+++ b/rtl/pdet_core.v
@@ -144,6 +144,7 @@
     wire [6:0]  bist_pass;
     wire [6:0]  bist_fail;
     wire        bist_en;
+    wire        bist_go;
     wire        bist_men;
     wire        bist_wen;
     wire        bist_ren;
@@ -287,6 +288,7 @@
         .array_busy       (array_busy),
         .sweep_active     (sweep_active),
         .bist_en          (bist_en),
+        .bist_go          (bist_go),
         .bist_men         (bist_men),
         .bist_wen         (bist_wen),
         .bist_ren         (bist_ren),
@@ -511,6 +513,7 @@
         .bist_start    (bist_start),
         .bist_active   (bist_active),
         .bist_en       (bist_en),
+        .bist_go       (bist_go),
         .bist_men      (bist_men),
         .bist_wen      (bist_wen),
         .bist_ren      (bist_ren),
--- a/rtl/rev_code.v
+++ b/rtl/rev_code.v
@@ -19,7 +19,7 @@
     (* keep *) sg13g2_tiehi u_ver3_hi (.L_HI (high[3]));
     (* keep *) sg13g2_tielo u_ver3_lo (.L_LO (low[3]));
 
-    // Version 3 (release 1.2): 0011
-    assign version = {low[3], low[2], high[1], high[0]};
+    // Version 4 (release 1.3): 0100
+    assign version = {low[3], high[2], low[1], low[0]};
 
 endmodule
