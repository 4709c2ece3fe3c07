module ibuf_storage (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic [1:0]           write_enable,
  input  logic [1:0]           write_thread,
  input  logic [1:0][3:0]      write_row,
  input  logic [2:0]           write_last,
  input  logic [7:0][45:0]     write_instr,
  input  logic [63:0]          write_row_data,
  input  logic [1:0][7:0]      even_read,
  input  logic [1:0][7:0]      odd_read,
  input  logic [1:0][1:0]      copy_read,
  input  logic [1:0][4:0]      even_address,
  input  logic [1:0][4:0]      odd_address,
  input  logic [1:0][5:0]      first_address,
  input  logic [1:0][5:0]      second_address,
  output logic [1:0][7:0][45:0] even_data,
  output logic [1:0][7:0][45:0] odd_data,
  output logic [1:0][63:0]     first_data,
  output logic [1:0][63:0]     second_data
);

  logic [7:0] lane_used;

  // slots past the count are not written
  assign lane_used = 8'hff >> (3'd7 - write_last);

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [4:0] bank_address;
    logic [5:0] row_address;
    logic [1:0][5:0]  copy_address;
    logic [1:0][63:0] copy_data;

    assign bank_address = {write_thread, write_row[g][3:1]};
    assign row_address  = {write_thread, write_row[g]};
    assign copy_address = {second_address[g], first_address[g]};
    assign first_data[g]  = copy_data[0];
    assign second_data[g] = copy_data[1];

    for (genvar l = 0; l < 8; l++) begin : g_lane
      ibuf_lane_bank u_bank (
        .clk           (clk),
        .test_enable   (test_enable),
        .write_enable  (write_enable[g] && lane_used[l]),
        .write_odd     (write_row[g][0]),
        .write_address (bank_address),
        .write_data    (write_instr[l]),
        .even_read     (even_read[g][l]),
        .odd_read      (odd_read[g][l]),
        .even_address  (even_address[g]),
        .odd_address   (odd_address[g]),
        .even_data     (even_data[g][l]),
        .odd_data      (odd_data[g][l])
      );
    end

    // copy 0 serves row r and copy 1 row r+1
    for (genvar c = 0; c < 2; c++) begin : g_copy
      ibuf_sram_64x64 u_row_store (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (copy_read[g][c]),
        .read_address  (copy_address[c]),
        .read_data     (copy_data[c]),
        .write_enable  (write_enable[g]),
        .write_address (row_address),
        .write_data    (write_row_data)
      );
    end
  end

endmodule
