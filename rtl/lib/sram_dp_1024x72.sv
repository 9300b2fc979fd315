// 1024 x 72 SRAM macro with two read/write ports.
module sram_dp_1024x72 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [9:0]  a_addr,
  input  logic [71:0] a_wdata,
  output logic [71:0] a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [9:0]  b_addr,
  input  logic [71:0] b_wdata,
  output logic [71:0] b_rdata
);

`ifdef FPGA_MACROS

  // FOUR DP16KD AS 1024 X 18
  for (genvar m = 0; m < 4; m++) begin : g_ebr
    logic [17:0] a_in, b_in, a_out, b_out;
    logic [13:0] a_pin, b_pin;

    assign a_in  = a_wdata[18*m +: 18];
    assign b_in  = b_wdata[18*m +: 18];
    assign a_rdata[18*m +: 18] = a_out;
    assign b_rdata[18*m +: 18] = b_out;

    // Address in 13:4, pins 1:0 are the byte write enables of the x18 mode
    assign a_pin = {a_addr, 4'b0011};
    assign b_pin = {b_addr, 4'b0011};

    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("NOREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED")
    ) ebr (
      .DIA17(a_in[17]),
      .DIA16(a_in[16]),
      .DIA15(a_in[15]),
      .DIA14(a_in[14]),
      .DIA13(a_in[13]),
      .DIA12(a_in[12]),
      .DIA11(a_in[11]),
      .DIA10(a_in[10]),
      .DIA9(a_in[9]),
      .DIA8(a_in[8]),
      .DIA7(a_in[7]),
      .DIA6(a_in[6]),
      .DIA5(a_in[5]),
      .DIA4(a_in[4]),
      .DIA3(a_in[3]),
      .DIA2(a_in[2]),
      .DIA1(a_in[1]),
      .DIA0(a_in[0]),
      .ADA13(a_pin[13]),
      .ADA12(a_pin[12]),
      .ADA11(a_pin[11]),
      .ADA10(a_pin[10]),
      .ADA9(a_pin[9]),
      .ADA8(a_pin[8]),
      .ADA7(a_pin[7]),
      .ADA6(a_pin[6]),
      .ADA5(a_pin[5]),
      .ADA4(a_pin[4]),
      .ADA3(a_pin[3]),
      .ADA2(a_pin[2]),
      .ADA1(a_pin[1]),
      .ADA0(a_pin[0]),
      .CEA(a_enable),
      .OCEA(1'b1),
      .CLKA(clk),
      .WEA(a_write),
      .RSTA(1'b0),
      .CSA2(1'b0),
      .CSA1(1'b0),
      .CSA0(1'b0),
      .DOA17(a_out[17]),
      .DOA16(a_out[16]),
      .DOA15(a_out[15]),
      .DOA14(a_out[14]),
      .DOA13(a_out[13]),
      .DOA12(a_out[12]),
      .DOA11(a_out[11]),
      .DOA10(a_out[10]),
      .DOA9(a_out[9]),
      .DOA8(a_out[8]),
      .DOA7(a_out[7]),
      .DOA6(a_out[6]),
      .DOA5(a_out[5]),
      .DOA4(a_out[4]),
      .DOA3(a_out[3]),
      .DOA2(a_out[2]),
      .DOA1(a_out[1]),
      .DOA0(a_out[0]),
      .DIB17(b_in[17]),
      .DIB16(b_in[16]),
      .DIB15(b_in[15]),
      .DIB14(b_in[14]),
      .DIB13(b_in[13]),
      .DIB12(b_in[12]),
      .DIB11(b_in[11]),
      .DIB10(b_in[10]),
      .DIB9(b_in[9]),
      .DIB8(b_in[8]),
      .DIB7(b_in[7]),
      .DIB6(b_in[6]),
      .DIB5(b_in[5]),
      .DIB4(b_in[4]),
      .DIB3(b_in[3]),
      .DIB2(b_in[2]),
      .DIB1(b_in[1]),
      .DIB0(b_in[0]),
      .ADB13(b_pin[13]),
      .ADB12(b_pin[12]),
      .ADB11(b_pin[11]),
      .ADB10(b_pin[10]),
      .ADB9(b_pin[9]),
      .ADB8(b_pin[8]),
      .ADB7(b_pin[7]),
      .ADB6(b_pin[6]),
      .ADB5(b_pin[5]),
      .ADB4(b_pin[4]),
      .ADB3(b_pin[3]),
      .ADB2(b_pin[2]),
      .ADB1(b_pin[1]),
      .ADB0(b_pin[0]),
      .CEB(b_enable),
      .OCEB(1'b1),
      .CLKB(clk),
      .WEB(b_write),
      .RSTB(1'b0),
      .CSB2(1'b0),
      .CSB1(1'b0),
      .CSB0(1'b0),
      .DOB17(b_out[17]),
      .DOB16(b_out[16]),
      .DOB15(b_out[15]),
      .DOB14(b_out[14]),
      .DOB13(b_out[13]),
      .DOB12(b_out[12]),
      .DOB11(b_out[11]),
      .DOB10(b_out[10]),
      .DOB9(b_out[9]),
      .DOB8(b_out[8]),
      .DOB7(b_out[7]),
      .DOB6(b_out[6]),
      .DOB5(b_out[5]),
      .DOB4(b_out[4]),
      .DOB3(b_out[3]),
      .DOB2(b_out[2]),
      .DOB1(b_out[1]),
      .DOB0(b_out[0])
    );
  end

`else

  // BEHAVIOURAL ARRAY
  logic [71:0] memory [1024];

  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write)
        memory[a_addr] <= a_wdata;
      else
        a_rdata <= memory[a_addr];
    end
    if (b_enable) begin
      if (b_write)
        memory[b_addr] <= b_wdata;
      else
        b_rdata <= memory[b_addr];
    end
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
    if (checks_on && a_enable && b_enable && a_addr == b_addr && (a_write || b_write))
      $error("sram_dp_1024x72: port A %s and port B %s of address %0d in one cycle",
             a_write ? "write" : "read", b_write ? "write" : "read", a_addr);
`endif

endmodule
