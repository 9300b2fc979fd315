#include <algorithm>
#include <cctype>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "Vtop_harness.h"
#include "bench.h"
#include "boundary_probe.h"
#include "build_id_file.h"
#include "engine_probe.h"
#include "host_probe.h"
#include "marker_probe.h"
#include "readout_probe.h"
#include "sequencer_model.h"
#include "verilated.h"

using mapmodel::Call;
using mapmodel::Engine;
using mapmodel::Result;

namespace {

// MAP LAYOUT
constexpr unsigned MAP_FLOW = 0;
constexpr unsigned MAP_COUNTER = 1;
constexpr unsigned MAP_LPM = 2;
constexpr unsigned MAP_TRIE = 3;
constexpr unsigned MAP_SEQ_HASH = 4;
constexpr unsigned MAP_SEQ_ARRAY = 5;
constexpr unsigned TRIE_BASE = 128;
constexpr unsigned TRIE_NODES = 12;
const unsigned packet_maps[3] = {MAP_FLOW, MAP_COUNTER, MAP_LPM};

// REGISTER ADDRESSES
constexpr uint16_t ENGINE_ID = 0x0000;
constexpr uint16_t ENGINE_STATUS = 0x0004;
uint16_t engine_descriptor(unsigned m) { return uint16_t(0x40 + 4 * m); }
uint16_t sequencer(unsigned i, unsigned offset) { return uint16_t(0x1000 + 0x100 * i + offset); }
uint16_t packet(unsigned p, unsigned offset) { return uint16_t(0x2000 + 0x100 * p + offset); }
constexpr uint16_t TRACE_CONTROL = 0x3000;
constexpr uint16_t TRACE_STATUS = 0x3004;
constexpr uint16_t TRACE_RECORDS = 0x300C;
constexpr uint16_t TRACE_DROPS = 0x3010;
constexpr uint16_t SHELL_STATUS = 0x4004;
constexpr uint16_t SHELL_RESET_PULSE = 0x4010;
constexpr uint16_t SHELL_RESET_HOLD = 0x400C;
uint16_t shell_loss_count(unsigned p) { return uint16_t(0x4020 + 4 * p); }

// packet port counters, offset 0x20 + 4 n
enum Counter { GOOD, CALLS, BAD_FCS, RUNT, OVERSIZE, NON_IPV4, RX_ERROR, BRIDGE_FULL, PARTIAL, CLOCK_LOSS, COUNTERS };
const char* counter_names[COUNTERS] = {"good", "calls", "bad FCS", "runt", "oversize", "non-IPv4", "RX error",
                                       "bridge full", "partial", "clock loss"};

// reset bits of the shell status block
constexpr unsigned RESET_ENGINE = 0x01;
constexpr unsigned RESET_SDRAM = 0x02;
constexpr unsigned RESET_USB = 0x04;
constexpr unsigned RESET_TX = 0x08;
unsigned reset_rx(unsigned p) { return 0x10u << p; }

struct Record {
  unsigned port = 0, kind = 0, status = 0, seq = 0;
  uint64_t value = 0;
  unsigned stamp = 0;                          // not compared by Bench::same
};

constexpr unsigned KIND_MARKER = 3;
constexpr unsigned CAUSE_FIFO = 1;             // status bits of a marker
constexpr unsigned CAUSE_STORE_FULL = 2;
constexpr unsigned CAUSE_CLOCK_LOSS = 4;

std::string hex64(uint64_t v) {
  char text[24];
  std::snprintf(text, sizeof(text), "%llx", (unsigned long long)v);
  return text;
}

std::string describe(const Record& r) {
  static const char* kinds[4] = {"flow", "counter", "lpm", "marker"};
  if (r.kind == KIND_MARKER)
    return std::string("marker causes ") + std::to_string(r.status) + " dropped " + std::to_string(r.value & 0xFFFFFFFFu) +
           (r.value >> 32 ? " high word " + hex64(r.value >> 32) : std::string()) +
           (r.seq ? " frame field " + std::to_string(r.seq) : std::string()) + " stamp " + std::to_string(r.stamp);
  return "seq " + std::to_string(r.seq) + " " + kinds[r.kind & 3] + " status " + std::to_string(r.status) +
         " value " + hex64(r.value);
}

// One good frame of a port and whether it may be missing.
struct Expected {
  const Frame* frame;
  bool optional;
};

// TESTBENCH AROUND ONE SIMULATION
class Bench {
public:
  Bench(TestLog& log, uint32_t seed) : board(seed), log(log), random(seed * 7919u + 1), tuples(seed, 24) {}

  Board board;
  TestLog& log;
  std::mt19937 random;
  TupleSource tuples;
  Engine model;
  std::vector<Frame> sent[4];
  std::vector<std::vector<bool>> optional_frames = std::vector<std::vector<bool>>(4);
  uint32_t counters_before[4][COUNTERS] = {};
  uint32_t shell_losses_before[4] = {};
  unsigned host_index = 0;

  unsigned below(unsigned n) { return unsigned(random() % n); }

  void expect(bool condition, const std::string& reason) {
    if (!condition)
      log.fail(reason);
  }

  // SETUP
  bool setup(bool load_tables = true) {
    board.power_up();
    if (!board.run_until([&] { return board.engine_ready(); }, 40000)) {
      log.fail("engine not ready after reset");
      return false;
    }
    expect(board.reg_read(ENGINE_ID) == 0x4D415045u, "engine ID");
    expect((board.reg_read(ENGINE_STATUS) & 1) == 1, "engine STATUS ready");

    const uint32_t descriptors[6] = {
        mapmodel::make_descriptor(mapmodel::MAP_HASH, 12, 4, 0),
        mapmodel::make_descriptor(mapmodel::MAP_ARRAY, 0, 0, 64),
        mapmodel::make_descriptor(mapmodel::MAP_LPM, 0, 0, TRIE_BASE),
        mapmodel::make_descriptor(mapmodel::MAP_ARRAY, 0, 9, TRIE_BASE),
        mapmodel::make_descriptor(mapmodel::MAP_HASH, 15, 3, 640),
        mapmodel::make_descriptor(mapmodel::MAP_ARRAY, 0, 2, 672),
    };
    for (unsigned m = 0; m < 6; m++) {
      board.reg_write(engine_descriptor(m), descriptors[m]);
      model.set_descriptor(m, descriptors[m]);
    }
    for (unsigned m = 0; m < 6; m++)
      expect(board.reg_read(engine_descriptor(m)) == descriptors[m], "descriptor read-back of map " + std::to_string(m));

    for (unsigned p = 0; p < 4; p++) {
      board.reg_write(packet(p, 0x00), MAP_FLOW);
      board.reg_write(packet(p, 0x04), MAP_COUNTER);
      board.reg_write(packet(p, 0x08), MAP_LPM);
    }
    if (!enter_host_mode())
      return false;
    if (load_tables && !load_maps())
      return false;

    // The SDRAM takes its 200 us power-up wait while the host works above.
    if (!board.run_until([&] { return (board.reg_read(TRACE_STATUS) & 1) != 0; }, 400000)) {
      log.fail("SDRAM not ready");
      return false;
    }
    board.reg_write(TRACE_CONTROL, 1);
    if (!board.run_until([&] { return (board.reg_read(SHELL_STATUS) & 0xF0) == 0; }, 100000)) {
      log.fail("receive clocks still flagged lost");
      return false;
    }
    snapshot_counters();
    return link_clean();
  }

