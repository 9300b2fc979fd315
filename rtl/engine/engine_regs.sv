// Engine register block on the divided register clock.
module engine_regs
  import engine_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_rst_n,
  input  logic              bus_req,
  input  logic              bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]        bus_addr,      // word aligned, bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       bus_wdata,
  output logic              bus_ack,
  output logic [31:0]       bus_rdata,
  output logic              bus_phase,
  input  logic              ready,
  input  logic [15:0]       delivered,     // results taken at each port this cycle
  output logic              descriptor_write,
  output logic [3:0]        descriptor_index,
  output logic [19:0]       descriptor_fields,  // base, size, key length, type
  output logic              snapshot_write,     // copy the event counters at this clk edge
  input  logic              count_busy,         // a counter copy is going round
  output logic [6:0]        count_index,
  input  logic              count_valid,        // count_value is the snapshot of count_index
  input  logic [31:0]       count_value
);

  localparam logic [31:0] ENGINE_ID    = 32'h4D41_5045;
  localparam logic [3:0]  REG_SNAPSHOT = 4'h4;

  logic div_clk, div_enable;

  clock_div2 divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .div_clk    (div_clk),
    .div_enable (div_enable),
    .phase      (bus_phase)
  );

  // CYCLE AND CALL COUNTS
  logic [31:0] cycle_count, call_count;
  logic [4:0]  delivered_count;

  always_comb begin
    delivered_count = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      delivered_count = delivered_count + {4'd0, delivered[p]};
  end

  // The counters see every engine cycle, so they stay on clk rather than the divided clock.
  always_ff @(posedge clk)
    if (!rst_n) begin
      cycle_count <= '0;
      call_count  <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      call_count  <= call_count + {27'd0, delivered_count};
    end

  // READ MUX
  // Pages of 64 bytes below 0x200, the counter snapshots from 0x200 up
  logic        count_page;
  logic [2:0]  register_page;
  logic [3:0]  register_index;
  logic [31:0] status_value, read_value;
  logic [NUM_MAPS-1:0][31:0] descriptors;

  assign count_page     = bus_addr[9];
  assign register_page  = bus_addr[8:6];
  assign register_index = bus_addr[5:2];
  assign count_index    = bus_addr[8:2];
  assign status_value   = {31'd0, ready};

  always_comb begin
    read_value = '0;
    if (count_page)
      read_value = count_value;
    else
      case (register_page)
        3'd0:
          case (register_index)
            4'h0: read_value = ENGINE_ID;
            4'h1: read_value = status_value;
            4'h2: read_value = cycle_count;
            4'h3: read_value = call_count;
            default: ;
          endcase
        3'd1: read_value = descriptors[register_index];
        default: ;
      endcase
  end

  // BUS ACCESS
  // The read data is zero whenever bus_ack is low, because the host bridge
  // ORs the read data of every slave.
  logic running;   // first divided cycle after reset has passed
  logic access, count_wait;

  // A counter read waits until the counter block presents the snapshot of its index, and a SNAPSHOT write
  // until the previous copy has gone round.
  assign count_wait = bus_write ? !count_page && register_page == 3'd0 && register_index == REG_SNAPSHOT
                                  && count_busy
                                : count_page && !count_valid;
  assign access     = running && bus_req && !bus_ack && !count_wait;

  always_ff @(posedge div_clk)
    if (!rst_n) begin
      running   <= 1'b0;
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else if (div_enable) begin
      running <= 1'b1;
      bus_ack   <= access;
      bus_rdata <= access && !bus_write ? read_value : 32'd0;
    end

  // DESCRIPTORS
  localparam logic [31:0] DESCRIPTOR_FIELDS = 32'h03FF_0FF3;   // reserved bits read as zero

  logic descriptor_access;

  assign descriptor_access = access && bus_write && !count_page && register_page == 3'd1;

  always_ff @(posedge div_clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      descriptors <= '0;
    else if (div_enable && descriptor_access)
      descriptors[register_index] <= bus_wdata & DESCRIPTOR_FIELDS;

  // DESCRIPTOR WRITE PORT
  // The hash pipelines write their copies on clk, not on the divided clock.
  // The divided edge is the clk edge that ends a cycle with bus_phase high, on
  // the latch gate and on the clock enable alike, so the strobe is qualified
  // with bus_phase and the copies change at the same edge as the register.
  assign descriptor_write  = bus_phase && descriptor_access;
  assign descriptor_index  = register_index;
  assign descriptor_fields = {bus_wdata[DESC_BASE_LSB +: 10], bus_wdata[DESC_SIZE_LSB +: 4],
                              bus_wdata[DESC_KEYLEN_LSB +: 4], bus_wdata[DESC_TYPE_LSB +: 2]};

  // SNAPSHOT
  // Qualified with bus_phase like the descriptor write, so the counters are copied at the divided edge
  assign snapshot_write = bus_phase && access && bus_write && !count_page && register_page == 3'd0
                          && register_index == REG_SNAPSHOT;

endmodule
