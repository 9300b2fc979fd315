// Event counters read as a host would, around an engine pulse, and the build
// identification. Included by tests.cpp after atomic_tests.h.

constexpr uint16_t ENGINE_CYCLE = 0x0008;
constexpr uint16_t ENGINE_SNAPSHOT = 0x0010;
constexpr uint16_t SHELL_BUILD_ID = 0x4018;
uint16_t engine_count(unsigned i) { return uint16_t(0x200 + 4 * i); }

// counter index
constexpr unsigned CYCLE_LOW = 0;
constexpr unsigned CYCLE_HIGH = 1;
constexpr unsigned ENGINE_RESETS = 2;
unsigned port_accepted(unsigned p) { return 16 + p; }
unsigned port_waiting(unsigned p) { return 32 + p; }
unsigned bank_accepted(unsigned b) { return 48 + b; }
unsigned bank_parked(unsigned b) { return 56 + b; }
unsigned bank_waiting(unsigned b) { return 64 + b; }
unsigned result_held(unsigned p) { return 72 + p; }
unsigned walks(unsigned w) { return 88 + w; }
unsigned node_reads(unsigned w) { return 90 + w; }
bool counter_listed(unsigned i) { return i <= 2 || (i >= 16 && i < 88) || (i >= 88 && i < 92); }

// clk_eng is 50 MHz from an oscillator 20 ppm slow, and the bounds allow
// 500 ppm either way.
constexpr double ENGINE_PERIOD_LOW_NS = 19.99;
constexpr double ENGINE_PERIOD_HIGH_NS = 20.01;

uint32_t le32_of(const std::vector<uint8_t>& b) {
  return b.size() < 4 ? 0xFFFFFFFFu : b[0] | (uint32_t(b[1]) << 8) | (uint32_t(b[2]) << 16) | (uint32_t(b[3]) << 24);
}

// Register reads sent sixteen at a time and answered in order.
std::vector<uint32_t> read_batch(Bench& b, const std::vector<uint16_t>& addresses) {
  std::vector<uint32_t> out;
  size_t sent = 0;
  while (out.size() < addresses.size()) {
    while (sent < addresses.size() && sent - out.size() < 16) {
      b.board.send_command(0x02, {uint8_t(addresses[sent]), uint8_t(addresses[sent] >> 8)});
      sent++;
    }
    HostResponse r;
    if (!b.board.take_response(r, 400000.0) || r.code != 0x82 || r.payload.size() != 4) {
      b.log.fail("register read " + std::to_string(out.size()) + " of a batch not answered");
      return out;
    }
    out.push_back(le32_of(r.payload));
  }
  return out;
}

struct CounterSnapshot {
  uint32_t count[128] = {};
  uint64_t sent_ps = 0;                        // SNAPSHOT write queued
  uint64_t answered_ps = 0;                    // its response taken
  HostProbe probe;
  uint32_t calls_issued[4] = {};
  uint64_t cycle() const { return count[CYCLE_LOW] | (uint64_t(count[CYCLE_HIGH]) << 32); }
};

bool take_snapshot(Bench& b, CounterSnapshot& s) {
  s.sent_ps = b.board.now_ps();
  b.board.reg_write(ENGINE_SNAPSHOT, 1);
  s.answered_ps = b.board.now_ps();
  s.probe = host_probe;
  std::vector<uint16_t> addresses;
  for (unsigned i = 0; i < 128; i++)
    addresses.push_back(engine_count(i));
  for (unsigned p = 0; p < 4; p++)
    addresses.push_back(packet(p, 0x20 + 4 * CALLS));
  std::vector<uint32_t> values = read_batch(b, addresses);
  if (values.size() != addresses.size())
    return false;
  for (unsigned i = 0; i < 128; i++)
    s.count[i] = values[i];
  for (unsigned p = 0; p < 4; p++)
    s.calls_issued[p] = values[128 + p];
  for (unsigned i = 0; i < 128; i++)
    b.expect(counter_listed(i) || s.count[i] == 0, "COUNT[" + std::to_string(i) + "] reads " + hex64(s.count[i]));
  return b.link_clean();
}

