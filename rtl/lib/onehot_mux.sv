// One-hot word multiplexer: AND-OR logic on the ASIC, two sources a LUT4 on the FPGA.
module onehot_mux #(
  parameter int WIDTH   = 1,
  parameter int SOURCES = 8      // 5 or 8 take the LUT4 form on the FPGA
) (
  input  logic [SOURCES-1:0][WIDTH-1:0] data_in,
  input  logic [SOURCES-1:0][WIDTH-1:0] select,    // a select for every bit, so copies can share the word
  output logic [WIDTH-1:0]              data_out
);

`ifdef FPGA_MACROS

  // Synthesis packs these AND-OR trees poorly, so the LUT4s are instantiated here.
  // (A & B) | (C & D) is INIT F888, (A & B) | C | D is FFF8 and a four-input OR is
  // FFFE.
  if (SOURCES == 8) begin : eight
    for (genvar i = 0; i < WIDTH; i++) begin : bit_slice
      logic [3:0] pair;

      for (genvar k = 0; k < 4; k++) begin : pair_level
        LUT4 #(.INIT(16'hF888)) pair_lut (.A(data_in[2*k][i]), .B(select[2*k][i]), .C(data_in[2*k + 1][i]),
                                          .D(select[2*k + 1][i]), .Z(pair[k]));
      end

      LUT4 #(.INIT(16'hFFFE)) word_lut (.A(pair[0]), .B(pair[1]), .C(pair[2]), .D(pair[3]), .Z(data_out[i]));
    end
  end else if (SOURCES == 5) begin : five
    for (genvar i = 0; i < WIDTH; i++) begin : bit_slice
      logic [1:0] pair;

      for (genvar k = 0; k < 2; k++) begin : pair_level
        LUT4 #(.INIT(16'hF888)) pair_lut (.A(data_in[2*k][i]), .B(select[2*k][i]), .C(data_in[2*k + 1][i]),
                                          .D(select[2*k + 1][i]), .Z(pair[k]));
      end

      LUT4 #(.INIT(16'hFFF8)) word_lut (.A(data_in[4][i]), .B(select[4][i]), .C(pair[0]), .D(pair[1]),
                                        .Z(data_out[i]));
    end
  end else begin : plain
    always_comb begin
      data_out = '0;
      for (int s = 0; s < SOURCES; s++)
        data_out = data_out | (data_in[s] & select[s]);
    end
  end

`else

  always_comb begin
    data_out = '0;
    for (int s = 0; s < SOURCES; s++)
      data_out = data_out | (data_in[s] & select[s]);
  end

`endif

endmodule
