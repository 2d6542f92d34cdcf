// Two-stage synchronizer

module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic sync_q1;
  logic sync_q2;

  always_ff @(posedge clk) begin
    sync_q1 <= data_in;
    sync_q2 <= sync_q1;
  end

  assign data_out = sync_q2;

endmodule
