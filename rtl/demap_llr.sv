// LLR lane multiply, round and saturate

module demap_llr (
  input  logic                    clk,
  input  logic [3:0][19:0]        operand,
  input  logic [2:0][3:0][6:0]    gain,
  output logic signed [5:0]       llr
);

  // Part p of the gain has weight 2^(6p), and the top part has 7 bits.
  // Piece i of the operand has weight 2^(7i), and the top piece is signed.
  // Each of the twelve products has its own gain copy, so that a gain
  // register drives a multiply of seven operand bits only.
  logic [15:0]        tile_n [4][3];
  logic signed [15:0] tile [4][3];
  logic signed [26:0] product [4];
  logic signed [45:0] sum;
  logic [23:0]        scaled_n;
  logic signed [23:0] scaled;

  function automatic logic signed [7:0] piece(input logic [19:0] value, input int index);
    case (index)
      0:       return signed'({1'b0, value[6:0]});
      1:       return signed'({1'b0, value[13:7]});
      default: return 8'(signed'(value[19:14]));
    endcase
  endfunction

  // Multiply the operand pieces by the gain parts. The tiles are stored
  // inverted, so the low bits of each product load straight from their
  // inverted outputs.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 3; index++) begin
        tile_n[part][index] <= ~(piece(operand[part], index) * signed'({1'b0, gain[index][part]}));
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 3; index++) begin
        tile[part][index] = ~tile_n[part][index];
      end
    end
  end

  // join the pieces of each part
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      product[part] <= (27'(tile[part][2]) <<< 14) + (27'(tile[part][1]) <<< 7) + 27'(tile[part][0]);
    end
  end

  // join the parts and round by 22 bits
  assign sum = (46'(product[3]) <<< 18) + (46'(product[2]) <<< 12) + (46'(product[1]) <<< 6) + 46'(product[0])
               + 46'sd2097152;

  always_ff @(posedge clk) begin
    scaled_n <= ~24'(sum >>> 22);
  end

  assign scaled = ~scaled_n;

  // saturate to 6 bits
  always_ff @(posedge clk) begin
    if (scaled > 24'sd31) begin
      llr <= 6'sd31;
    end else if (scaled < -24'sd32) begin
      llr <= -6'sd32;
    end else begin
      llr <= scaled[5:0];
    end
  end

endmodule
