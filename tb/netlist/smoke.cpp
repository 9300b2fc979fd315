#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "Vtop_harness.h"
#include "bench.h"
#include "build_id_file.h"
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
constexpr unsigned TRIE_BASE = 128;
constexpr unsigned TRIE_NODES = 12;
constexpr unsigned HOST_PORT = 4;
const unsigned packet_maps[3] = {MAP_FLOW, MAP_COUNTER, MAP_LPM};

// REGISTERS
constexpr uint16_t ENGINE_ID = 0x0000;
constexpr uint16_t ENGINE_STATUS = 0x0004;
constexpr uint16_t ENGINE_CALLS = 0x000C;
constexpr uint16_t ENGINE_SNAPSHOT = 0x0010;
constexpr uint16_t SEQUENCER_CONTROL = 0x1004;
constexpr uint16_t SEQUENCER_STATUS = 0x1008;
constexpr uint16_t TRACE_CONTROL = 0x3000;
constexpr uint16_t TRACE_STATUS = 0x3004;
constexpr uint16_t TRACE_RECORDS = 0x300C;
constexpr uint16_t TRACE_DROPS = 0x3010;
constexpr uint16_t SHELL_STATUS = 0x4004;
constexpr uint16_t SHELL_BUILD_ID = 0x4018;
constexpr uint16_t MDIO_COMMAND = 0x4030;
constexpr uint16_t MDIO_STATUS = 0x4034;
constexpr uint16_t WINDOW_CONTROL = 0x3020;
constexpr uint16_t WINDOW_STATUS = 0x3024;
constexpr uint16_t WINDOW_PRETRIGGER = 0x3028;
constexpr uint16_t WINDOW_MATCH = 0x302C;
constexpr uint16_t WINDOW_MASK = 0x3030;
constexpr uint16_t WINDOW_TRIGGER_ROW = 0x3034;
constexpr uint16_t WINDOW_FILL = 0x303C;
constexpr uint16_t WINDOW_ADDRESS = 0x3040;
constexpr uint16_t WINDOW_DATA = 0x3044;
uint16_t engine_descriptor(unsigned m) { return uint16_t(0x40 + 4 * m); }
uint16_t packet(unsigned p, unsigned offset) { return uint16_t(0x2000 + 0x100 * p + offset); }
uint16_t engine_count(unsigned i) { return uint16_t(0x200 + 4 * i); }

// event counters read here: cycle count, engine resets, PORT_ACCEPTED of
// ports 0 to 4
const unsigned smoke_counters[] = {0, 1, 2, 16, 17, 18, 19, 20};
constexpr unsigned SMOKE_COUNTERS = sizeof(smoke_counters) / sizeof(smoke_counters[0]);

// packet port counters at 0x20 + 4 n, in this order
enum Counter { GOOD, CALLS, BAD_FCS, RUNT, OVERSIZE, NON_IPV4, RX_ERROR, BRIDGE_FULL, PARTIAL, CLOCK_LOSS, COUNTERS };
const char* counter_names[COUNTERS] = {"good", "calls", "bad FCS", "runt", "oversize", "non-IPv4", "RX error",
                                       "bridge full", "partial", "clock loss"};

struct Record {
  unsigned port = 0, kind = 0, status = 0, seq = 0;
  uint64_t value = 0;
  bool operator==(const Record& o) const {
    return port == o.port && kind == o.kind && status == o.status && seq == o.seq && value == o.value;
  }
};

std::string hex(uint64_t v) {
  char text[24];
  std::snprintf(text, sizeof(text), "%llx", (unsigned long long)v);
  return text;
}

std::string describe(const Record& r) {
  static const char* kinds[4] = {"flow", "counter", "lpm", "?"};
  return "frame " + std::to_string(r.seq) + " " + kinds[r.kind & 3] + " status " + std::to_string(r.status) +
         " value " + hex(r.value);
}

Call make_call(unsigned op, unsigned map, const mapmodel::Key& key, uint64_t operand = 0) {
  Call c{};
  c.op = uint8_t(op);
  c.map = uint8_t(map);
  c.key = key;
  c.operand = operand;
  return c;
}

