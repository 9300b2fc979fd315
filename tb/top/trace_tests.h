// Trace window read through the host bridge, and the trace stream through an
// engine reset. Included by tests.cpp after probe_tests.h.

// WINDOW REGISTERS
constexpr uint16_t WINDOW_CONTROL = 0x3020;
constexpr uint16_t WINDOW_STATUS = 0x3024;
constexpr uint16_t WINDOW_PRETRIGGER = 0x3028;
constexpr uint16_t WINDOW_MATCH = 0x302C;
constexpr uint16_t WINDOW_MASK = 0x3030;
constexpr uint16_t WINDOW_TRIGGER_ROW = 0x3034;
constexpr uint16_t WINDOW_WRITE_ROW = 0x3038;
constexpr uint16_t WINDOW_FILL = 0x303C;
constexpr uint16_t WINDOW_ADDRESS = 0x3040;
constexpr uint16_t WINDOW_DATA = 0x3044;
constexpr unsigned WINDOW_ROWS = 512;

struct WindowRow {
  uint32_t words[13];
};

uint32_t lane_word0(const LaneRecord& r) {
  return uint32_t(r.valid) | r.port << 1 | r.op << 5 | r.map << 9 | r.status << 13 | uint32_t(r.digest) << 16;
}

bool trigger_hit(const LaneRow& row, uint32_t match, uint32_t mask) {
  for (const auto& lane : row.lanes)
    if (lane.valid && ((lane_word0(lane) ^ match) & mask & 0xFFFFFFFEu) == 0)
      return true;
  return false;
}

// Reads count rows from window row start on, in the order of the probe's
// rows from first on. Word 0 of every lane and the stamp are read for each
// row, the value words only of the lanes that the model has valid, since a
// lane that is not valid is compared in its valid bit only.
std::vector<WindowRow> read_window(Bench& b, unsigned start, size_t first, unsigned count) {
  std::vector<WindowRow> rows(count);
  if (first + count > engine_probe.rows.size()) {
    b.log.fail("the probe holds " + std::to_string(engine_probe.rows.size()) + " rows, the window check needs " +
               std::to_string(first + count));
    return {};
  }
  const unsigned batch = 16;
  for (unsigned from = 0; from < count; from += batch) {
    unsigned to = std::min(count, from + batch);
    std::vector<std::pair<unsigned, unsigned>> reads;      // row, word
    for (unsigned i = from; i < to; i++) {
      unsigned row = (start + i) % WINDOW_ROWS;
      b.board.send_command(0x01, {uint8_t(WINDOW_ADDRESS), uint8_t(WINDOW_ADDRESS >> 8), uint8_t(row), uint8_t(row >> 8), 0, 0});
      std::memset(rows[i].words, 0, sizeof(rows[i].words));
      for (unsigned w = 0; w < 13; w++) {
        bool wanted = w % 3 == 0 || (w < 12 && engine_probe.rows[first + i].lanes[w / 3].valid);
        if (!wanted)
          continue;
        uint16_t address = uint16_t(WINDOW_DATA + 4 * w);
        b.board.send_command(0x02, {uint8_t(address), uint8_t(address >> 8)});
        reads.push_back({i, w});
      }
    }
    size_t k = 0;
    for (unsigned i = from; i < to; i++) {
      HostResponse r;
      if (!b.board.take_response(r, 200000.0) || r.code != 0x81) {
        b.log.fail("window address write not answered");
        return {};
      }
      for (; k < reads.size() && reads[k].first == i; k++) {
        if (!b.board.take_response(r, 200000.0) || r.code != 0x82 || r.payload.size() != 4) {
          b.log.fail("window data read not answered");
          return {};
        }
        rows[i].words[reads[k].second] = r.payload[0] | r.payload[1] << 8 | r.payload[2] << 16 | uint32_t(r.payload[3]) << 24;
      }
    }
  }
  return rows;
}

