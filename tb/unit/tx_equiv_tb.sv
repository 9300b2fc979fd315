// Lockstep comparison of rgmii_tx against an earlier revision under random launches.
`timescale 1ns/1ps

module tx_equiv_tb;

  // CLOCK AND RESET
  logic clk_tx = 1'b0;
  logic tx_rst_n = 1'b0;

  always #4.0 clk_tx = ~clk_tx;

  // LAUNCH SETTINGS
  logic        launch_request = 1'b0;
  logic        launch_run = 1'b0;
  logic [10:0] launch_length = '0;
  logic [15:0] launch_gap = '0;
  logic [31:0] launch_count = '0;
  logic        launch_field_enable = 1'b0;
  logic [6:0]  launch_field_offset = '0;
  logic [15:0] launch_field_start = '0;

  // TEMPLATES
  // Each side reads its own copy through a registered read, as packet_port does.
  logic [31:0] template_words [32];
  logic [4:0]  address_new, address_reference;
  logic [31:0] word_new, word_reference;

  always_ff @(posedge clk_tx) begin
    word_new       <= template_words[address_new];
    word_reference <= template_words[address_reference];
  end

  // DEVICES
  logic       ack_new, ack_reference;
  logic       busy_new, busy_reference;
  logic [3:0] txd_new, txd_reference;
  logic       ctl_new, ctl_reference;
  logic       clk_new, clk_reference;

  rgmii_tx dut (
    .clk_tx, .tx_rst_n, .launch_request, .launch_ack(ack_new), .launch_run, .launch_length,
    .launch_gap, .launch_count, .launch_field_enable, .launch_field_offset, .launch_field_start,
    .launch_ident_enable(1'b0), .launch_ident_start(16'd0),
    .template_address(address_new), .template_word(word_new), .busy(busy_new),
    .rgmii_txd(txd_new), .rgmii_tx_ctl(ctl_new), .rgmii_tx_clk(clk_new));

  rgmii_tx_reference reference (
    .clk_tx, .tx_rst_n, .launch_request, .launch_ack(ack_reference), .launch_run, .launch_length,
    .launch_gap, .launch_count, .launch_field_enable, .launch_field_offset, .launch_field_start,
    .template_address(address_reference), .template_word(word_reference), .busy(busy_reference),
    .rgmii_txd(txd_reference), .rgmii_tx_ctl(ctl_reference), .rgmii_tx_clk(clk_reference));

  // COMPARE
  // Both edges are sampled, so the DDR pins are checked on each half cycle.
  int unsigned errors = 0;
  int unsigned compared = 0;
  int unsigned active = 0;

  always @(clk_tx) begin
    #1.0;
    if (tx_rst_n) begin
      compared++;
      if (ctl_new)
        active++;
      if ({ack_new, busy_new, address_new, txd_new, ctl_new, clk_new}
          !== {ack_reference, busy_reference, address_reference, txd_reference, ctl_reference, clk_reference}) begin
        errors++;
        if (errors <= 5)
          $display("ERROR at %0t: ack %b/%b busy %b/%b address %0d/%0d txd %h/%h ctl %b/%b clock %b/%b",
                   $time, ack_new, ack_reference, busy_new, busy_reference, address_new,
                   address_reference, txd_new, txd_reference, ctl_new, ctl_reference, clk_new,
                   clk_reference);
      end
    end
  end

  // COUNTER FLAGS
  // The start decision reads registered copies of two counter compares. Each
  // copy must match its counter at every clock, whether or not it shows on the pins.
  int unsigned flag_errors = 0;

  always @(posedge clk_tx) begin
    #1.0;
    if (tx_rst_n && (dut.remaining_zero !== (dut.remaining == '0)
                     || dut.frames_pending !== (dut.frames_left != '0))) begin
      flag_errors++;
      if (flag_errors <= 5)
        $display("ERROR at %0t: remaining %0d with remaining_zero %b, frames_left %0d with frames_pending %b",
                 $time, dut.remaining, dut.remaining_zero, dut.frames_left, dut.frames_pending);
    end
  end

  // STIMULUS
  task automatic launch(input bit run);
    logic [10:0] aim;
    launch_run          = run;
    // Frames with no data byte or a single one take their own exits from the preamble.
    if ($urandom_range(15) == 0)
      launch_length = 11'($urandom_range(1));
    else
      launch_length = $urandom_range(3) == 0 ? 11'($urandom_range(2047)) : 11'($urandom_range(160));
    launch_gap          = 16'($urandom_range(20));
    launch_count        = $urandom_range(3) == 0 ? 32'd0 : 32'($urandom_range(4));
    launch_field_enable = $urandom_range(3) != 0;
    launch_field_offset = 7'($urandom);
    launch_field_start  = 16'($urandom);
    // Some launches are timed to land on the field bytes of a running frame.
    if ($urandom_range(3) == 0 && dut.frame_field_enable && dut.phase != 3'd0) begin
      aim = 11'(dut.frame_field_first) - 11'($urandom_range(6));
      fork
        wait (dut.phase == 3'd2 && dut.position == aim);
        repeat (3000) @(posedge clk_tx);
      join_any
      disable fork;
    end
    @(negedge clk_tx) launch_request = 1'b1;
    wait (ack_new);
    @(negedge clk_tx) launch_request = 1'b0;
    wait (!ack_new);
  endtask

  int unsigned rounds = 400;

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    for (int w = 0; w < 32; w++)
      template_words[w] = $urandom;

    repeat (4) @(posedge clk_tx);
    tx_rst_n = 1'b1;

    // Launches land at random points of a frame, including its field bytes.
    for (int r = 0; r < rounds; r++) begin
      launch($urandom_range(7) != 0);
      repeat ($urandom_range(400)) @(posedge clk_tx);
      if ($urandom_range(15) == 0) begin
        for (int w = 0; w < 32; w++)
          template_words[w] = $urandom;
      end
      if ($urandom_range(31) == 0) begin
        @(negedge clk_tx) tx_rst_n = 1'b0;
        repeat (2) @(posedge clk_tx);
        @(negedge clk_tx) tx_rst_n = 1'b1;
      end
    end
    launch(1'b0);
    repeat (2000) @(posedge clk_tx);

    $display("%0d half cycles compared, %0d with TX_CTL high, %0d mismatches, %0d flag errors",
             compared, active, errors, flag_errors);
    if (errors == 0 && flag_errors == 0 && active > 10000)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
