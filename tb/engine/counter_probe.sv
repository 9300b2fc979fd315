// Bank and walker events of map_engine, gathered for the counter monitor of the testbench.
module counter_probe (
  input logic [7:0] bank_offer,
  input logic [7:0] bank_take,
  input logic [7:0] bank_park,
  input logic [1:0] walk_start,
  input logic [1:0] node_read
);

  logic [7:0] offer /*verilator public_flat_rd*/;
  logic [7:0] take  /*verilator public_flat_rd*/;
  logic [7:0] park  /*verilator public_flat_rd*/;
  logic [1:0] walk  /*verilator public_flat_rd*/;
  logic [1:0] read  /*verilator public_flat_rd*/;

  assign offer = bank_offer;
  assign take  = bank_take;
  assign park  = bank_park;
  assign walk  = walk_start;
  assign read  = node_read;

endmodule

// The bank's input is the controller's in_valid and in_ready, behind the bank stage. A call is parked when the
// controller accepts it behind a tail of its bucket, the park new state of every chained call.
bind map_engine counter_probe event_probe (
  .bank_offer ({bank[7].stage_valid, bank[6].stage_valid, bank[5].stage_valid, bank[4].stage_valid,
                bank[3].stage_valid, bank[2].stage_valid, bank[1].stage_valid, bank[0].stage_valid}),
  .bank_take  ({bank[7].controller.accept, bank[6].controller.accept, bank[5].controller.accept,
                bank[4].controller.accept, bank[3].controller.accept, bank[2].controller.accept,
                bank[1].controller.accept, bank[0].controller.accept}),
  .bank_park  ({bank[7].controller.accept && bank[7].controller.chained,
                bank[6].controller.accept && bank[6].controller.chained,
                bank[5].controller.accept && bank[5].controller.chained,
                bank[4].controller.accept && bank[4].controller.chained,
                bank[3].controller.accept && bank[3].controller.chained,
                bank[2].controller.accept && bank[2].controller.chained,
                bank[1].controller.accept && bank[1].controller.chained,
                bank[0].controller.accept && bank[0].controller.chained}),
  .walk_start ({bank[4].controller.g_walker.walker.start, bank[0].controller.g_walker.walker.start}),
  .node_read  ({bank[4].controller.g_walker.walker.read_valid, bank[0].controller.g_walker.walker.read_valid})
);