// Compares rows read by read_window with the probe's rows from first on. A
// lane that was not valid is compared in its valid bit only, and the stamps
// must step as the cycles of the probe rows do.
bool compare_window(Bench& b, const std::vector<WindowRow>& window, unsigned start, size_t first, unsigned count,
                    const std::string& label) {
  if (window.size() != count)
    return false;
  for (unsigned i = 0; i < count; i++) {
    const WindowRow& got = window[i];
    const LaneRow& want = engine_probe.rows[first + i];
    std::string where = label + ": window row " + std::to_string((start + i) % WINDOW_ROWS) + " (" + std::to_string(i) +
                        " from the first)";
    for (unsigned l = 0; l < 4; l++) {
      const LaneRecord& r = want.lanes[l];
      uint32_t word0 = got.words[3 * l];
      uint64_t value = got.words[3 * l + 1] | uint64_t(got.words[3 * l + 2]) << 32;
      bool ok = (word0 & 1) == unsigned(r.valid);
      if (ok && r.valid) {
        uint32_t mask = r.digest_known ? 0xFFFFFFFFu : 0x0000FFFFu;
        ok = ((word0 ^ lane_word0(r)) & mask) == 0 && value == r.value;
      }
      if (!ok) {
        b.log.fail(where + " lane " + std::to_string(l) + " holds " + hex64(word0) + " value " + hex64(value) +
                   ", model " + hex64(lane_word0(r)) + " value " + hex64(r.value) + (r.valid ? "" : " (not valid)"));
        return false;
      }
    }
    if (i > 0) {
      uint32_t step = (got.words[12] - window[i - 1].words[12]) & 0xFFF;
      uint32_t cycles = uint32_t(want.cycle - engine_probe.rows[first + i - 1].cycle) & 0xFFF;
      if (step != cycles) {
        b.log.fail(where + " stamp steps by " + std::to_string(step) + ", the lanes by " + std::to_string(cycles) + " cycles");
        return false;
      }
    }
  }
  return true;
}

// Background load on every lane: ports 5 to 7 (sequencers 1 to 3) run until
// stopped, sequencer 1 writing map 4 and the other two reading.
void start_lane_load(Bench& b) {
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned i = 1; i <= 3; i++) {
    mapmodel::SequencerSettings s;
    s.seed = 0x1F2E3D4u * i + b.below(1000);
    s.key_space = 6;
    s.hot_share = 32;
    s.hot_index = 3;
    s.maps[0] = i == 1 ? MAP_SEQ_HASH : MAP_FLOW;
    s.maps[1] = MAP_LPM;
    s.maps[2] = MAP_COUNTER;
    s.operand = 0x11 * i;
    const unsigned writer[4] = {mapmodel::INSERT, mapmodel::FETCH_ADD, mapmodel::DELETE, mapmodel::UPDATE};
    for (unsigned t = 0; t < 64; t++) {
      unsigned pick = t % 4;
      s.table[t] = pick == 3   ? mapmodel::sequencer_entry(mapmodel::LPM_LOOKUP, 1, mapmodel::SEQ_KEY_ADDRESS)
                   : pick == 2 ? mapmodel::sequencer_entry(mapmodel::LOOKUP, 2, mapmodel::SEQ_KEY_INDEX)
                   : i == 1    ? mapmodel::sequencer_entry(writer[(t / 4) % 4], 0, mapmodel::SEQ_KEY_HASHED)
                               : mapmodel::sequencer_entry(mapmodel::LOOKUP, 0, mapmodel::SEQ_KEY_HASHED);
    }
    program_sequencer(writes, i, s, 0, 40);
  }
  for (unsigned i = 1; i <= 3; i++)
    writes.push_back({sequencer(i, 0x04), 1});
  write_batch(b, writes);
}

void stop_lane_load(Bench& b) {
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned i = 1; i <= 3; i++)
    writes.push_back({sequencer(i, 0x04), 2});
  write_batch(b, writes);
}

void queue_frames(Bench& b, unsigned per_port) {
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < per_port; i++)
      b.send(p, b.random_frame(64, 100, false));
}

// Probe row index of the first cycle after the given cycle.
size_t probe_row_after(uint64_t cycle) {
  size_t i = 0;
  while (i < engine_probe.rows.size() && engine_probe.rows[i].cycle <= cycle)
    i++;
  return i;
}

