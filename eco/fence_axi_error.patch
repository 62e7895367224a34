--- a/rtl/lsc_core_control.sv
+++ b/rtl/lsc_core_control.sv
@@ -136,9 +136,12 @@
   assign cfg_completion_addr = {completion_copy, 4'd0};
 
   // STICKY ERRORS
+  // A fence that times out has lost a write response, so it sets the AXI
+  // error bit as well as its own.
   logic [4:0] error_set;
 
-  assign error_set = {ev_axi_error, ev_victim_not_empty, ev_fence_timeout, ev_live_parity, ev_index_parity};
+  assign error_set = {ev_axi_error || ev_fence_timeout, ev_victim_not_empty, ev_fence_timeout, ev_live_parity,
+                      ev_index_parity};
 
   always_ff @(posedge clk) begin
     if (rst) begin
