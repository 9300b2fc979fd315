// Testbench of request_slice against a sequencer-side caller and an engine port that keeps its contract.
`timescale 1ns/1ps

module request_slice_tb;
  import engine_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic  in_valid;
  logic  in_ready;
  call_t in_call;
  logic  out_valid;
  logic  out_ready;
  call_t out_call;

  request_slice dut (.clk, .rst_n, .in_valid, .in_ready, .in_call, .out_valid, .out_ready, .out_call);

  // SETTINGS
  int offer_load   = 60;                         // percent of idle cycles that start a call
  int holdoff_load = 50;                         // percent of engine offers with hold-offs
  int rounds       = 40;
  logic steady     = 1'b0;                       // caller always offers, engine never holds off

  // RECORD
  logic [$bits(call_t)-1:0] sent [$];          // issued at the input, not yet left at the output
  int     errors = 0;
  int     issued = 0;
  int     delivered = 0;
  int     dropped = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic call_t random_call(input int serial);
    call_t call;
    call.op      = 4'($urandom);
    call.map     = 4'($urandom);
    call.key     = {$urandom, $urandom, $urandom, 32'(serial)};
    call.operand = {$urandom, $urandom};
    call.compare = {$urandom, $urandom};
    return call;
  endfunction

  // CALLER
  // The sequencer holds a built call until the slice takes it, and offers
  // nothing while it is in reset.
  int serial = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_call  <= random_call(-1);
    end else begin
      if (in_valid && in_ready)
        in_valid <= 1'b0;
      if ((!in_valid || in_ready) && (steady || $urandom_range(99) < offer_load)) begin
        in_valid <= 1'b1;
        in_call  <= random_call(serial++);
      end
    end
  end

  // ENGINE PORT
  // The engine selects an offered call, takes it a cycle later and raises
  // out_ready for one cycle after that. Hold-offs come before the selection.
  // It does not look at the port in the out_ready cycle.
  int     wait_left = -1;                        // cycles to the out_ready cycle, -1 when idle
  call_t  offered_call;
  longint offer_cycle = -1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
      wait_left = -1;
      offer_cycle = -1;
    end else begin
      out_ready <= 1'b0;
      if (out_ready) begin
        wait_left = -1;
      end else if (wait_left < 0 && out_valid) begin
        offered_call = out_call;
        offer_cycle  = cycle;
        if (steady || $urandom_range(99) >= holdoff_load)
          wait_left = 1;
        else if ($urandom_range(9) == 0)
          wait_left = 1 + $urandom_range(40, 120);
        else
          wait_left = 1 + $urandom_range(1, 6);
      end else if (wait_left > 0) begin
        wait_left--;
      end
      if (wait_left == 0)
        out_ready <= 1'b1;
    end
  end

  // CHECKS AT EACH EDGE
  logic   issued_last;                           // input handshake in the cycle before
  call_t  issued_call_last;
  logic   ready_last;                            // out_ready in the cycle before
  longint last_issue_cycle = -1;
  call_t  expected_call;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (out_valid)
        fail("out_valid high during reset");
      if (out_ready)
        fail("engine ready during reset");
      issued_last <= 1'b0;
      ready_last  <= 1'b0;
    end else begin
      // flop outputs
      if ((in_ready ^ out_valid) === 1'bx)
        fail("in_ready or out_valid unknown after reset");
      if (in_ready !== !out_valid)
        fail($sformatf("in_ready %b is not the inverse of out_valid %b", in_ready, out_valid));
      if (issued_last && !(out_valid && out_call === issued_call_last))
        fail("call not offered to the engine in the cycle after it was issued");
      if (ready_last && out_valid)
        fail("slice still full in the cycle after out_ready");
      if (ready_last && !in_ready)
        fail("in_ready low in the cycle after out_ready");

      // engine contract on the slice
      if (wait_left >= 0 && !(out_valid && out_call === offered_call))
        fail("call withdrawn or changed before out_ready");
      if (out_ready && in_ready)
        fail("in_ready high in the out_ready cycle");

      // input side
      if (in_valid && in_ready) begin
        sent.push_back(in_call);
        issued++;
        if (steady && last_issue_cycle >= 0 && cycle - last_issue_cycle != 4)
          fail($sformatf("steady calls issued %0d cycles apart, expected 4", cycle - last_issue_cycle));
        last_issue_cycle = cycle;
      end

      // output side
      if (out_valid && out_ready) begin
        if (sent.size() == 0)
          fail("call left the slice with none issued");
        else begin
          expected_call = sent[0];
          if (out_call !== expected_call)
            fail($sformatf("call %0d left the slice in place of call %0d", out_call.key[31:0], expected_call.key[31:0]));
          void'(sent.pop_front());
        end
        if (steady && cycle - offer_cycle != 2)
          fail($sformatf("out_ready %0d cycles after the offer, expected 2", cycle - offer_cycle));
        delivered++;
      end
      if (sent.size() > 1)
        fail($sformatf("%0d calls inside a one-call slice", sent.size()));

      issued_last      <= in_valid && in_ready;
      issued_call_last <= in_call;
      ready_last       <= out_ready;
    end
  end

  // SAME-CYCLE PATHS
  // Between the edges, in_valid and out_ready are flipped and put back. The
  // flops are not clocked meanwhile, so only a combinational path to
  // in_ready or out_valid can show.
  always @(negedge clk) begin
    logic valid_saved, ready_saved, in_ready_before, out_valid_before;
    if (rst_n) begin
      valid_saved      = in_valid;
      ready_saved      = out_ready;
      in_ready_before  = in_ready;
      out_valid_before = out_valid;
      for (int pattern = 1; pattern < 4; pattern++) begin
        in_valid  = valid_saved ^ pattern[0];
        out_ready = ready_saved ^ pattern[1];
        #0.5;
        if (in_ready !== in_ready_before)
          fail($sformatf("in_ready follows in_valid %b and out_ready %b in the same cycle", in_valid, out_ready));
        if (out_valid !== out_valid_before)
          fail($sformatf("out_valid follows in_valid %b and out_ready %b in the same cycle", in_valid, out_ready));
      end
      in_valid  = valid_saved;
      out_ready = ready_saved;
    end
  end

  // RESET
  // Asserted anywhere in the cycle outside the probe of same-cycle paths,
  // released just after an edge as the shell's reset stage does. A call in
  // the slice is lost with the reset.
  task automatic reset_slice(input int cycles);
    int delay;
    delay = $urandom_range(1, 7);
    #(delay < 5 ? delay : delay + 2);
    rst_n = 1'b0;
    dropped += sent.size();
    sent.delete();
    last_issue_cycle = -1;
    repeat (cycles) @(posedge clk);
    #1 rst_n = 1'b1;
    in_valid = 1'b1;
    in_call  = random_call(serial++);
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
    if (errors > 50) begin
      $display("FAIL");
      $finish;
    end
  endtask

  // The caller offers in the first cycle after the release, and the slice
  // must take that call there.
  task automatic check_first_call;
    int issued_before;
    issued_before = issued;
    run_cycles(1);
    #1;
    if (issued != issued_before + 1)
      fail("the call offered in the first cycle after reset was not issued there");
  endtask

  initial begin
    int delivered_before;

    void'($value$plusargs("offer_load=%d", offer_load));
    void'($value$plusargs("holdoff_load=%d", holdoff_load));
    void'($value$plusargs("rounds=%d", rounds));

    // The power-on reset falls after time 0, so the asynchronous resets see an edge.
    #1  rst_n = 1'b0;
    #22 rst_n = 1'b1;
    run_cycles(2000);

    // The timing table holds from a reset on, when the engine never holds off.
    for (int round = 0; round < rounds; round++) begin
      offer_load   = $urandom_range(10, 100);
      holdoff_load = $urandom_range(0, 90);
      steady = round % 2 == 0;
      reset_slice($urandom_range(1, 4));
      check_first_call();
      delivered_before = delivered;
      run_cycles($urandom_range(50, 600));
      if (delivered <= delivered_before)
        fail($sformatf("no call left the slice in round %0d", round));
    end
    steady = 1'b0;

    // let the last call leave
    offer_load = 0;
    run_cycles(200);

    $display("request_slice_tb: %0d cycles, issued %0d, delivered %0d, dropped at reset %0d, errors %0d",
             cycle, issued, delivered, dropped, errors);
    if (issued != delivered + dropped + sent.size())
      fail("calls unaccounted for");
    if (sent.size() != 0)
      fail("a call is still in the slice with the engine idle");
    if (delivered < 1000)
      fail("too few calls for a useful run");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
