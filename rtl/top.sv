// FPGA top level of the map engine prototype with its pins, clocks, resets and shell.
module top
  import engine_pkg::*;
#(
  parameter int TRACE_STORE_WORDS_LOG2 = 24
) (
  input  logic        clk_osc,
  input  logic        btn_reset_n,

  input  logic        rgmii0_rxc,
  input  logic [3:0]  rgmii0_rxd,
  input  logic        rgmii0_rx_ctl,
  output logic        rgmii0_txc,
  output logic [3:0]  rgmii0_txd,
  output logic        rgmii0_tx_ctl,
  output logic        phy0_mdc,
  inout  wire         phy0_mdio,
  output logic        phy0_reset_n,

  input  logic        rgmii1_rxc,
  input  logic [3:0]  rgmii1_rxd,
  input  logic        rgmii1_rx_ctl,
  output logic        rgmii1_txc,
  output logic [3:0]  rgmii1_txd,
  output logic        rgmii1_tx_ctl,
  output logic        phy1_mdc,
  inout  wire         phy1_mdio,
  output logic        phy1_reset_n,

  input  logic        rgmii2_rxc,
  input  logic [3:0]  rgmii2_rxd,
  input  logic        rgmii2_rx_ctl,
  output logic        rgmii2_txc,
  output logic [3:0]  rgmii2_txd,
  output logic        rgmii2_tx_ctl,
  output logic        phy2_mdc,
  inout  wire         phy2_mdio,
  output logic        phy2_reset_n,

  input  logic        rgmii3_rxc,
  input  logic [3:0]  rgmii3_rxd,
  input  logic        rgmii3_rx_ctl,
  output logic        rgmii3_txc,
  output logic [3:0]  rgmii3_txd,
  output logic        rgmii3_tx_ctl,
  output logic        phy3_mdc,
  inout  wire         phy3_mdio,
  output logic        phy3_reset_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // CLOCKS
  logic clk_tx;
  logic clk_sdram;
  logic clk_eng;
  logic clk_sdram_shift;
  logic clk_usb;
  logic pll_locked;
  logic [3:0] rx_clk;

  // The SDRAM clock pin lags clk_sdram by 5.75 ns, the middle of the phase
  // range in which both the commands and the read capture meet timing.
  pll_main #(.SHIFT_PS(5750)) pll (
    .clk_osc         (clk_osc),
    .clk_tx          (clk_tx),
    .clk_sdram       (clk_sdram),
    .clk_eng         (clk_eng),
    .clk_sdram_shift (clk_sdram_shift),
    .locked          (pll_locked)
  );

  assign clk_usb = usb_clkout;
  assign rx_clk  = {rgmii3_rxc, rgmii2_rxc, rgmii1_rxc, rgmii0_rxc};

  // RESETS
  // Soft-reset bits in order: engine, SDRAM, USB, transmit, receive 0 to 3.
  localparam int DOMAIN_ENG   = 0;
  localparam int DOMAIN_SDRAM = 1;
  localparam int DOMAIN_USB   = 2;
  localparam int DOMAIN_TX    = 3;
  localparam int DOMAIN_RX    = 4;

  logic       osc_rst_n;
  logic       device_rst_n;
  logic       cfg_rst_n;
  logic       eng_rst_n;
  logic       sdram_rst_n;
  logic       usb_rst_n;
  logic       tx_rst_n;
  logic [3:0] rx_rst_n;
  logic [7:0] soft_reset;
  logic [3:0] rx_clock_lost;

  reset_sync osc_reset (
    .clk         (clk_osc),
    .async_rst_n (btn_reset_n),
    .sync_rst_n  (osc_rst_n)
  );

  // The device reset is asserted whenever the PLL is out of lock, so every
  // PLL domain restarts from reset after a lock loss.
  assign device_rst_n = osc_rst_n && pll_locked;

  reset_sync cfg_reset (
    .clk         (clk_eng),
    .async_rst_n (device_rst_n),
    .sync_rst_n  (cfg_rst_n)
  );

  // DOMAIN RESETS
  // The device reset asserts each domain reset at once through the domain's
  // reset_sync. A soft reset is taken in at a clock edge of its domain, and
  // every flop that it clears is reset synchronously, so its assertion is a
  // timed path like any other.
