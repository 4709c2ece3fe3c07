module ibuf_crack #(
  parameter int WIDTH = 8,
  parameter int CUTS  = WIDTH + 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic [3:0]            flush,
  input  logic                  drop,
  input  logic [1:0]            drop_thread,
  input  logic                  a_valid,
  input  logic [1:0]            a_thread,
  input  logic [3:0]            a_length,
  input  logic [2:0]            a_start,
  input  logic [3:0]            a_head,
  input  logic [3:0]            a_next_count,
  input  logic [WIDTH-1:0][45:0] a_instr,
  input  logic [15:0]           a_first_tag,
  input  logic [45:0]           a_first_pc,
  input  logic [15:0]           a_second_tag,
  input  logic [45:0]           a_second_pc,
  output logic                  c_valid,
  output logic [1:0]            c_thread,
  output logic [CUTS-1:0][3:0]  c_uops,
  output logic [CUTS-1:0][3:0]  c_loads,
  output logic [CUTS-1:0][3:0]  c_stores,
  output logic [CUTS-1:0]       c_legal,
  output logic                  c_ends_group,
  output logic [3:0]            c_thread_hot,
  output logic [CUTS-1:0]       c_length_hot,
  output logic [CUTS-1:0][1:0]  c_step,
  output logic [CUTS-1:0][2:0]  c_slot,
  output logic                  c_begin_first,
  output logic [7:0][38:0]      c_uop,
  output logic [15:0]           c_first_tag,
  output logic [45:0]           c_first_pc,
  output logic [15:0]           c_second_tag,
  output logic [45:0]           c_second_pc
);

  logic                  data_clock;
  logic [WIDTH-1:0]      error;
  logic [WIDTH-1:0]      two;
  logic [WIDTH-1:0]      load;
  logic [WIDTH-1:0]      store;
  logic [WIDTH-1:0]      ender;
  logic [WIDTH-1:0]      begins;
  logic [WIDTH-1:0]      ends;
  logic [WIDTH-1:0]      second_row;
  logic [WIDTH-1:0][2:0] slot;
  logic [CUTS-1:0][3:0]  uops;
  logic [CUTS-1:0][3:0]  loads;
  logic [CUTS-1:0][3:0]  stores;
  logic [CUTS-1:0]       legal;
  logic                  ends_group;
  logic [CUTS-1:0]       length_hot;
  logic [CUTS-1:0][1:0]  step;
  logic [CUTS-1:0][2:0]  cut_slot;
  logic [7:0][38:0]      uop;

  // parity and clean predecode
  always_comb begin
    for (int p = 0; p < WIDTH; p++) begin
      error[p]  = (^{a_instr[p][44], a_instr[p][31:0]}) || (^{a_instr[p][45], a_instr[p][43:32]});
      two[p]    = !error[p] && a_instr[p][32];
      load[p]   = !error[p] && a_instr[p][33];
      store[p]  = !error[p] && a_instr[p][34];
      begins[p] = !error[p] && a_instr[p][36];
      ends[p]   = !error[p] && a_instr[p][37];
      ender[p]  = error[p] || ends[p] || (!error[p] && a_instr[p][35]);
    end
  end

  // source row and slot of each instruction
  always_comb begin
    for (int p = 0; p < WIDTH; p++) begin
      if (4'(p) < a_head) begin
        second_row[p] = 1'b0;
        slot[p]       = 3'(a_start + 3'(p));
      end else begin
        second_row[p] = 1'b1;
        slot[p]       = 3'(4'(p) - a_head);
      end
    end
  end

  // per cut demand, legality and head
  always_comb begin
    for (int k = 0; k < CUTS; k++) begin
      uops[k]       = 4'(k);
      loads[k]      = '0;
      stores[k]     = '0;
      legal[k]      = 4'(k) <= a_length;
      length_hot[k] = 4'(k) == a_length;
      for (int j = 0; j < k; j++) begin
        uops[k]   = uops[k] + 4'(two[j]);
        loads[k]  = loads[k] + 4'(load[j]);
        stores[k] = stores[k] + 4'(store[j]);
        legal[k]  = legal[k] && !(j < k - 1 && ender[j]) && !(j > 0 && begins[j]);
      end
      if (4'(k) < a_head) begin
        step[k]     = 2'd0;
        cut_slot[k] = 3'(a_start + 3'(k));
      end else if (4'(k) - a_head < a_next_count) begin
        step[k]     = 2'd1;
        cut_slot[k] = 3'(4'(k) - a_head);
      end else begin
        step[k]     = 2'd2;
        cut_slot[k] = 3'd0;
      end
    end
  end

  // A clean ends-group instruction is a stop, so the pick ends its window there: only the
  // window's last instruction can be one.
  always_comb begin
    ends_group = 1'b0;
    for (int p = 0; p < WIDTH; p++) begin
      if (4'(p + 1) == a_length) begin
        ends_group = ends[p];
      end
    end
  end

  // crack and compact into uop order
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      uop[u] = '0;
      for (int p = 0; p < WIDTH; p++) begin
        if (uops[p] == 4'(u)) begin
          uop[u] = uop[u] | {!two[p], 1'b0, error[p], second_row[p], slot[p], a_instr[p][31:0]};
        end
        if (two[p] && uops[p] + 4'd1 == 4'(u)) begin
          uop[u] = uop[u] | {1'b1, 1'b1, error[p], second_row[p], slot[p], a_instr[p][31:0]};
        end
      end
    end
  end

  // C register
  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= a_valid && !flush[a_thread] && !(drop && drop_thread == a_thread);
    end
  end

  ibuf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (a_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (reset) begin
      c_thread      <= '0;
      c_uops        <= '0;
      c_loads       <= '0;
      c_stores      <= '0;
      c_legal       <= '0;
      c_ends_group  <= 1'b0;
      c_thread_hot  <= '0;
      c_length_hot  <= '0;
      c_step        <= '0;
      c_slot        <= '0;
      c_begin_first <= 1'b0;
      c_uop         <= '0;
      c_first_tag   <= '0;
      c_first_pc    <= '0;
      c_second_tag  <= '0;
      c_second_pc   <= '0;
    end else begin
      c_thread      <= a_thread;
      c_uops        <= uops;
      c_loads       <= loads;
      c_stores      <= stores;
      c_legal       <= legal;
      c_ends_group  <= ends_group;
      c_thread_hot  <= 4'd1 << a_thread;
      c_length_hot  <= length_hot;
      c_step        <= step;
      c_slot        <= cut_slot;
      c_begin_first <= begins[0];
      c_uop         <= uop;
      c_first_tag   <= a_first_tag;
      c_first_pc    <= a_first_pc;
      c_second_tag  <= a_second_tag;
      c_second_pc   <= a_second_pc;
    end
  end

  a_ends_at_end: assert property (@(posedge clk) disable iff (reset !== 1'b0) a_valid |-> (ends & ((WIDTH'(1) << (a_length - 4'd1)) - WIDTH'(1))) == '0);

endmodule
