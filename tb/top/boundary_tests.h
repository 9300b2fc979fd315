// Trace backlog behind a hot key, sequencer starts against a frame on the
// line, and the arm and disarm rows of the trace window. Included by
// tests.cpp after trace_tests.h.

// Largest fill of one port FIFO that the trace specification derives (106
// records at the meeting point of the two delivery bounds, and 2 more for a
// refresh or a read burst).
constexpr int PORT_FIFO_BOUND = 108;

// Engine port 4 + i of sequencer i sits in group (4 + i) % 4 with packet
// port i % 4.
const unsigned group_sequencer[4] = {4, 1, 2, 3};

void boundary_begin() {
  probe_begin();
  boundary_probe = BoundaryProbe();
}

// Results of one sequencer run at the port, from result first on, against
// the model stream and the registers read after the run.
struct RunRegisters {
  uint32_t issued = 0, results = 0, errors = 0, signature = 0;
};

RunRegisters read_run_registers(Bench& b, unsigned index) {
  RunRegisters r;
  r.issued = b.board.reg_read(sequencer(index, 0x58));
  r.results = b.board.reg_read(sequencer(index, 0x54));
  r.errors = b.board.reg_read(sequencer(index, 0x5C));
  r.signature = b.board.reg_read(sequencer(index, 0x50));
  return r;
}

void check_run(Bench& b, unsigned index, const mapmodel::SequencerSettings& settings, size_t first, uint32_t length,
               const RunRegisters& registers, const std::string& label) {
  const auto& seen = engine_probe.results[4 + index];
  size_t count = seen.size() > first ? seen.size() - first : 0;
  if (registers.issued != length || registers.results != length || count < length) {
    b.log.fail(label + ": issued " + std::to_string(registers.issued) + " results " + std::to_string(registers.results) +
               ", port gave " + std::to_string(count) + " of " + std::to_string(length));
    return;
  }
  mapmodel::SequencerStream stream(settings);
  uint32_t signature = mapmodel::SEQ_SIGNATURE_START;
  unsigned order_errors = 0;
  for (size_t n = 0; n < length; n++) {
    mapmodel::Call want = stream.next();
    const PortResult& got = seen[first + n];
    if (got.call.op != want.op || got.call.map != want.map || !(got.call.key == want.key) ||
        got.call.operand != want.operand || got.call.compare != 0) {
      b.log.fail(label + ": call " + std::to_string(n) + " is " + mapmodel::op_name(got.call.op) + " map " +
                 std::to_string(got.call.map) + " operand " + hex64(got.call.operand) + ", model stream gives " +
                 mapmodel::op_name(want.op) + " map " + std::to_string(want.map) + " operand " + hex64(want.operand) +
                 (got.call.key == want.key ? "" : ", keys differ"));
      return;
    }
    signature = mapmodel::sequencer_signature(signature, got.result);
    order_errors += !mapmodel::sequencer_result_allowed(got.call.op, got.result);
  }
  b.expect(registers.errors == order_errors, label + ": ERRORS " + std::to_string(registers.errors) + ", model " +
                                                  std::to_string(order_errors));
  b.expect(registers.signature == signature, label + ": SIGNATURE " + hex64(registers.signature) + ", model " +
                                                 hex64(signature));
}

// Each packet port's calls at the engine must be its frames' calls in order.
void check_packet_calls(Bench& b) {
  for (unsigned p = 0; p < 4; p++) {
    std::vector<Call> want;
    for (const auto& f : b.sent[p])
      if (f.calls) {
        Call c[3];
        frame_calls(f, p, packet_maps, c);
        want.insert(want.end(), c, c + 3);
      }
    const auto& seen = engine_probe.results[p];
    bool ok = seen.size() == want.size();
    for (size_t i = 0; ok && i < want.size(); i++)
      ok = seen[i].call.op == want[i].op && seen[i].call.key == want[i].key && seen[i].call.operand == want[i].operand;
    b.expect(ok, "port " + std::to_string(p) + " calls differ from its frames (" + std::to_string(seen.size()) + " of " +
                     std::to_string(want.size()) + ")");
  }
}

