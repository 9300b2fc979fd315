#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>

#include "Vmap_engine.h"
#include "Vmap_engine___024root.h"
#if __has_include("Vmap_engine_sram_1r1w_512x36.h")
#include "Vmap_engine_sram_1r1w_512x36.h"
#endif
#include "bench.h"
#include "monitor.h"

using namespace bench;
using mapmodel::Call;
using mapmodel::Key;
using mapmodel::Result;

namespace {

// MAP LAYOUT
enum : unsigned {
  kMapHash = 0,       // 16-byte keys, 64 buckets a bank, words 0 to 255
  kMapArray = 1,      // 512 elements, words 256 to 287
  kMapTrie0 = 2,      // walker of bank 0, nodes from word 512
  kMapTrieArray = 3,  // array over words 512 to 1023, writes both tries
  kMapSmall = 4,      // 4-byte keys, 4 buckets a bank, words 288 to 303
  kMapTrie4 = 5,      // walker of bank 4, nodes from word 768
  kMapMid = 6,        // 8-byte keys, 16 buckets a bank, words 320 to 383
  kMapNone = 7,
};

constexpr unsigned kTrieBase0 = 512;
constexpr unsigned kTrieBase4 = 768;
constexpr unsigned kTrieNodes = 8;
constexpr unsigned kTrieArrayBase = 512;
constexpr unsigned kArrayElements = 512;
constexpr unsigned kLatencyBound = 24;
constexpr unsigned kReaderWaitLimit = 8;   // READER_WAIT_LIMIT of the bank
// Behind a same-key chain a lookup adds the wait limit, a cycle for the registered flag, a cycle for the late clear
// of the count and up to seven followers that drain ahead of its read. From the port, 24 cycles leave 9 over the
// uncontended 15 for arbitration against the stream. From bank acceptance the uncontended figure is 11 cycles.
constexpr unsigned kReaderWaitBound = kLatencyBound + kReaderWaitLimit + 9;
constexpr unsigned kReaderWaitBankBound = 11 + kReaderWaitLimit + 9;
constexpr unsigned kPacketPorts = 4;

uint32_t descriptor(unsigned type, unsigned key_length_minus_one, unsigned size, unsigned base) {
  return type | key_length_minus_one << 4 | size << 8 | base << 16;
}

void standard_maps(Bench& bench) {
  bench.set_descriptor(kMapHash, descriptor(mapmodel::MAP_HASH, 15, 6, 0));
  bench.set_descriptor(kMapArray, descriptor(mapmodel::MAP_ARRAY, 0, 5, 256));
  bench.set_descriptor(kMapSmall, descriptor(mapmodel::MAP_HASH, 3, 2, 288));
  bench.set_descriptor(kMapMid, descriptor(mapmodel::MAP_HASH, 7, 4, 320));
  bench.set_descriptor(kMapTrie0, descriptor(mapmodel::MAP_LPM, 0, 0, kTrieBase0));
  bench.set_descriptor(kMapTrie4, descriptor(mapmodel::MAP_LPM, 0, 1, kTrieBase4));
  bench.set_descriptor(kMapTrieArray, descriptor(mapmodel::MAP_ARRAY, 0, 9, kTrieArrayBase));
}

Key address_key(uint32_t address) {
  Key key;
  std::memset(key.bytes, 0, sizeof key.bytes);
  for (unsigned i = 0; i < 4; i++) key.bytes[i] = uint8_t(address >> (24 - 8 * i));
  return key;
}

// Bytes past the key length carry noise, which the engine must ignore.
Key noisy(Bench& bench, Key key, unsigned length) {
  for (unsigned i = length; i < 16; i++) key.bytes[i] = uint8_t(bench.random());
  return key;
}

uint32_t ip(unsigned a, unsigned b, unsigned c, unsigned d) { return a << 24 | b << 16 | c << 8 | d; }

// TRAFFIC
const uint8_t kAtomicCodes[] = {mapmodel::FETCH_ADD, mapmodel::CMPXCHG,  mapmodel::AND,
                                mapmodel::OR,        mapmodel::XOR,      mapmodel::FETCH_AND,
                                mapmodel::FETCH_OR,  mapmodel::FETCH_XOR, mapmodel::EXCHANGE};
constexpr unsigned kAtomicCount = sizeof kAtomicCodes;

// Operands where the operation matters: small values, one bit set or clear, random bits, 0 and all ones.
uint64_t atomic_operand(Bench& bench, unsigned op) {
  uint64_t small = bench.below(8);
  if (op == mapmodel::FETCH_ADD) return bench.below(16) == 0 ? bench.random() : small + 1;
  switch (bench.below(8)) {
    case 0: return uint64_t(1) << bench.below(64);
    case 1: return ~(uint64_t(1) << bench.below(64));
    case 2: return bench.random();
    case 3: return 0;
    case 4: return ~uint64_t(0);
    default: return small;
  }
}

// One of the nine atomic codes, each as likely. The compare field holds the current value half the time, which
// only a compare-exchange may act on.
Call atomic_call(Bench& bench, unsigned map, const Key& key) {
  unsigned op = kAtomicCodes[bench.below(kAtomicCount)];
  uint64_t compare = bench.below(2) ? bench.model.execute(make_call(mapmodel::LOOKUP, map, key)).value
                                    : op == mapmodel::CMPXCHG ? bench.below(8) : bench.random();
  return make_call(op, map, key, atomic_operand(bench, op), compare);
}

// Codes of hash and array maps, 0 to 6 and 9 to 15
unsigned map_code(Bench& bench) {
  unsigned code = bench.below(14);
  return code < 7 ? code : code + 2;
}

Call hash_call(Bench& bench, unsigned map, const Key& key) {
  unsigned pick = bench.below(100);
  uint64_t operand = bench.below(8);
  if (pick < 35) return make_call(mapmodel::LOOKUP, map, key);
  if (pick < 45) return make_call(mapmodel::UPDATE, map, key, operand);
  if (pick < 57) return make_call(mapmodel::INSERT, map, key, operand);
  if (pick < 62) return make_call(mapmodel::REPLACE, map, key, operand);
  if (pick < 70) return make_call(mapmodel::DELETE, map, key);
  return atomic_call(bench, map, key);
}

Call array_call(Bench& bench, unsigned map, unsigned elements) {
  uint32_t index = bench.below(elements + elements / 32);
  Key key = noisy(bench, word_key(index), 4);
  if (bench.below(3) == 0) return atomic_call(bench, map, key);
  static const uint8_t ops[] = {mapmodel::LOOKUP,  mapmodel::LOOKUP,  mapmodel::UPDATE,
                                mapmodel::INSERT,  mapmodel::REPLACE, mapmodel::DELETE};
  unsigned op = ops[bench.below(sizeof ops)];
  uint64_t operand = bench.below(4) == 0 ? bench.random() : bench.below(8);
  return make_call(op, map, key, operand);
}

Call bad_call(Bench& bench) {
  Key key = index_key(bench.below(64));
  unsigned trie = bench.below(2) ? kMapTrie0 : kMapTrie4;
  switch (bench.below(6)) {
    case 0: return make_call(mapmodel::LPM_LOOKUP + bench.below(2), bench.below(2) ? kMapHash : kMapArray, key);
    case 1: return make_call(map_code(bench), trie, key, 3);
    case 2: return make_call(mapmodel::AND + bench.below(7), trie, key, 3);
    case 3: return make_call(bench.below(16), kMapNone, key, 5);
    case 4: return make_call(mapmodel::DELETE, kMapArray, word_key(bench.below(kArrayElements)));
    default: return make_call(map_code(bench), kMapArray, word_key(kArrayElements + bench.below(1000)), 9);
  }
}

// Every atomic code must have executed on an entry of each given map type. A run that lost a code to a change of
// the traffic would otherwise still pass.
void require_codes(Bench& bench, std::initializer_list<unsigned> types) {
  for (unsigned type : types)
    for (unsigned op : kAtomicCodes)
      if (!bench.failed() && bench.replayed[type][op][mapmodel::OK] == 0)
        bench.fail(std::string(mapmodel::op_name(op)) + " never returned ok on a " +
                   (type == mapmodel::MAP_HASH ? "hash" : "array") + " map");
}

bool run_traffic(Bench& bench, uint64_t calls, const std::function<Call(unsigned)>& make) {
  uint64_t made = 0;
  bench.source = [&](unsigned port, Call& call) {
    if (made >= calls) return false;
    call = make(port);
    made++;
    return true;
  };
  while (!bench.failed() && made < calls) bench.step();
  return bench.drain(60000);
}

// TRIES
struct Prefix {
  uint32_t prefix;
  unsigned length;
  uint16_t route;
};

std::vector<Prefix> random_prefixes(Bench& bench, unsigned count, unsigned max_nodes) {
  static const unsigned firsts[] = {10, 20, 172, 192};
  static const unsigned lengths[] = {4, 8, 8, 12, 16, 16, 20, 24, 24, 28, 32};
  std::set<uint64_t> nodes = {0};
  std::vector<Prefix> prefixes;
  for (unsigned attempt = 0; attempt < 50 * count && prefixes.size() < count; attempt++) {
    unsigned length = lengths[bench.below(sizeof lengths / sizeof lengths[0])];
    uint32_t address = firsts[bench.below(4)] << 24 | (bench.below(3) << 16) | (bench.below(3) << 8) | bench.below(256);
    uint32_t prefix = length == 32 ? address : address & ~(0xFFFFFFFFu >> length);
    std::set<uint64_t> grown = nodes;
    for (unsigned level = 1; level < 4; level++)
      if (length > 8 * level) grown.insert(uint64_t(level) << 32 | prefix >> (32 - 8 * level));
    if (grown.size() > max_nodes) continue;
    nodes = grown;
    prefixes.push_back({prefix, length, uint16_t(1 + bench.below(32000))});
  }
  return prefixes;
}

unsigned lane_lsb(unsigned lane) { return lane ? mapmodel::WORD_LANE1_LSB : 0; }

uint32_t trie_element(unsigned word, unsigned lane, unsigned bank) {
  return ((word - kTrieArrayBase) * 2 + lane) * 8 + bank;
}

bool has_link(uint64_t lane) {
  for (unsigned e = 0; e < 4; e++)
    if ((lane >> (16 * e + 15)) & 1u) return true;
  return false;
}

// Leaf words stream out back to back. A word that holds a link waits until every earlier write has returned,
// because writes to different buckets can take effect in any order.
bool write_trie(Bench& bench, unsigned port, unsigned bank, unsigned base,
                const std::vector<mapmodel::TrieBuilder::LaneWrite>& writes) {
  for (const auto& write : writes) {
    if (write.word < base || write.word >= base + kTrieNodes * 32 || write.lane > 1) {
      bench.fail("trie builder wrote outside its trie (word " + std::to_string(write.word) + ")");
      return false;
    }
    if (has_link(write.value) && !bench.settle(port, 20000)) return false;
    bench.queue(port, make_call(mapmodel::UPDATE, kMapTrieArray, word_key(trie_element(write.word, write.lane, bank)),
                                write.value));
  }
  return bench.settle(port, 60000);
}

Call lpm_lookup(Bench& bench, unsigned map, const std::vector<Prefix>& prefixes) {
  uint32_t address = uint32_t(bench.random());
  if (!prefixes.empty() && bench.below(10) < 7) {
    const Prefix& p = prefixes[bench.below(unsigned(prefixes.size()))];
    uint32_t host = p.length == 32 ? 0 : uint32_t(bench.random()) & (0xFFFFFFFFu >> p.length);
    address = p.prefix | host;
  }
  return make_call(mapmodel::LPM_LOOKUP, map, address_key(address));
}

uint32_t call_address(const Call& call) {
  return uint32_t(call.key.bytes[0]) << 24 | uint32_t(call.key.bytes[1]) << 16 | uint32_t(call.key.bytes[2]) << 8 |
         call.key.bytes[3];
}

// Keys of one map that share a bank and bucket.
std::vector<uint32_t> bucket_mates(Bench& bench, unsigned map, unsigned count, unsigned skip,
                                   const std::function<Key(uint32_t)>& key_of) {
  std::map<std::pair<unsigned, unsigned>, std::vector<uint32_t>> groups;
  for (uint32_t i = 0; i < 100000; i++) {
    mapmodel::Route route = bench.model.route(make_call(mapmodel::LOOKUP, map, key_of(i)));
    auto& group = groups[{route.bank, route.word}];
    group.push_back(i);
    if (group.size() == count) {
      if (skip == 0) return group;
      skip--;
    }
  }
  return {};
}

// Packet ports win their pipeline outright, so where one bank is saturated they offer at about their line-rate
// share (0.09 calls a cycle) to keep the sequencer ports of their group from starving.
void packet_load(Bench& bench) {
  for (unsigned p = 0; p < kPacketPorts; p++) bench.ports[p].offer_probability = 0.09;
}

struct TestContext {
  Bench& bench;
  uint64_t length;
  bool target;
  double offer;       // background offer rate where a test lets it be set
  std::string note;
  CounterMonitor* monitor = nullptr;
};

// TESTS
bool test_regs(TestContext& t) {
  Bench& bench = t.bench;
  char text[128];
  uint32_t id = bench.bus_read(kRegId);
  if (id != kEngineId) {
    std::snprintf(text, sizeof text, "ID reads %08x", id);
    bench.fail(text);
  }
  if ((bench.bus_read(kRegStatus) & 1u) != 1u) bench.fail("STATUS ready bit low after the clear");

  // descriptors
  uint32_t written[kMaps];
  for (unsigned m = 0; m < kMaps; m++) {
    written[m] = uint32_t(bench.random()) & 0x03FF0FF3u;
    bench.bus_write(uint8_t(kRegDescriptor + 4 * m), written[m]);
  }
  for (unsigned m = 0; m < kMaps && !bench.failed(); m++) {
    uint32_t back = bench.bus_read(uint8_t(kRegDescriptor + 4 * m));
    if (back != written[m]) {
      std::snprintf(text, sizeof text, "descriptor %u reads %08x after writing %08x", m, back, written[m]);
      bench.fail(text);
    }
  }

  // cycle counter
  uint32_t first = bench.bus_read(kRegCycle);
  uint64_t start = bench.cycle;
  bench.run(100);
  uint32_t second = bench.bus_read(kRegCycle);
  uint64_t elapsed = bench.cycle - start;  // both reads take the same number of cycles
  if (uint64_t(second - first) + 4 < elapsed || uint64_t(second - first) > elapsed + 4) {
    std::snprintf(text, sizeof text, "CYCLE advanced %u over %" PRIu64 " cycles", second - first, elapsed);
    bench.fail(text);
  }

  // call counter
  for (unsigned m = 0; m < kMaps; m++) bench.set_descriptor(m, 0);
  standard_maps(bench);
  uint32_t calls_before = bench.bus_read(kRegCalls);
  uint64_t completed_before = bench.completed;
  run_traffic(bench, 300 + t.length, [&](unsigned) { return hash_call(bench, kMapHash, index_key(bench.below(64))); });
  uint32_t calls_after = bench.bus_read(kRegCalls);
  if (uint64_t(calls_after - calls_before) != bench.completed - completed_before) {
    std::snprintf(text, sizeof text, "CALLS advanced %u for %" PRIu64 " results", calls_after - calls_before,
                  bench.completed - completed_before);
    bench.fail(text);
  }

  // device reset clears descriptors, engine reset keeps them
  bench.engine_reset(4);
  if (bench.bus_read(kRegDescriptor) != bench.model.descriptor(0)) bench.fail("engine reset changed a descriptor");
  bench.device_reset(4);
  for (unsigned m = 0; m < kMaps && !bench.failed(); m++) {
    if (bench.bus_read(uint8_t(kRegDescriptor + 4 * m)) != 0) bench.fail("device reset left descriptor " + std::to_string(m));
  }
  return !bench.failed();
}

bool test_hash_vectors(TestContext& t) {
  Bench& bench = t.bench;
  const char* path = "tests/cases/hash_vectors.txt";
  std::ifstream file(path);
  if (!file) {
    bench.fail(std::string("cannot read ") + path);
    return false;
  }
  unsigned checked = 0;
  std::string line;
  while (std::getline(file, line) && !bench.failed()) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    unsigned map, length, size, base, bank, word, bucket;
    std::string key_text, masked_text, hash_text, digest_text;
    if (!(fields >> map >> length >> size >> base >> key_text >> masked_text >> hash_text >> bank >> word >> bucket >> digest_text) ||
        key_text.size() != 32 || map >= kMaps || length > 15 || size > 8 || base > 1023) {
      bench.fail("malformed vector: " + line);
      break;
    }
    uint32_t hash = uint32_t(std::strtoul(hash_text.c_str(), nullptr, 16));
    unsigned digest = unsigned(std::strtoul(digest_text.c_str(), nullptr, 16));
    unsigned expected_word = ((base & ~3u) + 4 * ((hash >> 3) & ((1u << size) - 1))) & 1023u;
    if (bank != (hash & 7u) || word != expected_word || bucket != (word >> 2) || digest != hash >> 16) {
      bench.fail("vector inconsistent with its own hash: " + line);
      break;
    }
    Key key;
    for (unsigned i = 0; i < 16; i++) key.bytes[i] = uint8_t(std::strtoul(key_text.substr(2 * (15 - i), 2).c_str(), nullptr, 16));

    bench.set_descriptor(map, descriptor(mapmodel::MAP_HASH, length, size, base));
    PendingRef call = bench.call_and_wait(unsigned(checked % kPorts), make_call(mapmodel::LOOKUP, map, key));
    if (bench.failed()) break;
    if (call->accept_bank != int(bank) || call->accept_bucket != (bucket & 0xFFu) || call->lane_digest != digest) {
      char text[160];
      std::snprintf(text, sizeof text, "vector %u (map %u key %s): engine bank %d bucket %u digest %04x, table %u %u %04x",
                    checked, map, key_text.c_str(), call->accept_bank, call->accept_bucket, call->lane_digest, bank,
                    bucket, digest);
      bench.fail(text);
    }
    checked++;
  }
  if (!bench.failed() && checked == 0) bench.fail(std::string("no vectors in ") + path);
  t.note = std::to_string(checked) + " vectors";
  return !bench.failed();
}