// Checks one interval between two snapshots. Calls are counted by the probe
// at the request ports. Without an engine reset inside, every call counts
// exactly. With one, a strobe set in the last cycle before the reset is
// cleared by it, so each counter may miss one event, and the calls in flight
// at the reset (at most 16 outstanding on each of the five busy ports) may
// never reach a bank or a walker. A frame whose three calls were all taken
// has left its bridge and is not issued again.
void check_interval(Bench& b, const CounterSnapshot& a, const CounterSnapshot& z, unsigned resets, uint64_t lpm_low,
                    uint64_t lpm_high, const std::string& label) {
  auto delta = [&](unsigned i) { return uint32_t(z.count[i] - a.count[i]); };
  uint64_t cycles = z.cycle() - a.cycle();
  uint64_t low = uint64_t(double(z.sent_ps - a.answered_ps) / 1000.0 / ENGINE_PERIOD_HIGH_NS);
  uint64_t high = uint64_t(double(z.answered_ps - a.sent_ps) / 1000.0 / ENGINE_PERIOD_LOW_NS) + 1;
  b.expect(cycles >= low && cycles <= high, label + ": CYCLE advanced " + std::to_string(cycles) + ", expected " +
                                                std::to_string(low) + " to " + std::to_string(high));
  b.expect(delta(ENGINE_RESETS) == resets, label + ": ENGINE_RESETS advanced " + std::to_string(delta(ENGINE_RESETS)) +
                                               ", expected " + std::to_string(resets));
  for (unsigned i = 0; i < 128; i++)
    b.expect(delta(i) <= cycles || i == CYCLE_LOW || i == CYCLE_HIGH,
             label + ": COUNT[" + std::to_string(i) + "] advanced " + std::to_string(delta(i)) + " in " +
                 std::to_string(cycles) + " cycles");

  unsigned slack = resets ? 1 : 0;
  uint64_t port_sum = 0, probe_sum = 0;
  for (unsigned p = 0; p < 16; p++) {
    uint64_t calls = z.probe.accepts[p] - a.probe.accepts[p];
    uint32_t accepted = delta(port_accepted(p));
    std::string name = label + ": port " + std::to_string(p);
    b.expect(accepted <= calls && accepted + slack >= calls,
             name + " PORT_ACCEPTED " + std::to_string(accepted) + ", calls accepted at the port " + std::to_string(calls));
    if (p < 4) {
      uint32_t issued = z.calls_issued[p] - a.calls_issued[p];
      b.expect(accepted <= issued && accepted + slack >= issued,
               name + " PORT_ACCEPTED " + std::to_string(accepted) + ", CALLS_ISSUED " + std::to_string(issued));
    }
    b.expect(delta(port_waiting(p)) >= accepted, name + " PORT_WAITING " + std::to_string(delta(port_waiting(p))) +
                                                     " below its " + std::to_string(accepted) + " calls");
    if (calls == 0)
      b.expect(delta(port_waiting(p)) == 0 && delta(result_held(p)) == 0,
               name + " without calls has PORT_WAITING " + std::to_string(delta(port_waiting(p))) + " and RESULT_HELD " +
                   std::to_string(delta(result_held(p))));
    port_sum += accepted;
    probe_sum += calls;
  }

  uint64_t bank_sum = 0;
  for (unsigned k = 0; k < 8; k++) {
    bank_sum += delta(bank_accepted(k));
    b.expect(delta(bank_parked(k)) <= delta(bank_accepted(k)),
             label + ": bank " + std::to_string(k) + " parked " + std::to_string(delta(bank_parked(k))) + " of " +
                 std::to_string(delta(bank_accepted(k))));
  }
  uint64_t lost = resets ? 5 * 16 + 8 : 0;
  b.expect(bank_sum <= probe_sum && bank_sum + lost >= probe_sum,
           label + ": banks took " + std::to_string(bank_sum) + " calls, ports " + std::to_string(probe_sum));

  uint64_t walk_sum = delta(walks(0)) + delta(walks(1));
  uint64_t read_sum = delta(node_reads(0)) + delta(node_reads(1));
  b.expect(walk_sum <= lpm_high && walk_sum + lost >= lpm_low,
           label + ": " + std::to_string(walk_sum) + " walks for " + std::to_string(lpm_low) + " to " +
               std::to_string(lpm_high) + " LPM lookups");
  b.expect(read_sum >= walk_sum, label + ": " + std::to_string(read_sum) + " node reads for " + std::to_string(walk_sum) + " walks");

  uint64_t held = 0, bank_waits = 0, port_waits = 0, parked = 0;
  for (unsigned p = 0; p < 16; p++) {
    held += delta(result_held(p));
    port_waits += delta(port_waiting(p));
  }
  for (unsigned k = 0; k < 8; k++) {
    bank_waits += delta(bank_waiting(k));
    parked += delta(bank_parked(k));
  }
  std::printf("PERF %s: %llu cycles, %u engine resets, ports took %llu calls (probe %llu), banks %llu, parked %llu, "
              "bank waits %llu, port waits %llu, results held %llu, walks %llu, node reads %llu\n",
              label.c_str(), (unsigned long long)cycles, delta(ENGINE_RESETS), (unsigned long long)port_sum,
              (unsigned long long)probe_sum, (unsigned long long)bank_sum, (unsigned long long)parked,
              (unsigned long long)bank_waits, (unsigned long long)port_waits, (unsigned long long)held,
              (unsigned long long)walk_sum, (unsigned long long)read_sum);
}

