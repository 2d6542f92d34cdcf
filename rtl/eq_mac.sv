// Equalizer MAC lane

module eq_mac #(
  parameter int LAYERS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [127:0]      sample_word,
  input  logic              mac_start,
  input  logic              mac_keep,
  input  logic              mac_first,
  input  logic              mac_last,
  input  logic              mac_half,

  input  logic [1:0][127:0] active_weights,
  input  logic [1:0][15:0]  active_bias,
  input  logic              bias_add,
  input  logic              bias_restart,

  output logic [1:0][31:0]  layer_sample,
  output logic              sample_valid,
  output logic              sample_first,
  output logic              sample_last,
  output logic              sample_half,

  output logic [1:0][24:0]  bias_sum
);

  localparam int Copies = 8;

  // Hold the bin, so that a bin that breaks the spacing cannot disturb the one in progress.
  // Store it inverted, so that the bin register's inverted output drives it directly.
  logic [127:0] antenna_hold_inverted;
  logic         hold_clk;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (mac_start),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    antenna_hold_inverted <= ~sample_word;
  end

  // step through the eight operand pairs
  logic                  select_active;
  logic [Copies-1:0][2:0] select_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_active <= 1'b0;
    end else if (mac_start) begin
      select_active <= 1'b1;
    end else if (select_step[0] == 3'd7) begin
      select_active <= 1'b0;
    end
  end

  // Keep a copy of the step per operand group to limit the select fanout.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < Copies; copy++) begin
      if (!rst_n) begin
        select_step[copy] <= 3'd0;
      end else if (mac_start) begin
        select_step[copy] <= 3'd0;
      end else if (select_active) begin
        select_step[copy] <= select_step[copy] + 3'd1;
      end
    end
  end

  // carry the bin flags past the next bin
  logic flags_keep;
  logic flags_first;
  logic flags_last;
  logic flags_half;
  logic tail_keep;
  logic tail_first;
  logic tail_last;
  logic tail_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_keep  <= 1'b0;
      flags_first <= 1'b0;
      flags_last  <= 1'b0;
      flags_half  <= 1'b0;
    end else if (mac_start) begin
      flags_keep  <= mac_keep;
      flags_first <= mac_first;
      flags_last  <= mac_last;
      flags_half  <= mac_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_keep  <= 1'b0;
      tail_first <= 1'b0;
      tail_last  <= 1'b0;
      tail_half  <= 1'b0;
    end else if (select_active && select_step[0] == 3'd7) begin
      tail_keep  <= flags_keep;
      tail_first <= flags_first;
      tail_last  <= flags_last;
      tail_half  <= flags_half;
    end
  end

  // select the operands
  // Each real multiplier gets its own operand registers: wI, wQ, yI and yQ
  // would otherwise each feed two multipliers. The weight has a copy for
  // each antenna byte.
  logic [3:0][1:0][15:0] operand_weight;
  logic [3:0][15:0] operand_antenna;

  function automatic logic [31:0] weight_of(input logic [1:0][127:0] weights, input logic [2:0] step);
    logic [127:0] layer_word;
    layer_word = (step[2] && LAYERS > 1) ? weights[1] : (step[2] ? 128'd0 : weights[0]);
    return layer_word[32 * step[1:0] +: 32];
  endfunction

  function automatic logic [31:0] antenna_of(input logic [127:0] word, input logic [1:0] antenna);
    return word[32 * antenna +: 32];
  endfunction

  // feed multiplier 0 wI yI, 1 wQ yQ, 2 wI yQ, 3 wQ yI
  logic [3:0][31:0] weight_pick;
  logic [3:0][31:0] antenna_pick;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      weight_pick[m]  = weight_of(active_weights, select_step[m]);
      antenna_pick[m] = antenna_of(~antenna_hold_inverted, select_step[4 + m][1:0]);
    end
  end

  always_ff @(posedge clk) begin
    operand_weight[0]  <= {2{weight_pick[0][31:16]}};
    operand_weight[1]  <= {2{weight_pick[1][15:0]}};
    operand_weight[2]  <= {2{weight_pick[2][31:16]}};
    operand_weight[3]  <= {2{weight_pick[3][15:0]}};
    operand_antenna[0] <= antenna_pick[0][31:16];
    operand_antenna[1] <= antenna_pick[1][15:0];
    operand_antenna[2] <= antenna_pick[2][15:0];
    operand_antenna[3] <= antenna_pick[3][31:16];
  end

  // track stage valid and pair index
  // Every second pair register holds the complement, so that no copy needs an inverter.
  logic       operand_valid;
  logic [2:0] operand_pair_inverted;
  logic       partial_valid;
  logic [2:0] partial_pair;
  logic       byte_valid;
  logic [2:0] byte_pair_inverted;
  logic       product_valid;
  logic [2:0] product_pair;
  logic       combine_valid;
  logic [2:0] combine_pair_inverted;
  logic       acc_valid;
  logic [2:0] acc_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      byte_valid    <= 1'b0;
      product_valid <= 1'b0;
      combine_valid <= 1'b0;
      acc_valid     <= 1'b0;
    end else begin
      operand_valid <= select_active;
      partial_valid <= operand_valid;
      byte_valid    <= partial_valid;
      product_valid <= byte_valid;
      combine_valid <= product_valid;
      acc_valid     <= combine_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_pair_inverted <= ~select_step[0];
    partial_pair          <= ~operand_pair_inverted;
    byte_pair_inverted    <= ~partial_pair;
    product_pair          <= ~byte_pair_inverted;
    combine_pair_inverted <= ~product_pair;
    acc_pair              <= ~combine_pair_inverted;
  end

  // multiply each 2-bit slice of the antenna part, the top slice signed
  logic [3:0][7:0][17:0] slice_product;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      for (int slice = 0; slice < 7; slice++) begin
        slice_product[m][slice] <= 18'($signed(operand_weight[m][slice / 4])
                                       * $signed({1'b0, operand_antenna[m][2 * slice +: 2]}));
      end
      slice_product[m][7] <= 18'($signed(operand_weight[m][1]) * $signed(operand_antenna[m][15:14]));
    end
  end

  // sum the slices of each antenna byte
  // Store the byte sums inverted, since their low bits are plain copies of a
  // slice product on one side and of the product on the other.
  logic [3:0][23:0] byte_low_inverted;
  logic [3:0][23:0] byte_high_inverted;
  logic [3:0][23:0] byte_low;
  logic [3:0][23:0] byte_high;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      byte_low_inverted[m]  <= ~((24'($signed(slice_product[m][3])) << 6)
                               + (24'($signed(slice_product[m][2])) << 4)
                               + (24'($signed(slice_product[m][1])) << 2)
                               + 24'($signed(slice_product[m][0])));
      byte_high_inverted[m] <= ~((24'($signed(slice_product[m][7])) << 6)
                               + (24'($signed(slice_product[m][6])) << 4)
                               + (24'($signed(slice_product[m][5])) << 2)
                               + 24'($signed(slice_product[m][4])));
    end
  end

  assign byte_low  = ~byte_low_inverted;
  assign byte_high = ~byte_high_inverted;

  // join the two bytes
  logic [3:0][31:0] product;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      product[m] <= (32'($signed(byte_high[m])) << 8) + 32'($signed(byte_low[m]));
    end
  end

  // combine the complex parts
  logic [32:0] combine_i;
  logic [32:0] combine_q;

  always_ff @(posedge clk) begin
    combine_i <= 33'($signed(product[0]) - $signed(product[1]));
    combine_q <= 33'($signed(product[2]) + $signed(product[3]));
  end

  // accumulate, restarting at the first antenna of each layer
  logic [34:0] acc_i;
  logic [34:0] acc_q;
  logic        acc_restart;

  assign acc_restart = combine_pair_inverted[1:0] == 2'b11;

  always_ff @(posedge clk) begin
    if (acc_restart) begin
      acc_i <= 35'($signed(combine_i));
      acc_q <= 35'($signed(combine_q));
    end else begin
      acc_i <= 35'($signed(acc_i) + $signed(combine_i));
      acc_q <= 35'($signed(acc_q) + $signed(combine_q));
    end
  end

  // round half up and saturate
  function automatic logic [15:0] round_saturate(input logic [34:0] value);
    logic signed [35:0] biased;
    logic signed [20:0] shifted;
    biased  = $signed({value[34], value}) + 36'sd16384;
    shifted = 21'(biased >>> 15);
    if (shifted > 21'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -21'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic [31:0] rounded;
  logic        round_layer0;
  logic        round_layer1;
  logic        layer0_clk;
  logic        layer1_clk;

  assign rounded      = {round_saturate(acc_i), round_saturate(acc_q)};
  assign round_layer0 = acc_valid && acc_pair == 3'd3;
  assign round_layer1 = acc_valid && acc_pair == 3'd7;

  clock_gate u_gate_layer0 (
    .clk         (clk),
    .enable      (round_layer0),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (layer0_clk)
  );

  clock_gate u_gate_layer1 (
    .clk         (clk),
    .enable      (round_layer1),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (layer1_clk)
  );

  logic [31:0] sample_layer0;
  logic [31:0] sample_layer1;

  always_ff @(posedge layer0_clk) begin
    sample_layer0 <= rounded;
  end

  always_ff @(posedge layer1_clk) begin
    sample_layer1 <= rounded;
  end

  assign layer_sample[0] = sample_layer0;
  assign layer_sample[1] = LAYERS > 1 ? sample_layer1 : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
      sample_half  <= 1'b0;
    end else begin
      sample_valid <= round_layer1 && tail_keep;
      sample_first <= round_layer1 && tail_first;
      sample_last  <= round_layer1 && tail_last;
      sample_half  <= tail_half;
    end
  end

  // sum the bias of each accepted PRB
  // Split each add over two cycles, low 13 bits first, because PRBs come 96 cycles apart.
  logic [1:0][24:0] bias_total;
  logic [1:0][13:0] low_sum_inverted;
  logic [1:0][11:0] high_addend_inverted;
  logic [1:0][13:0] low_sum;
  logic [1:0][11:0] high_addend;
  logic             high_pending;
  logic             high_restart;
  logic [1:0][24:0] bias_addend;

  assign bias_addend[0] = 25'($signed(active_bias[0]));
  assign bias_addend[1] = 25'($signed(active_bias[1]));

  // Hold the low sum and the high addend inverted, so that their copies need no inverter.
  assign low_sum     = ~low_sum_inverted;
  assign high_addend = ~high_addend_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      high_restart <= 1'b0;
    end else begin
      high_pending <= bias_add;
      if (bias_add) begin
        high_restart <= bias_restart;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      if (bias_add) begin
        low_sum_inverted[layer]     <= ~({1'b0, bias_restart ? 13'd0 : bias_total[layer][12:0]} + {1'b0, bias_addend[layer][12:0]});
        high_addend_inverted[layer] <= ~bias_addend[layer][24:13];
      end
      if (high_pending) begin
        bias_total[layer][12:0]  <= low_sum[layer][12:0];
        bias_total[layer][24:13] <= (high_restart ? 12'd0 : bias_total[layer][24:13]) + high_addend[layer] + 12'(low_sum[layer][13]);
      end
    end
  end

  assign bias_sum[0] = bias_total[0];
  assign bias_sum[1] = LAYERS > 1 ? bias_total[1] : 25'd0;

endmodule
