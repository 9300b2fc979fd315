// Event counters, reset by the device reset only. Each event has a small free-running accumulator, the low
// bits of its count; one event a cycle has its turn and its 32-bit count in an SRAM is brought up to the
// accumulator. A snapshot copies every accumulator at one edge, and the copy is written into a second SRAM
// as the turn goes round.
module event_counters (
  input  logic        clk,
  input  logic        rst_n,          // engine reset, clears the release strobe only
  input  logic        cfg_rst_n,      // device reset
  input  logic [15:0] port_accepted,
  input  logic [15:0] port_waiting,
  input  logic [7:0]  bank_accepted,
  input  logic [7:0]  bank_parked,
  input  logic [7:0]  bank_waiting,
  input  logic [15:0] result_held,
  input  logic [1:0]  walks,
  input  logic [1:0]  node_reads,
  input  logic        snapshot,       // copy every counter at this edge; only while busy is low
  output logic        busy,           // the clear or a snapshot copy is going round
  input  logic [6:0]  read_index,
  output logic        read_valid,     // read_count is the snapshot of read_index
  output logic [31:0] read_count
);

  localparam int FIRST_EVENT   = 16;   // index of PORT_ACCEPTED[0]
  localparam int LAST_EVENT    = 91;   // index of NODE_READS[1]
  localparam int NUM_EVENTS    = LAST_EVENT - FIRST_EVENT + 1;
  localparam int ENGINE_RESETS = 2;
  localparam int ACC_BITS      = 7;    // a turn is at most NUM_EVENTS + 1 cycles, so at most 77 events
  localparam int NUM_GROUPS    = 5;    // groups of 16 indices from 16 to 95

  // CYCLE STROBE
  logic cycle_strobe;

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      cycle_strobe <= 1'b0;
    else
      cycle_strobe <= 1'b1;

  // ENGINE RESET RELEASE
  // Both flops are cleared by the engine reset, so the strobe is high for the one cycle after the first
  // edge that finds rst_n high. An engine reset on its own is asserted from a clk_eng flop in the shell, so
  // the strobe never falls close to an edge of the counter that samples it.
  logic engine_started, release_strobe;

  always_ff @(posedge clk)
    if (!rst_n) begin
      engine_started <= 1'b0;
      release_strobe <= 1'b0;
    end else begin
      engine_started <= 1'b1;
      release_strobe <= !engine_started;
    end

  // CYCLE AND ENGINE RESET COUNTS
  // These three stay in flops: the cycle count is 64 bits wide and both are read beside the SRAM.
  logic [63:0] cycle_count, cycle_snapshot;
  logic [31:0] release_count, release_snapshot;

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      cycle_count      <= '0;
      cycle_snapshot   <= '0;
      release_count    <= '0;
      release_snapshot <= '0;
    end else begin
      cycle_count   <= cycle_count + 64'(cycle_strobe);
      release_count <= release_count + 32'(release_strobe);
      if (snapshot) begin
        cycle_snapshot   <= cycle_count;
        release_snapshot <= release_count;
      end
    end

  // STROBES BY EVENT
  logic [NUM_EVENTS-1:0] events;

  assign events = {node_reads, walks, result_held, bank_waiting, bank_parked, bank_accepted, port_waiting,
                   port_accepted};

  // TURN
  // One event is flushed in every cycle except a snapshot edge. turn is one-hot in step with turn_index,
  // which runs over the SRAM addresses FIRST_EVENT to LAST_EVENT. After the device reset the first round
  // writes zero under every count.
  logic [NUM_EVENTS-1:0] turn;
  logic [6:0]            turn_index;
  logic                  advance, clearing;

  assign advance = !snapshot;

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      turn       <= NUM_EVENTS'(1);
      turn_index <= 7'(FIRST_EVENT);
      clearing   <= 1'b1;
    end else if (advance) begin
      turn       <= {turn[NUM_EVENTS-2:0], turn[NUM_EVENTS-1]};
      turn_index <= turn_index == 7'(LAST_EVENT) ? 7'(FIRST_EVENT) : turn_index + 7'd1;
      if (turn_index == 7'(LAST_EVENT))
        clearing <= 1'b0;
    end

  // ACCUMULATORS
  // Each accumulator is the low ACC_BITS of its count and runs freely. At a snapshot edge it is copied into
  // its snapshot part and marks its event pending. The live SRAM holds each count as it stood at the event's
  // last turn, so the accumulator has stepped by less than 2^ACC_BITS since, and the flush adds one to the
  // upper bits when the accumulator is below the low bits held.
  logic [NUM_EVENTS-1:0][ACC_BITS-1:0] acc, snap_acc;
  logic [NUM_EVENTS-1:0]               pending;

  for (genvar i = 0; i < NUM_EVENTS; i++) begin : accumulator
    always_ff @(posedge clk or negedge cfg_rst_n)
      if (!cfg_rst_n) begin
        acc[i]      <= '0;
        snap_acc[i] <= '0;
        pending[i]  <= 1'b0;
      end else begin
        acc[i]      <= acc[i] + ACC_BITS'(events[i]);
        if (snapshot) begin
          snap_acc[i] <= acc[i];
          pending[i]  <= 1'b1;
        end else if (turn[i]) begin
          pending[i]  <= 1'b0;
        end
      end
  end

  // TURN SELECT
  // Synthesis runs without wide LUTs, so the select uses the 16-way wrapper on the low index bits, and the
  // group is picked from the five results.
  logic [NUM_GROUPS*16-1:0][2*ACC_BITS:0] by_index;
  logic [NUM_GROUPS-1:0][2*ACC_BITS:0]    group_word;
  logic [2*ACC_BITS:0]                    turn_word;
  logic [2:0]                             turn_group;
  logic [6:0]                             turn_offset;

  assign turn_offset = turn_index - 7'(FIRST_EVENT);
  assign turn_group  = turn_offset[6:4];

  for (genvar i = 0; i < NUM_GROUPS * 16; i++) begin : index_word
    if (i < NUM_EVENTS) begin : used
      assign by_index[i] = {pending[i], snap_acc[i], acc[i]};
    end else begin : unused
      assign by_index[i] = '0;
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : group
    mux16 #(.WIDTH(2*ACC_BITS + 1)) index_select (
      .data_in  (by_index[16*g +: 16]),
      .select   (turn_offset[3:0]),
      .data_out (group_word[g])
    );
  end

  always_comb begin
    turn_word = '0;
    for (int g = 0; g < NUM_GROUPS; g++)
      if (turn_group == 3'(g))
        turn_word = group_word[g];
  end

  // FLUSH PIPELINE
  // Edge F starts the flush of turn_index: the count is read from the live SRAM and the accumulators are
  // registered. At edge F+1 the count read is compared with them, and edge F+2 writes the new count to the
  // live SRAM, and the count at the snapshot edge to the snapshot SRAM when the event was pending. During the
  // clear round the count read is taken as zero. A count is read again only a whole turn later, long after
  // its write.
  localparam int UPPER_BITS = 32 - ACC_BITS;

  logic                  s1_valid, s1_copy, s1_clear;
  logic [6:0]            s1_index;
  logic [ACC_BITS-1:0]   s1_acc, s1_snap_acc;
  logic                  s2_valid, s2_copy, s2_live_wrap, s2_snap_wrap;
  logic [6:0]            s2_index;
  logic [ACC_BITS-1:0]   s2_acc, s2_snap_acc;
  logic [UPPER_BITS-1:0] s2_upper;
  logic [31:0]           held_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]           live_word;   // bits 35:32 are not used
  /* verilator lint_on UNUSEDSIGNAL */

  assign held_count = s1_clear ? 32'd0 : live_word[31:0];

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      s1_valid     <= 1'b0;
      s1_copy      <= 1'b0;
      s1_clear     <= 1'b0;
      s1_index     <= '0;
      s1_acc       <= '0;
      s1_snap_acc  <= '0;
      s2_valid     <= 1'b0;
      s2_copy      <= 1'b0;
      s2_live_wrap <= 1'b0;
      s2_snap_wrap <= 1'b0;
      s2_index     <= '0;
      s2_acc       <= '0;
      s2_snap_acc  <= '0;
      s2_upper     <= '0;
    end else begin
      s1_valid     <= advance;
      s1_copy      <= advance && (clearing || turn_word[2*ACC_BITS]);
      s1_clear     <= clearing;
      s1_index     <= turn_index;
      s1_acc       <= turn_word[ACC_BITS-1:0];
      s1_snap_acc  <= turn_word[2*ACC_BITS-1:ACC_BITS];
      s2_valid     <= s1_valid;
      s2_copy      <= s1_copy;
      s2_index     <= s1_index;
      s2_acc       <= s1_acc;
      s2_snap_acc  <= s1_clear ? ACC_BITS'(0) : s1_snap_acc;
      s2_upper     <= held_count[31:ACC_BITS];
      s2_live_wrap <= s1_acc < held_count[ACC_BITS-1:0];
      s2_snap_wrap <= s1_snap_acc < held_count[ACC_BITS-1:0];
    end

  sram_1r1w_512x36 live_counts (
    .clk          (clk),
    .write_enable (s2_valid),
    .write_addr   ({2'b00, s2_index}),
    .write_data   ({4'd0, s2_upper + UPPER_BITS'(s2_live_wrap), s2_acc}),
    .read_enable  (advance),
    .read_addr    ({2'b00, turn_index}),
    .read_data    (live_word)
  );

  // BUSY
  // Low once every pending event has been written to the snapshot SRAM, and after the clear round.
  logic copy_busy;

  assign copy_busy = clearing || |pending || s1_copy || s2_copy;
  assign busy      = copy_busy;

  // SNAPSHOT SRAM AND READ
  // The read index is registered by the SRAM in every cycle without a copy in flight, so the word that
  // leaves it is the snapshot of read_index_q. Indices outside 16 to 91 take the flops or read zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] snap_word;   // bits 35:32 are not used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  read_index_q;
  logic        read_taken;

  sram_1r1w_512x36 snapshot_counts (
    .clk          (clk),
    .write_enable (s2_copy),
    .write_addr   ({2'b00, s2_index}),
    .write_data   ({4'd0, s2_upper + UPPER_BITS'(s2_snap_wrap), s2_snap_acc}),
    .read_enable  (!copy_busy),
    .read_addr    ({2'b00, read_index}),
    .read_data    (snap_word)
  );

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      read_taken   <= 1'b0;
      read_index_q <= '0;
    end else begin
      read_taken <= !copy_busy;
      if (!copy_busy)
        read_index_q <= read_index;
    end

  assign read_valid = read_taken && !copy_busy && read_index_q == read_index;

  always_comb
    if (read_index_q == 7'd0)
      read_count = cycle_snapshot[31:0];
    else if (read_index_q == 7'd1)
      read_count = cycle_snapshot[63:32];
    else if (read_index_q == 7'(ENGINE_RESETS))
      read_count = release_snapshot;
    else if (read_index_q >= 7'(FIRST_EVENT) && read_index_q <= 7'(LAST_EVENT))
      read_count = snap_word[31:0];
    else
      read_count = '0;

  // CHECKS
`ifndef SYNTHESIS
  // The flush sees an accumulator step of less than 2^ACC_BITS only if fewer strobes than that arrive between
  // two turns of an event; since_turn counts them. Both checks hold in reset too: the register block takes no
  // access then.
  int since_turn [NUM_EVENTS];

  always @(posedge clk)
    if (snapshot && copy_busy)
      $error("event_counters: snapshot while the previous copy is going round");

  always @(posedge clk or negedge cfg_rst_n)
    for (int i = 0; i < NUM_EVENTS; i++)
      if (!cfg_rst_n) begin
        since_turn[i] <= 0;
      end else if (advance && turn[i]) begin
        since_turn[i] <= int'(events[i]);   // the strobe of the turn edge counts in the next step
      end else begin
        since_turn[i] <= since_turn[i] + int'(events[i]);
        if (since_turn[i] + int'(events[i]) >= (1 << ACC_BITS))
          $error("event_counters: %0d strobes of event %0d between two turns", since_turn[i] + 1, i);
      end
`endif

endmodule
