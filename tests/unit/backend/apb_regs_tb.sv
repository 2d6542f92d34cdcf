// APB register and crossing testbench

module apb_regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import fulton_pkg::*;

  localparam logic [11:0] AddressCtrl     = 12'h000;
  localparam logic [11:0] AddressAlloc    = 12'h004;
  localparam logic [11:0] AddressShift    = 12'h008;
  localparam logic [11:0] AddressLayer0   = 12'h00C;
  localparam logic [11:0] AddressLayer1   = 12'h010;
  localparam logic [11:0] AddressStatus   = 12'h014;
  localparam logic [11:0] AddressError    = 12'h018;
  localparam logic [11:0] AddressIrqEn    = 12'h01C;
  localparam logic [11:0] AddressSeedAddr = 12'h020;
  localparam logic [11:0] AddressSeedLo   = 12'h024;
  localparam logic [11:0] AddressSeedHi   = 12'h028;
  localparam logic [11:0] AddressId       = 12'h030;

  // clocks with random periods and phases
  logic apb_clk = 1'b0;
  logic clk = 1'b0;
  integer apb_half;
  integer core_half;

  // +slow_core runs the core clock below the APB clock, which the handshakes must also survive
  initial begin
    apb_half = 2300 + $urandom_range(400);
    core_half = 420 + $urandom_range(50);
    if ($test$plusargs("slow_core")) begin
      core_half = 3000 + $urandom_range(1000);
    end
    $display("apb_regs_tb: APB period %0d ps, core period %0d ps", 2 * apb_half, 2 * core_half);
    #($urandom_range(5000));
    forever #(apb_half) apb_clk = ~apb_clk;
  end

  initial begin
    #($urandom_range(5000));
    forever #(core_half) clk = ~clk;
  end

  // resets through the block's synchronizers
  logic apb_reset_pin = 1'b1;
  logic core_reset_pin = 1'b1;
  logic apb_rst_n;
  logic rst_n;

  reset_sync u_apb_reset (.clk(apb_clk), .rst_n_in(apb_reset_pin), .rst_n_out(apb_rst_n));
  reset_sync u_core_reset (.clk(clk), .rst_n_in(core_reset_pin), .rst_n_out(rst_n));

  logic [11:0]          apb_addr = '0;
  logic                 apb_sel = 1'b0;
  logic                 apb_enable = 1'b0;
  logic                 apb_write = 1'b0;
  logic [31:0]          apb_wdata = '0;
  logic [31:0]          apb_rdata;
  logic                 apb_ready;
  logic                 apb_slverr;
  logic                 apb_irq;
  config_t              core_config;
  logic                 core_configured;
  logic                 seed_write;
  logic [7:0]           seed_address;
  logic [63:0]          seed_data;
  logic [ErrorBits-1:0] error_events = '0;
  logic                 core_idle = 1'b1;

  apb_regs dut (.*);

  integer failures = 0;
  integer checks = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("apb_regs_tb: %s", message);
    end
  endtask

  // ---------------------------------------------------------------------
  // APB master

  time completed_at;
  time reset_start;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    integer waited;
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
      if (waited > 5000) begin
        $fatal(1, "apb_regs_tb: access to %h never ended", address);
      end
    end while (apb_ready !== 1'b1);
    read_data = apb_rdata;
    error = apb_slverr;
    completed_at = $time;
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    check(error === expect_error, $sformatf("write %h to %h: slverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'd0, read_data, error);
    check(error === 1'b0, $sformatf("read of %h gave slverr", address));
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] read_data;
    apb_read(address, read_data);
    check((read_data & mask) === (expected & mask),
          $sformatf("read %h gave %h, expected %h (mask %h)", address, read_data, expected, mask));
  endtask

  // apb_ready must stay low while the APB side is in reset
  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_ready !== 1'b0) begin
      failures++;
      $error("apb_regs_tb: apb_ready high in reset");
    end
  end

  // ---------------------------------------------------------------------
  // Core side monitors

  logic [63:0] seed_log_data [$];
  logic [7:0]  seed_log_address [$];
  config_t     config_seen [$];
  config_t     previous_config;
  integer      config_changes = 0;

  always @(posedge clk) begin
    if (seed_write === 1'b1) begin
      seed_log_address.push_back(seed_address);
      seed_log_data.push_back(seed_data);
    end
    if (core_config !== previous_config) begin
      config_seen.push_back(core_config);
      config_changes++;
    end
    previous_config <= core_config;
  end

  task automatic pulse_errors(input logic [ErrorBits-1:0] bits);
    @(negedge clk);
    error_events = bits;
    @(negedge clk);
    error_events = '0;
  endtask

  // ---------------------------------------------------------------------
  // Expected state

  config_t master;
  logic [ErrorBits-1:0] injected;

  function automatic config_t default_config();
    config_t value;
    value.enable = 1'b0;
    value.nprb = 9'd270;
    value.shift = 14'h1555;
    value.modulation0 = 2'd0;
    value.amplitude0 = 15'd0;
    value.modulation1 = 2'd0;
    value.amplitude1 = 15'd0;
    return value;
  endfunction

  function automatic logic allowed(input integer value);
    for (int a = 0; a < 9; a++) begin
      for (int b = 0; b < 6; b++) begin
        for (int c = 0; c < 4; c++) begin
          if ((2 ** a) * (3 ** b) * (5 ** c) == value && value <= 270) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] layer_word(input logic [1:0] modulation, input logic [14:0] amplitude);
    return {1'b0, amplitude, 14'd0, modulation};
  endfunction

  task automatic write_master(input config_t value);
    apb_write_check(AddressAlloc, {23'd0, value.nprb}, 1'b0);
    apb_write_check(AddressShift, {18'd0, value.shift}, 1'b0);
    apb_write_check(AddressLayer0, layer_word(value.modulation0, value.amplitude0), 1'b0);
    apb_write_check(AddressLayer1, layer_word(value.modulation1, value.amplitude1), 1'b0);
    master = value;
  endtask

  function automatic config_t random_config();
    config_t value;
    integer nprb;
    do begin
      nprb = 1 + $urandom_range(269);
    end while (!allowed(nprb));
    value.enable = 1'b0;
    value.nprb = 9'(nprb);
    value.shift = 14'($urandom);
    value.modulation0 = 2'($urandom);
    value.amplitude0 = 15'($urandom);
    value.modulation1 = 2'($urandom);
    value.amplitude1 = 15'($urandom);
    return value;
  endfunction

  task automatic wait_apb(input integer cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // Wait for the crossing to settle, then compare both sides.
  task automatic check_settled(input string when);
    logic [31:0] status;
    wait_apb(60);
    repeat (80) @(posedge clk);
    apb_read(AddressStatus, status);
    check(status[2:1] === 2'b10, $sformatf("%s: STATUS %h, expected configured and not busy", when, status));
    check(core_configured === 1'b1, $sformatf("%s: core not configured", when));
    check(core_config === master, $sformatf("%s: core copy %h, expected %h", when, core_config, master));
    check(dut.transfer_request === 1'b0 && dut.transfer_acknowledge === 1'b0 &&
          dut.error_request === 1'b0 && dut.error_acknowledge === 1'b0,
          $sformatf("%s: a handshake is not idle", when));
  endtask

  task automatic check_errors(input string when);
    logic [31:0] value;
    apb_read(AddressError, value);
    check((value[ErrorBits-1:0] & ~injected) === '0,
          $sformatf("%s: ERROR %h has bits never raised (raised %h)", when, value, injected));
  endtask

  task automatic clear_errors();
    apb_write_check(AddressError, 32'h3f, 1'b0);
    injected = '0;
    apb_read_check(AddressError, 32'd0, 32'hffff_ffff);
  endtask

  task automatic core_reset(input integer cycles);
    @(negedge clk);
    core_reset_pin = 1'b0;
    repeat (cycles) @(negedge clk);
    core_reset_pin = 1'b1;
  endtask

  task automatic apb_reset(input integer cycles);
    @(negedge apb_clk);
    reset_start = $time;
    apb_reset_pin = 1'b0;
    repeat (cycles) @(negedge apb_clk);
    apb_reset_pin = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Tests

  logic [31:0] value;
  logic        error;
  config_t     chosen;
  integer      changes_before;
  integer      offset;

  initial begin
    master = default_config();
    injected = '0;

    // power-up with both resets
    #1;
    apb_reset_pin = 1'b0;
    core_reset_pin = 1'b0;
    #(20000 + $urandom_range(3000));
    apb_reset_pin = 1'b1;
    #($urandom_range(10000));
    core_reset_pin = 1'b1;
    wait_apb(40);
    $display("apb_regs_tb: power-up");
    check_settled("power-up");
    apb_read_check(AddressId, 32'h4645_0100, 32'hffff_ffff);
    apb_read_check(AddressAlloc, 32'd270, 32'hffff_ffff);
    apb_read_check(AddressShift, 32'h1555, 32'hffff_ffff);
    apb_read_check(AddressCtrl, 32'd0, 32'hffff_ffff);
    apb_read_check(AddressError, 32'd0, 32'hffff_ffff);
    apb_read_check(AddressSeedHi, 32'd0, 32'hffff_ffff);
    apb_read_check(12'h02C, 32'd0, 32'hffff_ffff);
    apb_read_check(12'hFFC, 32'd0, 32'hffff_ffff);
    check(apb_irq === 1'b0, "irq after power-up");

    // register access and the ALLOC check
    $display("apb_regs_tb: register access");
    for (int nprb = 0; nprb < 512; nprb++) begin
      apb_access(1'b1, AddressAlloc, 32'(nprb), value, error);
      check(error === !allowed(nprb), $sformatf("ALLOC %0d: slverr %b", nprb, error));
      if (!error) begin
        master.nprb = 9'(nprb);
      end
      apb_read_check(AddressAlloc, {23'd0, master.nprb}, 32'hffff_ffff);
    end
    apb_write_check(AddressShift, 32'hffff_ffff, 1'b0);
    apb_read_check(AddressShift, 32'h3fff, 32'hffff_ffff);
    apb_write_check(AddressLayer0, 32'hffff_ffff, 1'b0);
    apb_read_check(AddressLayer0, 32'h7fff_0003, 32'hffff_ffff);
    apb_write_check(AddressLayer1, 32'h1234_5672, 1'b0);
    apb_read_check(AddressLayer1, 32'h1234_0002, 32'hffff_ffff);
    apb_write_check(AddressIrqEn, 32'hffff_ffe5, 1'b0);
    apb_read_check(AddressIrqEn, 32'h25, 32'hffff_ffff);
    apb_write_check(AddressSeedAddr, 32'h1ab, 1'b0);
    apb_read_check(AddressSeedAddr, 32'hab, 32'hffff_ffff);
    apb_write_check(AddressSeedLo, 32'hdead_beef, 1'b0);
    apb_read_check(AddressSeedLo, 32'hdead_beef, 32'hffff_ffff);
    apb_write_check(AddressId, 32'h0, 1'b0);
    apb_read_check(AddressId, 32'h4645_0100, 32'hffff_ffff);
    apb_write_check(AddressStatus, 32'hffff_ffff, 1'b0);
    apb_write_check(12'h02C, 32'hffff_ffff, 1'b0);
    apb_write_check(12'h034, 32'hffff_ffff, 1'b0);
    master.shift = 14'h3fff;
    master.modulation0 = 2'd3;
    master.amplitude0 = 15'h7fff;
    master.modulation1 = 2'd2;
    master.amplitude1 = 15'h1234;
    check(core_config === default_config(), "a register write reached the core without CTRL");

    // CTRL commits deliver the whole master copy
    $display("apb_regs_tb: CTRL commits");
    for (int round = 0; round < 40; round++) begin
      chosen = random_config();
      write_master(chosen);
      master.enable = 1'($urandom);
      changes_before = config_changes;
      apb_write_check(AddressCtrl, {31'd0, master.enable}, 1'b0);
      // back to back commits half of the time
      if (round % 2 == 0) begin
        wait_apb(30);
        check(core_config === master, $sformatf("commit %0d: core copy %h, expected %h", round, core_config, master));
        check(config_changes - changes_before <= 1, $sformatf("commit %0d: core copy changed %0d times", round, config_changes - changes_before));
      end
    end
    check_settled("commits");

    // CTRL writes with nothing in between must each land, the last one last
    for (int round = 0; round < 12; round++) begin
      master.enable = 1'(round);
      apb_write_check(AddressCtrl, {31'd0, master.enable}, 1'b0);
    end
    check_settled("back to back commits");
    while (config_seen.size() > 0) begin
      void'(config_seen.pop_front());
    end

    // seed table back to back, then the refusals
    $display("apb_regs_tb: seed table");
    master.enable = 1'b0;
    apb_write_check(AddressCtrl, 32'd0, 1'b0);
    wait_apb(20);
    seed_log_address.delete();
    seed_log_data.delete();
    apb_write_check(AddressSeedAddr, 32'd0, 1'b0);
    for (int word = 0; word < 256; word++) begin
      apb_write_check(AddressSeedLo, 32'(word * 32'h0101_0101), 1'b0);
      apb_write_check(AddressSeedHi, ~32'(word * 32'h0101_0101), 1'b0);
    end
    wait_apb(20);
    check(seed_log_address.size() == 256, $sformatf("%0d seed writes, expected 256", seed_log_address.size()));
    for (int word = 0; word < 256 && word < seed_log_address.size(); word++) begin
      check(seed_log_address[word] === 8'(word) &&
            seed_log_data[word] === {~32'(word * 32'h0101_0101), 32'(word * 32'h0101_0101)},
            $sformatf("seed write %0d at %h is %h", word, seed_log_address[word], seed_log_data[word]));
    end
    apb_read_check(AddressSeedAddr, 32'd0, 32'hffff_ffff);

    // SEED_HI writes with nothing in between
    seed_log_address.delete();
    seed_log_data.delete();
    apb_write_check(AddressSeedAddr, 32'd100, 1'b0);
    apb_write_check(AddressSeedLo, 32'h0bad_cafe, 1'b0);
    for (int word = 0; word < 16; word++) begin
      apb_write_check(AddressSeedHi, 32'(word), 1'b0);
    end
    wait_apb(20);
    check(seed_log_address.size() == 16, $sformatf("%0d of 16 back to back seed writes landed", seed_log_address.size()));
    for (int word = 0; word < 16 && word < seed_log_address.size(); word++) begin
      check(seed_log_address[word] === 8'(100 + word) && seed_log_data[word] === {32'(word), 32'h0bad_cafe},
            $sformatf("back to back seed write %0d at %h is %h", word, seed_log_address[word], seed_log_data[word]));
    end

    // refused while the core is busy or about to be enabled
    seed_log_address.delete();
    @(negedge clk);
    core_idle = 1'b0;
    wait_apb(10);
    apb_write_check(AddressSeedAddr, 32'd17, 1'b0);
    apb_write_check(AddressSeedHi, 32'h5555_5555, 1'b1);
    apb_read_check(AddressSeedAddr, 32'd17, 32'hffff_ffff);
    @(negedge clk);
    core_idle = 1'b1;
    wait_apb(10);
    master.enable = 1'b1;
    apb_write_check(AddressCtrl, 32'd1, 1'b0);
    apb_write_check(AddressSeedHi, 32'h5555_5555, 1'b1);
    apb_read_check(AddressSeedAddr, 32'd17, 32'hffff_ffff);
    wait_apb(20);
    check(seed_log_address.size() == 0, "a refused seed write reached the core");
    master.enable = 1'b0;
    apb_write_check(AddressCtrl, 32'd0, 1'b0);
    apb_write_check(AddressSeedHi, 32'h6666_6666, 1'b0);
    apb_read_check(AddressSeedAddr, 32'd18, 32'hffff_ffff);
    wait_apb(20);
    check(seed_log_address.size() == 1, "seed write after disable missing");
    check_settled("seed table");

    // error events close together are all reported
    $display("apb_regs_tb: error events");
    apb_write_check(AddressIrqEn, 32'h3f, 1'b0);
    for (int burst = 0; burst < 60; burst++) begin
      clear_errors();
      for (int event_index = 0; event_index < 1 + $urandom_range(5); event_index++) begin
        logic [ErrorBits-1:0] bits;
        bits = ErrorBits'(1 << $urandom_range(ErrorBits - 1));
        injected |= bits;
        pulse_errors(bits);
        repeat ($urandom_range(burst % 3 == 0 ? 0 : 12)) @(posedge clk);
      end
      wait_apb(40);
      apb_read_check(AddressError, {26'd0, injected}, 32'hffff_ffff);
      check(apb_irq === 1'b1, "irq low with errors enabled");
    end
    apb_write_check(AddressIrqEn, 32'h0, 1'b0);
    wait_apb(2);
    check(apb_irq === 1'b0, "irq high with nothing enabled");
    clear_errors();

    // a core reset of four cycles in every cycle of a configuration transfer
    $display("apb_regs_tb: core reset across a commit");
    for (offset = 0; offset < 70; offset++) begin
      chosen = random_config();
      write_master(chosen);
      master.enable = 1'($urandom);
      fork
        apb_write_check(AddressCtrl, {31'd0, master.enable}, 1'b0);
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge clk);
          core_reset(4);
        end
      join
      check_settled($sformatf("core reset %0d cycles into a commit", offset));
    end

    // the same across a seed transfer: the word may land twice, nothing else may
    $display("apb_regs_tb: core reset across a seed write");
    master.enable = 1'b0;
    apb_write_check(AddressCtrl, 32'd0, 1'b0);
    for (offset = 0; offset < 70; offset++) begin
      wait_apb(20);
      apb_write_check(AddressSeedAddr, 32'(offset), 1'b0);
      apb_write_check(AddressSeedLo, 32'(offset), 1'b0);
      seed_log_address.delete();
      seed_log_data.delete();
      fork
        apb_write_check(AddressSeedHi, 32'hffff_0000 | 32'(offset), 1'b0);
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge clk);
          core_reset(4);
        end
      join
      check_settled($sformatf("core reset %0d cycles into a seed write", offset));
      for (int index = 0; index < seed_log_address.size(); index++) begin
        check(seed_log_address[index] === 8'(offset) && seed_log_data[index] === {32'hffff_0000 | 32'(offset), 32'(offset)},
              $sformatf("core reset %0d cycles into a seed write: stray write %h at %h", offset,
                        seed_log_data[index], seed_log_address[index]));
      end
      check(seed_log_address.size() <= 2, $sformatf("core reset %0d cycles into a seed write: %0d writes", offset,
                                                    seed_log_address.size()));
    end

    // an APB reset of four cycles in every cycle of a commit
    $display("apb_regs_tb: APB reset across a commit");
    for (offset = 0; offset < 16; offset++) begin
      chosen = random_config();
      write_master(chosen);
      fork
        apb_access(1'b1, AddressCtrl, 32'd1, value, error);
        begin
          repeat (offset) @(posedge apb_clk);
          apb_reset(4);
        end
      join
      // a write that ended before the reset is undone by it
      master = default_config();
      if (completed_at > reset_start) begin
        master.enable = 1'b1;
      end
      check_settled($sformatf("APB reset %0d cycles into a commit", offset));
      apb_read_check(AddressCtrl, {31'd0, master.enable}, 32'hffff_ffff);
      apb_read_check(AddressAlloc, 32'd270, 32'hffff_ffff);
      master.enable = 1'b0;
      apb_write_check(AddressCtrl, 32'd0, 1'b0);
    end

    // resets alone across error transfers: no false error, and the channel works after
    $display("apb_regs_tb: resets across error transfers");
    clear_errors();
    for (offset = 0; offset < 60; offset++) begin
      injected |= 6'h01 << (offset % ErrorBits);
      fork
        pulse_errors(6'h01 << (offset % ErrorBits));
        begin
          repeat (offset) @(posedge clk);
          core_reset(4);
        end
      join
      wait_apb(60);
      check_errors($sformatf("core reset %0d cycles into an error transfer", offset));
      injected |= 6'h20 >> (offset % ErrorBits);
      pulse_errors(6'h20 >> (offset % ErrorBits));
      wait_apb(40);
      apb_read(AddressError, value);
      check(value[ErrorBits-1:0] === (value[ErrorBits-1:0] | (6'h20 >> (offset % ErrorBits))),
            $sformatf("core reset %0d cycles into an error transfer: later event lost", offset));
      check_errors("after a core reset");
      check_settled("after a core reset across an error transfer");
      clear_errors();
    end
    // an event raised just after a core reset must be reported, whatever the reset cut short
    for (offset = 0; offset < 120; offset++) begin
      injected |= 6'h01;
      fork
        pulse_errors(6'h01);
        begin
          repeat (offset % 40) @(posedge clk);
          core_reset(4);
          repeat (2 + offset / 40) @(posedge clk);
          wait (rst_n === 1'b1);
          repeat (offset / 40) @(posedge clk);
          injected |= 6'h10;
          pulse_errors(6'h10);
        end
      join
      wait_apb(80);
      apb_read(AddressError, value);
      check(value[4] === 1'b1, $sformatf("event %0d cycles after a core reset lost (offset %0d)", offset / 40, offset));
      check_errors("event after a core reset");
      check_settled("event after a core reset");
      clear_errors();
    end

    // events raised while the APB side is in reset are lost
    for (offset = 0; offset < 8; offset++) begin
      fork
        apb_reset(30);
        begin
          repeat (2 + offset) @(posedge apb_clk);
          pulse_errors(6'h08);
        end
      join
      master = default_config();
      wait_apb(60);
      apb_read_check(AddressError, 32'd0, 32'hffff_ffff);
      check_settled("event during an APB reset");
    end

    for (offset = 0; offset < 16; offset++) begin
      injected |= 6'h01 << (offset % ErrorBits);
      fork
        begin
          repeat (offset / 2) @(posedge apb_clk);
          pulse_errors(6'h01 << (offset % ErrorBits));
        end
        begin
          @(posedge apb_clk);
          apb_reset(4);
        end
      join
      master = default_config();
      wait_apb(60);
      check_errors($sformatf("APB reset %0d into an error transfer", offset));
      injected |= 6'h02;
      pulse_errors(6'h02);
      wait_apb(40);
      apb_read(AddressError, value);
      check(value[1] === 1'b1, $sformatf("APB reset %0d into an error transfer: later event lost", offset));
      check_settled("after an APB reset across an error transfer");
      clear_errors();
    end

    // an access started during an APB reset ends right after it
    $display("apb_regs_tb: access across an APB reset");
    fork
      apb_reset(6);
      begin
        @(posedge apb_clk);
        apb_read_check(AddressId, 32'h4645_0100, 32'hffff_ffff);
      end
    join
    master = default_config();
    check_settled("access across an APB reset");

    // both resets together
    $display("apb_regs_tb: both resets");
    write_master(random_config());
    master.enable = 1'b1;
    apb_write_check(AddressCtrl, 32'd1, 1'b0);
    fork
      apb_reset(4);
      core_reset(4);
    join
    master = default_config();
    check_settled("both resets");

    $display("apb_regs_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "apb_regs_tb: FAIL");
    end
    $finish;
  end

endmodule
