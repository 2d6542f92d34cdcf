// IDFT twiddle multiply

module idft_twiddle_multiply (
  input  logic               clk,
  input  logic signed [20:0] v_re,
  input  logic signed [20:0] v_im,
  input  logic [35:0]        twiddle,
  input  logic [1:0]         shift,
  output logic signed [40:0] product_re,
  output logic signed [40:0] product_im
);

  // The twiddle is split into a signed high part and an unsigned low part of
  // nine bits, so that the first stage holds 21x10 multiplies.
  logic signed [8:0] twiddle_re_high;
  logic signed [9:0] twiddle_re_low;
  logic signed [8:0] twiddle_im_high;
  logic signed [9:0] twiddle_im_low;

  assign twiddle_re_high = twiddle[35:27];
  assign twiddle_re_low  = {1'b0, twiddle[26:18]};
  assign twiddle_im_high = twiddle[17:9];
  assign twiddle_im_low  = {1'b0, twiddle[8:0]};

  // partial products
  logic signed [29:0] rr_high;
  logic signed [30:0] rr_low;
  logic signed [29:0] ii_high;
  logic signed [30:0] ii_low;
  logic signed [29:0] ri_high;
  logic signed [30:0] ri_low;
  logic signed [29:0] ir_high;
  logic signed [30:0] ir_low;
  logic [1:0] shift_q;

  always_ff @(posedge clk) begin
    rr_high <= v_re * twiddle_re_high;
    rr_low  <= v_re * twiddle_re_low;
    ii_high <= v_im * twiddle_im_high;
    ii_low  <= v_im * twiddle_im_low;
    ri_high <= v_re * twiddle_im_high;
    ri_low  <= v_re * twiddle_im_low;
    ir_high <= v_im * twiddle_re_high;
    ir_low  <= v_im * twiddle_re_low;
    shift_q <= shift;
  end

  // combine, add the rounding half of the pass shift
  logic signed [40:0] half;

  assign half = 41'sd1 <<< (5'd17 + {3'd0, shift_q});

  always_ff @(posedge clk) begin
    product_re <= ((41'(rr_high) - 41'(ii_high)) <<< 9) + 41'(rr_low) - 41'(ii_low) + half;
    product_im <= ((41'(ri_high) + 41'(ir_high)) <<< 9) + 41'(ri_low) + 41'(ir_low) + half;
  end

endmodule
