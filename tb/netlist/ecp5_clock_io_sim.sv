// Behavioural models of the ECP5 PLL and DDR I/O registers that Yosys's cell library leaves as black boxes.

// The file holds several primitives, and the string parameters are compared with literals of other lengths.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
`timescale 1ns/1ps

// Each enabled output gives a whole number of periods per reference period,
// placed after the reference edge by its phase, and follows the last measured
// reference period, so a drifting oscillator drifts every output with it.
// Only the CLKOP feedback path is modelled. The phase of every output is
// taken relative to CLKOP's own coarse and fine phase, which the feedback
// path aligns with the reference edge.
module EHXPLLL (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // FREQUENCY PLAN
  // The VCO runs at CLKOP_DIV times the feedback frequency, and one output
  // period is DIV VCO periods.
  localparam int VCO_PER_REFERENCE = CLKFB_DIV * CLKOP_DIV / CLKI_DIV;
  // Functions rather than array parameters, which Icarus does not take.
  function automatic int divide(input int k);
    return k == 0 ? CLKOP_DIV : k == 1 ? CLKOS_DIV : k == 2 ? CLKOS2_DIV : CLKOS3_DIV;
  endfunction

  function automatic int steps(input int k);
    return k == 0 ? 8 * CLKOP_CPHASE + CLKOP_FPHASE : k == 1 ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
           k == 2 ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE : 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
  endfunction

  initial begin
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model: only FEEDBK_PATH CLKOP is modelled");
    if (CLKFB_DIV * CLKOP_DIV % CLKI_DIV != 0) $fatal(1, "EHXPLLL model: VCO not a whole multiple of CLKI");
    for (int k = 0; k < 4; k++)
      if (VCO_PER_REFERENCE % divide(k) != 0)
        $fatal(1, "EHXPLLL model: output %0d is not a whole multiple of CLKI", k);
  end

  // REFERENCE PERIOD
  realtime last_edge;
  realtime reference_period;
  int      edges;

  initial begin
    last_edge        = 0.0;
    reference_period = 40.0;
    edges            = 0;
    forever begin
      @(posedge CLKI);
      if (edges > 0)
        reference_period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges < 16)
        edges = edges + 1;
    end
  end

  assign LOCK    = edges >= 16;
  assign INTLOCK = LOCK;

  // OUTPUTS
  // A burst may run past the next reference edge when its phase is large,
  // so each one is forked off and bursts may overlap.
  for (genvar k = 0; k < 4; k++) begin : outputs
    localparam int PERIODS = VCO_PER_REFERENCE / divide(k);
    localparam int LAG_STEPS = steps(k) - steps(0);

    logic clock;

    initial begin
      clock = 1'b0;
      forever begin
        @(posedge CLKI);
        fork
          begin
            realtime half;
            realtime lag;
            half = reference_period / (2 * PERIODS);
            lag  = reference_period / (8 * VCO_PER_REFERENCE) * LAG_STEPS;
            if (lag > 0)
              #(lag);
            for (int i = 0; i < PERIODS; i++) begin
              clock = 1'b1;
              #(half);
              clock = 1'b0;
              if (i < PERIODS - 1)
                #(half);
            end
          end
        join_none
      end
    end
  end

  assign CLKOP    = CLKOP_ENABLE == "ENABLED" && outputs[0].clock;
  assign CLKOS    = CLKOS_ENABLE == "ENABLED" && outputs[1].clock;
  assign CLKOS2   = CLKOS2_ENABLE == "ENABLED" && outputs[2].clock;
  assign CLKOS3   = CLKOS3_ENABLE == "ENABLED" && outputs[3].clock;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

// Q0 holds the bit taken at the rising edge and Q1 the bit taken at the
// falling edge before it, both presented from the next rising edge.
module IDDRX1F (
  input  D, SCLK, RST,
  output Q0, Q1
);

  parameter GSR = "ENABLED";

  logic rise_pin, fall_pin, rise_out, fall_out;

  always @(posedge SCLK) rise_pin <= D;
  always @(negedge SCLK) fall_pin <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_out <= 1'b0;
      fall_out <= 1'b0;
    end else begin
      rise_out <= rise_pin;
      fall_out <= fall_pin;
    end

  assign Q0 = rise_out;
  assign Q1 = fall_out;

endmodule

// D0 and D1 are taken at the rising edge. D0 leaves in the high phase that
// follows and D1 in the low phase after it.
module ODDRX1F (
  input  SCLK, RST, D0, D1,
  output Q
);

  parameter GSR = "ENABLED";

  logic rise_out, fall_hold, fall_out;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_out  <= 1'b0;
      fall_hold <= 1'b0;
    end else begin
      rise_out  <= D0;
      fall_hold <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_out <= 1'b0;
    else     fall_out <= fall_hold;

  assign Q = SCLK ? rise_out : fall_out;

endmodule

// Stands in for the library's TRELLIS_IO, whose test of T against z does not
// compile in Verilator. An unconnected T is not modelled, since every pad of
// the design has its T driven.
module TRELLIS_IO (
  inout  B,
  input  I, T,
  output O
);

  parameter DIR = "INPUT";

  if (DIR == "INPUT") begin : input_pad
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : unknown_pad
    initial $fatal(1, "TRELLIS_IO model: unknown DIR %s", DIR);
  end

endmodule

// The input delay line is timing only, so the model passes its input through
// at once whatever the step count.
module DELAYG (
  input  A,
  output Z
);

  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  assign Z = A;

endmodule