`ifndef SYNTHESIS
  initial begin
    eng_rst_n   = 1'b0;
    sdram_rst_n = 1'b0;
    usb_rst_n   = 1'b0;
    tx_rst_n    = 1'b0;
  end
`endif

  always_ff @(posedge clk_eng or negedge cfg_rst_n)
    if (!cfg_rst_n)
      eng_rst_n <= 1'b0;
    else
      eng_rst_n <= !soft_reset[DOMAIN_ENG];

  logic sdram_device_rst_n, sdram_soft_reset;

  reset_sync sdram_reset (
    .clk         (clk_sdram),
    .async_rst_n (device_rst_n),
    .sync_rst_n  (sdram_device_rst_n)
  );

  sync_bit #(.RESET_VALUE(1'b1)) cdc_sdram_soft_reset (
    .clk(clk_sdram), .rst_n(sdram_device_rst_n), .d(soft_reset[DOMAIN_SDRAM]), .q(sdram_soft_reset));

  always_ff @(posedge clk_sdram or negedge sdram_device_rst_n)
    if (!sdram_device_rst_n)
      sdram_rst_n <= 1'b0;
    else
      sdram_rst_n <= !sdram_soft_reset;

  logic usb_device_rst_n, usb_soft_reset;

  reset_sync usb_reset (
    .clk         (clk_usb),
    .async_rst_n (device_rst_n),
    .sync_rst_n  (usb_device_rst_n)
  );

  sync_bit #(.RESET_VALUE(1'b1)) cdc_usb_soft_reset (
    .clk(clk_usb), .rst_n(usb_device_rst_n), .d(soft_reset[DOMAIN_USB]), .q(usb_soft_reset));

  always_ff @(posedge clk_usb or negedge usb_device_rst_n)
    if (!usb_device_rst_n)
      usb_rst_n <= 1'b0;
    else
      usb_rst_n <= !usb_soft_reset;

  logic tx_device_rst_n, tx_soft_reset;

  reset_sync tx_reset (
    .clk         (clk_tx),
    .async_rst_n (device_rst_n),
    .sync_rst_n  (tx_device_rst_n)
  );

  sync_bit #(.RESET_VALUE(1'b1)) cdc_tx_soft_reset (
    .clk(clk_tx), .rst_n(tx_device_rst_n), .d(soft_reset[DOMAIN_TX]), .q(tx_soft_reset));

  always_ff @(posedge clk_tx or negedge tx_device_rst_n)
    if (!tx_device_rst_n)
      tx_rst_n <= 1'b0;
    else
      tx_rst_n <= !tx_soft_reset;

  for (genvar p = 0; p < 4; p++) begin : rx_reset
    clock_monitor monitor (
      .clk_osc       (clk_osc),
      .osc_rst_n     (osc_rst_n),
      .monitored_clk (rx_clk[p]),
      .clock_lost    (rx_clock_lost[p]),
      .loss_count    ()
    );

    logic device_lost_rst_n, soft_seen, domain_rst_n;

    reset_sync sync (
      .clk         (rx_clk[p]),
      .async_rst_n (device_rst_n && !rx_clock_lost[p]),
      .sync_rst_n  (device_lost_rst_n)
    );

    sync_bit #(.RESET_VALUE(1'b1)) cdc_soft_reset (
      .clk(rx_clk[p]), .rst_n(device_lost_rst_n), .d(soft_reset[DOMAIN_RX + p]), .q(soft_seen));

