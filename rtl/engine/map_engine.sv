// Map engine with sixteen request ports, eight banks and the engine registers.
module map_engine
  import engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_rst_n,    // device reset, keeps descriptors over an engine reset
  input  logic [15:0]        req_valid,
  output logic [15:0]        req_ready,
  input  call_t [15:0]       req_call,
  output logic [15:0]        rsp_valid,
  input  logic [15:0]        rsp_ready,
  output logic [15:0][2:0]   rsp_status,
  output logic [15:0][63:0]  rsp_value,
  input  logic               bus_req,
  input  logic               bus_write,
  input  logic [9:0]         bus_addr,
  input  logic [31:0]        bus_wdata,
  output logic               bus_ack,
  output logic [31:0]        bus_rdata,
  output logic               bus_phase,
  output logic               ready,
  output logic [3:0]         lane_valid,
  output result_t [3:0]      lane_result,
  output logic [7:0]         accept_valid,
  output bank_event_t [7:0]  accept_event,
  output logic [7:0]         commit_valid,
  output bank_event_t [7:0]  commit_event
);

  // RESET COPIES
  // Every unit is released in the same cycle, one after rst_n.
  logic       port_rst_n, request_rst_n, return_rst_n;
  logic [3:0] pipeline_rst_n, lane_rst_n;
  logic [7:0] bank_rst_n;

  reset_stage port_reset    (.clk, .rst_n, .stage_rst_n(port_rst_n));
  reset_stage request_reset (.clk, .rst_n, .stage_rst_n(request_rst_n));
  reset_stage return_reset  (.clk, .rst_n, .stage_rst_n(return_rst_n));

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : group_reset
    reset_stage pipeline_reset (.clk, .rst_n, .stage_rst_n(pipeline_rst_n[g]));
    reset_stage lane_reset     (.clk, .rst_n, .stage_rst_n(lane_rst_n[g]));
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank_reset
    reset_stage stage (.clk, .rst_n, .stage_rst_n(bank_rst_n[b]));
  end

  // BANK CLEAR STATUS
  logic [7:0] clear_done;
  logic       banks_clear;

  always_ff @(posedge clk)
    if (!port_rst_n)
      banks_clear <= 1'b0;
    else
      banks_clear <= &clear_done;

  // The port outputs close in the cycle that rst_n falls, one edge before the
  // units take their copies of it, so no call or result crosses a port then.
  // A call that a pipeline takes in that cycle is dropped by the reset and
  // stays with its caller.
  assign ready = banks_clear && rst_n;

  // REQUEST PORTS
  logic [15:0]      port_valid;
  call_t [15:0]     port_call;
  logic [15:0][3:0] port_slot;
  logic [15:0]      port_grant;
  logic [15:0]      delivered;
  logic [15:0]      port_accepted, port_waiting;   // event strobes

  assign delivered = rsp_valid & rsp_ready;

  // The caller's own output register holds a call until the hash pipeline takes it,
  // so the port has no register of its own. The grant reaches the caller as
  // req_ready one cycle late, from a flop, because the grant depends on the
  // crossbar and the callers sit across the die. The caller still holds the call
  // in that cycle, so the port is masked while taken is high.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : request_port
    logic [3:0] tail;          // reorder slot of the next call
    logic [4:0] outstanding;   // accepted and not yet taken at the result port
    logic       accept;
    logic       taken;         // accepted in the cycle before

    assign port_valid[p] = req_valid[p] && !taken && banks_clear && outstanding != 5'(ROB_SLOTS);
    assign req_ready[p]  = taken && rst_n;
    assign accept        = port_grant[p];

    always_ff @(posedge clk)
      if (!port_rst_n) begin
        tail        <= '0;
        outstanding <= '0;
        taken       <= 1'b0;
      end else begin
        if (accept)
          tail <= tail + 4'd1;
        outstanding <= outstanding + {4'd0, accept} - {4'd0, delivered[p]};
        taken       <= accept;
      end

    // The strobes are cleared by rst_n itself rather than the port's copy, so a caller that offers a call is
    // counted as waiting from the first cycle after the engine reset ends.
    always_ff @(posedge clk)
      if (!rst_n) begin
        port_accepted[p] <= 1'b0;
        port_waiting[p]  <= 1'b0;
      end else begin
        port_accepted[p] <= req_ready[p];
        port_waiting[p]  <= req_valid[p] && !req_ready[p];
      end

    assign port_call[p] = req_call[p];
    assign port_slot[p] = tail;
  end

  // ENGINE REGISTERS
  logic        descriptor_write;
  logic [3:0]  descriptor_index;
  logic [19:0] descriptor_fields;
  logic        snapshot_write;
  logic [6:0]  count_index;
  logic [31:0] count_value;
  logic        count_busy, count_valid;

  engine_regs registers (
    .clk               (clk),
    .rst_n             (port_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .bus_phase         (bus_phase),
    .ready             (ready),
    .delivered         (delivered),
    .descriptor_write  (descriptor_write),
    .descriptor_index  (descriptor_index),
    .descriptor_fields (descriptor_fields),
    .snapshot_write    (snapshot_write),
    .count_busy        (count_busy),
    .count_index       (count_index),
    .count_valid       (count_valid),
    .count_value       (count_value)
  );

  // HASH PIPELINES
  logic [3:0][3:0]  hash_pair;
  logic [3:0]       hash_ready;
  bank_call_t [3:0] hash_call;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : group
    logic [3:0]      valid;
    call_t [3:0]     call;
    logic [3:0][3:0] slot;
    logic [3:0]      grant;

    for (genvar j = 0; j < PORTS_PER_GROUP; j++) begin : member
      assign valid[j]                     = port_valid[NUM_GROUPS*j + g];
      assign call[j]                      = port_call[NUM_GROUPS*j + g];
      assign slot[j]                      = port_slot[NUM_GROUPS*j + g];
      assign port_grant[NUM_GROUPS*j + g] = grant[j];
    end

    hash_pipeline #(.GROUP(g)) pipeline (
      .clk         (clk),
      .rst_n             (pipeline_rst_n[g]),
      .cfg_rst_n         (cfg_rst_n),
      .port_valid        (valid),
      .port_call         (call),
      .port_slot         (slot),
      .port_grant        (grant),
      .descriptor_write  (descriptor_write),
      .descriptor_index  (descriptor_index),
      .descriptor_fields (descriptor_fields),
      .out_pair          (hash_pair[g]),
      .out_ready         (hash_ready[g]),
      .out_call          (hash_call[g])
    );
  end

