module ibuf_pick #(
  parameter int WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [3:0]             flush,
  input  logic [3:0]             blocked,
  input  logic [3:0][1:0]        level,
  input  logic [3:0][4:0]        tail,
  input  logic [3:0][4:0]        read_row,
  input  logic [3:0][15:0]       read_hot,
  input  logic [3:0][2:0]        read_slot,
  input  logic [3:0][15:0][19:0] row_data,
  input  logic                   other_active,
  output logic                   active,
  input  logic                   drop,
  input  logic [1:0]             drop_thread,
  output logic [3:0]             picked,
  output logic [3:0][1:0]        advance_step,
  output logic [3:0][2:0]        advance_slot,
  output logic [7:0]             even_read,
  output logic [7:0]             odd_read,
  output logic [1:0]             copy_read,
  output logic [4:0]             even_address,
  output logic [4:0]             odd_address,
  output logic [5:0]             first_address,
  output logic [5:0]             second_address,
  output logic                   p_valid,
  output logic [1:0]             p_thread,
  output logic                   p_odd,
  output logic [2:0]             p_start,
  output logic [2:0]             p_last,
  output logic [2:0]             p_next_last,
  output logic                   p_full,
  output logic [3:0]             p_end
);

  // most instructions in a window: four beside the other group's pick, else the read width
  localparam int NARROW = WIDTH < 4 ? WIDTH : 4;

  // row record: begins-group of slot 0, last slot, stop mask, two-uop mask
  logic [3:0]        eligible;
  logic [3:0]        top;
  logic [3:0]        winner;
  logic [1:0]        winner_index;
  logic [5:0]        order;
  logic [3:0][3:0]   ahead;
  logic [3:0][3:0]   outranks;
  logic [3:0][19:0]  near_row;
  logic [3:0][19:0]  near_next;
  logic [3:0]        full;
  logic [3:0][2:0]   end_slot;
  logic [3:0][3:0]   next_count;
  logic [3:0]        next_full;
  logic [3:0]        next_open;
  logic [3:0][3:0]   window_end;
  logic [3:0]        chosen_row;
  logic [3:0]        joins;
  logic [3:0][7:0]   row_lanes;
  logic [3:0][7:0]   next_lanes;
  logic [3:0][7:0]   even_lanes;
  logic [3:0][7:0]   odd_lanes;

  // eligible threads
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = read_row[i] != tail[i] && !blocked[i] && !flush[i];
    end
  end

  assign active = |eligible;

  // level first, then the least recently picked thread
  // order bits: 0 (0,1) 1 (0,2) 2 (0,3) 3 (1,2) 4 (1,3) 5 (2,3), set when the lower index goes first
  always_comb begin
    ahead[0][1] = order[0];
    ahead[0][2] = order[1];
    ahead[0][3] = order[2];
    ahead[1][2] = order[3];
    ahead[1][3] = order[4];
    ahead[2][3] = order[5];
    ahead[1][0] = !order[0];
    ahead[2][0] = !order[1];
    ahead[3][0] = !order[2];
    ahead[2][1] = !order[3];
    ahead[3][1] = !order[4];
    ahead[3][2] = !order[5];
    for (int i = 0; i < 4; i++) begin
      ahead[i][i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        outranks[j][i] = level[j] > level[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      top[i] = eligible[i];
      for (int j = 0; j < 4; j++) begin
        top[i] = top[i] && !(eligible[j] && outranks[j][i]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = top[i];
      for (int j = 0; j < 4; j++) begin
        winner[i] = winner[i] && !(top[j] && ahead[j][i]);
      end
    end
  end

  always_comb begin
    winner_index = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (winner[i]) begin
        winner_index = 2'(i);
      end
    end
  end

  // the picked thread moves to the end of the order
  always_ff @(posedge clk) begin
    if (reset) begin
      order <= '1;
    end else if (active) begin
      order[0] <= winner[1] || (order[0] && !winner[0]);
      order[1] <= winner[2] || (order[1] && !winner[0]);
      order[2] <= winner[3] || (order[2] && !winner[0]);
      order[3] <= winner[2] || (order[3] && !winner[1]);
      order[4] <= winner[3] || (order[4] && !winner[1]);
      order[5] <= winner[3] || (order[5] && !winner[2]);
    end
  end

  assign picked = winner;

  // window of each thread as if picked, from rows r and r+1 selected by the one-hot read row
  for (genvar i = 0; i < 4; i++) begin : g_thread
    always_comb begin
      near_row[i]  = '0;
      near_next[i] = '0;
      for (int x = 0; x < 16; x++) begin
        if (read_hot[i][x]) begin
          near_row[i]  = near_row[i] | row_data[i][x];
          near_next[i] = near_next[i] | row_data[i][(x + 1) % 16];
        end
      end
    end

    assign next_open[i] = read_row[i] + 5'd1 != tail[i] && !near_next[i][19];

    ibuf_window #(
      .WIDTH (WIDTH)
    ) u_window (
      .wide       (!other_active),
      .start      (read_slot[i]),
      .last       (near_row[i][18:16]),
      .two        (near_row[i][7:0]),
      .stop       (near_row[i][15:8]),
      .next_open  (next_open[i]),
      .next_last  (near_next[i][18:16]),
      .next_two   (near_next[i][7:0]),
      .next_stop  (near_next[i][15:8]),
      .full       (full[i]),
      .end_slot   (end_slot[i]),
      .next_count (next_count[i]),
      .next_full  (next_full[i])
    );

    // Lanes that the window can take, from registered values only (read pointer, row counts and
    // the stop at the end of row r), never from the sized window, which lies on the read pointer
    // loop. Row r gives lanes s to last(r), row r+1 its first slots, and a lane of a partial row r
    // can serve both. A stop or a uop limit that ends the window earlier leaves a lane clocked
    // for nothing, which costs power only.
    assign joins[i] = next_open[i] && !near_row[i][8 + near_row[i][18:16]];

    always_comb begin
      for (int l = 0; l < 8; l++) begin
        row_lanes[i][l]  = 3'(l) >= read_slot[i] && 3'(l) <= near_row[i][18:16]
                           && l < int'(read_slot[i]) + (other_active ? NARROW : WIDTH);
        next_lanes[i][l] = joins[i]
                           && l + int'(near_row[i][18:16]) + 1 < int'(read_slot[i]) + (other_active ? NARROW : WIDTH);
      end
      even_lanes[i] = read_row[i][0] ? next_lanes[i] : row_lanes[i];
      odd_lanes[i]  = read_row[i][0] ? row_lanes[i] : next_lanes[i];
    end

    always_comb begin
      if (!full[i]) begin
        advance_step[i] = 2'd0;
        advance_slot[i] = end_slot[i];
        window_end[i]   = {1'b0, end_slot[i]};
      end else if (!next_full[i]) begin
        advance_step[i] = 2'd1;
        advance_slot[i] = next_count[i][2:0];
        window_end[i]   = next_count[i];
      end else begin
        advance_step[i] = 2'd2;
        advance_slot[i] = 3'd0;
        window_end[i]   = next_count[i];
      end
    end
  end

  // macro read clocks of the winner: lane macros of rows r and r+1, row-store copy 0 for row r
  // and copy 1 for row r+1
  always_comb begin
    even_read = '0;
    odd_read  = '0;
    copy_read = {1'b0, active};
    for (int i = 0; i < 4; i++) begin
      even_read    = even_read | ({8{winner[i]}} & even_lanes[i]);
      odd_read     = odd_read | ({8{winner[i]}} & odd_lanes[i]);
      copy_read[1] = copy_read[1] | (winner[i] && joins[i]);
    end
    even_read    = even_read & {8{active}};
    odd_read     = odd_read & {8{active}};
    copy_read[1] = copy_read[1] && active;
  end

  // macro read addresses
  assign chosen_row     = read_row[winner_index][3:0];
  assign even_address   = {winner_index, chosen_row[3:1] + {2'd0, chosen_row[0]}};
  assign odd_address    = {winner_index, chosen_row[3:1]};
  assign first_address  = {winner_index, chosen_row};
  assign second_address = {winner_index, chosen_row + 4'd1};

  // window descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= active && !(drop && drop_thread == winner_index);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p_thread    <= '0;
      p_odd       <= 1'b0;
      p_start     <= '0;
      p_last      <= '0;
      p_next_last <= '0;
      p_full      <= 1'b0;
      p_end       <= '0;
    end else begin
      p_thread    <= winner_index;
      p_odd       <= chosen_row[0];
      p_start     <= read_slot[winner_index];
      p_last      <= near_row[winner_index][18:16];
      p_next_last <= near_next[winner_index][18:16];
      p_full      <= full[winner_index];
      p_end       <= window_end[winner_index];
    end
  end

  a_lane_reads: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $countones({even_read, odd_read}) <= (other_active ? NARROW : WIDTH))
    else $error("group clocked %0d lane macros in one read", $countones({even_read, odd_read}));

  a_one_winner: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(winner));

endmodule
