--- a/model/ibuf_model_pkg.sv
+++ b/model/ibuf_model_pkg.sv
@@ -12,6 +12,14 @@
   localparam int STORE = 2;
   localparam int COMPLETION = 3;
 
+  // counters of a thread, in address order
+  localparam int INSTR_COUNT = 0;
+  localparam int UOP_COUNT = 1;
+  localparam int STALL_COUNT = 2;
+  localparam int FLUSH_COUNT = 3;
+  localparam int PARITY_COUNT = 4;
+  localparam int COUNTERS = 5;
+
   function automatic string class_name(int credit_class);
     case (credit_class)
       ISSUE: return "issue";
@@ -72,6 +80,10 @@
     longint unsigned flushes;
     longint          last_dispatch_edge;
 
+    // events that a COUNT_STOP write in flight may or may not have let through, and events held back while it was 1
+    longint unsigned unsure [COUNTERS];
+    longint unsigned stopped [COUNTERS];
+
     function new();
       old_last_edge = -1;
       next_row = 0;
@@ -81,6 +93,10 @@
       parity_uops = 0;
       flushes = 0;
       last_dispatch_edge = 0;
+      for (int k = 0; k < COUNTERS; k++) begin
+        unsure[k] = 0;
+        stopped[k] = 0;
+      end
     endfunction
 
     function void clear();
@@ -91,6 +107,48 @@
       instructions = 0;
       parity_uops = 0;
       flushes = 0;
+      for (int k = 0; k < COUNTERS; k++) unsure[k] = 0;
+    endfunction
+
+    function longint unsigned counted(int which);
+      case (which)
+        INSTR_COUNT: return instructions;
+        UOP_COUNT: return uops;
+        FLUSH_COUNT: return flushes;
+        PARITY_COUNT: return parity_uops;
+        default: return 0;
+      endcase
+    endfunction
+
+    function void add(int which, int events, bit stop, bit moving);
+      if (events == 0) return;
+      if (moving) begin
+        unsure[which] += longint'(events);
+        return;
+      end
+      if (stop) begin
+        stopped[which] += longint'(events);
+        return;
+      end
+      case (which)
+        INSTR_COUNT: instructions += longint'(events);
+        UOP_COUNT: uops += longint'(events);
+        FLUSH_COUNT: flushes += longint'(events);
+        PARITY_COUNT: parity_uops += longint'(events);
+        default: ;
+      endcase
+    endfunction
+
+    // a counter written, or read while it holds
+    function void settle(int which, logic [31:0] value);
+      case (which)
+        INSTR_COUNT: instructions = longint'(value);
+        UOP_COUNT: uops = longint'(value);
+        FLUSH_COUNT: flushes = longint'(value);
+        PARITY_COUNT: parity_uops = longint'(value);
+        default: ;
+      endcase
+      unsure[which] = 0;
     endfunction
 
     function void write(longint accept_edge, int count_field, logic [47:0] address, logic [15:0] tag, logic [367:0] block);
@@ -228,6 +286,11 @@
     bit       ready_check;
     longint   ready_check_from;
 
+    // COUNT_STOP in force, and a write in flight that changes it
+    bit       count_stop;
+    bit       count_stop_next;
+    bit       count_stop_moving;
+
     // core reset
     bit       in_reset;
     longint   reset_edge;
@@ -310,6 +373,9 @@
       released_last = '0;
       levels_known = 1'b1;
       last_first_group = 1;
+      count_stop = 1'b0;
+      count_stop_next = 1'b0;
+      count_stop_moving = 1'b0;
     endfunction
 
     // core_rst_n is first sampled low at edge first_edge
@@ -327,6 +393,22 @@
       for (int t = 0; t < THREADS; t++) thread[t].clear();
     endfunction
 
