module ibuf_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         request,
  input  logic [11:0]  held_address,
  input  logic         held_write,
  input  logic [31:0]  held_write_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,
  output logic         error,
  output logic [15:0]  priority_level,
  output logic [255:0] init_credit,
  output logic         credit_load,
  output logic [7:0]   credit_load_mask,
  input  logic [255:0] credit_limit,
  input  logic [7:0]   blocked,
  input  logic [7:0]   flush,
  input  logic [7:0]   dispatch_valid,
  input  logic [7:0]   dispatch_last,
  input  logic [23:0]  dispatch_thread,
  input  logic [7:0]   dispatch_parity_error,
  input  logic         test_enable
);

  localparam int Threads = 8;
  localparam int Slots = 8;
  localparam int Counters = 5;

  localparam int InstrCount = 0;
  localparam int UopCount = 1;
  localparam int StallCount = 2;
  localparam int FlushCount = 3;
  localparam int ParityCount = 4;

  logic request_seen;
  logic access;
  logic write_access;

  logic [9:0] word;
  logic [2:0] word_thread;
  logic [2:0] word_index;
  logic select_priority;
  logic select_credit_load;
  logic select_status;
  logic select_init_credit;
  logic select_credit_limit;
  logic select_counter;
  logic mapped;
  logic read_only;
  logic [31:0] read_value;
  logic unused_byte_offset;

  logic [3:0] increment [Threads][Counters];
  logic [31:0] count [Threads][Counters];

  logic priority_clk;
  logic mask_clk;

  // request crossing, one access per rising request
  ibuf_sync u_request_sync (
    .clk(clk),
    .reset(reset),
    .d(request),
    .q(request_seen)
  );

  assign access = request_seen && !acknowledge && !reset;
  assign write_access = access && held_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // address decode
  assign word = held_address[11:2];
  assign word_thread = word[5:3];
  assign word_index = word[2:0];
  assign unused_byte_offset = ^held_address[1:0];

  assign select_priority = word == 10'h000;
  assign select_credit_load = word == 10'h001;
  assign select_status = word == 10'h002;
  assign select_init_credit = word[9:3] == 7'h01;
  assign select_credit_limit = word[9:3] == 7'h02;
  assign select_counter = word[9:6] == 4'h1 && word_index < 3'(Counters);

  assign mapped = select_priority || select_credit_load || select_status || select_init_credit || select_credit_limit || select_counter;
  assign read_only = select_status || select_credit_limit;

  // read mux
  always_comb begin
    read_value = '0;
    if (select_priority) begin
      read_value[15:0] = priority_level;
    end
    if (select_status) begin
      read_value[7:0] = blocked;
    end
    if (select_init_credit) begin
      read_value = init_credit[32*word_index +: 32];
    end
    if (select_credit_limit) begin
      read_value = credit_limit[32*word_index +: 32];
    end
    if (select_counter) begin
      case (word_index)
        3'd0: read_value = count[word_thread][InstrCount];
        3'd1: read_value = count[word_thread][UopCount];
        3'd2: read_value = count[word_thread][StallCount];
        3'd3: read_value = count[word_thread][FlushCount];
        default: read_value = count[word_thread][ParityCount];
      endcase
    end
  end

  // holding registers have no reset, so a core reset cannot change them while the APB side samples them
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= held_write ? '0 : read_value;
      error <= !mapped || (held_write && read_only);
    end
  end

  // thread priority
  ibuf_clock_gate u_priority_gate (
    .clk(clk),
    .enable(reset || (write_access && select_priority)),
    .test_enable(test_enable),
    .gated_clk(priority_clk)
  );

  always_ff @(posedge priority_clk) begin
    if (reset) begin
      priority_level <= '0;
    end else begin
      priority_level <= held_write_data[15:0];
    end
  end

  // credit load command
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_load <= 1'b0;
    end else begin
      credit_load <= write_access && select_credit_load;
    end
  end

  ibuf_clock_gate u_mask_gate (
    .clk(clk),
    .enable(reset || (write_access && select_credit_load)),
    .test_enable(test_enable),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (reset) begin
      credit_load_mask <= '0;
    end else begin
      credit_load_mask <= held_write_data[7:0];
    end
  end

  // initial credits
  for (genvar t = 0; t < Threads; t++) begin : g_init_credit
    logic init_write;
    logic init_clk;
    logic [31:0] value;

    assign init_write = write_access && select_init_credit && word_index == 3'(t);

    ibuf_clock_gate u_gate (
      .clk(clk),
      .enable(reset || init_write),
      .test_enable(test_enable),
      .gated_clk(init_clk)
    );

    always_ff @(posedge init_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= held_write_data;
      end
    end

    assign init_credit[32*t +: 32] = value;
  end

  // events per thread on the dispatch port
  always_comb begin
    for (int t = 0; t < Threads; t++) begin
      increment[t][InstrCount] = '0;
      increment[t][UopCount] = '0;
      increment[t][StallCount] = {3'b000, blocked[t]};
      increment[t][FlushCount] = {3'b000, flush[t]};
      increment[t][ParityCount] = '0;
      for (int j = 0; j < Slots; j++) begin
        if (dispatch_valid[j] && dispatch_thread[3*j +: 3] == 3'(t)) begin
          increment[t][InstrCount] += {3'b000, dispatch_last[j]};
          increment[t][UopCount] += 4'd1;
          increment[t][ParityCount] += {3'b000, dispatch_parity_error[j]};
        end
      end
    end
  end

  // counters, an APB write wins over the increment at the same edge
  for (genvar t = 0; t < Threads; t++) begin : g_thread
    for (genvar c = 0; c < Counters; c++) begin : g_counter
      logic counter_write;
      logic counter_clk;
      logic [31:0] value;

      assign counter_write = write_access && select_counter && word_thread == 3'(t) && word_index == 3'(c);

      ibuf_clock_gate u_gate (
        .clk(clk),
        .enable(reset || counter_write || increment[t][c] != 4'd0),
        .test_enable(test_enable),
        .gated_clk(counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (reset) begin
          value <= '0;
        end else if (counter_write) begin
          value <= held_write_data;
        end else begin
          value <= value + 32'(increment[t][c]);
        end
      end

      assign count[t][c] = value;
    end
  end

endmodule
