// IDFT butterfly datapath

module idft_butterfly #(
  parameter int TagWidth = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [TagWidth-1:0] in_tag,
  input  logic [4:0][31:0]    in_sample,
  input  logic [2:0]          in_radix,
  input  logic [31:0]         in_second,
  input  logic [35:0]         in_twiddle_plus,
  input  logic [35:0]         in_twiddle_minus,
  input  logic [1:0]          in_shift,
  output logic                out_valid,
  output logic [TagWidth-1:0] out_tag,
  output logic [31:0]         out_first,
  output logic [31:0]         out_plus,
  output logic [31:0]         out_minus
);

  // Every cycle gives v_0 (first cycle only) and a pair v_m and v_(r-m):
  // plus = 2^17 u_0 + c1 a1 + c2 a2 + i (s1 d1 + s2 d2), minus with -i,
  // where a1, d1 = u_1 +- u_4 and a2, d2 = u_2 +- u_3.
  localparam int Stages = 10;

  // control pipe
  // Even stages of the tag and shift pipes hold the complement. The flops have an inverted
  // output only, so a copy chain of alternating polarity needs no inverter between stages.
  logic [Stages-1:0] valid_pipe;
  logic [TagWidth-1:0] tag_even_n [Stages/2];
  logic [TagWidth-1:0] tag_odd [Stages/2];
  logic [1:0] shift_even_n [Stages/2];
  logic [1:0] shift_odd [Stages/2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[Stages-2:0], in_valid};
    end
  end

  // Clock the datapath only while a sample is on its way
  // A stage that holds no valid sample keeps its old value, which the engine never reads, since it
  // takes the outputs only with out_valid. The valid pipe, the radix and its constants stay on the
  // free clock, because a pass reads its constants two cycles after the radix changes.
  logic pipe_active;
  logic pipe_clk;

  assign pipe_active = in_valid || (|valid_pipe[Stages-2:0]);

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    tag_even_n[0]   <= ~in_tag;
    shift_even_n[0] <= ~in_shift;
    for (int s = 0; s < Stages/2; s++) begin
      tag_odd[s]   <= ~tag_even_n[s];
      shift_odd[s] <= ~shift_even_n[s];
    end
    for (int s = 1; s < Stages/2; s++) begin
      tag_even_n[s]   <= ~tag_odd[s-1];
      shift_even_n[s] <= ~shift_odd[s-1];
    end
  end

  assign out_valid = valid_pipe[Stages-1];
  assign out_tag   = tag_odd[Stages/2-1];

  // split samples
  logic signed [15:0] u_re [5];
  logic signed [15:0] u_im [5];

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      u_re[s] = in_sample[s][31:16];
      u_im[s] = in_sample[s][15:0];
    end
  end

  // Hold the constants of both cycles in registers, since the radix is
  // stable through a pass and the constant select would otherwise fan out
  // from the pass register to every constant copy.
  typedef logic signed [18:0] constants_t [4];

  function automatic constants_t constants_of(input logic [2:0] radix, input logic second);
    constants_t c;
    case ({radix, second})
      {3'd5, 1'b0}: c = '{19'sd40503, -19'sd106039, 19'sd124657, 19'sd77042};
      {3'd5, 1'b1}: c = '{-19'sd106039, 19'sd40503, 19'sd77042, -19'sd124657};
      {3'd4, 1'b0}: c = '{19'sd0, -19'sd131072, 19'sd131072, 19'sd0};
      {3'd4, 1'b1}: c = '{-19'sd131072, 19'sd131072, 19'sd0, 19'sd0};
      {3'd3, 1'b0}, {3'd3, 1'b1}: c = '{-19'sd65536, 19'sd0, 19'sd113512, 19'sd0};
      default: c = '{-19'sd131072, 19'sd0, 19'sd0, 19'sd0};
    endcase
    return c;
  endfunction

  logic [2:0] radix_q_n;
  constants_t first_constants;
  constants_t second_constants;

  always_ff @(posedge clk) begin
    radix_q_n        <= ~in_radix;
    first_constants  <= constants_of(~radix_q_n, 1'b0);
    second_constants <= constants_of(~radix_q_n, 1'b1);
  end

  // c1, c2, s1, s2 of this cycle, one select copy for each constant copy
  localparam logic [1:0] C1 = 2'd0;
  localparam logic [1:0] C2 = 2'd1;
  localparam logic [1:0] S1 = 2'd2;
  localparam logic [1:0] S2 = 2'd3;

  function automatic logic signed [18:0] pick(input constants_t first, input constants_t second, input logic select,
                                               input logic [1:0] index);
    return select ? second[index] : first[index];
  endfunction

  // stage 1: pre-add, with a copy of each value and constant part for
  // each multiply, because multiplies that share an operand register are
  // merged back into wide ones by synthesis
  localparam int C1A1Re = 0;
  localparam int C1A1Im = 1;
  localparam int C2A2Re = 2;
  localparam int C2A2Im = 3;
  localparam int S1D1Re = 4;
  localparam int S1D1Im = 5;
  localparam int S2D2Re = 6;
  localparam int S2D2Im = 7;

  logic signed [16:0] value [8];
  logic [1:0]         constant_index [8];

  always_comb begin
    value[C1A1Re]          = 17'(u_re[1]) + 17'(u_re[4]);
    value[C1A1Im]          = 17'(u_im[1]) + 17'(u_im[4]);
    value[C2A2Re]          = 17'(u_re[2]) + 17'(u_re[3]);
    value[C2A2Im]          = 17'(u_im[2]) + 17'(u_im[3]);
    value[S1D1Re]          = 17'(u_re[1]) - 17'(u_re[4]);
    value[S1D1Im]          = 17'(u_im[1]) - 17'(u_im[4]);
    value[S2D2Re]          = 17'(u_re[2]) - 17'(u_re[3]);
    value[S2D2Im]          = 17'(u_im[2]) - 17'(u_im[3]);
    constant_index[C1A1Re] = C1;
    constant_index[C1A1Im] = C1;
    constant_index[C2A2Re] = C2;
    constant_index[C2A2Im] = C2;
    constant_index[S1D1Re] = S1;
    constant_index[S1D1Im] = S1;
    constant_index[S2D2Re] = S2;
    constant_index[S2D2Im] = S2;
  end

  logic signed [18:0] chosen_high [8][2];
  logic signed [18:0] chosen_low [8][2];

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int h = 0; h < 2; h++) begin
        chosen_high[o][h] = pick(first_constants, second_constants, in_second[4 * o + 2 * h], constant_index[o]);
        chosen_low[o][h]  = pick(first_constants, second_constants, in_second[4 * o + 2 * h + 1], constant_index[o]);
      end
    end
  end

  // The constant is split into a signed high and an unsigned low part of
  // nine bits, the value into a signed high and an unsigned low part of eight.
  // Registers named _n hold the complement, for the same reason as in the control pipe. The
  // twiddle copies alternate from the issue register on, so the last copy, into the operand
  // registers of the multiplies, keeps its inverter.
  logic signed [8:0]  value_1 [8][2][2];
  logic signed [9:0]  constant_1 [8][2][2];
  // The multiplies by the constant's high part and the low-by-low one are split by the constant's
  // bits into two products each, and their value parts come from two copies: value_1 for the
  // constant's high bits, value_split_1 and value_low_1 for its low bits. Built whole for an 833.3 ps
  // clock, single value bits read 24 and 25 cells, over the register fanout limit of 24 with the scan
  // link; split, each copy feeds half the rows.
  logic signed [8:0]  value_split_1 [8][2];
  logic [7:0]         value_low_1 [8];
  logic signed [15:0] u0_re_1_n;
  logic signed [15:0] u0_im_1_n;
  logic signed [18:0] head_re_1;
  logic signed [18:0] head_im_1;
  logic signed [18:0] tail_re_1;
  logic signed [18:0] tail_im_1;
  logic [35:0] twiddle_plus_1_n;
  logic [35:0] twiddle_minus_1_n;

  always_ff @(posedge pipe_clk) begin
    for (int o = 0; o < 8; o++) begin
      for (int h = 0; h < 2; h++) begin
        value_1[o][h][0]    <= value[o][16:8];
        value_1[o][h][1]    <= {1'b0, value[o][7:0]};
        constant_1[o][0][h] <= chosen_high[o][h][18:9];
        constant_1[o][1][h] <= {1'b0, chosen_low[o][h][8:0]};
      end
      value_split_1[o][0] <= value[o][16:8];
      value_split_1[o][1] <= {1'b0, value[o][7:0]};
      value_low_1[o] <= value[o][7:0];
    end
    u0_re_1_n       <= ~u_re[0];
    u0_im_1_n       <= ~u_im[0];
    head_re_1       <= 19'(u_re[0]) + 19'(u_re[1]) + 19'(u_re[2]);
    head_im_1       <= 19'(u_im[0]) + 19'(u_im[1]) + 19'(u_im[2]);
    tail_re_1       <= 19'(u_re[3]) + 19'(u_re[4]);
    tail_im_1       <= 19'(u_im[3]) + 19'(u_im[4]);
    twiddle_plus_1_n  <= ~in_twiddle_plus;
    twiddle_minus_1_n <= ~in_twiddle_minus;
  end

  // The low parts are extended with a zero in the multiply, so that no
  // register holds a constant bit.
  function automatic logic signed [9:0] constant_operand(input logic signed [9:0] part, input logic low);
    return low ? signed'({1'b0, part[8:0]}) : part;
  endfunction

  function automatic logic signed [8:0] value_operand(input logic signed [8:0] part, input logic low);
    return low ? signed'({1'b0, part[7:0]}) : part;
  endfunction

  // The low-by-low product: the constant's low nine bits times the value's low eight, both unsigned,
  // as its high four bits times one copy of the value plus its low five bits times the other.
  function automatic logic signed [18:0] low_product(input logic [8:0] constant, input logic [7:0] value_a,
                                                     input logic [7:0] value_b);
    logic [11:0] high;
    logic [12:0] low;
    high = constant[8:5] * value_a;
    low  = constant[4:0] * value_b;
    return signed'(19'({high, 5'd0}) + 19'(low));
  endfunction

  // The constant's high part times a value part: its high five bits, signed, times one copy of the
  // value, plus its low five bits times the other.
  function automatic logic signed [18:0] high_product(input logic signed [9:0] constant,
                                                      input logic signed [8:0] value_a,
                                                      input logic signed [8:0] value_b);
    logic signed [13:0] high;
    logic signed [14:0] low;
    high = signed'(constant[9:5]) * value_a;
    low  = signed'({1'b0, constant[4:0]}) * value_b;
    return signed'(19'(high) * 19'sd32 + 19'(low));
  endfunction

  // stage 2: constant products by part
  logic signed [18:0] product_2 [8][2][2];
  logic signed [15:0] u0_re_2;
  logic signed [15:0] u0_im_2;
  logic signed [18:0] total_re_2;
  logic signed [18:0] total_im_2;
  logic [35:0] twiddle_plus_2;
  logic [35:0] twiddle_minus_2;

  always_ff @(posedge pipe_clk) begin
    for (int o = 0; o < 8; o++) begin
      for (int h = 0; h < 2; h++) begin
        for (int v = 0; v < 2; v++) begin
          if (h == 1 && v == 1) begin
            product_2[o][h][v] <= low_product(constant_1[o][h][v][8:0], value_1[o][h][v][7:0], value_low_1[o]);
          end else if (h == 0) begin
            product_2[o][h][v] <= high_product(constant_1[o][h][v], value_operand(value_1[o][h][v], v[0]),
                                               value_operand(value_split_1[o][v], v[0]));
          end else begin
            product_2[o][h][v] <= constant_operand(constant_1[o][h][v], h[0]) * value_operand(value_1[o][h][v], v[0]);
          end
        end
      end
    end
    u0_re_2         <= ~u0_re_1_n;
    u0_im_2         <= ~u0_im_1_n;
    total_re_2      <= head_re_1 + tail_re_1;
    total_im_2      <= head_im_1 + tail_im_1;
    twiddle_plus_2  <= ~twiddle_plus_1_n;
    twiddle_minus_2 <= ~twiddle_minus_1_n;
  end

  // stage 3: rebuild the products by constant part, and put v_0 with the
  // rounding half of the outputs into the low c1 products
  localparam logic signed [34:0] HalfStep = 35'sd16384;

  logic signed [26:0] product_3 [8][2];
  logic signed [34:0] base_re_3;
  logic signed [34:0] base_im_3;
  logic signed [18:0] total_re_3_n;
  logic signed [18:0] total_im_3_n;
  logic [35:0] twiddle_plus_3_n;
  logic [35:0] twiddle_minus_3_n;

  function automatic logic signed [26:0] whole(input logic signed [18:0] high, input logic signed [18:0] low);
    return (27'(high) <<< 8) + 27'(low);
  endfunction

  always_ff @(posedge pipe_clk) begin
    for (int o = 0; o < 8; o++) begin
      for (int h = 0; h < 2; h++) begin
        product_3[o][h] <= whole(product_2[o][h][0], product_2[o][h][1]);
      end
    end
    base_re_3       <= ((35'(u0_re_2) <<< 17) + HalfStep) + 35'(whole(product_2[C1A1Re][1][0], product_2[C1A1Re][1][1]));
    base_im_3       <= ((35'(u0_im_2) <<< 17) + HalfStep) + 35'(whole(product_2[C1A1Im][1][0], product_2[C1A1Im][1][1]));
    total_re_3_n      <= ~total_re_2;
    total_im_3_n      <= ~total_im_2;
    twiddle_plus_3_n  <= ~twiddle_plus_2;
    twiddle_minus_3_n <= ~twiddle_minus_2;
  end

  // stage 4: cosine and sine sums by part
  logic signed [27:0] cosine_re_high;
  logic signed [34:0] cosine_re_low;
  logic signed [27:0] cosine_im_high;
  logic signed [34:0] cosine_im_low;
  logic signed [27:0] sine_re_high;
  logic signed [27:0] sine_re_low;
  logic signed [27:0] sine_im_high;
  logic signed [27:0] sine_im_low;
  logic signed [18:0] total_re_4;
  logic signed [18:0] total_im_4;
  logic [35:0] twiddle_plus_4;
  logic [35:0] twiddle_minus_4;

  always_ff @(posedge pipe_clk) begin
    cosine_re_high  <= 28'(product_3[C1A1Re][0]) + 28'(product_3[C2A2Re][0]);
    cosine_re_low   <= base_re_3 + 35'(product_3[C2A2Re][1]);
    cosine_im_high  <= 28'(product_3[C1A1Im][0]) + 28'(product_3[C2A2Im][0]);
    cosine_im_low   <= base_im_3 + 35'(product_3[C2A2Im][1]);
    sine_re_high    <= 28'(product_3[S1D1Re][0]) + 28'(product_3[S2D2Re][0]);
    sine_re_low     <= 28'(product_3[S1D1Re][1]) + 28'(product_3[S2D2Re][1]);
    sine_im_high    <= 28'(product_3[S1D1Im][0]) + 28'(product_3[S2D2Im][0]);
    sine_im_low     <= 28'(product_3[S1D1Im][1]) + 28'(product_3[S2D2Im][1]);
    total_re_4      <= ~total_re_3_n;
    total_im_4      <= ~total_im_3_n;
    twiddle_plus_4  <= ~twiddle_plus_3_n;
    twiddle_minus_4 <= ~twiddle_minus_3_n;
  end

  // stage 5: outputs, rounded to 2 fractional bits, into the operand
  // registers of the twiddle multiplies

  // The rounded values fit 21 bits, so the top bits of the sums are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [38:0] plus_re_sum;
  logic signed [38:0] plus_im_sum;
  logic signed [38:0] minus_re_sum;
  logic signed [38:0] minus_im_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign plus_re_sum  = ((39'(cosine_re_high) - 39'(sine_im_high)) <<< 9) + 39'(cosine_re_low) - 39'(sine_im_low);
  assign plus_im_sum  = ((39'(cosine_im_high) + 39'(sine_re_high)) <<< 9) + 39'(cosine_im_low) + 39'(sine_re_low);
  assign minus_re_sum = ((39'(cosine_re_high) + 39'(sine_im_high)) <<< 9) + 39'(cosine_re_low) + 39'(sine_im_low);
  assign minus_im_sum = ((39'(cosine_im_high) - 39'(sine_re_high)) <<< 9) + 39'(cosine_im_low) - 39'(sine_re_low);

  logic signed [20:0] first_re_5_n;
  logic signed [20:0] first_im_5_n;

  always_ff @(posedge pipe_clk) begin
    first_re_5_n <= ~{total_re_4, 2'b00};
    first_im_5_n <= ~{total_im_4, 2'b00};
  end

  // stages 5 to 9: twiddle products
  logic signed [40:0] plus_y_re;
  logic signed [40:0] plus_y_im;
  logic signed [40:0] minus_y_re;
  logic signed [40:0] minus_y_im;
  logic signed [20:0] first_re_6;
  logic signed [20:0] first_im_6;
  logic signed [20:0] first_re_7_n;
  logic signed [20:0] first_im_7_n;
  logic signed [20:0] first_re_8;
  logic signed [20:0] first_im_8;
  logic signed [40:0] first_y_re;
  logic signed [40:0] first_y_im;

  idft_twiddle_multiply u_plus (
    .clk        (pipe_clk),
    .v_re       (plus_re_sum[35:15]),
    .v_im       (plus_im_sum[35:15]),
    .twiddle    (twiddle_plus_4),
    .shift      (shift_odd[1]),
    .product_re (plus_y_re),
    .product_im (plus_y_im)
  );

  idft_twiddle_multiply u_minus (
    .clk        (pipe_clk),
    .v_re       (minus_re_sum[35:15]),
    .v_im       (minus_im_sum[35:15]),
    .twiddle    (twiddle_minus_4),
    .shift      (shift_odd[1]),
    .product_re (minus_y_re),
    .product_im (minus_y_im)
  );

  // Copy the shift for the v_0 rounding and for each half of the output
  // scaling, so that one register does not drive them all.
  logic [1:0] shift_round;
  logic [1:0] shift_output [2];

  always_ff @(posedge pipe_clk) begin
    shift_round     <= ~shift_even_n[3];
    shift_output[0] <= ~shift_even_n[3];
    shift_output[1] <= ~shift_even_n[3];
  end

  // tw_0 is 1, so v_0 only moves to 18 fractional bits
  logic signed [40:0] first_round;

  assign first_round = 41'sd1 <<< (5'd17 + {3'd0, shift_round});

  always_ff @(posedge pipe_clk) begin
    first_re_6   <= ~first_re_5_n;
    first_im_6   <= ~first_im_5_n;
    first_re_7_n <= ~first_re_6;
    first_im_7_n <= ~first_im_6;
    first_re_8   <= ~first_re_7_n;
    first_im_8   <= ~first_im_7_n;
    first_y_re <= (41'(first_re_8) <<< 16) + first_round;
    first_y_im <= (41'(first_im_8) <<< 16) + first_round;
  end

  // stage 10: shift and saturate, with a copy of the shift for each half
  // byte and for each limit test of each output
  localparam int Outputs = 6;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] scale(input logic signed [40:0] value, input logic [5:0][1:0] shift);
    logic signed [40:0] low_first;
    logic signed [40:0] low_second;
    logic signed [40:0] high_first;
    logic signed [40:0] high_second;
    logic signed [40:0] upper;
    logic signed [40:0] lower;
    low_first   = value >>> (5'd18 + {3'd0, shift[0]});
    low_second  = value >>> (5'd18 + {3'd0, shift[1]});
    high_first  = value >>> (5'd18 + {3'd0, shift[2]});
    high_second = value >>> (5'd18 + {3'd0, shift[3]});
    upper       = value >>> (5'd18 + {3'd0, shift[4]});
    lower       = value >>> (5'd18 + {3'd0, shift[5]});
    if (upper > 41'sd32767) begin
      return 16'h7fff;
    end
    if (lower < -41'sd32768) begin
      return 16'h8000;
    end
    return {high_second[15:12], high_first[11:8], low_second[7:4], low_first[3:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [5:0][1:0] shift_scale_n [Outputs];

  always_ff @(posedge pipe_clk) begin
    for (int o = 0; o < Outputs; o++) begin
      shift_scale_n[o] <= ~{6{shift_output[o / 3]}};
    end
  end

  always_ff @(posedge pipe_clk) begin
    out_first <= {scale(first_y_re, ~shift_scale_n[0]), scale(first_y_im, ~shift_scale_n[1])};
    out_plus  <= {scale(plus_y_re, ~shift_scale_n[2]), scale(plus_y_im, ~shift_scale_n[3])};
    out_minus <= {scale(minus_y_re, ~shift_scale_n[4]), scale(minus_y_im, ~shift_scale_n[5])};
  end

endmodule
