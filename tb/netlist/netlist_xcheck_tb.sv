// Four-state run of the elaborated netlist from power-up: no control pin may be unknown once its domain is out of reset.
//
// The design is the one Yosys elaborates for synthesis (SYNTHESIS and
// FPGA_MACROS defined, processes lowered, hierarchy flattened), so the RTL's
// simulation-only initial blocks are absent and every flop starts unknown,
// the I/O cell flops included (ecp5_io_flop_xsim.sv). Block RAM contents
// start at zero as the device's configuration leaves them. The bench sees
// only the pins.
//
// After the button is released, the SDRAM pins are checked at every edge of
// the SDRAM clock pin from the first cycle with CKE high, through the power-up
// wait, the refreshes, the write bursts of a trace run and the reads of a
// readout; the host link, transmit and PHY pins from the first answered echo.
`timescale 1ns/1ps
module netlist_xcheck_tb;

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

  initial for (int p = 0; p < 4; p++) rxd[p] = 4'd0;

  always #20.0008 clk_osc = !clk_osc;
  always #4.0003 rxc[0] = !rxc[0];
  always #3.9998 rxc[1] = !rxc[1];
  always #4.0001 rxc[2] = !rxc[2];
  always #3.9996 rxc[3] = !rxc[3];

  assign usb_data = usb_oe_n ? 8'hzz : chip_data;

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

  // The FPGA drives the data pins only with OE# high; an unknown drive counts
  // as a drive.
  ft232h_model #(.VERBOSE(1'b1)) chip (
    .clkout(usb_clkout), .data_to_fpga(chip_data), .data_from_fpga(usb_data),
    .fpga_drives(usb_oe_n && usb_data[0] !== 1'bz),
    .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n),
    .error_count(), .siwu_pulses(), .refused_writes());

  // SDRAM DEVICE
  // As in the netlist harness: the device runs on the clock pin, and its read
  // data reaches the pins 9.25 ns after its clock edge. The pads hold CKE low
  // through the controller reset, so CKE stands for that reset.
  localparam realtime READ_DELAY = 9.25;

  logic [31:0] device_dq, device_dq_pin = '0;
  logic        device_drives, device_drives_pin = 1'b0;
  logic        controller_drives;
  int          sdram_errors, sdram_write_words, sdram_read_words, sdram_refreshes;
  logic        sdram_initialized;

  always @(device_dq)     device_dq_pin     <= #(READ_DELAY) device_dq;
  always @(device_drives) device_drives_pin <= #(READ_DELAY) device_drives;

  assign sdram_dq = device_drives_pin ? device_dq_pin : 32'hzzzz_zzzz;
  assign controller_drives = !device_drives_pin && sdram_dq[0] !== 1'bz;

  sdram_model #(.MEMORY_WORDS_LOG2(18), .VERBOSE(1'b0)) sdram (
    .clk(sdram_clk), .ctrl_rst_n(sdram_cke === 1'b1), .cke(1'b1), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq_in(sdram_dq),
    .dq_in_drive(controller_drives), .dq_out(device_dq), .dq_out_drive(device_drives),
    .error_count(sdram_errors), .write_words(sdram_write_words), .read_words(sdram_read_words),
    .unknown_reads(), .refresh_count(sdram_refreshes), .initialized(sdram_initialized));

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

  // HOST COMMANDS
  int failures = 0;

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

  // A byte that does not come within the limit ends the wait with x.
  task automatic take_byte(output logic [7:0] value, input int limit_edges);
    int waited = 0;
    while (chip.host_available() == 0 && waited < limit_edges) begin
      @(posedge usb_clkout);
      waited++;
    end
    if (chip.host_available() == 0)
      value = 8'hxx;
    else
      chip.host_receive(value);
  endtask

  // Sync, code, tag and the two length bytes, the payload and its check byte.
  logic [7:0] response [72];
  logic [7:0] header_bytes [5];

  task automatic take_response(input int limit_edges);
    logic [7:0] value;
    int         length;
    for (int i = 0; i < 5; i++) begin
      take_byte(value, limit_edges);
      response[i] = value;
    end
    length = $isunknown(response[3]) ? 0 : (response[3] > 8'd66) ? 66 : int'(response[3]);
    for (int i = 0; i <= length; i++) begin
      take_byte(value, limit_edges);
      response[5 + i] = value;
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] payload [];
    payload = new[6];
    payload[0] = address[7:0]; payload[1] = address[15:8];
    for (int i = 0; i < 4; i++) payload[2 + i] = data[8*i +: 8];
    host_frame(host_pkg::CMD_REG_WRITE, payload, 6);
    take_response(20000);
    if (response[1] !== 8'h81) begin
      $display("FAIL netlist-xcheck: write of %h answered with code %h", address, response[1]);
      failures++;
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] payload [];
    payload = new[2];
    payload[0] = address[7:0]; payload[1] = address[15:8];
    host_frame(host_pkg::CMD_REG_READ, payload, 2);
    take_response(20000);
    if (response[1] !== 8'h82) begin
      $display("FAIL netlist-xcheck: read of %h answered with code %h", address, response[1]);
      failures++;
    end
    data = {response[8], response[7], response[6], response[5]};
  endtask

  // A trace read of n words answers 4 n data bytes, two bytes with the count
  // of words that came from the store, and the check byte.
  task automatic trace_read(input int words, output logic [31:0] first_word, output int delivered);
    logic [7:0] payload [];
    logic [7:0] value;
    logic [15:0] count;
    payload = new[2];
    payload[0] = 8'(words); payload[1] = 8'(words >> 8);
    host_frame(host_pkg::CMD_TRACE_READ, payload, 2);
    for (int i = 0; i < 5; i++) begin
      take_byte(value, 20000);
      response[i] = value;
    end
    first_word = 'x;
    for (int i = 0; i < 4 * words; i++) begin
      take_byte(value, 100000);
      if (i < 4) first_word[8*i +: 8] = value;
    end
    take_byte(value, 20000); count[7:0] = value;
    take_byte(value, 20000); count[15:8] = value;
    take_byte(value, 20000);
    delivered = $isunknown(count) ? -1 : int'(count);
    if (response[1] !== host_pkg::RSP_TRACE_READ) begin
      $display("FAIL netlist-xcheck: trace read answered with code %h", response[1]);
      failures++;
    end
  endtask

  // UNKNOWN CHECKS
  int   unknowns = 0;
  int   sdram_cycles_checked = 0;
  logic sdram_checking = 1'b0;
  logic pins_checking = 1'b0;
  realtime first_unknown = 0.0;

  // Per group of pins: the edges with an unknown value, and the first.
  localparam int GROUPS = 8;
  string   group_name [GROUPS] = '{"SDRAM CKE", "SDRAM commands", "SDRAM address", "SDRAM data", "USB strobes",
                                   "USB data", "RGMII transmit", "PHY pins"};
  int      group_unknowns [GROUPS];
  realtime group_first [GROUPS];

  initial for (int g = 0; g < GROUPS; g++) group_unknowns[g] = 0;

  task automatic check_known(input string name, input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i])) begin
        if (unknowns < 20)
          $display("%t unknown: %s bit %0d", $time, name, i);
        if (unknowns == 0)
          first_unknown = $realtime;
        unknowns++;
        for (int g = 0; g < GROUPS; g++)
          if (group_name[g] == name) begin
            if (group_unknowns[g] == 0)
              group_first[g] = $realtime;
            group_unknowns[g]++;
          end
        return;
      end
  endtask

  task automatic report_unknowns();
    for (int g = 0; g < GROUPS; g++)
      if (group_unknowns[g] != 0)
        $display("unknown %s: %0d edges, first at %0.3f us", group_name[g], group_unknowns[g],
                 group_first[g] / 1000.0);
  endtask

  // The SDRAM checks start at the first edge with CKE high after the button
  // is released, and from the first answered echo CKE must be high.
  always @(posedge sdram_clk) begin
    if (btn_reset_n && sdram_cke === 1'b1)
      sdram_checking <= 1'b1;
    if (sdram_checking || pins_checking) begin
      sdram_cycles_checked++;
      check_known("SDRAM CKE", sdram_cke, 1);
      check_known("SDRAM commands", {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm}, 8);
      if (sdram_cs_n === 1'b0)
        check_known("SDRAM address", {sdram_ba, sdram_a}, 15);
      if (controller_drives)
        check_known("SDRAM data", sdram_dq, 32);
    end
  end

  always @(posedge usb_clkout) if (pins_checking) begin
    check_known("USB strobes", {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}, 4);
    if (usb_oe_n && usb_data[0] !== 1'bz)
      check_known("USB data", usb_data, 8);
  end

  always @(posedge clk_osc) if (pins_checking) begin
    check_known("RGMII transmit", {txc, tx_ctl, txd[0], txd[1], txd[2], txd[3]}, 24);
    check_known("PHY pins", {mdc, phy_reset_n}, 8);
  end

  // RUN
  logic [7:0]  echo [];
  logic [31:0] status, word, pointer, records;

  task automatic send_frames(input logic [7:0] base);
    fork
      for (int k = 0; k < 3; k++) send_frame(0, 8'(base + k));
      for (int k = 0; k < 3; k++) send_frame(1, 8'(base + k + 10));
      for (int k = 0; k < 3; k++) send_frame(2, 8'(base + k + 20));
      for (int k = 0; k < 3; k++) send_frame(3, 8'(base + k + 30));
    join
  endtask
  int          delivered, tries;

  initial begin
    #1000 btn_reset_n = 1'b1;

    // The host link answers once the USB and engine domains are out of reset.
    echo = new[4];
    echo[0] = 8'hC3; echo[1] = 8'h3C; echo[2] = 8'h5A; echo[3] = 8'hA5;
    tries = 0;
    do begin
      #2000;
      host_frame(host_pkg::CMD_ECHO, echo, 4);
      take_response(2000);
      tries++;
    end while (response[1] !== 8'h80 && tries < 20);
    if (response[0] !== 8'h5A || response[1] !== 8'h80 || response[5] !== 8'hC3 || response[8] !== 8'hA5) begin
      $display("FAIL netlist-xcheck: no echo over the host link after %0d tries", tries);
      failures++;
    end
    pins_checking = 1'b1;
    $display("%t pin checks on: echo answered", $time);

    // A trace run. The records of the frames sent during the SDRAM side's
    // power-up wait are dropped; those of the frames sent after it go to the
    // store with the drop markers.
    register_write(16'h3000, 32'h0000_0001);
    send_frames(0);

    // STATUS bit 0 (SDRAM ready) comes over the status handshake.
    status = '0;
    for (tries = 0; $realtime < 320000.0 && status[0] !== 1'b1; tries++) begin
      #1000;
      register_read(16'h3004, status);
    end
    $display("%t trace STATUS %h after %0d reads", $time, status, tries);
    if (status[0] !== 1'b1) begin
      $display("FAIL netlist-xcheck: the trace store never reports the SDRAM ready");
      failures++;
    end

    send_frames(40);
    #20000;
    register_read(16'h300C, records);
    $display("%t RECORD_COUNT %0d", $time, records);
    if ($isunknown(records) || records == 32'd0) begin
      $display("FAIL netlist-xcheck: no record was stored (RECORD_COUNT %h)", records);
      failures++;
    end
    register_read(16'h3008, pointer);
    $display("%t WRITE_POINTER %h", $time, pointer);
    if ($isunknown(pointer) || pointer == 32'd0) begin
      $display("FAIL netlist-xcheck: no write burst reached the store (WRITE_POINTER %h)", pointer);
      failures++;
    end

    // Readout of the first 24 words through the readout request handshake.
    register_write(16'h3014, 32'd0);
    register_write(16'h3018, 32'd24);
    trace_read(24, word, delivered);
    $display("%t trace read: %0d of 24 words from the store, first word %h", $time, delivered, word);
    if (delivered != 24) begin
      $display("FAIL netlist-xcheck: the readout delivered %0d of 24 words", delivered);
      failures++;
    end

    #5000;
    $display("SDRAM: %0d edges checked, %0d refreshes, %0d words written, %0d read, %0d protocol errors",
             sdram_cycles_checked, sdram_refreshes, sdram_write_words, sdram_read_words, sdram_errors);
    if (!sdram_checking) begin
      $display("FAIL netlist-xcheck: SDRAM CKE never rose");
      failures++;
    end
    if (sdram_errors != 0) failures++;
    report_unknowns();
    if (unknowns == 0 && failures == 0)
      $display("PASS netlist-xcheck");
    else
      $display("FAIL netlist-xcheck: %0d unknown control values (first at %0.3f us), %0d failed checks",
               unknowns, first_unknown / 1000.0, failures);
    $finish;
  end

  initial begin
    #2000000;
    report_unknowns();
    $display("FAIL netlist-xcheck: time limit (%0d unknown control values, first at %0.3f us)", unknowns,
             first_unknown / 1000.0);
    $finish;
  end

endmodule
