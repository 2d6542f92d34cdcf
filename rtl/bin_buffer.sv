// Bin buffer of one layer

module bin_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              sample_valid,
  input  logic              sample_first,
  input  logic              sample_last,
  input  logic              sample_half,
  input  logic [31:0]       sample_data,
  output logic              fill_done,

  input  logic              idft_here,
  input  logic              idft_half,
  input  logic [1:0]        idft_mem_ce,
  input  logic [1:0]        idft_mem_we,
  input  logic [1:0][7:0]   idft_mem_address,
  input  logic [1:0][255:0] idft_mem_wdata,
  output logic [1:0][255:0] idft_mem_rdata,

  input  logic              demap_here,
  input  logic              demap_half,
  input  logic              demap_read_enable,
  input  logic [8:0]        demap_read_address,
  output logic [255:0]      demap_read_data
);

  // place the incoming sample
  logic [2:0] lane_count;
  logic [8:0] word_count;
  logic [2:0] lane_now;
  logic [8:0] word_now;

  assign lane_now = sample_first ? 3'd0 : lane_count;
  assign word_now = sample_first ? 9'd0 : word_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count <= 3'd0;
      word_count <= 9'd0;
    end else if (sample_valid) begin
      lane_count <= lane_now + 3'd1;
      word_count <= lane_now == 3'd7 ? word_now + 9'd1 : word_now;
    end
  end

  // stage eight samples a word
  logic [7:0][31:0] staging;

  for (genvar lane = 0; lane < 8; lane++) begin : g_staging
    logic lane_clk;

    clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (sample_valid && lane_now == 3'(lane)),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [31:0] lane_sample;

    always_ff @(posedge lane_clk) begin
      lane_sample <= sample_data;
    end

    assign staging[lane] = lane_sample;
  end

  // Write a word when its eighth lane is in, or at the symbol's last sample.
  // Lanes past the end of a symbol are left over from the previous word.
  logic       write_pending;
  logic       write_is_last;
  logic [8:0] write_word;
  logic       write_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      fill_done     <= 1'b0;
    end else begin
      write_pending <= sample_valid && (lane_now == 3'd7 || sample_last);
      fill_done     <= write_pending && write_is_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_is_last <= 1'b0;
    end else if (sample_valid) begin
      write_is_last <= sample_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      write_word <= word_now;
      write_half <= sample_half;
    end
  end

  // Register the owner selects next to each macro, one copy per 16 data bits.
  // The owner is stable from a job's start pulse, and its first request comes a cycle later.
  localparam int Copies = 16;

  logic [1:0][Copies-1:0] idft_owns_q;
  logic [1:0]             demap_owns_q;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!rst_n) begin
        idft_owns_q[half]  <= '0;
        demap_owns_q[half] <= 1'b0;
      end else begin
        idft_owns_q[half]  <= {Copies{idft_here && idft_half == 1'(half)}};
        demap_owns_q[half] <= demap_here && demap_half == 1'(half);
      end
    end
  end

  // drive the macros: half h is macros 2h (words 0..255) and 2h+1 (words 256..511)
  logic [3:0][255:0] read_q;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    localparam int Half = macro / 2;
    localparam int Part = macro % 2;

    logic         idft_owns;
    logic         demap_owns;
    logic         mac_write;
    logic         ce_next;
    logic         we_next;
    logic [7:0]   address_next;
    logic [255:0] wdata_next;

    assign idft_owns  = idft_owns_q[Half][0];
    assign demap_owns = demap_owns_q[Half];
    assign mac_write  = write_pending && write_half == 1'(Half) && write_word[8] == 1'(Part);

    // select the owner of the half
    always_comb begin
      if (idft_owns) begin
        ce_next      = idft_mem_ce[Part];
        we_next      = idft_mem_we[Part];
        address_next = idft_mem_address[Part];
      end else if (demap_owns) begin
        ce_next      = demap_read_enable && demap_read_address[8] == 1'(Part);
        we_next      = 1'b0;
        address_next = demap_read_address[7:0];
      end else begin
        ce_next      = mac_write;
        we_next      = 1'b1;
        address_next = write_word[7:0];
      end
    end

    always_comb begin
      for (int slice = 0; slice < Copies; slice++) begin
        wdata_next[16 * slice +: 16] = idft_owns_q[Half][slice] ? idft_mem_wdata[Part][16 * slice +: 16] : staging[slice / 2][16 * (slice % 2) +: 16];
      end
    end

    // register the macro inputs
    logic         ce_q;
    logic         we_q;
    logic [7:0]   address_q;
    logic [255:0] wdata_inverted_q;
    logic         wdata_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= ce_next;
        we_q <= we_next;
      end
    end

    always_ff @(posedge clk) begin
      address_q <= address_next;
    end

    clock_gate u_gate_wdata (
      .clk         (clk),
      .enable      (ce_next && we_next),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    // Hold the write word inverted
    // The scan flops have only an inverted output, so the macro then takes each register's output
    // as it is, where a true copy would need an inverter on all 256 bits.
    always_ff @(posedge wdata_clk) begin
      wdata_inverted_q <= ~wdata_next;
    end

    logic [255:0] macro_read;

    sram_256x256 u_sram (
      .clk          (clk),
      .chip_enable  (ce_q),
      .write_enable (we_q),
      .address      (address_q),
      .write_data   (~wdata_inverted_q),
      .read_data    (macro_read)
    );

    // register the read data beside the macro
    logic read_valid;
    logic read_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= ce_q && !we_q;
      end
    end

    clock_gate u_gate_read (
      .clk         (clk),
      .enable      (read_valid),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    logic [255:0] read_data_q;

    always_ff @(posedge read_clk) begin
      read_data_q <= macro_read;
    end

    assign read_q[macro] = read_data_q;
  end

  // return read data to the owner, with the selects copied per 16 bits
  logic [Copies-1:0] idft_half_q;
  logic [Copies-1:0] demap_half_q;
  logic              demap_part;
  logic              demap_part_late_n;
  logic [Copies-1:0] demap_part_q;

  // Delay the macro part of the demap address by two cycles. The middle stage
  // holds the complement, so that no link of the delay needs an inverter.
  always_ff @(posedge clk) begin
    idft_half_q       <= {Copies{idft_half}};
    demap_half_q      <= {Copies{demap_half}};
    demap_part        <= demap_read_address[8];
    demap_part_late_n <= ~demap_part;
    demap_part_q      <= {Copies{~demap_part_late_n}};
  end

  always_comb begin
    for (int slice = 0; slice < Copies; slice++) begin
      for (int part = 0; part < 2; part++) begin
        idft_mem_rdata[part][16 * slice +: 16] = idft_half_q[slice] ? read_q[2 + part][16 * slice +: 16] : read_q[part][16 * slice +: 16];
      end
      demap_read_data[16 * slice +: 16] = read_q[{demap_half_q[slice], demap_part_q[slice]}][16 * slice +: 16];
    end
  end

endmodule
