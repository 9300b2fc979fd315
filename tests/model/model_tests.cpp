#include "mapmodel.h"
#include "sequencer_model.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <map>
#include <random>
#include <set>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

using namespace mapmodel;

// CHECK COUNTING
static int failed_checks;
static std::string first_failure;

static void note_failure(int line, const char* format, ...) {
  if (failed_checks++ > 0)
    return;
  char text[400];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  first_failure = "line " + std::to_string(line) + ": " + text;
}

#define EXPECT(cond, ...)                                   \
  do {                                                      \
    if (!(cond))                                            \
      note_failure(__LINE__, __VA_ARGS__);                  \
  } while (0)

#define EXPECT_RESULT(result, want_status, want_value, what)                                        \
  do {                                                                                             \
    Result got_ = (result);                                                                        \
    uint64_t want_value_ = (want_value);                                                           \
    EXPECT(got_.status == (want_status) && got_.value == want_value_,                              \
           "%s gave status %u value 0x%llx, expected status %u value 0x%llx", (what),              \
           unsigned(got_.status), (unsigned long long)got_.value, unsigned(want_status),           \
           (unsigned long long)want_value_);                                                       \
  } while (0)

using ull = unsigned long long;

// KEYS AND HASH
static Key key_of_words(uint32_t k0, uint32_t k1, uint32_t k2, uint32_t k3) {
  Key key{};
  uint32_t words[4] = {k0, k1, k2, k3};
  for (int i = 0; i < 16; i++)
    key.bytes[i] = uint8_t(words[i / 4] >> (8 * (i % 4)));
  return key;
}

static uint32_t key_word(const Key& key, int n) {
  return uint32_t(key.bytes[4 * n]) | uint32_t(key.bytes[4 * n + 1]) << 8 | uint32_t(key.bytes[4 * n + 2]) << 16 |
         uint32_t(key.bytes[4 * n + 3]) << 24;
}

static uint64_t key_half(const Key& key, int n) {
  return uint64_t(key_word(key, 2 * n)) | uint64_t(key_word(key, 2 * n + 1)) << 32;
}

static Key random_key(std::mt19937_64& rng) {
  Key key{};
  for (auto& b : key.bytes)
    b = uint8_t(rng());
  return key;
}

static Key masked(const Key& key, unsigned length_minus_one) {
  Key out{};
  for (unsigned i = 0; i <= length_minus_one && i < 16; i++)
    out.bytes[i] = key.bytes[i];
  return out;
}

// Bytes past the key length get fresh noise, which must never change a result.
static Key with_noise(const Key& key, unsigned length_minus_one, std::mt19937_64& rng) {
  Key out = key;
  for (unsigned i = length_minus_one + 1; i < 16; i++)
    out.bytes[i] = uint8_t(rng());
  return out;
}

static uint32_t rotate_left(uint32_t x, int n) { return (x << n) | (x >> (32 - n)); }

static uint32_t spec_hash(const Key& key, unsigned map) {
  uint32_t k0 = key_word(key, 0), k1 = key_word(key, 1), k2 = key_word(key, 2), k3 = key_word(key, 3);
  uint32_t a = k0 ^ rotate_left(k1, 8) ^ rotate_left(k2, 16) ^ rotate_left(k3, 24);
  uint32_t b = k1 ^ k3 ^ 0x9E3779B9u;
  uint32_t c = a + rotate_left(b, 5) + map;
  uint32_t d = c ^ (c >> 15);
  uint32_t e = d + (d << 7);
  return e ^ (e >> 13);
}

static void spec_sequencer_key(uint32_t index, uint32_t words[4]) {
  static const uint32_t constants[4] = {0x243F6A88u, 0x85A308D3u, 0x13198A2Eu, 0x03707344u};
  for (int j = 0; j < 4; j++) {
    uint32_t u = index + constants[j];
    uint32_t v = u ^ (u >> 13);
    uint32_t w = v + (v << 8);
    words[j] = w ^ (w >> 11);
  }
}

// WORD FIELDS
static uint64_t field(const Word& w, unsigned lsb, unsigned width) {
  uint64_t value = 0;
  for (unsigned i = 0; i < width; i++)
    value |= ((w.part[(lsb + i) / 64] >> ((lsb + i) % 64)) & 1) << i;
  return value;
}

static void put_field(Word& w, unsigned lsb, unsigned width, uint64_t value) {
  for (unsigned i = 0; i < width; i++) {
    uint64_t bit = uint64_t(1) << ((lsb + i) % 64);
    uint64_t& part = w.part[(lsb + i) / 64];
    part = ((value >> i) & 1) ? (part | bit) : (part & ~bit);
  }
}

static bool same_word(const Word& a, const Word& b) {
  for (int i = 0; i < 4; i++)
    if (a.part[i] != b.part[i])
      return false;
  return true;
}

static Word noise_word(std::mt19937_64& rng) {
  Word w{};
  for (auto& part : w.part)
    part = rng();
  w.part[3] &= (uint64_t(1) << 24) - 1;
  return w;
}

static void put_hash_entry(Word& w, bool valid, unsigned map, const Key& key, uint64_t value) {
  put_field(w, 0, 64, value);
  put_field(w, 64, 1, valid);
  put_field(w, 65, 4, map);
  put_field(w, 72, 64, key_half(key, 0));
  put_field(w, 136, 64, key_half(key, 1));
}

// ENGINE HELPERS
static uint32_t descriptor_of(unsigned type, unsigned key_length_minus_one, unsigned size, unsigned base) {
  return type | key_length_minus_one << 4 | size << 8 | base << 16;
}

static Call make_call(unsigned op, unsigned map, const Key& key, uint64_t operand = 0, uint64_t compare = 0) {
  Call call{};
  call.op = uint8_t(op);
  call.map = uint8_t(map);
  call.key = key;
  call.operand = operand;
  call.compare = compare;
  return call;
}

static Key index_key(uint32_t index, uint32_t upper = 0) { return key_of_words(index, upper, upper, upper); }

static Key address_key(uint32_t address) {
  return key_of_words(((address >> 24) & 0xFF) | ((address >> 16) & 0xFF) << 8 | ((address >> 8) & 0xFF) << 16 |
                          (address & 0xFF) << 24,
                      0, 0, 0);
}

static std::vector<Word> snapshot(const Engine& engine) {
  std::vector<Word> words;
  words.reserve(NUM_BANKS * BANK_WORDS);
  for (unsigned b = 0; b < NUM_BANKS; b++)
    for (unsigned a = 0; a < BANK_WORDS; a++)
      words.push_back(engine.word(b, a));
  return words;
}

static std::vector<std::pair<unsigned, unsigned>> changed_words(const std::vector<Word>& before,
                                                                const std::vector<Word>& after) {
  std::vector<std::pair<unsigned, unsigned>> changed;
  for (unsigned i = 0; i < before.size(); i++)
    if (!same_word(before[i], after[i]))
      changed.push_back({i / BANK_WORDS, i % BANK_WORDS});
  return changed;
}

struct HashPlace {
  unsigned bank;
  unsigned first_word;
  unsigned bucket;
  uint16_t digest;
};

static HashPlace hash_place(const Key& key, unsigned map, uint32_t descriptor) {
  unsigned length = (descriptor >> 4) & 15;
  unsigned size = (descriptor >> 8) & 15;
  if (size > 8)
    size = 8;
  unsigned base = ((descriptor >> 16) & 1023) & ~3u;
  uint32_t h = spec_hash(masked(key, length), map);
  unsigned bucket = (h >> 3) & ((1u << size) - 1);
  return {h & 7, (base + 4 * bucket) % BANK_WORDS, bucket, uint16_t(h >> 16)};
}

// Five keys of one bucket are found by search with the test's own hash.
static std::vector<Key> keys_of_one_bucket(unsigned map, uint32_t descriptor, unsigned count, uint32_t seed) {
  std::mt19937_64 rng(seed);
  Key first = random_key(rng);
  HashPlace target = hash_place(first, map, descriptor);
  std::vector<Key> keys{first};
  while (keys.size() < count) {
    Key key = random_key(rng);
    HashPlace place = hash_place(key, map, descriptor);
    if (place.bank == target.bank && place.first_word == target.first_word)
      keys.push_back(key);
  }
  return keys;
}

// SPECIFICATION REFERENCE
// A second, minimal reading of the operation table, used for random calls.
struct SpecEngine {
  std::vector<Word> words = std::vector<Word>(NUM_BANKS * BANK_WORDS);
  uint32_t descriptors[NUM_MAPS] = {};

  Word& at(unsigned bank, unsigned address) { return words[bank * BANK_WORDS + address % BANK_WORDS]; }

  Result execute(const Call& call) {
    unsigned op = call.op & 15, map = call.map & 15;
    uint32_t descriptor = descriptors[map];
    switch (descriptor & 3) {
      case MAP_HASH: return hash(op, map, descriptor, call);
      case MAP_ARRAY: return array(op, descriptor, call);
      case MAP_LPM: return (op == FENCE) ? Result{OK, 0} : walk(op, descriptor, call);
      default: return {BAD_CALL, 0};
    }
  }

  // New value and returned value of an atomic code on a present value
  static bool atomic(unsigned op, uint64_t old, uint64_t operand, uint64_t& value, uint64_t& returned) {
    returned = old;
    switch (op) {
      case FETCH_ADD: value = old + operand; return true;
      case AND: value = old & operand; returned = 0; return true;
      case OR: value = old | operand; returned = 0; return true;
      case XOR: value = old ^ operand; returned = 0; return true;
      case FETCH_AND: value = old & operand; return true;
      case FETCH_OR: value = old | operand; return true;
      case FETCH_XOR: value = old ^ operand; return true;
      case EXCHANGE: value = operand; return true;
      default: return false;
    }
  }

  Result hash(unsigned op, unsigned map, uint32_t descriptor, const Call& call) {
    if (op == LPM_LOOKUP || op == FENCE)
      return {BAD_CALL, 0};
    Key key = masked(call.key, (descriptor >> 4) & 15);
    HashPlace place = hash_place(call.key, map, descriptor);
    int found = -1, free_way = -1;
    for (int way = 0; way < 4; way++) {
      const Word& w = at(place.bank, place.first_word + way);
      bool valid = field(w, 64, 1);
      if (valid && field(w, 65, 4) == map && field(w, 72, 64) == key_half(key, 0) &&
          field(w, 136, 64) == key_half(key, 1) && found < 0)
        found = way;
      if (!valid && free_way < 0)
        free_way = way;
    }

    if (found < 0) {
      if ((op != UPDATE && op != INSERT))
        return {NOT_FOUND, 0};
      if (free_way < 0)
        return {BUCKET_FULL, 0};
      put_hash_entry(at(place.bank, place.first_word + free_way), true, map, key, call.operand);
      return {OK, 0};
    }

    Word& w = at(place.bank, place.first_word + found);
    uint64_t old = field(w, 0, 64), value = old, returned = old;
    switch (op) {
      case LOOKUP: return {OK, old};
      case INSERT: return {EXISTS, old};
      case DELETE: put_field(w, 64, 1, 0); return {OK, old};
      case UPDATE:
      case REPLACE: put_field(w, 0, 64, call.operand); return {OK, old};
      case CMPXCHG:
        if (old != call.compare)
          return {CMP_FAILED, old};
        put_field(w, 0, 64, call.operand);
        return {OK, old};
      default:
        atomic(op, old, call.operand, value, returned);
        put_field(w, 0, 64, value);
        return {OK, returned};
    }
  }

