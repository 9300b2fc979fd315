// Behavioural models of the ECP5 block RAMs in the widths and modes that the synthesized netlist uses.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
`timescale 1ns/1ps

// PARAMETER CHECKS
// Every pin multiplexer must pass its own pin, and every initial value must
// be zero, because inverted pins and preloaded contents are not modelled.
`define RAM_PIN(pin) \
  parameter pin``MUX = `"pin`"; \
  initial if (pin``MUX != `"pin`") $fatal(1, "%m: pin multiplexer %s is not modelled", `"pin`");

`define RAM_INIT(index) \
  parameter INITVAL_``index = 320'h0; \
  initial if (INITVAL_``index != 320'h0) $fatal(1, "%m: initial contents are not modelled");

`define RAM_INITS(high) \
  `RAM_INIT(high``0) `RAM_INIT(high``1) `RAM_INIT(high``2) `RAM_INIT(high``3) \
  `RAM_INIT(high``4) `RAM_INIT(high``5) `RAM_INIT(high``6) `RAM_INIT(high``7) \
  `RAM_INIT(high``8) `RAM_INIT(high``9) `RAM_INIT(high``A) `RAM_INIT(high``B) \
  `RAM_INIT(high``C) `RAM_INIT(high``D) `RAM_INIT(high``E) `RAM_INIT(high``F)

