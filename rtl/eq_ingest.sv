// Bin ingest

module eq_ingest (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bin_valid,
  input  logic         bin_sym,
  input  logic         bin_prb,
  input  logic [3:0]   bin_tag,
  input  logic [127:0] bin_data,

  input  logic         core_configured,
  input  logic         config_enable,
  input  logic [8:0]   config_nprb,

  input  logic         half_available,
  input  logic         free_half,

  output logic [3:0]   check_tag,
  output logic [8:0]   check_prb,
  input  logic         weight_match,

  output logic [127:0] sample_word,
  output logic         mac_start,
  output logic         mac_keep,
  output logic         mac_first,
  output logic         mac_last,
  output logic         mac_half,

  output logic         prb_swap,
  output logic         prb_accept,
  output logic         prb_first,
  output logic         weight_drop,
  output logic [15:0]  drop_tags,
  output logic         sym_seen,

  output logic         symbol_start,
  output logic         start_half,
  output logic         symbol_close,
  output logic         symbol_drop,
  output logic         open_half,

  output logic         error_spacing,
  output logic         error_count,
  output logic         error_weight,
  output logic         error_overrun
);

  typedef enum logic [1:0] {
    Ignore    = 2'd0,
    Receiving = 2'd1,
    Complete  = 2'd2,
    Stale     = 2'd3
  } ingest_state_t;

  // register the bin port
  logic         valid_q;
  logic         sym_q;
  logic         prb_q;
  logic [3:0]   tag_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sym_q   <= 1'b0;
      prb_q   <= 1'b0;
    end else begin
      valid_q <= bin_valid;
      sym_q   <= bin_sym;
      prb_q   <= bin_prb;
    end
  end

  always_ff @(posedge clk) begin
    tag_q  <= bin_tag;
    data_q <= bin_data;
  end

  assign sample_word = data_q;

  // count cycles since the last bin, up to 8
  logic [3:0] since_last;
  logic       spacing_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last <= 4'd8;
    end else if (valid_q) begin
      since_last <= 4'd1;
    end else if (since_last != 4'd8) begin
      since_last <= since_last + 4'd1;
    end
  end

  assign spacing_ok = since_last == 4'd8;

  // track the open symbol
  ingest_state_t state;
  logic [3:0]    subcarrier;
  logic [8:0]    prb_index;
  logic [8:0]    last_prb;
  logic [3:0]    symbol_tag;
  logic          symbol_half;

  // select the bins that the core looks at
  logic checked;
  logic passed;
  logic old_open;
  logic prb_expected;
  logic closing;

  always_comb begin
    checked = 1'b0;
    if (valid_q && core_configured) begin
      if (sym_q) begin
        checked = config_enable || state != Ignore;
      end else begin
        checked = state == Receiving || state == Complete;
      end
    end
  end

  assign passed       = checked && spacing_ok;
  assign old_open     = state == Receiving || state == Stale;
  assign prb_expected = subcarrier == 4'd0;
  assign closing      = prb_index == last_prb && subcarrier == 4'd11;

  assign check_tag = sym_q ? tag_q : symbol_tag;
  assign check_prb = sym_q ? 9'd0 : prb_index;

  // decide the bin
  ingest_state_t state_next;
  logic          accept_bin;
  logic          start_now;
  logic          close_now;
  logic          drop_now;
  logic          weight_fail;
  logic          spacing_fail;
  logic          count_fail;
  logic          overrun_fail;

  always_comb begin
    state_next   = state;
    accept_bin   = 1'b0;
    start_now    = 1'b0;
    close_now    = 1'b0;
    drop_now     = 1'b0;
    weight_fail  = 1'b0;
    spacing_fail = 1'b0;
    count_fail   = 1'b0;
    overrun_fail = 1'b0;

    if (checked && !spacing_ok) begin
      spacing_fail = 1'b1;
      if (state == Receiving && !sym_q) begin
        drop_now   = 1'b1;
        state_next = Ignore;
      end else if (state == Receiving) begin
        state_next = Stale;
      end else if (state == Complete) begin
        state_next = Ignore;
      end
    end else if (passed && sym_q) begin
      // a new symbol makes an open one short
      if (old_open) begin
        count_fail = 1'b1;
        drop_now   = 1'b1;
      end
      state_next = Ignore;
      if (!config_enable) begin
        state_next = Ignore;
      end else if (!(half_available || old_open)) begin
        overrun_fail = 1'b1;
      end else if (!prb_q) begin
        count_fail = 1'b1;
      end else if (!weight_match) begin
        weight_fail = 1'b1;
      end else begin
        start_now  = 1'b1;
        accept_bin = 1'b1;
        state_next = Receiving;
      end
    end else if (passed && state == Receiving) begin
      if (prb_q != prb_expected) begin
        count_fail = 1'b1;
        drop_now   = 1'b1;
        state_next = Ignore;
      end else if (prb_q && !weight_match) begin
        weight_fail = 1'b1;
        drop_now    = 1'b1;
        state_next  = Ignore;
      end else begin
        accept_bin = 1'b1;
        if (closing) begin
          close_now  = 1'b1;
          state_next = Complete;
        end
      end
    end else if (passed && state == Complete) begin
      count_fail = 1'b1;
    end
  end

  // update the state and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Ignore;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subcarrier  <= 4'd0;
      prb_index   <= 9'd0;
      last_prb    <= 9'd0;
      symbol_tag  <= 4'd0;
      symbol_half <= 1'b0;
    end else if (start_now) begin
      subcarrier  <= 4'd1;
      prb_index   <= 9'd0;
      last_prb    <= config_nprb - 9'd1;
      symbol_tag  <= tag_q;
      symbol_half <= start_half;
    end else if (accept_bin) begin
      if (subcarrier == 4'd11) begin
        subcarrier <= 4'd0;
        prb_index  <= prb_index + 9'd1;
      end else begin
        subcarrier <= subcarrier + 4'd1;
      end
    end
  end

  // reuse the half of a symbol that this bin_sym cuts short
  assign start_half = old_open ? symbol_half : free_half;

  // drive the MAC lane
  assign mac_start = valid_q && spacing_ok;
  assign mac_keep  = accept_bin;
  assign mac_first = start_now;
  assign mac_last  = close_now;
  assign mac_half  = start_now ? start_half : symbol_half;

  // Copy the next weight set on every PRB start that passes the spacing check.
  // Only symbols whose every PRB start passed the weight check use the active set.
  assign prb_swap   = valid_q && prb_q && spacing_ok;
  assign prb_accept = accept_bin && prb_q;
  assign prb_first  = start_now;

  // A bin_sym while the core is configured but disabled and no symbol is open is not
  // checked and raises no error, but it is not accepted either: it drops its tag and ends
  // the discard of earlier tags like a checked bin_sym that passes the spacing check.
  logic ignored_sym;

  assign ignored_sym = valid_q && core_configured && sym_q && !checked;

  assign weight_drop = weight_fail;
  assign sym_seen    = (passed && sym_q) || (ignored_sym && spacing_ok);

  // Name the tags of every symbol dropped in this cycle, so that the weight sets
  // left for it are discarded. An open symbol that a bin_sym leaves stale counts
  // at once, because it can receive no further bins. Every bin_sym of a configured
  // core that does not start a symbol drops its tag, enabled or not.
  logic old_dropped;
  logic new_dropped;

  assign old_dropped = drop_now || (checked && !spacing_ok && sym_q && state == Receiving);
  assign new_dropped = valid_q && core_configured && sym_q && !start_now;
  assign drop_tags   = (old_dropped ? 16'd1 << symbol_tag : 16'd0) | (new_dropped ? 16'd1 << tag_q : 16'd0);

  // report symbol events
  assign symbol_start = start_now;
  assign symbol_close = close_now;
  assign symbol_drop  = drop_now;
  assign open_half    = symbol_half;

  assign error_spacing = spacing_fail;
  assign error_count   = count_fail;
  assign error_weight  = weight_fail;
  assign error_overrun = overrun_fail;

endmodule