bool test_uniform(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  bench.set_offer_probability(0.75);
  bench.set_ready_probability(0.6);
  run_traffic(bench, t.length, [&](unsigned) { return hash_call(bench, kMapHash, index_key(bench.below(1024))); });
  require_codes(bench, {mapmodel::MAP_HASH});
  return !bench.failed();
}

bool test_hotkey(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  bench.set_offer_probability(0.8);
  bench.set_ready_probability(0.7);
  run_traffic(bench, t.length, [&](unsigned) {
    uint32_t index = bench.uniform() < 0.25 ? 0 : 1 + bench.below(1023);
    return hash_call(bench, kMapHash, index_key(index));
  });
  require_codes(bench, {mapmodel::MAP_HASH});
  return !bench.failed();
}

bool test_array(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  bench.set_offer_probability(0.7);
  bench.set_ready_probability(0.6);
  run_traffic(bench, t.length, [&](unsigned) {
    return bench.below(8) == 0 ? array_call(bench, kMapArray, 16) : array_call(bench, kMapArray, kArrayElements);
  });
  require_codes(bench, {mapmodel::MAP_ARRAY});
  return !bench.failed();
}

struct Tries {
  mapmodel::TrieBuilder bank0{kTrieBase0, kTrieNodes};
  mapmodel::TrieBuilder bank4{kTrieBase4, kTrieNodes};
  std::vector<Prefix> prefixes0, prefixes4;
};

bool build_tries(Bench& bench, Tries& tries, unsigned count) {
  tries.prefixes0 = random_prefixes(bench, count, kTrieNodes);
  tries.prefixes4 = random_prefixes(bench, count, kTrieNodes);
  for (const auto& p : tries.prefixes0) tries.bank0.add(p.prefix, p.length, p.route);
  for (const auto& p : tries.prefixes4) tries.bank4.add(p.prefix, p.length, p.route);
  return write_trie(bench, 15, 0, kTrieBase0, tries.bank0.build()) &&
         write_trie(bench, 15, 4, kTrieBase4, tries.bank4.build());
}

// The builder's own longest-prefix search checks the walk independently of the model.
void check_routes(Bench& bench, Tries& tries) {
  bench.on_complete = [&bench, &tries](const PendingRef& call) {
    if (call->call.op != mapmodel::LPM_LOOKUP || call->route.bad) return;
    const auto& builder = call->call.map == kMapTrie0 ? tries.bank0 : tries.bank4;
    uint16_t route = builder.reference_lookup(call_address(call->call));
    bool right = route ? call->actual.status == mapmodel::OK && call->actual.value == route
                       : call->actual.status == mapmodel::NOT_FOUND && call->actual.value == 0;
    if (!right)
      bench.fail("LPM lookup " + describe(call->call) + " returned " + describe(call->actual) +
                 ", longest prefix gives route " + std::to_string(route));
  };
}

bool test_lpm(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  Tries tries;
  if (!build_tries(bench, tries, 40)) return false;
  check_routes(bench, tries);
  bench.set_offer_probability(0.8);
  bench.set_ready_probability(0.7);
  return run_traffic(bench, t.length, [&](unsigned) {
    unsigned pick = bench.below(50);
    if (pick == 0) return make_call(mapmodel::FENCE, bench.below(2) ? kMapTrie0 : kMapTrie4, index_key(pick));
    if (pick < 25) return lpm_lookup(bench, kMapTrie0, tries.prefixes0);
    return lpm_lookup(bench, kMapTrie4, tries.prefixes4);
  });
}

bool test_badcall(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  bench.set_offer_probability(0.7);
  bench.set_ready_probability(0.7);
  run_traffic(bench, t.length, [&](unsigned) {
    if (bench.below(3) == 0) return bad_call(bench);
    if (bench.below(2)) return array_call(bench, kMapArray, kArrayElements);
    return hash_call(bench, kMapHash, index_key(bench.below(256)));
  });
  require_codes(bench, {mapmodel::MAP_HASH, mapmodel::MAP_ARRAY});

  // codes 9 to 15 stay bad on tries and on maps without a type
  for (unsigned type : {mapmodel::MAP_NONE, mapmodel::MAP_LPM})
    for (unsigned op = mapmodel::AND; op <= mapmodel::EXCHANGE; op++)
      if (!bench.failed() && bench.replayed[type][op][mapmodel::BAD_CALL] == 0)
        bench.fail(std::string(mapmodel::op_name(op)) + " never went as a bad call to a map of type " +
                   std::to_string(type));
  return !bench.failed();
}

Call mixed_call(Bench& bench, const Tries& tries) {
  unsigned pick = bench.below(100);
  if (pick < 30) return hash_call(bench, kMapHash, index_key(bench.below(1024)));
  if (pick < 40) return hash_call(bench, kMapSmall, noisy(bench, word_key(bench.below(40)), 4));
  if (pick < 50) return hash_call(bench, kMapMid, noisy(bench, index_key(bench.below(200)), 8));
  if (pick < 65) return array_call(bench, kMapArray, kArrayElements);
  if (pick < 73) return lpm_lookup(bench, kMapTrie0, tries.prefixes0);
  if (pick < 81) return lpm_lookup(bench, kMapTrie4, tries.prefixes4);
  if (pick < 83) return make_call(mapmodel::FENCE, bench.below(2) ? kMapTrie0 : kMapTrie4, index_key(pick));
  if (pick < 88) {
    uint32_t element = trie_element(kTrieBase0 + bench.below(512), bench.below(2), bench.below(8));
    return make_call(mapmodel::LOOKUP, kMapTrieArray, word_key(element));
  }
  return bad_call(bench);
}

bool test_mixed(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  Tries tries;
  if (!build_tries(bench, tries, 30)) return false;
  check_routes(bench, tries);
  bench.set_offer_probability(0.8);
  bench.set_ready_probability(0.75);
  run_traffic(bench, t.length, [&](unsigned) { return mixed_call(bench, tries); });
  require_codes(bench, {mapmodel::MAP_HASH, mapmodel::MAP_ARRAY});
  return !bench.failed();
}

// R1
bool test_latency(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  char text[200];

  // four-way miss
  std::vector<uint32_t> keys = bucket_mates(bench, kMapHash, 5, 0, index_key);
  if (keys.size() != 5) {
    bench.fail("no five keys share a bucket");
    return false;
  }
  for (unsigned i = 0; i < 4; i++) bench.call_and_wait(3, make_call(mapmodel::INSERT, kMapHash, index_key(keys[i]), i + 1));
  // Latency is counted from the first offer, and from req_ready for the record.
  int64_t hash_worst = 0, hash_ready = 0;
  for (unsigned port : {0u, 5u, 10u, 15u}) {
    bench.run(40);
    PendingRef call = bench.call_and_wait(port, make_call(mapmodel::LOOKUP, kMapHash, index_key(keys[4])));
    if (bench.failed()) return false;
    if (call->actual.status != mapmodel::NOT_FOUND) bench.fail("the miss lookup returned " + describe(call->actual));
    hash_worst = std::max(hash_worst, call->first_valid_cycle - int64_t(call->offer_cycle));
    hash_ready = std::max(hash_ready, call->first_valid_cycle - int64_t(call->issue_cycle));
  }

  // four-level walk on each walker
  int64_t lpm_worst = 0, lpm_ready = 0;
  const uint32_t address = ip(10, 1, 2, 3);
  for (unsigned bank : {0u, 4u}) {
    unsigned base = bank == 0 ? kTrieBase0 : kTrieBase4;
    unsigned map = bank == 0 ? kMapTrie0 : kMapTrie4;
    mapmodel::TrieBuilder builder(base, kTrieNodes);
    builder.add(ip(10, 0, 0, 0), 8, 5);
    builder.add(address, 32, 77);
    if (!write_trie(bench, 15, bank, base, builder.build())) return false;
    for (unsigned port : {1u, 7u}) {
      bench.run(40);
      PendingRef call = bench.call_and_wait(port, make_call(mapmodel::LPM_LOOKUP, map, address_key(address)));
      if (bench.failed()) return false;
      if (call->actual.status != mapmodel::OK || call->actual.value != 77)
        bench.fail("the four-level walk returned " + describe(call->actual));
      lpm_worst = std::max(lpm_worst, call->first_valid_cycle - int64_t(call->offer_cycle));
      lpm_ready = std::max(lpm_ready, call->first_valid_cycle - int64_t(call->issue_cycle));
    }
  }
  std::snprintf(text, sizeof text,
                "R1 from the first offer hash_miss_latency=%" PRId64 " lpm_latency=%" PRId64 " bound=%u"
                ", from req_ready %" PRId64 " and %" PRId64,
                hash_worst, lpm_worst, kLatencyBound, hash_ready, lpm_ready);
  std::printf("%s\n", text);
  if (hash_worst > kLatencyBound || lpm_worst > kLatencyBound) bench.fail(text);
  return !bench.failed();
}

// R6
bool test_forward(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  const Key hot = index_key(7);
  const uint64_t start_value = 1000;
  bench.call_and_wait(0, make_call(mapmodel::UPDATE, kMapHash, hot, start_value));
  unsigned bank = bench.model.route(make_call(mapmodel::LOOKUP, kMapHash, hot)).bank;

  bench.log_commits = true;
  uint64_t sum = 0;
  unsigned rounds = unsigned(std::max<uint64_t>(t.length, 4));
  for (unsigned r = 0; r < rounds; r++) {
    for (unsigned p = 0; p < kPorts; p++) {
      bench.queue(p, make_call(mapmodel::FETCH_ADD, kMapHash, hot, p + 1));
      sum += p + 1;
    }
  }
  if (!bench.drain(20000)) return false;
  bench.log_commits = false;

  unsigned run = 0, longest = 0, forwarded = 0, total = 0;
  uint64_t previous = 0;
  for (const auto& commit : bench.commits) {
    if (commit.bank != bank || commit.call->call.op != mapmodel::FETCH_ADD) continue;
    total++;
    forwarded += commit.forwarded;
    run = (commit.forwarded && run && commit.cycle == previous + 1) ? run + 1 : 1;
    longest = std::max(longest, run);
    previous = commit.cycle;
  }
  PendingRef final_value = bench.call_and_wait(0, make_call(mapmodel::LOOKUP, kMapHash, hot));
  if (final_value->actual.status != mapmodel::OK || final_value->actual.value != start_value + sum)
    bench.fail("hot entry holds " + describe(final_value->actual) + " after " + std::to_string(total) + " fetch-adds");
  char text[160];
  std::snprintf(text, sizeof text, "R6 fetch_adds=%u forwarded=%u longest_run=%u", total, forwarded, longest);
  std::printf("%s\n", text);
  if (longest < 8) bench.fail(std::string(text) + ", expected a run of at least 8 one a cycle");
  return !bench.failed();
}

