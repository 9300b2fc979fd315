// Watch on the engine's request, bank, lane and result ports, with a result corruption at the sequencer ports.
import "DPI-C" function void engine_probe_reset();
import "DPI-C" function void engine_probe_cycle(input longint cycle);
import "DPI-C" function void engine_probe_call(input int port, input bit [263:0] call);
import "DPI-C" function void engine_probe_accept(input int bank, input int fields);
import "DPI-C" function void engine_probe_commit(input int bank, input int fields);
import "DPI-C" function void engine_probe_lanes(input int valid, input bit [395:0] lanes);
import "DPI-C" function void engine_probe_result(input int port, input int status, input longint value);
import "DPI-C" function void engine_probe_holdoffs(input int ports);
import "DPI-C" function void engine_probe_sequencer_ports(input int taken, input int held);
import "DPI-C" function int engine_probe_corrupt_port();
import "DPI-C" function longint engine_probe_corrupt_value(input longint value);
import "DPI-C" function int engine_probe_corrupt_status(input int status);

module engine_probe;

  // EVENTS OF ONE ENGINE CYCLE
  logic [15:0] call_taken;
  logic [15:0] result_taken;
  logic [15:0] held_off;                       // call offered and not taken
  logic [7:0]  accepted;
  logic [7:0]  committed;
  logic [3:0]  lanes_valid;
  longint      cycle;
  logic        in_reset;
  int          corrupt_port;                   // sequencer port whose next result is corrupted, else -1

  assign call_taken   = top_harness.dut.req_valid & top_harness.dut.req_ready;
  assign result_taken = top_harness.dut.rsp_valid & top_harness.dut.rsp_ready;
  assign held_off     = top_harness.dut.req_valid & ~top_harness.dut.req_ready;
  assign accepted     = top_harness.dut.engine.accept_valid;
  assign committed    = top_harness.dut.engine.commit_valid;
  assign lanes_valid  = top_harness.dut.lane_valid;

  // Each sequencer drives a request slice, so its own port is the slice input.
  logic [11:0] sequencer_taken;
  logic [11:0] sequencer_held;

  for (genvar i = 0; i < 12; i++) begin : sequencer_port
    assign sequencer_taken[i] = top_harness.dut.sequencer[i].slice_valid && top_harness.dut.sequencer[i].slice_ready;
    assign sequencer_held[i]  = top_harness.dut.sequencer[i].slice_valid && !top_harness.dut.sequencer[i].slice_ready;
  end

  initial begin
    cycle        = 0;
    in_reset     = 1'b0;
    corrupt_port = -1;
  end

  // Calls, accepts, commits, lane results and port results are reported in
  // that order, which is the order of a call's life within one cycle.
  always @(posedge top_harness.dut.clk_eng) begin
    cycle <= cycle + 1;
    engine_probe_cycle(cycle);
    if (!top_harness.dut.eng_rst_n) begin
      if (!in_reset)
        engine_probe_reset();
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
      if (|held_off)
        engine_probe_holdoffs(int'(held_off));
      if (|{sequencer_taken, sequencer_held})
        engine_probe_sequencer_ports(int'(sequencer_taken), int'(sequencer_held));
      if (|{call_taken, result_taken, accepted, committed, lanes_valid}) begin
        for (int p = 0; p < 16; p++)
          if (call_taken[p])
            engine_probe_call(p, top_harness.dut.req_call[p]);
        for (int b = 0; b < 8; b++)
          if (accepted[b])
            engine_probe_accept(b, int'(top_harness.dut.engine.accept_event[b]));
        for (int b = 0; b < 8; b++)
          if (committed[b])
            engine_probe_commit(b, int'(top_harness.dut.engine.commit_event[b]));
        if (|lanes_valid)
          engine_probe_lanes(int'(lanes_valid), top_harness.dut.lane_result);
        for (int p = 0; p < 16; p++)
          if (result_taken[p])
            engine_probe_result(p, int'(top_harness.dut.rsp_status[p]), top_harness.dut.rsp_value[p]);
      end
    end
    corrupt_port = engine_probe_corrupt_port();
  end

  // RESULT CORRUPTION
  // The chosen sequencer result is replaced for one whole cycle, from the
  // falling edge before the rising edge that takes it to the falling edge
  // after, so the next result is never touched. Sequencers in generate mode
  // take a result in every cycle it is offered. The port is chosen at the
  // rising edge, once that edge's results have been counted.
  for (genvar i = 4; i < 16; i++) begin : corrupt
    logic        active;
    logic [63:0] value;
    logic [2:0]  status;

    initial active = 1'b0;

    always @(negedge top_harness.dut.clk_eng) begin
      if (active) begin
        release top_harness.dut.rsp_value[i];
        release top_harness.dut.rsp_status[i];
        active = 1'b0;
      end
      if (top_harness.dut.rsp_valid[i] && corrupt_port == i) begin
        value  = engine_probe_corrupt_value(top_harness.dut.rsp_value[i]);
        status = 3'(engine_probe_corrupt_status(int'(top_harness.dut.rsp_status[i])));
        force top_harness.dut.rsp_value[i] = value;
        force top_harness.dut.rsp_status[i] = status;
        active = 1'b1;
      end
    end
  end

endmodule

bind top_harness engine_probe engine_watch ();
