// Marker records, the frame number source, the transmit identification and
// a readout over the end of the small store. Included by tests.cpp after
// transmit_tests.h, trace_tests.h and readout_tests.h.

// The small-store build sets the store size for the compiler and Verilator alike.
#ifndef TRACE_STORE_WORDS_LOG2
#define TRACE_STORE_WORDS_LOG2 24
#endif
constexpr unsigned STORE_RECORDS = (1u << TRACE_STORE_WORDS_LOG2) / 3;
constexpr unsigned STORE_FULL_PLACES = 4;

constexpr unsigned RX_CONTROL = 0x18;
constexpr unsigned TX_IDENT = 0x64;
constexpr double MIN_FRAME_NS = 84 * 8.0;      // preamble, 64 bytes and gap at 1 Gb/s
constexpr uint64_t LOSS_FLAG_CYCLES = 1000;    // 20 us of clk_eng, the shortest lost flag

// RECORD STREAMS
std::vector<Record> records_of_port(const std::vector<Record>& all, unsigned port) {
  std::vector<Record> out;
  for (const auto& r : all)
    if (r.port == port)
      out.push_back(r);
  return out;
}

bool is_marker(const Record& r) { return r.kind == KIND_MARKER; }

// The fields that every marker must hold, whatever its cause.
bool marker_fields_clean(const Record& r) { return r.kind == KIND_MARKER && r.seq == 0 && (r.value >> 32) == 0; }

unsigned marker_count(const Record& r) { return unsigned(r.value & 0xFFFFFFFFu); }

// A good IPv4 frame rebuilt with another identification, header checksum
// and FCS made again.
Frame with_identification(Frame f, uint16_t identification) {
  std::vector<uint8_t>& b = f.bytes;
  b[18] = uint8_t(identification >> 8);
  b[19] = uint8_t(identification);
  unsigned header = 4 * (b[14] & 0xF);
  b[24] = b[25] = 0;
  uint32_t sum = 0;
  for (unsigned i = 0; i < header; i += 2)
    sum += (b[14 + i] << 8) | b[15 + i];
  while (sum >> 16)
    sum = (sum & 0xFFFF) + (sum >> 16);
  b[24] = uint8_t(~sum >> 8);
  b[25] = uint8_t(~sum);
  size_t body = b.size() - 4;
  uint32_t fcs = crc32(b.data(), body);
  for (int i = 0; i < 4; i++)
    b[body + i] = uint8_t(fcs >> (8 * i));
  return f;
}

// STAMPS
// A call record's stamp is the engine cycle of its result counted from the
// end of the last engine reset, so it differs from the engine probe's count
// of that cycle by a constant. The constant is taken from the first record
// and must then hold for every call record.
struct StampClock {
  bool known = false;
  uint32_t offset = 0;                         // stamp minus probe cycle, modulo 2^16
  unsigned mismatches = 0;

  uint32_t stamp_of(uint64_t cycle) const { return uint32_t(cycle + offset) & 0xFFFF; }

  // The probe cycle of a stamp, taken as the one nearest to a cycle known
  // to lie within 2^15 cycles of it.
  uint64_t cycle_of(uint32_t stamp, uint64_t near) const {
    uint64_t low = near - 32768;
    return low + ((stamp - offset - low) & 0xFFFF);
  }

  void check(Bench& b, const Record& r, uint64_t cycle, const std::string& where) {
    if (!known) {
      known = true;
      offset = (r.stamp - uint32_t(cycle)) & 0xFFFF;
      return;
    }
    if (r.stamp == stamp_of(cycle))
      return;
    if (mismatches++ == 0)
      b.log.fail(where + ": stamp " + std::to_string(r.stamp) + " against " + std::to_string(stamp_of(cycle)) +
                 " from its result's cycle");
  }
};

// The stamp counts from the end of the last engine reset before the records
// (the first releases seen), taken as the packet port's own reset, whose
// first cycle may be numbered 0 or 1.
void check_stamp_origin(Bench& b, const StampClock& clock, size_t releases = 0) {
  if (releases == 0)
    releases = marker_probe.releases.size();
  if (releases == 0 || releases > marker_probe.releases.size() || !clock.known) {
    b.log.fail(clock.known ? "no engine reset release seen by the probe" : "no call record to time the stamps by");
    return;
  }
  uint64_t release = marker_probe.releases[releases - 1].port;
  uint32_t origin = clock.stamp_of(release);
  b.expect(origin <= 1, "the first cycle after the engine reset has stamp " + std::to_string(origin));
  std::printf("STAMP first cycle after the engine reset has stamp %u\n", origin);
}

// Every call record of a port must carry the stamp of the result that the
// probe saw at that port, in the same order.
void check_call_stamps(Bench& b, StampClock& clock, const std::vector<Record>& got, unsigned port) {
  const auto& seen = engine_probe.results[port];
  size_t i = 0;
  for (const auto& r : got) {
    if (is_marker(r))
      continue;
    if (i >= seen.size()) {
      b.log.fail("port " + std::to_string(port) + ": more call records than results at the port");
      return;
    }
    clock.check(b, r, seen[i].cycle, "port " + std::to_string(port) + " record of result " + std::to_string(i));
    i++;
  }
}

// Waits until RECORD_COUNT has stopped moving, read 5 us apart.
bool records_settled(Bench& b, double timeout_ns) {
  uint32_t last = b.board.reg_read(TRACE_RECORDS);
  return b.board.run_until([&] {
    b.board.run_ns(5000);
    uint32_t now = b.board.reg_read(TRACE_RECORDS);
    bool same = now == last;
    last = now;
    return same;
  }, timeout_ns);
}

