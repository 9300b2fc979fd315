// USB-side framing of commands and responses.
module host_usb_framer import host_pkg::*; #(
  parameter int READOUT_TIMEOUT_LOG2 = 16   // cycles without a readout word before padding starts
) (
  input  logic       clk_usb,
  input  logic       usb_rst_n,
  input  logic       eng_rst_n,             // only to see a reset of the engine side

  // bytes from the FT232H
  input  logic       rx_valid,
  output logic       rx_ready,
  input  logic [7:0] rx_data,

  // command symbols {first byte of frame, byte} to the engine side
  output logic       command_valid,
  input  logic       command_ready,
  output logic [8:0] command_data,

  // response symbols from the engine side
  input  logic       response_valid,
  output logic       response_ready,
  input  logic [8:0] response_data,

  // trace readout words
  input  logic        readout_valid,
  output logic        readout_ready,
  input  logic [31:0] readout_data,

  // bytes to the FT232H
  output logic       tx_valid,
  input  logic       tx_ready,
  output logic [7:0] tx_data,
  output logic       tx_flush
);

  // RECEIVE: HUNT FOR FRAMES
  typedef enum logic [1:0] {RX_HUNT, RX_HEADER, RX_BODY} rx_state_t;

  rx_state_t   rx_state;
  logic [1:0]  rx_index;
  logic [7:0]  rx_length_low;
  logic [6:0]  rx_remaining;     // payload bytes still to pass, at most 64
  logic        rx_forward;

  assign rx_forward    = rx_state != RX_HUNT;
  assign command_valid = rx_valid && rx_forward;
  assign command_data  = {rx_state == RX_HEADER && rx_index == 2'd0, rx_data};
  assign rx_ready      = rx_forward ? command_ready : 1'b1;

  always_ff @(posedge clk_usb) begin
    if (!usb_rst_n) begin
      rx_state      <= RX_HUNT;
      rx_index      <= '0;
      rx_length_low <= '0;
      rx_remaining  <= '0;
    end else if (rx_valid && rx_ready) begin
      case (rx_state)
        RX_HUNT: begin
          rx_index <= '0;
          if (rx_data == SYNC_COMMAND)
            rx_state <= RX_HEADER;
        end

        RX_HEADER: begin
          rx_index <= rx_index + 1'b1;
          if (rx_index == 2'd2)
            rx_length_low <= rx_data;
          if (rx_index == 2'd3) begin
            // An oversized frame passes only its header, which the engine side rejects.
            if ({rx_data, rx_length_low} > 16'(MAX_PAYLOAD))
              rx_state <= RX_HUNT;
            else begin
              rx_state     <= RX_BODY;
              rx_remaining <= 7'({rx_data, rx_length_low});
            end
          end
        end

        RX_BODY: begin
          rx_remaining <= rx_remaining - 1'b1;
          if (rx_remaining == '0)
            rx_state <= RX_HUNT;
        end

        default: rx_state <= RX_HUNT;
      endcase
    end
  end

  // TRANSMIT: BUILD RESPONSE FRAMES
  typedef enum logic [2:0] {TX_IDLE, TX_SYNC, TX_HEADER, TX_PAYLOAD, TX_READOUT, TX_TRAILER, TX_CHECK} tx_state_t;

  tx_state_t   tx_state;
  logic [1:0]  tx_index;
  logic [7:0]  tx_code;
  logic [7:0]  tx_length_low;
  logic [15:0] tx_remaining;     // payload bytes, or readout words
  logic [15:0] tx_words_valid;
  logic [7:0]  tx_crc;
  logic        tx_cut;           // the engine side reset under this frame
  logic        out_free;
  logic        emit;
  logic [7:0]  emit_byte;
  logic        symbol_start;
  logic        symbol_valid;

  // readout word register
  logic [31:0]                     readout_word;
  logic                            readout_held;
  logic                            readout_timed_out;
  logic [READOUT_TIMEOUT_LOG2-1:0] readout_wait;

  // A reset of the engine side cuts the frame being sent, because the rest
  // of it is discarded with the response FIFO.
  logic engine_in_reset, engine_running;

  sync_bit #(.RESET_VALUE(1'b1)) cdc_engine_reset (.clk(clk_usb), .rst_n(usb_rst_n), .d(eng_rst_n), .q(engine_running));

  assign engine_in_reset = !engine_running;

  assign out_free     = !tx_valid || tx_ready;
  assign symbol_start = response_data[8];
  assign symbol_valid = response_valid && !tx_cut && !(symbol_start && tx_state != TX_IDLE && !(tx_state == TX_HEADER && tx_index == 2'd0));

  always_comb begin
    emit           = 1'b0;
    emit_byte      = 8'd0;
    response_ready = 1'b0;
    readout_ready  = 1'b0;

    case (tx_state)
      TX_IDLE:
        response_ready = response_valid && !symbol_start;

      TX_SYNC: begin
        emit      = out_free;
        emit_byte = SYNC_RESPONSE;
      end

      TX_HEADER, TX_PAYLOAD: begin
        // A start symbol inside a frame means the frame was cut, so pad with zeros.
        if (out_free && (symbol_valid || tx_cut || (response_valid && symbol_start))) begin
          emit           = 1'b1;
          emit_byte      = symbol_valid ? response_data[7:0] : 8'd0;
          response_ready = symbol_valid;
        end
      end

      TX_READOUT: begin
        readout_ready = !readout_held && !readout_timed_out;
        if (out_free && (readout_held || readout_timed_out)) begin
          emit      = 1'b1;
          emit_byte = readout_timed_out && !readout_held ? 8'd0 : readout_word[8*tx_index +: 8];
        end
      end

      TX_TRAILER: begin
        emit      = out_free;
        emit_byte = tx_index[0] ? tx_words_valid[15:8] : tx_words_valid[7:0];
      end

      TX_CHECK: begin
        emit      = out_free;
        emit_byte = tx_cut ? ~tx_crc : tx_crc;
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk_usb) begin
    if (!usb_rst_n) begin
      tx_valid          <= 1'b0;
      tx_data           <= '0;
      tx_flush          <= 1'b0;
      tx_state          <= TX_IDLE;
      tx_index          <= '0;
      tx_code           <= '0;
      tx_length_low     <= '0;
      tx_remaining      <= '0;
      tx_words_valid    <= '0;
      tx_crc            <= '0;
      tx_cut            <= 1'b0;
      readout_word      <= '0;
      readout_held      <= 1'b0;
      readout_timed_out <= 1'b0;
      readout_wait      <= '0;
    end else begin
      // output register
      if (emit) begin
        tx_valid <= 1'b1;
        tx_data  <= emit_byte;
        tx_flush <= tx_state == TX_CHECK;
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end

      if (emit && tx_state != TX_SYNC && tx_state != TX_CHECK)
        tx_crc <= crc8_step(tx_crc, emit_byte);

      // readout word fetch
      if (readout_valid && readout_ready) begin
        readout_word <= readout_data;
        readout_held <= 1'b1;
        readout_wait <= '0;
      end else if (tx_state == TX_READOUT && !readout_held && !readout_timed_out) begin
        readout_wait <= readout_wait + 1'b1;
        if (&readout_wait)
          readout_timed_out <= 1'b1;
      end

      case (tx_state)
        TX_IDLE: begin
          tx_cut            <= 1'b0;
          tx_index          <= '0;
          readout_timed_out <= 1'b0;
          readout_wait      <= '0;
          if (response_valid && symbol_start)
            tx_state <= TX_SYNC;
        end

        TX_SYNC:
          if (emit) begin
            tx_state <= TX_HEADER;
            tx_crc   <= '0;
          end

        TX_HEADER:
          if (engine_in_reset && !emit) begin
            tx_cut <= 1'b1;
          end else if (emit) begin
            if (!symbol_valid)
              tx_cut <= 1'b1;
            tx_index <= tx_index + 1'b1;
            if (tx_index == 2'd0)
              tx_code <= emit_byte;
            if (tx_index == 2'd2)
              tx_length_low <= emit_byte;
            if (tx_index == 2'd3) begin
              if (tx_code == RSP_TRACE_READ && symbol_valid && !tx_cut) begin
                tx_state       <= TX_READOUT;
                tx_remaining   <= 16'(({emit_byte, tx_length_low} - 16'd2) >> 2);
                tx_words_valid <= '0;
              end else begin
                if ({emit_byte, tx_length_low} == 16'd0)
                  tx_state <= TX_CHECK;
                else
                  tx_state <= TX_PAYLOAD;
                tx_remaining <= {emit_byte, tx_length_low};
              end
            end
          end

        TX_PAYLOAD:
          if (engine_in_reset && !emit) begin
            tx_cut <= 1'b1;
          end else if (emit) begin
            if (!symbol_valid)
              tx_cut <= 1'b1;
            tx_remaining <= tx_remaining - 1'b1;
            if (tx_remaining == 16'd1)
              tx_state <= TX_CHECK;
          end

        TX_READOUT:
          if (emit) begin
            tx_index <= tx_index + 1'b1;
            if (tx_index == 2'd3) begin
              if (readout_held)
                tx_words_valid <= tx_words_valid + 1'b1;
              readout_held <= 1'b0;
              tx_remaining <= tx_remaining - 1'b1;
              if (tx_remaining == 16'd1)
                tx_state <= TX_TRAILER;
            end
          end

        TX_TRAILER:
          if (emit) begin
            tx_index <= tx_index + 1'b1;
            if (tx_index[0])
              tx_state <= TX_CHECK;
          end

        TX_CHECK:
          if (emit)
            tx_state <= TX_IDLE;

        default: tx_state <= TX_IDLE;
      endcase
    end
  end

endmodule
