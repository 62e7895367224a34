--- a/tb/hadleigh_lsc_tb.sv
+++ b/tb/hadleigh_lsc_tb.sv
@@ -254,6 +254,11 @@
   longint trace_to = 0;
   logic [31:0] shadow [logic [15:0]];   // lite register values as written
 
+  // The lite domain takes the core reset after the core's reset pipeline
+  // and one lite edge, so its ready signals are checked low from this many
+  // cycles after rst_n is first sampled low.
+  localparam int LITE_HOLD_CYCLES = 6;
+
   // PORT RULES
   // While quiet_checks is set the core is in reset, BIST, initialisation or
   // disabled: no request port is ready, no answer, descriptor or AXI4
@@ -569,8 +574,11 @@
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
@@ -578,12 +586,19 @@
     cycles(host.reset_answer_window);
     host.forget_in_flight();
     quiet_checks = 1'b1;
+    cycles(LITE_HOLD_CYCLES);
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
@@ -1020,6 +1035,8 @@
     int          lookup_tag, write_tag;
     longint      release_edge, accepted0, wait_start;
     logic [31:0] count_before;
+    logic [31:0] held_value;
+    longint      held_edge = -1;
     watchdog_edges = 60000;
     power_up();
     configure(16, 4, 16, 768, 256);
@@ -1062,6 +1079,16 @@
     end
     host.forget_in_flight();
     quiet_checks = 1'b1;
+    cycles(LITE_HOLD_CYCLES - host.reset_answer_window);
+    lite_quiet = 1'b1;
+
+    // a lite read offered while the core reset holds the lite domain
+    fork
+      begin
+        lite.read(REG_GRACE, held_value);
+        held_edge = edge_count;
+      end
+    join_none
     lookup_tag = host.new_lookup(first_lookup, 1'b1);
     write_tag  = host.new_write(first_write, 3, 1'b0, 1'b1);
     host.paused = 1'b0;
@@ -1072,16 +1099,35 @@
     copier.copy_delay_max  = 30;
     copier.fence_delay_min = 1;
     copier.fence_delay_max = 8;
+    if (held_edge >= 0)
+      fail("lite read served while the core reset held the lite domain");
     @(negedge clk);
     rst_n <= 1'b1;
     @(negedge clk);
     release_edge = edge_count;
+    lite_quiet = 1'b0;
+
+    // the held read is served once the reset ends, with the reset value
+    while (held_edge < 0 && edge_count < release_edge + 40)
+      @(negedge clk);
+    if (held_edge < 0)
+      fail("lite read held across a core reset not served 40 cycles after rst_n rose");
+    else begin
+      $display("lite read held across a core reset served %0d cycles after rst_n rose", held_edge - release_edge);
+      if (held_value != 4096)
+        fail($sformatf("GRACE read across a core reset gave %h, expected its reset value", held_value));
+    end
 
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
