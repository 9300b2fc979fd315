// Block RAMs named as in the image, for the floorplan script alone.
module ram_group #(
  parameter int COUNT = 1
) (
  input  logic       clk,
  input  logic [8:0] address,
  output logic       folded
);

  logic [COUNT-1:0] bits;

  for (genvar i = 0; i < COUNT; i++) begin : ram
    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) ebr (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
      .ADA13(address[8]), .ADA12(address[7]), .ADA11(address[6]), .ADA10(address[5]), .ADA9(address[4]),
      .ADA8(address[3]), .ADA7(address[2]), .ADA6(address[1]), .ADA5(address[0]),
      .DOA0(bits[i]));
  end

  assign folded = ^bits;

endmodule

module fake_engine (
  input  logic       clk,
  input  logic [8:0] address,
  output logic       folded
);

  logic [7:0] bank_bits;
  logic [3:0] lane_bits;

  // A bank with one block RAM too many, for the failing case
`ifdef PLANT_BANK_RAMS
  localparam int EXTRA = 1;
`else
  localparam int EXTRA = 0;
`endif

  for (genvar b = 0; b < 8; b++) begin : bank
    ram_group #(.COUNT(b == 3 ? 15 + EXTRA : 15)) controller (.clk, .address, .folded(bank_bits[b]));
  end

  for (genvar l = 0; l < 4; l++) begin : lane
    ram_group #(.COUNT(2)) reorder (.clk, .address, .folded(lane_bits[l]));
  end

  logic counter_bits;

  ram_group #(.COUNT(2)) counters (.clk, .address, .folded(counter_bits));

  assign folded = ^{bank_bits, lane_bits, counter_bits};

endmodule

module packet_unit (
  input  logic       clk,
  input  logic [8:0] address,
  output logic       folded
);

  ram_group #(.COUNT(4)) bridge (.clk, .address, .folded);

endmodule

module floorplan_top (
  input  logic       clk,
  input  logic [8:0] address,
  output logic       folded
);

  logic       engine_bits;
  logic [3:0] port_bits;

  fake_engine engine (.clk, .address, .folded(engine_bits));

  for (genvar p = 0; p < 4; p++) begin : packet
    packet_unit port (.clk, .address, .folded(port_bits[p]));
  end

  assign folded = ^{engine_bits, port_bits};

endmodule