// Host LPM lookups and fetch-adds on port 4.
std::vector<Call> host_mix(Bench& b, unsigned count, uint64_t& lpm_calls) {
  std::vector<Call> calls;
  const auto& pool = b.tuples.pool();
  for (unsigned i = 0; i < count; i++) {
    if (i % 2) {
      calls.push_back(Bench::make_call(mapmodel::LPM_LOOKUP, MAP_LPM, mapmodel::lpm_key(pool[i % pool.size()].destination)));
      lpm_calls++;
    } else {
      calls.push_back(Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, Bench::index_key(i % 8), i + 1));
    }
  }
  return calls;
}

uint64_t good_frames(Bench& b, size_t from[4]) {
  uint64_t n = 0;
  for (unsigned p = 0; p < 4; p++)
    for (size_t i = from[p]; i < b.sent[p].size(); i++)
      n += b.sent[p][i].calls;
  return n;
}

// PERF READ ACROSS AN ENGINE PULSE
// Three snapshots: one after setup, one after a first interval of frames
// and host calls, one after a second interval with an engine pulse in the
// middle of its traffic. The second interval is the case in which the
// engine's own CYCLE register gives a wrong difference, and ENGINE_RESETS
// must tell the reader so.
void test_event_counters(Bench& b, unsigned length) {
  host_probe = HostProbe();
  if (!b.setup())
    return;
  uint32_t early[3] = {b.board.reg_read(engine_count(CYCLE_LOW)), b.board.reg_read(engine_count(ENGINE_RESETS)),
                       b.board.reg_read(engine_count(port_accepted(4)))};
  b.expect(early[0] == 0 && early[1] == 0 && early[2] == 0,
           "COUNT registers before the first SNAPSHOT: " + hex64(early[0]) + " " + hex64(early[1]) + " " + hex64(early[2]));

  CounterSnapshot s0, s1, s2;
  if (!take_snapshot(b, s0))
    return;
  b.expect(s0.count[ENGINE_RESETS] == 1, "ENGINE_RESETS " + std::to_string(s0.count[ENGINE_RESETS]) + " after the start");
  b.expect(s0.count[CYCLE_HIGH] == 0 && s0.cycle() > 0 &&
               s0.cycle() <= uint64_t(double(s0.answered_ps) / 1000.0 / ENGINE_PERIOD_LOW_NS),
           "CYCLE " + std::to_string(s0.cycle()) + " at " + std::to_string(s0.answered_ps / 1e6) + " us");
  b.board.run_ns(5000);
  uint32_t again = b.board.reg_read(engine_count(CYCLE_LOW));
  b.expect(again == s0.count[CYCLE_LOW], "COUNT[0] moved from " + hex64(s0.count[CYCLE_LOW]) + " to " + hex64(again) +
                                             " without a SNAPSHOT write");

  // FIRST INTERVAL
  size_t from[4];
  for (unsigned p = 0; p < 4; p++)
    from[p] = b.sent[p].size();
  uint64_t lpm_calls = 0;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 128, false));
  b.host_calls(host_mix(b, 40, lpm_calls));
  if (!b.drain())
    return;
  lpm_calls += good_frames(b, from);
  if (!take_snapshot(b, s1))
    return;
  check_interval(b, s0, s1, 0, lpm_calls, lpm_calls, "first interval");

  // SECOND INTERVAL WITH AN ENGINE PULSE
  for (unsigned p = 0; p < 4; p++)
    from[p] = b.sent[p].size();
  lpm_calls = 0;
  b.host_calls(host_mix(b, 20, lpm_calls));
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 64, false));
  b.board.run_until([&] { return b.board.phy[0].frames_sent >= b.sent[0].size() - length / 2; }, 1e6);
  uint64_t cycle_read_ps = b.board.now_ps();
  uint32_t cycle_before = b.board.reg_read(ENGINE_CYCLE);

  // The ports run in step, so a seeded delay of up to one minimum frame
  // decides whether the pulse lands between the calls of their frames.
  b.board.run_ns(b.below(672));
  b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), RESET_ENGINE, 0, 0, 0});
  b.board.pending_tags.clear();
  if (!b.board.run_until([&] { return !b.board.engine_ready(); }, 10000)) {
    b.log.fail("engine reset pulse not seen");
    return;
  }
  for (unsigned p = 0; p < 4; p++)
    b.expect(b.board.phy[p].frames_sent < b.sent[p].size(), "port " + std::to_string(p) + " had sent all its frames at the pulse");
  uint64_t in_flight = 0, cut_frames = 0;
  for (unsigned p = 0; p < 4; p++) {
    in_flight += host_probe.accepts[p] - host_probe.results[p];
    cut_frames += host_probe.accepts[p] % 3 != 0;
  }
  std::printf("PERF engine pulse with %zu frames left on port 0, %llu packet calls in flight, %llu frames cut between "
              "their calls\n", b.sent[0].size() - b.board.phy[0].frames_sent, (unsigned long long)in_flight,
              (unsigned long long)cut_frames);
  if (!b.board.run_until([&] { return b.board.engine_ready(); }, 60000)) {
    b.log.fail("engine not ready after its reset");
    return;
  }
  HostResponse stray;
  if (b.board.raw_response(stray, 2000))
    b.log.fail("response to the pulse write: " + describe(stray));
  b.model.reset();
  if (!b.enter_host_mode())
    return;
  if (!b.drain())
    return;
  b.board.reg_write(TRACE_CONTROL, 1);
  uint64_t after_lpm = 0;
  b.host_calls(host_mix(b, 20, after_lpm), false);
  lpm_calls += after_lpm;
  uint64_t cycle_after_ps = b.board.now_ps();
  uint32_t cycle_after = b.board.reg_read(ENGINE_CYCLE);

  // Frames at a bridge when the pulse came are issued again in full, so the
  // walks are bounded above by the frames that CALLS_ISSUED counts.
  uint64_t lpm_low = lpm_calls + good_frames(b, from);
  if (!take_snapshot(b, s2))
    return;
  uint64_t lpm_high = lpm_calls;
  for (unsigned p = 0; p < 4; p++)
    lpm_high += (s2.calls_issued[p] - s1.calls_issued[p] + 2) / 3;
  check_interval(b, s1, s2, 1, lpm_low, lpm_high, "interval with an engine pulse");

  // R13: the engine CYCLE register restarted, the snapshot cycle did not
  double elapsed_cycles = double(cycle_after_ps - cycle_read_ps) / 1000.0 / 20.0;
  b.expect(double(cycle_after) < elapsed_cycles - 64,
           "engine CYCLE went from " + std::to_string(cycle_before) + " to " + std::to_string(cycle_after) +
               " across the pulse, as if it had not restarted");
  b.expect(s2.count[ENGINE_RESETS] == 2, "ENGINE_RESETS " + std::to_string(s2.count[ENGINE_RESETS]) + " after one pulse");
  std::printf("PERF R13: engine CYCLE register %u then %u over %.0f cycles (difference %u), snapshot CYCLE %llu then %llu, "
              "ENGINE_RESETS %u then %u\n",
              cycle_before, cycle_after, elapsed_cycles, uint32_t(cycle_after - cycle_before),
              (unsigned long long)s1.cycle(), (unsigned long long)s2.cycle(), s1.count[ENGINE_RESETS],
              s2.count[ENGINE_RESETS]);
}

