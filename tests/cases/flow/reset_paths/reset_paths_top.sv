// Soft resets of eight domains over a register, reset synchronizers and units with unreset pointers.
module reset_paths_top (
  input  logic        clk_eng,
  input  logic        clk_sdram,
  input  logic        clk_usb,
  input  logic        clk_tx,
  input  logic [3:0]  rx_clk,
  input  logic        device_rst_n,
  input  logic [3:0]  rx_clock_lost,
  input  logic        write,
  input  logic [7:0]  write_data,
  input  logic [7:0]  data_in,
  output logic [63:0] result,
  output logic        divided
);

  // PLANT_ASYNC_SOFT gives the soft resets the asynchronous input of each
  // reset synchronizer, PLANT_ASYNC_UNITS keeps the units on an asynchronous
  // reset below a synchronous entry, and PLANT_CLOCK_GATE stops a divider's
  // clock with the transmit reset.
`ifdef PLANT_ASYNC_SOFT
  `define ASYNC_UNITS
`endif
`ifdef PLANT_ASYNC_UNITS
  `define ASYNC_UNITS
`endif

  // SOFT RESET REGISTER
  logic cfg_rst_n;
  logic [7:0] soft_reset;

`ifdef PLANT_ASYNC_SOFT
  reset_sync cfg_reset (.clk(clk_eng), .async_rst_n(device_rst_n), .sync_rst_n(cfg_rst_n));
`else
  reset_sync cfg_reset (.clk(clk_eng), .async_rst_n(device_rst_n), .soft_reset(1'b0), .sync_rst_n(cfg_rst_n));
`endif

  soft_reset_register status (.clk_eng, .cfg_rst_n, .write, .write_data, .soft_reset);

  // DOMAINS
  // Bits in order: engine, SDRAM, USB, transmit, receive 0 to 3.
  logic [7:0] domain_clk;
  logic [7:0] clock_lost;
  logic [7:0] unit_resets;

  assign domain_clk = {rx_clk, clk_tx, clk_usb, clk_sdram, clk_eng};
  assign clock_lost = {rx_clock_lost, 4'd0};

  for (genvar d = 0; d < 8; d++) begin : domain
    logic rst_n;
    logic unit_rst_n;

`ifdef PLANT_ASYNC_SOFT
    reset_sync sync (.clk(domain_clk[d]), .async_rst_n(device_rst_n && !soft_reset[d] && !clock_lost[d]),
                     .sync_rst_n(rst_n));
`else
    reset_sync sync (.clk(domain_clk[d]), .async_rst_n(device_rst_n && !clock_lost[d]),
                     .soft_reset(soft_reset[d]), .sync_rst_n(rst_n));
`endif

    reset_stage stage (.clk(domain_clk[d]), .rst_n, .stage_rst_n(unit_rst_n));
    assign unit_resets[d] = unit_rst_n;

    domain_unit unit (.clk(domain_clk[d]), .rst_n(unit_rst_n), .data_in, .result(result[8 * d +: 8]));
  end

  // DIVIDER
  logic divider_clock;

`ifdef PLANT_CLOCK_GATE
  assign divider_clock = clk_tx & unit_resets[3];
`else
  assign divider_clock = clk_tx;
`endif

  always_ff @(posedge divider_clock)
    divided <= !divided;

endmodule

module soft_reset_register (
  input  logic       clk_eng,
  input  logic       cfg_rst_n,
  input  logic       write,
  input  logic [7:0] write_data,
  output logic [7:0] soft_reset
);

  always_ff @(posedge clk_eng or negedge cfg_rst_n)
    if (!cfg_rst_n)
      soft_reset <= '0;
    else if (write)
      soft_reset <= write_data;

endmodule

// The pop pointer has no reset and advances on a valid that the reset clears,
// like the read side of a descriptor FIFO.
module domain_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] data_in,
  output logic [7:0] result
);

  logic       valid;
  logic [3:0] count;
  logic [3:0] read_pointer;

`ifdef ASYNC_UNITS
  always_ff @(posedge clk or negedge rst_n)
`else
  always_ff @(posedge clk)
`endif
    if (!rst_n) begin
      valid <= 1'b0;
      count <= '0;
    end else begin
      valid <= data_in[0];
      count <= count + data_in[1];
    end

  always_ff @(posedge clk)
    if (valid && data_in[2])
      read_pointer <= read_pointer + 1'b1;

  assign result = {read_pointer, count};

endmodule
