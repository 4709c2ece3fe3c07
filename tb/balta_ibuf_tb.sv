module balta_ibuf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ibuf_model_pkg::*;
  import ibuf_bench_pkg::*;

  localparam logic [11:0] PRIORITY = 12'h000;
  localparam logic [11:0] CREDIT_LOAD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  localparam int CORE_RESET_CYCLES = 36;
  localparam int APB_RESET_CYCLES = 4;
  localparam int ERROR_LIMIT = 20;

  function automatic logic [11:0] init_credit_address(int t);
    return 12'h020 + 12'(4 * t);
  endfunction

  function automatic logic [11:0] credit_limit_address(int t);
    return 12'h040 + 12'(4 * t);
  endfunction

  function automatic logic [11:0] counter_address(int t, int which);
    return 12'h100 + 12'(32 * t) + 12'(4 * which);
  endfunction

  localparam int INSTR_COUNT = 0;
  localparam int UOP_COUNT = 1;
  localparam int STALL_COUNT = 2;
  localparam int FLUSH_COUNT = 3;
  localparam int PARITY_COUNT = 4;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fetch_valid = 1'b0;
  logic [7:0]   fetch_ready;
  logic [2:0]   fetch_thread = '0;
  logic [3:0]   fetch_count = '0;
  logic [47:0]  fetch_address = '0;
  logic [15:0]  fetch_tag = '0;
  logic [367:0] fetch_instr = '0;
  logic [7:0]   dispatch_valid;
  logic [767:0] dispatch_uop;
  logic [23:0]  dispatch_thread;
  logic [7:0]   dispatch_parity_error;
  logic [11:0]  credit_issue = '0;
  logic [11:0]  credit_load = '0;
  logic [11:0]  credit_store = '0;
  logic [11:0]  credit_completion = '0;
  logic [7:0]   flush_valid = '0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  balta_ibuf dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .fetch_valid           (fetch_valid),
    .fetch_ready           (fetch_ready),
    .fetch_thread          (fetch_thread),
    .fetch_count           (fetch_count),
    .fetch_address         (fetch_address),
    .fetch_tag             (fetch_tag),
    .fetch_instr           (fetch_instr),
    .dispatch_valid        (dispatch_valid),
    .dispatch_uop          (dispatch_uop),
    .dispatch_thread       (dispatch_thread),
    .dispatch_parity_error (dispatch_parity_error),
    .credit_issue          (credit_issue),
    .credit_load           (credit_load),
    .credit_store          (credit_store),
    .credit_completion     (credit_completion),
    .flush_valid           (flush_valid),
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // run settings
  string   test_name = "";
  int      seed = 1;
  real     period_ns = 0.909;
  realtime core_high = 0.455;
  realtime core_low = 0.454;
  realtime watchdog = 40000.0;

  // bench state
  longint       cycle = 0;
  bit           started = 1'b0;
  bit           judging = 1'b0;
  bit           apb_judging = 1'b0;
  int           apb_quiet = 0;
  bit           xcheck = 1'b0;
  ibuf_model    model;
  ibuf_backend  backend;
  ibuf_program  program_of [THREADS];
  fetch_row_t   pending_rows [THREADS][$];
  int           rows_to_make [THREADS];

  // fetch driver
  bit           fetch_manual = 1'b0;
  bit           fetch_enable = 1'b0;
  bit           fetch_random_order = 1'b0;
  bit           fetch_garbage = 1'b0;
  bit           fetch_popped = 1'b0;
  int           fetch_rate = 100;
  int           unready_offers = 0;
  int           fetch_last = THREADS - 1;
  int           flush_rate = 0;

  // core reset tracking
  bit           reset_seen = 1'b0;
  bit           release_seen = 1'b0;
  longint       release_edge = 0;

  // measurement and progress
  bit           measure_on = 1'b0;
  longint       window_cycles = 0;
  longint       window_uops = 0;
  longint       last_valid_cycle = 0;
  bit           progress_check = 1'b0;
  longint       progress_limit = 400;
  longint       progress_mark [THREADS];

  // register shadows
  logic [15:0]  priority_shadow = '0;
  logic [31:0]  init_shadow [THREADS];
  logic [31:0]  limit_shadow [THREADS];
  int           initial_credit [THREADS][CLASSES];

  // last APB access
  logic [31:0]  apb_data = '0;
  bit           apb_error = 1'b0;
  bit           apb_abandoned = 1'b0;
  longint       apb_start_cycle = 0;
  longint       apb_end_cycle = 0;

  // share order per group, for the pick order tests
  bit           record_shares = 1'b0;
  int           share_order [2][$];

  // uops per cycle of a burst, from its first dispatch group
  bit           burst_record = 1'b0;
  int           burst_uops [$];

  // first place at meetings of two threads of equal level, one per group, seen at the dispatch port
  bit           order_check = 1'b0;
  int           order_thread [2] = '{2, 5};
  int           order_cut [2];
  int           order_second = 0;
  longint       order_last_meeting = 0;
  bit           order_after_reset = 1'b0;
  bit           order_reset_decisive = 1'b0;
  int           order_rule2 = 0;
  int           order_rule2_decisive = 0;
  int           order_neither = 0;
  int           order_both = 0;
  int           order_even_gap = 0;
  int           order_reset_first = 0;
  int           order_reset_checked = 0;
  int           order_unjudged = 0;
  string        order_queue [2][$];

  initial begin
    for (int t = 0; t < THREADS; t++) begin
      rows_to_make[t] = 0;
      progress_mark[t] = 0;
      init_shadow[t] = '0;
      limit_shadow[t] = '0;
      for (int c = 0; c < CLASSES; c++) initial_credit[t][c] = 0;
    end
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    core_high = realtime'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #2.5 apb_clk = 1'b1;
      #2.5 apb_clk = 1'b0;
    end
  end

  initial begin
    wait (started);
    #(watchdog);
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL timeout");
    $finish;
  end

  // core side: count edges, then drive inputs a little after each edge
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    #0.1;
    if (started) begin
      drive_fetch();
      drive_flush();
      drive_credits();
    end
  end

  always @(negedge core_clk) begin
    if (started) core_monitor();
  end

  always @(negedge apb_clk) begin
    if (started) apb_monitor();
  end

  function automatic void finish_on_errors();
    if (model.errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors", model.errors);
      $finish;
    end
  endfunction

  // fetch driver
  function automatic bit has_row(int t);
    if (pending_rows[t].size() == 0 && rows_to_make[t] > 0) begin
      pending_rows[t].push_back(program_of[t].next_row());
      rows_to_make[t]--;
    end
    return pending_rows[t].size() > 0;
  endfunction

  function automatic void put_row(fetch_row_t row);
    fetch_valid = 1'b1;
    fetch_thread = row.thread;
    fetch_count = row.count;
    fetch_address = row.address;
    fetch_tag = row.tag;
    fetch_instr = row.block;
  endfunction

  function automatic void put_garbage();
    fetch_valid = 1'b0;
    if (!fetch_garbage) return;
    fetch_thread = 3'($urandom);
    fetch_count = 4'($urandom);
    fetch_address = {16'($urandom), 32'($urandom)};
    fetch_tag = 16'($urandom);
    for (int k = 0; k < 12; k++) fetch_instr[32*k +: 32] = $urandom;
    fetch_instr[367:352] = 16'($urandom);
  endfunction

  function automatic void drive_fetch();
    int first;
    int chosen;
    if (fetch_manual) return;
    fetch_popped = 1'b0;
    put_garbage();
    if (!fetch_enable || $urandom_range(99) >= fetch_rate) return;
    first = fetch_random_order ? $urandom_range(THREADS - 1) : fetch_last + 1;
    chosen = -1;
    for (int k = 0; k < THREADS; k++) begin
      int t;
      t = (first + k) % THREADS;
      if (fetch_ready[t] !== 1'b1 || !has_row(t)) continue;
      if (chosen < 0 || (!fetch_random_order && model.free_rows[t] > model.free_rows[chosen])) chosen = t;
    end
    if (chosen >= 0) begin
      put_row(pending_rows[chosen].pop_front());
      fetch_popped = 1'b1;
      fetch_last = chosen;
      return;
    end
    if ($urandom_range(99) < unready_offers) begin
      for (int k = 0; k < THREADS; k++) begin
        int t;
        t = (first + k) % THREADS;
        if (fetch_ready[t] === 1'b1 || !has_row(t)) continue;
        put_row(pending_rows[t][0]);
        return;
      end
    end
  endfunction

  function automatic void drive_flush();
    if (flush_rate == 0) return;
    flush_valid = '0;
    if ($urandom_range(999) < flush_rate) flush_valid[$urandom_range(THREADS - 1)] = 1'b1;
  endfunction

  function automatic void drive_credits();
    credit_issue = backend.lanes(cycle, ISSUE, model);
    credit_load = backend.lanes(cycle, LOAD, model);
    credit_store = backend.lanes(cycle, STORE, model);
    credit_completion = backend.lanes(cycle, COMPLETION, model);
  endfunction

  // core monitor: the dispatch register as loaded at edge cycle, the inputs for edge cycle + 1
  function automatic void core_monitor();
    bit [7:0] ready;

    if (xcheck && judging) begin
      if ($isunknown(fetch_ready) || $isunknown(dispatch_valid)) begin
        model.fail($sformatf("control output unknown: fetch_ready %b dispatch_valid %b", fetch_ready, dispatch_valid));
      end
    end
    ready = fetch_ready;

    // reset pin, sampled at the coming edge
    if (core_rst_n !== 1'b1 && !reset_seen) begin
      model.reset_asserted(cycle + 1);
      backend.clear();
      reset_seen = 1'b1;
      order_reset();
      release_seen = 1'b0;
    end

    if (judging) begin
      model.dispatch(cycle, dispatch_valid, dispatch_uop, dispatch_thread, dispatch_parity_error);
      if (!model.in_reset) begin
        for (int t = 0; t < THREADS; t++)
          for (int c = 0; c < CLASSES; c++) backend.charge(cycle, t, c, model.charged_now[t][c]);
      end
      if (dispatch_valid != 0) last_valid_cycle = cycle;
      if (measure_on) begin
        window_cycles++;
        window_uops += $countones(dispatch_valid);
      end
      if (burst_record && (burst_uops.size() != 0 || dispatch_valid != 0)) burst_uops.push_back($countones(dispatch_valid));
      if (record_shares) begin
        for (int s = 0; s < model.share_count; s++) share_order[model.shares[s].thread % 2].push_back(model.shares[s].thread);
      end
      model.check_ready(cycle - 1);
      if (model.in_reset && cycle >= model.reset_edge + 2 && (!release_seen || cycle <= release_edge + 1) && ready != 0)
        model.fail($sformatf("fetch_ready %b during the core reset", ready));
      if (progress_check) check_progress();
      if (order_check) check_meeting_order();
    end
    model.record_ready(cycle, ready);

    if (core_rst_n === 1'b1 && reset_seen && !release_seen) begin
      release_seen = 1'b1;
      release_edge = cycle + 1;
      model.reset_released(cycle + 1);
      model.start_ready_check(cycle + 3);
      backend.clear();
    end
    if (reset_seen && release_seen && cycle >= release_edge + 2) begin
      model.in_reset = 1'b0;
      reset_seen = 1'b0;
    end

    model.sample_inputs(cycle + 1, fetch_valid === 1'b1, int'(fetch_thread), int'(fetch_count), fetch_address, fetch_tag, fetch_instr,
                        flush_valid, ready);
    finish_on_errors();
  endfunction

  // The record of the second group is cleared by a core reset, and the cut-short flags are unknown until each
  // thread of the pair has shown a share.
  function automatic void order_reset();
    order_reset_decisive = order_second == 1;
    order_second = 0;
    order_cut = '{-1, -1};
    order_after_reset = 1'b1;
  endfunction

  // The meeting-order rows carry a branch marker in encoding bit 28 and end every row with a branch. Each window
  // then ends at the next branch, so a share that stops short of a marked instruction was cut short.
  function automatic void check_meeting_order();
    int count;
    int shares;
    int owner [2];
    int last_slot [2];

    count = 0;
    while (count < SLOTS && dispatch_valid[count] === 1'b1) count++;
    shares = 0;
    for (int j = 0; j < count; j++) begin
      int t;
      t = int'(dispatch_thread[3*j +: 3]);
      if (shares == 0 || owner[shares-1] != t) begin
        if (shares == 2) begin
          model.fail($sformatf("meeting order: third share (thread %0d at slot %0d)", t, j));
          return;
        end
        owner[shares] = t;
        shares++;
      end
      last_slot[shares-1] = j;
    end
    for (int s = 0; s < shares; s++) begin
      if (owner[s] != order_thread[owner[s] % 2]) begin
        model.fail($sformatf("meeting order: thread %0d dispatched beside threads %0d and %0d", owner[s], order_thread[0], order_thread[1]));
        return;
      end
    end
    if (shares == 2 && owner[0] % 2 == owner[1] % 2) return;

    // first place
    if (shares == 2) begin
      int     first;
      int     expected;
      longint gap;
      string  reason;
      first = owner[0] % 2;
      gap = cycle - order_last_meeting;
      expected = -1;
      if (priority_shadow[2*order_thread[0] +: 2] != priority_shadow[2*order_thread[1] +: 2] || order_cut[0] < 0 || order_cut[1] < 0) begin
        order_unjudged++;
      end else if (order_cut[0] != order_cut[1]) begin
        expected = order_cut[0] == 1 ? 0 : 1;
        reason = $sformatf("it alone was cut short at its last window");
        order_rule2++;
        if (expected != order_second) order_rule2_decisive++;
      end else begin
        expected = order_second;
        reason = order_cut[0] == 1 ? "both were cut short" : "neither was cut short";
        if (order_after_reset) begin
          reason = {reason, " and this is the first meeting after a core reset"};
          order_reset_first++;
          if (order_reset_decisive) order_reset_checked++;
        end else begin
          reason = {reason, $sformatf(" and group %0d was second at the previous meeting, %0d cycles before", order_second, gap)};
          if (gap % 2 == 0) order_even_gap++;
        end
        if (order_cut[0] == 1) order_both++;
        else order_neither++;
      end
      if (expected >= 0 && first != expected)
        model.fail($sformatf("meeting order: thread %0d went first, thread %0d should have, because %s", owner[0],
                             order_thread[expected], reason));
      order_after_reset = 1'b0;
      order_second = 1 - first;
      order_last_meeting = cycle;
    end

    // cut-short flags as D wrote them
    for (int s = 0; s < shares; s++) begin
      bit complete;
      complete = dispatch_uop[96*last_slot[s] + 28] === 1'b1;
      if (!complete && dispatch_parity_error[last_slot[s]] !== 1'b1)
        model.fail($sformatf("meeting order: share of thread %0d cut short at slot %0d without a parity error", owner[s], last_slot[s]));
      order_cut[owner[s] % 2] = complete ? 0 : 1;
    end
  endfunction

  function automatic void check_progress();
    for (int t = 0; t < THREADS; t++) begin
      if (model.thread[t].stream.size() == 0 || model.thread[t].last_dispatch_edge > progress_mark[t])
        progress_mark[t] = cycle;
      else if (cycle - progress_mark[t] > progress_limit)
        model.fail($sformatf("thread %0d has waited %0d cycles without a dispatch", t, cycle - progress_mark[t]));
    end
  endfunction

  function automatic void apb_monitor();
    if (apb_rst_n !== 1'b1) begin
      apb_quiet++;
      if (apb_judging && apb_quiet > 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
        model.fail($sformatf("APB outputs %b %b %h during the APB reset", apb_pready, apb_pslverr, apb_prdata));
      return;
    end
    apb_quiet = 0;
    if (!apb_judging) return;
    if (xcheck && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      model.fail($sformatf("APB output unknown: pready %b pslverr %b", apb_pready, apb_pslverr));
    if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
      model.fail("apb_pready outside an access phase");
    if (apb_prdata !== 32'h0 && !(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1))
      model.fail($sformatf("apb_prdata %h outside the completing cycle of a read", apb_prdata));
  endfunction

  // time steps
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.2;
  endtask

  // core-side drives change only between a rising edge and the following falling edge, where the monitor samples them
  task automatic core_align();
    @(posedge core_clk);
    #0.2;
  endtask

  task automatic apb_wait(int cycles);
    repeat (cycles) @(posedge apb_clk);
    #0.5;
  endtask

  // APB master
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge apb_clk);
    #0.5;
    apb_access_now(write, address, data);
  endtask

  // starts the setup phase at once, so the caller must stand just after a rising apb_clk edge
  task automatic apb_access_now(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    apb_abandoned = 1'b0;
    apb_start_cycle = cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        apb_abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > 60) begin
        model.fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        break;
      end
    end
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    if (!apb_abandoned) begin
      if (apb_error && apb_data !== 32'h0) model.fail($sformatf("APB access to %h ended in error with data %h", address, apb_data));
      @(posedge apb_clk);
      #0.5;
    end
    apb_end_cycle = cycle;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_access(1'b1, address, data);
    if (apb_error) model.fail($sformatf("APB write of %h to %h ended in error", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0);
    if (apb_error) model.fail($sformatf("APB read of %h ended in error", address));
    data = apb_data;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) model.fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] data);
    apb_access(write, address, data);
    if (!apb_error) model.fail($sformatf("APB %s of %h ended without pslverr", write ? "write" : "read", address));
    if (apb_data !== 32'h0) model.fail($sformatf("APB error access to %h returned %h", address, apb_data));
  endtask

  // settings
  task automatic write_initial_credit(int t, int issue, int load, int store, int completion);
    init_shadow[t] = {8'(completion), 8'(store), 8'(load), 8'(issue)};
    initial_credit[t][ISSUE] = issue;
    initial_credit[t][LOAD] = load;
    initial_credit[t][STORE] = store;
    initial_credit[t][COMPLETION] = completion;
    apb_write(init_credit_address(t), init_shadow[t]);
    if (model.trace) $display("thread %0d initial credits %0d %0d %0d %0d", t, issue, load, store, completion);
  endtask

  task automatic load_credits(bit [7:0] mask);
    model.credit_load_started(mask, initial_credit);
    apb_write(CREDIT_LOAD, {24'h0, mask});
    model.credit_load_done();
    if (model.trace) $display("credit load %b from cycle %0d to %0d", mask, apb_start_cycle, apb_end_cycle);
    for (int t = 0; t < THREADS; t++) if (mask[t]) limit_shadow[t] = init_shadow[t];
  endtask

  task automatic set_credits(bit [7:0] mask, int issue, int load, int store, int completion);
    for (int t = 0; t < THREADS; t++) if (mask[t]) write_initial_credit(t, issue, load, store, completion);
    load_credits(mask);
  endtask

  task automatic set_levels(logic [15:0] levels);
    model.levels_known = 1'b0;
    apb_write(PRIORITY, {16'h0, levels});
    priority_shadow = levels;
    for (int t = 0; t < THREADS; t++) model.set_level(t, int'(levels[2*t +: 2]));
    model.levels_known = 1'b1;
  endtask

  // resets
  task automatic start_up(bit core_first);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_wait(8);
    judging = 1'b1;
    core_wait(CORE_RESET_CYCLES);
    if (core_first) begin
      core_rst_n = 1'b1;
      apb_wait(10);
      apb_rst_n = 1'b1;
    end else begin
      apb_wait(1);
      apb_rst_n = 1'b1;
      core_wait(1);
      core_rst_n = 1'b1;
    end
    wait_ready();
    apb_wait(4);
    apb_judging = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (fetch_ready !== 8'hFF && waited < 10) begin
      core_wait(1);
      waited++;
    end
    if (fetch_ready !== 8'hFF) model.fail($sformatf("fetch_ready %b after the core reset", fetch_ready));
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    core_wait(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic after_core_reset();
    priority_shadow = '0;
    for (int t = 0; t < THREADS; t++) begin
      init_shadow[t] = '0;
      limit_shadow[t] = '0;
      for (int c = 0; c < CLASSES; c++) initial_credit[t][c] = 0;
      pending_rows[t].delete();
    end
  endtask

  // traffic
  task automatic stop_fetch();
    for (int t = 0; t < THREADS; t++) rows_to_make[t] = 0;
  endtask

  task automatic drain(int limit_cycles);
    int waited;
    stop_fetch();
    waited = 0;
    while (waited < limit_cycles) begin
      bit busy;
      busy = model.pending_total(cycle) != 0 || model.outstanding_total() != 0 || backend.held_total() != 0;
      for (int t = 0; t < THREADS; t++) if (pending_rows[t].size() != 0) busy = 1'b1;
      if (fetch_valid === 1'b1 && fetch_popped) busy = 1'b1;
      if (!busy) break;
      core_wait(1);
      waited++;
    end
    if (waited >= limit_cycles) begin
      for (int t = 0; t < THREADS; t++) begin
        for (int c = 0; c < CLASSES; c++)
          for (int k = 0; k < backend.waiting[t][c].size(); k++) $display("  held: thread %0d class %0d due %0d count %0d now %0d hold %b %b", t, c,
                                                       backend.waiting[t][c][k].due, backend.waiting[t][c][k].count, cycle,
                                                       backend.hold_all, backend.hold[t][c]);
        model.fail($sformatf("drain: thread %0d has %0d rows to write, %0d uops to dispatch, credits %0d %0d %0d %0d outstanding, %0d held",
                             t, pending_rows[t].size(), model.thread[t].pending_uops(cycle), model.outstanding[t][ISSUE],
                             model.outstanding[t][LOAD], model.outstanding[t][STORE], model.outstanding[t][COMPLETION],
                             backend.held_total()));
      end
    end
    core_wait(4);
  endtask

  task automatic wait_quiet(int quiet_cycles, int limit_cycles);
    int waited;
    waited = 0;
    while (cycle - last_valid_cycle < quiet_cycles && waited < limit_cycles) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit_cycles) model.fail("dispatch never went quiet");
  endtask

  // take the fetch port from the driver, returning an offered row to its queue
  task automatic take_fetch();
    core_align();
    fetch_manual = 1'b1;
    if (fetch_popped && fetch_valid === 1'b1) begin
      fetch_row_t row;
      row.thread = fetch_thread;
      row.count = fetch_count;
      row.address = fetch_address;
      row.tag = fetch_tag;
      row.block = fetch_instr;
      pending_rows[int'(fetch_thread)].push_front(row);
    end
    fetch_popped = 1'b0;
    fetch_valid = 1'b0;
  endtask

  task automatic give_fetch();
    fetch_valid = 1'b0;
    fetch_manual = 1'b0;
  endtask

  // writes one row once the thread is ready, and returns after the accepting edge
  task automatic write_row(fetch_row_t row, int limit_cycles);
    int waited;
    core_align();
    waited = 0;
    while (fetch_ready[row.thread] !== 1'b1 && waited < limit_cycles) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit_cycles) model.fail($sformatf("thread %0d never became ready", row.thread));
    put_row(row);
    core_wait(1);
    fetch_valid = 1'b0;
  endtask

  task automatic check_counters(bit stall_zero);
    for (int t = 0; t < THREADS; t++) begin
      apb_expect(counter_address(t, INSTR_COUNT), 32'(model.thread[t].instructions));
      apb_expect(counter_address(t, UOP_COUNT), 32'(model.thread[t].uops));
      apb_expect(counter_address(t, FLUSH_COUNT), 32'(model.thread[t].flushes));
      apb_expect(counter_address(t, PARITY_COUNT), 32'(model.thread[t].parity_uops));
      if (stall_zero) apb_expect(counter_address(t, STALL_COUNT), 32'h0);
    end
  endtask

  // each class in turn binds, with no returns, and every thread must take exactly what its counters allow
  task automatic check_credit_totals();
    logic [11:0] kind [4];
    int          expected [4];
    int          rows [4];
    int          taken_before [THREADS];

    kind[0] = LOAD_QUEUE;
    expected[0] = 7;
    rows[0] = 1;
    kind[1] = STORE_QUEUE;
    expected[1] = 9;
    rows[1] = 2;
    kind[2] = 12'h000;
    expected[2] = 11;
    rows[2] = 2;
    kind[3] = TWO_UOPS;
    expected[3] = 6;
    rows[3] = 1;

    drain(600);
    set_credits(8'hFF, 13, 7, 9, 11);
    for (int pass = 0; pass < 4; pass++) begin
      logic [31:0] status;
      backend.hold_all = 1'b1;
      for (int t = 0; t < THREADS; t++) begin
        taken_before[t] = int'(model.thread[t].instructions);
        for (int r = 0; r < rows[pass]; r++) pending_rows[t].push_back(program_of[t].uniform_row(kind[pass], 8));
      end
      fetch_enable = 1'b1;
      fetch_rate = 100;
      core_wait(20);
      wait_quiet(40, 400);
      for (int t = 0; t < THREADS; t++) begin
        int taken;
        taken = int'(model.thread[t].instructions) - taken_before[t];
        if (taken != expected[pass])
          model.fail($sformatf("credit probe %0d: thread %0d dispatched %0d instructions, its credits allow %0d", pass, t, taken,
                               expected[pass]));
      end
      apb_read(STATUS, status);
      if (status !== 32'h0000_00FF) model.fail($sformatf("STATUS %h with every thread out of credits", status));
      backend.hold_all = 1'b0;
      drain(600);
      apb_expect(STATUS, 32'h0);
    end
  endtask

  // tests
  task automatic run_workload(bit pair);
    bit [7:0] threads;
    real      rate;

    threads = pair ? 8'h03 : 8'hFF;
    start_up(1'b0);
    backend.delay_min = 4;
    backend.delay_max = 4;
    set_credits(threads, 32, 32, 32, 32);
    model.alternation_check = 1'b1;
    for (int t = 0; t < THREADS; t++) begin
      if (!threads[t]) continue;
      program_of[t].workload();
      rows_to_make[t] = 1000000;
    end
    fetch_enable = 1'b1;
    fetch_rate = 100;
    core_wait(300);

    measure_on = 1'b1;
    core_wait(1000);
    measure_on = 1'b0;
    rate = real'(window_uops) / real'(window_cycles);
    if (pair) $display("FIGURE pair_dispatch_uops_per_cycle %0.2f", rate);
    else $display("FIGURE dispatch_uops_per_cycle %0.2f", rate);
    if (window_uops != 8 * window_cycles)
      model.fail($sformatf("%0d uops in %0d cycles, short of 8 per cycle", window_uops, window_cycles));
    if (model.meetings == 0) model.fail("no dispatch group held two threads");

    drain(400);
    for (int t = 0; t < THREADS; t++)
      if (threads[t] && model.thread[t].instructions == 0) model.fail($sformatf("thread %0d dispatched nothing", t));
    check_counters(1'b1);

    if (pair) begin
      run_bursts();
      check_counters(1'b0);
    end
  endtask

  // Every thread of a group gets the same rows and is released at one credit-load edge. An empty pattern leaves
  // its group idle, so the other group sizes its windows to eight uops.
  task automatic burst(string group_rows [2], int steady, int per_group = THREADS / 2);
    bit [7:0]         threads;
    string            kinds [2][$];
    ibuf_thread_model replay [THREADS];
    int               order [2][$];
    int               expected [$];
    int               expected_total;
    int               seen_total;
    int               waited;
    bit               alternation;

    threads = '0;
    for (int g = 0; g < 2; g++) begin
      split_rows(group_rows[g], kinds[g]);
      if (kinds[g].size() != 0) for (int i = 0; i < per_group; i++) threads[2 * i + g] = 1'b1;
    end

    // fill while blocked
    drain(600);
    set_credits(threads, 0, 0, 0, 0);
    for (int t = 0; t < THREADS; t++) begin
      if (!threads[t]) continue;
      replay[t] = new();
      order[t % 2].push_back(t);
      for (int r = 0; r < ROWS; r++) begin
        fetch_row_t row;
        row = program_of[t].pattern_row(kinds[t % 2][r % kinds[t % 2].size()]);
        pending_rows[t].push_back(row);
        replay[t].write(0, int'(row.count), row.address, row.tag, row.block);
      end
    end
    fetch_enable = 1'b1;
    fetch_rate = 100;
    waited = 0;
    while (waited < 400) begin
      bit filling;
      filling = fetch_valid === 1'b1 && fetch_popped;
      for (int t = 0; t < THREADS; t++) if (pending_rows[t].size() != 0) filling = 1'b1;
      if (!filling) break;
      core_wait(1);
      waited++;
    end
    core_wait(8);
    if ((fetch_ready & threads) !== 8'h00) model.fail($sformatf("fetch_ready %b with buffers %b full", fetch_ready, threads));
    wait_status({24'h0, threads}, 4);

    // expected uops per cycle
    expected_total = 0;
    forever begin
      bit busy [2];
      int total;
      for (int g = 0; g < 2; g++) begin
        busy[g] = 1'b0;
        for (int i = 0; i < order[g].size(); i++) if (replay[order[g][i]].stream.size() != 0) busy[g] = 1'b1;
      end
      if (!busy[0] && !busy[1]) break;
      total = 0;
      for (int g = 0; g < 2; g++) begin
        if (!busy[g]) continue;
        for (int i = 0; i < order[g].size(); i++) begin
          int t;
          t = order[g][i];
          if (replay[t].stream.size() == 0) continue;
          order[g].delete(i);
          order[g].push_back(t);
          total += replay[t].pop_window(busy[0] && busy[1] ? SLOTS / 2 : SLOTS);
          break;
        end
      end
      expected.push_back(total);
      expected_total += total;
    end

    // release with ample credits
    alternation = model.alternation_check;
    model.alternation_check = 1'b0;
    model.window_exact = 1'b1;
    burst_uops.delete();
    burst_record = 1'b1;
    set_credits(threads, 200, 200, 200, 200);
    waited = 0;
    while (burst_uops.size() == 0 && waited < 100) begin
      core_wait(1);
      waited++;
    end
    wait_quiet(20, 800);
    burst_record = 1'b0;
    model.window_exact = 1'b0;
    model.alternation_check = alternation;
    while (burst_uops.size() != 0 && burst_uops[burst_uops.size() - 1] == 0) void'(burst_uops.pop_back());

    seen_total = 0;
    for (int i = 0; i < burst_uops.size(); i++) seen_total += burst_uops[i];
    $display("burst %s / %s: %0d uops in %0d cycles, %0d in %0d expected", group_rows[0], group_rows[1], seen_total, burst_uops.size(),
             expected_total, expected.size());
    for (int i = 0; i < burst_uops.size() || i < expected.size(); i++) begin
      int seen;
      int wanted;
      seen = i < burst_uops.size() ? burst_uops[i] : 0;
      wanted = i < expected.size() ? expected[i] : 0;
      if (seen != wanted || (steady != 0 && i < expected.size() && wanted != steady)) begin
        model.fail($sformatf("burst %s / %s: cycle %0d carries %0d uops, expected %0d", group_rows[0], group_rows[1], i, seen,
                             steady != 0 ? steady : wanted));
        break;
      end
    end
    drain(600);
  endtask

  function automatic string random_rows();
    string text;
    text = "";
    for (int r = 0; r < ROWS; r++) begin
      int count;
      count = $urandom_range(8, 1);
      if (r > 0) text = {text, ","};
      for (int k = 0; k < count; k++) begin
        int draw;
        draw = $urandom_range(9);
        text = {text, draw < 6 ? "1" : draw < 9 ? "2" : "b"};
      end
    end
    return text;
  endfunction

  task automatic run_bursts();
    string rows [2];
    set_levels(16'h0000);

    // four-uop windows that span rows, then eight-uop windows of one group
    rows = '{"111", "111"};
    burst(rows, 8);
    rows = '{"1111", "11"};
    burst(rows, 8);
    rows = '{"", "1111111"};
    burst(rows, 8);
    rows = '{"111111", ""};
    burst(rows, 8);
    rows = '{"11", "111"};
    burst(rows, 0);

    // two-uop instructions at the limit, and windows that stop one uop short of it
    rows = '{"211", "1112"};
    burst(rows, 0);
    rows = '{"", "2221"};
    burst(rows, 0);
    rows = '{"1b1,12", "2b,111,2"};
    burst(rows, 0);
    rows = '{"12,1", "1211,21111"};
    burst(rows, 0);

    // five-instruction windows of one group that end with row r+1, entering it at each slot
    rows = '{"1111,2,111,21,11,211,1,2111", ""};
    burst(rows, 0);
    rows = '{"", "1111,2,111,21,11,211,1,2111"};
    burst(rows, 0);

    // Windows that end at ends-group and begins-group instructions, with one thread alone in its group. A window
    // that D has to cut there drops the thread's next windows, which shows as a short cycle.
    rows = '{"11e11e11,e11e11e1,1e11e11e", ""};
    burst(rows, 0, 1);
    rows = '{"", "111g111,g1111,2g2e1"};
    burst(rows, 0, 1);
    rows = '{"11e,111,1e,2g,11111e", ""};
    burst(rows, 0, 1);

    // random rows, both groups and each alone
    for (int i = 0; i < 6; i++) begin
      rows[0] = i % 3 == 2 ? "" : random_rows();
      rows[1] = i % 3 == 1 ? "" : random_rows();
      burst(rows, 0);
    end
  endtask

  task automatic run_latency();
    int busy [2];
    int targets [4];
    start_up(1'b0);
    backend.delay_min = 4;
    backend.delay_max = 4;
    set_credits(8'hFF, 40, 40, 40, 40);

    for (int half = 0; half < 2; half++) begin
      int quiet_group;
      quiet_group = half == 0 ? 1 : 0;
      busy[0] = half == 0 ? 0 : 1;
      busy[1] = busy[0] + 2;
      if (half == 1) set_levels(16'hCCCC);
      for (int i = 0; i < 2; i++) begin
        program_of[busy[i]].plain();
        rows_to_make[busy[i]] = 1000000;
      end
      fetch_enable = 1'b1;
      core_wait(40);
      for (int i = 0; i < 4; i++) targets[i] = 2 * i + quiet_group;
      for (int sample = 0; sample < 8; sample++) begin
        fetch_row_t row;
        int t;
        t = targets[sample % 4];
        row = program_of[t].uniform_row(12'h000, 4 + sample % 5);
        model.latency_mask = 8'(1 << t);
        core_wait(1);
        take_fetch();
        core_wait(1);
        write_row(row, 20);
        give_fetch();
        core_wait(24);
        if (model.thread[t].stream.size() != 0) model.fail($sformatf("thread %0d still holds its row", t));
      end
      model.latency_mask = 8'h00;
      for (int i = 0; i < 2; i++) rows_to_make[busy[i]] = 0;
      drain(400);
    end

    $display("FIGURE fetch_to_dispatch_cycles %0d", model.latency_worst);
    if (model.latency_samples != 16) model.fail($sformatf("%0d latency samples, expected 16", model.latency_samples));
    if (model.latency_worst > 7) model.fail($sformatf("fetch to dispatch took %0d cycles, over 7", model.latency_worst));
  endtask

  task automatic random_credits();
    for (int t = 0; t < THREADS; t++)
      write_initial_credit(t, $urandom_range(40, 4), $urandom_range(16, 2), $urandom_range(16, 2), $urandom_range(32, 4));
    load_credits(8'hFF);
  endtask

  task automatic random_levels();
    logic [15:0] levels;
    levels = 16'($urandom);
    set_levels(levels);
  endtask

  task automatic run_random();
    start_up(1'b0);
    backend.delay_min = 0;
    backend.delay_max = 24;
    random_credits();
    set_levels(16'hAAAA);
    for (int t = 0; t < THREADS; t++) begin
      program_of[t].mixed();
      rows_to_make[t] = 1000000;
    end
    program_of[7].pc = 48'hFFFF_FFFF_FFE0;
    fetch_enable = 1'b1;
    fetch_rate = 85;
    fetch_random_order = 1'b1;
    fetch_garbage = 1'b1;
    unready_offers = 20;
    flush_rate = 3;

    // equal levels: every thread must keep moving
    progress_check = 1'b1;
    core_wait(1200);
    progress_check = 1'b0;

    // mixed levels
    random_levels();
    for (int step = 0; step < 4; step++) begin
      core_wait(300);
      if (seed % 2 == 0) begin
        random_levels();
        if (step == 1) random_credits();
      end
    end

    flush_rate = 0;
    flush_valid = '0;
    set_levels(16'h0000);
    drain(2500);
    for (int t = 0; t < THREADS; t++)
      if (model.thread[t].instructions == 0) model.fail($sformatf("thread %0d dispatched nothing", t));
    if (model.spanning_shares == 0 || model.meetings == 0) model.fail("no share spanned two rows, or no two threads met");
    check_counters(1'b0);
    check_credit_totals();
  endtask


  task automatic flowing_programs();
    for (int t = 0; t < THREADS; t++) begin
      program_of[t].mixed();
      program_of[t].begins = 0;
      program_of[t].ends = 0;
      program_of[t].encoding_fault = 0;
      program_of[t].predecode_fault = 0;
      program_of[t].odd_count = 0;
      rows_to_make[t] = 1000000;
    end
  endtask

  task automatic wait_status(logic [31:0] expected, int attempts);
    logic [31:0] status;
    status = '0;
    for (int i = 0; i < attempts; i++) begin
      apb_read(STATUS, status);
      if (status === expected) return;
    end
    model.fail($sformatf("STATUS %h, expected %h", status, expected));
  endtask

  task automatic wait_thread_empty(int t, int limit_cycles, string what);
    int waited;
    waited = 0;
    while ((model.thread[t].pending_uops(cycle) != 0 || pending_rows[t].size() != 0 ||
            (fetch_valid === 1'b1 && fetch_popped && int'(fetch_thread) == t)) && waited < limit_cycles) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit_cycles) model.fail($sformatf("thread %0d: %s", t, what));
  endtask

  task automatic run_credits();
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    logic [31:0] value;
    longint      uops_before [THREADS];

    start_up(1'b0);
    backend.delay_min = 4;
    backend.delay_max = 4;
    set_credits(8'hFB, 40, 40, 40, 40);
    set_credits(8'h04, 40, 40, 4, 40);
    for (int t = 0; t < THREADS; t++) begin
      program_of[t].workload();
      rows_to_make[t] = 1000000;
    end
    backend.hold[2][STORE] = 1'b1;
    fetch_enable = 1'b1;
    fetch_rate = 100;

    // thread 2 starved of store credits, the rest at full rate
    wait_status(32'h0000_0004, 10);
    apb_read(counter_address(2, STALL_COUNT), stall_before);
    for (int t = 0; t < THREADS; t++) uops_before[t] = model.thread[t].uops;
    window_cycles = 0;
    window_uops = 0;
    measure_on = 1'b1;
    core_wait(300);
    measure_on = 1'b0;
    if (window_uops != 8 * window_cycles)
      model.fail($sformatf("%0d uops in %0d cycles beside a starved thread", window_uops, window_cycles));
    for (int t = 0; t < THREADS; t++) begin
      if (t == 2 && model.thread[t].uops != uops_before[t]) model.fail("thread 2 dispatched without store credits");
      if (t != 2 && model.thread[t].uops < uops_before[t] + 150)
        model.fail($sformatf("thread %0d dispatched %0d uops beside the starved thread", t, model.thread[t].uops - uops_before[t]));
    end
    apb_read(counter_address(2, STALL_COUNT), stall_after);
    if (stall_after < stall_before + 300) model.fail($sformatf("STALL_COUNT of thread 2 went from %0d to %0d", stall_before, stall_after));
    for (int t = 0; t < THREADS; t++) if (t != 2) apb_expect(counter_address(t, STALL_COUNT), 32'h0);
    wait_status(32'h0000_0004, 1);
    backend.hold[2][STORE] = 1'b0;

    // limits raised and lowered under traffic
    progress_check = 1'b1;
    for (int iteration = 0; iteration < 4; iteration++) begin
      for (int t = 0; t < THREADS; t++) begin
        if ((t + iteration) % 2 == 0) write_initial_credit(t, 60, 50, 50, 60);
        else write_initial_credit(t, 5, 3, 2, 4);
      end
      load_credits(8'hFF);
      core_wait(150);
    end
    progress_check = 1'b0;
    drain(800);

    // credits loaded after the thread has stalled, then at every offset around its first decision
    set_credits(8'h20, 0, 0, 0, 0);
    pending_rows[5].push_back(program_of[5].uniform_row(STORE_QUEUE, 8));
    core_wait(40);
    wait_status(32'h0000_0020, 1);
    if (model.thread[5].pending_uops(cycle) == 0) model.fail("thread 5 dispatched with a limit of zero");
    set_credits(8'h20, 20, 20, 20, 20);
    wait_thread_empty(5, 100, "no dispatch after a credit load");
    for (int offset = 0; offset < 16; offset++) begin
      drain(200);
      set_credits(8'h20, 0, 0, 0, 0);
      write_initial_credit(5, 20, 20, 20, 20);
      fork
        load_credits(8'h20);
        begin
          core_wait(offset);
          pending_rows[5].push_back(program_of[5].uniform_row(12'h000, 4));
        end
      join
      wait_thread_empty(5, 150, $sformatf("no dispatch after a credit load at offset %0d", offset));
    end

    drain(400);
    apb_expect(STATUS, 32'h0);
    check_counters(1'b0);
    check_credit_totals();
  endtask

  task automatic flush_one(bit [7:0] mask, int cycles);
    core_align();
    flush_valid = mask;
    core_wait(cycles);
    flush_valid = '0;
  endtask

  task automatic run_flush();
    start_up(1'b0);
    backend.delay_min = 2;
    backend.delay_max = 6;
    set_credits(8'hFF, 48, 48, 48, 48);
    flowing_programs();
    fetch_enable = 1'b1;
    fetch_rate = 100;
    fetch_random_order = 1'b1;
    core_wait(60);

    // flushes under full traffic, so each thread has windows in every stage
    for (int i = 0; i < 16; i++) begin
      core_wait(12 + $urandom_range(24));
      flush_one(8'(1 << (i % THREADS)), 1);
    end

    // a write at the flush edge is dropped, a write at the next edge is kept
    for (int i = 0; i < 4; i++) begin
      int t;
      fetch_row_t first_row;
      fetch_row_t second_row;
      t = (i * 3 + 2) % THREADS;
      take_fetch();
      core_wait(6);
      if (fetch_ready[t] !== 1'b1) model.fail($sformatf("thread %0d not ready before the flush", t));
      first_row = program_of[t].next_row();
      second_row = program_of[t].next_row();
      put_row(first_row);
      flush_valid[t] = 1'b1;
      core_wait(1);
      flush_valid = '0;
      if (fetch_ready[t] !== 1'b1) model.fail($sformatf("thread %0d not ready after the flush edge", t));
      put_row(second_row);
      core_wait(1);
      fetch_valid = 1'b0;
      if (i % 2 == 1) begin
        put_row(program_of[t].next_row());
        flush_valid[t] = 1'b1;
        core_wait(1);
        fetch_valid = 1'b0;
        flush_valid = '0;
      end
      give_fetch();
      core_wait(20 + 7 * i);
    end

    // a flush at each edge from one before a write of the thread to eight after it
    for (int offset = -1; offset <= 8; offset++) begin
      int t;
      fetch_row_t row;
      t = (offset + 8) % THREADS;
      take_fetch();
      core_wait(4);
      row = program_of[t].next_row();
      if (offset < 0) begin
        flush_valid[t] = 1'b1;
        core_wait(1);
        flush_valid = '0;
        put_row(row);
        core_wait(1);
        fetch_valid = 1'b0;
      end else begin
        if (fetch_ready[t] !== 1'b1) model.fail($sformatf("thread %0d not ready", t));
        put_row(row);
        if (offset == 0) flush_valid[t] = 1'b1;
        core_wait(1);
        fetch_valid = 1'b0;
        flush_valid = '0;
        if (offset > 0) begin
          core_wait(offset - 1);
          flush_valid[t] = 1'b1;
          core_wait(1);
          flush_valid = '0;
        end
      end
      give_fetch();
      core_wait(12);
    end

    // flush held for three edges, and several threads at once
    flush_one(8'h10, 3);
    core_wait(30);
    flush_one(8'hA5, 1);
    core_wait(30);
    flush_one(8'hFF, 2);
    core_wait(40);

    drain(600);
    check_counters(1'b0);
    check_credit_totals();
  endtask

  task automatic fill_back_to_back(int t, int rows, int offers);
    int accepted;
    core_align();
    accepted = 0;
    for (int i = 0; i < offers; i++) begin
      fetch_row_t row;
      bit ready;
      ready = fetch_ready[t] === 1'b1;
      row = program_of[t].next_row();
      put_row(row);
      core_wait(1);
      if (ready) accepted++;
      else program_of[t].pc = row.address & 48'hFFFF_FFFF_FFFC;
    end
    fetch_valid = 1'b0;
    if (accepted != rows) model.fail($sformatf("thread %0d took %0d rows back to back, expected %0d", t, accepted, rows));
  endtask

  task automatic run_full();
    start_up(1'b0);
    backend.delay_min = 3;
    backend.delay_max = 3;
    program_of[3].plain();
    program_of[3].count_min = 1;
    program_of[3].two_uop = 30;
    take_fetch();

    // zero credits, so the thread blocks and fills
    fill_back_to_back(3, 16, 16);
    fill_back_to_back(3, 0, 60);
    wait_status(32'h0000_0008, 1);

    // a flush of the full thread, the port offered at the flush edge and after it
    core_align();
    put_row(program_of[3].next_row());
    flush_valid[3] = 1'b1;
    core_wait(1);
    flush_valid = '0;
    core_wait(1);
    if (fetch_ready[3] !== 1'b1) model.fail("thread 3 not ready after its flush");
    fetch_valid = 1'b0;
    fill_back_to_back(3, 16, 20);

    // empty it, then fourteen rows and a flush with writes at both flush edges
    set_credits(8'h08, 40, 40, 40, 40);
    wait_thread_empty(3, 400, "rows left after the credit load");
    drain(200);
    set_credits(8'h08, 0, 0, 0, 0);
    fill_back_to_back(3, 14, 14);
    core_align();
    put_row(program_of[3].next_row());
    flush_valid[3] = 1'b1;
    core_wait(1);
    flush_valid = '0;
    put_row(program_of[3].next_row());
    core_wait(1);
    fetch_valid = 1'b0;
    fill_back_to_back(3, 15, 15);
    fill_back_to_back(3, 0, 40);
    set_credits(8'h08, 40, 40, 40, 40);
    wait_thread_empty(3, 400, "rows left after the credit load");

    // the other threads at the same time as a full one
    give_fetch();
    set_credits(8'hF7, 40, 40, 40, 40);
    set_credits(8'h08, 0, 0, 0, 0);
    flowing_programs();
    rows_to_make[3] = 40;
    fetch_enable = 1'b1;
    fetch_rate = 100;
    unready_offers = 100;
    core_wait(300);
    wait_status(32'h0000_0008, 1);
    stop_fetch();
    unready_offers = 0;
    set_credits(8'h08, 40, 40, 40, 40);
    drain(800);
    check_counters(1'b0);
  endtask

  task automatic run_parity();
    start_up(1'b0);
    backend.delay_min = 1;
    backend.delay_max = 6;
    set_credits(8'hFF, 40, 40, 40, 40);
    for (int t = 0; t < THREADS; t++) begin
      program_of[t].mixed();
      program_of[t].two_uop = 40;
      program_of[t].load = 35;
      program_of[t].store = 35;
      program_of[t].encoding_fault = 12;
      program_of[t].predecode_fault = 12;
      rows_to_make[t] = 1000000;
    end
    fetch_enable = 1'b1;
    fetch_rate = 90;
    fetch_random_order = 1'b1;
    core_wait(900);
    drain(800);
    for (int t = 0; t < THREADS; t++)
      if (model.thread[t].parity_uops == 0) model.fail($sformatf("no parity error reached the port for thread %0d", t));
    check_counters(1'b0);
    check_credit_totals();
  endtask

  task automatic check_share_order();
    int position;
    int remaining [THREADS];

    // group 0: thread 0 at level 3, threads 2 and 4 at level 1 in turn, thread 6 at level 0 last
    for (int t = 0; t < THREADS; t++) remaining[t] = 0;
    for (int i = 0; i < share_order[0].size(); i++) remaining[share_order[0][i]]++;
    for (int i = 0; i < share_order[1].size(); i++) remaining[share_order[1][i]]++;
    position = 0;
    for (int i = 0; i < share_order[0].size(); i++) begin
      int t;
      t = share_order[0][i];
      remaining[t]--;
      if (t == 0 && position != 0) model.fail($sformatf("thread 0 at level 3 dispatched after share %0d of lower levels", i));
      if (t != 0) position = 1;
      if ((t == 2 || t == 4) && position == 2) model.fail("thread 6 at level 0 went ahead of level 1");
      if (t == 6) position = 2;
      if (i > 0 && (t == 2 || t == 4) && share_order[0][i-1] == t && remaining[6 - t] > 0)
        model.fail($sformatf("thread %0d picked twice in a row beside thread %0d of its level", t, 6 - t));
    end

    // group 1: thread 7 at level 3 first, then threads 1, 3 and 5 in rotation
    for (int t = 0; t < THREADS; t++) remaining[t] = 0;
    for (int i = 0; i < share_order[1].size(); i++) remaining[share_order[1][i]]++;
    position = 0;
    for (int i = 0; i < share_order[1].size(); i++) begin
      int t;
      t = share_order[1][i];
      remaining[t]--;
      if (t == 7 && position != 0) model.fail($sformatf("thread 7 at level 3 dispatched after share %0d of level 2", i));
      if (t != 7) position = 1;
      if (t != 7 && remaining[1] > 0 && remaining[3] > 0 && remaining[5] > 0 && i >= 2) begin
        if (share_order[1][i-1] == t || share_order[1][i-2] == t)
          model.fail($sformatf("thread %0d out of turn among threads 1, 3 and 5 at share %0d", t, i));
      end
    end
  endtask

  // the read returns the written value plus what the port carried between the write edge and the read edge
  function automatic longint event_count(int t, int which);
    return which == INSTR_COUNT ? longint'(model.thread[t].instructions) : longint'(model.thread[t].uops);
  endfunction

  task automatic write_counter_in_traffic(int t, int which, logic [31:0] value);
    longint      before_write;
    longint      after_write;
    longint      before_read;
    longint      after_read;
    logic [31:0] seen;
    before_write = event_count(t, which);
    apb_write(counter_address(t, which), value);
    after_write = event_count(t, which);
    core_wait(30);
    before_read = event_count(t, which);
    apb_read(counter_address(t, which), seen);
    after_read = event_count(t, which);
    if (seen - value < 32'(before_read - after_write) || seen - value > 32'(after_read - before_write))
      model.fail($sformatf("counter %h reads %h after a write of %h in traffic (%0d to %0d events expected)", counter_address(t, which),
                           seen, value, before_read - after_write, after_read - before_write));
  endtask

  // counters written at a quiet port, so that the model follows them exactly again
  task automatic set_counter(int t, int which, logic [31:0] value);
    apb_write(counter_address(t, which), value);
    case (which)
      INSTR_COUNT: model.thread[t].instructions = longint'(value);
      UOP_COUNT: model.thread[t].uops = longint'(value);
      PARITY_COUNT: model.thread[t].parity_uops = longint'(value);
      FLUSH_COUNT: model.thread[t].flushes = longint'(value);
      default: ;
    endcase
  endtask

  function automatic logic [31:0] counter_pattern(int index, int pass);
    return (32'h61C8_8647 * 32'(index + 1)) ^ (pass == 0 ? 32'h0 : 32'hFFFF_FFFF);
  endfunction

  task automatic run_apb();
    logic [11:0] unmapped [16];
    logic [31:0] value;

    start_up(1'b0);
    backend.delay_min = 2;
    backend.delay_max = 2;

    // reset values
    apb_expect(PRIORITY, 32'h0);
    apb_expect(CREDIT_LOAD, 32'h0);
    apb_expect(STATUS, 32'h0);
    for (int t = 0; t < THREADS; t++) begin
      apb_expect(init_credit_address(t), 32'h0);
      apb_expect(credit_limit_address(t), 32'h0);
      for (int k = 0; k < 5; k++) apb_expect(counter_address(t, k), 32'h0);
    end

    // read and write
    apb_write(PRIORITY, 32'hFFFF_FFFF);
    apb_expect(PRIORITY, 32'h0000_FFFF);
    apb_write(12'h003, 32'hA5A5_1E2D);
    apb_expect(12'h002, 32'h0000_1E2D);
    priority_shadow = 16'h1E2D;
    for (int t = THREADS - 1; t >= 0; t--) begin
      init_shadow[t] = 32'h9E37_79B9 * 32'(t + 1);
      apb_write(init_credit_address(t), init_shadow[t]);
    end
    for (int t = 0; t < THREADS; t++) apb_expect(init_credit_address(t), init_shadow[t]);
    for (int t = 0; t < THREADS; t++) begin
      init_shadow[t] = {8'(t + 1), 8'(16 * t + 3), 8'(255 - t), 8'(t * 37)};
      apb_write(init_credit_address(t), init_shadow[t]);
    end
    for (int t = 0; t < THREADS; t++) apb_expect(init_credit_address(t) | 12'h001, init_shadow[t]);
    apb_write(CREDIT_LOAD, 32'hFFFF_FF0F);
    apb_expect(CREDIT_LOAD, 32'h0);
    for (int t = 0; t < THREADS; t++) apb_expect(credit_limit_address(t), t < 4 ? init_shadow[t] : 32'h0);
    apb_write(CREDIT_LOAD, 32'h0000_00F0);
    for (int t = 0; t < THREADS; t++) apb_expect(credit_limit_address(t), init_shadow[t]);

    // errors change nothing
    unmapped = '{12'h00C, 12'h010, 12'h018, 12'h01C, 12'h060, 12'h07C, 12'h080, 12'h0FC,
                 12'h114, 12'h118, 12'h11C, 12'h1F4, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    apb_expect_error(1'b1, STATUS, 32'hFFFF_FFFF);
    for (int t = 0; t < THREADS; t++) apb_expect_error(1'b1, credit_limit_address(t), 32'h0000_0000);
    apb_expect(PRIORITY, {16'h0, priority_shadow});
    for (int t = 0; t < THREADS; t++) begin
      apb_expect(init_credit_address(t), init_shadow[t]);
      apb_expect(credit_limit_address(t), init_shadow[t]);
    end

    // back to back accesses
    @(posedge apb_clk);
    #0.5;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = PRIORITY;
    apb_pwdata = 32'h0000_7E81;
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge apb_clk);
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = PRIORITY;
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1'b1;
    @(negedge apb_clk);
    while (apb_pready !== 1'b1) @(negedge apb_clk);
    if (apb_prdata !== 32'h0000_7E81 || apb_pslverr !== 1'b0) model.fail($sformatf("back to back read gave %h", apb_prdata));
    @(posedge apb_clk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // Every counter is written in ascending and then descending order, so that a write that also reaches
    // another counter is seen whichever of the two is written last.
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 5 * THREADS; n++) begin
        int index;
        index = pass == 0 ? n : 5 * THREADS - 1 - n;
        set_counter(index / 5, index % 5, counter_pattern(index, pass));
      end
      for (int index = 0; index < 5 * THREADS; index++)
        apb_expect(counter_address(index / 5, index % 5), counter_pattern(index, pass));
    end

    // pick order by level: every thread filled while blocked, then released at one edge
    for (int t = 0; t < THREADS; t++) write_initial_credit(t, 0, 0, 0, 0);
    load_credits(8'hFF);
    for (int t = 0; t < THREADS; t++) begin
      program_of[t].plain();
      for (int r = 0; r < 6; r++) pending_rows[t].push_back(program_of[t].next_row());
    end
    fetch_enable = 1'b1;
    fetch_rate = 100;
    wait_status(32'h0000_00FF, 10);
    set_levels(16'hC99B);
    for (int t = 0; t < THREADS; t++) write_initial_credit(t, 40, 40, 40, 40);
    record_shares = 1'b1;
    load_credits(8'hFF);
    wait_quiet(20, 600);
    record_shares = 1'b0;
    check_share_order();
    drain(200);
    check_counters(1'b0);

    // counter writes while the counters count
    for (int t = 0; t < 2; t++) begin
      program_of[t].workload();
      rows_to_make[t] = 1000000;
    end
    core_wait(50);
    write_counter_in_traffic(0, INSTR_COUNT, 32'h1000_0000);
    write_counter_in_traffic(1, UOP_COUNT, 32'hFFFF_FF00);
    core_wait(50);
    set_credits(8'h40, 0, 0, 0, 0);
    pending_rows[6].push_back(program_of[6].next_row());
    wait_status(32'h0000_0040, 4);
    begin
      longint      written_start;
      longint      written_end;
      logic [31:0] value;
      apb_write(counter_address(6, STALL_COUNT), 32'h0000_0100);
      written_start = apb_start_cycle;
      written_end = apb_end_cycle;
      core_wait(40);
      apb_read(counter_address(6, STALL_COUNT), value);
      if (value < 32'h100 + 32'(apb_start_cycle - written_end) || value > 32'h100 + 32'(apb_end_cycle - written_start))
        model.fail($sformatf("STALL_COUNT of a blocked thread reads %h", value));
    end
    set_credits(8'h40, 40, 40, 40, 40);
    drain(300);
    set_counter(0, INSTR_COUNT, 32'h0000_0000);
    set_counter(1, UOP_COUNT, 32'h0000_0000);
    check_counters(1'b0);

    // counter writes and wrap
    set_counter(1, INSTR_COUNT, 32'hFFFF_FFFF);
    set_counter(1, UOP_COUNT, 32'hFFFF_FFFD);
    set_counter(1, PARITY_COUNT, 32'hFFFF_FFFF);
    set_counter(1, FLUSH_COUNT, 32'h0BAD_F00D);
    set_counter(1, STALL_COUNT, 32'h1234_5678);
    begin
      fetch_row_t row;
      row = program_of[1].uniform_row(TWO_UOPS, 5);
      row.block[46*2 + 44] = ~row.block[46*2 + 44];
      pending_rows[1].push_back(row);
    end
    drain(200);
    apb_expect(counter_address(1, INSTR_COUNT), 32'h0000_0004);
    apb_expect(counter_address(1, UOP_COUNT), 32'h0000_0006);
    apb_expect(counter_address(1, PARITY_COUNT), 32'h0000_0000);
    apb_expect(counter_address(1, FLUSH_COUNT), 32'h0BAD_F00D);
    apb_expect(counter_address(1, STALL_COUNT), 32'h1234_5678);
    check_counters(1'b0);
  endtask

  task automatic traffic_after_reset();
    after_core_reset();
    apb_wait(6);
    set_credits(8'hFF, 30, 30, 30, 30);
  endtask

  task automatic run_reset_core();
    int length;

    start_up(1'b0);
    backend.delay_min = 2;
    backend.delay_max = 8;
    set_credits(8'hFF, 30, 30, 30, 30);
    flowing_programs();
    fetch_enable = 1'b1;
    fetch_rate = 100;
    unready_offers = 100;
    core_wait(200);

    // core reset alone under traffic, with the port offered in every cycle and an APB read whose access phase
    // begins at the first apb_clk edge after the release
    set_levels(16'h5A5A);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        realtime release_time;
        wait (core_rst_n === 1'b0);
        release_time = $realtime + real'(CORE_RESET_CYCLES) * period_ns;
        do @(posedge apb_clk); while ($realtime + 5.0 <= release_time);
        #0.5;
        apb_access_now(1'b0, PRIORITY, 32'h0);
        if (!apb_error) model.fail($sformatf("read begun as the core reset ended returned %h without pslverr", apb_data));
      end
    join
    apb_access(1'b0, PRIORITY, 32'h0);
    if (!apb_error && apb_data !== 32'h0) model.fail($sformatf("PRIORITY reads %h after the core reset", apb_data));
    after_core_reset();
    apb_wait(6);
    apb_expect(PRIORITY, 32'h0);
    for (int t = 0; t < THREADS; t++) begin
      apb_expect(init_credit_address(t), 32'h0);
      apb_expect(credit_limit_address(t), 32'h0);
    end
    wait_status(32'h0000_00FF, 4);
    check_counters(1'b0);
    set_credits(8'hFF, 30, 30, 30, 30);
    core_wait(200);

    // a second one with writes of every thread in flight
    core_reset_pulse(CORE_RESET_CYCLES);
    traffic_after_reset();
    core_wait(150);
    unready_offers = 0;
    drain(600);
    check_counters(1'b0);

    // a core reset in each cycle of a read and of a write handshake
    apb_read(PRIORITY, apb_data);
    length = int'(apb_end_cycle - apb_start_cycle);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = kind; offset <= length; offset += 3) begin
        if (kind == 0) apb_write(PRIORITY, 32'h0000_5A5A);
        fork
          apb_access(kind == 1, kind == 1 ? init_credit_address(6) : PRIORITY, 32'h1122_3344);
          begin
            wait (apb_psel === 1'b1);
            core_wait(offset);
            core_reset_pulse(CORE_RESET_CYCLES);
          end
        join
        if (kind == 0 && !apb_error && apb_data !== 32'h0000_5A5A)
          model.fail($sformatf("read cut by a core reset at offset %0d returned %h", offset, apb_data));
        after_core_reset();
        apb_wait(6);
        if (kind == 1) apb_expect(init_credit_address(6), 32'h0);
      end
    end
    apb_expect(PRIORITY, 32'h0);
    traffic_after_reset();
    flowing_programs();
    core_wait(100);

    // both resets together under traffic
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        core_align();
        apb_rst_n = 1'b0;
        core_wait(CORE_RESET_CYCLES);
        apb_rst_n = 1'b1;
      end
    join
    traffic_after_reset();
    apb_expect(credit_limit_address(7), 32'h1E1E_1E1E);
    core_wait(100);
    drain(600);
    check_counters(1'b0);
  endtask

  task automatic run_reset_apb();
    logic [31:0] old_value;
    longint      uops_before;

    start_up(1'b1);
    backend.delay_min = 2;
    backend.delay_max = 8;
    set_credits(8'hFF, 30, 30, 30, 30);
    set_levels(16'h1B1B);
    flowing_programs();
    fetch_enable = 1'b1;
    fetch_rate = 100;
    core_wait(100);

    // APB reset in the middle of a write, the core running on
    old_value = init_shadow[0];
    uops_before = 0;
    fork
      apb_access(1'b1, init_credit_address(0), 32'h0F0F_0F0F);
      begin
        wait (apb_penable === 1'b1);
        apb_wait(1);
        apb_rst_n = 1'b0;
        for (int t = 0; t < THREADS; t++) uops_before += longint'(model.thread[t].uops);
        apb_wait(APB_RESET_CYCLES);
        apb_rst_n = 1'b1;
      end
    join
    if (!apb_abandoned) model.fail("the APB access was not cut by the APB reset");
    apb_access_now(1'b0, PRIORITY, 32'h0);
    begin
      longint uops_after;
      uops_after = 0;
      for (int t = 0; t < THREADS; t++) uops_after += longint'(model.thread[t].uops);
      if (uops_after < uops_before + 40) model.fail($sformatf("only %0d uops during the APB reset", uops_after - uops_before));
    end

    // the read started in the first cycle after it waits and then completes
    if (apb_error || apb_data !== {16'h0, priority_shadow})
      model.fail($sformatf("PRIORITY reads %h (pslverr %b) right after the APB reset", apb_data, apb_error));
    apb_read(init_credit_address(0), apb_data);
    if (apb_data !== old_value && apb_data !== 32'h0F0F_0F0F) model.fail($sformatf("INIT_CREDIT[0] reads %h", apb_data));
    init_shadow[0] = apb_data;
    apb_expect(PRIORITY, {16'h0, priority_shadow});
    set_levels(16'h4E4E);
    apb_expect(PRIORITY, 32'h0000_4E4E);

    // APB reset while idle, then a write at once
    apb_wait(2);
    apb_rst_n = 1'b0;
    apb_wait(APB_RESET_CYCLES);
    apb_rst_n = 1'b1;
    model.levels_known = 1'b0;
    apb_access_now(1'b1, PRIORITY, 32'h0000_3C3C);
    if (apb_error) model.fail("write right after the APB reset ended with pslverr");
    priority_shadow = 16'h3C3C;
    apb_expect(PRIORITY, {16'h0, priority_shadow});
    for (int t = 0; t < THREADS; t++) model.set_level(t, int'(priority_shadow[2*t +: 2]));
    model.levels_known = 1'b1;
    apb_expect(credit_limit_address(3), init_shadow[3]);
    core_wait(100);

    // both resets together
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        @(posedge core_clk);
        #0.2;
        apb_rst_n = 1'b0;
        core_wait(CORE_RESET_CYCLES);
        apb_rst_n = 1'b1;
      end
    join
    after_core_reset();
    apb_wait(6);
    apb_expect(PRIORITY, 32'h0);
    apb_expect(init_credit_address(0), 32'h0);
    apb_expect(credit_limit_address(0), 32'h0);
    set_credits(8'hFF, 30, 30, 30, 30);
    core_wait(150);
    drain(600);
    check_counters(1'b0);
  endtask

  // meeting order: "b" a branch, "x" a single uop with an encoding parity error, "1" any other single uop
  function automatic fetch_row_t order_row(int t, string kinds);
    fetch_row_t row;
    row.thread = 3'(t);
    row.count = 4'(kinds.len());
    row.address = program_of[t].pc;
    row.tag = program_of[t].tag;
    for (int k = 0; k < SLOTS; k++) begin
      if (k < kinds.len()) begin
        logic [11:0] predecode;
        logic [45:0] instruction;
        bit          branch;
        branch = kinds[k] == "b";
        predecode = {6'($urandom), 6'b0} | (branch ? BRANCH : 12'h000);
        program_of[t].sequence_number++;
        instruction = make_instruction({3'(t), branch, 12'(program_of[t].sequence_number), 16'($urandom)}, predecode, 1'b0, 1'b0);
        if (kinds[k] == "x") instruction[44] = ~instruction[44];
        row.block[46*k +: 46] = instruction;
      end else begin
        row.block[46*k +: 46] = {14'($urandom), 32'($urandom)};
      end
    end
    program_of[t].tag = program_of[t].tag + 16'd1;
    program_of[t].pc = program_of[t].pc + 48'(4 * kinds.len());
    return row;
  endfunction

  // each window of the shape gets a parity error in one of its plain slots at the given rate
  function automatic void order_rows(int g, int count, string shape, int error_percent);
    for (int i = 0; i < count; i++) begin
      string text;
      int    from;
      text = shape;
      from = 0;
      for (int k = 0; k < text.len(); k++) begin
        if (text[k] != "b") continue;
        if (k > from && $urandom_range(99) < error_percent) text.putc($urandom_range(k - 1, from), "x");
        from = k + 1;
      end
      order_queue[g].push_back(text);
    end
  endfunction

  // Writes alternate between the groups, starting with group lead. A slot whose thread is not ready stays empty,
  // so the other group keeps its rate.
  task automatic order_traffic(int lead);
    int slot;
    take_fetch();
    slot = 0;
    while ((order_queue[0].size() != 0 || order_queue[1].size() != 0) && slot < 1000) begin
      int g;
      g = (lead + slot) % 2;
      fetch_valid = 1'b0;
      if (order_queue[g].size() != 0 && fetch_ready[order_thread[g]] === 1'b1) put_row(order_row(order_thread[g], order_queue[g].pop_front()));
      core_wait(1);
      slot++;
    end
    fetch_valid = 1'b0;
    give_fetch();
    if (slot >= 1000) model.fail("meeting order: rows left unwritten");
    drain(400);
  endtask

  // Group 0 is picked alone, then group 1 alone, and then both meet once, so each thread's cut-short flag is known
  // at that meeting.
  task automatic order_single_meeting();
    order_queue[0] = '{"111b", "111b"};
    order_queue[1] = '{"111b111b"};
    order_traffic(0);
  endtask

  task automatic order_phase(int lead, int count, string shapes [2], int error_percent [2]);
    for (int g = 0; g < 2; g++) order_rows(g, count, shapes[g], error_percent[g]);
    order_traffic(lead);
  endtask

  task automatic order_setup(int level);
    bit [7:0]    pair;
    logic [15:0] levels;
    pair = 8'((1 << order_thread[0]) | (1 << order_thread[1]));
    levels = 16'((level << (2 * order_thread[0])) | (level << (2 * order_thread[1])));
    set_credits(pair, 250, 250, 250, 250);
    set_levels(levels);
  endtask

  task automatic run_meeting_order();
    string shapes [2];
    int    errors [2];

    // runs after the parity run, from a core reset of its own
    core_reset_pulse(CORE_RESET_CYCLES);
    after_core_reset();
    apb_wait(6);
    backend.delay_min = 2;
    backend.delay_max = 5;
    order_thread = '{2, 5};
    order_setup(2);
    order_check = 1'b1;

    // first meeting after the reset
    order_single_meeting();

    // one group every cycle and the other every second cycle, nothing cut short
    shapes = '{"111b111b", "111b"};
    errors = '{0, 0};
    order_phase(0, 24, shapes, errors);
    shapes = '{"111b", "111b111b"};
    order_phase(1, 24, shapes, errors);

    // cut short in one group, then in the other, then in both
    shapes = '{"111b111b", "111b"};
    errors = '{50, 0};
    order_phase(0, 32, shapes, errors);
    errors = '{0, 60};
    order_phase(0, 32, shapes, errors);
    errors = '{60, 60};
    order_phase(0, 32, shapes, errors);
    shapes = '{"111b", "111b111b"};
    order_phase(1, 32, shapes, errors);

    // both every cycle
    shapes = '{"111b111b", "111b111b"};
    errors = '{50, 50};
    order_phase(0, 32, shapes, errors);
    errors = '{90, 90};
    order_phase(1, 32, shapes, errors);

    // Group 0 must have been first at the last meeting before the core reset, so that a record kept through the
    // reset puts group 1 first at the next meeting.
    for (int attempt = 0; attempt < 3 && order_second != 1; attempt++) order_single_meeting();
    if (order_second != 1) model.fail("meeting order: group 0 never went first ahead of the core reset");
    core_reset_pulse(CORE_RESET_CYCLES);
    after_core_reset();
    apb_wait(6);
    order_thread = '{6, 3};
    order_setup(3);
    order_single_meeting();
    shapes = '{"111b111b", "111b"};
    errors = '{40, 40};
    order_phase(0, 24, shapes, errors);
    order_check = 1'b0;

    $display("meeting order: %0d meetings with one thread cut short (%0d of them against the alternation), %0d with neither, %0d with both",
             order_rule2, order_rule2_decisive, order_neither, order_both);
    $display("meeting order: %0d of the alternating meetings after an even gap, %0d first meetings after a core reset (%0d after a record of group 1), %0d not judged",
             order_even_gap, order_reset_first, order_reset_checked, order_unjudged);
    if (order_rule2_decisive < 20) model.fail("meeting order: fewer than 20 meetings with one thread cut short against the alternation");
    if (order_neither < 50) model.fail("meeting order: fewer than 50 meetings with neither thread cut short");
    if (order_both < 8) model.fail("meeting order: fewer than 8 meetings with both threads cut short");
    if (order_even_gap < 40) model.fail("meeting order: fewer than 40 alternating meetings after an even gap");
    if (order_reset_first < 2 || order_reset_checked < 1)
      model.fail("meeting order: the first meeting after a core reset was not seen twice, once after a record of group 1");
    check_counters(1'b0);
  endtask

  task automatic run_xcheck();
    start_up(1'b0);
    backend.delay_min = 2;
    backend.delay_max = 2;
    set_credits(8'h03, 8, 8, 8, 8);
    for (int t = 0; t < 2; t++) begin
      program_of[t].workload();
      rows_to_make[t] = 6;
    end
    fetch_enable = 1'b1;
    core_wait(60);
    drain(300);
    apb_expect(counter_address(0, INSTR_COUNT), 32'(model.thread[0].instructions));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    model.trace = $test$plusargs("trace");
    model.reset_asserted(-8);
    backend = new();
    for (int t = 0; t < THREADS; t++) program_of[t] = new(t);
    xcheck = test_name == "xcheck";
    case (test_name)
      "apb", "reset_core", "workload_pair": watchdog = 30000.0;
      "credits", "random": watchdog = 20000.0;
      default: watchdog = 10000.0;
    endcase
    started = 1'b1;

    case (test_name)
      "workload": run_workload(1'b0);
      "workload_pair": run_workload(1'b1);
      "latency": run_latency();
      "random": run_random();
      "credits": run_credits();
      "flush": run_flush();
      "full": run_full();
      "parity": begin
        run_parity();
        run_meeting_order();
      end
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "xcheck": run_xcheck();
      default: begin
        $display("ERROR: unknown test %s", test_name);
        model.errors++;
      end
    endcase

    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  end

endmodule
