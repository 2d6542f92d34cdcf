// IDFT group walker

module idft_walker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       step,
  input  logic       local_mode,
  input  logic [2:0] last_k,
  input  logic [8:0] quads_t,
  input  logic [9:0] block_quads,
  input  logic [9:0] total_quads,
  output logic       active,
  output logic [9:0] quad,
  output logic [2:0] k,
  output logic       first_h,
  output logic       last_h,
  output logic       last_block,
  output logic       group_last,
  output logic       pass_last
);

  // A quad is four samples. Quad mode visits quad (b r + k) T + h of every
  // block b and group h, for k = 0 to r-1. Local mode visits every word once.
  logic [9:0] block_base;
  logic [9:0] region;
  logic [8:0] h;

  assign quad       = region + {1'b0, h};
  assign first_h    = (h == 9'd0);
  assign last_h     = (h == quads_t - 9'd1);
  assign last_block = (block_base + block_quads == total_quads);
  assign group_last = local_mode || (k == last_k);
  assign pass_last  = local_mode ? (quad + 10'd2 >= total_quads) : (group_last && last_h && last_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      block_base <= '0;
      region     <= '0;
      h          <= '0;
      k          <= '0;
    end else if (start) begin
      active     <= 1'b1;
      block_base <= '0;
      region     <= '0;
      h          <= '0;
      k          <= '0;
    end else if (step && active) begin
      if (pass_last) begin
        active <= 1'b0;
      end
      if (local_mode) begin
        region <= region + 10'd2;
      end else if (k != last_k) begin
        k      <= k + 3'd1;
        region <= region + {1'b0, quads_t};
      end else if (!last_h) begin
        k      <= '0;
        h      <= h + 9'd1;
        region <= block_base;
      end else begin
        k          <= '0;
        h          <= '0;
        block_base <= block_base + block_quads;
        region     <= block_base + block_quads;
      end
    end
  end

endmodule
