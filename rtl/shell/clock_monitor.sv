// Flags a receive clock as lost when it stops toggling, as seen from the oscillator clock.
module clock_monitor #(
  parameter int LOST_CYCLES   = 50,    // 2 us of clk_osc
  parameter int STEADY_CYCLES = 500,   // 20 us of clk_osc
  parameter int GAP_CYCLES    = 4      // longest gap between toggles while steady
) (
  input  logic        clk_osc,
  input  logic        osc_rst_n,
  input  logic        monitored_clk,
  output logic        clock_lost,
  output logic [15:0] loss_count
);

  // DIVIDER ON THE MONITORED CLOCK
  // Bit 3 of the divider holds each level for eight periods (64 ns at
  // 125 MHz), longer than one clk_osc period, so no level is missed. Its reset
  // is released without a synchronizer because a disturbed count only delays
  // the first toggle.
  logic [3:0] divider;

  always_ff @(posedge monitored_clk or negedge osc_rst_n) begin
    if (!osc_rst_n)
      divider <= '0;
    else
      divider <= divider + 1'b1;
  end

  // TOGGLE DETECT
  logic toggle_seen;
  logic toggle_last;
  logic toggled;

  sync_bit cdc_toggle (
    .clk(clk_osc), .rst_n(osc_rst_n), .d(divider[3]), .q(toggle_seen));

  always_ff @(posedge clk_osc or negedge osc_rst_n) begin
    if (!osc_rst_n)
      toggle_last <= 1'b0;
    else
      toggle_last <= toggle_seen;
  end

  assign toggled = toggle_seen != toggle_last;

  // LOSS AND RECOVERY
  logic [$clog2(LOST_CYCLES + 1)-1:0]   quiet_count;
  logic [$clog2(STEADY_CYCLES + 1)-1:0] steady_count;

  always_ff @(posedge clk_osc or negedge osc_rst_n) begin
    if (!osc_rst_n) begin
      quiet_count  <= '0;
      steady_count <= '0;
      clock_lost   <= 1'b1;
      loss_count   <= '0;
    end else begin
      if (toggled)
        quiet_count <= '0;
      else if (quiet_count != LOST_CYCLES[$bits(quiet_count)-1:0])
        quiet_count <= quiet_count + 1'b1;

      if (!clock_lost) begin
        steady_count <= '0;
        if (quiet_count == LOST_CYCLES[$bits(quiet_count)-1:0]) begin
          clock_lost <= 1'b1;
          loss_count <= loss_count + 1'b1;
        end
      end else if (quiet_count >= GAP_CYCLES[$bits(quiet_count)-1:0]) begin
        steady_count <= '0;
      end else if (steady_count == STEADY_CYCLES[$bits(steady_count)-1:0]) begin
        clock_lost <= 1'b0;
      end else begin
        steady_count <= steady_count + 1'b1;
      end
    end
  end

endmodule