// A call on a present entry as the operation table gives it, independent of the model
Result table_result(const Call& call, uint64_t& value) {
  const uint64_t old = value, x = call.operand;
  switch (call.op) {
    case mapmodel::LOOKUP: return {mapmodel::OK, old};
    case mapmodel::FETCH_ADD: value = old + x; return {mapmodel::OK, old};
    case mapmodel::CMPXCHG:
      if (old != call.compare) return {mapmodel::CMP_FAILED, old};
      value = x;
      return {mapmodel::OK, old};
    case mapmodel::AND: value = old & x; return {mapmodel::OK, 0};
    case mapmodel::OR: value = old | x; return {mapmodel::OK, 0};
    case mapmodel::XOR: value = old ^ x; return {mapmodel::OK, 0};
    case mapmodel::FETCH_AND: value = old & x; return {mapmodel::OK, old};
    case mapmodel::FETCH_OR: value = old | x; return {mapmodel::OK, old};
    case mapmodel::FETCH_XOR: value = old ^ x; return {mapmodel::OK, old};
    case mapmodel::EXCHANGE: value = x; return {mapmodel::OK, old};
    default: return {mapmodel::BAD_CALL, 0};
  }
}

// All sixteen ports offer lookups and the nine atomic codes on one hash key and one array lane in every cycle.
// Besides the scoreboard, every result and both final values are replayed here in commit order from the
// operation table, and the other lane of the array word must keep its value.
bool test_contention_codes(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  const Key hot = index_key(7);
  const unsigned hash_bank = bench.model.route(make_call(mapmodel::LOOKUP, kMapHash, hot)).bank;
  const uint32_t element = 8 + (hash_bank + 1) % 8;   // lane 1 of word 256 in the next bank
  const uint32_t mate = element - 8;
  const uint64_t start[2] = {0x0123456789ABCDEFull, 0xFEDCBA9876543210ull};
  const uint64_t mate_value = 0xC0FFEE;
  auto target_key = [&](unsigned target) { return target ? noisy(bench, word_key(element), 4) : hot; };
  auto target_map = [](unsigned target) { return target ? unsigned(kMapArray) : unsigned(kMapHash); };

  bench.call_and_wait(0, make_call(mapmodel::UPDATE, kMapHash, hot, start[0]));
  bench.call_and_wait(0, make_call(mapmodel::UPDATE, kMapArray, word_key(element), start[1]));
  bench.call_and_wait(0, make_call(mapmodel::UPDATE, kMapArray, word_key(mate), mate_value));
  if (bench.failed()) return false;

  bench.commits.clear();
  bench.log_commits = true;
  bench.set_offer_probability(1.0);
  bench.set_ready_probability(1.0);
  run_traffic(bench, t.length, [&](unsigned) {
    unsigned target = bench.below(2);
    if (bench.below(4) == 0) return make_call(mapmodel::LOOKUP, target_map(target), target_key(target));
    return atomic_call(bench, target_map(target), target_key(target));
  });
  bench.log_commits = false;
  if (bench.failed()) return false;

  // replay in commit order
  uint64_t values[2] = {start[0], start[1]};
  uint64_t ok[2][16] = {}, commits[2] = {}, forwarded[2] = {}, compare_failed = 0;
  unsigned run[2] = {}, longest[2] = {};
  uint64_t previous[2] = {};
  for (const auto& commit : bench.commits) {
    const Pending& call = *commit.call;
    unsigned target = call.call.map == kMapArray ? 1 : 0;
    Result want = table_result(call.call, values[target]);
    if (!call.done || !(call.actual == want)) {
      bench.fail("port " + std::to_string(call.port) + " call " + std::to_string(call.seq) + " (" +
                 describe(call.call) + ") returned " + describe(call.actual) + ", the replay gives " + describe(want));
      return false;
    }
    commits[target]++;
    ok[target][call.call.op & 15u] += want.status == mapmodel::OK;
    compare_failed += want.status == mapmodel::CMP_FAILED;
    forwarded[target] += commit.forwarded;
    run[target] = (commit.forwarded && run[target] && commit.cycle == previous[target] + 1) ? run[target] + 1 : 1;
    longest[target] = std::max(longest[target], run[target]);
    previous[target] = commit.cycle;
  }

  // final values
  const Call finals[3] = {make_call(mapmodel::LOOKUP, kMapHash, hot),
                          make_call(mapmodel::LOOKUP, kMapArray, word_key(element)),
                          make_call(mapmodel::LOOKUP, kMapArray, word_key(mate))};
  const uint64_t wanted[3] = {values[0], values[1], mate_value};
  for (unsigned i = 0; i < 3 && !bench.failed(); i++) {
    PendingRef done = bench.call_and_wait(5, finals[i]);
    if (!bench.failed() && (done->actual.status != mapmodel::OK || done->actual.value != wanted[i]))
      bench.fail(describe(finals[i]) + " returned " + describe(done->actual) + " after the run, the replay gives " +
                 describe(Result{mapmodel::OK, wanted[i]}));
  }

  char text[240];
  std::snprintf(text, sizeof text,
                "CONTENTION commits=%" PRIu64 "/%" PRIu64 " forwarded=%" PRIu64 "/%" PRIu64
                " longest_run=%u/%u compare_failed=%" PRIu64 " (hash/array)",
                commits[0], commits[1], forwarded[0], forwarded[1], longest[0], longest[1], compare_failed);
  std::printf("%s\n", text);
  for (unsigned target = 0; target < 2 && !bench.failed(); target++) {
    if (longest[target] < 8) bench.fail(std::string(text) + ", expected runs of at least 8 one a cycle");
    for (unsigned op : kAtomicCodes)
      if (!bench.failed() && ok[target][op] == 0)
        bench.fail(std::string(mapmodel::op_name(op)) + " never returned ok on the " +
                   (target ? "array lane" : "hash key"));
  }
  return !bench.failed();
}

// A stream of fetch-adds on one key keeps a parked follower behind every executing call, which blocks the
// bank's reader. A lookup of another bucket of that bank must still be read within the reader wait limit.
bool test_reader_wait(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  const unsigned lookup_port = 9;
  const Key hot = index_key(7);
  const uint64_t start_value = 500;
  bench.call_and_wait(lookup_port, make_call(mapmodel::UPDATE, kMapHash, hot, start_value));
  mapmodel::Route hot_route = bench.model.route(make_call(mapmodel::LOOKUP, kMapHash, hot));

  // lookup keys on other buckets of the hot bank, every second one present
  std::vector<Key> others;
  for (uint32_t i = 1000; others.size() < 8; i++) {
    mapmodel::Route route = bench.model.route(make_call(mapmodel::LOOKUP, kMapHash, index_key(i)));
    if (route.bank == hot_route.bank && route.bucket != hot_route.bucket) others.push_back(index_key(i));
  }
  for (unsigned i = 0; i < others.size(); i += 2)
    bench.call_and_wait(lookup_port, make_call(mapmodel::INSERT, kMapHash, others[i], 7000 + i));
  if (bench.failed()) return false;

  // back-to-back fetch-adds on the hot key from every other sequencer port
  bench.set_offer_probability(1.0);
  bench.set_ready_probability(1.0);
  bool streaming = true;
  uint64_t adds = 0, sum = 0;
  bench.source = [&](unsigned port, Call& call) {
    if (port < kPacketPorts || port == lookup_port || !streaming) return false;
    uint64_t operand = 1 + adds % 5;
    call = make_call(mapmodel::FETCH_ADD, kMapHash, hot, operand);
    sum += operand;
    adds++;
    return true;
  };

  int64_t worst = 0, worst_bank = 0;
  unsigned answered = 0;
  bench.on_complete = [&](const PendingRef& call) {
    if (call->port != lookup_port) return;
    worst = std::max(worst, call->first_valid_cycle - int64_t(call->issue_cycle));
    worst_bank = std::max(worst_bank, call->first_valid_cycle - call->accept_cycle);
    answered++;
  };

  // one lookup every 40 cycles once the chain has formed
  bench.run(100);
  unsigned lookups = unsigned(std::max<uint64_t>(t.length, 10));
  for (unsigned k = 0; k < lookups && !bench.failed(); k++) {
    bench.queue(lookup_port, make_call(mapmodel::LOOKUP, kMapHash, others[k % others.size()]));
    bench.run(40);
  }
  streaming = false;
  if (!bench.drain(20000)) return false;
  bench.on_complete = nullptr;
  bench.source = nullptr;

  PendingRef final_value = bench.call_and_wait(lookup_port, make_call(mapmodel::LOOKUP, kMapHash, hot));
  if (final_value->actual.status != mapmodel::OK || final_value->actual.value != start_value + sum)
    bench.fail("hot entry holds " + describe(final_value->actual) + " after " + std::to_string(adds) + " fetch-adds");

  char text[200];
  std::snprintf(text, sizeof text, "READER fetch_adds=%" PRIu64 " lookups=%u worst_wait=%" PRId64
                " bound=%u from_bank=%" PRId64 " bound=%u", adds, answered, worst, kReaderWaitBound, worst_bank,
                kReaderWaitBankBound);
  std::printf("%s\n", text);
  if (answered != lookups) bench.fail(std::string(text) + ", lookups lost");
  if (worst > int64_t(kReaderWaitBound) || worst_bank > int64_t(kReaderWaitBankBound)) bench.fail(text);
  return !bench.failed();
}

// R7
bool test_write_lookup(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  const unsigned host = 9;
  mapmodel::TrieBuilder builder(kTrieBase0, kTrieNodes);
  builder.add(ip(10, 0, 0, 0), 8, 1);
  builder.add(ip(10, 1, 0, 0), 16, 2);
  builder.add(ip(20, 0, 0, 0), 8, 3);
  if (!write_trie(bench, host, 0, kTrieBase0, builder.build())) return false;

  // the child node that 10.x.x.x leads to
  const unsigned root_word = kTrieBase0 + (10 >> 3);
  uint64_t root_lane = mapmodel::get_bits(bench.model.word(0, root_word), lane_lsb((10 >> 2) & 1), 64);
  unsigned entry = unsigned(root_lane >> (16 * (10 & 3))) & 0xFFFFu;
  if (!(entry >> 15)) {
    bench.fail("root entry of 10 is not a child link");
    return false;
  }
  const unsigned child_word = kTrieBase0 + 32 * (entry & 31u) + (5 >> 3);
  const unsigned child_lane = (5 >> 2) & 1;
  const unsigned child_entry = 5 & 3;

  // other ports keep bank 0 busy
  std::vector<uint32_t> bank0_keys;
  for (uint32_t i = 0; bank0_keys.size() < 64; i++)
    if (bench.model.route(make_call(mapmodel::LOOKUP, kMapHash, index_key(i))).bank == 0) bank0_keys.push_back(i);
  bench.source = [&](unsigned port, Call& call) {
    if (port == host) return false;
    call = hash_call(bench, kMapHash, index_key(bank0_keys[bench.below(64)]));
    return true;
  };
  packet_load(bench);

  unsigned rounds = unsigned(std::max<uint64_t>(t.length, 4)), seen = 0;
  uint64_t load = 0;
  for (unsigned r = 0; r < rounds && !bench.failed(); r++) {
    uint16_t route = uint16_t(100 + r);
    uint64_t lane = mapmodel::get_bits(bench.model.word(0, child_word), lane_lsb(child_lane), 64);
    lane = (lane & ~(uint64_t(0xFFFF) << (16 * child_entry))) | uint64_t(route) << (16 * child_entry);
    Call write = make_call(mapmodel::UPDATE, kMapTrieArray, word_key(trie_element(child_word, child_lane, 0)), lane);
    bench.queue(host, write);
    PendingRef lookup = bench.call_and_wait(host, make_call(mapmodel::LPM_LOOKUP, kMapTrie0, address_key(ip(10, 5, 1, 1))));
    if (bench.failed()) break;
    if (lookup->actual.status != mapmodel::OK || lookup->actual.value != route)
      bench.fail("lookup after writing route " + std::to_string(route) + " returned " + describe(lookup->actual));
    seen++;
    load += lookup->bank_load;
  }
  bench.drain(20000);
  char text[160];
  std::snprintf(text, sizeof text, "R7 writes=%u seen=%u mean_bank0_load=%.1f", rounds, seen,
                seen ? double(load) / seen : 0.0);
  std::printf("%s\n", text);
  if (!bench.failed() && load < seen) bench.fail(std::string(text) + ", bank 0 was not kept busy");
  return !bench.failed();
}

// R3
std::set<unsigned> linked_nodes(const mapmodel::TrieBuilder& builder) {
  std::set<unsigned> nodes;
  const auto& image = builder.image();
  for (uint64_t lane : image)
    for (unsigned e = 0; e < 4; e++) {
      unsigned entry = unsigned(lane >> (16 * e)) & 0xFFFFu;
      if (entry >> 15) nodes.insert(entry & 31u);
    }
  return nodes;
}