// STORE FULL IN STOP MODE
// Minimum frames on all four ports fill a store built small, so that it
// refuses records long before the traffic ends. The run ends with the enable
// cleared, or with an engine reset.
void store_full_run(Bench& b, unsigned length, bool end_by_reset) {
  if (TRACE_STORE_WORDS_LOG2 > 16) {
    b.log.fail("the store holds " + std::to_string(STORE_RECORDS) + " records, so this test needs the small-store build");
    return;
  }
  const unsigned limit = STORE_RECORDS - STORE_FULL_PLACES;
  marker_probe = MarkerProbe();
  probe_begin();
  if (!b.setup() || !probe_start(b))
    return;
  b.expect((b.board.reg_read(TRACE_CONTROL) & 2) == 0, "trace not in stop mode");
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 64, false));
  if (!b.drain())
    return;
  b.check_counters();
  b.expect((b.board.reg_read(TRACE_STATUS) & 2) != 0, "STATUS does not show the store full");

  // the model's records of each port, before any reset clears the maps
  std::vector<Record> want[4];
  for (unsigned p = 0; p < 4; p++)
    want[p] = b.expected_records(p, b.model, std::vector<bool>(b.sent[p].size(), false));

  size_t releases = marker_probe.releases.size();
  uint32_t records = 0;
  if (end_by_reset) {
    if (!engine_reset_pulse(b))
      return;
    HostResponse stray;
    if (b.board.raw_response(stray, 2000))
      b.log.fail("response to a command cut by the engine reset");
    b.board.run_until([&] { return b.board.reg_read(TRACE_RECORDS) >= limit; }, 20000);
    if (!records_settled(b, 50000)) {
      b.log.fail("record count still moving after the engine reset");
      return;
    }
    records = b.board.reg_read(TRACE_RECORDS);
    b.expect(b.board.reg_read(TRACE_CONTROL) == 0, "trace still enabled after the engine reset");
  } else if (!b.stop_trace(records)) {
    return;
  }
  uint32_t drops = b.board.reg_read(TRACE_DROPS);
  std::vector<Record> all = b.read_trace(records);
  if (all.size() != records)
    return;

  // every record up to the full point, each port in order
  StampClock clock;
  size_t stored[4] = {};
  bool port_ok[4] = {true, true, true, true};
  for (size_t i = 0; i < all.size() && i < limit; i++) {
    const Record& r = all[i];
    if (is_marker(r)) {
      b.log.fail("record " + std::to_string(i) + " before the full point is a " + describe(r));
      port_ok[r.port] = false;
      continue;
    }
    size_t k = stored[r.port]++;
    if (!port_ok[r.port])
      continue;
    if (k >= want[r.port].size() || !Bench::same(r, want[r.port][k])) {
      b.log.fail("record " + std::to_string(i) + ", port " + std::to_string(r.port) + " record " + std::to_string(k) + ": " +
                 describe(r) + ", expected " + (k < want[r.port].size() ? describe(want[r.port][k]) : std::string("none")));
      port_ok[r.port] = false;
      continue;
    }
    if (k < engine_probe.results[r.port].size())
      clock.check(b, r, engine_probe.results[r.port][k].cycle, "record " + std::to_string(i));
  }
  check_stamp_origin(b, clock, releases);

  // then the store-full markers in port order
  std::vector<Record> markers;
  uint64_t refused_sum = 0;
  for (unsigned p = 0; p < 4; p++) {
    b.expect(engine_probe.results[p].size() == want[p].size(),
             "port " + std::to_string(p) + " gave " + std::to_string(engine_probe.results[p].size()) + " results for " +
                 std::to_string(want[p].size()) + " calls");
    size_t refused = want[p].size() - std::min(want[p].size(), stored[p]);
    if (refused == 0)
      continue;
    Record m;
    m.port = p;
    m.kind = KIND_MARKER;
    m.status = CAUSE_STORE_FULL;
    m.value = refused;
    if (stored[p] < engine_probe.results[p].size())
      m.stamp = clock.stamp_of(engine_probe.results[p][stored[p]].cycle);
    markers.push_back(m);
    refused_sum += refused;
  }
  b.expect(records == limit + markers.size(), "RECORD_COUNT " + std::to_string(records) + ", expected " +
                                                  std::to_string(limit) + " records and " + std::to_string(markers.size()) +
                                                  " store-full markers");
  for (size_t k = 0; k < markers.size() && limit + k < all.size(); k++) {
    const Record& got = all[limit + k];
    if (!Bench::same(got, markers[k]) || got.stamp != markers[k].stamp)
      b.log.fail("place " + std::to_string(limit + k) + ": " + describe(got) + " on port " + std::to_string(got.port) +
                 ", expected " + describe(markers[k]) + " on port " + std::to_string(markers[k].port));
  }
  b.expect(drops == refused_sum, "DROP_COUNT " + std::to_string(drops) + ", the markers should count " +
                                     std::to_string(refused_sum));
  if (!end_by_reset)
    b.check_counter_array();
  std::printf("STORE %u records of %u places, %zu store-full markers, %llu refused, DROP_COUNT %u, stored a port %zu %zu %zu %zu\n",
              records, STORE_RECORDS, markers.size(), (unsigned long long)refused_sum, drops, stored[0], stored[1],
              stored[2], stored[3]);
  probe_report(b);
}

void test_store_full(Bench& b, unsigned length) { store_full_run(b, length, false); }
void test_store_full_reset(Bench& b, unsigned length) { store_full_run(b, length, true); }

