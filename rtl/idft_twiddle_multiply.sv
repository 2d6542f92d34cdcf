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
  // bits and each part again into pieces of six (or five) and five bits, the
  // twiddle into a signed part of five bits and unsigned parts of four, five
  // and four, so that a stage holds 6x6 multiplies only. Every multiply
  // registers its own copy of its two pieces, because multiplies that share
  // an operand register are merged back into wide ones by synthesis.
  localparam int RR = 0;
  localparam int II = 1;
  localparam int RI = 2;
  localparam int IR = 3;

  // pieces of the ten-bit halves, the upper one scaled by 32
  function automatic logic [5:0] sample_piece(input logic signed [20:0] value, input logic low, input logic lower);
    case ({low, lower})
      2'b00:   return value[20:15];
      2'b01:   return {1'b0, value[14:10]};
      2'b10:   return {1'b0, value[9:5]};
      default: return {1'b0, value[4:0]};
    endcase
  endfunction

  // parts of the nine-bit halves, the upper one scaled by 16
  function automatic logic [4:0] twiddle_part(input logic [17:0] value, input logic low, input logic lower);
    case ({low, lower})
      2'b00:   return value[17:13];
      2'b01:   return {1'b0, value[12:9]};
      2'b10:   return value[8:4];
      default: return {1'b0, value[3:0]};
    endcase
  endfunction

  // Only the top piece and part are signed. The other registers are
  // extended with zeros in the multiply, so that no register holds a
  // constant or a copied sign bit.
  function automatic logic signed [5:0] first_operand(input logic [5:0] piece, input logic low, input logic lower);
    return (!low && !lower) ? signed'(piece) : signed'({1'b0, piece[4:0]});
  endfunction

  function automatic logic signed [5:0] second_operand(input logic [4:0] part, input logic low, input logic lower);
    case ({low, lower})
      2'b00:   return 6'(signed'(part));
      2'b01:   return signed'({2'b00, part[3:0]});
      2'b10:   return signed'({1'b0, part});
      default: return signed'({2'b00, part[3:0]});
    endcase
  endfunction

  logic [17:0] twiddle_re;
  logic [17:0] twiddle_im;

  assign twiddle_re = twiddle[35:18];
  assign twiddle_im = twiddle[17:0];

  // operand copies, by product (rr, ii, ri, ir), parts (hh, hl, lh, ll),
  // twiddle sub-part and sample piece
  logic [5:0] first [4][4][2][2];
  logic [4:0] second [4][4][2][2];
  logic [1:0] shift_operand_n;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          first[RR][q][k][j]  <= sample_piece(v_re, q[1], j[0]);
          second[RR][q][k][j] <= twiddle_part(twiddle_re, q[0], k[0]);
          first[II][q][k][j]  <= sample_piece(v_im, q[1], j[0]);
          second[II][q][k][j] <= twiddle_part(twiddle_im, q[0], k[0]);
          first[RI][q][k][j]  <= sample_piece(v_re, q[1], j[0]);
          second[RI][q][k][j] <= twiddle_part(twiddle_im, q[0], k[0]);
          first[IR][q][k][j]  <= sample_piece(v_im, q[1], j[0]);
          second[IR][q][k][j] <= twiddle_part(twiddle_re, q[0], k[0]);
        end
      end
    end
    shift_operand_n <= ~shift;
  end

  // partial products
  logic signed [11:0] partial [4][4][2][2];
  logic [1:0]         shift_partial;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 2; k++) begin
          for (int j = 0; j < 2; j++) begin
            partial[o][q][k][j] <= first_operand(first[o][q][k][j], q[1], j[0])
                                   * second_operand(second[o][q][k][j], q[0], k[0]);
          end
        end
      end
    end
    shift_partial <= ~shift_operand_n;
  end

  // join the pieces and sub-parts of each part product
  function automatic logic signed [23:0] joined(input logic signed [11:0] upper_high, input logic signed [11:0] upper_low,
                                                input logic signed [11:0] lower_high, input logic signed [11:0] lower_low);
    return (((24'(upper_high) <<< 5) + 24'(upper_low)) <<< 4) + (24'(lower_high) <<< 5) + 24'(lower_low);
  endfunction

  // Hold the part products and the last shift copy inverted, which drops the inverters on the
  // bits that the partial products pass through unchanged.
  logic signed [23:0] pair_n [4][4];
  logic signed [23:0] pair [4][4];
  logic [1:0]         shift_pair_n;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int q = 0; q < 4; q++) begin
        pair_n[o][q] <= ~joined(partial[o][q][0][0], partial[o][q][0][1], partial[o][q][1][0], partial[o][q][1][1]);
      end
    end
    shift_pair_n <= ~shift_partial;
  end

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int q = 0; q < 4; q++) begin
        pair[o][q] = ~pair_n[o][q];
      end
    end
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

  assign half = 24'sd1 <<< (5'd17 + {3'd0, ~shift_pair_n});

  always_ff @(posedge clk) begin
    re_top    <= 22'(pair[RR][0] - pair[II][0]);
    re_middle <= ((pair[RR][1] - pair[II][1]) <<< 1) + pair[RR][2] - pair[II][2];
    re_bottom <= pair[RR][3] - pair[II][3] + half;
    im_top    <= 22'(pair[RI][0] + pair[IR][0]);
    im_middle <= ((pair[RI][1] + pair[IR][1]) <<< 1) + pair[RI][2] + pair[IR][2];
    im_bottom <= pair[RI][3] + pair[IR][3] + half;
  end

  // combine
  always_ff @(posedge clk) begin
    product_re <= (41'(re_top) <<< 19) + (41'(re_middle) <<< 9) + 41'(re_bottom);
    product_im <= (41'(im_top) <<< 19) + (41'(im_middle) <<< 9) + 41'(im_bottom);
  end

endmodule
