// Four-way word multiplexer with a clear for each bit, in the same two LUT4 and PFU multiplexer a bit as mux4.
module mux4_masked #(
  parameter int WIDTH = 1
) (
  input  logic [3:0][WIDTH-1:0] data_in,
  input  logic [1:0]            select,
  input  logic [WIDTH-1:0]      enable,     // output bit is zero where low
  output logic [WIDTH-1:0]      data_out
);

`ifdef FPGA_MACROS

  // The clear takes the fourth LUT input, which mux4 leaves tied low.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_slice
    logic low, high;

    LUT4 #(.INIT(16'hCA00)) low_select  (.A(data_in[0][i]), .B(data_in[1][i]), .C(select[0]), .D(enable[i]),
                                         .Z(low));
    LUT4 #(.INIT(16'hCA00)) high_select (.A(data_in[2][i]), .B(data_in[3][i]), .C(select[0]), .D(enable[i]),
                                         .Z(high));
    PFUMX pair_select (.ALUT(high), .BLUT(low), .C0(select[1]), .Z(data_out[i]));
  end

`else

  assign data_out = data_in[select] & enable;

`endif

endmodule