// READOUT OVER THE END OF THE STORE
// The small store is filled in stop mode and the run ended. A readout of 24
// words from 8 words before the end must wrap, so its words 8 to 23 are store
// words 0 to 15. Those are read again by a readout from word 0, whose records
// must be the first records of their ports, and words 0 to 7 by a readout of
// the last 8 words alone.
void test_store_wrap_readout(Bench& b, unsigned length) {
  if (TRACE_STORE_WORDS_LOG2 > 16) {
    b.log.fail("the store holds " + std::to_string(STORE_RECORDS) + " records, so this test needs the small-store build");
    return;
  }
  if (!b.setup())
    return;
  b.expect((b.board.reg_read(TRACE_CONTROL) & 2) == 0, "trace not in stop mode");
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 64, false));
  if (!b.drain())
    return;
  b.expect((b.board.reg_read(TRACE_STATUS) & 2) != 0, "STATUS does not show the store full");
  uint32_t records;
  if (!b.stop_trace(records))
    return;

  const uint32_t store_words = 1u << TRACE_STORE_WORDS_LOG2;
  const uint32_t tail_words = 8, wrap_words = 24, head_words = wrap_words - tail_words;
  const uint32_t address = store_words - tail_words;
  readout_setup(b, address, wrap_words);
  Readout wrapped = readout_collect(b, wrap_words);
  readout_setup(b, 0, head_words);
  Readout head = readout_collect(b, head_words);
  readout_setup(b, address, tail_words);
  Readout tail = readout_collect(b, tail_words);
  if (!wrapped.answered || !head.answered || !tail.answered) {
    b.log.fail("a trace read was not answered");
    return;
  }
  b.expect(wrapped.valid == wrap_words && head.valid == head_words && tail.valid == tail_words,
           "valid counts " + std::to_string(wrapped.valid) + ", " + std::to_string(head.valid) + " and " +
               std::to_string(tail.valid) + " of " + std::to_string(wrap_words) + ", " + std::to_string(head_words) +
               " and " + std::to_string(tail_words));

  // the head against the model: each record is the next one of its port
  std::vector<Record> want[4];
  size_t taken[4] = {};
  for (unsigned p = 0; p < 4; p++) {
    Engine copy = b.model;
    want[p] = b.expected_records(p, copy, std::vector<bool>(b.sent[p].size(), false));
  }
  std::vector<Record> head_records = words_to_records(head.words);
  for (size_t i = 0; i < head_records.size(); i++) {
    const Record& r = head_records[i];
    size_t k = taken[r.port]++;
    if (k >= want[r.port].size() || !Bench::same(r, want[r.port][k])) {
      b.log.fail("store record " + std::to_string(i) + ": " + describe(r) + " on port " + std::to_string(r.port) + ", expected " +
                 (k < want[r.port].size() ? describe(want[r.port][k]) : std::string("none")));
      break;
    }
  }

  unsigned tail_faults = 0, head_faults = 0;
  std::string first;
  for (uint32_t i = 0; i < wrap_words; i++) {
    bool in_tail = i < tail_words;
    uint32_t want_word = in_tail ? tail.words[i] : head.words[i - tail_words];
    if (wrapped.words[i] == want_word)
      continue;
    (in_tail ? tail_faults : head_faults)++;
    if (first.empty())
      first = "readout word " + std::to_string(i) + " is " + hex64(wrapped.words[i]) + ", store word " +
              std::to_string(in_tail ? address + i : i - tail_words) + " is " + hex64(want_word);
  }
  if (tail_faults || head_faults)
    b.log.fail("readout of " + std::to_string(wrap_words) + " words from word " + std::to_string(address) + ": " +
               std::to_string(tail_faults) + " of words 0 to 7 and " + std::to_string(head_faults) +
               " of words 8 to 23 differ from the store, first " + first);
  std::printf("READOUT wrap from word %u: %u records stored, %u of the last 8 and %u of the first 16 words differ\n",
              address, records, tail_faults, head_faults);
}

