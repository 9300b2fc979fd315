// Sequencer under test, on the bench port directly or behind a request slice as at the top level.
module seq_harness
  import engine_pkg::*;
#(
  parameter int INDEX      = 0,
  parameter bit HOST_CALLS = 1'b1
) (
  input  logic        clk_eng,
  input  logic        eng_rst_n,
  input  logic        slice_select,        // change only while the port is idle
  // bench port
  output logic        req_valid,
  input  logic        req_ready,
  output call_t       req_call,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [2:0]  rsp_status,
  input  logic [63:0] rsp_value,
  // sequencer side of the slice
  output logic        sequencer_valid,
  output logic        sequencer_ready,
  // register bus slave
  input  logic        bus_sel,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  // host mode
  input  logic        host_call_valid,
  output logic        host_call_ready,
  input  call_t       host_call,
  output logic        host_result_valid,
  input  logic        host_result_ready,
  output logic [2:0]  host_result_status,
  output logic [63:0] host_result_value
);

  call_t sequencer_call;
  logic  slice_in_ready;
  logic  slice_out_valid;
  call_t slice_out_call;

  // PORT CHOICE
  assign sequencer_ready = slice_select ? slice_in_ready : req_ready;
  assign req_valid       = slice_select ? slice_out_valid : sequencer_valid;
  assign req_call        = slice_select ? slice_out_call : sequencer_call;

  // The slice shares the sequencer's reset, as at the top level.
  request_slice slice (
    .clk       (clk_eng),
    .rst_n     (eng_rst_n),
    .in_valid  (slice_select && sequencer_valid),
    .in_ready  (slice_in_ready),
    .in_call   (sequencer_call),
    .out_valid (slice_out_valid),
    .out_ready (slice_select && req_ready),
    .out_call  (slice_out_call)
  );

  port_sequencer #(.INDEX(INDEX), .HOST_CALLS(HOST_CALLS)) sequencer (
    .clk_eng            (clk_eng),
    .eng_rst_n          (eng_rst_n),
    .req_valid          (sequencer_valid),
    .req_ready          (sequencer_ready),
    .req_call           (sequencer_call),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_status         (rsp_status),
    .rsp_value          (rsp_value),
    .bus_sel            (bus_sel),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (bus_ack),
    .bus_rdata          (bus_rdata),
    .host_call_valid    (host_call_valid),
    .host_call_ready    (host_call_ready),
    .host_call          (host_call),
    .host_result_valid  (host_result_valid),
    .host_result_ready  (host_result_ready),
    .host_result_status (host_result_status),
    .host_result_value  (host_result_value)
  );

endmodule
