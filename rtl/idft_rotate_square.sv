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
  // 13 bits, and each part again into two pieces of seven, so that a stage
  // holds 7x7 products only. Every multiply registers its own copy of its
  // two pieces, because multiplies that share an operand register are
  // merged back into wide ones by synthesis, and a shared piece would drive
  // more than one multiply.
  localparam int Real = 0;
  localparam int Cross = 1;

  // pieces of the 13- and 14-bit halves, the upper one scaled by 128
  function automatic logic [6:0] piece(input logic signed [26:0] value, input logic low, input logic lower);
    case ({low, lower})
      2'b00:   return value[26:20];
      2'b01:   return value[19:13];
      2'b10:   return {1'b0, value[12:7]};
      default: return value[6:0];
    endcase
  endfunction

  // Only the upper piece of the upper half is signed. The product is
  // written as rows of AND gates, with the weight of a sign bit subtracted,
  // because synthesis builds a signed multiply in radix 4, whose operand
  // bits drive up to 19 sinks. Rows that the text adds up are kept as rows.
  function automatic logic signed [14:0] multiplied(input logic [6:0] a, input logic a_signed,
                                                    input logic [6:0] b, input logic b_signed);
    logic [6:0]  a_low;
    logic [6:0]  b_low;
    logic        a_negative;
    logic        b_negative;
    logic [14:0] total;
    a_low      = a_signed ? {1'b0, a[5:0]} : a;
    b_low      = b_signed ? {1'b0, b[5:0]} : b;
    a_negative = a_signed && a[6];
    b_negative = b_signed && b[6];
    total      = {2'b00, a_negative && b_negative, 12'd0};
    for (int i = 0; i < 7; i++) begin
      total = total + ({8'd0, b_low[i] ? a_low : 7'd0} << i);
    end
    total = total - {2'b00, a_negative ? b_low : 7'd0, 6'd0} - {2'b00, b_negative ? a_low : 7'd0, 6'd0};
    return signed'(total);
  endfunction

  logic signed [26:0] sum;
  logic signed [26:0] difference;

  assign sum        = 27'(x_re) + 27'(x_im);
  assign difference = 27'(x_re) - 27'(x_im);

  // operand copies, by product (real, cross), parts (hh, hl, lh, ll),
  // piece of the second operand and piece of the first
  logic [6:0] first [2][4][2][2];
  logic [6:0] second [2][4][2][2];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          first[Real][q][k][j]   <= piece(sum, q[1], j[0]);
          first[Cross][q][k][j]  <= piece(27'(x_re), q[1], j[0]);
          second[Real][q][k][j]  <= piece(difference, q[0], k[0]);
          second[Cross][q][k][j] <= piece(27'(x_im), q[0], k[0]);
        end
      end
    end
  end

  // partial products
  logic signed [14:0] partial [2][4][2][2];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 2; k++) begin
          for (int j = 0; j < 2; j++) begin
            partial[o][q][k][j] <= multiplied(first[o][q][k][j], !q[1] && !j[0], second[o][q][k][j], !q[0] && !k[0]);
          end
        end
      end
    end
  end

  // sum the parts of equal weight, with the rounding half in the low sums
  localparam logic signed [31:0] Half = 32'sd1 <<< 23;

  // The product of the two lower pieces stays below 2^14, so it is placed
  // beside the product of the upper pieces rather than added to it.
  function automatic logic signed [31:0] joined(input logic signed [14:0] upper_high, input logic signed [14:0] upper_low,
                                                input logic signed [14:0] lower_high, input logic [13:0] lower_low);
    return 32'(signed'({upper_high, lower_low})) + ((32'(upper_low) + 32'(lower_high)) <<< 7);
  endfunction

  logic signed [31:0] part_product [2][4];

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int q = 0; q < 4; q++) begin
        part_product[o][q] = joined(partial[o][q][0][0], partial[o][q][0][1], partial[o][q][1][0], partial[o][q][1][1][13:0]);
      end
    end
  end

  logic signed [29:0] re_top;
  logic signed [30:0] re_middle;
  logic signed [31:0] re_bottom;
  logic signed [29:0] im_top;
  logic signed [30:0] im_middle;
  logic signed [31:0] im_bottom;

  always_ff @(posedge clk) begin
    re_top    <= 30'(part_product[Real][0]);
    re_middle <= 31'(part_product[Real][1] + part_product[Real][2]);
    re_bottom <= part_product[Real][3] + Half;
    im_top    <= 30'(part_product[Cross][0]);
    im_middle <= 31'(part_product[Cross][1] + part_product[Cross][2]);
    im_bottom <= (part_product[Cross][3] <<< 1) + Half;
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
