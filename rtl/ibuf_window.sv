module ibuf_window #(
  parameter int WIDTH = 8
) (
  input  logic       wide,
  input  logic [2:0] start,
  input  logic [2:0] last,
  input  logic [7:0] two,
  input  logic [7:0] stop,
  input  logic       next_open,
  input  logic [2:0] next_last,
  input  logic [7:0] next_two,
  input  logic [7:0] next_stop,
  output logic       full,
  output logic [2:0] end_slot,
  output logic [3:0] next_count,
  output logic       next_full
);

  // Two-uop counts are saturating thermometer codes (bit c set when the count exceeds c), compared
  // with limits that depend on the start slot alone; as sums they would put carry chains on the
  // read pointer loop. A window of n instructions holds at most n two-uop instructions, so no
  // limit above three two-uop instructions is ever needed.
  localparam int SATURATE = 4;

  typedef logic [SATURATE-1:0] count_t;

  function automatic count_t merge(input count_t left, input count_t right);
    merge = left | right;
    for (int c = 1; c < SATURATE; c++) begin
      for (int a = 0; a < c; a++) begin
        merge[c] = merge[c] | (left[a] && right[c - 1 - a]);
      end
    end
  endfunction

  function automatic count_t single(input logic value);
    single    = '0;
    single[0] = value;
  endfunction

  // a count fits under limit when it does not exceed it
  function automatic logic fits(input count_t count, input int limit);
    if (limit < 0) begin
      fits = 1'b0;
    end else if (limit >= SATURATE) begin
      fits = 1'b1;
    end else begin
      fits = !count[limit[1:0]];
    end
  endfunction

  function automatic count_t prefix(input logic [7:0] bits, input int k);
    count_t low;
    count_t high;
    low  = merge(merge(single(bits[0]), k >= 1 ? single(bits[1]) : '0), merge(k >= 2 ? single(bits[2]) : '0, k >= 3 ? single(bits[3]) : '0));
    high = merge(merge(k >= 4 ? single(bits[4]) : '0, k >= 5 ? single(bits[5]) : '0), merge(k >= 6 ? single(bits[6]) : '0, k >= 7 ? single(bits[7]) : '0));
    prefix = merge(low, high);
  endfunction

  logic [7:0]      after;
  logic [7:0]      in_row;
  logic [7:0]      at_last;
  logic [7:0]      counted;
  logic [7:0]      stop_seen;
  count_t          row_twos;
  count_t [7:0]    row_counts;
  count_t [7:0]    next_counts;
  logic            last_stop;
  logic [7:0]      next_in_row;
  logic [7:0]      next_at_last;
  logic [7:0]      next_stop_seen;
  logic [1:0]      full_by_limit;
  logic [1:0][2:0] end_by_limit;
  logic [1:0][3:0] count_by_limit;
  logic [1:0]      next_full_by_limit;

  // row r from the start slot; masks are zero past the row's count
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      after[k]   = 3'(k) >= start;
      in_row[k]  = 3'(k) <= last;
      at_last[k] = 3'(k) == last;
      counted[k] = two[k] && after[k];
    end
    for (int k = 0; k < 8; k++) begin
      stop_seen[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        stop_seen[k] = stop_seen[k] || (stop[j] && after[j]);
      end
    end
  end

  // two-uop counts from the start slot, and up to each slot of row r+1 after a whole row r
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_counts[k] = prefix(counted, k);
    end
    for (int k = 0; k < 8; k++) begin
      next_counts[k] = merge(row_twos, prefix(next_two, k));
    end
  end

  // row r+1 as if row r were taken whole
  assign row_twos  = row_counts[7];
  assign last_stop = |(at_last & stop);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      next_in_row[k]  = 3'(k) <= next_last;
      next_at_last[k] = 3'(k) == next_last;
    end
    for (int k = 0; k < 8; k++) begin
      next_stop_seen[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        next_stop_seen[k] = next_stop_seen[k] || next_stop[j];
      end
    end
  end

  // both uop limits are sized in full and chosen last, because the other group's pick arrives late
  for (genvar w = 0; w < 2; w++) begin : g_limit
    localparam int LIMIT = 4 + 4 * w;

    logic [7:0] pass;
    logic [7:0] take;
    logic [7:0] next_take;
    logic [7:0] next_fit;
    logic [8:0] next_run;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        pass[k]      = !stop_seen[k] && k - int'(start) + 1 <= WIDTH && fits(row_counts[k], LIMIT - (k - int'(start) + 1));
        take[k]      = after[k] && in_row[k] && pass[k];
        // one limit for each possible last slot of row r, so that each depends on the start slot alone
        next_fit[k]  = 1'b0;
        for (int e = 0; e < 8; e++) begin
          if (at_last[e]) begin
            next_fit[k] = next_fit[k] | (e - int'(start) + k + 2 <= WIDTH && fits(next_counts[k], LIMIT - (e - int'(start) + k + 2)));
          end
        end
        next_take[k] = next_open && !last_stop && next_in_row[k] && !next_stop_seen[k] && next_fit[k];
      end
    end

    assign full_by_limit[w]      = |(at_last & pass);
    assign next_full_by_limit[w] = |(next_at_last & next_take);
    assign next_run              = {1'b0, next_take};

    always_comb begin
      end_by_limit[w] = 3'd0;
      for (int k = 1; k < 8; k++) begin
        if (take[k - 1] && !take[k]) begin
          end_by_limit[w] = 3'(k);
        end
      end
      count_by_limit[w] = 4'd0;
      for (int k = 1; k < 9; k++) begin
        if (next_run[k - 1] && !next_run[k]) begin
          count_by_limit[w] = 4'(k);
        end
      end
    end
  end

  assign full       = full_by_limit[wide];
  assign end_slot   = end_by_limit[wide];
  assign next_count = count_by_limit[wide];
  assign next_full  = next_full_by_limit[wide];

endmodule
