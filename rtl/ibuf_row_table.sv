module ibuf_row_table #(
  parameter int GROUP = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   write_valid,
  input  logic [2:0]             write_thread,
  input  logic [2:0]             write_last,
  input  logic [7:0][45:0]       write_instr,
  input  logic [3:0][4:0]        tail,
  output logic [3:0][15:0][19:0] row_data
);

  // row record: begins-group of slot 0, last slot, stop mask, two-uop mask
  logic [7:0] present;
  logic [7:0] two;
  logic [7:0] stop;
  logic [3:0] write_enable;
  logic [3:0] table_clock;
  logic [19:0] write_data;

  // masks of the row in F, zero past the count
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      present[k] = 3'(k) <= write_last;
    end
    for (int k = 0; k < 8; k++) begin
      two[k] = present[k] && write_instr[k][32];
      if (k < 7) begin
        stop[k] = present[k] && (write_instr[k][35] || write_instr[k][37] || (present[(k + 1) % 8] && write_instr[(k + 1) % 8][36]));
      end else begin
        stop[k] = present[k] && (write_instr[k][35] || write_instr[k][37]);
      end
    end
  end

  assign write_data = {write_instr[0][36], write_last, stop, two};

  for (genvar i = 0; i < 4; i++) begin : g_thread
    logic [15:0][19:0] rows;

    assign write_enable[i] = write_valid && write_thread == 3'(2 * i + GROUP);

    ibuf_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (write_enable[i] || reset),
      .test_enable (test_enable),
      .gated_clk   (table_clock[i])
    );

    always_ff @(posedge table_clock[i]) begin
      if (reset) begin
        rows <= '0;
      end else begin
        rows[tail[i][3:0]] <= write_data;
      end
    end

    assign row_data[i] = rows;
  end

endmodule
