// Fulton-EQ top-level testbench

`timescale 1ns / 1ps

module fulton_eq_tb;

  import fulton_tb_pkg::*;

  // register map
  localparam logic [11:0] AddrCtrl     = 12'h000;
  localparam logic [11:0] AddrAlloc    = 12'h004;
  localparam logic [11:0] AddrShift    = 12'h008;
  localparam logic [11:0] AddrLayer0   = 12'h00C;
  localparam logic [11:0] AddrLayer1   = 12'h010;
  localparam logic [11:0] AddrStatus   = 12'h014;
  localparam logic [11:0] AddrError    = 12'h018;
  localparam logic [11:0] AddrIrqEn    = 12'h01C;
  localparam logic [11:0] AddrSeedAddr = 12'h020;
  localparam logic [11:0] AddrSeedLo   = 12'h024;
  localparam logic [11:0] AddrSeedHi   = 12'h028;
  localparam logic [11:0] AddrId       = 12'h030;

  localparam logic [31:0] IdValue = 32'h4645_0100;

  localparam logic [5:0] ErrSpacing = 6'h01;
  localparam logic [5:0] ErrCount   = 6'h02;
  localparam logic [5:0] ErrWeight  = 6'h04;
  localparam logic [5:0] ErrOverrun = 6'h08;

  localparam int StatusIdle       = 1;
  localparam int StatusConfigured = 4;

  localparam int BinSpacing = 8;
  localparam int SymbolPeriod = 40000;
  localparam int ErrorLatency = 40;
  localparam int ApbTimeout = 400;
  localparam logic [63:0] UnreadSeed = 64'hDEAD_5EED_DEAD_5EED;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         bin_valid = 1'b0;
  logic         bin_sym = 1'b0;
  logic         bin_prb = 1'b0;
  logic [3:0]   bin_tag = '0;
  logic [127:0] bin_data = '0;
  logic         wgt_valid = 1'b0;
  logic         wgt_last = 1'b0;
  logic [127:0] wgt_data = '0;
  logic         wgt_ready;
  logic         llr_valid;
  logic         llr_layer;
  logic         llr_last;
  logic [47:0]  llr_data;
  logic         llr_ready = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         apb_irq;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  fulton_eq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .bin_valid  (bin_valid),
    .bin_sym    (bin_sym),
    .bin_prb    (bin_prb),
    .bin_tag    (bin_tag),
    .bin_data   (bin_data),
    .wgt_valid  (wgt_valid),
    .wgt_last   (wgt_last),
    .wgt_data   (wgt_data),
    .wgt_ready  (wgt_ready),
    .llr_valid  (llr_valid),
    .llr_layer  (llr_layer),
    .llr_last   (llr_last),
    .llr_data   (llr_data),
    .llr_ready  (llr_ready),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // port values set by the bench procedures
  logic         rst_n_drive = 1'b0;
  logic         apb_rst_n_drive = 1'b0;
  logic         bin_valid_drive = 1'b0;
  logic         bin_sym_drive = 1'b0;
  logic         bin_prb_drive = 1'b0;
  logic [3:0]   bin_tag_drive = '0;
  logic [127:0] bin_data_drive = '0;
  logic [11:0]  apb_addr_drive = '0;
  logic         apb_sel_drive = 1'b0;
  logic         apb_enable_drive = 1'b0;
  logic         apb_write_drive = 1'b0;
  logic [31:0]  apb_wdata_drive = '0;
  event         drive_update;

  // run settings
  string test = "workload";
  string case_dir = "tests/cases";
  int    seed = 1;
  real   clk_period_ns = 0.8888;
  real   apb_period_ns = 5.0;
  real   apb_phase_ns;
  prng   rng;

  // reporting and resets
  longint cycle = 0;
  longint apb_cycle = 0;
  int     failures = 0;
  int     beat_failures = 0;
  int     core_low_edges = 0;
  int     apb_low_edges = 0;
  bit     core_reset_seen = 0;
  bit     rst_n_fell = 0;
  realtime rst_n_fell_at = -1.0;
  realtime apb_ready_rose_at = -1.0;
  bit     apb_reset_seen = 0;

  // APB master and cases
  realtime     apb_free_at = -1.0;
  logic [63:0] seed_words [256];
  fulton_case  cases [string];

  // weight stream
  typedef struct {
    logic [127:0] data;
    bit           last;
  } weight_beat_t;

  weight_beat_t weight_queue [$];
  longint       weights_queued = 0;
  longint       weights_taken = 0;
  int           weight_gap_limit = 3;
  int           weight_wait = 0;
  bit           weight_offered = 0;

  // bin and LLR streams
  class symbol_record;
    int         id;
    int         tag;
    fulton_case c;
    longint     last_bin_cycle = -1;
    longint     done_cycle = -1;
  endclass

  typedef enum {ReadyHigh, ReadyRandom, ReadyLow} ready_mode_t;

  ready_mode_t  ready_mode = ReadyHigh;
  symbol_record expected_symbols [$];
  int           expected_layer = 0;
  int           expected_beat = 0;
  longint       last_done_cycle = 0;
  longint       worst_symbol_cycles = 0;
  longint       ready_low_cycle = -1;
  int           bound_checks = 0;
  int           next_symbol_id = 0;
  int           ready_burst = 0;
  longint       last_bin_sent = -1000;
  int           bin_gap [int];
  int           prb_flip [int];
  int           late_set_after [int];

  logic         held_valid = 1'b0;
  logic         held_layer;
  logic         held_last;
  logic [47:0]  held_data;

  // ---------------------------------------------------------------------------
  // Bench procedures, kept in a class so that the simulator compiles each once

  class bench;

    static function automatic void note(string text);
      $display("[%9d] %s", cycle, text);
    endfunction

    // Print the first beat mismatches and the first 200 other failed checks.
    static function automatic void fail(string text, bit beat = 0);
      failures++;
      if (beat) beat_failures++;
      if (beat ? beat_failures <= 20 : failures - beat_failures <= 200) $display("[%9d] MISMATCH %s", cycle, text);
      if (beat && beat_failures == 20) $display("[%9d] further beat mismatches are counted only", cycle);
    endfunction

    task automatic finish_run();
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d checks failed, %0d of them LLR beats", failures, beat_failures);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_apb_cycles(int count);
      repeat (count) @(negedge apb_clk);
    endtask

    // Drop the core-side traffic with the reset, as the block discards it.
    task automatic begin_core_reset();
      @(negedge clk);
      rst_n_drive = 1'b0;
      -> drive_update;
      flush_core_traffic();
    endtask

    task automatic pulse_core_reset(int cycles = 4);
      begin_core_reset();
      wait_cycles(cycles);
      rst_n_drive = 1'b1;
      -> drive_update;
      note($sformatf("core reset released after %0d cycles", cycles));
    endtask

    task automatic pulse_apb_reset(int cycles = 4);
      @(negedge apb_clk);
      apb_rst_n_drive = 1'b0;
      -> drive_update;
      wait_apb_cycles(cycles);
      apb_rst_n_drive = 1'b1;
      -> drive_update;
      note($sformatf("APB reset released after %0d APB cycles", cycles));
    endtask

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic slverr);
      int waited = 0;
      if ($realtime != apb_free_at) @(negedge apb_clk);

      // setup phase
      apb_sel_drive = 1'b1;
      apb_enable_drive = 1'b0;
      apb_write_drive = write;
      apb_addr_drive = address;
      apb_wdata_drive = data;
      -> drive_update;
      @(negedge apb_clk);

      // access phase, up to the edge that sees ready
      apb_enable_drive = 1'b1;
      -> drive_update;
      while (apb_ready !== 1'b1 && waited < ApbTimeout) begin
        @(negedge apb_clk);
        waited++;
      end
      if (waited >= ApbTimeout) fail($sformatf("APB access to 0x%03h got no ready", address));
      read_data = apb_rdata;
      slverr = apb_slverr;

      @(negedge apb_clk);
      apb_sel_drive = 1'b0;
      apb_enable_drive = 1'b0;
      -> drive_update;
      apb_free_at = $realtime;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
      logic [31:0] unused;
      logic slverr;
      apb_access(1'b1, address, data, unused, slverr);
      if (slverr !== expect_error) begin
        fail($sformatf("write 0x%08h to 0x%03h: slverr %b, expected %b", data, address, slverr, expect_error));
      end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      logic slverr;
      apb_access(1'b0, address, '0, data, slverr);
      if (slverr !== 1'b0) fail($sformatf("read of 0x%03h: slverr %b", address, slverr));
    endtask

    task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
      end
    endtask

    // Symbols by case and index, each case read once.
    function automatic fulton_case get_case(string case_name, int index);
      fulton_case symbols [$];
      string key = $sformatf("%s/%0d", case_name, index);
      if (!cases.exists(key)) begin
        if (load_case_files(case_dir, case_name, symbols) < 0) begin
          fail($sformatf("case %s cannot be read from %s", case_name, case_dir));
          finish_now();
        end
        foreach (symbols[i]) cases[symbols[i].name] = symbols[i];
      end
      if (!cases.exists(key)) begin
        fail($sformatf("case %s has no symbol %0d", case_name, index));
        finish_now();
      end
      return cases[key];
    endfunction

    function automatic void finish_now();
      $display("BENCH FAIL");
      $finish;
    endfunction

    // Fill with a marker rather than X, which a two-state simulator reads as 0, to catch a short file.
    task automatic read_seed_file(string file_name = "seeds.hex");
      foreach (seed_words[i]) seed_words[i] = UnreadSeed;
      $readmemh({case_dir, "/", file_name}, seed_words);
      foreach (seed_words[i]) begin
        if ($isunknown(seed_words[i]) || seed_words[i] === UnreadSeed) begin
          fail($sformatf("seed table %s/%s is missing or short", case_dir, file_name));
          finish_now();
        end
      end
    endtask

    function automatic int case_symbols(string case_name);
      int count = 0;
      void'(get_case(case_name, 0));
      while (cases.exists($sformatf("%s/%0d", case_name, count))) count++;
      return count;
    endfunction

    // Write the whole table back to back, SEED_LO then SEED_HI for each word.
    task automatic load_seeds();
      note("loading the seed table");
      reg_write(AddrSeedAddr, 0);
      foreach (seed_words[i]) begin
        reg_write(AddrSeedLo, seed_words[i][31:0]);
        reg_write(AddrSeedHi, seed_words[i][63:32]);
      end
      reg_check(AddrSeedAddr, 0, "SEED_ADDR after 256 words");
    endtask

    task automatic write_config(fulton_case c);
      reg_write(AddrAlloc, c.nprb);
      reg_write(AddrShift, c.shift);
      reg_write(AddrLayer0, c.layer_register[0]);
      reg_write(AddrLayer1, c.layer_register[1]);
    endtask

    // Poll STATUS until no transfer is pending and the core is configured.
    task automatic wait_configured(output bit saw_unconfigured);
      logic [31:0] status;
      int polls = 0;
      saw_unconfigured = 0;
      do begin
        reg_read(AddrStatus, status);
        if (!status[2]) saw_unconfigured = 1;
        polls++;
      end while ((status[2:1] !== 2'b10) && polls < 200);
      if (polls >= 200) fail($sformatf("STATUS stays 0x%08h, the core is not configured", status));
    endtask

    task automatic commit(bit enable = 1);
      bit unused;
      reg_write(AddrCtrl, {31'd0, enable});
      wait_apb_cycles(12);
      wait_configured(unused);
    endtask

    task automatic configure(fulton_case c, bit enable = 1);
      write_config(c);
      commit(enable);
      note($sformatf("configured %s: NPRB %0d, SHIFT 0x%04h, modulations %0d/%0d, enable %0d",
                     c.name, c.nprb, c.shift, c.modulation(0), c.modulation(1), enable));
    endtask

    function automatic void queue_beat(logic [127:0] data, bit last);
      weight_beat_t beat;
      beat.data = data;
      beat.last = last;
      weight_queue.push_back(beat);
      weights_queued++;
    endfunction

    // Queue one set and return the count of beats taken once it is in.
    function automatic longint queue_set(fulton_case c, int prb, int tag);
      for (int beat = 0; beat < 3; beat++) queue_beat(c.weight_beat(prb, beat, tag), beat == 2);
      return weights_queued;
    endfunction

    task automatic wait_weights_taken(longint mark);
      longint limit = cycle + 2000;
      while (weights_taken < mark && cycle < limit) @(negedge clk);
      if (weights_taken < mark) fail($sformatf("weight beat %0d not taken (%0d taken)", mark, weights_taken));
      wait_cycles(4);
    endtask

    static function automatic void take_beat();
      symbol_record record;
      logic [47:0] expected;
      bit expected_last;
      if (expected_symbols.size() == 0) begin
        fail($sformatf("unexpected LLR beat: layer %b last %b data %s", llr_layer, llr_last, hex48(llr_data)));
        return;
      end
      record = expected_symbols[0];
      expected = record.c.beat(expected_layer, expected_beat);
      expected_last = expected_beat == record.c.beat_count(expected_layer) - 1;
      if (llr_data !== expected || llr_layer !== expected_layer[0] || llr_last !== expected_last) begin
        fail($sformatf("symbol %0d (%s) layer %0d beat %0d: expected layer %0d last %b data %s, got layer %b last %b data %s",
                       record.id, record.c.name, expected_layer, expected_beat, expected_layer, expected_last,
                       hex48(expected), llr_layer, llr_last, hex48(llr_data)), 1);
      end
      expected_beat++;
      if (expected_beat < record.c.beat_count(expected_layer)) return;
      expected_beat = 0;
      expected_layer++;
      if (expected_layer < Layers) return;

      // symbol complete
      expected_layer = 0;
      record.done_cycle = cycle + 1;
      last_done_cycle = record.done_cycle;
      void'(expected_symbols.pop_front());
      if (record.done_cycle - record.last_bin_cycle > worst_symbol_cycles) begin
        worst_symbol_cycles = record.done_cycle - record.last_bin_cycle;
      end
      note($sformatf("symbol %0d (%s) out, %0d cycles after its last bin",
                     record.id, record.c.name, record.done_cycle - record.last_bin_cycle));
      if (ready_low_cycle <= record.last_bin_cycle) begin
        bound_checks++;
        check_symbol_bound(record.done_cycle - record.last_bin_cycle,
                           $sformatf("symbol %0d (%s)", record.id, record.c.name));
      end
    endfunction

    function automatic void flush_core_traffic();
      if (expected_symbols.size() > 0) note($sformatf("%0d symbols in flight discarded", expected_symbols.size()));
      expected_symbols.delete();
      expected_layer = 0;
      expected_beat = 0;
      weight_queue.delete();
      weights_queued = weights_taken;
      weight_offered = 0;
      bin_valid_drive = 1'b0;
      bin_sym_drive = 1'b0;
      bin_prb_drive = 1'b0;
      -> drive_update;
    endfunction

    task automatic wait_drained(int limit = 60000);
      longint deadline = cycle + limit;
      while (expected_symbols.size() > 0 && cycle < deadline) @(negedge clk);
      if (expected_symbols.size() > 0) begin
        fail($sformatf("symbol %0d (%s) incomplete: layer %0d beat %0d not seen within %0d cycles",
                       expected_symbols[0].id, expected_symbols[0].c.name, expected_layer, expected_beat, limit));
        flush_core_traffic();
      end
    endtask

    // A new symbol needs a free half: wait for the one before the previous.
    task automatic wait_half_free();
      longint deadline = cycle + 60000;
      while (expected_symbols.size() >= 2 && cycle < deadline) @(negedge clk);
      while (cycle < last_done_cycle + 64) @(negedge clk);
    endtask

    task automatic drive_bin(logic [127:0] data, bit first, bit prb_start, int tag);
      bin_valid_drive = 1'b1;
      bin_sym_drive = first;
      bin_prb_drive = prb_start;
      bin_tag_drive = tag[3:0];
      bin_data_drive = data;
      -> drive_update;
      @(negedge clk);
      bin_valid_drive = 1'b0;
      bin_sym_drive = 1'b0;
      bin_prb_drive = 1'b0;
      -> drive_update;
    endtask

    // Send count bins of a case, with the gaps, bin_prb flips and late sets set up beforehand.
    task automatic send_bins(fulton_case c, symbol_record record, int count);
      // align to the falling edge, since an APB task may have ended between edges
      @(negedge clk);
      for (int index = 0; index < count; index++) begin
        int source = index % c.bin_count();
        int gap = bin_gap.exists(index) ? bin_gap[index] : BinSpacing;
        while (cycle + 1 < last_bin_sent + gap) @(negedge clk);
        last_bin_sent = cycle + 1;
        record.last_bin_cycle = cycle + 1;
        drive_bin(c.bin_words[source], index == 0, ((index % 12) == 0) ^ prb_flip.exists(index), record.tag);
        if (late_set_after.exists(index)) begin
          for (int prb = late_set_after[index]; prb < c.nprb; prb++) void'(queue_set(c, prb, record.tag));
        end
      end
      bin_gap.delete();
      prb_flip.delete();
      late_set_after.delete();
    endtask

    function automatic symbol_record new_symbol(fulton_case c);
      symbol_record record = new();
      record.id = next_symbol_id++;
      record.tag = record.id % 16;
      record.c = c;
      return record;
    endfunction

    // Send a symbol with all its sets, at start_cycle if given.
    task automatic send_symbol(fulton_case c, output symbol_record record, input bit expected = 1,
                               input longint start_cycle = -1, input int bin_total = -1, input int sets = -1);
      longint mark = weights_queued;
      int count = bin_total < 0 ? c.bin_count() : bin_total;
      int set_count = sets < 0 ? c.nprb : sets;
      string outcome;
      record = new_symbol(c);
      for (int prb = 0; prb < set_count; prb++) begin
        longint queued = queue_set(c, prb, record.tag);
        if (prb == 0) mark = queued;
      end
      if (set_count > 0) wait_weights_taken(mark);
      if (start_cycle >= 0) begin
        if (cycle >= start_cycle) fail($sformatf("symbol %0d late for its start at cycle %0d", record.id, start_cycle));
        while (cycle + 1 < start_cycle) @(negedge clk);
      end
      if (expected) expected_symbols.push_back(record);
      outcome = expected ? "checked" : "no output expected";
      note($sformatf("symbol %0d (%s, tag %0d): %0d bins, %0d sets, %s", record.id, c.name, record.tag,
                     count, set_count, outcome));
      send_bins(c, record, count);
    endtask

    task automatic send_checked(fulton_case c);
      symbol_record record;
      wait_half_free();
      send_symbol(c, record);
    endtask

    // Wait out the error latency, then compare and clear ERROR.
    task automatic check_errors(logic [5:0] expected, string what);
      logic [31:0] value;
      wait_apb_cycles(ErrorLatency);
      reg_read(AddrError, value);
      if (value !== {26'd0, expected}) begin
        fail($sformatf("%s: ERROR reads 0x%02h, expected 0x%02h", what, value, expected));
      end else begin
        note($sformatf("%s: ERROR 0x%02h as expected", what, value));
      end
      if (value != 0) begin
        reg_write(AddrError, value);
        reg_check(AddrError, 0, {what, ", ERROR after clearing"});
      end
    endtask

    task automatic release_resets(int apb_cycles);
      wait_apb_cycles(apb_cycles);
      @(negedge clk);
      rst_n_drive = 1'b1;
      -> drive_update;
      @(negedge apb_clk);
      apb_rst_n_drive = 1'b1;
      -> drive_update;
      note("resets released");
    endtask

    task automatic start_up(fulton_case c, int reset_apb_cycles = 8);
      release_resets(reset_apb_cycles);
      load_seeds();
      configure(c);
    endtask

    // Back-to-back 270-PRB symbols at the minimum spacing, each with its own settings.
    task automatic test_workload();
      symbol_record record;
      longint start;
      start_up(get_case("workload", 0));
      start = cycle + 400;
      for (int index = 0; index < 3; index++) begin
        fulton_case c = get_case("workload", index);
        if (index > 0) configure(c);
        send_symbol(c, record, 1, start + longint'(index) * SymbolPeriod);
      end
      wait_drained();
      check_errors(0, "workload");
      $display("FIGURE symbol_cycles %0d", worst_symbol_cycles);
      check_symbol_bound(worst_symbol_cycles, "workload");
    endtask

    // Symbols of different sizes and settings, each committed while the previous one is in flight,
    // then pairs at the minimum spacing.
    task automatic test_mixed();
      start_up(get_case("mixed", 0));
      for (int index = 0; index < 4; index++) begin
        fulton_case c = get_case("mixed", index);
        wait_half_free();
        if (index > 0) configure(c);
        send_checked(c);
      end
      wait_drained();
      check_errors(0, "mixed");

      note("pairs at the minimum spacing, the second ending while the first is in the IDFT");
      send_pair(get_case("mixed", 1), get_case("small", 0));
      send_pair(get_case("small", 3), get_case("mixed", 2));
      send_pair(get_case("small", 2), get_case("small", 1));

      // The second symbol's IDFT waits for the first's, which the bound must still cover.
      note("two 270-PRB symbols at the minimum spacing");
      begin
        int held = bound_checks;
        send_pair(get_case("mixed", 0), get_case("workload", 2));
        if (bound_checks != held + 2) fail("the 270-PRB pair was not held to the symbol bound");
      end
      check_errors(0, "pairs at the minimum spacing");
    endtask

    // Send the second symbol's bin_sym 8 cycles after the first's last bin, with every set queued
    // up front and the second's settings committed once the first's bin_sym has passed.
    task automatic send_pair(fulton_case first, fulton_case second);
      symbol_record leading = new_symbol(first);
      symbol_record trailing = new_symbol(second);
      longint mark;
      wait_drained();
      configure(first);
      mark = queue_set(first, 0, leading.tag);
      for (int prb = 1; prb < first.nprb; prb++) void'(queue_set(first, prb, leading.tag));
      for (int prb = 0; prb < second.nprb; prb++) void'(queue_set(second, prb, trailing.tag));
      wait_weights_taken(mark);
      expected_symbols.push_back(leading);
      expected_symbols.push_back(trailing);
      note($sformatf("symbols %0d (%s) and %0d (%s) back to back, checked", leading.id, first.name,
                     trailing.id, second.name));
      fork
        begin
          send_bins(first, leading, first.bin_count());
          send_bins(second, trailing, second.bin_count());
        end
        begin
          wait_cycles(2 * BinSpacing);
          write_config(second);
          reg_write(AddrCtrl, 1);
        end
      join
      wait_drained();
    endtask

    // Lengths with odd NPRB and half-word strides.
    task automatic test_odd();
      symbol_record record;
      start_up(get_case("odd", 0));
      for (int index = 0; index < 3; index++) begin
        fulton_case c = get_case("odd", index);
        wait_half_free();
        if (index > 0) configure(c);
        send_symbol(c, record);
      end
      wait_drained();
      $display("FIGURE symbol_cycles_2916 %0d", record.done_cycle - record.last_bin_cycle);
      check_symbol_bound(record.done_cycle - record.last_bin_cycle, "M = 2916");
      check_errors(0, "odd");
    endtask

    // Allocations whose passes reach the sub-lengths of no other case, M = 960 among them.
    task automatic test_lengths();
      int count;
      start_up(get_case("lengths", 0));
      count = case_symbols("lengths");
      for (int index = 0; index < count; index++) begin
        fulton_case c = get_case("lengths", index);
        wait_half_free();
        if (index > 0) configure(c);
        send_checked(c);
      end
      wait_drained();
      check_errors(0, "lengths");
    endtask

    // Symbols over the case's own seed table, then the standard table loaded again while idle.
    task automatic test_twiddle();
      fulton_case standard = get_case("small", 2);
      int count;
      read_seed_file("twiddle_seeds.hex");
      start_up(get_case("twiddle", 0));
      count = case_symbols("twiddle");
      for (int index = 0; index < count; index++) begin
        fulton_case c = get_case("twiddle", index);
        wait_half_free();
        if (index > 0) configure(c);
        send_checked(c);
      end
      wait_drained();
      check_errors(0, "own seed table");

      note("standard seed table after disabling");
      configure(standard, 0);
      wait_idle();
      read_seed_file();
      load_seeds();
      configure(standard);
      send_checked(standard);
      wait_drained();
      check_errors(0, "standard seed table");
    endtask

    task automatic wait_idle();
      logic [31:0] status;
      int polls = 0;
      do begin
        reg_read(AddrStatus, status);
        polls++;
      end while (status[0] !== 1'b1 && polls < 200);
      if (polls >= 200) fail($sformatf("STATUS stays 0x%08h, the core does not go idle", status));
    endtask

    // Check the bound from the last bin to the last beat with the decoder always ready.
    static function automatic void check_symbol_bound(longint cycles, string what);
      if (cycles < 0 || cycles > SymbolPeriod) fail($sformatf("%s: %0d cycles from the last bin to the last beat", what, cycles));
    endfunction

    // Smallest lengths and every modulation, with the decoder ready and then stalling at random.
    task automatic test_small();
      start_up(get_case("small", 0));
      for (int pass = 0; pass < 2; pass++) begin
        ready_mode = pass == 0 ? ReadyHigh : ReadyRandom;
        for (int index = 0; index < 4; index++) begin
          fulton_case c = get_case("small", index);
          wait_half_free();
          if (pass > 0 || index > 0) configure(c);
          send_checked(c);
        end
      end
      wait_drained();
      check_errors(0, "small");
    endtask

    // Decoder stalls within the tolerance, then one long enough for an overrun.
    task automatic test_stall();
      symbol_record first, second, dropped;
      fulton_case a = get_case("small", 2);
      fulton_case b = get_case("small", 3);
      fulton_case d = get_case("small", 1);
      start_up(d);

      note("random back-pressure");
      ready_mode = ReadyRandom;
      send_checked(d);
      configure(a);
      send_checked(a);
      configure(b);
      send_checked(b);
      send_checked(b);
      wait_drained();
      check_errors(0, "stall within tolerance");

      note("stall beyond the tolerance");
      ready_mode = ReadyLow;
      configure(a);
      send_symbol(a, first);
      configure(b);
      send_symbol(b, second);
      wait_llr_valid(20000);
      wait_cycles(500);
      send_symbol(b, dropped, 0, -1, -1, 0);
      check_errors(ErrOverrun, "overrun");
      ready_mode = ReadyHigh;
      wait_drained();
      configure(d);
      send_checked(d);
      wait_drained();
      check_errors(0, "after the overrun");
    endtask

    task automatic wait_llr_layer(int layer, int limit);
      longint deadline = cycle + limit;
      while ((llr_valid !== 1'b1 || llr_layer !== layer[0]) && cycle < deadline) @(negedge clk);
      if (llr_valid !== 1'b1) fail($sformatf("no LLR beat of layer %0d", layer));
    endtask

    task automatic wait_llr_valid(int limit);
      longint deadline = cycle + limit;
      while (llr_valid !== 1'b1 && cycle < deadline) @(negedge clk);
      if (llr_valid !== 1'b1) fail("llr_valid never rose for the stalled symbol");
    endtask

    // Every error case with its outcome, then the symbol after each kind of drop.
    task automatic test_errors();
      symbol_record record;
      fulton_case two_prb = get_case("small", 1);
      fulton_case five = get_case("small", 2);
      start_up(two_prb);
      ready_mode = ReadyRandom;

      note("spacing: one bin 4 cycles early in the last PRB");
      bin_gap[18] = 4;
      send_symbol(two_prb, record, 0);
      check_errors(ErrSpacing, "spacing in a symbol");
      send_checked(two_prb);

      note("spacing: bin_sym 3 cycles after the last bin of a complete symbol");
      send_symbol(two_prb, record, 1);
      bin_gap[0] = 3;
      send_symbol(two_prb, record, 0, -1, -1, 0);
      check_errors(ErrSpacing, "spacing at bin_sym");
      send_checked(two_prb);

      note("spacing: two early bins one cycle apart");
      bin_gap[14] = 2;
      bin_gap[15] = 1;
      send_symbol(two_prb, record, 0);
      check_errors(ErrSpacing, "two spacing errors");
      send_checked(two_prb);
      note("spacing: a single early bin after clearing");
      bin_gap[20] = 7;
      send_symbol(two_prb, record, 0);
      check_errors(ErrSpacing, "single spacing error");

      note("short symbol");
      configure(five);
      send_symbol(five, record, 0, -1, 30, 3);
      send_checked(five);
      check_errors(ErrCount, "short symbol");

      note("long symbol: two surplus bins");
      send_symbol(five, record, 1, -1, five.bin_count() + 2);
      check_errors(ErrCount, "long symbol");
      send_checked(five);

      note("bin_prb high inside a PRB");
      prb_flip[50] = 1;
      send_symbol(five, record, 0);
      check_errors(ErrCount, "bin_prb high off a PRB start");
      send_checked(five);

      note("bin_prb low on a PRB start");
      prb_flip[48] = 1;
      send_symbol(five, record, 0, -1, -1, 4);
      check_errors(ErrCount, "bin_prb low on a PRB start");
      send_checked(five);

      note("short symbol and a missing set at the next bin_sym");
      send_symbol(five, record, 0, -1, 30, 3);
      send_symbol(five, record, 0, -1, -1, 0);
      check_errors(ErrCount | ErrWeight, "short symbol with a missing set");
      send_checked(five);

      note("late set for PRB 2");
      wait_half_free();
      begin
        symbol_record late = new_symbol(five);
        longint mark = queue_set(five, 0, late.tag);
        void'(queue_set(five, 1, late.tag));
        late_set_after[26] = 2;
        wait_weights_taken(mark);
        send_bins(five, late, five.bin_count());
      end
      check_errors(ErrWeight, "late set");
      send_checked(five);

      note("extra beat inside the set for PRB 2");
      wait_half_free();
      begin
        symbol_record extra = new_symbol(five);
        longint mark = queue_set(five, 0, extra.tag);
        void'(queue_set(five, 1, extra.tag));
        queue_beat(five.weight_beat(2, 0, extra.tag), 0);
        queue_beat(five.weight_beat(2, 1, extra.tag), 0);
        queue_beat(five.weight_beat(2, 1, extra.tag), 0);
        queue_beat(five.weight_beat(2, 2, extra.tag), 1);
        for (int prb = 3; prb < five.nprb; prb++) void'(queue_set(five, prb, extra.tag));
        wait_weights_taken(mark);
        send_bins(five, extra, five.bin_count());
      end
      check_errors(ErrWeight, "extra beat");
      send_checked(five);

      note("wgt_last on the first and on the second beat before good sets");
      wait_half_free();
      begin
        symbol_record framed = new_symbol(five);
        longint mark = queue_set(five, 0, framed.tag);
        queue_beat(five.weight_beat(1, 0, framed.tag), 1);
        void'(queue_set(five, 1, framed.tag));
        void'(queue_set(five, 2, framed.tag));
        queue_beat(five.weight_beat(3, 0, framed.tag), 0);
        queue_beat(five.weight_beat(3, 1, framed.tag), 1);
        void'(queue_set(five, 3, framed.tag));
        void'(queue_set(five, 4, framed.tag));
        wait_weights_taken(mark);
        expected_symbols.push_back(framed);
        send_bins(five, framed, five.bin_count());
      end
      check_errors(ErrWeight, "wgt_last misplaced");

      note("bias extremes");
      for (int index = 0; index < 4; index++) begin
        fulton_case bias = get_case("bias", index);
        wait_half_free();
        configure(bias);
        send_checked(bias);
        wait_drained();
        check_errors(bias.bias_errors, $sformatf("bias case %0d", index));
      end

      test_drops();

      configure(two_prb);
      send_checked(two_prb);
      wait_drained();
      check_errors(0, "after the error cases");
    endtask

    // Drop a symbol by each kind of drop with the rest of its sets queued, then check the next exactly.
    task automatic test_drops();
      symbol_record record, first, second;
      fulton_case five = get_case("small", 2);
      fulton_case nine = get_case("small", 3);
      configure(five);

      note("drops: spacing in the first PRB, the rest of the sets still queued");
      wait_half_free();
      bin_gap[4] = 5;
      send_symbol(five, record, 0);
      send_checked(five);
      check_errors(ErrSpacing, "spacing drop");

      note("drops: bin_prb high inside the first PRB, the rest of the sets still queued");
      wait_half_free();
      prb_flip[6] = 1;
      send_symbol(five, record, 0);
      send_checked(five);
      check_errors(ErrCount, "count drop");

      // The next bin_sym finds the short symbol's set and drops its own symbol as well.
      note("drops: short symbol with its sets queued, then a symbol that loses its first swap");
      wait_half_free();
      send_symbol(five, record, 0, -1, 30);
      begin
        symbol_record lost = new_symbol(five);
        for (int prb = 0; prb < five.nprb; prb++) void'(queue_set(five, prb, lost.tag));
        note($sformatf("symbol %0d (%s, tag %0d): %0d bins, %0d sets, no output expected", lost.id, five.name,
                       lost.tag, five.bin_count(), five.nprb));
        send_bins(five, lost, five.bin_count());
      end
      send_checked(five);
      check_errors(ErrCount | ErrWeight, "short symbol drop");

      note("drops: overrun with all the sets of the ignored symbol queued");
      wait_drained();
      ready_mode = ReadyLow;
      configure(nine);
      send_symbol(nine, first);
      configure(five);
      send_symbol(five, second);
      wait_llr_valid(20000);
      send_symbol(five, record, 0);
      check_errors(ErrOverrun, "overrun drop");
      ready_mode = ReadyRandom;
      wait_drained();
      send_checked(five);
      wait_drained();
      check_errors(0, "after the drops");
    endtask

    // Registers, the error register and the interrupt, and window writes.
    task automatic test_apb();
      fulton_case one_prb = get_case("small", 0);
      fulton_case other = get_case("small", 1);
      symbol_record record;
      logic [31:0] value;
      int seed_word;
      int valid_count = 0;
      bit unused;

      release_resets(8);
      note("reset values");
      reg_check(AddrCtrl, 0, "CTRL reset");
      reg_check(AddrAlloc, 270, "ALLOC reset");
      reg_check(AddrShift, 32'h1555, "SHIFT reset");
      reg_check(AddrLayer0, 0, "LAYER0 reset");
      reg_check(AddrLayer1, 0, "LAYER1 reset");
      reg_check(AddrError, 0, "ERROR reset");
      reg_check(AddrIrqEn, 0, "IRQ_EN reset");
      reg_check(AddrSeedAddr, 0, "SEED_ADDR reset");
      reg_check(AddrSeedLo, 0, "SEED_LO reset");
      reg_check(AddrId, IdValue, "ID");
      wait_configured(unused);
      reg_check(AddrStatus, StatusIdle | StatusConfigured, "STATUS after reset");
      if (apb_irq !== 1'b0) fail("apb_irq high after reset");

      note("read and write");
      reg_write(AddrShift, 32'hFFFF_FFFF);
      reg_check(AddrShift, 32'h3FFF, "SHIFT all ones");
      reg_write(AddrShift, 32'h2AAA);
      reg_check(AddrShift, 32'h2AAA, "SHIFT pattern");
      reg_write(AddrLayer0, 32'hFFFF_FFFF);
      reg_check(AddrLayer0, 32'h7FFF_0003, "LAYER0 all ones");
      reg_write(AddrLayer1, 32'hFFFF_FFFF);
      reg_check(AddrLayer1, 32'h7FFF_0003, "LAYER1 all ones");
      reg_write(AddrLayer0, 32'h2AAA_0002);
      reg_check(AddrLayer0, 32'h2AAA_0002, "LAYER0 pattern");
      reg_write(AddrLayer1, 32'h5555_0001);
      reg_check(AddrLayer1, 32'h5555_0001, "LAYER1 pattern");
      reg_write(AddrIrqEn, 32'hFFFF_FFFF);
      reg_check(AddrIrqEn, 32'h3F, "IRQ_EN all ones");
      reg_write(AddrIrqEn, 0);
      reg_write(AddrSeedAddr, 32'hFFFF_FF5A);
      reg_check(AddrSeedAddr, 32'h5A, "SEED_ADDR");
      reg_write(AddrSeedLo, 32'hA5C3_3C5A);
      reg_check(AddrSeedLo, 32'hA5C3_3C5A, "SEED_LO");
      reg_write(AddrId, 32'h0);
      reg_check(AddrId, IdValue, "ID after a write");
      reg_write(AddrStatus, 32'hFFFF_FFFF);
      reg_write(AddrError, 32'hFFFF_FFFF);
      reg_check(AddrError, 0, "ERROR after writing ones with no error");
      begin
        logic [11:0] unlisted [5] = '{12'h02C, 12'h034, 12'h040, 12'h800, 12'hFFC};
        foreach (unlisted[i]) begin
          reg_write(unlisted[i], 32'hFFFF_FFFF);
          reg_check(unlisted[i], 0, "unlisted address");
        end
      end

      note("ALLOC takes the 53 lengths and refuses the rest");
      for (int nprb = 0; nprb < 512; nprb++) begin
        bit allowed = allowed_nprb(nprb);
        reg_write(AddrAlloc, nprb, !allowed);
        if (allowed) valid_count++;
        reg_read(AddrAlloc, value);
        if (allowed && value !== nprb) fail($sformatf("ALLOC %0d not stored, reads %0d", nprb, value));
        if (!allowed && value === nprb) fail($sformatf("ALLOC %0d stored although refused", nprb));
      end
      if (valid_count != 53) fail($sformatf("bench counts %0d lengths", valid_count));
      reg_write(AddrAlloc, 36);
      reg_write(AddrAlloc, 7, 1);
      reg_check(AddrAlloc, 36, "ALLOC after a refused write");

      note("seed table back to back, then a symbol");
      load_seeds();
      configure(one_prb);
      send_checked(one_prb);

      note("SEED_HI while running is refused and writes nothing");
      seed_word = 4 * sub_length_index(12) + 1;
      reg_write(AddrSeedAddr, seed_word);
      reg_write(AddrSeedLo, 32'h1234_5678);
      reg_write(AddrSeedHi, 32'h0765_4321, 1);
      reg_check(AddrSeedAddr, seed_word, "SEED_ADDR after a refused SEED_HI");
      wait_drained();
      send_checked(one_prb);
      wait_drained();

      note("configuration written while a symbol is in flight");
      begin
        symbol_record flight = new_symbol(one_prb);
        longint mark = queue_set(one_prb, 0, flight.tag);
        wait_weights_taken(mark);
        expected_symbols.push_back(flight);
        fork
          send_bins(one_prb, flight, one_prb.bin_count());
          begin
            wait_cycles(20);
            write_config(other);
            reg_write(AddrCtrl, 1);
          end
        join
      end
      wait_configured(unused);
      send_checked(other);
      wait_drained();

      note("ERROR clears by writing ones, and apb_irq follows ERROR and IRQ_EN");
      bin_gap[16] = 3;
      send_symbol(other, record, 0);
      send_symbol(other, record, 0, -1, 12, 1);
      send_checked(other);
      wait_drained();
      wait_apb_cycles(ErrorLatency);
      reg_check(AddrError, ErrSpacing | ErrCount, "ERROR with two errors");
      check_irq(0, "IRQ_EN 0");
      reg_write(AddrIrqEn, ErrOverrun | ErrWeight);
      check_irq(0, "IRQ_EN on other bits");
      reg_write(AddrIrqEn, ErrCount);
      check_irq(1, "IRQ_EN on the count bit");
      reg_write(AddrError, 0);
      reg_check(AddrError, ErrSpacing | ErrCount, "ERROR after writing zero");
      reg_write(AddrError, ErrSpacing);
      reg_check(AddrError, ErrCount, "ERROR after clearing the spacing bit");
      check_irq(1, "count bit still set");
      reg_write(AddrError, ErrCount);
      reg_check(AddrError, 0, "ERROR after clearing the count bit");
      check_irq(0, "ERROR clear");
      reg_write(AddrIrqEn, 32'h3F);
      check_irq(0, "IRQ_EN all with no error");
      bin_gap[13] = 5;
      send_symbol(other, record, 0);
      wait_apb_cycles(ErrorLatency);
      check_irq(1, "a new spacing error");
      reg_write(AddrError, ErrSpacing);
      check_irq(0, "spacing bit cleared");
      reg_write(AddrIrqEn, 0);
      send_checked(other);
      wait_drained();
      check_errors(0, "apb");
    endtask

    task automatic check_irq(bit expected, string what);
      wait_apb_cycles(3);
      if (apb_irq !== expected) fail($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, expected));
    endtask

    // Core reset alone during bins, during the IDFT, during a decoder stall and in each cycle of an
    // LLR burst, then the cycles after its release.
    task automatic test_core_reset();
      fulton_case nine = get_case("small", 3);
      fulton_case five = get_case("small", 2);
      fulton_case two = get_case("small", 1);
      fulton_case one = get_case("small", 0);
      symbol_record record;
      start_up(five);
      send_checked(five);

      note("core reset during the bins");
      configure(nine);
      begin
        symbol_record cut = new_symbol(nine);
        longint mark = queue_set(nine, 0, cut.tag);
        for (int prb = 1; prb < nine.nprb; prb++) void'(queue_set(nine, prb, cut.tag));
        wait_weights_taken(mark);
        send_bins(nine, cut, 50);
      end
      reset_and_resume(nine);
      wait_drained();

      note("core reset during the IDFT");
      send_symbol(nine, record);
      wait_cycles(30);
      core_reset_checked();
      configure(five);
      send_checked(five);
      wait_drained();

      note("core reset while the decoder stalls a beat");
      ready_mode = ReadyLow;
      configure(two);
      send_symbol(two, record);
      wait_llr_valid(20000);
      wait_cycles(40);
      core_reset_checked();
      ready_mode = ReadyHigh;
      configure(nine);
      send_checked(nine);
      wait_drained();
      check_errors(0, "core reset");

      note("core reset in each cycle of an LLR burst");
      configure(one);
      for (int layer = 0; layer < Layers; layer++) begin
        bit in_burst = 1;
        for (int position = 0; in_burst && position < 64; position++) begin
          bit unused;
          send_symbol(one, record);
          wait_llr_layer(layer, 20000);
          wait_cycles(position);
          in_burst = expected_symbols.size() > 0 && expected_layer == layer;
          pulse_core_reset(4);
          wait_configured(unused);
        end
      end
      wait_drained();
      check_errors(0, "core resets in a burst");

      check_release_cycles(one);
      send_checked(one);
      wait_drained();
      check_errors(0, "after the release checks");
    endtask

    // Release rst_n and count clk edges, edge 1 being the first after the release: wgt_ready is
    // first sampled high at edge 36, and a bin_sym is checked from edge 34 on.
    task automatic check_release_cycles(fulton_case c);
      longint released;
      bit unused;

      note("wgt_ready after the release of rst_n");
      release_core_reset(released);
      while (cycle < released + 36) begin
        @(negedge clk);
        if (cycle - released + 1 <= 35 && wgt_ready !== 1'b0) begin
          fail($sformatf("wgt_ready %b sampled at clk edge %0d after the release", wgt_ready, cycle - released + 1));
        end
        if (cycle - released + 1 == 36 && wgt_ready !== 1'b1) fail("wgt_ready not high at clk edge 36 after the release");
      end
      wait_configured(unused);

      for (int probe = 33; probe <= 34; probe++) begin
        note($sformatf("bin_sym with bin_prb low at clk edge %0d after the release", probe));
        release_core_reset(released);
        while (cycle < released + probe - 1) @(negedge clk);
        last_bin_sent = cycle + 1;
        drive_bin(c.bin_words[0], 1, 0, 0);
        wait_configured(unused);
        check_errors(probe >= 34 ? ErrCount : 6'h00, $sformatf("bin_sym at edge %0d", probe));
      end
    endtask

    // Reset the core for 4 cycles and release it on a falling edge of clk, returning the cycle.
    task automatic release_core_reset(output longint released);
      wait_apb_cycles(4);
      begin_core_reset();
      wait_cycles(4);
      rst_n_drive = 1'b1;
      -> drive_update;
      released = cycle;
    endtask

    // Reset the core, checking that STATUS drops and returns and that wgt_ready waits for the replay.
    task automatic core_reset_checked();
      bit saw_unconfigured;
      fork
        pulse_core_reset(4);
        watch_status(saw_unconfigured);
      join
      wait_configured(saw_unconfigured);
    endtask

    task automatic watch_status(output bit saw_unconfigured);
      logic [31:0] status;
      saw_unconfigured = 0;
      @(negedge clk);
      for (int poll = 0; poll < 60 && !(saw_unconfigured && status[2]); poll++) begin
        reg_read(AddrStatus, status);
        if (!status[2]) saw_unconfigured = 1;
      end
      if (!saw_unconfigured) fail("STATUS.configured did not drop after the core reset");
      if (!status[2]) fail("STATUS.configured did not return after the core reset");
    endtask

    // Reset the core with the next symbol's first weight beat waiting, send a bin and start an APB
    // access in the first cycle after it, then send that symbol.
    task automatic reset_and_resume(fulton_case next);
      bit saw_unconfigured;
      symbol_record record = new_symbol(next);
      longint mark;
      begin_core_reset();
      wait_cycles(3);
      weight_wait = 0;
      mark = queue_set(next, 0, record.tag);
      for (int prb = 1; prb < next.nprb; prb++) void'(queue_set(next, prb, record.tag));
      @(negedge clk);
      rst_n_drive = 1'b1;
      -> drive_update;
      fork
        begin
          for (int index = 0; index < 6; index++) begin
            last_bin_sent = cycle + 1;
            drive_bin(next.bin_words[index], index == 0, index == 0, record.tag ^ 8);
            if (index < 5) wait_cycles(BinSpacing - 1);
          end
        end
        begin
          for (int step = 0; step < 8; step++) begin
            if (wgt_ready !== 1'b0) fail("wgt_ready high before the configuration replay");
            @(negedge clk);
          end
        end
        watch_status(saw_unconfigured);
      join
      wait_configured(saw_unconfigured);
      wait_weights_taken(mark);
      expected_symbols.push_back(record);
      note($sformatf("symbol %0d (%s, tag %0d) after the reset, checked", record.id, next.name, record.tag));
      send_bins(next, record, next.bin_count());
    endtask

    // APB reset alone while symbols are in flight, then the cycle after its release.
    task automatic test_apb_reset();
      fulton_case nine = get_case("small", 3);
      fulton_case five = get_case("small", 2);
      fulton_case two = get_case("small", 1);
      symbol_record first, second, ignored;
      logic [31:0] value;
      start_up(nine);
      send_symbol(nine, first);
      configure(five);
      second = new_symbol(five);
      begin
        longint mark = weights_queued;
        for (int prb = 0; prb < five.nprb; prb++) begin
          longint queued = queue_set(five, prb, second.tag);
          if (prb == 0) mark = queued;
        end
        wait_weights_taken(mark);
      end
      expected_symbols.push_back(second);
      fork
        send_bins(five, second, five.bin_count());
        begin
          wait_cycles(100);
          fork
            pulse_apb_reset(4);
            begin
              wait_apb_cycles(1);
              reg_check(AddrId, IdValue, "ID read across the APB reset");
            end
          join
          reg_check(AddrCtrl, 0, "CTRL after the APB reset");
          reg_check(AddrAlloc, 270, "ALLOC after the APB reset");
          reg_check(AddrShift, 32'h1555, "SHIFT after the APB reset");
          reg_check(AddrLayer0, 0, "LAYER0 after the APB reset");
          reg_check(AddrIrqEn, 0, "IRQ_EN after the APB reset");
        end
      join
      wait_drained();

      note("a symbol while disabled is ignored");
      send_symbol(two, ignored, 0, -1, -1, 0);
      wait_cycles(2000);
      check_errors(0, "APB reset");

      note("a symbol while disabled, its weight sets sent as usual, is ignored");
      send_symbol(two, ignored, 0);
      wait_cycles(2000);
      check_errors(0, "weight sets of a symbol ignored after the APB reset");

      note("reconfigured after the APB reset");
      configure(two);
      send_checked(two);
      wait_drained();
      check_errors(0, "after the APB reset");

      note("disabled with CTRL while the weight source keeps sending");
      configure(two, 0);
      send_symbol(two, ignored, 0);
      wait_cycles(2000);
      check_errors(0, "weight sets of a symbol ignored while disabled");
      configure(two);
      send_checked(two);
      wait_drained();
      check_errors(0, "enabled again");

      check_apb_release();
      configure(two);
      send_checked(two);
      wait_drained();
      check_errors(0, "after the APB release check");
    endtask

    // Hold a read in its access phase through an APB reset: apb_ready is sampled high at apb_clk
    // edge 5, edge 1 being the first after the release.
    task automatic check_apb_release();
      longint released;
      logic [31:0] value;
      note("APB read waiting through an APB reset");
      @(negedge apb_clk);
      apb_rst_n_drive = 1'b0;
      -> drive_update;
      fork
        reg_read(AddrId, value);
        begin
          wait_apb_cycles(6);
          if (apb_sel !== 1'b1 || apb_enable !== 1'b1) fail("the read is not in its access phase at the release");
          apb_rst_n_drive = 1'b1;
          -> drive_update;
          released = apb_cycle;
          while (apb_ready !== 1'b1 && apb_cycle < released + 40) @(negedge apb_clk);
          if (apb_cycle - released + 1 != 5) begin
            fail($sformatf("apb_ready sampled high at apb_clk edge %0d after the release, expected 5", apb_cycle - released + 1));
          end
        end
      join
      if (value !== IdValue) fail($sformatf("ID read across the APB reset gave 0x%08h", value));
    endtask

    // Both resets together, then a reset of each kind at every cycle of a CTRL transfer.
    task automatic test_resets();
      fulton_case one = get_case("small", 0);
      fulton_case two = get_case("small", 1);
      fulton_case five = get_case("small", 2);
      symbol_record record;
      bit unused;

      note("start from the minimum reset");
      start_up(five, 4);
      send_checked(five);

      note("both resets together");
      send_symbol(five, record);
      wait_cycles(20);
      fork
        pulse_core_reset(4);
        pulse_apb_reset(4);
      join
      reg_check(AddrCtrl, 0, "CTRL after both resets");
      reg_check(AddrAlloc, 270, "ALLOC after both resets");
      reg_check(AddrShift, 32'h1555, "SHIFT after both resets");
      reg_check(AddrError, 0, "ERROR after both resets");
      wait_configured(unused);
      configure(two);
      send_checked(two);
      wait_drained();

      for (int position = 0; position < 36; position++) begin
        fulton_case target = position % 2 == 0 ? one : two;
        reset_during_commit(position, 1, get_case("resets", 0), get_case("resets", 1));
        reset_during_commit(position, 0, target, target);
      end
      check_errors(0, "reset sweep");
    endtask

    // Commit a case and reset the given domain a number of core cycles into the CTRL access. For a
    // core reset, the target differs from the committed case in ALLOC alone, written just after
    // CTRL. The core ends with the registers as they stood when the replay was launched, which the
    // ports do not show, so the target is required only where the reset fell before the CTRL
    // transfer could leave or after ALLOC had changed. In between either case may stand, and the
    // target is committed again before its symbol.
    task automatic reset_during_commit(int position, bit core, fulton_case committed, fulton_case target);
      string domain = core ? "core" : "APB";
      string held = "";
      logic [31:0] control;
      logic [31:0] alloc;
      realtime ctrl_ready_at = -1.0;
      realtime alloc_ready_at = -1.0;
      symbol_record record;
      bit unused;
      write_config(committed);
      fork
        begin
          reg_write(AddrCtrl, 1);
          ctrl_ready_at = apb_ready_rose_at;
          if (target.nprb != committed.nprb) begin
            reg_write(AddrAlloc, target.nprb);
            alloc_ready_at = apb_ready_rose_at;
          end
        end
        // Poll the driven access rather than wait on an event, which Verilator may find already set.
        begin
          while (apb_enable_drive !== 1'b1 || apb_addr_drive !== AddrCtrl) @(negedge clk);
          wait_cycles(position);
          if (core) pulse_core_reset(4);
          else pulse_apb_reset(4);
        end
      join
      wait_configured(unused);
      reg_read(AddrCtrl, control);
      reg_read(AddrAlloc, alloc);
      if (core && (control !== 1 || alloc !== target.nprb)) begin
        fail($sformatf("core reset at %0d: CTRL 0x%0h ALLOC %0d, the registers lost the writes", position, control, alloc));
      end

      // pick the configuration that the core must hold
      if (core && target.nprb != committed.nprb) begin
        if (rst_n_fell_at < ctrl_ready_at) held = "the target, the reset fell before the CTRL transfer left";
        else if (rst_n_fell_at > alloc_ready_at) held = "the target, the reset fell after ALLOC was written";
        else held = "either, committed again";
      end
      if (control[0] === 1'b1 && alloc == target.nprb && held != "either, committed again") begin
        send_checked(target);
      end else begin
        if (control[0] !== 1'b1) begin
          check_errors(0, "disabled after the reset");
          send_symbol(target, record, 0, -1, -1, 0);
          wait_cycles(200);
          check_errors(0, "symbol while disabled");
        end
        configure(target);
        send_checked(target);
      end
      wait_drained();
      note($sformatf("%s reset %0d cycles into the CTRL access: CTRL %0d ALLOC %0d, checked%s", domain,
                     position, control[0], alloc, held == "" ? "" : {", core holds ", held}));
      check_errors(0, $sformatf("%s reset at %0d", domain, position));
    endtask

    // Four-state run: both resets, one small symbol.
    task automatic test_xcheck();
      fulton_case one = get_case("small", 0);
      start_up(one, 4);
      if (scan_out !== '0) fail($sformatf("scan_out 0x%05h, expected 0", scan_out));
      send_checked(one);
      wait_drained();
      if (scan_out !== '0) fail($sformatf("scan_out 0x%05h, expected 0", scan_out));
      check_errors(0, "xcheck");
    endtask

    // Start a watchdog, then run the test.
    task automatic run();
      longint watchdog_cycles;
      read_seed_file();

      case (test)
        "workload": watchdog_cycles = 200000;
        "mixed":    watchdog_cycles = 250000;
        "odd":      watchdog_cycles = 120000;
        default:    watchdog_cycles = 150000;
      endcase
      fork
        begin
          #(clk_period_ns * watchdog_cycles);
          $display("watchdog: test %s still running after %0d cycles", test, watchdog_cycles);
          finish_now();
        end
      join_none

      case (test)
        "workload":   test_workload();
        "mixed":      test_mixed();
        "odd":        test_odd();
        "small":      test_small();
        "stall":      test_stall();
        "errors":     test_errors();
        "apb":        test_apb();
        "core_reset": test_core_reset();
        "apb_reset":  test_apb_reset();
        "resets":     test_resets();
        "xcheck":     test_xcheck();
        "lengths":    test_lengths();
        "twiddle":    test_twiddle();
        default:      fail($sformatf("no test named %s", test));
      endcase
      wait_drained();
      wait_cycles(500);
      finish_run();
    endtask

  endclass

  bench procedures;

  // Copy the port values from module code. The simulator does not wake latches and logic on
  // writes made inside class methods, which broke the clock-gate latches.
  always @(drive_update) begin
    rst_n = rst_n_drive;
    apb_rst_n = apb_rst_n_drive;
    bin_valid = bin_valid_drive;
    bin_sym = bin_sym_drive;
    bin_prb = bin_prb_drive;
    bin_tag = bin_tag_drive;
    bin_data = bin_data_drive;
    apb_addr = apb_addr_drive;
    apb_sel = apb_sel_drive;
    apb_enable = apb_enable_drive;
    apb_write = apb_write_drive;
    apb_wdata = apb_wdata_drive;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;
  always @(posedge apb_ready) apb_ready_rose_at = $realtime;

  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    if (!rst_n && core_low_edges >= 1) core_reset_seen <= 1'b1;
  end

  always @(posedge apb_clk) begin
    apb_low_edges <= apb_rst_n ? 0 : apb_low_edges + 1;
    if (!apb_rst_n && apb_low_edges >= 1) apb_reset_seen <= 1'b1;
  end

  always @(negedge clk) begin : weight_driver
    if (weight_queue.size() == 0) wgt_valid = 1'b0;
    if (weight_offered && weight_queue.size() > 0) begin
      void'(weight_queue.pop_front());
      weights_taken++;
      wgt_valid = 1'b0;
      weight_wait = rng.below(2) == 0 ? 0 : rng.below(weight_gap_limit + 1);
    end
    if (!wgt_valid && weight_queue.size() > 0) begin
      if (weight_wait > 0) begin
        weight_wait--;
      end else begin
        wgt_valid = 1'b1;
        wgt_data = weight_queue[0].data;
        wgt_last = weight_queue[0].last;
      end
    end
    weight_offered = (wgt_valid === 1'b1) && (wgt_ready === 1'b1);
  end

  always @(negedge clk) begin : llr_sink
    // choose the ready for the coming edge
    case (ready_mode)
      ReadyHigh: llr_ready = 1'b1;
      ReadyLow:  llr_ready = 1'b0;
      default: begin
        if (ready_burst > 0) begin
          ready_burst--;
        end else begin
          llr_ready = ~llr_ready;
          ready_burst = llr_ready ? rng.below(24) : rng.below(40);
        end
      end
    endcase
    if (llr_ready !== 1'b1) ready_low_cycle = cycle + 1;

    // beat signals hold while valid and not ready
    if (rst_n === 1'b1 && held_valid === 1'b1) begin
      if (llr_valid !== 1'b1 || llr_layer !== held_layer || llr_last !== held_last || llr_data !== held_data) begin
        bench::fail($sformatf("LLR beat changed while stalled: valid %b layer %b last %b data %s, was layer %b last %b data %s",
                       llr_valid, llr_layer, llr_last, hex48(llr_data), held_layer, held_last, hex48(held_data)));
      end
    end
    held_valid = rst_n === 1'b1 && llr_valid === 1'b1 && llr_ready === 1'b0;
    held_layer = llr_layer;
    held_last = llr_last;
    held_data = llr_data;

    // take a beat on valid and ready, or flag a stalled beat that no symbol explains
    // A reset driven at this edge has already flushed the expected symbols, so both skip it.
    if (rst_n_drive === 1'b1 && rst_n === 1'b1 && llr_valid === 1'b1 && llr_ready === 1'b1) bench::take_beat();
    if (rst_n_drive === 1'b1 && rst_n === 1'b1 && llr_valid === 1'b1 && llr_ready !== 1'b1 && expected_symbols.size() == 0) begin
      bench::fail($sformatf("llr_valid with no symbol expected: layer %b last %b data %s", llr_layer, llr_last, hex48(llr_data)));
    end
  end

  always @(negedge clk) begin : core_output_checks
    // At power-up rst_n starts low without falling, so the outputs settle a cycle later.
    if ((core_low_edges >= 2 || (rst_n_fell && rst_n === 1'b0)) && llr_valid !== 1'b0) begin
      bench::fail($sformatf("llr_valid %b during the core reset", llr_valid));
    end
    if ((core_low_edges >= 2 || (rst_n_fell && core_low_edges >= 1)) && wgt_ready !== 1'b0) begin
      bench::fail($sformatf("wgt_ready %b after a clk edge in the core reset", wgt_ready));
    end
    if (core_reset_seen && $isunknown({wgt_ready, llr_valid, llr_layer, llr_last})) begin
      bench::fail($sformatf("unknown control output: wgt_ready %b llr_valid %b llr_layer %b llr_last %b",
                     wgt_ready, llr_valid, llr_layer, llr_last));
    end
    if (core_reset_seen && llr_valid === 1'b1 && $isunknown(llr_data)) begin
      bench::fail($sformatf("unknown llr_data %s with llr_valid", hex48(llr_data)));
    end
  end

  // Look again just after rst_n falls, since the decoder and the weight source may sample before
  // the next clk edge.
  always @(negedge rst_n) begin : llr_reset_check
    rst_n_fell = 1'b1;
    rst_n_fell_at = $realtime;
    #(clk_period_ns / 20.0);
    if (rst_n === 1'b0 && llr_valid !== 1'b0) bench::fail($sformatf("llr_valid %b just after rst_n fell", llr_valid));
    if (rst_n === 1'b0 && wgt_ready !== 1'b0) bench::fail($sformatf("wgt_ready %b just after rst_n fell", wgt_ready));
  end

  always @(negedge apb_clk) begin : apb_output_checks
    if (apb_reset_seen && $isunknown({apb_ready, apb_slverr, apb_irq})) begin
      bench::fail($sformatf("unknown APB output: apb_ready %b apb_slverr %b apb_irq %b", apb_ready, apb_slverr, apb_irq));
    end
    if (apb_low_edges >= 2 && apb_ready !== 1'b0) bench::fail("apb_ready high during the APB reset");
  end
  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    rng = new(seed);
    apb_phase_ns = real'(rng.below(5000)) / 1000.0;
    $display("test %s, seed %0d, clk %0.4f ns, apb_clk %0.1f ns, phase %0.3f ns",
             test, seed, clk_period_ns, apb_period_ns, apb_phase_ns);
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(apb_phase_ns);
        forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
      end
    join_none
    procedures = new();
    procedures.run();
  end

endmodule