+    // A CONTROL write is performed at one core edge between these two calls. The events of the cycles in between
+    // are counted as unsure when the write changes COUNT_STOP.
+    function void count_stop_write_started(bit value);
+      count_stop_next = value;
+      count_stop_moving = value != count_stop;
+    endfunction
+
+    function void count_stop_write_done();
+      count_stop = count_stop_next;
+      count_stop_moving = 1'b0;
+    endfunction
+
+    function void count_events(int t, int which, int events);
+      thread[t].add(which, events, count_stop, count_stop_moving);
+    endfunction
+
     function bit ready_expected(int t);
       return free_rows[t] != 0;
     endfunction
@@ -340,7 +422,7 @@
       flushed_at[slot] = flush;
       for (int t = 0; t < THREADS; t++) begin
         if (flush[t]) begin
-          if (!in_reset) thread[t].flushes++;
+          if (!in_reset) count_events(t, FLUSH_COUNT, 1);
           thread[t].drop(next_edge + 1);
         end
       end
@@ -479,10 +561,10 @@
           fail($sformatf("slot %0d thread %0d: uop %h error %b, expected %h error %b (row %0d, instruction %0d)", j, t, seen, error_bus[j],
                          entry[j].uop, entry[j].parity_error, entry[j].row, entry[j].instruction));
         end
