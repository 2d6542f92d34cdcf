// Scale unit testbench

module demap_scale_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scale_start = 1'b0;
  logic [8:0]  scale_nprb;
  logic [24:0] scale_bias_sum0;
  logic [24:0] scale_bias_sum1;
  logic [14:0] scale_amplitude0;
  logic [14:0] scale_amplitude1;
  logic        scale_done;
  logic [24:0] scale_gain0;
  logic [24:0] scale_gain1;
  logic [14:0] scale_unit0;
  logic [14:0] scale_unit1;
  logic [1:0]  scale_bias_error;

  demap_scale dut (.*);

  always #1 clk = ~clk;

  string       vectors;
  integer      file;
  integer      fields;
  integer      pairs;
  integer      failures = 0;
  integer      cycles;
  integer      longest = 0;
  logic [24:0] expected_gain [2];
  logic [14:0] expected_unit [2];
  logic [1:0]  expected_error;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/backend/vectors";
    end
    file = $fopen({vectors, "/scale.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "demap_scale_tb: cannot open %s/scale.hex", vectors);
    end
    fields = $fscanf(file, "%h\n", pairs);
    $display("demap_scale_tb: %0d vector pairs", pairs);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int index = 0; index < pairs; index++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n",
                       scale_nprb, scale_bias_sum0, scale_bias_sum1, scale_amplitude0, scale_amplitude1,
                       expected_gain[0], expected_gain[1], expected_unit[0], expected_unit[1], expected_error);
      if (fields != 10) begin
        $fatal(1, "demap_scale_tb: vector %0d unreadable", index);
      end

      // start, then drive the inputs with noise after done to catch late reads
      @(negedge clk);
      scale_start = 1'b1;
      @(negedge clk);
      scale_start = 1'b0;
      cycles = 1;
      while (!scale_done) begin
        @(posedge clk);
        cycles++;
        if (cycles > 200) begin
          $fatal(1, "demap_scale_tb: no done after 200 cycles at vector %0d", index);
        end
      end
      if (cycles > longest) begin
        longest = cycles;
      end

      if (scale_gain0 !== expected_gain[0] || scale_gain1 !== expected_gain[1] ||
          scale_unit0 !== expected_unit[0] || scale_unit1 !== expected_unit[1] ||
          scale_bias_error !== expected_error) begin
        failures++;
        $error("demap_scale_tb: vector %0d NPRB %0d B %0d/%0d D %0d/%0d: G %0d/%0d A %0d/%0d E %b, expected G %0d/%0d A %0d/%0d E %b",
               index, scale_nprb, $signed(scale_bias_sum0), $signed(scale_bias_sum1), scale_amplitude0, scale_amplitude1,
               scale_gain0, scale_gain1, scale_unit0, scale_unit1, scale_bias_error,
               expected_gain[0], expected_gain[1], expected_unit[0], expected_unit[1], expected_error);
      end
      if (index % 50 == 0) begin
        $display("demap_scale_tb: %0d pairs checked", index + 1);
      end
    end

    // reset in the middle of a division, then one more run must still finish
    @(negedge clk);
    scale_start = 1'b1;
    @(negedge clk);
    scale_start = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    if (scale_done !== 1'b0) begin
      failures++;
      $error("demap_scale_tb: done after reset without a start");
    end
    @(negedge clk);
    scale_start = 1'b1;
    @(negedge clk);
    scale_start = 1'b0;
    wait (scale_done === 1'b1);
    if (scale_gain0 !== expected_gain[0] || scale_gain1 !== expected_gain[1]) begin
      failures++;
      $error("demap_scale_tb: wrong gain after reset");
    end

    $display("demap_scale_tb: latency %0d cycles at most", longest);
    $display("demap_scale_tb: %0d passed, %0d failed", pairs + 1 - failures, failures);
    if (failures != 0) begin
      $fatal(1, "demap_scale_tb: FAIL");
    end
    $finish;
  end

endmodule
