// Behavioural models of the ECP5 block RAM and slice primitives for the FPGA-side simulation of the engine.

// The string parameters are compared with literals of other lengths, and the file holds several primitives.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off DECLFILENAME */

module DP16KD (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";

  logic [17:0] memory [0:1023];
  logic [17:0] latch_a, latch_b, out_a, out_b;
  logic [2:0] select_a, select_b;

  // Only the 1024 x 18 shape is modelled, so any other use stops the run.
  initial begin
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18) $fatal(1, "DP16KD model: only DATA_WIDTH 18 is modelled");
    if (RESETMODE != "SYNC") $fatal(1, "DP16KD model: only RESETMODE SYNC is modelled");
  end

  // chip select code from a "0bxyz" string
  function automatic logic [2:0] decode(input logic [39:0] text);
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  // PORT A
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [9:0] word_a = address_a[13:4];
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == select_a;

  initial select_a = decode(CSDECODE_A);

  always_ff @(posedge CLKA) begin
    if (RSTA) begin
      latch_a <= '0;
    end else if (enable_a) begin
      if (WEA) begin
        if (address_a[0]) memory[word_a][8:0] <= data_a[8:0];
        if (address_a[1]) memory[word_a][17:9] <= data_a[17:9];
        if (WRITEMODE_A == "WRITETHROUGH") latch_a <= data_a;
        else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= memory[word_a];
      end else begin
        latch_a <= memory[word_a];
      end
    end
  end

  always_ff @(posedge CLKA) begin
    if (RSTA) out_a <= '0;
    else if (OCEA) out_a <= latch_a;
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? out_a : latch_a;

  // PORT B
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [9:0] word_b = address_b[13:4];
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == select_b;

  initial select_b = decode(CSDECODE_B);

  always_ff @(posedge CLKB) begin
    if (RSTB) begin
      latch_b <= '0;
    end else if (enable_b) begin
      if (WEB) begin
        if (address_b[0]) memory[word_b][8:0] <= data_b[8:0];
        if (address_b[1]) memory[word_b][17:9] <= data_b[17:9];
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= data_b;
        else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= memory[word_b];
      end else begin
        latch_b <= memory[word_b];
      end
    end
  end

  always_ff @(posedge CLKB) begin
    if (RSTB) out_b <= '0;
    else if (OCEB) out_b <= latch_b;
  end

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? out_b : latch_b;

endmodule

module PDPW16KD (
  input  logic DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  logic ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  logic BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  input  logic ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
  input  logic CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output logic DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  parameter DATA_WIDTH_W = 36;
  parameter DATA_WIDTH_R = 36;
  parameter GSR = "ENABLED";
  parameter REGMODE = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_W = "0b000";
  parameter CSDECODE_R = "0b000";
  parameter INIT_DATA = "STATIC";

  logic [35:0] memory [0:511];
  logic [35:0] latch, out;
  logic [2:0] select_write, select_read;

  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36) $fatal(1, "PDPW16KD model: only 512 x 36 is modelled");
    if (RESETMODE != "SYNC") $fatal(1, "PDPW16KD model: only RESETMODE SYNC is modelled");
    select_write = decode(CSDECODE_W);
    select_read = decode(CSDECODE_R);
  end

  function automatic logic [2:0] decode(input logic [39:0] text);
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  wire [35:0] data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0] write_word = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [13:0] read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0};
  wire [3:0] byte_enable = {BE3, BE2, BE1, BE0};

  // WRITE PORT
  always_ff @(posedge CLKW) begin
    if (CEW && {CSW2, CSW1, CSW0} == select_write) begin
      for (int i = 0; i < 4; i++)
        if (byte_enable[i]) memory[write_word][9*i +: 9] <= data[9*i +: 9];
    end
  end

  // READ PORT
  always_ff @(posedge CLKR) begin
    if (RST) latch <= '0;
    else if (CER && {CSR2, CSR1, CSR0} == select_read) latch <= memory[read_address[13:5]];
  end

  always_ff @(posedge CLKR) begin
    if (RST) out <= '0;
    else if (OCER) out <= latch;
  end

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = REGMODE == "OUTREG" ? out : latch;

endmodule

// SLICE PRIMITIVES
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule

module PFUMX (
  input  logic ALUT, BLUT, C0,
  output logic Z
);
  assign Z = C0 ? ALUT : BLUT;
endmodule

module L6MUX21 (
  input  logic D0, D1, SD,
  output logic Z
);
  assign Z = SD ? D1 : D0;
endmodule
