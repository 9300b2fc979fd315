// Crossbar from the four hash pipeline outputs to the eight bank input registers.
module request_crossbar
  import engine_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       in_valid,
  output logic [3:0]       in_ready,
  input  bank_call_t [3:0] in_call,
  output logic [7:0]       out_valid,
  input  logic [7:0]       out_ready,
  output bank_call_t [7:0] out_call
);

  localparam int CALL_W = $bits(bank_call_t);

  logic [7:0][3:0] grant;

  always_comb begin
    in_ready = '0;
    for (int b = 0; b < 8; b++)
      in_ready = in_ready | grant[b];
  end

  for (genvar b = 0; b < 8; b++) begin : bank_column

    // ROUND ROBIN OVER PIPELINES
    logic [3:0] request;
    logic [1:0] last;
    logic [1:0] winner;
    logic       winner_valid;
    logic       input_valid;
    logic       load;

    for (genvar g = 0; g < 4; g++) begin : source
      assign request[g] = in_valid[g] && in_call[g].bank == 3'(b);
    end

    always_comb begin
      logic [1:0] candidate;
      winner       = 2'd0;
      winner_valid = 1'b0;
      candidate    = last + 2'd1;
      for (int step = 0; step < 4; step++) begin
        if (!winner_valid && request[candidate]) begin
          winner       = candidate;
          winner_valid = 1'b1;
        end
        candidate = candidate + 2'd1;
      end
    end

    assign load = !input_valid || out_ready[b];

    always_comb begin
      grant[b] = '0;
      if (load && winner_valid)
        grant[b][winner] = 1'b1;
    end

    logic [CALL_W-1:0] selected;

    always_comb begin
      selected = '0;
      for (int g = 0; g < 4; g++)
        selected = selected | (in_call[g] & {CALL_W{winner == 2'(g)}});
    end

    // BANK INPUT REGISTER
    bank_call_t input_call;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        input_valid <= 1'b0;
        input_call  <= '0;
        last        <= 2'd3;
      end else if (load) begin
        input_valid <= winner_valid;
        if (winner_valid) begin
          input_call <= selected;
          last       <= winner;
        end
      end

    assign out_valid[b] = input_valid;
    assign out_call[b]  = input_call;
  end

endmodule
