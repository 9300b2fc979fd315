// Copy of a reset, asserted with its source and released one cycle later.
module reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic stage_rst_n
);

  // Each unit takes its own copy, so a reset net of thousands of flops is split
  // into local nets. The attribute keeps synthesis from merging the copies.
  // The source is a flop on the same clock, so the AND keeps the assertion on
  // a timed path and the units take it at the first edge.
  logic held_rst_n;

`ifndef SYNTHESIS
  // Simulation starts the copy asserted, so a unit's checks stay off until
  // its first reset edge has cleared the random initial state.
  initial
    held_rst_n = 1'b0;
`endif

  (* keep *)
  always_ff @(posedge clk)
    held_rst_n <= rst_n;

  assign stage_rst_n = held_rst_n && rst_n;

endmodule