mapmodel::Key index_key(uint32_t index) {
  mapmodel::Key k{};
  for (int i = 0; i < 4; i++)
    k.bytes[i] = uint8_t(index >> (8 * i));
  return k;
}

class Smoke {
public:
  Smoke(uint32_t seed, unsigned frames) : board(seed), tuples(seed, 12), random(seed * 7919u + 1), frames(frames) {}

  Board board;
  TupleSource tuples;
  std::mt19937 random;
  unsigned frames;
  Engine model;
  std::vector<std::string> failures;
  std::vector<Frame> sent[4];
  uint32_t counters_before[4][COUNTERS] = {};
  unsigned host_calls_matched = 0;
  unsigned host_calls_sent = 0;
  unsigned records_checked = 0;
  unsigned window_rows_checked = 0;
  uint32_t engine_results = 0;
  uint32_t records_stored = 0;
  uint32_t build_id = 0;
  unsigned mdio_frames = 0;
  uint32_t snapshot_before[SMOKE_COUNTERS] = {};
  uint32_t calls_before[4] = {};
  unsigned host_calls_before = 0;

  void fail(const std::string& reason) { failures.push_back(reason); }

  void expect(bool condition, const std::string& reason) {
    if (!condition)
      fail(reason);
  }

  bool link_clean() {
    if (board.link_faults == 0)
      return true;
    for (auto& m : board.link_messages)
      fail("host link: " + m);
    board.link_faults = 0;
    board.link_messages.clear();
    return false;
  }

  bool poll(uint16_t address, uint32_t mask, uint32_t want, unsigned tries, double gap_ns) {
    for (unsigned i = 0; i < tries; i++) {
      if ((board.reg_read(address) & mask) == want)
        return true;
      board.run_ns(gap_ns);
    }
    return false;
  }

  // Host calls go out up to 12 ahead and come back in command order, which
  // is also the order in which the model applies them.
  bool host_calls(const std::vector<Call>& calls, const char* what) {
    size_t sent_count = 0;
    bool ok = true;
    for (size_t taken = 0; taken < calls.size(); taken++) {
      while (sent_count < calls.size() && sent_count - taken < 12) {
        board.host_call_send(HOST_PORT, calls[sent_count++]);
        host_calls_sent++;
      }
      Result got = board.host_call_take();
      Result want = model.execute(calls[taken]);
      if (got == want)
        host_calls_matched++;
      else if (ok) {
        fail(std::string(what) + " host call " + std::to_string(taken) + " " + mapmodel::op_name(calls[taken].op) +
             " map " + std::to_string(calls[taken].map) + ": status " + std::to_string(got.status) + " value " +
             hex(got.value) + ", model " + std::to_string(want.status) + " " + hex(want.value));
        ok = false;
      }
    }
    return link_clean() && ok;
  }