-        thread[t].uops++;
+        count_events(t, UOP_COUNT, 1);
+        count_events(t, INSTR_COUNT, int'(entry[j].last));
+        count_events(t, PARITY_COUNT, int'(entry[j].parity_error));
         thread[t].last_dispatch_edge = load_edge;
-        if (entry[j].last) thread[t].instructions++;
-        if (entry[j].parity_error) thread[t].parity_uops++;
         if (entry[j].row_end) released[t]++;
         if (entry[j].first) begin
           longint latency;
--- a/rtl/balta_ibuf.sv
+++ b/rtl/balta_ibuf.sv
@@ -67,6 +67,8 @@
   logic [31:0]  held_write_data;
   logic         acknowledge;
   logic [31:0]  core_read_data;
+  logic [31:0]  register_read_data;
+  logic         read_count_stop;
   logic         core_error;
   logic [15:0]  priority_level;
   logic         full_read;
@@ -105,6 +107,9 @@
     end
   end
 
+  // bit 1 of a CONTROL read joins after the read data register
+  assign core_read_data = register_read_data | {30'b0, read_count_stop, 1'b0};
+
   ibuf_regs u_regs (
     .clk                   (core_clk),
     .reset                 (reset),
@@ -113,10 +118,11 @@
     .held_write            (held_write),
     .held_write_data       (held_write_data),
     .acknowledge           (acknowledge),
-    .read_data             (core_read_data),
+    .read_data             (register_read_data),
     .error                 (core_error),
     .priority_level        (priority_level),
     .full_read             (full_read),
+    .read_count_stop       (read_count_stop),
     .init_credit           (init_credit),
     .credit_load           (load_command),
     .credit_load_mask      (load_mask),
--- a/rtl/ibuf_regs.sv
+++ b/rtl/ibuf_regs.sv
@@ -10,6 +10,7 @@
   output logic         error,
   output logic [15:0]  priority_level,
   output logic         full_read,
+  output logic         read_count_stop,
   output logic [255:0] init_credit,
   output logic         credit_load,
   output logic [7:0]   credit_load_mask,
@@ -50,6 +51,7 @@
   logic mapped;
   logic read_only;
   logic [31:0] read_value;
+  logic count_stop;
   logic unused_byte_offset;
 
   logic [3:0] increment [Threads][Counters];
@@ -108,6 +110,7 @@
     if (select_control) begin
       read_value[0] = full_read;
     end
+    // COUNT_STOP reads back through read_count_stop, after the read data register
     if (select_init_credit) begin
       read_value = init_credit[32*word_index +: 32];
     end
@@ -133,6 +136,15 @@
     end
   end
 
+  // COUNT_STOP's read-back, loaded at every access and without a reset like the read data register, and ORed into
+  // bit 1 of the read data on its way to the APB side. The APB side takes read data only from a read, so the
+  // register need not be cleared by a write.
+  always_ff @(posedge clk) begin
+    if (access) begin
+      read_count_stop <= select_control && count_stop;
+    end
+  end
+
   // thread priority
   ibuf_clock_gate u_priority_gate (
     .clk(clk),
@@ -165,6 +177,15 @@
     end
   end
 
+  // control: COUNT_STOP holds every counter while it is 1
+  always_ff @(posedge control_clk) begin
+    if (reset) begin
+      count_stop <= 1'b0;
+    end else begin
+      count_stop <= held_write_data[1];
+    end
+  end
+
   // credit load command
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -215,16 +236,16 @@
     assign init_credit[32*t +: 32] = value;
   end
 
-  // events per thread on the dispatch port
+  // events per thread on the dispatch port, none while COUNT_STOP is 1
   always_comb begin
     for (int t = 0; t < Threads; t++) begin
       increment[t][InstrCount] = '0;
       increment[t][UopCount] = '0;
-      increment[t][StallCount] = {3'b000, blocked[t]};
-      increment[t][FlushCount] = {3'b000, flush[t]};
+      increment[t][StallCount] = {3'b000, blocked[t] && !count_stop};
+      increment[t][FlushCount] = {3'b000, flush[t] && !count_stop};
       increment[t][ParityCount] = '0;
       for (int j = 0; j < Slots; j++) begin
-        if (dispatch_valid[j] && dispatch_thread[3*j +: 3] == 3'(t)) begin
+        if (dispatch_valid[j] && !count_stop && dispatch_thread[3*j +: 3] == 3'(t)) begin
           increment[t][InstrCount] += {3'b000, dispatch_last[j]};
           increment[t][UopCount] += 4'd1;
           increment[t][ParityCount] += {3'b000, dispatch_parity_error[j]};
--- a/tb/balta_ibuf_tb.sv
+++ b/tb/balta_ibuf_tb.sv
@@ -26,12 +26,6 @@
     return 12'h100 + 12'(32 * t) + 12'(4 * which);
   endfunction
 
-  localparam int INSTR_COUNT = 0;
-  localparam int UOP_COUNT = 1;
-  localparam int STALL_COUNT = 2;
-  localparam int FLUSH_COUNT = 3;
-  localparam int PARITY_COUNT = 4;
-
   // ports
   logic         core_clk = 1'b0;
   logic         core_rst_n = 1'b0;
@@ -133,6 +127,7 @@
   int           unready_offers = 0;
   int           fetch_last = THREADS - 1;
   int           flush_rate = 0;
+  bit [7:0]     flush_threads = 8'hFF;
 
   // core reset tracking
   bit           reset_seen = 1'b0;
@@ -150,7 +145,7 @@
 
   // register shadows
   logic [15:0]  priority_shadow = '0;
-  logic         control_shadow = 1'b0;
+  logic [1:0]   control_shadow = '0;
   logic [31:0]  init_shadow [THREADS];
   logic [31:0]  limit_shadow [THREADS];
   int           initial_credit [THREADS][CLASSES];
@@ -160,6 +155,9 @@
   int           control_changes = 0;
   int           control_reads = 0;
 
+  // counters as last read while COUNT_STOP held them
+  logic [31:0]  held_count [THREADS][COUNTERS];
+
   // last APB access
   logic [31:0]  apb_data = '0;
   bit           apb_error = 1'b0;
@@ -309,7 +307,11 @@
   function automatic void drive_flush();
     if (flush_rate == 0) return;
     flush_valid = '0;
-    if ($urandom_range(999) < flush_rate) flush_valid[$urandom_range(THREADS - 1)] = 1'b1;
+    if ($urandom_range(999) < flush_rate) begin
+      int t;
+      t = $urandom_range(THREADS - 1);
+      flush_valid[t] = flush_threads[t];
+    end
   endfunction
 
   function automatic void drive_credits();
@@ -615,12 +617,22 @@
     model.levels_known = 1'b1;
   endtask
 
-  // bits 31:1 of the write are junk, which CONTROL must ignore
-  task automatic set_full_read(bit value);
-    apb_write(CONTROL, {31'($urandom), value});
+  // bits 31:2 of the write are junk, which CONTROL must ignore
+  task automatic set_control(logic [1:0] value);
+    model.count_stop_write_started(value[1]);
+    apb_write(CONTROL, {30'($urandom), value});
+    model.count_stop_write_done();
     control_shadow = value;
   endtask
 
+  task automatic set_full_read(bit value);
+    set_control({control_shadow[1], value});
+  endtask
+
+  task automatic set_count_stop(bit value);
+    set_control({value, control_shadow[0]});
+  endtask
+
   // resets
   task automatic start_up(bit core_first);
     core_rst_n = 1'b0;
@@ -663,7 +675,7 @@
 
   task automatic after_core_reset();
     priority_shadow = '0;
-    control_shadow = 1'b0;
+    control_shadow = '0;
     for (int t = 0; t < THREADS; t++) begin
       init_shadow[t] = '0;
       limit_shadow[t] = '0;
@@ -717,12 +729,12 @@
     while (cycle < stop) begin
       bit value;
       core_wait($urandom_range(30));
-      value = $urandom_range(3) == 0 ? control_shadow : !control_shadow;
-      if (value != control_shadow) control_changes++;
+      value = $urandom_range(3) == 0 ? control_shadow[0] : !control_shadow[0];
+      if (value != control_shadow[0]) control_changes++;
       set_full_read(value);
       control_writes++;
       if ($urandom_range(1) == 1) begin
-        apb_expect(CONTROL, {31'h0, control_shadow});
+        apb_expect(CONTROL, {30'h0, control_shadow});
         control_reads++;
       end
     end
@@ -1536,16 +1548,11 @@
                            seen, value, before_read - after_write, after_read - before_write));
   endtask
 
-  // counters written at a quiet port, so that the model follows them exactly again
+  // counters written at a quiet port or while COUNT_STOP holds them, so that the model follows them exactly again
   task automatic set_counter(int t, int which, logic [31:0] value);
     apb_write(counter_address(t, which), value);
-    case (which)
-      INSTR_COUNT: model.thread[t].instructions = longint'(value);
-      UOP_COUNT: model.thread[t].uops = longint'(value);
-      PARITY_COUNT: model.thread[t].parity_uops = longint'(value);
-      FLUSH_COUNT: model.thread[t].flushes = longint'(value);
-      default: ;
-    endcase
+    model.thread[t].settle(which, value);
+    held_count[t][which] = value;
   endtask
 
   function automatic logic [31:0] counter_pattern(int index, int pass);
@@ -1580,7 +1587,7 @@
     apb_write(CONTROL, 32'h0000_0001);
     apb_expect(CONTROL, 32'h0000_0001);
     apb_write(CONTROL, 32'hFFFF_FFFF);
-    apb_expect(CONTROL, 32'h0000_0001);
+    apb_expect(CONTROL, 32'h0000_0003);
     apb_write(CONTROL, 32'h0000_0000);
     apb_expect(CONTROL, 32'h0000_0000);
     for (int t = THREADS - 1; t >= 0; t--) begin
@@ -1932,6 +1939,159 @@
     check_control_resets();
   endtask
 
+  // Every counter is read. The four that the model follows must lie within its bounds at the read, and while
+  // COUNT_STOP is 1 the model takes the value read. With hold set, each must read as it did at the last such read.
+  task automatic read_counters(bit hold);
+    bit settled;
+    settled = model.count_stop && !model.count_stop_moving;
+    for (int t = 0; t < THREADS; t++) begin
+      for (int k = 0; k < COUNTERS; k++) begin
+        longint unsigned low;
+        longint unsigned high;
+        logic [31:0]     seen;
+        low = model.thread[t].counted(k);
+        apb_read(counter_address(t, k), seen);
+        high = model.thread[t].counted(k) + model.thread[t].unsure[k];
+        if (k != STALL_COUNT && seen - 32'(low) > 32'(high - low))
+          model.fail($sformatf("counter %h reads %h, expected %h to %h", counter_address(t, k), seen, 32'(low), 32'(high)));
+        if (hold && seen !== held_count[t][k])
+          model.fail($sformatf("counter %h reads %h while COUNT_STOP holds it at %h", counter_address(t, k), seen, held_count[t][k]));
+        if (settled) begin
+          model.thread[t].settle(k, seen);
+          held_count[t][k] = seen;
+        end
+      end
+    end
+  endtask
+
+  // a thread blocked in every cycle stalls once per cycle from the restart edge to the read edge
+  task automatic expect_stall_growth(int t, logic [31:0] held, longint restart_start, longint restart_end);
+    logic [31:0] seen;
+    apb_read(counter_address(t, STALL_COUNT), seen);
+    if (seen - held < 32'(apb_start_cycle - restart_end) || seen - held > 32'(apb_end_cycle - restart_start))
+      model.fail($sformatf("STALL_COUNT of thread %0d reads %h, %0d to %0d cycles after a restart from %h", t, seen,
+                           apb_start_cycle - restart_end, apb_end_cycle - restart_start, held));
+  endtask
+
+  task automatic expect_blocked(int t);
+    logic [31:0] status;
+    apb_read(STATUS, status);
+    if (status[t] !== 1'b1) model.fail($sformatf("STATUS %h, thread %0d should be blocked", status, t));
+  endtask
+
+  task automatic run_count_stop();
+    logic [1:0]      values [6];
+    longint          restart_start;
+    longint          restart_end;
+    longint unsigned uncounted [COUNTERS];
+
+    start_up(1'b0);
+    backend.delay_min = 1;
+    backend.delay_max = 6;
+
+    // both bits from reset and read back
+    apb_expect(CONTROL, 32'h0);
+    values = '{2'b10, 2'b11, 2'b01, 2'b00, 2'b10, 2'b00};
+    foreach (values[i]) begin
+      set_control(values[i]);
+      apb_expect(CONTROL, {30'h0, values[i]});
+    end
+
+    // traffic with parity errors and flushes, and thread 6 blocked without credits
+    set_credits(8'hBF, 40, 40, 40, 40);
+    for (int t = 0; t < THREADS; t++) begin
+      program_of[t].mixed();
+      program_of[t].encoding_fault = 4;
+      program_of[t].predecode_fault = 4;
+      rows_to_make[t] = t == 6 ? 0 : 1000000;
+    end
+    pending_rows[6].push_back(program_of[6].next_row());
+    fetch_enable = 1'b1;
+    fetch_rate = 90;
+    fetch_random_order = 1'b1;
+    flush_threads = 8'hBF;
+    flush_rate = 5;
+    core_wait(300);
+    expect_blocked(6);
+
+    // stop in traffic, then hold
+    set_count_stop(1'b1);
+    read_counters(1'b0);
+    core_wait(300);
+    set_full_read(1'b1);
+    apb_expect(CONTROL, 32'h3);
+    read_counters(1'b1);
+    expect_blocked(6);
+
+    // loads while stopped
+    for (int i = 0; i < 2 * COUNTERS; i++) set_counter((3 * i + 1) % THREADS, i % COUNTERS, counter_pattern(i, i % 2));
+    core_wait(200);
+    read_counters(1'b1);
+
+    // restart in traffic
+    set_control(2'b01);
+    restart_start = apb_start_cycle;
+    restart_end = apb_end_cycle;
+    core_wait(200);
+    expect_stall_growth(6, held_count[6][STALL_COUNT], restart_start, restart_end);
+    read_counters(1'b0);
+
+    // core reset while stopped
+    set_control(2'b11);
+    core_wait(100);
+    fetch_enable = 1'b0;
+    flush_rate = 0;
+    flush_valid = '0;
+    core_reset_pulse(CORE_RESET_CYCLES);
+    after_core_reset();
+    apb_wait(6);
+    apb_expect(CONTROL, 32'h0);
+    check_counters(1'b1);
+
+    // APB reset alone while stopped
+    set_credits(8'hBF, 40, 40, 40, 40);
+    pending_rows[6].push_back(program_of[6].next_row());
+    fetch_enable = 1'b1;
+    flush_rate = 5;
+    core_wait(200);
+    set_count_stop(1'b1);
+    read_counters(1'b0);
+    apb_wait(2);
+    apb_rst_n = 1'b0;
+    apb_wait(APB_RESET_CYCLES);
+    apb_rst_n = 1'b1;
+    apb_expect(CONTROL, 32'h2);
+    core_wait(200);
+    read_counters(1'b1);
+    expect_blocked(6);
+
+    // restart at a quiet port
+    stop_fetch();
+    flush_rate = 0;
+    flush_valid = '0;
+    set_credits(8'h40, 40, 40, 40, 40);
+    drain(1000);
+    read_counters(1'b1);
+    set_count_stop(1'b0);
+    flush_threads = 8'hFF;
+    flush_rate = 5;
+    for (int t = 0; t < THREADS; t++) rows_to_make[t] = 30;
+    core_wait(300);
+    flush_rate = 0;
+    flush_valid = '0;
+    drain(1000);
+    check_counters(1'b0);
+
+    for (int k = 0; k < COUNTERS; k++) begin
+      uncounted[k] = 0;
+      for (int t = 0; t < THREADS; t++) uncounted[k] += model.thread[t].stopped[k];
+    end
+    $display("count_stop: %0d instructions, %0d uops, %0d flushes and %0d parity errors went by while stopped", uncounted[INSTR_COUNT],
+             uncounted[UOP_COUNT], uncounted[FLUSH_COUNT], uncounted[PARITY_COUNT]);
+    if (uncounted[INSTR_COUNT] < 500 || uncounted[UOP_COUNT] < 1000 || uncounted[FLUSH_COUNT] < 4 || uncounted[PARITY_COUNT] < 10)
+      model.fail("fewer than 500 instructions, 1000 uops, 4 flushes or 10 parity errors while stopped");
+  endtask
+
   // meeting order: "b" a branch, "x" a single uop with an encoding parity error, "1" any other single uop
   function automatic fetch_row_t order_row(int t, string kinds);
     fetch_row_t row;
@@ -2138,6 +2298,7 @@
       init_shadow[t] = '0;
       limit_shadow[t] = '0;
       for (int c = 0; c < CLASSES; c++) initial_credit[t][c] = 0;
+      for (int k = 0; k < COUNTERS; k++) held_count[t][k] = '0;
     end
 
     fetch_manual = 1'b0;
@@ -2149,6 +2310,7 @@
     unready_offers = 0;
     fetch_last = THREADS - 1;
     flush_rate = 0;
+    flush_threads = 8'hFF;
     reset_seen = 1'b0;
     release_seen = 1'b0;
     release_edge = 0;
@@ -2160,7 +2322,7 @@
     progress_check = 1'b0;
     progress_limit = 400;
     priority_shadow = '0;
-    control_shadow = 1'b0;
+    control_shadow = '0;
     control_writes = 0;
     control_changes = 0;
     control_reads = 0;
@@ -2233,7 +2395,7 @@
 
   function automatic realtime test_budget(string name);
     case (name)
-      "apb", "reset_core", "workload_pair": return 30000.0;
+      "apb", "reset_core", "workload_pair", "count_stop": return 30000.0;
       "credits", "random", "random_full", "full_read_toggle": return 20000.0;
       default: return 10000.0;
     endcase
@@ -2293,6 +2455,7 @@
         "apb": run_apb();
         "reset_core": run_reset_core();
         "reset_apb": run_reset_apb();
+        "count_stop": run_count_stop();
         "xcheck": run_xcheck();
         default: begin
           $display("ERROR: unknown test %s", test_name);
