// RGMII receive MAC: DDR capture, preamble strip, FCS check and frame length.
module rgmii_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,        // clock loss or device reset, asynchronous
  input  logic        rx_hold,         // receive reset, synchronous
  input  logic        rx_device_rst_n,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        byte_valid,      // frame byte after the SFD, FCS included
  output logic [7:0]  byte_data,
  output logic        frame_end,       // one cycle after the last byte
  output logic        frame_error,     // RX_ER seen in the frame, with frame_end
  output logic        fcs_good,        // with frame_end
  output logic [10:0] frame_length,    // bytes with FCS, saturating, with frame_end
  output logic        frame_start      // SFD seen
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ (c[0] ? 32'hEDB88320 : 32'd0);
    crc_next = c;
  endfunction

  // DDR CAPTURE
  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_ctl;
  logic       fall_ctl;

`ifdef FPGA_MACROS
  // The data pins pass a fixed input delay that centres the capture window
  // on the clock's extra path through the clock network. The step count is
  // derived in the RGMII timing budget of the packet path document.
  localparam int DATA_DELAY_STEPS = 4;

  logic [4:0] pin;
  logic [4:0] pin_delayed;

  assign pin = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : gen_pin_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY_STEPS)) pin_delay (
      .A(pin[i]), .Z(pin_delayed[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_data_iddr
    IDDRX1F data_iddr (
      .D(pin_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rise_data[i]), .Q1(fall_data[i]));
  end

  IDDRX1F ctl_iddr (
    .D(pin_delayed[4]), .SCLK(rx_clk), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl));
`else
  logic [3:0] rise_data_pin;
  logic [3:0] fall_data_pin;
  logic       rise_ctl_pin;
  logic       fall_ctl_pin;

  always_ff @(posedge rx_clk) begin
    rise_data_pin <= rgmii_rxd;
    rise_ctl_pin  <= rgmii_rx_ctl;
  end

  always_ff @(negedge rx_clk) begin
    fall_data_pin <= rgmii_rxd;
    fall_ctl_pin  <= rgmii_rx_ctl;
  end

  always_ff @(posedge rx_clk) begin
    rise_data <= rise_data_pin;
    fall_data <= fall_data_pin;
    rise_ctl  <= rise_ctl_pin;
    fall_ctl  <= fall_ctl_pin;
  end
`endif

  // LINE DECODE
  logic       line_valid;
  logic       line_error;
  logic [7:0] line_byte;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      line_valid <= 1'b0;
      line_error <= 1'b0;
      line_byte  <= '0;
    end else begin
      line_valid <= rise_ctl;
      line_error <= rise_ctl ^ fall_ctl;
      line_byte  <= {fall_data, rise_data};
    end
  end

  // FRAME STATE
  // The receive reset acts through rx_hold at a clock edge, and the state
  // leaves it in DISCARD, so a frame already on the line at the release is
  // skipped whole.
  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] PREAMBLE = 2'd1;
  localparam logic [1:0] FRAME    = 2'd2;
  localparam logic [1:0] DISCARD  = 2'd3;

  logic [1:0]  state;
  logic [31:0] crc;
  logic        error_seen;
  logic        frame_closing;

  assign frame_closing = state == FRAME && !line_valid;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      state       <= DISCARD;
      crc         <= '1;
      error_seen  <= 1'b0;
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      frame_start <= 1'b0;
    end else if (rx_hold) begin
      state       <= DISCARD;
      crc         <= '1;
      error_seen  <= 1'b0;
      byte_valid  <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      byte_valid  <= 1'b0;
      frame_start <= 1'b0;

      case (state)
        IDLE, PREAMBLE: begin
          error_seen <= (state == PREAMBLE && error_seen) || (line_valid && line_error);
          crc        <= '1;
          if (!line_valid)
            state <= IDLE;
          else if (line_byte == 8'hD5)
            state <= FRAME;
          else if (line_byte == 8'h55)
            state <= PREAMBLE;
          else
            state <= DISCARD;
          frame_start <= line_valid && line_byte == 8'hD5;
        end

        FRAME: begin
          if (line_valid) begin
            byte_valid <= 1'b1;
            byte_data  <= line_byte;
            crc        <= crc_next(crc, line_byte);
            error_seen <= error_seen || line_error;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          if (!line_valid)
            state <= IDLE;
        end
      endcase
    end
  end

  // FRAME END
  // The end strobe and the frame's result sit on the device reset. A frame
  // whose end was registered before the receive reset acted is therefore
  // finished by the parser and the bridge, and a clock loss keeps it until
  // the clock returns.
  always_ff @(posedge rx_clk or negedge rx_device_rst_n) begin
    if (!rx_device_rst_n) begin
      frame_end    <= 1'b0;
      frame_error  <= 1'b0;
      fcs_good     <= 1'b0;
      frame_length <= '0;
    end else begin
      frame_end <= frame_closing && !rx_hold;
      if (frame_closing && !rx_hold) begin
        frame_error <= error_seen;
        fcs_good    <= crc == CRC_RESIDUE;
      end
      if (state != FRAME)
        frame_length <= '0;
      else if (line_valid && frame_length != '1)
        frame_length <= frame_length + 1'b1;
    end
  end

endmodule
