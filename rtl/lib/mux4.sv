// Four-way word multiplexer: plain logic on the ASIC, two LUT4 and a PFU multiplexer a bit on the FPGA.
module mux4 #(
  parameter int WIDTH = 1
) (
  input  logic [3:0][WIDTH-1:0] data_in,
  input  logic [1:0]            select,
  output logic [WIDTH-1:0]      data_out
);

`ifdef FPGA_MACROS

  // Synthesis runs without wide LUTs, where this select would take three LUT4 a
  // bit, so the slice's own multiplexer is instantiated here.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_slice
    logic low, high;

    LUT4 #(.INIT(16'hCACA)) low_select  (.A(data_in[0][i]), .B(data_in[1][i]), .C(select[0]), .D(1'b0), .Z(low));
    LUT4 #(.INIT(16'hCACA)) high_select (.A(data_in[2][i]), .B(data_in[3][i]), .C(select[0]), .D(1'b0), .Z(high));
    PFUMX pair_select (.ALUT(high), .BLUT(low), .C0(select[1]), .Z(data_out[i]));
  end

`else

  assign data_out = data_in[select];

`endif

endmodule