`ifndef SYNTHESIS
  // DESCRIPTOR COPY CHECK
  // Every entry of every pipeline's copy, and the fields that each pipeline
  // reads at its read index, must equal the register in engine_regs in every
  // cycle. The check is armed by the first device reset, because before it
  // both hold arbitrary values. It compares with !==, so that an unknown bit
  // in a copy is reported in four-state simulation. An unknown read index
  // reads unknown fields on both sides, which !== takes as equal, so in the
  // cycles whose read the select registers keep, the index and the fields
  // must also be known. In other cycles the index follows idle ports and may
  // be unknown.
  logic copy_check_armed;
  logic [NUM_MAPS-1:0][19:0] register_fields;

  initial copy_check_armed = 1'b0;

  // Armed at a clock edge inside the device reset, so the checks start one
  // edge later, once the units have taken their synchronous reset.
  always @(posedge clk)
    if (!cfg_rst_n)
      copy_check_armed <= 1'b1;

  for (genvar m = 0; m < NUM_MAPS; m++) begin : register_entry
    assign register_fields[m] = {registers.descriptors[m][DESC_BASE_LSB +: 10],
                                 registers.descriptors[m][DESC_SIZE_LSB +: 4],
                                 registers.descriptors[m][DESC_KEYLEN_LSB +: 4],
                                 registers.descriptors[m][DESC_TYPE_LSB +: 2]};
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : copy_check
    logic [3:0]  read_index;
    logic [19:0] read_fields;
    logic        read_used;

    assign read_index  = group[g].pipeline.descriptor_table.read_index;
    assign read_fields = group[g].pipeline.descriptor_table.read_fields;
    assign read_used   = group[g].pipeline.gated_enable && group[g].pipeline.advance &&
                         group[g].pipeline.winner_valid;

    always @(posedge clk)
      if (copy_check_armed) begin
        if (read_used !== 1'b0 && $isunknown({read_index, read_fields}))
          $error("map_engine: pipeline %0d selects a call with read index %b and fields %b",
                 g, read_index, read_fields);
        else if (!$isunknown(read_index) && read_fields !== register_fields[read_index])
          $error("map_engine: pipeline %0d reads %05x for map %0d, the register holds %05x",
                 g, read_fields, read_index, register_fields[read_index]);
      end

    for (genvar m = 0; m < NUM_MAPS; m++) begin : entry
      logic [19:0] copied;

      assign copied = group[g].pipeline.descriptor_table.written[m]
                    ? group[g].pipeline.descriptor_table.entries[m] : 20'd0;

      always @(posedge clk)
        if (copy_check_armed && copied !== register_fields[m])
          $error("map_engine: descriptor copy of pipeline %0d reads %05x for map %0d, the register holds %05x",
                 g, copied, m, register_fields[m]);
    end
  end
`endif

  // REQUEST CROSSBAR
  logic [7:0]       bank_in_valid, bank_in_ready;
  bank_call_t [7:0] bank_in_call;

  request_crossbar request_switch (
    .clk       (clk),
    .rst_n     (request_rst_n),
    .in_pair   (hash_pair),
    .in_ready  (hash_ready),
    .in_call   (hash_call),
    .out_valid (bank_in_valid),
    .out_ready (bank_in_ready),
    .out_call  (bank_in_call)
  );

  // BANKS
  logic [7:0]    bank_out_valid, bank_out_ready;
  result_t [7:0] bank_out_result;
  logic [7:0]    bank_accepted, bank_parked, bank_waiting;   // event strobes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]    bank_walks, bank_node_reads;                 // zero outside banks 0 and 4
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    // BANK STAGE
    // The crossbar's bank input register sits with the holding registers it
    // selects from, while the accept logic behind it sits with the bank's
    // block RAMs. A stage of plain flops lets each be placed beside its own
    // logic, at one cycle of latency.
    logic       stage_valid, stage_load;
    bank_call_t stage_call;
    logic       controller_ready;

    assign bank_in_ready[b] = !stage_valid || controller_ready;
    assign stage_load       = bank_in_ready[b] && bank_in_valid[b];

    always_ff @(posedge clk)
      if (!bank_rst_n[b])
        stage_valid <= 1'b0;
      else if (bank_in_ready[b])
        stage_valid <= bank_in_valid[b];

    always_ff @(posedge clk)
      if (stage_load)
        stage_call <= bank_in_call[b];

    bank_controller #(.BANK(b)) controller (
      .clk              (clk),
      .rst_n            (bank_rst_n[b]),
      .in_valid         (stage_valid),
      .in_ready         (controller_ready),
      .in_call          (stage_call),
      .next_load        (stage_load),
      .next_bucket      (bank_in_call[b].word[9:2]),
      .out_valid        (bank_out_valid[b]),
      .out_ready        (bank_out_ready[b]),
      .out_result       (bank_out_result[b]),
      .clear_done       (clear_done[b]),
      .accept_valid     (accept_valid[b]),
      .accept_event     (accept_event[b]),
      .commit_valid     (commit_valid[b]),
      .commit_event     (commit_event[b]),
      .accept_strobe    (bank_accepted[b]),
      .park_strobe      (bank_parked[b]),
      .wait_strobe      (bank_waiting[b]),
      .walk_strobe      (bank_walks[b]),
      .node_read_strobe (bank_node_reads[b])
    );
  end

  // RETURN CROSSBAR
  return_crossbar return_switch (
    .clk        (clk),
    .rst_n      (return_rst_n),
    .in_valid   (bank_out_valid),
    .in_ready   (bank_out_ready),
    .in_result  (bank_out_result),
    .out_valid  (lane_valid),
    .out_result (lane_result)
  );

  // REORDER BUFFERS
  logic [15:0] result_held;   // event strobes

  for (genvar l = 0; l < NUM_GROUPS; l++) begin : lane
    logic [3:0]       valid, taken, held;
    logic [3:0][2:0]  status;
    logic [3:0][63:0] value;

    reorder_buffer reorder (
      .clk         (clk),
      .rst_n       (lane_rst_n[l]),
      .in_valid    (lane_valid[l]),
      .in_result   (lane_result[l]),
      .rsp_valid   (valid),
      .rsp_ready   (taken),
      .rsp_status  (status),
      .rsp_value   (value),
      .held_strobe (held)
    );

    for (genvar j = 0; j < PORTS_PER_GROUP; j++) begin : member
      assign rsp_valid[NUM_GROUPS*j + l]  = valid[j] && rst_n;
      assign taken[j]                     = rsp_ready[NUM_GROUPS*j + l] && rst_n;
      assign rsp_status[NUM_GROUPS*j + l] = status[j];
      assign rsp_value[NUM_GROUPS*j + l]  = value[j];
      assign result_held[NUM_GROUPS*j + l] = held[j];
    end
  end

  // EVENT COUNTERS
  event_counters counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .port_accepted (port_accepted),
    .port_waiting  (port_waiting),
    .bank_accepted (bank_accepted),
    .bank_parked   (bank_parked),
    .bank_waiting  (bank_waiting),
    .result_held   (result_held),
    .walks         ({bank_walks[4], bank_walks[0]}),
    .node_reads    ({bank_node_reads[4], bank_node_reads[0]}),
    .snapshot      (snapshot_write),
    .busy          (count_busy),
    .read_index    (count_index),
    .read_valid    (count_valid),
    .read_count    (count_value)
  );

endmodule
