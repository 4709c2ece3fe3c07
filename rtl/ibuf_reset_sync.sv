module ibuf_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic reset_early,
  output logic reset
);

  // assertion is synchronous too, because no ASAP7 scan flop has an asynchronous reset
  (* keep *) logic [STAGES:1] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-1:1], ~rst_n_pin};
  end

  assign reset_early = stage[STAGES-1];
  assign reset = stage[STAGES];

endmodule
