// Packet port register accesses and engine reset releases, by engine cycle.
import "DPI-C" function void marker_port_select(input int port, input int offset, input int write, input longint cycle);
import "DPI-C" function void marker_port_write(input int port, input int offset, input int value, input longint cycle);
import "DPI-C" function void marker_engine_release(input longint cycle, input longint port_cycle);
import "DPI-C" function void marker_loss_cleared(input int port, input longint cycle);

module marker_probe;

  // The cycle is the engine probe's count, read at the same edge before it
  // steps. An edge numbered n samples what cycle n held, so the first edge
  // that sees a reset high numbers the first cycle after that reset.
  logic engine_low, port_low;
  longint engine_release;

  initial begin
    engine_low     = 1'b0;
    port_low       = 1'b0;
    engine_release = 0;
  end

  always @(posedge top_harness.dut.clk_eng) begin
    if (!top_harness.dut.eng_rst_n) begin
      engine_low <= 1'b1;
    end else if (engine_low) begin
      engine_low     <= 1'b0;
      engine_release <= top_harness.engine_watch.cycle;
    end
    if (!top_harness.dut.packet[0].packet_eng_rst_n) begin
      port_low <= 1'b1;
    end else if (port_low) begin
      port_low <= 1'b0;
      marker_engine_release(engine_low ? top_harness.engine_watch.cycle : engine_release, top_harness.engine_watch.cycle);
    end
  end

  // Selects are reported in their first cycle, writes in their acknowledge
  // cycle, and the lost flag of STATUS bit 0 in its first cycle clear.
  for (genvar p = 0; p < 4; p++) begin : port
    logic last_select;
    logic last_lost;

    initial begin
      last_select = 1'b0;
      last_lost   = 1'b0;
    end

    always @(posedge top_harness.dut.clk_eng) begin
      last_lost <= top_harness.dut.packet[p].port.clock_lost_seen;
      if (last_lost && !top_harness.dut.packet[p].port.clock_lost_seen)
        marker_loss_cleared(p, top_harness.engine_watch.cycle);
      last_select <= top_harness.dut.packet_sel[p] && !top_harness.dut.packet_ack[p];
      if (top_harness.dut.packet_sel[p] && !top_harness.dut.packet_ack[p] && !last_select)
        marker_port_select(p, int'(top_harness.dut.bus_addr[7:0]), int'(top_harness.dut.bus_write),
                           top_harness.engine_watch.cycle);
      if (top_harness.dut.packet_ack[p] && top_harness.dut.bus_write)
        marker_port_write(p, int'(top_harness.dut.bus_addr[7:0]), int'(top_harness.dut.bus_wdata),
                          top_harness.engine_watch.cycle);
    end
  end

endmodule

bind top_harness marker_probe marker_watch ();
