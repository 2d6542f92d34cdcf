// IDFT twiddle generator

module idft_twiddle (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         twiddle_start,
  input  logic [11:0]  twiddle_length,
  input  logic [2:0]   twiddle_radix,
  input  logic [10:0]  twiddle_stride,
  input  logic         twiddle_pop,
  output logic         twiddle_valid,
  output logic [143:0] twiddle_set,
  input  logic         seed_write,
  input  logic [7:0]   seed_address,
  input  logic [63:0]  seed_data
);

  // sub-length to seed table row, ascending L
  function automatic logic [5:0] seed_row(input logic [11:0] length);
    logic [5:0] index;
    case (length)
      12'd2: index = 6'd0;
      12'd4: index = 6'd1;
      12'd8: index = 6'd2;
      12'd12: index = 6'd3;
      12'd16: index = 6'd4;
      12'd24: index = 6'd5;
      12'd32: index = 6'd6;
      12'd36: index = 6'd7;
      12'd48: index = 6'd8;
      12'd60: index = 6'd9;
      12'd64: index = 6'd10;
      12'd72: index = 6'd11;
      12'd96: index = 6'd12;
      12'd108: index = 6'd13;
      12'd120: index = 6'd14;
      12'd128: index = 6'd15;
      12'd144: index = 6'd16;
      12'd180: index = 6'd17;
      12'd192: index = 6'd18;
      12'd216: index = 6'd19;
      12'd240: index = 6'd20;
      12'd256: index = 6'd21;
      12'd288: index = 6'd22;
      12'd300: index = 6'd23;
      12'd324: index = 6'd24;
      12'd360: index = 6'd25;
      12'd384: index = 6'd26;
      12'd432: index = 6'd27;
      12'd480: index = 6'd28;
      12'd512: index = 6'd29;
      12'd540: index = 6'd30;
      12'd576: index = 6'd31;
      12'd600: index = 6'd32;
      12'd648: index = 6'd33;
      12'd720: index = 6'd34;
      12'd768: index = 6'd35;
      12'd864: index = 6'd36;
      12'd900: index = 6'd37;
      12'd960: index = 6'd38;
      12'd972: index = 6'd39;
      12'd1024: index = 6'd40;
      12'd1080: index = 6'd41;
      12'd1152: index = 6'd42;
      12'd1200: index = 6'd43;
      12'd1296: index = 6'd44;
      12'd1440: index = 6'd45;
      12'd1500: index = 6'd46;
      12'd1536: index = 6'd47;
      12'd1620: index = 6'd48;
      12'd1728: index = 6'd49;
      12'd1800: index = 6'd50;
      12'd1920: index = 6'd51;
      12'd1944: index = 6'd52;
      12'd2160: index = 6'd53;
      12'd2304: index = 6'd54;
      12'd2400: index = 6'd55;
      12'd2592: index = 6'd56;
      12'd2700: index = 6'd57;
      12'd2880: index = 6'd58;
      12'd2916: index = 6'd59;
      12'd3000: index = 6'd60;
      12'd3072: index = 6'd61;
      12'd3240: index = 6'd62;
      default: index = 6'd0;
    endcase
    return index;
  endfunction

  // round a rotation by 8 bits to Q2.16
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [17:0] round_eight(input logic signed [25:0] value);
    return value[25:8] + {17'd0, value[7]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef enum logic [1:0] {
    Idle,
    Load,
    Run
  } state_t;

  state_t      state;
  logic [5:0]  row;
  logic        full_rate;
  logic [35:0] full_rate_set_n;
  logic [35:0] full_rate_set;
  logic [10:0] last_index;

  // pass start and seed load
  logic [2:0] load_count;
  logic [2:0] load_returned;
  logic       load_read;
  logic [2:0] return_valid;
  logic [1:0] return_index_0_n;
  logic [1:0] return_index_1;
  logic [1:0] return_index_2_n;
  logic [1:0] return_index;

  assign load_read = (state == Load) && !load_count[2] && !seed_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= Idle;
      load_count    <= '0;
      load_returned <= '0;
      return_valid  <= '0;
    end else if (twiddle_start) begin
      state         <= Load;
      load_count    <= '0;
      load_returned <= '0;
      return_valid  <= '0;
    end else begin
      return_valid <= {return_valid[1:0], load_read};
      if (load_read) begin
        load_count <= load_count + 3'd1;
      end
      if (return_valid[2]) begin
        load_returned <= load_returned + 3'd1;
      end
      if (state == Load && load_returned == 3'd4) begin
        state <= Run;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_start) begin
      row             <= seed_row(twiddle_length);
      full_rate       <= (twiddle_radix == 3'd2) || (twiddle_radix == 3'd3);
      full_rate_set_n <= {36{(twiddle_radix != 3'd2) && (twiddle_radix != 3'd3)}};
      last_index      <= twiddle_stride - 11'd1;
    end
    return_index_0_n <= ~load_count[1:0];
    return_index_1   <= ~return_index_0_n;
    return_index_2_n <= ~return_index_1;
  end

  assign return_index = ~return_index_2_n;

  assign full_rate_set = ~full_rate_set_n;

  // seed macro, inputs and read data registered beside it
  // Address and write data are stored inverted, so the macro pins take the flop outputs directly.
  logic        seed_enable_q;
  logic        seed_write_q;
  logic [7:0]  seed_address_q_n;
  logic [63:0] seed_data_q_n;
  logic [51:0] seed_read_q;

  // Only 26 bits of each seed part are kept, because every seed is at most 2^24.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] seed_read;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_enable_q <= 1'b0;
      seed_write_q  <= 1'b0;
    end else begin
      seed_enable_q <= seed_write | load_read;
      seed_write_q  <= seed_write;
    end
  end

  always_ff @(posedge clk) begin
    seed_address_q_n <= ~(seed_write ? seed_address : {row, load_count[1:0]});
    seed_data_q_n    <= ~seed_data;
    seed_read_q      <= {seed_read[57:32], seed_read[25:0]};
  end

  sram_256x64 u_seed (
    .clk          (clk),
    .chip_enable  (seed_enable_q),
    .write_enable (seed_write_q),
    .address      (~seed_address_q_n),
    .write_data   (~seed_data_q_n),
    .read_data    (seed_read)
  );

  // seeds b_1 to b_3 and the step W^4
  // The seeds and the ring store the complement, so their loads need no inverter.
  logic signed [25:0] seed_re_n [4];
  logic signed [25:0] seed_im_n [4];
  logic signed [25:0] seed_re [4];
  logic signed [25:0] seed_im [4];

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      seed_re_n[return_index] <= ~seed_read_q[51:26];
      seed_im_n[return_index] <= ~seed_read_q[25:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      seed_re[i] = ~seed_re_n[i];
      seed_im[i] = ~seed_im_n[i];
    end
  end

  // The pipeline holds still while both output entries are taken.
  logic [1:0] count;
  logic       advance;
  logic       pipe_clk;

  assign advance = (state == Run) && (count < 2'd2);

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Radix 2 and 3 take a new j every cycle. Radix 4 and 5 alternate an even
  // slot (step and square of b_j) with an odd slot (p2 b_j and p2 squared).
  // The products come out four cycles after their operands, so at full rate
  // b_j is taken straight from the product of b_(j-4), and the odd slot uses
  // the results of the even slot five cycles before, kept in the hold stage.
  localparam int Copies = 4;
  localparam int OddCopies = 12;

  logic [10:0]       j;
  logic [10:0]       j_next;
  logic              odd_next;
  logic [OddCopies-1:0] odd_select;
  logic [Copies-1:0] seed_select;
  logic [Copies-1:0] product_select;
  logic [1:0]        index_select [Copies];
  logic              op_valid;
  logic              op_odd;
  logic [1:0]        op_index;
  logic              pp_valid;
  logic              pp_odd;
  logic [1:0]        pp_index;
  logic              sum_valid;
  logic              sum_odd;
  logic [1:0]        sum_index;
  logic              res_valid;
  logic              res_odd;
  logic [1:0]        res_index;
  logic              hold_valid;
  logic              hold_odd;

  assign j_next = (j == last_index) ? 11'd0 : j + 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || twiddle_start) begin
      j              <= '0;
      odd_next       <= 1'b0;
      odd_select     <= '0;
      seed_select    <= '1;
      product_select <= '0;
      for (int c = 0; c < Copies; c++) begin
        index_select[c] <= '0;
      end
      op_valid   <= 1'b0;
      op_odd     <= 1'b0;
      op_index   <= '0;
      pp_valid   <= 1'b0;
      pp_odd     <= 1'b0;
      pp_index   <= '0;
      sum_valid  <= 1'b0;
      sum_odd    <= 1'b0;
      sum_index  <= '0;
      res_valid  <= 1'b0;
      res_odd    <= 1'b0;
      res_index  <= '0;
      hold_valid <= 1'b0;
      hold_odd   <= 1'b0;
    end else if (advance) begin
      if (!odd_next) begin
        j              <= j_next;
        seed_select    <= {Copies{j_next < 11'd4}};
        product_select <= {Copies{full_rate && j_next >= 11'd4}};
        for (int c = 0; c < Copies; c++) begin
          index_select[c] <= j_next[1:0];
        end
      end
      odd_next   <= !full_rate && !odd_next;
      odd_select <= {OddCopies{!full_rate && !odd_next}};
      op_valid   <= !odd_next || (hold_valid && !hold_odd);
      op_odd     <= odd_next;
      op_index   <= j[1:0];
      pp_valid   <= op_valid;
      pp_odd     <= op_odd;
      pp_index   <= op_index;
      sum_valid  <= pp_valid;
      sum_odd    <= pp_odd;
      sum_index  <= pp_index;
      res_valid  <= sum_valid;
      res_odd    <= sum_odd;
      res_index  <= sum_index;
      hold_valid <= res_valid;
      hold_odd   <= res_odd;
    end
  end

  // select b_j, one copy of the selects for each half of each part
  logic signed [25:0] ring_re_n [4];
  logic signed [25:0] ring_im_n [4];
  logic signed [25:0] ring_re [4];
  logic signed [25:0] ring_im [4];
  logic signed [25:0] multiply_re;
  logic signed [25:0] multiply_im;
  logic signed [25:0] b_re;
  logic signed [25:0] b_im;

  function automatic logic signed [25:0] select_b(input logic seed, input logic product, input logic [1:0] index,
                                                  input logic signed [25:0] one, input logic signed [25:0] seeds [4],
                                                  input logic signed [25:0] multiplied,
                                                  input logic signed [25:0] ring [4]);
    if (seed) begin
      if (index == 2'd0) begin
        return one;
      end
      return seeds[index - 2'd1];
    end
    if (product) begin
      return multiplied;
    end
    return ring[index];
  endfunction

  logic signed [25:0] b_re_copy [2];
  logic signed [25:0] b_im_copy [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      b_re_copy[h] = select_b(seed_select[h], product_select[h], index_select[h], 26'sd16777216,
                              seed_re, multiply_re, ring_re);
      b_im_copy[h] = select_b(seed_select[2 + h], product_select[2 + h], index_select[2 + h], 26'sd0,
                              seed_im, multiply_im, ring_im);
    end
    b_re = {b_re_copy[1][25:13], b_re_copy[0][12:0]};
    b_im = {b_im_copy[1][25:13], b_im_copy[0][12:0]};
  end

  // operands, registered inside the multiply and the square
  logic signed [25:0] b_op_re;
  logic signed [25:0] b_op_im;
  logic signed [25:0] b_pp_re_n;
  logic signed [25:0] b_pp_im_n;
  logic signed [25:0] b_sum_re;
  logic signed [25:0] b_sum_im;
  logic signed [25:0] b_res_re_n;
  logic signed [25:0] b_res_im_n;
  logic signed [25:0] b_res_re;
  logic signed [25:0] b_res_im;
  logic signed [25:0] b_hold_re;
  logic signed [25:0] b_hold_im;
  logic signed [25:0] square_re;
  logic signed [25:0] square_im;
  logic signed [25:0] square_hold_re_n;
  logic signed [25:0] square_hold_im_n;
  logic signed [25:0] square_hold_re;
  logic signed [25:0] square_hold_im;
  logic signed [25:0] operand_re;
  logic signed [25:0] operand_im;
  logic signed [25:0] square_operand_re;
  logic signed [25:0] square_operand_im;
  logic signed [25:0] factor_re;
  logic signed [25:0] factor_im;

  assign operand_re[12:0]  = odd_select[0] ? square_hold_re[12:0] : b_re[12:0];
  assign operand_re[25:13] = odd_select[1] ? square_hold_re[25:13] : b_re[25:13];
  assign operand_im[12:0]  = odd_select[2] ? square_hold_im[12:0] : b_im[12:0];
  assign operand_im[25:13] = odd_select[3] ? square_hold_im[25:13] : b_im[25:13];
  assign factor_re[12:0]   = odd_select[4] ? b_hold_re[12:0] : seed_re[3][12:0];
  assign factor_re[25:13]  = odd_select[5] ? b_hold_re[25:13] : seed_re[3][25:13];
  assign factor_im[12:0]   = odd_select[6] ? b_hold_im[12:0] : seed_im[3][12:0];
  assign factor_im[25:13]  = odd_select[7] ? b_hold_im[25:13] : seed_im[3][25:13];

  // The square takes its own copy of the operand select, to halve the load
  // on the select and on b_j.
  assign square_operand_re[12:0]  = odd_select[8] ? square_hold_re[12:0] : b_re[12:0];
  assign square_operand_re[25:13] = odd_select[9] ? square_hold_re[25:13] : b_re[25:13];
  assign square_operand_im[12:0]  = odd_select[10] ? square_hold_im[12:0] : b_im[12:0];
  assign square_operand_im[25:13] = odd_select[11] ? square_hold_im[25:13] : b_im[25:13];

  // Every second stage of the b_j delay and the square hold store the
  // complement, so each copy takes the flop's inverted output directly.
  always_ff @(posedge pipe_clk) begin
    b_op_re          <= b_re;
    b_op_im          <= b_im;
    b_pp_re_n        <= ~b_op_re;
    b_pp_im_n        <= ~b_op_im;
    b_sum_re         <= ~b_pp_re_n;
    b_sum_im         <= ~b_pp_im_n;
    b_res_re_n       <= ~b_sum_re;
    b_res_im_n       <= ~b_sum_im;
    b_hold_re        <= ~b_res_re_n;
    b_hold_im        <= ~b_res_im_n;
    square_hold_re_n <= ~square_re;
    square_hold_im_n <= ~square_im;
  end

  assign b_res_re       = ~b_res_re_n;
  assign b_res_im       = ~b_res_im_n;
  assign square_hold_re = ~square_hold_re_n;
  assign square_hold_im = ~square_hold_im_n;

  idft_rotate_multiply u_multiply (
    .clk        (pipe_clk),
    .x_re       (operand_re),
    .x_im       (operand_im),
    .y_re       (factor_re),
    .y_im       (factor_im),
    .product_re (multiply_re),
    .product_im (multiply_im)
  );

  idft_rotate_square u_square (
    .clk        (pipe_clk),
    .x_re       (square_operand_re),
    .x_im       (square_operand_im),
    .product_re (square_re),
    .product_im (square_im)
  );

  // store b_(j+4)
  always_ff @(posedge pipe_clk) begin
    if (res_valid && !res_odd) begin
      ring_re_n[res_index] <= ~multiply_re;
      ring_im_n[res_index] <= ~multiply_im;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ring_re[i] = ~ring_re_n[i];
      ring_im[i] = ~ring_im_n[i];
    end
  end

  // hold tw_1 and tw_2 until the odd slot's results
  // Stages 0 and 2 store the complement, so no copy needs an inverter.
  logic [35:0] first_delay_0_n;
  logic [35:0] first_delay_1;
  logic [35:0] first_delay_2_n;
  logic [35:0] first_delay_3;
  logic [35:0] second_delay_0_n;
  logic [35:0] second_delay_1;
  logic [35:0] second_delay_2_n;
  logic [35:0] second_delay_3;

  always_ff @(posedge pipe_clk) begin
    first_delay_0_n  <= ~{round_eight(b_hold_re), round_eight(b_hold_im)};
    first_delay_1    <= ~first_delay_0_n;
    first_delay_2_n  <= ~first_delay_1;
    first_delay_3    <= ~first_delay_2_n;
    second_delay_0_n <= ~{round_eight(square_hold_re), round_eight(square_hold_im)};
    second_delay_1   <= ~second_delay_0_n;
    second_delay_2_n <= ~second_delay_1;
    second_delay_3   <= ~second_delay_2_n;
  end

  // assemble the set, with a copy of the rate for each 4 bits
  logic         push;
  logic [143:0] full_set;
  logic [143:0] paired_set;
  logic [143:0] push_set;

  assign full_set   = {36'd0,
                       36'd0,
                       round_eight(square_re), round_eight(square_im),
                       round_eight(b_res_re), round_eight(b_res_im)};
  assign paired_set = {round_eight(square_re), round_eight(square_im),
                       round_eight(multiply_re), round_eight(multiply_im),
                       second_delay_3,
                       first_delay_3};
  assign push       = advance && res_valid && (full_rate ? !res_odd : res_odd);

  for (genvar part = 0; part < 36; part++) begin : g_set
    assign push_set[4 * part +: 4] = full_rate_set[part] ? full_set[4 * part +: 4] : paired_set[4 * part +: 4];
  end

  // output queue, two sets, with a copy of the read pointer for each twiddle
  // The queue stores the complement, so the set leaves from the flop's inverted output.
  logic [143:0] queue_inverted [2];
  logic         write_pointer;
  logic [3:0]   read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || twiddle_start) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= '0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, twiddle_pop};
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (twiddle_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_inverted[write_pointer] <= ~push_set;
    end
  end

  assign twiddle_valid = (count != 2'd0);

  for (genvar t = 0; t < 4; t++) begin : g_read
    assign twiddle_set[36 * t +: 36] = ~queue_inverted[read_pointer[t]][36 * t +: 36];
  end

endmodule
