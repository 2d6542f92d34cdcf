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

  // Register the operands and copies of the start, since the start would
  // otherwise reach every remainder and quotient bit straight from the
  // caller's state decode. The division begins one cycle after start. The
  // divisor is held inverted until it moves into the divisor register.
  logic [3:0]              load;
  logic [DividendBits-1:0] dividend_q;
  logic [DivisorBits-1:0]  divisor_in_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= '0;
    end else begin
      load <= {4{start}};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dividend_q <= dividend;
      divisor_in_n <= ~divisor;
    end
  end

  // step control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & last_step;
      if (load[0]) begin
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
    if (load[0]) begin
      divisor_q <= ~divisor_in_n;
    end
    if (load[1]) begin
      remainder <= '0;
    end else if (busy) begin
      remainder <= fits ? difference[DivisorBits-1:0] : partial[DivisorBits-1:0];
    end
    for (int b = 0; b < DividendBits; b++) begin
      if (load[2 + b % 2]) begin
        shifter[b] <= dividend_q[b];
      end else if (busy) begin
        shifter[b] <= (b == 0) ? fits : shifter[b > 0 ? b - 1 : 0];
      end
    end
  end

  assign quotient = shifter;

endmodule
