#include "mapmodel.h"

#include <cinttypes>
#include <cstdio>

using namespace mapmodel;

namespace {

// MAPS
constexpr unsigned MAP_FLOWS = 1;        // hash, 16-byte keys, 256 buckets a bank
constexpr unsigned MAP_COUNTERS = 2;     // array, 64 elements
constexpr unsigned MAP_ROUTES = 3;       // LPM, walker of bank 0
constexpr unsigned MAP_SMALL = 4;        // hash, 4-byte keys, one bucket a bank
constexpr unsigned MAP_TRIE_WORDS = 5;   // array over the trie words
constexpr unsigned MAP_UNUSED = 6;
constexpr unsigned TRIE_BASE = 768;

int failures = 0;

Key key_of(uint32_t index)
{
  Key key{};
  key_from_index(index, key);
  return key;
}

Key array_key(uint32_t index)
{
  Key key{};
  for (unsigned i = 0; i < 4; i++)
    key.bytes[i] = uint8_t(index >> (8 * i));
  return key;
}

Result run(Engine& engine, unsigned op, unsigned map, const Key& key, uint64_t operand, uint64_t compare,
           Result expected)
{
  Call call{uint8_t(op), uint8_t(map), key, operand, compare};
  Route where = engine.route(call);
  Result got = engine.execute(call);
  bool pass = got == expected;
  if (!pass)
    failures++;

  std::printf("%-4s %-10s map %2u bank %u word %4u lane %u  %-11s %#" PRIx64, pass ? "ok" : "BAD", op_name(op), map,
              where.bank, where.word, where.lane, status_name(got.status), got.value);
  if (!pass)
    std::printf("  expected %s %#" PRIx64, status_name(expected.status), expected.value);
  std::printf("\n");
  return got;
}

void expect(bool condition, const char* what)
{
  std::printf("%-4s %s\n", condition ? "ok" : "BAD", what);
  if (!condition)
    failures++;
}

}

