--- a/tb/tb_base.svh
+++ b/tb/tb_base.svh
@@ -67,7 +67,7 @@
   localparam [3:0] IR_BIST_CTRL = 4'b0011;
   localparam [3:0] IR_BIST_STATUS = 4'b0100;
   localparam [3:0] IR_BYPASS = 4'b1111;
-  localparam [31:0] IDCODE = 32'h25044001;
+  localparam [31:0] IDCODE = 32'h35044001;
 
   // High impedance as the board sees it. Verilator resolves a tri-state line only in a continuous
   // assignment, so every check reads these two wires.
--- a/tests/sims/scan_shift_tb.v
+++ b/tests/sims/scan_shift_tb.v
@@ -143,8 +143,8 @@
         // Check IDCODE, then load SCAN
         tap_reset;
         tap_data(32, 32'd0, idcode);
-        if (idcode !== 32'h25044001) begin
-            $display("scan_shift: FAIL, IDCODE reads %h, expected 25044001", idcode);
+        if (idcode !== 32'h35044001) begin
+            $display("scan_shift: FAIL, IDCODE reads %h, expected 35044001", idcode);
             errors = errors + 1;
         end
         tap_instruction(4'b0010, ir_captured);
--- a/tests/sims/bist_tb.v
+++ b/tests/sims/bist_tb.v
@@ -108,8 +108,8 @@
 
         // Read the revision from IDCODE, selected by the TAP reset
         tap_data(32, 32'd0, idcode);
-        if (idcode !== 32'h25044001) begin
-            $display("bist: FAIL, IDCODE reads %h, expected 25044001", idcode);
+        if (idcode !== 32'h35044001) begin
+            $display("bist: FAIL, IDCODE reads %h, expected 35044001", idcode);
             errors = errors + 1;
         end else begin
             $display("bist: IDCODE reads %h", idcode);
