// Two-clock block for the place-and-route checks: a FIFO, a handshake and synchronizers.
module cdc_top (
  input  logic       clk_eng,
  input  logic       usb_clkout,
  input  logic       button_n,
  input  logic [3:0] usb_data,
  input  logic       usb_rxf_n,
  output logic [3:0] result,
  output logic       usb_wr_n
);

  // RESETS
  logic eng_rst_n;
  logic usb_rst_n;

  reset_sync eng_reset (.clk(clk_eng),    .async_rst_n(button_n), .sync_rst_n(eng_rst_n));
  reset_sync usb_reset (.clk(usb_clkout), .async_rst_n(button_n), .sync_rst_n(usb_rst_n));

  // USB SIDE
  logic [3:0] data_in;
  logic       write;
  logic       toggle;
  logic [7:0] count;
  logic       load;

  always_ff @(posedge usb_clkout or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      data_in <= '0;
      write   <= 1'b0;
      toggle  <= 1'b0;
      count   <= '0;
      load    <= 1'b0;
    end else begin
      data_in <= usb_data;
      write   <= !usb_rxf_n;
      toggle  <= toggle ^ usb_data[0];
      count   <= count + 1'b1;
      load    <= count[2:0] == 3'd0;
    end
  end

  // CROSSINGS
  logic       fifo_ready;
  logic       word_valid;
  logic [3:0] word;
  logic       handshake_busy;
  logic       handshake_valid;
  logic [7:0] handshake_word;
  logic       toggle_seen;
  logic       toggle_source;
  logic       usb_running;

`ifdef PLANT_LOGIC
  // A gate in front of the synchronizer, for the self-test
  assign toggle_source = toggle & write;
`else
  assign toggle_source = toggle;
`endif

  async_fifo #(.WIDTH(4), .DEPTH_LOG2(4)) cdc_fifo (
    .write_clk(usb_clkout), .write_rst_n(usb_rst_n), .write_valid(write), .write_ready(fifo_ready),
    .write_data(data_in),
    .read_clk(clk_eng), .read_rst_n(eng_rst_n), .read_valid(word_valid), .read_ready(1'b1),
    .read_data(word));

  trace_handshake #(.WIDTH(8)) cdc_count (
    .source_clk(usb_clkout), .source_device_rst_n(usb_rst_n), .source_rst_n(usb_rst_n), .source_load(load), .source_busy(handshake_busy),
    .source_data(count),
    .dest_clk(clk_eng), .dest_rst_n(eng_rst_n), .dest_valid(handshake_valid), .dest_data(handshake_word));

  sync_bit cdc_toggle (.clk(clk_eng), .rst_n(eng_rst_n), .d(toggle_source), .q(toggle_seen));

  // The reset state reaches its synchronizer through the inverter after the
  // reset synchronizer's active-high flop.
  sync_bit cdc_usb_state (.clk(clk_eng), .rst_n(eng_rst_n), .d(usb_rst_n), .q(usb_running));

  // ENGINE SIDE
  always_ff @(posedge clk_eng or negedge eng_rst_n) begin
    if (!eng_rst_n)
      result <= '0;
    else if (word_valid)
      result <= word ^ handshake_word[3:0] ^ {2'd0, usb_running, toggle_seen};
    else if (handshake_valid)
      result <= handshake_word[7:4];
  end

  always_ff @(posedge usb_clkout or negedge usb_rst_n) begin
    if (!usb_rst_n)
      usb_wr_n <= 1'b1;
    else
      usb_wr_n <= !(fifo_ready && !handshake_busy);
  end

endmodule
