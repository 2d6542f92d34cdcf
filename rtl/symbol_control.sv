// Symbol and half control

module symbol_control
  import fulton_pkg::*;
#(
  parameter int LAYERS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  config_t              core_config,

  input  logic                 symbol_start,
  input  logic                 start_half,
  input  logic                 symbol_close,
  input  logic                 symbol_drop,
  input  logic                 open_half,
  output logic                 half_available,
  output logic                 free_half,

  input  logic                 error_spacing,
  input  logic                 error_count,
  input  logic                 error_weight,
  input  logic                 error_overrun,
  input  logic                 error_beat,

  input  logic                 fill_done,
  input  logic [1:0][24:0]     bias_sum,

  output logic                 idft_start,
  output logic                 idft_layer,
  output logic                 idft_half,
  output logic [8:0]           idft_nprb,
  output logic [13:0]          idft_shift,
  input  logic                 idft_done,
  output logic                 idft_busy,

  output logic                 scale_start,
  output logic [8:0]           scale_nprb,
  output logic [24:0]          scale_bias_sum0,
  output logic [24:0]          scale_bias_sum1,
  output logic [14:0]          scale_amplitude0,
  output logic [14:0]          scale_amplitude1,
  input  logic                 scale_done,
  input  logic [24:0]          scale_gain0,
  input  logic [24:0]          scale_gain1,
  input  logic [14:0]          scale_unit0,
  input  logic [14:0]          scale_unit1,
  input  logic [1:0]           scale_bias_error,

  output logic                 demap_start,
  output logic                 demap_layer,
  output logic                 demap_half,
  output logic [8:0]           demap_nprb,
  output logic [1:0]           demap_modulation,
  output logic [24:0]          demap_gain,
  output logic [14:0]          demap_unit,
  input  logic                 demap_done,
  output logic                 demap_busy,

  output logic [ErrorBits-1:0] error_events,
  output logic                 core_idle
);

  localparam logic [1:0] LayerCount = 2'(LAYERS);

  // keep a descriptor for each half
  typedef struct packed {
    logic [8:0]  nprb;
    logic [13:0] shift;
    logic [1:0]  modulation0;
    logic [14:0] amplitude0;
    logic [1:0]  modulation1;
    logic [14:0] amplitude1;
  } symbol_setup_t;

  typedef struct packed {
    logic [24:0] gain0;
    logic [24:0] gain1;
    logic [14:0] unit0;
    logic [14:0] unit1;
  } symbol_scale_t;

  symbol_setup_t       setup_now;
  symbol_setup_t [1:0] setup;
  logic [1:0][49:0]    bias_totals;
  symbol_scale_t [1:0] scale_result;
  symbol_scale_t       scale_now;
  logic                scale_half;

  assign setup_now.nprb        = core_config.nprb;
  assign setup_now.shift       = core_config.shift;
  assign setup_now.modulation0 = core_config.modulation0;
  assign setup_now.amplitude0  = core_config.amplitude0;
  assign setup_now.modulation1 = core_config.modulation1;
  assign setup_now.amplitude1  = core_config.amplitude1;

  assign scale_now.gain0 = scale_gain0;
  assign scale_now.gain1 = scale_gain1;
  assign scale_now.unit0 = scale_unit0;
  assign scale_now.unit1 = scale_unit1;

  for (genvar half = 0; half < 2; half++) begin : g_descriptor
    logic setup_clk;
    logic bias_clk;
    logic scale_clk;
    symbol_setup_t setup_q_n;
    logic [49:0]   bias_q_n;
    symbol_scale_t scale_q;

    // Capture the configuration at the accepted bin_sym. The descriptor holds
    // the complement, so it loads straight from the inverted outputs of the
    // configuration register.
    clock_gate u_gate_setup (
      .clk         (clk),
      .enable      (symbol_start && start_half == 1'(half)),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (setup_clk)
    );

    always_ff @(posedge setup_clk) begin
      setup_q_n <= ~setup_now;
    end

    // capture the bias sums at the last bin, inverted
    clock_gate u_gate_bias (
      .clk         (clk),
      .enable      (symbol_close && open_half == 1'(half)),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      bias_q_n <= ~{bias_sum[0], bias_sum[1]};
    end

    // capture the scale results
    clock_gate u_gate_scale (
      .clk         (clk),
      .enable      (scale_done && scale_half == 1'(half)),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale_q <= scale_now;
    end

    assign setup[half]        = ~setup_q_n;
    assign bias_totals[half]  = ~bias_q_n;
    assign scale_result[half] = scale_q;
  end

  // track the state of each half
  logic [1:0]      held;
  logic [1:0]      closed;
  logic [1:0]      filled;
  logic [1:0]      scale_started;
  logic [1:0]      scaled;
  logic [1:0][1:0] idft_count;
  logic [1:0][1:0] demap_count;
  logic            older;
  logic            fill_half;
  logic            scale_busy;

  logic            idft_go;
  logic            idft_pick;
  logic            scale_go;
  logic            scale_pick;
  logic            demap_go;
  logic            demap_pick;
  logic            demap_pick_layer;
  logic            demap_last_layer;
  logic [1:0]      release_half;
  logic [1:0]      held_next;

  // pick the older half first for each engine
  assign idft_pick = (held[older] && idft_count[older] != LayerCount) ? older : !older;
  assign idft_go   = !idft_busy
                  && held[idft_pick]
                  && filled[idft_pick]
                  && idft_count[idft_pick] != LayerCount;

  assign scale_pick = (held[older] && !scale_started[older]) ? older : !older;
  assign scale_go   = !scale_busy
                   && held[scale_pick]
                   && closed[scale_pick]
                   && !scale_started[scale_pick];

  assign demap_pick       = older;
  assign demap_pick_layer = demap_count[demap_pick][0];
  assign demap_go         = !demap_busy
                         && held[demap_pick]
                         && scaled[demap_pick]
                         && demap_count[demap_pick] != LayerCount
                         && idft_count[demap_pick] > demap_count[demap_pick];
  assign demap_last_layer = demap_count[demap_half] + 2'd1 == LayerCount;

  // release a half when it is dropped or its last layer has left
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      release_half[half] = (symbol_drop && open_half == 1'(half))
                        || (demap_busy && demap_done && demap_last_layer && demap_half == 1'(half));
      held_next[half]    = (held[half] && !release_half[half])
                        || (symbol_start && start_half == 1'(half));
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!rst_n || release_half[half] || (symbol_start && start_half == 1'(half))) begin
        closed[half]        <= 1'b0;
        filled[half]        <= 1'b0;
        scale_started[half] <= 1'b0;
        scaled[half]        <= 1'b0;
        idft_count[half]    <= 2'd0;
        demap_count[half]   <= 2'd0;
      end else begin
        if (symbol_close && open_half == 1'(half)) begin
          closed[half] <= 1'b1;
        end
        if (fill_done && fill_half == 1'(half)) begin
          filled[half] <= 1'b1;
        end
        if (scale_go && scale_pick == 1'(half)) begin
          scale_started[half] <= 1'b1;
        end
        if (scale_busy && scale_done && scale_half == 1'(half)) begin
          scaled[half] <= 1'b1;
        end
        if (idft_busy && idft_done && idft_half == 1'(half)) begin
          idft_count[half] <= idft_count[half] + 2'd1;
        end
        if (demap_busy && demap_done && demap_half == 1'(half)) begin
          demap_count[half] <= demap_count[half] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= 2'b00;
      older     <= 1'b0;
      fill_half <= 1'b0;
    end else begin
      held <= held_next;
      if (symbol_start) begin
        older <= held_next[!start_half] ? !start_half : start_half;
      end else if (held[older] && !held_next[older]) begin
        older <= !older;
      end
      if (symbol_close) begin
        fill_half <= open_half;
      end
    end
  end

  assign half_available = !held[0] || !held[1];
  assign free_half      = held[0];

  // Launch each job over two cycles: the decision marks the engine busy and
  // registers the half, then the job parameters load from that half's descriptor.
  logic idft_launch;
  logic scale_launch;
  logic demap_launch;

  // launch the IDFT job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idft_busy   <= 1'b0;
      idft_launch <= 1'b0;
      idft_start  <= 1'b0;
      idft_layer  <= 1'b0;
      idft_half   <= 1'b0;
    end else begin
      idft_launch <= idft_go;
      idft_start  <= idft_launch;
      if (idft_go) begin
        idft_busy  <= 1'b1;
        idft_layer <= idft_count[idft_pick][0];
        idft_half  <= idft_pick;
      end else if (idft_done) begin
        idft_busy  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idft_launch) begin
      idft_nprb  <= setup[idft_half].nprb;
      idft_shift <= setup[idft_half].shift;
    end
  end

  // launch the scale job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_busy   <= 1'b0;
      scale_launch <= 1'b0;
      scale_start  <= 1'b0;
      scale_half   <= 1'b0;
    end else begin
      scale_launch <= scale_go;
      scale_start  <= scale_launch;
      if (scale_go) begin
        scale_busy <= 1'b1;
        scale_half <= scale_pick;
      end else if (scale_done) begin
        scale_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale_launch) begin
      scale_nprb       <= setup[scale_half].nprb;
      scale_bias_sum0  <= bias_totals[scale_half][49:25];
      scale_bias_sum1  <= bias_totals[scale_half][24:0];
      scale_amplitude0 <= setup[scale_half].amplitude0;
      scale_amplitude1 <= setup[scale_half].amplitude1;
    end
  end

  // launch the demap job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_busy   <= 1'b0;
      demap_launch <= 1'b0;
      demap_start  <= 1'b0;
      demap_layer  <= 1'b0;
      demap_half   <= 1'b0;
    end else begin
      demap_launch <= demap_go;
      demap_start  <= demap_launch;
      if (demap_go) begin
        demap_busy  <= 1'b1;
        demap_layer <= demap_pick_layer;
        demap_half  <= demap_pick;
      end else if (demap_done) begin
        demap_busy  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (demap_launch) begin
      demap_nprb       <= setup[demap_half].nprb;
      demap_modulation <= demap_layer ? setup[demap_half].modulation1 : setup[demap_half].modulation0;
      demap_gain       <= demap_layer ? scale_result[demap_half].gain1 : scale_result[demap_half].gain0;
      demap_unit       <= demap_layer ? scale_result[demap_half].unit1 : scale_result[demap_half].unit0;
    end
  end

  // pass on error pulses and the idle level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events <= '0;
      core_idle    <= 1'b0;
    end else begin
      error_events[ErrSpacing] <= error_spacing;
      error_events[ErrCount]   <= error_count;
      error_events[ErrWeight]  <= error_weight || error_beat;
      error_events[ErrOverrun] <= error_overrun;
      error_events[ErrBias0]   <= scale_busy && scale_done && scale_bias_error[0];
      error_events[ErrBias1]   <= scale_busy && scale_done && scale_bias_error[1] && LAYERS > 1;
      core_idle                <= !core_config.enable && held == 2'b00 && !demap_busy;
    end
  end

endmodule
