// APB registers and core crossings

module apb_regs
  import fulton_pkg::config_t;
  import fulton_pkg::ErrorBits;
(
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic [11:0]          apb_addr,
  input  logic                 apb_sel,
  input  logic                 apb_enable,
  input  logic                 apb_write,
  input  logic [31:0]          apb_wdata,
  output logic [31:0]          apb_rdata,
  output logic                 apb_ready,
  output logic                 apb_slverr,
  output logic                 apb_irq,

  input  logic                 clk,
  input  logic                 rst_n,
  output config_t              core_config,
  output logic                 core_configured,
  output logic                 seed_write,
  output logic [7:0]           seed_address,
  output logic [63:0]          seed_data,
  input  logic [ErrorBits-1:0] error_events,
  input  logic                 core_idle
);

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

  localparam logic [31:0] BlockId = 32'h4645_0100;
  localparam logic [8:0]  DefaultNprb = 9'd270;
  localparam logic [13:0] DefaultShift = 14'h1555;

  localparam int ConfigBits = $bits(config_t);
  localparam int TransferBits = 73;
  localparam int SettleCycles = 31;

  // ---------------------------------------------------------------------
  // APB side

  logic                  bus_sel;
  logic                  bus_enable;
  logic                  bus_write;
  logic [11:0]           bus_addr;
  logic [31:0]           bus_wdata;
  logic                  responded;
  logic                  access;
  logic                  access_write;
  logic                  access_read;

  logic                  ctrl_enable;
  logic [8:0]            alloc_nprb;
  logic [13:0]           shift_value;
  logic [1:0]            layer0_modulation;
  logic [14:0]           layer0_amplitude;
  logic [1:0]            layer1_modulation;
  logic [14:0]           layer1_amplitude;
  logic [ErrorBits-1:0]  error_bits;
  logic [ErrorBits-1:0]  irq_enable;
  logic [7:0]            seed_pointer;
  logic [31:0]           seed_low;

  logic                  transfer_request;
  logic [TransferBits-1:0] transfer_data;
  logic                  acknowledge_sync;
  logic                  configured_sync;
  logic                  idle_sync;
  logic                  config_pending;
  logic                  channel_idle;
  logic                  send_config;
  logic                  write_ctrl;
  logic                  write_seed;
  logic                  launch_ctrl;
  logic                  launch_replay;
  logic                  launch_seed;
  logic                  refuse_seed;
  logic                  new_enable;
  config_t               master_config;

  logic                  error_request_sync;
  logic                  error_acknowledge;
  logic                  error_armed;
  logic [ErrorBits-1:0]  error_data;
  logic [ErrorBits-1:0]  error_set;
  logic [ErrorBits-1:0]  error_clear;

  logic                  ready_q;
  logic                  respond;
  logic                  respond_error;
  logic [31:0]           read_value;

  // ---------------------------------------------------------------------
  // core side

  logic                  request_sync;
  logic                  transfer_acknowledge;
  logic [4:0]            settle_count;
  logic                  settled;
  logic                  apb_running_sync;
  logic                  apply;
  logic                  apply_config;
  logic                  apply_seed;
  config_t               incoming_config;
  logic                  idle_level;
  logic [ErrorBits-1:0]  error_pending;
  logic                  error_request;
  logic                  error_acknowledge_sync;
  logic                  error_launch;

  // Register the bus at the pins
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      bus_sel <= 1'b0;
      bus_enable <= 1'b0;
    end else begin
      bus_sel <= apb_sel;
      bus_enable <= apb_enable;
    end
  end

  always_ff @(posedge apb_clk) begin
    bus_write <= apb_write;
    bus_addr <= apb_addr;
    bus_wdata <= apb_wdata;
  end

  // The registered bus still shows a finished access for two cycles, so it
  // is served once and then ignored until the enable falls.
  assign access = bus_sel && bus_enable && !ready_q && !responded;
  assign access_write = access && bus_write;
  assign access_read = access && !bus_write;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      responded <= 1'b0;
    end else if (ready_q) begin
      responded <= 1'b1;
    end else if (!bus_enable) begin
      responded <= 1'b0;
    end
  end

  // check an allocation length
  function automatic logic allowed_nprb(input logic [8:0] value);
    logic [8:0] odd;
    odd = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (odd != 9'd0 && !odd[0]) begin
        odd = odd >> 1;
      end
    end
    case (odd)
      9'd1, 9'd3, 9'd5, 9'd9, 9'd15, 9'd25, 9'd27, 9'd45, 9'd75,
      9'd81, 9'd125, 9'd135, 9'd225, 9'd243: allowed_nprb = (value <= 9'd270);
      default: allowed_nprb = 1'b0;
    endcase
  endfunction

  // launch transfers to the core
  assign channel_idle = !transfer_request && !acknowledge_sync;
  assign send_config = config_pending || !configured_sync;
  assign write_ctrl = access_write && bus_addr == AddressCtrl;
  assign write_seed = access_write && bus_addr == AddressSeedHi;
  assign launch_ctrl = channel_idle && write_ctrl;
  assign launch_replay = channel_idle && !write_ctrl && send_config;
  assign launch_seed = channel_idle && !write_ctrl && !send_config && write_seed && idle_sync;
  assign refuse_seed = channel_idle && !write_ctrl && !send_config && write_seed && !idle_sync;
  assign new_enable = launch_ctrl ? bus_wdata[0] : ctrl_enable;

  always_comb begin
    master_config.enable = new_enable;
    master_config.nprb = alloc_nprb;
    master_config.shift = shift_value;
    master_config.modulation0 = layer0_modulation;
    master_config.amplitude0 = layer0_amplitude;
    master_config.modulation1 = layer1_modulation;
    master_config.amplitude1 = layer1_amplitude;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      transfer_request <= 1'b0;
      config_pending <= 1'b1;
    end else if (launch_ctrl || launch_replay || launch_seed) begin
      transfer_request <= 1'b1;
      if (!launch_seed) begin
        config_pending <= 1'b0;
      end
    end else if (acknowledge_sync) begin
      transfer_request <= 1'b0;
    end
  end

  // The transfer word has no reset, so an APB reset never changes it while
  // the core may still sample it. Bit 71 marks a configuration launched while
  // the core was seen unconfigured, which is the only kind that an unconfigured
  // core applies.
  always_ff @(posedge apb_clk) begin
    if (launch_ctrl || launch_replay) begin
      transfer_data <= {1'b0, !configured_sync, (TransferBits - 2 - ConfigBits)'(0), master_config};
    end else if (launch_seed) begin
      transfer_data <= {1'b1, seed_pointer, bus_wdata, seed_low};
    end
  end

  // answer the access
  assign respond = access && !((write_ctrl && !launch_ctrl) || (write_seed && !launch_seed && !refuse_seed));
  assign respond_error = refuse_seed || (access_write && bus_addr == AddressAlloc && !allowed_nprb(bus_wdata[8:0]));

  always_comb begin
    case (bus_addr)
      AddressCtrl:     read_value = {31'd0, ctrl_enable};
      AddressAlloc:    read_value = {23'd0, alloc_nprb};
      AddressShift:    read_value = {18'd0, shift_value};
      AddressLayer0:   read_value = {1'b0, layer0_amplitude, 14'd0, layer0_modulation};
      AddressLayer1:   read_value = {1'b0, layer1_amplitude, 14'd0, layer1_modulation};
      AddressStatus:   read_value = {29'd0, configured_sync, !channel_idle || send_config, idle_sync};
      AddressError:    read_value = {(32 - ErrorBits)'(0), error_bits};
      AddressIrqEn:    read_value = {(32 - ErrorBits)'(0), irq_enable};
      AddressSeedAddr: read_value = {24'd0, seed_pointer};
      AddressSeedLo:   read_value = seed_low;
      AddressId:       read_value = BlockId;
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ready_q <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      ready_q <= respond;
      apb_slverr <= respond && respond_error;
      apb_rdata <= (respond && access_read) ? read_value : 32'd0;
    end
  end

  // The APB reset asserts between edges. Masking the registered ready with it
  // keeps an answer given just before the reset from completing during it, so
  // the access waits and is served again afterwards.
  assign apb_ready = ready_q && apb_rst_n;

  // write the master copy
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b0;
      alloc_nprb <= DefaultNprb;
      shift_value <= DefaultShift;
      layer0_modulation <= 2'd0;
      layer0_amplitude <= 15'd0;
      layer1_modulation <= 2'd0;
      layer1_amplitude <= 15'd0;
      irq_enable <= '0;
      seed_pointer <= 8'd0;
      seed_low <= 32'd0;
    end else begin
      if (launch_ctrl) begin
        ctrl_enable <= bus_wdata[0];
      end
      if (launch_seed) begin
        seed_pointer <= seed_pointer + 8'd1;
      end
      if (respond && access_write) begin
        case (bus_addr)
          AddressAlloc: begin
            if (allowed_nprb(bus_wdata[8:0])) begin
              alloc_nprb <= bus_wdata[8:0];
            end
          end
          AddressShift: begin
            shift_value <= bus_wdata[13:0];
          end
          AddressLayer0: begin
            layer0_modulation <= bus_wdata[1:0];
            layer0_amplitude <= bus_wdata[30:16];
          end
          AddressLayer1: begin
            layer1_modulation <= bus_wdata[1:0];
            layer1_amplitude <= bus_wdata[30:16];
          end
          AddressIrqEn: begin
            irq_enable <= bus_wdata[ErrorBits-1:0];
          end
          AddressSeedAddr: begin
            seed_pointer <= bus_wdata[7:0];
          end
          AddressSeedLo: begin
            seed_low <= bus_wdata;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // collect error events; a new event wins over a clear
  assign error_clear = (respond && access_write && bus_addr == AddressError) ? bus_wdata[ErrorBits-1:0] : '0;
  assign error_set = (error_request_sync && !error_acknowledge && error_armed) ? error_data : '0;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      error_bits <= '0;
      apb_irq <= 1'b0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
      apb_irq <= |(error_bits & irq_enable);
    end
  end

  // A request already up when the APB side leaves reset carries events from
  // before or during the reset. It is acknowledged without being recorded.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      error_acknowledge <= 1'b0;
      error_armed <= 1'b0;
    end else begin
      error_acknowledge <= error_request_sync;
      if (!error_request_sync) begin
        error_armed <= 1'b1;
      end
    end
  end

  // synchronize into the APB clock
  sync_cell u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (transfer_acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_cell u_configured_sync (
    .clk      (apb_clk),
    .data_in  (core_configured),
    .data_out (configured_sync)
  );

  sync_cell u_idle_sync (
    .clk      (apb_clk),
    .data_in  (idle_level),
    .data_out (idle_sync)
  );

  sync_cell u_error_request_sync (
    .clk      (apb_clk),
    .data_in  (error_request),
    .data_out (error_request_sync)
  );

  // ---------------------------------------------------------------------
  // Core side

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (transfer_request),
    .data_out (request_sync)
  );

  sync_cell u_error_acknowledge_sync (
    .clk      (clk),
    .data_in  (error_acknowledge),
    .data_out (error_acknowledge_sync)
  );

  // The APB reset disables the core at once. Otherwise a commit that was in
  // flight when the reset came could enable the core after it, until the
  // defaults arrive.
  sync_cell u_apb_running_sync (
    .clk      (clk),
    .data_in  (apb_rst_n),
    .data_out (apb_running_sync)
  );

  // After a core reset both channels wait 31 cycles before they act. A
  // request or acknowledge that the reset cut short may still be passing
  // through the APB synchronizers, and the wait keeps its data stable until
  // it has landed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 5'(SettleCycles);
    end else if (!settled) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign settled = (settle_count == 5'd0);

  // apply a configuration or a seed word
  // A configuration launched before a core reset is acknowledged without being
  // applied, so the replay that follows brings the master copy. A seed word is
  // acknowledged one cycle after it is applied, once its write can no longer be
  // cut by a core reset.
  assign apply = request_sync && !transfer_acknowledge && !seed_write && settled;
  assign apply_config = apply && !transfer_data[TransferBits-1] && (core_configured || transfer_data[TransferBits-2]);
  assign apply_seed = apply && transfer_data[TransferBits-1];
  assign incoming_config = config_t'(transfer_data[ConfigBits-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_acknowledge <= 1'b0;
      core_configured <= 1'b0;
      seed_write <= 1'b0;
      idle_level <= 1'b0;
    end else begin
      if ((apply && !apply_seed) || seed_write) begin
        transfer_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        transfer_acknowledge <= 1'b0;
      end
      if (apply_config) begin
        core_configured <= 1'b1;
      end
      seed_write <= apply_seed;
      idle_level <= core_idle && !(apply_config ? incoming_config.enable : core_config.enable);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_config.enable <= 1'b0;
      core_config.nprb <= DefaultNprb;
      core_config.shift <= DefaultShift;
      core_config.modulation0 <= 2'd0;
      core_config.amplitude0 <= 15'd0;
      core_config.modulation1 <= 2'd0;
      core_config.amplitude1 <= 15'd0;
    end else if (!apb_running_sync) begin
      core_config.enable <= 1'b0;
    end else if (apply_config) begin
      core_config <= incoming_config;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_seed) begin
      seed_address <= transfer_data[71:64];
      seed_data <= transfer_data[63:0];
    end
  end

  // hold error events until the APB side has taken them
  assign error_launch = !error_request && !error_acknowledge_sync && settled && (error_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= '0;
      error_request <= 1'b0;
    end else begin
      if (error_launch) begin
        error_pending <= error_events;
        error_request <= 1'b1;
      end else begin
        error_pending <= error_pending | error_events;
        if (error_acknowledge_sync) begin
          error_request <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_launch) begin
      error_data <= error_pending;
    end
  end

endmodule
