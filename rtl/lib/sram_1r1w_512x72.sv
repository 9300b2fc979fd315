// 512 x 72 SRAM macro with one write port and one read port.
module sram_1r1w_512x72 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [71:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [71:0] read_data
);

`ifdef FPGA_MACROS

  // TWO PDPW16KD AS 512 X 36
  for (genvar m = 0; m < 2; m++) begin : g_ebr
    logic [35:0] data_in, data_out;
    logic [13:0] read_pin;

    assign data_in = write_data[36*m +: 36];
    assign read_data[36*m +: 36] = data_out;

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
      .DI35(data_in[35]),
      .DI34(data_in[34]),
      .DI33(data_in[33]),
      .DI32(data_in[32]),
      .DI31(data_in[31]),
      .DI30(data_in[30]),
      .DI29(data_in[29]),
      .DI28(data_in[28]),
      .DI27(data_in[27]),
      .DI26(data_in[26]),
      .DI25(data_in[25]),
      .DI24(data_in[24]),
      .DI23(data_in[23]),
      .DI22(data_in[22]),
      .DI21(data_in[21]),
      .DI20(data_in[20]),
      .DI19(data_in[19]),
      .DI18(data_in[18]),
      .DI17(data_in[17]),
      .DI16(data_in[16]),
      .DI15(data_in[15]),
      .DI14(data_in[14]),
      .DI13(data_in[13]),
      .DI12(data_in[12]),
      .DI11(data_in[11]),
      .DI10(data_in[10]),
      .DI9(data_in[9]),
      .DI8(data_in[8]),
      .DI7(data_in[7]),
      .DI6(data_in[6]),
      .DI5(data_in[5]),
      .DI4(data_in[4]),
      .DI3(data_in[3]),
      .DI2(data_in[2]),
      .DI1(data_in[1]),
      .DI0(data_in[0]),
      .ADW8(write_addr[8]),
      .ADW7(write_addr[7]),
      .ADW6(write_addr[6]),
      .ADW5(write_addr[5]),
      .ADW4(write_addr[4]),
      .ADW3(write_addr[3]),
      .ADW2(write_addr[2]),
      .ADW1(write_addr[1]),
      .ADW0(write_addr[0]),
      .BE3(1'b1),
      .BE2(1'b1),
      .BE1(1'b1),
      .BE0(1'b1),
      .CEW(write_enable),
      .CLKW(clk),
      .CSW2(1'b0),
      .CSW1(1'b0),
      .CSW0(1'b0),
      .ADR13(read_pin[13]),
      .ADR12(read_pin[12]),
      .ADR11(read_pin[11]),
      .ADR10(read_pin[10]),
      .ADR9(read_pin[9]),
      .ADR8(read_pin[8]),
      .ADR7(read_pin[7]),
      .ADR6(read_pin[6]),
      .ADR5(read_pin[5]),
      .ADR4(read_pin[4]),
      .ADR3(read_pin[3]),
      .ADR2(read_pin[2]),
      .ADR1(read_pin[1]),
      .ADR0(read_pin[0]),
      .CER(read_enable),
      .OCER(1'b1),
      .CLKR(clk),
      .CSR2(1'b0),
      .CSR1(1'b0),
      .CSR0(1'b0),
      .RST(1'b0),
      .DO35(data_out[35]),
      .DO34(data_out[34]),
      .DO33(data_out[33]),
      .DO32(data_out[32]),
      .DO31(data_out[31]),
      .DO30(data_out[30]),
      .DO29(data_out[29]),
      .DO28(data_out[28]),
      .DO27(data_out[27]),
      .DO26(data_out[26]),
      .DO25(data_out[25]),
      .DO24(data_out[24]),
      .DO23(data_out[23]),
      .DO22(data_out[22]),
      .DO21(data_out[21]),
      .DO20(data_out[20]),
      .DO19(data_out[19]),
      .DO18(data_out[18]),
      .DO17(data_out[17]),
      .DO16(data_out[16]),
      .DO15(data_out[15]),
      .DO14(data_out[14]),
      .DO13(data_out[13]),
      .DO12(data_out[12]),
      .DO11(data_out[11]),
      .DO10(data_out[10]),
      .DO9(data_out[9]),
      .DO8(data_out[8]),
      .DO7(data_out[7]),
      .DO6(data_out[6]),
      .DO5(data_out[5]),
      .DO4(data_out[4]),
      .DO3(data_out[3]),
      .DO2(data_out[2]),
      .DO1(data_out[1]),
      .DO0(data_out[0])
    );
  end

`else

  // BEHAVIOURAL ARRAY
  logic [71:0] memory [512];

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
      $error("sram_1r1w_512x72: read and write of address %0d in one cycle", read_addr);
`endif

endmodule