  // SETUP
  bool setup() {
    board.power_up();
    board.run_ns(10000);
    if (!poll(ENGINE_STATUS, 1, 1, 40, 2000)) {
      fail("engine STATUS never shows ready");
      return false;
    }
    expect(board.reg_read(ENGINE_ID) == 0x4D415045u, "engine ID");

    const uint32_t descriptors[4] = {
        mapmodel::make_descriptor(mapmodel::MAP_HASH, 12, 4, 0),
        mapmodel::make_descriptor(mapmodel::MAP_ARRAY, 0, 0, 64),
        mapmodel::make_descriptor(mapmodel::MAP_LPM, 0, 0, TRIE_BASE),
        mapmodel::make_descriptor(mapmodel::MAP_ARRAY, 0, 9, TRIE_BASE),
    };
    for (unsigned m = 0; m < 4; m++) {
      board.reg_write(engine_descriptor(m), descriptors[m]);
      model.set_descriptor(m, descriptors[m]);
    }
    for (unsigned m = 0; m < 4; m++)
      expect(board.reg_read(engine_descriptor(m)) == descriptors[m], "descriptor read-back of map " + std::to_string(m));
    for (unsigned p = 0; p < 4; p++)
      for (unsigned k = 0; k < 3; k++)
        board.reg_write(packet(p, 4 * k), packet_maps[k]);

    board.reg_write(SEQUENCER_CONTROL, 0x100);
    if (!poll(SEQUENCER_STATUS, 4, 4, 20, 1000)) {
      fail("sequencer 0 does not enter host mode");
      return false;
    }
    if (!load_maps() || !link_clean())
      return false;

    // The SDRAM takes its 200 us power-up wait while the tables load.
    if (!poll(TRACE_STATUS, 1, 1, 100, 5000)) {
      fail("SDRAM not ready");
      return false;
    }
    board.reg_write(TRACE_CONTROL, 1);
    if (!poll(SHELL_STATUS, 0xF0, 0, 40, 2000)) {
      fail("receive clocks still flagged lost");
      return false;
    }
    for (unsigned p = 0; p < 4; p++)
      for (unsigned n = 0; n < COUNTERS; n++)
        counters_before[p][n] = board.reg_read(packet(p, 0x20 + 4 * n));
    snapshot(snapshot_before);
    for (unsigned p = 0; p < 4; p++)
      calls_before[p] = counters_before[p][CALLS];
    host_calls_before = host_calls_sent;
    return link_clean();
  }

  // BENCH KIT REGISTERS
  void snapshot(uint32_t* out) {
    board.reg_write(ENGINE_SNAPSHOT, 1);
    for (unsigned k = 0; k < SMOKE_COUNTERS; k++)
      out[k] = board.reg_read(engine_count(smoke_counters[k]));
  }

  // The counters between the snapshot after setup and one after the traffic:
  // no engine reset, CYCLE advanced, and each port's calls as its own
  // CALLS_ISSUED and the host calls sent in between.
  void check_event_counters() {
    uint32_t after[SMOKE_COUNTERS];
    snapshot(after);
    expect(snapshot_before[2] == 1 && after[2] == 1, "ENGINE_RESETS " + std::to_string(snapshot_before[2]) + " then " +
                                                         std::to_string(after[2]) + ", expected 1");
    uint64_t cycle_before = snapshot_before[0] | uint64_t(snapshot_before[1]) << 32;
    uint64_t cycle_after = after[0] | uint64_t(after[1]) << 32;
    expect(cycle_after > cycle_before && cycle_after < uint64_t(board.now_ps() / 19990),
           "CYCLE " + std::to_string(cycle_before) + " then " + std::to_string(cycle_after));
    for (unsigned p = 0; p < 4; p++) {
      uint32_t accepted = after[3 + p] - snapshot_before[3 + p];
      uint32_t issued = board.reg_read(packet(p, 0x20 + 4 * CALLS)) - calls_before[p];
      expect(accepted == issued, "PORT_ACCEPTED[" + std::to_string(p) + "] " + std::to_string(accepted) +
                                     ", CALLS_ISSUED " + std::to_string(issued));
    }
    uint32_t host = after[7] - snapshot_before[7];
    expect(host == host_calls_sent - host_calls_before, "PORT_ACCEPTED[4] " + std::to_string(host) + ", host calls " +
                                                            std::to_string(host_calls_sent - host_calls_before));
  }