// BUILD IDENTIFICATION
void test_build_id(Bench& b, unsigned length) {
  (void)length;
  uint32_t want = 0;
  std::string problem;
  if (!package_build_id(want, problem)) {
    b.log.fail("build identification: " + problem);
    return;
  }
  if (!b.setup(false))
    return;
  uint32_t got = b.board.reg_read(SHELL_BUILD_ID);
  b.expect(got == want, "BUILD_ID reads " + hex64(got) + ", the package holds " + hex64(want));

  // neighbours of BUILD_ID in the same read select
  uint32_t id = b.board.reg_read(0x4000);
  b.expect(id == 0x5348454C, "status ID reads " + hex64(id) + ", expected 0x5348454C");
  uint32_t in_reset = b.board.reg_read(0x4008);
  b.expect(in_reset == 0, "RESET_STATE reads " + hex64(in_reset) + " with every domain running");
  b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), RESET_ENGINE, 0, 0, 0});
  b.board.pending_tags.clear();
  b.board.run_until([&] { return !b.board.engine_ready(); }, 10000);
  if (!b.board.run_until([&] { return b.board.engine_ready(); }, 60000)) {
    b.log.fail("engine not ready after its reset");
    return;
  }
  HostResponse stray;
  if (b.board.raw_response(stray, 2000))
    b.log.fail("response to the pulse write: " + describe(stray));
  uint32_t after = b.board.reg_read(SHELL_BUILD_ID);
  b.expect(after == want, "BUILD_ID reads " + hex64(after) + " after an engine pulse");
  std::printf("BUILD_ID %08x, package %08x\n", got, want);
}
