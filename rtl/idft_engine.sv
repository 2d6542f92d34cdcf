// IDFT engine

module idft_engine
  import fulton_pkg::BufferReadLatency;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              idft_start,
  input  logic              idft_layer,
  input  logic              idft_half,
  input  logic [8:0]        idft_nprb,
  input  logic [13:0]       idft_shift,
  output logic              idft_done,
  output logic [1:0]        idft_mem_ce,
  output logic [1:0]        idft_mem_we,
  output logic [1:0][7:0]   idft_mem_address,
  output logic [1:0][255:0] idft_mem_wdata,
  input  logic [1:0][255:0] idft_mem_rdata,
  input  logic              seed_write,
  input  logic [7:0]        seed_address,
  input  logic [63:0]       seed_data
);

  // The top applies the request to the layer and half, so these are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic routing_unused;
  assign routing_unused = idft_layer ^ idft_half;
  /* verilator lint_on UNUSEDSIGNAL */

  // passes of each allocation: radix-5 count, radix-3 count, power of two of M
  function automatic logic [8:0] factors(input logic [8:0] nprb);
    logic [8:0] value;
    case (nprb)
      9'd1: value = {2'd0, 3'd1, 4'd2};
      9'd2: value = {2'd0, 3'd1, 4'd3};
      9'd3: value = {2'd0, 3'd2, 4'd2};
      9'd4: value = {2'd0, 3'd1, 4'd4};
      9'd5: value = {2'd1, 3'd1, 4'd2};
      9'd6: value = {2'd0, 3'd2, 4'd3};
      9'd8: value = {2'd0, 3'd1, 4'd5};
      9'd9: value = {2'd0, 3'd3, 4'd2};
      9'd10: value = {2'd1, 3'd1, 4'd3};
      9'd12: value = {2'd0, 3'd2, 4'd4};
      9'd15: value = {2'd1, 3'd2, 4'd2};
      9'd16: value = {2'd0, 3'd1, 4'd6};
      9'd18: value = {2'd0, 3'd3, 4'd3};
      9'd20: value = {2'd1, 3'd1, 4'd4};
      9'd24: value = {2'd0, 3'd2, 4'd5};
      9'd25: value = {2'd2, 3'd1, 4'd2};
      9'd27: value = {2'd0, 3'd4, 4'd2};
      9'd30: value = {2'd1, 3'd2, 4'd3};
      9'd32: value = {2'd0, 3'd1, 4'd7};
      9'd36: value = {2'd0, 3'd3, 4'd4};
      9'd40: value = {2'd1, 3'd1, 4'd5};
      9'd45: value = {2'd1, 3'd3, 4'd2};
      9'd48: value = {2'd0, 3'd2, 4'd6};
      9'd50: value = {2'd2, 3'd1, 4'd3};
      9'd54: value = {2'd0, 3'd4, 4'd3};
      9'd60: value = {2'd1, 3'd2, 4'd4};
      9'd64: value = {2'd0, 3'd1, 4'd8};
      9'd72: value = {2'd0, 3'd3, 4'd5};
      9'd75: value = {2'd2, 3'd2, 4'd2};
      9'd80: value = {2'd1, 3'd1, 4'd6};
      9'd81: value = {2'd0, 3'd5, 4'd2};
      9'd90: value = {2'd1, 3'd3, 4'd3};
      9'd96: value = {2'd0, 3'd2, 4'd7};
      9'd100: value = {2'd2, 3'd1, 4'd4};
      9'd108: value = {2'd0, 3'd4, 4'd4};
      9'd120: value = {2'd1, 3'd2, 4'd5};
      9'd125: value = {2'd3, 3'd1, 4'd2};
      9'd128: value = {2'd0, 3'd1, 4'd9};
      9'd135: value = {2'd1, 3'd4, 4'd2};
      9'd144: value = {2'd0, 3'd3, 4'd6};
      9'd150: value = {2'd2, 3'd2, 4'd3};
      9'd160: value = {2'd1, 3'd1, 4'd7};
      9'd162: value = {2'd0, 3'd5, 4'd3};
      9'd180: value = {2'd1, 3'd3, 4'd4};
      9'd192: value = {2'd0, 3'd2, 4'd8};
      9'd200: value = {2'd2, 3'd1, 4'd5};
      9'd216: value = {2'd0, 3'd4, 4'd5};
      9'd225: value = {2'd2, 3'd3, 4'd2};
      9'd240: value = {2'd1, 3'd2, 4'd6};
      9'd243: value = {2'd0, 3'd6, 4'd2};
      9'd250: value = {2'd3, 3'd1, 4'd3};
      9'd256: value = {2'd0, 3'd1, 4'd10};
      9'd270: value = {2'd1, 3'd4, 4'd3};
      default: value = {2'd0, 3'd1, 4'd2};
    endcase
    return value;
  endfunction

  function automatic logic [9:0] power_of_three(input logic [2:0] count);
    logic [9:0] value;
    case (count)
      3'd0: value = 10'd1;
      3'd1: value = 10'd3;
      3'd2: value = 10'd9;
      3'd3: value = 10'd27;
      3'd4: value = 10'd81;
      3'd5: value = 10'd243;
      default: value = 10'd729;
    endcase
    return value;
  endfunction

  function automatic logic [6:0] power_of_five(input logic [1:0] count);
    logic [6:0] value;
    case (count)
      2'd0: value = 7'd1;
      2'd1: value = 7'd5;
      2'd2: value = 7'd25;
      default: value = 7'd125;
    endcase
    return value;
  endfunction

  // Radix 3 takes its last input in slot 4 and radix 4 its input 3, to pair
  // the conjugate constants of the butterfly.
  function automatic logic [2:0] slot_of(input logic [2:0] k, input logic [2:0] radix);
    if (k >= 3'd4 || (k == radix - 3'd1 && radix >= 3'd3)) begin
      return 3'd4;
    end
    return k;
  endfunction

  // quad of an entry
  function automatic logic [127:0] quad_of(input logic [639:0] entry, input logic [2:0] slot);
    case (slot)
      3'd0: return entry[127:0];
      3'd1: return entry[255:128];
      3'd2: return entry[383:256];
      3'd3: return entry[511:384];
      default: return entry[639:512];
    endcase
  endfunction

  // keep a region index inside the five carries
  function automatic logic [2:0] region_of(input logic [2:0] k);
    return (k > 3'd4) ? 3'd4 : k;
  endfunction

  // Read a carry by fixed indices, with the last region as the default. An
  // indexed read of the five entries leaves x in the synthesis reading for
  // the three codes past the end.
  function automatic logic [127:0] carry_of(input logic [127:0] carry [5], input logic [2:0] k);
    logic [127:0] value;
    value = carry[4];
    for (int r = 0; r < 4; r++) begin
      if (k == 3'(r)) begin
        value = carry[r];
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // Job and pass control

  typedef enum logic [2:0] {
    Idle,
    Setup,
    Launch,
    Run,
    Finish
  } state_t;

  state_t      state;
  logic [1:0]  fives_left;
  logic [2:0]  threes_left;
  logic [3:0]  twos_left;
  logic [2:0]  pass_index;
  logic [9:0]  total_quads;
  logic        odd_tail;
  logic [1:0]  finish_count;
  logic        pass_end;

  // current pass
  logic [2:0]  radix_n;
  logic [2:0]  radix;
  logic [2:0]  last_k;
  logic [11:0] length;
  logic [10:0] stride;
  logic [8:0]  quads_t;
  logic [9:0]  block_quads;
  logic        local_mode;
  logic        local_mode_read;
  logic        local_mode_write;
  logic [39:0] local_mode_data;
  logic [1:0]  local_kind_spread [80];
  logic [1:0]  local_kind_gather [32];
  logic        single_t;
  logic        single_t_write;
  logic [15:0] single_t_data;
  logic        two_cycle;
  logic [1:0]  pass_shift;
  logic [1:0]  last_lane;
  logic [4:0]  slot_used;

  // sub-lengths from the remaining factors
  logic [2:0]  next_radix;
  logic [1:0]  fives_after;
  logic [2:0]  threes_after;
  logic [3:0]  twos_after;
  logic [9:0]  odd_now;
  logic [9:0]  odd_after;
  logic [11:0] length_now;
  logic [11:0] stride_now;

  always_comb begin
    fives_after  = fives_left;
    threes_after = threes_left;
    twos_after   = twos_left;
    if (fives_left != 2'd0) begin
      next_radix  = 3'd5;
      fives_after = fives_left - 2'd1;
    end else if (threes_left != 3'd0) begin
      next_radix   = 3'd3;
      threes_after = threes_left - 3'd1;
    end else if (twos_left >= 4'd2) begin
      next_radix = 3'd4;
      twos_after = twos_left - 4'd2;
    end else begin
      next_radix = 3'd2;
      twos_after = twos_left - 4'd1;
    end
    odd_now    = power_of_three(threes_left) * 10'(power_of_five(fives_left));
    odd_after  = power_of_three(threes_after) * 10'(power_of_five(fives_after));
    length_now = 12'(odd_now) << twos_left;
    stride_now = 12'(odd_after) << twos_after;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= Idle;
      fives_left   <= '0;
      threes_left  <= '0;
      twos_left    <= '0;
      pass_index   <= '0;
      finish_count <= '0;
      idft_done    <= 1'b0;
    end else begin
      idft_done <= 1'b0;
      case (state)
        Idle: begin
          if (idft_start) begin
            {fives_left, threes_left, twos_left} <= factors(idft_nprb);
            pass_index <= '0;
            state      <= Setup;
          end
        end
        Setup: begin
          state <= Launch;
        end
        Launch: begin
          state <= Run;
        end
        Run: begin
          if (pass_end) begin
            fives_left  <= fives_after;
            threes_left <= threes_after;
            twos_left   <= twos_after;
            pass_index  <= pass_index + 3'd1;
            if (fives_after == 2'd0 && threes_after == 3'd0 && twos_after == 4'd0) begin
              finish_count <= '0;
              state        <= Finish;
            end else begin
              state <= Setup;
            end
          end
        end
        Finish: begin
          // wait for the last write to reach the macro
          finish_count <= finish_count + 2'd1;
          if (finish_count == 2'd1) begin
            idft_done <= 1'b1;
            state     <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // latch pass parameters
  logic [15:0] shift_field;

  assign shift_field = {2'b00, idft_shift};

  always_ff @(posedge clk) begin
    if (state == Idle && idft_start) begin
      total_quads <= {idft_nprb, 1'b0} + {1'b0, idft_nprb};
      odd_tail    <= idft_nprb[0];
    end
    if (state == Setup) begin
      radix_n     <= ~next_radix;
      last_k      <= next_radix - 3'd1;
      length      <= length_now;
      stride      <= stride_now[10:0];
      quads_t     <= stride_now[10:2];
      block_quads <= length_now[11:2];
      local_mode  <= (stride_now < 12'd4);
      local_mode_read  <= (stride_now < 12'd4);
      local_mode_write <= (stride_now < 12'd4);
      local_mode_data  <= {40{stride_now < 12'd4}};
      for (int s = 0; s < 80; s++) begin
        local_kind_spread[s] <= length_now[3:2];
      end
      for (int s = 0; s < 32; s++) begin
        local_kind_gather[s] <= length_now[3:2];
      end
      single_t    <= (stride_now == 12'd4);
      single_t_write <= (stride_now == 12'd4);
      single_t_data  <= {16{stride_now == 12'd4}};
      two_cycle   <= (next_radix >= 3'd4);
      pass_shift  <= shift_field[2 * pass_index +: 2];
      if (stride_now < 12'd4 && length_now != 12'd2) begin
        last_lane <= 2'd1;
      end else begin
        last_lane <= 2'd3;
      end
      case (next_radix)
        3'd2: slot_used <= 5'b00011;
        3'd3: slot_used <= 5'b10011;
        3'd4: slot_used <= 5'b10111;
        default: slot_used <= 5'b11111;
      endcase
    end
  end

  logic launch;
  logic running;

  // The radix and the lane count are held inverted, so that their copies in
  // the issue and butterfly registers take the flop outputs as they are.
  assign radix = ~radix_n;

  assign launch  = (state == Launch);
  assign running = (state == Run);

  // ---------------------------------------------------------------------
  // Twiddle generator

  logic         twiddle_pop;
  logic         twiddle_valid;
  logic [143:0] twiddle_set;

  idft_twiddle u_twiddle (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .twiddle_start  (launch),
    .twiddle_length (length),
    .twiddle_radix  (radix),
    .twiddle_stride (stride),
    .twiddle_pop    (twiddle_pop),
    .twiddle_valid  (twiddle_valid),
    .twiddle_set    (twiddle_set),
    .seed_write     (seed_write),
    .seed_address   (seed_address),
    .seed_data      (seed_data)
  );

  // ---------------------------------------------------------------------
  // Read stage

  logic       read_active;
  logic [9:0] read_quad;
  logic [2:0] read_k;
  logic       read_first_h;
  logic       read_last_h;
  logic       read_last_block;
  logic       read_group_last;
  logic       read_step;

  /* verilator lint_off PINCONNECTEMPTY */
  idft_walker u_read_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (launch),
    .step        (read_step),
    .local_mode  (local_mode),
    .last_k      (last_k),
    .quads_t     (quads_t),
    .block_quads (block_quads),
    .total_quads (total_quads),
    .active      (read_active),
    .quad        (read_quad),
    .k           (read_k),
    .first_h     (read_first_h),
    .last_h      (read_last_h),
    .last_block  (read_last_block),
    .group_last  (read_group_last),
    .pass_last   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  typedef struct packed {
    logic       valid;
    logic       macro;
    logic       entry;
    logic       last;
    logic       local_word;
    logic       low_in;
    logic       low_straddle;
    logic       high_in;
    logic       high_next;
    logic       high_carry;
    logic       copy_carry;
    logic       copy_straddle;
    logic [2:0] slot;
    logic [2:0] next_slot;
    logic [2:0] carry_index;
    logic       straddle_index;
  } read_op_t;

  read_op_t read_op;
  logic     read_memory;
  logic     read_entry;
  logic [1:0] ahead;
  logic     group_first;
  logic     write_fire;
  logic     write_macro;
  logic     compute_load;

  // Decode the quad's action. An even quad opens its word, except the last
  // quad of a region, which closes the word that the next region opened at
  // h = 0, or reads it together with that quad when T is 1. An odd quad
  // closes the word opened one group earlier, and at h = 0 opens a word that
  // the previous region closes at h = T-1.
  always_comb begin
    read_op                = '0;
    read_op.valid          = 1'b1;
    read_op.macro          = read_quad[9];
    read_op.entry          = read_entry;
    read_op.last           = read_group_last;
    read_op.slot           = slot_of(read_k, radix);
    read_op.next_slot      = slot_of(read_k + 3'd1, radix);
    read_op.carry_index    = read_k;
    read_op.straddle_index = read_k[1];
    read_memory            = 1'b0;
    if (local_mode_read) begin
      read_memory        = 1'b1;
      read_op.local_word = 1'b1;
    end else if (!read_quad[0]) begin
      if (!read_last_h) begin
        read_memory        = 1'b1;
        read_op.low_in     = 1'b1;
        read_op.high_carry = 1'b1;
      end else if (read_k != last_k && !single_t) begin
        read_op.copy_straddle = 1'b1;
      end else if (read_k != last_k) begin
        read_memory       = 1'b1;
        read_op.low_in    = 1'b1;
        read_op.high_next = 1'b1;
      end else begin
        read_memory         = 1'b1;
        read_op.low_in      = 1'b1;
        read_op.high_carry  = !read_last_block;
        read_op.carry_index = 3'd0;
      end
    end else begin
      if (!read_first_h) begin
        read_op.copy_carry = 1'b1;
      end else if (read_k != 3'd0 && !single_t) begin
        read_memory            = 1'b1;
        read_op.high_in        = 1'b1;
        read_op.low_straddle   = 1'b1;
        read_op.straddle_index = read_k[2] | (read_k[1] & read_k[0]);
      end else if (read_k == 3'd0) begin
        read_op.copy_carry = 1'b1;
      end
    end
  end

  // A group may start once the group two back has moved into the work register.
  assign group_first = local_mode_read || (read_k == 3'd0);
  assign read_step   = running && read_active
                       && (!group_first || ahead < 2'd2)
                       && !(read_memory && write_fire && write_macro == read_quad[9]);

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      ahead      <= '0;
      read_entry <= 1'b0;
    end else begin
      ahead <= ahead + {1'b0, read_step && group_first} - {1'b0, compute_load};
      if (read_step && read_group_last) begin
        read_entry <= !read_entry;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Return stage

  // The request register, the buffer latency and the read data register
  // put the return stage this many cycles after the read decision.
  localparam int ReturnStages = BufferReadLatency + 2;

  read_op_t     op_pipe [ReturnStages];
  logic [255:0] read_word_inverted;
  logic [255:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      for (int s = 0; s < ReturnStages; s++) begin
        op_pipe[s] <= '0;
      end
    end else begin
      op_pipe[0]       <= read_op;
      op_pipe[0].valid <= read_step;
      for (int s = 1; s < ReturnStages; s++) begin
        op_pipe[s] <= op_pipe[s-1];
      end
    end
  end

  // Hold the read word inverted, so that the carry and straddle registers
  // take its flop output as it is.
  always_ff @(posedge clk) begin
    read_word_inverted <= ~idft_mem_rdata[op_pipe[ReturnStages-2].macro];
  end

  assign read_word = ~read_word_inverted;

  // The macro bit is used one stage earlier, to pick the read data.
  /* verilator lint_off UNUSEDSIGNAL */
  read_op_t     ret;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] read_low;
  logic [127:0] read_high;

  assign ret       = op_pipe[ReturnStages-1];
  assign read_low  = read_word[127:0];
  assign read_high = read_word[255:128];

  // local word into slots, and back
  function automatic logic [639:0] local_spread(input logic [255:0] word, input logic [1:0] kind);
    logic [31:0] lane [8];
    logic [31:0] slot [5][4];
    for (int n = 0; n < 8; n++) begin
      lane[n] = word[32 * n +: 32];
    end
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < 4; i++) begin
        slot[s][i] = '0;
      end
    end
    case (kind)
      2'd0: begin
        for (int i = 0; i < 4; i++) begin
          slot[0][i] = lane[2 * i];
          slot[1][i] = lane[2 * i + 1];
        end
      end
      2'd1: begin
        for (int i = 0; i < 2; i++) begin
          slot[0][i] = lane[4 * i];
          slot[1][i] = lane[4 * i + 1];
          slot[2][i] = lane[4 * i + 2];
          slot[4][i] = lane[4 * i + 3];
        end
      end
      default: begin
        for (int i = 0; i < 2; i++) begin
          slot[0][i] = lane[i];
          slot[1][i] = lane[i + 2];
          slot[2][i] = lane[i + 4];
          slot[4][i] = lane[i + 6];
        end
      end
    endcase
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < 4; i++) begin
        local_spread[128 * s + 32 * i +: 32] = slot[s][i];
      end
    end
  endfunction

  function automatic logic [255:0] local_gather(input logic [639:0] slots, input logic [1:0] kind);
    logic [31:0] slot [5][4];
    logic [31:0] lane [8];
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < 4; i++) begin
        slot[s][i] = slots[128 * s + 32 * i +: 32];
      end
    end
    case (kind)
      2'd0: begin
        for (int i = 0; i < 4; i++) begin
          lane[2 * i]     = slot[0][i];
          lane[2 * i + 1] = slot[1][i];
        end
      end
      2'd1: begin
        for (int i = 0; i < 2; i++) begin
          lane[4 * i]     = slot[0][i];
          lane[4 * i + 1] = slot[1][i];
          lane[4 * i + 2] = slot[2][i];
          lane[4 * i + 3] = slot[4][i];
        end
      end
      default: begin
        for (int i = 0; i < 2; i++) begin
          lane[i]     = slot[0][i];
          lane[i + 2] = slot[1][i];
          lane[i + 4] = slot[2][i];
          lane[i + 6] = slot[4][i];
        end
      end
    endcase
    for (int n = 0; n < 8; n++) begin
      local_gather[32 * n +: 32] = lane[n];
    end
  endfunction

  // input entries, carries and straddles
  logic [639:0] in_entry [2];
  logic [127:0] carry_in [5];
  logic [127:0] straddle_in [2];
  logic [1:0]   full;
  logic [639:0] spread;
  logic [1:0]   entry_clk;
  logic         hold_in_clk;

  // spread each kind, then pick with a copy of the kind for each 8 bits
  logic [639:0] spread_kind [3];

  for (genvar kind = 0; kind < 3; kind++) begin : g_spread_kind
    assign spread_kind[kind] = local_spread(read_word, 2'(kind));
  end

  for (genvar s = 0; s < 80; s++) begin : g_spread
    assign spread[8 * s +: 8] = (local_kind_spread[s] == 2'd0) ? spread_kind[0][8 * s +: 8]
                                : (local_kind_spread[s] == 2'd1) ? spread_kind[1][8 * s +: 8]
                                : spread_kind[2][8 * s +: 8];
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         select;
    logic [639:0] entry_q;

    assign select      = ret.valid && ret.entry == 1'(e);
    assign in_entry[e] = entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (select) begin
        if (ret.local_word) begin
          entry_q <= spread;
        end else begin
          for (int s = 0; s < 5; s++) begin
            if (ret.slot == 3'(s) && ret.low_in) begin
              entry_q[128 * s +: 128] <= read_low;
            end
            if (ret.slot == 3'(s) && ret.high_in) begin
              entry_q[128 * s +: 128] <= read_high;
            end
            if (ret.next_slot == 3'(s) && ret.high_next) begin
              entry_q[128 * s +: 128] <= read_high;
            end
            if (ret.slot == 3'(s) && ret.copy_carry) begin
              entry_q[128 * s +: 128] <= carry_of(carry_in, ret.carry_index);
            end
            if (ret.slot == 3'(s) && ret.copy_straddle) begin
              entry_q[128 * s +: 128] <= straddle_in[ret.straddle_index];
            end
          end
        end
      end
    end
  end

  clock_gate u_hold_in_gate (
    .clk         (clk),
    .enable      (ret.valid && (ret.high_carry || ret.low_straddle)),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_in_clk)
  );

  always_ff @(posedge hold_in_clk) begin
    if (ret.valid && ret.high_carry) begin
      carry_in[region_of(ret.carry_index)] <= read_high;
    end
    if (ret.valid && ret.low_straddle) begin
      straddle_in[ret.straddle_index] <= read_low;
    end
  end

  // ---------------------------------------------------------------------
  // Compute stage

  logic [639:0] work;
  logic         work_valid;
  logic         work_entry;
  logic         compute_entry;
  logic [1:0]   lane_n;
  logic [1:0]   lane;
  logic         second;
  logic         issue;
  logic         last_issue;
  logic         work_clk;
  logic [35:0]  hold_second;
  logic [35:0]  hold_third;

  assign lane         = ~lane_n;
  assign issue        = running && work_valid && (second || twiddle_valid);
  assign last_issue   = issue && (lane == last_lane) && (second || !two_cycle);
  assign compute_load = running && full[compute_entry] && (!work_valid || last_issue);
  assign twiddle_pop  = issue && !second;

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      full          <= '0;
      work_valid    <= 1'b0;
      work_entry    <= 1'b0;
      compute_entry <= 1'b0;
      lane_n        <= '1;
      second        <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (ret.valid && ret.last && ret.entry == 1'(e)) begin
          full[e] <= 1'b1;
        end else if (compute_load && compute_entry == 1'(e)) begin
          full[e] <= 1'b0;
        end
      end
      if (compute_load) begin
        work_valid    <= 1'b1;
        work_entry    <= compute_entry;
        compute_entry <= !compute_entry;
        lane_n        <= '1;
        second        <= 1'b0;
      end else if (issue) begin
        if (two_cycle && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          lane_n <= ~(lane + 2'd1);
          if (last_issue) begin
            work_valid <= 1'b0;
          end
        end
      end
    end
  end

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (compute_load),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (compute_load) begin
      work <= in_entry[compute_entry];
    end
  end

  // keep tw_2 and tw_3 for the second cycle of radix 4 and 5
  always_ff @(posedge clk) begin
    if (twiddle_pop) begin
      hold_second <= twiddle_set[71:36];
      hold_third  <= twiddle_set[107:72];
    end
  end

  // issue register
  logic [4:0][31:0] issue_sample;
  logic [35:0]      issue_plus;
  logic [35:0]      issue_minus;
  logic [31:0]      issue_second;
  logic             issue_valid;
  logic [4:0]       issue_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      issue_sample[s] <= slot_used[s] ? work[128 * s + 32 * lane +: 32] : 32'd0;
    end
    issue_second <= {32{second}};
    issue_tag    <= {last_issue, second, work_entry, lane};
    if (second) begin
      issue_plus  <= hold_second;
      issue_minus <= hold_third;
    end else begin
      issue_plus <= twiddle_set[35:0];
      case (radix)
        3'd5: issue_minus <= twiddle_set[143:108];
        3'd4: issue_minus <= twiddle_set[107:72];
        default: issue_minus <= twiddle_set[71:36];
      endcase
    end
  end

  logic        out_valid;
  logic [4:0]  out_tag;
  logic [31:0] out_first;
  logic [31:0] out_plus;
  logic [31:0] out_minus;

  idft_butterfly #(
    .TagWidth (5)
  ) u_butterfly (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (issue_valid),
    .in_tag           (issue_tag),
    .in_sample        (issue_sample),
    .in_radix         (radix),
    .in_second        (issue_second),
    .in_twiddle_plus  (issue_plus),
    .in_twiddle_minus (issue_minus),
    .in_shift         (pass_shift),
    .out_valid        (out_valid),
    .out_tag          (out_tag),
    .out_first        (out_first),
    .out_plus         (out_plus),
    .out_minus        (out_minus)
  );

  // ---------------------------------------------------------------------
  // Output entries

  // The write stage never waits and spends at most r cycles on a group,
  // while a group issues for at least r cycles, so the outputs of group g+2
  // land only after the write stage has emptied the entry of group g. The
  // unit testbench checks this.

  logic [639:0] out_entry [2];
  logic [1:0]   out_full;
  logic [1:0]   out_clk;
  logic         out_last;
  logic         out_second;
  logic         out_index;
  logic [1:0]   out_lane;
  logic         out_minus_valid;

  assign {out_last, out_second, out_index, out_lane} = out_tag;
  assign out_minus_valid = (radix == 3'd3) || (radix == 3'd5) || (radix == 3'd4 && !out_second);

  for (genvar e = 0; e < 2; e++) begin : g_out
    logic         select;
    logic [639:0] entry_inverted;

    assign select       = out_valid && out_index == 1'(e);
    assign out_entry[e] = ~entry_inverted;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (out_clk[e])
    );

    // Pick the lane with fixed indices. A part-select write with a variable
    // base becomes an out-of-range shift in the Yosys netlist, which then
    // simulates differently from the RTL. The entry holds the complement of
    // the butterfly outputs, which then need no inverter on the way in.
    always_ff @(posedge out_clk[e]) begin
      if (select) begin
        for (int n = 0; n < 4; n++) begin
          if (out_lane == 2'(n) && !out_second) begin
            entry_inverted[32 * n +: 32]       <= ~out_first;
            entry_inverted[128 + 32 * n +: 32] <= ~out_plus;
            if (out_minus_valid) begin
              entry_inverted[512 + 32 * n +: 32] <= ~out_minus;
            end
          end
          if (out_lane == 2'(n) && out_second) begin
            entry_inverted[256 + 32 * n +: 32] <= ~out_plus;
            if (out_minus_valid) begin
              entry_inverted[384 + 32 * n +: 32] <= ~out_minus;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Write stage

  logic       write_active;
  logic [9:0] write_quad;
  logic [2:0] write_k;
  logic       write_first_h;
  logic       write_last_h;
  logic       write_last_block;
  logic       write_group_last;
  logic       write_pass_last;
  logic       write_step;
  logic       write_entry;

  idft_walker u_write_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (launch),
    .step        (write_step),
    .local_mode  (local_mode_write),
    .last_k      (last_k),
    .quads_t     (quads_t),
    .block_quads (block_quads),
    .total_quads (total_quads),
    .active      (write_active),
    .quad        (write_quad),
    .k           (write_k),
    .first_h     (write_first_h),
    .last_h      (write_last_h),
    .last_block  (write_last_block),
    .group_last  (write_group_last),
    .pass_last   (write_pass_last)
  );

  assign write_step = running && write_active && out_full[write_entry];
  assign pass_end   = write_step && write_pass_last;

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      out_full    <= '0;
      write_entry <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (out_valid && out_last && out_index == 1'(e)) begin
          out_full[e] <= 1'b1;
        end else if (write_step && write_group_last && write_entry == 1'(e)) begin
          out_full[e] <= 1'b0;
        end
      end
      if (write_step && write_group_last) begin
        write_entry <= !write_entry;
      end
    end
  end

  // the mirror of the read decode
  logic [639:0] current_entry;
  logic [127:0] current;
  logic [127:0] following;
  logic [127:0] walk_next;
  logic         store_carry;
  logic         store_straddle;
  logic [2:0]   store_index;
  logic         straddle_slot;
  logic [255:0] write_data;
  logic [255:0] walk_data;
  logic [255:0] local_data;
  logic [127:0] carry_out [5];
  logic [127:0] straddle_out [2];

  assign current_entry = out_entry[write_entry];
  assign current       = quad_of(current_entry, slot_of(write_k, radix));
  assign following     = quad_of(current_entry, slot_of(write_k + 3'd1, radix));

  // pick the straddle, or the next quad when T is 1, with a copy of the
  // flag for each 8 bits
  for (genvar s = 0; s < 16; s++) begin : g_walk_next
    assign walk_next[8 * s +: 8] = single_t_data[s] ? following[8 * s +: 8] : straddle_out[write_k[1]][8 * s +: 8];
  end

  always_comb begin
    write_fire     = 1'b0;
    store_carry    = 1'b0;
    store_straddle = 1'b0;
    store_index    = write_k;
    straddle_slot  = write_k[1];
    if (local_mode_write) begin
      write_fire = 1'b1;
    end else if (!write_quad[0]) begin
      if (!write_last_h) begin
        store_carry = 1'b1;
      end else if (write_k != last_k) begin
        write_fire = 1'b1;
      end else if (!write_last_block) begin
        store_carry = 1'b1;
        store_index = 3'd0;
      end else begin
        write_fire = 1'b1;
      end
    end else begin
      if (!write_first_h) begin
        write_fire = 1'b1;
      end else if (write_k != 3'd0 && !single_t_write) begin
        store_straddle = 1'b1;
        straddle_slot  = write_k[2] | (write_k[1] & write_k[0]);
      end else if (write_k == 3'd0) begin
        write_fire = 1'b1;
      end
    end
    write_fire = write_fire && write_step;
  end

  // Decode the walk data without the local mode, which picks the gathered
  // data for each byte further on. The mode stays off the select of all
  // 256 bits.
  always_comb begin
    walk_data = {current, carry_of(carry_out, write_k)};
    if (!write_quad[0] && write_last_h && write_k != last_k) begin
      walk_data = {walk_next, current};
    end else if (!write_quad[0] && write_last_h && write_last_block) begin
      walk_data = {128'd0, current};
    end
  end

  // gather with a copy of the kind for each byte, and pick the data with
  // a copy of the mode for each byte
  for (genvar s = 0; s < 32; s++) begin : g_gather
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] gather_copy;
    /* verilator lint_on UNUSEDSIGNAL */

    assign gather_copy = local_gather(current_entry, local_kind_gather[s]);
    assign local_data[8 * s +: 8] = (s >= 16 && write_pass_last && odd_tail) ? 8'd0 : gather_copy[8 * s +: 8];
  end

  // The low eight bytes also take the carry, so the high half of each has
  // a mode copy of its own.
  for (genvar s = 0; s < 32; s++) begin : g_write_data
    if (s < 8) begin : g_split
      assign write_data[8 * s +: 4]     = local_mode_data[s] ? local_data[8 * s +: 4] : walk_data[8 * s +: 4];
      assign write_data[8 * s + 4 +: 4] = local_mode_data[32 + s] ? local_data[8 * s + 4 +: 4] : walk_data[8 * s + 4 +: 4];
    end else begin : g_whole
      assign write_data[8 * s +: 8] = local_mode_data[s] ? local_data[8 * s +: 8] : walk_data[8 * s +: 8];
    end
  end

  assign write_macro = write_quad[9];

  logic hold_out_clk;
  logic write_clk;

  clock_gate u_hold_out_gate (
    .clk         (clk),
    .enable      (write_step && (store_carry || store_straddle)),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_out_clk)
  );

  always_ff @(posedge hold_out_clk) begin
    if (write_step && store_carry) begin
      carry_out[region_of(store_index)] <= current;
    end
    if (write_step && store_straddle) begin
      straddle_out[straddle_slot] <= current;
    end
  end

  // ---------------------------------------------------------------------
  // Memory port

  logic [255:0] write_data_q;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_fire),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The gate alone enables the data register, to keep write_fire off its
  // 256 bits.
  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  assign idft_mem_wdata[0] = write_data_q;
  assign idft_mem_wdata[1] = write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idft_mem_ce <= '0;
      idft_mem_we <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        idft_mem_ce[m] <= (write_fire && write_macro == 1'(m))
                          || (read_step && read_memory && read_quad[9] == 1'(m));
        idft_mem_we[m] <= write_fire && write_macro == 1'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_fire && write_macro == 1'(m)) begin
        idft_mem_address[m] <= write_quad[8:1];
      end else if (read_step && read_memory && read_quad[9] == 1'(m)) begin
        idft_mem_address[m] <= read_quad[8:1];
      end
    end
  end

endmodule