  bool enter_host_mode() {
    board.reg_write(sequencer(host_index, 0x04), 0x100);
    if (!board.run_until([&] { return (board.reg_read(sequencer(host_index, 0x08)) & 4) != 0; }, 20000)) {
      log.fail("sequencer does not enter host mode");
      return false;
    }
    return true;
  }

  // Host calls are sent back to back and answered in command order, so the
  // model applies them in that order too.
  bool host_calls(const std::vector<Call>& calls, bool check = true) {
    size_t sent_count = 0, taken = 0;
    bool ok = true;
    while (taken < calls.size()) {
      while (sent_count < calls.size() && sent_count - taken < 12)
        board.host_call_send(4 + host_index, calls[sent_count++]);
      Result got = board.host_call_take();
      Result want = model.execute(calls[taken]);
      if (check && !(got == want) && ok) {
        log.fail("host call " + std::to_string(taken) + " " + mapmodel::op_name(calls[taken].op) + " map " +
                 std::to_string(calls[taken].map) + ": status " + std::to_string(got.status) + " value " +
                 hex64(got.value) + ", model " + std::to_string(want.status) + " " + hex64(want.value));
        ok = false;
      }
      taken++;
    }
    return ok && link_clean();
  }

  static Call make_call(unsigned op, unsigned map, const mapmodel::Key& key, uint64_t operand = 0) {
    Call c{};
    c.op = uint8_t(op);
    c.map = uint8_t(map);
    c.key = key;
    c.operand = operand;
    return c;
  }

  static mapmodel::Key index_key(uint32_t index) {
    mapmodel::Key k{};
    for (int i = 0; i < 4; i++)
      k.bytes[i] = uint8_t(index >> (8 * i));
    return k;
  }

  bool load_maps() {
    std::vector<Call> calls;

    // flow entries for two thirds of the tuples, TCP and UDP
    const auto& pool = tuples.pool();
    for (size_t i = 0; i < pool.size(); i++) {
      if (i % 3 == 2)
        continue;
      for (uint8_t protocol : {uint8_t(6), uint8_t(17)}) {
        FiveTuple t = pool[i];
        t.protocol = protocol;
        Frame probe = make_frame(protocol == 6 ? FrameKind::TCP : FrameKind::UDP, 64, t);
        Call c[3];
        frame_calls(probe, 0, packet_maps, c);
        calls.push_back(make_call(mapmodel::UPDATE, MAP_FLOW, c[0].key, 0x1000 + 16 * i + protocol));
      }
    }

    // counters start away from zero
    for (uint32_t index = 0; index < 16; index++)
      calls.push_back(make_call(mapmodel::UPDATE, MAP_COUNTER, index_key(index), 100000ull * index));

    // routes
    mapmodel::TrieBuilder trie(TRIE_BASE, TRIE_NODES);
    trie.add(0x0A000000u, 8, 1);
    trie.add(0x0A010000u, 16, 2);
    trie.add(0xC0A80000u, 16, 3);
    trie.add(0xC0A80500u, 24, 4);
    trie.add(0xAC100000u, 12, 5);
    trie.add(0x08080808u, 32, 6);
    trie.add(0x64400000u, 10, 7);
    for (const auto& w : trie.build()) {
      uint32_t element = ((w.word - TRIE_BASE) * 2 + w.lane) * 8 + 0;
      calls.push_back(make_call(mapmodel::UPDATE, MAP_TRIE, index_key(element), w.value));
    }
    if (!host_calls(calls))
      return false;

    // the walks agree with the builder's own search
    std::vector<Call> lookups;
    for (const auto& t : pool)
      lookups.push_back(make_call(mapmodel::LPM_LOOKUP, MAP_LPM, mapmodel::lpm_key(t.destination)));
    Engine before = model;
    bool ok = host_calls(lookups);
    for (const auto& t : pool) {
      uint16_t route = trie.reference_lookup(t.destination);
      Call c = make_call(mapmodel::LPM_LOOKUP, MAP_LPM, mapmodel::lpm_key(t.destination));
      Result r = before.execute(c);
      if ((route == 0 && r.status != mapmodel::NOT_FOUND) || (route != 0 && r.value != route)) {
        log.fail("model walk differs from the builder");
        return false;
      }
    }
    return ok;
  }

  // TRAFFIC
  Frame random_frame(unsigned length_low, unsigned length_high, bool errors) {
    unsigned length = length_low + below(length_high - length_low + 1);
    unsigned pick = below(100);
    if (errors) {
      if (pick < 5) return make_frame(FrameKind::NON_IPV4, length, tuples.draw(0));
      if (pick < 9) return make_frame(FrameKind::BAD_FCS, length, tuples.draw(6));
      if (pick < 12) return make_frame(FrameKind::RUNT, length, tuples.draw(17));
      if (pick < 14) return make_frame(FrameKind::RX_ERROR, length, tuples.draw(6));
    }
    pick = below(100);
    if (pick < 45) return make_frame(FrameKind::TCP, length, tuples.draw(6), below(4) == 0 ? 1 + below(3) : 0);
    if (pick < 80) return make_frame(FrameKind::UDP, length, tuples.draw(17));
    if (pick < 93) return make_frame(FrameKind::ICMP, length, tuples.draw(1));
    return make_frame(FrameKind::OTHER_IPV4, length, tuples.draw(47));
  }

