// Board around the FPGA top level for the Verilator testbench.
import "DPI-C" function void rule_fault(input string message);

module top_harness (
  input  logic            clk_osc,
  input  logic            btn_reset_n,
  input  logic            board_powered,

  // PHY SIDE
  input  logic [3:0]      phy_rxc,
  input  logic [3:0][3:0] phy_rxd,
  input  logic [3:0]      phy_rx_ctl,
  output logic [3:0]      phy_txc,
  output logic [3:0][3:0] phy_txd,
  output logic [3:0]      phy_tx_ctl,
  output logic [3:0]      phy_reset_n,
  output logic [3:0]      phy_mdc,
  input  logic [3:0]      phy_mdio_pull_low,
  output logic [3:0]      phy_mdio_level,

  // FT232H SIDE
  input  logic            usb_clkout,
  input  logic            usb_reset_force,
  input  logic [7:0]      usb_chip_data,
  input  logic            usb_rxf_n,
  input  logic            usb_txe_n,
  output logic [7:0]      usb_bus,
  output logic            usb_fpga_drives,
  output logic            usb_rd_n,
  output logic            usb_wr_n,
  output logic            usb_oe_n,
  output logic            usb_siwu_n,

  // SDRAM MODEL FIGURES
  output int              sdram_errors,
  output int              sdram_write_words,
  output int              sdram_read_words,
  output int              sdram_unknown_reads,
  output int              sdram_overwritten_reads,
  output int              sdram_refreshes,
  output logic            sdram_initialized,

  // OBSERVED STATE
  output logic            engine_ready,
  output logic [7:0]      domain_rst_n,
  output int              first_accept_cycles,
  output logic            reset_hit_burst,
  output int              beats_after_reset,
  output int              usb_resets,
  output int              usb_first_read_cycles
);

  // PADS
  wire  [7:0]  usb_data;
  wire  [31:0] sdram_dq;
  wire  [3:0]  phy_mdio;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] device_dq;
  logic        device_drives;

  // The FT232H drives D while OE# is low.
  assign usb_data        = usb_oe_n ? 8'hzz : usb_chip_data;
  assign usb_bus         = usb_data;
  assign usb_fpga_drives = !dut.usb_data_hiz[0];

  assign sdram_dq = device_drives ? device_dq : 32'hzzzz_zzzz;

  // MDIO LINES
  // The PHY models pull low or release, and each line has its pull-up.
  for (genvar p = 0; p < 4; p++) begin : mdio_line
    assign phy_mdio[p] = phy_mdio_pull_low[p] ? 1'b0 : 1'bz;
    pullup (phy_mdio[p]);
  end
  assign phy_mdio_level = phy_mdio;

  // USB-DOMAIN PULSE FROM OUTSIDE
  // The simulation server cuts a readout with it where no host command could,
  // since commands run in order.
  always @(usb_reset_force)
    if (usb_reset_force)
      force dut.usb_rst_n = 1'b0;
    else
      release dut.usb_rst_n;

  // The small-store build of the testbench gives the store its own size.
