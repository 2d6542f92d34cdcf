// Weight sets

module eq_weights #(
  parameter int LAYERS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              wgt_valid,
  input  logic              wgt_last,
  input  logic [127:0]      wgt_data,
  output logic              wgt_ready,

  input  logic              core_configured,

  input  logic [3:0]        check_tag,
  input  logic [8:0]        check_prb,
  output logic              weight_match,

  input  logic              prb_swap,
  input  logic              prb_accept,
  input  logic              prb_first,
  input  logic              weight_drop,
  input  logic [15:0]       drop_tags,
  input  logic              sym_seen,

  output logic [1:0][127:0] active_weights,
  output logic [1:0][15:0]  active_bias,
  output logic              bias_add,
  output logic              bias_restart,

  output logic              error_beat
);

  // register the weight port
  logic         valid_q;
  logic         last_q;
  logic [127:0] data_q;
  logic         ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      last_q     <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q    <= wgt_valid;
      last_q     <= wgt_last;
      ready_seen <= wgt_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= wgt_data;
  end

  // frame the beats
  logic       taken;
  logic [1:0] position;
  logic       beat_error;
  logic       set_done;

  assign taken      = valid_q && ready_seen;
  assign beat_error = taken && (position == 2'd2 ? !last_q : last_q);
  assign set_done   = taken && position == 2'd2 && last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (taken) begin
      if (beat_error || position == 2'd2) begin
        position <= 2'd0;
      end else begin
        position <= position + 2'd1;
      end
    end
  end

  // load the next set beat by beat
  // Store the next set inverted. The flops have only an inverted output, so
  // each copy between registers of opposite polarity needs no inverter.
  logic [127:0] next_layer0_inverted;
  logic [31:0]  next_bias_inverted;
  logic [8:0]   next_prb_inverted;
  logic         next_first_n;
  logic [3:0]   next_tag_inverted;
  logic [8:0]   next_prb;
  logic         next_first;
  logic [3:0]   next_tag;
  logic [3:0]   incoming_tag;

  logic load_beat0;
  logic load_beat2;
  logic beat0_clk;
  logic beat2_clk;

  assign load_beat0 = taken && position == 2'd0;
  assign load_beat2 = taken && position == 2'd2;

  clock_gate u_gate_beat0 (
    .clk         (clk),
    .enable      (load_beat0),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  clock_gate u_gate_beat2 (
    .clk         (clk),
    .enable      (load_beat2),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat2_clk)
  );

  always_ff @(posedge beat0_clk) begin
    next_layer0_inverted <= ~data_q;
  end

  always_ff @(posedge beat2_clk) begin
    next_bias_inverted <= ~data_q[31:0];
    next_prb_inverted  <= ~data_q[40:32];
    next_first_n       <= ~data_q[41];
    next_tag_inverted  <= ~data_q[47:44];
  end

  assign next_prb     = ~next_prb_inverted;
  assign next_first   = ~next_first_n;
  assign next_tag     = ~next_tag_inverted;
  assign incoming_tag = data_q[47:44];

  // apply the discard rules after a dropped symbol
  logic        next_complete;
  logic        discard_partial;
  logic [15:0] discard_tags;
  logic [15:0] discard_now;
  logic        next_discard;
  logic        keep_set;

  assign discard_now  = drop_tags | (sym_seen ? 16'd0 : discard_tags);
  assign next_discard = weight_drop || (next_complete && discard_now[next_tag]);

  // An emptied set that was still arriving is dropped when its last beat comes.
  always_comb begin
    keep_set = 1'b1;
    if (discard_partial || (weight_drop && position != 2'd0)) begin
      keep_set = 1'b0;
    end else if (discard_now[incoming_tag]) begin
      keep_set = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_complete <= 1'b0;
    end else if (next_discard || prb_accept) begin
      next_complete <= 1'b0;
    end else if (set_done && keep_set) begin
      next_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_partial <= 1'b0;
    end else if (set_done || beat_error) begin
      discard_partial <= 1'b0;
    end else if (weight_drop && position != 2'd0) begin
      discard_partial <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_tags <= '0;
    end else begin
      discard_tags <= discard_now;
    end
  end

  // Lower ready one cycle early, because a beat may be on the port
  // while the third beat of the set is still in the edge register.
  logic complete_next;
  logic [1:0] position_next;

  assign complete_next = !(next_discard || prb_accept) && (next_complete || (set_done && keep_set));
  assign position_next = taken ? ((beat_error || position == 2'd2) ? 2'd0 : position + 2'd1) : position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_ready <= 1'b0;
    end else begin
      wgt_ready <= core_configured && !complete_next && !(position_next == 2'd2 && wgt_ready);
    end
  end

  // check the next set at a PRB start
  assign weight_match = next_complete
                     && next_tag == check_tag
                     && next_prb == check_prb
                     && next_first == (check_prb == 9'd0);

  // copy the next set to the active set
  logic [127:0] active_layer0;
  logic [127:0] active_layer1;
  logic [31:0]  active_bias_word;
  logic         active_clk;

  clock_gate u_gate_active (
    .clk         (clk),
    .enable      (prb_swap),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_layer0    <= ~next_layer0_inverted;
    active_bias_word <= ~next_bias_inverted;
  end

  // keep layer 1 weights from beat 1
  if (LAYERS > 1) begin : g_layer1
    logic         beat1_clk;
    logic [127:0] next_layer1_inverted;
    logic [127:0] active_layer1_q;

    clock_gate u_gate_beat1 (
      .clk         (clk),
      .enable      (taken && position == 2'd1),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (beat1_clk)
    );

    always_ff @(posedge beat1_clk) begin
      next_layer1_inverted <= ~data_q;
    end

    always_ff @(posedge active_clk) begin
      active_layer1_q <= ~next_layer1_inverted;
    end

    assign active_layer1 = active_layer1_q;
  end else begin : g_no_layer1
    assign active_layer1 = '0;
  end

  assign active_weights[0] = active_layer0;
  assign active_weights[1] = active_layer1;
  assign active_bias[0]    = active_bias_word[15:0];
  assign active_bias[1]    = LAYERS > 1 ? active_bias_word[31:16] : 16'd0;

  // signal the bias sum one cycle after the swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias_add     <= 1'b0;
      bias_restart <= 1'b0;
      error_beat   <= 1'b0;
    end else begin
      bias_add     <= prb_accept;
      bias_restart <= prb_first;
      error_beat   <= beat_error;
    end
  end

endmodule