  void send(unsigned port, const Frame& frame, unsigned gap = 12) {
    sent[port].push_back(frame);
    optional_frames[port].push_back(false);
    board.phy[port].queue.push_back({frame.bytes, frame.error, gap});
  }

  bool phys_idle() const {
    for (const auto& s : board.phy)
      if (!s.idle())
        return false;
    return true;
  }

  bool drain(double timeout_ns = 2e6) {
    if (!board.run_until([&] { return phys_idle(); }, timeout_ns)) {
      log.fail("frames still queued at the PHYs");
      return false;
    }
    board.run_ns(20000);
    return true;
  }

  // COUNTERS
  void read_counters(uint32_t out[4][COUNTERS]) {
    for (unsigned p = 0; p < 4; p++)
      for (unsigned n = 0; n < COUNTERS; n++)
        out[p][n] = board.reg_read(packet(p, 0x20 + 4 * n));
  }

  void snapshot_counters() {
    read_counters(counters_before);
    for (unsigned p = 0; p < 4; p++)
      shell_losses_before[p] = board.reg_read(shell_loss_count(p));
  }

  // Counts each frame kind of a port, leaving out frames that may be lost.
  void expected_counts(unsigned port, uint32_t want[COUNTERS]) {
    std::fill(want, want + COUNTERS, 0);
    for (size_t i = 0; i < sent[port].size(); i++) {
      if (optional_frames[port][i])
        continue;
      switch (sent[port][i].kind) {
      case FrameKind::NON_IPV4: want[NON_IPV4]++; break;
      case FrameKind::BAD_FCS: want[BAD_FCS]++; break;
      case FrameKind::RUNT: want[RUNT]++; break;
      case FrameKind::OVERSIZE: want[OVERSIZE]++; break;
      case FrameKind::RX_ERROR: want[RX_ERROR]++; break;
      default: want[GOOD]++; want[CALLS] += 3; break;
      }
    }
  }

  // Checks the counters of every port. Kinds with optional frames may come
  // out higher by the number of those frames.
  void check_counters(const std::vector<unsigned>& loose = {}) {
    uint32_t now[4][COUNTERS];
    read_counters(now);
    for (unsigned p = 0; p < 4; p++) {
      uint32_t want[COUNTERS];
      expected_counts(p, want);
      unsigned slack = 0, slack_calls = 0;
      for (size_t i = 0; i < sent[p].size(); i++)
        if (optional_frames[p][i]) {
          slack++;
          if (sent[p][i].calls) slack_calls += 3;
        }
      for (unsigned n = 0; n < COUNTERS; n++) {
        uint32_t delta = now[p][n] - counters_before[p][n];
        bool is_loose = std::find(loose.begin(), loose.end(), n) != loose.end();
        if (is_loose)
          continue;
        uint32_t allowance = n == CALLS ? slack_calls : (n == PARTIAL || n == CLOCK_LOSS) ? 0 : slack;
        if (delta < want[n] || delta > want[n] + allowance)
          log.fail("port " + std::to_string(p) + " " + counter_names[n] + " counter " + std::to_string(delta) +
                   ", expected " + std::to_string(want[n]) + (allowance ? " to " + std::to_string(want[n] + allowance) : ""));
      }
    }
  }

  uint32_t counter_delta(unsigned port, Counter n) {
    return board.reg_read(packet(port, 0x20 + 4 * n)) - counters_before[port][n];
  }

  // TRACE
  bool stop_trace(uint32_t& records) {
    board.reg_write(TRACE_CONTROL, 0);
    board.run_ns(5000);
    records = board.reg_read(TRACE_RECORDS);
    board.run_ns(2000);
    uint32_t again = board.reg_read(TRACE_RECORDS);
    if (again != records) {
      log.fail("record count still moving after the trace was stopped");
      return false;
    }
    return true;
  }

  std::vector<Record> read_trace(uint32_t records) {
    std::vector<uint32_t> words = board.trace_read(0, records * 3);
    std::vector<Record> out;
    if (words.size() != size_t(records) * 3) {
      log.fail("trace read returned " + std::to_string(words.size()) + " of " + std::to_string(records * 3) + " words");
      return out;
    }
    for (size_t i = 0; i + 2 < words.size(); i += 3) {
      Record r;
      r.value = words[i] | (uint64_t(words[i + 1]) << 32);
      uint32_t top = words[i + 2];
      r.status = top & 7;
      r.kind = (top >> 3) & 3;
      r.port = (top >> 5) & 3;
      r.seq = (top >> 7) & 0x1FF;
      r.stamp = top >> 16;
      out.push_back(r);
    }
    return out;
  }

  // Builds the records that a port gives for its frames, applying the calls
  // to the engine model. Frames in skip are taken as never received.
  std::vector<Record> expected_records(unsigned port, Engine& engine, const std::vector<bool>& skip, unsigned first_seq = 0) {
    std::vector<Record> out;
    unsigned seq = first_seq;
    for (size_t i = 0; i <= sent[port].size(); i++) {
      if (std::find(loss_markers[port].begin(), loss_markers[port].end(), i) != loss_markers[port].end())
        out.push_back(loss_marker(port));
      if (i == sent[port].size())
        break;
      const Frame& f = sent[port][i];
      if (!f.calls || skip[i])
        continue;
      Call calls[3];
      frame_calls(f, port, packet_maps, calls);
      for (unsigned k = 0; k < 3; k++) {
        Result r = engine.execute(calls[k]);
        Record rec;
        rec.port = port;
        rec.kind = k;
        rec.status = r.status;
        rec.value = r.value;
        rec.seq = identification_numbers[port] ? frame_identification(f) & 0x1FF : seq & 0x1FF;
        out.push_back(rec);
      }
      seq++;
    }
    return out;
  }

  // MARKERS AND FRAME NUMBERS
  // A clock-loss marker is expected before the records of each frame listed
  // (a frame index equal to the number sent puts it at the end).
  std::vector<size_t> loss_markers[4];
  bool identification_numbers[4] = {};         // RX_CONTROL bit 0 set for the whole test

  static uint16_t frame_identification(const Frame& f) { return uint16_t(f.bytes[18] << 8 | f.bytes[19]); }

  static Record loss_marker(unsigned port) {
    Record m;
    m.port = port;
    m.kind = KIND_MARKER;
    m.status = CAUSE_CLOCK_LOSS;
    return m;
  }

  static bool same(const Record& a, const Record& b) {
    return a.port == b.port && a.kind == b.kind && a.status == b.status && a.seq == b.seq && a.value == b.value;
  }

