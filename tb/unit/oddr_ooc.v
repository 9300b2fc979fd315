// Stand-in for ODDRX1F when the transmitter is placed out of context.
// nextpnr packs an ODDRX1F only onto a pad, which an out-of-context run has
// none of, so each output register becomes two fabric flops that end the
// data paths at the same clock edge.
module ODDRX1F (input D0, D1, SCLK, RST, output Q);
  parameter GSR = "ENABLED";

  reg rise;
  reg fall;

  always @(posedge SCLK) begin
    rise <= D0;
    fall <= D1;
  end

  assign Q = rise ^ fall;

endmodule
