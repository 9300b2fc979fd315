// Sequencer starts, window control writes and trace port FIFO fill, by engine cycle.
import "DPI-C" function void boundary_start(input int index, input longint cycle);
import "DPI-C" function void boundary_window_write(input int value, input longint cycle);
import "DPI-C" function void boundary_fifo_level(input int port, input int level, input longint cycle);
import "DPI-C" function int boundary_hold();

module boundary_probe;

  // The cycle is the engine probe's count, read at the same edge before it
  // steps, so the numbers match those of its lane rows.
  for (genvar i = 0; i < 12; i++) begin : sequencer_start
    always @(posedge top_harness.dut.clk_eng)
      if (top_harness.dut.eng_rst_n && top_harness.dut.sequencer[i].seq.start)
        boundary_start(i, top_harness.engine_watch.cycle);
  end

  always @(posedge top_harness.dut.clk_eng)
    if (top_harness.dut.eng_rst_n && top_harness.dut.trace.window_arm_write)
      boundary_window_write(int'(top_harness.dut.bus_wdata[0]), top_harness.engine_watch.cycle);

  // PORT FIFO FILL
  // Records written on clk_eng less records read on clk_sdram. Either reset
  // empties the FIFO, so both counts restart while one is held.
  for (genvar p = 0; p < 4; p++) begin : port_fifo
    int written, read;

    initial begin
      written = 0;
      read    = 0;
    end

    always @(posedge top_harness.dut.clk_eng)
      if (!top_harness.dut.eng_rst_n || !top_harness.dut.sdram_rst_n) begin
        written = 0;
      end else if (top_harness.dut.trace.port_fifo[p].cdc_record_fifo.write_valid &&
                   top_harness.dut.trace.port_fifo[p].cdc_record_fifo.write_ready) begin
        written = written + 1;
        boundary_fifo_level(p, written - read, top_harness.engine_watch.cycle);
      end

    always @(posedge top_harness.dut.clk_sdram)
      if (!top_harness.dut.eng_rst_n || !top_harness.dut.sdram_rst_n) begin
        read = 0;
      end else if (top_harness.dut.trace.port_fifo[p].cdc_record_fifo.read_valid &&
                   top_harness.dut.trace.port_fifo[p].cdc_record_fifo.read_ready) begin
        read = read + 1;
        boundary_fifo_level(p, written - read, top_harness.engine_watch.cycle);
      end
  end

  // PACKET RESULT HOLD
  // Both ends of the result handshake of ports 0 to 3 are forced low, so the
  // engine keeps the results in its reorder buffers. The request is sampled
  // at the rising edge and the force applied and released at the falling
  // edge, as in the host-call probe.
  logic hold_request;
  logic held;

  initial begin
    hold_request = 1'b0;
    held         = 1'b0;
  end

  always @(posedge top_harness.dut.clk_eng)
    hold_request = boundary_hold() != 0;

  always @(negedge top_harness.dut.clk_eng) begin
    if (hold_request && !held) begin
      force top_harness.dut.rsp_valid[0] = 1'b0;
      force top_harness.dut.rsp_valid[1] = 1'b0;
      force top_harness.dut.rsp_valid[2] = 1'b0;
      force top_harness.dut.rsp_valid[3] = 1'b0;
      force top_harness.dut.rsp_ready[0] = 1'b0;
      force top_harness.dut.rsp_ready[1] = 1'b0;
      force top_harness.dut.rsp_ready[2] = 1'b0;
      force top_harness.dut.rsp_ready[3] = 1'b0;
      held = 1'b1;
    end else if (!hold_request && held) begin
      release top_harness.dut.rsp_valid[0];
      release top_harness.dut.rsp_valid[1];
      release top_harness.dut.rsp_valid[2];
      release top_harness.dut.rsp_valid[3];
      release top_harness.dut.rsp_ready[0];
      release top_harness.dut.rsp_ready[1];
      release top_harness.dut.rsp_ready[2];
      release top_harness.dut.rsp_ready[3];
      held = 1'b0;
    end
  end

endmodule

bind top_harness boundary_probe boundary_watch ();
