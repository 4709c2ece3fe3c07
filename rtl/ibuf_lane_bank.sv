module ibuf_lane_bank (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic        write_odd,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        even_read,
  input  logic        odd_read,
  input  logic [4:0]  even_address,
  input  logic [4:0]  odd_address,
  output logic [45:0] even_data,
  output logic [45:0] odd_data
);

  ibuf_sram_32x46 u_even (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (even_read),
    .read_address  (even_address),
    .read_data     (even_data),
    .write_enable  (write_enable && !write_odd),
    .write_address (write_address),
    .write_data    (write_data)
  );

  ibuf_sram_32x46 u_odd (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (odd_read),
    .read_address  (odd_address),
    .read_data     (odd_data),
    .write_enable  (write_enable && write_odd),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
