`timescale 1ns / 1ps

// PHY register model on one port's MDC and MDIO, checking every frame and its timing.
module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd0
) (
  input  logic mdc,
  inout  tri1  mdio,
  input  logic master_drives,
  input  logic master_value
);

  localparam realtime PERIOD_NS = 640.0;
  localparam realtime HALF_NS   = 320.0;

  logic        drive       = 1'b0;
  logic        drive_value = 1'b1;
  logic [15:0] registers [32];
  logic [63:0] bits;
  int          count       = 0;
  bit          active      = 1'b0;
  bit          reading     = 1'b0;
  bit          answering   = 1'b0;
  realtime     last_rise   = -1.0e9;
  realtime     answer_delay = 300.0;
  int          errors      = 0;
  int          frames      = 0;
  int          rises       = 0;
  logic [4:0]  last_phy;
  logic [4:0]  last_register;
  logic [15:0] last_data;
  bit          last_write;
  logic        drove       = 1'b0;
  logic        drove_value = 1'b1;

  assign mdio = drive ? drive_value : 1'bz;

  initial
    for (int r = 0; r < 32; r++)
      registers[r] = 16'h1000 + 16'(r);

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t ns PHY %0d: %s (bit %0d)", $realtime, ADDRESS, text, count);
  endtask

  // MDC WAVEFORM
  always @(posedge mdc) begin
    rises++;
    if (active && $realtime - last_rise != PERIOD_NS)
      error($sformatf("MDC period %0.1f ns", $realtime - last_rise));
    if (!active && $realtime - last_rise < PERIOD_NS)
      error($sformatf("frame started %0.1f ns after the last rise", $realtime - last_rise));
    last_rise = $realtime;
  end

  always @(negedge mdc)
    if (last_rise >= 0.0 && $realtime - last_rise != HALF_NS)
      error($sformatf("MDC high for %0.1f ns", $realtime - last_rise));

  // No rising edge for more than a period ends a frame that is not complete.
  always #10
    if (active && $realtime - last_rise > PERIOD_NS + 40.0) begin
      error("short frame");
      active = 1'b0;
    end

  // MASTER DRIVE TIMING
  // Every change of the master's drive comes half a period after a rise. The
  // only exceptions are the drive at the first rise of a frame and the
  // release a period after the last rise.
  always @(master_drives or master_value) begin
    if (master_drives != drove || master_drives && master_value != drove_value) begin
      if (master_drives && !drove && mdc === 1'b1 && (count == 0 || count == 1 && $realtime == last_rise))
        ;
      else if (!master_drives && count == 0 && $realtime - last_rise == PERIOD_NS)
        ;
      else if ($realtime - last_rise != HALF_NS)
        error($sformatf("MDIO drive changed %0.1f ns after the rise", $realtime - last_rise));
    end
    drove       = master_drives;
    drove_value = master_value;
    if (master_drives && drive)
      error("master and PHY both drive MDIO");
  end

  // FRAME CHECK
  always @(posedge mdc) begin
    logic sample;
    sample = mdio;
    if (!active) begin
      active = 1'b1;
      count  = 0;
    end
    bits  = {bits[62:0], sample};
    count++;

    if (count > 1 && count <= 46 && !master_drives)
      error("master released a bit it must drive");
    if (count <= 32 && sample !== 1'b1)
      error("preamble bit is not 1");
    if (count == 34 && bits[1:0] !== 2'b01)
      error("start is not 01");
    if (count == 36) begin
      if (bits[1:0] !== 2'b10 && bits[1:0] !== 2'b01)
        error("opcode is neither read nor write");
      reading = bits[1:0] === 2'b10;
    end
    if (count == 46) begin
      last_phy      = bits[9:5];
      last_register = bits[4:0];
      answering     = reading && last_phy == ADDRESS;
    end
    if (count > 46 && reading && master_drives)
      error("master drives MDIO in a read's turnaround or data");
    if (count == 47 && !reading && sample !== 1'b1)
      error("write turnaround is not 10");
    if (count == 47 && reading && sample !== 1'b1)
      error("line not released in the first turnaround bit");
    if (count == 48 && !reading && sample !== 1'b0)
      error("write turnaround is not 10");
    if (count > 48 && !reading && !master_drives)
      error("master released a write's data");

    // read answer, launched with this rise
    if (answering && count >= 47 && count <= 63) begin
      drive_value <= #(answer_delay) count == 47 ? 1'b0 : registers[last_register][63 - count];
      drive       <= #(answer_delay) 1'b1;
    end

    if (count == 64) begin
      frames++;
      if ($test$plusargs("trace"))
        $display("%0t PHY %0d frame %016h", $realtime, ADDRESS, bits);
      last_write = !reading;
      last_data  = bits[15:0];
      if (!reading && last_phy == ADDRESS)
        registers[last_register] = bits[15:0];
      if (answering)
        drive <= #(answer_delay) 1'b0;
      answer_delay = answer_delay == 300.0 ? 1.0 : 300.0;
      answering    = 1'b0;
      active       = 1'b0;
      count        = 0;
    end
  end

endmodule

// Management master in the shell status block, driven through its register bus.
module mdio_master_tb;

  import build_id_pkg::*;

  localparam logic [7:0] REG_BUILD_ID     = 8'h18;
  localparam logic [7:0] REG_MDIO_COMMAND = 8'h30;
  localparam logic [7:0] REG_MDIO_STATUS  = 8'h34;
  localparam realtime    FRAME_NS         = 64 * 640.0;

  logic        clk_eng = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        bus_sel = 1'b0;
  logic        bus_write = 1'b0;
  logic [7:0]  bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic [3:0]  phy_held = '0;
  logic [3:0]  mdc;
  logic [3:0]  mdio_out;
  logic [3:0]  mdio_release;
  logic [7:0]  soft_reset;
  tri1  [3:0]  mdio;

  int          errors = 0;
  realtime     ack_time;

  always #10 clk_eng = !clk_eng;

  shell_status dut (
    .clk_eng       (clk_eng),
    .cfg_rst_n     (cfg_rst_n),
    .bus_sel       (bus_sel),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .engine_ready  (1'b1),
    .pll_locked    (1'b1),
    .rx_clock_lost (4'd0),
    .domain_rst_n  (8'hFF),
    .mdio_level    (mdio),
    .phy_held      (phy_held),
    .mdc           (mdc),
    .mdio_out      (mdio_out),
    .mdio_release  (mdio_release),
    .soft_reset    (soft_reset)
  );

  for (genvar p = 0; p < 4; p++) begin : pad
    assign mdio[p] = mdio_release[p] ? 1'bz : mdio_out[p];

    mdio_phy_model #(.ADDRESS(5'(p + 1))) phy (
      .mdc           (mdc[p]),
      .mdio          (mdio[p]),
      .master_drives (!mdio_release[p]),
      .master_value  (mdio_out[p])
    );
  end

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, text);
  endtask

  // BUS ACCESS
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_value);
    @(negedge clk_eng);
    while (bus_ack)
      @(negedge clk_eng);
    bus_sel   = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    @(posedge clk_eng);
    ack_time = $realtime;
    #1;
    if (!bus_ack)
      error("no acknowledge in the cycle after the select");
    read_value = bus_rdata;
    bus_sel    = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, data, data);
  endtask

  function automatic logic [31:0] command(input bit write, input int port, input int phy, input int register_number,
                                          input logic [15:0] data);
    return {write, 1'b0, 2'(port), 2'b00, 5'(phy), 5'(register_number), data};
  endfunction

  // FRAME TIMING
  // busy is high from the first MDC rise to the release a period after the
  // last one, exactly 64 periods.
  realtime busy_rise = -1.0;
  int      busy_frames = 0;

  always @(posedge dut.mdio_busy)
    busy_rise = $realtime;

  always @(negedge dut.mdio_busy) if (busy_rise >= 0.0) begin
    busy_frames++;
    if ($realtime - busy_rise != FRAME_NS)
      error($sformatf("busy for %0.1f ns, not %0.1f", $realtime - busy_rise, FRAME_NS));
  end

  function automatic int frames_on(input int port);
    case (port)
      0: return pad[0].phy.frames;
      1: return pad[1].phy.frames;
      2: return pad[2].phy.frames;
      default: return pad[3].phy.frames;
    endcase
  endfunction

  function automatic int rises_on(input int port);
    case (port)
      0: return pad[0].phy.rises;
      1: return pad[1].phy.rises;
      2: return pad[2].phy.rises;
      default: return pad[3].phy.rises;
    endcase
  endfunction

  function automatic logic [15:0] phy_register(input int port, input int register_number);
    case (port)
      0: return pad[0].phy.registers[register_number];
      1: return pad[1].phy.registers[register_number];
      2: return pad[2].phy.registers[register_number];
      default: return pad[3].phy.registers[register_number];
    endcase
  endfunction

  // One command, accepted, run to its end. Only the chosen port's MDC may
  // move, and it must rise in the cycle after the acknowledge.
  task automatic run_frame(input bit write, input int port, input int phy, input int register_number,
                           input logic [15:0] data, output logic [31:0] status);
    int rises_before [4];
    for (int q = 0; q < 4; q++)
      rises_before[q] = rises_on(q);
    write_register(REG_MDIO_COMMAND, command(write, port, phy, register_number, data));
    @(posedge mdc[port]);
    if ($realtime - ack_time != 20.0)
      error($sformatf("first MDC rise %0.1f ns after the acknowledge", $realtime - ack_time));
    read_register(REG_MDIO_STATUS, status);
    if (!status[0])
      error("busy not set during a frame");
    wait (!dut.mdio_busy);
    read_register(REG_MDIO_STATUS, status);
    if (status[0])
      error("busy still set after the frame");
    if (status[2:1] != 2'b00)
      error($sformatf("refusal bits %b after an accepted command", status[2:1]));
    for (int q = 0; q < 4; q++) begin
      if (q == port && rises_on(q) - rises_before[q] != 64)
        error($sformatf("port %0d saw %0d MDC rises, not 64", q, rises_on(q) - rises_before[q]));
      if (q != port && rises_on(q) != rises_before[q])
        error($sformatf("MDC of port %0d moved during a frame for port %0d", q, port));
    end
  endtask

  // TESTS
  logic [31:0] status;
  logic [31:0] value;
  logic [15:0] data;
  int          frames_before;

  initial begin
    repeat (4) @(posedge clk_eng);
    #1 cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk_eng);

    if (mdc !== 4'b0000 || mdio_release !== 4'b1111)
      error("MDC not low or MDIO not released after reset");

    read_register(REG_BUILD_ID, value);
    if (value !== BUILD_ID)
      error($sformatf("BUILD_ID reads %08h, package holds %08h", value, BUILD_ID));

    // write and read back on every port
    for (int port = 0; port < 4; port++) begin
      data = 16'hA500 ^ 16'(port * 16'h1111);
      run_frame(1'b1, port, port + 1, 4 + port, data, status);
      if (phy_register(port, 4 + port) !== data)
        error($sformatf("port %0d register %0d holds %04h after writing %04h", port, 4 + port,
                        phy_register(port, 4 + port), data));
      read_register(REG_MDIO_COMMAND, value);
      if (value !== command(1'b1, port, port + 1, 4 + port, data))
        error($sformatf("MDIO_COMMAND reads %08h", value));

      for (int number = 3; number < 6; number++) begin
        run_frame(1'b0, port, port + 1, number + port, 16'h0000, status);
        if (status[31:16] !== phy_register(port, number + port))
          error($sformatf("port %0d read register %0d gave %04h, PHY holds %04h", port, number + port,
                          status[31:16], phy_register(port, number + port)));
      end
    end

    // read from an address no PHY answers
    run_frame(1'b0, 1, 17, 2, 16'h0000, status);
    if (status[31:16] !== 16'hFFFF)
      error($sformatf("read with no PHY answering gave %04h", status[31:16]));

    // refused while busy: the frame in progress is not changed
    frames_before = frames_on(2);
    write_register(REG_MDIO_COMMAND, command(1'b1, 2, 3, 9, 16'h1234));
    repeat (100) @(posedge clk_eng);
    write_register(REG_MDIO_COMMAND, command(1'b1, 2, 3, 9, 16'hDEAD));
    write_register(REG_MDIO_COMMAND, command(1'b0, 0, 1, 9, 16'h0000));
    read_register(REG_MDIO_STATUS, status);
    if (status[2:0] !== 3'b011)
      error($sformatf("status %b after a command during a frame, not 011", status[2:0]));
    read_register(REG_MDIO_COMMAND, value);
    if (value !== command(1'b1, 2, 3, 9, 16'h1234))
      error($sformatf("MDIO_COMMAND reads %08h after a refused command", value));
    wait (!dut.mdio_busy);
    repeat (200) @(posedge clk_eng);
    if (frames_on(2) != frames_before + 1 || phy_register(2, 9) !== 16'h1234)
      error($sformatf("refused command changed the frame: %0d frames, register 9 %04h",
                      frames_on(2) - frames_before, phy_register(2, 9)));
    if (rises_on(0) != 4 * 64)
      error("refused command reached port 0");

    // refused while the PHY is held in reset, and cleared by the next command
    phy_held[3] = 1'b1;
    frames_before = frames_on(3);
    write_register(REG_MDIO_COMMAND, command(1'b1, 3, 4, 0, 16'h0000));
    read_register(REG_MDIO_STATUS, status);
    if (status[2:0] !== 3'b100)
      error($sformatf("status %b after a command to a held PHY, not 100", status[2:0]));
    repeat (3000) @(posedge clk_eng);
    if (frames_on(3) != frames_before || mdc[3] !== 1'b0)
      error("command to a held PHY started a frame");
    run_frame(1'b0, 2, 3, 0, 16'h0000, status);
    if (status[31:16] !== phy_register(2, 0))
      error("read after a refused command gave the wrong data");
    phy_held[3] = 1'b0;
    run_frame(1'b0, 3, 4, 0, 16'h0000, status);

    repeat (100) @(posedge clk_eng);
    for (int q = 0; q < 4; q++)
      if (mdc[q] !== 1'b0 || mdio_release[q] !== 1'b1)
        error($sformatf("port %0d not idle between frames", q));

    errors += pad[0].phy.errors + pad[1].phy.errors + pad[2].phy.errors + pad[3].phy.errors;
    $display("%0d frames, %0d errors", busy_frames, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

endmodule
