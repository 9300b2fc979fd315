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

  // RETURN QUEUES
  logic [7:0]    queue_valid;
  result_t [7:0] queue_head;
  logic [7:0]    pop;

  for (genvar b = 0; b < 8; b++) begin : bank_queue
    logic [1:0] count;
    logic       push;
    result_t    head, second;

    // Ready comes from the count alone, so the bank never sees the lane arbitration.
    assign in_ready[b]    = count != 2'd2;
    assign push           = in_valid[b] && in_ready[b];
    assign queue_valid[b] = count != 2'd0;
    assign queue_head[b]  = head;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        count <= 2'd0;
      else
        count <= count + {1'b0, push} - {1'b0, pop[b]};

    always_ff @(posedge clk)
      case ({push, pop[b]})
        2'b10: if (count == 2'd0) head <= in_result[b]; else second <= in_result[b];
        2'b01: head <= second;
        2'b11: head <= in_result[b];
        default: ;
      endcase
  end

  // LANE ARBITRATION
  logic [3:0][7:0] grant;

  always_comb begin
    pop = '0;
    for (int l = 0; l < 4; l++)
      pop = pop | grant[l];
  end

  for (genvar l = 0; l < 4; l++) begin : lane
    logic [7:0] request;
    logic [2:0] last;
    logic [2:0] winner;
    logic       winner_valid;

    for (genvar b = 0; b < 8; b++) begin : source
      assign request[b] = queue_valid[b] && queue_head[b].port[1:0] == 2'(l);
    end

    always_comb begin
      logic [2:0] candidate;
      winner       = 3'd0;
      winner_valid = 1'b0;
      candidate    = last + 3'd1;
      for (int step = 0; step < 8; step++) begin
        if (!winner_valid && request[candidate]) begin
          winner       = candidate;
          winner_valid = 1'b1;
        end
        candidate = candidate + 3'd1;
      end
    end

    always_comb begin
      grant[l] = '0;
      if (winner_valid)
        grant[l][winner] = 1'b1;
    end

    result_t selected;

    mux8 #(.WIDTH($bits(result_t))) bank_select (
      .data_in  (queue_head),
      .select   (winner),
      .data_out (selected)
    );

    // LANE REGISTER
    logic    lane_valid;
    result_t lane_result;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        lane_valid  <= 1'b0;
        lane_result <= '0;
        last        <= 3'd7;
      end else begin
        lane_valid <= winner_valid;
        if (winner_valid) begin
          lane_result <= selected;
          last        <= winner;
        end
      end

    assign out_valid[l]  = lane_valid;
    assign out_result[l] = lane_result;
  end

endmodule
