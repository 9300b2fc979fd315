// Main PLL that makes the transmit, SDRAM and engine clocks from the 25 MHz oscillator.
module pll_main #(
  parameter int SHIFT_PS = 5750   // clk_sdram_shift lags clk_sdram, in 250 ps steps
) (
  input  logic clk_osc,
  output logic clk_tx,            // 125 MHz
  output logic clk_sdram,         // 100 MHz
  output logic clk_eng,           // 50 MHz
  output logic clk_sdram_shift,   // 100 MHz, SHIFT_PS late
  output logic locked
);

`ifdef FPGA_MACROS

  // VCO at 500 MHz, so a coarse phase step is 2 ns and a fine step 250 ps.
  // Every output is aligned to CLKOP by using CLKOP's coarse phase (its divide
  // minus one) as the zero point, which is what the feedback path locks to.
  localparam int ZERO_PHASE   = 3;
  localparam int SHIFT_COARSE = ZERO_PHASE + SHIFT_PS / 2000;
  localparam int SHIFT_FINE   = (SHIFT_PS % 2000) / 250;

  logic feedback;

  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (ZERO_PHASE),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (ZERO_PHASE),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (10),
    .CLKOS2_CPHASE    (ZERO_PHASE),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (5),
    .CLKOS3_CPHASE    (SHIFT_COARSE),
    .CLKOS3_FPHASE    (SHIFT_FINE)
  ) pll (
    .CLKI         (clk_osc),
    .CLKFB        (feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (feedback),
    .CLKOS        (clk_sdram),
    .CLKOS2       (clk_eng),
    .CLKOS3       (clk_sdram_shift),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign clk_tx = feedback;

`else

  // BEHAVIOURAL MODEL
  // Each output gives a whole number of periods per oscillator period and
  // follows the last measured oscillator period, so a drifting reference
  // drifts every output with it. The last low phase of each burst ends at the
  // next oscillator edge to stay locked to it.
  timeunit 1ns;
  timeprecision 1ps;

  realtime last_edge;
  realtime osc_period;
  int      edges;

  initial begin
    last_edge  = 0.0;
    osc_period = 40.0;
    edges      = 0;
    forever begin
      @(posedge clk_osc);
      if (edges > 0)
        osc_period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges < 16)
        edges = edges + 1;
    end
  end

  assign locked = (edges >= 16);

  // Outputs in order: clk_tx, clk_sdram, clk_eng.
  for (genvar k = 0; k < 3; k++) begin : outputs
    localparam int RATIO = (k == 0) ? 5 : (k == 1) ? 4 : 2;

    logic    clock;
    realtime half;

    initial begin
      clock = 1'b0;
      forever begin
        @(posedge clk_osc);
        half = osc_period / (2 * RATIO);
        for (int i = 0; i < RATIO; i++) begin
          clock = 1'b1;
          #(half);
          clock = 1'b0;
          if (i < RATIO - 1)
            #(half);
        end
      end
    end
  end

  assign clk_tx    = outputs[0].clock;
  assign clk_sdram = outputs[1].clock;
  assign clk_eng   = outputs[2].clock;

  // The shifted burst starts SHIFT_PS after the oscillator edge and may run
  // past the next one, so each burst is forked off to let them overlap.
  logic    shifted;
  realtime shifted_half;

  initial begin
    shifted = 1'b0;
    forever begin
      @(posedge clk_osc);
      fork
        begin
          shifted_half = osc_period / 8;
          #(SHIFT_PS / 1000.0);
          for (int i = 0; i < 4; i++) begin
            shifted = 1'b1;
            #(shifted_half);
            shifted = 1'b0;
            if (i < 3)
              #(shifted_half);
          end
        end
      join_none
    end
  end

  assign clk_sdram_shift = shifted;

`endif

endmodule
