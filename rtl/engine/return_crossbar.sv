// Crossbar from the eight bank output queues to the four return lanes.
module return_crossbar
  import engine_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    in_valid,
  output logic [7:0]    in_ready,
  input  result_t [7:0] in_result,
  output logic [3:0]    out_valid,
  output result_t [3:0] out_result
);

  // A result holds its credit from the bank handshake until the cycle after its pop,
  // at least three cycles, and longer while its lane is busy. Four credits keep a bank
  // at one result a cycle with a cycle of lane contention to spare.
  localparam int DEPTH = 4;
  localparam int WIDTH = $bits(result_t);
  localparam int LOW   = WIDTH / 2;       // select copies split the word here

  // Each pick bit is a flat function of the requests and the pointer.
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic passed;
    for (int b = 0; b < 8; b++) begin
      round_robin[b] = request[b];
      passed         = 1'b0;
      // The index is kept non-negative, because read_slang reads a select
      // by a negative constant as out of range even inside a cast.
      for (int k = 1; k < 8; k++) begin
        if (3'((b + 8 - k) % 8) == last)
          passed = 1'b1;
        if (!passed && request[(b + 8 - k) % 8])
          round_robin[b] = 1'b0;
      end
    end
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] pick);
    encode = 3'd0;
    for (int b = 0; b < 8; b++)
      if (pick[b])
        encode = 3'(b);
  endfunction

  logic [7:0]            pop;
  logic [7:0]            credit_return;
  logic [7:0][1:0][3:0]  request_lane;    // [bank][copy] one-hot lane of the head, zero when none
  logic [7:0][WIDTH-1:0] head;

  // BANK STAGES
  // The stage register sits between the bank and the queues, and the bank is paced by
  // credits, so no path runs from the lanes back to a bank in one cycle.
  logic [7:0]      stage_valid;
  result_t [7:0]   stage_result;
  logic [7:0][3:0] stage_lane;            // zero when the stage is empty

  for (genvar b = 0; b < 8; b++) begin : bank_stage
    logic [2:0] credit;
    logic       push;

    assign in_ready[b] = credit != 3'd0;
    assign push        = in_valid[b] && in_ready[b];

    always_ff @(posedge clk)
      if (!rst_n) begin
        credit         <= 3'(DEPTH);
        stage_valid[b] <= 1'b0;
        stage_lane[b]  <= '0;
      end else begin
        credit         <= credit - {2'd0, push} + {2'd0, credit_return[b]};
        stage_valid[b] <= push;
        stage_lane[b]  <= push ? 4'b0001 << in_result[b].port[1:0] : 4'b0000;
      end

    always_ff @(posedge clk)
      stage_result[b] <= in_result[b];

`ifndef SYNTHESIS
    always @(posedge clk)
      if (rst_n) if (4'(credit) + {3'd0, credit_return[b]} > 4'(DEPTH))
        $error("return_crossbar bank %0d: credit above the queue depth", b);
`endif
  end

  // RETURN QUEUES
  // The queues sit with the lanes. Every staged result is written at the tail, and
  // while its queue is empty the stage itself is the head, so a result that meets no
  // contention is taken straight from the stage and its entry is freed in the same
  // cycle.
  for (genvar b = 0; b < 8; b++) begin : bank_queue
    result_t [DEPTH-1:0]   entry;
    logic [DEPTH-1:0][3:0] entry_lane;
    logic [DEPTH-1:0]      full;
    logic [DEPTH-1:0]      write_at, read_at;      // one-hot pointers
    logic [DEPTH-1:0]      filled;                 // full after this cycle's write
    logic [DEPTH-1:0][3:0] lane_after;
    logic [DEPTH-1:0]      next_read_at;

    assign next_read_at = {read_at[DEPTH-2:0], read_at[DEPTH-1]};

    always_comb
      for (int e = 0; e < DEPTH; e++) begin
        filled[e]     = full[e] || (stage_valid[b] && write_at[e]);
        lane_after[e] = (stage_valid[b] && write_at[e]) ? stage_lane[b] : entry_lane[e];
      end

    always_ff @(posedge clk)
      if (!rst_n) begin
        full     <= '0;
        write_at <= DEPTH'(1);
        read_at  <= DEPTH'(1);
      end else begin
        full <= filled & ~(read_at & {DEPTH{pop[b]}});
        if (stage_valid[b])
          write_at <= {write_at[DEPTH-2:0], write_at[DEPTH-1]};
        if (pop[b])
          read_at <= next_read_at;
      end

    // Each half of the entries is written through its own copy of the write pointer.
    logic [DEPTH-1:0] write_low_at, write_high_at;

    (* keep *) always_ff @(posedge clk)
      if (!rst_n)
        write_low_at <= DEPTH'(1);
      else if (stage_valid[b])
        write_low_at <= {write_low_at[DEPTH-2:0], write_low_at[DEPTH-1]};

    (* keep *) always_ff @(posedge clk)
      if (!rst_n)
        write_high_at <= DEPTH'(1);
      else if (stage_valid[b])
        write_high_at <= {write_high_at[DEPTH-2:0], write_high_at[DEPTH-1]};

    for (genvar e = 0; e < DEPTH; e++) begin : write_entry
      always_ff @(posedge clk)
        if (stage_valid[b] && write_low_at[e])
          entry[e][LOW-1:0] <= stage_result[b][LOW-1:0];

      always_ff @(posedge clk)
        if (stage_valid[b] && write_high_at[e]) begin
          entry[e][WIDTH-1:LOW] <= stage_result[b][WIDTH-1:LOW];
          entry_lane[e]         <= stage_lane[b];
        end
    end

    // HEAD STATE
    // The head's lane, its entry and the empty flag are flops, and both of their next
    // values are formed before the pop arrives.
    logic [DEPTH-1:0] source_stay, source_next;
    logic [3:0]       lane_stay, lane_next;
    logic             empty_stay, empty_next;

    assign source_stay = read_at & filled;
    assign source_next = next_read_at & filled;
    assign empty_stay  = !(|filled);
    assign empty_next  = !(|(filled & ~read_at));

    always_comb begin
      lane_stay = '0;
      lane_next = '0;
      for (int e = 0; e < DEPTH; e++) begin
        lane_stay = lane_stay | (lane_after[e] & {4{source_stay[e]}});
        lane_next = lane_next | (lane_after[e] & {4{source_next[e]}});
      end
    end

    // One copy of the head state serves each half of the word, so that every select
    // net of the lanes stays near 50 loads. The keep attribute stops synthesis from
    // merging the copies.
    logic [1:0][DEPTH-1:0] source;
    logic [1:0][3:0]       head_lane;
    logic [1:0]            empty;

    for (genvar k = 0; k < 2; k++) begin : head_copy
      (* keep *) always_ff @(posedge clk)
        if (!rst_n) begin
          source[k]    <= '0;
          head_lane[k] <= '0;
          empty[k]     <= 1'b1;
        end else begin
          source[k]    <= pop[b] ? source_next : source_stay;
          head_lane[k] <= pop[b] ? lane_next : lane_stay;
          empty[k]     <= pop[b] ? empty_next : empty_stay;
        end

      assign request_lane[b][k] = head_lane[k] | (stage_lane[b] & {4{empty[k]}});
    end

    logic [DEPTH:0][WIDTH-1:0] head_in, head_select;

    for (genvar e = 0; e < DEPTH; e++) begin : head_source
      assign head_in[e]     = entry[e];
      assign head_select[e] = {{(WIDTH - LOW){source[1][e]}}, {LOW{source[0][e]}}};
    end

    assign head_in[DEPTH]     = stage_result[b];
    assign head_select[DEPTH] = {{(WIDTH - LOW){empty[1]}}, {LOW{empty[0]}}};

    onehot_mux #(.WIDTH(WIDTH), .SOURCES(DEPTH + 1)) head_select_mux (
      .data_in  (head_in),
      .select   (head_select),
      .data_out (head[b])
    );

    always_ff @(posedge clk)
      if (!rst_n)
        credit_return[b] <= 1'b0;
      else
        credit_return[b] <= pop[b];

