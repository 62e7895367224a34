--- a/rtl/lsc_reset_ctrl.sv
+++ b/rtl/lsc_reset_ctrl.sv
@@ -19,7 +19,7 @@
   output logic       bist_active,
 
   // LITE DOMAIN
-  output logic       lite_block,       // first stage of lite reset, gates the AXI4-Lite ready signals
+  output logic       lite_block,       // first stage of either reset, gates the AXI4-Lite ready signals
   output logic       csr_rst
 );
 
@@ -60,11 +60,15 @@
   end
 
   // LITE PIPELINE
+  // A core reset resets the lite domain too. Until lite_rst_n has been
+  // applied the CSRs hold no defined value, and the core would otherwise
+  // take their toggles and live fields as writes. The core reset's last
+  // copy is held for at least four clk cycles, so it meets two lite edges.
   always_ff @(posedge lite_clk) begin
-    lite_stage1 <= !lite_rst_n;
+    lite_stage1 <= !lite_rst_n || bist_status_rst;
     lite_stage2 <= lite_stage1;
     csr_rst <= lite_stage2;
-    lite_block <= !lite_rst_n;
+    lite_block <= !lite_rst_n || bist_status_rst;
   end
 
 endmodule
