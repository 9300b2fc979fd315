// Trace store with record merge, SDRAM path, host readout and on-chip window.
module trace_store import engine_pkg::*; #(
  parameter int STORE_WORDS_LOG2 = 24,     // 64 MB of 32-bit words
  parameter int SDRAM_INIT_CYCLES = 20000
) (
  input  logic        clk_eng,
  input  logic        eng_device_rst_n,    // device reset in clk_eng: clears the handshakes' toggles
  input  logic        eng_rst_n,
  input  logic        clk_sdram,
  input  logic        sdram_device_rst_n,  // device reset in clk_sdram
  input  logic        sdram_rst_n,
  input  logic        clk_usb,
  input  logic        usb_rst_n,
  // packet-path records (clk_eng)
  input  logic [3:0]  record_valid,
  input  logic [3:0][95:0] record_data,
  // return-lane taps for the window (clk_eng)
  input  logic [3:0]  lane_valid,
  input  result_t [3:0] lane_result,
  // register bus slave (clk_eng)
  input  logic        bus_sel, bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  // readout stream (clk_usb)
  output logic        readout_valid,
  input  logic        readout_ready,
  output logic [31:0] readout_data,
  // SDRAM pins (clk_sdram)
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  localparam int AW = STORE_WORDS_LOG2;

  // REGISTER OFFSETS
  localparam logic [7:0] REG_CONTROL         = 8'h00;
  localparam logic [7:0] REG_STATUS          = 8'h04;
  localparam logic [7:0] REG_WRITE_POINTER   = 8'h08;
  localparam logic [7:0] REG_RECORD_COUNT    = 8'h0C;
  localparam logic [7:0] REG_DROP_COUNT      = 8'h10;
  localparam logic [7:0] REG_READOUT_ADDRESS = 8'h14;
  localparam logic [7:0] REG_READOUT_LENGTH  = 8'h18;
  localparam logic [7:0] REG_WINDOW_CONTROL  = 8'h20;
  localparam logic [7:0] REG_WINDOW_STATUS   = 8'h24;
  localparam logic [7:0] REG_PRETRIGGER      = 8'h28;
  localparam logic [7:0] REG_MATCH           = 8'h2C;
  localparam logic [7:0] REG_MASK            = 8'h30;
  localparam logic [7:0] REG_TRIGGER_ROW     = 8'h34;
  localparam logic [7:0] REG_WRITE_ROW       = 8'h38;
  localparam logic [7:0] REG_FILL            = 8'h3C;
  localparam logic [7:0] REG_WINDOW_ADDRESS  = 8'h40;
  localparam logic [7:0] REG_WINDOW_DATA     = 8'h44;   // 13 words to 0x74

  // ENGINE SIDE

  logic        trace_enable;
  logic        ring_mode;
  logic [AW-1:0] readout_address;
  logic [AW-1:0] readout_length;
  logic        readout_load;
  logic        readout_load_busy;
  logic        readout_pending;

  // PORT FIFOS
  // Every packet port writes into its own block RAM FIFO, so four records a
  // cycle are taken without a merge on this side. A record that finds its
  // FIFO closed or full is dropped and counted.
  localparam int PORT_DEPTH_LOG2 = 9;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  logic [3:0]       port_write;
  logic [3:0][95:0] port_data;
  logic [3:0]       port_space;
  logic [3:0][1:0]  port_drops;        // call records dropped this cycle
  logic [3:0]       port_valid;        // clk_sdram
  logic [3:0]       port_take;
  logic [3:0][95:0] port_record;
  logic [31:0]      engine_drops;
  logic             run_start;          // enable written from 0 to 1

  // Counts engine cycles from the end of the engine reset, as the record
  // stamps of the packet ports do.
  logic [15:0] cycle_stamp;

  always_ff @(posedge clk_eng)
    if (!eng_rst_n)
      cycle_stamp <= '0;
    else
      cycle_stamp <= cycle_stamp + 1'b1;

  // FIFO MARKERS
  // A marker is written in the first cycle that the FIFO takes a write once
  // something was dropped. The record that arrives in that cycle waits in the
  // skid register, and the port's records stay one cycle late until a cycle
  // brings none. A closed or full FIFO drops the skid record and the arriving
  // one together, so a marker never has to pass a waiting record.
  for (genvar p = 0; p < 4; p++) begin : port_write_side
    logic        arrive;
    logic        blocked;
    logic        marker_write;
    logic        skid_valid;
    logic [95:0] skid_record;
    logic [32:0] lost;                // call records dropped since the last marker, bit 32 saturated
    logic [2:0]  lost_causes;         // bit 0 also means a marker is due
    logic        skid_is_marker, arrive_is_marker;
    logic [2:0]  causes_now;

    assign arrive           = trace_enable && record_valid[p];
    assign blocked          = !port_space[p];
    assign marker_write     = trace_enable && lost_causes[0] && port_space[p];
    assign skid_is_marker   = skid_record[68:67] == KIND_MARKER;
    assign arrive_is_marker = record_data[p][68:67] == KIND_MARKER;

    assign port_write[p] = marker_write || skid_valid || arrive;
    assign port_data[p]  = marker_write ? {cycle_stamp, 9'd0, 2'(p), KIND_MARKER, lost_causes, 32'd0, lost[31:0] | {32{lost[32]}}} :
                           skid_valid   ? skid_record : record_data[p];

    // The packet port's own markers carry a count of zero, so a dropped one
    // passes on its causes only.
    assign port_drops[p] = blocked ? 2'({1'b0, skid_valid && !skid_is_marker} + {1'b0, arrive && !arrive_is_marker})
                                   : 2'd0;
    assign causes_now    = (skid_valid && skid_is_marker ? skid_record[66:64] : 3'd0) |
                           (arrive && arrive_is_marker ? record_data[p][66:64] : 3'd0);

    always_ff @(posedge clk_eng)
      if (arrive)
        skid_record <= record_data[p];

    always_ff @(posedge clk_eng) begin
      if (!eng_rst_n) begin
        skid_valid  <= 1'b0;
        lost        <= '0;
        lost_causes <= '0;
      end else begin
        skid_valid <= arrive && (marker_write || (skid_valid && !blocked));

        if (run_start || marker_write) begin
          lost        <= '0;
          lost_causes <= '0;
        end else if (blocked && (skid_valid || arrive)) begin
          if (!lost[32])
            lost <= lost + 33'(port_drops[p]);
          lost_causes <= lost_causes | causes_now | 3'b001;
        end
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n)
      engine_drops <= '0;
    else if (run_start)
      engine_drops <= '0;
    else
      engine_drops <= engine_drops + 32'(3'(port_drops[0]) + 3'(port_drops[1])) +
                      32'(3'(port_drops[2]) + 3'(port_drops[3]));
  end

  // STATUS FROM THE SDRAM SIDE
  logic          status_valid;
  logic [91:0]   status_word;
  logic [AW-1:0] seen_write_pointer;
  logic [31:0]   seen_records;
  logic [31:0]   seen_sdram_drops;
  logic [3:0]    seen_flags;             // {readout busy, wrapped, full, ready}
  logic          sdram_running;

  // The SDRAM side sends no status while it is in reset, so its reset is
  // taken across on its own and holds the copies at the reset state.
  sync_bit cdc_sdram_running (.clk(clk_eng), .rst_n(eng_rst_n), .d(sdram_rst_n), .q(sdram_running));

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n || !sdram_running) begin
      seen_write_pointer <= '0;
      seen_records       <= '0;
      seen_sdram_drops   <= '0;
      seen_flags         <= '0;
    end else if (status_valid) begin
      seen_write_pointer <= status_word[AW-1:0];
      seen_records       <= status_word[55:24];
      seen_sdram_drops   <= status_word[87:56];
      seen_flags         <= status_word[91:88];
    end
  end

  // WINDOW
  logic         window_arm_write;
  logic [8:0]   window_pretrigger;
  logic [31:0]  window_match;
  logic [31:0]  window_mask;
  logic [8:0]   window_address;
  logic         window_armed, window_triggered, window_done;
  logic [8:0]   window_trigger_row, window_write_row;
  logic [9:0]   window_fill;
  logic [395:0] window_data;

  trace_window window (
    .clk_eng, .eng_rst_n,
    .lane_valid, .lane_result,
    .arm_write  (window_arm_write),
    .arm_value  (bus_wdata[0]),
    .pretrigger (window_pretrigger),
    .match      (window_match),
    .mask       (window_mask),
    .read_row   (window_address),
    .armed      (window_armed),
    .triggered  (window_triggered),
    .done       (window_done),
    .trigger_row(window_trigger_row),
    .write_row  (window_write_row),
    .fill       (window_fill),
    .read_data  (window_data)
  );

  // REGISTER BUS
  logic        access;
  logic [3:0]  data_word;
  logic [31:0] window_word;

  assign access           = bus_sel && !bus_ack;
  assign run_start        = access && bus_write && bus_addr == REG_CONTROL && bus_wdata[0] && !trace_enable;
  assign window_arm_write = access && bus_write && bus_addr == REG_WINDOW_CONTROL;
  assign data_word        = 4'((bus_addr - REG_WINDOW_DATA) >> 2);

  always_comb begin
    window_word = 32'd0;
    for (int w = 0; w < 12; w++)
      if (data_word == 4'(w))
        window_word = window_data[32*w +: 32];
    if (data_word == 4'd12)
      window_word = {20'd0, window_data[395:384]};
  end

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      bus_ack           <= 1'b0;
      trace_enable      <= 1'b0;
      ring_mode         <= 1'b0;
      readout_address   <= '0;
      readout_length    <= '0;
      readout_pending   <= 1'b0;
      window_pretrigger <= '0;
      window_match      <= '0;
      window_mask       <= '0;
      window_address    <= '0;
    end else begin
      bus_ack <= access;

      if (readout_load)
        readout_pending <= 1'b0;

      if (access && bus_write) begin
        case (bus_addr)
          REG_CONTROL: begin
            trace_enable <= bus_wdata[0];
            ring_mode    <= bus_wdata[1];
          end
          REG_READOUT_ADDRESS: readout_address <= bus_wdata[AW-1:0];
          REG_READOUT_LENGTH: begin
            readout_length  <= bus_wdata[AW-1:0];
            readout_pending <= 1'b1;
          end
          REG_PRETRIGGER:     window_pretrigger <= bus_wdata[8:0];
          REG_MATCH:          window_match      <= bus_wdata;
          REG_MASK:           window_mask       <= bus_wdata;
          REG_WINDOW_ADDRESS: window_address    <= bus_wdata[8:0];
          default: ;
        endcase
      end
    end
  end

  // The read data is zero whenever bus_ack is low, because the host bridge
  // ORs the read data of every slave.
  always_ff @(posedge clk_eng)
    if (!eng_rst_n)
      bus_rdata <= 32'd0;
    else if (!access)
      bus_rdata <= 32'd0;
    else
      case (bus_addr)
        REG_CONTROL:         bus_rdata <= {30'd0, ring_mode, trace_enable};
        REG_STATUS:          bus_rdata <= {28'd0, seen_flags[3], seen_flags[2], seen_flags[1], seen_flags[0]};
        REG_WRITE_POINTER:   bus_rdata <= 32'(seen_write_pointer);
        REG_RECORD_COUNT:    bus_rdata <= seen_records;
        REG_DROP_COUNT:      bus_rdata <= engine_drops + seen_sdram_drops;
        REG_READOUT_ADDRESS: bus_rdata <= 32'(readout_address);
        REG_READOUT_LENGTH:  bus_rdata <= 32'(readout_length);
        REG_WINDOW_CONTROL:  bus_rdata <= {31'd0, window_armed};
        REG_WINDOW_STATUS:   bus_rdata <= {29'd0, window_done, window_triggered, window_armed};
        REG_PRETRIGGER:      bus_rdata <= {23'd0, window_pretrigger};
        REG_MATCH:           bus_rdata <= window_match;
        REG_MASK:            bus_rdata <= window_mask;
        REG_TRIGGER_ROW:     bus_rdata <= {23'd0, window_trigger_row};
        REG_WRITE_ROW:       bus_rdata <= {23'd0, window_write_row};
        REG_FILL:            bus_rdata <= {22'd0, window_fill};
        REG_WINDOW_ADDRESS:  bus_rdata <= {23'd0, window_address};
        default:
          bus_rdata <= bus_addr >= REG_WINDOW_DATA && bus_addr <= 8'h74 ? window_word : 32'd0;
      endcase

  assign readout_load = readout_pending && !readout_load_busy;

  // CROSSINGS

  logic          sdram_enable;
  logic          sdram_ring;
  logic          request_valid;
  logic [2*AW-1:0] request_word;
  // verilator lint_off UNUSEDSIGNAL
  logic          status_load_busy;       // status is offered every cycle, so busy only delays it
  // verilator lint_on UNUSEDSIGNAL
  logic [91:0]   status_source;

  sync_bit cdc_trace_enable (.clk(clk_sdram), .rst_n(sdram_rst_n), .d(trace_enable), .q(sdram_enable));
  sync_bit cdc_ring_mode    (.clk(clk_sdram), .rst_n(sdram_rst_n), .d(ring_mode),    .q(sdram_ring));

  trace_handshake #(.WIDTH(2 * AW)) cdc_readout_request (
    .source_clk  (clk_eng),
    .source_device_rst_n(eng_device_rst_n),
    .source_rst_n(eng_rst_n),
    .source_load (readout_load),
    .source_busy (readout_load_busy),
    .source_data ({readout_length, readout_address}),
    .dest_clk    (clk_sdram),
    .dest_rst_n  (sdram_rst_n),
    .dest_valid  (request_valid),
    .dest_data   (request_word)
  );

  trace_handshake #(.WIDTH(92)) cdc_status (
    .source_clk  (clk_sdram),
    .source_device_rst_n(sdram_device_rst_n),
    .source_rst_n(sdram_rst_n),
    .source_load (1'b1),
    .source_busy (status_load_busy),
    .source_data (status_source),
    .dest_clk    (clk_eng),
    .dest_rst_n  (eng_rst_n),
    .dest_valid  (status_valid),
    .dest_data   (status_word)
  );

  for (genvar p = 0; p < 4; p++) begin : port_fifo
    async_fifo #(.WIDTH(96), .DEPTH_LOG2(PORT_DEPTH_LOG2), .RAM_STYLE("block")) cdc_record_fifo (
      .write_clk  (clk_eng),
      .write_rst_n(eng_rst_n),
      .write_valid(port_write[p]),
      .write_ready(port_space[p]),
      .write_data (port_data[p]),
      .read_clk   (clk_sdram),
      .read_rst_n (sdram_rst_n),
      .read_valid (port_valid[p]),
      .read_ready (port_take[p]),
      .read_data  (port_record[p])
    );
  end

  logic        landing_valid;
  logic        landing_ready;
  logic [31:0] landing_head;
  logic        readout_fifo_rst_n;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(10)) cdc_readout_fifo (
    .write_clk  (clk_sdram),
    .write_rst_n(readout_fifo_rst_n),
    .write_valid(landing_valid),
    .write_ready(landing_ready),
    .write_data (landing_head),
    .read_clk   (clk_usb),
    .read_rst_n (usb_rst_n),
    .read_valid (readout_valid),
    .read_ready (readout_ready),
    .read_data  (readout_data)
  );

  // SDRAM SIDE

  logic          init_done;
  logic          write_request, write_accept, write_pop;
  logic [20:0]   write_burst;
  logic [3:0]    write_beats;
  logic [31:0]   write_word;
  logic          read_request, read_accept, read_beat_valid;
  logic [20:0]   read_burst;
  logic [31:0]   read_beat_data;

  // RUN CONTROL
  // A rising enable starts a new run at word 0 once the words of the last
  // run have left, and no record is taken until then.
  logic          enable_seen;
  logic          restart_pending;
  logic          store_full;
  logic          wrapped;
  logic [AW-1:0] write_pointer;
  logic [AW:0]   accepted_words;
  logic [31:0]   record_count;
  logic          record_counted;
  logic [31:0]   sdram_drops;
  logic [3:0]    idle_count;
  logic          run_closed;       // store-full markers of the run are stored

  // RECORD MERGE
  // The next port is chosen a cycle ahead in round-robin order and held in
  // several copies, so the record select comes from registers and no select
  // net reaches all 96 data bits. A take checks that the chosen FIFO still
  // holds a record, because a choice made in the cycle of a take can name
  // the FIFO that was just emptied.
  localparam int MERGE_COPIES = 3;     // 32 data bits each

  logic [3:0]       merge_port;        // one-hot
  logic [1:0]       merge_last;
  logic [1:0]       merge_next;
  logic             merge_found;
  logic             merge_ready;
  logic [MERGE_COPIES-1:0][1:0] merge_select;
  logic [95:0]      merge_record;

  always_comb begin
    merge_found = 1'b0;
    merge_next  = merge_last;
    for (int k = 1; k <= 4; k++) begin
      if (!merge_found && port_valid[2'(merge_last + k)]) begin
        merge_found = 1'b1;
        merge_next  = 2'(merge_last + k);
      end
    end
  end

  assign merge_ready = |(merge_port & port_valid);

  for (genvar c = 0; c < MERGE_COPIES; c++) begin : merge_copy
    logic [3:0][31:0] part;

    (* keep *)
    always_ff @(posedge clk_sdram)
      if (!sdram_rst_n)
        merge_select[c] <= '0;
      else
        merge_select[c] <= merge_next;

    for (genvar p = 0; p < 4; p++) begin : port_part
      assign part[p] = port_record[p][32*c +: 32];
    end

    assign merge_record[32*c +: 32] = part[merge_select[c]];
  end

  // WORD QUEUE
  // The head record is copied out of its FIFO whole, so a flush of the FIFO
  // by a reset on the engine side can never splice two records.
  logic [31:0]   words [16];
  logic [3:0]    word_write;
  logic [3:0]    word_read;
  logic [4:0]    word_count;
  logic [4:0]    word_reserved;
  logic [4:0]    word_free;
  logic [95:0]   hold_record;
  logic          hold_valid;
  logic [1:0]    phase;
  logic          word_push;
  logic          hold_last;
  logic          record_take;
  logic          record_keep;
  logic          store_room;       // a record fits in stop mode beside the reserve
  logic          flush_now;

  assign word_free   = word_count - word_reserved;
  assign word_push   = hold_valid && word_count != 5'd16;
  assign hold_last   = word_push && phase == 2'd2;
  assign record_keep = sdram_ring || store_room;
  assign record_take = init_done && merge_ready && !restart_pending && (!hold_valid || hold_last);
  assign port_take   = record_take ? merge_port : 4'd0;

  // STORE-FULL MARKERS
  // In stop mode the last four record places are kept for one marker a port.
  // A refused record is registered before it is counted, to keep the adder
  // off the FIFO read data. Takes are three cycles apart, so the count is
  // current before the next refusal.
  localparam int RESERVE_WORDS = 12;

  logic             refuse_valid;
  logic [1:0]       refuse_port;
  logic [1:0]       refuse_kind;
  logic             refuse_marker;
  logic [31:0]      refuse_lost;
  logic [2:0]       refuse_causes;
  logic [15:0]      refuse_stamp;
  logic [3:0][31:0] full_lost;
  logic [3:0][2:0]  full_causes;
  logic [3:0][15:0] full_stamp;
  logic [3:0]       full_seen;
  logic [3:0]       full_due;          // count not zero
  logic [32:0]      full_sum;
  logic             run_ending;
  logic             marker_load;
  logic             hold_load;         // a record or a marker enters the hold register
  logic             hold_marker;       // the hold register stands for marker_record
  logic [95:0]      marker_record;
  logic [1:0]       marker_port;
  logic             marker_found;
  logic [95:0]      full_marker;

  assign refuse_marker = refuse_kind == KIND_MARKER;
  assign full_sum      = {1'b0, full_lost[refuse_port]} + {1'b0, refuse_marker ? refuse_lost : 32'd1};

  always_ff @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      refuse_valid  <= 1'b0;
      refuse_port   <= '0;
      refuse_kind   <= '0;
      refuse_lost   <= '0;
      refuse_causes <= '0;
      refuse_stamp  <= '0;
    end else begin
      // Loaded in every cycle, so the take drives only the valid flag.
      refuse_valid  <= record_take && !record_keep;
      refuse_port   <= merge_select[0];
      refuse_kind   <= merge_record[68:67];
      refuse_lost   <= merge_record[31:0];
      refuse_causes <= merge_record[66:64];
      refuse_stamp  <= merge_record[95:80];
    end
  end

  // The nonzero counts are kept as flags, so the run end does not wait on
  // four 32-bit compares.
  always_comb begin
    marker_found = |full_due;
    marker_port  = '0;
    for (int p = 3; p >= 0; p--)
      if (full_due[p])
        marker_port = 2'(p);
  end

  assign full_marker = {full_stamp[marker_port], 9'd0, marker_port, KIND_MARKER,
                        full_causes[marker_port] | 3'b010, 32'd0, full_lost[marker_port]};

  // The run ends on a falling enable once the FIFOs have been idle, or when a
  // new run is waiting to start. No record is taken in such a cycle, because
  // the merge found no record in the cycle before, or a restart holds takes.
  assign run_ending  = !run_closed && !hold_valid && !refuse_valid &&
                       (restart_pending || (!sdram_enable && idle_count == 4'hF));
  assign marker_load = run_ending && marker_found;
  assign hold_load   = (record_take && record_keep) || marker_load;

  assign flush_now = !hold_valid && word_free != 5'd0 && word_free < 5'd8 && run_closed &&
                     (restart_pending || (!sdram_enable && idle_count == 4'hF));

  // BURST REQUEST
  // The request is registered so that the queue arithmetic stays out of the
  // controller's ACTIVE decision. The registered free count can only be low,
  // except in the cycle after an accept, when the request is held off. The
  // controller never accepts in two cycles in a row (tRRD), so no burst is
  // delayed by it.
  logic       burst_ready;
  logic       flush_ready;
  logic       accept_seen;
  logic [3:0] burst_beats;

  always_ff @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      burst_ready <= 1'b0;
      flush_ready <= 1'b0;
      accept_seen <= 1'b0;
      burst_beats <= '0;
    end else begin
      burst_ready <= word_free >= 5'd8;
      flush_ready <= flush_now;
      accept_seen <= write_accept;
      burst_beats <= word_free >= 5'd8 ? 4'd8 : word_free[3:0];
    end
  end

  assign write_request = init_done && !accept_seen && (burst_ready || (flush_ready && !hold_valid));
  assign write_beats   = burst_beats;
  assign write_burst   = 21'(write_pointer >> 3);
  assign write_word    = words[word_read];

  always_ff @(posedge clk_sdram) begin
    if (word_push)
      words[word_write] <= hold_marker ? marker_record[32*phase +: 32] : hold_record[32*phase +: 32];
    if (record_take && record_keep)
      hold_record <= merge_record;
    if (marker_load)
      marker_record <= full_marker;
  end

  always_ff @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      enable_seen     <= 1'b0;
      restart_pending <= 1'b0;
      store_full      <= 1'b0;
      wrapped         <= 1'b0;
      write_pointer   <= '0;
      accepted_words  <= '0;
      record_count    <= '0;
      record_counted  <= 1'b0;
      hold_marker     <= 1'b0;
      sdram_drops     <= '0;
      idle_count      <= '0;
      run_closed      <= 1'b1;
      full_lost       <= '0;
      full_causes     <= '0;
      full_stamp      <= '0;
      full_seen       <= '0;
      full_due        <= '0;
      word_write      <= '0;
      word_read       <= '0;
      word_count      <= '0;
      word_reserved   <= '0;
      hold_valid      <= 1'b0;
      phase           <= '0;
      store_room      <= 1'b1;
      merge_port      <= '0;
      merge_last      <= '0;
    end else begin
      enable_seen <= sdram_enable;

      // merge choice
      merge_port <= merge_found ? 4'(1) << merge_next : 4'd0;
      if (record_take)
        merge_last <= merge_select[0];

      // Registered to keep the compare out of the take path. Takes are at
      // least three cycles apart, so the flag is current at every take.
      store_room <= accepted_words + (AW + 1)'(3 + RESERVE_WORDS) <= (AW + 1)'(1 << AW);
      if (sdram_enable && !enable_seen)
        restart_pending <= 1'b1;

      if (|port_valid || hold_valid)
        idle_count <= '0;
      else if (idle_count != 4'hF)
        idle_count <= idle_count + 1'b1;

      // word queue
      if (word_push) begin
        word_write <= word_write + 1'b1;
        phase      <= phase == 2'd2 ? 2'd0 : phase + 1'b1;
      end
      if (write_pop)
        word_read <= word_read + 1'b1;
      word_count    <= word_count + {4'd0, word_push} - {4'd0, write_pop};
      word_reserved <= word_reserved + (write_accept ? {1'b0, write_beats} : 5'd0) - {4'd0, write_pop};

      // The count follows a cycle late, which keeps it off the take path.
      record_counted <= hold_load;
      if (record_counted)
        record_count <= record_count + 1'b1;

      // records
      if (hold_last)
        hold_valid <= 1'b0;
      if (hold_load) begin
        hold_marker    <= marker_load;
        hold_valid     <= 1'b1;
        accepted_words <= accepted_words + (AW + 1)'(3);
      end
      if (record_take && !record_keep)
        store_full <= 1'b1;

      // store-full counts
      if (refuse_valid) begin
        if (!refuse_marker)
          sdram_drops <= sdram_drops + 1'b1;
        full_lost[refuse_port]   <= full_sum[32] ? '1 : full_sum[31:0];
        full_causes[refuse_port] <= full_causes[refuse_port] | (refuse_marker ? refuse_causes : 3'd0);
        full_seen[refuse_port]   <= 1'b1;
        if (!refuse_marker || refuse_lost != '0)
          full_due[refuse_port] <= 1'b1;
        if (!full_seen[refuse_port])
          full_stamp[refuse_port] <= refuse_stamp;
      end

      // One marker is loaded for each port with a count, in port order. The
      // hold register is busy for three cycles after each.
      if (run_ending && !marker_found)
        run_closed <= 1'b1;
      if (marker_load) begin
        full_lost[marker_port]    <= '0;
        full_causes[marker_port]  <= '0;
        full_seen[marker_port]    <= 1'b0;
        full_due[marker_port]     <= 1'b0;
      end

      // bursts
      if (write_accept) begin
        write_pointer <= write_pointer + AW'(8);
        if (sdram_ring && write_pointer >= AW'((1 << AW) - 8))
          wrapped <= 1'b1;
      end

      if (restart_pending && run_closed && word_count == 5'd0 && !hold_valid) begin
        restart_pending <= 1'b0;
        run_closed      <= 1'b0;
        full_lost       <= '0;
        full_causes     <= '0;
        full_seen       <= '0;
        full_due        <= '0;
        store_room      <= 1'b1;
        store_full      <= 1'b0;
        wrapped         <= 1'b0;
        write_pointer   <= '0;
        accepted_words  <= '0;
        record_count    <= '0;
        sdram_drops     <= '0;
      end
    end
  end

  // READOUT
  logic [AW-4:0] fetch_burst;      // wraps at the end of the store
  logic [AW:0]   fetch_left;       // words still to be covered by bursts
  logic [2:0]    skip_left;
  logic [AW-1:0] deliver_left;
  logic          delivering;       // deliver_left is not zero
  logic          read_in_flight;
  logic [2:0]    beats_seen;
  logic          request_held;
  logic [2*AW-1:0] request_copy;
  logic          readout_abort, usb_running;

  // A reset of the USB side ends the readout, whose words the readout FIFO
  // has just discarded.
  sync_bit #(.RESET_VALUE(1'b1)) cdc_usb_reset (.clk(clk_sdram), .rst_n(sdram_rst_n), .d(usb_rst_n), .q(usb_running));

  assign readout_abort = !usb_running;

  // READOUT FIFO FLUSH
  // Every readout starts from an empty readout FIFO and landing buffer. The
  // FIFO's write side is reset for one cycle when a request is taken, and its
  // flush handshake then discards any words that an earlier readout left
  // behind, for instance after the host gave up waiting for them.
  logic          readout_start;

  assign readout_start = !readout_abort && request_held && !read_in_flight && !read_accept;

  always_ff @(posedge clk_sdram)
    if (!sdram_rst_n)
      readout_fifo_rst_n <= 1'b0;
    else
      readout_fifo_rst_n <= !readout_start;

  logic [31:0]   landing [16];
  logic [3:0]    landing_write;
  logic [3:0]    landing_read;
  logic [4:0]    landing_count;
  logic          landing_push;

  // The read request is registered like the write request. It allows one
  // word less in the landing buffer because the last beat of a burst can land
  // in the cycle after the flag was formed.
  logic read_ready;
  logic read_accept_seen;

  always_ff @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      read_ready       <= 1'b0;
      read_accept_seen <= 1'b0;
    end else begin
      read_ready       <= fetch_left != '0 && !read_in_flight && landing_count <= 5'd7 && !request_held && !request_valid;
      read_accept_seen <= read_accept;
    end
  end

  assign read_request  = read_ready && !read_accept_seen && !readout_abort;
  assign read_burst    = 21'(fetch_burst);
  assign landing_push  = read_beat_valid && skip_left == 3'd0 && delivering && !readout_abort;
  assign landing_valid = landing_count != 5'd0;
  assign landing_head  = landing[landing_read];

  always_ff @(posedge clk_sdram) begin
    if (landing_push)
      landing[landing_write] <= read_beat_data;
  end

  always_ff @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      fetch_burst    <= '0;
      fetch_left     <= '0;
      skip_left      <= '0;
      deliver_left   <= '0;
      delivering     <= 1'b0;
      read_in_flight <= 1'b0;
      beats_seen     <= '0;
      request_held   <= 1'b0;
      request_copy   <= '0;
      landing_write  <= '0;
      landing_read   <= '0;
      landing_count  <= '0;
    end else begin
      if (request_valid) begin
        request_held <= 1'b1;
        request_copy <= request_word;
      end

      // a new request replaces the old one between bursts
      if (readout_abort) begin
        fetch_left   <= '0;
        skip_left    <= '0;
        deliver_left <= '0;
        delivering   <= 1'b0;
      end else if (readout_start) begin
        request_held <= request_valid;
        fetch_burst  <= request_copy[AW-1:3];
        skip_left    <= request_copy[2:0];
        fetch_left   <= {1'b0, request_copy[2*AW-1:AW]} + (AW + 1)'(request_copy[2:0]);
        deliver_left <= request_copy[2*AW-1:AW];
        delivering   <= request_copy[2*AW-1:AW] != '0;
      end else begin
        if (read_accept) begin
          read_in_flight <= 1'b1;
          fetch_burst    <= fetch_burst + 1'b1;
          fetch_left     <= fetch_left > (AW + 1)'(8) ? fetch_left - (AW + 1)'(8) : '0;
        end
        if (read_beat_valid) begin
          beats_seen <= beats_seen + 1'b1;
          if (beats_seen == 3'd7)
            read_in_flight <= 1'b0;
          if (skip_left != 3'd0)
            skip_left <= skip_left - 1'b1;
          else if (delivering) begin
            deliver_left <= deliver_left - 1'b1;
            delivering   <= deliver_left != AW'(1);
          end
        end
      end

      if (readout_abort || readout_start) begin
        landing_read  <= landing_write;
        landing_count <= '0;
      end else begin
        if (landing_push)
          landing_write <= landing_write + 1'b1;
        if (landing_valid && landing_ready)
          landing_read <= landing_read + 1'b1;
        landing_count <= landing_count + {4'd0, landing_push} - {4'd0, landing_valid && landing_ready};
      end
    end
  end

  // STATUS TO THE ENGINE SIDE
  assign status_source = {delivering, wrapped, store_full, init_done,
                          sdram_drops, record_count, 24'(write_pointer)};

  sdram_ctrl #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) controller (
    .clk_sdram, .sdram_rst_n, .init_done,
    .write_request, .write_burst, .write_beats, .write_accept, .write_pop, .write_word,
    .read_request, .read_burst, .read_accept, .read_beat_valid, .read_beat_data,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

endmodule
