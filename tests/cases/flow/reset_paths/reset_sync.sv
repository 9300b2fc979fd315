// Reset synchronizer with asynchronous device reset and a soft reset taken at a clock edge.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic soft_reset,
  output logic sync_rst_n
);

  logic capture;
  logic stable;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      capture <= 1'b1;
      stable  <= 1'b1;
    end else begin
      capture <= soft_reset;
      stable  <= capture;
    end
  end

  assign sync_rst_n = !stable;

endmodule
