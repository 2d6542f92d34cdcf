// Demapper testbench

module demap_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         demap_start = 1'b0;
  logic         demap_layer;
  logic         demap_half = 1'b0;
  logic [8:0]   demap_nprb;
  logic [1:0]   demap_modulation;
  logic [24:0]  demap_gain;
  logic [14:0]  demap_unit;
  logic         demap_done;
  logic         demap_read_enable;
  logic [8:0]   demap_read_address;
  logic [255:0] demap_read_data;
  logic         llr_valid;
  logic         llr_layer;
  logic         llr_last;
  logic [47:0]  llr_data;
  logic         llr_ready = 1'b0;

  demap dut (.*);

  always #1 clk = ~clk;

  // bin buffer half, data three cycles after the request
  logic [255:0] memory [512];
  logic [255:0] read_stage1;
  logic [255:0] read_stage2;

  always_ff @(posedge clk) begin
    read_stage1 <= demap_read_enable ? memory[demap_read_address] : 'x;
    read_stage2 <= read_stage1;
    demap_read_data <= read_stage2;
  end

  string       vectors;
  integer      file;
  integer      fields;
  integer      cases;
  integer      failures = 0;
  integer      checked = 0;
  integer      beats;
  integer      received;
  integer      ready_percent;
  integer      first_beat_cycle;
  integer      last_beat_cycle;
  integer      cycle = 0;
  integer      done_count;
  logic [48:0] expected [4096];
  logic        case_layer;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // random back-pressure
  always_ff @(posedge clk) begin
    llr_ready <= ($urandom_range(99) < ready_percent);
  end

  // the beat must hold while it waits
  logic        held_valid = 1'b0;
  logic [49:0] held_beat;

  always @(posedge clk) begin
    if (rst_n && held_valid && llr_valid !== 1'b1) begin
      failures++;
      $error("demap_tb: llr_valid fell before its beat was taken");
    end
    if (rst_n && held_valid && {llr_layer, llr_last, llr_data} !== held_beat) begin
      failures++;
      $error("demap_tb: beat changed while llr_ready was low");
    end
    held_valid <= rst_n && llr_valid && !llr_ready;
    held_beat <= {llr_layer, llr_last, llr_data};
  end

  // compare every beat taken
  always @(posedge clk) begin
    if (rst_n && llr_valid && llr_ready) begin
      if (received >= beats) begin
        failures++;
        $error("demap_tb: extra beat %h", llr_data);
      end else begin
        if ({llr_last, llr_data} !== expected[received] || llr_layer !== case_layer) begin
          failures++;
          if (failures < 20) begin
            $error("demap_tb: beat %0d is %h last %b layer %b, expected %h layer %b",
                   received, llr_data, llr_last, llr_layer, expected[received], case_layer);
          end
        end
        checked++;
      end
      if (received == 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      received++;
    end
    if (demap_done) begin
      done_count++;
    end
    if (demap_read_enable && demap_read_address > 9'd404) begin
      failures++;
      $error("demap_tb: read address %0d outside a 270-PRB symbol", demap_read_address);
    end
  end

  task automatic load_case(input integer index);
    string path;
    logic [8:0]  nprb;
    logic [3:0]  modulation;
    logic [24:0] gain;
    logic [14:0] unit;
    logic [3:0]  layer;
    logic [15:0] count;
    path = $sformatf("%s/demap_%02d.hex", vectors, index);
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "demap_tb: cannot open %s", path);
    end
    fields = $fscanf(file, "%h %h %h %h %h %h\n", nprb, modulation, gain, unit, layer, count);
    if (fields != 6) begin
      $fatal(1, "demap_tb: header of %s unreadable", path);
    end
    for (int word = 0; word < 512; word++) begin
      fields = $fscanf(file, "%h\n", memory[word]);
    end
    for (int beat = 0; beat < count; beat++) begin
      fields = $fscanf(file, "%h\n", expected[beat]);
      if (fields != 1) begin
        $fatal(1, "demap_tb: beat %0d of %s unreadable", beat, path);
      end
    end
    $fclose(file);
    demap_nprb = nprb;
    demap_modulation = modulation[1:0];
    demap_gain = gain;
    demap_unit = unit;
    demap_layer = layer[0];
    case_layer = layer[0];
    beats = count;
  endtask

  task automatic run_case(input integer index, input integer percent);
    integer start_cycle;
    load_case(index);
    ready_percent = percent;
    received = 0;
    done_count = 0;
    @(negedge clk);
    demap_start = 1'b1;
    @(negedge clk);
    demap_start = 1'b0;
    start_cycle = cycle;
    while (done_count == 0) begin
      @(posedge clk);
      if (cycle - start_cycle > 100 * beats + 1000) begin
        $fatal(1, "demap_tb: case %0d timed out after %0d of %0d beats", index, received, beats);
      end
    end
    repeat (3) @(posedge clk);
    if (received != beats || done_count != 1) begin
      failures++;
      $error("demap_tb: case %0d took %0d of %0d beats, %0d done pulses", index, received, beats, done_count);
    end
    $display("demap_tb: case %0d NPRB %0d modulation %0d ready %0d%%: %0d beats in %0d cycles",
             index, demap_nprb, demap_modulation, percent, received, last_beat_cycle - first_beat_cycle + 1);
  endtask

  integer percents [4] = '{100, 70, 35, 90};

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/backend/vectors";
    end
    file = $fopen({vectors, "/demap_count.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "demap_tb: cannot open %s/demap_count.hex", vectors);
    end
    fields = $fscanf(file, "%h\n", cases);
    $fclose(file);

    ready_percent = 100;
    repeat (4) @(posedge clk);
    if (llr_valid !== 1'b0 || demap_done !== 1'b0 || demap_read_enable !== 1'b0) begin
      failures++;
      $error("demap_tb: outputs not cleared in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // every case with random back-pressure
    for (int index = 0; index < cases; index++) begin
      run_case(index, percents[index % 4]);
    end

    // 256QAM at full rate must give one beat a cycle
    for (int index = 0; index < cases; index++) begin
      load_case(index);
      if (demap_modulation == 2'd3 && demap_nprb >= 9'd27) begin
        run_case(index, 100);
        if (last_beat_cycle - first_beat_cycle + 1 != beats) begin
          failures++;
          $error("demap_tb: 256QAM case %0d took %0d cycles for %0d beats", index,
                 last_beat_cycle - first_beat_cycle + 1, beats);
        end
      end
    end

    // reset during a decoder stall: llr_valid must clear and no stale beat may follow
    load_case(cases - 1);
    ready_percent = 0;
    received = 0;
    @(negedge clk);
    demap_start = 1'b1;
    @(negedge clk);
    demap_start = 1'b0;
    repeat (60) @(posedge clk);
    if (llr_valid !== 1'b1) begin
      failures++;
      $error("demap_tb: no beat waiting before the stall reset");
    end
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (llr_valid !== 1'b0) begin
      failures++;
      $error("demap_tb: llr_valid still high in reset during a stall");
    end
    ready_percent = 100;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    if (received != 0) begin
      failures++;
      $error("demap_tb: %0d beats after the stall reset", received);
    end

    // one more case must run cleanly after the reset
    run_case(7, 50);

    $display("demap_tb: %0d beats checked", checked);
    $display("demap_tb: %0d passed, %0d failed", checked - failures, failures);
    if (failures != 0) begin
      $fatal(1, "demap_tb: FAIL");
    end
    $finish;
  end

endmodule
