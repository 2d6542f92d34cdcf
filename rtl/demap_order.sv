// Digit-reversed read order

module demap_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        setup_start,
  input  logic [8:0]  nprb,
  output logic        setup_done,
  input  logic        step,
  output logic [11:0] position,
  output logic        final_position
);

  localparam int MaxPasses = 7;

  typedef enum logic [1:0] {
    Idle,
    Divide,
    Select,
    Accumulate
  } phase_t;

  phase_t phase;

  logic [2:0]                  pass;
  logic [11:0]                 remaining;
  logic [11:0]                 third;
  logic [11:0]                 fifth;
  logic [2:0]                  radix;
  logic [11:0]                 stride;
  logic [11:0]                 wrap_sum;
  logic [11:0]                 wrap_step;
  logic [MaxPasses-1:0][2:0]   digit_max;
  logic [MaxPasses-1:0][11:0]  delta;
  logic [MaxPasses-1:0][2:0]   digit;
  logic [MaxPasses-1:0]        digit_last;
  logic [MaxPasses-1:0]        select_last;
  logic [MaxPasses:0]          carry;
  logic [MaxPasses:0]          select_carry;
  logic [11:0]                 delta_selected;

  // Divisibility by 3 and 5 uses the inverse modulo 4096 (2731 and 3277).
  // For a multiple of d the product is the exact quotient, and any other
  // value maps above 4095 / d, so one compare decides and no divider is needed.
  always_ff @(posedge clk) begin
    third <= remaining * 12'd2731;
    fifth <= remaining * 12'd3277;
  end

  // (radix - 1) times the stride
  always_comb begin
    case (radix)
      3'd2: wrap_step = stride;
      3'd3: wrap_step = {stride[10:0], 1'b0};
      3'd4: wrap_step = stride + {stride[10:0], 1'b0};
      default: wrap_step = {stride[9:0], 2'b00};
    endcase
  end

  // derive radix, stride and position step of every pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= Idle;
      setup_done <= 1'b0;
    end else begin
      setup_done <= 1'b0;
      case (phase)
        Idle: begin
          if (setup_start) begin
            phase <= Divide;
          end
        end
        Divide: begin
          phase <= Select;
        end
        Select: begin
          if (remaining == 12'd1 || pass == 3'd7) begin
            phase <= Idle;
            setup_done <= 1'b1;
          end else begin
            phase <= Accumulate;
          end
        end
        Accumulate: begin
          phase <= Divide;
        end
        default: begin
          phase <= Idle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == Idle && setup_start) begin
      remaining <= {nprb, 3'b000} + {1'b0, nprb, 2'b00};
      pass <= '0;
      wrap_sum <= '0;
      digit_max <= '0;
    end else if (phase == Select) begin
      if (fifth <= 12'd819) begin
        radix <= 3'd5;
        stride <= fifth;
        remaining <= fifth;
      end else if (third <= 12'd1365) begin
        radix <= 3'd3;
        stride <= third;
        remaining <= third;
      end else if (remaining >= 12'd4) begin
        radix <= 3'd4;
        stride <= {2'b00, remaining[11:2]};
        remaining <= {2'b00, remaining[11:2]};
      end else begin
        radix <= 3'd2;
        stride <= {1'b0, remaining[11:1]};
        remaining <= {1'b0, remaining[11:1]};
      end
    end else if (phase == Accumulate) begin
      delta[pass] <= stride - wrap_sum;
      digit_max[pass] <= radix - 3'd1;
      wrap_sum <= wrap_sum + wrap_step;
      pass <= pass + 3'd1;
    end
  end

  // Passes past the last keep a maximum digit of 0, so they always carry.
  assign carry[0] = 1'b1;
  for (genvar p = 0; p < MaxPasses; p++) begin : g_carry
    assign carry[p+1] = carry[p] & digit_last[p];
  end

  // Pick the step from a copy of the last-digit flags, so that the flags
  // of the counter do not also drive the wide step select.
  assign select_carry[0] = 1'b1;
  for (genvar p = 0; p < MaxPasses; p++) begin : g_select_carry
    assign select_carry[p+1] = select_carry[p] & select_last[p];
  end

  always_comb begin
    delta_selected = '0;
    for (int p = 0; p < MaxPasses; p++) begin
      if (select_carry[p] && !select_last[p]) begin
        delta_selected = delta[p];
      end
    end
  end

  assign final_position = carry[MaxPasses];

  // step the mixed-radix counter
  always_ff @(posedge clk) begin
    if (setup_done) begin
      position <= '0;
      for (int p = 0; p < MaxPasses; p++) begin
        digit[p] <= '0;
        digit_last[p] <= (digit_max[p] == 3'd0);
        select_last[p] <= (digit_max[p] == 3'd0);
      end
    end else if (step) begin
      position <= position + delta_selected;
      for (int p = 0; p < MaxPasses; p++) begin
        if (carry[p]) begin
          if (digit_last[p]) begin
            digit[p] <= '0;
            digit_last[p] <= (digit_max[p] == 3'd0);
            select_last[p] <= (digit_max[p] == 3'd0);
          end else begin
            digit[p] <= digit[p] + 3'd1;
            digit_last[p] <= (digit[p] + 3'd1 == digit_max[p]);
            select_last[p] <= (digit[p] + 3'd1 == digit_max[p]);
          end
        end
      end
    end
  end

endmodule
