// Engine-side command parser and executor with the register bus master and decoder.
module host_command import engine_pkg::*; import host_pkg::*; #(
  parameter int BUS_TIMEOUT_LOG2 = 12,
  parameter int RESULT_TIMEOUT_LOG2 = 16,
  parameter int ORDER_DEPTH_LOG2 = 4      // host calls in flight
) (
  input  logic        clk_eng,
  input  logic        eng_rst_n,

  // command symbols
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [8:0]  command_data,

  // response symbols
  output logic        response_valid,
  input  logic        response_ready,
  output logic [8:0]  response_data,

  // register bus
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        engine_sel,
  input  logic        engine_ack,
  input  logic [31:0] engine_rdata,
  input  logic        engine_phase,
  output logic [11:0] sequencer_sel,
  input  logic [11:0] sequencer_ack,
  input  logic [11:0][31:0] sequencer_rdata,
  output logic [3:0]  packet_sel,
  input  logic [3:0]  packet_ack,
  input  logic [3:0][31:0] packet_rdata,
  output logic        trace_sel,
  input  logic        trace_ack,
  input  logic [31:0] trace_rdata,
  output logic        status_sel,
  input  logic        status_ack,
  input  logic [31:0] status_rdata,

  // host calls, to the one host-mode port
  output logic        host_call_valid,
  input  logic        host_call_ready,
  output call_t       host_call,
  input  logic        host_result_valid,
  output logic        host_result_ready,
  input  logic [2:0]  host_result_status,
  input  logic [63:0] host_result_value
);

  localparam logic [7:0] HOST_PORT = 8'd4;   // request port of sequencer 0

  localparam int PAYLOAD_BYTES = LEN_HOST_CALL;

  typedef enum logic [2:0] {
    PARSE_HUNT, PARSE_HEADER, PARSE_PAYLOAD, PARSE_CHECK, PARSE_EXECUTE, PARSE_BUS, PARSE_CALL, PARSE_RESPOND
  } parse_state_t;

  parse_state_t state;
  logic [1:0]   header_index;
  logic [7:0]   code;
  logic [7:0]   tag;
  logic [7:0]   length_low;
  logic [15:0]  length;
  logic [5:0]   payload_count;
  logic [7:0]   crc;
  logic [8*PAYLOAD_BYTES-1:0] payload;   // last byte received sits at the top
  logic         symbol_start;
  logic [7:0]   symbol;

  assign symbol_start = command_data[8];
  assign symbol       = command_data[7:0];

  // PAYLOAD FIELDS
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [15:0] short_argument;   // register read address or trace word count
  logic [7:0]  call_port;

  assign write_address  = payload[8*28 +: 16];
  assign write_data     = payload[8*30 +: 32];
  assign short_argument = payload[8*32 +: 16];
  assign call_port      = payload[7:0];

  assign host_call.op      = payload[11:8];
  assign host_call.map     = payload[15:12];
  assign host_call.key     = payload[16 +: 128];
  assign host_call.operand = payload[144 +: 64];
  assign host_call.compare = payload[208 +: 64];

  function automatic logic [15:0] expected_length(input logic [7:0] command);
    case (command)
      CMD_ECHO:       expected_length = 16'(LEN_ECHO);
      CMD_REG_WRITE:  expected_length = 16'(LEN_REG_WRITE);
      CMD_REG_READ:   expected_length = 16'(LEN_REG_READ);
      CMD_HOST_CALL:  expected_length = 16'(LEN_HOST_CALL);
      CMD_TRACE_READ: expected_length = 16'(LEN_TRACE_READ);
      default:        expected_length = 16'd0;
    endcase
  endfunction

  // CALL ORDER QUEUE
  // The port answers in issue order, so the queue only keeps the tag of
  // each call in flight.
  localparam int ORDER_DEPTH = 1 << ORDER_DEPTH_LOG2;

  logic [7:0]  order_tag [ORDER_DEPTH];
  logic [ORDER_DEPTH_LOG2:0] order_write;
  logic [ORDER_DEPTH_LOG2:0] order_read;
  logic        order_empty;
  logic        order_full;
  logic        order_push;
  logic        order_pop;
  logic [7:0]  head_tag;
  logic        head_valid;
  logic        late;          // the port still owes the result of a timed-out call
  logic        late_take;

  assign order_push  = state == PARSE_CALL && host_call_valid && host_call_ready;
  assign order_empty = order_write == order_read;
  assign order_full  = order_write == {~order_read[ORDER_DEPTH_LOG2], order_read[ORDER_DEPTH_LOG2-1:0]};
  assign head_tag    = order_tag[order_read[ORDER_DEPTH_LOG2-1:0]];
  assign head_valid  = !order_empty && host_result_valid && !late;

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      order_write <= '0;
      order_read  <= '0;
    end else begin
      if (order_push)
        order_write <= order_write + 1'b1;
      if (order_pop)
        order_read <= order_read + 1'b1;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (order_push)
      order_tag[order_write[ORDER_DEPTH_LOG2-1:0]] <= tag;
  end

  // RESPONSE WRITER
  logic        writer_busy;
  logic [3:0]  writer_index;
  logic [3:0]  writer_last;
  logic [103:0] writer_bytes;   // {payload, length, tag, code}, sent from the bottom
  logic        writer_load_result;
  logic        writer_load_command;
  logic [7:0]  command_response_code;
  logic [15:0] command_response_length;
  logic [71:0] command_response_payload;

  // A result that never comes, for example because the sequencer left host
  // mode, would block every later command. After the timeout the call is
  // answered with an error and its entry is dropped.
  logic [RESULT_TIMEOUT_LOG2-1:0] result_wait;
  logic        writer_load_timeout;

  assign writer_load_result  = !writer_busy && head_valid;
  assign writer_load_timeout = !writer_busy && !order_empty && !head_valid && &result_wait;
  assign order_pop           = writer_load_result || writer_load_timeout;

  // LATE RESULTS
  // The port answers in issue order, so the results owed for timed-out calls
  // arrive ahead of any later call's result. They are taken and dropped. The
  // port holds at most 16 calls, which bounds the count.
  logic [4:0] late_count;

  assign late      = late_count != 5'd0;
  assign late_take = host_result_valid && late;

  always_ff @(posedge clk_eng)
    if (!eng_rst_n)
      late_count <= '0;
    else
      late_count <= late_count + {4'd0, writer_load_timeout} - {4'd0, late_take};

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n)
      result_wait <= '0;
    else if (order_empty || order_pop)
      result_wait <= '0;
    else if (!head_valid)
      result_wait <= result_wait + 1'b1;
  end
  assign writer_load_command = !writer_busy && order_empty && state == PARSE_RESPOND;

  assign host_result_ready = writer_load_result || late_take;

  assign response_valid = writer_busy;
  assign response_data  = {writer_index == 4'd0, writer_bytes[7:0]};

  // Header and payload shift out a byte a cycle, so no byte select is needed.
  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      writer_busy  <= 1'b0;
      writer_index <= '0;
      writer_last  <= '0;
      writer_bytes <= '0;
    end else if (writer_load_result) begin
      writer_busy  <= 1'b1;
      writer_index <= '0;
      writer_last  <= 4'd12;
      writer_bytes <= {host_result_value, 5'd0, host_result_status, 16'd9, head_tag, CMD_HOST_CALL | RSP_FLAG};
    end else if (writer_load_timeout) begin
      writer_busy  <= 1'b1;
      writer_index <= '0;
      writer_last  <= 4'd5;
      writer_bytes <= {56'd0, ERR_CALL_TIMEOUT, CMD_HOST_CALL, 16'd2, head_tag, RSP_ERROR};
    end else if (writer_load_command) begin
      writer_busy  <= 1'b1;
      writer_index <= '0;
      // a trace read header is followed by readout words from the USB side
      writer_last  <= command_response_code == RSP_TRACE_READ ? 4'd3 : 4'(command_response_length + 16'd3);
      writer_bytes <= {command_response_payload, command_response_length, tag, command_response_code};
    end else if (writer_busy && response_ready) begin
      writer_index <= writer_index + 1'b1;
      writer_bytes <= {8'd0, writer_bytes[103:8]};
      if (writer_index == writer_last)
        writer_busy <= 1'b0;
    end
  end

  // ADDRESS DECODE
  logic        decode_engine;
  logic [11:0] decode_sequencer;
  logic [3:0]  decode_packet;
  logic        decode_trace;
  logic        decode_status;
  logic [15:0] access_address;

  assign access_address = code == CMD_REG_WRITE ? write_address : short_argument;

  always_comb begin
    decode_engine    = access_address[15:10] == 6'd0;
    decode_sequencer = '0;
    if (access_address[15:12] == 4'h1 && access_address[11:8] < 4'd12)
      decode_sequencer[access_address[11:8]] = 1'b1;
    decode_packet = '0;
    if (access_address[15:10] == 6'b0010_00)
      decode_packet[access_address[9:8]] = 1'b1;
    decode_trace  = access_address[15:8] == 8'h30;
    decode_status = access_address[15:8] == 8'h40;
  end

  // ACKNOWLEDGE AND READ DATA
  // Every slave holds its read data at zero outside its acknowledge, so the
  // read data is a plain OR of all slaves and needs no select.
  logic        slave_ack;
  logic [31:0] slave_rdata;
  logic        unmapped;

  always_comb begin
    slave_ack   = (engine_sel && engine_ack && engine_phase) || (trace_sel && trace_ack) ||
                  (status_sel && status_ack) || |(sequencer_sel & sequencer_ack) ||
                  |(packet_sel & packet_ack) || unmapped;
    slave_rdata = engine_rdata | trace_rdata | status_rdata | ({32{unmapped}} & 32'hDEADBEEF);
    for (int i = 0; i < 12; i++)
      slave_rdata = slave_rdata | sequencer_rdata[i];
    for (int p = 0; p < 4; p++)
      slave_rdata = slave_rdata | packet_rdata[p];
  end

  // PARSER AND EXECUTOR
  logic [BUS_TIMEOUT_LOG2-1:0] bus_wait;
  logic [7:0]  error_reason;
  logic        error_pending;
  logic [31:0] read_data;
  logic        pop;

  assign command_ready = pop;

  always_comb begin
    pop = 1'b0;
    case (state)
      PARSE_HUNT:
        pop = command_valid;
      PARSE_HEADER, PARSE_PAYLOAD, PARSE_CHECK:
        // a start symbol here is left for the next frame
        pop = command_valid && !symbol_start;
      default: ;
    endcase
  end

  always_comb begin
    command_response_code    = code | RSP_FLAG;
    command_response_length  = 16'd0;
    command_response_payload = '0;
    if (error_pending) begin
      command_response_code    = RSP_ERROR;
      command_response_length  = 16'd2;
      command_response_payload = {56'd0, error_reason, code};
    end else begin
      case (code)
        CMD_ECHO: begin
          command_response_length  = 16'd4;
          command_response_payload = {40'd0, write_data};
        end
        CMD_REG_READ: begin
          command_response_length  = 16'd4;
          command_response_payload = {40'd0, read_data};
        end
        CMD_TRACE_READ:
          command_response_length = {short_argument[13:0], 2'b00} + 16'd2;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      state           <= PARSE_HUNT;
      header_index    <= '0;
      code            <= '0;
      tag             <= '0;
      length_low      <= '0;
      length          <= '0;
      payload_count   <= '0;
      crc             <= '0;
      payload         <= '0;
      error_reason    <= '0;
      error_pending   <= 1'b0;
      read_data       <= '0;
      bus_req         <= 1'b0;
      bus_write       <= 1'b0;
      bus_addr        <= '0;
      bus_wdata       <= '0;
      engine_sel      <= 1'b0;
      sequencer_sel   <= '0;
      packet_sel      <= '0;
      trace_sel       <= 1'b0;
      status_sel      <= 1'b0;
      unmapped        <= 1'b0;
      bus_wait        <= '0;
      host_call_valid <= 1'b0;
    end else begin
      case (state)
        PARSE_HUNT:
          if (command_valid && symbol_start) begin
            state         <= PARSE_HEADER;
            code          <= symbol;
            tag           <= 8'd0;
            header_index  <= 2'd1;
            crc           <= crc8_step(8'd0, symbol);
            error_pending <= 1'b0;
          end

        PARSE_HEADER:
          if (command_valid && symbol_start) begin
            state         <= PARSE_RESPOND;
            error_pending <= 1'b1;
            error_reason  <= ERR_TRUNCATED;
          end else if (command_valid) begin
            crc          <= crc8_step(crc, symbol);
            header_index <= header_index + 1'b1;
            if (header_index == 2'd1)
              tag <= symbol;
            if (header_index == 2'd2)
              length_low <= symbol;
            if (header_index == 2'd3) begin
              length        <= {symbol, length_low};
              payload_count <= '0;
              if (expected_length(code) == 16'd0) begin
                state         <= PARSE_RESPOND;
                error_pending <= 1'b1;
                error_reason  <= ERR_UNKNOWN_CODE;
              end else if (expected_length(code) != {symbol, length_low}) begin
                state         <= PARSE_RESPOND;
                error_pending <= 1'b1;
                error_reason  <= ERR_BAD_LENGTH;
              end else begin
                state <= PARSE_PAYLOAD;
              end
            end
          end

        PARSE_PAYLOAD:
          if (command_valid && symbol_start) begin
            state         <= PARSE_RESPOND;
            error_pending <= 1'b1;
            error_reason  <= ERR_TRUNCATED;
          end else if (command_valid) begin
            crc           <= crc8_step(crc, symbol);
            payload       <= {symbol, payload[8*PAYLOAD_BYTES-1:8]};
            payload_count <= payload_count + 1'b1;
            if (16'(payload_count) == length - 16'd1)
              state <= PARSE_CHECK;
          end

        PARSE_CHECK:
          if (command_valid && symbol_start) begin
            state         <= PARSE_RESPOND;
            error_pending <= 1'b1;
            error_reason  <= ERR_TRUNCATED;
          end else if (command_valid) begin
            if (symbol != crc) begin
              state         <= PARSE_RESPOND;
              error_pending <= 1'b1;
              error_reason  <= ERR_BAD_CHECK;
            end else begin
              state <= PARSE_EXECUTE;
            end
          end

        PARSE_EXECUTE:
          case (code)
            CMD_REG_WRITE, CMD_REG_READ:
              if (access_address[1:0] != 2'b00) begin
                state         <= PARSE_RESPOND;
                error_pending <= 1'b1;
                error_reason  <= ERR_BAD_ARGUMENT;
              end else if (order_empty) begin
                // Register accesses wait for every call in flight, so responses keep command order.
                state         <= PARSE_BUS;
                bus_req       <= 1'b1;
                bus_write     <= code == CMD_REG_WRITE;
                bus_addr      <= access_address;
                bus_wdata     <= write_data;
                engine_sel    <= decode_engine;
                sequencer_sel <= decode_sequencer;
                packet_sel    <= decode_packet;
                trace_sel     <= decode_trace;
                status_sel    <= decode_status;
                unmapped      <= !(decode_engine || |decode_sequencer || |decode_packet || decode_trace || decode_status);
                bus_wait      <= '0;
              end

            CMD_HOST_CALL:
              if (call_port != HOST_PORT) begin
                state         <= PARSE_RESPOND;
                error_pending <= 1'b1;
                error_reason  <= ERR_BAD_ARGUMENT;
              end else if (!order_full) begin
                state    <= PARSE_CALL;
                bus_wait <= '0;
                host_call_valid <= 1'b1;
              end

            CMD_TRACE_READ:
              if (short_argument == 16'd0 || short_argument > 16'(MAX_TRACE_WORDS)) begin
                state         <= PARSE_RESPOND;
                error_pending <= 1'b1;
                error_reason  <= ERR_BAD_ARGUMENT;
              end else begin
                state <= PARSE_RESPOND;
              end

            default:
              state <= PARSE_RESPOND;
          endcase

        PARSE_BUS: begin
          bus_wait <= bus_wait + 1'b1;
          if (slave_ack || &bus_wait) begin
            state         <= PARSE_RESPOND;
            read_data     <= slave_rdata;
            error_pending <= !slave_ack;
            error_reason  <= ERR_BUS_TIMEOUT;
            bus_req       <= 1'b0;
            engine_sel    <= 1'b0;
            sequencer_sel <= '0;
            packet_sel    <= '0;
            trace_sel     <= 1'b0;
            status_sel    <= 1'b0;
            unmapped      <= 1'b0;
          end
        end

        PARSE_CALL: begin
          bus_wait <= bus_wait + 1'b1;
          if (host_call_valid && host_call_ready) begin
            host_call_valid <= 1'b0;
            state           <= PARSE_HUNT;
          end else if (&bus_wait) begin
            // a port outside host mode never takes the call
            host_call_valid <= 1'b0;
            state           <= PARSE_RESPOND;
            error_pending   <= 1'b1;
            error_reason    <= ERR_CALL_TIMEOUT;
          end
        end

        PARSE_RESPOND:
          if (writer_load_command)
            state <= PARSE_HUNT;

        default: state <= PARSE_HUNT;
      endcase
    end
  end

endmodule
