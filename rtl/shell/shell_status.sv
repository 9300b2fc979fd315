// Shell status and soft-reset registers at 0x4000 on the register bus.
module shell_status
  import build_id_pkg::*;
#(
  parameter int PULSE_CYCLES = 64    // clk_eng cycles of a soft-reset pulse
) (
  input  logic        clk_eng,
  input  logic        cfg_rst_n,       // device reset only
  // register bus slave
  input  logic        bus_sel,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  input  logic        engine_ready,    // bank clear finished
  // asynchronous status
  input  logic        pll_locked,
  input  logic [3:0]  rx_clock_lost,   // clk_osc flops
  input  logic [7:0]  domain_rst_n,    // each domain's own released reset
  input  logic [3:0]  mdio_level,
  input  logic [3:0]  phy_held,        // PHY_CONTROL bit 0 of each packet port
  // management pins
  output logic [3:0]  mdc,
  output logic [3:0]  mdio_out,
  output logic [3:0]  mdio_release,
  // soft resets, one bit per domain
  output logic [7:0]  soft_reset
);

  // REGISTER OFFSETS
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_RESET_STATE  = 8'h08;
  localparam logic [7:0] REG_RESET_HOLD   = 8'h0C;
  localparam logic [7:0] REG_RESET_PULSE  = 8'h10;
  localparam logic [7:0] REG_PINS         = 8'h14;
  localparam logic [7:0] REG_BUILD_ID     = 8'h18;
  localparam logic [7:0] REG_LOSS_COUNT   = 8'h20;   // 0x20 to 0x2C, one per receive clock
  localparam logic [7:0] REG_MDIO_COMMAND = 8'h30;
  localparam logic [7:0] REG_MDIO_STATUS  = 8'h34;

  localparam logic [31:0] SHELL_ID = 32'h5348_454C;

  // Holding the engine or USB domain would cut the host off its own bus, so
  // those two domains can only be pulsed.
  localparam logic [7:0] HOLD_MASK = 8'b1111_1010;

  // SYNCHRONIZERS
  logic       locked_sync;
  logic [3:0] lost_sync;
  logic [7:0] domain_rst_sync;
  logic [3:0] mdio_sync;

  sync_bit #(.RESET_VALUE(1'b0)) cdc_locked (
    .clk   (clk_eng),
    .rst_n (cfg_rst_n),
    .d     (pll_locked),
    .q     (locked_sync)
  );

  for (genvar p = 0; p < 4; p++) begin : rx_sync
    // The lost flag leaves the device reset set, so its copy and lost_last
    // reset to 1 and the flag's first clear opens no loss.
    sync_bit #(.RESET_VALUE(1'b1)) cdc_lost (
      .clk   (clk_eng),
      .rst_n (cfg_rst_n),
      .d     (rx_clock_lost[p]),
      .q     (lost_sync[p])
    );

    sync_bit #(.RESET_VALUE(1'b1)) cdc_mdio (
      .clk   (clk_eng),
      .rst_n (cfg_rst_n),
      .d     (mdio_level[p]),
      .q     (mdio_sync[p])
    );
  end

  for (genvar d = 0; d < 8; d++) begin : domain_sync
    sync_bit #(.RESET_VALUE(1'b0)) cdc_reset_state (
      .clk   (clk_eng),
      .rst_n (cfg_rst_n),
      .d     (domain_rst_n[d]),
      .q     (domain_rst_sync[d])
    );
  end

  // BUS ACCESS
  logic access;
  assign access = bus_sel && !bus_ack;

  always_ff @(posedge clk_eng or negedge cfg_rst_n)
    if (!cfg_rst_n)
      bus_ack <= 1'b0;
    else
      bus_ack <= access;

  // LOSS COUNTERS
  // A loss event is a rising edge of the synchronized lost flag. The flag
  // stays set for at least 20 us, far longer than a clk_eng cycle, so no
  // event is missed.
  logic [3:0]       lost_last;
  logic [3:0][31:0] loss_count;

  always_ff @(posedge clk_eng or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      lost_last  <= '1;
      loss_count <= '0;
    end else begin
      lost_last <= lost_sync;
      for (int p = 0; p < 4; p++)
        if (lost_sync[p] && !lost_last[p])
          loss_count[p] <= loss_count[p] + 32'd1;
    end

  // SOFT RESETS
  localparam int PULSE_W = $clog2(PULSE_CYCLES + 1);

  logic [7:0]         reset_hold;
  logic [7:0]         pulse_mask;
  logic [PULSE_W-1:0] pulse_left;

  always_ff @(posedge clk_eng or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      reset_hold <= '0;
      pulse_mask <= '0;
      pulse_left <= '0;
    end else begin
      if (access && bus_write && bus_addr == REG_RESET_HOLD)
        reset_hold <= bus_wdata[7:0] & HOLD_MASK;

      if (access && bus_write && bus_addr == REG_RESET_PULSE && bus_wdata[7:0] != 8'd0) begin
        pulse_mask <= pulse_mask | bus_wdata[7:0];
        pulse_left <= PULSE_W'(PULSE_CYCLES);
      end else if (pulse_left != '0) begin
        pulse_left <= pulse_left - 1'b1;
        if (pulse_left == PULSE_W'(1))
          pulse_mask <= '0;
      end
    end

  always_ff @(posedge clk_eng or negedge cfg_rst_n)
    if (!cfg_rst_n)
      soft_reset <= '0;
    else
      soft_reset <= reset_hold | pulse_mask;

  // PHY MANAGEMENT
  // A command is taken only while the master is idle and the chosen PHY is
  // out of reset. A refused one never reaches the master, so a frame in
  // progress is never changed.
  logic [31:0] mdio_command;
  logic        mdio_start;
  logic        mdio_busy;
  logic        refused_busy;
  logic        refused_held;
  logic [15:0] mdio_read_data;
  logic        command_write;
  logic        command_taken;

  assign command_write = access && bus_write && bus_addr == REG_MDIO_COMMAND;
  assign command_taken = command_write && !mdio_busy && !mdio_start && !phy_held[bus_wdata[29:28]];

  always_ff @(posedge clk_eng or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      mdio_command <= '0;
      mdio_start   <= 1'b0;
      refused_busy <= 1'b0;
      refused_held <= 1'b0;
    end else begin
      mdio_start <= command_taken;
      if (command_taken) begin
        mdio_command <= bus_wdata;
        refused_busy <= 1'b0;
        refused_held <= 1'b0;
      end else if (command_write) begin
        refused_busy <= mdio_busy || mdio_start;
        refused_held <= phy_held[bus_wdata[29:28]];
      end
    end

  mdio_master management (
    .clk              (clk_eng),
    .rst_n            (cfg_rst_n),
    .start            (mdio_start),
    .port             (mdio_command[29:28]),
    .write            (mdio_command[31]),
    .phy_address      (mdio_command[25:21]),
    .register_address (mdio_command[20:16]),
    .write_data       (mdio_command[15:0]),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdio_in          (mdio_sync),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_release     (mdio_release)
  );

  // READ DATA
  // The read data is zero whenever bus_ack is low, because the host bridge
  // ORs the read data of every slave.
  always_ff @(posedge clk_eng or negedge cfg_rst_n)
    if (!cfg_rst_n)
      bus_rdata <= '0;
    else if (!access)
      bus_rdata <= '0;
    else begin
      case (bus_addr)
        REG_ID:           bus_rdata <= SHELL_ID;
        REG_STATUS:       bus_rdata <= {24'd0, lost_sync, 2'd0, engine_ready, locked_sync};
        REG_RESET_STATE:  bus_rdata <= {24'd0, ~domain_rst_sync};
        REG_RESET_HOLD:   bus_rdata <= {24'd0, reset_hold};
        REG_PINS:         bus_rdata <= {28'd0, mdio_sync};
        REG_BUILD_ID:     bus_rdata <= BUILD_ID;
        REG_MDIO_COMMAND: bus_rdata <= mdio_command;
        REG_MDIO_STATUS:  bus_rdata <= {mdio_read_data, 13'd0, refused_held, refused_busy,
                                        mdio_busy || mdio_start};
        REG_LOSS_COUNT,
        REG_LOSS_COUNT + 8'h04,
        REG_LOSS_COUNT + 8'h08,
        REG_LOSS_COUNT + 8'h0C: bus_rdata <= loss_count[bus_addr[3:2]];
        default:          bus_rdata <= '0;
      endcase
    end

endmodule
