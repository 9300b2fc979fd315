// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic capture;
  logic stable;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      capture <= 1'b0;
      stable  <= 1'b0;
    end else begin
      capture <= 1'b1;
      stable  <= capture;
    end
  end

  assign sync_rst_n = stable;

endmodule
