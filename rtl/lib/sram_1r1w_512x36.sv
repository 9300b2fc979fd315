// 512 x 36 SRAM macro with one write port and one read port.
module sram_1r1w_512x36 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [35:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [35:0] read_data
);

`ifdef FPGA_MACROS

  // ONE PDPW16KD
  logic [13:0] read_pin;

  // The read address sits in pins 13:5 in the x36 mode
  assign read_pin = {read_addr, 5'b00000};

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      ("NOREG"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_W   ("0b000"),
    .CSDECODE_R   ("0b000"),
    .GSR          ("DISABLED")
  ) ebr (
    .DI35(write_data[35]), .DI34(write_data[34]), .DI33(write_data[33]),
    .DI32(write_data[32]), .DI31(write_data[31]), .DI30(write_data[30]),
    .DI29(write_data[29]), .DI28(write_data[28]), .DI27(write_data[27]),
    .DI26(write_data[26]), .DI25(write_data[25]), .DI24(write_data[24]),
    .DI23(write_data[23]), .DI22(write_data[22]), .DI21(write_data[21]),
    .DI20(write_data[20]), .DI19(write_data[19]), .DI18(write_data[18]),
    .DI17(write_data[17]), .DI16(write_data[16]), .DI15(write_data[15]),
    .DI14(write_data[14]), .DI13(write_data[13]), .DI12(write_data[12]),
    .DI11(write_data[11]), .DI10(write_data[10]), .DI9(write_data[9]),
    .DI8(write_data[8]), .DI7(write_data[7]), .DI6(write_data[6]),
    .DI5(write_data[5]), .DI4(write_data[4]), .DI3(write_data[3]),
    .DI2(write_data[2]), .DI1(write_data[1]), .DI0(write_data[0]),
    .ADW8(write_addr[8]), .ADW7(write_addr[7]), .ADW6(write_addr[6]),
    .ADW5(write_addr[5]), .ADW4(write_addr[4]), .ADW3(write_addr[3]),
    .ADW2(write_addr[2]), .ADW1(write_addr[1]), .ADW0(write_addr[0]),
    .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
    .CEW(write_enable), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
    .ADR13(read_pin[13]), .ADR12(read_pin[12]), .ADR11(read_pin[11]), .ADR10(read_pin[10]),
    .ADR9(read_pin[9]), .ADR8(read_pin[8]), .ADR7(read_pin[7]), .ADR6(read_pin[6]), .ADR5(read_pin[5]),
    .ADR4(read_pin[4]), .ADR3(read_pin[3]), .ADR2(read_pin[2]), .ADR1(read_pin[1]), .ADR0(read_pin[0]),
    .CER(read_enable), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
    .DO35(read_data[35]), .DO34(read_data[34]), .DO33(read_data[33]),
    .DO32(read_data[32]), .DO31(read_data[31]), .DO30(read_data[30]),
    .DO29(read_data[29]), .DO28(read_data[28]), .DO27(read_data[27]),
    .DO26(read_data[26]), .DO25(read_data[25]), .DO24(read_data[24]),
    .DO23(read_data[23]), .DO22(read_data[22]), .DO21(read_data[21]),
    .DO20(read_data[20]), .DO19(read_data[19]), .DO18(read_data[18]),
    .DO17(read_data[17]), .DO16(read_data[16]), .DO15(read_data[15]),
    .DO14(read_data[14]), .DO13(read_data[13]), .DO12(read_data[12]),
    .DO11(read_data[11]), .DO10(read_data[10]), .DO9(read_data[9]),
    .DO8(read_data[8]), .DO7(read_data[7]), .DO6(read_data[6]),
    .DO5(read_data[5]), .DO4(read_data[4]), .DO3(read_data[3]),
    .DO2(read_data[2]), .DO1(read_data[1]), .DO0(read_data[0])
  );

`else

  // BEHAVIOURAL ARRAY
  logic [35:0] memory [512];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_addr] <= write_data;
    if (read_enable)
      read_data <= memory[read_addr];
  end

`endif

  // PORT COLLISIONS
`ifndef SYNTHESIS
  // Off for the first edge, at which the callers' synchronous reset clears
  // their random initial state.
  logic checks_on;

  initial
    checks_on = 1'b0;

  always @(posedge clk)
    checks_on <= 1'b1;

  always @(posedge clk)
    if (checks_on && write_enable && read_enable && write_addr == read_addr)
      $error("sram_1r1w_512x36: read and write of address %0d in one cycle", read_addr);
`endif

endmodule
