// IDFT twiddle generator testbench

`timescale 1ns / 1ps

module idft_twiddle_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         twiddle_start = 1'b0;
  logic [11:0]  twiddle_length = '0;
  logic [2:0]   twiddle_radix = '0;
  logic [10:0]  twiddle_stride = '0;
  logic         twiddle_pop;
  logic         twiddle_valid;
  logic [143:0] twiddle_set;
  logic         seed_write = 1'b0;
  logic [7:0]   seed_address = '0;
  logic [63:0]  seed_data = '0;

  always #0.5 clk = !clk;

  idft_twiddle dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .twiddle_start  (twiddle_start),
    .twiddle_length (twiddle_length),
    .twiddle_radix  (twiddle_radix),
    .twiddle_stride (twiddle_stride),
    .twiddle_pop    (twiddle_pop),
    .twiddle_valid  (twiddle_valid),
    .twiddle_set    (twiddle_set),
    .seed_write     (seed_write),
    .seed_address   (seed_address),
    .seed_data      (seed_data)
  );

  // pop at random, or on every cycle when the plusarg asks for it
  logic pop_wish;
  int   pop_percent;

  assign twiddle_pop = twiddle_valid && pop_wish;

  logic [63:0] seeds [256];
  string       seed_path;
  string       vector_path;
  int          file;
  int          length;
  int          radix;
  int          stride;
  int          count;
  int          cases;
  int          errors;
  int          lines;
  logic [17:0] expected [8];

  initial begin
    if (!$value$plusargs("seeds=%s", seed_path)) begin
      $fatal(1, "twiddle bench: +seeds=FILE missing");
    end
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $fatal(1, "twiddle bench: +vectors=FILE missing");
    end
    if (!$value$plusargs("pop_percent=%d", pop_percent)) begin
      pop_percent = 70;
    end
    $readmemh(seed_path, seeds);
    pop_wish = 1'b0;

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

    file = $fopen(vector_path, "r");
    if (file == 0) begin
      $fatal(1, "twiddle bench: cannot open %s", vector_path);
    end
    errors = 0;
    cases = 0;
    while ($fscanf(file, "%d %d %d %d\n", length, radix, stride, count) == 4) begin
      twiddle_length = length[11:0];
      twiddle_radix  = radix[2:0];
      twiddle_stride = stride[10:0];
      twiddle_start  = 1'b1;
      @(negedge clk);
      twiddle_start = 1'b0;
      for (int n = 0; n < count; n++) begin
        lines = $fscanf(file, "%h %h %h %h %h %h %h %h\n", expected[0], expected[1], expected[2],
                        expected[3], expected[4], expected[5], expected[6], expected[7]);
        if (lines != 8) begin
          $fatal(1, "twiddle bench: short vector file at L %0d", length);
        end

        // wait for the pop of set n
        pop_wish = ($urandom_range(99) < pop_percent);
        #0.1;
        while (!twiddle_pop) begin
          @(negedge clk);
          pop_wish = ($urandom_range(99) < pop_percent);
          #0.1;
        end
        for (int m = 1; m < radix; m++) begin
          if (twiddle_set[36 * (m - 1) + 18 +: 18] !== expected[2 * (m - 1)]
              || twiddle_set[36 * (m - 1) +: 18] !== expected[2 * (m - 1) + 1]) begin
            errors++;
            if (errors < 20) begin
              $display("twiddle bench: L %0d j %0d tw_%0d got %h %h expected %h %h", length,
                       n % stride, m, twiddle_set[36 * (m - 1) + 18 +: 18],
                       twiddle_set[36 * (m - 1) +: 18], expected[2 * (m - 1)],
                       expected[2 * (m - 1) + 1]);
            end
          end
        end
        @(negedge clk);
      end
      pop_wish = 1'b0;
      cases++;
    end
    $fclose(file);
    if (cases != 63) begin
      $error("twiddle bench: %0d sub-lengths read, 63 expected", cases);
      errors++;
    end
    $display("twiddle bench: %0d sub-lengths, %0d mismatches", cases, errors);
    if (errors != 0) begin
      $error("twiddle bench: FAIL");
    end else begin
      $display("twiddle bench: PASS");
    end
    $finish;
  end

endmodule
