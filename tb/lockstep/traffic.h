#pragma once

#include <cstdint>
#include <random>
#include <vector>

#include "signals.h"

namespace lockstep {

// CALL CODES
enum Op : uint8_t { LOOKUP = 0, UPDATE = 1, INSERT = 2, REPLACE = 3, DELETE = 4, FETCH_ADD = 5, CMPXCHG = 6,
                    LPM_LOOKUP = 7, FENCE = 8, AND = 9, EXCHANGE = 15 };
enum MapType : unsigned { MAP_NONE = 0, MAP_HASH = 1, MAP_ARRAY = 2, MAP_LPM = 3 };
enum Kind : unsigned { KIND_HASH, KIND_ARRAY, KIND_WALK, KIND_FENCE, KIND_BAD, KINDS };

struct Call {
  uint8_t op = 0;
  uint8_t map = 0;
  uint8_t key[16] = {};
  uint64_t operand = 0;
  uint64_t compare = 0;
};

void pack(const Call& call, unsigned port, uint32_t* req_call);

// What the bank's hazard check sees of a call: its entry is the masked key of a hash call or the word of an
// array call.
struct Entry {
  uint8_t map = 0;
  uint16_t word = 0;
  uint8_t key[16] = {};
  bool operator==(const Entry& other) const;
};

// Codes 9 to 15 are atomics on hash and array maps only where new_codes is set, and bad calls otherwise.
Kind classify(const Call& call, uint32_t descriptor, bool new_codes);
Entry entry_of(const Call& call, uint32_t descriptor);

// MAP LAYOUT
enum : unsigned {
  kMapTiny = 0,        // hash, one bucket a bank
  kMapSmall = 1,       // hash, two buckets a bank
  kMapShort = 2,       // hash, four buckets a bank
  kMapWord = 3,        // array, one word a bank
  kMapWords = 4,       // array, four neighbouring words a bank
  kMapTrie0 = 5,       // LPM, walker of bank 0
  kMapTrie4 = 6,       // LPM, walker of bank 4
  kMapTrieWords = 7,   // array over both tries
  kMapWide = 8,        // hash, 32 buckets a bank
  kMapNone = 9,        // type none over a live region
  kMapTwoByte = 10,    // hash, 2-byte keys
  kMapArray = 11,      // array, 32 words a bank
  kMapUpperHash = 12,  // hash, 12-byte keys
  kMapNodeWords = 13,  // array over the one-node trie
  kMapUpperArray = 14, // array, 8 words a bank
  kMapNode = 15,       // LPM, one node
};

constexpr unsigned kTrieBase0 = 512;
constexpr unsigned kTrieBase4 = 768;

uint32_t descriptor(unsigned type, unsigned key_bytes, unsigned size, unsigned base);
uint32_t initial_descriptor(unsigned map);

// TRAFFIC
enum Category { HOT_HASH, WIDE_HASH, ARRAY, TRIE_WRITE, TRIE_READ, WALK, FENCE_CALL, BAD, CATEGORIES };

class Traffic {
public:
  Traffic(uint64_t seed, bool new_codes);

  void new_burst();
  bool make(unsigned port, const bool* open, const uint32_t* descriptors, uint64_t last_value, Call& call);
  uint32_t rewrite(unsigned map);

  uint64_t random() { return rng_(); }
  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng_); }
  unsigned below(unsigned n) { return n ? unsigned(rng_() % n) : 0; }

  double offer[kPorts];
  double ready[kPorts];

private:
  bool pick_map(const std::vector<unsigned>& maps, const bool* open, unsigned& map);
  void hash_call(unsigned map, uint32_t descriptor, uint64_t last_value, Call& call);
  void array_call(unsigned map, uint32_t descriptor, uint64_t last_value, Call& call);
  bool trie_word(const bool* open, const uint32_t* descriptors, Call& call);
  void walk_call(unsigned map, Call& call);
  bool bad_call(const bool* open, const uint32_t* descriptors, Call& call);
  uint8_t octet(unsigned level);
  void add_noise(Call& call, unsigned from);

  std::mt19937_64 rng_;
  bool new_codes_;
  unsigned weight_[CATEGORIES];
  double repeat_ = 0;
  double noise_ = 0;
  double atomic_ = 0;
  std::vector<std::vector<uint8_t>> keys_[kMaps];
  std::vector<uint32_t> indices_[kMaps];
  std::vector<uint8_t> octets_[4];
  Call last_[kPorts];
  Category last_category_[kPorts];
  bool has_last_[kPorts] = {};
};

}