// SDRAM RESET IN TRAFFIC
// The port FIFOs are closed through the reset and the records offered then
// are counted. Each port's next record after the release must be a FIFO
// marker with that count, and the rest of its stream complete. In a long run
// the FIFOs fill during the 200 us power-up wait, and a second marker counts
// the records refused at a full FIFO.
void test_sdram_reset_marker(Bench& b, unsigned length) {
  marker_probe = MarkerProbe();
  probe_begin();
  if (!b.setup() || !probe_start(b))
    return;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 64, false));
  b.board.run_until([&] { return b.board.phy[0].frames_sent >= length / 3; }, 1e6);

  uint64_t assert_cycle = 0, release_cycle = 0;
  bool low_seen = false, high_seen = false;
  b.board.after_eval = [&] {
    bool reset_n = (b.board.domain_reset_n() >> 1) & 1;
    if (!reset_n && !low_seen) {
      low_seen = true;
      assert_cycle = engine_probe.now();
    } else if (reset_n && low_seen && !high_seen) {
      high_seen = true;
      release_cycle = engine_probe.now();
    }
  };
  b.board.reg_write(SHELL_RESET_PULSE, RESET_SDRAM);
  bool pulsed = b.board.run_until([&] { return high_seen; }, 10000);
  b.board.after_eval = nullptr;
  if (!pulsed) {
    b.log.fail("SDRAM reset pulse not seen");
    return;
  }
  if (!b.drain())
    return;
  if (!b.board.run_until([&] { return (b.board.reg_read(TRACE_STATUS) & 1) != 0; }, 400000)) {
    b.log.fail("SDRAM not ready again");
    return;
  }
  if (!records_settled(b, 200000)) {
    b.log.fail("record count still moving after the SDRAM became ready");
    return;
  }
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  uint32_t drops = b.board.reg_read(TRACE_DROPS);
  std::vector<Record> all = b.read_trace(records);

  StampClock clock;
  uint64_t marker_sum = 0;
  unsigned second_markers = 0;
  struct TimedMarker {
    unsigned port;
    uint32_t stamp;
    uint64_t next_result;                      // probe cycle of the result behind the marker
    bool first;
  };
  std::vector<TimedMarker> timed;
  for (unsigned p = 0; p < 4; p++) {
    std::string where = "port " + std::to_string(p);
    std::vector<Record> want = b.expected_records(p, b.model, std::vector<bool>(b.sent[p].size(), false));
    std::vector<Record> got = records_of_port(all, p);
    const auto& seen = engine_probe.results[p];
    if (seen.size() != want.size()) {
      b.log.fail(where + " gave " + std::to_string(seen.size()) + " results for " + std::to_string(want.size()) + " calls");
      continue;
    }
    if (got.empty() || !is_marker(got[0])) {
      b.log.fail(where + ": the run after the reset starts with " + (got.empty() ? std::string("nothing") : describe(got[0])) +
                 ", not a FIFO marker");
      continue;
    }

    // walk the stream: calls in model order, each gap announced by a marker
    size_t next = 0;                           // model index of the next call record
    std::vector<size_t> segment;               // call records after each marker
    std::vector<unsigned> counts;
    bool ok = true;
    for (size_t i = 0; i < got.size() && ok; i++) {
      const Record& r = got[i];
      if (!is_marker(r)) {
        if (next >= want.size() || !Bench::same(r, want[next])) {
          b.log.fail(where + " record " + std::to_string(i) + ": " + describe(r) + ", expected " +
                     (next < want.size() ? describe(want[next]) : std::string("none")));
          ok = false;
          break;
        }
        clock.check(b, r, seen[next].cycle, where + " record " + std::to_string(i));
        segment.back()++;
        next++;
        continue;
      }
      if (!marker_fields_clean(r) || r.status != CAUSE_FIFO || marker_count(r) == 0) {
        b.log.fail(where + " record " + std::to_string(i) + " is a " + describe(r) + ", expected a FIFO marker");
        ok = false;
        break;
      }
      unsigned count = marker_count(r);
      marker_sum += count;
      segment.push_back(0);
      counts.push_back(count);

      // The first marker follows records lost uncounted with the FIFO
      // contents, so its gap is found by the next record. Later gaps are exact.
      size_t resume = next + count;
      if (i == 0) {
        resume = next;
        if (i + 1 < got.size()) {
          while (resume < want.size() && !Bench::same(got[i + 1], want[resume]))
            resume++;
        } else {
          resume = want.size();
        }
        if (resume == want.size() && i + 1 < got.size()) {
          b.log.fail(where + ": the record after the first marker is not among the port's records");
          ok = false;
          break;
        }
        if (resume < count) {
          b.log.fail(where + ": first marker counts " + std::to_string(count) + " drops before result " +
                     std::to_string(resume));
          ok = false;
          break;
        }
        // the counted records are the results while the FIFO was closed
        size_t first_dropped = resume - count;
        uint64_t first_cycle = seen[first_dropped].cycle, last_cycle = seen[resume - 1].cycle;
        b.expect(first_cycle + 4 >= assert_cycle && last_cycle <= release_cycle + 40,
                 where + ": the " + std::to_string(count) + " records of the first marker came " +
                     std::to_string(int64_t(first_cycle - assert_cycle)) + " to " +
                     std::to_string(int64_t(last_cycle - assert_cycle)) + " cycles after the reset began, which lasted " +
                     std::to_string(release_cycle - assert_cycle));
        if (first_dropped > 0)
          b.expect(seen[first_dropped - 1].cycle <= assert_cycle + 8,
                   where + ": a record " + std::to_string(int64_t(seen[first_dropped - 1].cycle - assert_cycle)) +
                       " cycles into the reset was neither stored nor counted");
        std::printf("MARKER %s first FIFO marker counts %u, results %lld to %lld cycles from the reset, which lasted %llu\n",
                    where.c_str(), count, (long long)(first_cycle - assert_cycle), (long long)(last_cycle - assert_cycle),
                    (unsigned long long)(release_cycle - assert_cycle));
      } else {
        second_markers++;
      }
      if (resume > want.size()) {
        b.log.fail(where + ": marker counts " + std::to_string(count) + " with " + std::to_string(want.size() - next) +
                   " records left");
        ok = false;
        break;
      }
      // A record arrives in the cycle after its result, and one that meets
      // the marker is written a cycle late, so the marker is written no
      // later than the cycle after the result of the record behind it.
      if (i + 1 < got.size() && !is_marker(got[i + 1]))
        timed.push_back({p, r.stamp, seen[resume].cycle, i == 0});
      next = resume;
    }
    if (!ok)
      continue;
    b.expect(next == want.size(), where + ": stream ends at result " + std::to_string(next) + " of " +
                                      std::to_string(want.size()));
    // Between the first marker and a second one the FIFO filled during the
    // power-up wait: the marker and 511 records in its 512 places.
    if (segment.size() > 1)
      b.expect(segment[0] == 511, where + ": " + std::to_string(segment[0]) +
                                      " records between the first two markers, the FIFO holds 511 beside a marker");
    std::printf("MARKER %s: %zu records, markers counting", where.c_str(), got.size());
    for (size_t m = 0; m < segment.size(); m++)
      std::printf(" %u and %zu records after it,", counts[m], segment[m]);
    std::printf(" end\n");
  }
  b.expect(drops == marker_sum, "DROP_COUNT " + std::to_string(drops) + ", markers count " + std::to_string(marker_sum));
  check_stamp_origin(b, clock);

  // A record arrives in the cycle after its result, and one that meets the
  // marker is written a cycle late, so a marker is written no later than
  // the cycle after the result of the record behind it. The first one waits
  // for the FIFO to open, about ten cycles after the reset.
  for (const auto& m : timed) {
    if (!clock.known)
      break;
    std::string where = "port " + std::to_string(m.port);
    int64_t lead = int64_t(clock.cycle_of(m.stamp, m.next_result)) - int64_t(m.next_result);
    b.expect(lead <= 1, where + " marker stamped " + std::to_string(lead) + " cycles after the result of the record behind it");
    if (!m.first)
      continue;
    int64_t opened = int64_t(clock.cycle_of(m.stamp, release_cycle)) - int64_t(release_cycle);
    b.expect(opened >= 0 && opened <= 40, where + " first marker stamped " + std::to_string(opened) +
                                              " cycles after the SDRAM reset ended");
    std::printf("MARKER %s first marker %lld cycles after the reset ended, %lld from the result behind it\n",
                where.c_str(), (long long)opened, (long long)lead);
  }
  std::printf("MARKER SDRAM reset of %llu cycles: %u records stored, DROP_COUNT %u, markers count %llu, %u second markers\n",
              (unsigned long long)(release_cycle - assert_cycle), records, drops, (unsigned long long)marker_sum,
              second_markers);
  b.check_counter_array();
  probe_report(b);
}

