// LLR lane multiply, round and saturate

module demap_llr (
  input  logic                    clk,
  input  logic [3:0][19:0]        operand,
  input  logic [3:0][6:0]         gain,
  output logic signed [5:0]       llr
);

  // Part p of the gain has weight 2^(6p), and the top part has 7 bits.
  logic signed [26:0] product [4];
  logic signed [45:0] sum;
  logic signed [23:0] scaled;

  // split the 25-bit gain into four narrow products
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      product[part] <= 27'($signed(operand[part]) * $signed({1'b0, gain[part]}));
    end
  end

  // join the parts and round by 22 bits
  assign sum = (46'(product[3]) <<< 18) + (46'(product[2]) <<< 12) + (46'(product[1]) <<< 6) + 46'(product[0])
               + 46'sd2097152;

  always_ff @(posedge clk) begin
    scaled <= 24'(sum >>> 22);
  end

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
