package ibuf_model_pkg;

  localparam int THREADS = 8;
  localparam int ROWS = 16;
  localparam int SLOTS = 8;
  localparam int CLASSES = 4;
  localparam int READ_WIDTH = 8;
  localparam int PIPELINE_LATENCY = 6;

  localparam int ISSUE = 0;
  localparam int LOAD = 1;
  localparam int STORE = 2;
  localparam int COMPLETION = 3;

  function automatic string class_name(int credit_class);
    case (credit_class)
      ISSUE: return "issue";
      LOAD: return "load";
      STORE: return "store";
      default: return "completion";
    endcase
  endfunction

  // one predicted uop with what the group rules need to know of its instruction
  typedef struct packed {
    logic [95:0] uop;
    bit          parity_error;
    bit [3:0]    charge;
    int          row;
    int          instruction;
    longint      accept_edge;
    bit          row_end;
    bit          row_start;
    bit          first;
    bit          last;
    bit          begins;
    bit          ends;
    bit          raw_begins;
    bit          raw_stop;
    bit          raw_two;
    bit          raw_break;
  } expected_uop_t;

  typedef struct packed {
    int thread;
    int first_slot;
    int uops;
    int instructions;
  } share_t;

  function automatic bit instruction_parity_error(logic [45:0] instruction);
    return (^{instruction[44], instruction[31:0]}) | (^{instruction[45], instruction[43:32]});
  endfunction

  function automatic int effective_count(logic [3:0] count);
    if (count == 0) return 1;
    if (count > 8) return 8;
    return int'(count);
  endfunction

  class ibuf_thread_model;
    expected_uop_t  stream [$];
    expected_uop_t  old_stream [$];
    longint         old_last_edge;
    int             next_row;
    int             next_instruction;

    // port activity as the counters see it
    longint unsigned uops;
    longint unsigned instructions;
    longint unsigned parity_uops;
    longint unsigned flushes;
    longint          last_dispatch_edge;

    function new();
      old_last_edge = -1;
      next_row = 0;
      next_instruction = 0;
      uops = 0;
      instructions = 0;
      parity_uops = 0;
      flushes = 0;
      last_dispatch_edge = 0;
    endfunction

    function void clear();
      stream.delete();
      old_stream.delete();
      old_last_edge = -1;
      uops = 0;
      instructions = 0;
      parity_uops = 0;
      flushes = 0;
    endfunction

    function void write(longint accept_edge, int count_field, logic [47:0] address, logic [15:0] tag, logic [367:0] block);
      int count;
      count = effective_count(4'(count_field));
      for (int k = 0; k < count; k++) begin
        logic [45:0] instruction;
        logic [11:0] predecode;
        logic [45:0] pc;
        bit          bad;
        int          uop_count;
        instruction = block[46*k +: 46];
        bad = instruction_parity_error(instruction);
        predecode = bad ? 12'h000 : instruction[43:32];
        pc = address[47:2] + 46'(k);
        uop_count = predecode[0] ? 2 : 1;
        for (int u = 0; u < uop_count; u++) begin
          expected_uop_t entry;
          entry = '0;
          entry.uop = {(u == uop_count - 1) ? 1'b1 : 1'b0, u[0], tag, pc, instruction[31:0]};
          entry.parity_error = bad;
          entry.charge[ISSUE] = 1'b1;
          entry.charge[LOAD] = predecode[1] && (uop_count == 1 || u == 0);
          entry.charge[STORE] = predecode[2] && (uop_count == 1 || u == 1);
          entry.charge[COMPLETION] = (u == uop_count - 1);
          entry.row = next_row;
          entry.instruction = next_instruction;
          entry.accept_edge = accept_edge;
          entry.row_end = (k == count - 1) && (u == uop_count - 1);
          entry.row_start = (k == 0) && (u == 0);
          entry.first = (u == 0);
          entry.last = (u == uop_count - 1);
          entry.begins = predecode[4];
          entry.ends = predecode[5];
          entry.raw_begins = instruction[36];
          entry.raw_stop = instruction[35] | instruction[37] | bad;
          entry.raw_two = instruction[32];
          entry.raw_break = instruction[35] | instruction[37];
          stream.push_back(entry);
        end
        next_instruction++;
      end
      next_row++;
    endfunction

    // the pending stream may still reach the port up to last_edge, and is dropped after it
    function void drop(longint last_edge);
      if (old_stream.size() > 0 && old_last_edge >= last_edge - 1) begin
        stream.delete();
        return;
      end
      old_stream = stream;
      old_last_edge = last_edge;
      stream.delete();
    endfunction

    function bit take(longint load_edge, output expected_uop_t entry);
      entry = '0;
      if (old_stream.size() > 0) begin
        if (load_edge <= old_last_edge) begin
          entry = old_stream.pop_front();
          return 1'b1;
        end
        old_stream.delete();
      end
      if (stream.size() == 0) return 1'b0;
      entry = stream.pop_front();
      return 1'b1;
    endfunction

    // The pick sizes windows from the predecode bits as written, before the parity check in C.
    function int window(bit from_old, int limit);
      expected_uop_t entry;
      int            size;
      int            length;
      int            uops;
      int            first_row;
      bit            stop_before;
      size = from_old ? old_stream.size() : stream.size();
      length = 0;
      uops = 0;
      first_row = 0;
      stop_before = 1'b0;
      for (int j = 0; j < size && length < READ_WIDTH; j++) begin
        entry = from_old ? old_stream[j] : stream[j];
        if (!entry.first) continue;
        if (length == 0) first_row = entry.row;
        else if (stop_before || entry.raw_begins || entry.row > first_row + 1) break;
        uops += entry.raw_two ? 2 : 1;
        if (uops > limit) break;
        length++;
        stop_before = entry.raw_break;
      end
      return length;
    endfunction

    // window at the head of the next take, or -1 for uops left over from a flush or reset
    function int window_ahead(longint load_edge, int limit);
      if (old_stream.size() > 0 && load_edge <= old_last_edge) return -1;
      if (stream.size() == 0) return -1;
      return window(1'b0, limit);
    endfunction

    // one window off the stream, returning its uops
    function int pop_window(int limit);
      int length;
      int uops;
      length = window(1'b0, limit);
      uops = 0;
      while (length > 0) begin
        if (stream[0].last) length--;
        void'(stream.pop_front());
        uops++;
      end
      return uops;
    endfunction

    function int pending_uops(longint load_edge);
      return stream.size() + ((load_edge <= old_last_edge) ? old_stream.size() : 0);
    endfunction
  endclass

  class ibuf_model;
    ibuf_thread_model thread [THREADS];
    int     errors;
    longint current_edge;

    // free rows and fetch_ready
    int       free_rows [THREADS];
    bit [7:0] ready_at [8];
    bit [7:0] accepted_at [8];
    bit [7:0] flushed_at [8];
    bit [7:0] released_last;
    int       released [THREADS];
    bit       ready_check;
    longint   ready_check_from;

    // core reset
    bit       in_reset;
    longint   reset_edge;
    longint   release_edge;

    // credits
    int       limit [THREADS][CLASSES];
    int       next_limit [THREADS][CLASSES];
    bit       load_pending [THREADS];
    int       outstanding [THREADS][CLASSES];
    int       charged_now [THREADS][CLASSES];

    // priority levels and first place
    int       level [THREADS];
    bit       levels_known;
    bit       alternation_check;
    bit       window_exact;
    int       last_first_group;
    int       meetings;
    int       spanning_shares;

    // shares of the last group, for tests that follow the pick order
    share_t   shares [2];
    int       share_count;

    // latency
    bit       trace;
    bit [7:0] latency_mask;
    longint   latency_worst;
    longint   latency_samples;

    function new();
      for (int t = 0; t < THREADS; t++) thread[t] = new();
      errors = 0;
      current_edge = 0;
      in_reset = 1'b0;
      reset_edge = 0;
      release_edge = 0;
      ready_check = 1'b0;
      ready_check_from = 0;
      latency_mask = '0;
      trace = 1'b0;
      latency_worst = 0;
      latency_samples = 0;
      alternation_check = 1'b0;
      window_exact = 1'b0;
      last_first_group = 1;
      meetings = 0;
      spanning_shares = 0;
      share_count = 0;
      shares[0] = '0;
      shares[1] = '0;
      restart();
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR edge %0d: %s", current_edge, message);
    endfunction

    // state after a core reset
    function void restart();
      for (int t = 0; t < THREADS; t++) begin
        free_rows[t] = ROWS;
        released[t] = 0;
        level[t] = 0;
        load_pending[t] = 1'b0;
        for (int c = 0; c < CLASSES; c++) begin
          limit[t][c] = 0;
          next_limit[t][c] = 0;
          outstanding[t][c] = 0;
          charged_now[t][c] = 0;
        end
      end
      for (int e = 0; e < 8; e++) begin
        ready_at[e] = '0;
        accepted_at[e] = '0;
        flushed_at[e] = '0;
      end
      released_last = '0;
      levels_known = 1'b1;
      last_first_group = 1;
    endfunction

    // core_rst_n is first sampled low at edge first_edge
    function void reset_asserted(longint first_edge);
      in_reset = 1'b1;
      reset_edge = first_edge;
      ready_check = 1'b0;
      for (int t = 0; t < THREADS; t++) thread[t].drop(first_edge + 2);
    endfunction

    // core_rst_n is first sampled high at edge first_edge
    function void reset_released(longint first_edge);
      release_edge = first_edge;
      restart();
      for (int t = 0; t < THREADS; t++) thread[t].clear();
    endfunction

    function bit ready_expected(int t);
      return free_rows[t] != 0;
    endfunction

    // inputs sampled at edge next_edge
    function void sample_inputs(longint next_edge, bit valid, int fetch_thread, int count_field, logic [47:0] address,
                                logic [15:0] tag, logic [367:0] block, bit [7:0] flush, bit [7:0] ready_now);
      int slot;
      slot = int'(next_edge % 8);
      accepted_at[slot] = '0;
      flushed_at[slot] = flush;
      for (int t = 0; t < THREADS; t++) begin
        if (flush[t]) begin
          if (!in_reset) thread[t].flushes++;
          thread[t].drop(next_edge + 1);
        end
      end
      if (trace && flush != 0) $display("flush %b at %0d", flush, next_edge);
      if (valid && ready_now[fetch_thread]) begin
        accepted_at[slot][fetch_thread] = 1'b1;
        if (trace) $display("write thread %0d count %0d at %0d", fetch_thread, count_field, next_edge);
        if (!in_reset && !flush[fetch_thread]) thread[fetch_thread].write(next_edge, count_field, address, tag, block);
      end
    endfunction

    // fetch_ready as loaded at edge e (sampled right after it)
    function void record_ready(longint e, bit [7:0] ready);
      ready_at[int'(e % 8)] = ready;
    endfunction

    // free-row counters through edge e, once the releases of the D decision at e are known
    function void check_ready(longint e);
      bit [7:0] expected;
      bit [7:0] seen;
      int slot;
      slot = int'(e % 8);
      for (int t = 0; t < THREADS; t++) begin
        if (flushed_at[int'((e - 1) % 8)][t]) free_rows[t] = ROWS - int'(accepted_at[slot][t]);
        else free_rows[t] = free_rows[t] - int'(accepted_at[slot][t]) + released[t];
        if (free_rows[t] < 0 || free_rows[t] > ROWS) fail($sformatf("thread %0d free rows out of range (%0d)", t, free_rows[t]));
        expected[t] = free_rows[t] != 0;
      end
      seen = ready_at[slot];
      if (ready_check && e >= ready_check_from && seen !== expected)
        fail($sformatf("fetch_ready after edge %0d is %b, expected %b (free rows %0d %0d %0d %0d %0d %0d %0d %0d)", e, seen, expected,
                       free_rows[7], free_rows[6], free_rows[5], free_rows[4], free_rows[3], free_rows[2], free_rows[1], free_rows[0]));
    endfunction

    function void start_ready_check(longint from_edge);
      for (int t = 0; t < THREADS; t++) free_rows[t] = ROWS;
      ready_check = 1'b1;
      ready_check_from = from_edge;
    endfunction

    // credit loads, bounded by the larger limit until the write is known to be done
    function void credit_load_started(bit [7:0] mask, int initial_credit [THREADS][CLASSES]);
      for (int t = 0; t < THREADS; t++) begin
        if (mask[t]) begin
          load_pending[t] = 1'b1;
          for (int c = 0; c < CLASSES; c++) next_limit[t][c] = initial_credit[t][c];
        end
      end
    endfunction

    function void credit_load_done();
      for (int t = 0; t < THREADS; t++) begin
        if (load_pending[t]) begin
          for (int c = 0; c < CLASSES; c++) limit[t][c] = next_limit[t][c];
          load_pending[t] = 1'b0;
        end
      end
    endfunction

    function int bound(int t, int c);
      if (load_pending[t] && next_limit[t][c] > limit[t][c]) return next_limit[t][c];
      return limit[t][c];
    endfunction

    function void credit_returned(int t, int c, int count);
      outstanding[t][c] -= count;
      if (outstanding[t][c] < 0) fail($sformatf("testbench returned more %s credits than thread %0d was charged", class_name(c), t));
    endfunction

    function int outstanding_total();
      int total;
      total = 0;
      for (int t = 0; t < THREADS; t++)
        for (int c = 0; c < CLASSES; c++) total += outstanding[t][c];
      return total;
    endfunction

    function int pending_total(longint load_edge);
      int total;
      total = 0;
      for (int t = 0; t < THREADS; t++) total += thread[t].pending_uops(load_edge);
      return total;
    endfunction

    function void set_level(int t, int value);
      level[t] = value;
    endfunction

    // dispatch register as loaded at edge load_edge
    function void dispatch(longint load_edge, bit [7:0] valid, logic [767:0] uop_bus, logic [23:0] thread_bus, logic [7:0] error_bus);
      int            count;
      expected_uop_t entry [SLOTS];
      int            owner [SLOTS];
      bit            known [SLOTS];
      int            narrow [SLOTS];
      int            wide [SLOTS];
      bit            ok;

      current_edge = load_edge;
      for (int t = 0; t < THREADS; t++) begin
        released[t] = 0;
        for (int c = 0; c < CLASSES; c++) charged_now[t][c] = 0;
      end
      share_count = 0;

      // valid slots from slot 0, invalid slots all zero
      count = 0;
      while (count < SLOTS && valid[count] === 1'b1) count++;
      for (int j = count; j < SLOTS; j++) begin
        if (valid[j] !== 1'b0) fail($sformatf("dispatch_valid %b is not contiguous from slot 0", valid));
        if (uop_bus[96*j +: 96] !== '0 || thread_bus[3*j +: 3] !== '0 || error_bus[j] !== 1'b0)
          fail($sformatf("invalid slot %0d is not zero", j));
      end
      if (count == 0) return;
      if (in_reset && load_edge > reset_edge + 2) fail($sformatf("dispatch_valid %b while the core is in reset", valid));

      // every uop against its thread's stream
      for (int j = 0; j < count; j++) begin
        logic [95:0] seen;
        int t;
        t = int'(thread_bus[3*j +: 3]);
        seen = uop_bus[96*j +: 96];
        owner[j] = t;
        narrow[j] = -1;
        wide[j] = -1;
        if (j == 0 || owner[j-1] != t) begin
          narrow[j] = thread[t].window_ahead(load_edge, SLOTS / 2);
          wide[j] = thread[t].window_ahead(load_edge, SLOTS);
        end
        known[j] = thread[t].take(load_edge, entry[j]);
        if (!known[j]) begin
          fail($sformatf("slot %0d: uop %h of thread %0d that was never written or was flushed", j, seen, t));
          continue;
        end
        if (seen !== entry[j].uop || error_bus[j] !== entry[j].parity_error) begin
          fail($sformatf("slot %0d thread %0d: uop %h error %b, expected %h error %b (row %0d, instruction %0d)", j, t, seen, error_bus[j],
                         entry[j].uop, entry[j].parity_error, entry[j].row, entry[j].instruction));
        end
        thread[t].uops++;
        thread[t].last_dispatch_edge = load_edge;
        if (entry[j].last) thread[t].instructions++;
        if (entry[j].parity_error) thread[t].parity_uops++;
        if (entry[j].row_end) released[t]++;
        if (entry[j].first) begin
          longint latency;
          latency = load_edge - entry[j].accept_edge;
          if (latency < PIPELINE_LATENCY)
            fail($sformatf("thread %0d instruction %0d dispatched %0d edges after its fetch, under the pipeline depth", t,
                           entry[j].instruction, latency));
          if (latency_mask[t] && entry[j].row_start) begin
            latency_samples++;
            if (latency > latency_worst) latency_worst = latency;
          end
        end
        for (int c = 0; c < CLASSES; c++) charged_now[t][c] += int'(entry[j].charge[c]);
      end

      ok = group_rules(count, owner, known, entry);
      if (trace) begin
        string text;
        text = "";
        for (int s = 0; s < share_count; s++)
          text = {text, $sformatf(" thread %0d %0d uops %0d instructions (row %0d)", shares[s].thread, shares[s].uops,
                                  shares[s].instructions, entry[shares[s].first_slot].row)};
        $display("load %0d:%s", load_edge, text);
      end
      group_rules_hold: assert (ok) else fail($sformatf("group loaded at edge %0d breaks the group rules", load_edge));

      // window size per share, four uops beside another share and eight alone
      if (ok) begin
        for (int s = 0; s < share_count; s++) begin
          int allowed;
          allowed = share_count == 2 ? narrow[shares[s].first_slot] : wide[shares[s].first_slot];
          if (allowed < 0) continue;
          if (shares[s].instructions > allowed)
            fail($sformatf("thread %0d: share of %0d instructions, its window holds at most %0d under the %0d uop limit", shares[s].thread,
                           shares[s].instructions, allowed, share_count == 2 ? SLOTS / 2 : SLOTS));
          else if (window_exact && shares[s].instructions != allowed)
            fail($sformatf("thread %0d: share of %0d instructions, its window is %0d under the %0d uop limit", shares[s].thread,
                           shares[s].instructions, allowed, share_count == 2 ? SLOTS / 2 : SLOTS));
        end
      end

      // the back end holds no more than the limit in force
      if (!in_reset) begin
        for (int t = 0; t < THREADS; t++) begin
          for (int c = 0; c < CLASSES; c++) begin
            if (charged_now[t][c] == 0) continue;
            outstanding[t][c] += charged_now[t][c];
            credit_bound: assert (outstanding[t][c] <= bound(t, c))
              else fail($sformatf("thread %0d holds %0d %s credits over its limit %0d", t, outstanding[t][c], class_name(c), bound(t, c)));
          end
        end
      end
    endfunction

    function bit group_rules(int count, int owner [SLOTS], bit known [SLOTS], expected_uop_t entry [SLOTS]);
      bit ok;
      ok = 1'b1;

      // split into shares
      for (int j = 0; j < count; j++) begin
        if (j == 0 || owner[j] != owner[j-1]) begin
          if (share_count == 2) begin
            $display("  group has a third share (thread %0d at slot %0d)", owner[j], j);
            return 1'b0;
          end
          shares[share_count] = '{thread: owner[j], first_slot: j, uops: 0, instructions: 0};
          share_count++;
        end
        shares[share_count-1].uops++;
        if (known[j] && entry[j].last) shares[share_count-1].instructions++;
      end
      for (int j = 0; j < count; j++) if (!known[j]) return 1'b0;

      if (share_count == 2 && (shares[0].thread % 2) == (shares[1].thread % 2)) begin
        $display("  threads %0d and %0d of one group share a dispatch group", shares[0].thread, shares[1].thread);
        ok = 1'b0;
      end

      for (int s = 0; s < share_count; s++) begin
        int first_slot;
        int last_slot;
        int rows;
        first_slot = shares[s].first_slot;
        last_slot = first_slot + shares[s].uops - 1;
        if (!entry[first_slot].first || !entry[last_slot].last) begin
          $display("  share of thread %0d does not hold whole instructions", shares[s].thread);
          ok = 1'b0;
        end
        if (shares[s].instructions > READ_WIDTH) begin
          $display("  share of thread %0d holds %0d instructions", shares[s].thread, shares[s].instructions);
          ok = 1'b0;
        end
        if (share_count == 2 && shares[s].uops > SLOTS / 2) begin
          $display("  share of thread %0d holds %0d uops beside another share", shares[s].thread, shares[s].uops);
          ok = 1'b0;
        end
        rows = 1;
        for (int j = first_slot; j <= last_slot; j++) begin
          if (entry[j].last && j != last_slot && entry[j].raw_stop) begin
            $display("  thread %0d continues past a branch, ends-group or parity error at slot %0d", shares[s].thread, j);
            ok = 1'b0;
          end
          if (entry[j].first && j != first_slot && entry[j].raw_begins) begin
            $display("  begins-group instruction of thread %0d at slot %0d", shares[s].thread, j);
            ok = 1'b0;
          end
          if (j > first_slot && entry[j].row != entry[j-1].row) begin
            rows++;
            if (entry[j].row != entry[j-1].row + 1 || !entry[j-1].row_end) begin
              $display("  share of thread %0d skips from row %0d to row %0d", shares[s].thread, entry[j-1].row, entry[j].row);
              ok = 1'b0;
            end
          end
        end
        if (rows == 2) spanning_shares++;
        if (rows > 2) begin
          $display("  share of thread %0d spans %0d rows", shares[s].thread, rows);
          ok = 1'b0;
        end
      end

      // second share after an ends-group or ahead of a begins-group instruction
      if (share_count == 2) begin
        int first_end;
        int second_start;
        first_end = shares[0].first_slot + shares[0].uops - 1;
        second_start = shares[1].first_slot;
        if (entry[first_end].ends) begin
          $display("  thread %0d follows an ends-group instruction of thread %0d", shares[1].thread, shares[0].thread);
          ok = 1'b0;
        end
        if (entry[second_start].begins) begin
          $display("  begins-group instruction of thread %0d behind thread %0d", shares[1].thread, shares[0].thread);
          ok = 1'b0;
        end
        meetings++;
        if (levels_known) begin
          if (level[shares[0].thread] < level[shares[1].thread]) begin
            $display("  thread %0d at level %0d went ahead of thread %0d at level %0d", shares[0].thread, level[shares[0].thread],
                     shares[1].thread, level[shares[1].thread]);
            ok = 1'b0;
          end
          if (alternation_check && level[shares[0].thread] == level[shares[1].thread]) begin
            if (last_first_group == shares[0].thread % 2) begin
              $display("  group %0d went first at two meetings in a row", last_first_group);
              ok = 1'b0;
            end
          end
        end
        last_first_group = shares[0].thread % 2;
      end
      return ok;
    endfunction
  endclass

endpackage