// TRACE BACKLOG BEHIND A HOT KEY
// Sequencers 1 to 11 run fetch-adds at full rate on the counter elements
// that the packet ports add to, while minimum frames arrive at line rate on
// all four ports. The engine serves the packet calls ahead of the hot
// bucket's queue, so in the second phase the probe also holds the packet
// ports' results for HOLD_NS, which leaves 16 results in each reorder buffer
// and fills the bridges behind them, the backlog that the trace
// specification sizes. Every record must reach the SDRAM in order with none
// dropped, and the fill of each port FIFO is compared with the bound of the
// trace specification.
constexpr double HOLD_NS = 18000.0;          // 27 frames, the bridge holds 32

struct PacketLatency {
  uint64_t longest = 0, total = 0, samples = 0;
};

PacketLatency packet_latency(size_t first[4]) {
  PacketLatency l;
  for (unsigned p = 0; p < 4; p++) {
    const auto& calls = engine_probe.call_cycles[p];
    const auto& results = engine_probe.results[p];
    for (size_t k = first[p]; k < results.size() && k < calls.size(); k++) {
      uint64_t wait = results[k].cycle - calls[k];
      l.total += wait;
      l.samples++;
      l.longest = std::max(l.longest, wait);
    }
    first[p] = results.size();
  }
  return l;
}