  // Compares the records of every port exactly. Each combination of the
  // optional frames is tried, and the model keeps the one that matches.
  void check_trace_exact(const std::vector<Record>& records) {
    for (unsigned p = 0; p < 4; p++) {
      std::vector<Record> got;
      for (const auto& r : records)
        if (r.port == p)
          got.push_back(r);
      std::vector<size_t> optional;
      for (size_t i = 0; i < sent[p].size(); i++)
        if (optional_frames[p][i] && sent[p][i].calls)
          optional.push_back(i);
      bool matched = false;
      std::string first_difference;
      for (unsigned mask = 0; mask < (1u << optional.size()) && !matched; mask++) {
        std::vector<bool> skip(sent[p].size(), false);
        for (size_t k = 0; k < optional.size(); k++)
          skip[optional[k]] = (mask >> k) & 1;
        Engine trial = model;
        std::vector<Record> want = expected_records(p, trial, skip);
        if (want.size() == got.size() && std::equal(want.begin(), want.end(), got.begin(), same)) {
          matched = true;
          model = trial;
        } else if (mask == 0) {
          size_t i = 0;
          while (i < want.size() && i < got.size() && same(want[i], got[i]))
            i++;
          first_difference = "port " + std::to_string(p) + ": " + std::to_string(got.size()) + " records, expected " +
                             std::to_string(want.size()) + ", first difference at " + std::to_string(i) + " (" +
                             (i < got.size() ? describe(got[i]) : std::string("none")) + " against " +
                             (i < want.size() ? describe(want[i]) : std::string("none")) + ")";
        }
      }
      if (!matched)
        log.fail(first_difference);
    }
  }

  // Matches records against a longer expected list in order, allowing gaps,
  // and returns how many expected records were skipped.
  bool match_in_order(const std::vector<Record>& got, const std::vector<Record>& want, unsigned port, size_t& skipped) {
    size_t j = 0;
    skipped = 0;
    for (size_t i = 0; i < got.size(); i++) {
      while (j < want.size() && !(want[j].seq == got[i].seq && want[j].kind == got[i].kind))
        j++, skipped += i > 0;
      if (j == want.size()) {
        log.fail("port " + std::to_string(port) + ": record " + std::to_string(i) + " (" + describe(got[i]) +
                 ") is out of order, duplicated or invented");
        return false;
      }
      if (!same(got[i], want[j])) {
        log.fail("port " + std::to_string(port) + ": record " + std::to_string(i) + " " + describe(got[i]) +
                 ", expected " + describe(want[j]));
        return false;
      }
      j++;
    }
    return true;
  }

  // The counter array through host lookups against the model.
  void check_counter_array() {
    std::vector<Call> lookups;
    for (uint32_t index = 0; index < 16; index++)
      lookups.push_back(make_call(mapmodel::LOOKUP, MAP_COUNTER, index_key(index)));
    host_calls(lookups);
  }

  // END OF TEST
  bool link_clean() {
    if (board.link_faults != 0) {
      for (auto& m : board.link_messages)
        log.fail("host link: " + m);
      board.link_faults = 0;
      board.link_messages.clear();
      return false;
    }
    return true;
  }

  void finish() {
    link_clean();
    if (board.chip.errors)
      for (auto& m : board.chip.messages)
        log.fail("FT232H: " + m);
    if (board.sdram_errors())
      log.fail("SDRAM model flagged " + std::to_string(board.sdram_errors()) + " errors");
    for (auto& m : board.rule_messages())
      log.fail("reset rule: " + m);
    for (auto& phy : board.mdio)
      for (auto& m : phy.messages)
        log.fail("PHY model: " + m);
  }

  // Marks the frame near a cut as optional: the one on the wire, or the last
  // one when the cut falls in the gap after it, since its end may still be in
  // the receive pipeline.
  void mark_cut(unsigned port) {
    PhySender& s = board.phy[port];
    size_t started = sent[port].size() - s.queue.size();
    if (started > 0 && (s.active || s.gap_left > 0))
      optional_frames[port][started - 1] = true;
  }
};

// TESTS
using TestFunction = std::function<void(Bench&, unsigned)>;

// Short frames of every kind at line rate on all four ports.
void test_frames(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  for (unsigned p = 0; p < 4; p++) {
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 160, true));
    b.send(p, make_frame(FrameKind::OVERSIZE, 0, b.tuples.draw(6)));
    b.send(p, make_frame(FrameKind::TCP, 64, b.tuples.draw(6)));
  }
  if (!b.drain())
    return;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  b.check_trace_exact(b.read_trace(records));
  b.check_counter_array();
  b.expect(b.board.reg_read(TRACE_DROPS) == 0, "trace dropped records");
  std::printf("FRAMES %u records read back\n", records);
}

// Minimum frames at line rate with every sender 100 ppm fast.
void test_min_rate(Bench& b, unsigned length) {
  for (auto& c : b.board.rx) {
    c.ppm = 100.0;
    c.wander_ppm = 0.0;
  }
  if (!b.setup())
    return;
  uint64_t start = b.board.now_ps();
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 64, false));
  if (!b.drain())
    return;
  double span_us = (b.board.now_ps() - start) / 1e6 - 20.0;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  b.check_trace_exact(b.read_trace(records));
  b.check_counter_array();
  b.expect(b.board.reg_read(TRACE_DROPS) == 0, "trace dropped records");
  std::printf("RATE min_rate frames=%u per port, %.1f us, %.3f Mframe/s per port\n", length, span_us,
              length / span_us);
}