  Result array(unsigned op, uint32_t descriptor, const Call& call) {
    unsigned size = (descriptor >> 8) & 15;
    if (size > 10)
      size = 10;
    uint32_t index = key_word(call.key, 0);
    if (op == LPM_LOOKUP || op == FENCE || op == DELETE || index >= (1u << (size + 4)))
      return {BAD_CALL, 0};
    Word& w = at(index & 7, ((descriptor >> 16) & 1023) + (index >> 4));
    unsigned lsb = (index & 8) ? 72 : 0;
    uint64_t old = field(w, lsb, 64), value = old, returned = old;
    switch (op) {
      case LOOKUP: return {OK, old};
      case INSERT: return {EXISTS, old};
      case UPDATE:
      case REPLACE: put_field(w, lsb, 64, call.operand); return {OK, old};
      case CMPXCHG:
        if (old != call.compare)
          return {CMP_FAILED, old};
        put_field(w, lsb, 64, call.operand);
        return {OK, old};
      default:
        atomic(op, old, call.operand, value, returned);
        put_field(w, lsb, 64, value);
        return {OK, returned};
    }
  }

  Result walk(unsigned op, uint32_t descriptor, const Call& call) {
    if (op != LPM_LOOKUP)
      return {BAD_CALL, 0};
    unsigned bank = ((descriptor >> 8) & 1) ? 4 : 0;
    unsigned base = ((descriptor >> 16) & 1023) & ~31u;
    unsigned node = 0;
    for (int level = 0; level < 4; level++) {
      unsigned octet = call.key.bytes[level];
      const Word& w = at(bank, base + 32 * node + (octet >> 3));
      uint64_t entry = field(w, ((octet & 4) ? 72 : 0) + 16 * (octet & 3), 16);
      if (!(entry & 0x8000)) {
        if (entry == 0)
          return {NOT_FOUND, 0};
        return {OK, entry};
      }
      node = entry & 31;
    }
    return {NOT_FOUND, 0};
  }
};

// HASH AND KEY FUNCTIONS
static void test_hash_vectors() {
  // Hand-checked values of the formula
  struct Vector { Key key; unsigned map; uint32_t hash; };
  Key counting{};
  for (int i = 0; i < 16; i++)
    counting.bytes[i] = uint8_t(i);
  Key ones{};
  std::memset(ones.bytes, 0xFF, 16);
  const Vector vectors[] = {
      {Key{}, 0, 0x3E4DC30Cu},
      {Key{}, 1, 0x3E4DDD8Bu},
      {Key{}, 15, 0x3E4DFAFCu},
      {counting, 0, 0xBFC94E8Bu},
      {counting, 1, 0xBFC94F0Au},
      {counting, 15, 0xBFC97679u},
      {masked(counting, 3), 0, 0xC2408665u},
      {masked(counting, 3), 15, 0xC2406993u},
      {ones, 0, 0x3E4DC30Cu},
      {masked(ones, 3), 0, 0x3E4DC28Du},
      {masked(ones, 3), 15, 0x3E4DF87Fu},
      {key_of_words(0x0302010Au, 0, 0, 0), 1, 0xC2408BE8u},
  };
  for (const auto& v : vectors) {
    EXPECT(spec_hash(v.key, v.map) == v.hash, "own hash 0x%08x against hand value 0x%08x", spec_hash(v.key, v.map),
           v.hash);
    EXPECT(key_hash(v.key, v.map) == v.hash, "key_hash 0x%08x, expected 0x%08x (map %u)", key_hash(v.key, v.map),
           v.hash, v.map);
  }

  std::mt19937_64 rng(11);
  for (int n = 0; n < 20000; n++) {
    Key key = random_key(rng);
    unsigned map = rng() % 16;
    EXPECT(key_hash(key, map) == spec_hash(key, map), "key_hash 0x%08x, formula 0x%08x", key_hash(key, map),
           spec_hash(key, map));
  }
}

static void test_key_mask() {
  std::mt19937_64 rng(12);
  for (unsigned length = 0; length < 16; length++)
    for (int n = 0; n < 50; n++) {
      Key key = random_key(rng);
      Key got = key_mask(key, length);
      for (unsigned i = 0; i < 16; i++)
        EXPECT(got.bytes[i] == (i <= length ? key.bytes[i] : 0), "length field %u byte %u is 0x%02x", length, i,
               got.bytes[i]);
    }
}

static void test_sequencer_key() {
  // Table of the first two indexes
  const uint32_t table[2][4] = {{0x6285EF44u, 0x2CC96955u, 0x2C2E719Cu, 0x73D754E2u},
                                {0x6285EC45u, 0x2CC96852u, 0x2C2E709Du, 0x73D755E3u}};
  for (uint32_t index = 0; index < 2; index++) {
    Key key{};
    key_from_index(index, key);
    for (int j = 0; j < 4; j++)
      EXPECT(key_word(key, j) == table[index][j], "index %u k%d 0x%08x, table 0x%08x", index, j, key_word(key, j),
             table[index][j]);
  }

  std::mt19937_64 rng(13);
  for (int n = 0; n < 20000; n++) {
    uint32_t index = (n < 16) ? uint32_t(0xFFFFFFF8u + n) : uint32_t(rng());
    uint32_t words[4];
    spec_sequencer_key(index, words);
    Key key{};
    std::memset(key.bytes, 0xA5, 16);
    key_from_index(index, key);
    EXPECT(key == key_of_words(words[0], words[1], words[2], words[3]), "index 0x%08x k0 0x%08x, formula 0x%08x",
           index, key_word(key, 0), words[0]);
  }
}

// Offers from the rate credit against the closed forms of the rate rules:
// each offer within the excess hold-offs before it of ceil(256 n / r), every
// window of issues within the upper bound and every window of offers within
// both bounds, for every RATE and several hold-off patterns.
static void test_sequencer_rate_rules() {
  std::mt19937_64 rng(16);
  const size_t calls = 120;
  unsigned windows = 0;
  for (uint32_t rate = 0; rate <= 300; rate++) {
    const uint64_t r = std::min<uint32_t>(rate, 64), limit = std::min<uint32_t>(rate, 256);
    const uint64_t free = sequencer_free_holdoffs(rate);
    for (int pattern = 0; pattern < 8; pattern++) {
      std::vector<uint64_t> holds(calls, 0);
      for (uint64_t& h : holds) {
        switch (pattern) {
        case 1: h = 1; break;
        case 2: h = std::min<uint64_t>(free, 40); break;
        case 3: h = std::min<uint64_t>(free, 40) + 1; break;
        case 4: h = rng() % 4; break;
        case 5: h = rng() % 8 == 0 ? 10 + rng() % 300 : 0; break;
        case 6: h = rng() % (std::min<uint64_t>(free, 40) + 1); break;
        case 7: while (rng() % 4 == 0) h++; break;
        default: break;
        }
      }
      std::vector<uint64_t> offers = sequencer_offer_offsets(rate, holds);
      if (rate == 0) {
        EXPECT(offers[0] == 0 && offers[1] == UINT64_MAX && offers.back() == UINT64_MAX, "rate 0 offers a second call");
        continue;
      }

      // offers against the closed form
      std::vector<uint64_t> excess(calls + 1, 0);   // excess hold-offs of the calls before n
      for (size_t n = 0; n < calls; n++)
        excess[n + 1] = excess[n] + (holds[n] > free ? holds[n] - free : 0);
      unsigned off = 0;
      for (size_t n = 0; n < calls; n++) {
        uint64_t base = sequencer_call_offset(rate, n);
        if (offers[n] < base || offers[n] > base + excess[n] || (excess[n] == 0 && offers[n] != base))
          off++;
      }
      EXPECT(off == 0, "rate %u pattern %d: %u offers outside the closed form", rate, pattern, off);

      // calls and offers a cycle
      std::vector<uint64_t> issues(calls);
      for (size_t n = 0; n < calls; n++)
        issues[n] = offers[n] + holds[n];
      const uint64_t span = issues.back() + 1;
      std::vector<uint64_t> issued(span + 1, 0), offered(span + 1, 0);
      for (size_t n = 0; n < calls; n++) {
        issued[issues[n] + 1]++;
        offered[offers[n] + 1]++;
      }
      for (uint64_t c = 1; c <= span; c++) {
        issued[c] += issued[c - 1];
        offered[c] += offered[c - 1];
      }

      unsigned over = 0, under = 0;
      for (uint64_t width : {7, 100, 256}) {
        for (uint64_t a = 0; a + width <= span; a++) {
          uint64_t b = a + width;   // one past the window
          uint64_t count = issued[b] - issued[a];
          if (count > 0) {
            size_t first = issued[a];
            uint64_t h = holds[first];
            uint64_t bound = std::min((width + h) * limit + 255, 256 + (width - 1) * limit + 255) / 256;
            if (count > bound)
              over++;
          }
          uint64_t offer_count = offered[b] - offered[a];
          if (offer_count > (width * limit + 255) / 256)
            over++;
          if (b - 1 <= offers.back()) {
            // calls from the last one offered before the window to the last one offered in it
            size_t from = offered[a] > 0 ? offered[a] - 1 : 0, to = offered[b];
            uint64_t x = excess[to] - excess[from];
            uint64_t low = width > x ? (width - x) * r / 256 : 0;
            if (offer_count < low || (x == 0 && offer_count > (width * r + 255) / 256))
              under++;
          }
          windows++;
        }
      }
      EXPECT(over == 0 && under == 0, "rate %u pattern %d: %u windows above a bound, %u below", rate, pattern, over,
             under);
    }
  }
  std::printf("     rate rules: 301 settings, 8 hold-off patterns, %u windows\n", windows);
}

static void test_lpm_key() {
  Key key = lpm_key(0x0A010203u);
  const uint8_t expected[16] = {10, 1, 2, 3};
  for (int i = 0; i < 16; i++)
    EXPECT(key.bytes[i] == expected[i], "10.1.2.3 byte %d is %u", i, key.bytes[i]);

  std::mt19937_64 rng(14);
  for (int n = 0; n < 1000; n++) {
    uint32_t address = uint32_t(rng());
    EXPECT(lpm_key(address) == address_key(address), "address 0x%08x", address);
    Key index = random_key(rng);
    EXPECT(index_key_word(index) == key_word(index, 0), "index_key_word 0x%08x", index_key_word(index));
  }
}

static void test_word_bits() {
  std::mt19937_64 rng(15);
  for (int n = 0; n < 5000; n++) {
    unsigned width = 1 + rng() % 64;
    unsigned lsb = rng() % (WORD_BITS - width + 1);
    uint64_t value = rng();
    if (width < 64)
      value &= (uint64_t(1) << width) - 1;
    Word start = noise_word(rng);
    Word got = start, expected = start;
    set_bits(got, lsb, width, value);
    put_field(expected, lsb, width, value);
    EXPECT(same_word(got, expected), "set_bits lsb %u width %u", lsb, width);
    EXPECT(get_bits(start, lsb, width) == field(start, lsb, width), "get_bits lsb %u width %u gave 0x%llx", lsb, width,
           (ull)get_bits(start, lsb, width));
  }
}

static void test_descriptors() {
  EXPECT(make_descriptor(MAP_HASH, 15, 8, 1020) == 0x03FC08F1u, "hash descriptor 0x%08x",
         make_descriptor(MAP_HASH, 15, 8, 1020));
  EXPECT(make_descriptor(MAP_LPM, 0, 1, 512) == 0x02000103u, "LPM descriptor 0x%08x",
         make_descriptor(MAP_LPM, 0, 1, 512));
  EXPECT(make_descriptor(MAP_ARRAY, 3, 10, 256) == 0x01000A32u, "array descriptor 0x%08x",
         make_descriptor(MAP_ARRAY, 3, 10, 256));

  Engine engine;
  for (unsigned map = 0; map < NUM_MAPS; map++)
    EXPECT(engine.descriptor(map) == 0, "map %u starts with descriptor 0x%08x", map, engine.descriptor(map));
  for (unsigned map = 0; map < NUM_MAPS; map++)
    engine.set_descriptor(map, descriptor_of(map & 3, 15 - map, map, 64 * map + 3));
  for (unsigned map = 0; map < NUM_MAPS; map++)
    EXPECT(engine.descriptor(map) == descriptor_of(map & 3, 15 - map, map, 64 * map + 3), "map %u reads 0x%08x", map,
           engine.descriptor(map));
}

