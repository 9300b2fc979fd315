// Testbench of packet_port with an RGMII frame source, an engine model and a clock-loss monitor.
`timescale 1ns/1ps

module packet_port_tb;
  import engine_pkg::*;

  localparam int PORT = 2;

  // CLOCKS
  logic clk_osc = 1'b0;
  logic clk_eng = 1'b0;
  logic clk_tx = 1'b0;
  logic source_clk = 1'b0;
  logic source_stopped = 1'b0;
  logic loopback = 1'b0;
  real  source_drift = 0.0;

  always #20.0 clk_osc = ~clk_osc;
  always #10.0 clk_eng = ~clk_eng;
  always #4.0  clk_tx  = ~clk_tx;

  // The PHY receive clock runs 100 ppm fast and wobbles, and can be stopped.
  always begin
    if (source_stopped) begin
      source_clk = 1'b0;
      wait (!source_stopped);
    end
    source_drift = source_drift + 0.021;
    #(3.9996 * (1.0 + 0.01 * $sin(source_drift)));
    source_clk = ~source_clk;
  end

  // RESETS
  logic device_rst_n = 1'b0;
  logic eng_hold_n = 1'b1;
  logic rx_clk;
  logic rx_rst_n;
  logic tx_rst_n;
  logic eng_rst_n;
  logic osc_rst_n;
  logic rx_clock_lost;
  logic [15:0] loss_count;

  reset_sync osc_reset (.clk(clk_osc), .async_rst_n(device_rst_n), .sync_rst_n(osc_rst_n));
  reset_sync tx_reset  (.clk(clk_tx), .async_rst_n(device_rst_n), .sync_rst_n(tx_rst_n));
  reset_sync eng_reset (.clk(clk_eng), .async_rst_n(device_rst_n && eng_hold_n), .sync_rst_n(eng_rst_n));
  logic rx_soft_reset = 1'b0;

  reset_sync rx_reset  (.clk(rx_clk), .async_rst_n(device_rst_n && !rx_soft_reset && !rx_clock_lost),
                        .sync_rst_n(rx_rst_n));

  clock_monitor monitor (
    .clk_osc, .osc_rst_n, .monitored_clk(rx_clk), .clock_lost(rx_clock_lost), .loss_count);

  // RGMII SOURCE AND LOOPBACK
  logic [3:0] source_rxd = 4'd0;
  logic       source_ctl = 1'b0;
  logic [3:0] rgmii_rxd;
  logic       rgmii_rx_ctl;
  logic [3:0] rgmii_txd;
  logic       rgmii_tx_ctl;
  logic       rgmii_tx_clk;
  logic       delayed_tx_clk;

  // In loopback the clock gets the 2 ns RGMII skew that a PHY would add.
  assign #2.0 delayed_tx_clk = rgmii_tx_clk;
  assign rx_clk       = loopback ? delayed_tx_clk : source_clk;
  assign rgmii_rxd    = loopback ? rgmii_txd : source_rxd;
  assign rgmii_rx_ctl = loopback ? rgmii_tx_ctl : source_ctl;

  // DUT
  logic        req_valid;
  logic        req_ready = 1'b0;
  call_t       req_call;
  logic        rsp_valid = 1'b0;
  logic        rsp_ready;
  logic [2:0]  rsp_status = '0;
  logic [63:0] rsp_value = '0;
  logic        trace_valid;
  logic [95:0] trace_record;
  logic        bus_sel = 1'b0;
  logic        bus_write = 1'b0;
  logic [7:0]  bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        phy_reset_n;
  logic        phy_held;
  logic        mdc;

  packet_port #(.PORT(PORT)) dut (
    .rx_clk, .rx_rst_n, .clk_tx, .tx_rst_n, .clk_eng, .eng_rst_n,
    .bridge_rst_n(device_rst_n), .rx_clock_lost,
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txd, .rgmii_tx_ctl, .rgmii_tx_clk, .phy_reset_n, .phy_held, .mdc,
    .req_valid, .req_ready, .req_call, .rsp_valid, .rsp_ready, .rsp_status, .rsp_value,
    .trace_valid, .trace_record,
    .bus_sel, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata);

  // CHECK BOOKKEEPING
  int errors = 0;
  int calls_accepted = 0;
  int frames_called = 0;
  int frames_skipped = 0;
  int traces_seen = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // FRAME BUILDER
  // expected frame: source, destination, source port, destination port, protocol, length
  typedef logic [114:0] frame_fields_t;

  // expected frame with its IPv4 identification and its count of good frames
  typedef logic [$bits(frame_fields_t) + 24:0] frame_t;

  logic [7:0]    frame_bytes [0:2047];
  int            frame_size;
  frame_t        expected [$];
  int            frames_numbered = 0;

  function automatic frame_fields_t fields_of(input frame_t frame);
    return frame[$bits(frame_t) - 1:25];
  endfunction

  function automatic logic [8:0] number_of(input frame_t frame, input bit by_identification);
    return by_identification ? frame[17:9] : frame[8:0];
  endfunction

  task automatic expect_frame(input frame_fields_t frame, input logic [15:0] identification);
    expected.push_back({frame, identification, 9'(frames_numbered)});
    frames_numbered++;
  endtask

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ (c[0] ? 32'hEDB88320 : 32'd0);
    return c;
  endfunction

  task automatic append_fcs(input bit corrupt);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < frame_size; i++)
      crc = crc_next(crc, frame_bytes[i]);
    crc = ~crc;
    if (corrupt)
      crc[5] = ~crc[5];
    for (int i = 0; i < 4; i++)
      frame_bytes[frame_size + i] = crc[8 * i +: 8];
    frame_size += 4;
  endtask

  // Ethernet II frame of the given length with FCS. Payload bytes past the
  // headers are random.
  task automatic build_frame(input int length, input logic [15:0] ethertype, input logic [7:0] version_words,
                             input logic [7:0] protocol, input logic [31:0] source, input logic [31:0] destination,
                             input logic [15:0] source_port, input logic [15:0] destination_port,
                             input logic [12:0] fragment);
    int l4;
    frame_size = length - 4;
    for (int i = 0; i < frame_size; i++)
      frame_bytes[i] = 8'($urandom);
    frame_bytes[12] = ethertype[15:8];
    frame_bytes[13] = ethertype[7:0];
    frame_bytes[14] = version_words;
    frame_bytes[20] = {3'b000, fragment[12:8]};
    frame_bytes[21] = fragment[7:0];
    frame_bytes[23] = protocol;
    for (int i = 0; i < 4; i++) begin
      frame_bytes[26 + i] = source[31 - 8 * i -: 8];
      frame_bytes[30 + i] = destination[31 - 8 * i -: 8];
    end
    l4 = 14 + 4 * int'(version_words[3:0]);
    if (l4 + 4 <= frame_size) begin
      frame_bytes[l4]     = source_port[15:8];
      frame_bytes[l4 + 1] = source_port[7:0];
      frame_bytes[l4 + 2] = destination_port[15:8];
      frame_bytes[l4 + 3] = destination_port[7:0];
    end
  endtask

  function automatic frame_fields_t fields(input logic [31:0] source, input logic [31:0] destination,
                                           input logic [15:0] source_port, input logic [15:0] destination_port,
                                           input logic [7:0] protocol, input int length);
    return {source, destination, source_port, destination_port, protocol, 11'(length)};
  endfunction

  // RGMII DRIVE
  // The low nibble is set up half a period before the rising edge and the
  // high nibble before the falling edge, as a PHY with internal delay does.
  task automatic drive_byte(input logic [7:0] data, input bit valid, input bit error);
    @(negedge source_clk);
    #1 source_rxd = data[3:0];
    source_ctl = valid;
    @(posedge source_clk);
    #1 source_rxd = data[7:4];
    source_ctl = valid ^ error;
  endtask

  task automatic send_frame(input int error_at, input int stop_at);
    for (int i = 0; i < 7; i++)
      drive_byte(8'h55, 1'b1, 1'b0);
    drive_byte(8'hD5, 1'b1, 1'b0);
    for (int i = 0; i < frame_size; i++) begin
      if (i == stop_at) begin
        source_stopped = 1'b1;
        #6000;
        source_rxd = 4'd0;
        source_ctl = 1'b0;
        source_stopped = 1'b0;
        return;
      end
      drive_byte(frame_bytes[i], 1'b1, i == error_at);
    end
    for (int i = 0; i < 12; i++)
      drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  task automatic send_ipv4(input int length, input logic [7:0] protocol, input int header_words);
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    bit          has_ports;
    source           = $urandom;
    destination      = $urandom;
    source_port      = 16'($urandom);
    destination_port = 16'($urandom);
    build_frame(length, 16'h0800, {4'd4, 4'(header_words)}, protocol, source, destination,
                source_port, destination_port, 13'd0);
    append_fcs(1'b0);
    has_ports = protocol == 8'd6 || protocol == 8'd17;
    expect_frame(fields(source, destination, has_ports ? source_port : 16'd0,
                        has_ports ? destination_port : 16'd0, protocol, length),
                 {frame_bytes[18], frame_bytes[19]});
    send_frame(-1, -1);
  endtask

  // ENGINE MODEL
  int          ready_percent = 70;
  int          clear_cycles = 0;
  int          call_kind = 0;
  int          result_kind = 0;
  logic [66:0] pending [$];      // status and value of each accepted call
  logic [68:0] traced [$];       // kind, status and value of each result
  logic [8:0]  pending_numbers [$];
  logic [8:0]  traced_numbers [$];
  logic [8:0]  call_number;
  logic [8:0]  response_number;
  bit          ident_source = 1'b0;  // RX_CONTROL bit 0 as the calls see it
  bit          stall_after_flow = 1'b0;
  bit          results_held = 1'b0;
  int          rx_control_flows [3] = '{0, 0, 0};  // flow lookups in the access, acknowledge and next cycle of an RX_CONTROL write
  bit          rx_control_acknowledged = 1'b0;
  int          ready_override = -1;
  bit          results_burst = 1'b0;
  call_t       wanted;

  function automatic call_t expected_call(input frame_fields_t frame, input int kind);
    logic [31:0]  source;
    logic [31:0]  destination;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    logic [7:0]   protocol;
    logic [10:0]  length;
    logic [1:0]   traffic_class;
    logic [3:0]   op;
    logic [3:0]   map;
    logic [127:0] key;
    logic [63:0]  operand;
    {source, destination, source_port, destination_port, protocol, length} = frame;
    traffic_class = protocol == 8'd6 ? 2'd0 : protocol == 8'd17 ? 2'd1 : protocol == 8'd1 ? 2'd2 : 2'd3;
    key     = '0;
    operand = '0;
    case (kind)
      0: begin
        op  = OP_LOOKUP;
        map = 4'd3;
        for (int i = 0; i < 4; i++) begin
          key[8 * i +: 8]      = source[31 - 8 * i -: 8];
          key[32 + 8 * i +: 8] = destination[31 - 8 * i -: 8];
        end
        key[71:64]  = source_port[15:8];
        key[79:72]  = source_port[7:0];
        key[87:80]  = destination_port[15:8];
        key[95:88]  = destination_port[7:0];
        key[103:96] = protocol;
      end
      1: begin
        op            = OP_FETCH_ADD;
        map           = 4'd5;
        key[31:0]     = 32'(4 * PORT) + 32'(traffic_class);
        operand[10:0] = length;
      end
      default: begin
        op  = OP_LPM_LOOKUP;
        map = 4'd7;
        for (int i = 0; i < 4; i++)
          key[8 * i +: 8] = destination[31 - 8 * i -: 8];
      end
    endcase
    return {op, map, key, operand, 64'd0};
  endfunction

  always @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      req_ready   <= 1'b0;
      rsp_valid   <= 1'b0;
      call_kind   = 0;
      result_kind = 0;
      pending.delete();
      pending_numbers.delete();
      clear_cycles = 40;
    end else begin
      if (req_valid && req_ready && call_kind == 0) begin
        if (bus_sel && bus_write && bus_addr == 8'h18)
          rx_control_flows[bus_ack ? 1 : 0]++;
        if (rx_control_acknowledged)
          rx_control_flows[2]++;
      end

      // calls, matched against the frames sent; a frame whose first call
      // never comes was dropped by a full bridge
      if (req_valid && req_ready) begin
        calls_accepted++;
        if (call_kind == 0) begin
          while (expected.size() > 0 && expected_call(fields_of(expected[0]), 0) != req_call) begin
            void'(expected.pop_front());
            frames_skipped++;
          end
        end
        if (expected.size() == 0) begin
          fail($sformatf("call with no frame pending: op %0d key %h", req_call.op, req_call.key));
        end else begin
          if (call_kind == 0)
            call_number = number_of(expected[0], ident_source);
          wanted = expected_call(fields_of(expected[0]), call_kind);
          if (req_call != wanted)
            fail($sformatf("call %0d: got op %0d map %0d key %h operand %0d, expected op %0d map %0d key %h operand %0d",
                           call_kind, req_call.op, req_call.map, req_call.key, req_call.operand,
                           wanted.op, wanted.map, wanted.key, wanted.operand));
        end
        pending.push_back({3'($urandom_range(1)), req_call.key[47:0], 12'd0, req_call.op});
        pending_numbers.push_back(call_number);
        call_kind++;
        if (call_kind == 3) begin
          call_kind = 0;
          frames_called++;
          if (expected.size() > 0)
            void'(expected.pop_front());
        end
      end
      if (clear_cycles > 0)
        clear_cycles--;
      if (ready_override >= 0)
        req_ready <= ready_override[0];
      else
        req_ready <= clear_cycles == 0 && $urandom_range(99) < ready_percent && !(stall_after_flow && call_kind != 0);

      // results, never held back
      if (rsp_valid && !rsp_ready)
        fail("rsp_ready low outside reset");
      if (rsp_valid) begin
        traced.push_back({2'(result_kind), rsp_status, rsp_value});
        traced_numbers.push_back(response_number);
        result_kind = (result_kind + 1) % 3;
      end
      if (pending.size() > 0 && !results_held && (results_burst || $urandom_range(99) < 40)) begin
        rsp_valid <= 1'b1;
        {rsp_status, rsp_value} <= pending.pop_front();
        response_number         <= pending_numbers.pop_front();
      end else begin
        rsp_valid <= 1'b0;
      end

      // A write to RX_CONTROL applies to flow lookups accepted after its
      // acknowledge cycle.
      rx_control_acknowledged = bus_sel && bus_write && bus_ack && bus_addr == 8'h18;
      if (rx_control_acknowledged)
        ident_source = bus_wdata[0];
    end
  end

  // TRACE CHECK
  // model_stamp follows the engine cycle from the end of the engine reset.
  // A call record carries the cycle of its result, one before the cycle in
  // which it leaves, and a marker the cycle in which it leaves.
  logic [15:0] model_stamp = '0;
  logic [8:0]  frame_number;
  logic [68:0] result;
  int          records_numbered = 0;

  always @(posedge clk_eng or negedge eng_rst_n)
    if (!eng_rst_n)
      model_stamp <= '0;
    else
      model_stamp <= model_stamp + 1'b1;

  always @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      traced.delete();
      traced_numbers.delete();
    end else if (trace_valid && trace_record[68:67] != 2'd3) begin
      traces_seen++;
      if (traced.size() == 0) begin
        fail("trace record without a result");
      end else begin
        result = traced[0];
        if (trace_record[68:0] != result)
          fail($sformatf("trace record %h, expected kind %0d status %0d value %h",
                         trace_record, result[68:67], result[66:64], result[63:0]));
        if (trace_record[70:69] != 2'(PORT))
          fail("trace record port");
        frame_number = trace_record[79:71];
        if (frame_number != traced_numbers[0])
          fail($sformatf("kind %0d record: frame number %0d, expected %0d", result[68:67], frame_number,
                         traced_numbers[0]));
        if (trace_record[95:80] != model_stamp - 1'b1)
          fail($sformatf("record stamp %0d, expected %0d", trace_record[95:80], model_stamp - 1'b1));
        records_numbered++;
        void'(traced.pop_front());
        void'(traced_numbers.pop_front());
      end
    end
  end

  // CLOCK-LOSS MARKER CHECK
  // After the STATUS flag clears following a counted loss, the marker must
  // leave in the first cycle after it in which no call record leaves. That
  // is decided a cycle ahead from the result handshake.
  bit   loss_flag_last = 1'b1;
  bit   loss_armed = 1'b0;
  bit   marker_due = 1'b0;
  bit   marker_now;
  bit   marker_next = 1'b0;
  int   marker_wait = 0;
  int   markers_seen = 0;
  int   marker_held = 0;      // cycles a due marker waited behind a record

  always @(posedge clk_eng) begin
    marker_now = trace_valid && trace_record[68:67] == 2'd3;
    if (eng_rst_n && marker_now != marker_next)
      fail(marker_now ? "marker record where none was due" : "marker record missing in its cycle");
    if (marker_now) begin
      markers_seen++;
      if (trace_record[63:0] != 64'd0 || trace_record[66:64] != 3'b100 || trace_record[70:69] != 2'(PORT)
          || trace_record[79:71] != 9'd0)
        fail($sformatf("marker record %h", trace_record));
      if (trace_record[95:80] != model_stamp)
        fail($sformatf("marker stamp %0d, expected %0d", trace_record[95:80], model_stamp));
      marker_due  = 1'b0;
      marker_wait = 0;
    end
    if (!device_rst_n) begin
      loss_armed = 1'b0;
      marker_due = 1'b0;
      loss_flag_last = 1'b1;
    end else begin
      if (dut.clock_lost_seen && !loss_flag_last)
        loss_armed = 1'b1;
      if (loss_armed && !dut.clock_lost_seen) begin
        loss_armed = 1'b0;
        marker_due = 1'b1;
      end
      loss_flag_last = dut.clock_lost_seen;
    end
    marker_next = marker_due && eng_rst_n && rsp_ready && !rsp_valid;
    if (marker_due && eng_rst_n && rsp_ready && rsp_valid)
      marker_held++;
    if (marker_due)
      marker_wait++;
    if (marker_wait == 2000)
      fail("no marker within 2,000 cycles of the clock flag clearing");
  end

  // REGISTER BUS
  task automatic bus_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    @(posedge clk_eng);
    bus_sel   <= 1'b1;
    bus_write <= write;
    bus_addr  <= address;
    bus_wdata <= data;
    do
      @(posedge clk_eng);
    while (!bus_ack);
    result = bus_rdata;
    bus_sel <= 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input string name, input logic [7:0] address, input int value);
    logic [31:0] result;
    bus_access(1'b0, address, 32'd0, result);
    if (result != 32'(value))
      fail($sformatf("%s = %0d, expected %0d", name, result, value));
    else
      $display("  %-16s %0d", name, result);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk_eng);
      quiet = (req_valid || rsp_valid || pending.size() != 0) ? 0 : quiet + 1;
    end
  endtask

  // ACCESS ACROSS THE END OF AN ENGINE RESET
  // The write is offered during the reset and held. The port must leave it
  // alone in the first cycle after the reset ends and carry it out after.
  task automatic access_at_reset_end();
    int edges;
    write_register(8'h18, 32'd0);
    eng_hold_n = 1'b0;
    repeat (3) @(posedge clk_eng);
    #1;
    bus_sel   = 1'b1;
    bus_write = 1'b1;
    bus_addr  = 8'h18;
    bus_wdata = 32'd1;
    eng_hold_n = 1'b1;
    wait (eng_rst_n);
    edges = 0;
    do begin
      @(posedge clk_eng);
      #1 edges++;
    end while (!bus_ack && edges < 50);
    bus_sel = 1'b0;
    if (!bus_ack)
      fail("RX_CONTROL write held over an engine reset was never acknowledged");
    else if (edges < 2)
      fail($sformatf("RX_CONTROL write acknowledged %0d edge after the engine reset ended", edges));
    else
      $display("  write held over the engine reset acknowledged %0d edges after it ended", edges);
    @(posedge clk_eng);
    expect_register("RX_CONTROL", 8'h18, 1);
  endtask

  // TRANSMIT TEMPLATE
  logic [7:0] template_bytes [0:59];

  task automatic load_template(input logic [31:0] source, input logic [31:0] destination,
                               input logic [15:0] destination_port);
    build_frame(64, 16'h0800, 8'h45, 8'd17, source, destination, 16'd0, destination_port, 13'd0);
    for (int i = 0; i < 60; i++)
      template_bytes[i] = frame_bytes[i];
    for (int w = 0; w < 15; w++)
      write_register(8'h80 + 8'(4 * w), {frame_bytes[4 * w + 3], frame_bytes[4 * w + 2],
                                          frame_bytes[4 * w + 1], frame_bytes[4 * w]});
  endtask

  // TRANSMITTED FRAMES
  // Each frame on the transmit pins is compared byte for byte with the
  // template, the stepping field (which wins where the two overlap) and the
  // stepping identification at bytes 18 and 19.
  bit          tx_field_on = 1'b0;
  logic [6:0]  tx_field_offset = '0;
  logic [15:0] tx_field_start = '0;
  bit          tx_ident_on = 1'b0;
  logic [15:0] tx_ident_start = '0;
  int          tx_sent = 0;
  int          tx_frames_total = 0;
  logic [7:0]  line_bytes [0:2047];
  int          line_count = 0;
  logic [3:0]  line_low;
  bit          line_enable = 1'b0;

  function automatic logic [7:0] sent_byte(input int frame, input int position);
    logic [15:0] field_value;
    logic [15:0] ident_value;
    field_value = tx_field_start + 16'(frame);
    ident_value = tx_ident_start + 16'(frame);
    if (tx_field_on && position == int'(tx_field_offset))
      return field_value[15:8];
    if (tx_field_on && position == int'(tx_field_offset) + 1)
      return field_value[7:0];
    if (tx_ident_on && position == 18)
      return ident_value[15:8];
    if (tx_ident_on && position == 19)
      return ident_value[7:0];
    return template_bytes[position];
  endfunction

  task automatic check_sent_frame();
    logic [31:0] crc;
    logic [7:0]  want;
    int          faults;
    faults = 0;
    if (line_count != 8 + 60 + 4) begin
      fail($sformatf("sent frame %0d has %0d bytes with preamble, expected 72", tx_sent, line_count));
    end else begin
      for (int i = 0; i < 8; i++)
        if (line_bytes[i] != (i == 7 ? 8'hD5 : 8'h55))
          faults++;
      crc = '1;
      for (int i = 0; i < 60; i++) begin
        want = sent_byte(tx_sent, i);
        if (line_bytes[8 + i] !== want && faults++ < 4)
          fail($sformatf("sent frame %0d byte %0d: %h, expected %h", tx_sent, i, line_bytes[8 + i], want));
        crc = crc_next(crc, want);
      end
      crc = ~crc;
      for (int i = 0; i < 4; i++)
        if (line_bytes[68 + i] !== crc[8 * i +: 8])
          faults++;
      if (faults != 0)
        fail($sformatf("sent frame %0d: %0d wrong bytes", tx_sent, faults));
    end
    tx_sent++;
    tx_frames_total++;
  endtask

  always @(posedge delayed_tx_clk) begin
    line_low    = rgmii_txd;
    line_enable = rgmii_tx_ctl === 1'b1;
  end

  always @(negedge delayed_tx_clk) begin
    if (line_enable) begin
      if (line_count < 2048)
        line_bytes[line_count] = {rgmii_txd, line_low};
      line_count++;
    end else if (line_count > 0) begin
      check_sent_frame();
      line_count = 0;
    end
  end

  // One launch of count frames looped back into the receiver. The receive
  // side must see each frame with its own ports and identification.
  task automatic loopback_run(input string label, input bit field_on, input logic [6:0] field_offset,
                              input logic [15:0] field_start, input bit write_ident,
                              input logic [16:0] ident, input int count);
    load_template(32'h0A0A0001, 32'hC0A80105, 16'd4789);
    tx_field_on     = field_on;
    tx_field_offset = field_offset;
    tx_field_start  = field_start;
    tx_ident_on     = ident[16];
    tx_ident_start  = ident[15:0];
    tx_sent         = 0;
    write_register(8'h54, 32'd60);
    write_register(8'h58, 32'd12);
    write_register(8'h5C, 32'(count));
    write_register(8'h60, {field_start, 7'd0, field_on, 1'b0, field_offset});
    if (write_ident)
      write_register(8'h64, {15'd0, ident});
    for (int n = 0; n < count; n++)
      expect_frame(fields(32'h0A0A0001, 32'hC0A80105, {sent_byte(n, 34), sent_byte(n, 35)}, 16'd4789, 8'd17, 64),
                   {sent_byte(n, 18), sent_byte(n, 19)});
    write_register(8'h50, 32'd1);
    repeat (200 * count) @(posedge clk_eng);
    wait_idle();
    if (tx_sent != count)
      fail($sformatf("%s: %0d frames sent, expected %0d", label, tx_sent, count));
    if (expected.size() != 0)
      fail($sformatf("%s: %0d looped-back frames made no call", label, expected.size()));
    $display("  %-34s %0d frames", label, tx_sent);
  endtask

  // RECEIVE RESET AT THE END OF A FRAME
  // The reset is raised just later a source clock edge, so rx_rst_n is first
  // sampled low offset edges later the edge that samples the frame's last
  // byte. Offsets up to 2 lose the frame as partial, later ones keep it.
  localparam int LAST_PARTIAL_OFFSET = 2;

  typedef logic [9:0][31:0] counters_t;

  task automatic read_counters(output counters_t values);
    logic [31:0] value;
    for (int c = 0; c < 10; c++) begin
      bus_access(1'b0, 8'h20 + 8'(4 * c), 32'd0, value);
      values[c] = value;
    end
  endtask

  task automatic check_counter_steps(input string label, input counters_t earlier,
                                     input int good, input int partial);
    counters_t   later;
    int          step;
    int          wanted;
    read_counters(later);
    for (int c = 0; c < 10; c++) begin
      step   = int'(later[c] - earlier[c]);
      wanted = c == 0 ? good : c == 1 ? 3 * good : c == 8 ? partial : 0;
      if (step != wanted)
        fail($sformatf("%s: counter %0d stepped by %0d, expected %0d", label, c, step, wanted));
    end
  endtask

  task automatic reset_at_frame_end(input int offset, output bit kept);
    counters_t   earlier;
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] source_port;
    int          length;
    read_counters(earlier);
    source      = $urandom;
    destination = $urandom;
    source_port = 16'($urandom);
    length      = $urandom_range(64, 100);
    build_frame(length, 16'h0800, 8'h45, 8'd17, source, destination, source_port, 16'd53, 13'd0);
    append_fcs(1'b0);
    kept = offset > LAST_PARTIAL_OFFSET;
    if (kept)
      expect_frame(fields(source, destination, source_port, 16'd53, 8'd17, length), {frame_bytes[18], frame_bytes[19]});
    @(posedge source_clk);
    #1;
    fork
      send_frame(-1, -1);
      begin
        repeat (8 + frame_size + offset - 1) @(posedge source_clk);
        #1 rx_soft_reset = 1'b1;
        repeat (40) @(posedge source_clk);
        rx_soft_reset = 1'b0;
      end
    join
    repeat (20) @(posedge source_clk);
    wait_idle();
    check_counter_steps($sformatf("reset at offset %0d", offset), earlier, kept ? 1 : 0, kept ? 0 : 1);
    $display("  reset at offset %2d: frame %s", offset, kept ? "kept" : "partial");
  endtask

  // The reset is released in the middle of a frame whose SFD came while it
  // was held. The frame is skipped whole and counted nowhere.
  task automatic release_in_frame();
    counters_t   earlier;
    read_counters(earlier);
    build_frame(200, 16'h0800, 8'h45, 8'd17, 32'h0C000001, 32'h0C000002, 16'd5, 16'd6, 13'd0);
    append_fcs(1'b0);
    @(posedge source_clk);
    #1 rx_soft_reset = 1'b1;
    fork
      send_frame(-1, -1);
      begin
        repeat (8 + 30) @(posedge source_clk);
        rx_soft_reset = 1'b0;
      end
    join
    repeat (20) @(posedge source_clk);
    wait_idle();
    check_counter_steps("release in a frame", earlier, 0, 0);
    $display("  release in a frame: skipped");
  endtask

  // SEQUENCE
  int good_frames = 0;
  int skipped_before;
  int calls_before;
  int records_before;
  int loss_frames;

  initial begin
    if (!$value$plusargs("loss_frames=%d", loss_frames))
      loss_frames = 1;

    #200 device_rst_n = 1'b1;
    wait (!rx_clock_lost);
    $display("%0t: receive clock accepted", $time);

    write_register(8'h00, 32'd3);
    write_register(8'h04, 32'd5);
    write_register(8'h08, 32'd7);

    // frame number source and transmit identification registers
    expect_register("RX_CONTROL",     8'h18, 0);
    expect_register("TX_IDENT",       8'h64, 32'h10000);
    write_register(8'h18, 32'hFFFFFFFF);
    expect_register("RX_CONTROL",     8'h18, 1);
    write_register(8'h18, 32'hFFFFFFFE);
    expect_register("RX_CONTROL",     8'h18, 0);

    // phy_held follows PHY_CONTROL bit 0
    for (int held = 1; held >= 0; held--) begin
      write_register(8'h0C, 32'(held));
      @(posedge clk_eng);
      if (phy_held !== 1'(held) || phy_reset_n !== 1'(!held))
        fail($sformatf("PHY_CONTROL %0d: phy_held %b, phy_reset_n %b", held, phy_held, phy_reset_n));
    end

    // good frames of every class, with options and a range of lengths; the
    // second half is numbered by identification
    for (int n = 0; n < 24; n++) begin
      if (n == 12)
        write_register(8'h18, 32'd1);
      case (n % 4)
        0: send_ipv4($urandom_range(64, 200), 8'd6, 5);
        1: send_ipv4($urandom_range(64, 200), 8'd17, 5 + n % 3);
        2: send_ipv4(64, 8'd1, 5);
        default: send_ipv4($urandom_range(64, 1522), 8'($urandom_range(18, 250)), 5);
      endcase
      good_frames++;
    end

    // bad FCS, runt, oversize, ARP, IP version 6 and RX error
    build_frame(100, 16'h0800, 8'h45, 8'd6, 32'h0A000001, 32'h0A000002, 16'd1, 16'd2, 13'd0);
    append_fcs(1'b1);
    send_frame(-1, -1);
    build_frame(60, 16'h0800, 8'h45, 8'd6, 32'h0A000001, 32'h0A000002, 16'd1, 16'd2, 13'd0);
    append_fcs(1'b0);
    send_frame(-1, -1);
    build_frame(1530, 16'h0800, 8'h45, 8'd6, 32'h0A000001, 32'h0A000002, 16'd1, 16'd2, 13'd0);
    append_fcs(1'b0);
    send_frame(-1, -1);
    build_frame(80, 16'h0806, 8'h45, 8'd6, 32'h0A000001, 32'h0A000002, 16'd1, 16'd2, 13'd0);
    append_fcs(1'b0);
    send_frame(-1, -1);
    build_frame(80, 16'h0800, 8'h65, 8'd6, 32'h0A000001, 32'h0A000002, 16'd1, 16'd2, 13'd0);
    append_fcs(1'b0);
    send_frame(-1, -1);
    build_frame(90, 16'h0800, 8'h45, 8'd6, 32'h0A000001, 32'h0A000002, 16'd1, 16'd2, 13'd0);
    append_fcs(1'b0);
    send_frame(40, -1);

    // a later fragment carries no ports
    build_frame(90, 16'h0800, 8'h45, 8'd17, 32'h0A000003, 32'h0A000004, 16'd9, 16'd10, 13'd185);
    append_fcs(1'b0);
    expect_frame(fields(32'h0A000003, 32'h0A000004, 16'd0, 16'd0, 8'd17, 90), {frame_bytes[18], frame_bytes[19]});
    send_frame(-1, -1);
    good_frames++;
    wait_idle();

    // receive clock stops in the middle of a frame. In the first loss the
    // results of two earlier frames are held and return in a burst as the
    // flag clears, so the marker has to wait for a free cycle. In the second
    // an engine reset covers the clearing of the flag.
    for (int n = 0; n < loss_frames; n++) begin
      if (n == 0) begin
        results_held = 1'b1;
        for (int f = 0; f < 2; f++) begin
          send_ipv4(64, 8'd17, 5);
          good_frames++;
        end
      end
      build_frame(200, 16'h0800, 8'h45, 8'd6, 32'h0B000001, 32'h0B000002, 16'd1, 16'd2, 13'd0);
      append_fcs(1'b0);
      send_frame(-1, 50);
      wait (rx_clock_lost);
      if (n == 0)
        results_burst = 1'b1;
      wait (!rx_clock_lost);
      results_held = 1'b0;
      if (n == 1) begin
        eng_hold_n = 1'b0;
        repeat (8) @(posedge clk_eng);
        eng_hold_n = 1'b1;
      end
      repeat (20) @(posedge source_clk);
      wait_idle();
      results_burst = 1'b0;
    end
    if (markers_seen != loss_frames)
      fail($sformatf("%0d clock-loss markers for %0d losses", markers_seen, loss_frames));
    if (marker_held == 0)
      fail("no marker waited behind a result record");
    $display("%0t: receive clock back", $time);
    for (int n = 0; n < 8; n++) begin
      send_ipv4(64, 8'd17, 5);
      good_frames++;
    end
    wait_idle();

    // a frame issued again after an engine reset takes the source set then
    write_register(8'h18, 32'd0);
    stall_after_flow = 1'b1;
    calls_before     = calls_accepted;
    records_before   = records_numbered;
    send_ipv4(80, 8'd17, 5);
    good_frames++;
    wait (calls_accepted == calls_before + 1);
    repeat (30) @(posedge clk_eng);
    write_register(8'h18, 32'd1);
    eng_hold_n = 1'b0;
    repeat (5) @(posedge clk_eng);
    eng_hold_n = 1'b1;
    stall_after_flow = 1'b0;
    wait_idle();
    if (calls_accepted != calls_before + 4 || records_numbered != records_before + 4)
      fail($sformatf("%0d calls and %0d records around the engine reset, expected 4 each",
                     calls_accepted - calls_before, records_numbered - records_before));

    // A flow lookup accepted in the access or the acknowledge cycle of an
    // RX_CONTROL write keeps the old source, one accepted in the cycle after
    // takes the new. Each frame is held until its flow lookup is let through
    // in exactly one of those cycles.
    for (int when = 0; when < 3; when++) begin
      int flows_before;
      flows_before = rx_control_flows[when];
      ready_override = 0;
      send_ipv4(80, 8'd17, 5);
      good_frames++;
      wait (req_valid);
      @(posedge clk_eng);
      fork
        write_register(8'h18, 32'(when % 2));
        begin
          repeat (when) @(posedge clk_eng);
          #1 ready_override = 1;
          @(posedge clk_eng);
          #1 ready_override = 0;
        end
      join
      ready_override = -1;
      wait_idle();
      if (rx_control_flows[when] != flows_before + 1)
        fail($sformatf("flow lookup not accepted in cycle %0d of the RX_CONTROL write", when));
    end

    // engine reset while minimum frames arrive at line rate, with the
    // number source switched every few frames
    skipped_before = frames_skipped;
    fork
      for (int n = 0; n < 40; n++) begin
        send_ipv4(64, 8'd6, 5);
        good_frames++;
      end
      for (int n = 0; n < 30; n++) begin
        repeat ($urandom_range(20, 90)) @(posedge clk_eng);
        write_register(8'h18, 32'(n % 2));
      end
      begin
        repeat (300) @(posedge clk_eng);
        eng_hold_n = 1'b0;
        repeat (20) @(posedge clk_eng);
        eng_hold_n = 1'b1;
        @(posedge eng_rst_n);
        clear_cycles = 512;
      end
    join
    wait_idle();
    if (frames_skipped != skipped_before)
      fail("frames dropped across the engine reset");

    // a bridge that is never served fills up and drops
    ready_percent = 0;
    for (int n = 0; n < 40; n++) begin
      send_ipv4(64, 8'd6, 5);
      good_frames++;
    end
    ready_percent = 70;
    wait_idle();
    frames_skipped += expected.size();
    expected.delete();

    $display("%0t: counters", $time);
    expect_register("GOOD_FRAMES",    8'h20, good_frames - frames_skipped);
    expect_register("CALLS_ISSUED",   8'h24, calls_accepted);
    expect_register("BAD_FCS",        8'h28, 1);
    expect_register("RUNTS",          8'h2C, 1);
    expect_register("OVERSIZE",       8'h30, 1);
    expect_register("NON_IPV4",       8'h34, 2);
    expect_register("RX_ERRORS",      8'h38, 1);
    expect_register("BRIDGE_FULL",    8'h3C, frames_skipped);
    expect_register("PARTIAL_FRAMES", 8'h40, loss_frames);
    expect_register("CLOCK_LOSSES",   8'h44, loss_frames);
    if (frames_skipped == 0)
      fail("the full bridge dropped nothing");
    if (frames_called != good_frames - frames_skipped)
      fail($sformatf("%0d frames called, expected %0d", frames_called, good_frames - frames_skipped));

    // receive reset with the clock running, at each of a frame's last edges
    $display("%0t: receive reset at the end of a frame", $time);
    for (int offset = -4; offset <= 6; offset++) begin
      bit kept;
      reset_at_frame_end(offset, kept);
      good_frames += int'(kept);
    end
    release_in_frame();
    if (expected.size() != 0)
      fail($sformatf("%0d frames kept over a receive reset made no call", expected.size()));

    // transmitter looped back into the receiver, frames numbered by their
    // identification; the first run keeps TX_IDENT at its reset value
    loopback = 1'b1;
    #2000;
    write_register(8'h18, 32'd1);
    $display("%0t: transmitter looped back", $time);
    loopback_run("field on the UDP source port", 1'b1, 7'd34, 16'd1000, 1'b0, 17'h10000, 5);
    write_register(8'h64, 32'hFFFFFFFF);
    expect_register("TX_IDENT",       8'h64, 32'h1FFFF);
    loopback_run("identification wrapping", 1'b1, 7'd34, 16'd2000, 1'b1, 17'h1FFFE, 4);
    loopback_run("field over byte 18", 1'b1, 7'd17, 16'h12F0, 1'b1, 17'h17F00, 3);
    loopback_run("field over bytes 18 and 19", 1'b1, 7'd18, 16'hA5A5, 1'b1, 17'h10100, 2);
    loopback_run("identification disabled", 1'b0, 7'd0, 16'd0, 1'b1, 17'h0ABCD, 3);
    expect_register("GOOD_FRAMES",    8'h20, good_frames - frames_skipped + 17);

    access_at_reset_end();

    $display("packet_port_tb: flow lookups accepted in the access cycle of an RX_CONTROL write %0d, in its acknowledge cycle %0d, in the cycle after %0d",
             rx_control_flows[0], rx_control_flows[1], rx_control_flows[2]);
    $display("packet_port_tb: frames called %0d, skipped %0d, calls %0d, traces %0d, numbered %0d, markers %0d (held %0d cycles), sent %0d, errors %0d",
             frames_called, frames_skipped, calls_accepted, traces_seen, records_numbered, markers_seen, marker_held,
             tx_frames_total, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