// A receive clock stops in the middle of a frame and comes back.
void test_clock_stop(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  const unsigned port = 2;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 128, false));

  // stop the clock 40 bytes into a frame a third of the way in
  PhySender& s = b.board.phy[port];
  if (!b.board.run_until([&] { return s.frames_sent >= length / 3 && s.active && s.position == 40; }, 1e6)) {
    b.log.fail("sender never reached the stop point");
    return;
  }
  size_t cut = s.frames_sent;
  b.board.rx[port].stopped = true;
  uint32_t other_before = b.board.reg_read(packet(0, 0x20 + 4 * GOOD));
  b.board.run_ns(6000);
  uint32_t other_after = b.board.reg_read(packet(0, 0x20 + 4 * GOOD));
  b.expect((b.board.reg_read(SHELL_STATUS) >> (4 + port) & 1) == 1, "stopped clock not flagged lost");
  b.expect(other_after - other_before >= 6, "port 0 stalled while port 2 had no clock (" +
                                                std::to_string(other_after - other_before) + " frames in 6 us)");

  // The cut frame is abandoned and the sender waits for the port to leave reset.
  s.active = false;
  s.gap_left = 12;
  s.start_on_release = true;
  s.last_reset_n = false;
  b.optional_frames[port][cut] = false;
  b.sent[port][cut].calls = false;
  b.sent[port][cut].kind = FrameKind::RX_ERROR;
  b.board.rx[port].stopped = false;
  b.board.rx[port].next_edge = double(b.board.now_ps()) + 1000.0;
  if (!b.board.run_until([&] { return (b.board.domain_reset_n() >> (4 + port) & 1) == 1; }, 60000)) {
    b.log.fail("port 2 stays in reset after its clock returned");
    return;
  }
  if (!b.drain())
    return;

  // the cut frame counts as partial, not as an RX error
  b.sent[port][cut].kind = FrameKind::TCP;
  b.optional_frames[port][cut] = true;
  b.check_counters({PARTIAL, CLOCK_LOSS});
  b.expect(b.counter_delta(port, PARTIAL) == 1, "partial frames on port 2: " + std::to_string(b.counter_delta(port, PARTIAL)));
  b.expect(b.counter_delta(port, CLOCK_LOSS) == 1, "clock-loss events on port 2: " + std::to_string(b.counter_delta(port, CLOCK_LOSS)));
  uint32_t shell_losses = b.board.reg_read(shell_loss_count(port)) - b.shell_losses_before[port];
  b.expect(shell_losses == 1, "shell loss count of port 2 rose by " + std::to_string(shell_losses));
  for (unsigned p = 0; p < 4; p++)
    if (p != port)
      b.expect(b.counter_delta(p, PARTIAL) == 0 && b.counter_delta(p, CLOCK_LOSS) == 0,
               "port " + std::to_string(p) + " saw a clock loss");
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  b.sent[port][cut].calls = false;
  b.optional_frames[port][cut] = false;
  b.loss_markers[port].push_back(cut + 1);
  b.check_trace_exact(b.read_trace(records));
  b.check_counter_array();
}

// Pulses one domain reset in the middle of traffic on all ports.
void reset_alone(Bench& b, unsigned length, unsigned bits) {
  if (!b.setup())
    return;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 128, false));
  // The transmitter of port 0 sends minimum test frames throughout, counted
  // by the frame-valid edges on its pins.
  uint64_t tx_frames = 0, tx_before_reset = 0;
  bool tx_last = false;
  if (bits == RESET_TX) {
    b.board.reg_write(packet(0, 0x5C), 0);
    b.board.reg_write(packet(0, 0x54), 60);
    b.board.reg_write(packet(0, 0x50), 1);
    b.board.after_eval = [&] {
      bool level = b.board.top()->phy_tx_ctl & 1;
      tx_frames += level && !tx_last;
      tx_last = level;
    };
  }
  b.board.run_until([&] { return b.board.phy[0].frames_sent >= length / 2; }, 1e6);
  if (bits == RESET_TX) {
    tx_before_reset = tx_frames;
    b.expect(tx_frames > 10, "transmitter of port 0 is not sending");
  }

  // Receive sides: the sender finishes the frame on the wire, then waits for
  // the release and starts its next frame in the first byte time after it.
  int rx_port = -1;
  for (unsigned p = 0; p < 4; p++)
    if (bits == reset_rx(p))
      rx_port = int(p);
  bool seen_assert = false;
  if (rx_port >= 0) {
    PhySender& s = b.board.phy[rx_port];
    b.board.after_eval = [&, rx_port] {
      bool low = !(b.board.domain_reset_n() >> (4 + rx_port) & 1);
      if (low && !seen_assert) {
        seen_assert = true;
        b.mark_cut(unsigned(rx_port));
        s.start_on_release = true;
        s.last_reset_n = false;
      }
    };
  }

  b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), uint8_t(bits), 0, 0, 0});
  if (bits == RESET_USB) {
    // An echo is queued once the reset is seen, so its bytes wait in the chip
    // for the first cycle after the release. Before its answer the host may
    // see the write's own response and a truncated-frame error, nothing else.
    uint8_t write_tag = b.board.pending_tags.back();
    b.board.pending_tags.clear();
    if (!b.board.run_until([&] { return !(b.board.domain_reset_n() >> 2 & 1); }, 10000))
      b.log.fail("USB reset not seen");
    b.board.send_command(0x00, {0x11, 0x22, 0x33, 0x44});
    uint8_t echo_tag = b.board.pending_tags.back();
    b.board.pending_tags.clear();
    bool echoed = false;
    HostResponse r;
    while (!echoed && b.board.raw_response(r, 20000)) {
      if (!r.check_good)
        continue;
      if (r.code == 0x80 && r.tag == echo_tag)
        echoed = r.payload == std::vector<uint8_t>({0x11, 0x22, 0x33, 0x44});
      else if (!(r.code == 0x81 && r.tag == write_tag) && !(r.code == 0xE0 && r.payload.size() == 2 && r.payload[1] == 4))
        b.log.fail("unexpected response code " + std::to_string(r.code) + " tag " + std::to_string(r.tag) +
                   " after the USB reset");
    }
    b.expect(echoed, "echo queued over the USB reset was not answered");
    b.expect(b.board.top()->usb_resets == 1, "USB domain reset " + std::to_string(b.board.top()->usb_resets) + " times");
    std::printf("USB first read %d cycles after the reset ended\n", int(b.board.top()->usb_first_read_cycles));
  } else {
    HostResponse response;
    b.board.take_response(response, 20000);
  }
  b.board.run_ns(3000);
  if (bits != RESET_TX)
    b.board.after_eval = nullptr;

  if (bits == RESET_TX) {
    uint64_t before = tx_frames;
    b.board.run_ns(5000);
    b.expect(tx_frames == before, "transmitter still sending after its reset without a new launch");
    b.board.reg_write(packet(0, 0x50), 1);
    b.board.run_ns(5000);
    b.expect(tx_frames >= before + 4, "transmitter does not start again after its reset");
    b.board.reg_write(packet(0, 0x50), 0);
    b.board.after_eval = nullptr;
    std::printf("TX frames on port 0: %llu before the reset, %llu at the end\n", (unsigned long long)tx_before_reset,
                (unsigned long long)tx_frames);
  }
  if (!b.drain())
    return;
  std::vector<unsigned> loose;
  if (rx_port >= 0)
    loose = {PARTIAL};
  b.check_counters(loose);
  if (rx_port >= 0)
    b.expect(b.counter_delta(unsigned(rx_port), PARTIAL) <= 1, "more than one partial frame");
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  b.check_trace_exact(b.read_trace(records));
  b.check_counter_array();
}

