// Two-phase toggle handshake that carries a held word from one clock domain to another.
module trace_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_device_rst_n,   // device reset in the source domain
  input  logic             source_rst_n,          // source domain reset, device or soft
  input  logic             source_load,
  output logic             source_busy,
  input  logic [WIDTH-1:0] source_data,

  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic             dest_valid,
  output logic [WIDTH-1:0] dest_data
);

  // SOURCE
  // The request toggle and the held word are cleared by the device reset
  // alone, which also resets the destination, and are kept through a soft
  // reset of the source side, so the destination never sees a toggle change
  // that the source did not make, and a transfer in flight completes with its
  // own word. After a reset the source waits until its copy of the
  // acknowledge is valid again before it loads.
  logic             request_toggle;
  logic             acknowledge_seen;
  logic [1:0]       source_prime;
  logic [WIDTH-1:0] held;

  always_ff @(posedge source_clk)
    if (!source_rst_n)
      source_prime <= 2'd3;
    else if (source_prime != 2'd0)
      source_prime <= source_prime - 1'b1;

  always_ff @(posedge source_clk)
    if (!source_device_rst_n) begin
      held           <= '0;
      request_toggle <= 1'b0;
    end else if (source_rst_n && source_load && !source_busy) begin
      held           <= source_data;
      request_toggle <= ~request_toggle;
    end

  assign source_busy = source_prime != 2'd0 || request_toggle != acknowledge_seen;

  // DESTINATION
  // A reset of the destination copies the request toggle, so a transfer in
  // flight at that reset is dropped rather than taken.
  logic       acknowledge_toggle;
  logic       request_seen;
  logic [1:0] dest_prime;

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      acknowledge_toggle <= 1'b0;
      dest_prime         <= 2'd3;
      dest_valid         <= 1'b0;
      dest_data          <= '0;
    end else begin
      dest_valid <= 1'b0;
      if (dest_prime != 2'd0) begin
        dest_prime         <= dest_prime - 1'b1;
        acknowledge_toggle <= request_seen;
      end else if (request_seen != acknowledge_toggle) begin
        // held is stable until the acknowledge returns
        dest_data          <= held;
        dest_valid         <= 1'b1;
        acknowledge_toggle <= request_seen;
      end
    end
  end

  // CROSSINGS
  sync_bit cdc_request (
    .clk(dest_clk), .rst_n(dest_rst_n), .d(request_toggle), .q(request_seen));

  sync_bit cdc_acknowledge (
    .clk(source_clk), .rst_n(source_rst_n), .d(acknowledge_toggle), .q(acknowledge_seen));

endmodule