// CLOCK LOSS LONGER THAN 512 FRAMES
// Port 2 loses its clock in mid-frame for longer than 512 minimum frames,
// and the frames sent meanwhile are lost on the wire. Ports 2 and 3 number
// their frames by identification, ports 0 and 1 by count.
void test_clock_loss_marker(Bench& b, unsigned length) {
  const unsigned port = 2;
  const unsigned lost = length >= 300 ? 1000 : 600;
  marker_probe = MarkerProbe();
  probe_begin();
  if (!b.setup())
    return;
  for (unsigned p : {2u, 3u}) {
    b.board.reg_write(packet(p, RX_CONTROL), 1);
    b.identification_numbers[p] = true;
  }
  for (unsigned p = 0; p < 4; p++)
    b.expect(b.board.reg_read(packet(p, RX_CONTROL)) == (p >= 2 ? 1u : 0u), "RX_CONTROL of port " + std::to_string(p));
  if (!probe_start(b))
    return;

  // The other ports keep receiving through the outage.
  for (unsigned p = 0; p < 4; p++) {
    uint16_t base = uint16_t(b.below(65536));
    unsigned frames = p == port ? length : length + lost;
    for (unsigned i = 0; i < frames; i++)
      b.send(p, with_identification(b.random_frame(64, 64, false), uint16_t(base + i)));
  }

  // The frames after the cut one carry the identifications they would have
  // after the frames lost on the wire.
  PhySender& s = b.board.phy[port];
  if (!b.board.run_until([&] { return s.frames_sent >= length / 3 && s.active && s.position == 40; }, 1e6)) {
    b.log.fail("sender never reached the stop point");
    return;
  }
  b.board.rx[port].stopped = true;
  uint64_t stop_cycle = engine_probe.now();
  const size_t cut = s.frames_sent;
  if (cut + 1 + s.queue.size() != b.sent[port].size()) {
    b.log.fail("port 2 queue does not follow the cut frame");
    return;
  }
  for (size_t i = cut + 1; i < b.sent[port].size(); i++) {
    Frame& f = b.sent[port][i];
    f = with_identification(f, uint16_t(Bench::frame_identification(f) + lost));
    s.queue[i - cut - 1].bytes = f.bytes;
  }
  b.board.run_ns(lost * MIN_FRAME_NS);
  b.expect((b.board.reg_read(packet(port, 0x10)) & 1) == 1, "port 2 STATUS does not show the clock lost");

  s.active = false;
  s.gap_left = 12;
  s.start_on_release = true;
  s.last_reset_n = false;
  b.sent[port][cut].calls = false;
  b.sent[port][cut].kind = FrameKind::RX_ERROR;
  b.board.rx[port].stopped = false;
  b.board.rx[port].next_edge = double(b.board.now_ps()) + 1000.0;
  uint64_t restart_cycle = engine_probe.now();
  if (!b.board.run_until([&] { return (b.board.domain_reset_n() >> (4 + port) & 1) == 1; }, 100000)) {
    b.log.fail("port 2 stays in reset after its clock returned");
    return;
  }
  uint64_t rx_release_cycle = engine_probe.now();
  if (!b.drain(4e6))
    return;
  b.expect((b.board.reg_read(packet(port, 0x10)) & 1) == 0, "port 2 STATUS still shows the clock lost");

  b.sent[port][cut].kind = FrameKind::TCP;
  b.optional_frames[port][cut] = true;
  b.check_counters({PARTIAL, CLOCK_LOSS});
  b.optional_frames[port][cut] = false;
  b.sent[port][cut].calls = false;
  b.expect(b.counter_delta(port, PARTIAL) == 1, "partial frames on port 2: " + std::to_string(b.counter_delta(port, PARTIAL)));
  b.expect(b.counter_delta(port, CLOCK_LOSS) == 1, "clock losses on port 2: " + std::to_string(b.counter_delta(port, CLOCK_LOSS)));

  uint32_t records;
  if (!b.stop_trace(records))
    return;
  std::vector<Record> all = b.read_trace(records);
  b.loss_markers[port].push_back(cut + 1);
  b.check_trace_exact(all);
  b.expect(b.board.reg_read(TRACE_DROPS) == 0, "trace dropped records");

  // stamps of every call record, and the marker's place in time
  StampClock clock;
  for (unsigned p = 0; p < 4; p++)
    check_call_stamps(b, clock, records_of_port(all, p), p);
  check_stamp_origin(b, clock);
  std::vector<Record> got = records_of_port(all, port);
  size_t at = 0;
  while (at < got.size() && !is_marker(got[at]))
    at++;
  const auto& seen = engine_probe.results[port];
  if (at == got.size() || !clock.known || at > seen.size()) {
    b.log.fail("no clock-loss marker on port 2 to time");
    return;
  }
  uint64_t marker_cycle = clock.cycle_of(got[at].stamp, restart_cycle);
  b.expect(marker_cycle >= stop_cycle + LOSS_FLAG_CYCLES && marker_cycle >= restart_cycle,
           "clock-loss marker " + std::to_string(int64_t(marker_cycle - stop_cycle)) + " cycles after the clock stopped, " +
               std::to_string(int64_t(marker_cycle - restart_cycle)) + " after it returned");
  if (at > 0)
    b.expect(seen[at - 1].cycle < marker_cycle, "clock-loss marker stamped before the last result ahead of it");
  if (at < seen.size())
    b.expect(seen[at].cycle >= marker_cycle, "clock-loss marker stamped after the result behind it");
  for (const auto& r : seen)
    b.expect(r.cycle + 1 != marker_cycle, "a record of port 2 leaves in the cycle of the clock-loss marker");

  // The marker leaves in the first cycle after the flag clears in which no
  // record leaves, a record leaving in the cycle after its result. The flag's
  // first clear cycle or the one after may count as that first cycle.
  auto leaving = [&](uint64_t cycle) {
    for (const auto& r : seen)
      if (r.cycle + 1 == cycle)
        return true;
    return false;
  };
  const auto& cleared = marker_probe.loss_cleared[port];
  int64_t after_clear = 0;
  if (cleared.empty()) {
    b.log.fail("the probe saw no clear of the port 2 lost flag");
  } else {
    uint64_t first = cleared.back(), second = cleared.back() + 1;
    while (leaving(first))
      first++;
    while (leaving(second))
      second++;
    after_clear = int64_t(marker_cycle) - int64_t(cleared.back());
    b.expect(marker_cycle == first || marker_cycle == second,
             "clock-loss marker " + std::to_string(after_clear) + " cycles after the lost flag cleared, expected " +
                 std::to_string(int64_t(first - cleared.back())) + " or " + std::to_string(int64_t(second - cleared.back())));
  }
  size_t first_after = 3 * cut;
  std::printf("MARKER clock loss of %u frames: marker %lld cycles after the stop, %lld after the clock returned, %lld "
              "after the flag cleared and %lld after the receive reset ended, first result after the loss %lld cycles after "
              "that end, %zu records before the marker and %zu after\n", lost, (long long)(marker_cycle - stop_cycle),
              (long long)(marker_cycle - restart_cycle), (long long)after_clear, (long long)(marker_cycle - rx_release_cycle),
              first_after < seen.size() ? (long long)(seen[first_after].cycle - rx_release_cycle) : -1LL, at,
              got.size() - at - 1);
  b.check_counter_array();
  probe_report(b);
}