void test_reset_usb(Bench& b, unsigned length) { reset_alone(b, length, RESET_USB); }
void test_reset_tx(Bench& b, unsigned length) { reset_alone(b, length, RESET_TX); }
void test_reset_rx0(Bench& b, unsigned length) { reset_alone(b, length, reset_rx(0)); }
void test_reset_rx1(Bench& b, unsigned length) { reset_alone(b, length, reset_rx(1)); }
void test_reset_rx2(Bench& b, unsigned length) { reset_alone(b, length, reset_rx(2)); }
void test_reset_rx3(Bench& b, unsigned length) { reset_alone(b, length, reset_rx(3)); }

// Engine reset at minimum frames: frames wait in the bridges through the
// bank clear, none is dropped, and each port's counters after the reset hold
// exactly the frames from the one at its bridge head onwards.
void test_r8_engine_reset(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 64, false));
  b.board.run_until([&] { return b.board.phy[0].frames_sent >= length / 2; }, 1e6);

  // count engine cycles from the end of the clear to the first packet call
  // The engine reset also resets the bridge's engine side, which drops the
  // write's own response, so the host waits for the ready bit to fall.
  b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), RESET_ENGINE, 0, 0, 0});
  b.board.pending_tags.clear();
  if (!b.board.run_until([&] { return !b.board.engine_ready(); }, 10000)) {
    b.log.fail("engine reset pulse not seen");
    return;
  }
  if (!b.board.run_until([&] { return b.board.engine_ready(); }, 30000)) {
    b.log.fail("engine not ready after its reset");
    return;
  }
  HostResponse stray;
  if (b.board.raw_response(stray, 2000))
    b.log.fail("response to a command cut by the engine reset");
  b.board.reg_write(TRACE_CONTROL, 1);
  b.model.reset();
  if (!b.enter_host_mode())
    return;
  if (!b.drain())
    return;

  std::vector<unsigned> loose = {CALLS};
  b.check_counters(loose);
  b.expect(b.board.top()->first_accept_cycles <= 1, "first packet call " + std::to_string(b.board.top()->first_accept_cycles) +
                                                       " cycles after the engine became ready");
  std::printf("R8 first packet call %u cycles after ready\n", unsigned(b.board.top()->first_accept_cycles));

  // bridge head at the reset, from the counter array
  std::vector<Call> lookups;
  for (uint32_t index = 0; index < 16; index++)
    lookups.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_COUNTER, Bench::index_key(index)));
  std::vector<Result> values;
  for (const auto& c : lookups) {
    Result r = b.board.host_call(4 + b.host_index, c);
    values.push_back(r);
  }
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  std::vector<Record> all = b.read_trace(records);
  uint32_t drops = b.board.reg_read(TRACE_DROPS);
  for (unsigned p = 0; p < 4; p++) {
    size_t good = 0;
    for (const auto& f : b.sent[p])
      good += f.calls;
    bool found = false;
    for (size_t head = 0; head <= good && !found; head++) {
      uint64_t sums[4] = {0, 0, 0, 0};
      size_t g = 0;
      for (const auto& f : b.sent[p]) {
        if (!f.calls) continue;
        if (g++ >= head) sums[f.traffic_class] += f.bytes.size();
      }
      bool match = true;
      for (unsigned c = 0; c < 4; c++)
        match &= values[4 * p + c].value == sums[c];
      if (!match)
        continue;
      found = true;

      // records after the reset against a fresh model from that head
      std::vector<bool> skip(b.sent[p].size(), false);
      g = 0;
      for (size_t i = 0; i < b.sent[p].size(); i++)
        if (b.sent[p][i].calls && g++ < head)
          skip[i] = true;
      Engine fresh = b.model;
      std::vector<Record> want = b.expected_records(p, fresh, skip, unsigned(head));
      std::vector<Record> got;
      for (const auto& r : all)
        if (r.port == p)
          got.push_back(r);
      size_t skipped = 0;
      b.match_in_order(got, want, p, skipped);
      if (skipped > drops)
        b.log.fail("port " + std::to_string(p) + ": " + std::to_string(skipped) + " records missing, " +
                   std::to_string(drops) + " counted as dropped");
      std::printf("R8 port %u: bridge head at frame %zu of %zu, %zu records after the reset\n", p, head, good, got.size());
    }
    if (!found)
      b.log.fail("port " + std::to_string(p) + ": counters after the engine reset match no bridge head, so a call was lost or repeated");
  }
  std::printf("R8 trace drops after the reset: %u\n", drops);
}

// SDRAM reset during a write burst under trace traffic. Each attempt that
// misses a burst still resets the domain, so the next one waits for the
// controller to finish its power-up sequence again.
void test_r4_sdram_reset(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  bool hit = false;
  int attempts = 0;
  while (!hit && attempts < 8) {
    attempts++;
    for (unsigned p = 0; p < 4; p++)
      for (unsigned i = 0; i < 40; i++)
        b.send(p, b.random_frame(64, 64, false));
    b.board.run_until([&] { return b.board.phy[0].queue.size() < 20; }, 1e6);
    b.board.run_ns(7.0 * attempts);
    b.board.reg_write(SHELL_RESET_HOLD, RESET_SDRAM);
    hit = b.board.top()->reset_hit_burst;
    b.board.run_ns(2000);
    b.board.reg_write(SHELL_RESET_HOLD, 0);
    if (!b.board.run_until([&] { return (b.board.reg_read(TRACE_STATUS) & 1) != 0; }, 400000)) {
      b.log.fail("SDRAM not ready again");
      return;
    }
  }
  b.expect(hit, "no SDRAM reset landed inside a write burst");
  std::printf("R4 reset inside a burst after %d attempts, beats left unwritten: %d\n", attempts,
              int(b.board.top()->beats_after_reset));

  // a last run of frames after the final re-initialization
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 64, false));
  if (!b.drain())
    return;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  std::vector<Record> all = b.read_trace(records);
  uint32_t drops = b.board.reg_read(TRACE_DROPS);
  for (unsigned p = 0; p < 4; p++) {
    std::vector<bool> skip(b.sent[p].size(), false);
    Engine trial = b.model;
    std::vector<Record> want = b.expected_records(p, trial, skip);
    // FIFO markers of the drops in the reset are checked by sdram_reset_marker
    std::vector<Record> got;
    for (const auto& r : all)
      if (r.port == p && r.kind != KIND_MARKER)
        got.push_back(r);
      else if (r.port == p)
        b.expect(r.status == CAUSE_FIFO && r.seq == 0 && r.value >> 32 == 0,
                 "port " + std::to_string(p) + ": " + describe(r) + " after the SDRAM reset");
    size_t skipped = 0;
    b.match_in_order(got, want, p, skipped);
    b.expect(got.size() >= 3 * length, "port " + std::to_string(p) + " has " + std::to_string(got.size()) +
                                           " records in the last run, expected at least " + std::to_string(3 * length));
    std::printf("R4 port %u: %zu records in the last run\n", p, got.size());
  }
  std::printf("R4 dropped records counted: %u\n", drops);
}