`ifndef SYNTHESIS
    initial
      domain_rst_n = 1'b0;
`endif

    always_ff @(posedge rx_clk[p] or negedge device_lost_rst_n)
      if (!device_lost_rst_n)
        domain_rst_n <= 1'b0;
      else
        domain_rst_n <= !soft_seen;

    assign rx_rst_n[p] = domain_rst_n;
  end

  // REGISTER BUS
  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;

  logic        engine_sel;
  logic        engine_ack;
  logic [31:0] engine_rdata;
  logic        engine_phase;

  logic [11:0]       sequencer_sel;
  logic [11:0]       sequencer_ack;
  logic [11:0][31:0] sequencer_rdata;

  logic [3:0]       packet_sel;
  logic [3:0]       packet_ack;
  logic [3:0][31:0] packet_rdata;

  logic        trace_sel;
  logic        trace_ack;
  logic [31:0] trace_rdata;

  logic        status_sel;
  logic        status_ack;
  logic [31:0] status_rdata;

  // REQUEST PORTS
  logic [15:0]       req_valid;
  logic [15:0]       req_ready;
  call_t [15:0]      req_call;
  logic [15:0]       rsp_valid;
  logic [15:0]       rsp_ready;
  logic [15:0][2:0]  rsp_status;
  logic [15:0][63:0] rsp_value;

  // ENGINE
  logic          engine_ready;
  logic [3:0]    lane_valid;
  result_t [3:0] lane_result;

  map_engine engine (
    .clk          (clk_eng),
    .rst_n        (eng_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_call     (req_call),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_status   (rsp_status),
    .rsp_value    (rsp_value),
    .bus_req      (engine_sel),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr[9:0]),
    .bus_wdata    (bus_wdata),
    .bus_ack      (engine_ack),
    .bus_rdata    (engine_rdata),
    .bus_phase    (engine_phase),
    .ready        (engine_ready),
    .lane_valid   (lane_valid),
    .lane_result  (lane_result),
    .accept_valid (),
    .accept_event (),
    .commit_valid (),
    .commit_event ()
  );

  // WINDOW TAP
  // The trace window's copy of the four lane results is registered here,
  // beside the engine, so the lanes are not pulled towards the trace store.
  logic          tap_rst_n;
  logic [3:0]    tap_valid;
  result_t [3:0] tap_result;

  reset_stage tap_reset (.clk(clk_eng), .rst_n(eng_rst_n), .stage_rst_n(tap_rst_n));

  always_ff @(posedge clk_eng)
    if (!tap_rst_n)
      tap_valid <= '0;
    else
      tap_valid <= lane_valid;

  always_ff @(posedge clk_eng)
    tap_result <= lane_result;

  // PACKET PORTS
  logic [3:0][3:0] rgmii_rxd;
  logic [3:0]      rgmii_rx_ctl;
  logic [3:0][3:0] rgmii_txd;
  logic [3:0]      rgmii_tx_ctl;
  logic [3:0]      rgmii_tx_clk;
  logic [3:0]      phy_reset_n;
  logic [3:0]      phy_mdc;
  logic [3:0]      phy_held;
  logic [3:0]      record_valid;
  logic [3:0][95:0] record_data;

  assign rgmii_rxd    = {rgmii3_rxd, rgmii2_rxd, rgmii1_rxd, rgmii0_rxd};
  assign rgmii_rx_ctl = {rgmii3_rx_ctl, rgmii2_rx_ctl, rgmii1_rx_ctl, rgmii0_rx_ctl};

  for (genvar p = 0; p < 4; p++) begin : packet
    logic packet_eng_rst_n;

    reset_stage packet_reset (.clk(clk_eng), .rst_n(eng_rst_n), .stage_rst_n(packet_eng_rst_n));

    packet_port #(.PORT(p)) port (
      .rx_clk        (rx_clk[p]),
      .rx_rst_n      (rx_rst_n[p]),
      .clk_tx        (clk_tx),
      .tx_rst_n      (tx_rst_n),
      .clk_eng       (clk_eng),
      .eng_rst_n     (packet_eng_rst_n),
      .bridge_rst_n  (cfg_rst_n),
      .rx_clock_lost (rx_clock_lost[p]),
      .rgmii_rxd     (rgmii_rxd[p]),
      .rgmii_rx_ctl  (rgmii_rx_ctl[p]),
      .rgmii_txd     (rgmii_txd[p]),
      .rgmii_tx_ctl  (rgmii_tx_ctl[p]),
      .rgmii_tx_clk  (rgmii_tx_clk[p]),
      .phy_reset_n   (phy_reset_n[p]),
      .phy_held      (phy_held[p]),
      /* verilator lint_off PINCONNECTEMPTY */
      .mdc           (),
      /* verilator lint_on PINCONNECTEMPTY */
      .req_valid     (req_valid[p]),
      .req_ready     (req_ready[p]),
      .req_call      (req_call[p]),
      .rsp_valid     (rsp_valid[p]),
      .rsp_ready     (rsp_ready[p]),
      .rsp_status    (rsp_status[p]),
      .rsp_value     (rsp_value[p]),
      .trace_valid   (record_valid[p]),
      .trace_record  (record_data[p]),
      .bus_sel       (packet_sel[p]),
      .bus_write     (bus_write),
      .bus_addr      (bus_addr[7:0]),
      .bus_wdata     (bus_wdata),
      .bus_ack       (packet_ack[p]),
      .bus_rdata     (packet_rdata[p])
    );
  end

  assign {rgmii3_txd, rgmii2_txd, rgmii1_txd, rgmii0_txd}         = rgmii_txd;
  assign {rgmii3_tx_ctl, rgmii2_tx_ctl, rgmii1_tx_ctl, rgmii0_tx_ctl} = rgmii_tx_ctl;
  assign {rgmii3_txc, rgmii2_txc, rgmii1_txc, rgmii0_txc}         = rgmii_tx_clk;
  assign {phy3_reset_n, phy2_reset_n, phy1_reset_n, phy0_reset_n} = phy_reset_n;
  assign {phy3_mdc, phy2_mdc, phy1_mdc, phy0_mdc}                 = phy_mdc;

  // MDIO
  // The management master in the shell status block drives every MDC pin
  // and the data and enable of every MDIO pad from its own flops.
  logic [3:0] mdio_level;
  logic [3:0] mdio_out;
  logic [3:0] mdio_release;

