// Divide-by-two clock built from a toggle flop and a clock gate.
module clock_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic div_clk,
  output logic div_enable,
  output logic phase
);

  logic toggle;

  always_ff @(posedge clk)
    if (!rst_n)
      toggle <= 1'b0;
    else
      toggle <= !toggle;

  // Divided edges fall at the end of every cycle with the toggle high
  clock_gate gate (
    .clk          (clk),
    .enable       (toggle || !rst_n),
    .gated_clk    (div_clk),
    .gated_enable (div_enable)
  );

  assign phase = toggle;

endmodule