// FRAME NUMBER SOURCE
// Frames step their identification from a start that differs from their
// count modulo 512, so every record shows which source it carries. Ports 1
// and 3 start with the identification and ports 0 and 2 with the count, and
// RX_CONTROL is written again on each port while frames arrive. A frame
// whose flow lookup is issued (taken by the engine, as CALLS_ISSUED counts
// it) after the write's acknowledge cycle must carry the new source. One
// issued in the access or acknowledge cycle may carry either, and the three
// records of a frame always agree.
void test_frame_source(Bench& b, unsigned length) {
  marker_probe = MarkerProbe();
  probe_begin();
  if (!b.setup())
    return;
  unsigned setting[4];
  for (unsigned p = 0; p < 4; p++) {
    setting[p] = p & 1;
    b.board.reg_write(packet(p, RX_CONTROL), setting[p]);
    b.expect(b.board.reg_read(packet(p, RX_CONTROL)) == setting[p], "RX_CONTROL read-back on port " + std::to_string(p));
  }
  if (!probe_start(b))
    return;
  size_t writes_before = marker_probe.writes.size();
  uint16_t base[4];
  for (unsigned p = 0; p < 4; p++) {
    base[p] = uint16_t(1 + b.below(511) + 512 * b.below(127));
    for (unsigned i = 0; i < length; i++)
      b.send(p, with_identification(b.random_frame(64, 64, false), uint16_t(base[p] + i)));
  }

  // second half: writes at random times, each port in turn
  b.board.run_until([&] { return b.board.phy[0].frames_sent >= length / 2; }, 1e6);
  unsigned toggles = 0;
  while (b.board.phy[0].frames_sent + 8 < length) {
    unsigned p = toggles % 4;
    setting[p] ^= 1;
    b.board.reg_write(packet(p, RX_CONTROL), setting[p]);
    toggles++;
    b.board.run_ns(500 + b.below(2500));
  }
  if (!b.drain())
    return;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  std::vector<Record> all = b.read_trace(records);

  // settings by acknowledge cycle
  std::vector<PortAccess> writes[4];
  for (size_t i = writes_before; i < marker_probe.writes.size(); i++)
    if (marker_probe.writes[i].offset == RX_CONTROL)
      writes[marker_probe.writes[i].port].push_back(marker_probe.writes[i]);
  size_t seen_writes = writes[0].size() + writes[1].size() + writes[2].size() + writes[3].size();
  b.expect(seen_writes == toggles, "the probe saw " + std::to_string(seen_writes) + " RX_CONTROL writes of " +
                                       std::to_string(toggles));

  unsigned by_source[2] = {}, either = 0, either_new = 0, after_write = 0;
  int64_t closest = 1 << 30;
  for (unsigned p = 0; p < 4; p++) {
    std::string where = "port " + std::to_string(p);
    Engine trial = b.model;
    std::vector<Record> want = b.expected_records(p, trial, std::vector<bool>(b.sent[p].size(), false));
    b.model = trial;
    std::vector<Record> got = records_of_port(all, p);
    const auto& calls = engine_probe.call_cycles[p];
    if (got.size() != want.size() || calls.size() != want.size()) {
      b.log.fail(where + ": " + std::to_string(got.size()) + " records and " + std::to_string(calls.size()) +
                 " calls for " + std::to_string(want.size()) + " expected");
      continue;
    }
    unsigned faults = 0;
    for (size_t k = 0; 3 * k + 2 < want.size() && faults < 3; k++) {
      uint64_t issue = calls[3 * k];
      unsigned old_setting = p & 1, new_setting = old_setting;
      bool free_choice = false;
      int64_t nearest = 1 << 30;
      for (const auto& w : writes[p])
        if (std::llabs(int64_t(issue) - int64_t(w.cycle)) < std::llabs(nearest))
          nearest = int64_t(issue) - int64_t(w.cycle);
      for (const auto& w : writes[p]) {
        if (issue > w.cycle) {
          old_setting = new_setting = w.value & 1;
          if (issue - w.cycle <= 3)
            after_write++;
        } else if (issue + 1 >= w.cycle) {
          new_setting = w.value & 1;
          free_choice = true;
        }
        closest = std::min<int64_t>(closest, std::llabs(int64_t(issue) - int64_t(w.cycle)));
      }
      unsigned count_number = unsigned(k) & 0x1FF;
      unsigned ident_number = unsigned(base[p] + k) & 0x1FF;
      unsigned number = old_setting ? ident_number : count_number;
      unsigned other = new_setting ? ident_number : count_number;
      for (unsigned c = 0; c < 3; c++) {
        Record w = want[3 * k + c];
        w.seq = number;
        const Record& r = got[3 * k + c];
        bool ok = Bench::same(r, w);
        if (!ok && free_choice) {
          w.seq = other;
          ok = Bench::same(r, w);
        }
        if (!ok) {
          b.log.fail(where + " frame " + std::to_string(k) + " record " + std::to_string(c) + ": " + describe(r) +
                     ", expected " + describe(w) + " (count " + std::to_string(count_number) + ", identification " +
                     std::to_string(ident_number) + ", flow lookup issued " + std::to_string(nearest) +
                     " cycles from an acknowledge)");
          faults++;
        }
      }
      if (got[3 * k].seq != got[3 * k + 1].seq || got[3 * k].seq != got[3 * k + 2].seq) {
        b.log.fail(where + " frame " + std::to_string(k) + ": its records carry frame numbers " + std::to_string(got[3 * k].seq) +
                   ", " + std::to_string(got[3 * k + 1].seq) + " and " + std::to_string(got[3 * k + 2].seq));
        faults++;
      }
      if (free_choice) {
        either++;
        either_new += got[3 * k].seq == other && other != number;
      }
      else
        by_source[old_setting]++;
    }
  }
  b.expect(by_source[0] > 0 && by_source[1] > 0, "frames numbered by count " + std::to_string(by_source[0]) +
                                                     ", by identification " + std::to_string(by_source[1]));
  std::printf("SOURCE %u writes, frames by count %u, by identification %u, in a write's access or acknowledge cycle %u "
              "(%u of them with the new source), within 3 cycles after one %u, closest flow lookup %lld cycles from an "
              "acknowledge\n", toggles, by_source[0], by_source[1], either, either_new, after_write, (long long)closest);
  b.check_counter_array();
  probe_report(b);
}

