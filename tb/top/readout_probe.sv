// Hold on the trace readout stream between the trace store and the host bridge.
import "DPI-C" function int probe_readout(input int word_taken);

module readout_probe;

  // Words are counted at the rising USB clock edge, and both ends of the
  // stream are forced low and released at the falling edge. A force made in
  // the time step of the rising edge can reach the framer before it samples
  // and the readout FIFO after, so the FIFO gives up a word that the framer
  // never takes.
  logic hold_request;
  logic held;

  initial begin
    hold_request = 1'b0;
    held         = 1'b0;
  end

  always @(posedge top_harness.dut.clk_usb)
    hold_request = probe_readout(int'(top_harness.dut.readout_valid && top_harness.dut.readout_ready)) != 0;

  always @(negedge top_harness.dut.clk_usb) begin
    if (hold_request && !held) begin
      force top_harness.dut.readout_valid = 1'b0;
      force top_harness.dut.readout_ready = 1'b0;
      held = 1'b1;
    end else if (!hold_request && held) begin
      release top_harness.dut.readout_valid;
      release top_harness.dut.readout_ready;
      held = 1'b0;
    end
  end

endmodule

bind top_harness readout_probe readout ();
