// IDFT engine testbench

`timescale 1ns / 1ps

module idft_engine_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // engine
  logic              idft_start = 1'b0;
  logic [8:0]        idft_nprb = '0;
  logic [13:0]       idft_shift = '0;
  logic              idft_done;
  logic [1:0]        idft_mem_ce;
  logic [1:0]        idft_mem_we;
  logic [1:0][7:0]   idft_mem_address;
  logic [1:0][255:0] idft_mem_wdata;
  logic [1:0][255:0] idft_mem_rdata;
  logic              seed_write = 1'b0;
  logic [7:0]        seed_address = '0;
  logic [63:0]       seed_data = '0;

  idft_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .idft_start       (idft_start),
    .idft_layer       (1'b0),
    .idft_half        (1'b0),
    .idft_nprb        (idft_nprb),
    .idft_shift       (idft_shift),
    .idft_done        (idft_done),
    .idft_mem_ce      (idft_mem_ce),
    .idft_mem_we      (idft_mem_we),
    .idft_mem_address (idft_mem_address),
    .idft_mem_wdata   (idft_mem_wdata),
    .idft_mem_rdata   (idft_mem_rdata),
    .seed_write       (seed_write),
    .seed_address     (seed_address),
    .seed_data        (seed_data)
  );

  // One half of the bin buffer as the top presents it: the request is
  // registered beside the macro and the read data registered after it, so
  // data of a request in cycle t reaches the engine in cycle t+3.
  logic              bench_owns = 1'b1;
  logic [1:0]        bench_ce = '0;
  logic [1:0]        bench_we = '0;
  logic [7:0]        bench_address = '0;
  logic [255:0]      bench_wdata = '0;
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][7:0]   macro_address;
  logic [1:0][255:0] macro_wdata;
  logic [1:0][255:0] macro_rdata;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      macro_ce[m]      <= bench_owns ? bench_ce[m] : idft_mem_ce[m];
      macro_we[m]      <= bench_owns ? bench_we[m] : idft_mem_we[m];
      macro_address[m] <= bench_owns ? bench_address : idft_mem_address[m];
      macro_wdata[m]   <= bench_owns ? bench_wdata : idft_mem_wdata[m];
    end
    idft_mem_rdata <= macro_rdata;
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce[m]),
      .we_in   (macro_we[m]),
      .addr_in (macro_address[m]),
      .wd_in   (macro_wdata[m]),
      .rd_out  (macro_rdata[m])
    );
  end

  // -----------------------------------------------------------------------
  // Access rules of a pass: no word read after it was written in the pass,
  // no word written twice, every word of the symbol written once, and no
  // access beyond the symbol.

  int  words;
  int  rule_errors;
  bit  written [512];
  int  pass_count;

  task automatic close_pass();
    for (int w = 0; w < words; w++) begin
      if (!written[w]) begin
        rule_errors++;
        if (rule_errors < 10) begin
          $display("idft bench: pass %0d left word %0d unwritten", pass_count, w);
        end
      end
      written[w] = 1'b0;
    end
  endtask

  // Checks sample on the falling edge, when the registered request of the
  // cycle is stable.
  always @(negedge clk) begin
    if (!bench_owns) begin
      if (dut.launch && pass_count > 0) begin
        close_pass();
      end
      if (dut.launch) begin
        pass_count++;
      end
      for (int m = 0; m < 2; m++) begin
        if (idft_mem_ce[m]) begin
          automatic int w = 256 * m + idft_mem_address[m];
          if (w >= words) begin
            rule_errors++;
            $display("idft bench: access to word %0d beyond the symbol", w);
          end else if (idft_mem_we[m]) begin
            if (written[w]) begin
              rule_errors++;
              $display("idft bench: pass %0d writes word %0d twice", pass_count, w);
            end
            written[w] = 1'b1;
          end else if (written[w]) begin
            rule_errors++;
            $display("idft bench: pass %0d reads word %0d after writing it", pass_count, w);
          end
        end
      end
    end
  end

  // The engine relies on its schedule to keep these buffers from being
  // refilled before they were consumed.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 2; e++) begin
        if (dut.ret.valid && dut.ret.entry == e && dut.full[e]) begin
          rule_errors++;
          $display("idft bench: input entry %0d refilled before use", e);
        end
        if (dut.out_valid && dut.out_index == e && dut.out_full[e]) begin
          rule_errors++;
          $display("idft bench: output entry %0d refilled before it was written", e);
        end
      end
    end
  end

  // -----------------------------------------------------------------------
  // Memory access by the bench

  task automatic write_word(input int w, input logic [255:0] data);
    bench_ce          = '0;
    bench_we          = '0;
    bench_ce[w / 256] = 1'b1;
    bench_we[w / 256] = 1'b1;
    bench_address     = w[7:0];
    bench_wdata       = data;
    @(negedge clk);
    bench_ce = '0;
    bench_we = '0;
  endtask

  task automatic read_word(input int w, output logic [255:0] data);
    bench_ce          = '0;
    bench_ce[w / 256] = 1'b1;
    bench_address     = w[7:0];
    @(negedge clk);
    bench_ce = '0;
    repeat (2) @(negedge clk);
    data = idft_mem_rdata[w / 256];
  endtask

  // -----------------------------------------------------------------------
  // Cases

  logic [63:0]  seeds [256];
  string        seed_path;
  string        case_path;
  int           file;
  int           nprb;
  int           shift_value;
  int           m;
  int           cases;
  int           failed;
  int           mismatches;
  int           cycles;
  int           limit;
  int           worst;
  logic [31:0]  sample_in;
  logic [31:0]  sample_out;
  logic [31:0]  expected [4096];
  logic [255:0] word;

  initial begin
    if (!$value$plusargs("seeds=%s", seed_path)) begin
      $fatal(1, "idft bench: +seeds=FILE missing");
    end
    if (!$value$plusargs("cases=%s", case_path)) begin
      $fatal(1, "idft bench: +cases=FILE missing");
    end
    $readmemh(seed_path, seeds);
    pass_count  = 0;
    rule_errors = 0;
    words       = 0;

    // The bench drives and samples on the falling edge, away from the
    // design's updates.
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // load the seed table
    for (int i = 0; i < 256; i++) begin
      seed_write   = 1'b1;
      seed_address = i[7:0];
      seed_data    = seeds[i];
      @(negedge clk);
    end
    seed_write = 1'b0;
    @(negedge clk);

    file = $fopen(case_path, "r");
    if (file == 0) begin
      $fatal(1, "idft bench: cannot open %s", case_path);
    end
    cases  = 0;
    failed = 0;
    while ($fscanf(file, "%d %d\n", nprb, shift_value) == 2) begin
      m     = 12 * nprb;
      words = (m + 7) / 8;

      // fill the half
      for (int w = 0; w < words; w++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (8 * w + lane < m) begin
            if ($fscanf(file, "%h %h\n", sample_in, sample_out) != 2) begin
              $fatal(1, "idft bench: short case file at M %0d", m);
            end
            expected[8 * w + lane] = sample_out;
            word[32 * lane +: 32]  = sample_in;
          end else begin
            word[32 * lane +: 32] = $urandom;
          end
        end
        write_word(w, word);
      end

      // run
      @(negedge clk);
      bench_owns = 1'b0;
      pass_count = 0;
      idft_nprb  = nprb[8:0];
      idft_shift = shift_value[13:0];
      idft_start = 1'b1;
      @(negedge clk);
      idft_start = 1'b0;
      cycles = 1;
      limit  = 20 * m + 2000;
      while (!idft_done && cycles < limit) begin
        @(negedge clk);
        cycles++;
      end
      if (!idft_done) begin
        $display("idft bench: M %0d timed out after %0d cycles", m, cycles);
        failed++;
        $fatal(1, "idft bench: FAIL");
      end
      close_pass();
      @(negedge clk);
      bench_owns = 1'b1;
      @(negedge clk);

      // compare every sample of the symbol
      mismatches = 0;
      for (int w = 0; w < words; w++) begin
        read_word(w, word);
        for (int lane = 0; lane < 8; lane++) begin
          if (8 * w + lane < m && word[32 * lane +: 32] !== expected[8 * w + lane]) begin
            mismatches++;
            if (mismatches <= 5) begin
              $display("idft bench: M %0d sample %0d got %h expected %h", m, 8 * w + lane,
                       word[32 * lane +: 32], expected[8 * w + lane]);
            end
          end
        end
      end
      cases++;
      if (mismatches != 0 || rule_errors != 0) begin
        failed++;
      end
      $display("idft bench: M %4d passes %0d cycles %6d mismatches %0d rule errors %0d %s", m,
               pass_count, cycles, mismatches, rule_errors,
               (mismatches == 0 && rule_errors == 0) ? "ok" : "FAIL");
      rule_errors = 0;
    end
    $fclose(file);
    $display("idft bench: %0d passed, %0d failed", cases - failed, failed);
    if (failed != 0 || cases == 0) begin
      $error("idft bench: FAIL");
    end
    $finish;
  end

endmodule