`ifdef TRACE_STORE_WORDS_LOG2
  top #(.TRACE_STORE_WORDS_LOG2(`TRACE_STORE_WORDS_LOG2)) dut (
`else
  top dut (
`endif
    .clk_osc       (clk_osc),
    .btn_reset_n   (btn_reset_n),
    .rgmii0_rxc    (phy_rxc[0]), .rgmii0_rxd (phy_rxd[0]), .rgmii0_rx_ctl (phy_rx_ctl[0]),
    .rgmii0_txc    (phy_txc[0]), .rgmii0_txd (phy_txd[0]), .rgmii0_tx_ctl (phy_tx_ctl[0]),
    .phy0_mdc      (phy_mdc[0]), .phy0_mdio  (phy_mdio[0]), .phy0_reset_n (phy_reset_n[0]),
    .rgmii1_rxc    (phy_rxc[1]), .rgmii1_rxd (phy_rxd[1]), .rgmii1_rx_ctl (phy_rx_ctl[1]),
    .rgmii1_txc    (phy_txc[1]), .rgmii1_txd (phy_txd[1]), .rgmii1_tx_ctl (phy_tx_ctl[1]),
    .phy1_mdc      (phy_mdc[1]), .phy1_mdio  (phy_mdio[1]), .phy1_reset_n (phy_reset_n[1]),
    .rgmii2_rxc    (phy_rxc[2]), .rgmii2_rxd (phy_rxd[2]), .rgmii2_rx_ctl (phy_rx_ctl[2]),
    .rgmii2_txc    (phy_txc[2]), .rgmii2_txd (phy_txd[2]), .rgmii2_tx_ctl (phy_tx_ctl[2]),
    .phy2_mdc      (phy_mdc[2]), .phy2_mdio  (phy_mdio[2]), .phy2_reset_n (phy_reset_n[2]),
    .rgmii3_rxc    (phy_rxc[3]), .rgmii3_rxd (phy_rxd[3]), .rgmii3_rx_ctl (phy_rx_ctl[3]),
    .rgmii3_txc    (phy_txc[3]), .rgmii3_txd (phy_txd[3]), .rgmii3_tx_ctl (phy_tx_ctl[3]),
    .phy3_mdc      (phy_mdc[3]), .phy3_mdio  (phy_mdio[3]), .phy3_reset_n (phy_reset_n[3]),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq),
    .usb_clkout    (usb_clkout),
    .usb_data      (usb_data),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n)
  );

  // SDRAM DEVICE
  // The model samples the pins on the controller clock, not on the shifted
  // clock pin, because its read timing assumes exactly that. The pads hold
  // CKE low through the controller reset and for the first cycle after it,
  // which the model does not support, so CKE is shown high to it until the
  // pad flops run again.
  logic pads_released;
  logic device_clk;

  // Before the first button press the flops hold their zero start values,
  // not their reset values, so the device sees its clock only from then on.
  assign device_clk = dut.clk_sdram && board_powered;

  // The pad flops take the SDRAM reset at a clock edge, so the model sees
  // the reset as the pins do, one edge after the domain reset changes.
  always_ff @(posedge dut.clk_sdram)
    pads_released <= dut.sdram_rst_n;

  sdram_model #(.MEMORY_WORDS_LOG2(18), .VERBOSE(1'b1)) sdram (
    .clk           (device_clk),
    .ctrl_rst_n    (pads_released),
    .cke           (sdram_cke || !pads_released),
    .cs_n          (sdram_cs_n),
    .ras_n         (sdram_ras_n),
    .cas_n         (sdram_cas_n),
    .we_n          (sdram_we_n),
    .ba            (sdram_ba),
    .a             (sdram_a),
    .dqm           (sdram_dqm),
    .dq_in         (sdram_dq),
    .dq_in_drive   (!dut.dq_hiz_q[0]),
    .dq_out        (device_dq),
    .dq_out_drive  (device_drives),
    .error_count   (sdram_errors),
    .write_words   (sdram_write_words),
    .read_words    (sdram_read_words),
    .unknown_reads (sdram_unknown_reads),
    .overwritten_reads (sdram_overwritten_reads),
    .refresh_count (sdram_refreshes),
    .initialized   (sdram_initialized)
  );

  assign engine_ready = dut.engine_ready;
  assign domain_rst_n = dut.domain_rst_n;

  // FIRST PACKET CALL AFTER THE BANK CLEAR
  logic waiting_for_call;
  int   cycles_since_ready;

  initial begin
    first_accept_cycles = 0;
    waiting_for_call    = 1'b0;
    cycles_since_ready  = 0;
  end

  always_ff @(posedge dut.clk_eng)
    if (!dut.engine_ready) begin
      waiting_for_call   <= 1'b1;
      cycles_since_ready <= 0;
    end else if (waiting_for_call) begin
      if (|dut.engine.port_grant[3:0]) begin
        waiting_for_call    <= 1'b0;
        first_accept_cycles <= cycles_since_ready;
      end else begin
        cycles_since_ready <= cycles_since_ready + 1;
      end
    end

  // SDRAM RESET AGAINST A RUNNING BURST
  initial begin
    reset_hit_burst   = 1'b0;
    beats_after_reset = 0;
  end

  // The contents are lost in a controller reset and the controller runs the
  // whole power-up sequence again, so the model is put back to uninitialized.
  // It would otherwise count the refreshes missed during the 200 us wait.
  always @(negedge pads_released) begin
    reset_hit_burst = sdram.burst_write && sdram.burst_left > 0;
    if (board_powered && btn_reset_n) begin
      sdram.initialized     = 1'b0;
      sdram.init_precharged = 1'b0;
      sdram.init_refreshes  = 0;
      sdram.refresh_debt    = 0;
      sdram.debt_clock      = 0;
    end
  end

  always_ff @(posedge dut.clk_sdram)
    if (!pads_released && sdram.burst_write && sdram.burst_left > 0)
      beats_after_reset <= beats_after_reset + 1;

  // FIRST HOST READ AFTER A USB RESET
  logic usb_waiting;
  int   usb_cycles;

  initial begin
    usb_resets            = 0;
    usb_first_read_cycles = -1;
    usb_waiting           = 1'b0;
    usb_cycles            = 0;
  end

  always @(negedge dut.usb_rst_n)
    if (board_powered && btn_reset_n)
      usb_resets = usb_resets + 1;

  always_ff @(posedge usb_clkout)
    if (!dut.usb_rst_n) begin
      usb_waiting <= 1'b1;
      usb_cycles  <= 0;
    end else if (usb_waiting) begin
      usb_cycles <= usb_cycles + 1;
      if (!usb_rd_n && !usb_rxf_n) begin
        usb_waiting           <= 1'b0;
        usb_first_read_cycles <= usb_cycles;
      end
    end

  // RESET RULES AT THE ENGINE PORTS
  // A request port must not take a call and a result port must not offer
  // one while the engine is in reset or its banks are still clearing.
  always_ff @(posedge dut.clk_eng) begin
    if (|(dut.req_valid & dut.req_ready) && !(dut.eng_rst_n && dut.engine_ready))
      rule_fault("request port takes a call during engine reset or clear");
    if (|dut.rsp_valid && !dut.eng_rst_n)
      rule_fault("result offered during engine reset");
    if (|(dut.host_call_valid & dut.host_call_ready) && !dut.eng_rst_n)
      rule_fault("sequencer takes a host call during engine reset");
    if (|dut.record_valid && !dut.eng_rst_n)
      rule_fault("trace record during engine reset");
  end

