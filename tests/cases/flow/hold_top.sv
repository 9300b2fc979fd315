// Register pair whose launch clock passes four LUTs, so that the capture flop misses its hold time.
module hold_top (
  input  logic       clk_eng,
  input  logic [3:0] usb_data,
  input  logic       usb_rxf_n,
  output logic [3:0] result
);

  // The chain is kept so that the launch edge comes late against clk_eng.
  (* keep *) logic late_1, late_2, late_3, late_4;
  assign late_1 = clk_eng ^ usb_data[0];
  assign late_2 = late_1 ^ usb_data[1];
  assign late_3 = late_2 ^ usb_data[2];
  assign late_4 = late_3 ^ usb_data[3];

  logic launch;
  logic [2:0] capture;

  always_ff @(posedge late_4)
    launch <= usb_rxf_n;

  always_ff @(posedge clk_eng)
    capture <= {capture[1:0], launch};

  assign result = {capture, launch};

endmodule
