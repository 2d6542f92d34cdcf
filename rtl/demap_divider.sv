// Restoring divider

module demap_divider #(
  parameter int DividendBits = 27,
  parameter int DivisorBits  = 17
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [DividendBits-1:0] dividend,
  input  logic [DivisorBits-1:0]  divisor,
  output logic                    done,
  output logic [DividendBits-1:0] quotient
);

  localparam int CountBits = $clog2(DividendBits + 1);

  logic                    busy;
  logic [CountBits-1:0]    count;
  logic [DivisorBits-1:0]  divisor_q;
  logic [DivisorBits-1:0]  remainder;
  logic [DividendBits-1:0] shifter;
  logic [DivisorBits:0]    partial;
  logic [DivisorBits+1:0]  difference;
  logic                    fits;
  logic                    last_step;

  // trial subtraction
  assign partial = {remainder, shifter[DividendBits-1]};
  assign difference = {1'b0, partial} - {2'b00, divisor_q};
  assign fits = ~difference[DivisorBits+1];
  assign last_step = (count == CountBits'(DividendBits - 1));

  // step control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & last_step;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        busy <= ~last_step;
        count <= count + 1'b1;
      end
    end
  end

  // The dividend shifts out at the top while quotient bits enter at the bottom.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= '0;
      shifter <= dividend;
    end else if (busy) begin
      remainder <= fits ? difference[DivisorBits-1:0] : partial[DivisorBits-1:0];
      shifter <= {shifter[DividendBits-2:0], fits};
    end
  end

  assign quotient = shifter;

endmodule
