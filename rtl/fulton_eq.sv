// Fulton-EQ top level

module fulton_eq
  import fulton_pkg::*;
#(
  parameter int LAYERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         bin_valid,
  input  logic         bin_sym,
  input  logic         bin_prb,
  input  logic [3:0]   bin_tag,
  input  logic [127:0] bin_data,

  input  logic         wgt_valid,
  input  logic         wgt_last,
  input  logic [127:0] wgt_data,
  output logic         wgt_ready,

  output logic         llr_valid,
  output logic         llr_layer,
  output logic         llr_last,
  output logic [47:0]  llr_data,
  input  logic         llr_ready,

  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // synchronize the resets
  logic core_rst_n;
  logic apb_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_core_rst_n)
  );

  // Scan chains are stitched after placement, so the ports stand unconnected here.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // hold the registers and the configuration
  config_t               core_config;
  logic                  core_configured;
  logic                  seed_write;
  logic [7:0]            seed_address;
  logic [63:0]           seed_data;
  logic [ErrorBits-1:0]  error_events;
  logic                  core_idle;

  apb_regs u_apb_regs (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_core_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .apb_irq         (apb_irq),
    .core_config     (core_config),
    .core_configured (core_configured),
    .seed_write      (seed_write),
    .seed_address    (seed_address),
    .seed_data       (seed_data),
    .error_events    (error_events),
    .core_idle       (core_idle)
  );

  // take in the bins
  logic [3:0]   check_tag;
  logic [8:0]   check_prb;
  logic         weight_match;
  logic [127:0] sample_word;
  logic         mac_start;
  logic         mac_keep;
  logic         mac_first;
  logic         mac_last;
  logic         mac_half;
  logic         prb_swap;
  logic         prb_accept;
  logic         prb_first;
  logic         weight_drop;
  logic [15:0]  drop_tags;
  logic         sym_seen;
  logic         symbol_start;
  logic         start_half;
  logic         symbol_close;
  logic         symbol_drop;
  logic         open_half;
  logic         half_available;
  logic         free_half;
  logic         error_spacing;
  logic         error_count;
  logic         error_weight;
  logic         error_overrun;

  eq_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bin_valid       (bin_valid),
    .bin_sym         (bin_sym),
    .bin_prb         (bin_prb),
    .bin_tag         (bin_tag),
    .bin_data        (bin_data),
    .core_configured (core_configured),
    .config_enable   (core_config.enable),
    .config_nprb     (core_config.nprb),
    .half_available  (half_available),
    .free_half       (free_half),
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

  // take in the weights
  logic [1:0][127:0] active_weights;
  logic [1:0][15:0]  active_bias;
  logic              bias_add;
  logic              bias_restart;
  logic              error_beat;

  logic weights_wgt_ready;

  eq_weights #(
    .LAYERS (LAYERS)
  ) u_weights (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .wgt_valid       (wgt_valid),
    .wgt_last        (wgt_last),
    .wgt_data        (wgt_data),
    .wgt_ready       (weights_wgt_ready),
    .core_configured (core_configured),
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

  // equalize in the MAC lane
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][31:0] layer_sample;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             sample_valid;
  logic             sample_first;
  logic             sample_last;
  logic             sample_half;
  logic [1:0][24:0] bias_sum;

  eq_mac #(
    .LAYERS (LAYERS)
  ) u_mac (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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

  // control the symbols
  logic              fill_done;
  logic              idft_start;
  logic              idft_layer;
  logic              idft_half;
  logic [8:0]        idft_nprb;
  logic [13:0]       idft_shift;
  logic              idft_done;
  logic              idft_busy;
  logic              scale_start;
  logic [8:0]        scale_nprb;
  logic [24:0]       scale_bias_sum0;
  logic [24:0]       scale_bias_sum1;
  logic [14:0]       scale_amplitude0;
  logic [14:0]       scale_amplitude1;
  logic              scale_done;
  logic [24:0]       scale_gain0;
  logic [24:0]       scale_gain1;
  logic [14:0]       scale_unit0;
  logic [14:0]       scale_unit1;
  logic [1:0]        scale_bias_error;
  logic              demap_start;
  logic              demap_layer;
  logic              demap_half;
  logic [8:0]        demap_nprb;
  logic [1:0]        demap_modulation;
  logic [24:0]       demap_gain;
  logic [14:0]       demap_unit;
  logic              demap_done;
  logic              demap_busy;

  symbol_control #(
    .LAYERS (LAYERS)
  ) u_symbol_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_config      (core_config),
    .symbol_start     (symbol_start),
    .start_half       (start_half),
    .symbol_close     (symbol_close),
    .symbol_drop      (symbol_drop),
    .open_half        (open_half),
    .half_available   (half_available),
    .free_half        (free_half),
    .error_spacing    (error_spacing),
    .error_count      (error_count),
    .error_weight     (error_weight),
    .error_overrun    (error_overrun),
    .error_beat       (error_beat),
    .fill_done        (fill_done),
    .bias_sum         (bias_sum),
    .idft_start       (idft_start),
    .idft_layer       (idft_layer),
    .idft_half        (idft_half),
    .idft_nprb        (idft_nprb),
    .idft_shift       (idft_shift),
    .idft_done        (idft_done),
    .idft_busy        (idft_busy),
    .scale_start      (scale_start),
    .scale_nprb       (scale_nprb),
    .scale_bias_sum0  (scale_bias_sum0),
    .scale_bias_sum1  (scale_bias_sum1),
    .scale_amplitude0 (scale_amplitude0),
    .scale_amplitude1 (scale_amplitude1),
    .scale_done       (scale_done),
    .scale_gain0      (scale_gain0),
    .scale_gain1      (scale_gain1),
    .scale_unit0      (scale_unit0),
    .scale_unit1      (scale_unit1),
    .scale_bias_error (scale_bias_error),
    .demap_start      (demap_start),
    .demap_layer      (demap_layer),
    .demap_half       (demap_half),
    .demap_nprb       (demap_nprb),
    .demap_modulation (demap_modulation),
    .demap_gain       (demap_gain),
    .demap_unit       (demap_unit),
    .demap_done       (demap_done),
    .demap_busy       (demap_busy),
    .error_events     (error_events),
    .core_idle        (core_idle)
  );

  // buffer each layer
  logic [1:0]        idft_mem_ce;
  logic [1:0]        idft_mem_we;
  logic [1:0][7:0]   idft_mem_address;
  logic [1:0][255:0] idft_mem_wdata;
  logic [1:0][255:0] idft_mem_rdata;
  logic              demap_read_enable;
  logic [8:0]        demap_read_address;
  logic [255:0]      demap_read_data;

  logic [1:0][1:0][255:0] layer_idft_rdata;
  logic [1:0][255:0]      layer_demap_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]             layer_fill_done;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    if (layer < LAYERS) begin : g_buffer
      bin_buffer u_bin_buffer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .sample_valid       (sample_valid),
        .sample_first       (sample_first),
        .sample_last        (sample_last),
        .sample_half        (sample_half),
        .sample_data        (layer_sample[layer]),
        .fill_done          (layer_fill_done[layer]),
        .idft_here          (idft_busy && idft_layer == 1'(layer)),
        .idft_half          (idft_half),
        .idft_mem_ce        (idft_mem_ce),
        .idft_mem_we        (idft_mem_we),
        .idft_mem_address   (idft_mem_address),
        .idft_mem_wdata     (idft_mem_wdata),
        .idft_mem_rdata     (layer_idft_rdata[layer]),
        .demap_here         (demap_busy && demap_layer == 1'(layer)),
        .demap_half         (demap_half),
        .demap_read_enable  (demap_read_enable),
        .demap_read_address (demap_read_address),
        .demap_read_data    (layer_demap_rdata[layer])
      );
    end else begin : g_absent
      assign layer_idft_rdata[layer]  = '0;
      assign layer_demap_rdata[layer] = '0;
      assign layer_fill_done[layer]   = 1'b0;
    end
  end

  // Both layers write their last word in the same cycle.
  assign fill_done = layer_fill_done[0];

  // Select the read data by layer, with the select copied per 16 bits.
  // The layer is stable from a job's start pulse, ahead of its first read data.
  localparam int Copies = 16;

  logic [Copies-1:0] idft_layer_q;
  logic [Copies-1:0] demap_layer_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idft_layer_q  <= '0;
      demap_layer_q <= '0;
    end else begin
      idft_layer_q  <= {Copies{idft_layer && LAYERS > 1}};
      demap_layer_q <= {Copies{demap_layer && LAYERS > 1}};
    end
  end

  always_comb begin
    for (int slice = 0; slice < Copies; slice++) begin
      for (int part = 0; part < 2; part++) begin
        idft_mem_rdata[part][16 * slice +: 16] = layer_idft_rdata[idft_layer_q[slice]][part][16 * slice +: 16];
      end
      demap_read_data[16 * slice +: 16] = layer_demap_rdata[demap_layer_q[slice]][16 * slice +: 16];
    end
  end

  // despread in the IDFT engine
  idft_engine u_idft (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .idft_start       (idft_start),
    .idft_layer       (idft_layer),
    .idft_half        (idft_half),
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

  // scale and demap
  demap_scale u_scale (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scale_start      (scale_start),
    .scale_nprb       (scale_nprb),
    .scale_bias_sum0  (scale_bias_sum0),
    .scale_bias_sum1  (scale_bias_sum1),
    .scale_amplitude0 (scale_amplitude0),
    .scale_amplitude1 (scale_amplitude1),
    .scale_done       (scale_done),
    .scale_gain0      (scale_gain0),
    .scale_gain1      (scale_gain1),
    .scale_unit0      (scale_unit0),
    .scale_unit1      (scale_unit1),
    .scale_bias_error (scale_bias_error)
  );

  logic demap_llr_valid;

  demap u_demap (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .demap_start        (demap_start),
    .demap_layer        (demap_layer),
    .demap_half         (demap_half),
    .demap_nprb         (demap_nprb),
    .demap_modulation   (demap_modulation),
    .demap_gain         (demap_gain),
    .demap_unit         (demap_unit),
    .demap_done         (demap_done),
    .demap_read_enable  (demap_read_enable),
    .demap_read_address (demap_read_address),
    .demap_read_data    (demap_read_data),
    .llr_valid          (demap_llr_valid),
    .llr_layer          (llr_layer),
    .llr_last           (llr_last),
    .llr_data           (llr_data),
    .llr_ready          (llr_ready)
  );

  // The core reset asserts between edges. Masking the registered valid and ready with the
  // pin keeps the decoder and the weight source from completing a transfer with a core
  // that is already in reset.
  assign llr_valid = demap_llr_valid && rst_n;
  assign wgt_ready = weights_wgt_ready && rst_n;

endmodule