bool test_reuse(TestContext& t, bool fence) {
  Bench& bench = t.bench;
  standard_maps(bench);
  const unsigned host = 15;
  mapmodel::TrieBuilder builder(kTrieBase0, kTrieNodes);
  std::vector<Prefix> group_a = {{ip(10, 1, 2, 0), 24, 3}, {ip(10, 1, 2, 128), 25, 4}};
  std::vector<Prefix> group_b = {{ip(20, 2, 3, 0), 24, 7}, {ip(20, 2, 3, 128), 25, 8}};
  builder.add(ip(10, 0, 0, 0), 8, 1);
  builder.add(ip(10, 1, 0, 0), 16, 2);
  builder.add(ip(20, 0, 0, 0), 8, 6);
  builder.add(ip(30, 0, 0, 0), 8, 5);
  for (const auto& p : group_a) builder.add(p.prefix, p.length, p.route);
  if (!write_trie(bench, host, 0, kTrieBase0, builder.build())) return false;

  // lookups from every other port
  static const uint32_t targets[] = {ip(10, 1, 2, 3), ip(10, 1, 2, 200), ip(10, 1, 7, 7), ip(20, 2, 3, 4),
                                     ip(20, 2, 3, 200), ip(20, 9, 9, 9), ip(30, 1, 1, 1), ip(10, 200, 1, 1)};
  bench.lpm_window = true;
  bench.set_offer_probability(t.offer);
  bench.set_ready_probability(0.8);
  packet_load(bench);
  bench.ports[host].offer_probability = 1.0;
  bench.source = [&](unsigned port, Call& call) {
    if (port == host) return false;
    uint32_t address = targets[bench.below(8)] ^ bench.below(2);
    call = make_call(mapmodel::LPM_LOOKUP, kMapTrie0, address_key(address));
    return true;
  };
  unsigned walks = 0, overlapped = 0;
  bench.on_complete = [&](const PendingRef& call) {
    if (!call->windowed) return;
    walks++;
    std::set<std::pair<unsigned, uint64_t>> distinct;
    for (const auto& r : call->allowed) distinct.insert({r.status, r.value});
    overlapped += distinct.size() > 1;
  };
  bench.run(200);

  unsigned rounds = unsigned(std::max<uint64_t>(t.length, 2)), reused = 0;
  for (unsigned r = 0; r < rounds && !bench.failed(); r++) {
    const auto& leaving = r % 2 == 0 ? group_a : group_b;
    const auto& arriving = r % 2 == 0 ? group_b : group_a;

    // unlink
    std::set<unsigned> before = linked_nodes(builder);
    for (const auto& p : leaving) builder.remove(p.prefix, p.length);
    if (!write_trie(bench, host, 0, kTrieBase0, builder.build())) break;
    std::set<unsigned> after = linked_nodes(builder);

    // fence, then reuse
    if (fence) {
      PendingRef done = bench.call_and_wait(host, make_call(mapmodel::FENCE, kMapTrie0, index_key(0)));
      if (done->actual.status != mapmodel::OK) bench.fail("fence returned " + describe(done->actual));
    }
    for (const auto& p : arriving) builder.add(p.prefix, p.length, p.route);
    auto writes = builder.build();
    for (const auto& write : writes) {
      unsigned node = (write.word - kTrieBase0) / 32;
      if (before.count(node) && !after.count(node)) {
        reused++;
        break;
      }
    }
    if (!write_trie(bench, host, 0, kTrieBase0, writes)) break;
    bench.run(100);
  }

  bench.drain(20000);
  char text[160];
  std::snprintf(text, sizeof text, "R3 rounds=%u reused=%u walks=%u overlapping_walks=%u", rounds, reused, walks,
                overlapped);
  std::printf("%s\n", text);
  if (!bench.failed() && reused == 0) bench.fail("the trie builder never reused an unlinked node, so the case did not run");
  return !bench.failed();
}

bool test_bucket_full(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  auto small_key = [&](uint32_t i) { return word_key(i); };
  std::vector<uint32_t> keys = bucket_mates(bench, kMapSmall, 5, 0, small_key);
  std::vector<uint32_t> crowd = bucket_mates(bench, kMapMid, 6, 0, index_key);
  if (keys.size() != 5 || crowd.size() != 6) {
    bench.fail("no keys share a bucket");
    return false;
  }
  auto expect = [&](const PendingRef& call, uint8_t status, uint64_t value) {
    if (!bench.failed() && (call->actual.status != status || call->actual.value != value))
      bench.fail(describe(call->call) + " returned " + describe(call->actual) + ", expected " +
                 describe(Result{status, value}));
  };
  auto key = [&](uint32_t i) { return noisy(bench, word_key(i), 4); };

  // serial fill
  for (unsigned i = 0; i < 5; i++) {
    PendingRef call = bench.call_and_wait(2, make_call(mapmodel::INSERT, kMapSmall, key(keys[i]), 10 + i));
    expect(call, i < 4 ? mapmodel::OK : mapmodel::BUCKET_FULL, 0);
  }
  expect(bench.call_and_wait(2, make_call(mapmodel::UPDATE, kMapSmall, key(keys[4]), 99)), mapmodel::BUCKET_FULL, 0);
  for (unsigned i = 0; i < 5; i++) {
    PendingRef call = bench.call_and_wait(6, make_call(mapmodel::LOOKUP, kMapSmall, key(keys[i])));
    expect(call, i < 4 ? mapmodel::OK : mapmodel::NOT_FOUND, i < 4 ? 10 + i : 0);
  }

  // a freed way is taken again
  expect(bench.call_and_wait(2, make_call(mapmodel::DELETE, kMapSmall, key(keys[1]))), mapmodel::OK, 11);
  expect(bench.call_and_wait(2, make_call(mapmodel::INSERT, kMapSmall, key(keys[4]), 14)), mapmodel::OK, 0);
  expect(bench.call_and_wait(6, make_call(mapmodel::LOOKUP, kMapSmall, key(keys[4]))), mapmodel::OK, 14);
  expect(bench.call_and_wait(6, make_call(mapmodel::LOOKUP, kMapSmall, key(keys[1]))), mapmodel::NOT_FOUND, 0);

  // six ports race for four ways
  for (unsigned i = 0; i < 6; i++)
    bench.queue(4 + i, make_call(mapmodel::INSERT, kMapMid, noisy(bench, index_key(crowd[i]), 8), i));
  unsigned full = 0;
  bench.on_complete = [&](const PendingRef& call) { full += call->actual.status == mapmodel::BUCKET_FULL; };
  bench.drain(5000);
  if (!bench.failed() && full != 2) bench.fail(std::to_string(full) + " of six racing inserts found the bucket full");
  return !bench.failed();
}

// A descriptor write that lands while a call is offered. The model takes the new descriptor from the edge that
// writes the register, so a call accepted in that cycle or later must be routed with it. The pipeline reads the
// descriptor when it selects the call, so this test fails and is kept out of the CI set.
bool test_descriptor_window(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  const uint32_t before = descriptor(mapmodel::MAP_HASH, 3, 2, 288);
  const uint32_t after = descriptor(mapmodel::MAP_HASH, 3, 2, 304);
  const unsigned port = 5;
  const uint8_t address = uint8_t(kRegDescriptor + 4 * kMapSmall);
  const unsigned offer_at = 8;
  char text[160];

  for (unsigned d = 0; d < 16 && !bench.failed(); d++) {
    bench.set_descriptor(kMapSmall, before);
    bench.run(8 + (d & 1));
    if (bench.failed()) break;

    uint64_t start = bench.cycle;
    int64_t written = -1;
    bool requested = false;
    bool done = false;
    for (unsigned i = 0; i < 80 && !done && !bench.failed(); i++) {
      if (i == offer_at) bench.queue(port, make_call(mapmodel::LOOKUP, kMapSmall, index_key(d)));
      if (i == d) {
        bench.top->bus_req = 1;
        bench.top->bus_write = 1;
        bench.top->bus_addr = address;
        bench.top->bus_wdata = after;
        requested = true;
      }
      bench.step();
      if (requested && bench.top->bus_ack && written < 0) {
        written = int64_t(bench.cycle);
        bench.model.set_descriptor(kMapSmall, after);
      }
      if (written >= 0 && bench.top->bus_phase && bench.top->bus_ack) {
        bench.top->bus_req = 0;
        bench.top->bus_write = 0;
      }
      done = written >= 0 && i > offer_at && bench.ports[port].last_issued &&
             bench.ports[port].last_issued->issue_cycle >= start + offer_at;
    }
    bench.top->bus_req = 0;
    bench.top->bus_write = 0;
    if (written < 0 && !bench.failed()) bench.fail("descriptor write not acknowledged");
    bench.drain(2000);

    PendingRef call = bench.ports[port].last_issued;
    if (call) {
      std::snprintf(text, sizeof text, "DESC start=%u written=%" PRId64 " offered=%u accepted=%" PRId64 " bucket=%u %s",
                    d, written - int64_t(start), offer_at, int64_t(call->issue_cycle) - int64_t(start),
                    call->accept_bucket, bench.failed() ? "stale" : "ok");
      std::printf("%s\n", text);
    }
  }
  return !bench.failed();
}

// Ports p, p + 4, p + 8 and p + 12 share hash pipeline p % 4, so every round of calls below goes out on the four
// ports of one row, one call a pipeline. Each call waits for its result, so no call is in flight at a rewrite.
Key flow_key(unsigned index) { return index_key(0x5000 + index); }

Key short_key(unsigned index, bool tail) {
  Key key = word_key(index);
  if (tail)
    for (unsigned i = 4; i < 8; i++) key.bytes[i] = uint8_t(0x80 | (index + i));
  return key;
}

bool test_descriptor_copies(TestContext& t) {
  Bench& bench = t.bench;
  const unsigned flows_map = 9, counters_map = 10, short_map = 14, spare_map = 15;
  unsigned checked = 0;
  auto port = [](unsigned row, unsigned pipeline) { return 4 * (row % 4) + pipeline; };

  auto expect = [&](unsigned at, const Call& call, uint8_t status, uint64_t value) {
    if (bench.failed()) return;
    PendingRef done = bench.call_and_wait(at, call);
    if (bench.failed()) return;
    checked++;
    if (done->actual.status != status || done->actual.value != value)
      bench.fail("port " + std::to_string(at) + " (pipeline " + std::to_string(at % 4) + ") " + describe(call) +
                 " returned " + describe(done->actual) + ", expected " + describe(Result{status, value}));
  };

  auto rewrite = [&](unsigned map, uint32_t value) {
    if (!bench.failed() && !bench.idle()) bench.fail("calls in flight at the rewrite of descriptor " + std::to_string(map));
    bench.set_descriptor(map, value);
  };

  // A call offered through a reset is the first that its port issues after it.
  auto expect_first = [&](unsigned at, const char* reset, uint8_t status, uint64_t value) {
    if (bench.failed() || !bench.settle(at, 2000)) return;
    PendingRef first = bench.ports[at].last_issued;
    checked++;
    if (!first || first->seq != 0 || first->actual.status != status || first->actual.value != value)
      bench.fail("port " + std::to_string(at) + " first call after the " + reset + " returned " +
                 (first ? describe(first->actual) : std::string("nothing")) + ", expected " +
                 describe(Result{status, value}));
  };

  auto all_ports = [&](const std::function<Call(unsigned)>& make, const std::function<Result(unsigned)>& wanted) {
    if (bench.failed()) return;
    bench.on_complete = [&](const PendingRef& call) {
      Result result = wanted(call->port);
      checked++;
      if (!(call->actual == result))
        bench.fail("port " + std::to_string(call->port) + " " + describe(call->call) + " returned " +
                   describe(call->actual) + ", expected " + describe(result));
    };
    for (unsigned p = 0; p < kPorts; p++) bench.queue(p, make(p));
    bench.drain(5000);
    bench.on_complete = nullptr;
  };

  auto expect_registers = [&](const char* when) {
    for (unsigned map : {flows_map, counters_map, short_map, spare_map}) {
      if (bench.failed()) return;
      uint32_t back = bench.bus_read(uint8_t(kRegDescriptor + 4 * map));
      if (back != bench.model.descriptor(map)) {
        char text[120];
        std::snprintf(text, sizeof text, "descriptor %u reads %08x %s, expected %08x", map, back, when,
                      bench.model.descriptor(map));
        bench.fail(text);
      }
    }
  };

  // PROGRAMMED
  const uint32_t flows = descriptor(mapmodel::MAP_HASH, 15, 3, 400);
  const uint32_t counters = descriptor(mapmodel::MAP_ARRAY, 0, 0, 440);
  bench.set_descriptor(flows_map, flows);
  bench.set_descriptor(counters_map, counters);
  bench.set_descriptor(short_map, descriptor(mapmodel::MAP_HASH, 3, 2, 448));

  // Every pipeline finds the keys that the others inserted.
  for (unsigned g = 0; g < 4; g++) expect(port(0, g), make_call(mapmodel::INSERT, flows_map, flow_key(g), 100 + g), mapmodel::OK, 0);
  for (unsigned g = 0; g < 4; g++)
    for (unsigned h = 0; h < 4; h++)
      expect(port(1, g), make_call(mapmodel::LOOKUP, flows_map, flow_key(h)), mapmodel::OK, 100 + h);

  uint64_t total = 0;
  for (unsigned g = 0; g < 4; g++) {
    expect(port(2, g), make_call(mapmodel::FETCH_ADD, counters_map, word_key(3), 1u << g), mapmodel::OK, total);
    total += 1u << g;
  }
  for (unsigned g = 0; g < 4; g++) {
    expect(port(3, g), make_call(mapmodel::LOOKUP, counters_map, word_key(3)), mapmodel::OK, total);
    expect(port(3, g), make_call(mapmodel::LOOKUP, counters_map, word_key(16 + g)), mapmodel::BAD_CALL, 0);
  }

  // bytes 4 to 7 lie past a 4-byte key
  for (unsigned g = 0; g < 4; g++)
    expect(port(0, g), make_call(mapmodel::INSERT, short_map, short_key(g, true), 300 + g), mapmodel::OK, 0);
  for (unsigned g = 0; g < 4; g++)
    expect(port(1, g), make_call(mapmodel::LOOKUP, short_map, short_key((g + 1) % 4, false)), mapmodel::OK, 300 + (g + 1) % 4);

  // sixteen ports at once
  all_ports([&](unsigned p) { return make_call(mapmodel::LOOKUP, flows_map, flow_key(p % 4)); },
            [&](unsigned p) { return Result{mapmodel::OK, 100 + p % 4}; });

  // REWRITTEN WHILE IDLE
  // base moved to an empty region and back
  rewrite(flows_map, descriptor(mapmodel::MAP_HASH, 15, 3, 600));
  for (unsigned g = 0; g < 4; g++) expect(port(1, g), make_call(mapmodel::LOOKUP, flows_map, flow_key(g)), mapmodel::NOT_FOUND, 0);
  for (unsigned g = 0; g < 4; g++) expect(port(2, g), make_call(mapmodel::INSERT, flows_map, flow_key(g), 200 + g), mapmodel::OK, 0);
  for (unsigned g = 0; g < 4; g++)
    expect(port(3, g), make_call(mapmodel::LOOKUP, flows_map, flow_key((g + 1) % 4)), mapmodel::OK, 200 + (g + 1) % 4);
  rewrite(flows_map, flows);
  for (unsigned g = 0; g < 4; g++)
    expect(port(0, g), make_call(mapmodel::LOOKUP, flows_map, flow_key((g + 2) % 4)), mapmodel::OK, 100 + (g + 2) % 4);

  // key length from 4 to 8 bytes
  rewrite(short_map, descriptor(mapmodel::MAP_HASH, 7, 2, 448));
  for (unsigned g = 0; g < 4; g++) expect(port(1, g), make_call(mapmodel::LOOKUP, short_map, short_key(g, true)), mapmodel::NOT_FOUND, 0);
  for (unsigned g = 0; g < 4; g++) expect(port(2, g), make_call(mapmodel::LOOKUP, short_map, short_key(g, false)), mapmodel::OK, 300 + g);
  for (unsigned g = 0; g < 4; g++) expect(port(3, g), make_call(mapmodel::INSERT, short_map, short_key(g, true), 400 + g), mapmodel::OK, 0);
  for (unsigned g = 0; g < 4; g++)
    expect(port(0, g), make_call(mapmodel::LOOKUP, short_map, short_key((g + 3) % 4, true)), mapmodel::OK, 400 + (g + 3) % 4);

  // type none and back to hash
  rewrite(flows_map, descriptor(mapmodel::MAP_NONE, 15, 3, 400));
  for (unsigned g = 0; g < 4; g++) {
    expect(port(1, g), make_call(mapmodel::LOOKUP, flows_map, flow_key(g)), mapmodel::BAD_CALL, 0);
    expect(port(2, g), make_call(mapmodel::INSERT, flows_map, flow_key(8 + g), 500), mapmodel::BAD_CALL, 0);
    expect(port(3, g), make_call(mapmodel::FETCH_ADD, flows_map, flow_key(g), 1), mapmodel::BAD_CALL, 0);
  }
  rewrite(flows_map, flows);
  for (unsigned g = 0; g < 4; g++) {
    expect(port(0, g), make_call(mapmodel::LOOKUP, flows_map, flow_key(g)), mapmodel::OK, 100 + g);
    expect(port(1, g), make_call(mapmodel::LOOKUP, flows_map, flow_key(8 + g)), mapmodel::NOT_FOUND, 0);
  }

  // array from 16 to 32 elements
  rewrite(counters_map, descriptor(mapmodel::MAP_ARRAY, 0, 1, 440));
  for (unsigned g = 0; g < 4; g++) {
    expect(port(1, g), make_call(mapmodel::FETCH_ADD, counters_map, word_key(16 + g), 7), mapmodel::OK, 0);
    expect(port(2, g), make_call(mapmodel::LOOKUP, counters_map, word_key(3)), mapmodel::OK, total);
    expect(port(3, g), make_call(mapmodel::LOOKUP, counters_map, word_key(32 + g)), mapmodel::BAD_CALL, 0);
  }

  // ENGINE RESET
  for (unsigned g = 0; g < 4; g++) bench.queue(port(2, g), make_call(mapmodel::FETCH_ADD, counters_map, word_key(20 + g), 9));
  if (!bench.failed()) bench.engine_reset(3);
  for (unsigned g = 0; g < 4; g++) expect_first(port(2, g), "engine reset", mapmodel::OK, 0);
  expect_registers("after the engine reset");

  for (unsigned g = 0; g < 4; g++) expect(port(3, g), make_call(mapmodel::LOOKUP, flows_map, flow_key(g)), mapmodel::NOT_FOUND, 0);
  for (unsigned g = 0; g < 4; g++) expect(port(0, g), make_call(mapmodel::INSERT, flows_map, flow_key(g), 600 + g), mapmodel::OK, 0);
  for (unsigned g = 0; g < 4; g++)
    expect(port(1, g), make_call(mapmodel::LOOKUP, flows_map, flow_key((g + 1) % 4)), mapmodel::OK, 600 + (g + 1) % 4);
  for (unsigned g = 0; g < 4; g++) {
    expect(port(2, g), make_call(mapmodel::INSERT, short_map, short_key(g, false), 700 + g), mapmodel::OK, 0);
    expect(port(3, g), make_call(mapmodel::LOOKUP, short_map, short_key(g, true)), mapmodel::NOT_FOUND, 0);
    expect(port(0, g), make_call(mapmodel::LOOKUP, counters_map, word_key(32 + g)), mapmodel::BAD_CALL, 0);
    expect(port(1, g), make_call(mapmodel::LOOKUP, spare_map, flow_key(g)), mapmodel::BAD_CALL, 0);
  }

  // DEVICE RESET
  for (unsigned g = 0; g < 4; g++) bench.queue(port(3, g), make_call(mapmodel::LOOKUP, flows_map, flow_key(g)));
  if (!bench.failed()) bench.device_reset(3);
  for (unsigned g = 0; g < 4; g++) expect_first(port(3, g), "device reset", mapmodel::BAD_CALL, 0);
  expect_registers("after the device reset");

  for (unsigned g = 0; g < 4; g++) {
    expect(port(0, g), make_call(mapmodel::INSERT, flows_map, flow_key(g), 1), mapmodel::BAD_CALL, 0);
    expect(port(1, g), make_call(mapmodel::FETCH_ADD, counters_map, word_key(3), 1), mapmodel::BAD_CALL, 0);
    expect(port(2, g), make_call(mapmodel::LOOKUP, short_map, short_key(g, false)), mapmodel::BAD_CALL, 0);
  }

  // reprogrammed with other values, the short map left cleared
  bench.set_descriptor(flows_map, descriptor(mapmodel::MAP_HASH, 7, 2, 700));
  bench.set_descriptor(counters_map, descriptor(mapmodel::MAP_ARRAY, 0, 2, 720));
  for (unsigned g = 0; g < 4; g++) expect(port(3, g), make_call(mapmodel::INSERT, flows_map, flow_key(g), 800 + g), mapmodel::OK, 0);
  for (unsigned g = 0; g < 4; g++) {
    unsigned h = (g + 1) % 4;
    expect(port(0, g), make_call(mapmodel::LOOKUP, flows_map, noisy(bench, flow_key(h), 8)), mapmodel::OK, 800 + h);
    expect(port(1, g), make_call(mapmodel::FETCH_ADD, counters_map, word_key(40 + g), 5), mapmodel::OK, 0);
    expect(port(2, g), make_call(mapmodel::LOOKUP, counters_map, word_key(64 + g)), mapmodel::BAD_CALL, 0);
    expect(port(3, g), make_call(mapmodel::LOOKUP, short_map, short_key(g, false)), mapmodel::BAD_CALL, 0);
  }
  expect_registers("after reprogramming");

  all_ports([&](unsigned p) { return make_call(mapmodel::LOOKUP, flows_map, noisy(bench, flow_key(p % 4), 8)); },
            [&](unsigned p) { return Result{mapmodel::OK, 800 + p % 4}; });

  t.note = std::to_string(checked) + " results checked";
  return !bench.failed();
}

