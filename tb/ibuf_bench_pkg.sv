package ibuf_bench_pkg;
  import ibuf_model_pkg::*;

  typedef struct packed {
    logic [2:0]   thread;
    logic [3:0]   count;
    logic [47:0]  address;
    logic [15:0]  tag;
    logic [367:0] block;
  } fetch_row_t;

  localparam logic [11:0] TWO_UOPS = 12'h001;
  localparam logic [11:0] LOAD_QUEUE = 12'h002;
  localparam logic [11:0] STORE_QUEUE = 12'h004;
  localparam logic [11:0] BRANCH = 12'h008;
  localparam logic [11:0] BEGINS_GROUP = 12'h010;
  localparam logic [11:0] ENDS_GROUP = 12'h020;

  // even parity over each field, with a fault on request
  function automatic logic [45:0] make_instruction(logic [31:0] encoding, logic [11:0] predecode, bit encoding_fault,
                                                   bit predecode_fault);
    logic encoding_parity;
    logic predecode_parity;
    int   bit_index;
    encoding_parity = ^encoding;
    predecode_parity = ^predecode;
    if (encoding_fault) begin
      if ($urandom_range(1) == 1) encoding_parity = ~encoding_parity;
      else begin
        bit_index = $urandom_range(31);
        encoding[bit_index] = ~encoding[bit_index];
      end
    end
    if (predecode_fault) begin
      if ($urandom_range(1) == 1) predecode_parity = ~predecode_parity;
      else begin
        bit_index = $urandom_range(11);
        predecode[bit_index] = ~predecode[bit_index];
      end
    end
    return {predecode_parity, encoding_parity, predecode, encoding};
  endfunction

  // instruction mix of one thread, in percent
  class ibuf_program;
    int          thread;
    logic [47:0] pc;
    logic [15:0] tag;
    int          sequence_number;

    int count_min;
    int count_max;
    int odd_count;
    int two_uop;
    int load;
    int store;
    int branch;
    int begins;
    int ends;
    int encoding_fault;
    int predecode_fault;
    int jump;
    bit workload_mix;

    function new(int thread_id);
      thread = thread_id;
      pc = {8'h40 + 8'(thread_id), 28'h0, 12'h000};
      tag = 16'(thread_id * 4096);
      sequence_number = 0;
      plain();
    endfunction

    function void plain();
      count_min = 8;
      count_max = 8;
      odd_count = 0;
      two_uop = 0;
      load = 0;
      store = 0;
      branch = 0;
      begins = 0;
      ends = 0;
      encoding_fault = 0;
      predecode_fault = 0;
      jump = 0;
      workload_mix = 1'b0;
    endfunction

    function void workload();
      plain();
      workload_mix = 1'b1;
    endfunction

    function void mixed();
      plain();
      count_min = 1;
      count_max = 8;
      odd_count = 3;
      two_uop = 20;
      load = 25;
      store = 15;
      branch = 8;
      begins = 5;
      ends = 5;
      encoding_fault = 1;
      predecode_fault = 1;
      jump = 30;
    endfunction

    function bit chance(int percent);
      return $urandom_range(99) < percent;
    endfunction

    function logic [31:0] next_encoding();
      sequence_number++;
      return {3'(thread), 13'(sequence_number), 16'($urandom)};
    endfunction

    function logic [11:0] next_predecode(int slot);
      logic [11:0] predecode;
      predecode = {6'($urandom), 6'b0};
      if (workload_mix) begin
        case (slot % 4)
          1: predecode |= LOAD_QUEUE;
          2: predecode |= STORE_QUEUE;
          3: predecode |= BRANCH;
          default: ;
        endcase
        return predecode;
      end
      if (chance(two_uop)) predecode |= TWO_UOPS;
      if (chance(load)) predecode |= LOAD_QUEUE;
      if (chance(store)) predecode |= STORE_QUEUE;
      if (chance(branch)) predecode |= BRANCH;
      if (chance(begins)) predecode |= BEGINS_GROUP;
      if (chance(ends)) predecode |= ENDS_GROUP;
      return predecode;
    endfunction

    function fetch_row_t next_row();
      fetch_row_t row;
      int count;
      bit taken;
      count = $urandom_range(count_max, count_min);
      row.thread = 3'(thread);
      row.count = 4'(count);
      if (chance(odd_count)) row.count = ($urandom_range(1) == 1) ? 4'd0 : 4'($urandom_range(15, 9));
      count = effective_count(row.count);
      row.address = pc | 48'($urandom_range(3));
      row.tag = tag;
      taken = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        if (k < count) begin
          logic [11:0] predecode;
          predecode = next_predecode(k);
          if (predecode[3]) taken = 1'b1;
          row.block[46*k +: 46] = make_instruction(next_encoding(), predecode, chance(encoding_fault), chance(predecode_fault));
        end else begin
          row.block[46*k +: 46] = {14'($urandom), 32'($urandom)};
        end
      end
      tag = tag + 16'd1;
      if (taken && chance(jump)) pc = {$urandom, 16'($urandom)} & 48'hFFFF_FFFF_FFFC;
      else pc = pc + 48'(4 * count);
      return row;
    endfunction

    // one row of a single kind, for credit probes
    function fetch_row_t uniform_row(logic [11:0] predecode, int count);
      fetch_row_t row;
      row.thread = 3'(thread);
      row.count = 4'(count);
      row.address = pc;
      row.tag = tag;
      for (int k = 0; k < SLOTS; k++) begin
        if (k < count) row.block[46*k +: 46] = make_instruction(next_encoding(), predecode, 1'b0, 1'b0);
        else row.block[46*k +: 46] = {14'($urandom), 32'($urandom)};
      end
      tag = tag + 16'd1;
      pc = pc + 48'(4 * count);
      return row;
    endfunction

    // one row spelled out: 1 a single uop, 2 two uops, b a branch, e ends a group, g begins a group
    function fetch_row_t pattern_row(string kinds);
      fetch_row_t row;
      int count;
      count = kinds.len();
      row.thread = 3'(thread);
      row.count = 4'(count);
      row.address = pc;
      row.tag = tag;
      for (int k = 0; k < SLOTS; k++) begin
        if (k < count) begin
          logic [11:0] predecode;
          predecode = {6'($urandom), 6'b0};
          if (chance(25)) predecode |= LOAD_QUEUE;
          if (chance(25)) predecode |= STORE_QUEUE;
          if (kinds[k] == "2") predecode |= TWO_UOPS;
          if (kinds[k] == "b") predecode |= BRANCH;
          if (kinds[k] == "e") predecode |= ENDS_GROUP;
          if (kinds[k] == "g") predecode |= BEGINS_GROUP;
          row.block[46*k +: 46] = make_instruction(next_encoding(), predecode, 1'b0, 1'b0);
        end else begin
          row.block[46*k +: 46] = {14'($urandom), 32'($urandom)};
        end
      end
      tag = tag + 16'd1;
      pc = pc + 48'(4 * count);
      return row;
    endfunction
  endclass

  // "111,21" gives the rows 111 and 21 in turn
  function automatic void split_rows(string text, output string rows [$]);
    int from;
    rows.delete();
    from = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        if (k > from) rows.push_back(text.substr(from, k - 1));
        from = k + 1;
      end
    end
  endfunction

  // credit returns of the back end, one thread per group lane and class each cycle
  typedef struct packed {
    longint due;
    int     count;
  } credit_return_t;

  class ibuf_backend;
    credit_return_t waiting [THREADS][CLASSES][$];
    int  delay_min;
    int  delay_max;
    bit  hold_all;
    bit  hold [THREADS][CLASSES];

    function new();
      delay_min = 2;
      delay_max = 2;
      hold_all = 1'b0;
      clear();
    endfunction

    function void clear();
      for (int t = 0; t < THREADS; t++) begin
        for (int c = 0; c < CLASSES; c++) begin
          waiting[t][c].delete();
          hold[t][c] = 1'b0;
        end
      end
    endfunction

    function void charge(longint now, int t, int c, int count);
      credit_return_t entry;
      if (count == 0) return;
      entry.due = now + 1 + longint'($urandom_range(delay_max, delay_min));
      entry.count = count;
      waiting[t][c].push_back(entry);
    endfunction

    function int held_total();
      int total;
      total = 0;
      for (int t = 0; t < THREADS; t++)
        for (int c = 0; c < CLASSES; c++)
          for (int k = 0; k < waiting[t][c].size(); k++) total += waiting[t][c][k].count;
      return total;
    endfunction

    // lane values of one class for the coming edge
    function logic [11:0] lanes(longint now, int c, ibuf_model model);
      logic [11:0] value;
      value = 12'($urandom) & 12'b000011_000011;
      for (int g = 0; g < 2; g++) begin
        int     chosen;
        longint oldest;
        int     count;
        chosen = -1;
        oldest = 0;
        if (!hold_all) begin
          for (int i = 0; i < THREADS / 2; i++) begin
            int t;
            t = 2 * i + g;
            if (hold[t][c] || waiting[t][c].size() == 0) continue;
            if (waiting[t][c][0].due > now) continue;
            if (chosen < 0 || waiting[t][c][0].due < oldest) begin
              chosen = t;
              oldest = waiting[t][c][0].due;
            end
          end
        end
        if (chosen < 0) continue;
        count = 0;
        while (count < 15 && waiting[chosen][c].size() > 0 && waiting[chosen][c][0].due <= now) begin
          int part;
          part = waiting[chosen][c][0].count;
          if (part > 15 - count) part = 15 - count;
          count += part;
          waiting[chosen][c][0].count -= part;
          if (waiting[chosen][c][0].count == 0) void'(waiting[chosen][c].pop_front());
        end
        value[6*g +: 6] = {4'(count), 2'(chosen / 2)};
        model.credit_returned(chosen, c, count);
      end
      return value;
    endfunction
  endclass

endpackage