`ifdef FPGA_MACROS
  BB mdio0_pad (.I(mdio_out[0]), .T(mdio_release[0]), .O(mdio_level[0]), .B(phy0_mdio));
  BB mdio1_pad (.I(mdio_out[1]), .T(mdio_release[1]), .O(mdio_level[1]), .B(phy1_mdio));
  BB mdio2_pad (.I(mdio_out[2]), .T(mdio_release[2]), .O(mdio_level[2]), .B(phy2_mdio));
  BB mdio3_pad (.I(mdio_out[3]), .T(mdio_release[3]), .O(mdio_level[3]), .B(phy3_mdio));
`else
  assign phy0_mdio  = mdio_release[0] ? 1'bz : mdio_out[0];
  assign phy1_mdio  = mdio_release[1] ? 1'bz : mdio_out[1];
  assign phy2_mdio  = mdio_release[2] ? 1'bz : mdio_out[2];
  assign phy3_mdio  = mdio_release[3] ? 1'bz : mdio_out[3];
  assign mdio_level = {phy3_mdio, phy2_mdio, phy1_mdio, phy0_mdio};
`endif

  // SEQUENCERS
  // Only sequencer 0 (request port 4) is built with host mode. The others
  // never take a host call, and their host outputs are not read.
  logic              host_call_valid;
  logic              host_call_ready;
  call_t             host_call;
  logic              host_result_valid;
  logic              host_result_ready;
  logic [2:0]        host_result_status;
  logic [63:0]       host_result_value;

  for (genvar i = 0; i < 12; i++) begin : sequencer
    logic        sequencer_rst_n;
    logic        call_valid;
    logic        result_ready;

    assign call_valid   = i == 0 && host_call_valid;
    assign result_ready = i == 0 && host_result_ready;

    // Read from sequencer 0 only
    /* verilator lint_off UNUSEDSIGNAL */
    logic        call_ready;
    logic        result_valid;
    logic [2:0]  result_status;
    logic [63:0] result_value;
    /* verilator lint_on UNUSEDSIGNAL */

    reset_stage sequencer_reset (.clk(clk_eng), .rst_n(eng_rst_n), .stage_rst_n(sequencer_rst_n));

    // The slice keeps the engine's ready out of the sequencer's credit and
    // output register logic.
    logic  slice_valid;
    logic  slice_ready;
    call_t slice_call;

    request_slice slice (
      .clk       (clk_eng),
      .rst_n     (sequencer_rst_n),
      .in_valid  (slice_valid),
      .in_ready  (slice_ready),
      .in_call   (slice_call),
      .out_valid (req_valid[4 + i]),
      .out_ready (req_ready[4 + i]),
      .out_call  (req_call[4 + i])
    );

    port_sequencer #(.INDEX(i), .HOST_CALLS(i == 0)) seq (
      .clk_eng            (clk_eng),
      .eng_rst_n          (sequencer_rst_n),
      .req_valid          (slice_valid),
      .req_ready          (slice_ready),
      .req_call           (slice_call),
      .rsp_valid          (rsp_valid[4 + i]),
      .rsp_ready          (rsp_ready[4 + i]),
      .rsp_status         (rsp_status[4 + i]),
      .rsp_value          (rsp_value[4 + i]),
      .bus_sel            (sequencer_sel[i]),
      .bus_write          (bus_write),
      .bus_addr           (bus_addr[7:0]),
      .bus_wdata          (bus_wdata),
      .bus_ack            (sequencer_ack[i]),
      .bus_rdata          (sequencer_rdata[i]),
      .host_call_valid    (call_valid),
      .host_call_ready    (call_ready),
      .host_call          (host_call),
      .host_result_valid  (result_valid),
      .host_result_ready  (result_ready),
      .host_result_status (result_status),
      .host_result_value  (result_value)
    );
  end

  assign host_call_ready    = sequencer[0].call_ready;
  assign host_result_valid  = sequencer[0].result_valid;
  assign host_result_status = sequencer[0].result_status;
  assign host_result_value  = sequencer[0].result_value;

  // HOST BRIDGE
  // Every FT232H pin has its flops in the I/O cell, inside the bridge. The
  // data buffers and the input delays are here, so that the bridge can also
  // be placed out of context.
  logic [7:0]  usb_data_in;
  logic [7:0]  usb_data_out;
  logic [7:0]  usb_data_hiz;
  logic        usb_rxf_in;
  logic        usb_txe_in;
  logic        readout_valid;
  logic        readout_ready;
  logic [31:0] readout_data;

`ifdef FPGA_MACROS

  // Each input passes the I/O cell's delay line ahead of its flop. The
  // 127 taps (about 3.2 ns) give the hold margin that the FT232H budget
  // derives for a flop clocked through the primary clock network.
  localparam int USB_INPUT_DELAY_TAPS = 127;

  for (genvar i = 0; i < 8; i++) begin : usb_data_pad
    logic pad_in;

    BB     pad   (.I(usb_data_out[i]), .T(usb_data_hiz[i]), .O(pad_in), .B(usb_data[i]));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_INPUT_DELAY_TAPS)) delay (.A(pad_in), .Z(usb_data_in[i]));
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_INPUT_DELAY_TAPS)) usb_rxf_delay (.A(usb_rxf_n), .Z(usb_rxf_in));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_INPUT_DELAY_TAPS)) usb_txe_delay (.A(usb_txe_n), .Z(usb_txe_in));

