// The four RGMII ports' receive MACs and transmit DDR cells at the image's sites, for the RGMII budget check.
module rgmii_top (
  input  logic       clk_osc,
  input  logic       rgmii0_rxc,
  input  logic [3:0] rgmii0_rxd,
  input  logic       rgmii0_rx_ctl,
  output logic       rgmii0_txc,
  output logic [3:0] rgmii0_txd,
  output logic       rgmii0_tx_ctl,
  input  logic       rgmii1_rxc,
  input  logic [3:0] rgmii1_rxd,
  input  logic       rgmii1_rx_ctl,
  output logic       rgmii1_txc,
  output logic [3:0] rgmii1_txd,
  output logic       rgmii1_tx_ctl,
  input  logic       rgmii2_rxc,
  input  logic [3:0] rgmii2_rxd,
  input  logic       rgmii2_rx_ctl,
  output logic       rgmii2_txc,
  output logic [3:0] rgmii2_txd,
  output logic       rgmii2_tx_ctl,
  input  logic       rgmii3_rxc,
  input  logic [3:0] rgmii3_rxd,
  input  logic       rgmii3_rx_ctl,
  output logic       rgmii3_txc,
  output logic [3:0] rgmii3_txd,
  output logic       rgmii3_tx_ctl
);

  // CLOCKS
  logic       clk_tx;
  logic [3:0] rx_clk;

  pll_main pll (
    .clk_osc(clk_osc), .clk_tx(clk_tx), .clk_sdram(), .clk_eng(), .clk_sdram_shift(), .locked());

  assign rx_clk = {rgmii3_rxc, rgmii2_rxc, rgmii1_rxc, rgmii0_rxc};

  // PINS BY PORT
  logic [3:0][4:0] rx_pin;
  logic [3:0][5:0] tx_pin;

  assign rx_pin = {{rgmii3_rx_ctl, rgmii3_rxd}, {rgmii2_rx_ctl, rgmii2_rxd},
                   {rgmii1_rx_ctl, rgmii1_rxd}, {rgmii0_rx_ctl, rgmii0_rxd}};
  assign {rgmii3_txc, rgmii3_tx_ctl, rgmii3_txd} = tx_pin[3];
  assign {rgmii2_txc, rgmii2_tx_ctl, rgmii2_txd} = tx_pin[2];
  assign {rgmii1_txc, rgmii1_tx_ctl, rgmii1_txd} = tx_pin[1];
  assign {rgmii0_txc, rgmii0_tx_ctl, rgmii0_txd} = tx_pin[0];

  // PORTS
  // PLANT_RGMII 2 clocks port 2's receive MAC from port 3's RXC, and 3 drives
  // port 0's TXD1 from a fabric flop. The step count is planted in a copy of
  // rgmii_rx.
`ifdef PLANT_RGMII
  localparam int PLANT = `PLANT_RGMII;
`else
  localparam int PLANT = 0;
`endif

  for (genvar p = 0; p < 4; p++) begin : port
    logic       byte_valid;
    logic [7:0] byte_data;
    logic       frame_end;
    logic [9:0] tx_word;

    rgmii_rx mac_rx (
      .rx_clk(rx_clk[(PLANT == 2 && p == 2) ? 3 : p]), .rx_rst_n(1'b1), .rx_hold(1'b0), .rx_device_rst_n(1'b1),
      .rgmii_rxd(rx_pin[p][3:0]), .rgmii_rx_ctl(rx_pin[p][4]), .byte_valid, .byte_data, .frame_end,
      .frame_error(), .fcs_good(), .frame_length(), .frame_start());

    always_ff @(posedge clk_tx)
      tx_word <= {byte_data, frame_end, byte_valid};

    for (genvar i = 0; i < 5; i++) begin : launch
      if (PLANT == 3 && p == 0 && i == 1) begin : fabric
        always_ff @(posedge clk_tx)
          tx_pin[p][i] <= tx_word[i];
      end else begin : output_cell
        ODDRX1F oddr (.SCLK(clk_tx), .RST(1'b0), .D0(tx_word[i]), .D1(tx_word[5 + i]), .Q(tx_pin[p][i]));
      end
    end

    ODDRX1F clock_oddr (.SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(tx_pin[p][5]));
  end

endmodule
