// Board around the synthesized top-level netlist, connected at the pins only.
`timescale 1ns/1ps
import "DPI-C" function void rule_fault(input string message);

module netlist_harness (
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic            usb_reset_force,   // the simulation server's pulse, not used on the netlist
  /* verilator lint_on UNUSEDSIGNAL */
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
  output int              sdram_refreshes,
  output logic            sdram_initialized,

  // NOT VISIBLE AT THE PINS
  output logic            engine_ready,
  output logic [7:0]      domain_rst_n,
  output int              usb_resets
);

  // The smoke test reads the engine status over the host link and never
  // holds a sender for a receive reset, so these two stay constant.
  assign engine_ready = 1'b0;
  assign domain_rst_n = 8'hFF;

  // PADS
  wire  [7:0]  usb_data;
  wire  [31:0] sdram_dq;
  wire  [3:0]  phy_mdio;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;

  // FT232H PINS
  // The chip drives D while OE# is low. Whether the FPGA drives is only seen
  // while the chip does not, so a clash under OE# low goes unflagged here.
  assign usb_data        = usb_oe_n ? 8'hzz : usb_chip_data;
  assign usb_bus         = usb_data;
  assign usb_fpga_drives = usb_oe_n && usb_data[0] !== 1'bz;

  // MDIO LINES
  // The PHY models pull low or release, and each line has its pull-up.
  for (genvar p = 0; p < 4; p++) begin : mdio_line
    assign phy_mdio[p] = phy_mdio_pull_low[p] ? 1'b0 : 1'bz;
    pullup (phy_mdio[p]);
  end
  assign phy_mdio_level = phy_mdio;

  top dut (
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
  // The model runs on the clock pin, 5.75 ns after the controller's edge, so
  // it sees each command in the cycle it was sent rather than one edge later
  // as in the RTL run, where it runs on the controller clock. Its read data is
  // delayed by 9.25 ns to the middle of the controller cycle after, which puts
  // every beat on the same controller edge as in the RTL run.
  localparam realtime READ_DELAY = 9.25;

  logic        device_clk;
  logic [31:0] device_dq, device_dq_pin;
  logic        device_drives, device_drives_pin;
  logic        controller_drives;
  logic        cke_risen;
  int          cke_falls;

  assign device_clk = sdram_clk && board_powered;

  initial begin
    device_dq_pin     = '0;
    device_drives_pin = 1'b0;
    cke_risen         = 1'b0;
    cke_falls         = 0;
  end

  always @(device_dq)     device_dq_pin     <= #(READ_DELAY) device_dq;
  always @(device_drives) device_drives_pin <= #(READ_DELAY) device_drives;

  assign sdram_dq = device_drives_pin ? device_dq_pin : 32'hzzzz_zzzz;

  // The controller's drive is seen only while the device is off the bus.
  assign controller_drives = !device_drives_pin && sdram_dq[0] !== 1'bz;

  // The pads hold CKE low through the controller reset and for one cycle
  // after it, and the controller never lowers it while running. A low CKE
  // therefore stands for the controller reset, which the model must see,
  // and a fall after the first rise is a fault of its own.
  always @(posedge device_clk) begin
    if (sdram_cke)
      cke_risen <= 1'b1;
    if (cke_risen && !sdram_cke) begin
      cke_falls <= cke_falls + 1;
      if (cke_falls == 0)
        rule_fault("SDRAM CKE fell after the controller left reset");
    end
  end

  sdram_model #(.MEMORY_WORDS_LOG2(18), .VERBOSE(1'b1)) sdram (
    .clk           (device_clk),
    .ctrl_rst_n    (sdram_cke),
    .cke           (1'b1),
    .cs_n          (sdram_cs_n),
    .ras_n         (sdram_ras_n),
    .cas_n         (sdram_cas_n),
    .we_n          (sdram_we_n),
    .ba            (sdram_ba),
    .a             (sdram_a),
    .dqm           (sdram_dqm),
    .dq_in         (sdram_dq),
    .dq_in_drive   (controller_drives),
    .dq_out        (device_dq),
    .dq_out_drive  (device_drives),
    .error_count   (sdram_errors),
    .write_words   (sdram_write_words),
    .read_words    (sdram_read_words),
    .unknown_reads (sdram_unknown_reads),
    .refresh_count (sdram_refreshes),
    .initialized   (sdram_initialized)
  );

  // USB RESETS
  // Only the button resets the USB side of the netlist, so its presses stand
  // in for the resets that the chip model counts.
  initial usb_resets = 0;

  always @(negedge btn_reset_n)
    usb_resets = usb_resets + 1;

endmodule
