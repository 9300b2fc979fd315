// Crossbar from the four hash pipeline route registers to the eight bank input registers.
module request_crossbar
  import engine_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][3:0]  in_pair,      // [pipeline] one-hot bank pair, zero when empty
  output logic [3:0]       in_ready,     // depends on in_pair and the pair state
  input  bank_call_t [3:0] in_call,
  output logic [7:0]       out_valid,
  input  logic [7:0]       out_ready,
  output bank_call_t [7:0] out_call
);

  localparam int COPIES = 10;                   // select copies a pair, 30 or 31 bits each
  localparam int CALL_W = $bits(bank_call_t);

  // Each pick is a flat function of the four requests and the pointer rather than a
  // chain of steps, to keep the grant shallow.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic passed;
    for (int g = 0; g < 4; g++) begin
      round_robin[g] = request[g];
      passed         = 1'b0;
      // The index is kept non-negative, because read_slang reads a select
      // by a negative constant as out of range even inside a cast.
      for (int k = 1; k < 4; k++) begin
        if (2'((g + 4 - k) % 4) == last)
          passed = 1'b1;
        if (!passed && request[(g + 4 - k) % 4])
          round_robin[g] = 1'b0;
      end
    end
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] pick);
    encode = 2'd0;
    for (int g = 0; g < 4; g++)
      if (pick[g])
        encode = 2'(g);
  endfunction

  logic [3:0][CALL_W-1:0] in_bits;
  logic [3:0][3:0]        grant;          // [pair][pipeline]
  logic [7:0]             input_valid;
  logic [7:0]             bank_free;      // bank input register can load this cycle

  assign in_bits   = in_call;
  assign bank_free = ~input_valid | out_ready;

  always_comb begin
    in_ready = '0;
    for (int q = 0; q < 4; q++)
      in_ready = in_ready | grant[q];
  end

  // Banks 2q and 2q+1 form pair q. Each pair has two holding registers, loaded from
  // the pipeline that wins the pair.
  bank_call_t [7:0] input_call;      // loaded in slices by the pairs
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
      assign request[g] = in_pair[g][q];
    end

    assign pick   = round_robin(request, last);
    assign winner = encode(pick);

    always_ff @(posedge clk)
      if (!rst_n)
        last <= 2'd3;
      else if (open && (|request))
        last <= winner;

    // HOLDING REGISTERS
    // Two entries, so the pair is open whenever one is free at the start of the
    // cycle. The grant then never waits for a bank's in_ready, which keeps the
    // banks out of the pipelines' stall and the ports' req_ready.
    bank_call_t [1:0] held_call;
    logic [1:0]       held;
    logic [1:0]       high;        // entry's call is for bank 2q+1
    logic             write_entry, read_entry;

    assign pair_high[q] = high[read_entry];

    assign pair_move[q] = held[read_entry] && (high[read_entry] ? bank_free[2*q + 1] : bank_free[2*q]);
    assign open         = !held[write_entry];
    assign grant[q]     = pick & {4{open}};

    always_ff @(posedge clk)
      if (!rst_n) begin
        held        <= '0;
        high        <= '0;
        write_entry <= 1'b0;
        read_entry  <= 1'b0;
      end else begin
        if (|grant[q]) begin
          held[write_entry] <= 1'b1;
          high[write_entry] <= in_call[winner].bank[0];
          write_entry       <= !write_entry;
        end
        if (pair_move[q]) begin
          held[read_entry] <= 1'b0;
          read_entry       <= !read_entry;
        end
      end

    // SLICES
    // The call is cut into ten slices of 30 or 31 bits. Each slice has its own copy of
    // the pointer and of the holding register state, and so its own select, holding
    // register enables and bank input register enables, which keeps every such net
    // near 64 loads. The select uses the pick, not the grant, so the pair state
    // reaches only the enables. The keep attribute stops synthesis from merging the
    // copies.
    for (genvar c = 0; c < COPIES; c++) begin : slice
      localparam int LSB = c * CALL_W / COPIES;
      localparam int MSB = (c + 1) * CALL_W / COPIES - 1;

      logic [1:0]              last_copy;
      logic [1:0]              held_copy, high_copy;
      logic                    write_copy, read_copy;
      logic [1:0]              winner_copy;
      logic                    take, move;
      logic [3:0][MSB - LSB:0] slice_in;
      logic [MSB - LSB:0]      slice_out, slice_held;

      assign winner_copy = encode(round_robin(request, last_copy));
      assign take        = !held_copy[write_copy] && (|request);
      assign move        = held_copy[read_copy]
                           && (high_copy[read_copy] ? bank_free[2*q + 1] : bank_free[2*q]);

      (* keep *) always_ff @(posedge clk)
        if (!rst_n) begin
          last_copy  <= 2'd3;
          held_copy  <= '0;
          high_copy  <= '0;
          write_copy <= 1'b0;
          read_copy  <= 1'b0;
        end else begin
          if (take) begin
            last_copy              <= winner_copy;
            held_copy[write_copy]  <= 1'b1;
            high_copy[write_copy]  <= in_call[winner_copy].bank[0];
            write_copy             <= !write_copy;
          end
          if (move) begin
            held_copy[read_copy] <= 1'b0;
            read_copy            <= !read_copy;
          end
        end

      for (genvar g = 0; g < 4; g++) begin : slice_source
        assign slice_in[g] = in_bits[g][MSB:LSB];
      end

      mux4 #(.WIDTH(MSB - LSB + 1)) source_select (
        .data_in  (slice_in),
        .select   (winner_copy),
        .data_out (slice_out)
      );

      always_ff @(posedge clk)
        if (take && !write_copy)
          held_call[0][MSB:LSB] <= slice_out;

      always_ff @(posedge clk)
        if (take && write_copy)
          held_call[1][MSB:LSB] <= slice_out;

      assign slice_held = read_copy ? held_call[1][MSB:LSB] : held_call[0][MSB:LSB];

      // The bank input register's call has no reset, which keeps 305 flops a bank off
      // the engine reset net.
      always_ff @(posedge clk)
        if (move && !high_copy[read_copy])
          input_call[2*q][MSB:LSB] <= slice_held;

      always_ff @(posedge clk)
        if (move && high_copy[read_copy])
          input_call[2*q + 1][MSB:LSB] <= slice_held;

`ifndef SYNTHESIS
      always @(posedge clk)
        if (rst_n) if (last_copy != last || held_copy != held || high_copy != high || write_copy != write_entry
            || read_copy != read_entry)
          $error("request_crossbar pair %0d: slice %0d state differs from its original", q, c);
`endif
    end

`ifndef SYNTHESIS
    // FLAG CHECK
    always @(posedge clk)
      if (rst_n) for (int k = 0; k < 2; k++)
        if (held[k] && high[k] != held_call[k].bank[0])
          $error("request_crossbar pair %0d: bank flag differs from holding register %0d", q, k);
`endif
  end

  // BANK INPUT REGISTERS
  for (genvar b = 0; b < 8; b++) begin : bank_column
    logic load;

    assign load = pair_move[b / 2] && pair_high[b / 2] == 1'(b % 2);

    always_ff @(posedge clk)
      if (!rst_n)
        input_valid[b] <= 1'b0;
      else if (load)
        input_valid[b] <= 1'b1;
      else if (out_ready[b])
        input_valid[b] <= 1'b0;

    assign out_valid[b] = input_valid[b];
    assign out_call[b]  = input_call[b];
  end

endmodule