bool test_reset(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  Tries tries;
  if (!build_tries(bench, tries, 20)) return false;
  bench.set_offer_probability(0.8);
  bench.set_ready_probability(0.7);
  const Key marker = index_key(0xABCDE);
  const unsigned rounds = 3;
  uint64_t calls = std::max<uint64_t>(t.length / (rounds + 1), 200);
  unsigned worst_clear = 0, worst_first = 0;
  for (unsigned r = 0; r < rounds && !bench.failed(); r++) {
    bench.call_and_wait(2, make_call(mapmodel::UPDATE, kMapHash, marker, 55 + r));
    bench.source = [&](unsigned port, Call& call) {
      if (port == 2) return false;
      call = mixed_call(bench, tries);
      return true;
    };
    bench.run(calls / 8);

    // reset in mid-traffic, port 2 offering from inside the reset
    bench.queue(2, make_call(mapmodel::LOOKUP, kMapHash, marker));
    bench.ports[2].offer_probability = 1.0;
    if (!bench.engine_reset(1 + bench.below(6))) break;
    worst_clear = std::max(worst_clear, unsigned(bench.clear_cycles));
    uint64_t ready_cycle = bench.cycle;
    while (!bench.failed() && !bench.ports[2].last_issued && bench.cycle - ready_cycle < 200) bench.step();
    if (!bench.ports[2].last_issued) {
      bench.fail("port 2 accepted nothing after the reset");
      break;
    }
    worst_first = std::max(worst_first, unsigned(bench.ports[2].last_issued->issue_cycle - ready_cycle));
    PendingRef first = bench.ports[2].last_issued;
    while (!bench.failed() && !first->done) bench.step();
    if (!bench.failed() && first->actual.status != mapmodel::NOT_FOUND)
      bench.fail("marker key survived the reset: " + describe(first->actual));
    for (unsigned m = 0; m < 8 && !bench.failed(); m++)
      if (bench.bus_read(uint8_t(kRegDescriptor + 4 * m)) != bench.model.descriptor(m))
        bench.fail("descriptor " + std::to_string(m) + " changed across the engine reset");
    bench.drain(20000);
  }
  if (!bench.failed()) run_traffic(bench, calls, [&](unsigned) { return mixed_call(bench, tries); });
  std::printf("RESET rounds=%u clear_cycles=%u first_accept_after_ready=%u\n", rounds, worst_clear, worst_first);
  return !bench.failed();
}

// EVENT COUNTERS
// Four keys of one bucket in every bank, so that calls park behind other keys and wait for write-back.
std::vector<std::vector<uint32_t>> crowded_buckets(Bench& bench) {
  std::vector<std::vector<uint32_t>> crowds(kBanks);
  std::map<unsigned, std::vector<uint32_t>> groups;
  unsigned found = 0;
  for (uint32_t i = 0; i < 100000 && found < kBanks; i++) {
    mapmodel::Route route = bench.model.route(make_call(mapmodel::LOOKUP, kMapHash, index_key(i)));
    if (!crowds[route.bank].empty()) continue;
    auto& group = groups[route.bank << 16 | route.word];
    group.push_back(i);
    if (group.size() == 4) {
      crowds[route.bank] = group;
      found++;
    }
  }
  if (found < kBanks) bench.fail("no crowded bucket found in every bank");
  return crowds;
}

// Hot keys on the hash and array maps chain atomics behind each other, crowded buckets park calls behind other
// keys, and the mixed traffic keeps both walkers busy. A sequencer port has few calls in flight, so only a call
// delayed in a crowded bucket lets a later one overtake it into the reorder buffer.
Call counter_call(Bench& bench, const Tries& tries, const std::vector<std::vector<uint32_t>>& crowds) {
  unsigned pick = bench.below(100);
  if (pick < 6) return atomic_call(bench, kMapHash, index_key(bench.below(4)));
  if (pick < 9) return hash_call(bench, kMapHash, index_key(bench.below(4)));
  if (pick < 13) return atomic_call(bench, kMapArray, word_key(bench.below(4)));
  if (pick < 33) {
    const auto& crowd = crowds[bench.below(kBanks)];
    Key key = index_key(crowd[bench.below(unsigned(crowd.size()))]);
    return bench.below(2) ? atomic_call(bench, kMapHash, key) : hash_call(bench, kMapHash, key);
  }
  return mixed_call(bench, tries);
}

// While focus names a bank, half of the calls go to its crowded bucket, which fills the bank's slots.
Source counter_source(Bench& bench, const Tries& tries, const std::vector<std::vector<uint32_t>>& crowds,
                      const int& focus) {
  return [&bench, &tries, &crowds, &focus](unsigned, Call& call) {
    if (focus >= 0 && bench.below(2)) {
      const auto& crowd = crowds[unsigned(focus)];
      call = atomic_call(bench, kMapHash, index_key(crowd[bench.below(unsigned(crowd.size()))]));
    } else {
      call = counter_call(bench, tries, crowds);
    }
    return true;
  };
}

// Every listed counter but CYCLE_HIGH must have moved, so that no part of the comparison passes on zeros.
void require_counts(Bench& bench, const CounterMonitor& monitor) {
  for (unsigned i = 0; i < kCounters && !bench.failed(); i++)
    if (counter_listed(i) && i != kCountCycleHigh && monitor.count(i) == 0)
      bench.fail(counter_name(i) + " never counted");
}

// A counter's event in the cycle that ends at the snapshot edge E, at E - 1 or at E - 2 tells the E - 2 rule from
// its neighbours. Each must have met enough counters, and enough counter kinds, in the run.
void require_boundaries(Bench& bench, const CounterMonitor& monitor, unsigned least) {
  const struct {
    const char* name;
    const uint64_t* events;
  } kinds[] = {{"the snapshot cycle", monitor.own_events},
               {"the cycle before the snapshot", monitor.late_events},
               {"the last cycle counted", monitor.edge_events}};
  for (const auto& kind : kinds) {
    unsigned counters = 0;
    std::set<std::string> families;
    for (unsigned i = 0; i < kCounters; i++) {
      if (!kind.events[i]) continue;
      counters++;
      std::string name = counter_name(i);
      families.insert(name.substr(0, name.find('[')));
    }
    if (bench.failed()) return;
    std::printf("COUNTERS events in %s: %u counters of %zu kinds\n", kind.name, counters, families.size());
    if (counters < least || families.size() < 8)
      bench.fail("snapshots met an event in " + std::string(kind.name) + " on " + std::to_string(counters) +
                 " counters of " + std::to_string(families.size()) + " kinds");
  }
}

bool test_counter_snapshots(TestContext& t) {
  Bench& bench = t.bench;
  CounterMonitor& monitor = *t.monitor;
  standard_maps(bench);
  auto crowds = crowded_buckets(bench);
  Tries tries;
  if (!build_tries(bench, tries, 30)) return false;
  check_routes(bench, tries);
  monitor.snapshot();
  monitor.check("after the map setup");

  bench.set_offer_probability(0.8);
  bench.set_ready_probability(0.7);
  packet_load(bench);

  int focus = -1;
  Source traffic = counter_source(bench, tries, crowds, focus);
  bench.source = traffic;
  unsigned rounds = 0;
  while (!bench.failed() && bench.cycle < t.length) {
    focus = rounds % 2 ? int(rounds / 2 % kBanks) : -1;
    bench.run(1 + bench.below(rounds % 5 == 0 ? 1500 : 150));
    switch (bench.below(5)) {
      case 0:
        monitor.snapshot_burst(2 + bench.below(3));
        monitor.check("after back-to-back snapshots");
        break;
      case 1: {
        // a partial read, then a new snapshot must replace every value
        std::vector<unsigned> some;
        for (unsigned i = 0; i < 12; i++) some.push_back(bench.below(kCounters));
        monitor.snapshot();
        monitor.check("partial read", some);
        monitor.snapshot();
        monitor.check("after a second snapshot");
        break;
      }
      default:
        monitor.snapshot();
        monitor.check("in traffic");
    }
    if (++rounds % 8 == 0 && !bench.failed()) {
      bench.drain(60000);
      monitor.snapshot();
      monitor.check("with the engine idle");
      bench.set_ready_probability(0.7);
      bench.source = traffic;
    }
  }
  bench.drain(60000);
  monitor.snapshot();
  monitor.check("at the end");
  require_codes(bench, {mapmodel::MAP_HASH, mapmodel::MAP_ARRAY});
  require_counts(bench, monitor);
  require_boundaries(bench, monitor, 40);

  // The monitor's own sum against the scoreboard, which sees the same handshakes independently.
  uint64_t accepted = 0;
  for (unsigned p = 0; p < kPorts; p++) accepted += monitor.count(kCountPortAccepted + p);
  if (!bench.failed() && accepted != bench.issued)
    bench.fail("monitor counts " + std::to_string(accepted) + " accepted calls, the scoreboard " +
               std::to_string(bench.issued));
  if (!bench.failed() && monitor.burst_snapshots == 0) bench.fail("no back-to-back snapshot was carried out");
  t.note = std::to_string(monitor.snapshots) + " snapshots (" + std::to_string(monitor.burst_snapshots) +
           " back to back), " + std::to_string(monitor.reads) + " counter reads, last CYCLE_HIGH " +
           std::to_string(monitor.expected(kCountCycleHigh));
  return !bench.failed();
}