// One armed window, triggered by a host fetch-add on map 5 once the window
// is full, read back and compared row by row.
void window_case(Bench& b, unsigned pretrigger, unsigned serial) {
  std::string label = "pre-trigger " + std::to_string(pretrigger);
  uint32_t element = 20 + serial % 40;
  Call trigger_call = Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, Bench::index_key(element), 0x100 + serial);
  mapmodel::Route route = b.model.route(trigger_call);
  uint32_t match = 1u | 4u << 1 | unsigned(mapmodel::FETCH_ADD) << 5 | MAP_SEQ_ARRAY << 9 | uint32_t(route.digest) << 16;
  uint32_t mask = 0xFFFF1FFEu;                           // port, op, map and digest

  queue_frames(b, 50);
  write_batch(b, {{WINDOW_PRETRIGGER, pretrigger}, {WINDOW_MATCH, match}, {WINDOW_MASK, mask}, {WINDOW_CONTROL, 1}});
  uint64_t armed_at = engine_probe.now();
  if (!b.board.run_until([&] { return b.board.reg_read(WINDOW_FILL) >= WINDOW_ROWS; }, 400000)) {
    b.log.fail(label + ": window never filled");
    return;
  }
  uint32_t status = b.board.reg_read(WINDOW_STATUS);
  b.expect(status == 1, label + ": WINDOW_STATUS " + hex64(status) + " before the trigger");

  Result got = b.board.host_call(4, trigger_call);
  b.expect(got.status == mapmodel::OK, label + ": trigger call status " + std::to_string(got.status));
  if (!b.board.run_until([&] { return (b.board.reg_read(WINDOW_STATUS) & 4) != 0; }, 400000)) {
    b.log.fail(label + ": window not done after the trigger");
    return;
  }
  status = b.board.reg_read(WINDOW_STATUS);
  uint32_t trigger_row = b.board.reg_read(WINDOW_TRIGGER_ROW);
  uint32_t fill = b.board.reg_read(WINDOW_FILL);
  uint32_t write_row = b.board.reg_read(WINDOW_WRITE_ROW);
  b.expect(status == 6, label + ": WINDOW_STATUS " + hex64(status) + " when done");
  b.expect(fill == WINDOW_ROWS, label + ": FILL " + std::to_string(fill));
  b.expect(write_row == ((trigger_row + WINDOW_ROWS - pretrigger) & 511),
           label + ": WRITE_ROW " + std::to_string(write_row) + " with the trigger at " + std::to_string(trigger_row));

  // the model's trigger is the first matching row after arming
  size_t first_armed = probe_row_after(armed_at);
  size_t trigger = first_armed;
  while (trigger < engine_probe.rows.size() && !trigger_hit(engine_probe.rows[trigger], match, mask))
    trigger++;
  if (trigger == engine_probe.rows.size() || trigger < first_armed + pretrigger) {
    b.log.fail(label + ": no trigger row in the probe record after arming");
    return;
  }
  unsigned start = (trigger_row + WINDOW_ROWS - pretrigger) & 511;
  std::vector<WindowRow> window = read_window(b, start, trigger - pretrigger, WINDOW_ROWS);
  bool ok = compare_window(b, window, start, trigger - pretrigger, WINDOW_ROWS, label);
  std::printf("WINDOW pre-trigger %u: trigger row %u, %zu rows after arming to the trigger, 512 rows %s\n", pretrigger,
              trigger_row, trigger - first_armed, ok ? "match" : "differ");
}

// Windows with pre-trigger depths from 0 to 511 under packet, sequencer
// and host traffic on all four lanes.
void window_runs(Bench& b, const std::vector<unsigned>& depths) {
  probe_begin();
  if (!b.setup() || !probe_start(b))
    return;
  start_lane_load(b);
  for (size_t k = 0; k < depths.size(); k++)
    window_case(b, depths[k], unsigned(k));
  stop_lane_load(b);
  if (!b.drain())
    return;
  b.model = engine_probe.model;
  b.check_counters();
  probe_report(b);
}

