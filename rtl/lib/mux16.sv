// Sixteen-way word multiplexer: plain logic on the ASIC, eight LUT4 and seven wide-function multiplexers a bit on the FPGA.
module mux16 #(
  parameter int WIDTH = 1
) (
  input  logic [15:0][WIDTH-1:0] data_in,
  input  logic [3:0]             select,
  output logic [WIDTH-1:0]       data_out
);

`ifdef FPGA_MACROS

  // The last level joins two slice pairs, as a seven-input LUT would.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_slice
    logic [7:0] pair;
    logic [3:0] quad;
    logic [1:0] half;

    for (genvar k = 0; k < 8; k++) begin : first_level
      LUT4 #(.INIT(16'hCACA)) pair_lut (.A(data_in[2*k][i]), .B(data_in[2*k + 1][i]), .C(select[0]), .D(1'b0),
                                        .Z(pair[k]));
    end

    for (genvar k = 0; k < 4; k++) begin : second_level
      PFUMX quad_select (.ALUT(pair[2*k + 1]), .BLUT(pair[2*k]), .C0(select[1]), .Z(quad[k]));
    end

    L6MUX21 low_select  (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(half[0]));
    L6MUX21 high_select (.D0(quad[2]), .D1(quad[3]), .SD(select[2]), .Z(half[1]));
    L6MUX21 word_select (.D0(half[0]), .D1(half[1]), .SD(select[3]), .Z(data_out[i]));
  end

`else

  assign data_out = data_in[select];

`endif

endmodule
