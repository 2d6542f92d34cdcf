// Reset release cycles

module reset_cycles_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CorePeriod = 888;
  localparam int ApbPeriod = 5000;
  localparam int Trials = 40;

  localparam logic [11:0] AddressCtrl = 12'h000;
  localparam logic [11:0] AddressAlloc = 12'h004;
  localparam logic [11:0] AddressStatus = 12'h014;
  localparam logic [11:0] AddressSeedAddr = 12'h020;
  localparam logic [11:0] AddressSeedLo = 12'h024;
  localparam logic [11:0] AddressSeedHi = 12'h028;
  localparam logic [11:0] AddressId = 12'h030;

  // clocks, the APB clock starting at a random phase
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial forever #(CorePeriod / 2) clk = ~clk;

  initial begin
    #($urandom_range(ApbPeriod));
    forever #(ApbPeriod / 2) apb_clk = ~apb_clk;
  end

  // block under test
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         bin_valid = 1'b0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic         llr_valid;
  logic         llr_layer;
  logic         llr_last;
  logic [47:0]  llr_data;
  logic [11:0]  apb_addr = AddressId;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         apb_irq;
  logic [16:0]  scan_out;

  fulton_eq u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .bin_valid  (bin_valid),
    .bin_sym    (1'b0),
    .bin_prb    (1'b0),
    .bin_tag    (4'd0),
    .bin_data   ('0),
    .wgt_valid  (wgt_valid),
    .wgt_last   (1'b0),
    .wgt_data   ('0),
    .wgt_ready  (wgt_ready),
    .llr_valid  (llr_valid),
    .llr_layer  (llr_layer),
    .llr_last   (llr_last),
    .llr_data   (llr_data),
    .llr_ready  (1'b1),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // count edges of each clock from the release of its reset pin, edge 1 being the first after it
  int core_edge = 0;
  int apb_edge = 0;
  bit core_counting = 0;
  bit apb_counting = 0;

  // Record the first edge that samples wgt_ready high, the edge from which bins are checked,
  // and the first edge that samples apb_ready high.
  int weight_edge;
  int checked_edge;
  int apb_ready_edge;

  always @(posedge clk) begin
    if (core_counting) begin
      core_edge++;
      if (weight_edge < 0 && wgt_ready === 1'b1) weight_edge = core_edge;
    end
  end

  always @(negedge clk) begin
    if (core_counting && checked_edge < 0 && u_dut.core_configured === 1'b1) checked_edge = core_edge;
  end

  always @(posedge apb_clk) begin
    if (apb_counting) begin
      apb_edge++;
      if (apb_ready_edge < 0 && apb_ready === 1'b1) apb_ready_edge = apb_edge;
    end
  end

  // run one APB access and keep its read data
  logic [31:0] read_data;

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data);
    @(negedge apb_clk);
    apb_addr = address;
    apb_write = write;
    apb_wdata = data;
    apb_sel = 1'b1;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    do @(posedge apb_clk); while (apb_ready !== 1'b1);
    read_data = apb_rdata;
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic wait_configured();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_access(AddressStatus, 1'b0, 32'd0);
      status = read_data;
      polls++;
    end while (status[2] !== 1'b1 && polls < 200);
    if (status[2] !== 1'b1) $fatal(1, "reset_cycles_tb: the core was not configured after 200 polls");
  endtask

  task automatic clear_marks();
    weight_edge = -1;
    checked_edge = -1;
    apb_ready_edge = -1;
  endtask

  // Track the spread of each figure over the trials.
  int minimum [string];
  int maximum [string];

  function automatic void note(string name, int value);
    if (value < 0) $fatal(1, "reset_cycles_tb: %s never seen", name);
    if (!minimum.exists(name) || value < minimum[name]) minimum[name] = value;
    if (!maximum.exists(name) || value > maximum[name]) maximum[name] = value;
  endfunction

  // Release both resets together, with an ID read waiting in its access phase.
  task automatic trial_both(int hold_cycles);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_addr = AddressId;
    apb_write = 1'b0;
    apb_sel = 1'b1;
    apb_enable = 1'b1;
    core_counting = 0;
    apb_counting = 0;
    fork
      repeat (hold_cycles) @(posedge clk);
      repeat (4) @(posedge apb_clk);
    join
    #($urandom_range(CorePeriod - 1));
    clear_marks();
    core_edge = 0;
    apb_edge = 0;
    core_counting = 1;
    apb_counting = 1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait (apb_ready_edge >= 0);
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    wait (weight_edge >= 0 && checked_edge >= 0);
    note("both: apb_ready (apb_clk edges)", apb_ready_edge);
    note("both: bins checked (clk edges)", checked_edge);
    note("both: wgt_ready (clk edges)", weight_edge);
  endtask

  // Reset the core alone for the given number of cycles.
  task automatic trial_core(int hold_cycles);
    @(posedge clk);
    #($urandom_range(CorePeriod - 1));
    core_counting = 0;
    rst_n = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    #($urandom_range(CorePeriod - 1));
    clear_marks();
    core_edge = 0;
    core_counting = 1;
    rst_n = 1'b1;
    wait (weight_edge >= 0 && checked_edge >= 0);
    note($sformatf("core %0d: bins checked (clk edges)", hold_cycles), checked_edge);
    note($sformatf("core %0d: wgt_ready (clk edges)", hold_cycles), weight_edge);
  endtask

  // Reset the APB side alone, with an ID read waiting in its access phase.
  task automatic trial_apb(int hold_cycles);
    @(negedge apb_clk);
    apb_addr = AddressId;
    apb_write = 1'b0;
    apb_sel = 1'b1;
    apb_enable = 1'b1;
    #($urandom_range(ApbPeriod / 2 - 1));
    apb_counting = 0;
    apb_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge apb_clk);
    #($urandom_range(ApbPeriod - 1));
    clear_marks();
    apb_edge = 0;
    apb_counting = 1;
    apb_rst_n = 1'b1;
    wait (apb_ready_edge >= 0);
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    note($sformatf("apb %0d: apb_ready (apb_clk edges)", hold_cycles), apb_ready_edge);
    if (wgt_ready !== 1'b1) $fatal(1, "reset_cycles_tb: wgt_ready fell with the APB reset alone");
  endtask

  // Note the master copy of ALLOC at each launch of a replay, that is a configuration launched
  // while the APB side sees the core unconfigured.
  logic [8:0] replay_nprb;

  always @(posedge apb_clk) begin
    if ((u_dut.u_apb_regs.launch_ctrl || u_dut.u_apb_regs.launch_replay) && !u_dut.u_apb_regs.configured_sync) begin
      replay_nprb = u_dut.u_apb_regs.alloc_nprb;
    end
  end

  // Commit one allocation, write another without a commit, and reset the core a number of
  // cycles into the commit. The core must end with the master copy of the replay.
  int commit_faults = 0;
  int commit_trials = 0;

  task automatic trial_commit(int position);
    apb_access(AddressAlloc, 1'b1, 32'd5);
    fork
      begin
        apb_access(AddressCtrl, 1'b1, 32'd1);
        apb_access(AddressAlloc, 1'b1, 32'd9);
      end
      begin
        @(posedge apb_clk iff apb_sel && apb_enable && apb_addr == AddressCtrl);
        repeat (position) @(posedge clk);
        #($urandom_range(CorePeriod - 1));
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #($urandom_range(CorePeriod - 1));
        rst_n = 1'b1;
      end
    join
    wait_configured();
    if (u_dut.core_config.nprb !== replay_nprb || u_dut.core_config.enable !== 1'b1) begin
      $display("reset_cycles_tb: core reset %0d cycles into a commit: core NPRB %0d enable %b, replay NPRB %0d",
               position, u_dut.core_config.nprb, u_dut.core_config.enable, replay_nprb);
      commit_faults++;
    end
    commit_trials++;
  endtask

  // Write one seed word and reset the core a number of cycles into the SEED_HI access.
  // The word must reach the table.
  int seed_faults = 0;

  task automatic trial_seed(int position);
    logic [7:0]  address = 8'(position * 5 + 3);
    logic [63:0] word = {$urandom, $urandom};
    apb_access(AddressSeedAddr, 1'b1, 32'(address));
    apb_access(AddressSeedLo, 1'b1, word[31:0]);
    fork
      apb_access(AddressSeedHi, 1'b1, word[63:32]);
      begin
        @(posedge apb_clk iff apb_sel && apb_enable && apb_addr == AddressSeedHi);
        repeat (position) @(posedge clk);
        #($urandom_range(CorePeriod - 1));
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #($urandom_range(CorePeriod - 1));
        rst_n = 1'b1;
      end
    join
    if (apb_slverr === 1'b1) $fatal(1, "reset_cycles_tb: SEED_HI refused");
    wait_configured();
    repeat (8) @(posedge clk);
    if (u_dut.u_idft.u_twiddle.u_seed.u_macro.memory[address] !== word) begin
      $display("reset_cycles_tb: core reset %0d cycles into SEED_HI: word %0d reads %h, written %h",
               position, address, u_dut.u_idft.u_twiddle.u_seed.u_macro.memory[address], word);
      seed_faults++;
    end
  endtask

  initial begin
    $display("reset_cycles_tb: %0d trials of each reset", Trials);
    for (int trial = 0; trial < Trials; trial++) begin
      if (trial % 10 == 0) $display("reset_cycles_tb: trial %0d at %0t", trial, $time);
      trial_both(trial % 2 == 0 ? 4 : 20);
      wait_configured();
      apb_access(AddressCtrl, 1'b1, 32'd1);
      wait_configured();
      trial_core(4);
      wait_configured();
      trial_core(30);
      wait_configured();
      trial_apb(4);
      wait_configured();
      apb_access(AddressCtrl, 1'b1, 32'd1);
      wait_configured();
    end

    $display("reset_cycles_tb: core resets during a commit");
    for (int position = 0; position < 48; position++) begin
      trial_commit(position);
    end

    $display("reset_cycles_tb: core resets during a seed write");
    apb_access(AddressCtrl, 1'b1, 32'd0);
    wait_configured();
    for (int position = 0; position < 48; position++) begin
      trial_seed(position);
    end

    // print the figures
    foreach (minimum[name]) begin
      $display("reset_cycles_tb: %-36s first at edge %0d to %0d", name, minimum[name], maximum[name]);
    end
    if (commit_faults != 0) begin
      $display("reset_cycles_tb: FAIL, %0d core resets during a commit left the core without the master copy",
               commit_faults);
      $fatal(1);
    end
    if (seed_faults != 0) begin
      $display("reset_cycles_tb: FAIL, %0d seed words lost to a core reset", seed_faults);
      $fatal(1);
    end
    $display("reset_cycles_tb: %0d core resets during a commit, the core held the replay's master copy after each",
             commit_trials);
    $display("reset_cycles_tb: 48 core resets during a seed write, every word reached the table");
    $display("reset_cycles_tb: PASS");
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "reset_cycles_tb: time-out");
  end

endmodule
