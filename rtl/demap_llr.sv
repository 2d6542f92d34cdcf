// LLR lane multiply, round and saturate

module demap_llr (
  input  logic               clk,
  input  logic signed [19:0] operand_low,
  input  logic signed [19:0] operand_high,
  input  logic [12:0]        gain_low,
  input  logic [11:0]        gain_high,
  output logic signed [5:0]  llr
);

  logic signed [32:0] product_low;
  logic signed [31:0] product_high;
  logic signed [45:0] sum;
  logic signed [23:0] scaled;

  // split the 25-bit gain into two narrow products
  always_ff @(posedge clk) begin
    product_low <= 33'(operand_low * $signed({1'b0, gain_low}));
    product_high <= 32'(operand_high * $signed({1'b0, gain_high}));
  end

  // join the halves and round by 22 bits
  assign sum = 46'($signed({product_high, 13'd0})) + 46'(product_low) + 46'sd2097152;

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
