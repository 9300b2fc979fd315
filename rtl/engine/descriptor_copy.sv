// Local copy of the sixteen map descriptor fields, read in the same cycle as its index.
module descriptor_copy (
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [19:0] write_fields,
  input  logic [3:0]  read_index,
  output logic [19:0] read_fields
);

  // CLOCK GATE
  // The gate opens only in a write cycle, so an ASIC copy is clocked at the
  // register's edge and never in between. On the FPGA it is the write enable.
  logic gated_clk, gated_enable;

  clock_gate gate (
    .clk          (clk),
    .enable       (write),
    .gated_clk    (gated_clk),
    .gated_enable (gated_enable)
  );

  // The entries have no reset, so they map to distributed RAM. The written
  // mask takes the device reset instead and reads an entry as zero until it
  // is written again, as the register in engine_regs does.
  logic [19:0] entries [16];
  logic [15:0] written;

  always_ff @(posedge gated_clk)
    if (gated_enable)
      entries[write_index] <= write_fields;

  always_ff @(posedge gated_clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      written <= '0;
    else if (gated_enable)
      written[write_index] <= 1'b1;

  assign read_fields = written[read_index] ? entries[read_index] : 20'd0;

endmodule
