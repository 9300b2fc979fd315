// Loss counts after the device reset, and the trace status copies while the
// SDRAM domain is held. Included by tests.cpp after its Bench class.

constexpr uint16_t SHELL_RESET_STATE = 0x4008;
constexpr uint16_t TRACE_WRITE_POINTER = 0x3008;

// LOSS COUNT AFTER THE DEVICE RESET
// Power-up with the receive clocks of ports 0 and 1 running and those of
// ports 2 and 3 stopped. The lost flag leaves the device reset set, so no
// port has had a loss: every LOSS_COUNT and CLOCK_LOSSES reads 0 25 us after
// the button is released, and again once the flags have settled and once
// the stopped clocks have started. A stop of port 2's clock afterwards is
// the first loss and must be counted once.
void test_loss_count_reset(Bench& b, unsigned length) {
  (void)length;
  const unsigned stopped_ports[2] = {2, 3};
  for (unsigned p : stopped_ports)
    b.board.rx[p].stopped = true;
  b.board.power_up();
  b.board.run_ns(25000);

  auto read_counts = [&](const std::string& when, const uint32_t want[4]) {
    uint32_t shell[4], port[4];
    for (unsigned p = 0; p < 4; p++)
      shell[p] = b.board.reg_read(shell_loss_count(p));
    for (unsigned p = 0; p < 4; p++)
      port[p] = b.board.reg_read(packet(p, 0x20 + 4 * CLOCK_LOSS));
    std::string shown;
    for (unsigned p = 0; p < 4; p++)
      shown += " " + std::to_string(shell[p]);
    shown += ", CLOCK_LOSSES";
    for (unsigned p = 0; p < 4; p++)
      shown += " " + std::to_string(port[p]);
    bool ok = true;
    for (unsigned p = 0; p < 4; p++)
      ok &= shell[p] == want[p] && port[p] == want[p];
    if (!ok)
      b.log.fail(when + ": LOSS_COUNT" + shown + ", expected " + std::to_string(want[0]) + " " + std::to_string(want[1]) +
                 " " + std::to_string(want[2]) + " " + std::to_string(want[3]));
    std::printf("LOSS %s (%.1f us): LOSS_COUNT%s\n", when.c_str(), b.board.now_ps() / 1e6, shown.c_str());
  };
  const uint32_t none[4] = {0, 0, 0, 0};
  read_counts("25 us after the device reset", none);

  // ports 0 and 1 clear, ports 2 and 3 stay lost
  if (!b.board.run_until([&] { return (b.board.reg_read(SHELL_STATUS) & 0xF0) == 0xC0; }, 100000)) {
    b.log.fail("receive clock flags read " + hex64(b.board.reg_read(SHELL_STATUS) >> 4 & 0xF) + ", expected c");
    return;
  }
  read_counts("flags settled", none);

  for (unsigned p : stopped_ports) {
    b.board.rx[p].stopped = false;
    b.board.rx[p].next_edge = double(b.board.now_ps()) + 1000.0;
  }
  if (!b.board.run_until([&] { return (b.board.reg_read(SHELL_STATUS) & 0xF0) == 0; }, 100000)) {
    b.log.fail("receive clocks of ports 2 and 3 still flagged lost after they started");
    return;
  }
  read_counts("clocks 2 and 3 started", none);

  // a real loss on port 2
  b.board.rx[2].stopped = true;
  if (!b.board.run_until([&] { return (b.board.reg_read(SHELL_STATUS) >> 6 & 1) != 0; }, 20000)) {
    b.log.fail("stopped clock of port 2 not flagged lost");
    return;
  }
  b.board.rx[2].stopped = false;
  b.board.rx[2].next_edge = double(b.board.now_ps()) + 1000.0;
  b.board.run_ns(2000);
  const uint32_t one_on_port2[4] = {0, 0, 1, 0};
  read_counts("clock 2 stopped once", one_on_port2);
}

// STATUS COPIES THROUGH AN SDRAM HOLD
// Tracing at line rate on four ports, RESET_HOLD bit 1 is written at a
// moment that moves from trial to trial, and the trace registers are read
// 4 us later, while the SDRAM domain is still held. STATUS must read 0
// (SDRAM not ready, and no flag of a side that is in reset), and
// WRITE_POINTER and RECORD_COUNT must read 0 like the SDRAM side's own
// registers. Each trial first waits for the SDRAM to be ready with records
// stored, so a copy left over from before the hold cannot read as zero.
void test_sdram_hold_status(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  const size_t queued = 400;                   // frames a port, about 270 us at line rate
  unsigned ready_faults = 0, copy_faults = 0;
  std::string first_fault;

  for (unsigned trial = 0; trial < length; trial++) {
    for (unsigned p = 0; p < 4; p++)
      while (b.board.phy[p].queue.size() < queued)
        b.send(p, b.random_frame(64, 64, false));
    if (!b.board.run_until([&] { return (b.board.reg_read(TRACE_STATUS) & 1) != 0; }, 400000)) {
      b.log.fail("trial " + std::to_string(trial) + ": SDRAM not ready");
      return;
    }
    b.board.run_ns(2000);
    uint32_t records_before = b.board.reg_read(TRACE_RECORDS);
    uint32_t status_before = b.board.reg_read(TRACE_STATUS);
    b.expect(records_before > 0 && (status_before & 1) != 0,
             "trial " + std::to_string(trial) + ": " + std::to_string(records_before) + " records, STATUS " +
                 hex64(status_before) + " before the hold");

    // The picosecond part moves the write against the status transfers.
    b.board.run_ns(500.0 + b.below(3000) + b.below(1000) / 1000.0);
    b.board.reg_write(SHELL_RESET_HOLD, RESET_SDRAM);
    uint64_t hold_ps = b.board.now_ps();
    b.board.run_ns(4000);
    uint32_t status = b.board.reg_read(TRACE_STATUS);
    uint32_t pointer = b.board.reg_read(TRACE_WRITE_POINTER);
    uint32_t records = b.board.reg_read(TRACE_RECORDS);
    uint32_t reset_state = b.board.reg_read(SHELL_RESET_STATE);
    bool held = (b.board.domain_reset_n() >> 1 & 1) == 0 && (reset_state & RESET_SDRAM) != 0;
    b.board.reg_write(SHELL_RESET_HOLD, 0);

    std::string label = "trial " + std::to_string(trial) + " (hold written at " +
                        std::to_string(hold_ps / 1000) + " ns)";
    if (!held) {
      b.log.fail(label + ": SDRAM domain not in reset at the reads, RESET_STATE " + hex64(reset_state));
      continue;
    }
    bool ready_wrong = (status & 1) != 0;
    bool copies_wrong = status != 0 || pointer != 0 || records != 0;
    ready_faults += ready_wrong;
    copy_faults += copies_wrong;
    std::string values = "STATUS " + hex64(status) + ", WRITE_POINTER " + hex64(pointer) + ", RECORD_COUNT " +
                         std::to_string(records);
    if (copies_wrong && first_fault.empty())
      first_fault = label + ": " + values;
    std::printf("HOLD %s: %s, %u records before the hold\n", label.c_str(), values.c_str(), records_before);
  }
  if (copy_faults)
    b.log.fail(std::to_string(copy_faults) + " of " + std::to_string(length) + " SDRAM holds left copies from before the "
               "reset (" + std::to_string(ready_faults) + " with SDRAM ready read as 1), first " + first_fault +
               ", expected all 0");
  std::printf("HOLD %u trials, %u with SDRAM ready read as 1, %u with a copy not at its reset value\n", length,
              ready_faults, copy_faults);
}