endmodule

// Bound to every async_fifo. Neither port may move data while its own side
// is in reset, nor once the far side has been held in reset for longer than
// its synchronizers need to see it.
module fifo_reset_rule (
  input logic write_clk,
  input logic write_rst_n,
  input logic write_valid,
  input logic write_ready,
  input logic read_clk,
  input logic read_rst_n,
  input logic read_valid,
  input logic read_ready
);

  localparam int SEEN_CYCLES = 3;

  int read_reset_age;
  int write_reset_age;

  initial begin
    read_reset_age  = 0;
    write_reset_age = 0;
  end

  // Each side takes its reset at its own clock edge, and the far side's
  // synchronizers count from there.
  logic read_reset_taken, write_reset_taken;

  initial begin
    read_reset_taken  = 1'b0;
    write_reset_taken = 1'b0;
  end

  always_ff @(posedge read_clk)
    read_reset_taken <= !read_rst_n;

  always_ff @(posedge write_clk)
    write_reset_taken <= !write_rst_n;

  always_ff @(posedge write_clk) begin
    read_reset_age <= !read_reset_taken ? 0 : (read_reset_age < 100 ? read_reset_age + 1 : read_reset_age);
    if (write_valid && write_ready && !write_rst_n)
      rule_fault($sformatf("%m: write taken during write reset"));
    if (write_valid && write_ready && read_reset_age >= SEEN_CYCLES)
      rule_fault($sformatf("%m: write taken during read reset"));
  end

  always_ff @(posedge read_clk) begin
    write_reset_age <= !write_reset_taken ? 0 : (write_reset_age < 100 ? write_reset_age + 1 : write_reset_age);
    if (read_valid && read_ready && !read_rst_n)
      rule_fault($sformatf("%m: read taken during read reset"));
    if (read_valid && read_ready && write_reset_age >= SEEN_CYCLES)
      rule_fault($sformatf("%m: read taken during write reset"));
  end

endmodule

bind async_fifo fifo_reset_rule reset_rule (
  .write_clk, .write_rst_n, .write_valid, .write_ready,
  .read_clk, .read_rst_n, .read_valid, .read_ready);
