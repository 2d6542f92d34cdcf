// Twiddle complex square

module idft_rotate_square (
  input  logic               clk,
  input  logic signed [25:0] x_re,
  input  logic signed [25:0] x_im,
  output logic signed [25:0] product_re,
  output logic signed [25:0] product_im
);

  // The real part is (re + im)(re - im) and the imaginary part twice re im.
  // Each operand is split into a signed high and an unsigned low part of
  // 13 bits, and each part of the second operand again into two of seven,
  // so that a stage holds 15x8 multiplies only. Every multiply registers its
  // own copy of its two parts, because multiplies that share an operand
  // register are merged back into wide ones by synthesis.
  localparam int Real = 0;
  localparam int Cross = 1;

  function automatic logic [13:0] part(input logic signed [26:0] value, input logic low);
    return low ? {1'b0, value[12:0]} : value[26:13];
  endfunction

  // parts of the 13- and 14-bit halves, the upper one scaled by 128
  function automatic logic [6:0] sub_part(input logic signed [26:0] value, input logic low, input logic lower);
    case ({low, lower})
      2'b00:   return value[26:20];
      2'b01:   return value[19:13];
      2'b10:   return {1'b0, value[12:7]};
      default: return value[6:0];
    endcase
  endfunction

  // Only the upper half and its upper part are signed. The registers hold
  // no sign copies or constant bits, and are extended in the multiply.
  function automatic logic signed [14:0] first_operand(input logic [13:0] value, input logic low);
    return low ? signed'({2'b00, value[12:0]}) : 15'(signed'(value));
  endfunction

  function automatic logic signed [7:0] second_operand(input logic [6:0] value, input logic low, input logic lower);
    case ({low, lower})
      2'b00:   return 8'(signed'(value));
      2'b10:   return signed'({2'b00, value[5:0]});
      default: return signed'({1'b0, value});
    endcase
  endfunction

  logic signed [26:0] sum;
  logic signed [26:0] difference;

  assign sum        = 27'(x_re) + 27'(x_im);
  assign difference = 27'(x_re) - 27'(x_im);

  // operand copies, by product (real, cross), parts (hh, hl, lh, ll) and sub-part
  logic [13:0] first [2][4][2];
  logic [6:0]  second [2][4][2];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 2; k++) begin
        first[Real][q][k]   <= part(sum, q[1]);
        first[Cross][q][k]  <= part(27'(x_re), q[1]);
        second[Real][q][k]  <= sub_part(difference, q[0], k[0]);
        second[Cross][q][k] <= sub_part(27'(x_im), q[0], k[0]);
      end
    end
  end

  // partial products
  logic signed [22:0] partial [2][4][2];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 2; k++) begin
          partial[o][q][k] <= first_operand(first[o][q][k], q[1]) * second_operand(second[o][q][k], q[0], k[0]);
        end
      end
    end
  end

  // sum the parts of equal weight, with the rounding half in the low sums
  localparam logic signed [31:0] Half = 32'sd1 <<< 23;

  function automatic logic signed [31:0] joined(input logic signed [22:0] upper, input logic signed [22:0] lower);
    return (32'(upper) <<< 7) + 32'(lower);
  endfunction

  logic signed [29:0] re_top;
  logic signed [30:0] re_middle;
  logic signed [31:0] re_bottom;
  logic signed [29:0] im_top;
  logic signed [30:0] im_middle;
  logic signed [31:0] im_bottom;

  always_ff @(posedge clk) begin
    re_top    <= 30'(joined(partial[Real][0][0], partial[Real][0][1]));
    re_middle <= 31'(joined(partial[Real][1][0], partial[Real][1][1]) + joined(partial[Real][2][0], partial[Real][2][1]));
    re_bottom <= joined(partial[Real][3][0], partial[Real][3][1]) + Half;
    im_top    <= 30'(joined(partial[Cross][0][0], partial[Cross][0][1]));
    im_middle <= 31'(joined(partial[Cross][1][0], partial[Cross][1][1]) + joined(partial[Cross][2][0], partial[Cross][2][1]));
    im_bottom <= (joined(partial[Cross][3][0], partial[Cross][3][1]) <<< 1) + Half;
  end

  // combine, round by 24
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [55:0] sum_re;
  logic signed [55:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = (56'(re_top) <<< 26) + (56'(re_middle) <<< 13) + 56'(re_bottom);
  assign sum_im = (56'(im_top) <<< 27) + (56'(im_middle) <<< 14) + 56'(im_bottom);

  always_ff @(posedge clk) begin
    product_re <= sum_re[49:24];
    product_im <= sum_im[49:24];
  end

endmodule
