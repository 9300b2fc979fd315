// Two-phase toggle handshake that carries a held word from one clock domain to another.
module trace_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_load,
  output logic             source_busy,
  input  logic [WIDTH-1:0] source_data,

  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic             dest_valid,
  output logic [WIDTH-1:0] dest_data
);

  // SOURCE
  // After a reset each side copies the far toggle before it takes part,
  // so a reset of one side alone neither replays nor invents a transfer.
  logic             request_toggle;
  logic             acknowledge_seen;
  logic [1:0]       source_prime;
  logic [WIDTH-1:0] held;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request_toggle <= 1'b0;
      source_prime   <= 2'd3;
      held           <= '0;
    end else if (source_prime != 2'd0) begin
      source_prime   <= source_prime - 1'b1;
      request_toggle <= acknowledge_seen;
    end else if (source_load && !source_busy) begin
      held           <= source_data;
      request_toggle <= ~request_toggle;
    end
  end

  assign source_busy = source_prime != 2'd0 || request_toggle != acknowledge_seen;

  // DESTINATION
  logic       acknowledge_toggle;
  logic       request_seen;
  logic [1:0] dest_prime;

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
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