void test_trace_window(Bench& b, unsigned length) {
  std::vector<unsigned> depths = {0, 511};
  if (length > 2)
    depths = {0, 1, 2, 100, 137, 255, 256, 384, 509, 510, 511};
  window_runs(b, depths);
}

// Pulses the engine reset and waits until it has been released, so that the
// host can set up the trace before the bank clear ends.
bool engine_reset_pulse(Bench& b) {
  b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), RESET_ENGINE, 0, 0, 0});
  b.board.pending_tags.clear();
  if (!b.board.run_until([&] { return !(b.board.domain_reset_n() & 1); }, 10000)) {
    b.log.fail("engine reset pulse not seen");
    return false;
  }
  if (!b.board.run_until([&] { return (b.board.domain_reset_n() & 1) != 0; }, 10000)) {
    b.log.fail("engine reset not released");
    return false;
  }
  b.model.reset();
  return true;
}

// The writes must have been answered while the banks were still clearing.
void write_before_ready(Bench& b, const std::vector<std::pair<uint16_t, uint32_t>>& writes, const std::string& what) {
  write_batch(b, writes);
  b.expect(!b.board.engine_ready(), what + " answered only after the engine was ready");
  if (!b.board.run_until([&] { return b.board.engine_ready(); }, 30000))
    b.log.fail("engine not ready after its reset");
}

// A window armed across an engine reset is cleared and captures nothing
// afterwards. Armed again while the banks clear, it triggers on the first
// result after the reset, and its rows from there on match.
void test_window_reset(Bench& b, unsigned length) {
  probe_begin();
  if (!b.setup() || !probe_start(b))
    return;
  const unsigned pretrigger = length % WINDOW_ROWS;

  // armed on a value no call carries (port 15 is never used)
  queue_frames(b, 60);
  write_batch(b, {{WINDOW_PRETRIGGER, 5}, {WINDOW_MATCH, 15u << 1}, {WINDOW_MASK, 0x1Eu}, {WINDOW_CONTROL, 1}});
  b.board.run_until([&] { return b.board.reg_read(WINDOW_FILL) >= 100; }, 200000);
  b.expect(b.board.reg_read(WINDOW_STATUS) == 1, "window not armed before the engine reset");
  if (!engine_reset_pulse(b))
    return;
  if (!b.board.run_until([&] { return b.board.engine_ready(); }, 30000)) {
    b.log.fail("engine not ready after its reset");
    return;
  }
  HostResponse stray;
  if (b.board.raw_response(stray, 2000))
    b.log.fail("response to a command cut by the engine reset");
  b.board.run_ns(4000);
  const uint16_t cleared[] = {WINDOW_CONTROL, WINDOW_STATUS, WINDOW_FILL, WINDOW_WRITE_ROW, WINDOW_TRIGGER_ROW,
                              WINDOW_PRETRIGGER, WINDOW_MATCH, WINDOW_MASK, WINDOW_ADDRESS};
  for (uint16_t address : cleared) {
    uint32_t value = b.board.reg_read(address);
    b.expect(value == 0, "window register " + hex64(address) + " reads " + hex64(value) + " after the engine reset");
  }
  size_t results_after = 0;
  for (unsigned p = 0; p < 4; p++)
    results_after += engine_probe.results[p].size() - engine_probe.results_at_reset[p];
  b.expect(results_after > 30, "only " + std::to_string(results_after) + " packet results after the engine reset");
  if (!b.enter_host_mode() || !b.drain())
    return;

  // armed during the bank clear of a second reset, mask zero
  queue_frames(b, 60);
  b.board.run_until([&] { return b.board.phy[0].frames_sent >= b.sent[0].size() - 40; }, 200000);
  if (!engine_reset_pulse(b))
    return;
  write_before_ready(b, {{WINDOW_PRETRIGGER, pretrigger}, {WINDOW_MATCH, 0}, {WINDOW_MASK, 0}, {WINDOW_CONTROL, 1}},
                     "window arm");
  queue_frames(b, 100);
  if (!b.board.run_until([&] { return (b.board.reg_read(WINDOW_STATUS) & 4) != 0; }, 400000)) {
    b.log.fail("window armed during the clear never finished");
    return;
  }
  uint32_t trigger_row = b.board.reg_read(WINDOW_TRIGGER_ROW);
  uint32_t fill = b.board.reg_read(WINDOW_FILL);
  b.expect(fill == WINDOW_ROWS - pretrigger, "FILL " + std::to_string(fill) + " after a trigger on the first row");
  size_t first = engine_probe.rows_at_reset;
  b.expect(first < engine_probe.rows.size() && engine_probe.rows[first].cycle > engine_probe.reset_cycle,
           "no probe row after the second reset");
  std::vector<WindowRow> window = read_window(b, trigger_row, first, WINDOW_ROWS - pretrigger);
  bool ok = compare_window(b, window, trigger_row, first, WINDOW_ROWS - pretrigger, "armed in the clear");
  std::printf("WINDOW armed in the clear, pre-trigger %u: trigger row %u, fill %u, first result %llu cycles after the "
              "reset began, rows %s\n", pretrigger, trigger_row, fill,
              (unsigned long long)(first < engine_probe.rows.size() ? engine_probe.rows[first].cycle - engine_probe.reset_cycle : 0),
              ok ? "match" : "differ");
  if (!b.enter_host_mode() || !b.drain())
    return;
  b.model = engine_probe.model;
  probe_report(b);
}