int main()
{
  Engine engine;
  engine.set_descriptor(MAP_FLOWS, make_descriptor(MAP_HASH, 15, 8, 0));
  engine.set_descriptor(MAP_COUNTERS, make_descriptor(MAP_ARRAY, 0, 2, 512));
  engine.set_descriptor(MAP_ROUTES, make_descriptor(MAP_LPM, 0, 0, TRIE_BASE));
  engine.set_descriptor(MAP_SMALL, make_descriptor(MAP_HASH, 3, 0, 256));
  engine.set_descriptor(MAP_TRIE_WORDS, make_descriptor(MAP_ARRAY, 0, 8, TRIE_BASE));

  // HASH MAP
  Key flow = key_of(1);
  Key other = key_of(2);
  run(engine, INSERT, MAP_FLOWS, flow, 100, 0, {OK, 0});
  run(engine, INSERT, MAP_FLOWS, flow, 200, 0, {EXISTS, 100});
  run(engine, LOOKUP, MAP_FLOWS, flow, 0, 0, {OK, 100});
  run(engine, UPDATE, MAP_FLOWS, flow, 150, 0, {OK, 100});
  run(engine, REPLACE, MAP_FLOWS, flow, 160, 0, {OK, 150});
  run(engine, FETCH_ADD, MAP_FLOWS, flow, ~uint64_t(0), 0, {OK, 160});
  run(engine, CMPXCHG, MAP_FLOWS, flow, 7, 159, {OK, 159});
  run(engine, CMPXCHG, MAP_FLOWS, flow, 9, 159, {CMP_FAILED, 7});
  run(engine, DELETE, MAP_FLOWS, flow, 0, 0, {OK, 7});
  run(engine, LOOKUP, MAP_FLOWS, flow, 0, 0, {NOT_FOUND, 0});
  run(engine, DELETE, MAP_FLOWS, flow, 0, 0, {NOT_FOUND, 0});
  run(engine, FETCH_ADD, MAP_FLOWS, flow, 1, 0, {NOT_FOUND, 0});
  run(engine, CMPXCHG, MAP_FLOWS, flow, 1, 0, {NOT_FOUND, 0});
  run(engine, REPLACE, MAP_FLOWS, other, 5, 0, {NOT_FOUND, 0});
  run(engine, UPDATE, MAP_FLOWS, other, 42, 0, {OK, 0});

  Route where = engine.route({LOOKUP, MAP_FLOWS, flow, 0, 0});
  const Word& deleted = engine.word(where.bank, where.word);
  expect(get_bits(deleted, WORD_VALID_BIT, 1) == 0 && get_bits(deleted, WORD_VALUE_LSB, 64) == 7 &&
             get_bits(deleted, WORD_MAP_LSB, 4) == MAP_FLOWS,
         "delete cleared only the valid bit");

  // BUCKET FULL
  // Size 0 gives one bucket a bank, so five keys of one bank share a bucket.
  std::vector<Key> crowd;
  for (uint32_t index = 0; crowd.size() < 5; index++) {
    Key key = key_mask(key_of(index), 3);
    if (engine.route({INSERT, MAP_SMALL, key, 0, 0}).bank == 5)
      crowd.push_back(key);
  }
  for (unsigned i = 0; i < 4; i++)
    run(engine, INSERT, MAP_SMALL, crowd[i], i, 0, {OK, 0});
  run(engine, INSERT, MAP_SMALL, crowd[4], 4, 0, {BUCKET_FULL, 0});
  run(engine, UPDATE, MAP_SMALL, crowd[4], 4, 0, {BUCKET_FULL, 0});
  run(engine, DELETE, MAP_SMALL, crowd[1], 0, 0, {OK, 1});
  run(engine, INSERT, MAP_SMALL, crowd[4], 4, 0, {OK, 0});
  expect(engine.route({LOOKUP, MAP_SMALL, crowd[4], 0, 0}).word == 256 &&
             get_bits(engine.word(5, 257), WORD_VALUE_LSB, 64) == 4,
         "insert took the lowest free way");

  // ARRAY MAP
  Key element = array_key(9);
  run(engine, LOOKUP, MAP_COUNTERS, element, 0, 0, {OK, 0});
  run(engine, UPDATE, MAP_COUNTERS, element, 11, 0, {OK, 0});
  run(engine, FETCH_ADD, MAP_COUNTERS, element, 1, 0, {OK, 11});
  run(engine, INSERT, MAP_COUNTERS, element, 3, 0, {EXISTS, 12});
  run(engine, CMPXCHG, MAP_COUNTERS, element, 20, 12, {OK, 12});
  run(engine, CMPXCHG, MAP_COUNTERS, element, 30, 12, {CMP_FAILED, 20});
  run(engine, REPLACE, MAP_COUNTERS, element, 21, 0, {OK, 20});
  run(engine, DELETE, MAP_COUNTERS, element, 0, 0, {BAD_CALL, 0});
  run(engine, LOOKUP, MAP_COUNTERS, array_key(1), 0, 0, {OK, 0});
  run(engine, LOOKUP, MAP_COUNTERS, array_key(63), 0, 0, {OK, 0});
  run(engine, LOOKUP, MAP_COUNTERS, array_key(64), 0, 0, {BAD_CALL, 0});
  expect(get_bits(engine.word(1, 512), WORD_LANE1_LSB, 64) == 21 && get_bits(engine.word(1, 512), 0, 64) == 0,
         "element 9 sits in bank 1 word 512 lane 1");

  // LPM TRIE
  TrieBuilder trie(TRIE_BASE, 8);
  trie.add(0x0A000000, 8, 1);
  trie.add(0x0A010000, 16, 2);
  trie.add(0x0A010200, 24, 3);
  trie.add(0x0A010203, 32, 4);
  trie.add(0xC0A80000, 13, 5);
  auto writes = trie.build();
  bool written = true;
  for (const auto& write : writes) {
    uint32_t index = ((write.word - TRIE_BASE) * 2 + write.lane) * 8;
    Call call{UPDATE, MAP_TRIE_WORDS, array_key(index), write.value, 0};
    written = written && engine.route(call).word == write.word && engine.execute(call).status == OK;
  }
  std::printf("     trie of %u nodes written in %zu lane writes\n", trie.nodes_in_use(), writes.size());
  expect(written && trie.nodes_in_use() == 5, "trie words written through the array map");

  const uint32_t addresses[] = {0x0A010203, 0x0A010204, 0x0A0102FF, 0x0A010300, 0x0A020000,
                                0x0AFFFFFF, 0x0B000000, 0xC0AF0001, 0xC0B00001};
  for (uint32_t address : addresses) {
    uint16_t route = trie.reference_lookup(address);
    run(engine, LPM_LOOKUP, MAP_ROUTES, lpm_key(address), 0, 0, route ? Result{OK, route} : Result{NOT_FOUND, 0});
  }
  run(engine, FENCE, MAP_ROUTES, Key{}, 0, 0, {OK, 0});

  trie.remove(0x0A010203, 32);
  trie.remove(0x0A010200, 24);
  auto unlink = trie.build();
  expect(unlink.size() == 1 && trie.nodes_in_use() == 3, "removing the /24 and /32 rewrites one lane");

  // BAD CALLS
  for (unsigned op = AND; op <= EXCHANGE; op++)
    run(engine, op, MAP_FLOWS, other, 1, 0, {BAD_CALL, 0});
  run(engine, LPM_LOOKUP, MAP_FLOWS, other, 0, 0, {BAD_CALL, 0});
  run(engine, FENCE, MAP_COUNTERS, element, 0, 0, {BAD_CALL, 0});
  run(engine, LOOKUP, MAP_ROUTES, lpm_key(0x0A010203), 0, 0, {BAD_CALL, 0});
  run(engine, LOOKUP, MAP_UNUSED, other, 0, 0, {BAD_CALL, 0});

  // ENGINE RESET
  engine.reset();
  run(engine, LOOKUP, MAP_FLOWS, other, 0, 0, {NOT_FOUND, 0});
  run(engine, LOOKUP, MAP_COUNTERS, element, 0, 0, {OK, 0});

  if (failures) {
    std::printf("FAIL model_smoke: %d checks\n", failures);
    return 1;
  }
  std::printf("PASS model_smoke\n");
  return 0;
}
