// Four-state run of the top level: no control output may be unknown once its domain is out of reset.
`timescale 1ns/1ps
module xcheck_tb;

  // BOARD
  logic        clk_osc = 1'b0;
  logic        btn_reset_n = 1'b0;
  logic [3:0]  rxc = 4'b0;
  logic [3:0]  rxd [4];
  logic [3:0]  rx_ctl = 4'b0;
  wire  [3:0]  txc, tx_ctl, mdc, mdio, phy_reset_n;
  wire  [3:0]  txd [4];
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire  [7:0]  usb_data;
  wire         usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  chip_data;
  logic [31:0] device_dq;
  logic        device_drives;

  initial for (int p = 0; p < 4; p++) rxd[p] = 4'd0;

  always #20.0008 clk_osc = !clk_osc;
  always #4.0003 rxc[0] = !rxc[0];
  always #3.9998 rxc[1] = !rxc[1];
  always #4.0001 rxc[2] = !rxc[2];
  always #3.9996 rxc[3] = !rxc[3];

  assign usb_data = usb_oe_n ? 8'hzz : chip_data;
  assign sdram_dq = device_drives ? device_dq : 32'hzzzz_zzzz;

  top dut (
    .clk_osc, .btn_reset_n,
    .rgmii0_rxc(rxc[0]), .rgmii0_rxd(rxd[0]), .rgmii0_rx_ctl(rx_ctl[0]), .rgmii0_txc(txc[0]), .rgmii0_txd(txd[0]),
    .rgmii0_tx_ctl(tx_ctl[0]), .phy0_mdc(mdc[0]), .phy0_mdio(mdio[0]), .phy0_reset_n(phy_reset_n[0]),
    .rgmii1_rxc(rxc[1]), .rgmii1_rxd(rxd[1]), .rgmii1_rx_ctl(rx_ctl[1]), .rgmii1_txc(txc[1]), .rgmii1_txd(txd[1]),
    .rgmii1_tx_ctl(tx_ctl[1]), .phy1_mdc(mdc[1]), .phy1_mdio(mdio[1]), .phy1_reset_n(phy_reset_n[1]),
    .rgmii2_rxc(rxc[2]), .rgmii2_rxd(rxd[2]), .rgmii2_rx_ctl(rx_ctl[2]), .rgmii2_txc(txc[2]), .rgmii2_txd(txd[2]),
    .rgmii2_tx_ctl(tx_ctl[2]), .phy2_mdc(mdc[2]), .phy2_mdio(mdio[2]), .phy2_reset_n(phy_reset_n[2]),
    .rgmii3_rxc(rxc[3]), .rgmii3_rxd(rxd[3]), .rgmii3_rx_ctl(rx_ctl[3]), .rgmii3_txc(txc[3]), .rgmii3_txd(txd[3]),
    .rgmii3_tx_ctl(tx_ctl[3]), .phy3_mdc(mdc[3]), .phy3_mdio(mdio[3]), .phy3_reset_n(phy_reset_n[3]),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq,
    .usb_clkout, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  ft232h_model #(.VERBOSE(1'b1)) chip (
    .clkout(usb_clkout), .data_to_fpga(chip_data), .data_from_fpga(usb_data), .fpga_drives(!dut.usb_data_hiz[0]),
    .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n),
    .error_count(), .siwu_pulses(), .refused_writes());

  // The pads hold CKE low in reset, which the model does not support.
  sdram_model #(.VERBOSE(1'b0)) sdram (
    .clk(dut.clk_sdram), .ctrl_rst_n(dut.sdram_rst_n), .cke(1'b1), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq_in(sdram_dq),
    .dq_in_drive(!dut.dq_hiz_q[0]), .dq_out(device_dq), .dq_out_drive(device_drives),
    .error_count(), .write_words(), .read_words(), .unknown_reads(), .refresh_count(), .initialized());

  // FRAME SENDER
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'd0);
    return crc;
  endfunction

  task automatic send_frame(input int port, input logic [7:0] seed);
    logic [7:0]  bytes [72];
    logic [31:0] crc;
    for (int i = 0; i < 72; i++) bytes[i] = 8'd0;
    for (int i = 0; i < 7; i++) bytes[i] = 8'h55;
    bytes[7] = 8'hD5;
    bytes[8 + 0] = 8'h02;
    bytes[8 + 12] = 8'h08;                        // IPv4
    bytes[8 + 14] = 8'h45;
    bytes[8 + 17] = 8'd46;
    bytes[8 + 22] = 8'd64;
    bytes[8 + 23] = 8'd17;                        // UDP
    bytes[8 + 26] = 8'd10;
    bytes[8 + 29] = seed;
    bytes[8 + 30] = 8'd192;
    bytes[8 + 31] = 8'd168;
    bytes[8 + 35] = 8'd53;
    bytes[8 + 37] = seed;
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < 68; i++) crc = crc_step(crc, bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) bytes[68 + i] = crc[8*i +: 8];
    // Each nibble changes 2 ns after an edge, as a PHY that adds the clock
    // delay would drive it, so no change races the capturing edge.
    for (int i = 0; i < 72; i++) begin
      @(negedge rxc[port]);
      #2 rxd[port] = bytes[i][3:0];
      rx_ctl[port] = 1'b1;
      @(posedge rxc[port]);
      #2 rxd[port] = bytes[i][7:4];
    end
    @(negedge rxc[port]);
    #2 rx_ctl[port] = 1'b0;
    rxd[port] = 4'd0;
    repeat (12) @(negedge rxc[port]);
  endtask

  // HOST COMMAND
  task automatic host_frame(input logic [7:0] code, input logic [7:0] payload [], input int length);
    logic [7:0] crc;
    logic [7:0] header [4];
    header[0] = code; header[1] = 8'h21; header[2] = 8'(length); header[3] = 8'd0;
    crc = 8'd0;
    chip.host_send(8'hA5);
    for (int i = 0; i < 4; i++) begin
      chip.host_send(header[i]);
      crc = host_pkg::crc8_step(crc, header[i]);
    end
    for (int i = 0; i < length; i++) begin
      chip.host_send(payload[i]);
      crc = host_pkg::crc8_step(crc, payload[i]);
    end
    chip.host_send(crc);
  endtask

  // HOST RESPONSE
  logic [7:0] response [72];
  int         failures = 0;

  // Icarus 13 crashes when a task that waits writes an element of a module
  // array through an output argument, so each byte goes through a local first.
  task automatic take_byte(output logic [7:0] value);
    while (chip.host_available() == 0)
      @(posedge usb_clkout);
    chip.host_receive(value);
  endtask

  // Sync, code, tag and length, then the payload and its check byte.
  task automatic take_response();
    logic [7:0] value;
    int         length;
    for (int i = 0; i < 5; i++) begin
      take_byte(value);
      response[i] = value;
    end
    length = (response[3] > 8'd66) ? 66 : int'(response[3]);
    for (int i = 0; i <= length; i++) begin
      take_byte(value);
      response[5 + i] = value;
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] payload [];
    payload = new[6];
    payload[0] = address[7:0]; payload[1] = address[15:8];
    for (int i = 0; i < 4; i++) payload[2 + i] = data[8*i +: 8];
    host_frame(host_pkg::CMD_REG_WRITE, payload, 6);
    take_response();
    if (response[1] !== 8'h81) begin
      $display("FAIL top-xcheck: write of %h answered with code %h", address, response[1]);
      failures++;
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] payload [];
    payload = new[2];
    payload[0] = address[7:0]; payload[1] = address[15:8];
    host_frame(host_pkg::CMD_REG_READ, payload, 2);
    take_response();
    if (response[1] !== 8'h82) begin
      $display("FAIL top-xcheck: read of %h answered with code %h", address, response[1]);
      failures++;
    end
    data = {response[8], response[7], response[6], response[5]};
  endtask

  // UNKNOWN CHECKS
  int unknowns = 0;
  logic checking = 1'b0;

  task automatic check_known(input string name, input logic [511:0] value, input int width);
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i])) begin
        if (unknowns < 20)
          $display("%t unknown: %s bit %0d", $time, name, i);
        unknowns++;
        return;
      end
  endtask

  always @(posedge dut.clk_eng) if (checking) begin
    check_known("req_valid", dut.req_valid, 16);
    check_known("req_ready", dut.req_ready, 16);
    check_known("rsp_valid", dut.rsp_valid, 16);
    check_known("rsp_ready", dut.rsp_ready, 16);
    check_known("host_call_valid", dut.host_call_valid, 1);
    check_known("host_call_ready", dut.host_call_ready, 1);
    check_known("host_result_valid", dut.host_result_valid, 1);
    check_known("host_result_ready", dut.host_result_ready, 1);
    check_known("record_valid", dut.record_valid, 4);
    check_known("lane_valid", dut.lane_valid, 4);
    check_known("engine_ready", dut.engine_ready, 1);
    check_known("bus_req", dut.bus_req, 1);
    check_known("bus acks", {dut.engine_ack, dut.sequencer_ack, dut.packet_ack, dut.trace_ack, dut.status_ack}, 19);
    check_known("selects", {dut.engine_sel, dut.sequencer_sel, dut.packet_sel, dut.trace_sel, dut.status_sel}, 19);
    check_known("soft_reset", dut.soft_reset, 8);
    check_known("domain resets", dut.domain_rst_n, 8);
  end

  always @(posedge dut.clk_sdram) if (checking) begin
    check_known("SDRAM commands", {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm}, 9);
    if (!sdram_cs_n)
      check_known("SDRAM address", {sdram_ba, sdram_a}, 15);
    check_known("SDRAM bus release", dut.dq_hiz_q, 32);
    if (!dut.dq_hiz_q[0])
      check_known("SDRAM data", sdram_dq, 32);
    check_known("readout valid", dut.readout_valid, 1);
  end

  always @(posedge usb_clkout) if (checking) begin
    check_known("USB strobes", {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, dut.usb_data_hiz}, 12);
    if (!dut.usb_data_hiz[0])
      check_known("USB data", usb_data, 8);
    check_known("readout ready", dut.readout_ready, 1);
  end

  always @(posedge dut.clk_tx) if (checking) begin
    check_known("RGMII transmit", {txc, tx_ctl, txd[0], txd[1], txd[2], txd[3]}, 24);
    check_known("PHY pins", {mdc, phy_reset_n}, 8);
  end

  // RUN
  // Map 5 is an array map of 64 words at bank word 672. The packet ports call
  // map 0, so the fetch-add below is the only call to it.
  localparam logic [31:0] ARRAY_DESCRIPTOR = 32'h02A0_0202;

  logic [7:0]  echo [];
  logic [7:0]  call [];
  logic [31:0] status;

  initial begin
    #1000 btn_reset_n = 1'b1;

    wait (dut.engine_ready === 1'b1);
    #2000;
    checking = 1'b1;
    $display("%t checks on, every domain but the receive sides out of reset", $time);

    echo = new[4];
    echo[0] = 8'hC3; echo[1] = 8'h3C; echo[2] = 8'h5A; echo[3] = 8'hA5;
    host_frame(host_pkg::CMD_ECHO, echo, 4);
    take_response();
    if (response[0] !== 8'h5A || response[1] !== 8'h80 || response[5] !== 8'hC3 || response[8] !== 8'hA5) begin
      $display("FAIL top-xcheck: echo over the host link came back wrong");
      failures++;
    end

    // descriptor and host mode
    register_write(16'h0054, ARRAY_DESCRIPTOR);
    register_write(16'h1004, 32'h0000_0100);
    status = '0;
    for (int poll = 0; poll < 20 && status[2] !== 1'b1; poll++)
      register_read(16'h1008, status);
    if (status[2] !== 1'b1) begin
      $display("FAIL top-xcheck: sequencer 0 does not enter host mode");
      failures++;
    end

    wait (dut.domain_rst_n === 8'hFF);
    $display("%t receive sides out of reset", $time);
    fork
      for (int k = 0; k < 3; k++) send_frame(0, 8'(k));
      for (int k = 0; k < 3; k++) send_frame(1, 8'(k + 10));
      for (int k = 0; k < 3; k++) send_frame(2, 8'(k + 20));
      for (int k = 0; k < 3; k++) send_frame(3, 8'(k + 30));
    join
    #5000;

    // one call to map 5, a fetch-add of 5 at index 3
    call = new[34];
    for (int i = 0; i < 34; i++) call[i] = 8'd0;
    call[0] = 8'd4;
    call[1] = {4'd5, engine_pkg::OP_FETCH_ADD};
    call[2] = 8'd3;
    call[18] = 8'd5;
    host_frame(host_pkg::CMD_HOST_CALL, call, 34);
    take_response();
    if (response[1] !== 8'h83 || response[5] !== {5'd0, engine_pkg::ST_OK}
        || {response[13], response[12], response[11], response[10], response[9], response[8], response[7],
            response[6]} !== 64'd0) begin
      $display("FAIL top-xcheck: fetch-add on map 5 answered code %h status %h", response[1], response[5]);
      failures++;
    end
    $display("%t call to map 5 answered", $time);

    if (dut.packet[0].port.counter_ram[0] !== 32'd3) begin
      $display("FAIL top-xcheck: port 0 counted %0d good frames, expected 3", dut.packet[0].port.counter_ram[0]);
      failures++;
    end

    if (unknowns == 0 && failures == 0)
      $display("PASS top-xcheck");
    else
      $display("FAIL top-xcheck: %0d unknown control values, %0d failed checks", unknowns, failures);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL top-xcheck: time limit");
    $finish;
  end

endmodule
