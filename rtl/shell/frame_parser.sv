// Ethernet II and IPv4 header parser that sorts each received frame into one outcome.
module frame_parser (
  input  logic        rx_clk,
  input  logic        rx_rst_n,        // clock loss or device reset, asynchronous
  input  logic        rx_hold,         // receive reset, synchronous
  input  logic        rx_device_rst_n,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic        frame_error,
  input  logic        fcs_good,
  input  logic [10:0] frame_length,
  // one strobe per frame, a cycle after frame_end
  output logic        good_ipv4,
  output logic        drop_rx_error,
  output logic        drop_runt,
  output logic        drop_oversize,
  output logic        drop_bad_fcs,
  output logic        drop_non_ipv4,
  // fields, valid with good_ipv4
  output logic [31:0] source_address,
  output logic [31:0] destination_address,
  output logic [15:0] source_port,
  output logic [15:0] destination_port,
  output logic [7:0]  protocol,
  output logic [8:0]  identification,  // IPv4 identification bits 8:0
  output logic [1:0]  traffic_class,
  output logic [10:0] length
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;

  localparam logic [7:0] PROTO_ICMP = 8'd1;
  localparam logic [7:0] PROTO_TCP  = 8'd6;
  localparam logic [7:0] PROTO_UDP  = 8'd17;

  // BYTE POSITION
  logic [10:0] index;
  logic [23:0] recent;      // last three bytes, oldest highest
  logic [31:0] current;

  assign current = {recent, byte_data};

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      index  <= '0;
      recent <= '0;
    end else if (rx_hold || frame_end) begin
      index <= '0;
    end else if (byte_valid) begin
      recent <= current[23:0];
      if (index != '1)
        index <= index + 1'b1;
    end
  end

  // HEADER FIELDS
  // The fields and the outcome sit on the device reset, so a frame that ended
  // before the receive reset acted still leaves with its own fields.
  logic [15:0] ethertype;
  logic [3:0]  version;
  logic [3:0]  header_words;
  logic [12:0] fragment_offset;
  logic [10:0] ports_index;
  logic        ports_seen;
  logic [31:0] ports;

  always_ff @(posedge rx_clk or negedge rx_device_rst_n) begin
    if (!rx_device_rst_n) begin
      ethertype           <= '0;
      version             <= '0;
      header_words        <= '0;
      fragment_offset     <= '0;
      protocol            <= '0;
      identification      <= '0;
      source_address      <= '0;
      destination_address <= '0;
      ports_index         <= '1;
      ports_seen          <= 1'b0;
      ports               <= '0;
    end else if (byte_valid) begin
      case (index)
        11'd13: ethertype <= current[15:0];
        11'd14: begin
          version      <= byte_data[7:4];
          header_words <= byte_data[3:0];
          ports_index  <= 11'd17 + {5'd0, byte_data[3:0], 2'b00};
          ports_seen   <= 1'b0;
        end
        11'd19: identification      <= current[8:0];
        11'd21: fragment_offset     <= current[12:0];
        11'd23: protocol            <= byte_data;
        11'd29: source_address      <= current;
        11'd33: destination_address <= current;
        default: ;
      endcase
      if (index == ports_index) begin
        ports      <= current;
        ports_seen <= 1'b1;
      end
    end
  end

  // OUTCOME
  logic is_ipv4;
  logic has_ports;

  assign is_ipv4   = ethertype == 16'h0800 && version == 4'd4 && header_words >= 4'd5;
  assign has_ports = ports_seen && fragment_offset == '0 && (protocol == PROTO_TCP || protocol == PROTO_UDP);

  always_ff @(posedge rx_clk or negedge rx_device_rst_n) begin
    if (!rx_device_rst_n) begin
      good_ipv4        <= 1'b0;
      drop_rx_error    <= 1'b0;
      drop_runt        <= 1'b0;
      drop_oversize    <= 1'b0;
      drop_bad_fcs     <= 1'b0;
      drop_non_ipv4    <= 1'b0;
      source_port      <= '0;
      destination_port <= '0;
      traffic_class    <= '0;
      length           <= '0;
    end else begin
      drop_rx_error <= frame_end && frame_error;
      drop_runt     <= frame_end && !frame_error && frame_length < 11'(MIN_FRAME);
      drop_oversize <= frame_end && !frame_error && frame_length > 11'(MAX_FRAME);
      drop_bad_fcs  <= frame_end && !frame_error && frame_length >= 11'(MIN_FRAME)
                       && frame_length <= 11'(MAX_FRAME) && !fcs_good;
      drop_non_ipv4 <= frame_end && !frame_error && frame_length >= 11'(MIN_FRAME)
                       && frame_length <= 11'(MAX_FRAME) && fcs_good && !is_ipv4;
      good_ipv4     <= frame_end && !frame_error && frame_length >= 11'(MIN_FRAME)
                       && frame_length <= 11'(MAX_FRAME) && fcs_good && is_ipv4;

      if (frame_end) begin
        source_port      <= has_ports ? ports[31:16] : 16'd0;
        destination_port <= has_ports ? ports[15:0] : 16'd0;
        length           <= frame_length;
        case (protocol)
          PROTO_TCP:  traffic_class <= 2'd0;
          PROTO_UDP:  traffic_class <= 2'd1;
          PROTO_ICMP: traffic_class <= 2'd2;
          default:    traffic_class <= 2'd3;
        endcase
      end
    end
  end

endmodule
