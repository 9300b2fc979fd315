// One-call register between a sequencer and its engine request port, with a registered ready on both sides.
module request_slice
  import engine_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  // sequencer side
  input  logic  in_valid,
  output logic  in_ready,
  input  call_t in_call,
  // engine side
  output logic  out_valid,
  input  logic  out_ready,
  output call_t out_call
);

  // The register takes a call only when empty, so in_ready is the inverse of
  // the full flop and the engine's ready reaches that flop alone. A call
  // leaves in the cycle of out_ready and the next one can enter a cycle
  // later, which is within the sequencer's four-cycle round.
  logic full;

  // Both ports close in the cycle that the reset falls, one edge before the
  // flop takes it.
  assign in_ready  = !full && rst_n;
  assign out_valid = full && rst_n;

  always_ff @(posedge clk)
    if (!rst_n)
      full <= 1'b0;
    else if (in_valid && !full)
      full <= 1'b1;
    else if (out_ready)
      full <= 1'b0;

  always_ff @(posedge clk)
    if (in_valid && !full)
      out_call <= in_call;

endmodule
