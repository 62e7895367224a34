--- a/tb/hadleigh_lsc_tb.sv
+++ b/tb/hadleigh_lsc_tb.sv
@@ -254,6 +254,18 @@
   longint trace_to = 0;
   logic [31:0] shadow [logic [15:0]];   // lite register values as written
 
+  // The core reset holds the lite domain too. Its ready signals fall within
+  // 4 cycles of the edge that first samples rst_n low, and an access offered
+  // at the release is taken within 12 cycles of the edge that first samples
+  // it high.
+  localparam int LITE_HOLD_CYCLES = 4;
+  localparam int LITE_TAKEN_CYCLES = 12;
+  longint      lite_ar_taken = -1;           // edge of the last AXI4-Lite read address handshake
+
+  always @(negedge clk)
+    if (!lite_clk && s_axil_arvalid && s_axil_arready)
+      lite_ar_taken = edge_count + 1;
+
   // PORT RULES
   // While quiet_checks is set the core is in reset, BIST, initialisation or
   // disabled: no request port is ready, no answer, descriptor or AXI4
@@ -569,8 +581,11 @@
   endtask
 
   // Core reset alone. Answers in the first cycles of the reset are let
-  // through, because the reset is pipelined to its loads.
+  // through, because the reset is pipelined to its loads. The core reset
+  // also resets the lite domain, so the configuration is written again
+  // after it, all but CTRL.
   task automatic core_reset(input int low_cycles = 6);
+    logic [31:0] kept [logic [15:0]] = shadow;
     @(negedge clk);
     rst_n <= 1'b0;
     host.paused = 1'b1;
@@ -578,12 +593,19 @@
     cycles(host.reset_answer_window);
     host.forget_in_flight();
     quiet_checks = 1'b1;
+    cycles(LITE_HOLD_CYCLES + 1 - host.reset_answer_window);
+    lite_quiet = 1'b1;
     cycles(low_cycles);
     while (!copier.idle() || !axi.idle())
       @(negedge clk);
     @(negedge clk);
     rst_n <= 1'b1;
     host.paused = 1'b0;
+    lite_quiet = 1'b0;
+    shadow_defaults();
+    foreach (kept[addr])
+      if (addr != REG_CTRL && addr != REG_ERR_INJECT && addr != REG_DIAG_SEGMENT && kept[addr] != shadow[addr])
+        csr_write(addr, kept[addr]);
   endtask
 
   task automatic lite_reset(input int low_cycles = 6);
@@ -1018,7 +1040,7 @@
     logic [63:0] rsp;
     addr_t       first_lookup, first_write;
     int          lookup_tag, write_tag;
-    longint      release_edge, accepted0, wait_start;
+    longint      release_edge, accepted0, wait_start, fall_edge;
     logic [31:0] count_before;
     watchdog_edges = 60000;
     power_up();
@@ -1045,6 +1067,7 @@
     first_write  = fresh_addr();
     @(negedge clk);
     rst_n <= 1'b0;
+    fall_edge = edge_count + 1;
     host.paused = 1'b1;
     host.reset_begin();
     begin
@@ -1062,6 +1085,16 @@
     end
     host.forget_in_flight();
     quiet_checks = 1'b1;
+    cycles(LITE_HOLD_CYCLES + 1 - host.reset_answer_window);
+    lite_quiet = 1'b1;
+
+    // a lite read offered while the core reset holds the lite domain is not
+    // taken; the master is reset with rst_n, so it drops the read
+    lite.step();
+    lite.araddr  = REG_GRACE;
+    lite.arvalid = 1'b1;
+    repeat (3) lite.step();
+    lite.arvalid = 1'b0;
     lookup_tag = host.new_lookup(first_lookup, 1'b1);
     write_tag  = host.new_write(first_write, 3, 1'b0, 1'b1);
     host.paused = 1'b0;
@@ -1072,16 +1105,34 @@
     copier.copy_delay_max  = 30;
     copier.fence_delay_min = 1;
     copier.fence_delay_max = 8;
+    if (lite_ar_taken > fall_edge)
+      fail("lite read taken while the core reset held the lite domain");
     @(negedge clk);
     rst_n <= 1'b1;
     @(negedge clk);
     release_edge = edge_count;
+    lite_quiet = 1'b0;
+
+    // a read offered at the release is taken soon after, with the reset value
+    lite.read(REG_GRACE, value);
+    $display("lite read offered as rst_n rose taken %0d cycles after the edge that sampled it high",
+             lite_ar_taken - release_edge);
+    if (lite_ar_taken - release_edge > LITE_TAKEN_CYCLES)
+      fail($sformatf("lite read offered as rst_n rose taken %0d cycles after it, the limit is %0d",
+                     lite_ar_taken - release_edge, LITE_TAKEN_CYCLES));
+    if (value != 4096)
+      fail($sformatf("GRACE read after a core reset gave %h, expected its reset value", value));
 
-    // lite registers kept, enable written during initialisation
-    csr_expect(REG_CTRL, 1, "CTRL after a core reset");
-    csr_expect(REG_SEGMENT_LIMIT, 16, "SEGMENT_LIMIT after a core reset");
-    csr_expect(REG_GRACE, 256, "GRACE after a core reset");
-    lite.write(REG_CTRL, 1);
+    // lite registers back at their reset values, the load fields written
+    // again and the enable written during initialisation
+    shadow_defaults();
+    csr_expect(REG_CTRL, 0, "CTRL after a core reset");
+    csr_expect(REG_SEGMENT_LIMIT, 4096, "SEGMENT_LIMIT after a core reset");
+    csr_expect(REG_GRACE, 4096, "GRACE after a core reset");
+    csr_expect(REG_DATA_BASE_HI, 0, "DATA_BASE_HI after a core reset");
+    csr_expect(REG_CLEAN_THRESHOLD, 64, "CLEAN_THRESHOLD after a core reset");
+    configure(16, 4, 16, 768, 256);
+    csr_write(REG_CTRL, 1);
     while (edge_count < release_edge + 2040)
       @(negedge clk);
     quiet_checks = 1'b0;
