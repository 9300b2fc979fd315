// Dual-clock FIFO with Gray pointers, flushed by a four-phase handshake after a reset of either side.
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter     RAM_STYLE  = "auto"   // Yosys ram_style of the storage
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int SETTLE_CYCLES = 3;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  // STORAGE
  (* ram_style = RAM_STYLE *) logic [WIDTH-1:0] storage [DEPTH];

  // WRITE SIDE
  logic [DEPTH_LOG2:0] write_bin;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray_seen;
  logic                write_open;
  logic                flush_request;      // to read side, set by a write reset
  logic                flush_ack_seen;
  logic                read_reset_seen;
  logic                write_clear;
  logic                write_full;

  // READ SIDE
  logic [DEPTH_LOG2-1:0] read_bin;         // address part only
  logic [DEPTH_LOG2-1:0] read_address;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_bin_ahead;     // read_bin + 1
  logic [DEPTH_LOG2:0] read_gray_ahead;
  logic                read_pop;
  logic [DEPTH_LOG2:0] write_gray_seen;
  logic                read_open;
  logic                read_reset_pending; // to write side, set by a read reset
  logic                flush_ack;          // to write side
  logic                flush_request_seen;
  logic                read_clear;
  logic [1:0]          settle_count;

  // CROSSINGS
  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) cdc_read_pointer (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_gray), .q(read_gray_seen));

  sync_bit cdc_flush_ack (
    .clk(write_clk), .rst_n(write_rst_n), .d(flush_ack), .q(flush_ack_seen));

  sync_bit cdc_read_reset (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_reset_pending), .q(read_reset_seen));

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) cdc_write_pointer (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_gray), .q(write_gray_seen));

  sync_bit cdc_flush_request (
    .clk(read_clk), .rst_n(read_rst_n), .d(flush_request), .q(flush_request_seen));

  // WRITE HANDSHAKE
  // A reset leaves the pointers alone and only raises the request. They are
  // cleared once the reader has acknowledged, so no Gray pointer ever jumps
  // under a running far side.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_open    <= 1'b0;
      flush_request <= 1'b1;
    end else if (write_open) begin
      if (read_reset_seen) begin
        write_open    <= 1'b0;
        flush_request <= 1'b1;
      end
    end else if (flush_request) begin
      if (flush_ack_seen)
        flush_request <= 1'b0;
    end else if (!flush_ack_seen) begin
      // A read reset that cut the handshake short asks for another round.
      if (read_reset_seen)
        flush_request <= 1'b1;
      else
        write_open <= 1'b1;
    end
  end

  assign write_clear = !write_open && flush_request && flush_ack_seen;

  // WRITE POINTER
  assign write_full  = write_gray == {~read_gray_seen[DEPTH_LOG2 -: 2], read_gray_seen[DEPTH_LOG2-2:0]};
  assign write_ready = write_open && !write_full && write_rst_n;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_valid && write_ready) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready)
      storage[write_bin[DEPTH_LOG2-1:0]] <= write_data;
  end

  // READ HANDSHAKE
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_open          <= 1'b0;
      read_reset_pending <= 1'b1;
      flush_ack          <= 1'b0;
      settle_count       <= '0;
    end else if (!flush_ack) begin
      if (flush_request_seen) begin
        read_open          <= 1'b0;
        read_reset_pending <= 1'b0;
        flush_ack          <= 1'b1;
      end
      settle_count <= '0;
    end else if (flush_request_seen) begin
      settle_count <= '0;
    end else if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
      // The writer cleared its pointer before dropping the request, so after
      // these cycles the synchronized write pointer holds the cleared value.
      flush_ack <= 1'b0;
      read_open <= 1'b1;
    end else begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign read_clear = !flush_ack && flush_request_seen;

  // READ POINTER
  // Both ports close in the cycle that their reset falls, one edge before
  // the handshake flops take it.
  logic head_valid;

  // Both successors of the pointer are held in registers, so read_ready only
  // selects between them. It never passes through an adder or the empty
  // compare, which keeps the consumer's take logic off a long path.
  assign read_pop      = read_valid && read_ready;
  assign read_valid    = head_valid && read_rst_n;
  assign read_address  = read_pop ? read_bin_ahead[DEPTH_LOG2-1:0] : read_bin;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin        <= '0;
      read_gray       <= '0;
      read_bin_ahead  <= (DEPTH_LOG2 + 1)'(1);
      read_gray_ahead <= to_gray((DEPTH_LOG2 + 1)'(1));
    end else if (read_pop) begin
      read_bin        <= read_bin_ahead[DEPTH_LOG2-1:0];
      read_gray       <= read_gray_ahead;
      read_bin_ahead  <= read_bin_ahead + 1'b1;
      read_gray_ahead <= to_gray(read_bin_ahead + 1'b1);
    end
  end

  logic empty_after_hold;
  logic empty_after_pop;

  assign empty_after_hold = read_gray == write_gray_seen;
  assign empty_after_pop  = read_gray_ahead == write_gray_seen;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= read_open && !flush_request_seen && !(read_pop ? empty_after_pop : empty_after_hold);
  end

  // The head entry is read again every cycle, so read_data follows the pointer.
  always_ff @(posedge read_clk) begin
    read_data <= storage[read_address];
  end

endmodule
