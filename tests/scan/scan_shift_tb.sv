// Scan shift test

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int Chains = 17;
  localparam int MaxLength = 4096;
  localparam int Flush = 128;
  localparam realtime Period = 10.0;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  // Hold every functional input at zero
  fulton_eq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .bin_valid  (1'b0),
    .bin_sym    (1'b0),
    .bin_prb    (1'b0),
    .bin_tag    (4'd0),
    .bin_data   (128'd0),
    .wgt_valid  (1'b0),
    .wgt_last   (1'b0),
    .wgt_data   (128'd0),
    .wgt_ready  (),
    .llr_valid  (),
    .llr_layer  (),
    .llr_last   (),
    .llr_data   (),
    .llr_ready  (1'b0),
    .apb_addr   (12'd0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'd0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .apb_irq    (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks at the shift rate, in phase
  always #(Period / 2) clk = ~clk;
  always #(Period / 2) apb_clk = ~apb_clk;

  int expected [Chains];
  int total_flops;
  int longest;
  bit sent [Chains][MaxLength + Flush];
  logic seen [Chains][MaxLength + Flush];

  // Find the chain length whose pattern the output follows, with the inversion of that many stages
  function automatic int measured_length(int chain, int cycles);
    for (int delay = 1; delay < cycles - Flush; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles && match; t++) begin
        if (seen[chain][t] !== (sent[chain][t - delay] ^ delay[0])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int failures;
    int stitched;
    int unsigned lfsr [Chains];

    // Read the chain lengths that the stitch reported
    longest = 0;
    stitched = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length)) begin
        $fatal(1, "scan: no +length_%0d given", chain);
      end
      expected[chain] = length;
      if (expected[chain] < 1 || expected[chain] > MaxLength) begin
        $fatal(1, "scan: chain %0d length %0d is out of range", chain, expected[chain]);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
      stitched += expected[chain];
    end
    if (!$value$plusargs("flops=%d", total_flops)) begin
      $fatal(1, "scan: no +flops given");
    end
    cycles = longest + Flush;
    $display("scan: %0d chains, %0d flops stitched of %0d scan flops in the netlist, %0d shift cycles",
             Chains, stitched, total_flops, cycles);

    // Release the resets while scan_en is high
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // Shift a pseudo-random pattern into every chain and record scan_out before each rising edge
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr[chain] = 32'hace1 + 32'h1f3 * chain;
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #(Period / 2 - 1.0);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
      if (t % 256 == 0) begin
        $display("scan: cycle %0d of %0d", t, cycles);
      end
    end

    // Check each chain's length and inversion
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      automatic int errors = 0;
      automatic int length = expected[chain];
      for (int t = length; t < cycles; t++) begin
        if (seen[chain][t] !== (sent[chain][t - length] ^ length[0])) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan: chain %2d  %5d flops  %s  PASS", chain, length,
                 length[0] ? "inverting" : "true");
      end else begin
        $display("scan: chain %2d  %5d flops expected, %0d of %0d bits wrong, output follows a length of %0d  FAIL",
                 chain, length, errors, cycles - length, measured_length(chain, cycles));
        failures++;
      end
    end
    if (stitched != total_flops) begin
      $display("scan: %0d flops are on chains, but the netlist has %0d scan flops  FAIL", stitched, total_flops);
      failures++;
    end

    if (failures > 0) begin
      $error("SCAN FAIL: %0d checks failed", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
