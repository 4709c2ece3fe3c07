diff --git a/rtl/balta_ibuf.sv b/rtl/balta_ibuf.sv
index 47fd7ee..08c83d4 100644
--- a/rtl/balta_ibuf.sv
+++ b/rtl/balta_ibuf.sv
@@ -69,6 +69,7 @@ module balta_ibuf #(
   logic [31:0]  core_read_data;
   logic         core_error;
   logic [15:0]  priority_level;
+  logic         full_read;
   logic [255:0] init_credit;
   logic         load_command;
   logic [7:0]   load_mask;
@@ -115,6 +116,7 @@ module balta_ibuf #(
     .read_data             (core_read_data),
     .error                 (core_error),
     .priority_level        (priority_level),
+    .full_read             (full_read),
     .init_credit           (init_credit),
     .credit_load           (load_command),
     .credit_load_mask      (load_mask),
@@ -318,6 +320,7 @@ module balta_ibuf #(
       .read_slot      (read_slot[g]),
       .row_data       (row_data),
       .other_active   (active[1 - g]),
+      .full_read      (full_read),
       .active         (active[g]),
       .drop           (restore[g]),
       .drop_thread    (c_thread[g]),
diff --git a/rtl/ibuf_pick.sv b/rtl/ibuf_pick.sv
index 7e26322..e0efc4d 100644
--- a/rtl/ibuf_pick.sv
+++ b/rtl/ibuf_pick.sv
@@ -12,6 +12,7 @@ module ibuf_pick #(
   input  logic [3:0][2:0]        read_slot,
   input  logic [3:0][15:0][19:0] row_data,
   input  logic                   other_active,
+  input  logic                   full_read,
   output logic                   active,
   input  logic                   drop,
   input  logic [1:0]             drop_thread,
@@ -201,7 +202,8 @@ module ibuf_pick #(
   end
 
   // macro read clocks of the winner: lane macros of rows r and r+1, row-store copy 0 for row r
-  // and copy 1 for row r+1
+  // and copy 1 for row r+1; with FULL_READ every lane macro and both copies, as the 1.1 enables
+  // are a subset of these
   always_comb begin
     even_read = '0;
     odd_read  = '0;
@@ -211,9 +213,9 @@ module ibuf_pick #(
       odd_read     = odd_read | ({8{winner[i]}} & odd_lanes[i]);
       copy_read[1] = copy_read[1] | (winner[i] && joins[i]);
     end
-    even_read    = even_read & {8{active}};
-    odd_read     = odd_read & {8{active}};
-    copy_read[1] = copy_read[1] && active;
+    even_read    = (even_read | {8{full_read}}) & {8{active}};
+    odd_read     = (odd_read | {8{full_read}}) & {8{active}};
+    copy_read[1] = (copy_read[1] || full_read) && active;
   end
 
   // macro read addresses
@@ -253,9 +255,14 @@ module ibuf_pick #(
   end
 
   a_lane_reads: assert property (@(posedge clk) disable iff (reset !== 1'b0)
-    $countones({even_read, odd_read}) <= (other_active ? NARROW : WIDTH))
+    full_read || $countones({even_read, odd_read}) <= (other_active ? NARROW : WIDTH))
     else $error("group clocked %0d lane macros in one read", $countones({even_read, odd_read}));
 
+  a_full_reads: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    full_read && active |-> &{even_read, odd_read, copy_read})
+    else $error("FULL_READ set and an active group clocked %0d of 16 lane macros and %0d of 2 copies",
+                $countones({even_read, odd_read}), $countones(copy_read));
+
   a_one_winner: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(winner));
 
 endmodule