  // BUILD_ID against the generated package, then a read of PHY 0 register 2
  // and a write and read-back of PHY 3 register 4 through the master.
  void check_management() {
    std::string problem;
    uint32_t want = 0;
    if (!package_build_id(want, problem))
      fail("build identification: " + problem);
    build_id = board.reg_read(SHELL_BUILD_ID);
    expect(build_id == want, "BUILD_ID " + hex(build_id) + ", package " + hex(want));

    uint32_t status = board.reg_read(MDIO_STATUS);
    expect(status == 0, "MDIO_STATUS " + hex(status) + " before any command");
    struct Access {
      unsigned port;
      bool write;
      unsigned reg;
      uint16_t data;
    };
    const Access accesses[] = {{0, false, 2, 0}, {3, true, 4, 0x0DE1}, {3, false, 4, 0}};
    for (const Access& a : accesses) {
      PhyMdioModel& phy = board.mdio[a.port];
      size_t frames_before = phy.frames.size();
      uint16_t want_data = a.write ? a.data : phy.reg[a.reg];
      board.reg_write(MDIO_COMMAND, uint32_t(a.write) << 31 | a.port << 28 | phy.address << 21 | a.reg << 16 | a.data);
      if (!poll(MDIO_STATUS, 7, 0, 30, 5000)) {
        fail("MDIO_STATUS stays busy or refused: " + hex(board.reg_read(MDIO_STATUS)));
        return;
      }
      status = board.reg_read(MDIO_STATUS);
      bool seen = phy.frames.size() == frames_before + 1;
      expect(seen, "PHY model of port " + std::to_string(a.port) + " saw " +
                       std::to_string(phy.frames.size() - frames_before) + " frames");
      if (a.write)
        expect(phy.reg[a.reg] == a.data, "PHY register " + std::to_string(a.reg) + " holds " + hex(phy.reg[a.reg]));
      else
        expect((status >> 16) == want_data, "MDIO read data " + hex(status >> 16) + ", PHY " + hex(want_data));
      mdio_frames += seen;
    }
  }

  bool load_maps() {
    std::vector<Call> calls;

    // flow entries for two thirds of the tuples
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
    trie.add(0xC0A80000u, 16, 3);
    trie.add(0xAC100000u, 12, 5);
    trie.add(0x64400000u, 10, 7);
    for (const auto& w : trie.build()) {
      uint32_t element = ((w.word - TRIE_BASE) * 2 + w.lane) * 8;
      calls.push_back(make_call(mapmodel::UPDATE, MAP_TRIE, index_key(element), w.value));
    }
    if (!host_calls(calls, "table load"))
      return false;

    // one LPM lookup per tuple, each checked against the builder as well
    std::vector<Call> lookups;
    for (const auto& t : pool)
      lookups.push_back(make_call(mapmodel::LPM_LOOKUP, MAP_LPM, mapmodel::lpm_key(t.destination)));
    Engine before = model;
    bool ok = host_calls(lookups, "route");
    for (const auto& t : pool) {
      uint16_t route = trie.reference_lookup(t.destination);
      Result r = before.execute(make_call(mapmodel::LPM_LOOKUP, MAP_LPM, mapmodel::lpm_key(t.destination)));
      if ((route == 0 && r.status != mapmodel::NOT_FOUND) || (route != 0 && r.value != route)) {
        fail("model walk differs from the trie builder");
        return false;
      }
    }
    return ok;
  }

  // TRAFFIC
  // Good frames of every IPv4 kind, and one frame each that is only counted.
  void send_traffic() {
    static const FrameKind good[4] = {FrameKind::TCP, FrameKind::UDP, FrameKind::ICMP, FrameKind::OTHER_IPV4};
    static const uint8_t protocols[4] = {6, 17, 1, 47};
    for (unsigned p = 0; p < 4; p++) {
      for (unsigned i = 0; i < frames; i++) {
        unsigned kind = (i + p) % 4;
        unsigned length = 64 + 8 * unsigned(random() % 9);
        queue(p, make_frame(good[kind], length, tuples.draw(protocols[kind]), kind == 0 && i % 3 == 0 ? 1 : 0));
      }
      queue(p, make_frame(FrameKind::BAD_FCS, 72, tuples.draw(6)));
      queue(p, make_frame(FrameKind::NON_IPV4, 64, tuples.draw(0)));
      queue(p, make_frame(FrameKind::UDP, 64, tuples.draw(17)));
    }
  }

  void queue(unsigned port, const Frame& frame) {
    sent[port].push_back(frame);
    board.phy[port].queue.push_back({frame.bytes, frame.error, 12});
  }