void test_hot_backlog(Bench& b, unsigned length) {
  boundary_begin();
  if (!b.setup() || !probe_start(b))
    return;

  mapmodel::SequencerSettings settings[12];
  std::vector<unsigned> running;
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  const unsigned ops[8] = {mapmodel::FETCH_ADD, mapmodel::FETCH_ADD, mapmodel::LOOKUP, mapmodel::FETCH_ADD,
                           mapmodel::CMPXCHG, mapmodel::FETCH_ADD, mapmodel::FETCH_ADD, mapmodel::REPLACE};
  for (unsigned i = 1; i < 12; i++) {
    mapmodel::SequencerSettings& s = settings[i];
    s.seed = 0x6A09E667u * i + b.below(1000);
    s.key_space = 4;
    s.hot_share = i < 9 ? 256 : 224;
    s.hot_index = 4 * (i % 4) + (i / 4) % 2;
    s.maps[0] = MAP_COUNTER;
    s.operand = 0x0000000100000000ull * i + 1;
    for (unsigned t = 0; t < 64; t++)
      s.table[t] = mapmodel::sequencer_entry(ops[t % 8], 0, mapmodel::SEQ_KEY_INDEX, t % 5 == 2);
    program_sequencer(writes, i, s, 0, 256);
    running.push_back(i);
  }
  write_batch(b, writes);
  start_sequencers(b, running);
  b.board.run_ns(2000);

  // minimum TCP and UDP frames at line rate, classes 0 and 1 of every port
  auto queue_minimum = [&] {
    for (unsigned p = 0; p < 4; p++)
      for (unsigned i = 0; i < length; i++)
        b.send(p, make_frame(b.below(2) ? FrameKind::UDP : FrameKind::TCP, 64, b.tuples.draw(b.below(2) ? 17 : 6)));
  };
  auto wait_idle = [&]() -> bool {
    if (!b.board.run_until([&] { return b.phys_idle(); }, 4e6)) {
      b.log.fail("frames still queued at the PHYs");
      return false;
    }
    b.board.run_ns(20000);
    return true;
  };
  size_t latency_from[4] = {0, 0, 0, 0};

  // PHASE 1, HOT KEY ALONE
  queue_minimum();
  if (!wait_idle())
    return;
  PacketLatency hot = packet_latency(latency_from);
  int hot_peak[4];
  std::copy(boundary_probe.fifo_peak, boundary_probe.fifo_peak + 4, hot_peak);
  std::fill(boundary_probe.fifo_peak, boundary_probe.fifo_peak + 4, 0);

  // PHASE 2, RESULTS HELD
  uint64_t phase_start = b.board.phy[0].frames_sent;
  queue_minimum();
  b.board.run_until([&] { return b.board.phy[0].frames_sent >= phase_start + length / 4; }, 1e6);
  uint64_t hold_cycle = engine_probe.now();
  boundary_probe.hold_packet_results = true;
  b.board.run_ns(HOLD_NS);
  boundary_probe.hold_packet_results = false;
  uint64_t release_cycle = engine_probe.now();
  if (!wait_idle())
    return;
  PacketLatency held = packet_latency(latency_from);

  writes.clear();
  for (unsigned i : running)
    writes.push_back({sequencer(i, 0x04), 2});
  write_batch(b, writes);
  if (!wait_sequencers(b, running, 400000) ||
      !b.board.run_until([&] { return !engine_probe.in_flight(); }, 400000)) {
    b.log.fail("calls still in flight after the sequencers stopped");
    return;
  }

  // CHECKS
  b.model = engine_probe.model;
  b.check_counters();
  check_packet_calls(b);
  for (unsigned i : running) {
    uint32_t issued = b.board.reg_read(sequencer(i, 0x58));
    check_sequencer_against_probe(b, i, settings[i], issued);
  }
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  uint32_t drops = b.board.reg_read(TRACE_DROPS);
  const size_t first[4] = {0, 0, 0, 0};
  const unsigned first_seq[4] = {0, 0, 0, 0};
  check_records_against_probe(b, b.read_trace(records), first, first_seq, "trace");
  b.expect(drops == 0, std::to_string(drops) + " records dropped with the SDRAM side running");
  for (unsigned p = 0; p < 4; p++) {
    int peak = std::max(hot_peak[p], boundary_probe.fifo_peak[p]);
    b.expect(peak <= PORT_FIFO_BOUND, "port " + std::to_string(p) + " FIFO held " + std::to_string(peak) +
                                          " records, over the bound of " + std::to_string(PORT_FIFO_BOUND));
    b.expect(boundary_probe.fifo_peak[p] > 16, "port " + std::to_string(p) + " FIFO held at most " +
                                                   std::to_string(boundary_probe.fifo_peak[p]) +
                                                   " records after the hold, so no backlog was built");
    b.expect(boundary_probe.fifo_level[p] == 0, "port " + std::to_string(p) + " FIFO still holds " +
                                                    std::to_string(boundary_probe.fifo_level[p]) + " records");
  }
  b.check_counter_array();

  uint64_t hot_calls = 0;
  for (unsigned i : running)
    hot_calls += engine_probe.results[4 + i].size();
  std::printf("BACKLOG %u records, %u dropped, %llu sequencer calls, %llu accepted behind their bucket\n", records, drops,
              (unsigned long long)hot_calls, (unsigned long long)engine_probe.same_bucket_waits);
  std::printf("BACKLOG hot key alone: packet results after %.1f cycles on average and %llu at most, port FIFO peaks %d %d "
              "%d %d\n",
              hot.samples ? double(hot.total) / hot.samples : 0.0, (unsigned long long)hot.longest, hot_peak[0],
              hot_peak[1], hot_peak[2], hot_peak[3]);
  std::printf("BACKLOG results held %llu cycles: packet results after %llu cycles at most, port FIFO peaks %d %d %d %d "
              "against the bound %d and the depth 512\n",
              (unsigned long long)(release_cycle - hold_cycle), (unsigned long long)held.longest,
              boundary_probe.fifo_peak[0], boundary_probe.fifo_peak[1], boundary_probe.fifo_peak[2],
              boundary_probe.fifo_peak[3], PORT_FIFO_BOUND);
  probe_report(b);
}

// SEQUENCER START AGAINST A FRAME ON THE LINE
// The START of a sequencer is written through the bridge so that the write
// lands while a frame is received on the packet port of the sequencer's own
// group: in the preamble, in the middle of the frame, at its last byte, and
// late enough that the sequencer's first call meets the frame's first call
// at the pipeline. The sequencers add to the counter element of that port's
// frames, so the packet and sequencer results depend on each other.
enum LaunchPoint { LAUNCH_PREAMBLE, LAUNCH_MIDDLE, LAUNCH_LAST_BYTE, LAUNCH_CALLS_MEET, LAUNCH_POINTS };
const char* launch_names[LAUNCH_POINTS] = {"preamble", "middle", "last byte", "calls meet"};

struct LaunchTrial {
  unsigned port = 0, index = 0;
  int point = -1;
  bool on_frame = false;                       // the START saw the trial frame on the line
  size_t position = 0, frame_bytes = 0;        // position counts the preamble and SFD
  int64_t call_distance = 0;                   // first packet call less first sequencer call, cycles
};

