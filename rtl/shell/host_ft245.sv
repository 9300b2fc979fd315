// FT232H 245 synchronous FIFO pins to a receive and a transmit byte stream.
module host_ft245 #(
  parameter int BURST_LIMIT = 64     // bytes before the bus turns round for a waiting direction
) (
  input  logic       clk_usb,
  input  logic       usb_rst_n,

  // pins, each with its own flop in the I/O cell
  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic [7:0] usb_data_hiz,   // high releases the pin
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

  typedef enum logic [1:0] {BUS_IDLE, BUS_READ_OPEN, BUS_READ, BUS_WRITE} bus_state_t;

  // PAD REGISTERS
  // The flags and the data arrive a cycle late, so the logic below works on
  // what the chip showed at the previous edge, and the strobes it drove then
  // are kept beside them (rd_seen, wr_seen).
  logic       pad_reset;
  logic [7:0] data_q;
  logic       rxf_q;
  logic       txe_q;
  logic [7:0] data_d;
  logic       hiz_d;
  logic       rd_d;
  logic       wr_d;
  logic       oe_d;
  logic       siwu_d;

  assign pad_reset = !usb_rst_n;

`ifdef FPGA_MACROS

  // Instantiated so that nextpnr packs each flop into the pin's IOLOGIC. The
  // flops of one pin share its set and reset, so every one of them takes
  // pad_reset. The strobes and the bus release come up high.
  IFS1P3JX rxf_reg  (.SCLK(clk_usb), .SP(1'b1), .PD(pad_reset), .D(usb_rxf_n), .Q(rxf_q));
  IFS1P3JX txe_reg  (.SCLK(clk_usb), .SP(1'b1), .PD(pad_reset), .D(usb_txe_n), .Q(txe_q));
  OFS1P3JX rd_reg   (.SCLK(clk_usb), .SP(1'b1), .PD(pad_reset), .D(rd_d), .Q(usb_rd_n));
  OFS1P3JX wr_reg   (.SCLK(clk_usb), .SP(1'b1), .PD(pad_reset), .D(wr_d), .Q(usb_wr_n));
  OFS1P3JX oe_reg   (.SCLK(clk_usb), .SP(1'b1), .PD(pad_reset), .D(oe_d), .Q(usb_oe_n));
  OFS1P3JX siwu_reg (.SCLK(clk_usb), .SP(1'b1), .PD(pad_reset), .D(siwu_d), .Q(usb_siwu_n));

  for (genvar i = 0; i < 8; i++) begin : data_pad
    IFS1P3IX in_reg  (.SCLK(clk_usb), .SP(1'b1), .CD(pad_reset), .D(usb_data_in[i]), .Q(data_q[i]));
    OFS1P3IX out_reg (.SCLK(clk_usb), .SP(1'b1), .CD(pad_reset), .D(data_d[i]), .Q(usb_data_out[i]));
    OFS1P3JX hiz_reg (.SCLK(clk_usb), .SP(1'b1), .PD(pad_reset), .D(hiz_d), .Q(usb_data_hiz[i]));
  end

`else

  // The I/O cell flops come out of configuration at their reset values, and
  // take a reset only at a clock edge.
  initial begin
    rxf_q        = 1'b1;
    txe_q        = 1'b1;
    data_q       = '0;
    usb_rd_n     = 1'b1;
    usb_wr_n     = 1'b1;
    usb_oe_n     = 1'b1;
    usb_siwu_n   = 1'b1;
    usb_data_out = '0;
    usb_data_hiz = '1;
  end

  always_ff @(posedge clk_usb)
    if (pad_reset) begin
      rxf_q        <= 1'b1;
      txe_q        <= 1'b1;
      data_q       <= '0;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_oe_n     <= 1'b1;
      usb_siwu_n   <= 1'b1;
      usb_data_out <= '0;
      usb_data_hiz <= '1;
    end else begin
      rxf_q        <= usb_rxf_n;
      txe_q        <= usb_txe_n;
      data_q       <= usb_data_in;
      usb_rd_n     <= rd_d;
      usb_wr_n     <= wr_d;
      usb_oe_n     <= oe_d;
      usb_siwu_n   <= siwu_d;
      usb_data_out <= data_d;
      usb_data_hiz <= {8{hiz_d}};
    end

`endif

  // FABRIC COPIES OF THE STROBES
  bus_state_t state;
  logic [7:0] burst_count;
  logic       rd_n;          // as on the pin now
  logic       wr_n;
  logic       oe_n;
  logic       hiz;
  logic       rd_seen;       // as on the pin at the edge of rxf_q and data_q
  logic       wr_seen;       // as on the pin at the edge of txe_q

  // RECEIVE SKID BUFFER
  // RD# for the next edge is decided before the byte of the coming edge is
  // known, so two free entries are needed to keep RD# low.
  localparam int SKID_DEPTH = 4;

  logic [7:0] skid [SKID_DEPTH];
  logic [1:0] skid_write;
  logic [1:0] skid_read;
  logic [2:0] skid_count;
  logic [2:0] skid_count_next;
  logic       rx_take;
  logic       rx_pop;

  assign rx_take  = !rd_seen && !rxf_q;
  assign rx_pop   = rx_valid && rx_ready;
  assign rx_valid = skid_count != 3'd0;
  assign rx_data  = skid[skid_read];
  assign skid_count_next = skid_count + {2'd0, rx_take} - {2'd0, rx_pop};

  always_ff @(posedge clk_usb) begin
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
      skid[skid_write] <= data_q;
  end

  // TRANSMIT REPLAY BUFFER
  // A byte stays here from the handshake until an edge with WR# and TXE#
  // low has taken it. A byte offered while TXE# was high is refused, and
  // the offers start again from the oldest byte not taken. A byte taken
  // right after a refused one needs a TXE# pulse of a single edge, which we
  // assume the chip never gives. The frame is then corrupt, and the offers
  // restart from the head so that the pointers stay in order.
  localparam int REPLAY_DEPTH = 4;

  logic [8:0] replay [REPLAY_DEPTH];   // {last byte of a frame, byte}
  logic [2:0] replay_head;             // oldest byte not taken
  logic [2:0] replay_next;             // next byte to offer
  logic [2:0] replay_tail;
  logic [2:0] head_after;
  logic [2:0] offer_from;
  logic       tx_sent;
  logic       tx_refused;
  logic       tx_load;
  logic       offer;
  logic       offer_waiting;

  assign tx_sent       = !wr_seen && !txe_q;
  assign tx_refused    = !wr_seen && txe_q;
  assign tx_ready      = replay_tail - replay_head != 3'(REPLAY_DEPTH);
  assign tx_load       = tx_valid && tx_ready;
  assign head_after    = replay_head + {2'd0, tx_sent};
  assign offer_from    = tx_refused || replay_next == replay_head ? head_after : replay_next;
  assign offer_waiting = offer_from != replay_tail;
  assign offer         = state == BUS_WRITE && !wr_d;

  always_ff @(posedge clk_usb) begin
    if (!usb_rst_n) begin
      replay_head <= '0;
      replay_next <= '0;
      replay_tail <= '0;
    end else begin
      replay_head <= head_after;
      replay_next <= offer ? offer_from + 1'b1 : offer_from;
      if (tx_load)
        replay_tail <= replay_tail + 1'b1;
    end
  end

  always_ff @(posedge clk_usb) begin
    if (tx_load)
      replay[replay_tail[1:0]] <= {tx_flush, tx_data};
  end

  assign data_d = offer ? replay[offer_from[1:0]][7:0] : 8'd0;

  // SEND IMMEDIATE
  // SIWU# is pulsed once a frame's last byte has been taken and nothing follows.
  logic flush_pending;
  logic siwu_pulse;

  assign siwu_pulse = flush_pending && !tx_valid && replay_head == replay_tail && state == BUS_IDLE;
  assign siwu_d     = !siwu_pulse;

  always_ff @(posedge clk_usb) begin
    if (!usb_rst_n)
      flush_pending <= 1'b0;
    else if (tx_load && tx_flush)
      flush_pending <= 1'b1;
    else if (flush_pending && tx_valid)
      flush_pending <= 1'b0;
    else if (siwu_pulse)
      flush_pending <= 1'b0;
  end

  // DIRECTION CONTROL
  logic read_possible;
  logic write_possible;
  logic write_waiting;
  bus_state_t state_d;

  assign read_possible  = !rxf_q && skid_count_next <= 3'(SKID_DEPTH - 2);
  assign write_waiting  = offer_waiting || tx_valid;
  assign write_possible = !txe_q && write_waiting;

  always_comb begin
    state_d = state;
    rd_d    = rd_n;
    oe_d    = oe_n;
    hiz_d   = hiz;
    wr_d    = 1'b1;

    case (state)
      // The bus has been released for at least this cycle.
      BUS_IDLE:
        if (write_possible) begin
          state_d = BUS_WRITE;
          hiz_d   = 1'b0;
        end else if (read_possible) begin
          state_d = BUS_READ_OPEN;
          oe_d    = 1'b0;
        end

      // OE# leads RD# by one clock
      BUS_READ_OPEN:
        if (read_possible) begin
          state_d = BUS_READ;
          rd_d    = 1'b0;
        end else begin
          state_d = BUS_IDLE;
          oe_d    = 1'b1;
        end

      BUS_READ:
        if (!read_possible || (write_possible && burst_count >= 8'(BURST_LIMIT))) begin
          state_d = BUS_IDLE;
          rd_d    = 1'b1;
          oe_d    = 1'b1;
        end

      // A byte is offered only while TXE# was low at the last edge. TXE# that
      // rises stays high for the next edge too, so the byte already on the
      // pins is refused with the one before it and both are offered again.
      BUS_WRITE:
        if (!write_waiting || (read_possible && (txe_q || burst_count >= 8'(BURST_LIMIT)))) begin
          state_d = BUS_IDLE;
          hiz_d   = 1'b1;
        end else begin
          wr_d = txe_q || !offer_waiting;
        end

      default: state_d = BUS_IDLE;
    endcase
  end

  always_ff @(posedge clk_usb) begin
    if (!usb_rst_n) begin
      state       <= BUS_IDLE;
      rd_n        <= 1'b1;
      wr_n        <= 1'b1;
      oe_n        <= 1'b1;
      hiz         <= 1'b1;
      rd_seen     <= 1'b1;
      wr_seen     <= 1'b1;
      burst_count <= '0;
    end else begin
      state   <= state_d;
      rd_n    <= rd_d;
      wr_n    <= wr_d;
      oe_n    <= oe_d;
      hiz     <= hiz_d;
      rd_seen <= rd_n;
      wr_seen <= wr_n;

      if (state == BUS_IDLE)
        burst_count <= '0;
      else if ((state == BUS_READ && rx_take) || (state == BUS_WRITE && tx_sent))
        burst_count <= burst_count + 1'b1;
    end
  end

endmodule