// Port 2 offers from inside each reset, so PORT_WAITING must stay still in reset and count during the bank clear.
// One snapshot is taken during the clear, one after it.
bool test_counter_reset(TestContext& t) {
  Bench& bench = t.bench;
  CounterMonitor& monitor = *t.monitor;
  standard_maps(bench);
  auto crowds = crowded_buckets(bench);
  Tries tries;
  if (!build_tries(bench, tries, 20)) return false;
  bench.set_offer_probability(0.8);
  bench.set_ready_probability(0.7);
  const unsigned rounds = 4;
  uint64_t clear_snapshots = 0;
  // In odd rounds the SNAPSHOT write is raised before the reset and held through it, so the engine carries it
  // out once the bus runs again.
  bool held_write = false;
  uint64_t held_snapshots = 0;
  bench.on_release = [&]() {
    if (held_write) {
      uint64_t before = monitor.snapshots;
      for (unsigned i = 0; i < 256 && monitor.snapshots == before && !bench.failed(); i++) bench.step();
      bench.top->bus_req = 0;
      bench.top->bus_write = 0;
      if (monitor.snapshots == before) bench.fail("SNAPSHOT write held over the engine reset not carried out");
      held_snapshots++;
      bench.run(2);
    } else {
      monitor.snapshot();
    }
    if (!bench.top->ready) clear_snapshots++;
    monitor.check("during the bank clear");
  };
  for (unsigned r = 0; r < rounds && !bench.failed(); r++) {
    bench.source = [&](unsigned port, Call& call) {
      if (port == 2) return false;
      call = counter_call(bench, tries, crowds);
      return true;
    };
    bench.run(200 + bench.below(t.length / rounds));
    monitor.snapshot();
    monitor.check("before the engine reset");
    bench.run(bench.below(6));

    bench.queue(2, make_call(mapmodel::LOOKUP, kMapHash, index_key(7)));
    bench.ports[2].offer_probability = 1.0;
    uint64_t resets = monitor.count(kCountEngineResets);
    uint64_t cycles = monitor.count(kCountCycleLow);
    held_write = r % 2 == 1;
    if (held_write) {
      bench.top->bus_req = 1;
      bench.top->bus_write = 1;
      bench.top->bus_addr = decltype(bench.top->bus_addr)(kRegSnapshot);
    }
    if (!bench.engine_reset(1 + bench.below(40))) break;
    if (monitor.count(kCountEngineResets) != resets + 1)
      bench.fail("the monitor took " + std::to_string(monitor.count(kCountEngineResets) - resets) +
                 " releases from one reset");
    if (monitor.count(kCountCycleLow) <= cycles) bench.fail("the monitor stopped CYCLE in the engine reset");
    monitor.snapshot();
    monitor.check("after the bank clear");
    bench.run(100 + bench.below(500));
    monitor.snapshot();
    monitor.check("in traffic after the engine reset");
    bench.drain(20000);
  }
  if (!bench.failed() && monitor.count(kCountEngineResets) != rounds + 1)
    bench.fail("monitor counts " + std::to_string(monitor.count(kCountEngineResets)) + " engine resets");
  if (!bench.failed() && (monitor.reset_offers == 0 || monitor.clear_waits == 0 || monitor.lost_strobes == 0 ||
                          clear_snapshots < rounds))
    bench.fail("no offer met the reset or the bank clear, no strobe was cleared, or a snapshot missed the clear");
  t.note = std::to_string(monitor.reset_offers) + " reset cycles with an offer, " +
           std::to_string(monitor.lost_strobes) + " strobes in flight at a reset, " +
           std::to_string(monitor.clear_waits) + " waits counted during the clear, " +
           std::to_string(clear_snapshots) + " snapshots during the clear (" + std::to_string(held_snapshots) +
           " written from inside the reset)";
  return !bench.failed();
}

// After a device reset the snapshots read zero until the next SNAPSHOT, and CYCLE starts again.
bool test_counter_device_reset(TestContext& t) {
  Bench& bench = t.bench;
  CounterMonitor& monitor = *t.monitor;
  for (unsigned r = 0; r < 2 && !bench.failed(); r++) {
    standard_maps(bench);
    auto crowds = crowded_buckets(bench);
    bench.set_offer_probability(0.8);
    bench.set_ready_probability(0.7);
    packet_load(bench);
    Tries tries;
    int focus = -1;
    bench.source = counter_source(bench, tries, crowds, focus);
    for (unsigned b = 0; b < kBanks && !bench.failed(); b++) {
      focus = int(b);
      bench.run(t.length / 2 / kBanks);
    }
    focus = -1;
    monitor.snapshot();
    monitor.check("before the device reset");

    // every counter is to be seen cleared
    for (unsigned i = 0; i < kCounters && !bench.failed(); i++)
      if (counter_listed(i) && i != kCountCycleHigh && monitor.expected(i) == 0)
        bench.fail(counter_name(i) + " still zero before the device reset");

    // the first round resets in mid-traffic, the second with one port offering
    if (r == 1) {
      bench.drain(60000);
      bench.queue(5, make_call(mapmodel::LOOKUP, kMapHash, index_key(3)));
      bench.run(3);
    }
    if (!bench.device_reset(1 + bench.below(30))) break;
    for (unsigned m = 0; m < kMaps && !bench.failed(); m++)
      if (bench.bus_read(uint16_t(kRegDescriptor + 4 * m)) != 0) bench.fail("descriptor kept over a device reset");
    monitor.check("after the device reset, before a snapshot");
    for (unsigned i = 0; i < kCounters && !bench.failed(); i++)
      if (monitor.expected(i) != 0) bench.fail("monitor kept " + counter_name(i) + " over a device reset");
    monitor.snapshot();
    monitor.check("first snapshot after the device reset");
    if (!bench.failed() && monitor.expected(kCountEngineResets) != 1)
      bench.fail("monitor after the device reset: ENGINE_RESETS " +
                 std::to_string(monitor.expected(kCountEngineResets)) + ", CYCLE " +
                 std::to_string(monitor.expected(kCountCycleLow)));
    bench.drain(60000);
  }
  t.note = std::to_string(monitor.snapshots) + " snapshots";
  return !bench.failed();
}

// PACKET PRIORITY
// Frames of each packet port arrive 33.6 cycles apart, three calls each, into a queue of the port's own. The
// window ends where the next frame would arrive, so a port that keeps up has no backlog left at its end.
bool test_packet_priority(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);

  // Both tries hold host routes under 10.1.2.0/24, so every lookup there walks all four levels.
  Tries tries;
  for (auto* builder : {&tries.bank0, &tries.bank4}) {
    builder->add(ip(10, 0, 0, 0), 8, 5);
    builder->add(ip(10, 1, 2, 0), 24, 6);
    for (unsigned host = 0; host < 16; host++) builder->add(ip(10, 1, 2, 16 * host + 1), 32, uint16_t(100 + host));
  }
  if (!write_trie(bench, 15, 0, kTrieBase0, tries.bank0.build()) ||
      !write_trie(bench, 15, 4, kTrieBase4, tries.bank4.build()))
    return false;
  check_routes(bench, tries);
  auto deep_lookup = [&](unsigned map) {
    return make_call(mapmodel::LPM_LOOKUP, map, address_key(ip(10, 1, 2, bench.below(256))));
  };
  bench.set_ready_probability(1.0);
  bench.set_offer_probability(1.0);

  // A speed bridge drops req_valid for one cycle after each acceptance.
  for (unsigned p = 0; p < kPacketPorts; p++) bench.ports[p].idle_after_accept = 1;

  const double frame_cycles = 33.6;
  const unsigned calls_per_frame = 3;
  const size_t backlog_limit = 32 * calls_per_frame;
  const double rate_floor = 0.089;

  std::deque<Call> queues[kPacketPorts];
  size_t worst[kPacketPorts] = {};
  bool sequencers_on = true;
  bench.source = [&](unsigned port, Call& call) {
    if (port >= kPacketPorts) {
      if (!sequencers_on) return false;
      call = deep_lookup(kMapTrie0);
      return true;
    }
    if (queues[port].empty()) return false;
    call = queues[port].front();
    queues[port].pop_front();
    return true;
  };

  // warm up the sequencer load
  bench.run(2000);

  uint64_t start = bench.cycle;
  uint64_t accepted_start[kPorts];
  for (unsigned p = 0; p < kPorts; p++) accepted_start[p] = bench.ports[p].next_seq;
  uint64_t frames = std::max<uint64_t>(t.length / 34, 100);
  uint64_t window = uint64_t(double(frames) * frame_cycles);
  uint64_t next_frame = 0;

  while (!bench.failed() && bench.cycle - start < window) {
    uint64_t elapsed = bench.cycle - start;
    while (next_frame < frames && uint64_t(double(next_frame) * frame_cycles) <= elapsed) {
      for (unsigned p = 0; p < kPacketPorts; p++) {
        uint32_t flow = uint32_t(bench.random());
        queues[p].push_back(make_call(mapmodel::LOOKUP, kMapHash, index_key(flow & 0xFFFFFu)));
        queues[p].push_back(make_call(mapmodel::FETCH_ADD, kMapArray, word_key(bench.below(kArrayElements)), 1));
        queues[p].push_back(deep_lookup(kMapTrie4));
      }
      next_frame++;
    }
    bench.step();
    for (unsigned p = 0; p < kPacketPorts; p++)
      worst[p] = std::max(worst[p], queues[p].size() + (bench.ports[p].offering ? 1 : 0));
  }

  // rates over the window
  double rate[kPacketPorts];
  uint64_t sequencer_calls = 0;
  for (unsigned p = 0; p < kPacketPorts; p++) rate[p] = double(bench.ports[p].next_seq - accepted_start[p]) / double(window);
  for (unsigned p = kPacketPorts; p < kPorts; p++) sequencer_calls += bench.ports[p].next_seq - accepted_start[p];

  sequencers_on = false;
  for (unsigned p = 0; p < kPacketPorts; p++) queues[p].clear();
  bench.drain(60000);

  std::string summary;
  bool short_port = false;
  for (unsigned p = 0; p < kPacketPorts; p++) {
    char text[120];
    std::snprintf(text, sizeof text, "PRIORITY port=%u worst_backlog=%zu limit=%zu rate=%.4f floor=%.3f", p, worst[p],
                  backlog_limit, rate[p], rate_floor);
    std::printf("%s\n", text);
    if (worst[p] > backlog_limit || rate[p] < rate_floor) {
      if (!short_port) summary = text;
      short_port = true;
    }
  }
  std::printf("PRIORITY frames=%" PRIu64 " cycles=%" PRIu64 " sequencer_rate=%.3f\n", frames, window,
              double(sequencer_calls) / double(window));
  if (!bench.failed() && short_port) bench.fail(summary);
  return !bench.failed();
}

// PORT WAIT
// One port of group 0 (the packet port) and one of group 1 (sequencer port 1) offer hash lookups for bank pair 0 in
// every cycle, while the other ports of both groups offer lookups on all banks. Every port of groups 2 and 3, the
// packet ports included, offers four-level walks on walker 0 in every cycle, which keeps bank 0 and so pair 0
// saturated. A port's wait runs from the first cycle in which its call is eligible (offered, fewer than 16 calls
// outstanding, taken low) to its acceptance, and counts the calls that the other ports of its group have accepted
// in that time.
bool test_port_wait(TestContext& t) {
  Bench& bench = t.bench;
  standard_maps(bench);
  const unsigned packet_bound = 2;
  const unsigned sequencer_bound = 12;

  Tries tries;
  for (auto* builder : {&tries.bank0, &tries.bank4}) {
    builder->add(ip(10, 0, 0, 0), 8, 5);
    builder->add(ip(10, 1, 2, 0), 24, 6);
    for (unsigned host = 0; host < 16; host++) builder->add(ip(10, 1, 2, 16 * host + 1), 32, uint16_t(100 + host));
  }
  if (!write_trie(bench, 15, 0, kTrieBase0, tries.bank0.build()) ||
      !write_trie(bench, 15, 4, kTrieBase4, tries.bank4.build()))
    return false;
  check_routes(bench, tries);

  // keys of pair 0
  std::vector<uint32_t> pair_keys;
  for (uint32_t i = 0; pair_keys.size() < 256; i++)
    if (bench.model.route(make_call(mapmodel::LOOKUP, kMapHash, index_key(i))).bank < 2) pair_keys.push_back(i);

  const unsigned heavy[2] = {0, 5};
  bool sources_on = true;
  bench.set_ready_probability(1.0);
  bench.set_offer_probability(1.0);
  bench.source = [&](unsigned port, Call& call) {
    if (!sources_on) return false;
    if (port % 4 >= 2)
      call = make_call(mapmodel::LPM_LOOKUP, kMapTrie0, address_key(ip(10, 1, 2, bench.below(256))));
    else if (port == heavy[0] || port == heavy[1])
      call = make_call(mapmodel::LOOKUP, kMapHash, index_key(pair_keys[bench.below(256)]));
    else
      call = make_call(mapmodel::LOOKUP, kMapHash, index_key(bench.below(4096)));
    return true;
  };
  bench.run(2000);

  struct Wait {
    int64_t since = -1;
    uint64_t others = 0;
    uint64_t worst_calls = 0, worst_cycles = 0, calls = 0;
    uint64_t last_seq = 0;
    size_t last_outstanding = 0;
  };
  Wait waits[kPorts];
  for (unsigned p = 0; p < kPorts; p++) {
    waits[p].last_seq = bench.ports[p].next_seq;
    waits[p].last_outstanding = bench.ports[p].outstanding.size();
  }

  uint64_t start = bench.cycle;
  while (!bench.failed() && bench.cycle - start < t.length) {
    bench.step();
    int64_t now = int64_t(bench.cycle) - 1;
    unsigned accepted[kPorts];
    for (unsigned p = 0; p < kPorts; p++) {
      PortState& port = bench.ports[p];
      accepted[p] = unsigned(port.next_seq - waits[p].last_seq);
      // The port's own count of outstanding calls drops a cycle after the bench sees the result taken.
      size_t delivered = waits[p].last_outstanding + accepted[p] - port.outstanding.size();
      waits[p].last_seq = port.next_seq;
      waits[p].last_outstanding = port.outstanding.size();
      // a call accepted in the cycle before
      if (accepted[p] && waits[p].since >= 0) {
        waits[p].worst_cycles = std::max<uint64_t>(waits[p].worst_cycles, uint64_t(now - 1 - waits[p].since));
        waits[p].worst_calls = std::max(waits[p].worst_calls, waits[p].others);
        waits[p].calls++;
      }
      if (accepted[p]) waits[p].since = -1, waits[p].others = 0;
      if (port.offering && port.outstanding.size() + delivered < kSlots && waits[p].since < 0) waits[p].since = now;
    }
    for (unsigned p = 0; p < kPorts; p++) {
      if (waits[p].since < 0 || waits[p].since > now - 1) continue;
      for (unsigned q = p % 4; q < kPorts; q += 4)
        if (q != p) waits[p].others += accepted[q];
    }
  }
  // waits still open at the end of the window
  for (unsigned p = 0; p < kPorts; p++) {
    if (waits[p].since < 0) continue;
    waits[p].worst_cycles = std::max<uint64_t>(waits[p].worst_cycles, bench.cycle - 1 - uint64_t(waits[p].since));
    waits[p].worst_calls = std::max(waits[p].worst_calls, waits[p].others);
  }
  sources_on = false;
  bench.drain(60000);

  bool over = false;
  std::string summary;
  for (unsigned p = 0; p < kPorts; p++) {
    unsigned bound = p < kPacketPorts ? packet_bound : sequencer_bound;
    char text[160];
    std::snprintf(text, sizeof text, "WAIT port=%u calls=%" PRIu64 " worst_grants=%" PRIu64 " bound=%u worst_cycles=%" PRIu64,
                  p, waits[p].calls, waits[p].worst_calls, bound, waits[p].worst_cycles);
    std::printf("%s\n", text);
    if (waits[p].worst_calls > bound || waits[p].calls == 0) {
      if (!over) summary = text;
      over = true;
    }
  }
  if (!bench.failed() && over) bench.fail(summary);
  return !bench.failed();
}

