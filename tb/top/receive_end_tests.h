// Receive resets asserted around the end of a frame. Included by tests.cpp
// after its Bench class.

// Outcome of one frame whose receive side was reset near its end. The offset
// is A - L in rising edges of RXC, with L the edge that samples the frame's
// last byte and A the first edge at which the top's receive reset is low.
struct EndTrial {
  unsigned port = 0;
  int offset = 0;
  unsigned good = 0, partial = 0, other = 0;
};

// The packet path makes a frame partial for A - L of 2 or less and complete
// from 3 on, with the behavioural DDR capture of this testbench.
constexpr int END_LAST_PARTIAL = 2;

// Offsets that each port must see at least once: the last four cycles of the
// frame, the boundary and the cycles after it up to the bridge write.
constexpr int END_FIRST_REQUIRED = -2;
constexpr int END_LAST_REQUIRED = 7;

void test_rx_reset_end(Bench& b, unsigned length) {
  if (!b.setup())
    return;

  // RECEIVE CLOCK WATCH
  // Rising edges are counted per port. The trial frame's last byte is the one
  // sampled at the rising edge where the sender shows its last position. The
  // reset falls between two edges, so the next edge is the first to see it.
  struct Watch {
    uint64_t edges = 0, rising = 0;
    bool armed = false;
    int64_t last_byte = -1, reset_at = -1;
    uint64_t reset_ps = 0;
    bool last_reset_n = true;
    size_t last_position = 0;
  } watch[4];
  b.board.after_eval = [&] {
    for (unsigned p = 0; p < 4; p++) {
      Watch& w = watch[p];
      const ClockSource& clock = b.board.rx[p];
      if (clock.edges != w.edges) {
        w.edges = clock.edges;
        if (clock.level) {
          w.rising++;
          const PhySender& s = b.board.phy[p];
          if (w.armed && s.active && s.position == w.last_position)
            w.last_byte = int64_t(w.rising);
        }
      }
      bool reset_n = (b.board.domain_reset_n() >> (4 + p)) & 1;
      if (w.armed && !reset_n && w.last_reset_n && w.reset_at < 0) {
        w.reset_at = int64_t(w.rising) + 1;
        w.reset_ps = b.board.now_ps();
      }
      w.last_reset_n = reset_n;
    }
  };

  auto counter = [&](unsigned port, Counter n) { return b.board.reg_read(packet(port, 0x20 + 4 * n)); };
  const Counter others[] = {BAD_FCS, RUNT, OVERSIZE, NON_IPV4, RX_ERROR, BRIDGE_FULL};

  std::vector<EndTrial> trials;
  std::vector<Frame> complete[4];
  double latency_ns = 1500.0;                  // pulse write to receive reset, mean of the trials
  unsigned latency_samples = 0;
  unsigned partial_total[4] = {};

  // Pulse with the line idle, to measure the latency from the write to the
  // receive reset.
  auto calibrate = [&](unsigned port) -> bool {
    Watch& w = watch[port];
    w.armed = true;
    w.reset_at = -1;
    b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), uint8_t(reset_rx(port)), 0, 0, 0});
    uint64_t sent_ps = b.board.now_ps();
    HostResponse response;
    b.board.take_response(response, 20000);
    bool seen = b.board.run_until([&] { return w.reset_at >= 0 && ((b.board.domain_reset_n() >> (4 + port)) & 1); }, 20000);
    w.armed = false;
    if (!seen) {
      b.log.fail("receive reset of port " + std::to_string(port) + " not seen");
      return false;
    }
    latency_ns = double(w.reset_ps - sent_ps) / 1000.0;
    latency_samples = 1;
    b.board.run_ns(3000);
    return true;
  };

  auto run_trial = [&](unsigned port, double target) -> bool {
    Watch& w = watch[port];
    Frame frame = make_frame(b.below(2) ? FrameKind::UDP : FrameKind::TCP, 64 + 4 * b.below(3), b.tuples.draw(b.below(2) ? 17 : 6));
    uint32_t before[COUNTERS];
    for (unsigned n = 0; n < COUNTERS; n++)
      before[n] = counter(port, Counter(n));

    // background frames on the other ports
    for (unsigned p = 0; p < 4; p++)
      if (p != port)
        b.send(p, b.random_frame(64, 128, false));

    // The last byte is sampled about 8 * (8 + length) ns after the frame is
    // queued, so the frame is queued to put the reset at the target offset.
    double frame_ns = 8.0 * (8.0 + frame.bytes.size());
    double lead = latency_ns - frame_ns - 8.0 * (target - 1.0);
    w.armed = true;
    w.last_byte = w.reset_at = -1;
    w.last_position = 8 + frame.bytes.size() - 1;
    uint64_t sent_ps = 0;
    if (lead >= 0) {
      b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), uint8_t(reset_rx(port)), 0, 0, 0});
      sent_ps = b.board.now_ps();
      b.board.run_ns(lead);
      b.board.phy[port].queue.push_back({frame.bytes, frame.error, 12});
    } else {
      b.board.phy[port].queue.push_back({frame.bytes, frame.error, 12});
      b.board.run_ns(-lead);
      b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), uint8_t(reset_rx(port)), 0, 0, 0});
      sent_ps = b.board.now_ps();
    }
    if (!b.board.run_until([&] { return w.reset_at >= 0; }, 20000)) {
      b.log.fail("receive reset of port " + std::to_string(port) + " not seen");
      return false;
    }
    HostResponse response;
    b.board.take_response(response, 20000);
    if (!b.board.run_until([&] { return b.board.phy[port].idle() && ((b.board.domain_reset_n() >> (4 + port)) & 1); }, 20000)) {
      b.log.fail("port " + std::to_string(port) + " stays in reset");
      return false;
    }
    w.armed = false;
    if (w.last_byte < 0) {
      b.log.fail("port " + std::to_string(port) + ": last byte of the trial frame not seen");
      return false;
    }
    latency_samples++;
    latency_ns += (double(w.reset_ps - sent_ps) / 1000.0 - latency_ns) / latency_samples;
    b.board.run_ns(3000);

    EndTrial t;
    t.port = port;
    t.offset = int(w.reset_at - w.last_byte);
    uint32_t after[COUNTERS];
    for (unsigned n = 0; n < COUNTERS; n++)
      after[n] = counter(port, Counter(n));
    t.good = after[GOOD] - before[GOOD];
    t.partial = after[PARTIAL] - before[PARTIAL];
    for (Counter n : others)
      t.other += after[n] - before[n];
    trials.push_back(t);

    std::string where = "port " + std::to_string(port) + " reset at A - L = " + std::to_string(t.offset) + ": ";
    b.expect(t.good + t.partial + t.other == 1, where + "good " + std::to_string(t.good) + ", partial " +
                                                    std::to_string(t.partial) + ", other " + std::to_string(t.other) +
                                                    ", expected exactly one outcome");
    b.expect(after[CALLS] - before[CALLS] == 3 * t.good, where + std::to_string(after[CALLS] - before[CALLS]) +
                                                             " calls for " + std::to_string(t.good) + " good frames");
    if (t.offset <= END_LAST_PARTIAL)
      b.expect(t.partial == 1 && t.good == 0, where + "the frame must be partial");
    else
      b.expect(t.good == 1 && t.partial == 0, where + "the frame must be complete");
    b.expect(after[CLOCK_LOSS] == before[CLOCK_LOSS], where + "clock loss counted");

    if (t.good == 1) {
      b.sent[port].push_back(frame);
      b.optional_frames[port].push_back(false);
    }
    partial_total[port] += t.partial;
    return true;
  };

  // TRIALS
  // The targets step through the frame's end and the receive pipeline, and
  // offsets that jitter left out are tried again.
  for (unsigned port = 0; port < 4; port++) {
    if (!calibrate(port))
      return;
    for (unsigned i = 0; i < length; i++) {
      double target = END_FIRST_REQUIRED - 1.0 + (END_LAST_REQUIRED - END_FIRST_REQUIRED + 2.0) * (i + 0.5) / length;
      if (!run_trial(port, target))
        return;
    }
    for (int offset = END_FIRST_REQUIRED; offset <= END_LAST_REQUIRED; offset++)
      for (unsigned tries = 0; tries < 12; tries++) {
        bool hit = false;
        for (const auto& t : trials)
          hit |= t.port == port && t.offset == offset;
        if (hit)
          break;
        if (!run_trial(port, offset + 0.1 * b.below(10)))
          return;
      }
  }

  // COVERAGE
  for (unsigned port = 0; port < 4; port++) {
    std::map<int, std::pair<unsigned, unsigned>> by_offset;
    for (const auto& t : trials)
      if (t.port == port) {
        by_offset[t.offset].first += t.partial;
        by_offset[t.offset].second += t.good + t.other;
      }
    for (int offset = END_FIRST_REQUIRED; offset <= END_LAST_REQUIRED; offset++)
      b.expect(by_offset.count(offset) != 0, "port " + std::to_string(port) + ": no reset landed at offset " + std::to_string(offset));
    std::printf("RXEND port %u:", port);
    for (const auto& [offset, outcome] : by_offset)
      std::printf(" %d:%u/%u", offset, outcome.first, outcome.second);
    std::printf("  (A - L:partial/complete)\n");
  }
  b.board.after_eval = nullptr;

  if (!b.drain())
    return;
  b.check_counters({PARTIAL});
  for (unsigned p = 0; p < 4; p++)
    b.expect(b.counter_delta(p, PARTIAL) == partial_total[p], "port " + std::to_string(p) + " partial counter " +
                                                                 std::to_string(b.counter_delta(p, PARTIAL)) + ", trials " +
                                                                 std::to_string(partial_total[p]));
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  b.check_trace_exact(b.read_trace(records));
  b.check_counter_array();
}
