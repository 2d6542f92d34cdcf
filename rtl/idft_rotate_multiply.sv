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
  // 13 bits, and each part of the second operand again into two of six and
  // seven bits, so that a stage holds 14x8 multiplies only. Every multiply
  // registers its own copy of its two parts, because multiplies that share
  // an operand register are merged back into wide ones by synthesis.
  localparam int RR = 0;
  localparam int II = 1;
  localparam int RI = 2;
  localparam int IR = 3;

  function automatic logic [12:0] part(input logic signed [25:0] value, input logic low);
    return low ? value[12:0] : value[25:13];
  endfunction

  // parts of the 13-bit halves, the upper one scaled by 64
  function automatic logic [6:0] sub_part(input logic signed [25:0] value, input logic low, input logic lower);
    case ({low, lower})
      2'b00:   return value[25:19];
      2'b01:   return {1'b0, value[18:13]};
      2'b10:   return value[12:6];
      default: return {1'b0, value[5:0]};
    endcase
  endfunction

  // Only the upper half and its upper part are signed. The registers hold
  // no sign copies or constant bits, and are extended in the multiply.
  function automatic logic signed [13:0] first_operand(input logic [12:0] value, input logic low);
    return low ? signed'({1'b0, value}) : 14'(signed'(value));
  endfunction

  function automatic logic signed [7:0] second_operand(input logic [6:0] value, input logic low, input logic lower);
    case ({low, lower})
      2'b00:   return 8'(signed'(value));
      2'b10:   return signed'({1'b0, value});
      default: return signed'({2'b00, value[5:0]});
    endcase
  endfunction

  // operand copies, by product (rr, ii, ri, ir), parts (hh, hl, lh, ll) and sub-part
  logic [12:0] first [4][4][2];
  logic [6:0]  second [4][4][2];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 2; k++) begin
        first[RR][q][k]  <= part(x_re, q[1]);
        first[II][q][k]  <= part(x_im, q[1]);
        first[RI][q][k]  <= part(x_re, q[1]);
        first[IR][q][k]  <= part(x_im, q[1]);
        second[RR][q][k] <= sub_part(y_re, q[0], k[0]);
        second[II][q][k] <= sub_part(y_im, q[0], k[0]);
        second[RI][q][k] <= sub_part(y_im, q[0], k[0]);
        second[IR][q][k] <= sub_part(y_re, q[0], k[0]);
      end
    end
  end

  // partial products
  logic signed [21:0] partial [4][4][2];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 2; k++) begin
          partial[o][q][k] <= first_operand(first[o][q][k], q[1]) * second_operand(second[o][q][k], q[0], k[0]);
        end
      end
    end
  end

  // sum the parts of equal weight, with the rounding half in the low sum
  localparam logic signed [29:0] Half = 30'sd1 <<< 23;

  function automatic logic signed [29:0] joined(input logic signed [21:0] upper, input logic signed [21:0] lower);
    return (30'(upper) <<< 6) + 30'(lower);
  endfunction

  logic signed [28:0] re_top;
  logic signed [29:0] re_middle;
  logic signed [29:0] re_bottom;
  logic signed [28:0] im_top;
  logic signed [29:0] im_middle;
  logic signed [29:0] im_bottom;

  always_ff @(posedge clk) begin
    re_top    <= 29'(joined(partial[RR][0][0], partial[RR][0][1]) - joined(partial[II][0][0], partial[II][0][1]));
    re_middle <= joined(partial[RR][1][0], partial[RR][1][1]) + joined(partial[RR][2][0], partial[RR][2][1])
                 - joined(partial[II][1][0], partial[II][1][1]) - joined(partial[II][2][0], partial[II][2][1]);
    re_bottom <= joined(partial[RR][3][0], partial[RR][3][1]) - joined(partial[II][3][0], partial[II][3][1]) + Half;
    im_top    <= 29'(joined(partial[RI][0][0], partial[RI][0][1]) + joined(partial[IR][0][0], partial[IR][0][1]));
    im_middle <= joined(partial[RI][1][0], partial[RI][1][1]) + joined(partial[RI][2][0], partial[RI][2][1])
                 + joined(partial[IR][1][0], partial[IR][1][1]) + joined(partial[IR][2][0], partial[IR][2][1]);
    im_bottom <= joined(partial[RI][3][0], partial[RI][3][1]) + joined(partial[IR][3][0], partial[IR][3][1]) + Half;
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