// RATES
bool test_rate(TestContext& t, bool hot) {
  Bench& bench = t.bench;
  bench.set_descriptor(0, descriptor(mapmodel::MAP_HASH, 15, 8, 0));
  bench.set_offer_probability(1.0);
  bench.set_ready_probability(1.0);
  const uint32_t keys = 4096;
  uint64_t warm = std::max<uint64_t>(t.length / 10, 2000);
  uint64_t window_start_cycle = 0, window_end_cycle = 0, start_count = 0;
  bench.source = [&](unsigned, Call& call) {
    uint32_t index = hot && bench.uniform() < 0.25 ? 0 : bench.below(keys);
    call = hash_call(bench, 0, index_key(index));
    return true;
  };
  const Key hot_key = index_key(0);
  uint64_t hot_ok[16] = {};
  bench.on_complete = [&](const PendingRef& call) {
    if (call->actual.status == mapmodel::OK && call->call.key == hot_key) hot_ok[call->call.op & 15u]++;
  };
  while (!bench.failed() && bench.completed < warm) bench.step();
  window_start_cycle = bench.cycle;
  start_count = bench.completed;
  while (!bench.failed() && bench.completed - start_count < t.length) bench.step();
  window_end_cycle = bench.cycle;
  bench.drain(20000);
  uint64_t window = window_end_cycle - window_start_cycle;
  double rate = window ? double(bench.completed - start_count) / double(window) : 0.0;
  double target = hot ? 0.5 : 0.9;
  char text[200];
  std::snprintf(text, sizeof text, "RATE %s calls=%" PRIu64 " cycles=%" PRIu64 " rate=%.3f target=%.2f",
                hot ? "hotkey" : "uniform", t.length, window, rate, target);
  std::printf("%s\n", text);
  if (t.target && rate < target) bench.fail(std::string(text) + " below target");
  require_codes(bench, {mapmodel::MAP_HASH});
  for (unsigned op : kAtomicCodes)
    if (hot && !bench.failed() && hot_ok[op] == 0)
      bench.fail(std::string(mapmodel::op_name(op)) + " never returned ok on the hot key");
  bench.on_complete = nullptr;
  return !bench.failed();
}

// MURPHI REPLAY
// COUNTER CORNERS
// The live count words, in the behavioural wrapper or in the block RAM model of the FPGA build. A build that has
// neither cannot run the wrap part and fails it.
template <typename Root>
auto live_counts(Root* root, int) -> decltype(&root->map_engine__DOT__counters__DOT__live_counts__DOT__memory) {
  return &root->map_engine__DOT__counters__DOT__live_counts__DOT__memory;
}
template <typename Root>
auto live_counts(Root* root, long)
    -> decltype(&root->__PVT__map_engine__DOT__counters__DOT__live_counts->__PVT__ebr__DOT__memory) {
  return &root->__PVT__map_engine__DOT__counters__DOT__live_counts->__PVT__ebr__DOT__memory;
}
template <typename Root>
std::nullptr_t live_counts(Root*, ...) {
  return nullptr;
}

bool copy_going_round(Vmap_engine___024root* root) {
  const auto& pending = root->map_engine__DOT__counters__DOT__pending;
  return root->map_engine__DOT__counters__DOT__clearing || pending[0] || pending[1] || pending[2] ||
         root->map_engine__DOT__counters__DOT__s1_copy || root->map_engine__DOT__counters__DOT__s2_copy;
}

// Cycles from raising bus_req to the acknowledge of a counter access.
uint64_t timed_read(Bench& bench, unsigned index, uint32_t& value) {
  uint64_t start = bench.cycle;
  value = bench.bus_read(uint16_t(kRegCount + 4 * index));
  return bench.cycle - 2 - start;
}

// Cases the traffic runs do not reach: accesses inside the clear round, an engine reset and a device reset that
// land inside a copy, a count carried past 2^32 in the SRAM, and an accumulator that wraps between the snapshot
// edge and the flush of its event.
bool test_counter_corners(TestContext& t) {
  Bench& bench = t.bench;
  CounterMonitor& monitor = *t.monitor;
  Vmap_engine___024root* root = bench.top->rootp;
  uint64_t worst_wait = 0, split_wraps = 0, copies = 0;
  auto observe = bench.on_sample;
  bench.on_sample = [&]() {
    observe();
    if (root->map_engine__DOT__counters__DOT__s2_copy && !root->map_engine__DOT__counters__DOT__clearing) {
      copies++;
      split_wraps += root->map_engine__DOT__counters__DOT__s2_live_wrap != root->map_engine__DOT__counters__DOT__s2_snap_wrap;
    }
  };

  // CLEAR ROUND
  // No call has been made since power-up, so the device reset needs no scoreboard flush. Port 2 offers from
  // inside the reset, so PORT_WAITING[2] counts during the clear round and must reach the live SRAM.
  bench.top->cfg_rst_n = 0;
  bench.top->rst_n = 0;
  bench.top->eval();
  bench.queue(2, make_call(mapmodel::LOOKUP, kMapHash, index_key(7)));
  bench.ports[2].offer_probability = 1.0;
  bench.run(3 + bench.below(8));
  bench.top->cfg_rst_n = 1;
  bench.top->rst_n = 1;
  uint64_t release = bench.cycle;
  uint32_t value = 0;
  uint64_t wait = timed_read(bench, kCountPortWaiting + 2, value);
  worst_wait = std::max(worst_wait, wait);
  if (!bench.failed() && (wait < 78 || value != 0))
    bench.fail("read in the clear round acknowledged after " + std::to_string(wait) + " cycles with " +
               std::to_string(value));
  bench.top->cfg_rst_n = 0;
  bench.top->rst_n = 0;
  bench.top->eval();
  bench.run(3 + bench.below(8));
  bench.top->cfg_rst_n = 1;
  bench.top->rst_n = 1;
  release = bench.cycle;
  monitor.snapshot();
  uint64_t snapshot_wait = monitor.snapshot_cycle - release;
  if (!bench.failed() && snapshot_wait < 78)
    bench.fail("SNAPSHOT in the clear round carried out " + std::to_string(snapshot_wait) + " cycles after release");
  monitor.check("SNAPSHOT held over the clear round");
  if (!bench.failed() && monitor.expected(kCountPortWaiting + 2) == 0)
    bench.fail("PORT_WAITING[2] did not count during the clear round");
  std::printf("CORNERS clear round: read waited %" PRIu64 " cycles, SNAPSHOT carried out %" PRIu64
              " cycles after release, PORT_WAITING[2] %u\n", wait, snapshot_wait,
              monitor.expected(kCountPortWaiting + 2));
  bench.wait_ready(mapmodel::BANK_WORDS);
  bench.drain(20000);

  // RESETS INSIDE A COPY
  standard_maps(bench);
  auto crowds = crowded_buckets(bench);
  Tries tries;
  if (!build_tries(bench, tries, 20)) return false;
  bench.set_offer_probability(0.8);
  bench.set_ready_probability(0.7);
  int focus = -1;
  bench.source = counter_source(bench, tries, crowds, focus);
  for (unsigned r = 0; r < 6 && !bench.failed(); r++) {
    bench.run(300 + bench.below(unsigned(t.length / 8)));
    monitor.snapshot();
    bench.run(bench.below(70));
    uint64_t inside = bench.cycle - monitor.snapshot_cycle;
    if (!copy_going_round(root)) bench.fail("the engine reset missed the copy");
    if (!bench.engine_reset(1 + bench.below(20))) break;
    monitor.check("engine reset " + std::to_string(inside) + " cycles into the copy");
  }
  for (unsigned r = 0; r < 2 && !bench.failed(); r++) {
    bench.run(300 + bench.below(unsigned(t.length / 8)));
    monitor.snapshot();
    bench.run(bench.below(70));
    if (!copy_going_round(root)) bench.fail("the device reset missed the copy");
    if (!bench.device_reset(1 + bench.below(20))) break;
    monitor.check("device reset inside the copy");
    bench.drain(60000);
    standard_maps(bench);
    bench.set_ready_probability(0.7);
    bench.source = counter_source(bench, tries, crowds, focus);
    bench.run(300 + bench.below(unsigned(t.length / 8)));
    monitor.snapshot();
    monitor.check("first snapshot after a device reset inside a copy");
  }

  // BACK-TO-BACK WAITS
  for (unsigned r = 0; r < 4 && !bench.failed(); r++) {
    bench.run(100 + bench.below(400));
    monitor.snapshot();
    worst_wait = std::max(worst_wait, timed_read(bench, kCountPortAccepted + bench.below(76), value));
    uint64_t start = bench.cycle;
    monitor.snapshot();
    worst_wait = std::max(worst_wait, bench.cycle - 2 - start);
    monitor.check("after a read and a SNAPSHOT inside a copy");
  }

  // ADDRESS RAISED OR CHANGED
  // A counter read with a new address against an ID read raised in the same phase. Then a read whose address
  // changes in the cycle before the divided edge that would carry it out must return the new index.
  bench.drain(60000);
  monitor.snapshot();
  bench.run(80);
  unsigned first_edge = 0, second_edge = 0, changed = 0;
  for (unsigned r = 0; r < 32 && !bench.failed(); r++) {
    bool phase = r % 2;
    while (bool(bench.top->bus_phase) != phase) bench.step();
    uint64_t start = bench.cycle;
    bench.bus_read(0);
    uint64_t plain = bench.cycle - start;
    while (bool(bench.top->bus_phase) != phase) bench.step();
    unsigned index = 16 + bench.below(76);
    start = bench.cycle;
    uint32_t read = bench.bus_read(uint16_t(kRegCount + 4 * index));
    uint64_t counted = bench.cycle - start;
    if (read != monitor.expected(index)) bench.fail("read of " + counter_name(index) + " with a new address");
    if (counted == plain) first_edge++;
    else if (counted == plain + 2) second_edge++;
    else bench.fail("counter read took " + std::to_string(counted) + " cycles against " + std::to_string(plain));

    unsigned from = 16 + bench.below(76), to = 16 + (from - 16 + 1 + bench.below(75)) % 76;
    bench.top->bus_req = 1;
    bench.top->bus_write = 0;
    bench.top->bus_addr = uint16_t(kRegCount + 4 * from);
    for (unsigned i = 0; i < 8 && !(bench.top->bus_phase && root->map_engine__DOT__counters__DOT__read_index_q == from); i++)
      bench.step();
    if (bench.top->bus_ack || !bench.top->bus_phase) bench.fail("read of " + counter_name(from) + " not held at its edge");
    bench.top->bus_addr = uint16_t(kRegCount + 4 * to);
    for (unsigned i = 0; i < 16 && !bench.top->bus_ack; i++) bench.step();
    read = bench.top->bus_rdata;
    if (!bench.top->bus_ack) bench.fail("changed read not acknowledged");
    bench.top->bus_req = 0;
    bench.run(4);
    if (!bench.failed() && read != monitor.expected(to))
      bench.fail("read changed from " + counter_name(from) + " to " + counter_name(to) + " returned " +
                 std::to_string(read) + ", expected " + std::to_string(monitor.expected(to)));
    changed++;
  }
  std::printf("CORNERS counter reads with a new address at the first divided edge %u, at the second %u, "
              "%u changed before their edge\n", first_edge, second_edge, changed);

  // COUNT WRAP
  // Every event count but one is moved to within 128 of 2^32 by setting its upper bits, away from its flush.
  bench.drain(60000);
  monitor.snapshot();
  monitor.check("before the wrap");
  auto memory = live_counts(root, 0);
  uint64_t offset[kCounters] = {};
  if constexpr (std::is_same_v<decltype(memory), std::nullptr_t>) {
    bench.fail("the live count SRAM cannot be reached in this build");
  } else {
    for (unsigned poked = 0; poked < 75 && !bench.failed();) {
      if (copy_going_round(root)) bench.fail("a copy is going round before the wrap");
      unsigned busy_one = root->map_engine__DOT__counters__DOT__s1_valid ? root->map_engine__DOT__counters__DOT__s1_index : 0;
      unsigned busy_two = root->map_engine__DOT__counters__DOT__s2_valid ? root->map_engine__DOT__counters__DOT__s2_index : 0;
      for (unsigned i = 16; i < 92; i++) {
        if (i == busy_one || i == busy_two || offset[i] || i == 91) continue;
        uint64_t word = (*memory)[i];
        uint64_t upper = word >> 7 & 0x1FFFFFFu;
        offset[i] = (0x1FFFFFFu - upper) << 7;
        (*memory)[i] = (word & 0x7Fu) | uint64_t(0x1FFFFFFu) << 7;
        poked++;
      }
      bench.step();
    }
    bench.source = counter_source(bench, tries, crowds, focus);
    bench.run(t.length / 4);
    monitor.snapshot();
    unsigned wrapped = 0;
    for (unsigned i = 16; i < 92 && !bench.failed(); i++) {
      uint32_t read = bench.bus_read(uint16_t(kRegCount + 4 * i));
      uint32_t expected = uint32_t(monitor.expected(i) + offset[i]);
      if (read != expected)
        bench.fail(counter_name(i) + " past 2^32: expected " + std::to_string(expected) + " read " +
                   std::to_string(read));
      if (offset[i] && read < 0x80000000u) wrapped++;
    }
    if (!bench.failed() && wrapped < 40) bench.fail("only " + std::to_string(wrapped) + " counts wrapped at 2^32");
    std::printf("CORNERS %u counts carried past 2^32\n", wrapped);
  }
  bench.drain(60000);
  if (!bench.failed() && split_wraps == 0)
    bench.fail("no accumulator wrapped between a snapshot edge and its flush in " + std::to_string(copies) + " copies");
  t.note = std::to_string(monitor.snapshots) + " snapshots, " + std::to_string(split_wraps) + " of " +
           std::to_string(copies) + " copied words with the accumulator wrapped after the snapshot edge, worst wait " +
           std::to_string(worst_wait) + " cycles";
  return !bench.failed();
}