// Host calls and two sequencer runs against the model, with packet traffic.
void test_host_sequencer(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < 40; i++)
      b.send(p, b.random_frame(64, 200, false));

  // sequencer 1 writes maps 4 and 5, sequencer 2 only reads the packet maps
  mapmodel::SequencerSettings writer;
  writer.seed = 0x1234567u;
  writer.key_space = 6;
  writer.hot_share = 64;
  writer.hot_index = 5;
  writer.maps[0] = MAP_SEQ_HASH;
  writer.maps[1] = MAP_SEQ_ARRAY;
  writer.operand = 0x100000001ull;
  writer.compare = 0;
  const unsigned ops[8][3] = {{mapmodel::INSERT, 0, 0}, {mapmodel::UPDATE, 0, 0}, {mapmodel::LOOKUP, 0, 0},
                              {mapmodel::FETCH_ADD, 0, 0}, {mapmodel::DELETE, 0, 0}, {mapmodel::CMPXCHG, 0, 0},
                              {mapmodel::FETCH_ADD, 1, 1}, {mapmodel::UPDATE, 1, 1}};
  for (unsigned i = 0; i < 64; i++) {
    const unsigned* o = ops[i % 8];
    writer.table[i] = mapmodel::sequencer_entry(o[0], o[1], o[2], i % 3 == 0);
  }

  mapmodel::SequencerSettings reader;
  reader.seed = 99;
  reader.key_space = 32;
  reader.maps[0] = MAP_FLOW;
  reader.maps[1] = MAP_LPM;
  for (unsigned i = 0; i < 64; i++) {
    unsigned pick = i % 4;
    reader.table[i] = pick == 0 ? mapmodel::sequencer_entry(mapmodel::LOOKUP, 0, mapmodel::SEQ_KEY_HASHED)
                    : pick == 3 ? mapmodel::sequencer_entry(mapmodel::FENCE, 1, mapmodel::SEQ_KEY_ZERO)
                                : mapmodel::sequencer_entry(mapmodel::LPM_LOOKUP, 1, mapmodel::SEQ_KEY_ADDRESS);
  }

  auto program = [&](unsigned index, const mapmodel::SequencerSettings& s, uint32_t count, uint32_t rate) {
    b.board.reg_write(sequencer(index, 0x40), 0);
    for (unsigned i = 0; i < 64; i++)
      b.board.reg_write(sequencer(index, 0x44), s.table[i]);
    b.board.reg_write(sequencer(index, 0x0C), s.seed);
    b.board.reg_write(sequencer(index, 0x10), count);
    b.board.reg_write(sequencer(index, 0x14), rate);
    b.board.reg_write(sequencer(index, 0x18), s.key_space);
    b.board.reg_write(sequencer(index, 0x1C), s.index_base);
    b.board.reg_write(sequencer(index, 0x20), s.hot_share);
    b.board.reg_write(sequencer(index, 0x24), s.hot_index);
    b.board.reg_write(sequencer(index, 0x28), s.maps[0] | s.maps[1] << 8 | s.maps[2] << 16 | s.maps[3] << 24);
    b.board.reg_write(sequencer(index, 0x30), uint32_t(s.operand));
    b.board.reg_write(sequencer(index, 0x34), uint32_t(s.operand >> 32));
    b.board.reg_write(sequencer(index, 0x38), uint32_t(s.compare));
    b.board.reg_write(sequencer(index, 0x3C), uint32_t(s.compare >> 32));
  };
  // Only sequencer 0 has host mode. Another sequencer reads its mode request
  // as zero, and a host call to its port is refused with reason 5.
  b.board.reg_write(sequencer(3, 0x04), 0x100);
  uint32_t control = b.board.reg_read(sequencer(3, 0x04));
  uint32_t status = b.board.reg_read(sequencer(3, 0x08));
  b.expect(control == 0 && (status & 0xC) == 0, "sequencer 3 control " + hex64(control) + " status " + hex64(status) +
                                                    " after a host mode request");
  b.board.host_call_send(7, Bench::make_call(mapmodel::LOOKUP, MAP_SEQ_HASH, Bench::index_key(1)));
  uint8_t refused_tag = b.board.pending_tags.back();
  b.board.pending_tags.pop_back();
  HostResponse refused;
  bool answered = b.board.raw_response(refused, 200000.0);
  b.expect(answered && refused.check_good && refused.tag == refused_tag && refused.code == 0xE0 &&
               refused.payload.size() == 2 && refused.payload[0] == 0x03 && refused.payload[1] == 5,
           "host call to port 7 refused with reason 5");

  program(1, writer, length, 64);
  program(2, reader, length, 32);
  b.board.reg_write(sequencer(1, 0x04), 1);
  b.board.reg_write(sequencer(2, 0x04), 1);

  // host calls go on meanwhile, on maps no run touches
  std::vector<Call> lookups;
  for (const auto& t : b.tuples.pool())
    lookups.push_back(Bench::make_call(mapmodel::LPM_LOOKUP, MAP_LPM, mapmodel::lpm_key(t.destination)));
  b.host_calls(lookups);

  for (unsigned index : {1u, 2u})
    if (!b.board.run_until([&] { return (b.board.reg_read(sequencer(index, 0x08)) & 2) != 0; }, 2e6)) {
      b.log.fail("sequencer " + std::to_string(index) + " run not done");
      return;
    }
  for (unsigned index : {1u, 2u}) {
    uint32_t issued = b.board.reg_read(sequencer(index, 0x58));
    uint32_t signature = b.board.reg_read(sequencer(index, 0x50));
    uint32_t errors = b.board.reg_read(sequencer(index, 0x5C));
    uint32_t results = b.board.reg_read(sequencer(index, 0x54));
    Engine copy = b.model;
    mapmodel::SequencerRun run = mapmodel::run_sequencer(index == 1 ? b.model : copy, index == 1 ? writer : reader, issued);
    b.expect(issued == length && results == length,
             "sequencer " + std::to_string(index) + " issued " + std::to_string(issued) + " results " + std::to_string(results));
    b.expect(errors == 0, "sequencer " + std::to_string(index) + " errors " + std::to_string(errors));
    b.expect(signature == run.signature, "sequencer " + std::to_string(index) + " signature " + hex64(signature) +
                                             ", model " + hex64(run.signature));
    std::printf("SEQ %u issued %u signature %08x model %08x\n", index, issued, signature, run.signature);
  }

  // the writer's maps afterwards, through host calls
  std::vector<Call> reads;
  for (uint32_t i = 0; i < 64; i++) {
    mapmodel::Key k{};
    mapmodel::key_from_index(i, k);
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_SEQ_HASH, k));
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_SEQ_ARRAY, Bench::index_key(i)));
  }
  b.host_calls(reads);

  if (!b.drain())
    return;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  b.check_trace_exact(b.read_trace(records));
}

