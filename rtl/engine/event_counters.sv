// Event counters and their snapshot registers, reset by the device reset only.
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
  input  logic        snapshot,       // copy every counter at this edge
  input  logic [6:0]  read_index,
  output logic [31:0] read_count
);

  localparam int NUM_COUNTS = 128;
  localparam int FIRST_EVENT = 16;   // index of PORT_ACCEPTED[0]
  localparam int LAST_EVENT  = 91;   // index of NODE_READS[1]
  localparam int ENGINE_RESETS = 2;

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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      engine_started <= 1'b0;
      release_strobe <= 1'b0;
    end else begin
      engine_started <= 1'b1;
      release_strobe <= !engine_started;
    end

  // STROBES BY INDEX
  logic [LAST_EVENT:FIRST_EVENT] events;

  assign events = {node_reads, walks, result_held, bank_waiting, bank_parked, bank_accepted, port_waiting,
                   port_accepted};

  // CYCLE COUNT
  logic [63:0] cycle_count, cycle_snapshot;

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      cycle_count    <= '0;
      cycle_snapshot <= '0;
    end else begin
      cycle_count <= cycle_count + 64'(cycle_strobe);
      if (snapshot)
        cycle_snapshot <= cycle_count;
    end

  // ENGINE RESET COUNT
  logic [31:0] release_count, release_snapshot;

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      release_count    <= '0;
      release_snapshot <= '0;
    end else begin
      release_count <= release_count + 32'(release_strobe);
      if (snapshot)
        release_snapshot <= release_count;
    end

  // EVENT COUNTS
  logic [NUM_COUNTS-1:0][31:0] snapshots;

  assign snapshots[0]             = cycle_snapshot[31:0];
  assign snapshots[1]             = cycle_snapshot[63:32];
  assign snapshots[ENGINE_RESETS] = release_snapshot;

  for (genvar i = ENGINE_RESETS + 1; i < NUM_COUNTS; i++) begin : counter
    if (i >= FIRST_EVENT && i <= LAST_EVENT) begin : used
      logic [31:0] count, copy;

      always_ff @(posedge clk or negedge cfg_rst_n)
        if (!cfg_rst_n) begin
          count <= '0;
          copy  <= '0;
        end else begin
          count <= count + 32'(events[i]);
          if (snapshot)
            copy <= count;
        end

      assign snapshots[i] = copy;
    end else begin : unused
      assign snapshots[i] = '0;
    end
  end

  // READ MUX
  // Synthesis runs without wide LUTs, so the select is built from the 16-way and 8-way wrappers, which use
  // the slice multiplexers. Groups of 16 indices are selected first, then the group.
  localparam int NUM_GROUPS = 8;
  localparam int LAST_GROUP = LAST_EVENT / 16;

  logic [NUM_GROUPS-1:0][31:0] group_count;

  assign group_count[0] = read_index[3:2] == 2'd0 ? snapshots[read_index[1:0]] : 32'd0;

  for (genvar g = 1; g < NUM_GROUPS; g++) begin : group
    if (g <= LAST_GROUP) begin : used
      mux16 #(.WIDTH(32)) index_select (
        .data_in  (snapshots[16*g +: 16]),
        .select   (read_index[3:0]),
        .data_out (group_count[g])
      );
    end else begin : unused
      assign group_count[g] = '0;
    end
  end

  mux8 #(.WIDTH(32)) group_select (
    .data_in  (group_count),
    .select   (read_index[6:4]),
    .data_out (read_count)
  );

endmodule
