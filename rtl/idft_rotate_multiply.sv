// Twiddle complex multiply

module idft_rotate_multiply (
  input  logic               clk,
  input  logic signed [25:0] x_re,
  input  logic signed [25:0] x_im,
  input  logic signed [25:0] y_re,
  input  logic signed [25:0] y_im,
  output logic signed [25:0] product_re,
  output logic signed [25:0] product_im
);

  // Each operand is split into a signed high and an unsigned low part of
  // 13 bits, so that a stage holds 14x14 multiplies only. Every multiply
  // registers its own copy of its two parts, because multiplies that share
  // an operand register are merged back into wide ones by synthesis.
  localparam int RR = 0;
  localparam int II = 1;
  localparam int RI = 2;
  localparam int IR = 3;

  function automatic logic signed [13:0] part(input logic signed [25:0] value, input logic low);
    return low ? {1'b0, value[12:0]} : 14'(signed'(value[25:13]));
  endfunction

  // operand copies, by product (rr, ii, ri, ir) and by parts (hh, hl, lh, ll)
  logic signed [13:0] first [4][4];
  logic signed [13:0] second [4][4];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      first[RR][q]  <= part(x_re, q[1]);
      second[RR][q] <= part(y_re, q[0]);
      first[II][q]  <= part(x_im, q[1]);
      second[II][q] <= part(y_im, q[0]);
      first[RI][q]  <= part(x_re, q[1]);
      second[RI][q] <= part(y_im, q[0]);
      first[IR][q]  <= part(x_im, q[1]);
      second[IR][q] <= part(y_re, q[0]);
    end
  end

  // partial products
  logic signed [27:0] partial [4][4];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int q = 0; q < 4; q++) begin
        partial[o][q] <= first[o][q] * second[o][q];
      end
    end
  end

  // sum the parts of equal weight, with the rounding half in the low sum
  localparam logic signed [29:0] Half = 30'sd1 <<< 23;

  logic signed [28:0] re_top;
  logic signed [29:0] re_middle;
  logic signed [29:0] re_bottom;
  logic signed [28:0] im_top;
  logic signed [29:0] im_middle;
  logic signed [29:0] im_bottom;

  always_ff @(posedge clk) begin
    re_top    <= 29'(partial[RR][0]) - 29'(partial[II][0]);
    re_middle <= 30'(partial[RR][1]) + 30'(partial[RR][2]) - 30'(partial[II][1]) - 30'(partial[II][2]);
    re_bottom <= 30'(partial[RR][3]) - 30'(partial[II][3]) + Half;
    im_top    <= 29'(partial[RI][0]) + 29'(partial[IR][0]);
    im_middle <= 30'(partial[RI][1]) + 30'(partial[RI][2]) + 30'(partial[IR][1]) + 30'(partial[IR][2]);
    im_bottom <= 30'(partial[RI][3]) + 30'(partial[IR][3]) + Half;
  end

  // combine, round by 24
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [54:0] sum_re;
  logic signed [54:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = (55'(re_top) <<< 26) + (55'(re_middle) <<< 13) + 55'(re_bottom);
  assign sum_im = (55'(im_top) <<< 26) + (55'(im_middle) <<< 13) + 55'(im_bottom);

  always_ff @(posedge clk) begin
    product_re <= sum_re[49:24];
    product_im <= sum_im[49:24];
  end

endmodule
