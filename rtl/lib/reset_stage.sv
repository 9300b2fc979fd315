// Copy of a reset, asserted with its source and released one cycle later.
module reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic stage_rst_n
);

  // Each unit takes its own copy, so a reset net of thousands of flops is split
  // into local nets. The attribute keeps synthesis from merging the copies.
  // The source is a flop on the same clock, so the AND keeps the assertion on
  // a timed path and the units take it at the first edge. The held copy has
  // no start value of its own: while the source is asserted the AND holds the
  // output asserted, and the first edge clears the copy.
  logic held_rst_n;

  (* keep *)
  always_ff @(posedge clk)
    held_rst_n <= rst_n;

  assign stage_rst_n = held_rst_n && rst_n;

endmodule