// HASH MAPS
static void test_hash_route() {
  Engine engine;
  std::mt19937_64 rng(21);
  for (int n = 0; n < 4000; n++) {
    unsigned map = rng() % 16;
    uint32_t descriptor = descriptor_of(MAP_HASH, rng() % 16, rng() % 16, rng() % 1024);
    engine.set_descriptor(map, descriptor);
    unsigned length = (descriptor >> 4) & 15;
    Key key = random_key(rng);
    HashPlace place = hash_place(key, map, descriptor);
    for (int copy = 0; copy < 2; copy++) {
      Route route = engine.route(make_call(rng() % 7, map, copy ? with_noise(key, length, rng) : key));
      EXPECT(!route.bad, "good hash call routed as bad");
      EXPECT(route.bank == place.bank && route.word == place.first_word && route.bucket == place.first_word >> 2 &&
                 route.digest == place.digest,
             "descriptor 0x%08x routed to bank %u word %u bucket %u digest 0x%04x, expected %u %u %u 0x%04x",
             descriptor, route.bank, route.word, route.bucket, route.digest, place.bank, place.first_word,
             place.first_word >> 2, place.digest);
    }
  }
}

static void test_hash_size_clamp() {
  Engine engine;
  std::mt19937_64 rng(22);
  for (unsigned size = 8; size < 16; size++) {
    engine.set_descriptor(3, descriptor_of(MAP_HASH, 15, size, 0));
    for (int n = 0; n < 200; n++) {
      Key key = random_key(rng);
      uint32_t h = spec_hash(key, 3);
      Route route = engine.route(make_call(LOOKUP, 3, key));
      EXPECT(route.word == 4 * ((h >> 3) & 255), "size field %u gave word %u, expected %u", size, route.word,
             4 * ((h >> 3) & 255));
    }
  }
}

static void test_hash_address_wrap() {
  Engine engine;
  uint32_t descriptor = descriptor_of(MAP_HASH, 15, 2, 1023);   // base taken as 1020
  engine.set_descriptor(9, descriptor);
  std::mt19937_64 rng(23);
  std::set<unsigned> words_seen;
  for (int n = 0; n < 200; n++) {
    Key key = random_key(rng);
    unsigned bucket = (spec_hash(key, 9) >> 3) & 3;
    unsigned bank = spec_hash(key, 9) & 7;
    unsigned first = (1020 + 4 * bucket) % 1024;
    Route route = engine.route(make_call(LOOKUP, 9, key));
    EXPECT(route.word == first, "bucket %u at word %u, expected %u", bucket, route.word, first);

    auto before = snapshot(engine);
    Result result = engine.execute(make_call(UPDATE, 9, key, 0x1000 + n));
    if (result.status != OK)
      continue;
    auto changed = changed_words(before, snapshot(engine));
    EXPECT(changed.size() == 1 && changed[0].first == bank && changed[0].second / 4 == first / 4,
           "insert of bucket %u changed %zu words, first at bank %u word %u", bucket, changed.size(),
           changed.empty() ? 0 : changed[0].first, changed.empty() ? 0 : changed[0].second);
    words_seen.insert(first);
  }
  EXPECT(words_seen.count(0) && words_seen.count(1020), "wrapped buckets were not both used");
}

static void test_hash_operations() {
  Engine engine;
  const unsigned map = 5;
  uint32_t descriptor = descriptor_of(MAP_HASH, 15, 4, 64);
  engine.set_descriptor(map, descriptor);
  std::mt19937_64 rng(24);
  Key key = random_key(rng);
  HashPlace place = hash_place(key, map, descriptor);
  Word expected{};

  auto check_word = [&](const char* after) {
    EXPECT(same_word(engine.word(place.bank, place.first_word), expected), "way 0 after %s differs", after);
  };

  // Absent key
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, key)), NOT_FOUND, 0, "lookup of an absent key");
  EXPECT_RESULT(engine.execute(make_call(REPLACE, map, key, 7)), NOT_FOUND, 0, "replace of an absent key");
  EXPECT_RESULT(engine.execute(make_call(DELETE, map, key)), NOT_FOUND, 0, "delete of an absent key");
  EXPECT_RESULT(engine.execute(make_call(FETCH_ADD, map, key, 7)), NOT_FOUND, 0, "fetch-add of an absent key");
  EXPECT_RESULT(engine.execute(make_call(CMPXCHG, map, key, 7, 0)), NOT_FOUND, 0, "compare-exchange of an absent key");
  check_word("misses");

  // Insert and update
  EXPECT_RESULT(engine.execute(make_call(INSERT, map, key, 0x1111)), OK, 0, "insert of a new key");
  put_hash_entry(expected, true, map, key, 0x1111);
  check_word("insert");
  EXPECT_RESULT(engine.execute(make_call(INSERT, map, key, 0x2222)), EXISTS, 0x1111, "insert of a present key");
  check_word("insert of a present key");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, key)), OK, 0x1111, "lookup");
  EXPECT_RESULT(engine.execute(make_call(UPDATE, map, key, 0x3333)), OK, 0x1111, "update of a present key");
  put_field(expected, 0, 64, 0x3333);
  check_word("update");
  EXPECT_RESULT(engine.execute(make_call(REPLACE, map, key, 0x4444)), OK, 0x3333, "replace of a present key");
  put_field(expected, 0, 64, 0x4444);
  check_word("replace");

  // Atomics
  EXPECT_RESULT(engine.execute(make_call(FETCH_ADD, map, key, 5)), OK, 0x4444, "fetch-add");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, key)), OK, 0x4449, "lookup after fetch-add");
  EXPECT_RESULT(engine.execute(make_call(FETCH_ADD, map, key, ~uint64_t(0) - 0x4448)), OK, 0x4449,
                "fetch-add that wraps");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, key)), OK, 0, "lookup after a wrap to zero");
  EXPECT_RESULT(engine.execute(make_call(CMPXCHG, map, key, 0xAAAA, 1)), CMP_FAILED, 0, "compare-exchange that fails");
  EXPECT_RESULT(engine.execute(make_call(CMPXCHG, map, key, 0xAAAA, 0)), OK, 0, "compare-exchange that succeeds");
  EXPECT_RESULT(engine.execute(make_call(CMPXCHG, map, key, 0xBBBB, 0)), CMP_FAILED, 0xAAAA,
                "second compare-exchange on the old value");
  put_field(expected, 0, 64, 0xAAAA);
  check_word("compare-exchange");

  // Delete and update as insert
  EXPECT_RESULT(engine.execute(make_call(DELETE, map, key)), OK, 0xAAAA, "delete");
  put_field(expected, 64, 1, 0);
  check_word("delete");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, key)), NOT_FOUND, 0, "lookup after delete");
  EXPECT_RESULT(engine.execute(make_call(UPDATE, map, key, 0x5555)), OK, 0, "update of an absent key");
  put_hash_entry(expected, true, map, key, 0x5555);
  check_word("update as insert");

  // Other words untouched
  auto words = snapshot(engine);
  unsigned touched = 0;
  for (unsigned i = 0; i < words.size(); i++)
    if (!same_word(words[i], Word{}))
      touched++;
  EXPECT(touched == 1, "%u words are nonzero, expected 1", touched);
}

static void test_hash_word_layout() {
  Engine engine;
  std::mt19937_64 rng(25);
  const unsigned map = 13;
  uint32_t descriptor = descriptor_of(MAP_HASH, 9, 3, 128);
  engine.set_descriptor(map, descriptor);
  auto keys = keys_of_one_bucket(map, descriptor, 2, 25);
  HashPlace place = hash_place(keys[0], map, descriptor);

  // Insert into a cleared way
  engine.execute(make_call(INSERT, map, keys[0], 0x0123456789ABCDEFull));
  const Word& w = engine.word(place.bank, place.first_word);
  Key stored = masked(keys[0], 9);
  EXPECT(field(w, 0, 64) == 0x0123456789ABCDEFull, "value field 0x%llx", (ull)field(w, 0, 64));
  EXPECT(field(w, 64, 1) == 1, "valid bit clear");
  EXPECT(field(w, 65, 4) == map, "map field %llu", (ull)field(w, 65, 4));
  EXPECT(field(w, 72, 64) == key_half(stored, 0) && field(w, 136, 64) == key_half(stored, 1),
         "key field is not the masked key");
  EXPECT(field(w, 69, 3) == 0 && field(w, 200, 16) == 0, "unused bits set after an insert into a cleared way");

  // Unused bits of a free way are kept
  Word planted = noise_word(rng);
  put_field(planted, 64, 1, 0);
  engine.set_word(place.bank, place.first_word + 1, planted);
  EXPECT_RESULT(engine.execute(make_call(INSERT, map, with_noise(keys[1], 9, rng), 77)), OK, 0,
                "insert into a free way holding noise");
  Word expected = planted;
  put_hash_entry(expected, true, map, masked(keys[1], 9), 77);
  EXPECT(same_word(engine.word(place.bank, place.first_word + 1), expected),
         "insert into a free way did not keep bits 71:69 and 215:200");
}

static void test_hash_key_masking() {
  Engine engine;
  std::mt19937_64 rng(26);
  const unsigned map = 4;
  uint32_t descriptor = descriptor_of(MAP_HASH, 3, 2, 288);
  engine.set_descriptor(map, descriptor);
  for (int n = 0; n < 50; n++) {
    Key key = random_key(rng);
    engine.execute(make_call(UPDATE, map, key, 1000 + n));
    EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, with_noise(key, 3, rng))), OK, 1000 + n,
                  "lookup with other bytes past the key length");
    Key changed = key;
    changed.bytes[rng() % 4] ^= uint8_t(1 + rng() % 255);
    EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, changed)), NOT_FOUND, 0, "lookup with a changed key byte");
    EXPECT_RESULT(engine.execute(make_call(DELETE, map, with_noise(key, 3, rng))), OK, 1000 + n,
                  "delete with other bytes past the key length");
  }
}

static void test_hash_map_id() {
  Engine engine;
  std::mt19937_64 rng(27);
  uint32_t descriptor = descriptor_of(MAP_HASH, 15, 3, 400);
  engine.set_descriptor(6, descriptor);
  Key key = random_key(rng);
  HashPlace place = hash_place(key, 6, descriptor);

  // Same key stored for map 7
  Word stranger{};
  put_hash_entry(stranger, true, 7, key, 99);
  engine.set_word(place.bank, place.first_word, stranger);
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, 6, key)), NOT_FOUND, 0, "lookup over a way of another map");
  EXPECT_RESULT(engine.execute(make_call(INSERT, 6, key, 5)), OK, 0, "insert over a way of another map");
  Word expected{};
  put_hash_entry(expected, true, 6, key, 5);
  EXPECT(same_word(engine.word(place.bank, place.first_word), stranger), "way of map 7 was changed");
  EXPECT(same_word(engine.word(place.bank, place.first_word + 1), expected), "insert did not take way 1");

  // Stale key in an invalid way
  engine.reset();
  Word stale{};
  put_hash_entry(stale, false, 6, key, 42);
  engine.set_word(place.bank, place.first_word, stale);
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, 6, key)), NOT_FOUND, 0, "lookup over an invalid way with the key");
}

