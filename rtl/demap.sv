// LLR demapper

module demap
  import fulton_pkg::BufferReadLatency;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         demap_start,
  input  logic         demap_layer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         demap_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]   demap_nprb,
  input  logic [1:0]   demap_modulation,
  input  logic [24:0]  demap_gain,
  input  logic [14:0]  demap_unit,
  output logic         demap_done,

  output logic         demap_read_enable,
  output logic [8:0]   demap_read_address,
  input  logic [255:0] demap_read_data,

  output logic         llr_valid,
  output logic         llr_layer,
  output logic         llr_last,
  output logic [47:0]  llr_data,
  input  logic         llr_ready
);

  localparam int Lanes = 8;
  localparam int Axes = 2;
  localparam int Levels = 4;
  localparam int FifoDepth = 16;
  localparam int PointerBits = $clog2(FifoDepth);
  localparam int Stages = 7;

  typedef enum logic [1:0] {
    Idle,
    Setup,
    Run,
    Drain
  } state_t;

  state_t state;

  logic                         load_parameters;
  logic                         parameter_clk;
  logic                         copy_clk;
  logic [Lanes/2-1:0][24:0]     gain_stage_n;
  logic                         run_layer;
  logic [1:0]                   run_modulation;
  logic [Lanes-1:0][2:0][24:0] gain;
  logic [Axes-1:0][Levels-1:1][2:0][1:0] threshold_modulation;
  logic [Axes-1:0][14:0]        threshold_unit_n;
  logic [Axes-1:0][Levels-1:1][17:0] threshold;

  logic                         order_done;
  logic [11:0]                  position;
  logic                         final_position;
  logic                         issue;
  logic [PointerBits:0]         credits;

  logic [BufferReadLatency:0]   request_valid;
  logic [1:0]                   request_final_even_n;
  logic [1:0]                   request_final_odd;
  logic [1:0][2:0]              request_lane_even_n;
  logic [2:0]                   request_lane_odd;
  logic [3:0][2:0]              sample_lane;

  logic                         sample_valid;
  logic                         sample_final_n;
  logic [31:0]                  sample_n;
  logic [Axes-1:0][3:0]         sample_sign;
  logic [Axes-1:0][3:0]         first_sign;
  logic [Axes-1:0][3:0]         second_sign;
  logic [Stages:1]              stage_valid;
  logic [3:0]                   stage_final_odd;
  logic [2:0]                   stage_final_even_n;
  logic signed [Axes-1:0][1:0][19:0] term_first;
  logic [Axes-1:0][2:0][19:0]   term_second_n;
  logic [Lanes-1:0][3:0][19:0]  operand;
  logic [Lanes-1:0][5:0]        llr;

  logic [2:0]                   pack_count;
  logic [3:0]                   pack_sum;
  logic                         emit;
  logic [Lanes-1:0][5:0]        hold;
  logic [2*Lanes-1:0][5:0]      combined;

  logic                         push;
  logic                         pop;
  logic                         output_enable;
  logic                         output_clk;
  logic [PointerBits-1:0]       write_pointer;
  logic [PointerBits-1:0]       read_pointer;
  logic [PointerBits:0]         fill;
  logic [FifoDepth-1:0]         entry_clk;
  logic [FifoDepth-1:0][48:0]   entry;

  // Fold a level toward the next threshold: A 2^(q-i) - |t|. The sign
  // comes from four register copies, one for each five bits of the result,
  // to keep it off the term's loads.
  function automatic logic signed [19:0] fold(input logic [17:0] limit, input logic signed [19:0] term,
                                              input logic [3:0] sign);
    logic signed [19:0] sum;
    logic signed [19:0] difference;
    sum        = $signed({2'b00, limit}) + term;
    difference = $signed({2'b00, limit}) - term;
    for (int quarter = 0; quarter < 4; quarter++) begin
      fold[5*quarter +: 5] = sign[quarter] ? sum[5*quarter +: 5] : difference[5*quarter +: 5];
    end
  endfunction

  // run control
  assign load_parameters = (state == Idle) && demap_start;
  assign issue = (state == Run) && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      demap_done <= 1'b0;
    end else begin
      demap_done <= 1'b0;
      case (state)
        Idle: begin
          if (demap_start) begin
            state <= Setup;
          end
        end
        Setup: begin
          if (order_done) begin
            state <= Run;
          end
        end
        Run: begin
          if (issue && final_position) begin
            state <= Drain;
          end
        end
        Drain: begin
          if (llr_valid && llr_ready && llr_last) begin
            state <= Idle;
            demap_done <= 1'b1;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // copy the symbol's scale per lane
  clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (load_parameters),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    run_layer <= demap_layer;
    run_modulation <= demap_modulation;
    for (int pair = 0; pair < Lanes / 2; pair++) begin
      gain_stage_n[pair] <= ~demap_gain;
    end
    for (int axis = 0; axis < Axes; axis++) begin
      threshold_unit_n[axis] <= ~demap_unit;
      for (int level = 1; level < Levels; level++) begin
        threshold_modulation[axis][level] <= {3{demap_modulation}};
      end
    end
  end

  // Spread the gain to the multiply copies during setup, in two steps, so
  // that the gain register of the symbol control drives few loads. The
  // first sample reaches the lanes long after setup.
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (state == Setup),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int lane = 0; lane < Lanes; lane++) begin
      for (int piece = 0; piece < 3; piece++) begin
        gain[lane][piece] <= ~gain_stage_n[lane / 2];
      end
    end
  end

  // Shift the thresholds during setup, from copies of the modulation for
  // each third, so that the modulation register of the symbol control drives
  // few loads. Setup lasts at least one cycle, and the first sample folds
  // later.
  always_ff @(posedge clk) begin
    if (state == Setup) begin
      for (int axis = 0; axis < Axes; axis++) begin
        for (int level = 1; level < Levels; level++) begin
          for (int third = 0; third < 3; third++) begin
            if (int'(threshold_modulation[axis][level][third]) + 1 >= level) begin
              threshold[axis][level][6*third +: 6] <= 6'(({3'b000, ~threshold_unit_n[axis]}
                                                          << (int'(threshold_modulation[axis][level][third]) + 1 - level))
                                                         >> (6 * third));
            end else begin
              threshold[axis][level][6*third +: 6] <= '0;
            end
          end
        end
      end
    end
  end

  // read in natural order
  demap_order u_order (
    .clk            (clk),
    .rst_n          (rst_n),
    .setup_start    (load_parameters),
    .nprb           (demap_nprb),
    .setup_done     (order_done),
    .step           (issue),
    .position       (position),
    .final_position (final_position)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[BufferReadLatency-1:0], issue};
    end
  end

  // Even taps of the final and lane pipes hold the complement, so that each
  // tap loads straight from the inverted output of the one before. The taps
  // are written out for a read latency of three.
  always_ff @(posedge clk) begin
    request_final_even_n[0] <= ~final_position;
    request_final_odd[0] <= ~request_final_even_n[0];
    request_final_even_n[1] <= ~request_final_odd[0];
    request_final_odd[1] <= ~request_final_even_n[1];

    request_lane_even_n[0] <= ~position[2:0];
    request_lane_odd <= ~request_lane_even_n[0];
    request_lane_even_n[1] <= ~request_lane_odd;
    sample_lane <= {4{~request_lane_even_n[1]}};

    if (issue) begin
      demap_read_address <= position[11:3];
    end
  end

  assign demap_read_enable = request_valid[0];

  // Clock the fold and lane stages only while a sample is on its way
  // A stage that holds no valid sample keeps its old value, which the packing never reads, since it
  // takes the lanes only with stage_valid. The lane and final pipes stay on the free clock.
  logic lane_active;
  logic lane_clk;

  assign lane_active = request_valid[BufferReadLatency] || sample_valid || (|stage_valid[Stages-1:1]);

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_active),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Pick the sample's lane, with a copy of the lane for each byte. The
  // sample is stored inverted, so the first terms load from its inverted
  // output.
  logic [31:0] sample;

  assign sample = ~sample_n;

  always_ff @(posedge lane_clk) begin
    for (int part = 0; part < 4; part++) begin
      sample_n[8*part +: 8] <= ~demap_read_data[32*sample_lane[part] + 8*part +: 8];
    end
    sample_sign <= {{4{demap_read_data[32*sample_lane[3] + 15]}}, {4{demap_read_data[32*sample_lane[3] + 31]}}};
  end

  always_ff @(posedge clk) begin
    sample_final_n <= ~request_final_odd[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      sample_valid <= request_valid[BufferReadLatency];
      stage_valid <= {stage_valid[Stages-1:1], sample_valid};
    end
  end

  // carry the final flag beside the seven lane stages
  always_ff @(posedge clk) begin
    stage_final_odd[0] <= ~sample_final_n;
    for (int pair = 0; pair < 3; pair++) begin
      stage_final_even_n[pair] <= ~stage_final_odd[pair];
      stage_final_odd[pair+1] <= ~stage_final_even_n[pair];
    end
  end

  // fold level 1
  always_ff @(posedge lane_clk) begin
    for (int axis = 0; axis < Axes; axis++) begin
      term_first[axis][0] <= 20'(signed'(sample[16*(1-axis) +: 16]));
      term_first[axis][1] <= fold(threshold[axis][1], 20'(signed'(sample[16*(1-axis) +: 16])), sample_sign[axis]);
      first_sign[axis] <= {4{fold(threshold[axis][1], 20'(signed'(sample[16*(1-axis) +: 16])), sample_sign[axis]) < 0}};
    end
  end

  // Fold level 2. The second terms are stored inverted, so that the first
  // terms and the operand copies load from inverted outputs. The operands
  // stay true, since the lane multiplies take both inputs inverted.
  logic signed [Axes-1:0][2:0][19:0] term_second_value;

  assign term_second_value = ~term_second_n;

  always_ff @(posedge lane_clk) begin
    for (int axis = 0; axis < Axes; axis++) begin
      term_second_n[axis][0] <= ~term_first[axis][0];
      term_second_n[axis][1] <= ~term_first[axis][1];
      term_second_n[axis][2] <= ~fold(threshold[axis][2], term_first[axis][1], first_sign[axis]);
      second_sign[axis] <= {4{fold(threshold[axis][2], term_first[axis][1], first_sign[axis]) < 0}};
    end
  end

  // fold level 3 and copy each operand for the four gain parts
  always_ff @(posedge lane_clk) begin
    for (int axis = 0; axis < Axes; axis++) begin
      for (int level = 0; level < Levels - 1; level++) begin
        operand[2*level+axis] <= {4{term_second_value[axis][level]}};
      end
      operand[2*(Levels-1)+axis] <= {4{fold(threshold[axis][Levels-1], term_second_value[axis][Levels-2],
                                             second_sign[axis])}};
    end
  end

  // Spread each gain copy into parts of six bits and a top part of seven.
  for (genvar lane = 0; lane < Lanes; lane++) begin : g_lane
    logic [2:0][3:0][6:0] lane_gain;

    for (genvar piece = 0; piece < 3; piece++) begin : g_piece
      assign lane_gain[piece] = {gain[lane][piece][24:18], 1'b0, gain[lane][piece][17:12], 1'b0, gain[lane][piece][11:6],
                                 1'b0, gain[lane][piece][5:0]};
    end

    demap_llr u_llr (
      .clk     (lane_clk),
      .operand (operand[lane]),
      .gain    (lane_gain),
      .llr     (llr[lane])
    );
  end

  // append 2q LLRs to the held ones, with a copy of the count for each lane
  logic [Lanes-1:0][2:0] pack_select;

  assign pack_sum = {1'b0, pack_count} + {1'b0, run_modulation, 1'b0} + 4'd2;
  assign emit = pack_sum[3];

  always_comb begin
    for (int slot = 0; slot < 2 * Lanes; slot++) begin
      logic [2:0] count;
      logic [3:0] offset;
      count = pack_select[slot % Lanes];
      offset = 4'(slot) - {1'b0, count};
      if (slot < int'(count)) begin
        combined[slot] = hold[slot % Lanes];
      end else if (offset < 4'(Lanes)) begin
        combined[slot] = llr[offset[2:0]];
      end else begin
        combined[slot] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load_parameters) begin
      pack_count <= '0;
      pack_select <= '0;
    end else if (stage_valid[Stages]) begin
      pack_count <= pack_sum[2:0];
      pack_select <= {Lanes{pack_sum[2:0]}};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[Stages]) begin
      hold <= emit ? combined[2*Lanes-1:Lanes] : combined[Lanes-1:0];
    end
  end

  // Register the packed beat before the queue, so that the pack select
  // does not fan out to every queue entry.
  logic                  beat_valid;
  logic                  beat_final_n;
  logic [Lanes-1:0][5:0] beat_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stage_valid[Stages] && emit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[Stages] && emit) begin
      beat_final_n <= ~stage_final_odd[3];
      beat_inverted <= ~combined[Lanes-1:0];
    end
  end

  // Every sample issued holds a credit until it leaves the packer without a
  // beat or its beat leaves the queue, so the queue never overflows. The
  // count updates are chosen late by llr_ready, which comes from the port.
  logic                   queue_busy;
  logic                   take_ready;
  logic                   take_idle;
  logic [PointerBits:0]   credits_ready;
  logic [PointerBits:0]   credits_idle;
  logic [PointerBits:0]   fill_ready;
  logic [PointerBits:0]   fill_idle;
  logic [PointerBits-1:0] read_pointer_next;

  assign push = beat_valid;
  assign queue_busy = (fill != '0);
  assign take_ready = queue_busy;
  assign take_idle = queue_busy && !llr_valid;
  assign pop = llr_ready ? take_ready : take_idle;

  always_comb begin
    logic [PointerBits:0] credits_base;
    logic [PointerBits:0] fill_base;
    credits_base = credits - (PointerBits + 1)'(issue) + (PointerBits + 1)'(stage_valid[Stages] && !emit);
    fill_base = fill + (PointerBits + 1)'(push);
    credits_ready = credits_base + (PointerBits + 1)'(take_ready);
    credits_idle = credits_base + (PointerBits + 1)'(take_idle);
    fill_ready = fill_base - (PointerBits + 1)'(take_ready);
    fill_idle = fill_base - (PointerBits + 1)'(take_idle);
    read_pointer_next = read_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= (PointerBits + 1)'(FifoDepth);
    end else begin
      credits <= llr_ready ? credits_ready : credits_idle;
    end
  end

  // beat queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      fill <= llr_ready ? fill_ready : fill_idle;
    end
  end

  for (genvar index = 0; index < FifoDepth; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == PointerBits'(index)),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [48:0] word;

    always_ff @(posedge entry_clk[index]) begin
      word <= ~{beat_final_n, beat_inverted};
    end

    assign entry[index] = word;
  end

  // The output stage loads only when its beat is taken or it is empty. Its
  // gate opens in reset so that llr_valid clears during a decoder stall.
  assign output_enable = pop || (llr_valid && llr_ready);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_layer <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      llr_valid <= (fill != '0);
      llr_layer <= run_layer;
      llr_last <= (fill != '0) && entry[read_pointer][48];
    end
  end

  always_ff @(posedge output_clk) begin
    llr_data <= entry[read_pointer][47:0];
  end

endmodule
