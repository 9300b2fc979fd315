// Clock gate wrapper: a latch-based gate on the ASIC, a clock enable on the FPGA.
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic gated_enable
);

`ifdef FPGA_MACROS

  assign gated_clk    = clk;
  assign gated_enable = enable;

`else

  logic enable_latch;

  // The latch is open while clk is low, so the enable is settled before the rising edge
  always_latch
    if (!clk)
      enable_latch = enable;

  assign gated_clk    = clk & enable_latch;
  assign gated_enable = 1'b1;

`endif

endmodule
