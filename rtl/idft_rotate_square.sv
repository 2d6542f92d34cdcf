// Twiddle complex square

module idft_rotate_square (
  input  logic               clk,
  input  logic signed [26:0] sum,
  input  logic signed [26:0] difference,
  input  logic signed [25:0] x_re,
  input  logic signed [25:0] x_im,
  output logic signed [25:0] product_re,
  output logic signed [25:0] product_im
);

  // The real part is (re + im)(re - im), so the caller registers the sum
  // and the difference of the operand next to re and im.
  logic signed [13:0] difference_high;
  logic signed [13:0] difference_low;
  logic signed [12:0] im_high;
  logic signed [13:0] im_low;

  assign difference_high = difference[26:13];
  assign difference_low  = {1'b0, difference[12:0]};
  assign im_high         = x_im[25:13];
  assign im_low          = {1'b0, x_im[12:0]};

  // partial products
  logic signed [40:0] real_high;
  logic signed [40:0] real_low;
  logic signed [38:0] cross_high;
  logic signed [39:0] cross_low;

  always_ff @(posedge clk) begin
    real_high  <= sum * difference_high;
    real_low   <= sum * difference_low;
    cross_high <= x_re * im_high;
    cross_low  <= x_re * im_low;
  end

  // combine, round by 24
  localparam logic signed [55:0] Half = 56'sd1 <<< 23;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [55:0] sum_re;
  logic signed [55:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = (56'(real_high) <<< 13) + 56'(real_low) + Half;
  assign sum_im = (((56'(cross_high) <<< 13) + 56'(cross_low)) <<< 1) + Half;

  always_ff @(posedge clk) begin
    product_re <= sum_re[49:24];
    product_im <= sum_im[49:24];
  end

endmodule
