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
  // bits, the twiddle into a signed part of five bits and unsigned parts of
  // four, five and four, so that a stage holds 11x6 multiplies only. Every
  // multiply registers its own copy of its two parts, because multiplies
  // that share an operand register are merged back into wide ones by
  // synthesis.
  localparam int RR = 0;
  localparam int II = 1;
  localparam int RI = 2;
  localparam int IR = 3;

  function automatic logic signed [10:0] sample_part(input logic signed [20:0] value, input logic low);
    return low ? {1'b0, value[9:0]} : value[20:10];
  endfunction

  // parts of the nine-bit halves, the upper one scaled by 16
  function automatic logic signed [5:0] twiddle_part(input logic [17:0] value, input logic low, input logic lower);
    case ({low, lower})
      2'b00:   return 6'(signed'(value[17:13]));
      2'b01:   return {2'b00, value[12:9]};
      2'b10:   return {1'b0, value[8:4]};
      default: return {2'b00, value[3:0]};
    endcase
  endfunction

  logic [17:0] twiddle_re;
  logic [17:0] twiddle_im;

  assign twiddle_re = twiddle[35:18];
  assign twiddle_im = twiddle[17:0];

  // operand copies, by product (rr, ii, ri, ir), parts (hh, hl, lh, ll) and twiddle sub-part
  logic signed [10:0] first [4][4][2];
  logic signed [5:0]  second [4][4][2];
  logic [1:0]         shift_operand;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 2; k++) begin
        first[RR][q][k]  <= sample_part(v_re, q[1]);
        second[RR][q][k] <= twiddle_part(twiddle_re, q[0], k[0]);
        first[II][q][k]  <= sample_part(v_im, q[1]);
        second[II][q][k] <= twiddle_part(twiddle_im, q[0], k[0]);
        first[RI][q][k]  <= sample_part(v_re, q[1]);
        second[RI][q][k] <= twiddle_part(twiddle_im, q[0], k[0]);
        first[IR][q][k]  <= sample_part(v_im, q[1]);
        second[IR][q][k] <= twiddle_part(twiddle_re, q[0], k[0]);
      end
    end
    shift_operand <= shift;
  end

  // partial products
  logic signed [16:0] partial [4][4][2];
  logic [1:0]         shift_partial;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 2; k++) begin
          partial[o][q][k] <= first[o][q][k] * second[o][q][k];
        end
      end
    end
    shift_partial <= shift_operand;
  end

  // sum the parts of equal weight, with the rounding half of the pass shift
  // in the low sum
  function automatic logic signed [23:0] joined(input logic signed [16:0] upper, input logic signed [16:0] lower);
    return (24'(upper) <<< 4) + 24'(lower);
  endfunction

  logic signed [23:0] half;
  logic signed [21:0] re_top;
  logic signed [23:0] re_middle;
  logic signed [23:0] re_bottom;
  logic signed [21:0] im_top;
  logic signed [23:0] im_middle;
  logic signed [23:0] im_bottom;

  assign half = 24'sd1 <<< (5'd17 + {3'd0, shift_partial});

  always_ff @(posedge clk) begin
    re_top    <= 22'(joined(partial[RR][0][0], partial[RR][0][1]) - joined(partial[II][0][0], partial[II][0][1]));
    re_middle <= ((joined(partial[RR][1][0], partial[RR][1][1]) - joined(partial[II][1][0], partial[II][1][1])) <<< 1)
                 + joined(partial[RR][2][0], partial[RR][2][1]) - joined(partial[II][2][0], partial[II][2][1]);
    re_bottom <= joined(partial[RR][3][0], partial[RR][3][1]) - joined(partial[II][3][0], partial[II][3][1]) + half;
    im_top    <= 22'(joined(partial[RI][0][0], partial[RI][0][1]) + joined(partial[IR][0][0], partial[IR][0][1]));
    im_middle <= ((joined(partial[RI][1][0], partial[RI][1][1]) + joined(partial[IR][1][0], partial[IR][1][1])) <<< 1)
                 + joined(partial[RI][2][0], partial[RI][2][1]) + joined(partial[IR][2][0], partial[IR][2][1]);
    im_bottom <= joined(partial[RI][3][0], partial[RI][3][1]) + joined(partial[IR][3][0], partial[IR][3][1]) + half;
  end

  // combine
  always_ff @(posedge clk) begin
    product_re <= (41'(re_top) <<< 19) + (41'(re_middle) <<< 9) + 41'(re_bottom);
    product_im <= (41'(im_top) <<< 19) + (41'(im_middle) <<< 9) + 41'(im_bottom);
  end

endmodule