static void test_bucket_full() {
  Engine engine;
  const unsigned map = 2;
  uint32_t descriptor = descriptor_of(MAP_HASH, 15, 6, 256);
  engine.set_descriptor(map, descriptor);
  auto keys = keys_of_one_bucket(map, descriptor, 6, 31);
  HashPlace place = hash_place(keys[0], map, descriptor);

  // Four ways in order
  for (unsigned n = 0; n < 4; n++) {
    EXPECT_RESULT(engine.execute(make_call(INSERT, map, keys[n], 10 + n)), OK, 0, "insert into a free way");
    Word expected{};
    put_hash_entry(expected, true, map, keys[n], 10 + n);
    EXPECT(same_word(engine.word(place.bank, place.first_word + n), expected), "key %u is not in way %u", n, n);
  }

  // Fifth key
  auto before = snapshot(engine);
  EXPECT_RESULT(engine.execute(make_call(INSERT, map, keys[4], 20)), BUCKET_FULL, 0, "insert of a fifth key");
  EXPECT_RESULT(engine.execute(make_call(UPDATE, map, keys[4], 20)), BUCKET_FULL, 0, "update of a fifth key");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, keys[4])), NOT_FOUND, 0, "lookup of a fifth key");
  EXPECT_RESULT(engine.execute(make_call(REPLACE, map, keys[4], 20)), NOT_FOUND, 0, "replace of a fifth key");
  EXPECT_RESULT(engine.execute(make_call(DELETE, map, keys[4])), NOT_FOUND, 0, "delete of a fifth key");
  EXPECT_RESULT(engine.execute(make_call(FETCH_ADD, map, keys[4], 1)), NOT_FOUND, 0, "fetch-add of a fifth key");
  EXPECT_RESULT(engine.execute(make_call(CMPXCHG, map, keys[4], 1, 0)), NOT_FOUND, 0,
                "compare-exchange of a fifth key");
  EXPECT(changed_words(before, snapshot(engine)).empty(), "calls on a full bucket changed a word");

  // Present keys still served
  EXPECT_RESULT(engine.execute(make_call(UPDATE, map, keys[3], 33)), OK, 13,
                "update of a present key in a full bucket");
  EXPECT_RESULT(engine.execute(make_call(INSERT, map, keys[2], 0)), EXISTS, 12,
                "insert of a present key in a full bucket");
}

static void test_free_way_reuse() {
  Engine engine;
  const unsigned map = 2;
  uint32_t descriptor = descriptor_of(MAP_HASH, 15, 0, 20);
  engine.set_descriptor(map, descriptor);
  auto keys = keys_of_one_bucket(map, descriptor, 6, 32);
  HashPlace place = hash_place(keys[0], map, descriptor);
  for (unsigned n = 0; n < 4; n++)
    engine.execute(make_call(INSERT, map, keys[n], 100 + n));

  // Delete clears only the valid bit
  Word way2 = engine.word(place.bank, place.first_word + 2);
  EXPECT_RESULT(engine.execute(make_call(DELETE, map, keys[2])), OK, 102, "delete of way 2");
  Word expected = way2;
  put_field(expected, 64, 1, 0);
  EXPECT(same_word(engine.word(place.bank, place.first_word + 2), expected), "delete changed more than the valid bit");
  EXPECT_RESULT(engine.execute(make_call(DELETE, map, keys[2])), NOT_FOUND, 0, "second delete");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, keys[2])), NOT_FOUND, 0, "lookup of a deleted key");
  EXPECT_RESULT(engine.execute(make_call(DELETE, map, keys[1])), OK, 101, "delete of way 1");

  // Lowest free way first
  EXPECT_RESULT(engine.execute(make_call(INSERT, map, keys[4], 104)), OK, 0, "insert after deletes");
  expected = Word{};
  put_hash_entry(expected, true, map, keys[4], 104);
  EXPECT(same_word(engine.word(place.bank, place.first_word + 1), expected), "insert did not take the lowest free way");
  EXPECT_RESULT(engine.execute(make_call(UPDATE, map, keys[5], 105)), OK, 0, "update as insert after deletes");
  expected = Word{};
  put_hash_entry(expected, true, map, keys[5], 105);
  EXPECT(same_word(engine.word(place.bank, place.first_word + 2), expected), "update did not take way 2");

  // Deleted key back in
  EXPECT_RESULT(engine.execute(make_call(INSERT, map, keys[2], 7)), BUCKET_FULL, 0,
                "insert of a deleted key when full");
  EXPECT_RESULT(engine.execute(make_call(DELETE, map, keys[0])), OK, 100, "delete of way 0");
  EXPECT_RESULT(engine.execute(make_call(INSERT, map, keys[2], 7)), OK, 0, "insert of a deleted key into way 0");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, keys[2])), OK, 7, "lookup of a key inserted again");
}

static void test_duplicate_ways() {
  Engine engine;
  uint32_t descriptor = descriptor_of(MAP_HASH, 15, 1, 40);
  engine.set_descriptor(1, descriptor);
  std::mt19937_64 rng(33);
  Key key = random_key(rng);
  HashPlace place = hash_place(key, 1, descriptor);
  Word low{}, high{};
  put_hash_entry(low, true, 1, key, 1);
  put_hash_entry(high, true, 1, key, 2);
  engine.set_word(place.bank, place.first_word + 1, low);
  engine.set_word(place.bank, place.first_word + 3, high);
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, 1, key)), OK, 1, "lookup with the key in ways 1 and 3");
  EXPECT_RESULT(engine.execute(make_call(UPDATE, 1, key, 9)), OK, 1, "update with the key in ways 1 and 3");
  EXPECT(same_word(engine.word(place.bank, place.first_word + 3), high), "way 3 was written");
}

// ARRAY MAPS
static void test_array_route() {
  Engine engine;
  std::mt19937_64 rng(41);
  for (int n = 0; n < 4000; n++) {
    unsigned map = rng() % 16;
    unsigned size = rng() % 11, base = rng() % 1024;
    engine.set_descriptor(map, descriptor_of(MAP_ARRAY, rng() % 16, size, base));
    uint32_t index = uint32_t(rng() % (16u << size));
    static const unsigned ops[] = {LOOKUP, UPDATE, INSERT, REPLACE, FETCH_ADD, CMPXCHG};
    Route route = engine.route(make_call(ops[rng() % 6], map, index_key(index, uint32_t(rng()))));
    unsigned word = (base + (index >> 4)) % 1024;
    EXPECT(!route.bad, "index %u of %u routed as bad", index, 16u << size);
    EXPECT(route.bank == (index & 7) && route.word == word && route.lane == ((index >> 3) & 1) &&
               route.bucket == word >> 2 && route.digest == (index & 0xFFFF),
           "index %u routed to bank %u word %u lane %u digest 0x%04x", index, route.bank, route.word, route.lane,
           route.digest);
  }
}

static void test_array_operations() {
  Engine engine;
  const unsigned map = 1;
  engine.set_descriptor(map, descriptor_of(MAP_ARRAY, 0, 5, 256));
  Key key = index_key(77);

  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, key)), OK, 0, "lookup of a cleared element");
  EXPECT_RESULT(engine.execute(make_call(UPDATE, map, key, 50)), OK, 0, "update");
  EXPECT_RESULT(engine.execute(make_call(INSERT, map, key, 60)), EXISTS, 50, "insert");
  EXPECT_RESULT(engine.execute(make_call(REPLACE, map, key, 70)), OK, 50, "replace");
  EXPECT_RESULT(engine.execute(make_call(DELETE, map, key)), BAD_CALL, 0, "delete");
  EXPECT_RESULT(engine.execute(make_call(FETCH_ADD, map, key, 3)), OK, 70, "fetch-add");
  EXPECT_RESULT(engine.execute(make_call(FETCH_ADD, map, key, ~uint64_t(0))), OK, 73, "fetch-add of minus one");
  EXPECT_RESULT(engine.execute(make_call(CMPXCHG, map, key, 9, 73)), CMP_FAILED, 72, "compare-exchange that fails");
  EXPECT_RESULT(engine.execute(make_call(CMPXCHG, map, key, 9, 72)), OK, 72, "compare-exchange that succeeds");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, key)), OK, 9, "lookup");

  // Index 77 is bank 5, word 256 + 4, lane 1
  const Word& w = engine.word(5, 260);
  EXPECT(field(w, 72, 64) == 9 && field(w, 0, 64) == 0, "element 77 is not lane 1 of bank 5 word 260");
  EXPECT(changed_words(std::vector<Word>(NUM_BANKS * BANK_WORDS), snapshot(engine)).size() == 1,
         "more than one word changed");
}

static void test_array_lanes() {
  Engine engine;
  std::mt19937_64 rng(43);
  engine.set_descriptor(8, descriptor_of(MAP_ARRAY, 15, 3, 600));
  for (int n = 0; n < 300; n++) {
    uint32_t index = rng() % 128;
    unsigned bank = index & 7, word = 600 + (index >> 4), lsb = (index & 8) ? 72 : 0;
    Word planted = noise_word(rng);
    engine.set_word(bank, word, planted);
    uint64_t value = rng();
    unsigned op = (n % 3 == 0) ? UPDATE : (n % 3 == 1) ? REPLACE : FETCH_ADD;
    uint64_t old = field(planted, lsb, 64);
    EXPECT_RESULT(engine.execute(make_call(op, 8, index_key(index), value)), OK, old, "array write");
    Word expected = planted;
    put_field(expected, lsb, 64, op == FETCH_ADD ? old + value : value);
    EXPECT(same_word(engine.word(bank, word), expected), "write of lane %u changed other bits of the word",
           lsb ? 1 : 0);
  }
}

static void test_array_bounds() {
  Engine engine;
  std::mt19937_64 rng(44);
  for (unsigned size = 0; size < 16; size++) {
    engine.reset();
    engine.set_descriptor(10, descriptor_of(MAP_ARRAY, 0, size, 0));
    uint32_t length = 16u << (size > 10 ? 10 : size);
    const uint32_t inside[] = {0, length - 1};
    const uint32_t outside[] = {length, length + 1, 2 * length, 0x80000000u, 0xFFFFFFFFu};
    for (uint32_t index : inside)
      EXPECT_RESULT(engine.execute(make_call(UPDATE, 10, index_key(index), 5)), OK, 0, "write inside the array");
    auto before = snapshot(engine);
    for (uint32_t index : outside)
      for (unsigned op : {LOOKUP, UPDATE, INSERT, REPLACE, FETCH_ADD, CMPXCHG, AND, OR, XOR, FETCH_AND, FETCH_OR,
                          FETCH_XOR, EXCHANGE}) {
        Result result = engine.execute(make_call(op, 10, index_key(index), 1, 0));
        EXPECT(result.status == BAD_CALL && result.value == 0,
               "size field %u index %u op %u gave status %u value 0x%llx", size, index, op, unsigned(result.status),
               (ull)result.value);
        Route route = engine.route(make_call(op, 10, index_key(index)));
        EXPECT(route.bad && route.digest == (index & 0xFFFF), "index %u of %u routed as bad %d digest 0x%04x", index,
               length, route.bad, route.digest);
      }
    EXPECT(changed_words(before, snapshot(engine)).empty(), "an out-of-range call changed a word");
  }
}

static void test_array_address_wrap() {
  Engine engine;
  engine.set_descriptor(11, descriptor_of(MAP_ARRAY, 0, 3, 1020));
  for (uint32_t index = 0; index < 128; index++) {
    EXPECT_RESULT(engine.execute(make_call(UPDATE, 11, index_key(index), 1000 + index)), OK, 0, "array write");
    unsigned word = (1020 + (index >> 4)) % 1024;
    EXPECT(field(engine.word(index & 7, word), (index & 8) ? 72 : 0, 64) == 1000 + index,
           "element %u is not in bank %u word %u", index, index & 7, word);
  }
}

