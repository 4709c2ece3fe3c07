module ibuf_rotate #(
  parameter int WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic [3:0]             flush,
  input  logic                   drop,
  input  logic [1:0]             drop_thread,
  input  logic                   p_valid,
  input  logic [1:0]             p_thread,
  input  logic                   p_odd,
  input  logic [2:0]             p_start,
  input  logic [2:0]             p_last,
  input  logic [2:0]             p_next_last,
  input  logic                   p_full,
  input  logic [3:0]             p_end,
  input  logic [7:0][45:0]       even_data,
  input  logic [7:0][45:0]       odd_data,
  input  logic [63:0]            first_data,
  input  logic [63:0]            second_data,
  output logic                   a_valid,
  output logic [1:0]             a_thread,
  output logic [3:0]             a_length,
  output logic [2:0]             a_start,
  output logic [3:0]             a_head,
  output logic [3:0]             a_next_count,
  output logic [WIDTH-1:0][45:0] a_instr,
  output logic [15:0]            a_first_tag,
  output logic [45:0]            a_first_pc,
  output logic [15:0]            a_second_tag,
  output logic [45:0]            a_second_pc
);

  logic                   data_clock;
  logic [3:0]             head;
  logic [3:0]             length;
  logic [7:0][45:0]       first_row;
  logic [7:0][45:0]       second_row;
  logic [WIDTH-1:0][45:0] instr;

  // instructions of row r, then of row r+1
  assign head = 4'(p_last) - 4'(p_start) + 4'd1;

  always_comb begin
    if (p_full) begin
      length = head + p_end;
    end else begin
      length = p_end - 4'(p_start);
    end
  end

  // row r moves left by the start slot, row r+1 right by the row r share
  assign first_row  = p_odd ? odd_data : even_data;
  assign second_row = p_odd ? even_data : odd_data;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      if (4'(j) < head) begin
        instr[j] = first_row[3'(p_start + 3'(j))];
      end else begin
        instr[j] = second_row[3'(4'(j) - head)];
      end
    end
  end

  // A register
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= p_valid && !flush[p_thread] && !(drop && drop_thread == p_thread);
    end
  end

  ibuf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (p_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (reset) begin
      a_thread     <= '0;
      a_length     <= '0;
      a_start      <= '0;
      a_head       <= '0;
      a_next_count <= '0;
      a_instr      <= '0;
      a_first_tag  <= '0;
      a_first_pc   <= '0;
      a_second_tag <= '0;
      a_second_pc  <= '0;
    end else begin
      a_thread     <= p_thread;
      a_length     <= length;
      a_start      <= p_start;
      a_head       <= head;
      a_next_count <= 4'(p_next_last) + 4'd1;
      a_instr      <= instr;
      a_first_tag  <= first_data[63:48];
      a_first_pc   <= first_data[47:2];
      a_second_tag <= second_data[63:48];
      a_second_pc  <= second_data[47:2];
    end
  end

endmodule