void test_launch_frame(Bench& b, unsigned length) {
  boundary_begin();
  if (!b.setup() || !probe_start(b))
    return;

  const uint32_t run_calls = 24;
  mapmodel::SequencerSettings settings[4];
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  const unsigned ops[8] = {mapmodel::FETCH_ADD, mapmodel::LOOKUP, mapmodel::FETCH_ADD, mapmodel::CMPXCHG,
                           mapmodel::FETCH_ADD, mapmodel::UPDATE, mapmodel::FETCH_ADD, mapmodel::LOOKUP};
  for (unsigned p = 0; p < 4; p++) {
    mapmodel::SequencerSettings& s = settings[p];
    s.seed = 0xBB67AE85u * (p + 1) + b.below(1000);
    s.key_space = 4;
    s.hot_share = 160;
    s.hot_index = 4 * p + 1;                   // UDP frames of port p
    s.maps[0] = MAP_COUNTER;
    s.operand = 0x10000ull * (p + 1) + 3;
    for (unsigned t = 0; t < 64; t++)
      s.table[t] = mapmodel::sequencer_entry(ops[t % 8], 0, mapmodel::SEQ_KEY_INDEX, t % 3 == 1);
    program_sequencer(writes, group_sequencer[p], s, run_calls, 256);
  }
  write_batch(b, writes);

  // START WATCH
  unsigned watched_port = 0;
  uint64_t frames_before = 0, start_ps = 0;
  bool started = false;
  LaunchTrial seen;
  boundary_probe.on_start = [&](unsigned) {
    const PhySender& s = b.board.phy[watched_port];
    started = true;
    start_ps = b.board.now_ps();
    seen.on_frame = s.active && s.frames_sent == frames_before;
    seen.position = s.position;
    seen.frame_bytes = s.current.bytes.size();
  };
  auto launch = [&](unsigned index) {
    b.board.send_command(0x01, {uint8_t(sequencer(index, 0x04)), uint8_t(sequencer(index, 0x04) >> 8), 1, 0, 0, 0});
  };
  auto finish_run = [&](unsigned index) -> bool {
    HostResponse response;
    if (!b.board.take_response(response, 20000) || response.code != 0x81) {
      b.log.fail("START write not answered");
      return false;
    }
    if (!b.board.run_until([&] { return (b.board.reg_read(sequencer(index, 0x08)) & 2) != 0; }, 200000)) {
      b.log.fail("sequencer " + std::to_string(index) + " run not done");
      return false;
    }
    return true;
  };

  // Latency from the write command to the START, with the line idle.
  started = false;
  uint64_t sent_ps = b.board.now_ps();
  launch(group_sequencer[1]);
  if (!b.board.run_until([&] { return started; }, 20000)) {
    b.log.fail("START not seen");
    return;
  }
  double latency_ns = double(start_ps - sent_ps) / 1000.0;
  unsigned latency_samples = 1;
  if (!finish_run(group_sequencer[1]))
    return;

  std::vector<LaunchTrial> trials(1);
  std::vector<RunRegisters> registers = {read_run_registers(b, group_sequencer[1])};
  std::vector<size_t> run_first = {0};
  trials[0].port = 1;
  trials[0].index = group_sequencer[1];
  double meet_bytes = 40.0;                    // last byte to the START that meets the calls, learned

  // The target is the byte on the line, preamble and SFD included, that the
  // START should meet. It is dithered so that the jitter of the bridge and
  // the clocks spreads the landing.
  auto run_trial = [&](unsigned port, int wanted) -> bool {
    unsigned index = group_sequencer[port];
    if (!b.board.run_until([&] { return b.board.phy[port].idle(); }, 200000)) {
      b.log.fail("port " + std::to_string(port) + " not idle before a trial");
      return false;
    }
    Frame frame = make_frame(FrameKind::UDP, 64 + 4 * b.below(17), b.tuples.draw(17));
    double last_byte = 8.0 + frame.bytes.size() - 1.0;
    double target = wanted == LAUNCH_PREAMBLE    ? 1.0 + 0.5 * b.below(10)
                    : wanted == LAUNCH_MIDDLE    ? 8.0 + frame.bytes.size() / 2.0 + b.below(9) - 4.0
                    : wanted == LAUNCH_LAST_BYTE ? last_byte + 0.25 * b.below(5) - 0.5
                                                 : last_byte + meet_bytes + 0.5 * b.below(9) - 2.0;
    for (unsigned p = 0; p < 4; p++)
      if (p != port)
        b.send(p, b.random_frame(64, 128, false));
    size_t first = engine_probe.results[4 + index].size();
    size_t packet_calls = engine_probe.call_cycles[port].size();
    size_t sequencer_calls = engine_probe.sequencer_call_cycles[index].size();
    watched_port = port;
    frames_before = b.board.phy[port].frames_sent;
    seen = LaunchTrial();
    started = false;

    // Byte k of a frame queued at an idle port is on the line about
    // 8 (k + 0.5) ns later.
    double lead = latency_ns - 8.0 * (target + 0.5);
    if (lead >= 0) {
      launch(index);
      sent_ps = b.board.now_ps();
      b.board.run_ns(lead);
      b.send(port, frame, 12);
    } else {
      b.send(port, frame, 12);
      b.board.run_ns(-lead);
      launch(index);
      sent_ps = b.board.now_ps();
    }
    if (!b.board.run_until([&] { return started; }, 20000)) {
      b.log.fail("START not seen");
      return false;
    }
    latency_samples++;
    latency_ns += (double(start_ps - sent_ps) / 1000.0 - latency_ns) / latency_samples;
    if (!finish_run(index) || !b.board.run_until([&] { return b.board.phy[port].idle(); }, 200000))
      return false;
    b.board.run_ns(3000);

    LaunchTrial t = seen;
    t.port = port;
    t.index = index;
    size_t last = 8 + t.frame_bytes - 1;
    if (t.on_frame && t.position < 7)
      t.point = LAUNCH_PREAMBLE;
    else if (t.on_frame && t.position >= 8 + t.frame_bytes / 4 && t.position <= 8 + 3 * t.frame_bytes / 4)
      t.point = LAUNCH_MIDDLE;
    else if (t.on_frame && t.position == last)
      t.point = LAUNCH_LAST_BYTE;
    const auto& packet = engine_probe.call_cycles[port];
    const auto& own = engine_probe.sequencer_call_cycles[index];
    if (packet.size() > packet_calls && own.size() > sequencer_calls) {
      t.call_distance = int64_t(packet[packet_calls]) - int64_t(own[sequencer_calls]);
      if (wanted == LAUNCH_CALLS_MEET && t.call_distance >= -2 && t.call_distance <= 2)
        t.point = LAUNCH_CALLS_MEET;
      if (t.point == LAUNCH_LAST_BYTE)
        meet_bytes = 2.5 * double(t.call_distance);
    } else {
      b.log.fail("port " + std::to_string(port) + ": no packet or sequencer call in a trial");
      return false;
    }
    trials.push_back(t);
    registers.push_back(read_run_registers(b, index));
    run_first.push_back(first);
    return true;
  };

  // TRIALS
  // Each point is tried on every port until it is hit, up to 16 times a round.
  unsigned hits[4][LAUNCH_POINTS] = {};
  for (unsigned round = 0; round < length; round++)
    for (unsigned port = 0; port < 4; port++)
      for (int point = 0; point < LAUNCH_POINTS; point++)
        for (unsigned tries = 0; tries < 16 && hits[port][point] <= round; tries++) {
          if (!run_trial(port, point))
            return;
          if (trials.back().point >= 0)
            hits[port][trials.back().point]++;
        }
  boundary_probe.on_start = nullptr;

  for (unsigned port = 0; port < 4; port++)
    for (int point = 0; point < LAUNCH_POINTS; point++)
      b.expect(hits[port][point] >= length, "port " + std::to_string(port) + ": START " + launch_names[point] +
                                                " reached " + std::to_string(hits[port][point]) + " times");

  // CHECKS
  if (!b.drain())
    return;
  b.model = engine_probe.model;
  b.check_counters();
  check_packet_calls(b);
  for (size_t k = 0; k < trials.size(); k++) {
    const LaunchTrial& t = trials[k];
    check_run(b, t.index, settings[t.port], run_first[k], run_calls, registers[k],
              "trial " + std::to_string(k) + " (port " + std::to_string(t.port) + ", START at byte " +
                  std::to_string(t.position) + ")");
  }
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  const size_t first[4] = {0, 0, 0, 0};
  const unsigned first_seq[4] = {0, 0, 0, 0};
  check_records_against_probe(b, b.read_trace(records), first, first_seq, "trace");
  b.expect(b.board.reg_read(TRACE_DROPS) == 0, "trace dropped records");
  b.check_counter_array();

  std::printf("LAUNCH %zu trials, START %.0f ns after its write on average\n", trials.size(), latency_ns);
  for (int point = 0; point < LAUNCH_POINTS; point++) {
    int64_t low = INT64_MAX, high = INT64_MIN;
    unsigned count = 0;
    for (const auto& t : trials)
      if (t.point == point) {
        low = std::min(low, t.call_distance);
        high = std::max(high, t.call_distance);
        count++;
      }
    std::printf("LAUNCH %s: %u trials, first packet call %lld to %lld cycles after the first sequencer call\n",
                launch_names[point], count, (long long)(count ? low : 0), (long long)(count ? high : 0));
  }
  probe_report(b);
}

