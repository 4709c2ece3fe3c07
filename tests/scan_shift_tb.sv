`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int EXTRA_SHIFTS = 256;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  wire [7:0] fetch_ready;
  wire [7:0] dispatch_valid;
  wire [767:0] dispatch_uop;
  wire [23:0] dispatch_thread;
  wire [7:0] dispatch_parity_error;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // functional inputs rest at zero and both resets stay released
  balta_ibuf dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fetch_valid(1'b0),
    .fetch_ready(fetch_ready),
    .fetch_thread(3'd0),
    .fetch_count(4'd0),
    .fetch_address(48'd0),
    .fetch_tag(16'd0),
    .fetch_instr(368'd0),
    .dispatch_valid(dispatch_valid),
    .dispatch_uop(dispatch_uop),
    .dispatch_thread(dispatch_thread),
    .dispatch_parity_error(dispatch_parity_error),
    .credit_issue(12'd0),
    .credit_load(12'd0),
    .credit_store(12'd0),
    .credit_completion(12'd0),
    .flush_valid(8'd0),
    .apb_clk(apb_clk),
    .apb_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks
  // Both clocks run at the shift period in phase, as the tester drives them.
  always #(HALF_PERIOD_NS) core_clk = ~core_clk;
  always #(HALF_PERIOD_NS) apb_clk = ~apb_clk;

  int seed = 1;
  int longest = 0;
  int shifts;
  bit pattern [CHAIN_COUNT][$];
  int compared [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int first_wrong [CHAIN_COUNT];
  logic first_seen [CHAIN_COUNT];
  int failed_chains = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    shifts = longest + EXTRA_SHIFTS;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int shift = 0; shift <= shifts; shift++) pattern[chain].push_back(1'($urandom));
    end

    // shift
    // The bit driven before rising edge n leaves the chain after edge
    // n + length - 1 and is compared at the falling edge that follows.
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (shift - 1 >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = shift - 1;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
    end

    // results
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string item;
      item = $sformatf("shift_%0d", chain);
      while (item.len() < 14) item = {item, " "};
      if (compared[chain] > 0 && wrong[chain] == 0) begin
        $display("PASS %s %0d flops, %0d bits compared after %0d shifts", item, CHAIN_LENGTH[chain],
                 compared[chain], shifts);
      end else begin
        failed_chains++;
        $display("FAIL %s %0d flops, %0d of %0d bits wrong, first after edge %0d (scan_out %b)", item,
                 CHAIN_LENGTH[chain], wrong[chain], compared[chain], first_wrong[chain], first_seen[chain]);
      end
    end
    if (failed_chains == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
