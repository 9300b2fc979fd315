// Host bridge between the FT232H, the register bus and the host-mode request port.
module host_bridge import engine_pkg::*; (
  input  logic        clk_usb,
  input  logic        usb_rst_n,
  input  logic        clk_eng,
  input  logic        eng_rst_n,
  input  logic        eng_state_rst_n,   // engine reset flop, for the USB side's copy
  // FT232H synchronous FIFO pins
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic [7:0]  usb_data_hiz,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  // register bus master and decoder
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
  // host calls, to sequencer 0 only
  output logic        host_call_valid,
  input  logic        host_call_ready,
  output call_t       host_call,
  input  logic        host_result_valid,
  output logic        host_result_ready,
  input  logic [2:0]  host_result_status,
  input  logic [63:0] host_result_value,
  // trace readout stream
  input  logic        readout_valid,
  output logic        readout_ready,
  input  logic [31:0] readout_data
);

  // USB SIDE
  logic       rx_valid, rx_ready;
  logic [7:0] rx_data;
  logic       tx_valid, tx_ready, tx_flush;
  logic [7:0] tx_data;

  host_ft245 pins (
    .clk_usb, .usb_rst_n,
    .usb_data_in, .usb_data_out, .usb_data_hiz,
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .rx_valid, .rx_ready, .rx_data,
    .tx_valid, .tx_ready, .tx_data, .tx_flush
  );

  logic       usb_command_valid, usb_command_ready;
  logic [8:0] usb_command_data;
  logic       usb_response_valid, usb_response_ready;
  logic [8:0] usb_response_data;

  host_usb_framer framer (
    .clk_usb, .usb_rst_n, .eng_rst_n(eng_state_rst_n),
    .rx_valid, .rx_ready, .rx_data,
    .command_valid (usb_command_valid),
    .command_ready (usb_command_ready),
    .command_data  (usb_command_data),
    .response_valid(usb_response_valid),
    .response_ready(usb_response_ready),
    .response_data (usb_response_data),
    .readout_valid, .readout_ready, .readout_data,
    .tx_valid, .tx_ready, .tx_data, .tx_flush
  );

  // CROSSINGS
  logic       eng_command_valid, eng_command_ready;
  logic [8:0] eng_command_data;
  logic       eng_response_valid, eng_response_ready;
  logic [8:0] eng_response_data;

  async_fifo #(.WIDTH(9), .DEPTH_LOG2(9)) cdc_command_fifo (
    .write_clk  (clk_usb),
    .write_rst_n(usb_rst_n),
    .write_valid(usb_command_valid),
    .write_ready(usb_command_ready),
    .write_data (usb_command_data),
    .read_clk   (clk_eng),
    .read_rst_n (eng_rst_n),
    .read_valid (eng_command_valid),
    .read_ready (eng_command_ready),
    .read_data  (eng_command_data)
  );

  async_fifo #(.WIDTH(9), .DEPTH_LOG2(9)) cdc_response_fifo (
    .write_clk  (clk_eng),
    .write_rst_n(eng_rst_n),
    .write_valid(eng_response_valid),
    .write_ready(eng_response_ready),
    .write_data (eng_response_data),
    .read_clk   (clk_usb),
    .read_rst_n (usb_rst_n),
    .read_valid (usb_response_valid),
    .read_ready (usb_response_ready),
    .read_data  (usb_response_data)
  );

  // ENGINE SIDE
  host_command executor (
    .clk_eng, .eng_rst_n,
    .command_valid (eng_command_valid),
    .command_ready (eng_command_ready),
    .command_data  (eng_command_data),
    .response_valid(eng_response_valid),
    .response_ready(eng_response_ready),
    .response_data (eng_response_data),
    .bus_req, .bus_write, .bus_addr, .bus_wdata,
    .engine_sel, .engine_ack, .engine_rdata, .engine_phase,
    .sequencer_sel, .sequencer_ack, .sequencer_rdata,
    .packet_sel, .packet_ack, .packet_rdata,
    .trace_sel, .trace_ack, .trace_rdata,
    .status_sel, .status_ack, .status_rdata,
    .host_call_valid, .host_call_ready, .host_call,
    .host_result_valid, .host_result_ready, .host_result_status, .host_result_value
  );

`ifndef SYNTHESIS
  // READ DATA CHECK
  // The executor ORs the read data of all slaves, so a slave that leaves data
  // on its bus outside its acknowledge corrupts another slave's read.
  logic check_running;

  always @(posedge clk_eng)
    if (!eng_rst_n)
      check_running <= 1'b0;
    else
      check_running <= 1'b1;

  always @(posedge clk_eng)
    if (check_running) begin
      if (!engine_ack && engine_rdata != 32'd0)
        $fatal(1, "host_bridge: engine read data %h without acknowledge", engine_rdata);
      if (!trace_ack && trace_rdata != 32'd0)
        $fatal(1, "host_bridge: trace read data %h without acknowledge", trace_rdata);
      if (!status_ack && status_rdata != 32'd0)
        $fatal(1, "host_bridge: status read data %h without acknowledge", status_rdata);
      for (int i = 0; i < 12; i++)
        if (!sequencer_ack[i] && sequencer_rdata[i] != 32'd0)
          $fatal(1, "host_bridge: sequencer %0d read data %h without acknowledge", i, sequencer_rdata[i]);
      for (int p = 0; p < 4; p++)
        if (!packet_ack[p] && packet_rdata[p] != 32'd0)
          $fatal(1, "host_bridge: packet port %0d read data %h without acknowledge", p, packet_rdata[p]);
    end
`endif

endmodule
