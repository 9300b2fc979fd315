// FT232H 245 synchronous FIFO pins to a receive and a transmit byte stream.
module host_ft245 #(
  parameter int BURST_LIMIT = 64     // bytes before the bus turns round for a waiting direction
) (
  input  logic       clk_usb,
  input  logic       usb_rst_n,

  // pins
  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic       usb_data_oe,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // received bytes
  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,

  // bytes to send, tx_flush marks the last byte of a frame
  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_flush
);

  typedef enum logic [2:0] {BUS_IDLE, BUS_READ_OPEN, BUS_READ, BUS_WRITE} bus_state_t;

  bus_state_t state;
  logic [7:0] burst_count;

  // RECEIVE SKID BUFFER
  // RD# is a registered output, so one more byte can arrive after the edge
  // that decides to stop. The buffer keeps a free entry for it.
  localparam int SKID_DEPTH = 4;

  logic [7:0] skid [SKID_DEPTH];
  logic [1:0] skid_write;
  logic [1:0] skid_read;
  logic [2:0] skid_count;
  logic [2:0] skid_count_next;
  logic       rx_take;
  logic       rx_pop;

  assign rx_take  = !usb_rd_n && !usb_rxf_n;
  assign rx_pop   = rx_valid && rx_ready;
  assign rx_valid = skid_count != 3'd0;
  assign rx_data  = skid[skid_read];
  assign skid_count_next = skid_count + {2'd0, rx_take} - {2'd0, rx_pop};

  always_ff @(posedge clk_usb or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
    end else begin
      if (rx_take)
        skid_write <= skid_write + 1'b1;
      if (rx_pop)
        skid_read <= skid_read + 1'b1;
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk_usb) begin
    if (rx_take)
      skid[skid_write] <= usb_data_in;
  end

  // TRANSMIT HOLDING REGISTER
  logic tx_loaded;
  logic tx_sent;
  logic tx_load;
  logic flush_pending;

  assign tx_sent  = !usb_wr_n && !usb_txe_n;
  assign tx_ready = (state == BUS_WRITE) && (!tx_loaded || tx_sent);
  assign tx_load  = tx_valid && tx_ready;

  always_ff @(posedge clk_usb or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      tx_loaded     <= 1'b0;
      usb_data_out  <= '0;
      flush_pending <= 1'b0;
      usb_siwu_n    <= 1'b1;
    end else begin
      if (tx_load) begin
        tx_loaded    <= 1'b1;
        usb_data_out <= tx_data;
      end else if (tx_sent) begin
        tx_loaded <= 1'b0;
      end

      // send-immediate once a frame has left and nothing follows
      usb_siwu_n <= 1'b1;
      if (tx_load && tx_flush)
        flush_pending <= 1'b1;
      else if (flush_pending && tx_valid)
        flush_pending <= 1'b0;
      else if (flush_pending && !tx_loaded && state == BUS_IDLE) begin
        flush_pending <= 1'b0;
        usb_siwu_n    <= 1'b0;
      end
    end
  end

  // DIRECTION CONTROL
  logic read_possible;
  logic write_possible;
  logic tx_pending_next;

  assign read_possible   = !usb_rxf_n && skid_count_next < 3'(SKID_DEPTH);
  assign tx_pending_next = (tx_loaded && !tx_sent) || tx_load || tx_valid;
  assign write_possible  = !usb_txe_n && tx_pending_next;

  always_ff @(posedge clk_usb or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      state       <= BUS_IDLE;
      usb_oe_n    <= 1'b1;
      usb_rd_n    <= 1'b1;
      usb_wr_n    <= 1'b1;
      usb_data_oe <= 1'b0;
      burst_count <= '0;
    end else begin
      case (state)
        // The bus has been released for at least this cycle.
        BUS_IDLE: begin
          burst_count <= '0;
          if (write_possible) begin
            state       <= BUS_WRITE;
            usb_data_oe <= 1'b1;
          end else if (read_possible) begin
            state    <= BUS_READ_OPEN;
            usb_oe_n <= 1'b0;
          end
        end

        // OE# leads RD# by one clock
        BUS_READ_OPEN: begin
          if (read_possible) begin
            state    <= BUS_READ;
            usb_rd_n <= 1'b0;
          end else begin
            state    <= BUS_IDLE;
            usb_oe_n <= 1'b1;
          end
        end

        BUS_READ: begin
          if (rx_take)
            burst_count <= burst_count + 1'b1;
          if (!read_possible || (write_possible && burst_count >= 8'(BURST_LIMIT))) begin
            state    <= BUS_IDLE;
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
          end
        end

        BUS_WRITE: begin
          if (tx_sent)
            burst_count <= burst_count + 1'b1;
          if (!tx_pending_next || (read_possible && (usb_txe_n || burst_count >= 8'(BURST_LIMIT)))) begin
            state       <= BUS_IDLE;
            usb_wr_n    <= 1'b1;
            usb_data_oe <= 1'b0;
          end else begin
            // WR# goes low only after TXE# was seen low, and is held while a byte waits.
            usb_wr_n <= usb_txe_n || !((tx_loaded && !tx_sent) || tx_load);
          end
        end

        default: state <= BUS_IDLE;
      endcase
    end
  end

endmodule
