--- a/rtl/rev_code.v
+++ b/rtl/rev_code.v
@@ -0,0 +1,25 @@
+// Revision code in metal
+
+// One tie-high and one tie-low cell side by side for each version bit, with the bit's net on the cell that gives
+// its value. A later revision flips a bit by moving that one Metal1 or via connection to the other cell, and
+// synthesis cannot fold the code into the capture logic, since the cells are kept black boxes.
+module rev_code (
+    output [3:0] version
+);
+
+    wire [3:0] high;
+    wire [3:0] low;
+
+    (* keep *) sg13g2_tiehi u_ver0_hi (.L_HI (high[0]));
+    (* keep *) sg13g2_tielo u_ver0_lo (.L_LO (low[0]));
+    (* keep *) sg13g2_tiehi u_ver1_hi (.L_HI (high[1]));
+    (* keep *) sg13g2_tielo u_ver1_lo (.L_LO (low[1]));
+    (* keep *) sg13g2_tiehi u_ver2_hi (.L_HI (high[2]));
+    (* keep *) sg13g2_tielo u_ver2_lo (.L_LO (low[2]));
+    (* keep *) sg13g2_tiehi u_ver3_hi (.L_HI (high[3]));
+    (* keep *) sg13g2_tielo u_ver3_lo (.L_LO (low[3]));
+
+    // Version 2 (release 1.1): 0010
+    assign version = {low[3], low[2], high[1], low[0]};
+
+endmodule
--- a/rtl/tap_ctrl.v
+++ b/rtl/tap_ctrl.v
@@ -37,7 +37,9 @@
     localparam IR_BIST_CTRL   = 4'b0011;
     localparam IR_BIST_STATUS = 4'b0100;
 
-    localparam IDCODE = 32'h15044001;
+    // Part number 0x5044 and manufacturer field 0x000 with its fixed 1 in bit 0; the four version bits come from
+    // tie cells in rev_code, which one metal change flips
+    localparam [27:0] IDCODE_PART = 28'h5044001;
 
     reg [3:0]  state;
     reg [3:0]  state_next;
@@ -50,6 +52,11 @@
     reg        tdo_reg;
     reg        tdo_en_reg;
     wire       done_sync;
+    wire [3:0] version;
+
+    rev_code u_rev (
+        .version (version)
+    );
 
     // Clear every flop straight from the pins and hold it clear until the synchronized release. The pins
     // give the clear even with TCK stopped, and the held clear keeps the release off the TCK edge.
@@ -132,7 +139,7 @@
             dr_shift <= 32'd0;
         end else if (state == CAPTURE_DR) begin
             if (ir == IR_IDCODE) begin
-                dr_shift <= IDCODE;
+                dr_shift <= {version, IDCODE_PART};
             end else if (ir == IR_BIST_STATUS && done_sync) begin
                 dr_shift <= {24'd0, bist_pass, 1'b1};
             end else begin
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/out_port.v",
     "rtl/spi_slave.v",
     "rtl/regs.v",
+    "rtl/rev_code.v",
     "rtl/tap_ctrl.v",
     "rtl/mbist.v",
     "rtl/pdet_core.v",