#include "host_tests.h"
#include "probe_tests.h"
#include "contention_tests.h"
#include "trace_tests.h"
#include "sequencer_tests.h"
#include "transmit_tests.h"
#include "receive_end_tests.h"
#include "host_reset_tests.h"
#include "readout_tests.h"
#include "boundary_tests.h"
#include "atomic_tests.h"
#include "counter_tests.h"
#include "management_tests.h"
#include "marker_tests.h"
#include "status_tests.h"

struct TestEntry {
  const char* name;
  TestFunction run;
};

const TestEntry tests[] = {
    {"frames", test_frames},
    {"min_rate", test_min_rate},
    {"clock_stop", test_clock_stop},
    {"reset_rx0", test_reset_rx0},
    {"reset_rx1", test_reset_rx1},
    {"reset_rx2", test_reset_rx2},
    {"reset_rx3", test_reset_rx3},
    {"reset_tx", test_reset_tx},
    {"reset_usb", test_reset_usb},
    {"r8_engine_reset", test_r8_engine_reset},
    {"r4_sdram_reset", test_r4_sdram_reset},
    {"host_sequencer", test_host_sequencer},
    {"host_port_rule", test_host_port_rule},
    {"sequencer_no_host", test_sequencer_no_host},
    {"host_pipeline", test_host_pipeline},
    {"host_late_result", test_host_late_result},
    {"trace_window", test_trace_window},
    {"window_reset", test_window_reset},
    {"trace_lossless", test_trace_lossless},
    {"contention", test_contention},
    {"sequencer_rate", test_sequencer_rate},
    {"sequencer_signature", test_sequencer_signature},
    {"transmit", test_transmit},
    {"transmit_reset", test_transmit_reset},
    {"rx_reset_end", test_rx_reset_end},
    {"host_engine_reset", test_host_engine_reset},
    {"readout_flush", test_readout_flush},
    {"hot_backlog", test_hot_backlog},
    {"launch_frame", test_launch_frame},
    {"window_arm", test_window_arm},
    {"window_disarm", test_window_disarm},
    {"host_atomics", test_host_atomics},
    {"sequencer_atomics", test_sequencer_atomics},
    {"atomic_window", test_atomic_window},
    {"hot_atomics", test_hot_atomics},
    {"hot_flow_atomics", test_hot_flow_atomics},
    {"mdio_access", test_mdio_access},
    {"mdio_refusal", test_mdio_refusal},
    {"mdio_engine_pulse", test_mdio_engine_pulse},
    {"mdio_reset_edge", test_mdio_reset_edge},
    {"mdio_loopback", test_mdio_loopback},
    {"event_counters", test_event_counters},
    {"build_id", test_build_id},
    {"store_full", test_store_full},
    {"store_full_reset", test_store_full_reset},
    {"sdram_reset_marker", test_sdram_reset_marker},
    {"clock_loss_marker", test_clock_loss_marker},
    {"frame_source", test_frame_source},
    {"rx_control_release", test_rx_control_release},
    {"transmit_ident", test_transmit_ident},
    {"transmit_stop", test_transmit_stop},
    {"loss_count_reset", test_loss_count_reset},
    {"readout_engine_reset", test_readout_engine_reset},
    {"sdram_hold_status", test_sdram_hold_status},
    {"store_wrap_readout", test_store_wrap_readout},
};

}

#include "serve.h"

// Runs name/seed/length triples, for example frames/1/60, or serves the host
// program with "serve" and its options.
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc > 1 && std::string(argv[1]) == "serve")
    return serve_main(argc, argv);
  unsigned passed = 0, failed = 0;
  for (int a = 1; a < argc; a++) {
    if (argv[a][0] == '+')
      continue;
    std::string spec = argv[a];
    std::string name = spec.substr(0, spec.find('/'));
    unsigned seed = 1, length = 40;
    std::sscanf(spec.c_str() + name.size(), "/%u/%u", &seed, &length);
    const TestEntry* entry = nullptr;
    for (const auto& t : tests)
      if (name == t.name)
        entry = &t;
    TestLog log;
    log.name = spec;
    if (!entry) {
      log.fail("no such test");
    } else {
      auto start = std::chrono::steady_clock::now();
      Bench bench(log, seed);
      entry->run(bench, length);
      bench.finish();
      double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
      std::printf("%s: %.1f us simulated in %.1f s\n", spec.c_str(), bench.board.now_ps() / 1e6, wall);
    }
    if (log.ok()) {
      std::printf("PASS %s\n", spec.c_str());
      passed++;
    } else {
      std::string reason = log.failures[0];
      if (log.failures.size() > 1)
        reason += " (and " + std::to_string(log.failures.size() - 1) + " more)";
      std::printf("FAIL %s: %s\n", spec.c_str(), reason.c_str());
      for (size_t i = 1; i < log.failures.size() && i < 8; i++)
        std::printf("  %s\n", log.failures[i].c_str());
      failed++;
    }
    std::fflush(stdout);
  }
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed ? 1 : 0;
}