// WINDOW ARM AND DISARM BOUNDARIES
// With every lane busy, the window is armed with a mask of zero, so it
// triggers on its first row, and it is disarmed while armed on a value that
// never comes. After an arm write in cycle t the first row must hold the
// lane results of cycle t - 1, and after a disarm write in cycle t the last
// row must hold those of cycle t - 3. A case counts only when the lanes were
// valid in the cycle named and the cycles on either side, with rows that
// differ, so a row one cycle early or late cannot pass.
const size_t WINDOW_CHECK_ROWS = 8;

bool rows_differ(const LaneRow& a, const LaneRow& c) {
  for (unsigned l = 0; l < 4; l++) {
    const LaneRecord& x = a.lanes[l];
    const LaneRecord& y = c.lanes[l];
    if (x.valid != y.valid || (x.valid && (lane_word0(x) != lane_word0(y) || x.value != y.value)))
      return true;
  }
  return false;
}

// Probe row of the given cycle, or -1.
long row_of_cycle(uint64_t cycle) {
  size_t i = probe_row_after(cycle - 1);
  return i < engine_probe.rows.size() && engine_probe.rows[i].cycle == cycle ? long(i) : -1;
}

// Word 0 of every lane against the probe rows from first on, without a
// report, to name the lane cycle that a window row holds.
bool words0_match(const std::vector<WindowRow>& window, size_t first) {
  if (first + window.size() > engine_probe.rows.size())
    return false;
  for (size_t i = 0; i < window.size(); i++)
    for (unsigned l = 0; l < 4; l++) {
      const LaneRecord& r = engine_probe.rows[first + i].lanes[l];
      uint32_t word0 = window[i].words[3 * l];
      if ((word0 & 1) != unsigned(r.valid))
        return false;
      if (r.valid && ((word0 ^ lane_word0(r)) & (r.digest_known ? 0xFFFFFFFFu : 0x0000FFFFu)) != 0)
        return false;
    }
  return true;
}

