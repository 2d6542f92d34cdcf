// Equalizer latency and MAC arithmetic bench

`timescale 1ns / 1ps

module mac_tb;

  localparam int Symbols     = 5;
  localparam int Subcarriers = 312;
  localparam int Beats       = 78;
  localparam int LatencyMax  = 16;
  // The released latency of releases 1.0 to 1.2. The weight block times each PRB's weights against
  // it, so any other figure fails, also one within the interface document's bound of 16.
  localparam int LatencyReleased = 15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // vectors from the model
  logic [31:0]  meta      [Symbols];
  logic [127:0] bin_words      [Subcarriers];
  logic [127:0] beat_words     [Beats];
  logic [63:0]  expected  [Subcarriers];
  logic [49:0]  bias_sums [Symbols];

  initial begin
    $readmemh("tests/cases/unit_mac/mac_meta.hex", meta);
    $readmemh("tests/cases/unit_mac/mac_bins.hex", bin_words);
    $readmemh("tests/cases/unit_mac/mac_weights.hex", beat_words);
    $readmemh("tests/cases/unit_mac/mac_expected.hex", expected);
    $readmemh("tests/cases/unit_mac/mac_bias.hex", bias_sums);
  end

  // bench drive
  logic         bin_valid = 1'b0;
  logic         bin_sym = 1'b0;
  logic         bin_prb = 1'b0;
  logic [3:0]   bin_tag = 4'd0;
  logic [127:0] bin_data = '0;
  logic         wgt_valid = 1'b0;
  logic         wgt_last = 1'b0;
  logic [127:0] wgt_data = '0;
  logic [8:0]   config_nprb = 9'd1;
  logic         configured = 1'b0;

  // equalizer front end
  logic              wgt_ready;
  logic [3:0]        check_tag;
  logic [8:0]        check_prb;
  logic              weight_match;
  logic [127:0]      sample_word;
  logic              mac_start;
  logic              mac_keep;
  logic              mac_first;
  logic              mac_last;
  logic              mac_half;
  logic              prb_swap;
  logic              prb_accept;
  logic              prb_first;
  logic              weight_drop;
  logic [15:0]       drop_tags;
  logic              sym_seen;
  logic              symbol_start;
  logic              start_half;
  logic              symbol_close;
  logic              symbol_drop;
  logic              open_half;
  logic              error_spacing;
  logic              error_count;
  logic              error_weight;
  logic              error_overrun;
  logic [1:0][127:0] active_weights;
  logic [1:0][15:0]  active_bias;
  logic              bias_add;
  logic              bias_restart;
  logic              error_beat;
  logic [1:0][31:0]  layer_sample;
  logic              sample_valid;
  logic              sample_first;
  logic              sample_last;
  logic              sample_half;
  logic [1:0][24:0]  bias_sum;

  eq_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .bin_valid       (bin_valid),
    .bin_sym         (bin_sym),
    .bin_prb         (bin_prb),
    .bin_tag         (bin_tag),
    .bin_data        (bin_data),
    .core_configured (configured),
    .config_enable   (1'b1),
    .config_nprb     (config_nprb),
    .half_available  (1'b1),
    .free_half       (1'b0),
    .check_tag       (check_tag),
    .check_prb       (check_prb),
    .weight_match    (weight_match),
    .sample_word     (sample_word),
    .mac_start       (mac_start),
    .mac_keep        (mac_keep),
    .mac_first       (mac_first),
    .mac_last        (mac_last),
    .mac_half        (mac_half),
    .prb_swap        (prb_swap),
    .prb_accept      (prb_accept),
    .prb_first       (prb_first),
    .weight_drop     (weight_drop),
    .drop_tags       (drop_tags),
    .sym_seen        (sym_seen),
    .symbol_start    (symbol_start),
    .start_half      (start_half),
    .symbol_close    (symbol_close),
    .symbol_drop     (symbol_drop),
    .open_half       (open_half),
    .error_spacing   (error_spacing),
    .error_count     (error_count),
    .error_weight    (error_weight),
    .error_overrun   (error_overrun)
  );

  eq_weights #(
    .LAYERS (2)
  ) u_weights (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .wgt_valid       (wgt_valid),
    .wgt_last        (wgt_last),
    .wgt_data        (wgt_data),
    .wgt_ready       (wgt_ready),
    .core_configured (configured),
    .check_tag       (check_tag),
    .check_prb       (check_prb),
    .weight_match    (weight_match),
    .prb_swap        (prb_swap),
    .prb_accept      (prb_accept),
    .prb_first       (prb_first),
    .weight_drop     (weight_drop),
    .drop_tags       (drop_tags),
    .sym_seen        (sym_seen),
    .active_weights  (active_weights),
    .active_bias     (active_bias),
    .bias_add        (bias_add),
    .bias_restart    (bias_restart),
    .error_beat      (error_beat)
  );

  eq_mac #(
    .LAYERS (2)
  ) u_mac (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sample_word    (sample_word),
    .mac_start      (mac_start),
    .mac_keep       (mac_keep),
    .mac_first      (mac_first),
    .mac_last       (mac_last),
    .mac_half       (mac_half),
    .active_weights (active_weights),
    .active_bias    (active_bias),
    .bias_add       (bias_add),
    .bias_restart   (bias_restart),
    .layer_sample   (layer_sample),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_half    (sample_half),
    .bias_sum       (bias_sum)
  );

  // cycle count
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // weight stream, paced by wgt_ready
  initial begin
    @(posedge rst_n);
    for (int beat = 0; beat < Beats; beat++) begin
      @(negedge clk);
      wgt_valid = 1'b1;
      wgt_data  = beat_words[beat];
      wgt_last  = beat % 3 == 2;
      while (!wgt_ready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    wgt_valid = 1'b0;
    wgt_last  = 1'b0;
  end

  // bin stream, 8 to 11 cycles apart
  int bins_sent = 0;

  initial begin
    int line;
    int gap;

    line = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    configured = 1'b1;
    $display("mac_tb: reset released, configuration in place");

    for (int symbol = 0; symbol < Symbols; symbol++) begin
      // let the first weight set of the symbol arrive
      while (!u_weights.next_complete) begin
        @(negedge clk);
      end
      config_nprb = meta[symbol][8:0];
      $display("mac_tb: symbol %0d, NPRB %0d, tag %0d, from cycle %0d",
               symbol, meta[symbol][8:0], meta[symbol][19:16], cycle);
      for (int n = 0; n < 12 * int'(meta[symbol][8:0]); n++) begin
        @(negedge clk);
        bin_valid = 1'b1;
        bin_sym   = n == 0;
        bin_prb   = n % 12 == 0;
        bin_tag   = n == 0 ? meta[symbol][19:16] : 4'hx;
        bin_data  = bin_words[line];
        line++;
        bins_sent++;
        @(negedge clk);
        bin_valid = 1'b0;
        bin_sym   = 1'b0;
        bin_prb   = 1'b0;
        bin_data  = 'x;
        gap = 6 + ($urandom % 4);
        repeat (gap) @(negedge clk);
      end
    end
  end

  // latency and arithmetic check
  int starts[$];
  int checked = 0;
  int failed = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int symbols_closed = 0;
  int saturated = 0;

  always @(negedge clk) begin
    if (rst_n && mac_start && mac_keep) begin
      starts.push_back(cycle);
    end

    if (rst_n && symbol_close) begin
      if ({bias_sum[1], bias_sum[0]} !== bias_sums[symbols_closed]) begin
        $error("mac_tb: symbol %0d bias sums %h %h, expected %h %h", symbols_closed,
               bias_sum[0], bias_sum[1], bias_sums[symbols_closed][24:0], bias_sums[symbols_closed][49:25]);
        failed++;
      end
      symbols_closed++;
    end

    if (rst_n && sample_valid) begin
      int latency;

      latency = cycle - starts.pop_front();
      latency_max = latency > latency_max ? latency : latency_max;
      latency_min = latency < latency_min ? latency : latency_min;
      if ({layer_sample[1], layer_sample[0]} !== expected[checked]) begin
        $error("mac_tb: subcarrier %0d got %h %h, expected %h %h", checked,
               layer_sample[0], layer_sample[1], expected[checked][31:0], expected[checked][63:32]);
        failed++;
      end
      for (int part = 0; part < 4; part++) begin
        if (expected[checked][16 * part +: 16] == 16'h7fff || expected[checked][16 * part +: 16] == 16'h8000) begin
          saturated++;
        end
      end
      checked++;
      if (checked % 100 == 0) begin
        $display("mac_tb: %0d subcarriers checked", checked);
      end
    end

    if (rst_n && (error_spacing || error_count || error_weight || error_overrun || error_beat)) begin
      $error("mac_tb: unexpected error event at cycle %0d", cycle);
      failed++;
    end
  end

  // finish
  initial begin
    wait (checked == Subcarriers);
    repeat (20) @(negedge clk);
    $display("mac_tb: %0d subcarriers, %0d saturated parts, %0d symbols", checked, saturated, symbols_closed);
    $display("mac_tb: latency from %0d to %0d cycles", latency_min, latency_max);
    $display("FIGURE equalizer_latency %0d", latency_max);
    if (symbols_closed != Symbols) begin
      $error("mac_tb: %0d symbols closed, expected %0d", symbols_closed, Symbols);
      failed++;
    end
    if (latency_max > LatencyMax) begin
      $error("mac_tb: latency %0d is over %0d cycles", latency_max, LatencyMax);
      failed++;
    end
    if (latency_min != LatencyReleased || latency_max != LatencyReleased) begin
      $error("mac_tb: latency from %0d to %0d cycles is not the released %0d", latency_min, latency_max,
             LatencyReleased);
      failed++;
    end
    if (failed == 0) begin
      $display("mac_tb: PASS");
    end else begin
      $error("mac_tb: FAIL, %0d mismatches", failed);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("mac_tb: time-out with %0d of %0d subcarriers checked", checked, Subcarriers);
    $finish;
  end

endmodule
