// Watch on the host-call path and the sequencer ports, with a hold on port 4 results.
import "DPI-C" function void probe_cycle(input int accepts, input int results, input int host_events,
                                         input int idle_host_pins);
import "DPI-C" function int probe_hold_request();

module host_probe;

  // EVENTS OF ONE ENGINE CYCLE
  logic [15:0] accepts;
  logic [15:0] results;
  logic [2:0]  host_events;                    // offered, taken, result taken
  logic [11:0] idle_host_pins;                 // sequencers 1 to 11, any host pin high
  logic        offered_before;
  logic        taken_before;

  assign accepts = top_harness.dut.req_valid & top_harness.dut.req_ready;
  assign results = top_harness.dut.rsp_valid & top_harness.dut.rsp_ready;

  // A call counts as offered in the first cycle of its valid only.
  assign host_events[0] = top_harness.dut.host_call_valid && (!offered_before || taken_before);
  assign host_events[1] = top_harness.dut.host_call_valid && top_harness.dut.host_call_ready;
  assign host_events[2] = top_harness.dut.host_result_valid && top_harness.dut.host_result_ready;

  for (genvar i = 1; i < 12; i++) begin : idle
    assign idle_host_pins[i] = top_harness.dut.sequencer[i].call_valid || top_harness.dut.sequencer[i].call_ready
                            || top_harness.dut.sequencer[i].result_valid;
  end
  assign idle_host_pins[0] = 1'b0;

  initial begin
    offered_before = 1'b0;
    taken_before   = 1'b0;
  end

  always @(posedge top_harness.dut.clk_eng) begin
    if (|{accepts, results, host_events, idle_host_pins})
      probe_cycle(int'(accepts), int'(results), int'(host_events), int'(idle_host_pins));
    offered_before <= top_harness.dut.host_call_valid;
    taken_before   <= top_harness.dut.host_call_valid && top_harness.dut.host_call_ready;
  end

  // RESULT HOLD ON PORT 4
  // Both ends of the port 4 result handshake are forced low, so the engine
  // keeps the result in its reorder buffer and the sequencer sees none. The
  // request is sampled at the rising engine clock edge and the hold changes
  // at the falling edge. A force in the time step of the rising edge could
  // reach one side of the handshake before it samples and the other after.
  logic hold_request;
  logic held;

  initial begin
    hold_request = 1'b0;
    held         = 1'b0;
  end

  always @(posedge top_harness.dut.clk_eng)
    hold_request = probe_hold_request() != 0;

  always @(negedge top_harness.dut.clk_eng) begin
    if (hold_request && !held) begin
      force top_harness.dut.rsp_valid[4] = 1'b0;
      force top_harness.dut.rsp_ready[4] = 1'b0;
      held = 1'b1;
    end else if (!hold_request && held) begin
      release top_harness.dut.rsp_valid[4];
      release top_harness.dut.rsp_ready[4];
      held = 1'b0;
    end
  end

endmodule

bind top_harness host_probe probe ();
