// Crossbar from the four hash pipeline route registers to the eight bank input registers.
module request_crossbar
  import engine_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       in_valid,
  output logic [3:0]       in_ready,     // depends on in_valid, in_call and out_ready
  input  bank_call_t [3:0] in_call,
  output logic [7:0]       out_valid,
  input  logic [7:0]       out_ready,
  output bank_call_t [7:0] out_call
);

  logic [3:0][3:0] grant;          // [pair][pipeline]
  logic [7:0]      input_valid;
  logic [7:0]      bank_free;      // bank input register can load this cycle

  assign bank_free = ~input_valid | out_ready;

  always_comb begin
    in_ready = '0;
    for (int q = 0; q < 4; q++)
      in_ready = in_ready | grant[q];
  end

  // Banks 2q and 2q+1 form pair q. Each pair has one holding register, loaded from
  // the pipeline that wins the pair.
  bank_call_t [3:0] pair_call;
  logic [3:0]       pair_move;
  logic [3:0]       pair_high;

  for (genvar q = 0; q < 4; q++) begin : pair

    // ROUND ROBIN OVER PIPELINES
    logic [3:0] request;
    logic [3:0] pick;           // one-hot winner
    logic [1:0] last;
    logic [1:0] winner;
    logic       open;

    for (genvar g = 0; g < 4; g++) begin : source
      assign request[g] = in_valid[g] && in_call[g].bank[2:1] == 2'(q);
    end

    // Each pick is a flat function of the four requests and the pointer rather than a
    // chain of steps, to keep the grant shallow.
    always_comb begin
      logic passed;
      for (int g = 0; g < 4; g++) begin
        pick[g] = request[g];
        passed  = 1'b0;
        for (int k = 1; k < 4; k++) begin
          if (2'(g - k) == last)
            passed = 1'b1;
          if (!passed && request[2'(g - k)])
            pick[g] = 1'b0;
        end
      end
    end

    always_comb begin
      winner = 2'd0;
      for (int g = 0; g < 4; g++)
        if (pick[g])
          winner = 2'(g);
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        last <= 2'd3;
      else if (open && (|request))
        last <= winner;

    // HOLDING REGISTER
    bank_call_t held_call;
    logic       full;
    logic       high;        // held call is for bank 2q+1

    assign pair_call[q] = held_call;
    assign pair_high[q] = high;

    // The pair's own full and bank flags keep the holding register off the grant path.
    assign pair_move[q] = full && (high ? bank_free[2*q + 1] : bank_free[2*q]);
    assign open         = !full || pair_move[q];
    assign grant[q]     = pick & {4{open}};

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        full <= 1'b0;
        high <= 1'b0;
      end else if (|grant[q]) begin
        full <= 1'b1;
        high <= in_call[winner].bank[0];
      end else if (pair_move[q]) begin
        full <= 1'b0;
      end

    // The select uses the pick, not the grant, so the bank flags reach only the enable.
    bank_call_t incoming;

    mux4 #(.WIDTH($bits(bank_call_t))) source_select (
      .data_in  (in_call),
      .select   (winner),
      .data_out (incoming)
    );

    always_ff @(posedge clk)
      if (|grant[q])
        held_call <= incoming;

`ifndef SYNTHESIS
    // FLAG CHECK
    always @(posedge clk)
      if (full && high != held_call.bank[0])
        $error("request_crossbar pair %0d: bank flag differs from the holding register", q);
`endif
  end

  // BANK INPUT REGISTERS
  for (genvar b = 0; b < 8; b++) begin : bank_column
    logic       load;
    bank_call_t input_call;

    assign load = pair_move[b / 2] && pair_high[b / 2] == 1'(b % 2);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        input_valid[b] <= 1'b0;
        input_call     <= '0;
      end else if (load) begin
        input_valid[b] <= 1'b1;
        input_call     <= pair_call[b / 2];
      end else if (out_ready[b]) begin
        input_valid[b] <= 1'b0;
      end

    assign out_valid[b] = input_valid[b];
    assign out_call[b]  = input_call;
  end

endmodule