// ACCESS IN THE FIRST CYCLE AFTER AN ENGINE RESET
// The engine reset discards command bytes that wait in the bridge, so an
// RX_CONTROL write is sent a chosen time after the write that pulses the
// reset, and its bytes wait in the FT232H until the bridge reads again. The
// delay steps by 20 ns until the write is answered. The packet port takes
// no access in the first cycle after its reset ends, and one held over that
// cycle is carried out afterwards, exactly once.
void test_rx_control_release(Bench& b, unsigned length) {
  marker_probe = MarkerProbe();
  if (!b.setup())
    return;
  const unsigned port = 1;
  unsigned answered = 0, reached = 0, attempts = 0;
  int64_t earliest = 1 << 30;
  double delay_ns = 200.0;
  while (attempts < length) {
    attempts++;
    uint32_t value = (answered + 1) & 1;
    size_t selects_before = marker_probe.selects.size(), writes_before = marker_probe.writes.size();
    size_t releases_before = marker_probe.releases.size();
    b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), RESET_ENGINE, 0, 0, 0});
    b.board.pending_tags.clear();
    b.board.run_ns(delay_ns);
    uint16_t address = packet(port, RX_CONTROL);
    b.board.send_command(0x01, {uint8_t(address), uint8_t(address >> 8), uint8_t(value), 0, 0, 0});
    uint8_t tag = b.board.pending_tags.back();
    b.board.pending_tags.clear();
    HostResponse r;
    bool got = b.board.raw_response(r, 20000.0);
    if (!b.board.run_until([&] { return b.board.engine_ready(); }, 30000)) {
      b.log.fail("engine not ready after its reset");
      return;
    }
    b.model.reset();
    if (marker_probe.releases.size() != releases_before + 1) {
      b.log.fail("the probe saw " + std::to_string(marker_probe.releases.size() - releases_before) + " reset releases");
      return;
    }
    uint64_t release = marker_probe.releases.back().port;
    const PortAccess* select = nullptr;
    for (size_t i = selects_before; i < marker_probe.selects.size() && !select; i++)
      if (marker_probe.selects[i].port == port && marker_probe.selects[i].offset == RX_CONTROL)
        select = &marker_probe.selects[i];
    size_t acks = 0;
    int64_t ack = 0;
    for (size_t i = writes_before; i < marker_probe.writes.size(); i++)
      if (marker_probe.writes[i].port == port && marker_probe.writes[i].offset == RX_CONTROL) {
        acks++;
        ack = int64_t(marker_probe.writes[i].cycle) - int64_t(release);
      }
    std::string label = "delay " + std::to_string(int(delay_ns)) + " ns";
    if (!got) {
      // dropped with the command FIFO, so it must never reach the port
      b.expect(!select && acks == 0, label + ": an unanswered write reached RX_CONTROL");
      delay_ns += 20.0;
      continue;
    }
    answered++;
    b.expect(r.check_good && r.tag == tag && r.code == 0x81, label + ": RX_CONTROL write answered with code " +
                                                                  std::to_string(r.code));
    b.expect(b.board.reg_read(packet(port, RX_CONTROL)) == value, label + ": RX_CONTROL reads back wrong");
    if (!select || acks != 1) {
      b.log.fail(label + ": " + std::to_string(acks) + " acknowledges of one write" + (select ? "" : ", no select seen"));
      return;
    }
    // cycle 0 is the first cycle after the reset, where nothing may be taken
    int64_t offset = int64_t(select->cycle) - int64_t(release);
    int64_t want_ack = std::max<int64_t>(offset + 1, 2);
    b.expect(ack == want_ack, label + ": select in cycle " + std::to_string(offset) + " after the release, acknowledged in cycle " +
                                  std::to_string(ack) + ", expected " + std::to_string(want_ack));
    earliest = std::min(earliest, offset);
    reached += offset <= 0;
    std::printf("RELEASE %s: select in cycle %lld after the release, acknowledge in cycle %lld\n", label.c_str(),
                (long long)offset, (long long)ack);
    if (answered >= 3)
      break;
    delay_ns += 20.0;
  }
  if (!b.enter_host_mode())
    return;
  b.expect(answered > 0, "no RX_CONTROL write was answered in " + std::to_string(attempts) + " attempts");
  b.expect(reached > 0, "no RX_CONTROL select came by the first cycle after the engine reset, the earliest in cycle " +
                            std::to_string(earliest));
  std::printf("RELEASE %u attempts, %u answered, %u selected by the first cycle after the reset, earliest cycle %lld\n",
              attempts, answered, reached, (long long)earliest);
}