// LPM TRIES
static void put_entry(Word& w, unsigned octet, uint16_t entry) {
  put_field(w, ((octet & 4) ? 72 : 0) + 16 * (octet & 3), 16, entry);
}

static void set_entry(Engine& engine, unsigned bank, unsigned node_base, unsigned octet, uint16_t entry) {
  Word w = engine.word(bank, (node_base + (octet >> 3)) % 1024);
  put_entry(w, octet, entry);
  engine.set_word(bank, (node_base + (octet >> 3)) % 1024, w);
}

static Result lpm(Engine& engine, unsigned map, uint32_t address) {
  return engine.execute(make_call(LPM_LOOKUP, map, address_key(address)));
}

static void test_lpm_walk() {
  Engine engine;
  const unsigned bank0_map = 2, bank4_map = 5;
  engine.set_descriptor(bank0_map, descriptor_of(MAP_LPM, 0, 0, 64));
  engine.set_descriptor(bank4_map, descriptor_of(MAP_LPM, 0, 1, 100));   // base taken as 96

  // Trie in bank 0
  set_entry(engine, 0, 64, 10, 100);
  set_entry(engine, 0, 64, 14, 140);
  set_entry(engine, 0, 64, 192, 0x8001);
  set_entry(engine, 0, 64 + 32, 168, 0x8002);
  set_entry(engine, 0, 64 + 64, 1, 7);
  set_entry(engine, 0, 64 + 64, 2, 0x8003);
  set_entry(engine, 0, 64 + 64, 255, 0x7FFF);
  set_entry(engine, 0, 64 + 96, 5, 9);
  set_entry(engine, 0, 64 + 96, 6, 0x8004);
  set_entry(engine, 0, 64 + 128, 0, 1234);
  set_entry(engine, 0, 64 + 128, 6, 1234);
  set_entry(engine, 0, 64, 200, 0x8000 | 0x7FE0 | 1);

  EXPECT_RESULT(lpm(engine, bank0_map, 0x0A010203u), OK, 100, "leaf at level 0 lane 0");
  EXPECT_RESULT(lpm(engine, bank0_map, 0x0EFFFFFFu), OK, 140, "leaf at level 0 lane 1");
  EXPECT_RESULT(lpm(engine, bank0_map, 0x0B000000u), NOT_FOUND, 0, "zero leaf at level 0");
  EXPECT_RESULT(lpm(engine, bank0_map, 0xC0A80100u), OK, 7, "leaf at level 2");
  EXPECT_RESULT(lpm(engine, bank0_map, 0xC0A8FF00u), OK, 0x7FFF, "largest route at level 2");
  EXPECT_RESULT(lpm(engine, bank0_map, 0xC0A80305u), NOT_FOUND, 0, "zero leaf at level 2");
  EXPECT_RESULT(lpm(engine, bank0_map, 0xC0A80205u), OK, 9, "leaf at level 3");
  EXPECT_RESULT(lpm(engine, bank0_map, 0xC0A80206u), NOT_FOUND, 0, "child entry at level 3");
  EXPECT_RESULT(lpm(engine, bank0_map, 0xC0A70000u), NOT_FOUND, 0, "zero leaf at level 1");
  EXPECT_RESULT(lpm(engine, bank0_map, 0xC8A80100u), OK, 7, "child with bits 14:5 set");
  set_entry(engine, 0, 64 + 32, 50, 4321);
  EXPECT_RESULT(lpm(engine, bank0_map, 0xC8320000u), OK, 4321, "child with bits 14:5 set goes to node 1");

  // Walker of bank 4
  EXPECT_RESULT(lpm(engine, bank4_map, 0x0A010203u), NOT_FOUND, 0, "empty trie of bank 4");
  set_entry(engine, 4, 96, 10, 0x8001);
  set_entry(engine, 4, 96 + 32, 1, 555);
  EXPECT_RESULT(lpm(engine, bank4_map, 0x0A010203u), OK, 555, "trie of bank 4");
  EXPECT_RESULT(lpm(engine, bank0_map, 0x0A010203u), OK, 100, "trie of bank 0 after writes to bank 4");

  // Routes of LPM calls
  Route route = engine.route(make_call(LPM_LOOKUP, bank4_map, address_key(0x0A010203u)));
  EXPECT(!route.bad && route.bank == 4 && route.word == 96 && route.digest == 0x010A,
         "bank 4 lookup routed to bank %u word %u digest 0x%04x", route.bank, route.word, route.digest);
  route = engine.route(make_call(FENCE, bank0_map, Key{}));
  EXPECT(!route.bad && route.bank == 0 && route.word == 64, "fence routed to bank %u word %u", route.bank, route.word);
  EXPECT_RESULT(engine.execute(make_call(FENCE, bank0_map, address_key(0x0A010203u))), OK, 0, "fence");
}

static void test_lpm_wrap() {
  Engine engine;
  engine.set_descriptor(3, descriptor_of(MAP_LPM, 0, 0, 1000));   // base taken as 992
  set_entry(engine, 0, 992, 77, 0x8001);
  set_entry(engine, 0, 0, 88, 0x8002);
  set_entry(engine, 0, 32, 99, 31);
  EXPECT(field(engine.word(0, 11), 0, 64) != 0, "set-up did not reach word 11");
  EXPECT_RESULT(lpm(engine, 3, 0x4D586300u), OK, 31, "walk through node 1 at words 0 to 31");
}

static void test_lpm_through_array() {
  Engine engine;
  const unsigned trie = 2, writer = 3, base = 512;
  engine.set_descriptor(trie, descriptor_of(MAP_LPM, 0, 0, base));
  engine.set_descriptor(writer, descriptor_of(MAP_ARRAY, 0, 9, base));
  auto element = [&](unsigned word, unsigned lane, unsigned bank) { return ((word - base) * 2 + lane) * 8 + bank; };

  // Root lane 1 of word 21 holds octets 172 to 175
  uint64_t lane = uint64_t(0x8001) | uint64_t(800) << 16 | uint64_t(801) << 32 | uint64_t(802) << 48;
  EXPECT_RESULT(engine.execute(make_call(UPDATE, writer, index_key(element(base + 21, 1, 0)), lane)), OK, 0,
                "root word write");
  uint64_t child = uint64_t(900) << 48;
  EXPECT_RESULT(engine.execute(make_call(UPDATE, writer, index_key(element(base + 32 + 2, 0, 0)), child)), OK, 0,
                "child word write");
  EXPECT(field(engine.word(0, base + 21), 72, 64) == lane, "root lane not at bank 0 word %u lane 1", base + 21);

  EXPECT_RESULT(lpm(engine, trie, 0xAC130000u), OK, 900, "172.19 through node 1");
  EXPECT_RESULT(lpm(engine, trie, 0xAD000000u), OK, 800, "173");
  EXPECT_RESULT(lpm(engine, trie, 0xAF000000u), OK, 802, "175");
  EXPECT_RESULT(lpm(engine, trie, 0xAC120000u), NOT_FOUND, 0, "172.18");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, writer, index_key(element(base + 21, 1, 0)))), OK, lane,
                "trie word read back");
}

// TRIE BUILDER
struct PrefixList {
  std::map<std::pair<unsigned, uint32_t>, uint16_t> routes;   // (length, prefix)

  static uint32_t mask(unsigned length) { return length == 0 ? 0 : ~uint32_t(0) << (32 - length); }

  uint16_t longest(uint32_t address) const {
    for (int length = 32; length >= 0; length--) {
      auto it = routes.find({unsigned(length), address & mask(length)});
      if (it != routes.end())
        return it->second;
    }
    return 0;
  }
};

// Reachable nodes of a trie image, each with the octets of its path
static std::map<unsigned, std::vector<unsigned>> reachable_nodes(const Engine& engine, unsigned bank, unsigned base) {
  std::map<unsigned, std::vector<unsigned>> paths{{0, {}}};
  std::vector<unsigned> pending{0};
  while (!pending.empty()) {
    unsigned node = pending.back();
    pending.pop_back();
    if (paths[node].size() >= 3)
      continue;
    for (unsigned octet = 0; octet < 256; octet++) {
      const Word& w = engine.word(bank, (base + 32 * node + (octet >> 3)) % 1024);
      uint64_t entry = field(w, ((octet & 4) ? 72 : 0) + 16 * (octet & 3), 16);
      if (!(entry & 0x8000))
        continue;
      unsigned child = entry & 31;
      std::vector<unsigned> path = paths[node];
      path.push_back(octet);
      if (paths.count(child))
        continue;
      paths[child] = path;
      pending.push_back(child);
    }
  }
  return paths;
}

static uint32_t random_prefix(std::mt19937_64& rng, unsigned& length) {
  static const unsigned first[] = {10, 172, 192};
  static const unsigned second[] = {0, 1, 168};
  static const unsigned third[] = {0, 2, 255};
  length = unsigned(rng() % 33);
  uint32_t address = first[rng() % 3] << 24 | second[rng() % 3] << 16 | third[rng() % 3] << 8 | uint32_t(rng() & 0xFF);
  if (length <= 8 || rng() % 16 == 0)
    address = uint32_t(rng());
  return address & PrefixList::mask(length);
}

static std::vector<uint32_t> probe_addresses(const PrefixList& a, const PrefixList& b, std::mt19937_64& rng,
                                             unsigned count) {
  std::vector<uint32_t> addresses;
  for (const PrefixList* list : {&a, &b})
    for (const auto& item : list->routes) {
      uint32_t prefix = item.first.second, span = ~PrefixList::mask(item.first.first);
      addresses.push_back(prefix);
      addresses.push_back(prefix | span);
      addresses.push_back(prefix | (uint32_t(rng()) & span));
      addresses.push_back(prefix - 1);
      addresses.push_back((prefix | span) + 1);
    }
  while (addresses.size() < count)
    addresses.push_back(uint32_t(rng()));
  return addresses;
}

static void apply_lane_write(Engine& engine, unsigned writer_map, unsigned array_base, unsigned bank,
                             const TrieBuilder::LaneWrite& write) {
  uint32_t element = (((write.word - array_base) % 1024) * 2 + write.lane) * 8 + bank;
  Result result = engine.execute(make_call(UPDATE, writer_map, index_key(element), write.value));
  EXPECT(result.status == OK, "trie write to word %u lane %u gave status %u", write.word, write.lane,
         unsigned(result.status));
}

