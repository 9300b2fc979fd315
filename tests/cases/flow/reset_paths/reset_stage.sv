// Registered copy of a reset, taken at a clock edge.
module reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic stage_rst_n
);

  (* keep *)
  always_ff @(posedge clk)
    stage_rst_n <= rst_n;

endmodule
