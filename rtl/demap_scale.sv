// Per-symbol LLR scale

module demap_scale (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scale_start,
  input  logic [8:0]  scale_nprb,
  input  logic [24:0] scale_bias_sum0,
  input  logic [24:0] scale_bias_sum1,
  input  logic [14:0] scale_amplitude0,
  input  logic [14:0] scale_amplitude1,

  output logic        scale_done,
  output logic [24:0] scale_gain0,
  output logic [24:0] scale_gain1,
  output logic [14:0] scale_unit0,
  output logic [14:0] scale_unit1,
  output logic [1:0]  scale_bias_error
);

  localparam int Layers = 2;

  typedef enum logic [2:0] {
    Idle,
    MeanLoad,
    MeanDivide,
    Clamp,
    GainLoad,
    GainDivide,
    Finish
  } state_t;

  state_t state;
  state_t state_next;

  // state decodes, registered, with a copy per layer for the wide loads
  logic                    idle;
  logic [Layers-1:0]       clamp;
  logic [Layers-1:0]       gain_load;
  logic [Layers-1:0]       gain_divide;
  logic [Layers-1:0]       divide_load;
  logic [Layers-1:0]       mean_load;

  logic [Layers-1:0][24:0] bias_sum;
  logic [Layers-1:0][14:0] amplitude;

  logic [Layers-1:0][26:0] mean_numerator;
  logic [9:0]              mean_divisor;
  logic [Layers-1:0][15:0] mean_n;
  logic [Layers-1:0][15:0] complement;
  logic [Layers-1:0]       bias_error_n;
  logic [Layers-1:0][7:0]  unit_mean [4];
  logic [Layers-1:0][7:0]  unit_amplitude_n [4];
  logic [Layers-1:0][15:0] unit_tile [4];
  logic [Layers-1:0][14:0] unit_rounded;

  logic [Layers-1:0]       divide_start;
  logic [Layers-1:0][26:0] dividend;
  logic [Layers-1:0][16:0] divisor;
  logic [Layers-1:0]       divide_done;
  logic [Layers-1:0][26:0] quotient;

  assign bias_sum[0] = scale_bias_sum0;
  assign bias_sum[1] = scale_bias_sum1;
  assign amplitude[0] = scale_amplitude0;
  assign amplitude[1] = scale_amplitude1;

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (scale_start) begin
          state_next = MeanLoad;
        end
      end
      MeanLoad: begin
        state_next = MeanDivide;
      end
      MeanDivide: begin
        if (&divide_done) begin
          state_next = Clamp;
        end
      end
      Clamp: begin
        state_next = GainLoad;
      end
      GainLoad: begin
        state_next = GainDivide;
      end
      GainDivide: begin
        if (&divide_done) begin
          state_next = Finish;
        end
      end
      Finish: begin
        state_next = Idle;
      end
      default: begin
        state_next = Idle;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= Idle;
      scale_done  <= 1'b0;
      idle        <= 1'b1;
      clamp       <= '0;
      gain_load   <= '0;
      gain_divide <= '0;
      divide_load <= '0;
      mean_load   <= '0;
    end else begin
      state       <= state_next;
      scale_done  <= (state == Finish);
      idle        <= (state_next == Idle);
      clamp       <= {Layers{state_next == Clamp}};
      gain_load   <= {Layers{state_next == GainLoad}};
      gain_divide <= {Layers{state_next == GainDivide}};
      divide_load <= {Layers{state_next == MeanLoad || state_next == GainLoad}};
      mean_load   <= {Layers{state_next == MeanLoad}};
    end
  end

  for (genvar layer = 0; layer < Layers; layer++) begin : g_layer

    // form 2B + NPRB and 2 NPRB
    always_ff @(posedge clk) begin
      if (idle) begin
        mean_numerator[layer] <= {bias_sum[layer][24], bias_sum[layer], 1'b0} + {18'd0, scale_nprb};
      end
    end

    // Clamp the mean and take its complement. The mean and the error flag
    // are stored inverted, so that their copies load without an inverter.
    always_ff @(posedge clk) begin
      if (clamp[layer]) begin
        if (mean_numerator[layer][26] || quotient[layer] == '0) begin
          mean_n[layer] <= ~16'd1;
          complement[layer] <= 16'd32767;
          bias_error_n[layer] <= 1'b0;
        end else if (quotient[layer] >= 27'd32767) begin
          mean_n[layer] <= ~16'd32766;
          complement[layer] <= 16'd2;
          bias_error_n[layer] <= 1'b0;
        end else begin
          mean_n[layer] <= ~quotient[layer][15:0];
          complement[layer] <= 16'd32768 - quotient[layer][15:0];
          bias_error_n[layer] <= 1'b1;
        end
      end
    end

    // Multiply U D for the threshold unit while the gain is divided, in
    // four 8x8 tiles with their own operand copies. Tile t takes the byte
    // t[1] of the mean and t[0] of the amplitude. The amplitude copies hold
    // the complement.
    logic [14:0] mean_value;

    assign mean_value = ~mean_n[layer][14:0];

    always_ff @(posedge clk) begin
      if (gain_load[layer]) begin
        for (int t = 0; t < 4; t++) begin
          unit_mean[t][layer]        <= t[1] ? {1'b0, mean_value[14:8]} : mean_value[7:0];
          unit_amplitude_n[t][layer] <= ~(t[0] ? {1'b0, amplitude[layer][14:8]} : amplitude[layer][7:0]);
        end
      end
    end

    logic [3:0][7:0] amplitude_value;

    always_comb begin
      for (int t = 0; t < 4; t++) begin
        amplitude_value[t] = ~unit_amplitude_n[t][layer];
      end
    end

    always_ff @(posedge clk) begin
      if (gain_divide[layer]) begin
        for (int t = 0; t < 4; t++) begin
          unit_tile[t][layer] <= unit_mean[t][layer] * amplitude_value[t];
        end
      end
    end

    // The divide lasts 27 cycles, so the rounded unit settles well before
    // the gain is done.
    always_ff @(posedge clk) begin
      if (gain_divide[layer]) begin
        unit_rounded[layer] <= 15'(((30'(unit_tile[3][layer]) << 16) + (30'(unit_tile[2][layer]) << 8)
                                    + (30'(unit_tile[1][layer]) << 8) + 30'(unit_tile[0][layer]) + 30'd16384) >> 15);
      end
    end

    // share one divider between the mean and the gain
    assign divide_start[layer] = divide_load[layer];
    assign dividend[layer] = mean_load[layer] ? mean_numerator[layer]
                                              : {1'b0, amplitude[layer], 11'd0} + {11'd0, complement[layer]};
    assign divisor[layer] = mean_load[layer] ? {7'd0, mean_divisor}
                                             : {complement[layer], 1'b0};

    demap_divider #(
      .DividendBits (27),
      .DivisorBits  (17)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (divide_start[layer]),
      .dividend (dividend[layer]),
      .divisor  (divisor[layer]),
      .done     (divide_done[layer]),
      .quotient (quotient[layer])
    );

  end

  always_ff @(posedge clk) begin
    if (idle) begin
      mean_divisor <= {scale_nprb, 1'b0};
    end
  end

  // Register the results inverted. The quotient and unit load from inverted
  // outputs, and the descriptor of the symbol control copies the results.
  logic [24:0] scale_gain0_n;
  logic [24:0] scale_gain1_n;
  logic [14:0] scale_unit0_n;
  logic [14:0] scale_unit1_n;

  always_ff @(posedge clk) begin
    if (state == Finish) begin
      scale_gain0_n <= ~quotient[0][24:0];
      scale_gain1_n <= ~quotient[1][24:0];
      scale_unit0_n <= ~unit_rounded[0];
      scale_unit1_n <= ~unit_rounded[1];
      scale_bias_error <= ~bias_error_n;
    end
  end

  assign scale_gain0 = ~scale_gain0_n;
  assign scale_gain1 = ~scale_gain1_n;
  assign scale_unit0 = ~scale_unit0_n;
  assign scale_unit1 = ~scale_unit1_n;

endmodule
