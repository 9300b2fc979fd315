// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Both flops hold the reset as active high. The ECP5 flop resets on a high
  // LSR, so stable then drives the reset pins of its loads without an
  // inverter LUT that the placer could put far from it.
  logic capture;
  logic stable;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      capture <= 1'b1;
      stable  <= 1'b1;
    end else begin
      capture <= 1'b0;
      stable  <= capture;
    end
  end

  assign sync_rst_n = !stable;

endmodule