// A case of the bank pipeline model, a counterexample or random offers, replayed on bank 0. A port takes at most
// one call every third cycle, so the calls rotate over the packet ports of groups 0 to 2, which reach the bank at
// the same delay. The crossbar's round robin then keeps them in order behind a stalled bank. Cycles are counted
// from the first acceptance at the bank.
struct ReplayRow {
  unsigned offer, accept, execute;
  bool forwarded;
  Call call;
};

bool test_murphi(TestContext& t, const std::string& name) {
  Bench& bench = t.bench;
  standard_maps(bench);
  const std::string path = "tests/cases/" + name + ".txt";
  std::ifstream file(path);
  if (!file) {
    bench.fail("cannot read " + path);
    return false;
  }

  // keys of bank 0, four sharing bucket A, one in bucket B and one in bucket C
  std::map<unsigned, std::vector<uint32_t>> words;
  std::vector<uint32_t> bucket_a;
  for (uint32_t i = 0; i < 100000 && bucket_a.empty(); i++) {
    mapmodel::Route route = bench.model.route(make_call(mapmodel::LOOKUP, kMapHash, index_key(i)));
    if (route.bank != 0) continue;
    auto& group = words[route.word];
    group.push_back(i);
    if (group.size() == 4) bucket_a = group;
  }
  if (bucket_a.empty()) {
    bench.fail("no four keys of bank 0 share a bucket");
    return false;
  }
  unsigned word_a = bench.model.route(make_call(mapmodel::LOOKUP, kMapHash, index_key(bucket_a[0]))).word;
  std::vector<uint32_t> others;
  for (const auto& group : words)
    if (group.first != word_a && others.size() < 2) others.push_back(group.second.front());
  if (others.size() != 2) {
    bench.fail("no three buckets in bank 0");
    return false;
  }
  const Key keys[4] = {index_key(bucket_a[0]), index_key(bucket_a[3]), index_key(others[0]), index_key(others[1])};

  // script
  std::vector<ReplayRow> rows;
  std::string line;
  bool in_replay = false;
  while (std::getline(file, line)) {
    if (line == "replay") {
      in_replay = true;
      continue;
    }
    if (!in_replay || line.find_first_not_of(' ') == std::string::npos || line.find('#') != std::string::npos) continue;
    std::istringstream fields(line);
    std::string op, key, flag;
    ReplayRow row{};
    if (!(fields >> row.offer >> op >> key >> row.accept >> row.execute)) {
      bench.fail("unparsed replay line in " + path + ": " + line);
      return false;
    }
    if (fields >> flag && flag != "f") {
      bench.fail("unparsed replay line in " + path + ": " + line);
      return false;
    }
    row.forwarded = flag == "f";
    int index = key.size() == 2 && key[0] == 'K' && key[1] >= '0' && key[1] <= '3' ? key[1] - '0' : -1;
    // a call on a map without a type is bad and goes to bank 0
    if (op == "bad") {
      row.call = make_call(mapmodel::LOOKUP, kMapNone, keys[0]);
      rows.push_back(row);
      continue;
    }

    // op names of the model: the code and its fixed operands
    static const std::map<std::string, std::array<unsigned, 3>> kReplayOps = {
        {"lookup", {mapmodel::LOOKUP, 0, 0}},        {"fetch_add", {mapmodel::FETCH_ADD, 1, 0}},
        {"cmpxchg_0_2", {mapmodel::CMPXCHG, 2, 0}},  {"cmpxchg_2_1", {mapmodel::CMPXCHG, 1, 2}},
        {"and_1", {mapmodel::AND, 1, 0}},            {"or_2", {mapmodel::OR, 2, 0}},
        {"xor_3", {mapmodel::XOR, 3, 0}},            {"fetch_and_1", {mapmodel::FETCH_AND, 1, 0}},
        {"fetch_or_2", {mapmodel::FETCH_OR, 2, 0}},  {"fetch_xor_3", {mapmodel::FETCH_XOR, 3, 0}},
        {"xchg_2", {mapmodel::EXCHANGE, 2, 0}}};
    auto known = kReplayOps.find(op);
    if (index < 0 || known == kReplayOps.end()) {
      bench.fail("unknown call in " + path + ": " + line);
      return false;
    }
    row.call = make_call(known->second[0], kMapHash, keys[index], known->second[1], known->second[2]);
    rows.push_back(row);
  }
  if (rows.empty()) {
    bench.fail("no replay lines in " + path);
    return false;
  }

  // K0 in way 0, two other keys, K1 in way 3, K2 and K3 in way 0 of their buckets
  for (uint32_t index : {bucket_a[0], bucket_a[1], bucket_a[2], bucket_a[3], others[0], others[1]}) {
    PendingRef insert = bench.call_and_wait(4, make_call(mapmodel::INSERT, kMapHash, index_key(index), 0));
    if (bench.failed()) return false;
    if (insert->actual.status != mapmodel::OK) {
      bench.fail("setup insert returned " + describe(insert->actual));
      return false;
    }
  }
  bench.run(20);

  // offers
  const unsigned replay_ports = 3;
  std::vector<PendingRef> returned[replay_ports];
  bench.on_complete = [&](const PendingRef& call) {
    if (call->port < replay_ports) returned[call->port].push_back(call);
  };
  uint64_t start = bench.cycle;
  size_t next = 0;
  while (!bench.failed() && next < rows.size()) {
    while (next < rows.size() && rows[next].offer <= bench.cycle - start) {
      bench.queue(unsigned(next % replay_ports), rows[next].call);
      next++;
    }
    bench.step();
  }
  if (!bench.drain(5000)) return false;
  bench.on_complete = nullptr;
  size_t returned_count = 0;
  for (const auto& port_calls : returned) returned_count += port_calls.size();
  if (returned_count != rows.size()) {
    bench.fail(std::to_string(returned_count) + " of " + std::to_string(rows.size()) + " replayed calls returned");
    return false;
  }
  std::vector<PendingRef> done;
  for (size_t i = 0; i < rows.size(); i++) done.push_back(returned[i % replay_ports][i / replay_ports]);

  // cycles against the model
  int64_t first = done[0]->accept_cycle;
  unsigned forwarded = 0;
  for (size_t i = 0; i < rows.size() && !bench.failed(); i++) {
    int64_t accept = done[i]->accept_cycle - first;
    int64_t execute = done[i]->commit_cycle - first;
    forwarded += done[i]->forwarded;
    if (accept != rows[i].accept || execute != rows[i].execute || done[i]->forwarded != rows[i].forwarded) {
      char text[200];
      std::snprintf(text, sizeof text, "call %zu (%s): accept %" PRId64 " execute %" PRId64 "%s, the model gives %u %u%s",
                    i, describe(rows[i].call).c_str(), accept, execute, done[i]->forwarded ? " forwarded" : "",
                    rows[i].accept, rows[i].execute, rows[i].forwarded ? " forwarded" : "");
      bench.fail(text);
    }
  }
  t.note = std::to_string(rows.size()) + " calls, " + std::to_string(forwarded) + " forwarded";
  return !bench.failed();
}

// DUMP COMPARISON
int compare_dumps(const char* first, const char* second) {
  std::ifstream a(first), b(second);
  if (!a || !b) {
    std::printf("FAIL compare: cannot read %s or %s\n", first, second);
    return 1;
  }
  std::string line_a, line_b;
  uint64_t lines = 0;
  while (true) {
    bool more_a = bool(std::getline(a, line_a));
    bool more_b = bool(std::getline(b, line_b));
    if (!more_a && !more_b) break;
    if (more_a != more_b || line_a != line_b) {
      std::printf("FAIL compare: outputs differ at line %" PRIu64 "\n  %s\n  %s\n", lines + 1,
                  more_a ? line_a.substr(0, 300).c_str() : "(end)", more_b ? line_b.substr(0, 300).c_str() : "(end)");
      return 1;
    }
    lines++;
  }
  if (lines < 1000) {
    std::printf("FAIL compare: only %" PRIu64 " cycles recorded\n", lines);
    return 1;
  }
  std::printf("PASS compare: %" PRIu64 " cycles identical\n", lines);
  return 0;
}

}

int main(int argc, char** argv) {
  if (argc >= 4 && std::string(argv[1]) == "compare") return compare_dumps(argv[2], argv[3]);
  if (argc < 4) {
    std::fprintf(stderr, "usage: %s TEST SEED LENGTH [--target] [--dump FILE] [--timeout CYCLES] [--offer P] [--plant-count INDEX] [+cycle_start=N] [+verilator+...]\n", argv[0]);
    return 2;
  }
  std::string name = argv[1];
  uint64_t seed = std::strtoull(argv[2], nullptr, 0);
  uint64_t length = std::strtoull(argv[3], nullptr, 0);
  bool target = false;
  std::string dump;
  uint64_t timeout = 6000;
  double offer = 0.02;   // fourteen lookup ports near the walker's 0.25 walks a cycle
  int plant = -1;        // counter whose expectation takes every event twice
  uint64_t cycle_start = 0;   // also read by the counter copy of engine-counter-plants
  for (int i = 4; i < argc; i++) {
    if (std::string(argv[i]) == "--target") target = true;
    if (std::string(argv[i]) == "--dump" && i + 1 < argc) dump = argv[++i];
    if (std::string(argv[i]) == "--timeout" && i + 1 < argc) timeout = std::strtoull(argv[++i], nullptr, 0);
    if (std::string(argv[i]) == "--offer" && i + 1 < argc) offer = std::strtod(argv[++i], nullptr);
    if (std::string(argv[i]) == "--plant-count" && i + 1 < argc) plant = std::atoi(argv[++i]);
    if (std::string(argv[i]).rfind("+cycle_start=", 0) == 0) cycle_start = std::strtoull(argv[i] + 13, nullptr, 0);
  }

  static const std::map<std::string, std::function<bool(TestContext&)>> tests = {
      {"regs", test_regs},
      {"hash_vectors", test_hash_vectors},
      {"uniform", test_uniform},
      {"hotkey", test_hotkey},
      {"array", test_array},
      {"lpm", test_lpm},
      {"badcall", test_badcall},
      {"mixed", test_mixed},
      {"r1_latency", test_latency},
      {"r6_forward", test_forward},
      {"contention_codes", test_contention_codes},
      {"r7_write_lookup", test_write_lookup},
      {"r3_reuse", [](TestContext& t) { return test_reuse(t, true); }},
      {"r3_nofence", [](TestContext& t) { return test_reuse(t, false); }},
      {"bucket_full", test_bucket_full},
      {"descriptor_window", test_descriptor_window},
      {"descriptor_copies", test_descriptor_copies},
      {"reset", test_reset},
      {"rate_uniform", [](TestContext& t) { return test_rate(t, false); }},
      {"rate_hotkey", [](TestContext& t) { return test_rate(t, true); }},
      {"packet_priority", test_packet_priority},
      {"port_wait", test_port_wait},
      {"reader_wait", test_reader_wait},
      {"counter_snapshots", test_counter_snapshots},
      {"counter_reset", test_counter_reset},
      {"counter_device_reset", test_counter_device_reset},
      {"counter_corners", test_counter_corners},
  };
  // Every tests/cases/murphi_NAME.txt with a replay section runs as test murphi_NAME
  std::function<bool(TestContext&)> run;
  auto test = tests.find(name);
  if (test != tests.end())
    run = test->second;
  else if (name.rfind("murphi_", 0) == 0)
    run = [name](TestContext& t) { return test_murphi(t, name); };
  if (!run) {
    std::printf("FAIL %s: no such test\n", name.c_str());
    return 1;
  }

  Bench bench(argc, argv, seed);
  if (!dump.empty()) bench.open_dump(dump);
  bench.timeout = timeout;
  TestContext context{bench, length, target, offer, ""};

  // The monitor must see the device reset, so it starts before power-up.
  std::unique_ptr<CounterMonitor> monitor;
  if (name.rfind("counter_", 0) == 0) {
    monitor = std::make_unique<CounterMonitor>(bench);
    monitor->plant_index = plant;
    monitor->plant_from = 5000;
    monitor->cycle_start = cycle_start;
    context.monitor = monitor.get();
  }
  if (bench.power_up()) run(context);
  if (!bench.failed() && monitor && plant >= 0 && monitor->plant_hits == 0)
    bench.fail("the planted miscount of " + counter_name(unsigned(plant)) + " never acted");
  if (!bench.failed()) {
    for (const auto& port : bench.ports)
      if (!port.outstanding.empty()) bench.fail("calls left outstanding at the end");
  }
  if (bench.failed()) {
    std::printf("FAIL %s: %s\n", name.c_str(), bench.failure().c_str());
    return 1;
  }
  std::printf("PASS %s%s%s (%" PRIu64 " calls, %" PRIu64 " cycles)\n", name.c_str(), context.note.empty() ? "" : ", ",
              context.note.c_str(), bench.completed, bench.cycle);
  return 0;
}
