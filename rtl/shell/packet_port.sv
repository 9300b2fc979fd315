// One RGMII port: receive MAC, parser, speed bridge, test-frame transmitter and its registers.
module packet_port import engine_pkg::*; #(parameter int PORT = 0) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        clk_tx,
  input  logic        tx_rst_n,
  input  logic        clk_eng,
  input  logic        eng_rst_n,
  input  logic        bridge_rst_n,
  input  logic        rx_clock_lost,
  // RGMII pins
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_tx_clk,
  output logic        phy_reset_n,
  output logic        mdc,
  output logic        phy_held,
  // engine request port
  output logic        req_valid,
  input  logic        req_ready,
  output call_t       req_call,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [2:0]  rsp_status,
  input  logic [63:0] rsp_value,
  // trace records
  output logic        trace_valid,
  output logic [95:0] trace_record,
  // register bus slave
  input  logic        bus_sel, bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata
);

  localparam int NUM_EVENTS   = 8;     // counted on the receive side
  localparam int NUM_COUNTERS = 10;

  // counter numbers, register offset 0x20 + 4 * number
  localparam int CNT_GOOD         = 0;
  localparam int CNT_CALLS        = 1;
  localparam int CNT_BAD_FCS      = 2;
  localparam int CNT_RUNT         = 3;
  localparam int CNT_OVERSIZE     = 4;
  localparam int CNT_NON_IPV4     = 5;
  localparam int CNT_RX_ERROR     = 6;
  localparam int CNT_BRIDGE_FULL  = 7;
  localparam int CNT_PARTIAL      = 8;
  localparam int CNT_CLOCK_LOSS   = 9;

  // DEVICE RESET IN EACH DOMAIN
  logic rx_bridge_rst_n;
  logic config_rst_n;

  reset_sync cdc_rx_bridge_reset (
    .clk(rx_clk), .async_rst_n(bridge_rst_n), .sync_rst_n(rx_bridge_rst_n));

  reset_sync cdc_config_reset (
    .clk(clk_eng), .async_rst_n(bridge_rst_n), .sync_rst_n(config_rst_n));

  // RECEIVE RESET
  // rx_rst_n can fall at any time, so it is taken through a synchronizer and
  // the MAC and parser see it as rx_hold at a clock edge. Only the device
  // reset and a lost clock reach them asynchronously, and a lost clock has
  // had no edge for 2 us when its flag rises.
  logic rx_loss_rst_n;
  logic rx_running;
  logic rx_hold;

  reset_sync cdc_rx_loss_reset (
    .clk(rx_clk), .async_rst_n(bridge_rst_n && !rx_clock_lost), .sync_rst_n(rx_loss_rst_n));

  sync_bit cdc_rx_reset (
    .clk(rx_clk), .rst_n(rx_loss_rst_n), .d(rx_rst_n), .q(rx_running));

  assign rx_hold = !rx_running;

  // RECEIVE MAC AND PARSER
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        frame_start;
  logic        frame_end;
  logic        frame_error;
  logic        fcs_good;
  logic [10:0] frame_length;

  rgmii_rx mac_rx (
    .rx_clk, .rx_rst_n(rx_loss_rst_n), .rx_hold, .rx_device_rst_n(rx_bridge_rst_n),
    .rgmii_rxd, .rgmii_rx_ctl, .byte_valid, .byte_data, .frame_end, .frame_error, .fcs_good,
    .frame_length, .frame_start);

  logic        good_ipv4;
  logic        drop_rx_error;
  logic        drop_runt;
  logic        drop_oversize;
  logic        drop_bad_fcs;
  logic        drop_non_ipv4;
  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [7:0]  protocol;
  logic [8:0]  identification;
  logic [1:0]  traffic_class;
  logic [10:0] length;

  frame_parser parser (
    .rx_clk, .rx_rst_n(rx_loss_rst_n), .rx_hold, .rx_device_rst_n(rx_bridge_rst_n),
    .byte_valid, .byte_data, .frame_end, .frame_error, .fcs_good, .frame_length,
    .good_ipv4, .drop_rx_error, .drop_runt, .drop_oversize, .drop_bad_fcs, .drop_non_ipv4,
    .source_address, .destination_address, .source_port, .destination_port, .protocol,
    .identification, .traffic_class, .length);

  // SPEED BRIDGE
  logic [3:0] flow_map;
  logic [3:0] counter_map;
  logic [3:0] lpm_map;
  logic       rx_ident_number;     // RX_CONTROL bit 0
  logic       issue_ident_number;  // as seen by the flow lookups
  logic       clock_returned;
  logic       frame_written;
  logic       frame_dropped;
  logic       call_issued;

  speed_bridge #(.PORT(PORT)) bridge (
    .rx_clk, .rx_bridge_rst_n, .frame_good(good_ipv4),
    .source_address, .destination_address, .source_port, .destination_port, .protocol,
    .identification, .traffic_class, .frame_length(length), .frame_written, .frame_dropped,
    .clk_eng, .eng_rst_n, .eng_bridge_rst_n(config_rst_n), .flow_map, .counter_map, .lpm_map,
    .number_from_identification(issue_ident_number), .clock_returned,
    .req_valid, .req_ready, .req_call, .rsp_valid, .rsp_ready, .rsp_status, .rsp_value,
    .call_issued, .trace_valid, .trace_record);

  // PARTIAL FRAMES
  // A frame is open from its SFD until its end is registered. The receive
  // logic loses it at the first edge of rx_hold, which counts it here on the
  // device reset. After a clock loss that edge is the first one of the
  // returned clock.
  logic frame_open;
  logic partial_frame;

  always_ff @(posedge rx_clk or negedge rx_bridge_rst_n) begin
    if (!rx_bridge_rst_n) begin
      frame_open    <= 1'b0;
      partial_frame <= 1'b0;
    end else begin
      partial_frame <= 1'b0;
      if (rx_hold) begin
        partial_frame <= (frame_open || frame_start) && !frame_end;
        frame_open    <= 1'b0;
      end else if (frame_start) begin
        frame_open <= 1'b1;
      end else if (frame_end) begin
        frame_open <= 1'b0;
      end
    end
  end

  // RECEIVE EVENT COUNTS
  // Three-bit Gray counts on the device reset cross to the engine clock,
  // which adds their steps to the full counters.
  logic [NUM_EVENTS-1:0]      rx_event;
  logic [NUM_EVENTS-1:0][2:0] event_binary;
  logic [NUM_EVENTS-1:0][2:0] event_gray;
  logic [NUM_EVENTS-1:0][2:0] event_gray_seen;
  logic [NUM_EVENTS-1:0][2:0] event_now;

  assign rx_event = {partial_frame, frame_dropped, drop_rx_error, drop_non_ipv4,
                     drop_oversize, drop_runt, drop_bad_fcs, frame_written};

  for (genvar e = 0; e < NUM_EVENTS; e++) begin : gen_event_count
    logic [2:0] binary_next;

    assign binary_next = event_binary[e] + 1'b1;

    always_ff @(posedge rx_clk or negedge rx_bridge_rst_n) begin
      if (!rx_bridge_rst_n) begin
        event_binary[e] <= '0;
        event_gray[e]   <= '0;
      end else if (rx_event[e]) begin
        event_binary[e] <= binary_next;
        event_gray[e]   <= binary_next ^ (binary_next >> 1);
      end
    end

    assign event_now[e] = {event_gray_seen[e][2], ^event_gray_seen[e][2:1], ^event_gray_seen[e]};
  end

  sync_bit #(.WIDTH(3 * NUM_EVENTS)) cdc_event_counts (
    .clk(clk_eng), .rst_n(config_rst_n), .d(event_gray), .q(event_gray_seen));

  // ENGINE-SIDE COUNTERS
  // The ten counters live in LUT RAM and share one adder. Each cycle the
  // adder folds the pending steps of one counter into its word, so a step
  // waits a few cycles instead of having a 32-bit adder of its own.
  logic                           clock_lost_seen;
  logic                           clock_lost_last;
  logic [NUM_EVENTS-1:0][2:0]     event_last;
  logic [4:0]                     calls_pending;       // calls not yet in CALLS_ISSUED
  logic                           loss_pending;
  logic                           loss_open;           // loss counted, flag still set
  logic [NUM_COUNTERS-1:0]        counter_zero;        // cleared and not yet written
  logic [NUM_COUNTERS-1:0]        counter_due;
  logic [NUM_COUNTERS-1:0][4:0]   counter_step;
  logic                           counter_clear;
  logic                           counter_read;
  logic                           update_valid;
  logic [3:0]                     update_index;
  logic [4:0]                     update_step;
  logic [3:0]                     ram_address;
  logic [31:0]                    ram_word;
  logic [31:0]                    counter_ram [16];

  sync_bit #(.RESET_VALUE(1'b1)) cdc_clock_lost (
    .clk(clk_eng), .rst_n(config_rst_n), .d(rx_clock_lost), .q(clock_lost_seen));

  always_comb begin
    counter_step                  = '0;
    counter_step[CNT_GOOD]        = {2'd0, event_now[0] - event_last[0]};
    counter_step[CNT_BAD_FCS]     = {2'd0, event_now[1] - event_last[1]};
    counter_step[CNT_RUNT]        = {2'd0, event_now[2] - event_last[2]};
    counter_step[CNT_OVERSIZE]    = {2'd0, event_now[3] - event_last[3]};
    counter_step[CNT_NON_IPV4]    = {2'd0, event_now[4] - event_last[4]};
    counter_step[CNT_RX_ERROR]    = {2'd0, event_now[5] - event_last[5]};
    counter_step[CNT_BRIDGE_FULL] = {2'd0, event_now[6] - event_last[6]};
    counter_step[CNT_PARTIAL]     = {2'd0, event_now[7] - event_last[7]};
    counter_step[CNT_CALLS]       = calls_pending;
    counter_step[CNT_CLOCK_LOSS]  = {4'd0, loss_pending};
    for (int c = 0; c < NUM_COUNTERS; c++)
      counter_due[c] = counter_step[c] != 5'd0;
  end

  // Calls come last, so a burst of calls never holds back a receive count.
  // A receive event repeats at most once a frame and every other counter
  // is served in one cycle, so calls_pending stays far below 31.
  always_comb begin
    update_valid = !counter_read && |counter_due;
    update_index = 4'(CNT_CALLS);
    for (int c = NUM_COUNTERS - 1; c >= 0; c--)
      if (c != CNT_CALLS && counter_due[c])
        update_index = 4'(c);
    update_step = counter_step[update_index];
  end

  // A clear drops the steps still pending, as the clear of a register
  // counter drops the step of its own cycle.
  always_ff @(posedge clk_eng or negedge config_rst_n) begin
    if (!config_rst_n) begin
      event_last      <= '0;
      clock_lost_last <= 1'b1;
      calls_pending   <= '0;
      loss_pending    <= 1'b0;
      loss_open       <= 1'b0;
      counter_zero    <= '1;
    end else begin
      clock_lost_last <= clock_lost_seen;
      if (clock_lost_seen && !clock_lost_last)
        loss_open <= 1'b1;
      else if (!clock_lost_seen)
        loss_open <= 1'b0;
      if (counter_clear) begin
        event_last    <= event_now;
        calls_pending <= '0;
        loss_pending  <= 1'b0;
        counter_zero  <= '1;
      end else begin
        for (int e = 0; e < NUM_EVENTS; e++)
          if (update_valid && update_index == 4'(e == 0 ? CNT_GOOD : e + 1))
            event_last[e] <= event_now[e];
        if (update_valid && update_index == 4'(CNT_CALLS))
          calls_pending <= {4'd0, call_issued};
        else
          calls_pending <= calls_pending + {4'd0, call_issued};
        if (clock_lost_seen && !clock_lost_last)
          loss_pending <= 1'b1;
        else if (update_valid && update_index == 4'(CNT_CLOCK_LOSS))
          loss_pending <= 1'b0;
        if (update_valid)
          counter_zero[update_index] <= 1'b0;
      end
    end
  end

  // The flag starts set after the device reset, and that first clear is no
  // loss, so it writes no marker.
  assign clock_returned = loss_open && !clock_lost_seen;

  // REGISTER BUS
  localparam logic [7:0] REG_FLOW_MAP      = 8'h00;
  localparam logic [7:0] REG_COUNTER_MAP   = 8'h04;
  localparam logic [7:0] REG_LPM_MAP       = 8'h08;
  localparam logic [7:0] REG_PHY_CONTROL   = 8'h0C;
  localparam logic [7:0] REG_STATUS        = 8'h10;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h14;
  localparam logic [7:0] REG_RX_CONTROL    = 8'h18;
  localparam logic [7:0] REG_TX_CONTROL    = 8'h50;
  localparam logic [7:0] REG_TX_LENGTH     = 8'h54;
  localparam logic [7:0] REG_TX_GAP        = 8'h58;
  localparam logic [7:0] REG_TX_COUNT      = 8'h5C;
  localparam logic [7:0] REG_TX_FIELD      = 8'h60;
  localparam logic [7:0] REG_TX_IDENT      = 8'h64;

  logic        bus_open;
  logic        bus_access;
  logic        bus_store;
  logic        phy_reset;
  logic        tx_run;
  logic [10:0] tx_length;
  logic [15:0] tx_gap;
  logic [31:0] tx_count;
  logic        tx_field_enable;
  logic [6:0]  tx_field_offset;
  logic [15:0] tx_field_start;
  logic        tx_ident_enable;
  logic [15:0] tx_ident_start;
  logic        tx_busy_seen;
  logic [31:0] read_value;
  logic [3:0]  counter_index;

  assign bus_access    = bus_open && bus_sel && !bus_ack;
  assign bus_store     = bus_access && bus_write;
  assign counter_clear = bus_store && bus_addr == REG_COUNTER_CLEAR && bus_wdata[0];

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      bus_open <= 1'b0;
      bus_ack  <= 1'b0;
    end else begin
      bus_open <= 1'b1;
      bus_ack  <= bus_access;
    end
  end

  // The read data is zero whenever bus_ack is low, because the host bridge
  // ORs the read data of every slave.
  always_ff @(posedge clk_eng)
    if (!eng_rst_n)
      bus_rdata <= 32'd0;
    else
      bus_rdata <= bus_access && !bus_write ? read_value : 32'd0;

  always_ff @(posedge clk_eng or negedge config_rst_n) begin
    if (!config_rst_n) begin
      flow_map        <= '0;
      counter_map     <= '0;
      lpm_map         <= '0;
      phy_reset       <= 1'b0;
      rx_ident_number <= 1'b0;
      tx_run          <= 1'b0;
      tx_length       <= 11'd60;
      tx_gap          <= 16'd12;
      tx_count        <= '0;
      tx_field_enable <= 1'b0;
      tx_field_offset <= '0;
      tx_field_start  <= '0;
      tx_ident_enable <= 1'b1;
      tx_ident_start  <= '0;
    end else if (bus_store) begin
      case (bus_addr)
        REG_FLOW_MAP:    flow_map    <= bus_wdata[3:0];
        REG_COUNTER_MAP: counter_map <= bus_wdata[3:0];
        REG_LPM_MAP:     lpm_map     <= bus_wdata[3:0];
        REG_PHY_CONTROL: phy_reset   <= bus_wdata[0];
        REG_RX_CONTROL:  rx_ident_number <= bus_wdata[0];
        REG_TX_CONTROL:  tx_run      <= bus_wdata[0];
        REG_TX_LENGTH:   tx_length   <= bus_wdata[10:0];
        REG_TX_GAP:      tx_gap      <= bus_wdata[15:0];
        REG_TX_COUNT:    tx_count    <= bus_wdata;
        REG_TX_FIELD: begin
          tx_field_offset <= bus_wdata[6:0];
          tx_field_enable <= bus_wdata[8];
          tx_field_start  <= bus_wdata[31:16];
        end
        REG_TX_IDENT: begin
          tx_ident_start  <= bus_wdata[15:0];
          tx_ident_enable <= bus_wdata[16];
        end
        default: ;
      endcase
    end
  end

  assign counter_index = bus_addr[5:2] - 4'd8;

  // The frame number source reaches the flow lookups a cycle after the
  // register, so a lookup accepted in the acknowledge cycle of the write
  // still keeps the old source.
  always_ff @(posedge clk_eng or negedge config_rst_n)
    if (!config_rst_n)
      issue_ident_number <= 1'b0;
    else
      issue_ident_number <= rx_ident_number;

  // COUNTER RAM
  // The RAM has one read port. A bus read takes it for its cycle and the
  // update waits one cycle.
  assign counter_read = bus_access && !bus_write && bus_addr >= 8'h20 && bus_addr < 8'h20 + 8'(4 * NUM_COUNTERS);
  assign ram_address  = counter_read ? counter_index : update_index;
  assign ram_word     = counter_zero[ram_address] ? 32'd0 : counter_ram[ram_address];

  always_ff @(posedge clk_eng)
    if (update_valid)
      counter_ram[update_index] <= ram_word + {27'd0, update_step};

  always_comb begin
    read_value = '0;
    case (bus_addr)
      REG_FLOW_MAP:    read_value[3:0]  = flow_map;
      REG_COUNTER_MAP: read_value[3:0]  = counter_map;
      REG_LPM_MAP:     read_value[3:0]  = lpm_map;
      REG_PHY_CONTROL: read_value[0]    = phy_reset;
      REG_STATUS:      read_value[1:0]  = {tx_busy_seen, clock_lost_seen};
      REG_RX_CONTROL:  read_value[0]    = rx_ident_number;
      REG_TX_CONTROL:  read_value[0]    = tx_run;
      REG_TX_LENGTH:   read_value[10:0] = tx_length;
      REG_TX_GAP:      read_value[15:0] = tx_gap;
      REG_TX_COUNT:    read_value       = tx_count;
      REG_TX_FIELD:    read_value       = {tx_field_start, 7'd0, tx_field_enable, 1'b0, tx_field_offset};
      REG_TX_IDENT:    read_value[16:0] = {tx_ident_enable, tx_ident_start};
      default: begin
        if (counter_read)
          read_value = ram_word;
      end
    endcase
  end

  assign mdc = 1'b0;
  assign phy_held = phy_reset;

  // PHY RESET PIN
  // The pin is driven straight from a flop, in its I/O cell on the FPGA, so
  // that it cannot glitch. The device reset clears it at once.
`ifdef FPGA_MACROS
  logic phy_reset_clear;

  assign phy_reset_clear = !config_rst_n;

  OFS1P3DX phy_reset_reg (.SCLK(clk_eng), .SP(1'b1), .CD(phy_reset_clear), .D(!phy_reset), .Q(phy_reset_n));
`else
  always_ff @(posedge clk_eng or negedge config_rst_n)
    if (!config_rst_n)
      phy_reset_n <= 1'b0;
    else
      phy_reset_n <= !phy_reset;
`endif

  // TRANSMIT LAUNCH
  // Settings are copied into the launch set a cycle before the request rises
  // and stay put until the acknowledge has fallen again.
  logic        launch_pending;
  logic        launch_loaded;
  logic        launch_request;
  logic        launch_ack;
  logic        launch_ack_seen;
  logic        launch_run;
  logic [10:0] launch_length;
  logic [15:0] launch_gap;
  logic [31:0] launch_count;
  logic        launch_field_enable;
  logic [6:0]  launch_field_offset;
  logic [15:0] launch_field_start;
  logic        launch_ident_enable;
  logic [15:0] launch_ident_start;
  logic        tx_busy;

  sync_bit cdc_launch_ack (
    .clk(clk_eng), .rst_n(config_rst_n), .d(launch_ack), .q(launch_ack_seen));

  sync_bit cdc_tx_busy (
    .clk(clk_eng), .rst_n(config_rst_n), .d(tx_busy), .q(tx_busy_seen));

  always_ff @(posedge clk_eng or negedge config_rst_n) begin
    if (!config_rst_n) begin
      launch_pending      <= 1'b0;
      launch_loaded       <= 1'b0;
      launch_request      <= 1'b0;
      launch_run          <= 1'b0;
      launch_length       <= '0;
      launch_gap          <= '0;
      launch_count        <= '0;
      launch_field_enable <= 1'b0;
      launch_field_offset <= '0;
      launch_field_start  <= '0;
      launch_ident_enable <= 1'b0;
      launch_ident_start  <= '0;
    end else begin
      if (bus_store && bus_addr == REG_TX_CONTROL)
        launch_pending <= 1'b1;

      if (launch_loaded) begin
        launch_loaded  <= 1'b0;
        launch_request <= 1'b1;
      end else if (launch_request) begin
        if (launch_ack_seen)
          launch_request <= 1'b0;
      end else if (launch_pending && !launch_ack_seen && !(bus_store && bus_addr == REG_TX_CONTROL)) begin
        launch_pending      <= 1'b0;
        launch_loaded       <= 1'b1;
        launch_run          <= tx_run;
        launch_length       <= tx_length;
        launch_gap          <= tx_gap;
        launch_count        <= tx_count;
        launch_field_enable <= tx_field_enable;
        launch_field_offset <= tx_field_offset;
        launch_field_start  <= tx_field_start;
        launch_ident_enable <= tx_ident_enable;
        launch_ident_start  <= tx_ident_start;
      end
    end
  end

  // TEMPLATE
  // Written on the engine clock and read on the transmit clock. The host
  // loads it only while the transmitter is stopped.
  logic [31:0] template_words [32];
  logic [4:0]  template_address;
  logic [31:0] template_word;

  always_ff @(posedge clk_eng) begin
    if (bus_store && bus_addr[7])
      template_words[bus_addr[6:2]] <= bus_wdata;
  end

  always_ff @(posedge clk_tx) begin
    template_word <= template_words[template_address];
  end

  // TRANSMITTER
  rgmii_tx mac_tx (
    .clk_tx, .tx_rst_n,
    .launch_request, .launch_ack, .launch_run, .launch_length, .launch_gap, .launch_count,
    .launch_field_enable, .launch_field_offset, .launch_field_start,
    .launch_ident_enable, .launch_ident_start,
    .template_address, .template_word, .busy(tx_busy),
    .rgmii_txd, .rgmii_tx_ctl, .rgmii_tx_clk);

endmodule
