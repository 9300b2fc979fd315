// Testbench of async_fifo with drifting clocks and resets of each side alone.
`timescale 1ns/1ps

module async_fifo_tb;

  localparam int WIDTH      = 32;
  localparam int DEPTH_LOG2 = 4;

  // CLOCKS
  real write_period = 8.0;
  real read_period  = 20.0;
  real drift_phase  = 0.0;
  logic write_clk = 1'b0;
  logic read_clk  = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n  = 1'b0;

  // The write clock wanders by up to 3 % so that the phase relation between
  // the two clocks keeps sliding.
  always begin
    drift_phase = drift_phase + 0.013;
    #((write_period / 2.0) * (1.0 + 0.03 * $sin(drift_phase)));
    write_clk = ~write_clk;
  end

  always begin
    #(read_period / 2.0);
    read_clk = ~read_clk;
  end

  // DUT
  logic             write_valid;
  logic             write_ready;
  logic [WIDTH-1:0] write_data;
  logic             read_valid;
  logic             read_ready;
  logic [WIDTH-1:0] read_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .write_clk, .write_rst_n, .write_valid, .write_ready, .write_data,
    .read_clk, .read_rst_n, .read_valid, .read_ready, .read_data);

  // MODEL
  logic [WIDTH-1:0] model [$];
  int  written = 0;
  int  read_count = 0;
  int  discarded = 0;
  int  errors = 0;
  int  write_load = 70;
  int  read_load = 70;
  int  rounds = 200;
  logic [WIDTH-1:0] next_value = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // WRITER
  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      model.push_back(write_data);
      written++;
      next_value = next_value + 1;
    end
    if (!write_valid || write_ready)
      write_valid <= ($urandom_range(99) < write_load);
    write_data <= next_value;
  end

  // A flush discards what the model still holds. The writer clears its
  // pointer only after the reader has stopped, so nothing may be read later.
  always @(posedge write_clk) begin
    if (dut.write_clear) begin
      discarded += model.size();
      model.delete();
    end
  end

  // READER
  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      if (model.size() == 0)
        fail($sformatf("read %0d with nothing written", read_data));
      else if (read_data != model[0])
        fail($sformatf("read %0d, expected %0d", read_data, model[0]));
      if (model.size() != 0)
        void'(model.pop_front());
      read_count++;
    end
    read_ready <= ($urandom_range(99) < read_load);
  end

  // PORTS HELD DURING RESET
  // Each side takes its reset at its own clock edge, and the far side counts
  // its cycles from there.
  int read_cycles_in_write_reset = 0;
  int write_cycles_in_read_reset = 0;
  bit write_reset_taken = 1'b0;
  bit read_reset_taken = 1'b0;

  always @(posedge write_clk)
    write_reset_taken <= !write_rst_n;

  always @(posedge read_clk)
    read_reset_taken <= !read_rst_n;

  always @(posedge read_clk) begin
    read_cycles_in_write_reset = !write_reset_taken ? 0 : read_cycles_in_write_reset + 1;
    if (!read_rst_n && read_valid)
      fail("read_valid high during read reset");
    if (read_cycles_in_write_reset > 3 && read_valid)
      fail("read_valid high while the write side is in reset");
  end

  always @(posedge write_clk) begin
    write_cycles_in_read_reset = !read_reset_taken ? 0 : write_cycles_in_read_reset + 1;
    if (!write_rst_n && write_ready)
      fail("write_ready high during write reset");
    if (write_cycles_in_read_reset > 3 && write_ready)
      fail("write_ready high while the read side is in reset");
  end

  // RESETS
  // Each reset is released on a clock edge and the traffic generators keep
  // offering, so an access is attempted in the first cycle after release.
  task automatic reset_write_side(input int cycles);
    @(negedge write_clk);
    write_rst_n = 1'b0;
    repeat (cycles) @(posedge write_clk);
    #0.1 write_rst_n = 1'b1;
  endtask

  task automatic reset_read_side(input int cycles);
    @(negedge read_clk);
    read_rst_n = 1'b0;
    repeat (cycles) @(posedge read_clk);
    #0.1 read_rst_n = 1'b1;
  endtask

  task automatic run_traffic(input int transfers);
    int target;
    int cycles;
    target = read_count + transfers;
    cycles = 0;
    while (read_count < target && cycles < 100 * transfers + 10000) begin
      @(posedge read_clk);
      cycles++;
    end
    if (read_count < target)
      fail("traffic stalled");
  endtask

  task automatic check_progress(input string label);
    int reads_before;
    reads_before = read_count;
    run_traffic(50);
    if (read_count <= reads_before)
      fail($sformatf("no traffic after %s", label));
    if (errors > 50) begin
      $display("FAIL");
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("write_period=%f", write_period));
    void'($value$plusargs("read_period=%f", read_period));
    void'($value$plusargs("write_load=%d", write_load));
    void'($value$plusargs("read_load=%d", read_load));
    void'($value$plusargs("rounds=%d", rounds));
    write_valid = 1'b0;
    read_ready  = 1'b0;
    write_data  = '0;

    #100 write_rst_n = 1'b1;
    #37  read_rst_n  = 1'b1;
    check_progress("power-on reset");
    run_traffic(2000);

    for (int round = 0; round < rounds; round++) begin
      case (round % 4)
        0: reset_write_side($urandom_range(1, 6));
        1: reset_read_side($urandom_range(1, 6));
        2: fork
             reset_write_side($urandom_range(1, 6));
             begin
               #($urandom_range(0, 60));
               reset_read_side($urandom_range(1, 6));
             end
           join
        default: begin
          // reset while the reader lags a few entries behind the writer
          write_load = 95;
          read_load  = 20;
          repeat ($urandom_range(20, 60)) @(posedge write_clk);
          if (round % 8 == 3)
            reset_write_side(2);
          else
            reset_read_side(2);
          write_load = 70;
          read_load  = 70;
        end
      endcase
      check_progress($sformatf("reset round %0d", round));
      run_traffic($urandom_range(50, 400));
    end

    $display("async_fifo_tb: write %.2f ns read %.2f ns, written %0d, read %0d, discarded %0d, errors %0d",
             write_period, read_period, written, read_count, discarded, errors);
    if (written != read_count + discarded + model.size())
      fail("entries unaccounted for");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
