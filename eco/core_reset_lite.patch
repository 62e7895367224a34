--- a/rtl/lsc_reset_ctrl.sv
+++ b/rtl/lsc_reset_ctrl.sv
@@ -19,7 +19,7 @@
   output logic       bist_active,
 
   // LITE DOMAIN
-  output logic       lite_block,       // first stage of lite reset, gates the AXI4-Lite ready signals
+  output logic       lite_block,       // first stage of either reset, gates the AXI4-Lite ready signals
   output logic       csr_rst
 );
 
@@ -60,11 +60,17 @@
   end
 
   // LITE PIPELINE
+  // A core reset resets the lite domain too, since until lite_rst_n has
+  // been applied the CSRs hold no defined value and the core would take
+  // their toggles and live fields as writes. The core reset's last copy
+  // meets only two lite edges when rst_n is low for four cycles, so it also
+  // goes straight to csr_rst: the CSRs are then reset before lite_block
+  // falls, and the core's toggle mask holds until the core leaves reset.
   always_ff @(posedge lite_clk) begin
-    lite_stage1 <= !lite_rst_n;
+    lite_stage1 <= !lite_rst_n || bist_status_rst;
     lite_stage2 <= lite_stage1;
-    csr_rst <= lite_stage2;
-    lite_block <= !lite_rst_n;
+    csr_rst <= lite_stage2 || bist_status_rst;
+    lite_block <= !lite_rst_n || bist_status_rst;
   end
 
 endmodule