  bool drain() {
    auto idle = [&] {
      for (const auto& s : board.phy)
        if (!s.idle())
          return false;
      return true;
    };
    if (!board.run_until(idle, 1e6)) {
      fail("frames still queued at the PHYs");
      return false;
    }
    board.run_ns(20000);
    return true;
  }

  // COUNTERS
  void check_counters() {
    for (unsigned p = 0; p < 4; p++) {
      uint32_t want[COUNTERS] = {};
      for (const Frame& f : sent[p]) {
        if (f.kind == FrameKind::BAD_FCS) want[BAD_FCS]++;
        else if (f.kind == FrameKind::NON_IPV4) want[NON_IPV4]++;
        else { want[GOOD]++; want[CALLS] += 3; }
      }
      for (unsigned n = 0; n < COUNTERS; n++) {
        uint32_t delta = board.reg_read(packet(p, 0x20 + 4 * n)) - counters_before[p][n];
        if (delta != want[n])
          fail("port " + std::to_string(p) + " " + counter_names[n] + " counter " + std::to_string(delta) +
               ", expected " + std::to_string(want[n]));
      }
    }
  }

  // TRACE
  std::vector<Record> read_trace() {
    board.reg_write(TRACE_CONTROL, 0);
    board.run_ns(5000);
    uint32_t records = board.reg_read(TRACE_RECORDS);
    records_stored = records;
    board.run_ns(2000);
    if (board.reg_read(TRACE_RECORDS) != records)
      fail("record count still moving after the trace was stopped");
    expect(board.reg_read(TRACE_DROPS) == 0, "trace dropped records");

    std::vector<uint32_t> words = board.trace_read(0, records * 3);
    std::vector<Record> out;
    if (words.size() != size_t(records) * 3) {
      fail("trace read returned " + std::to_string(words.size()) + " of " + std::to_string(records * 3) + " words");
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
      out.push_back(r);
    }
    return out;
  }

  // Calls of different ports meet only at the counter array, where their
  // indices differ, so each port's records follow from its own frame order.
  void check_trace(const std::vector<Record>& records) {
    for (unsigned p = 0; p < 4; p++) {
      std::vector<Record> want;
      unsigned seq = 0;
      for (const Frame& f : sent[p]) {
        if (!f.calls)
          continue;
        Call calls[3];
        frame_calls(f, p, packet_maps, calls);
        for (unsigned k = 0; k < 3; k++) {
          Result r = model.execute(calls[k]);
          Record rec;
          rec.port = p;
          rec.kind = k;
          rec.status = r.status;
          rec.value = r.value;
          rec.seq = seq & 0x1FF;
          want.push_back(rec);
        }
        seq++;
      }
      std::vector<Record> got;
      for (const auto& r : records)
        if (r.port == p)
          got.push_back(r);
      size_t i = 0;
      while (i < want.size() && i < got.size() && got[i] == want[i])
        i++;
      records_checked += unsigned(i);
      if (i != want.size() || got.size() != want.size())
        fail("port " + std::to_string(p) + ": " + std::to_string(got.size()) + " records, expected " +
             std::to_string(want.size()) + ", first difference at " + std::to_string(i) + " (" +
             (i < got.size() ? describe(got[i]) : std::string("none")) + " against " +
             (i < want.size() ? describe(want[i]) : std::string("none")) + ")");
    }
  }

  // The counter array after the traffic, then a fetch-add and its read-back.
  void check_counter_array() {
    std::vector<Call> calls;
    for (uint32_t index = 0; index < 16; index++)
      calls.push_back(make_call(mapmodel::LOOKUP, MAP_COUNTER, index_key(index)));
    calls.push_back(make_call(mapmodel::FETCH_ADD, MAP_COUNTER, index_key(5), 0x123456789ull));
    calls.push_back(make_call(mapmodel::LOOKUP, MAP_COUNTER, index_key(5)));
    host_calls(calls, "counter array");
  }

