--- a/rtl/ibuf_apb_slave.sv
+++ b/rtl/ibuf_apb_slave.sv
@@ -30,14 +30,12 @@
   // crossings from the core
   ibuf_sync u_acknowledge_sync (
     .clk(clk),
-    .reset(reset),
     .d(acknowledge),
     .q(acknowledge_seen)
   );
 
   ibuf_sync u_core_reset_sync (
     .clk(clk),
-    .reset(reset),
     .d(core_reset),
     .q(core_reset_seen)
   );
--- a/rtl/ibuf_regs.sv
+++ b/rtl/ibuf_regs.sv
@@ -64,7 +64,6 @@
   // request crossing, one access per rising request
   ibuf_sync u_request_sync (
     .clk(clk),
-    .reset(reset),
     .d(request),
     .q(request_seen)
   );
--- a/rtl/ibuf_sync.sv
+++ b/rtl/ibuf_sync.sv
@@ -1,20 +1,16 @@
 module ibuf_sync (
   input  logic clk,
-  input  logic reset,
   input  logic d,
   output logic q
 );
 
+  // No reset: both clocks run through every reset, so the two stages hold the
+  // other domain's state when this domain leaves its reset.
   (* keep *) logic first_stage;
 
   always_ff @(posedge clk) begin
-    if (reset) begin
-      first_stage <= 1'b0;
-      q <= 1'b0;
-    end else begin
-      first_stage <= d;
-      q <= first_stage;
-    end
+    first_stage <= d;
+    q <= first_stage;
   end
 
 endmodule
--- a/tb/balta_ibuf_tb.sv
+++ b/tb/balta_ibuf_tb.sv
@@ -1915,6 +1915,103 @@
     check_counters(1'b0);
   endtask
 
+  // Both resets at their minimum lengths, as at power-on, with writes of known registers back to back from the rise
+  // of apb_rst_n until after the core is out of reset. The APB reset begins from 12 core cycles before to 20 after the
+  // core reset, so that the APB side leaves its reset before, as and after the core leaves its own. The first write's setup
+  // cycle is the one in which apb_rst_n rises, so it waits through the APB reset and counts as begun at the edge at
+  // which the APB side leaves that reset, the second apb_clk edge after the rise. A write whose access phase begins
+  // while core_rst_n is low ends with apb_pslverr, one that begins three core and three APB cycles after the core
+  // reset completes, and in between either may happen. A write that ends with apb_pslverr has no effect, and a
+  // write that completes takes effect.
+  task automatic run_reset_both();
+    localparam int Writes = 11;
+    localparam realtime ApbPeriod = 5.0;
+    logic [11:0] address [Writes];
+    logic [31:0] mask [Writes];
+    logic [31:0] value [Writes];
+    bit          refused [Writes];
+    realtime     access_edge [Writes];
+    realtime     core_release;
+    realtime     apb_release;
+    int          refused_total;
+    int          completed_total;
+    int          early_total;
+
+    start_up(1'b0);
+    for (int t = 0; t < THREADS; t++) begin
+      address[t] = init_credit_address(t);
+      mask[t] = 32'hFFFF_FFFF;
+    end
+    address[8] = PRIORITY;
+    mask[8] = 32'h0000_FFFF;
+    address[9] = CONTROL;
+    mask[9] = 32'h0000_0003;
+    address[10] = counter_address(5, FLUSH_COUNT);
+    mask[10] = 32'hFFFF_FFFF;
+    model.levels_known = 1'b0;
+    refused_total = 0;
+    completed_total = 0;
+    early_total = 0;
+
+    for (int offset = -12; offset <= 20; offset++) begin
+      for (int i = 0; i < Writes; i++) value[i] = $urandom | 32'h1;
+      core_align();
+      fork
+        begin
+          if (offset < 0) core_wait(-offset);
+          core_rst_n = 1'b0;
+          core_wait(CORE_RESET_CYCLES);
+          core_rst_n = 1'b1;
+          core_release = $realtime;
+        end
+        begin
+          if (offset > 0) core_wait(offset);
+          apb_rst_n = 1'b0;
+          apb_wait(APB_RESET_CYCLES);
+          apb_rst_n = 1'b1;
+          apb_release = $realtime;
+          // each access begins just after an apb_clk edge, and its access phase at the next edge
+          for (int n = 0; n < Writes; n++) begin
+            int i;
+            i = (n + offset + 12) % Writes;
+            access_edge[i] = $realtime - 0.5 + ApbPeriod;
+            if (n == 0) access_edge[i] = apb_release - 0.5 + 2.0 * ApbPeriod;
+            apb_access_now(1'b1, address[i], value[i]);
+            refused[i] = apb_error;
+            if (apb_error) refused_total++;
+            else completed_total++;
+          end
+        end
+      join
+      for (int i = 0; i < Writes; i++) begin
+        if (access_edge[i] < core_release) early_total++;
+        if (access_edge[i] < core_release && !refused[i])
+          model.fail($sformatf("offset %0d: a write of %h begun at %0.2f ns, while core_rst_n was low until %0.2f ns, completed",
+                               offset, address[i], access_edge[i], core_release));
+        if (access_edge[i] > core_release + 3.0 * period_ns + 3.0 * ApbPeriod && refused[i])
+          model.fail($sformatf("offset %0d: a write of %h begun at %0.2f ns, after the core reset ended at %0.2f ns, ended with pslverr",
+                               offset, address[i], access_edge[i], core_release));
+      end
+      after_core_reset();
+      for (int i = 0; i < Writes; i++) begin
+        logic [31:0] seen;
+        apb_read(address[i], seen);
+        if (seen !== (refused[i] ? 32'h0 : value[i] & mask[i]))
+          model.fail($sformatf("offset %0d: register %h reads %h after a write of %h that %s", offset, address[i], seen, value[i],
+                               refused[i] ? "ended with pslverr" : "completed"));
+      end
+    end
+    $display("reset_both: %0d writes ended with pslverr and %0d completed; %0d began while core_rst_n was low", refused_total,
+             completed_total, early_total);
+    if (early_total < 12) model.fail("fewer than 12 writes began while core_rst_n was low");
+
+    // leave the block as a core reset does
+    core_reset_pulse(CORE_RESET_CYCLES);
+    after_core_reset();
+    apb_wait(6);
+    model.levels_known = 1'b1;
+  endtask
+
   // CONTROL kept by an APB reset alone, cleared by a core reset
   task automatic check_control_resets();
     set_full_read(1'b1);
@@ -2395,7 +2492,7 @@
 
   function automatic realtime test_budget(string name);
     case (name)
-      "apb", "reset_core", "workload_pair", "count_stop": return 30000.0;
+      "apb", "reset_core", "workload_pair", "count_stop", "reset_both": return 30000.0;
       "credits", "random", "random_full", "full_read_toggle": return 20000.0;
       default: return 10000.0;
     endcase
@@ -2456,6 +2553,7 @@
         "reset_core": run_reset_core();
         "reset_apb": run_reset_apb();
         "count_stop": run_count_stop();
+        "reset_both": run_reset_both();
         "xcheck": run_xcheck();
         default: begin
           $display("ERROR: unknown test %s", test_name);
