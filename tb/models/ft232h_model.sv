// Cycle model of an FT232H in 245 synchronous FIFO mode with a host-side byte queue in each direction.
`timescale 1ns/1ps
module ft232h_model #(
  parameter real CLOCK_PERIOD_NS = 16.667,
  parameter int  BUFFER_LOG2     = 14,
  parameter int  STALL_PERCENT   = 0,     // chance a cycle shows RXF# or TXE# high with work pending
  parameter int  TXE_HIGH_MIN    = 2,     // edges that TXE# stays high once it rises
  parameter int  SEED            = 1,
  parameter bit  VERBOSE         = 1'b1
) (
  output logic       clkout,
  output logic [7:0] data_to_fpga,
  input  logic [7:0] data_from_fpga,
  input  logic       fpga_drives,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n,
  output int         error_count,
  output int         siwu_pulses,
  output int         refused_writes      // edges with WR# low while TXE# was high
);

  localparam int BUFFER = 1 << BUFFER_LOG2;

  // HOST QUEUES
  logic [7:0] to_fpga [BUFFER];
  logic [7:0] from_fpga [BUFFER];
  int         to_fpga_head, to_fpga_tail;
  int         from_fpga_head, from_fpga_tail;
  int         random_state;
  logic       oe_was_low;
  int         txe_high_edges;
  logic       hold_rxf;          // set by the testbench to show RXF# high
  logic       hold_txe;          // set by the testbench to show TXE# high
  logic       stalls_off;        // set by the testbench to stop the random stalls
  logic       refused_pending;
  logic [7:0] refused_byte;

  initial begin
    clkout = 1'b0;
    to_fpga_head = 0; to_fpga_tail = 0;
    from_fpga_head = 0; from_fpga_tail = 0;
    random_state = SEED;
    error_count = 0;
    siwu_pulses = 0;
    refused_writes = 0;
    txe_high_edges = 0;
    hold_rxf = 1'b0;
    hold_txe = 1'b0;
    stalls_off = 1'b0;
    refused_pending = 1'b0;
    refused_byte = 8'd0;
    rxf_n = 1'b1;
    txe_n = 1'b1;
    oe_was_low = 1'b0;
    forever #(CLOCK_PERIOD_NS / 2.0) clkout = ~clkout;
  end

  task flag(input string message);
    error_count++;
    if (VERBOSE)
      $display("%t ft232h_model: %s", $time, message);
  endtask

  // host side, called by the testbench
  task host_send(input logic [7:0] value);
    to_fpga[to_fpga_tail % BUFFER] = value;
    to_fpga_tail++;
  endtask

  function int host_available();
    host_available = from_fpga_tail - from_fpga_head;
  endfunction

  task host_receive(output logic [7:0] value);
    value = from_fpga[from_fpga_head % BUFFER];
    from_fpga_head++;
  endtask

  function automatic logic stall();
    random_state = random_state * 1103515245 + 12345;
    stall = STALL_PERCENT != 0 && !stalls_off && ((random_state >>> 16) & 32'h7FFF) % 100 < STALL_PERCENT;
  endfunction

  // The chip drives D while OE# is low.
  assign data_to_fpga = to_fpga[to_fpga_head % BUFFER];

  // Pointers the FPGA can see move with nonblocking assignments, so the
  // FPGA samples D and the flags as they were before the edge.
  always @(posedge clkout) begin
    int next_head;

    // receive direction, host to FPGA
    if (!rd_n && oe_n)
      flag("RD# low while OE# is high");
    if (!rd_n && !oe_was_low)
      flag("RD# low without OE# low in the cycle before");
    if (!oe_n && fpga_drives)
      flag("FPGA drives D while OE# is low");
    next_head = to_fpga_head;
    if (!rd_n && !rxf_n)
      next_head++;
    to_fpga_head <= next_head;

    // transmit direction, FPGA to host
    // A byte offered while TXE# is high is not taken, so the FPGA must offer
    // it again before any later byte.
    if (!wr_n && txe_n) begin
      refused_writes++;
      if (!refused_pending) begin
        refused_pending = 1'b1;
        refused_byte    = data_from_fpga;
      end
    end
    if (!wr_n && !txe_n) begin
      if (!fpga_drives)
        flag("WR# low without the FPGA driving D");
      if (!oe_n)
        flag("WR# low while OE# is low");
      if (refused_pending && data_from_fpga != refused_byte)
        flag($sformatf("byte %h taken before the refused byte %h", data_from_fpga, refused_byte));
      refused_pending = 1'b0;
      from_fpga[from_fpga_tail % BUFFER] = data_from_fpga;
      from_fpga_tail++;
    end

    if (!siwu_n)
      siwu_pulses++;

    oe_was_low = !oe_n;
    txe_high_edges = txe_n ? txe_high_edges + 1 : 0;
    rxf_n <= next_head == to_fpga_tail || hold_rxf || stall();
    txe_n <= from_fpga_tail - from_fpga_head >= BUFFER - 1 || hold_txe || stall() ||
             (txe_n && txe_high_edges < TXE_HIGH_MIN);
  end

endmodule
