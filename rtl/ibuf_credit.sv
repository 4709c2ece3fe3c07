module ibuf_credit #(
  parameter int WIDTH = 8,
  parameter int CUTS  = WIDTH + 1
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [11:0]                credit_issue,
  input  logic [11:0]                credit_load,
  input  logic [11:0]                credit_store,
  input  logic [11:0]                credit_completion,
  input  logic                       load_command,
  input  logic [7:0]                 load_mask,
  input  logic [255:0]               init_credit,
  input  logic [15:0]                priority_level,
  input  logic [7:0]                 flush,
  output logic [255:0]               credit_limit,
  output logic [7:0]                 blocked,
  input  logic [1:0]                 c_valid,
  input  logic [1:0][1:0]            c_thread,
  input  logic [1:0][CUTS-1:0][3:0]  c_uops,
  input  logic [1:0][CUTS-1:0][3:0]  c_loads,
  input  logic [1:0][CUTS-1:0][3:0]  c_stores,
  input  logic [1:0][CUTS-1:0]       c_legal,
  input  logic [1:0]                 c_ends_group,
  input  logic [1:0][3:0]            c_thread_hot,
  input  logic [1:0][CUTS-1:0]       c_length_hot,
  input  logic [1:0][CUTS-1:0][1:0]  c_step,
  input  logic [1:0][CUTS-1:0][2:0]  c_slot,
  input  logic [1:0]                 c_begin_first,
  output logic [1:0]                 commit,
  output logic [1:0]                 restore,
  output logic [1:0][1:0]            new_head_step,
  output logic [1:0][2:0]            new_head_slot,
  output logic [7:0][1:0]            released,
  output logic                       first,
  output logic [1:0][8:0]            take_count
);

  // classes: 0 issue, 1 load, 2 store, 3 completion
  logic [3:0][1:0][3:0]           return_count;
  logic [3:0][1:0][1:0]           return_thread;
  logic [7:0][3:0][8:0]           counter;
  logic [7:0][3:0][7:0]           limit;
  logic [7:0][3:0]                flag;
  logic [7:0]                     cut_short;
  logic                           last_second;
  logic [7:0][3:0][3:0]           returned;
  logic [7:0][3:0][8:0]           adjust;
  logic [7:0][3:0][8:0]           difference;
  logic [7:0][3:0][9:0]           base;
  logic [1:0][2:0]                thread;
  logic [1:0]                     live;
  logic [1:0][3:0][8:0]           chosen_counter;
  logic [1:0][3:0][3:0]           chosen_returned;
  logic [1:0][3:0][8:0]           chosen_adjust;
  logic [1:0][CUTS-1:0][3:0][3:0] demand;
  logic [1:0][CUTS-1:0][3:0][9:0] remain;
  logic [1:0][CUTS-1:0]           pass;
  logic [1:0][CUTS-1:0]           own;
  logic [1:0]                     ends_first;
  logic [1:0]                     zero;
  logic [1:0][3:0][8:0]           own_charged;
  logic [1:0][1:0]                own_step;
  logic [1:0][2:0]                own_slot;
  logic [1:0][8:0]                own_count;
  logic [1:0][CUTS-1:0][8:0]      uops_hot;
  logic [1:0]                     whole;
  logic [1:0][3:0][8:0]           charged;
  logic [1:0][1:0]                step;
  logic [1:0][3:0]                short_set;
  logic                           meeting;
  logic                           second_first;
  logic [1:0]                     level_zero;
  logic [1:0]                     level_one;

  // returns registered at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      return_count  <= '0;
      return_thread <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        return_count[0][g]  <= credit_issue[6 * g + 2 +: 4];
        return_thread[0][g] <= credit_issue[6 * g +: 2];
        return_count[1][g]  <= credit_load[6 * g + 2 +: 4];
        return_thread[1][g] <= credit_load[6 * g +: 2];
        return_count[2][g]  <= credit_store[6 * g + 2 +: 4];
        return_thread[2][g] <= credit_store[6 * g +: 2];
        return_count[3][g]  <= credit_completion[6 * g + 2 +: 4];
        return_thread[3][g] <= credit_completion[6 * g +: 2];
      end
    end
  end

  // The difference between initial credit and limit is registered, so the credit loop adds a
  // register and not a subtraction. It is one cycle old at a credit-load edge, which is exact
  // because neither value can change in the cycle before: the limit changes only at a credit
  // load, the initial credit only at a register write, and two register accesses lie more than
  // twenty core cycles apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      difference <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        for (int c = 0; c < 4; c++) begin
          difference[t][c] <= {1'b0, init_credit[32 * t + 8 * c +: 8]} - {1'b0, limit[t][c]};
        end
      end
    end
  end

  // counter plus return plus load adjust, every thread
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int c = 0; c < 4; c++) begin
        if (return_thread[c][t % 2] == 2'(t / 2)) begin
          returned[t][c] = return_count[c][t % 2];
        end else begin
          returned[t][c] = 4'd0;
        end
        if (load_command && load_mask[t]) begin
          adjust[t][c] = difference[t][c];
        end else begin
          adjust[t][c] = 9'd0;
        end
        base[t][c] = {counter[t][c][8], counter[t][c]} + 10'(returned[t][c]) + {adjust[t][c][8], adjust[t][c]};
      end
    end
  end

  // Checks of every cut in parallel: the operands of the window's thread are chosen first, so
  // that counter + return + adjust - demand is one sum per cut and class, and its sign is the check.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      thread[g] = {c_thread[g], 1'(g)};
      live[g]   = c_valid[g] && !flush[thread[g]];
      chosen_counter[g]  = '0;
      chosen_returned[g] = '0;
      chosen_adjust[g]   = '0;
      for (int i = 0; i < 4; i++) begin
        if (c_thread_hot[g][i]) begin
          chosen_counter[g]  = chosen_counter[g] | counter[2 * i + g];
          chosen_returned[g] = chosen_returned[g] | returned[2 * i + g];
          chosen_adjust[g]   = chosen_adjust[g] | adjust[2 * i + g];
        end
      end
      for (int k = 0; k < CUTS; k++) begin
        demand[g][k][0] = c_uops[g][k];
        demand[g][k][1] = c_loads[g][k];
        demand[g][k][2] = c_stores[g][k];
        demand[g][k][3] = 4'(k);
        for (int c = 0; c < 4; c++) begin
          remain[g][k][c] = {chosen_counter[g][c][8], chosen_counter[g][c]} + 10'(chosen_returned[g][c]) + {chosen_adjust[g][c][8], chosen_adjust[g][c]} - 10'(demand[g][k][c]);
        end
      end
      // taking nothing always passes, also below a lowered limit
      pass[g][0] = 1'b1;
      for (int k = 1; k < CUTS; k++) begin
        pass[g][k] = c_legal[g][k];
        for (int c = 0; c < 4; c++) begin
          pass[g][k] = pass[g][k] && !remain[g][k][c][9];
        end
      end
      for (int k = 0; k < CUTS - 1; k++) begin
        own[g][k] = pass[g][k] && !pass[g][k + 1];
      end
      own[g][CUTS - 1] = pass[g][CUTS - 1];
      whole[g]         = |(pass[g] & c_length_hot[g]);
    end
  end

  // first place: level, then a cut-short thread, then the group second last time
  assign level_zero = priority_level[2 * thread[0] +: 2];
  assign level_one  = priority_level[2 * thread[1] +: 2];
  assign meeting    = live[0] && live[1];

  always_comb begin
    if (level_one != level_zero) begin
      second_first = level_one > level_zero;
    end else if (cut_short[thread[1]] != cut_short[thread[0]]) begin
      second_first = cut_short[thread[1]];
    end else begin
      second_first = last_second;
    end
  end

  assign first = meeting ? second_first : live[1];

  // the second takes nothing behind an ends-group share or before a begins-group instruction
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      ends_first[g] = whole[g] && c_ends_group[g];
    end
    for (int g = 0; g < 2; g++) begin
      zero[g] = meeting && first != 1'(g) && pass[1 - g][1] && (ends_first[1 - g] || c_begin_first[g]);
    end
  end

  // results of the own cut, chosen against those of an empty cut once the group rule is known;
  // the uops taken go out one-hot, for the packing crossbar's selects
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < CUTS; k++) begin
        uops_hot[g][k] = 9'd1 << c_uops[g][k];
      end
      own_charged[g] = '0;
      own_step[g]    = '0;
      own_slot[g]    = '0;
      own_count[g]   = '0;
      for (int k = 0; k < CUTS; k++) begin
        if (own[g][k]) begin
          for (int c = 0; c < 4; c++) begin
            own_charged[g][c] = own_charged[g][c] | remain[g][k][c][8:0];
          end
          own_step[g]  = own_step[g] | c_step[g][k];
          own_slot[g]  = own_slot[g] | c_slot[g][k];
          own_count[g] = own_count[g] | uops_hot[g][k];
        end
      end
      if (zero[g]) begin
        for (int c = 0; c < 4; c++) begin
          charged[g][c] = remain[g][0][c][8:0];
        end
        step[g]          = c_step[g][0];
        new_head_slot[g] = c_slot[g][0];
        take_count[g]    = 9'd1;
        restore[g]       = live[g];
      end else begin
        charged[g]       = own_charged[g];
        step[g]          = own_step[g];
        new_head_slot[g] = own_slot[g];
        take_count[g]    = live[g] ? own_count[g] : 9'd1;
        restore[g]       = live[g] && !whole[g];
      end
      commit[g] = live[g];
      new_head_step[g] = step[g];
      for (int c = 0; c < 4; c++) begin
        short_set[g][c] = remain[g][1][c][9];
      end
    end
    for (int t = 0; t < 8; t++) begin
      if (live[t % 2] && thread[t % 2] == 3'(t)) begin
        released[t] = step[t % 2];
      end else begin
        released[t] = 2'd0;
      end
    end
  end

  // write-back
  always_ff @(posedge clk) begin
    if (reset) begin
      counter     <= '0;
      limit       <= '0;
      flag        <= '0;
      cut_short   <= '0;
      last_second <= 1'b0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (live[t % 2] && thread[t % 2] == 3'(t)) begin
          counter[t]   <= charged[t % 2];
          cut_short[t] <= restore[t % 2];
        end else begin
          for (int c = 0; c < 4; c++) begin
            counter[t][c] <= base[t][c][8:0];
          end
        end
        for (int c = 0; c < 4; c++) begin
          if (load_command && load_mask[t]) begin
            limit[t][c] <= init_credit[32 * t + 8 * c +: 8];
            flag[t][c]  <= 1'b0;
          end else if (live[t % 2] && thread[t % 2] == 3'(t) && short_set[t % 2][c]) begin
            flag[t][c] <= 1'b1;
          end else if (returned[t][c] != 4'd0) begin
            flag[t][c] <= 1'b0;
          end
        end
      end
      if (meeting) begin
        last_second <= !first;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      blocked[t] = |flag[t];
      for (int c = 0; c < 4; c++) begin
        credit_limit[32 * t + 8 * c +: 8] = limit[t][c];
      end
    end
  end

  a_difference_current: assert property (@(posedge clk) disable iff (reset !== 1'b0) load_command |-> $stable(init_credit) && $stable(limit));

  // two windows that meet fit in one group, and a cut never passes the window's end
  a_meeting_fits: assert property (@(posedge clk) disable iff (reset !== 1'b0) meeting |-> (take_count[0] & 9'h1e0) == '0 && (take_count[1] & 9'h1e0) == '0);
  a_cut_in_window_zero: assert property (@(posedge clk) disable iff (reset !== 1'b0) live[0] |-> (own[0] & ~c_legal[0]) == '0);
  a_cut_in_window_one: assert property (@(posedge clk) disable iff (reset !== 1'b0) live[1] |-> (own[1] & ~c_legal[1]) == '0);

endmodule
