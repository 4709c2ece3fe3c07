module ibuf_pack (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  first,
  input  logic [1:0][8:0]       take_count,
  input  logic [1:0]            c_valid,
  input  logic [1:0][1:0]       c_thread,
  input  logic [1:0][7:0][38:0] c_uop,
  input  logic [1:0][15:0]      c_first_tag,
  input  logic [1:0][45:0]      c_first_pc,
  input  logic [1:0][15:0]      c_second_tag,
  input  logic [1:0][45:0]      c_second_pc,
  output logic [7:0]            dispatch_valid,
  output logic [767:0]          dispatch_uop,
  output logic [23:0]           dispatch_thread,
  output logic [7:0]            dispatch_parity_error
);

  // uop record: last, index, parity error, row r+1, slot, encoding
  // The D register holds the first share in place and the second share, at most four uops
  // after a meeting, beside it, so the crossbar never waits on the choice of the first group.
  logic [8:0]       first_count;
  logic [8:0]       second_count;
  logic [7:0]       first_select;
  logic [7:0][3:0]  second_select;
  logic [7:0]       slot_taken;
  logic [7:0]       first_take;
  logic [7:0][3:0]  second_take;
  logic [2:0]       first_thread;
  logic [2:0]       second_thread;
  logic [7:0][38:0] first_uop;
  logic [3:0][38:0] second_uop;
  logic [1:0][15:0] first_tag;
  logic [1:0][45:0] first_pc;
  logic [1:0][15:0] second_tag;
  logic [1:0][45:0] second_pc;
  logic             d_clock;
  logic             x_clock;
  logic [7:0][45:0] first_base;
  logic [3:0][45:0] second_base;
  logic [7:0][15:0] first_row_tag;
  logic [3:0][15:0] second_row_tag;
  logic [7:0][38:0] record;
  logic [7:0][45:0] base;
  logic [7:0][15:0] tag;
  logic [7:0][95:0] uop;
  logic [7:0][2:0]  uop_thread;
  logic             x_enable;

  // D register: the share sizes arrive late and one-hot, and become one source per dispatch slot
  assign first_count  = take_count[first];
  assign second_count = take_count[!first];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      first_take[j] = |(first_count >> (j + 1));
      for (int q = 0; q < 4; q++) begin
        if (j >= q) begin
          second_take[j][q] = first_count[j - q] && |(second_count >> (q + 1));
        end else begin
          second_take[j][q] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_select  <= '0;
      second_select <= '0;
      slot_taken    <= '0;
    end else begin
      first_select  <= first_take;
      second_select <= second_take;
      for (int j = 0; j < 8; j++) begin
        slot_taken[j] <= first_take[j] || second_take[j] != 4'd0;
      end
    end
  end

  ibuf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (c_valid != 2'd0 || reset),
    .test_enable (test_enable),
    .gated_clk   (d_clock)
  );

  always_ff @(posedge d_clock) begin
    if (reset) begin
      first_thread  <= '0;
      second_thread <= '0;
      first_uop     <= '0;
      second_uop    <= '0;
      first_tag     <= '0;
      first_pc      <= '0;
      second_tag    <= '0;
      second_pc     <= '0;
    end else begin
      first_thread  <= {c_thread[first], first};
      second_thread <= {c_thread[!first], !first};
      first_uop     <= c_uop[first];
      second_uop    <= c_uop[!first][3:0];
      first_tag     <= {c_second_tag[first], c_first_tag[first]};
      first_pc      <= {c_second_pc[first], c_first_pc[first]};
      second_tag    <= {c_second_tag[!first], c_first_tag[!first]};
      second_pc     <= {c_second_pc[!first], c_first_pc[!first]};
    end
  end

  // packing crossbar
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      first_base[j]    = first_pc[first_uop[j][35]];
      first_row_tag[j] = first_tag[first_uop[j][35]];
    end
    for (int q = 0; q < 4; q++) begin
      second_base[q]    = second_pc[second_uop[q][35]];
      second_row_tag[q] = second_tag[second_uop[q][35]];
    end
    for (int j = 0; j < 8; j++) begin
      if (first_select[j]) begin
        record[j]     = first_uop[j];
        base[j]       = first_base[j];
        tag[j]        = first_row_tag[j];
        uop_thread[j] = first_thread;
      end else begin
        record[j]     = '0;
        base[j]       = '0;
        tag[j]        = '0;
        uop_thread[j] = slot_taken[j] ? second_thread : 3'd0;
        for (int q = 0; q < 4; q++) begin
          if (second_select[j][q]) begin
            record[j] = record[j] | second_uop[q];
            base[j]   = base[j] | second_base[q];
            tag[j]    = tag[j] | second_row_tag[q];
          end
        end
      end
      uop[j] = {record[j][38:37], tag[j], base[j] + 46'(record[j][34:32]), record[j][31:0]};
    end
  end

  // dispatch register; an empty slot selects no source and carries zeros, so the data clock
  // runs once more after the last group
  assign x_enable = slot_taken != 8'd0 || dispatch_valid != 8'd0 || reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= slot_taken;
    end
  end

  ibuf_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (x_enable),
    .test_enable (test_enable),
    .gated_clk   (x_clock)
  );

  always_ff @(posedge x_clock) begin
    if (reset) begin
      dispatch_uop          <= '0;
      dispatch_thread       <= '0;
      dispatch_parity_error <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        dispatch_uop[96 * j +: 96]  <= uop[j];
        dispatch_thread[3 * j +: 3] <= uop_thread[j];
        dispatch_parity_error[j]    <= record[j][36];
      end
    end
  end

  a_one_hot_counts: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot(first_count) && $onehot(second_count));
  a_second_share: assert property (@(posedge clk) disable iff (reset !== 1'b0) (second_count & 9'h1e0) == '0);

endmodule