// Widths 9 and 18 are true dual port, with the byte enables of width 18 on
// address bits 1 and 0. Width 36 is the pseudo dual port form: port A
// writes through byte enables on address bits 3 to 0, port B reads, and the
// word is DIB and DIA (DOB and DOA) with DIA at the low end.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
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
  parameter WID = 0;

  `RAM_PIN(ADA0) `RAM_PIN(ADA1) `RAM_PIN(ADA2) `RAM_PIN(ADA3) `RAM_PIN(ADA4) `RAM_PIN(ADA5) `RAM_PIN(ADA6)
  `RAM_PIN(ADA7) `RAM_PIN(ADA8) `RAM_PIN(ADA9) `RAM_PIN(ADA10) `RAM_PIN(ADA11) `RAM_PIN(ADA12) `RAM_PIN(ADA13)
  `RAM_PIN(ADB0) `RAM_PIN(ADB1) `RAM_PIN(ADB2) `RAM_PIN(ADB3) `RAM_PIN(ADB4) `RAM_PIN(ADB5) `RAM_PIN(ADB6)
  `RAM_PIN(ADB7) `RAM_PIN(ADB8) `RAM_PIN(ADB9) `RAM_PIN(ADB10) `RAM_PIN(ADB11) `RAM_PIN(ADB12) `RAM_PIN(ADB13)
  `RAM_PIN(DIA0) `RAM_PIN(DIA1) `RAM_PIN(DIA2) `RAM_PIN(DIA3) `RAM_PIN(DIA4) `RAM_PIN(DIA5) `RAM_PIN(DIA6)
  `RAM_PIN(DIA7) `RAM_PIN(DIA8) `RAM_PIN(DIA9) `RAM_PIN(DIA10) `RAM_PIN(DIA11) `RAM_PIN(DIA12) `RAM_PIN(DIA13)
  `RAM_PIN(DIA14) `RAM_PIN(DIA15) `RAM_PIN(DIA16) `RAM_PIN(DIA17)
  `RAM_PIN(DIB0) `RAM_PIN(DIB1) `RAM_PIN(DIB2) `RAM_PIN(DIB3) `RAM_PIN(DIB4) `RAM_PIN(DIB5) `RAM_PIN(DIB6)
  `RAM_PIN(DIB7) `RAM_PIN(DIB8) `RAM_PIN(DIB9) `RAM_PIN(DIB10) `RAM_PIN(DIB11) `RAM_PIN(DIB12) `RAM_PIN(DIB13)
  `RAM_PIN(DIB14) `RAM_PIN(DIB15) `RAM_PIN(DIB16) `RAM_PIN(DIB17)
  `RAM_PIN(DOA0) `RAM_PIN(DOA1) `RAM_PIN(DOA2) `RAM_PIN(DOA3) `RAM_PIN(DOA4) `RAM_PIN(DOA5) `RAM_PIN(DOA6)
  `RAM_PIN(DOA7) `RAM_PIN(DOA8) `RAM_PIN(DOA9) `RAM_PIN(DOA10) `RAM_PIN(DOA11) `RAM_PIN(DOA12) `RAM_PIN(DOA13)
  `RAM_PIN(DOA14) `RAM_PIN(DOA15) `RAM_PIN(DOA16) `RAM_PIN(DOA17)
  `RAM_PIN(DOB0) `RAM_PIN(DOB1) `RAM_PIN(DOB2) `RAM_PIN(DOB3) `RAM_PIN(DOB4) `RAM_PIN(DOB5) `RAM_PIN(DOB6)
  `RAM_PIN(DOB7) `RAM_PIN(DOB8) `RAM_PIN(DOB9) `RAM_PIN(DOB10) `RAM_PIN(DOB11) `RAM_PIN(DOB12) `RAM_PIN(DOB13)
  `RAM_PIN(DOB14) `RAM_PIN(DOB15) `RAM_PIN(DOB16) `RAM_PIN(DOB17)
  `RAM_PIN(CEA) `RAM_PIN(OCEA) `RAM_PIN(CLKA) `RAM_PIN(WEA) `RAM_PIN(RSTA) `RAM_PIN(CSA0) `RAM_PIN(CSA1) `RAM_PIN(CSA2)
  `RAM_PIN(CEB) `RAM_PIN(OCEB) `RAM_PIN(CLKB) `RAM_PIN(WEB) `RAM_PIN(RSTB) `RAM_PIN(CSB0) `RAM_PIN(CSB1) `RAM_PIN(CSB2)

  `RAM_INITS(0) `RAM_INITS(1) `RAM_INITS(2) `RAM_INITS(3)

  localparam int WIDTH = DATA_WIDTH_A;
  localparam int DEPTH = 18432 / (WIDTH == 9 ? 18 : WIDTH) * (WIDTH == 9 ? 2 : 1);
  localparam int WIDE = WIDTH == 36;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B) $fatal(1, "%m: ports of different widths are not modelled");
    if (WIDTH != 9 && WIDTH != 18 && WIDTH != 36) $fatal(1, "%m: DATA_WIDTH %0d is not modelled", WIDTH);
  end

  function automatic logic [2:0] decode(input logic [39:0] text);
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  // PINS
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        enable_a = CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire        enable_b = CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  // Word index and the 9-bit groups a write touches
  function automatic int word(input logic [13:0] address);
    word = WIDTH == 9 ? int'(address[13:3]) : WIDTH == 18 ? int'(address[13:4]) : int'(address[13:5]);
  endfunction

  function automatic logic [3:0] groups(input logic [13:0] address);
    groups = WIDTH == 9 ? 4'b0001 : WIDTH == 18 ? {2'b00, address[1:0]} : address[3:0];
  endfunction

  wire [3:0] groups_a = groups(address_a);
  wire [3:0] groups_b = groups(address_b);

  logic [35:0] memory [DEPTH];
  logic [35:0] latch_a, latch_b, out_a, out_b;

  // PORT A
  // In width 36 port A only writes.
  wire [35:0] write_a = WIDE ? {data_b, data_a} : {18'd0, data_a};

  always @(posedge CLKA) begin
    if (enable_a && WEA) begin
      for (int g = 0; g < 4; g++)
        if (groups_a[g]) memory[word(address_a)][9*g +: 9] <= write_a[9*g +: 9];
    end
  end

  if (!WIDE) begin : port_a_read
    if (RESETMODE == "ASYNC") begin : async_reset
      always @(posedge CLKA or posedge RSTA)
        if (RSTA) latch_a <= '0;
        else if (enable_a) latch_a <= !WEA ? memory[word(address_a)] :
                                      WRITEMODE_A == "WRITETHROUGH" ? write_a :
                                      WRITEMODE_A == "READBEFOREWRITE" ? memory[word(address_a)] : latch_a;
    end else begin : sync_reset
      always @(posedge CLKA)
        if (RSTA) latch_a <= '0;
        else if (enable_a) latch_a <= !WEA ? memory[word(address_a)] :
                                      WRITEMODE_A == "WRITETHROUGH" ? write_a :
                                      WRITEMODE_A == "READBEFOREWRITE" ? memory[word(address_a)] : latch_a;
    end
  end else begin : port_a_write_only
    initial latch_a = '0;
  end

  // PORT B
  if (RESETMODE == "ASYNC") begin : async_reset_b
    always @(posedge CLKB or posedge RSTB)
      if (RSTB) latch_b <= '0;
      else if (enable_b) latch_b <= !WEB || WIDE ? memory[word(address_b)] :
                                    WRITEMODE_B == "WRITETHROUGH" ? {18'd0, data_b} :
                                    WRITEMODE_B == "READBEFOREWRITE" ? memory[word(address_b)] : latch_b;
  end else begin : sync_reset_b
    always @(posedge CLKB)
      if (RSTB) latch_b <= '0;
      else if (enable_b) latch_b <= !WEB || WIDE ? memory[word(address_b)] :
                                    WRITEMODE_B == "WRITETHROUGH" ? {18'd0, data_b} :
                                    WRITEMODE_B == "READBEFOREWRITE" ? memory[word(address_b)] : latch_b;
  end

  always @(posedge CLKB) begin
    if (enable_b && WEB && !WIDE)
      for (int g = 0; g < 2; g++)
        if (groups_b[g]) memory[word(address_b)][9*g +: 9] <= data_b[9*g +: 9];
  end

  // OUTPUTS
  always @(posedge CLKA) if (RSTA) out_a <= '0; else if (OCEA) out_a <= latch_a;
  always @(posedge CLKB) if (RSTB) out_b <= '0; else if (OCEB) out_b <= latch_b;

  wire [35:0] output_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [35:0] output_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
  wire [17:0] pins_a = WIDE ? output_b[17:0] : output_a[17:0];
  wire [17:0] pins_b = WIDE ? output_b[35:18] : output_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;

endmodule

// Only 512 x 36 is modelled.
module PDPW16KD (
  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
  input  DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
  output DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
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

  `RAM_PIN(CLKW) `RAM_PIN(CLKR)
  `RAM_INITS(0) `RAM_INITS(1) `RAM_INITS(2) `RAM_INITS(3)

  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36) $fatal(1, "%m: only 512 x 36 is modelled");
    if (RESETMODE != "SYNC") $fatal(1, "%m: only RESETMODE SYNC is modelled");
  end

  function automatic logic [2:0] decode(input logic [39:0] text);
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  wire [35:0] data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
                      DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0]  write_word = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [8:0]  read_word = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  wire [3:0]  byte_enable = {BE3, BE2, BE1, BE0};

  logic [35:0] memory [512];
  logic [35:0] latch, out;

  always @(posedge CLKW)
    if (CEW && {CSW2, CSW1, CSW0} == decode(CSDECODE_W))
      for (int g = 0; g < 4; g++)
        if (byte_enable[g]) memory[write_word][9*g +: 9] <= data[9*g +: 9];

  always @(posedge CLKR)
    if (RST) latch <= '0;
    else if (CER && {CSR2, CSR1, CSR0} == decode(CSDECODE_R)) latch <= memory[read_word];

  always @(posedge CLKR) if (RST) out <= '0; else if (OCER) out <= latch;

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
          DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} =
      REGMODE == "OUTREG" ? out : latch;

endmodule

`undef RAM_PIN
`undef RAM_INIT
`undef RAM_INITS
