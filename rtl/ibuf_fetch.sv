module ibuf_fetch (
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_early,
  input  logic              test_enable,
  input  logic              fetch_valid,
  input  logic [2:0]        fetch_thread,
  input  logic [3:0]        fetch_count,
  input  logic [47:0]       fetch_address,
  input  logic [15:0]       fetch_tag,
  input  logic [367:0]      fetch_instr,
  output logic [7:0]        fetch_ready,
  input  logic [7:0]        flush,
  input  logic [7:0][1:0]   released,
  output logic              write_valid,
  output logic [2:0]        write_thread,
  output logic [2:0]        write_last,
  output logic [47:0]       write_address,
  output logic [15:0]       write_tag,
  output logic [7:0][45:0]  write_instr
);

  logic              accept;
  logic              held_valid;
  logic              data_clock;
  logic [2:0]        count_last;
  logic [7:0]        taken;
  logic [7:0][4:0]   free_rows;
  logic [7:0][4:0]   free_next;
  logic [7:0][2:0][4:0] moved;
  logic [7:0]        ready_next;

  assign accept = fetch_valid && fetch_ready[fetch_thread];

  // clamp count to 1..8
  always_comb begin
    if (fetch_count == 4'd0) begin
      count_last = 3'd0;
    end else if (fetch_count > 4'd8) begin
      count_last = 3'd7;
    end else begin
      count_last = 3'(fetch_count - 4'd1);
    end
  end

  // F register
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept;
    end
  end

  ibuf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fetch_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (reset) begin
      write_thread  <= '0;
      write_last    <= '0;
      write_address <= '0;
      write_tag     <= '0;
      write_instr   <= '0;
    end else begin
      write_thread  <= fetch_thread;
      write_last    <= count_last;
      write_address <= fetch_address;
      write_tag     <= fetch_tag;
      write_instr   <= fetch_instr;
    end
  end

  // a write in F is dropped when its thread flushes at this edge
  assign write_valid = held_valid && !flush[write_thread];

  // free rows and ready; the accept and the rows released by the credit stage arrive late and only select
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      taken[t] = accept && (fetch_thread == 3'(t));
      for (int change = 0; change < 3; change++) begin
        if (taken[t]) begin
          moved[t][change] = free_rows[t] + 5'(change) - 5'd1;
        end else begin
          moved[t][change] = free_rows[t] + 5'(change);
        end
      end
      if (flush[t]) begin
        free_next[t] = taken[t] ? 5'd15 : 5'd16;
      end else if (released[t] == 2'd2) begin
        free_next[t] = moved[t][2];
      end else if (released[t] == 2'd1) begin
        free_next[t] = moved[t][1];
      end else begin
        free_next[t] = moved[t][0];
      end
      ready_next[t] = flush[t] || released[t] != 2'd0 || !(taken[t] ? free_rows[t] == 5'd1 : free_rows[t] == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_rows <= {8{5'd16}};
    end else begin
      free_rows <= free_next;
    end
  end

  // ready leaves with the early reset stage
  always_ff @(posedge clk) begin
    if (reset_early) begin
      fetch_ready <= '0;
    end else begin
      fetch_ready <= ready_next;
    end
  end

  a_free_row: assert property (@(posedge clk) disable iff (reset !== 1'b0) accept |-> free_rows[fetch_thread] != 5'd0);

endmodule