static void run_trie_rounds(unsigned bank, uint32_t seed, unsigned rounds, unsigned& builds, unsigned& refusals,
                            unsigned& reuses, unsigned& walks) {
  const unsigned trie_map = 6, writer_map = 8, base = 256, max_nodes = 24;
  Engine engine;
  engine.set_descriptor(trie_map, descriptor_of(MAP_LPM, 0, bank == 4 ? 1 : 0, base));
  engine.set_descriptor(writer_map, descriptor_of(MAP_ARRAY, 0, 10, base));
  TrieBuilder builder(base, max_nodes);
  PrefixList current;
  std::set<unsigned> freed;
  std::mt19937_64 rng(seed);

  for (unsigned round = 0; round < rounds; round++) {
    PrefixList next = current;

    // Change the list
    unsigned removals = rng() % 4 + (next.routes.size() > 30 ? 4 : 0);
    for (unsigned n = 0; n < removals && !next.routes.empty(); n++) {
      auto it = next.routes.begin();
      std::advance(it, rng() % next.routes.size());
      builder.remove(it->first.second, it->first.first);
      next.routes.erase(it);
    }
    unsigned additions = 1 + rng() % 6;
    for (unsigned n = 0; n < additions; n++) {
      unsigned length;
      uint32_t prefix = random_prefix(rng, length);
      if (next.routes.count({length, prefix}))
        continue;
      uint16_t route = uint16_t(1 + rng() % 32767);
      builder.add(prefix, length, route);
      next.routes[{length, prefix}] = route;
    }

    // Build, or undo the change when the nodes run out
    auto old_image = builder.image();
    auto before = reachable_nodes(engine, bank, base);
    std::vector<TrieBuilder::LaneWrite> writes;
    try {
      writes = builder.build();
    } catch (const std::length_error&) {
      refusals++;
      EXPECT(builder.image() == old_image, "a refused build changed the image");
      for (const auto& item : next.routes)
        if (!current.routes.count(item.first) || current.routes.at(item.first) != item.second)
          builder.remove(item.first.second, item.first.first);
      for (const auto& item : current.routes)
        if (!next.routes.count(item.first) || next.routes.at(item.first) != item.second)
          builder.add(item.first.second, item.first.first, item.second);
      writes = builder.build();
      next = current;
    }
    builds++;

    // Old or new route after every write
    auto addresses = probe_addresses(current, next, rng, 96);
    for (const auto& write : writes) {
      unsigned node = ((write.word - base) % 1024) / 32;
      EXPECT(node < max_nodes, "write to word %u is outside the trie", write.word);
      apply_lane_write(engine, writer_map, base, bank, write);
      for (uint32_t address : addresses) {
        Result got = lpm(engine, trie_map, address);
        uint16_t old_route = current.longest(address), new_route = next.longest(address);
        bool old_match = (got.status == OK && got.value == old_route && old_route) ||
                         (got.status == NOT_FOUND && old_route == 0 && got.value == 0);
        bool new_match = (got.status == OK && got.value == new_route && new_route) ||
                         (got.status == NOT_FOUND && new_route == 0 && got.value == 0);
        walks++;
        EXPECT(old_match || new_match, "round %u address 0x%08x gave status %u route %llu, old %u new %u", round,
               address, unsigned(got.status), (ull)got.value, old_route, new_route);
      }
    }

    // Write order and no write to a node that moved or was unlinked
    auto after = reachable_nodes(engine, bank, base);
    std::set<unsigned> reused;
    bool existing_seen = false;
    unsigned last_level = 3;
    for (const auto& write : writes) {
      unsigned node = ((write.word - base) % 1024) / 32;
      if (freed.count(node))
        reused.insert(node);
      auto was = before.find(node);
      auto now = after.find(node);
      bool stays = was != before.end() && now != after.end() && was->second == now->second;
      EXPECT(was == before.end() || stays, "round %u wrote node %u, which the build moved or unlinked", round, node);

      unsigned level = (now == after.end()) ? 0 : unsigned(now->second.size());
      if (stays && !existing_seen) {
        existing_seen = true;
        last_level = 3;
      }
      EXPECT(!(existing_seen && !stays), "round %u wrote new node %u after a linked one", round, node);
      EXPECT(level <= last_level, "round %u wrote level %u after level %u", round, level, last_level);
      last_level = level;
    }

    // Final trie against the builder and the list
    for (unsigned n = 0; n < 400; n++) {
      uint32_t address = (n < 200) ? addresses[n % addresses.size()] : uint32_t(rng());
      uint16_t expected = next.longest(address);
      EXPECT(builder.reference_lookup(address) == expected, "reference_lookup 0x%08x gave %u, expected %u", address,
             builder.reference_lookup(address), expected);
      EXPECT_RESULT(lpm(engine, trie_map, address), expected ? OK : NOT_FOUND, expected, "walk of a built trie");
      walks++;
    }
    const auto& image = builder.image();
    for (unsigned i = 0; i < image.size(); i++) {
      unsigned word = base + i / 2;
      EXPECT(field(engine.word(bank, word), (i & 1) ? 72 : 0, 64) == image[i],
             "bank word %u lane %u differs from the image", word, i & 1);
    }
    EXPECT(builder.nodes_in_use() <= max_nodes && builder.nodes_in_use() >= after.size(),
           "nodes_in_use %u with %zu reachable", builder.nodes_in_use(), after.size());
    reuses += unsigned(reused.size());
    for (unsigned node : reused)
      freed.erase(node);
    for (const auto& item : before)
      if (!after.count(item.first))
        freed.insert(item.first);
    current = next;
  }
}

static void test_trie_builder_random() {
  unsigned builds = 0, refusals = 0, reuses = 0, walks = 0;
  run_trie_rounds(0, 61, 60, builds, refusals, reuses, walks);
  run_trie_rounds(4, 62, 60, builds, refusals, reuses, walks);
  EXPECT(builds == 120, "%u builds", builds);
  EXPECT(refusals > 0 && refusals < 30, "%u builds refused for lack of nodes", refusals);
  EXPECT(reuses > 0, "no unlinked node was used again");
  EXPECT(walks > 100000, "only %u walks", walks);
}

static void test_trie_builder_limits() {
  const unsigned base = 256;
  TrieBuilder builder(base, 3);

  // Default route only
  builder.add(0, 0, 42);
  auto writes = builder.build();
  EXPECT(builder.reference_lookup(0x01020304u) == 42, "default route not found");
  unsigned lanes = 0;
  for (const auto& write : writes) {
    EXPECT(write.word >= base && write.word < base + 32, "default route wrote word %u", write.word);
    EXPECT(write.value == 0x002A002A002A002Aull, "default route lane 0x%llx", (ull)write.value);
    lanes++;
  }
  EXPECT(lanes == 64, "default route gave %u lane writes, expected 64", lanes);

  // Third node fits, fourth does not
  builder.add(0x0A000000u, 16, 1);
  builder.add(0x0A010000u, 24, 2);
  writes = builder.build();
  EXPECT(builder.nodes_in_use() == 3, "nodes_in_use %u, expected 3", builder.nodes_in_use());
  auto image = builder.image();
  builder.add(0x0B000000u, 9, 3);
  bool refused = false;
  try {
    builder.build();
  } catch (const std::length_error&) {
    refused = true;
  }
  EXPECT(refused, "build past the node limit was not refused");
  EXPECT(builder.image() == image && builder.nodes_in_use() == 3, "refused build changed the builder");

  // Length 8 and 32 prefixes
  builder.remove(0x0B000000u, 9);
  builder.add(0x0A010203u, 32, 5);
  refused = false;
  try {
    builder.build();
  } catch (const std::length_error&) {
    refused = true;
  }
  EXPECT(refused, "a /32 needing a fourth node was not refused");
  builder.remove(0x0A010203u, 32);
  builder.add(0x0B000000u, 8, 4);
  builder.add(0x0A010000u, 20, 6);
  builder.build();
  EXPECT(builder.nodes_in_use() == 3, "nodes_in_use %u, expected 3", builder.nodes_in_use());
  EXPECT(builder.reference_lookup(0x0B123456u) == 4 && builder.reference_lookup(0x0A010005u) == 2 &&
             builder.reference_lookup(0x0A010F00u) == 6 && builder.reference_lookup(0x0A011000u) == 42 &&
             builder.reference_lookup(0x0A000505u) == 1 && builder.reference_lookup(0x0C000000u) == 42,
         "reference_lookup of hand cases");
}

// OPERATION TABLE AND ATOMIC CODES
struct TableRow {
  unsigned op;
  uint8_t status;
  uint64_t value;
  uint64_t after;   // value field or lane after the call
  bool valid;       // hash entry still valid after the call
};

constexpr uint64_t kTableValue = 0x0000FFFF00FF0F0Full;
constexpr uint64_t kTableOperand = 0x00FF00FF0F0F3333ull;
constexpr uint64_t kTableCompareMiss = 0x5A5A5A5A5A5A5A5Aull;
constexpr uint64_t kOnes = ~uint64_t(0);

// v = 0x0000_FFFF_00FF_0F0F and x = 0x00FF_00FF_0F0F_3333, worked by hand
static const TableRow kHashPresent[16] = {
    {LOOKUP, OK, kTableValue, kTableValue, true},
    {UPDATE, OK, kTableValue, kTableOperand, true},
    {INSERT, EXISTS, kTableValue, kTableValue, true},
    {REPLACE, OK, kTableValue, kTableOperand, true},
    {DELETE, OK, kTableValue, kTableValue, false},
    {FETCH_ADD, OK, kTableValue, 0x010000FE100E4242ull, true},
    {CMPXCHG, OK, kTableValue, kTableOperand, true},
    {LPM_LOOKUP, BAD_CALL, 0, kTableValue, true},
    {FENCE, BAD_CALL, 0, kTableValue, true},
    {AND, OK, 0, 0x000000FF000F0303ull, true},
    {OR, OK, 0, 0x00FFFFFF0FFF3F3Full, true},
    {XOR, OK, 0, 0x00FFFF000FF03C3Cull, true},
    {FETCH_AND, OK, kTableValue, 0x000000FF000F0303ull, true},
    {FETCH_OR, OK, kTableValue, 0x00FFFFFF0FFF3F3Full, true},
    {FETCH_XOR, OK, kTableValue, 0x00FFFF000FF03C3Cull, true},
    {EXCHANGE, OK, kTableValue, kTableOperand, true},
};

// The array column differs from the hash column in insert and delete only.
static TableRow array_row(unsigned op) {
  if (op == DELETE)
    return {DELETE, BAD_CALL, 0, kTableValue, true};
  return kHashPresent[op];
}

// Every compare but the one of a successful compare-exchange must leave the result as it is.
static std::vector<std::pair<uint64_t, TableRow>> table_cases(const TableRow& row) {
  if (row.op != CMPXCHG)
    return {{kTableValue, row}, {kTableCompareMiss, row}};
  return {{kTableValue, row}, {kTableCompareMiss, {CMPXCHG, CMP_FAILED, kTableValue, kTableValue, true}}};
}

