// Register-file stand-in for a bus slave, with an acknowledge delay and a count of writes per word.
`timescale 1ns/1ps
module tb_bus_slave #(
  parameter int          DELAY   = 1,
  parameter logic [31:0] PATTERN = 32'h0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_sel,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata
);

  logic [31:0] words [64];
  int          writes [64];
  int          wait_count;

  initial
    for (int i = 0; i < 64; i++) begin
      words[i]  = PATTERN ^ 32'(i);
      writes[i] = 0;
    end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack    <= 1'b0;
      bus_rdata  <= 32'h0;
      wait_count <= 0;
    end else begin
      bus_ack   <= 1'b0;
      bus_rdata <= 32'h0;
      if (bus_sel && !bus_ack) begin
        if (wait_count == DELAY - 1) begin
          wait_count <= 0;
          bus_ack    <= 1'b1;
          bus_rdata  <= words[bus_addr[7:2]];
          if (bus_write) begin
            words[bus_addr[7:2]]  <= bus_wdata;
            writes[bus_addr[7:2]] <= writes[bus_addr[7:2]] + 1;
          end
        end else begin
          wait_count <= wait_count + 1;
        end
      end
    end
  end

endmodule
