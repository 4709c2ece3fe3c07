module ibuf_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // the macro draws energy on every edge of either clock, so both are gated
  ibuf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  ibuf_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  // no clock pulse without its enable
  assert property (@(posedge read_clk) test_enable || read_enable !== 1'b0)
    else $error("read clock pulsed with read_enable low");
  assert property (@(posedge write_clk) test_enable || write_enable !== 1'b0)
    else $error("write clock pulsed with write_enable low");

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .wclk(write_clk)
  );

endmodule