static void test_operation_table() {
  const unsigned hash_map = 5, array_map = 1, lpm_map = 2, none_map = 7;
  const uint32_t hash_descriptor = descriptor_of(MAP_HASH, 15, 4, 64);
  std::mt19937_64 rng(51);
  auto bucket = keys_of_one_bucket(hash_map, hash_descriptor, 2, 51);
  const Key present = bucket[0], absent = bucket[1];
  const HashPlace place = hash_place(present, hash_map, hash_descriptor);

  // Hash, present key, noise in the unused bits
  Word entry = noise_word(rng);
  put_hash_entry(entry, true, hash_map, present, kTableValue);
  for (const TableRow& table_row : kHashPresent)
    for (const auto& item : table_cases(table_row)) {
      const TableRow& row = item.second;
      Engine engine;
      engine.set_descriptor(hash_map, hash_descriptor);
      engine.set_word(place.bank, place.first_word, entry);
      auto before = snapshot(engine);
      char what[96];
      std::snprintf(what, sizeof what, "hash code %u on a present key, compare 0x%llx", row.op, (ull)item.first);
      EXPECT_RESULT(engine.execute(make_call(row.op, hash_map, present, kTableOperand, item.first)), row.status,
                    row.value, what);
      Word expected = entry;
      put_field(expected, 0, 64, row.after);
      put_field(expected, 64, 1, row.valid);
      EXPECT(same_word(engine.word(place.bank, place.first_word), expected), "%s left the wrong word", what);
      auto changed = changed_words(before, snapshot(engine));
      EXPECT(changed.size() <= 1, "%s changed %zu words", what, changed.size());
    }

  // Hash, absent key beside a present one of the same bucket
  for (unsigned op = 0; op < 16; op++)
    for (uint64_t compare : {uint64_t(0), kTableCompareMiss}) {
      Engine engine;
      engine.set_descriptor(hash_map, hash_descriptor);
      engine.set_word(place.bank, place.first_word, entry);
      auto before = snapshot(engine);
      char what[96];
      std::snprintf(what, sizeof what, "hash code %u on an absent key, compare 0x%llx", op, (ull)compare);
      bool inserts = op == UPDATE || op == INSERT;
      uint8_t status = inserts ? OK : (op == LPM_LOOKUP || op == FENCE) ? BAD_CALL : NOT_FOUND;
      EXPECT_RESULT(engine.execute(make_call(op, hash_map, absent, kTableOperand, compare)), status, 0, what);
      auto changed = changed_words(before, snapshot(engine));
      if (!inserts) {
        EXPECT(changed.empty(), "%s changed a word", what);
        continue;
      }
      Word expected{};
      put_hash_entry(expected, true, hash_map, absent, kTableOperand);
      EXPECT(changed.size() == 1 && same_word(engine.word(place.bank, place.first_word + 1), expected),
             "%s did not insert into way 1 alone", what);
    }

  // Array, each lane of one word with noise in the other lane and the unused bits
  const uint32_t array_descriptor = descriptor_of(MAP_ARRAY, 0, 5, 256);
  for (uint32_t index : {69u, 77u}) {   // bank 5, word 260, lanes 0 and 1
    unsigned lsb = (index & 8) ? 72 : 0;
    Word word = noise_word(rng);
    put_field(word, lsb, 64, kTableValue);
    for (unsigned op = 0; op < 16; op++)
      for (const auto& item : table_cases(array_row(op))) {
        const TableRow& row = item.second;
        Engine engine;
        engine.set_descriptor(array_map, array_descriptor);
        engine.set_word(5, 260, word);
        char what[96];
        std::snprintf(what, sizeof what, "array code %u on lane %u, compare 0x%llx", row.op, lsb ? 1 : 0,
                      (ull)item.first);
        auto before = snapshot(engine);
        EXPECT_RESULT(engine.execute(make_call(row.op, array_map, index_key(index, uint32_t(rng())), kTableOperand,
                                               item.first)),
                      row.status, row.value, what);
        Word expected = word;
        put_field(expected, lsb, 64, row.after);
        EXPECT(same_word(engine.word(5, 260), expected), "%s left the wrong word", what);
        EXPECT(changed_words(before, snapshot(engine)).size() <= 1, "%s changed another word", what);
      }
  }

  // LPM and none maps
  for (unsigned op = 0; op < 16; op++) {
    Engine engine;
    engine.set_descriptor(lpm_map, descriptor_of(MAP_LPM, 0, 0, 512));
    engine.set_descriptor(none_map, descriptor_of(MAP_NONE, 15, 4, 64));
    set_entry(engine, 0, 512, 10, 0x99);
    engine.set_word(place.bank, place.first_word, entry);
    auto before = snapshot(engine);
    char what[64];
    std::snprintf(what, sizeof what, "LPM code %u", op);
    uint8_t status = op == LPM_LOOKUP || op == FENCE ? OK : BAD_CALL;
    EXPECT_RESULT(engine.execute(make_call(op, lpm_map, address_key(0x0A000001u), kTableOperand, kTableValue)), status,
                  op == LPM_LOOKUP ? 0x99 : 0, what);
    std::snprintf(what, sizeof what, "none code %u", op);
    EXPECT_RESULT(engine.execute(make_call(op, none_map, present, kTableOperand, kTableValue)), BAD_CALL, 0, what);
    EXPECT(changed_words(before, snapshot(engine)).empty(), "code %u on an LPM or none map changed a word", op);
  }
}

static void test_atomic_cases() {
  Engine engine;
  const unsigned map = 6, array_map = 1;
  const uint32_t descriptor = descriptor_of(MAP_HASH, 7, 3, 128);
  engine.set_descriptor(map, descriptor);
  engine.set_descriptor(array_map, descriptor_of(MAP_ARRAY, 0, 5, 256));
  std::mt19937_64 rng(52);
  auto keys = keys_of_one_bucket(map, descriptor, 2, 52);
  const Key key = keys[0], missing = keys[1];
  auto call = [&](unsigned op, uint64_t operand, uint64_t compare = 0) {
    return engine.execute(make_call(op, map, with_noise(key, 7, rng), operand, compare));
  };
  auto value = [&]() { return engine.execute(make_call(LOOKUP, map, key)); };

  // Worked case of the specification
  EXPECT_RESULT(call(INSERT, 0x110), OK, 0, "insert of 0x110");
  EXPECT_RESULT(call(FETCH_XOR, 0x11), OK, 0x110, "fetch-xor 0x11");
  EXPECT_RESULT(value(), OK, 0x101, "value after fetch-xor");
  EXPECT_RESULT(call(OR, 0xF000000000000000ull), OK, 0, "or 0xF000_0000_0000_0000");
  EXPECT_RESULT(value(), OK, 0xF000000000000101ull, "value after or");
  EXPECT_RESULT(call(EXCHANGE, 7), OK, 0xF000000000000101ull, "exchange 7");
  EXPECT_RESULT(value(), OK, 7, "value after exchange");
  auto before = snapshot(engine);
  EXPECT_RESULT(engine.execute(make_call(FETCH_XOR, map, missing, 0x11)), NOT_FOUND, 0, "fetch-xor of a missing key");
  EXPECT_RESULT(engine.execute(make_call(OR, map, missing, 0xF000000000000000ull)), NOT_FOUND, 0,
                "or of a missing key");
  EXPECT_RESULT(engine.execute(make_call(EXCHANGE, map, missing, 7)), NOT_FOUND, 0, "exchange of a missing key");
  EXPECT(changed_words(before, snapshot(engine)).empty(), "atomics on a missing key changed a word");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, map, missing)), NOT_FOUND, 0, "missing key after atomics");

  // Fetch-add across 2^64
  EXPECT_RESULT(call(EXCHANGE, 0xFFFFFFFFFFFFFFFEull), OK, 7, "exchange to 2^64 - 2");
  EXPECT_RESULT(call(FETCH_ADD, 3), OK, 0xFFFFFFFFFFFFFFFEull, "fetch-add 3 that wraps");
  EXPECT_RESULT(value(), OK, 1, "value after the wrap");
  EXPECT_RESULT(call(FETCH_ADD, kOnes), OK, 1, "fetch-add of minus one");
  EXPECT_RESULT(value(), OK, 0, "value after adding minus one");

  // Compare-exchange
  EXPECT_RESULT(call(CMPXCHG, 0x8000000000000001ull, 1), CMP_FAILED, 0, "compare-exchange against 1");
  EXPECT_RESULT(call(CMPXCHG, 0x8000000000000001ull, 0), OK, 0, "compare-exchange against 0");
  EXPECT_RESULT(value(), OK, 0x8000000000000001ull, "value after compare-exchange");

  // And, or and xor with 0 and all ones
  EXPECT_RESULT(call(AND, kOnes, 0x8000000000000001ull), OK, 0, "and with all ones");
  EXPECT_RESULT(value(), OK, 0x8000000000000001ull, "value after and with all ones");
  EXPECT_RESULT(call(OR, 0, 0x8000000000000001ull), OK, 0, "or with 0");
  EXPECT_RESULT(value(), OK, 0x8000000000000001ull, "value after or with 0");
  EXPECT_RESULT(call(AND, 0), OK, 0, "and with 0");
  EXPECT_RESULT(value(), OK, 0, "and with 0 leaves the entry at 0");
  EXPECT_RESULT(call(OR, kOnes), OK, 0, "or with all ones");
  EXPECT_RESULT(value(), OK, kOnes, "value after or with all ones");
  EXPECT_RESULT(call(XOR, kOnes), OK, 0, "xor with all ones");
  EXPECT_RESULT(value(), OK, 0, "value after xor with all ones");
  EXPECT_RESULT(call(XOR, 0x00000000FFFF0000ull), OK, 0, "xor of a field");
  EXPECT_RESULT(value(), OK, 0x00000000FFFF0000ull, "value after xor of a field");

  // Fetch forms
  EXPECT_RESULT(call(UPDATE, 0x0123456789ABCDEFull), OK, 0x00000000FFFF0000ull, "update");
  EXPECT_RESULT(call(FETCH_AND, 0xFF00FF00FF00FF00ull), OK, 0x0123456789ABCDEFull, "fetch-and of alternate bytes");
  EXPECT_RESULT(call(FETCH_OR, 0xFF), OK, 0x010045008900CD00ull, "fetch-or 0xFF");
  EXPECT_RESULT(call(FETCH_XOR, 0x010045008900CDFFull), OK, 0x010045008900CDFFull, "fetch-xor with the value");
  EXPECT_RESULT(call(FETCH_OR, 0), OK, 0, "fetch-or 0 on 0");
  EXPECT_RESULT(call(FETCH_OR, kOnes), OK, 0, "fetch-or with all ones");
  EXPECT_RESULT(call(FETCH_AND, kOnes), OK, kOnes, "fetch-and with all ones");
  EXPECT_RESULT(call(FETCH_AND, 0), OK, kOnes, "fetch-and with 0");
  EXPECT_RESULT(call(FETCH_XOR, 5), OK, 0, "fetch-xor 5 on 0");

  // Exchange with the same value, then with 0, and the entry stays
  EXPECT_RESULT(call(EXCHANGE, 5), OK, 5, "exchange with the same value");
  EXPECT_RESULT(call(EXCHANGE, 0), OK, 5, "exchange with 0");
  EXPECT_RESULT(value(), OK, 0, "entry after an exchange with 0");

  // Deleted entry
  EXPECT_RESULT(call(DELETE, 0), OK, 0, "delete");
  for (unsigned op : {FETCH_ADD, CMPXCHG, AND, OR, XOR, FETCH_AND, FETCH_OR, FETCH_XOR, EXCHANGE})
    EXPECT_RESULT(call(op, 9, 0), NOT_FOUND, 0, "atomic on a deleted key");
  EXPECT_RESULT(value(), NOT_FOUND, 0, "atomics inserted a deleted key");

  // Array, lanes of one word (elements 21 and 29, bank 5 word 257)
  auto lane = [&](uint32_t index, unsigned op, uint64_t operand, uint64_t compare = 0) {
    return engine.execute(make_call(op, array_map, index_key(index, uint32_t(rng())), operand, compare));
  };
  EXPECT_RESULT(lane(21, UPDATE, 0x110), OK, 0, "lane 0 update");
  EXPECT_RESULT(lane(29, UPDATE, 0xAAAA), OK, 0, "lane 1 update");
  EXPECT_RESULT(lane(21, FETCH_XOR, 0x11), OK, 0x110, "lane 0 fetch-xor");
  EXPECT_RESULT(lane(21, OR, 0xF000000000000000ull), OK, 0, "lane 0 or");
  EXPECT_RESULT(lane(29, LOOKUP, 0), OK, 0xAAAA, "lane 1 after lane 0 atomics");
  EXPECT_RESULT(lane(21, EXCHANGE, 7), OK, 0xF000000000000101ull, "lane 0 exchange");
  EXPECT_RESULT(lane(29, XOR, 0xFFFF), OK, 0, "lane 1 xor");
  EXPECT_RESULT(lane(29, AND, 0xFF0F), OK, 0, "lane 1 and");
  EXPECT_RESULT(lane(29, FETCH_AND, kOnes), OK, 0x5505, "lane 1 fetch-and with all ones");
  EXPECT_RESULT(lane(21, LOOKUP, 0), OK, 7, "lane 0 after lane 1 atomics");
  EXPECT_RESULT(lane(29, EXCHANGE, 0xFFFFFFFFFFFFFFFFull), OK, 0x5505, "lane 1 exchange to all ones");
  EXPECT_RESULT(lane(29, FETCH_ADD, 2), OK, kOnes, "lane 1 fetch-add that wraps");
  EXPECT_RESULT(lane(29, FETCH_OR, 0x8000000000000000ull), OK, 1, "lane 1 fetch-or");
  EXPECT_RESULT(lane(29, CMPXCHG, 3, 0x8000000000000001ull), OK, 0x8000000000000001ull, "lane 1 compare-exchange");
  EXPECT_RESULT(lane(21, AND, 0), OK, 0, "lane 0 and with 0");
  const Word& w = engine.word(5, 257);
  EXPECT(field(w, 0, 64) == 0 && field(w, 72, 64) == 3, "bank 5 word 257 holds 0x%llx and 0x%llx",
         (ull)field(w, 0, 64), (ull)field(w, 72, 64));
}