`ifndef SYNTHESIS
    // Flops start at random values in simulation, so the copies are compared
    // only after the first reset.
    bit reset_seen;
    initial reset_seen = 1'b0;
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge clk) if (rst_n && reset_seen) begin
      if (stage_valid[b] && |(full & write_at))
        $error("return_crossbar bank %0d: write into a full return queue entry", b);
      if (source[0] != (read_at & full) || empty[0] != !(|full) || source[1] != source[0]
          || head_lane[1] != head_lane[0] || empty[1] != empty[0] || write_low_at != write_at
          || write_high_at != write_at)
        $error("return_crossbar bank %0d: head state differs from the queue", b);
    end
`endif
  end

  // LANE ARBITRATION
  logic [3:0][7:0] grant;

  always_comb begin
    pop = '0;
    for (int l = 0; l < 4; l++)
      pop = pop | grant[l];
  end

  // Each lane has two copies of its round robin, one for each half of the word, fed
  // by their own copies of the head state and the pointer. Copy 0 also pops the queues.
  for (genvar l = 0; l < 4; l++) begin : lane
    logic [1:0][7:0] request;
    logic [1:0][7:0] pick;
    logic [1:0][2:0] last;

    for (genvar k = 0; k < 2; k++) begin : arbiter
      for (genvar b = 0; b < 8; b++) begin : source
        assign request[k][b] = request_lane[b][k][l];
      end

      assign pick[k] = round_robin(request[k], last[k]);

      (* keep *) always_ff @(posedge clk)
        if (!rst_n)
          last[k] <= 3'd7;
        else if (|request[k])
          last[k] <= encode(pick[k]);
    end

    assign grant[l] = pick[0];

    // LANE REGISTER
    logic [WIDTH-1:0] selected;
    logic             lane_valid;
    result_t          lane_result;

    logic [7:0][WIDTH-1:0] bank_select;

    for (genvar b = 0; b < 8; b++) begin : bank_source
      assign bank_select[b] = {{(WIDTH - LOW){pick[1][b]}}, {LOW{pick[0][b]}}};
    end

    onehot_mux #(.WIDTH(WIDTH), .SOURCES(8)) lane_select (
      .data_in  (head),
      .select   (bank_select),
      .data_out (selected)
    );

    always_ff @(posedge clk)
      if (!rst_n) begin
        lane_valid  <= 1'b0;
        lane_result <= '0;
      end else begin
        lane_valid  <= |request[0];
        lane_result <= selected;
      end

    assign out_valid[l]  = lane_valid;
    assign out_result[l] = lane_result;

`ifndef SYNTHESIS
    always @(posedge clk)
      if (rst_n) if (pick[0] != pick[1])
        $error("return_crossbar lane %0d: the two copies of the round robin differ", l);
`endif
  end

endmodule
