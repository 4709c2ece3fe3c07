module ibuf_apb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [11:0] held_address,
  output logic        held_write,
  output logic [31:0] held_write_data,
  input  logic        acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        core_reset
);

  logic acknowledge_seen;
  logic core_reset_seen;
  logic setup;
  logic waiting;
  logic start;
  logic finish;
  logic abort;

  // crossings from the core
  ibuf_sync u_acknowledge_sync (
    .clk(clk),
    .reset(reset),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  ibuf_sync u_core_reset_sync (
    .clk(clk),
    .reset(reset),
    .d(core_reset),
    .q(core_reset_seen)
  );

  // bus phases
  assign setup = psel && !penable;
  assign waiting = psel && penable && !pready;

  // request rises at the end of the setup phase if the previous acknowledge has fallen, or later in the access phase
  // a core reset seen in the access phase wins over an acknowledge seen in the same cycle
  assign start = (setup || waiting) && !reset && !request && !acknowledge_seen && !core_reset_seen;
  assign finish = waiting && request && acknowledge_seen && !core_reset_seen;
  assign abort = waiting && core_reset_seen;

  // held request, loaded only as request rises
  always_ff @(posedge clk) begin
    if (start) begin
      held_address <= paddr;
      held_write <= pwrite;
      held_write_data <= pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish || abort) begin
      request <= 1'b0;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= finish || abort;
      pslverr <= abort || (finish && core_error);
      prdata <= (finish && !held_write) ? core_read_data : '0;
    end
  end

endmodule
