// Host bridge testbench with the FT232H model and stand-in slaves.
`timescale 1ns/1ps
module host_bridge_tb;
  import engine_pkg::*;
  import host_pkg::*;

  // CLOCKS AND RESETS
  logic clk_eng = 1'b0;
  logic usb_rst_n = 1'b1;
  logic eng_rst_n = 1'b1;
  logic eng_state_rst_n;

  assign eng_state_rst_n = eng_rst_n;
  logic clk_usb;

  always #10 clk_eng = ~clk_eng;

  // PINS
  logic [7:0] usb_data_in, usb_data_out, usb_data_hiz;
  logic       usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  int         model_errors, siwu_pulses, refused_writes;

  ft232h_model #(.STALL_PERCENT(10), .SEED(7)) ft232h (
    .clkout        (clk_usb),
    .data_to_fpga  (usb_data_in),
    .data_from_fpga(usb_data_out),
    .fpga_drives   (!usb_data_hiz[0]),
    .rxf_n         (usb_rxf_n),
    .txe_n         (usb_txe_n),
    .rd_n          (usb_rd_n),
    .wr_n          (usb_wr_n),
    .oe_n          (usb_oe_n),
    .siwu_n        (usb_siwu_n),
    .error_count   (model_errors),
    .siwu_pulses   (siwu_pulses),
    .refused_writes(refused_writes)
  );

  // BUS
  logic        bus_req, bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        engine_sel, engine_ack, engine_phase;
  logic [31:0] engine_rdata;
  logic [11:0] sequencer_sel, sequencer_ack;
  logic [11:0][31:0] sequencer_rdata;
  logic [3:0]  packet_sel, packet_ack;
  logic [3:0][31:0] packet_rdata;
  logic        trace_sel, trace_ack, status_sel, status_ack;
  logic [31:0] trace_rdata, status_rdata;

  // HOST CALL PORT
  logic        host_call_valid, host_call_ready, host_result_valid, host_result_ready;
  call_t       host_call;
  logic [2:0]  host_result_status;
  logic [63:0] host_result_value;

  // READOUT SOURCE
  logic        readout_valid, readout_ready;
  logic [31:0] readout_data;
  int          readout_limit = 0;
  int          readout_index = 0;

  assign readout_valid = readout_index < readout_limit;
  assign readout_data  = 32'hC0DE_0000 + 32'(readout_index);

  always @(posedge clk_usb)
    if (readout_valid && readout_ready)
      readout_index <= readout_index + 1;

  host_bridge dut (.*);

  // ENGINE STAND-IN ON THE DIVIDED CLOCK
  logic [31:0] engine_words [64];
  int          engine_writes [64];

  initial
    for (int i = 0; i < 64; i++) begin
      engine_words[i]  = 32'hE000_0000 | 32'(i);
      engine_writes[i] = 0;
    end

  always @(posedge clk_eng or negedge eng_rst_n)
    if (!eng_rst_n) begin
      engine_phase <= 1'b0;
      engine_ack   <= 1'b0;
      engine_rdata <= '0;
    end else begin
      engine_phase <= ~engine_phase;
      if (engine_phase) begin
        engine_ack   <= engine_sel && !engine_ack;
        engine_rdata <= '0;
        if (engine_sel && !engine_ack) begin
          engine_rdata <= engine_words[bus_addr[7:2]];
          if (bus_write) begin
            engine_words[bus_addr[7:2]]  <= bus_wdata;
            engine_writes[bus_addr[7:2]] <= engine_writes[bus_addr[7:2]] + 1;
          end
        end
      end
    end

  // OTHER SLAVES
  for (genvar i = 0; i < 12; i++) begin : sequencer_slave
    tb_bus_slave #(.DELAY(1 + i % 3), .PATTERN(32'h1000_0000 | (i << 16))) slave (
      .clk(clk_eng), .rst_n(eng_rst_n), .bus_sel(sequencer_sel[i]), .bus_write,
      .bus_addr(bus_addr[7:0]), .bus_wdata, .bus_ack(sequencer_ack[i]), .bus_rdata(sequencer_rdata[i]));
  end

  for (genvar p = 0; p < 4; p++) begin : packet_slave
    tb_bus_slave #(.DELAY(2), .PATTERN(32'h2000_0000 | (p << 16))) slave (
      .clk(clk_eng), .rst_n(eng_rst_n), .bus_sel(packet_sel[p]), .bus_write,
      .bus_addr(bus_addr[7:0]), .bus_wdata, .bus_ack(packet_ack[p]), .bus_rdata(packet_rdata[p]));
  end

  tb_bus_slave #(.DELAY(1), .PATTERN(32'h3000_0000)) trace_slave (
    .clk(clk_eng), .rst_n(eng_rst_n), .bus_sel(trace_sel), .bus_write,
    .bus_addr(bus_addr[7:0]), .bus_wdata, .bus_ack(trace_ack), .bus_rdata(trace_rdata));

  tb_bus_slave #(.DELAY(3), .PATTERN(32'h4000_0000)) status_slave (
    .clk(clk_eng), .rst_n(eng_rst_n), .bus_sel(status_sel), .bus_write,
    .bus_addr(bus_addr[7:0]), .bus_wdata, .bus_ack(status_ack), .bus_rdata(status_rdata));

  // SEQUENCER CALL PORT
  // The port of sequencer 0 answers in issue order, each call after its own
  // latency of 10 to 87 cycles.
  logic [66:0] pending [16];
  longint      pending_due [16];
  int          pending_head = 0, pending_tail = 0;
  longint      eng_cycle = 0;
  longint      last_due = 0;
  int          call_seed = 5;
  int          calls_taken = 0;
  logic        refuse_calls = 1'b0;   // the port takes no call
  logic        drop_results = 1'b0;   // the port takes calls and never answers
  logic        late_results = 1'b0;   // the port answers after the bridge's timeout

  always @(posedge clk_eng) eng_cycle <= eng_cycle + 1;

  // An engine reset drops every result still owed, as the engine does. The
  // queue moves by nonblocking updates, so the bridge samples the result of
  // the handshake cycle whatever order the simulator runs the blocks in.
  always @(posedge clk_eng) begin
    call_seed = call_seed * 1103515245 + 12345;
    if (host_call_valid && host_call_ready) begin
      calls_taken <= calls_taken + 1;
      if (!drop_results) begin
        last_due = late_results ? eng_cycle + 70000 : eng_cycle + 10 + ((call_seed >>> 16) & 32'h7FFF) % 78;
        if (pending_head != pending_tail && last_due < pending_due[(pending_tail + 15) % 16])
          last_due = pending_due[(pending_tail + 15) % 16];
        pending[pending_tail % 16]     <= {host_call.key[63:0] + host_call.operand + 64'd4, host_call.op[2:0]};
        pending_due[pending_tail % 16] <= last_due;
        pending_tail                   <= pending_tail + 1;
      end
    end
    if (!eng_rst_n)
      pending_head <= pending_tail;
    else if (host_result_valid && host_result_ready)
      pending_head <= pending_head + 1;
    call_seed = call_seed * 1103515245 + 12345;
    host_call_ready <= eng_rst_n && ((call_seed >>> 16) & 3) != 0 && pending_tail - pending_head < 15 && !refuse_calls;
  end

  assign host_result_valid  = eng_rst_n && pending_head != pending_tail && pending_due[pending_head % 16] <= eng_cycle;
  assign host_result_status = pending[pending_head % 16][2:0];
  assign host_result_value  = pending[pending_head % 16][66:3];

  // HOST SIDE
  int   failures = 0;
  int   checks = 0;
  logic [7:0] frame [0:127];
  logic [7:0] reply [0:70000];
  int   reply_length;
  logic [7:0] reply_code, reply_tag;
  logic       reply_check_ok;
  int   bad_frames = 0;

  task check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL: %s", $time, message);
    end
  endtask

  task send_frame(input logic [7:0] code, input logic [7:0] tag, input int length,
                            input logic corrupt);
    logic [7:0] crc;
    crc = 8'd0;
    ft232h.host_send(SYNC_COMMAND);
    ft232h.host_send(code);
    ft232h.host_send(tag);
    ft232h.host_send(8'(length));
    ft232h.host_send(8'(length >> 8));
    crc = crc8_step(crc, code);
    crc = crc8_step(crc, tag);
    crc = crc8_step(crc, 8'(length));
    crc = crc8_step(crc, 8'(length >> 8));
    for (int i = 0; i < length && i < 128; i++) begin
      ft232h.host_send(frame[i]);
      crc = crc8_step(crc, frame[i]);
    end
    ft232h.host_send(corrupt ? ~crc : crc);
  endtask

  // A byte that does not come within the wait ends the reply, and the
  // check of the awaited reply then fails.
  logic reply_missing = 1'b0;

  task next_byte(output logic [7:0] value);
    int waited;
    waited = 0;
    value = 8'd0;
    while (ft232h.host_available() == 0 && waited < 200000 && !reply_missing) begin
      @(posedge clk_usb);
      waited++;
    end
    if (ft232h.host_available() == 0) begin
      if (!reply_missing)
        $display("%t no response byte", $time);
      reply_missing = 1'b1;
    end else begin
      ft232h.host_receive(value);
    end
  endtask

  // Reads one response frame, skipping bytes until the sync byte.
  task get_reply();
    logic [7:0] value, crc;
    reply_missing = 1'b0;
    do next_byte(value); while (value != SYNC_RESPONSE && !reply_missing);
    next_byte(reply_code);
    next_byte(reply_tag);
    next_byte(value);
    reply_length = value;
    next_byte(value);
    reply_length = reply_length | (int'(value) << 8);
    crc = crc8_step(crc8_step(crc8_step(crc8_step(8'd0, reply_code), reply_tag), 8'(reply_length)), 8'(reply_length >> 8));
    for (int i = 0; i < reply_length; i++) begin
      next_byte(reply[i]);
      crc = crc8_step(crc, reply[i]);
    end
    next_byte(value);
    reply_check_ok = value == crc;
  endtask

  // Reads responses until one carries the tag, counting frames that fail their check.
  task expect_reply(input logic [7:0] code, input logic [7:0] tag, input string what);
    int tries;
    tries = 0;
    do begin
      get_reply();
      if (!reply_check_ok)
        bad_frames++;
      tries++;
    end while ((!reply_check_ok || reply_tag != tag) && tries < 8 && !reply_missing);
    check(!reply_missing && reply_check_ok && reply_tag == tag && reply_code == code,
          $sformatf("%s: code %h tag %h, expected %h %h (payload %h %h)", what, reply_code, reply_tag, code, tag, reply[0], reply[1]));
  endtask

  function automatic logic [31:0] reply_word(input int offset);
    reply_word = {reply[offset + 3], reply[offset + 2], reply[offset + 1], reply[offset]};
  endfunction

  task reg_write(input logic [15:0] address, input logic [31:0] value, input logic [7:0] tag);
    frame[0] = address[7:0];  frame[1] = address[15:8];
    frame[2] = value[7:0];    frame[3] = value[15:8];
    frame[4] = value[23:16];  frame[5] = value[31:24];
    send_frame(CMD_REG_WRITE, tag, LEN_REG_WRITE, 1'b0);
  endtask

  task reg_read(input logic [15:0] address, input logic [7:0] tag);
    frame[0] = address[7:0];  frame[1] = address[15:8];
    send_frame(CMD_REG_READ, tag, LEN_REG_READ, 1'b0);
  endtask

  task host_call_send(input int port, input logic [3:0] op, input logic [3:0] map,
                                input logic [127:0] key, input logic [63:0] operand, input logic [7:0] tag);
    frame[0] = 8'(port);
    frame[1] = {map, op};
    for (int i = 0; i < 16; i++) frame[2 + i]  = key[8*i +: 8];
    for (int i = 0; i < 8; i++)  frame[18 + i] = operand[8*i +: 8];
    for (int i = 0; i < 8; i++)  frame[26 + i] = 8'(i);
    send_frame(CMD_HOST_CALL, tag, LEN_HOST_CALL, 1'b0);
  endtask

  task expect_read(input logic [15:0] address, input logic [31:0] value, input logic [7:0] tag);
    reg_read(address, tag);
    expect_reply(CMD_REG_READ | RSP_FLAG, tag, $sformatf("read %h", address));
    check(reply_length == 4 && reply_word(0) == value,
          $sformatf("read %h gave %h, expected %h", address, reply_word(0), value));
  endtask

  // PIN FLOW CONTROL CASES
  // The flags reach the bridge a cycle late. Each case holds a flag high in
  // the middle of a burst, at a chosen offset from the first strobe.
  task wait_for_strobe(input logic is_write);
    int waited;
    waited = 0;
    while ((is_write ? usb_wr_n : usb_rd_n) && waited < 100000) begin
      @(negedge clk_usb);
      waited++;
    end
  endtask

  task txe_rise_case(input int words, input int delay, input int hold, input logic [7:0] tag);
    int refused_before, first;
    refused_before = refused_writes;
    first = readout_limit;
    readout_limit = readout_limit + words;
    frame[0] = 8'(words); frame[1] = 8'd0;
    send_frame(CMD_TRACE_READ, tag, LEN_TRACE_READ, 1'b0);
    wait_for_strobe(1'b1);
    repeat (delay) @(negedge clk_usb);
    ft232h.hold_txe = 1'b1;
    repeat (hold) @(negedge clk_usb);
    ft232h.hold_txe = 1'b0;
    expect_reply(RSP_TRACE_READ, tag, $sformatf("TXE# high after %0d cycles of a burst", delay));
    begin
      logic words_good;
      words_good = reply_length == 4 * words + 2 && reply[4 * words] == 8'(words);
      for (int w = 0; w < words; w++)
        words_good &= reply_word(4 * w) == 32'hC0DE_0000 + 32'(first + w);
      check(words_good, $sformatf("TXE# high after %0d cycles: response payload", delay));
    end
    check(refused_writes > refused_before,
          $sformatf("TXE# high after %0d cycles: no byte refused", delay));
    $display("%t TXE# held high for %0d cycles from cycle %0d of a burst: %0d offers refused by the model",
             $time, hold, delay, refused_writes - refused_before);
  endtask

  task rxf_rise_case(input int delay, input int hold, input logic [7:0] tag);
    logic [127:0] key;
    key = {64'(tag), 64'h0BAD_F00D_0000_0000 + 64'(delay)};
    host_call_send(4, 4'd2, 4'd1, key, 64'(hold), tag);
    wait_for_strobe(1'b0);
    repeat (delay) @(negedge clk_usb);
    ft232h.hold_rxf = 1'b1;
    repeat (hold) @(negedge clk_usb);
    ft232h.hold_rxf = 1'b0;
    expect_reply(CMD_HOST_CALL | RSP_FLAG, tag, $sformatf("RXF# high after %0d cycles of a read", delay));
    check(reply_length == 9 && {reply_word(5), reply_word(1)} == key[63:0] + 64'(hold) + 64'd4,
          $sformatf("RXF# high after %0d cycles: call result", delay));
  endtask

  task pin_cases();
    // TXE# rising inside a response burst, at several offsets and lengths,
    // with the random stalls off so that every refused byte comes from the case
    ft232h.stalls_off = 1'b1;
    for (int c = 0; c < 6; c++)
      txe_rise_case(24, c, 1 + c % 3, 8'(8'h84 + c));

    // RXF# rising inside a command read
    for (int c = 0; c < 6; c++)
      rxf_rise_case(c * 3, 1 + c % 3, 8'(8'h8A + c));
    ft232h.stalls_off = 1'b0;

    // back-to-back frames in both directions while TXE# pulses every few cycles
    begin
      int refused_before;
      refused_before = refused_writes;
      fork
        begin
          for (int e = 0; e < 8; e++) begin
            for (int k = 0; k < 4; k++)
              frame[k] = 8'(8'h11 * (k + 1) + 8'(e));
            send_frame(CMD_ECHO, 8'(8'hE0 + e), LEN_ECHO, 1'b0);
          end
          reg_read(16'h5004, 8'hE8);
          reg_read(16'h2404, 8'hE9);
        end
        begin
          wait_for_strobe(1'b1);
          for (int p = 0; p < 40; p++) begin
            repeat (2 + p % 4) @(negedge clk_usb);
            ft232h.hold_txe = 1'b1;
            repeat (1 + p % 2) @(negedge clk_usb);
            ft232h.hold_txe = 1'b0;
          end
        end
      join
      for (int e = 0; e < 8; e++) begin
        expect_reply(CMD_ECHO | RSP_FLAG, 8'(8'hE0 + e), $sformatf("back-to-back echo %0d", e));
        check(reply_word(0) == {8'(8'h44 + e), 8'(8'h33 + e), 8'(8'h22 + e), 8'(8'h11 + e)},
              $sformatf("back-to-back echo %0d payload", e));
      end
      expect_reply(CMD_REG_READ | RSP_FLAG, 8'hE8, "back-to-back read 1");
      check(reply_word(0) == 32'hDEADBEEF, "back-to-back read 1 value");
      expect_reply(CMD_REG_READ | RSP_FLAG, 8'hE9, "back-to-back read 2");
      check(reply_word(0) == 32'hDEADBEEF, "back-to-back read 2 value");
      check(refused_writes > refused_before, "back-to-back: no byte refused");
    end
  endtask

  task finish_run();
    repeat (100) @(posedge clk_usb);
    check(model_errors == 0, $sformatf("FT232H model flagged %0d protocol errors", model_errors));
    $display("host_bridge_tb: %0d checks, %0d failures, %0d frames failed their check byte, %0d send-immediate pulses",
             checks, failures, bad_frames, siwu_pulses);
    if (failures == 0)
      $display("PASS host_bridge_tb");
    else
      $display("FAIL host_bridge_tb");
    $finish;
  endtask

  // TEST SEQUENCE
  logic [15:0] addresses [8];
  logic [127:0] call_key [24];
  logic [63:0]  call_operand [24];
  logic [3:0]   call_op [24];
  int           taken_before;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("host_bridge_tb.vcd");
      $dumpvars(0, host_bridge_tb);
    end
    #1;
    usb_rst_n = 1'b0;
    eng_rst_n = 1'b0;
    repeat (5) @(posedge clk_eng);
    eng_rst_n = 1'b1;
    @(posedge clk_usb);
    usb_rst_n = 1'b1;
    repeat (20) @(posedge clk_eng);
    // Icarus 13 gives $isunknown as 1 for a known vector wider than 32 bits, so the reduction is tested.
    check((^{usb_data_hiz, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, bus_req, engine_sel,
             sequencer_sel, packet_sel, trace_sel, status_sel, host_call_valid,
             host_result_ready, readout_ready}) !== 1'bx, "control outputs known after reset");

    // +latency times an echo and a host call from the first command byte
    // to the last response byte, without random stalls
    if ($test$plusargs("latency")) begin
      realtime start;
      ft232h.stalls_off = 1'b1;
      frame[0] = 8'h01; frame[1] = 8'h02; frame[2] = 8'h03; frame[3] = 8'h04;
      @(posedge clk_usb);
      start = $realtime;
      send_frame(CMD_ECHO, 8'h02, LEN_ECHO, 1'b0);
      expect_reply(CMD_ECHO | RSP_FLAG, 8'h02, "timed echo");
      $display("LATENCY echo %0.0f ns", $realtime - start);
      @(posedge clk_usb);
      start = $realtime;
      host_call_send(4, 4'd2, 4'd0, 128'd3, 64'd4, 8'h03);
      expect_reply(CMD_HOST_CALL | RSP_FLAG, 8'h03, "timed host call");
      $display("LATENCY host call %0.0f ns", $realtime - start);
      finish_run();
    end

    // +pin_cases runs the flag cases alone, without random stalls
    if ($test$plusargs("pin_cases")) begin
      ft232h.stalls_off = 1'b1;
      pin_cases();
      finish_run();
    end

    // echo
    frame[0] = 8'h11; frame[1] = 8'h22; frame[2] = 8'h33; frame[3] = 8'h44;
    send_frame(CMD_ECHO, 8'h01, LEN_ECHO, 1'b0);
    expect_reply(CMD_ECHO | RSP_FLAG, 8'h01, "echo");
    check(reply_word(0) == 32'h44332211, "echo payload");

    // register write and read on every slave
    addresses[0] = 16'h0010; addresses[1] = 16'h0FC;  addresses[2] = 16'h1304; addresses[3] = 16'h1B08;
    addresses[4] = 16'h2208; addresses[5] = 16'h3010; addresses[6] = 16'h4000; addresses[7] = 16'h23FC;
    for (int i = 0; i < 8; i++)
      reg_write(addresses[i], 32'hA500_0000 | 32'(i), 8'(16 + i));
    for (int i = 0; i < 8; i++)
      expect_reply(CMD_REG_WRITE | RSP_FLAG, 8'(16 + i), "register write");
    for (int i = 0; i < 8; i++)
      expect_read(addresses[i], 32'hA500_0000 | 32'(i), 8'(32 + i));
    check(engine_writes[4] == 1, "engine register written once");

    // unmapped addresses
    expect_read(16'h5000, 32'hDEADBEEF, 8'h30);
    expect_read(16'h1C00, 32'hDEADBEEF, 8'h31);
    expect_read(16'h2400, 32'hDEADBEEF, 8'h32);
    reg_write(16'h0800, 32'h1, 8'h33);
    expect_reply(CMD_REG_WRITE | RSP_FLAG, 8'h33, "unmapped write");

    // pipelined host calls
    for (int c = 0; c < 24; c++) begin
      call_op[c]      = 4'(c % 7);
      call_key[c]     = {64'(c * 3), 64'h0123_4567_0000_0000 + 64'(c)};
      call_operand[c] = 64'(c * 1000);
      host_call_send(4, call_op[c], 4'(c % 16), call_key[c], call_operand[c], 8'(64 + c));
      if (c == 10)
        reg_read(16'h1304, 8'h5A);
    end
    for (int c = 0; c < 24; c++) begin
      expect_reply(CMD_HOST_CALL | RSP_FLAG, 8'(64 + c), $sformatf("call %0d", c));
      check(reply_length == 9 && reply[0] == 8'(call_op[c][2:0]) &&
            {reply_word(5), reply_word(1)} == call_key[c][63:0] + call_operand[c] + 64'd4,
            $sformatf("call %0d result", c));
      if (c == 10) begin
        expect_reply(CMD_REG_READ | RSP_FLAG, 8'h5A, "read between calls");
        check(reply_word(0) == 32'hA5000002, "read between calls value");
      end
    end

    // malformed commands are answered with an error and never run
    reg_write(16'h0020, 32'h0BAD_0001, 8'h70);
    frame[0] = 8'h20; frame[1] = 8'h00; frame[2] = 8'h01; frame[3] = 8'h00; frame[4] = 8'hAD; frame[5] = 8'h0B;
    send_frame(CMD_REG_WRITE, 8'h71, LEN_REG_WRITE, 1'b1);
    expect_reply(CMD_REG_WRITE | RSP_FLAG, 8'h70, "good write");
    expect_reply(RSP_ERROR, 8'h71, "bad check");
    check(reply[1] == ERR_BAD_CHECK, "bad check reason");
    send_frame(8'h09, 8'h72, 4, 1'b0);
    expect_reply(RSP_ERROR, 8'h72, "unknown code");
    check(reply[1] == ERR_UNKNOWN_CODE, "unknown code reason");
    send_frame(CMD_REG_WRITE, 8'h73, 5, 1'b0);
    expect_reply(RSP_ERROR, 8'h73, "bad length");
    check(reply[1] == ERR_BAD_LENGTH, "bad length reason");
    host_call_send(2, 4'd0, 4'd0, 128'd5, 64'd0, 8'h74);
    expect_reply(RSP_ERROR, 8'h74, "bad port");
    check(reply[1] == ERR_BAD_ARGUMENT, "bad port reason");

    // ports 5 to 15 have no host mode, so their calls are refused at once
    taken_before = calls_taken;
    host_call_send(5, 4'd0, 4'd0, 128'd5, 64'd0, 8'h7A);
    host_call_send(15, 4'd0, 4'd0, 128'd5, 64'd0, 8'h7B);
    host_call_send(4, 4'd2, 4'd0, 128'd8, 64'd9, 8'h7C);
    expect_reply(RSP_ERROR, 8'h7A, "call to port 5");
    check(reply_length == 2 && reply[0] == CMD_HOST_CALL && reply[1] == ERR_BAD_ARGUMENT, "call to port 5 reason");
    expect_reply(RSP_ERROR, 8'h7B, "call to port 15");
    check(reply_length == 2 && reply[0] == CMD_HOST_CALL && reply[1] == ERR_BAD_ARGUMENT, "call to port 15 reason");
    expect_reply(CMD_HOST_CALL | RSP_FLAG, 8'h7C, "call to port 4 after refused calls");
    check({reply_word(5), reply_word(1)} == 64'd8 + 64'd9 + 64'd4, "call to port 4 after refused calls value");
    check(calls_taken == taken_before + 1, "refused calls never reach the port");
    reg_write(16'h0022, 32'h0BAD_0002, 8'h75);
    expect_reply(RSP_ERROR, 8'h75, "unaligned address");
    send_frame(CMD_ECHO, 8'h76, 200, 1'b0);
    expect_reply(RSP_ERROR, 8'h76, "oversized frame");
    check(reply[1] == ERR_BAD_LENGTH, "oversized reason");
    frame[0] = 8'h5A; frame[1] = 8'hA5; frame[2] = 8'h00; frame[3] = 8'h01;
    send_frame(CMD_ECHO, 8'h77, LEN_ECHO, 1'b0);
    expect_reply(CMD_ECHO | RSP_FLAG, 8'h77, "echo after errors");
    expect_read(16'h0020, 32'h0BAD_0001, 8'h78);
    check(engine_writes[8] == 1, "bad frames did not write");

    // trace readout
    readout_limit = 10;
    frame[0] = 8'd10; frame[1] = 8'd0;
    send_frame(CMD_TRACE_READ, 8'h80, LEN_TRACE_READ, 1'b0);
    expect_reply(RSP_TRACE_READ, 8'h80, "trace read");
    check(reply_length == 42, "trace read length");
    for (int w = 0; w < 10; w++)
      check(reply_word(4 * w) == 32'hC0DE_0000 + 32'(w), $sformatf("trace word %0d", w));
    check(reply[40] == 8'd10 && reply[41] == 8'd0, "trace valid count");

    // a readout that runs dry is padded after the timeout
    readout_limit = 13;
    frame[0] = 8'd5; frame[1] = 8'd0;
    send_frame(CMD_TRACE_READ, 8'h81, LEN_TRACE_READ, 1'b0);
    expect_reply(RSP_TRACE_READ, 8'h81, "short trace read");
    check(reply_word(8) == 32'hC0DE_000C && reply_word(12) == 32'h0 && reply[20] == 8'd3,
          "short trace read padding");

    pin_cases();

    // USB reset in the middle of a command
    frame[0] = 8'h30; frame[1] = 8'h00; frame[2] = 8'hEE; frame[3] = 8'hEE; frame[4] = 8'hEE; frame[5] = 8'hEE;
    ft232h.host_send(SYNC_COMMAND);
    ft232h.host_send(CMD_REG_WRITE);
    ft232h.host_send(8'h90);
    ft232h.host_send(8'd6);
    ft232h.host_send(8'd0);
    ft232h.host_send(8'h30);
    ft232h.host_send(8'h00);
    repeat (200) @(posedge clk_usb);
    usb_rst_n = 1'b0;
    repeat (7) @(posedge clk_usb);
    usb_rst_n = 1'b1;
    while (ft232h.host_available() != 0) begin
      logic [7:0] discard;
      ft232h.host_receive(discard);
    end
    reg_write(16'h0034, 32'h600D_0003, 8'h91);
    expect_reply(CMD_REG_WRITE | RSP_FLAG, 8'h91, "write after USB reset");
    expect_read(16'h0030, 32'hE000_000C, 8'h92);
    expect_read(16'h0034, 32'h600D_0003, 8'h93);
    check(engine_writes[4] == 1 && engine_writes[8] == 1 && engine_writes[13] == 1,
          "no command ran twice across the USB reset");

    // engine reset with calls in flight: they are dropped without a response
    for (int c = 0; c < 4; c++)
      host_call_send(4, 4'd1, 4'd0, 128'(c), 64'd0, 8'(160 + c));
    repeat (60) @(posedge clk_eng);
    eng_rst_n = 1'b0;
    repeat (3) @(posedge clk_eng);
    eng_rst_n = 1'b1;
    repeat (40) @(posedge clk_eng);
    frame[0] = 8'h01; frame[1] = 8'h02; frame[2] = 8'h03; frame[3] = 8'h04;
    send_frame(CMD_ECHO, 8'hB0, LEN_ECHO, 1'b0);
    expect_reply(CMD_ECHO | RSP_FLAG, 8'hB0, "echo after engine reset");
    host_call_send(4, 4'd2, 4'd3, 128'h77, 64'h1, 8'hB1);
    expect_reply(CMD_HOST_CALL | RSP_FLAG, 8'hB1, "call after engine reset");
    check({reply_word(5), reply_word(1)} == 64'h77 + 64'h1 + 64'd4, "call after engine reset value");

    // engine reset while a response waits half sent: the frame is padded and fails its check
    force usb_txe_n = 1'b1;
    for (int e = 0; e < 4; e++) begin
      frame[0] = 8'(e); frame[1] = 8'h00; frame[2] = 8'h00; frame[3] = 8'h00;
      send_frame(CMD_ECHO, 8'(200 + e), LEN_ECHO, 1'b0);
    end
    repeat (400) @(posedge clk_usb);
    eng_rst_n = 1'b0;
    repeat (3) @(posedge clk_eng);
    eng_rst_n = 1'b1;
    repeat (20) @(posedge clk_usb);
    release usb_txe_n;
    begin
      int bad_before;
      bad_before = bad_frames;
      frame[0] = 8'h0A; frame[1] = 8'h0B; frame[2] = 8'h0C; frame[3] = 8'h0D;
      send_frame(CMD_ECHO, 8'hC0, LEN_ECHO, 1'b0);
      expect_reply(CMD_ECHO | RSP_FLAG, 8'hC0, "echo after a cut response");
      check(bad_frames == bad_before + 1, "the cut response failed its check");
    end

    // a result that arrives after its call timed out is dropped, and the
    // port's next call gets its own result
    late_results = 1'b1;
    host_call_send(4, 4'd0, 4'd0, 128'd6, 64'd7, 8'hD4);
    expect_reply(RSP_ERROR, 8'hD4, "call answered after the timeout");
    check(reply[1] == ERR_CALL_TIMEOUT, "late call reason");
    late_results = 1'b0;
    repeat (6000) @(posedge clk_eng);
    check(pending_head == pending_tail, "late result taken");
    host_call_send(4, 4'd2, 4'd0, 128'd20, 64'd30, 8'hD5);
    expect_reply(CMD_HOST_CALL | RSP_FLAG, 8'hD5, "call after a late result");
    check({reply_word(5), reply_word(1)} == 64'd20 + 64'd30 + 64'd4, "call after a late result value");

    // a port that takes no call, and one that never answers, end in an error;
    // the engine never loses a result outside a reset, so this runs last
    refuse_calls = 1'b1;
    host_call_send(4, 4'd0, 4'd0, 128'd1, 64'd0, 8'hD0);
    expect_reply(RSP_ERROR, 8'hD0, "call to a port that takes none");
    check(reply[0] == CMD_HOST_CALL && reply[1] == ERR_CALL_TIMEOUT, "refused call reason");
    refuse_calls = 1'b0;
    drop_results = 1'b1;
    host_call_send(4, 4'd0, 4'd0, 128'd2, 64'd0, 8'hD1);
    expect_reply(RSP_ERROR, 8'hD1, "call that is never answered");
    check(reply[1] == ERR_CALL_TIMEOUT, "unanswered call reason");
    drop_results = 1'b0;
    expect_read(16'h0034, 32'h600D_0003, 8'hD3);

    finish_run();
  end

  initial begin
    #20ms;
    $display("FAIL host_bridge_tb: timeout");
    $finish;
  end

endmodule
