// Four-state models of the ECP5 I/O cell flops that the design instantiates, without a power-up value.

// Yosys's library starts each of these flops at its set or reset value, as
// the device's configuration does. These models start them unknown, so a
// four-state run shows whether the design clears them with its own reset.
// SP is the clock enable; CD clears and PD presets. IX and JX take CD or PD
// at a clock edge, DX at once.
`timescale 1ns/1ps

module IFS1P3IX (input CD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module IFS1P3JX (input PD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module OFS1P3IX (input CD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3JX (input PD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module OFS1P3DX (input CD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule
