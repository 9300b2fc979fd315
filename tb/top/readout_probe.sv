// Hold on the trace readout stream between the trace store and the host bridge.
import "DPI-C" function int probe_readout(input int word_taken);

module readout_probe;

  // Both ends of the stream are forced low at a USB clock edge, after the
  // flops have sampled, so the two sides always agree on a handshake.
  logic held;

  initial held = 1'b0;

  always @(posedge top_harness.dut.clk_usb) begin
    if (probe_readout(int'(top_harness.dut.readout_valid && top_harness.dut.readout_ready)) != 0) begin
      if (!held) begin
        force top_harness.dut.readout_valid = 1'b0;
        force top_harness.dut.readout_ready = 1'b0;
        held = 1'b1;
      end
    end else if (held) begin
      release top_harness.dut.readout_valid;
      release top_harness.dut.readout_ready;
      held = 1'b0;
    end
  end

endmodule

bind top_harness readout_probe readout ();