// Engine reset in minimum-frame traffic with the trace enabled again before
// the bank clear ends. The bridges then empty at full speed, four records a
// cycle, and every record must reach the SDRAM in order with none dropped.
void test_trace_lossless(Bench& b, unsigned length) {
  probe_begin();
  if (!b.setup() || !probe_start(b))
    return;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 64, false));
  b.board.run_until([&] { return b.board.phy[0].frames_sent >= length / 2; }, 1e6);
  if (!engine_reset_pulse(b))
    return;
  write_before_ready(b, {{TRACE_CONTROL, 1}}, "trace enable");
  HostResponse stray;
  if (b.board.raw_response(stray, 2000))
    b.log.fail("response to a command cut by the engine reset");
  if (!b.enter_host_mode() || !b.drain())
    return;

  // bridge head of each port from the calls the probe saw after the reset
  size_t first[4];
  unsigned head[4];
  for (unsigned p = 0; p < 4; p++) {
    first[p] = engine_probe.results_at_reset[p];
    std::vector<Call> want_all;
    std::vector<unsigned> frame_of;
    unsigned good = 0;
    for (const auto& f : b.sent[p])
      if (f.calls) {
        Call c[3];
        frame_calls(f, p, packet_maps, c);
        want_all.insert(want_all.end(), c, c + 3);
        frame_of.insert(frame_of.end(), {good, good, good});
        good++;
      }
    const auto& seen = engine_probe.results[p];
    size_t after = seen.size() - first[p];
    head[p] = good + 1;
    if (after % 3 == 0 && after / 3 <= good) {
      unsigned h = good - unsigned(after / 3);
      bool same = true;
      for (size_t i = 0; same && i < after; i++)
        same = seen[first[p] + i].call.key == want_all[3 * h + i].key && seen[first[p] + i].call.op == want_all[3 * h + i].op;
      if (same)
        head[p] = h;
    }
    if (head[p] > good) {
      b.log.fail("port " + std::to_string(p) + ": calls after the engine reset are not the frames from one bridge head on");
      return;
    }
  }

  uint32_t records;
  if (!b.stop_trace(records))
    return;
  uint32_t drops = b.board.reg_read(TRACE_DROPS);
  check_records_against_probe(b, b.read_trace(records), first, head, "after the engine reset");
  b.expect(drops == 0, std::to_string(drops) + " records dropped with the SDRAM side running");
  unsigned burst = 0;
  for (unsigned p = 0; p < 4; p++)
    burst += unsigned(engine_probe.results[p].size() - first[p]);
  std::printf("LOSSLESS %u records after the reset, %u stored, %u dropped, bridge heads at %u %u %u %u\n", burst, records,
              drops, head[0], head[1], head[2], head[3]);
  b.model = engine_probe.model;
  b.check_counter_array();
  probe_report(b);
}
