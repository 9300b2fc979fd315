// Frame bytes, command codes and the check byte of the host link.
package host_pkg;

  // FRAME BYTES
  localparam logic [7:0] SYNC_COMMAND  = 8'hA5;
  localparam logic [7:0] SYNC_RESPONSE = 8'h5A;
  localparam int         MAX_PAYLOAD   = 64;    // longer frames are cut at the header

  // COMMAND CODES
  localparam logic [7:0] CMD_ECHO       = 8'h00;
  localparam logic [7:0] CMD_REG_WRITE  = 8'h01;
  localparam logic [7:0] CMD_REG_READ   = 8'h02;
  localparam logic [7:0] CMD_HOST_CALL  = 8'h03;
  localparam logic [7:0] CMD_TRACE_READ = 8'h04;

  // RESPONSE CODES
  localparam logic [7:0] RSP_FLAG       = 8'h80;  // or-ed into the command code
  localparam logic [7:0] RSP_TRACE_READ = 8'h84;
  localparam logic [7:0] RSP_ERROR      = 8'hE0;

  // PAYLOAD LENGTHS
  localparam int LEN_ECHO       = 4;
  localparam int LEN_REG_WRITE  = 6;
  localparam int LEN_REG_READ   = 2;
  localparam int LEN_HOST_CALL  = 34;
  localparam int LEN_TRACE_READ = 2;
  localparam int MAX_TRACE_WORDS = 16383;

  // ERROR REASONS
  localparam logic [7:0] ERR_UNKNOWN_CODE = 8'd1;
  localparam logic [7:0] ERR_BAD_LENGTH   = 8'd2;
  localparam logic [7:0] ERR_BAD_CHECK    = 8'd3;
  localparam logic [7:0] ERR_TRUNCATED    = 8'd4;
  localparam logic [7:0] ERR_BAD_ARGUMENT = 8'd5;
  localparam logic [7:0] ERR_BUS_TIMEOUT  = 8'd6;
  localparam logic [7:0] ERR_CALL_TIMEOUT = 8'd7;

  // CRC-8, polynomial 0x07, initial value 0, one byte a step
  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++)
      c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
    crc8_step = c;
  endfunction

endpackage
