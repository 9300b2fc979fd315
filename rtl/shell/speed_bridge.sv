// Carries frame descriptors from the receive clock to the engine and turns each into three calls.
module speed_bridge import engine_pkg::*; #(
  parameter int PORT = 0
) (
  // receive side
  input  logic        rx_clk,
  input  logic        rx_bridge_rst_n,   // device reset only
  input  logic        frame_good,
  input  logic [31:0] source_address,
  input  logic [31:0] destination_address,
  input  logic [15:0] source_port,
  input  logic [15:0] destination_port,
  input  logic [7:0]  protocol,
  input  logic [8:0]  identification,
  input  logic [1:0]  traffic_class,
  input  logic [10:0] frame_length,
  output logic        frame_written,
  output logic        frame_dropped,
  // engine side
  input  logic        clk_eng,
  input  logic        eng_rst_n,
  input  logic        eng_bridge_rst_n,  // device reset only
  input  logic [3:0]  flow_map,
  input  logic [3:0]  counter_map,
  input  logic [3:0]  lpm_map,
  input  logic        number_from_identification,
  input  logic        clock_returned,    // receive clock flag cleared after a loss
  output logic        req_valid,
  input  logic        req_ready,
  output call_t       req_call,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [2:0]  rsp_status,
  input  logic [63:0] rsp_value,
  output logic        call_issued,
  output logic        trace_valid,
  output logic [95:0] trace_record
);

  localparam logic [1:0] CALL_FLOW    = 2'd0;
  localparam logic [1:0] CALL_COUNTER = 2'd1;
  localparam logic [1:0] CALL_LPM     = 2'd2;
  localparam logic [1:0] CALL_MARKER  = 2'd3;
  localparam int         TAG_DEPTH    = 8;

  typedef struct packed {
    logic [8:0]  identification;
    logic [8:0]  sequence_number;
    logic [10:0] length;
    logic [1:0]  traffic_class;
    logic [7:0]  protocol;
    logic [15:0] destination_port;
    logic [15:0] source_port;
    logic [31:0] destination_address;
    logic [31:0] source_address;
  } descriptor_t;

  function automatic logic [31:0] octets_first_low(input logic [31:0] address);
    octets_first_low = {address[7:0], address[15:8], address[23:16], address[31:24]};
  endfunction

  // DESCRIPTOR WRITE
  // The bridge write side sits on the device reset, so a clock-loss reset of
  // the receive logic never moves its Gray pointer. Only complete frames that
  // passed the FCS check reach this point.
  descriptor_t write_descriptor;
  descriptor_t head;
  logic        write_ready;
  logic        head_valid;
  logic        head_pop;
  logic [8:0]  frame_sequence;

  assign write_descriptor = {identification, frame_sequence, frame_length, traffic_class, protocol,
                             destination_port, source_port, destination_address, source_address};

  assign frame_written = frame_good && write_ready;
  assign frame_dropped = frame_good && !write_ready;

  always_ff @(posedge rx_clk or negedge rx_bridge_rst_n) begin
    if (!rx_bridge_rst_n)
      frame_sequence <= '0;
    else if (frame_good)
      frame_sequence <= frame_sequence + 1'b1;
  end

  // Block RAM keeps the 32 descriptors out of the LUTs.
  async_fifo #(.WIDTH($bits(descriptor_t)), .DEPTH_LOG2(5), .RAM_STYLE("block")) descriptors (
    .write_clk   (rx_clk),
    .write_rst_n (rx_bridge_rst_n),
    .write_valid (frame_good),
    .write_ready (write_ready),
    .write_data  (write_descriptor),
    .read_clk    (clk_eng),
    .read_rst_n  (eng_bridge_rst_n),
    .read_valid  (head_valid),
    .read_ready  (head_pop),
    .read_data   (head)
  );

  // CALL ISSUE
  // A descriptor leaves the bridge in the cycle its third call is accepted, so
  // an engine reset between the calls makes the frame issue all three again
  // once the banks are cleared. The pop is not registered because a reset in
  // the following cycle would lose it.
  logic [1:0]  call_kind;
  logic [3:0]  tags_held;
  logic        tags_full;
  call_t       next_call;
  logic [3:0]  next_op;
  logic [3:0]  next_map;
  logic [127:0] next_key;
  logic [63:0] next_operand;

  assign tags_full = tags_held == 4'(TAG_DEPTH);

  always_comb begin
    next_key     = '0;
    next_operand = '0;
    case (call_kind)
      CALL_FLOW: begin
        next_op  = OP_LOOKUP;
        next_map = flow_map;
        next_key = {24'd0, head.protocol,
                    head.destination_port[7:0], head.destination_port[15:8],
                    head.source_port[7:0], head.source_port[15:8],
                    octets_first_low(head.destination_address), octets_first_low(head.source_address)};
      end
      CALL_COUNTER: begin
        next_op      = OP_FETCH_ADD;
        next_map     = counter_map;
        next_key     = {96'd0, 32'(4 * PORT) + {30'd0, head.traffic_class}};
        next_operand = {53'd0, head.length};
      end
      default: begin
        next_op  = OP_LPM_LOOKUP;
        next_map = lpm_map;
        next_key = {96'd0, octets_first_low(head.destination_address)};
      end
    endcase
  end

  assign next_call = {next_op, next_map, next_key, next_operand, 64'd0};

  assign call_issued = req_valid && req_ready;
  assign head_pop    = call_issued && call_kind == CALL_LPM;

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      req_valid <= 1'b0;
      req_call  <= '0;
      call_kind <= CALL_FLOW;
    end else begin
      if (req_valid) begin
        if (req_ready) begin
          req_valid <= 1'b0;
          call_kind <= call_kind == CALL_LPM ? CALL_FLOW : call_kind + 1'b1;
        end
      end else if (head_valid && !(call_kind == CALL_FLOW && tags_full)) begin
        req_valid <= 1'b1;
        req_call  <= next_call;
      end
    end
  end

  // FRAME TAGS
  // Results return in issue order, three per frame, so a short queue of
  // frame numbers pairs each result with its frame. The number source is
  // read once, when the flow lookup is accepted.
  logic [TAG_DEPTH-1:0][8:0] tag_number;
  logic [2:0]                tag_write;
  logic [2:0]                tag_read;
  logic [1:0]                result_kind;
  logic                      tag_push;
  logic                      tag_pop;

  assign tag_push = call_issued && call_kind == CALL_FLOW;
  assign tag_pop  = rsp_valid && rsp_ready && result_kind == CALL_LPM;

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      tag_number  <= '0;
      tag_write   <= '0;
      tag_read    <= '0;
      tags_held   <= '0;
      result_kind <= CALL_FLOW;
    end else begin
      if (tag_push) begin
        tag_number[tag_write] <= number_from_identification ? head.identification : head.sequence_number;
        tag_write             <= tag_write + 1'b1;
      end
      if (tag_pop)
        tag_read <= tag_read + 1'b1;
      tags_held <= tags_held + {3'd0, tag_push} - {3'd0, tag_pop};
      if (rsp_valid && rsp_ready)
        result_kind <= result_kind == CALL_LPM ? CALL_FLOW : result_kind + 1'b1;
    end
  end

  // CLOCK-LOSS MARKER
  // The request waits on the device reset and is dropped only once the
  // marker has been seen on the output, because an engine reset that falls
  // just after the loading edge clears the trace register.
  logic marker_due;
  logic marker_wanted;
  logic marker_leaving;
  logic marker_load;

  assign marker_wanted  = (marker_due || clock_returned) && !marker_leaving;
  assign marker_leaving = trace_valid && trace_record[68:67] == CALL_MARKER;
  assign marker_load    = marker_wanted && rsp_ready && !rsp_valid;

  always_ff @(posedge clk_eng or negedge eng_bridge_rst_n) begin
    if (!eng_bridge_rst_n)
      marker_due <= 1'b0;
    else if (clock_returned)
      marker_due <= 1'b1;
    else if (marker_leaving)
      marker_due <= 1'b0;
  end

  // TRACE RECORDS
  // A marker takes only a cycle in which no result record leaves, and it is
  // stamped with the cycle in which it leaves, one after the loading edge.
  // The record is closed with the engine reset itself, so in the cycle that
  // the reset falls neither the trace store nor the marker flag sees it leave.
  logic [15:0] cycle_stamp;
  logic        trace_loaded;

  assign trace_valid = trace_loaded && eng_rst_n;

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      rsp_ready    <= 1'b0;
      cycle_stamp  <= '0;
      trace_loaded <= 1'b0;
      trace_record <= '0;
    end else begin
      rsp_ready   <= 1'b1;
      cycle_stamp <= cycle_stamp + 1'b1;
      trace_loaded <= (rsp_valid && rsp_ready) || marker_load;
      if (rsp_valid && rsp_ready)
        trace_record <= {cycle_stamp, tag_number[tag_read], 2'(PORT), result_kind, rsp_status, rsp_value};
      else if (marker_load)
        trace_record <= {cycle_stamp + 1'b1, 9'd0, 2'(PORT), CALL_MARKER, 3'b100, 64'd0};
    end
  end

endmodule