`else

  for (genvar i = 0; i < 8; i++) begin : usb_data_pad
    assign usb_data[i] = usb_data_hiz[i] ? 1'bz : usb_data_out[i];
  end

  assign usb_data_in = usb_data;
  assign usb_rxf_in  = usb_rxf_n;
  assign usb_txe_in  = usb_txe_n;

`endif

  logic bridge_eng_rst_n;

  reset_stage bridge_reset (.clk(clk_eng), .rst_n(eng_rst_n), .stage_rst_n(bridge_eng_rst_n));

  host_bridge bridge (
    .clk_usb            (clk_usb),
    .usb_rst_n          (usb_rst_n),
    .clk_eng            (clk_eng),
    .eng_rst_n          (bridge_eng_rst_n),
    .eng_state_rst_n    (eng_rst_n),
    .usb_data_in        (usb_data_in),
    .usb_data_out       (usb_data_out),
    .usb_data_hiz       (usb_data_hiz),
    .usb_rxf_n          (usb_rxf_in),
    .usb_txe_n          (usb_txe_in),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .usb_siwu_n         (usb_siwu_n),
    .bus_req            (bus_req),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .engine_sel         (engine_sel),
    .engine_ack         (engine_ack),
    .engine_rdata       (engine_rdata),
    .engine_phase       (engine_phase),
    .sequencer_sel      (sequencer_sel),
    .sequencer_ack      (sequencer_ack),
    .sequencer_rdata    (sequencer_rdata),
    .packet_sel         (packet_sel),
    .packet_ack         (packet_ack),
    .packet_rdata       (packet_rdata),
    .trace_sel          (trace_sel),
    .trace_ack          (trace_ack),
    .trace_rdata        (trace_rdata),
    .status_sel         (status_sel),
    .status_ack         (status_ack),
    .status_rdata       (status_rdata),
    .host_call_valid    (host_call_valid),
    .host_call_ready    (host_call_ready),
    .host_call          (host_call),
    .host_result_valid  (host_result_valid),
    .host_result_ready  (host_result_ready),
    .host_result_status (host_result_status),
    .host_result_value  (host_result_value),
    .readout_valid      (readout_valid),
    .readout_ready      (readout_ready),
    .readout_data       (readout_data)
  );

  // TRACE STORE
  logic        sdram_cke_d;
  logic        sdram_cs_n_d;
  logic        sdram_ras_n_d;
  logic        sdram_cas_n_d;
  logic        sdram_we_n_d;
  logic [1:0]  sdram_ba_d;
  logic [12:0] sdram_a_d;
  logic [3:0]  sdram_dqm_d;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic [31:0] sdram_dq_in;

  logic trace_eng_rst_n;

  reset_stage trace_reset (.clk(clk_eng), .rst_n(eng_rst_n), .stage_rst_n(trace_eng_rst_n));

  trace_store #(.STORE_WORDS_LOG2(TRACE_STORE_WORDS_LOG2)) trace (
    .clk_eng       (clk_eng),
    .eng_device_rst_n(cfg_rst_n),
    .eng_rst_n     (trace_eng_rst_n),
    .clk_sdram     (clk_sdram),
    .sdram_device_rst_n(sdram_device_rst_n),
    .sdram_rst_n   (sdram_rst_n),
    .clk_usb       (clk_usb),
    .usb_rst_n     (usb_rst_n),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .lane_valid    (tap_valid),
    .lane_result   (tap_result),
    .bus_sel       (trace_sel),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr[7:0]),
    .bus_wdata     (bus_wdata),
    .bus_ack       (trace_ack),
    .bus_rdata     (trace_rdata),
    .readout_valid (readout_valid),
    .readout_ready (readout_ready),
    .readout_data  (readout_data),
    .sdram_cke     (sdram_cke_d),
    .sdram_cs_n    (sdram_cs_n_d),
    .sdram_ras_n   (sdram_ras_n_d),
    .sdram_cas_n   (sdram_cas_n_d),
    .sdram_we_n    (sdram_we_n_d),
    .sdram_ba      (sdram_ba_d),
    .sdram_a       (sdram_a_d),
    .sdram_dqm     (sdram_dqm_d),
    .sdram_dq_out  (sdram_dq_out),
    .sdram_dq_oe   (sdram_dq_oe),
    .sdram_dq_in   (sdram_dq_in)
  );

  // SDRAM PADS
  // Every SDRAM pin except the clock has its flops in the I/O cell, all on
  // clk_sdram. The commands, DQM and the bus release are preset by the SDRAM
  // reset, so the device sees deselect, masked data and a released bus while
  // the domain is held.
  logic pad_reset;
  assign pad_reset = !sdram_rst_n;

  logic [31:0] dq_out_q;
  logic [31:0] dq_hiz_q;

