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

  logic [Layers-1:0][24:0] bias_sum;
  logic [Layers-1:0][14:0] amplitude;

  logic [Layers-1:0][26:0] mean_numerator;
  logic [9:0]              mean_divisor;
  logic [Layers-1:0][15:0] mean;
  logic [Layers-1:0][15:0] complement;
  logic [Layers-1:0]       bias_error;
  logic [Layers-1:0][29:0] unit_product;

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      scale_done <= 1'b0;
    end else begin
      scale_done <= 1'b0;
      case (state)
        Idle: begin
          if (scale_start) begin
            state <= MeanLoad;
          end
        end
        MeanLoad: begin
          state <= MeanDivide;
        end
        MeanDivide: begin
          if (&divide_done) begin
            state <= Clamp;
          end
        end
        Clamp: begin
          state <= GainLoad;
        end
        GainLoad: begin
          state <= GainDivide;
        end
        GainDivide: begin
          if (&divide_done) begin
            state <= Finish;
          end
        end
        Finish: begin
          state <= Idle;
          scale_done <= 1'b1;
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  for (genvar layer = 0; layer < Layers; layer++) begin : g_layer

    // form 2B + NPRB and 2 NPRB
    always_ff @(posedge clk) begin
      if (state == Idle && scale_start) begin
        mean_numerator[layer] <= {bias_sum[layer][24], bias_sum[layer], 1'b0} + {18'd0, scale_nprb};
      end
    end

    // clamp the mean and take its complement
    always_ff @(posedge clk) begin
      if (state == Clamp) begin
        if (mean_numerator[layer][26] || quotient[layer] == '0) begin
          mean[layer] <= 16'd1;
          complement[layer] <= 16'd32767;
          bias_error[layer] <= 1'b1;
        end else if (quotient[layer] >= 27'd32767) begin
          mean[layer] <= 16'd32766;
          complement[layer] <= 16'd2;
          bias_error[layer] <= 1'b1;
        end else begin
          mean[layer] <= quotient[layer][15:0];
          complement[layer] <= 16'd32768 - quotient[layer][15:0];
          bias_error[layer] <= 1'b0;
        end
      end
    end

    // multiply U D for the threshold unit
    always_ff @(posedge clk) begin
      if (state == GainLoad) begin
        unit_product[layer] <= mean[layer][14:0] * amplitude[layer];
      end
    end

    // share one divider between the mean and the gain
    assign divide_start[layer] = (state == MeanLoad) || (state == GainLoad);
    assign dividend[layer] = (state == MeanLoad) ? mean_numerator[layer]
                                                 : {1'b0, amplitude[layer], 11'd0} + {11'd0, complement[layer]};
    assign divisor[layer] = (state == MeanLoad) ? {7'd0, mean_divisor}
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
    if (state == Idle && scale_start) begin
      mean_divisor <= {scale_nprb, 1'b0};
    end
  end

  // register the results
  always_ff @(posedge clk) begin
    if (state == Finish) begin
      scale_gain0 <= quotient[0][24:0];
      scale_gain1 <= quotient[1][24:0];
      scale_unit0 <= 15'((unit_product[0] + 30'd16384) >> 15);
      scale_unit1 <= 15'((unit_product[1] + 30'd16384) >> 15);
      scale_bias_error <= bias_error;
    end
  end

endmodule