// TRANSMIT IDENTIFICATION
// TX_IDENT as after reset, a start value that wraps at 2^16, and TX_FIELD
// over byte 18, byte 19 or both, on the four ports at once. A second launch
// turns the identification off on port 0 and restarts it on the others.
void test_transmit_ident(Bench& b, unsigned length) {
  if (!b.setup(false))
    return;
  for (unsigned p = 0; p < 4; p++) {
    uint32_t ident = b.board.reg_read(packet(p, TX_IDENT));
    b.expect(ident == 0x10000, "port " + std::to_string(p) + " TX_IDENT reads " + hex64(ident) + " after reset");
  }
  TxBench tx(b);
  tx.watch();

  struct Case {
    bool ident;
    uint16_t ident_start;
    bool field;
    unsigned offset;
    uint16_t field_start;
  };
  const Case rounds[2][4] = {
      {{true, 0, false, 0, 0},
       {true, uint16_t(0x10000 - length / 2), false, 0, 0},
       {true, 0x1234, true, 18, 0xA000},
       {true, 0x0FF0, true, 17, 0x7F00}},
      {{false, 0x5555, true, 30, 0x0100},
       {true, 0xFFFE, true, 19, 0x2200},
       {true, 0x0100, false, 0, 0},
       {true, 0xFFFF, true, 20, 0x3300}},
  };
  for (unsigned round = 0; round < 2; round++) {
    for (unsigned p = 0; p < 4; p++) {
      const Case& c = rounds[round][p];
      TxSettings s;
      tx.random_template(s);
      s.count = length;
      s.ident = c.ident;
      s.ident_start = c.ident_start;
      s.field = c.field;
      s.offset = c.offset;
      s.start = c.field_start;
      // port 0 keeps TX_IDENT as the reset left it in the first round
      tx.load(p, s, round > 0 || p > 0);
      uint32_t ident = b.board.reg_read(packet(p, TX_IDENT));
      b.expect(ident == ((c.ident ? 0x10000u : 0u) | c.ident_start),
               "port " + std::to_string(p) + " TX_IDENT reads " + hex64(ident));
    }
    for (unsigned p = 0; p < 4; p++)
      tx.launch(p);
    if (!tx.all_stopped(length * MIN_FRAME_NS + 50000)) {
      b.log.fail("transmitters still busy after round " + std::to_string(round));
      return;
    }
    for (unsigned p = 0; p < 4; p++)
      tx.check(p, "identification round " + std::to_string(round), length);
  }
  std::printf("IDENT %u frames a port in two rounds, wrap on port 1 after frame %u\n", length, length / 2);
  b.board.after_eval = nullptr;
}