// BAD CALLS
static void test_bad_call_matrix() {
  Engine engine;
  const unsigned none_map = 7, hash_map = 0, array_map = 1, lpm_map = 2;
  engine.set_descriptor(none_map, descriptor_of(MAP_NONE, 15, 4, 700));
  engine.set_descriptor(hash_map, descriptor_of(MAP_HASH, 15, 6, 0));
  engine.set_descriptor(array_map, descriptor_of(MAP_ARRAY, 0, 5, 256));
  engine.set_descriptor(lpm_map, descriptor_of(MAP_LPM, 0, 0, 512));

  std::mt19937_64 rng(71);
  Key hash_key = random_key(rng);
  Key array_key = index_key(300);
  engine.execute(make_call(UPDATE, hash_map, hash_key, 0x77));
  engine.execute(make_call(UPDATE, array_map, array_key, 0x88));
  set_entry(engine, 0, 512, 10, 0x99);

  const bool good[4][16] = {
      {},
      {1, 1, 1, 1, 1, 1, 1, 0, 0, 1, 1, 1, 1, 1, 1, 1},
      {1, 1, 1, 1, 0, 1, 1, 0, 0, 1, 1, 1, 1, 1, 1, 1},
      {0, 0, 0, 0, 0, 0, 0, 1, 1},
  };
  const unsigned maps[4] = {none_map, hash_map, array_map, lpm_map};
  const Key keys[4] = {hash_key, hash_key, array_key, address_key(0x0A000001u)};
  const uint16_t digests[4] = {uint16_t(key_word(hash_key, 0)), uint16_t(spec_hash(hash_key, hash_map) >> 16), 300,
                               0x000A};

  for (unsigned type = 0; type < 4; type++)
    for (unsigned op = 0; op < 16; op++) {
      Call call = make_call(op, maps[type], keys[type], 5, 0x77);
      Route route = engine.route(call);
      auto before = snapshot(engine);
      Result result = engine.execute(call);
      if (good[type][op]) {
        EXPECT(!route.bad && result.status != BAD_CALL, "type %u op %u is good but gave status %u", type, op,
               unsigned(result.status));
        engine.reset();
        engine.execute(make_call(UPDATE, hash_map, hash_key, 0x77));
        engine.execute(make_call(UPDATE, array_map, array_key, 0x88));
        set_entry(engine, 0, 512, 10, 0x99);
        continue;
      }
      EXPECT(result.status == BAD_CALL && result.value == 0, "type %u op %u gave status %u value 0x%llx", type, op,
             unsigned(result.status), (ull)result.value);
      EXPECT(changed_words(before, snapshot(engine)).empty(), "bad call type %u op %u changed a word", type, op);
      EXPECT(route.bad && route.bank == 0 && route.word == 0 && route.lane == 0 && route.bucket == 0,
             "bad call type %u op %u routed as bad %d bank %u word %u lane %u bucket %u", type, op, route.bad,
             route.bank, route.word, route.lane, route.bucket);
      EXPECT(route.digest == digests[type], "bad call type %u op %u digest 0x%04x, expected 0x%04x", type, op,
             route.digest, digests[type]);
    }
}

static void test_code_high_bits() {
  Engine engine;
  engine.set_descriptor(3, descriptor_of(MAP_HASH, 15, 2, 0));
  std::mt19937_64 rng(72);
  Key key = random_key(rng);
  EXPECT_RESULT(engine.execute(make_call(0x10 | UPDATE, 0x30 | 3, key, 6)), OK, 0, "update with high code bits");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, 3, key)), OK, 6, "lookup after high-bit update");
  EXPECT_RESULT(engine.execute(make_call(0xF0 | LOOKUP, 0x10 | 3, key)), OK, 6, "lookup with high code bits");
}

// ENGINE RESET
static void test_engine_reset() {
  Engine engine;
  std::mt19937_64 rng(81);
  for (unsigned map = 0; map < NUM_MAPS; map++)
    engine.set_descriptor(map, descriptor_of(1 + map % 3, 15, 1, 64 * map));
  Key key = random_key(rng);
  engine.execute(make_call(UPDATE, 0, key, 3));
  engine.execute(make_call(UPDATE, 1, index_key(9), 4));
  for (int n = 0; n < 50; n++)
    engine.set_word(rng() % 8, rng() % 1024, noise_word(rng));

  engine.reset();
  unsigned nonzero = 0;
  for (const Word& w : snapshot(engine))
    nonzero += !same_word(w, Word{});
  EXPECT(nonzero == 0, "%u words nonzero after reset", nonzero);
  for (unsigned map = 0; map < NUM_MAPS; map++)
    EXPECT(engine.descriptor(map) == descriptor_of(1 + map % 3, 15, 1, 64 * map), "descriptor %u lost", map);
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, 0, key)), NOT_FOUND, 0, "lookup after reset");
  EXPECT_RESULT(engine.execute(make_call(LOOKUP, 1, index_key(9))), OK, 0, "array lookup after reset");
}

// RANDOM CALLS
static void test_random_calls() {
  Engine engine;
  SpecEngine spec;
  std::mt19937_64 rng(91);

  struct Setup { unsigned map; uint32_t descriptor; unsigned pool; };
  const Setup setups[] = {
      {0, descriptor_of(MAP_HASH, 15, 2, 16), 200},    // words 16 to 31, often full
      {1, descriptor_of(MAP_HASH, 3, 1, 1022), 100},   // words 1020 to 1023 and 0 to 3
      {2, descriptor_of(MAP_ARRAY, 9, 1, 100), 40},    // 32 elements
      {3, descriptor_of(MAP_HASH, 7, 3, 200), 300},
      {4, descriptor_of(MAP_NONE, 0, 0, 0), 10},
      {5, descriptor_of(MAP_LPM, 0, 1, 512), 10},
      {12, descriptor_of(MAP_HASH, 0, 0, 600), 40},    // one-byte keys
  };
  std::vector<std::vector<Key>> pools;
  for (const auto& setup : setups) {
    engine.set_descriptor(setup.map, setup.descriptor);
    spec.descriptors[setup.map] = setup.descriptor;
    std::vector<Key> pool;
    for (unsigned n = 0; n < setup.pool; n++)
      pool.push_back((setup.descriptor & 3) == MAP_ARRAY ? index_key(n, uint32_t(rng())) : random_key(rng));
    pools.push_back(pool);
  }

  unsigned statuses[8] = {};
  unsigned atomics_ok[2][16] = {};
  for (int n = 0; n < 40000; n++) {
    unsigned which = rng() % 7;
    const Setup& setup = setups[which];
    Key key = pools[which][rng() % setup.pool];
    key = with_noise(key, (setup.descriptor >> 4) & 15, rng);
    if ((setup.descriptor & 3) == MAP_ARRAY)
      for (int i = 4; i < 16; i++)
        key.bytes[i] = uint8_t(rng());
    unsigned op = (rng() % 10 == 0) ? rng() % 16 : (rng() % 3 == 0) ? AND + rng() % 7 : rng() % 7;
    uint64_t operand = (rng() % 4 == 0) ? rng() : rng() % 100;
    if (rng() % 8 == 0)
      operand = (rng() % 2) ? ~uint64_t(0) : 0;
    Call call = make_call(op, setup.map, key, operand, 0);
    Result peek = spec.execute(make_call(LOOKUP, setup.map, key));
    call.compare = (rng() % 2) ? peek.value : peek.value + 1;

    Result want = spec.execute(call);
    Result got = engine.execute(call);
    statuses[want.status & 7]++;
    if (want.status == OK && ((setup.descriptor & 3) == MAP_HASH || (setup.descriptor & 3) == MAP_ARRAY))
      atomics_ok[(setup.descriptor & 3) == MAP_ARRAY][op]++;
    EXPECT(got.status == want.status && got.value == want.value,
           "call %d op %u map %u gave status %u value 0x%llx, expected status %u value 0x%llx", n, op, setup.map,
           unsigned(got.status), (ull)got.value, unsigned(want.status), (ull)want.value);
    if (n % 400 == 399) {
      auto changed = changed_words(spec.words, snapshot(engine));
      EXPECT(changed.empty(), "after call %d bank %u word %u differs", n, changed.empty() ? 0 : changed[0].first,
             changed.empty() ? 0 : changed[0].second);
    }
  }
  for (unsigned status = OK; status <= BAD_CALL; status++)
    EXPECT(statuses[status] > 100, "status %u seen only %u times", status, statuses[status]);
  for (unsigned type = 0; type < 2; type++)
    for (unsigned op : {FETCH_ADD, CMPXCHG, AND, OR, XOR, FETCH_AND, FETCH_OR, FETCH_XOR, EXCHANGE})
      EXPECT(atomics_ok[type][op] > 50, "%s code %u returned ok only %u times", type ? "array" : "hash", op,
             atomics_ok[type][op]);
}

// MAIN
struct TestCase {
  const char* name;
  void (*body)();
};

static const TestCase tests[] = {
    {"hash_vectors", test_hash_vectors},
    {"key_mask", test_key_mask},
    {"sequencer_key", test_sequencer_key},
    {"sequencer_rate_rules", test_sequencer_rate_rules},
    {"lpm_key", test_lpm_key},
    {"word_bits", test_word_bits},
    {"descriptors", test_descriptors},
    {"hash_route", test_hash_route},
    {"hash_size_clamp", test_hash_size_clamp},
    {"hash_address_wrap", test_hash_address_wrap},
    {"hash_operations", test_hash_operations},
    {"hash_word_layout", test_hash_word_layout},
    {"hash_key_masking", test_hash_key_masking},
    {"hash_map_id", test_hash_map_id},
    {"bucket_full", test_bucket_full},
    {"free_way_reuse", test_free_way_reuse},
    {"duplicate_ways", test_duplicate_ways},
    {"array_route", test_array_route},
    {"array_operations", test_array_operations},
    {"array_lanes", test_array_lanes},
    {"array_bounds", test_array_bounds},
    {"array_address_wrap", test_array_address_wrap},
    {"lpm_walk", test_lpm_walk},
    {"lpm_wrap", test_lpm_wrap},
    {"lpm_through_array", test_lpm_through_array},
    {"trie_builder_random", test_trie_builder_random},
    {"trie_builder_limits", test_trie_builder_limits},
    {"operation_table", test_operation_table},
    {"atomic_cases", test_atomic_cases},
    {"bad_call_matrix", test_bad_call_matrix},
    {"code_high_bits", test_code_high_bits},
    {"engine_reset", test_engine_reset},
    {"random_calls", test_random_calls},
};

int main(int argc, char** argv) {
  int passed = 0, failed = 0;
  for (const auto& test : tests) {
    if (argc > 1) {
      bool chosen = false;
      for (int i = 1; i < argc; i++)
        chosen |= std::strcmp(argv[i], test.name) == 0;
      if (!chosen)
        continue;
    }
    failed_checks = 0;
    first_failure.clear();
    try {
      test.body();
    } catch (const std::exception& error) {
      note_failure(0, "exception %s", error.what());
    }
    if (failed_checks == 0) {
      std::printf("PASS %s\n", test.name);
      passed++;
    } else {
      std::printf("FAIL %s: %s", test.name, first_failure.c_str());
      if (failed_checks > 1)
        std::printf(" (%d failed checks)", failed_checks);
      std::printf("\n");
      failed++;
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return (failed == 0 && passed > 0) ? 0 : 1;
}
