// IDFT butterfly datapath

module idft_butterfly #(
  parameter int TagWidth = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TagWidth-1:0] in_tag,
  input  logic [4:0][31:0]    in_sample,
  input  logic [2:0]          in_radix,
  input  logic                in_second,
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
  localparam int Stages = 8;

  // control pipe
  logic [Stages-1:0] valid_pipe;
  logic [TagWidth-1:0] tag_pipe [Stages];
  logic [1:0] shift_pipe [Stages];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[Stages-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0]   <= in_tag;
    shift_pipe[0] <= in_shift;
    for (int s = 1; s < Stages; s++) begin
      tag_pipe[s]   <= tag_pipe[s-1];
      shift_pipe[s] <= shift_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[Stages-1];
  assign out_tag   = tag_pipe[Stages-1];

  // split samples
  logic signed [15:0] u_re [5];
  logic signed [15:0] u_im [5];

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      u_re[s] = in_sample[s][31:16];
      u_im[s] = in_sample[s][15:0];
    end
  end

  // select constants
  logic signed [18:0] c1;
  logic signed [18:0] c2;
  logic signed [18:0] s1;
  logic signed [18:0] s2;

  always_comb begin
    case ({in_radix, in_second})
      {3'd5, 1'b0}: begin
        c1 = 19'sd40503;
        c2 = -19'sd106039;
        s1 = 19'sd124657;
        s2 = 19'sd77042;
      end
      {3'd5, 1'b1}: begin
        c1 = -19'sd106039;
        c2 = 19'sd40503;
        s1 = 19'sd77042;
        s2 = -19'sd124657;
      end
      {3'd4, 1'b0}: begin
        c1 = 19'sd0;
        c2 = -19'sd131072;
        s1 = 19'sd131072;
        s2 = 19'sd0;
      end
      {3'd4, 1'b1}: begin
        c1 = -19'sd131072;
        c2 = 19'sd131072;
        s1 = 19'sd0;
        s2 = 19'sd0;
      end
      {3'd3, 1'b0}, {3'd3, 1'b1}: begin
        c1 = -19'sd65536;
        c2 = 19'sd0;
        s1 = 19'sd113512;
        s2 = 19'sd0;
      end
      default: begin
        c1 = -19'sd131072;
        c2 = 19'sd0;
        s1 = 19'sd0;
        s2 = 19'sd0;
      end
    endcase
  end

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
  logic signed [18:0] constant [8];

  always_comb begin
    value[C1A1Re]    = 17'(u_re[1]) + 17'(u_re[4]);
    value[C1A1Im]    = 17'(u_im[1]) + 17'(u_im[4]);
    value[C2A2Re]    = 17'(u_re[2]) + 17'(u_re[3]);
    value[C2A2Im]    = 17'(u_im[2]) + 17'(u_im[3]);
    value[S1D1Re]    = 17'(u_re[1]) - 17'(u_re[4]);
    value[S1D1Im]    = 17'(u_im[1]) - 17'(u_im[4]);
    value[S2D2Re]    = 17'(u_re[2]) - 17'(u_re[3]);
    value[S2D2Im]    = 17'(u_im[2]) - 17'(u_im[3]);
    constant[C1A1Re] = c1;
    constant[C1A1Im] = c1;
    constant[C2A2Re] = c2;
    constant[C2A2Im] = c2;
    constant[S1D1Re] = s1;
    constant[S1D1Im] = s1;
    constant[S2D2Re] = s2;
    constant[S2D2Im] = s2;
  end

  // the constant is split into a signed high and an unsigned low part of nine bits
  logic signed [16:0] value_1 [8][2];
  logic signed [9:0]  constant_1 [8][2];
  logic signed [15:0] u0_re_1;
  logic signed [15:0] u0_im_1;
  logic signed [18:0] total_re_1;
  logic signed [18:0] total_im_1;
  logic [35:0] twiddle_plus_1;
  logic [35:0] twiddle_minus_1;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      value_1[o][0]    <= value[o];
      value_1[o][1]    <= value[o];
      constant_1[o][0] <= constant[o][18:9];
      constant_1[o][1] <= {1'b0, constant[o][8:0]};
    end
    u0_re_1         <= u_re[0];
    u0_im_1         <= u_im[0];
    total_re_1      <= 19'(u_re[0]) + 19'(u_re[1]) + 19'(u_re[2]) + 19'(u_re[3]) + 19'(u_re[4]);
    total_im_1      <= 19'(u_im[0]) + 19'(u_im[1]) + 19'(u_im[2]) + 19'(u_im[3]) + 19'(u_im[4]);
    twiddle_plus_1  <= in_twiddle_plus;
    twiddle_minus_1 <= in_twiddle_minus;
  end

  // stage 2: constant products by part
  logic signed [26:0] product_2 [8][2];
  logic signed [15:0] u0_re_2;
  logic signed [15:0] u0_im_2;
  logic signed [18:0] total_re_2;
  logic signed [18:0] total_im_2;
  logic [35:0] twiddle_plus_2;
  logic [35:0] twiddle_minus_2;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      for (int h = 0; h < 2; h++) begin
        product_2[o][h] <= 27'(constant_1[o][h] * value_1[o][h]);
      end
    end
    u0_re_2         <= u0_re_1;
    u0_im_2         <= u0_im_1;
    total_re_2      <= total_re_1;
    total_im_2      <= total_im_1;
    twiddle_plus_2  <= twiddle_plus_1;
    twiddle_minus_2 <= twiddle_minus_1;
  end

  // stage 3: cosine and sine sums by part, with the rounding half of the
  // outputs in the low cosine sums
  localparam logic signed [34:0] HalfStep = 35'sd16384;

  logic signed [27:0] cosine_re_high;
  logic signed [34:0] cosine_re_low;
  logic signed [27:0] cosine_im_high;
  logic signed [34:0] cosine_im_low;
  logic signed [27:0] sine_re_high;
  logic signed [27:0] sine_re_low;
  logic signed [27:0] sine_im_high;
  logic signed [27:0] sine_im_low;
  logic signed [18:0] total_re_3;
  logic signed [18:0] total_im_3;
  logic [35:0] twiddle_plus_3;
  logic [35:0] twiddle_minus_3;

  always_ff @(posedge clk) begin
    cosine_re_high  <= 28'(product_2[C1A1Re][0]) + 28'(product_2[C2A2Re][0]);
    cosine_re_low   <= (35'(u0_re_2) <<< 17) + 35'(product_2[C1A1Re][1]) + 35'(product_2[C2A2Re][1]) + HalfStep;
    cosine_im_high  <= 28'(product_2[C1A1Im][0]) + 28'(product_2[C2A2Im][0]);
    cosine_im_low   <= (35'(u0_im_2) <<< 17) + 35'(product_2[C1A1Im][1]) + 35'(product_2[C2A2Im][1]) + HalfStep;
    sine_re_high    <= 28'(product_2[S1D1Re][0]) + 28'(product_2[S2D2Re][0]);
    sine_re_low     <= 28'(product_2[S1D1Re][1]) + 28'(product_2[S2D2Re][1]);
    sine_im_high    <= 28'(product_2[S1D1Im][0]) + 28'(product_2[S2D2Im][0]);
    sine_im_low     <= 28'(product_2[S1D1Im][1]) + 28'(product_2[S2D2Im][1]);
    total_re_3      <= total_re_2;
    total_im_3      <= total_im_2;
    twiddle_plus_3  <= twiddle_plus_2;
    twiddle_minus_3 <= twiddle_minus_2;
  end

  // stage 4: outputs, rounded to 2 fractional bits, into the operand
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

  logic signed [20:0] first_re_4;
  logic signed [20:0] first_im_4;

  always_ff @(posedge clk) begin
    first_re_4 <= {total_re_3, 2'b00};
    first_im_4 <= {total_im_3, 2'b00};
  end

  // stages 5 to 7: twiddle products
  logic signed [40:0] plus_y_re;
  logic signed [40:0] plus_y_im;
  logic signed [40:0] minus_y_re;
  logic signed [40:0] minus_y_im;
  logic signed [20:0] first_re_5;
  logic signed [20:0] first_im_5;
  logic signed [20:0] first_re_6;
  logic signed [20:0] first_im_6;
  logic signed [40:0] first_y_re;
  logic signed [40:0] first_y_im;

  idft_twiddle_multiply u_plus (
    .clk        (clk),
    .v_re       (plus_re_sum[35:15]),
    .v_im       (plus_im_sum[35:15]),
    .twiddle    (twiddle_plus_3),
    .shift      (shift_pipe[2]),
    .product_re (plus_y_re),
    .product_im (plus_y_im)
  );

  idft_twiddle_multiply u_minus (
    .clk        (clk),
    .v_re       (minus_re_sum[35:15]),
    .v_im       (minus_im_sum[35:15]),
    .twiddle    (twiddle_minus_3),
    .shift      (shift_pipe[2]),
    .product_re (minus_y_re),
    .product_im (minus_y_im)
  );

  // tw_0 is 1, so v_0 only moves to 18 fractional bits
  logic signed [40:0] first_round;

  assign first_round = 41'sd1 <<< (5'd17 + {3'd0, shift_pipe[5]});

  always_ff @(posedge clk) begin
    first_re_5 <= first_re_4;
    first_im_5 <= first_im_4;
    first_re_6 <= first_re_5;
    first_im_6 <= first_im_5;
    first_y_re <= (41'(first_re_6) <<< 16) + first_round;
    first_y_im <= (41'(first_im_6) <<< 16) + first_round;
  end

  // stage 8: shift and saturate
  function automatic logic [15:0] scale(input logic signed [40:0] value, input logic [1:0] shift);
    logic signed [40:0] shifted;
    shifted = value >>> (5'd18 + {3'd0, shift});
    if (shifted > 41'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -41'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_first <= {scale(first_y_re, shift_pipe[6]), scale(first_y_im, shift_pipe[6])};
    out_plus  <= {scale(plus_y_re, shift_pipe[6]), scale(plus_y_im, shift_pipe[6])};
    out_minus <= {scale(minus_y_re, shift_pipe[6]), scale(minus_y_im, shift_pipe[6])};
  end

endmodule