// The rows of cycles t - 2, t - 1 and t must be present and differ in turn.
bool sharp_boundary(uint64_t t) {
  long before = row_of_cycle(t - 2), at = row_of_cycle(t - 1), after = row_of_cycle(t);
  return before >= 0 && at >= 0 && after >= 0 && rows_differ(engine_probe.rows[before], engine_probe.rows[at]) &&
         rows_differ(engine_probe.rows[at], engine_probe.rows[after]);
}

void window_boundary_runs(Bench& b, unsigned length, bool arm_cases, bool disarm_cases) {
  boundary_begin();
  if (!b.setup() || !probe_start(b))
    return;
  start_lane_load(b);
  queue_frames(b, 40 * length);

  unsigned arms = 0, disarms = 0, tries = 0;
  while ((arm_cases && arms < length) || (disarm_cases && disarms < length)) {
    if (++tries > 40 * length) {
      b.log.fail("only " + std::to_string(arms) + " arm and " + std::to_string(disarms) +
                 " disarm cases with busy lanes at the boundary");
      break;
    }

    // ARM
    if (arm_cases && arms < length) {
      size_t writes_before = boundary_probe.window_writes.size();
      write_batch(b, {{WINDOW_PRETRIGGER, 0}, {WINDOW_MATCH, 0}, {WINDOW_MASK, 0}, {WINDOW_CONTROL, 1}});
      if (!b.board.run_until([&] { return (b.board.reg_read(WINDOW_STATUS) & 4) != 0; }, 400000)) {
        b.log.fail("window armed with mask 0 never finished");
        return;
      }
      if (boundary_probe.window_writes.size() != writes_before + 1 || boundary_probe.window_writes.back().value != 1) {
        b.log.fail("arm write not seen once by the probe");
        return;
      }
      uint64_t t = boundary_probe.window_writes.back().cycle;
      if (sharp_boundary(t)) {
        uint32_t trigger_row = b.board.reg_read(WINDOW_TRIGGER_ROW);
        size_t first = probe_row_after(t - 2);
        std::vector<WindowRow> window = read_window(b, trigger_row, first, WINDOW_CHECK_ROWS);
        bool ok = compare_window(b, window, trigger_row, first, WINDOW_CHECK_ROWS,
                                 "arm at cycle " + std::to_string(t) + ", first row against lane cycle t - 1");
        std::printf("WINDOW arm written in cycle %llu: first row %u holds lane cycle %llu, %s\n", (unsigned long long)t,
                    trigger_row, (unsigned long long)engine_probe.rows[first].cycle, ok ? "match" : "differ");
        arms++;
        if (!ok)
          return;
      }
    }

    // DISARM
    if (disarm_cases && disarms < length) {
      write_batch(b, {{WINDOW_MATCH, 15u << 1}, {WINDOW_MASK, 0x1Eu}, {WINDOW_CONTROL, 1}});
      b.board.run_ns(2000 + 20.0 * b.below(50));
      size_t writes_before = boundary_probe.window_writes.size();
      write_batch(b, {{WINDOW_CONTROL, 0}});
      if (boundary_probe.window_writes.size() != writes_before + 1 || boundary_probe.window_writes.back().value != 0) {
        b.log.fail("disarm write not seen once by the probe");
        return;
      }
      uint64_t t = boundary_probe.window_writes.back().cycle;
      b.board.run_ns(200);
      uint32_t status = b.board.reg_read(WINDOW_STATUS);
      b.expect(status == 0, "WINDOW_STATUS " + hex64(status) + " after the disarm");
      if (sharp_boundary(t - 2)) {
        uint32_t write_row = b.board.reg_read(WINDOW_WRITE_ROW);
        size_t last = probe_row_after(t - 3) - 1;     // last row of a cycle up to t - 3
        unsigned start = (write_row + WINDOW_ROWS - WINDOW_CHECK_ROWS) % WINDOW_ROWS;
        size_t first = last + 1 - WINDOW_CHECK_ROWS;
        std::vector<WindowRow> window = read_window(b, start, first, WINDOW_CHECK_ROWS);
        bool ok = compare_window(b, window, start, first, WINDOW_CHECK_ROWS,
                                 "disarm at cycle " + std::to_string(t) + ", last row against lane cycle t - 3");
        std::printf("WINDOW disarm written in cycle %llu: last row %u against lane cycle %llu, %s\n",
                    (unsigned long long)t, (write_row + WINDOW_ROWS - 1) % WINDOW_ROWS,
                    (unsigned long long)engine_probe.rows[last].cycle, ok ? "match" : "differ");
        if (!ok) {
          for (uint64_t back = 0; back <= 5; back++) {
            long row = row_of_cycle(t - back);
            if (row >= long(WINDOW_CHECK_ROWS) && words0_match(window, size_t(row) + 1 - WINDOW_CHECK_ROWS))
              std::printf("WINDOW disarm: word 0 of every lane of the last rows matches the lanes up to "
                          "cycle t - %llu\n", (unsigned long long)back);
          }
          return;
        }
        disarms++;
      }
    }
  }
  stop_lane_load(b);
  if (!b.drain())
    return;
  b.model = engine_probe.model;
  b.check_counters();
  std::printf("WINDOW boundaries: %u arm and %u disarm cases in %u tries\n", arms, disarms, tries);
  probe_report(b);
}

void test_window_arm(Bench& b, unsigned length) { window_boundary_runs(b, length, true, false); }
void test_window_disarm(Bench& b, unsigned length) { window_boundary_runs(b, length, false, true); }