  // NEW CODES AND THE WINDOW
  // With the ports idle, the host's calls are the only results, so each one
  // fills one window row with lane 0 alone. The window triggers on the first
  // call (an and from port 4) and keeps the rows from there on.
  void check_new_codes() {
    const FiveTuple present = tuples.pool()[0], absent = tuples.pool()[2];
    Call flow[3], missing[3];
    FiveTuple t = present;
    t.protocol = 6;
    frame_calls(make_frame(FrameKind::TCP, 64, t), 0, packet_maps, flow);
    t = absent;
    t.protocol = 6;
    frame_calls(make_frame(FrameKind::TCP, 64, t), 0, packet_maps, missing);
    const mapmodel::Key flow_key = flow[0].key, missing_key = missing[0].key;

    std::vector<Call> calls = {
        make_call(mapmodel::AND, MAP_COUNTER, index_key(5), 0xFFFF0000FFFF00FFull),
        make_call(mapmodel::LOOKUP, MAP_COUNTER, index_key(5)),
        make_call(mapmodel::OR, MAP_FLOW, flow_key, 0xA5ull << 32),
        make_call(mapmodel::FETCH_OR, MAP_FLOW, missing_key, 1),
        make_call(mapmodel::XOR, MAP_COUNTER, index_key(6), 0x8000000000000001ull),
        make_call(mapmodel::FETCH_AND, MAP_FLOW, flow_key, 0xFFFFFFFFFFFFF0FFull),
        make_call(mapmodel::FETCH_XOR, MAP_COUNTER, index_key(7), 0x0F0F0F0F0F0F0F0Full),
        make_call(mapmodel::FETCH_XOR, MAP_COUNTER, index_key(7), 0x0F0F0F0F0F0F0F0Full),
        make_call(mapmodel::EXCHANGE, MAP_FLOW, flow_key, 0x1234),
        make_call(mapmodel::LOOKUP, MAP_FLOW, flow_key),
        make_call(mapmodel::EXCHANGE, MAP_LPM, mapmodel::lpm_key(0x0A000001u), 9),
        make_call(mapmodel::FETCH_AND, MAP_COUNTER, index_key(16), 0),
    };
    struct Row {
      uint32_t word0;
      uint64_t value;
      bool digest_known;
    };
    std::vector<Row> want;
    Engine copy = model;
    for (const Call& c : calls) {
      mapmodel::Route route = copy.route(c);
      Result r = copy.execute(c);
      want.push_back({1u | HOST_PORT << 1 | unsigned(c.op) << 5 | unsigned(c.map) << 9 | unsigned(r.status) << 13 |
                          uint32_t(route.digest) << 16,
                      r.value, !route.bad});
    }

    board.reg_write(WINDOW_PRETRIGGER, 0);
    board.reg_write(WINDOW_MATCH, 1u | HOST_PORT << 1 | unsigned(mapmodel::AND) << 5);
    board.reg_write(WINDOW_MASK, 0x1FE);
    board.reg_write(WINDOW_CONTROL, 1);
    if (!host_calls(calls, "new code"))
      return;

    uint32_t status = board.reg_read(WINDOW_STATUS);
    uint32_t trigger_row = board.reg_read(WINDOW_TRIGGER_ROW);
    uint32_t fill = board.reg_read(WINDOW_FILL);
    expect(status == 3, "WINDOW_STATUS " + hex(status) + " after the new-code calls, expected armed and triggered");
    expect(fill == calls.size(), "window FILL " + std::to_string(fill) + " for " + std::to_string(calls.size()) +
                                     " host calls");

    // Per row: the address write, the three words of lane 0, word 0 of the
    // other lanes and the stamp.
    const unsigned words[] = {0, 1, 2, 3, 6, 9, 12};
    for (size_t i = 0; i < calls.size(); i++) {
      unsigned row = (trigger_row + unsigned(i)) & 511;
      board.send_command(0x01, {uint8_t(WINDOW_ADDRESS), uint8_t(WINDOW_ADDRESS >> 8), uint8_t(row), uint8_t(row >> 8), 0, 0});
      for (unsigned w : words) {
        uint16_t address = uint16_t(WINDOW_DATA + 4 * w);
        board.send_command(0x02, {uint8_t(address), uint8_t(address >> 8)});
      }
    }
    uint32_t last_stamp = 0;
    for (size_t i = 0; i < calls.size(); i++) {
      HostResponse r;
      uint32_t got[7] = {};
      bool answered = board.take_response(r, 200000.0) && r.code == 0x81;
      for (unsigned k = 0; k < 7 && answered; k++) {
        answered = board.take_response(r, 200000.0) && r.code == 0x82 && r.payload.size() == 4;
        if (answered)
          got[k] = r.payload[0] | r.payload[1] << 8 | r.payload[2] << 16 | uint32_t(r.payload[3]) << 24;
      }
      if (!answered) {
        fail("window row read not answered");
        return;
      }
      uint32_t mask = want[i].digest_known ? 0xFFFFFFFFu : 0x0000FFFFu;
      uint64_t value = got[1] | uint64_t(got[2]) << 32;
      bool same = ((got[0] ^ want[i].word0) & mask) == 0 && value == want[i].value &&
                  (got[3] & 1) == 0 && (got[4] & 1) == 0 && (got[5] & 1) == 0;
      bool stepped = i == 0 || ((got[6] - last_stamp) & 0xFFF) != 0;
      last_stamp = got[6];
      if (!same || !stepped) {
        fail("window row " + std::to_string(i) + " after the trigger (" + mapmodel::op_name(calls[i].op) + "): lane 0 " +
             hex(got[0]) + " value " + hex(value) + ", model " + hex(want[i].word0) + " value " + hex(want[i].value) +
             (stepped ? "" : ", stamp did not step"));
        return;
      }
      window_rows_checked++;
    }
    board.reg_write(WINDOW_CONTROL, 0);
    link_clean();
  }

