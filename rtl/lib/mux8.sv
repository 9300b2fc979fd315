// Eight-way word multiplexer: plain logic on the ASIC, four LUT4 and three wide-function multiplexers a bit on the FPGA.
module mux8 #(
  parameter int WIDTH = 1
) (
  input  logic [7:0][WIDTH-1:0] data_in,
  input  logic [2:0]            select,
  output logic [WIDTH-1:0]      data_out
);

`ifdef FPGA_MACROS

  // Synthesis runs without wide LUTs, where this select would take seven LUT4 a
  // bit, so the multiplexers of a slice pair are instantiated here.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_slice
    logic [3:0] pair;
    logic [1:0] quad;

    for (genvar k = 0; k < 4; k++) begin : first_level
      LUT4 #(.INIT(16'hCACA)) pair_lut (.A(data_in[2*k][i]), .B(data_in[2*k + 1][i]), .C(select[0]), .D(1'b0),
                                        .Z(pair[k]));
    end

    PFUMX low_select  (.ALUT(pair[1]), .BLUT(pair[0]), .C0(select[1]), .Z(quad[0]));
    PFUMX high_select (.ALUT(pair[3]), .BLUT(pair[2]), .C0(select[1]), .Z(quad[1]));
    L6MUX21 word_select (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(data_out[i]));
  end

`else

  assign data_out = data_in[select];

`endif

endmodule
