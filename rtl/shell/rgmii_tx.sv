// Test-frame transmitter: sends the host template with stepping fields and a fresh FCS.
module rgmii_tx (
  input  logic        clk_tx,
  input  logic        tx_rst_n,
  // settings from the engine side, stable while launch_request is high
  input  logic        launch_request,
  output logic        launch_ack,
  input  logic        launch_run,
  input  logic [10:0] launch_length,     // bytes before the FCS
  input  logic [15:0] launch_gap,        // idle bytes between frames, at least 12
  input  logic [31:0] launch_count,      // frames to send, 0 for no limit
  input  logic        launch_field_enable,
  input  logic [6:0]  launch_field_offset,
  input  logic [15:0] launch_field_start,
  input  logic        launch_ident_enable,
  input  logic [15:0] launch_ident_start,
  // template, written on the engine clock while stopped
  output logic [4:0]  template_address,
  input  logic [31:0] template_word,
  output logic        busy,
  // pins
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_tx_clk
);

  localparam logic [15:0] MIN_GAP = 16'd12;

  // IPv4 identification of an untagged frame
  localparam logic [10:0] IDENT_HIGH = 11'd18;
  localparam logic [10:0] IDENT_LOW  = 11'd19;

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ (c[0] ? 32'hEDB88320 : 32'd0);
    crc_next = c;
  endfunction

  // LAUNCH CAPTURE
  logic        request_seen;
  logic        run;
  logic        continuous;
  logic [10:0] length;
  logic [15:0] gap_last;
  logic        field_enable;
  logic [6:0]  field_offset;
  logic        ident_enable;
  logic        restart;

  sync_bit cdc_launch_request (
    .clk(clk_tx), .rst_n(tx_rst_n), .d(launch_request), .q(request_seen));

  always_ff @(posedge clk_tx) begin
    if (!tx_rst_n) begin
      launch_ack   <= 1'b0;
      run          <= 1'b0;
      continuous   <= 1'b0;
      length       <= '0;
      gap_last     <= MIN_GAP - 1'b1;
      field_enable <= 1'b0;
      field_offset <= '0;
      ident_enable <= 1'b0;
      restart      <= 1'b0;
    end else begin
      restart <= 1'b0;
      if (request_seen && !launch_ack) begin
        launch_ack   <= 1'b1;
        run          <= launch_run;
        continuous   <= launch_count == '0;
        length       <= launch_length;
        gap_last     <= (launch_gap < MIN_GAP ? MIN_GAP : launch_gap) - 1'b1;
        field_enable <= launch_field_enable;
        field_offset <= launch_field_offset;
        if (launch_run)
          ident_enable <= launch_ident_enable;
        restart      <= 1'b1;
      end else if (!request_seen) begin
        launch_ack <= 1'b0;
      end
    end
  end

  // FRAME SEQUENCER
  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] PREAMBLE = 3'd1;
  localparam logic [2:0] DATA     = 3'd2;
  localparam logic [2:0] FCS      = 3'd3;
  localparam logic [2:0] GAP      = 3'd4;

  logic [2:0]  phase;
  logic [15:0] remaining;          // bytes left in this phase, minus one
  logic        remaining_zero;     // remaining == 0
  logic [10:0] position;           // data byte number
  logic [31:0] frames_left;
  logic        frames_pending;     // frames_left != 0
  logic [15:0] field_value;
  logic [15:0] ident_value;
  logic [10:0] frame_data_last;    // number of the last data byte
  logic        frame_empty;        // no data bytes
  logic        frame_single;       // one data byte
  logic        frame_field_enable;
  logic [7:0]  frame_field_first;
  logic [7:0]  frame_field_second;
  logic        frame_ident_enable;
  logic        more_frames;
  logic        frame_begins;

  // The start decision and the preamble exit read only flags. remaining_zero
  // and frames_pending are loaded together with their counters, and the data
  // length is decoded at the frame start, so no wide compare or subtraction
  // sits in front of the phase and count loads.
  assign more_frames  = run && (continuous || frames_pending);
  assign frame_begins = more_frames && (phase == IDLE || (phase == GAP && remaining_zero));

  always_ff @(posedge clk_tx) begin
    if (!tx_rst_n) begin
      phase              <= IDLE;
      remaining          <= '0;
      remaining_zero     <= 1'b1;
      position           <= '0;
      frames_left        <= '0;
      frames_pending     <= 1'b0;
      field_value        <= '0;
      ident_value        <= '0;
      frame_data_last    <= '0;
      frame_empty        <= 1'b1;
      frame_single       <= 1'b0;
      frame_field_enable <= 1'b0;
      frame_field_first  <= '0;
      frame_field_second <= '0;
      frame_ident_enable <= 1'b0;
      busy               <= 1'b0;
    end else begin
      busy           <= phase != IDLE || more_frames;
      remaining      <= remaining - 1'b1;
      remaining_zero <= remaining == 16'd1;

      case (phase)
        PREAMBLE: if (remaining_zero) begin
          phase          <= frame_empty ? FCS : DATA;
          remaining      <= frame_empty ? 16'd3 : {5'd0, frame_data_last};
          remaining_zero <= frame_single;
          position       <= '0;
        end
        DATA: begin
          position <= position + 1'b1;
          if (remaining_zero) begin
            phase          <= FCS;
            remaining      <= 16'd3;
            remaining_zero <= 1'b0;
          end
        end
        FCS: if (remaining_zero) begin
          phase          <= GAP;
          remaining      <= gap_last;
          remaining_zero <= gap_last == '0;
          field_value    <= field_value + 1'b1;
          ident_value    <= ident_value + 1'b1;
          if (!continuous) begin
            frames_left    <= frames_left - 1'b1;
            frames_pending <= frames_left != 32'd1;
          end
        end
        GAP: if (remaining_zero)
          phase <= IDLE;
        default: begin
          remaining      <= '0;
          remaining_zero <= 1'b1;
        end
      endcase

      // New settings take effect at the next frame start.
      if (frame_begins) begin
        phase              <= PREAMBLE;
        remaining          <= 16'd7;
        remaining_zero     <= 1'b0;
        frame_data_last    <= length - 1'b1;
        frame_empty        <= length == '0;
        frame_single       <= length == 11'd1;
        frame_field_enable <= field_enable;
        frame_field_first  <= {1'b0, field_offset};
        frame_field_second <= {1'b0, field_offset} + 1'b1;
        frame_ident_enable <= ident_enable;
      end

      if (restart) begin
        frames_left    <= launch_count;
        frames_pending <= launch_count != '0;
        // A launch with run clear stops after the frame on the line and
        // leaves both of its stepping values alone.
        if (run) begin
          field_value <= launch_field_start;
          ident_value <= launch_ident_start;
        end
      end
    end
  end

  // BYTE SELECT
  // The source of each data byte is decoded from the position a cycle ahead,
  // so the byte stage is left with an AND-OR of registered selects.
  // The field value itself is still read in the byte cycle because a launch
  // can reload it in the middle of a frame.
  logic [2:0]  byte_phase;
  logic        byte_last;
  logic [3:0]  take_template;      // one-hot template lane, low when a field byte
  logic        take_field_high;
  logic        take_field_low;
  logic        take_ident_high;
  logic        take_ident_low;
  logic        field_here;
  logic        ident_here;
  logic [7:0]  data_byte;
  logic [31:0] crc;                // CRC up to, not including, a data byte in line_byte
  logic [31:0] crc_folded;
  logic        line_enable;
  logic        line_data;          // line_byte holds a data byte
  logic [7:0]  line_byte;

  assign template_address = position[6:2];

  always_ff @(posedge clk_tx) begin
    if (!tx_rst_n) begin
      byte_phase      <= IDLE;
      byte_last       <= 1'b0;
      take_template   <= '0;
      take_field_high <= 1'b0;
      take_field_low  <= 1'b0;
      take_ident_high <= 1'b0;
      take_ident_low  <= 1'b0;
    end else begin
      byte_phase      <= phase;
      byte_last       <= remaining_zero;
      take_field_high <= frame_field_enable && position == {3'd0, frame_field_first};
      take_field_low  <= frame_field_enable && position == {3'd0, frame_field_second};
      take_ident_high <= frame_ident_enable && !field_here && position == IDENT_HIGH;
      take_ident_low  <= frame_ident_enable && !field_here && position == IDENT_LOW;
      for (int lane = 0; lane < 4; lane++)
        take_template[lane] <= position[10:7] == '0 && position[1:0] == 2'(lane) && !field_here && !ident_here;
    end
  end

  // The field wins where it covers an identification byte.
  assign field_here = frame_field_enable && (position == {3'd0, frame_field_first}
                                             || position == {3'd0, frame_field_second});
  assign ident_here = frame_ident_enable && (position == IDENT_HIGH || position == IDENT_LOW);

  always_comb begin
    data_byte = ({8{take_field_high}} & field_value[15:8]) | ({8{take_field_low}} & field_value[7:0])
              | ({8{take_ident_high}} & ident_value[15:8]) | ({8{take_ident_low}} & ident_value[7:0]);
    for (int lane = 0; lane < 4; lane++)
      data_byte |= {8{take_template[lane]}} & template_word[8 * lane +: 8];
  end

  // LINE BYTE AND CRC
  // The CRC takes each data byte from line_byte, one cycle after the byte is
  // selected, to keep the template lane select out of the CRC update. The
  // first FCS byte folds in the last data byte on the way out.
  assign crc_folded = line_data ? crc_next(crc, line_byte) : crc;

  always_ff @(posedge clk_tx) begin
    if (!tx_rst_n) begin
      crc         <= '1;
      line_enable <= 1'b0;
      line_data   <= 1'b0;
      line_byte   <= '0;
    end else begin
      line_enable <= byte_phase == PREAMBLE || byte_phase == DATA || byte_phase == FCS;
      line_data   <= byte_phase == DATA;
      case (byte_phase)
        PREAMBLE: begin
          line_byte <= byte_last ? 8'hD5 : 8'h55;
          crc       <= '1;
        end
        DATA: begin
          line_byte <= data_byte;
          crc       <= crc_folded;
        end
        FCS: begin
          line_byte <= ~crc_folded[7:0];
          crc       <= {8'hFF, crc_folded[31:8]};
        end
        default: line_byte <= '0;
      endcase
    end
  end

  // DDR OUTPUT
  // The clock leaves through its own output register with the data so that
  // both see the same I/O delay. The PHY adds the RGMII clock skew. TX_EN is
  // closed by the domain reset flop itself, so it falls at the first edge of
  // a transmit reset rather than one edge after the line register.
  logic line_enable_out;

  assign line_enable_out = line_enable && tx_rst_n;

`ifdef FPGA_MACROS
  for (genvar i = 0; i < 4; i++) begin : gen_data_oddr
    ODDRX1F data_oddr (
      .SCLK(clk_tx), .RST(1'b0), .D0(line_byte[i]), .D1(line_byte[4 + i]), .Q(rgmii_txd[i]));
  end

  ODDRX1F ctl_oddr (
    .SCLK(clk_tx), .RST(1'b0), .D0(line_enable_out), .D1(line_enable_out), .Q(rgmii_tx_ctl));

  ODDRX1F clock_oddr (
    .SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_tx_clk));
`else
  logic [5:0] rise_out;
  logic [5:0] fall_hold;
  logic [5:0] fall_out;

  always_ff @(posedge clk_tx) begin
    rise_out  <= {1'b1, line_enable_out, line_byte[3:0]};
    fall_hold <= {1'b0, line_enable_out, line_byte[7:4]};
  end

  always_ff @(negedge clk_tx) begin
    fall_out <= fall_hold;
  end

  assign {rgmii_tx_clk, rgmii_tx_ctl, rgmii_txd} = clk_tx ? rise_out : fall_out;
`endif

endmodule