diff --git a/rtl/ibuf_regs.sv b/rtl/ibuf_regs.sv
index 9082c90..ab00c44 100644
--- a/rtl/ibuf_regs.sv
+++ b/rtl/ibuf_regs.sv
@@ -9,6 +9,7 @@ module ibuf_regs (
   output logic [31:0]  read_data,
   output logic         error,
   output logic [15:0]  priority_level,
+  output logic         full_read,
   output logic [255:0] init_credit,
   output logic         credit_load,
   output logic [7:0]   credit_load_mask,
@@ -42,6 +43,7 @@ module ibuf_regs (
   logic select_priority;
   logic select_credit_load;
   logic select_status;
+  logic select_control;
   logic select_init_credit;
   logic select_credit_limit;
   logic select_counter;
@@ -54,6 +56,7 @@ module ibuf_regs (
   logic [31:0] count [Threads][Counters];
 
   logic priority_clk;
+  logic control_clk;
   logic mask_clk;
 
   // request crossing, one access per rising request
@@ -84,11 +87,13 @@ module ibuf_regs (
   assign select_priority = word == 10'h000;
   assign select_credit_load = word == 10'h001;
   assign select_status = word == 10'h002;
+  assign select_control = word == 10'h003;
   assign select_init_credit = word[9:3] == 7'h01;
   assign select_credit_limit = word[9:3] == 7'h02;
   assign select_counter = word[9:6] == 4'h1 && word_index < 3'(Counters);
 
-  assign mapped = select_priority || select_credit_load || select_status || select_init_credit || select_credit_limit || select_counter;
+  assign mapped = select_priority || select_credit_load || select_status || select_control || select_init_credit
+                  || select_credit_limit || select_counter;
   assign read_only = select_status || select_credit_limit;
 
   // read mux
@@ -100,6 +105,9 @@ module ibuf_regs (
     if (select_status) begin
       read_value[7:0] = blocked;
     end
+    if (select_control) begin
+      read_value[0] = full_read;
+    end
     if (select_init_credit) begin
       read_value = init_credit[32*word_index +: 32];
     end
@@ -141,6 +149,22 @@ module ibuf_regs (
     end
   end
 
+  // control: FULL_READ clocks every lane macro and both row-store copies of a group in each read
+  ibuf_clock_gate u_control_gate (
+    .clk(clk),
+    .enable(reset || (write_access && select_control)),
+    .test_enable(test_enable),
+    .gated_clk(control_clk)
+  );
+
+  always_ff @(posedge control_clk) begin
+    if (reset) begin
+      full_read <= 1'b0;
+    end else begin
+      full_read <= held_write_data[0];
+    end
+  end
+
   // credit load command
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/tb/balta_ibuf_tb.sv b/tb/balta_ibuf_tb.sv
index cb08057..4658fc5 100644
--- a/tb/balta_ibuf_tb.sv
+++ b/tb/balta_ibuf_tb.sv
@@ -8,6 +8,7 @@ module balta_ibuf_tb;
   localparam logic [11:0] PRIORITY = 12'h000;
   localparam logic [11:0] CREDIT_LOAD = 12'h004;
   localparam logic [11:0] STATUS = 12'h008;
+  localparam logic [11:0] CONTROL = 12'h00C;
 
   localparam int CORE_RESET_CYCLES = 36;
   localparam int APB_RESET_CYCLES = 4;
@@ -105,6 +106,8 @@ module balta_ibuf_tb;
   realtime core_high = 0.455;
   realtime core_low = 0.454;
   realtime watchdog = 40000.0;
+  bit      full_read_start = 1'b0;
+  bit      full_read_toggle = 1'b0;
 
   // bench state
   longint       cycle = 0;
@@ -113,6 +116,7 @@ module balta_ibuf_tb;
   bit           apb_judging = 1'b0;
   int           apb_quiet = 0;
   bit           xcheck = 1'b0;
+  int           earlier_errors = 0;
   ibuf_model    model;
   ibuf_backend  backend;
   ibuf_program  program_of [THREADS];
@@ -146,10 +150,16 @@ module balta_ibuf_tb;
 
   // register shadows
   logic [15:0]  priority_shadow = '0;
+  logic         control_shadow = 1'b0;
   logic [31:0]  init_shadow [THREADS];
   logic [31:0]  limit_shadow [THREADS];
   int           initial_credit [THREADS][CLASSES];
 
+  // CONTROL writes in traffic
+  int           control_writes = 0;
+  int           control_changes = 0;
+  int           control_reads = 0;
+
   // last APB access
   logic [31:0]  apb_data = '0;
   bit           apb_error = 1'b0;
@@ -183,16 +193,6 @@ module balta_ibuf_tb;
   int           order_unjudged = 0;
   string        order_queue [2][$];
 
-  initial begin
-    for (int t = 0; t < THREADS; t++) begin
-      rows_to_make[t] = 0;
-      progress_mark[t] = 0;
-      init_shadow[t] = '0;
-      limit_shadow[t] = '0;
-      for (int c = 0; c < CLASSES; c++) initial_credit[t][c] = 0;
-    end
-  end
-
   // clocks
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
@@ -239,8 +239,8 @@ module balta_ibuf_tb;
   end
 
   function automatic void finish_on_errors();
-    if (model.errors >= ERROR_LIMIT) begin
-      $display("BENCH FAIL %0d errors", model.errors);
+    if (earlier_errors + model.errors >= ERROR_LIMIT) begin
+      $display("BENCH FAIL %0d errors", earlier_errors + model.errors);
       $finish;
     end
   endfunction
@@ -615,6 +615,12 @@ module balta_ibuf_tb;
     model.levels_known = 1'b1;
   endtask
 
+  // bits 31:1 of the write are junk, which CONTROL must ignore
+  task automatic set_full_read(bit value);
+    apb_write(CONTROL, {31'($urandom), value});
+    control_shadow = value;
+  endtask
+
   // resets
   task automatic start_up(bit core_first);
     core_rst_n = 1'b0;
@@ -657,6 +663,7 @@ module balta_ibuf_tb;
 
   task automatic after_core_reset();
     priority_shadow = '0;
+    control_shadow = 1'b0;
     for (int t = 0; t < THREADS; t++) begin
       init_shadow[t] = '0;
       limit_shadow[t] = '0;
@@ -698,6 +705,29 @@ module balta_ibuf_tb;
     core_wait(4);
   endtask
 
+  // Under full_read_toggle, FULL_READ is written at random times during the wait and read back now and then.
+  // Dispatch must not depend on it, so the model is left as it is.
+  task automatic traffic_wait(int cycles);
+    longint stop;
+    if (!full_read_toggle) begin
+      core_wait(cycles);
+      return;
+    end
+    stop = cycle + cycles;
+    while (cycle < stop) begin
+      bit value;
+      core_wait($urandom_range(30));
+      value = $urandom_range(3) == 0 ? control_shadow : !control_shadow;
+      if (value != control_shadow) control_changes++;
+      set_full_read(value);
+      control_writes++;
+      if ($urandom_range(1) == 1) begin
+        apb_expect(CONTROL, {31'h0, control_shadow});
+        control_reads++;
+      end
+    end
+  endtask
+
   task automatic wait_quiet(int quiet_cycles, int limit_cycles);
     int waited;
     waited = 0;
@@ -812,6 +842,7 @@ module balta_ibuf_tb;
     start_up(1'b0);
     backend.delay_min = 4;
     backend.delay_max = 4;
+    if (full_read_start) set_full_read(1'b1);
     set_credits(threads, 32, 32, 32, 32);
     model.alternation_check = 1'b1;
     for (int t = 0; t < THREADS; t++) begin
@@ -828,6 +859,7 @@ module balta_ibuf_tb;
     measure_on = 1'b0;
     rate = real'(window_uops) / real'(window_cycles);
     if (pair) $display("FIGURE pair_dispatch_uops_per_cycle %0.2f", rate);
+    else if (full_read_start) $display("FIGURE full_read_dispatch_uops_per_cycle %0.2f", rate);
     else $display("FIGURE dispatch_uops_per_cycle %0.2f", rate);
     if (window_uops != 8 * window_cycles)
       model.fail($sformatf("%0d uops in %0d cycles, short of 8 per cycle", window_uops, window_cycles));
@@ -1081,6 +1113,7 @@ module balta_ibuf_tb;
     start_up(1'b0);
     backend.delay_min = 0;
     backend.delay_max = 24;
+    if (full_read_start) set_full_read(1'b1);
     random_credits();
     set_levels(16'hAAAA);
     for (int t = 0; t < THREADS; t++) begin
@@ -1097,13 +1130,13 @@ module balta_ibuf_tb;
 
     // equal levels: every thread must keep moving
     progress_check = 1'b1;
-    core_wait(1200);
+    traffic_wait(1200);
     progress_check = 1'b0;
 
     // mixed levels
     random_levels();
     for (int step = 0; step < 4; step++) begin
-      core_wait(300);
+      traffic_wait(300);
       if (seed % 2 == 0) begin
         random_levels();
         if (step == 1) random_credits();
@@ -1531,6 +1564,7 @@ module balta_ibuf_tb;
     apb_expect(PRIORITY, 32'h0);
     apb_expect(CREDIT_LOAD, 32'h0);
     apb_expect(STATUS, 32'h0);
+    apb_expect(CONTROL, 32'h0);
     for (int t = 0; t < THREADS; t++) begin
       apb_expect(init_credit_address(t), 32'h0);
       apb_expect(credit_limit_address(t), 32'h0);
@@ -1543,6 +1577,12 @@ module balta_ibuf_tb;
     apb_write(12'h003, 32'hA5A5_1E2D);
     apb_expect(12'h002, 32'h0000_1E2D);
     priority_shadow = 16'h1E2D;
+    apb_write(CONTROL, 32'h0000_0001);
+    apb_expect(CONTROL, 32'h0000_0001);
+    apb_write(CONTROL, 32'hFFFF_FFFF);
+    apb_expect(CONTROL, 32'h0000_0001);
+    apb_write(CONTROL, 32'h0000_0000);
+    apb_expect(CONTROL, 32'h0000_0000);
     for (int t = THREADS - 1; t >= 0; t--) begin
       init_shadow[t] = 32'h9E37_79B9 * 32'(t + 1);
       apb_write(init_credit_address(t), init_shadow[t]);
@@ -1560,7 +1600,7 @@ module balta_ibuf_tb;
     for (int t = 0; t < THREADS; t++) apb_expect(credit_limit_address(t), init_shadow[t]);
 
     // errors change nothing
-    unmapped = '{12'h00C, 12'h010, 12'h018, 12'h01C, 12'h060, 12'h07C, 12'h080, 12'h0FC,
+    unmapped = '{12'h014, 12'h010, 12'h018, 12'h01C, 12'h060, 12'h07C, 12'h080, 12'h0FC,
                  12'h114, 12'h118, 12'h11C, 12'h1F4, 12'h200, 12'h400, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       apb_expect_error(1'b0, unmapped[i], 32'h0);
@@ -1569,6 +1609,7 @@ module balta_ibuf_tb;
     apb_expect_error(1'b1, STATUS, 32'hFFFF_FFFF);
     for (int t = 0; t < THREADS; t++) apb_expect_error(1'b1, credit_limit_address(t), 32'h0000_0000);
     apb_expect(PRIORITY, {16'h0, priority_shadow});
+    apb_expect(CONTROL, 32'h0);
     for (int t = 0; t < THREADS; t++) begin
       apb_expect(init_credit_address(t), init_shadow[t]);
       apb_expect(credit_limit_address(t), init_shadow[t]);
@@ -1867,6 +1908,30 @@ module balta_ibuf_tb;
     check_counters(1'b0);
   endtask
 
+  // CONTROL kept by an APB reset alone, cleared by a core reset
+  task automatic check_control_resets();
+    set_full_read(1'b1);
+    apb_wait(2);
+    apb_rst_n = 1'b0;
+    apb_wait(APB_RESET_CYCLES);
+    apb_rst_n = 1'b1;
+    apb_expect(CONTROL, 32'h0000_0001);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    after_core_reset();
+    apb_wait(6);
+    apb_expect(CONTROL, 32'h0000_0000);
+  endtask
+
+  task automatic run_full_read_toggle();
+    full_read_toggle = 1'b1;
+    run_random();
+    full_read_toggle = 1'b0;
+    $display("full_read_toggle: %0d writes of CONTROL in traffic, %0d of them changed FULL_READ, %0d read back", control_writes,
+             control_changes, control_reads);
+    if (control_writes < 30 || control_changes < 20) model.fail("fewer than 30 writes or 20 changes of FULL_READ in traffic");
+    check_control_resets();
+  endtask
+
   // meeting order: "b" a branch, "x" a single uop with an encoding parity error, "1" any other single uop
   function automatic fetch_row_t order_row(int t, string kinds);
     fetch_row_t row;
@@ -2037,47 +2102,207 @@ module balta_ibuf_tb;
     apb_expect(counter_address(0, INSTR_COUNT), 32'(model.thread[0].instructions));
   endtask
 
+  // every bench variable and driven port back to its declared value
+  task automatic restart_bench();
+    core_rst_n = 1'b0;
+    apb_rst_n = 1'b0;
+    fetch_valid = 1'b0;
+    fetch_thread = '0;
+    fetch_count = '0;
+    fetch_address = '0;
+    fetch_tag = '0;
+    fetch_instr = '0;
+    credit_issue = '0;
+    credit_load = '0;
+    credit_store = '0;
+    credit_completion = '0;
+    flush_valid = '0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = '0;
+    apb_pwdata = '0;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    full_read_start = 1'b0;
+    full_read_toggle = 1'b0;
+    cycle = 0;
+    judging = 1'b0;
+    apb_judging = 1'b0;
+    apb_quiet = 0;
+    for (int t = 0; t < THREADS; t++) begin
+      pending_rows[t].delete();
+      rows_to_make[t] = 0;
+      progress_mark[t] = 0;
+      init_shadow[t] = '0;
+      limit_shadow[t] = '0;
+      for (int c = 0; c < CLASSES; c++) initial_credit[t][c] = 0;
+    end
+
+    fetch_manual = 1'b0;
+    fetch_enable = 1'b0;
+    fetch_random_order = 1'b0;
+    fetch_garbage = 1'b0;
+    fetch_popped = 1'b0;
+    fetch_rate = 100;
+    unready_offers = 0;
+    fetch_last = THREADS - 1;
+    flush_rate = 0;
+    reset_seen = 1'b0;
+    release_seen = 1'b0;
+    release_edge = 0;
+
+    measure_on = 1'b0;
+    window_cycles = 0;
+    window_uops = 0;
+    last_valid_cycle = 0;
+    progress_check = 1'b0;
+    progress_limit = 400;
+    priority_shadow = '0;
+    control_shadow = 1'b0;
+    control_writes = 0;
+    control_changes = 0;
+    control_reads = 0;
+
+    apb_data = '0;
+    apb_error = 1'b0;
+    apb_abandoned = 1'b0;
+    apb_start_cycle = 0;
+    apb_end_cycle = 0;
+    record_shares = 1'b0;
+    burst_record = 1'b0;
+    burst_uops.delete();
+
+    order_check = 1'b0;
+    order_thread = '{2, 5};
+    order_cut = '{0, 0};
+    order_second = 0;
+    order_last_meeting = 0;
+    order_after_reset = 1'b0;
+    order_reset_decisive = 1'b0;
+    order_rule2 = 0;
+    order_rule2_decisive = 0;
+    order_neither = 0;
+    order_both = 0;
+    order_even_gap = 0;
+    order_reset_first = 0;
+    order_reset_checked = 0;
+    order_unjudged = 0;
+    for (int g = 0; g < 2; g++) begin
+      share_order[g].delete();
+      order_queue[g].delete();
+    end
+  endtask
+
+  localparam longint APB_PERIOD_PS = 5000;
+
+  // both clocks fall together at time 0 and again after every common multiple of their periods
+  function automatic longint common_period_ps();
+    longint core_ps;
+    longint a;
+    longint b;
+    core_ps = longint'(core_low * 1000.0) + longint'(core_high * 1000.0);
+    a = core_ps;
+    b = APB_PERIOD_PS;
+    while (b != 0) begin
+      longint r;
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return core_ps / a * APB_PERIOD_PS;
+  endfunction
+
+  // A later test of a list starts 1 ps after such a common edge, so that it meets the clock phases of a run of
+  // its own. The bench stands idle until then, and the delay keeps the monitors of that edge out of the new test.
+  task automatic wait_common_edge();
+    longint period;
+    longint now;
+    started = 1'b0;
+    fetch_valid = 1'b0;
+    flush_valid = '0;
+    credit_issue = '0;
+    credit_load = '0;
+    credit_store = '0;
+    credit_completion = '0;
+    period = common_period_ps();
+    now = longint'($realtime * 1000.0);
+    #(real'((period - now % period) % period + 1) / 1000.0);
+  endtask
+
+  function automatic realtime test_budget(string name);
+    case (name)
+      "apb", "reset_core", "workload_pair": return 30000.0;
+      "credits", "random", "random_full", "full_read_toggle": return 20000.0;
+      default: return 10000.0;
+    endcase
+  endfunction
+
+  // +test= takes a comma-separated list, run in order with one verdict
   initial begin
+    string tests [$];
+
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    void'($urandom(seed));
-    model = new();
-    model.trace = $test$plusargs("trace");
-    model.reset_asserted(-8);
-    backend = new();
-    for (int t = 0; t < THREADS; t++) program_of[t] = new(t);
-    xcheck = test_name == "xcheck";
-    case (test_name)
-      "apb", "reset_core", "workload_pair": watchdog = 30000.0;
-      "credits", "random": watchdog = 20000.0;
-      default: watchdog = 10000.0;
-    endcase
-    started = 1'b1;
-
-    case (test_name)
-      "workload": run_workload(1'b0);
-      "workload_pair": run_workload(1'b1);
-      "latency": run_latency();
-      "random": run_random();
-      "credits": run_credits();
-      "flush": run_flush();
-      "full": run_full();
-      "parity": begin
-        run_parity();
-        run_meeting_order();
-      end
-      "apb": run_apb();
-      "reset_core": run_reset_core();
-      "reset_apb": run_reset_apb();
-      "xcheck": run_xcheck();
-      default: begin
-        $display("ERROR: unknown test %s", test_name);
-        model.errors++;
+    split_rows(test_name, tests);
+    if (tests.size() == 0) tests.push_back(test_name);
+    watchdog = 0.0;
+    foreach (tests[i]) watchdog += test_budget(tests[i]) + (i > 0 ? real'(common_period_ps()) / 1000.0 : 0.0);
+
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        earlier_errors += model.errors;
+        wait_common_edge();
+        $display("test %s", tests[i]);
       end
-    endcase
+      restart_bench();
+      test_name = tests[i];
+      void'($urandom(seed));
+      model = new();
+      model.trace = $test$plusargs("trace");
+      model.reset_asserted(-8);
+      backend = new();
+      for (int t = 0; t < THREADS; t++) program_of[t] = new(t);
+      xcheck = test_name == "xcheck";
+      started = 1'b1;
+
+      case (test_name)
+        "workload": run_workload(1'b0);
+        "workload_pair": run_workload(1'b1);
+        "workload_full": begin
+          full_read_start = 1'b1;
+          run_workload(1'b0);
+          apb_expect(CONTROL, 32'h0000_0001);
+        end
+        "latency": run_latency();
+        "random": run_random();
+        "random_full": begin
+          full_read_start = 1'b1;
+          run_random();
+          apb_expect(CONTROL, 32'h0000_0001);
+        end
+        "full_read_toggle": run_full_read_toggle();
+        "credits": run_credits();
+        "flush": run_flush();
+        "full": run_full();
+        "parity": begin
+          run_parity();
+          run_meeting_order();
+        end
+        "apb": run_apb();
+        "reset_core": run_reset_core();
+        "reset_apb": run_reset_apb();
+        "xcheck": run_xcheck();
+        default: begin
+          $display("ERROR: unknown test %s", test_name);
+          model.errors++;
+        end
+      endcase
+    end
 
-    if (model.errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL %0d errors", model.errors);
+    if (earlier_errors + model.errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d errors", earlier_errors + model.errors);
     $finish;
   end
 
