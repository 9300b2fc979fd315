// FT232H pins and a PHY reset with their flops in the I/O cells, looped back, for the pad checks.
module pads_top (
  input  logic       usb_clkout,
  input  logic       clk_eng,
  input  logic       button_n,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,
  output logic       phy0_reset_n
);

  // RESETS
  logic usb_rst_n;
  logic eng_rst_n;

  reset_sync usb_reset (.clk(usb_clkout), .async_rst_n(button_n), .sync_rst_n(usb_rst_n));
  reset_sync eng_reset (.clk(clk_eng), .async_rst_n(button_n), .sync_rst_n(eng_rst_n));

  // FT232H PADS
  // PLANT_PADS takes TXE# past its delay line and the PHY reset out of its I/O cell.
  logic [7:0] data_in;
  logic [7:0] data_out;
  logic [7:0] data_hiz;
  logic       rxf_in;
  logic       txe_in;

  for (genvar i = 0; i < 8; i++) begin : data_pad
    logic pad_in;

    BB     pad   (.I(data_out[i]), .T(data_hiz[i]), .O(pad_in), .B(usb_data[i]));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)) delay (.A(pad_in), .Z(data_in[i]));
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)) rxf_delay (.A(usb_rxf_n), .Z(rxf_in));
`ifdef PLANT_PADS
  assign txe_in = usb_txe_n;
`else
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)) txe_delay (.A(usb_txe_n), .Z(txe_in));
`endif

  // LOOPBACK
  logic       rx_valid;
  logic       rx_ready;
  logic [7:0] rx_data;

  host_ft245 pins (
    .clk_usb(usb_clkout), .usb_rst_n,
    .usb_data_in(data_in), .usb_data_out(data_out), .usb_data_hiz(data_hiz),
    .usb_rxf_n(rxf_in), .usb_txe_n(txe_in), .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .rx_valid, .rx_ready, .rx_data,
    .tx_valid(rx_valid), .tx_ready(rx_ready), .tx_data(rx_data ^ 8'h5A), .tx_flush(rx_data == 8'd0)
  );

  // PHY RESET
`ifdef PLANT_PADS
  always_ff @(posedge clk_eng or negedge eng_rst_n)
    if (!eng_rst_n)
      phy0_reset_n <= 1'b0;
    else
      phy0_reset_n <= 1'b1;
`else
  logic phy_reset_clear;

  assign phy_reset_clear = !eng_rst_n;

  OFS1P3DX phy_reset_reg (.SCLK(clk_eng), .SP(1'b1), .CD(phy_reset_clear), .D(1'b1), .Q(phy0_reset_n));
`endif

endmodule