  void finish() {
    link_clean();
    for (auto& m : board.chip.messages)
      fail("FT232H: " + m);
    if (board.sdram_errors())
      fail("SDRAM model flagged " + std::to_string(board.sdram_errors()) + " errors");
    for (auto& m : board.rule_messages())
      fail("pin rule: " + m);
    for (auto& phy : board.mdio)
      for (auto& m : phy.messages)
        fail("PHY model: " + m);
  }

  void run() {
    if (setup()) {
      send_traffic();
      if (drain()) {
        engine_results = board.reg_read(ENGINE_CALLS);
        check_counters();
        check_trace(read_trace());
        check_counter_array();
        check_event_counters();
        check_new_codes();
        check_management();
      }
    }
    finish();
  }
};

}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unsigned seed = 1, frames = 6;
  for (int a = 1; a < argc; a++) {
    if (argv[a][0] == '+')
      continue;
    if (std::sscanf(argv[a], "%u/%u", &seed, &frames) != 2) {
      std::printf("FAIL netlist-smoke: argument %s is not seed/frames\n", argv[a]);
      return 1;
    }
  }

  auto start = std::chrono::steady_clock::now();
  Smoke smoke(seed, frames);
  smoke.run();
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::printf("SMOKE %.1f us simulated in %.1f s, %u host calls, %u trace records and %u window rows matched the "
              "model\n", smoke.board.now_ps() / 1e6, wall, smoke.host_calls_matched, smoke.records_checked,
              smoke.window_rows_checked);
  Vtop_harness* pins = smoke.board.top();
  std::printf("SMOKE engine results %u after the traffic, %u records stored, SDRAM %d words written, %d read, "
              "%d refreshes\n", smoke.engine_results, smoke.records_stored, pins->sdram_write_words,
              pins->sdram_read_words, pins->sdram_refreshes);
  std::printf("SMOKE BUILD_ID %08x, %u MDIO frames checked by the PHY models\n", smoke.build_id, smoke.mdio_frames);

  if (smoke.failures.empty()) {
    std::printf("PASS netlist-smoke\n");
    return 0;
  }
  std::printf("FAIL netlist-smoke: %s\n", smoke.failures[0].c_str());
  for (size_t i = 1; i < smoke.failures.size() && i < 10; i++)
    std::printf("  %s\n", smoke.failures[i].c_str());
  return 1;
}