`ifdef FPGA_MACROS

  // The I/O cell flops are instantiated as IFS1P3IX, OFS1P3IX and OFS1P3JX,
  // whose syn_useioff attribute makes nextpnr pack each into the PIO's own
  // IOLOGIC. Inferred flops would stay in the fabric.
  OFS1P3IX cke_reg (.SCLK(clk_sdram), .SP(1'b1), .CD(pad_reset), .D(sdram_cke_d), .Q(sdram_cke));
  OFS1P3JX cs_reg  (.SCLK(clk_sdram), .SP(1'b1), .PD(pad_reset), .D(sdram_cs_n_d), .Q(sdram_cs_n));
  OFS1P3JX ras_reg (.SCLK(clk_sdram), .SP(1'b1), .PD(pad_reset), .D(sdram_ras_n_d), .Q(sdram_ras_n));
  OFS1P3JX cas_reg (.SCLK(clk_sdram), .SP(1'b1), .PD(pad_reset), .D(sdram_cas_n_d), .Q(sdram_cas_n));
  OFS1P3JX we_reg  (.SCLK(clk_sdram), .SP(1'b1), .PD(pad_reset), .D(sdram_we_n_d), .Q(sdram_we_n));

  for (genvar i = 0; i < 2; i++) begin : ba_pad
    OFS1P3IX out_reg (.SCLK(clk_sdram), .SP(1'b1), .CD(pad_reset), .D(sdram_ba_d[i]), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : a_pad
    OFS1P3IX out_reg (.SCLK(clk_sdram), .SP(1'b1), .CD(pad_reset), .D(sdram_a_d[i]), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : dqm_pad
    OFS1P3JX out_reg (.SCLK(clk_sdram), .SP(1'b1), .PD(pad_reset), .D(sdram_dqm_d[i]), .Q(sdram_dqm[i]));
  end

  for (genvar i = 0; i < 32; i++) begin : dq_pad
    logic pad_in;

    OFS1P3IX out_reg (.SCLK(clk_sdram), .SP(1'b1), .CD(pad_reset), .D(sdram_dq_out[i]), .Q(dq_out_q[i]));
    OFS1P3JX hiz_reg (.SCLK(clk_sdram), .SP(1'b1), .PD(pad_reset), .D(!sdram_dq_oe), .Q(dq_hiz_q[i]));
    BB       pad     (.I(dq_out_q[i]), .T(dq_hiz_q[i]), .O(pad_in), .B(sdram_dq[i]));
    IFS1P3IX in_reg  (.SCLK(clk_sdram), .SP(1'b1), .CD(pad_reset), .D(pad_in), .Q(sdram_dq_in[i]));
  end

  // The clock pin is driven through an ODDRX1F so that its delay matches the
  // other pins' output paths.
  ODDRX1F clock_pad (.SCLK(clk_sdram_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

`else

  always_ff @(posedge clk_sdram)
    if (pad_reset) begin
      sdram_cke   <= 1'b0;
      sdram_cs_n  <= 1'b1;
      sdram_ras_n <= 1'b1;
      sdram_cas_n <= 1'b1;
      sdram_we_n  <= 1'b1;
      sdram_ba    <= '0;
      sdram_a     <= '0;
      sdram_dqm   <= '1;
      dq_out_q    <= '0;
      dq_hiz_q    <= '1;
      sdram_dq_in <= '0;
    end else begin
      sdram_cke   <= sdram_cke_d;
      sdram_cs_n  <= sdram_cs_n_d;
      sdram_ras_n <= sdram_ras_n_d;
      sdram_cas_n <= sdram_cas_n_d;
      sdram_we_n  <= sdram_we_n_d;
      sdram_ba    <= sdram_ba_d;
      sdram_a     <= sdram_a_d;
      sdram_dqm   <= sdram_dqm_d;
      dq_out_q    <= sdram_dq_out;
      dq_hiz_q    <= {32{!sdram_dq_oe}};
      sdram_dq_in <= sdram_dq;
    end

  for (genvar i = 0; i < 32; i++) begin : dq_pad
    assign sdram_dq[i] = dq_hiz_q[i] ? 1'bz : dq_out_q[i];
  end

  assign sdram_clk = clk_sdram_shift;

`endif

  // SHELL STATUS
  logic [7:0] domain_rst_n;
  assign domain_rst_n = {rx_rst_n, tx_rst_n, usb_rst_n, sdram_rst_n, eng_rst_n};

  shell_status status (
    .clk_eng       (clk_eng),
    .cfg_rst_n     (cfg_rst_n),
    .bus_sel       (status_sel),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr[7:0]),
    .bus_wdata     (bus_wdata),
    .bus_ack       (status_ack),
    .bus_rdata     (status_rdata),
    .pll_locked    (pll_locked),
    .engine_ready  (engine_ready),
    .rx_clock_lost (rx_clock_lost),
    .domain_rst_n  (domain_rst_n),
    .mdio_level    (mdio_level),
    .phy_held      (phy_held),
    .mdc           (phy_mdc),
    .mdio_out      (mdio_out),
    .mdio_release  (mdio_release),
    .soft_reset    (soft_reset)
  );

endmodule
