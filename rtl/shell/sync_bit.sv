// Two-flop synchronizer for a quasi-static level or a Gray-coded bus.
module sync_bit #(
  parameter int WIDTH       = 1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;   // only flop that may go metastable
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= {WIDTH{RESET_VALUE}};
      stable  <= {WIDTH{RESET_VALUE}};
    end else begin
      capture <= d;
      stable  <= capture;
    end
  end

  assign q = stable;

endmodule
