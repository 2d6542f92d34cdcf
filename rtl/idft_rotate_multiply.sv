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

  // Each 26x26 product is split on the y operand into a signed high part
  // and an unsigned low part, so that a stage holds a 26x14 multiply.
  logic signed [12:0] y_re_high;
  logic signed [13:0] y_re_low;
  logic signed [12:0] y_im_high;
  logic signed [13:0] y_im_low;

  assign y_re_high = y_re[25:13];
  assign y_re_low  = {1'b0, y_re[12:0]};
  assign y_im_high = y_im[25:13];
  assign y_im_low  = {1'b0, y_im[12:0]};

  // partial products
  logic signed [38:0] rr_high;
  logic signed [39:0] rr_low;
  logic signed [38:0] ii_high;
  logic signed [39:0] ii_low;
  logic signed [38:0] ri_high;
  logic signed [39:0] ri_low;
  logic signed [38:0] ir_high;
  logic signed [39:0] ir_low;

  always_ff @(posedge clk) begin
    rr_high <= x_re * y_re_high;
    rr_low  <= x_re * y_re_low;
    ii_high <= x_im * y_im_high;
    ii_low  <= x_im * y_im_low;
    ri_high <= x_re * y_im_high;
    ri_low  <= x_re * y_im_low;
    ir_high <= x_im * y_re_high;
    ir_low  <= x_im * y_re_low;
  end

  // combine, round by 24
  localparam logic signed [54:0] Half = 55'sd1 <<< 23;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [54:0] sum_re;
  logic signed [54:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = ((55'(rr_high) - 55'(ii_high)) <<< 13) + 55'(rr_low) - 55'(ii_low) + Half;
  assign sum_im = ((55'(ri_high) + 55'(ir_high)) <<< 13) + 55'(ri_low) + 55'(ir_low) + Half;

  always_ff @(posedge clk) begin
    product_re <= sum_re[49:24];
    product_im <= sum_im[49:24];
  end

endmodule
