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

  // The sample is split into a signed high and an unsigned low part of ten
  // bits, the twiddle into parts of nine, so that a stage holds 11x10
  // multiplies only. Every multiply registers its own copy of its two parts,
  // because multiplies that share an operand register are merged back into
  // wide ones by synthesis.
  localparam int RR = 0;
  localparam int II = 1;
  localparam int RI = 2;
  localparam int IR = 3;

  function automatic logic signed [10:0] sample_part(input logic signed [20:0] value, input logic low);
    return low ? {1'b0, value[9:0]} : value[20:10];
  endfunction

  function automatic logic signed [9:0] twiddle_part(input logic [17:0] value, input logic low);
    return low ? {1'b0, value[8:0]} : 10'(signed'(value[17:9]));
  endfunction

  logic [17:0] twiddle_re;
  logic [17:0] twiddle_im;

  assign twiddle_re = twiddle[35:18];
  assign twiddle_im = twiddle[17:0];

  // operand copies, by product (rr, ii, ri, ir) and by parts (hh, hl, lh, ll)
  logic signed [10:0] first [4][4];
  logic signed [9:0]  second [4][4];
  logic [1:0]         shift_operand;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      first[RR][q]  <= sample_part(v_re, q[1]);
      second[RR][q] <= twiddle_part(twiddle_re, q[0]);
      first[II][q]  <= sample_part(v_im, q[1]);
      second[II][q] <= twiddle_part(twiddle_im, q[0]);
      first[RI][q]  <= sample_part(v_re, q[1]);
      second[RI][q] <= twiddle_part(twiddle_im, q[0]);
      first[IR][q]  <= sample_part(v_im, q[1]);
      second[IR][q] <= twiddle_part(twiddle_re, q[0]);
    end
    shift_operand <= shift;
  end

  // partial products
  logic signed [20:0] partial [4][4];
  logic [1:0]         shift_partial;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int q = 0; q < 4; q++) begin
        partial[o][q] <= first[o][q] * second[o][q];
      end
    end
    shift_partial <= shift_operand;
  end

  // sum the parts of equal weight, with the rounding half of the pass shift
  // in the low sum
  logic signed [23:0] half;
  logic signed [21:0] re_top;
  logic signed [23:0] re_middle;
  logic signed [23:0] re_bottom;
  logic signed [21:0] im_top;
  logic signed [23:0] im_middle;
  logic signed [23:0] im_bottom;

  assign half = 24'sd1 <<< (5'd17 + {3'd0, shift_partial});

  always_ff @(posedge clk) begin
    re_top    <= 22'(partial[RR][0]) - 22'(partial[II][0]);
    re_middle <= ((24'(partial[RR][1]) - 24'(partial[II][1])) <<< 1) + 24'(partial[RR][2]) - 24'(partial[II][2]);
    re_bottom <= 24'(partial[RR][3]) - 24'(partial[II][3]) + half;
    im_top    <= 22'(partial[RI][0]) + 22'(partial[IR][0]);
    im_middle <= ((24'(partial[RI][1]) + 24'(partial[IR][1])) <<< 1) + 24'(partial[RI][2]) + 24'(partial[IR][2]);
    im_bottom <= 24'(partial[RI][3]) + 24'(partial[IR][3]) + half;
  end

  // combine
  always_ff @(posedge clk) begin
    product_re <= (41'(re_top) <<< 19) + (41'(re_middle) <<< 9) + 41'(re_bottom);
    product_im <= (41'(im_top) <<< 19) + (41'(im_middle) <<< 9) + 41'(im_bottom);
  end

endmodule
