// Registered copy of a reset, asserted asynchronously and released one cycle later.
module reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic stage_rst_n
);

  // Each unit takes its own copy, so a reset net of thousands of flops is split
  // into local nets. The attribute keeps synthesis from merging the copies.
`ifndef SYNTHESIS
  // Simulation starts the copy released, so the first fall of rst_n reaches every
  // unit as an edge, the clock-gated ones included, whatever the initial state.
  initial
    stage_rst_n = 1'b1;
`endif

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_rst_n <= 1'b0;
    else
      stage_rst_n <= 1'b1;

endmodule
