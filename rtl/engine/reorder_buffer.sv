// Reorder buffer of one return lane, releasing each of its four ports in issue order.
module reorder_buffer
  import engine_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  result_t          in_result,      // op, map and digest are for the trace window only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       rsp_valid,      // local port j is engine port 4*j + lane
  input  logic [3:0]       rsp_ready,
  output logic [3:0][2:0]  rsp_status,
  output logic [3:0][63:0] rsp_value,
  output logic [3:0]       held_strobe     // a result waited behind the port's head in the last cycle
);

  // RESULT STORE
  logic        read_enable;
  logic [8:0]  read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] read_data;      // bits 71:67 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  sram_1r1w_512x72 store (
    .clk          (clk),
    .write_enable (in_valid),
    .write_addr   ({3'd0, in_result.port[3:2], in_result.slot}),
    .write_data   ({5'd0, in_result.status, in_result.value}),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // SLOT STATE
  logic [63:0]     done;
  logic [3:0][3:0] head;
  logic [1:0]      last;
  logic            read_valid;   // store read data arrives this cycle
  logic [1:0]      read_port;

  logic [3:0] out_valid, spare_valid;
  logic [3:0] eligible;

  // A port may start a read only while its output register and spare have room for
  // everything already on its way, because rsp_ready is not known a cycle ahead.
  always_comb
    for (int j = 0; j < 4; j++)
      eligible[j] = done[{2'(j), head[j]}] && !spare_valid[j]
                    && !(out_valid[j] && read_valid && read_port == 2'(j));

  // RELEASE ARBITRATION
  logic [1:0] winner;
  logic       winner_valid;

  always_comb begin
    logic [1:0] candidate;
    winner       = 2'd0;
    winner_valid = 1'b0;
    candidate    = last + 2'd1;
    for (int step = 0; step < 4; step++) begin
      if (!winner_valid && eligible[candidate]) begin
        winner       = candidate;
        winner_valid = 1'b1;
      end
      candidate = candidate + 2'd1;
    end
  end

  assign read_enable = winner_valid;
  assign read_addr   = {3'd0, winner, head[winner]};

  always_ff @(posedge clk)
    if (!rst_n) begin
      done       <= '0;
      head       <= '0;
      last       <= 2'd3;
      read_valid <= 1'b0;
      read_port  <= 2'd0;
    end else begin
      if (in_valid)
        done[{in_result.port[3:2], in_result.slot}] <= 1'b1;
      if (winner_valid) begin
        done[{winner, head[winner]}] <= 1'b0;
        head[winner] <= head[winner] + 4'd1;
        last         <= winner;
      end
      read_valid <= winner_valid;
      read_port  <= winner;
    end

  // PORT OUTPUT REGISTERS
  for (genvar j = 0; j < 4; j++) begin : port_output
    logic        arrive, take;
    logic        full, spare;   // output register and spare hold a result
    logic [2:0]  status, spare_status;
    logic [63:0] value, spare_value;

    assign arrive = read_valid && read_port == 2'(j);
    assign take   = full && rsp_ready[j];

    always_ff @(posedge clk)
      if (!rst_n) begin
        full   <= 1'b0;
        spare  <= 1'b0;
        status <= '0;
        value  <= '0;
      end else if (take && spare) begin
        status <= spare_status;
        value  <= spare_value;
        spare  <= arrive;
      end else if (take || !full) begin
        full <= arrive;
        if (arrive) begin
          status <= read_data[66:64];
          value  <= read_data[63:0];
        end
      end else if (arrive) begin
        spare <= 1'b1;
      end

    always_ff @(posedge clk)
      if (arrive && full && (spare || !take)) begin
        spare_status <= read_data[66:64];
        spare_value  <= read_data[63:0];
      end

    assign out_valid[j]   = full;
    assign spare_valid[j] = spare;
    assign rsp_valid[j]   = full;
    assign rsp_status[j]  = status;
    assign rsp_value[j]   = value;
  end

  // HELD RESULTS
  // A port's result is held when the store has one of its results but not its head, and nothing older is on
  // its way out. The output register or a read in flight always carries the oldest result of the port.
  logic [3:0] held;

  always_comb
    for (int j = 0; j < 4; j++)
      held[j] = done[16*j +: 16] != 16'd0 && !done[{2'(j), head[j]}] && !out_valid[j]
                && !(read_valid && read_port == 2'(j));

  always_ff @(posedge clk)
    if (!rst_n)
      held_strobe <= '0;
    else
      held_strobe <= held;

endmodule
