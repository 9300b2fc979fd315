// Trace store testbench with the SDRAM model.
`timescale 1ns/1ps
module trace_store_tb;
  import engine_pkg::*;

  localparam int INIT_CYCLES = 2000;

  // CLOCKS AND RESETS
  logic clk_eng = 1'b0, clk_sdram = 1'b0, clk_usb = 1'b0;
  logic eng_rst_n = 1'b1, sdram_rst_n = 1'b1, usb_rst_n = 1'b1;
  // The device reset comes once, at the start; the later resets are soft.
  logic eng_device_rst_n = 1'b1, sdram_device_rst_n = 1'b1;

  always #10    clk_eng   = ~clk_eng;
  always #5     clk_sdram = ~clk_sdram;
  always #8.333 clk_usb   = ~clk_usb;

  // DUT
  logic [3:0]       record_valid;
  logic [3:0][95:0] record_data;
  logic [3:0]       lane_valid;
  result_t [3:0]    lane_result;
  logic             bus_sel, bus_write, bus_ack;
  logic [7:0]       bus_addr;
  logic [31:0]      bus_wdata, bus_rdata;
  logic             readout_valid, readout_ready;
  logic [31:0]      readout_data;
  logic             sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [1:0]       sdram_ba;
  logic [12:0]      sdram_a;
  logic [3:0]       sdram_dqm;
  logic [31:0]      sdram_dq_out, sdram_dq_in;

  trace_store #(.STORE_WORDS_LOG2(15), .SDRAM_INIT_CYCLES(INIT_CYCLES)) dut (.*);

  // I/O REGISTERS OF THE TOP
  // The I/O registers come up as DESELECT with DQM high, as the top sets them.
  logic        pin_cke = 1'b1, pin_cs_n = 1'b1, pin_ras_n = 1'b1, pin_cas_n = 1'b1, pin_we_n = 1'b1;
  logic        pin_dq_oe = 1'b0, pin_rst_n = 1'b0;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm = 4'hF;
  logic [31:0] pin_dq, model_dq;
  logic        model_drives;
  int          model_errors, model_writes, model_reads, model_unknown, model_refreshes;
  logic        model_ready;

  // The command, address, DQM and bus release flops take the SDRAM reset
  // synchronously, as the I/O cell flops of the image do.
  always @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= 5'b11111;
      {pin_ba, pin_a, pin_dqm, pin_dq, pin_dq_oe} <= {2'd0, 13'd0, 4'hF, 32'd0, 1'b0};
    end else begin
      {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
      {pin_ba, pin_a, pin_dqm, pin_dq, pin_dq_oe} <= {sdram_ba, sdram_a, sdram_dqm, sdram_dq_out, sdram_dq_oe};
    end
    pin_rst_n   <= sdram_rst_n;
    sdram_dq_in <= model_dq;
  end

  sdram_model #(.POWER_UP_CYCLES(INIT_CYCLES - 200)) sdram (
    .clk(clk_sdram), .ctrl_rst_n(pin_rst_n),
    .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
    .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq_in(pin_dq), .dq_in_drive(pin_dq_oe),
    .dq_out(model_dq), .dq_out_drive(model_drives),
    .error_count(model_errors), .write_words(model_writes), .read_words(model_reads),
    .unknown_reads(model_unknown), .refresh_count(model_refreshes), .initialized(model_ready));

  // CHECKS
  int failures = 0;
  int checks = 0;

  task check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL: %s", $time, message);
    end
  endtask

  // REGISTER ACCESS
  task bus_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    @(negedge clk_eng);
    bus_sel   = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    do @(posedge clk_eng); while (!bus_ack);
    value = bus_rdata;
    @(negedge clk_eng);
    bus_sel = 1'b0;
  endtask

  logic [31:0] scratch;

  task reg_write(input logic [7:0] address, input logic [31:0] data);
    bus_access(1'b1, address, data, scratch);
  endtask

  task reg_read(input logic [7:0] address, output logic [31:0] value);
    bus_access(1'b0, address, 32'd0, value);
  endtask

  // RECORD SOURCE
  // Every port starts a frame every 30 to 37 cycles and gives its three
  // records within a few cycles, which is 0.36 records a cycle in all.
  logic        source_on = 1'b0;
  logic        source_saturate = 1'b0;  // every port every cycle
  int          sequence_number [4];
  int          next_frame [4];
  int          frame_left [4];
  int          source_seed = 11;
  longint      eng_cycle = 0;
  int          generated = 0;

  // Call kind (bits 68:67) and port (70:69) are set as the packet ports set
  // them, so that no test record is taken for a marker.
  function logic [95:0] make_record(input int port, input int number);
    logic [31:0] mix;
    mix = 32'(number) * 32'h9E37_79B9 ^ 32'(port) * 32'h85EB_CA6B;
    make_record = {mix, 32'(number), 8'hA5, 8'(port), 16'(number)};
    make_record[68:67] = 2'(number % 3);
    make_record[70:69] = 2'(port);
  endfunction

  // A clock-loss marker as a packet port writes it.
  function logic [95:0] make_clock_marker(input int port);
    make_clock_marker = {16'd0, 9'd0, 2'(port), 2'd3, 3'b100, 32'd0, 32'd0};
  endfunction

  function automatic logic is_marker(input logic [95:0] record);
    is_marker = record[68:67] == 2'd3;
  endfunction

  initial
    for (int p = 0; p < 4; p++) begin
      sequence_number[p] = 0;
      next_frame[p] = p * 7;
      frame_left[p] = 0;
    end

  int clock_marker_port = -1;          // set to send one clock-loss marker

  always @(posedge clk_eng) begin
    eng_cycle <= eng_cycle + 1;
    for (int p = 0; p < 4; p++) begin
      record_valid[p] <= 1'b0;
      if (clock_marker_port == p) begin
        record_valid[p]   <= 1'b1;
        record_data[p]    <= make_clock_marker(p);
        clock_marker_port = -1;
      end else if (source_on) begin
        source_seed = source_seed * 1103515245 + 12345;
        if (eng_cycle >= next_frame[p] && frame_left[p] == 0) begin
          frame_left[p] = 3;
          next_frame[p] = int'(eng_cycle) + 30 + ((source_seed >>> 16) & 7);
        end
        if (source_saturate || (frame_left[p] != 0 && ((source_seed >>> 20) & 3) != 0)) begin
          record_valid[p]   <= 1'b1;
          record_data[p]    <= make_record(p, sequence_number[p]);
          sequence_number[p] = sequence_number[p] + 1;
          if (frame_left[p] != 0)
            frame_left[p]    = frame_left[p] - 1;
          generated          = generated + 1;
        end
      end
    end
  end

  // READOUT SINK
  logic [31:0] words [0:131071];
  int          word_count = 0;
  int          sink_seed = 3;
  logic        sink_on = 1'b1;

  always @(posedge clk_usb) begin
    if (readout_valid && readout_ready) begin
      words[word_count] = readout_data;
      word_count++;
    end
    sink_seed = sink_seed * 1103515245 + 12345;
    readout_ready <= sink_on && ((sink_seed >>> 16) & 7) != 0;
  end

  task read_back(input int address, input int length);
    int waited;
    word_count = 0;
    reg_write(8'h14, 32'(address));
    reg_write(8'h18, 32'(length));
    waited = 0;
    while (word_count < length && waited < 400000) begin
      @(posedge clk_usb);
      waited++;
    end
    check(word_count == length, $sformatf("readback of %0d words gave %0d", length, word_count));
  endtask

  // Checks that the words hold whole records, each port in order without a gap.
  task check_records(input int count, input logic gaps_allowed, input string what);
    int expected [4];
    int bad;
    bad = 0;
    for (int p = 0; p < 4; p++)
      expected[p] = -1;
    for (int r = 0; r < count; r++) begin
      logic [95:0] record;
      int port, number;
      record = {words[3 * r + 2], words[3 * r + 1], words[3 * r]};
      if (is_marker(record)) begin
        if (!gaps_allowed) begin
          if (bad < 5)
            $display("%t %s: record %0d is a marker: %h", $time, what, r, record);
          bad++;
        end
        continue;
      end
      port   = int'(record[23:16]);
      number = int'(record[63:32]);
      if (port > 3 || record != make_record(port, number)) begin
        if (bad < 5)
          $display("%t %s: record %0d corrupt: %h", $time, what, r, record);
        bad++;
      end else begin
        if (expected[port] >= 0 && (gaps_allowed ? number <= expected[port] - 1 : number != expected[port])) begin
          if (bad < 5)
            $display("%t %s: record %0d port %0d number %0d, expected %0d", $time, what, r, port, number, expected[port]);
          bad++;
        end
        expected[port] = number + 1;
      end
    end
    check(bad == 0, $sformatf("%s: %0d bad records of %0d", what, bad, count));
  endtask

  // WINDOW SOURCE
  logic window_on = 1'b0;
  int   window_count = 0;
  int   trigger_at = -1;

  always @(posedge clk_eng)
    if (window_on)
      window_count <= window_count + 1;

  for (genvar l = 0; l < 4; l++) begin : lane_source
    always @(posedge clk_eng) begin
      lane_valid[l]         <= window_on;
      lane_result[l].port   <= 4'(l + 4 * (window_count % 3));
      lane_result[l].slot   <= 4'(window_count);
      lane_result[l].status <= 3'd0;
      lane_result[l].value  <= 64'(window_count * 4 + l);
      lane_result[l].op     <= window_count == trigger_at && l == 2 ? OP_FETCH_ADD : OP_LOOKUP;
      lane_result[l].map    <= 4'd3;
      lane_result[l].digest <= 16'(window_count);
    end
  end

  function automatic logic fifos_empty();
    fifos_empty = !dut.port_fifo[0].cdc_record_fifo.read_valid && !dut.port_fifo[1].cdc_record_fifo.read_valid &&
                  !dut.port_fifo[2].cdc_record_fifo.read_valid && !dut.port_fifo[3].cdc_record_fifo.read_valid;
  endfunction

  // RECORDS ENTERING THE PORT FIFOS
  // Every write into a port FIFO is logged per port. Each FIFO marker is
  // checked in the cycle it is written. Its count must close the gap in the
  // port's numbers between the records around it, its stamp must be the
  // engine cycle since the engine reset, and a record that arrives in its
  // cycle must be the port's next write (the skid).
  localparam int LOG_DEPTH = 65536;

  logic [95:0] fifo_log [0:4*LOG_DEPTH-1];
  int          log_length [4];
  int          reopen_index [4];       // first write after the FIFO was last closed
  logic [3:0]  port_closed;
  logic        log_on = 1'b0;
  int          stamp_model = 0;
  int          last_number [4];
  longint      gap_expected [4];
  logic [3:0]  marker_before;
  logic [3:0]  arrival_before;
  logic [95:0] arrival_record [4];
  int          marker_errors = 0;
  int          fifo_markers = 0;
  int          skid_writes = 0;
  int          skid_drops = 0;
  int          double_drops = 0;         // skid record and arriving record dropped together

  always @(posedge clk_eng or negedge eng_rst_n)
    if (!eng_rst_n)
      stamp_model <= 0;
    else
      stamp_model <= stamp_model + 1;

  task log_start();
    for (int p = 0; p < 4; p++) begin
      log_length[p]   = 0;
      reopen_index[p] = 0;
      last_number[p]  = -1;
      gap_expected[p] = 0;
    end
    port_closed    = '0;
    fifo_markers   = 0;
    skid_writes    = 0;
    skid_drops     = 0;
    double_drops   = 0;
    marker_before  = '0;
    arrival_before = '0;
    log_on         = 1'b1;
  endtask

  function automatic logic fifo_write_open(input int p);
    case (p)
      0: fifo_write_open = dut.port_fifo[0].cdc_record_fifo.write_open;
      1: fifo_write_open = dut.port_fifo[1].cdc_record_fifo.write_open;
      2: fifo_write_open = dut.port_fifo[2].cdc_record_fifo.write_open;
      default: fifo_write_open = dut.port_fifo[3].cdc_record_fifo.write_open;
    endcase
  endfunction

  function automatic logic fifo_write_ready(input int p);
    case (p)
      0: fifo_write_ready = dut.port_fifo[0].cdc_record_fifo.write_ready;
      1: fifo_write_ready = dut.port_fifo[1].cdc_record_fifo.write_ready;
      2: fifo_write_ready = dut.port_fifo[2].cdc_record_fifo.write_ready;
      default: fifo_write_ready = dut.port_fifo[3].cdc_record_fifo.write_ready;
    endcase
  endfunction

  // Sampled at the falling edge, when the cycle's write is settled.
  always @(negedge clk_eng) begin
    if (log_on) begin
      for (int p = 0; p < 4; p++) begin
        logic        write;
        logic [95:0] data;
        write = dut.port_write[p] && fifo_write_ready(p);
        data  = dut.port_data[p];

        if (!fifo_write_open(p))
          port_closed[p] = 1'b1;
        if (dut.port_drops[p] == 2'd2)
          double_drops++;

        // skid
        if (marker_before[p] && arrival_before[p]) begin
          if (fifo_write_ready(p)) begin
            skid_writes++;
            if (!write || data != arrival_record[p]) begin
              marker_errors++;
              $display("%t port %0d: record of the marker's cycle not written next", $time, p);
            end
          end else
            skid_drops++;
        end

        if (write) begin
          if (port_closed[p]) begin
            reopen_index[p] = log_length[p];
            port_closed[p]  = 1'b0;
          end
          if (log_length[p] < LOG_DEPTH) begin
            fifo_log[p * LOG_DEPTH + log_length[p]] = data;
            log_length[p]++;
          end
          if (is_marker(data)) begin
            gap_expected[p] += longint'(data[31:0]);
            if (data[64]) begin
              fifo_markers++;
              if (data[95:80] != 16'(stamp_model) || data[70:69] != 2'(p) || data[63:32] != 32'd0 ||
                  data[79:71] != 9'd0) begin
                marker_errors++;
                $display("%t port %0d: FIFO marker %h, expected stamp %h", $time, p, data, 16'(stamp_model));
              end
            end
          end else begin
            if (last_number[p] >= 0 && longint'(data[63:32]) - longint'(last_number[p]) - 1 != gap_expected[p]) begin
              marker_errors++;
              $display("%t port %0d: record %0d after %0d with markers counting %0d", $time, p,
                       data[63:32], last_number[p], gap_expected[p]);
            end
            last_number[p]  = int'(data[63:32]);
            gap_expected[p] = 0;
          end
        end

        marker_before[p]  = write && is_marker(data) && data[64];
        arrival_before[p] = record_valid[p] && dut.trace_enable;
        arrival_record[p] = record_data[p];
      end
    end
  end

  // Compares the stored records of every port with the port's FIFO writes,
  // from its first write after the last closure or from the run start. In
  // stop mode the store-full markers at the end must account for every
  // write that the store refused.
  int stored_markers;
  longint marker_sum;
  int refused_calls;

  task check_against_log(input int count, input logic from_reopen, input string what);
    int next [4];
    int bad, full_seen, full_first;
    stored_markers = 0;
    marker_sum     = 0;
    refused_calls  = 0;
    bad            = 0;
    full_seen      = 0;
    full_first     = -1;
    for (int p = 0; p < 4; p++)
      next[p] = from_reopen ? reopen_index[p] : 0;
    for (int r = 0; r < count; r++) begin
      logic [95:0] record;
      int port;
      record = {words[3 * r + 2], words[3 * r + 1], words[3 * r]};
      port   = is_marker(record) ? int'(record[70:69]) : int'(record[23:16]);
      if (is_marker(record)) begin
        stored_markers++;
        marker_sum += longint'(record[31:0]);
      end
      if (port > 3) begin
        if (bad < 5)
          $display("%t %s: record %0d has no port: %h", $time, what, r, record);
        bad++;
      end else if (is_marker(record) && record[65]) begin
        // store-full marker, checked against the refused writes
        logic [31:0] lost;
        logic [2:0]  causes;
        lost   = 0;
        causes = 3'b010;
        for (int i = next[port]; i < log_length[port]; i++) begin
          logic [95:0] refused;
          refused = fifo_log[port * LOG_DEPTH + i];
          if (is_marker(refused)) begin
            lost   += refused[31:0];
            causes |= refused[66:64];
          end else begin
            lost += 1;
            refused_calls++;
          end
        end
        if (full_first < 0)
          full_first = r;
        if (next[port] >= log_length[port] || record[31:0] != lost || record[66:64] != causes ||
            record[95:80] != fifo_log[port * LOG_DEPTH + next[port]][95:80] || port < full_seen) begin
          if (bad < 5)
            $display("%t %s: store-full marker %0d of port %0d is %h, expected count %0d causes %b", $time, what,
                     r, port, record, lost, causes);
          bad++;
        end
        full_seen = port + 1;
        next[port] = log_length[port];
      end else if (full_first >= 0 || next[port] >= log_length[port] ||
                   record != fifo_log[port * LOG_DEPTH + next[port]]) begin
        if (bad < 5)
          $display("%t %s: record %0d of port %0d is %h, FIFO write %0d", $time, what, r, port, record, next[port]);
        bad++;
      end else
        next[port]++;
    end
    // every write that has no store-full marker was stored
    for (int p = 0; p < 4; p++)
      if (next[p] != log_length[p]) begin
        if (bad < 5)
          $display("%t %s: port %0d stored %0d of %0d FIFO writes", $time, what, p, next[p], log_length[p]);
        bad++;
      end
    check(bad == 0, $sformatf("%s: stored records match the FIFO writes of every port (%0d bad)", what, bad));
    if (full_first >= 0)
      check(full_first == (1 << 15) / 3 - 4, $sformatf("%s: store-full markers start at record %0d", what, full_first));
  endtask

  // An engine reset of four cycles, with a register read in the first
  // cycle after it.
  task engine_reset_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk_eng);
    eng_rst_n = 1'b0;
    repeat (4) @(negedge clk_eng);
    eng_rst_n = 1'b1;
    bus_sel   = 1'b1;
    bus_write = 1'b0;
    bus_addr  = address;
    do @(posedge clk_eng); while (!bus_ack);
    value = bus_rdata;
    @(negedge clk_eng);
    bus_sel = 1'b0;
  endtask

  // The counts and flags read 0 in the first access after an engine reset,
  // and once the status copy has returned, within 1 us, they show the run
  // again with the drops of the SDRAM side only. Each register is read
  // first after its own reset.
  task reset_counts_check(input string what, input int sdram_drops, input int drops_before);
    logic [31:0] count, pointer, flags, first_count, first_pointer, first_flags;
    logic [31:0] later_count, later_pointer, later_flags, later_drops;
    reg_read(8'h0C, count);
    reg_read(8'h08, pointer);
    reg_read(8'h04, flags);
    engine_reset_read(8'h0C, first_count);
    repeat (50) @(posedge clk_eng);
    engine_reset_read(8'h08, first_pointer);
    repeat (50) @(posedge clk_eng);
    engine_reset_read(8'h04, first_flags);
    repeat (50) @(posedge clk_eng);
    reg_read(8'h0C, later_count);
    reg_read(8'h08, later_pointer);
    reg_read(8'h04, later_flags);
    reg_read(8'h10, later_drops);
    $display("engine reset after the %s: first access count %0d pointer %0d status %b, 1 us later count %0d pointer %0d status %b drops %0d of %0d (SDRAM side %0d)",
             what, first_count, first_pointer, first_flags[3:0], later_count, later_pointer, later_flags[3:0],
             later_drops, drops_before, sdram_drops);
    check(first_count == 0 && first_pointer == 0 && first_flags == 0,
          $sformatf("%s: RECORD_COUNT, WRITE_POINTER and STATUS read 0 in the first access after the engine reset", what));
    check(later_count == count && later_pointer == pointer && later_flags[2:0] == flags[2:0],
          $sformatf("%s: RECORD_COUNT, WRITE_POINTER and the flags show the run 1 us after the engine reset", what));
    check(later_drops == 32'(sdram_drops), $sformatf("%s: DROP_COUNT holds the SDRAM side's drops only", what));
  endtask

  // TEST SEQUENCE
  localparam int STORE_RECORDS = (1 << 15) / 3;     // whole records of the 32K-word store

  logic [31:0] value, records, drops, pointer, status;
  logic [31:0] ring_words [0:32767];
  int          burst_waits;
  int          burst_lengths [3] = '{20, 100, 200};

  initial begin
    bus_sel = 1'b0;
    bus_write = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    record_valid = '0;
    #1;
    eng_device_rst_n = 1'b0;
    sdram_device_rst_n = 1'b0;
    eng_rst_n = 1'b0;
    sdram_rst_n = 1'b0;
    usb_rst_n = 1'b0;
    #100;
    eng_device_rst_n = 1'b1;
    sdram_device_rst_n = 1'b1;
    eng_rst_n = 1'b1;
    sdram_rst_n = 1'b1;
    usb_rst_n = 1'b1;

    // no unknown control output after reset
    repeat (3) @(posedge clk_sdram);
    check(!$isunknown({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, sdram_dq_oe,
                       bus_ack, readout_valid}), "control outputs known after reset");

    // wait for the power-up sequence
    do reg_read(8'h04, status); while (!status[0]);
    check(model_ready, "model initialized");

    // full-rate run in stop mode
    reg_write(8'h00, 32'h1);
    repeat (20) @(posedge clk_eng);
    source_on = 1'b1;
    repeat (20000) @(posedge clk_eng);
    source_on = 1'b0;
    repeat (10) @(posedge clk_eng);
    reg_write(8'h00, 32'h0);
    repeat (200) @(posedge clk_eng);
    reg_read(8'h0C, records);
    reg_read(8'h10, drops);
    reg_read(8'h08, pointer);
    $display("full-rate run: %0d records generated, %0d stored, %0d dropped, write pointer %0d, %0d refreshes",
             generated, records, drops, pointer, model_refreshes);
    check(records == 32'(generated) && drops == 0, "every record stored at the full rate");
    check(pointer == ((3 * records + 7) / 8) * 8, "write pointer after the final flush");

    read_back(0, 3 * int'(records));
    check_records(int'(records), 1'b0, "full-rate readback");

    // bursts of four records a cycle, the longest nearly twice the largest
    // burst that the packet ports can deliver
    foreach (burst_lengths[b]) begin
      int length;
      length = burst_lengths[b];
      generated = 0;
      reg_write(8'h00, 32'h1);
      repeat (20) @(posedge clk_eng);
      @(negedge clk_eng);
      source_saturate = 1'b1;
      source_on = 1'b1;
      repeat (length) @(negedge clk_eng);
      source_on = 1'b0;
      source_saturate = 1'b0;
      repeat (6 * length + 300) @(posedge clk_eng);   // the SDRAM side takes a record every 1.5 cycles
      reg_write(8'h00, 32'h0);
      repeat (200) @(posedge clk_eng);
      reg_read(8'h0C, records);
      reg_read(8'h10, drops);
      $display("burst of %0d cycles at four records a cycle: %0d generated, %0d stored, %0d dropped",
               length, generated, records, drops);
      check(records == 32'(generated) && drops == 0, $sformatf("burst of %0d cycles stored whole", length));
      read_back(0, 3 * int'(records));
      check_records(int'(records), 1'b0, $sformatf("burst of %0d cycles", length));
    end

    // readout from an unaligned word
    begin
      logic [31:0] reference [0:63];
      for (int i = 0; i < 64; i++)
        reference[i] = words[i];
      read_back(5, 27);
      for (int i = 0; i < 27; i++)
        check(words[i] == reference[5 + i], $sformatf("unaligned readout word %0d", i));
    end

    // readout abandoned with words left in the readout FIFO, then a fresh
    // readout from another address must deliver only its own words
    begin
      logic [31:0] reference [0:63];
      read_back(0, 64);
      for (int i = 0; i < 64; i++)
        reference[i] = words[i];
      sink_on = 1'b0;
      reg_write(8'h14, 32'd0);
      reg_write(8'h18, 32'd40);
      repeat (400) @(posedge clk_sdram);
      check(readout_valid, "abandoned readout left words in the readout FIFO");
      reg_write(8'h14, 32'd16);
      reg_write(8'h18, 32'd20);
      repeat (400) @(posedge clk_sdram);
      word_count = 0;
      sink_on = 1'b1;
      repeat (400) @(posedge clk_usb);
      check(word_count == 20, $sformatf("fresh readout gave %0d words, expected 20", word_count));
      for (int i = 0; i < 20; i++)
        check(words[i] == reference[16 + i], $sformatf("fresh readout word %0d", i));
    end

    // readout while tracing at the full rate
    generated = 0;
    reg_write(8'h00, 32'h1);
    source_on = 1'b1;
    repeat (10000) @(posedge clk_eng);
    read_back(0, 6000);
    check_records(2000, 1'b0, "readout during tracing");
    repeat (2000) @(posedge clk_eng);
    source_on = 1'b0;
    repeat (10) @(posedge clk_eng);
    reg_write(8'h00, 32'h0);
    repeat (200) @(posedge clk_eng);
    reg_read(8'h0C, records);
    reg_read(8'h10, drops);
    $display("tracing with a readout: %0d generated, %0d stored, %0d dropped", generated, records, drops);
    check(records == 32'(generated) && drops == 0, "no record lost while reading out");

    // write bandwidth with the store saturated, refresh included
    begin
      int  writes_before;
      real megabytes;
      reg_write(8'h00, 32'h3);
      source_saturate = 1'b1;
      source_on = 1'b1;
      repeat (2000) @(posedge clk_sdram);
      writes_before = model_writes;
      repeat (20000) @(posedge clk_sdram);
      megabytes = 4.0 * (model_writes - writes_before) / (20000 * 10.0e-9) / 1.0e6;
      source_on = 1'b0;
      source_saturate = 1'b0;
      $display("saturated write rate: %0d words in 20000 SDRAM cycles, %0.1f MB/s", model_writes - writes_before, megabytes);
      check(megabytes >= 215.0, "saturated write rate covers 215 MB/s");
      source_saturate = 1'b1;
      source_on = 1'b1;
      repeat (14000) @(posedge clk_sdram);
      source_on = 1'b0;
      source_saturate = 1'b0;
      repeat (10) @(posedge clk_eng);
      reg_write(8'h00, 32'h0);
      repeat (200) @(posedge clk_eng);
      reg_read(8'h04, status);
      check(status[2], "ring mode wrapped");
    end

    // ring mode past the end of the store, then the newest whole records
    // from the word that the trace registers name
    begin
      int oldest_word, last_number [4], expected_last [4], bad;
      do @(posedge clk_eng); while (!fifos_empty());
      repeat (200) @(posedge clk_eng);
      generated = 0;
      reg_write(8'h00, 32'h3);
      repeat (20) @(posedge clk_eng);
      source_on = 1'b1;
      while (generated < STORE_RECORDS + 1500)
        @(posedge clk_eng);
      source_on = 1'b0;
      repeat (10) @(posedge clk_eng);
      reg_write(8'h00, 32'h2);
      repeat (200) @(posedge clk_eng);
      reg_read(8'h04, status);
      reg_read(8'h0C, records);
      reg_read(8'h10, drops);
      oldest_word = (3 * (int'(records) - STORE_RECORDS)) % (1 << 15);
      $display("ring mode: %0d records generated, %0d stored, %0d dropped, status %b, oldest record at word %0d",
               generated, records, drops, status[3:0], oldest_word);
      check(status[2] && records == 32'(generated) && drops == 0, "ring run wrapped with every record stored");
      for (int p = 0; p < 4; p++)
        expected_last[p] = sequence_number[p] - 1;

      // the record before the oldest has lost its first word to the newest
      read_back((oldest_word + (1 << 15) - 3) % (1 << 15), 3);
      begin
        logic [95:0] record;
        record = {words[2], words[1], words[0]};
        check(int'(record[23:16]) > 3 || record != make_record(int'(record[23:16]), int'(record[63:32])),
              "the record before the oldest is overwritten");
      end
      // The readout address wraps at 2^24 words, not at the end of this
      // smaller store, so the newest records are read in two parts.
      begin
        int tail;
        tail = (1 << 15) - oldest_word;
        read_back(oldest_word, tail);
        for (int i = 0; i < tail; i++)
          ring_words[i] = words[i];
        read_back(0, 3 * STORE_RECORDS - tail);
        for (int i = 3 * STORE_RECORDS - tail - 1; i >= 0; i--)
          words[tail + i] = words[i];
        for (int i = 0; i < tail; i++)
          words[i] = ring_words[i];
      end
      check_records(STORE_RECORDS, 1'b0, "newest records after the wrap");

      // each port's newest record is the last one it generated
      for (int p = 0; p < 4; p++)
        last_number[p] = -1;
      for (int r = 0; r < STORE_RECORDS; r++)
        if (words[3 * r][23:16] < 4)
          last_number[words[3 * r][23:16]] = int'(words[3 * r + 1]);
      bad = 0;
      for (int p = 0; p < 4; p++)
        bad += int'(last_number[p] != expected_last[p]);
      check(bad == 0, $sformatf("newest record of each port after the wrap (%0d ports differ)", bad));
      reset_counts_check("wrapped ring", 0, 0);
    end

    // stop mode stops when the store is full, counts the rest and stores
    // one store-full marker a port in the places kept for them
    do @(posedge clk_eng); while (!fifos_empty());
    repeat (200) @(posedge clk_eng);
    log_start();
    reg_write(8'h00, 32'h1);
    source_saturate = 1'b1;
    source_on = 1'b1;
    repeat (40000) @(posedge clk_sdram);
    source_on = 1'b0;
    source_saturate = 1'b0;
    repeat (50) @(posedge clk_eng);
    reg_write(8'h00, 32'h0);
    log_on = 1'b0;
    do @(posedge clk_eng); while (!fifos_empty());
    repeat (200) @(posedge clk_eng);
    reg_read(8'h04, status);
    reg_read(8'h0C, records);
    reg_read(8'h10, drops);
    $display("stop mode: %0d records stored, %0d dropped, status %b, %0d FIFO markers written, skid %0d written %0d dropped",
             records, drops, status[3:0], fifo_markers, skid_writes, skid_drops);
    check(status[2:1] == 2'b01 && records == 32'((1 << 15) / 3) && drops != 0,
          "stop mode holds a full store, counts drops and never wraps");
    read_back(0, 3 * int'(records));
    check_records(int'(records), 1'b1, "full store");
    check_against_log(int'(records), 1'b0, "full store");
    $display("full store: %0d markers stored with counts adding up to %0d, %0d call records refused by the store",
             stored_markers, marker_sum, refused_calls);
    check(marker_sum == longint'(drops), "DROP_COUNT equals the counts of the stored markers");
    check(marker_errors == 0, $sformatf("%0d FIFO marker errors", marker_errors));

    // engine reset after the full store, with drops on both sides
    check(refused_calls > 0 && int'(drops) > refused_calls,
          "the full store has drops on both sides before the engine reset");
    reset_counts_check("full store in stop mode", refused_calls, int'(drops));

    // SDRAM reset in the middle of a write burst
    generated = 0;
    reg_write(8'h00, 32'h1);
    source_on = 1'b1;
    repeat (3000) @(posedge clk_eng);
    burst_waits = 0;
    while (!(sdram_dq_oe && pin_dq_oe) && burst_waits < 10000) begin
      @(posedge clk_sdram);
      burst_waits++;
    end
    repeat (3) @(posedge clk_sdram);
    #2;
    sdram_rst_n = 1'b0;
    repeat (2000) @(posedge clk_sdram);
    #2;
    sdram_rst_n = 1'b1;
    repeat (6000) @(posedge clk_eng);
    source_on = 1'b0;
    repeat (10) @(posedge clk_eng);
    reg_write(8'h00, 32'h0);
    repeat (200) @(posedge clk_eng);
    reg_read(8'h0C, records);
    reg_read(8'h10, drops);
    read_back(0, 3 * int'(records));
    check_records(int'(records), 1'b1, "readback after the SDRAM reset");
    stored_markers = 0;
    for (int r = 0; r < int'(records); r++)
      stored_markers += int'(words[3 * r + 2][4:3] == 2'd3);
    $display("run with an SDRAM reset: %0d generated, %0d stored in the new run (%0d markers), %0d dropped",
             generated, records, stored_markers, drops);
    check(drops != 0, "records offered while the FIFO was full or halted are counted as dropped");
    check(records - stored_markers + drops <= 32'(generated) && records - stored_markers + drops + 32'd1100 >= 32'(generated),
          "records stored and dropped account for all but the old run and the flushed FIFO");

    // FIFO markers across an SDRAM reset under four records a cycle. The
    // FIFOs reopen while records arrive every cycle, fill during the
    // power-up wait and drop again with the skid in use. Port 2 offers a
    // clock-loss marker while its FIFO is closed.
    do @(posedge clk_eng); while (!fifos_empty());
    repeat (200) @(posedge clk_eng);
    log_start();
    generated = 0;
    reg_write(8'h00, 32'h1);
    source_on = 1'b1;
    repeat (1000) @(posedge clk_eng);
    source_saturate = 1'b1;
    repeat (20) @(posedge clk_eng);
    #2;
    sdram_rst_n = 1'b0;
    repeat (300) @(posedge clk_eng);
    clock_marker_port = 2;
    repeat (700) @(posedge clk_eng);
    #2;
    sdram_rst_n = 1'b1;
    repeat (700) @(posedge clk_eng);
    source_saturate = 1'b0;
    repeat (3000) @(posedge clk_eng);
    source_on = 1'b0;
    repeat (50) @(posedge clk_eng);
    reg_write(8'h00, 32'h0);
    log_on = 1'b0;
    do @(posedge clk_eng); while (!fifos_empty());
    repeat (200) @(posedge clk_eng);
    reg_read(8'h0C, records);
    reg_read(8'h10, drops);
    read_back(0, 3 * int'(records));
    check_records(int'(records), 1'b1, "run across an SDRAM reset");
    check_against_log(int'(records), 1'b1, "run across an SDRAM reset");
    begin
      int heads, two_markers;
      logic [2:0] port2_causes;
      logic [3:0] seen;
      heads = 0;
      two_markers = 0;
      seen = '0;
      port2_causes = '0;
      for (int r = 0; r < int'(records); r++) begin
        logic [95:0] record;
        int port;
        record = {words[3 * r + 2], words[3 * r + 1], words[3 * r]};
        port   = is_marker(record) ? int'(record[70:69]) : int'(record[23:16]);
        if (port < 4 && !seen[port]) begin
          heads += int'(is_marker(record) && record[64] && record[31:0] != 0);
          if (port == 2)
            port2_causes = record[66:64];
        end
        if (port < 4)
          seen[port] = 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        int markers;
        markers = 0;
        for (int i = reopen_index[p]; i < log_length[p]; i++)
          markers += int'(is_marker(fifo_log[p * LOG_DEPTH + i]));
        two_markers += int'(markers >= 2);
      end
      $display("run across an SDRAM reset: %0d stored, %0d markers counting %0d, %0d dropped, %0d FIFO markers written, skid %0d written, %0d double drops",
               records, stored_markers, marker_sum, drops, fifo_markers, skid_writes, double_drops);
      check(heads == 4, $sformatf("every port's stored records start with a FIFO marker (%0d ports)", heads));
      check(port2_causes == 3'b101, $sformatf("port 2's first marker passes on the clock-loss cause (%b)", port2_causes));
      check(two_markers == 4, "every port wrote a marker again after the FIFO filled in the power-up wait");
      check(skid_writes > 0 && double_drops >= 4,
            "records of a marker's cycle were written a cycle late, and every port dropped a skid record with the next");
      check(marker_errors == 0, $sformatf("%0d FIFO marker errors", marker_errors));
      check(marker_sum == longint'(drops), "DROP_COUNT equals the counts of the stored markers");
    end

    // engine reset in mid-traffic, register access in the first cycle after it
    reg_write(8'h00, 32'h1);
    source_on = 1'b1;
    repeat (2000) @(posedge clk_eng);
    @(negedge clk_eng);
    eng_rst_n = 1'b0;
    repeat (4) @(negedge clk_eng);
    eng_rst_n = 1'b1;
    bus_sel   = 1'b1;
    bus_write = 1'b0;
    bus_addr  = 8'h00;
    do @(posedge clk_eng); while (!bus_ack);
    value = bus_rdata;
    @(negedge clk_eng);
    bus_sel = 1'b0;
    check(value == 32'h0, "trace disabled by the engine reset, read in its first cycle");
    repeat (300) @(posedge clk_eng);
    generated = 0;
    reg_write(8'h00, 32'h1);
    repeat (3000) @(posedge clk_eng);
    source_on = 1'b0;
    repeat (10) @(posedge clk_eng);
    reg_write(8'h00, 32'h0);
    repeat (200) @(posedge clk_eng);
    reg_read(8'h0C, records);
    reg_read(8'h10, drops);
    $display("run after an engine reset: %0d records stored, %0d dropped", records, drops);
    check(records != 0 && drops == 0, "run after the engine reset stores every record");
    read_back(0, 3 * int'(records));
    check_records(int'(records), 1'b0, "readback after the engine reset");

    // USB reset with a readout in progress
    begin
      logic [31:0] reference [0:29];
      for (int i = 0; i < 30; i++)
        reference[i] = words[i];
      sink_on = 1'b0;
      word_count = 0;
      reg_write(8'h14, 32'd0);
      reg_write(8'h18, 32'd3000);
      repeat (3000) @(posedge clk_sdram);
      @(negedge clk_usb);
      usb_rst_n = 1'b0;
      repeat (3) @(negedge clk_usb);
      usb_rst_n = 1'b1;
      sink_on = 1'b1;
      repeat (200) @(posedge clk_eng);
      reg_read(8'h04, status);
      check(!status[3] && word_count == 0, "USB reset ends the readout and discards its words");
      read_back(0, 30);
      for (int i = 0; i < 30; i++)
        check(words[i] == reference[i], $sformatf("readout word %0d after the USB reset", i));
    end

    // window at four results a cycle
    reg_write(8'h28, 32'd100);                       // pre-trigger rows
    reg_write(8'h2C, {16'd0, 3'd0, 4'd0, OP_FETCH_ADD, 4'd0, 1'b0});
    reg_write(8'h30, {16'd0, 3'd0, 4'd0, 4'hF, 4'd0, 1'b0});
    reg_write(8'h20, 32'h1);
    trigger_at = 300;
    window_on = 1'b1;
    repeat (900) @(posedge clk_eng);
    window_on = 1'b0;
    repeat (5) @(posedge clk_eng);
    reg_read(8'h24, status);
    check(status[2:0] == 3'b110, $sformatf("window triggered and done, status %b", status[2:0]));
    reg_read(8'h34, value);
    begin
      int first_row, bad;
      logic [31:0] word0, value_low;
      bad = 0;
      first_row = (int'(value) - 100) & 511;
      for (int r = 0; r < 512; r++) begin
        reg_write(8'h40, 32'((first_row + r) & 511));
        for (int l = 0; l < 4; l++) begin
          reg_read(8'h44 + 8'(12 * l), word0);
          reg_read(8'h48 + 8'(12 * l), value_low);
          if (!word0[0] || value_low != 32'((trigger_at - 100 + r) * 4 + l))
            bad++;
          if (r == 100 && l == 2 && word0[8:5] != OP_FETCH_ADD)
            bad++;
        end
      end
      check(bad == 0, $sformatf("window rows hold every result around the trigger (%0d bad)", bad));
    end

    check(model_errors == 0, $sformatf("SDRAM model flagged %0d errors", model_errors));
    $display("trace_store_tb: %0d checks, %0d failures, model wrote %0d words and read %0d",
             checks, failures, model_writes, model_reads);
    if (failures == 0)
      $display("PASS trace_store_tb");
    else
      $display("FAIL trace_store_tb");
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL trace_store_tb: timeout");
    $finish;
  end

endmodule
