#include "traffic.h"

#include <algorithm>
#include <cstring>

namespace lockstep {

// CALLS
void pack(const Call& call, unsigned port, uint32_t* req_call) {
  unsigned lsb = port * kCallBits;
  set_field(req_call, lsb + kCallOp, 4, call.op);
  set_field(req_call, lsb + kCallMap, 4, call.map);
  for (unsigned i = 0; i < 16; i++) set_field(req_call, lsb + kCallKey + 8 * i, 8, call.key[i]);
  set_field(req_call, lsb + kCallOperand, 64, call.operand);
  set_field(req_call, lsb + kCallCompare, 64, call.compare);
}

bool Entry::operator==(const Entry& other) const {
  return map == other.map && word == other.word && std::memcmp(key, other.key, sizeof key) == 0;
}

static uint32_t index_of(const Call& call) {
  return uint32_t(call.key[0]) | uint32_t(call.key[1]) << 8 | uint32_t(call.key[2]) << 16 |
         uint32_t(call.key[3]) << 24;
}

static unsigned array_elements(uint32_t descriptor) {
  unsigned size = std::min((descriptor >> 8) & 15u, 10u);
  return 1u << (size + 4);
}

Kind classify(const Call& call, uint32_t descriptor, bool new_codes) {
  bool atomic = call.op <= CMPXCHG || (new_codes && call.op >= AND);
  switch (descriptor & 3u) {
    case MAP_HASH:
      return atomic ? KIND_HASH : KIND_BAD;
    case MAP_ARRAY:
      if (!atomic || call.op == DELETE) return KIND_BAD;
      return index_of(call) < array_elements(descriptor) ? KIND_ARRAY : KIND_BAD;
    case MAP_LPM:
      return call.op == LPM_LOOKUP ? KIND_WALK : call.op == FENCE ? KIND_FENCE : KIND_BAD;
    default:
      return KIND_BAD;
  }
}

Entry entry_of(const Call& call, uint32_t descriptor) {
  Entry entry;
  entry.map = call.map;
  if ((descriptor & 3u) == MAP_ARRAY) {
    entry.word = uint16_t(((descriptor >> 16) + (index_of(call) >> 4)) & 1023u);
  } else {
    unsigned length = ((descriptor >> 4) & 15u) + 1;
    std::memcpy(entry.key, call.key, length);
  }
  return entry;
}

// MAP LAYOUT
// Every map keeps to its own region of words, and a rewritten descriptor never overlaps another map. Maps 7
// and 13 cover the tries, which is the one overlap the specification allows. The region of map 9 is only
// ever named by a descriptor of type none.
namespace {

struct Region {
  unsigned type;
  unsigned first;
  unsigned words;
};

const Region kRegions[kMaps] = {
    {MAP_HASH, 0, 4},     {MAP_HASH, 4, 12},   {MAP_HASH, 16, 32},     {MAP_ARRAY, 48, 4},
    {MAP_ARRAY, 52, 12},  {MAP_LPM, 512, 256}, {MAP_LPM, 768, 256},    {MAP_ARRAY, 512, 512},
    {MAP_HASH, 64, 128},  {MAP_NONE, 0, 1024}, {MAP_HASH, 320, 128},   {MAP_ARRAY, 448, 64},
    {MAP_HASH, 192, 64},  {MAP_ARRAY, 288, 32}, {MAP_ARRAY, 256, 32},  {MAP_LPM, 288, 32},
};

// Trie nodes are written through the array map that covers them. Child entries name only the trie's own
// nodes, which keeps every walk inside its region.
struct Trie {
  unsigned map;
  unsigned words_map;
  unsigned nodes;
};

// The one-node trie fills quickly, so it gets a fifth of the trie words and of the walks.
const Trie kTries[] = {{kMapTrie0, kMapTrieWords, 8}, {kMapTrie4, kMapTrieWords, 8}, {kMapTrie0, kMapTrieWords, 8},
                       {kMapTrie4, kMapTrieWords, 8}, {kMapNode, kMapNodeWords, 1}};

const std::vector<unsigned> kHotMaps = {kMapTiny, kMapSmall, kMapShort, kMapTwoByte, kMapUpperHash};
const std::vector<unsigned> kArrayMaps = {kMapWord, kMapWords, kMapArray, kMapUpperArray};
const std::vector<unsigned> kTrieMaps = {kMapTrie0, kMapTrie4, kMapNode};
const std::vector<unsigned> kWalkMaps = {kMapTrie0, kMapTrie4, kMapTrie0, kMapTrie4, kMapNode};
const std::vector<unsigned> kHashMaps = {kMapTiny, kMapSmall, kMapShort, kMapWide, kMapTwoByte, kMapUpperHash};

unsigned type_of(uint32_t descriptor) { return descriptor & 3u; }

}

uint32_t descriptor(unsigned type, unsigned key_bytes, unsigned size, unsigned base) {
  return type | (key_bytes - 1) << 4 | size << 8 | base << 16;
}

uint32_t initial_descriptor(unsigned map) {
  switch (map) {
    case kMapTiny: return descriptor(MAP_HASH, 4, 0, 0);
    case kMapSmall: return descriptor(MAP_HASH, 16, 1, 4);
    case kMapShort: return descriptor(MAP_HASH, 8, 2, 16);
    case kMapWord: return descriptor(MAP_ARRAY, 1, 0, 48);
    case kMapWords: return descriptor(MAP_ARRAY, 1, 2, 52);
    case kMapTrie0: return descriptor(MAP_LPM, 1, 0, kTrieBase0);
    case kMapTrie4: return descriptor(MAP_LPM, 1, 1, kTrieBase4);
    case kMapTrieWords: return descriptor(MAP_ARRAY, 1, 9, kTrieBase0);
    case kMapWide: return descriptor(MAP_HASH, 16, 5, 64);
    case kMapNone: return descriptor(MAP_NONE, 8, 3, 192);
    case kMapTwoByte: return descriptor(MAP_HASH, 2, 3, 320);
    case kMapArray: return descriptor(MAP_ARRAY, 1, 5, 448);
    case kMapUpperHash: return descriptor(MAP_HASH, 12, 2, 192);
    case kMapNodeWords: return descriptor(MAP_ARRAY, 1, 5, 288);
    case kMapUpperArray: return descriptor(MAP_ARRAY, 1, 3, 256);
    case kMapNode: return descriptor(MAP_LPM, 1, 1, 288);
    default: return 0;
  }
}

uint32_t Traffic::rewrite(unsigned map) {
  const Region& region = kRegions[map];
  static const unsigned key_bytes[] = {1, 2, 3, 4, 8, 12, 16};
  if (region.type == MAP_NONE) return descriptor(MAP_NONE, key_bytes[below(7)], below(16), below(1024));
  if (below(10) == 0) return 0;

  // A map that covers tries mostly covers one whole trie or its whole region, so that trie words keep being
  // written.
  if (below(8) != 0) {
    std::vector<std::pair<unsigned, unsigned>> windows;
    for (const Trie& trie : kTries)
      if (trie.words_map == map) windows.push_back({kRegions[trie.map].first, 32 * trie.nodes});
    if (!windows.empty()) {
      windows.push_back({region.first, region.words});
      auto window = windows[below(unsigned(windows.size()))];
      unsigned size = 0;
      while ((1u << size) < window.second) size++;
      return descriptor(MAP_ARRAY, 1, size, window.first);
    }
  }
  switch (region.type) {
    case MAP_HASH: {
      unsigned largest = 0;
      while (largest < 8 && (4u << (largest + 1)) <= region.words) largest++;
      unsigned size = below(largest + 1);
      unsigned base = region.first + 4 * below((region.words - (4u << size)) / 4 + 1);
      return descriptor(MAP_HASH, key_bytes[below(7)], size, base);
    }
    case MAP_ARRAY: {
      unsigned largest = 0;
      while (largest < 10 && (1u << (largest + 1)) <= region.words) largest++;
      unsigned size = below(largest + 1);
      unsigned base = region.first + below(region.words - (1u << size) + 1);
      return descriptor(MAP_ARRAY, 1, size, base);
    }
    default:
      return descriptor(MAP_LPM, 1, below(2), region.first);
  }
}

// BURSTS
Traffic::Traffic(uint64_t seed, bool new_codes) : rng_(seed), new_codes_(new_codes) {
  for (unsigned level = 0; level < 4; level++)
    for (unsigned i = 0; i < (level ? 3u : 5u); i++) octets_[level].push_back(uint8_t(random()));
  for (unsigned p = 0; p < kPorts; p++) {
    offer[p] = 1.0;
    ready[p] = 1.0;
  }
  new_burst();
}

// Most bursts lean on one part of the engine, and each draws its own offer and back-pressure pattern.
void Traffic::new_burst() {
  static const unsigned base[CATEGORIES] = {20, 10, 15, 9, 3, 12, 2, 6};
  std::copy(base, base + CATEGORIES, weight_);
  switch (below(6)) {
    case 1: weight_[HOT_HASH] = 80; break;
    case 2: weight_[ARRAY] = 60; break;
    case 3: weight_[WALK] = 50; weight_[TRIE_WRITE] = 20; weight_[FENCE_CALL] = 6; break;
    case 4: weight_[BAD] = 40; break;
    case 5: weight_[WIDE_HASH] = 60; break;
    default: break;
  }
  repeat_ = std::vector<double>{0.0, 0.2, 0.5, 0.8}[below(4)];
  noise_ = below(2) ? 0.5 : 0.0;
  atomic_ = 0.3 + 0.6 * uniform();

  // KEY POOLS
  // Near misses differ from the first key of their pool in one byte only, to reach every part of the key
  // compares.
  unsigned hot = std::vector<unsigned>{1, 2, 3, 6, 12, 40}[below(6)];
  bool near_misses = below(2);
  for (unsigned map = 0; map < kMaps; map++) {
    keys_[map].clear();
    unsigned count = map == kMapWide ? 256 : hot;
    for (unsigned i = 0; i < count; i++) {
      std::vector<uint8_t> key(16);
      for (auto& byte : key) byte = uint8_t(random());
      if (near_misses && i > 0) {
        key = keys_[map][0];
        key[below(16)] ^= uint8_t(1 + below(255));
      }
      keys_[map].push_back(key);
    }
    indices_[map].clear();
    uint32_t first = below(1024);
    for (uint32_t step : {0u, 8u, 16u, 1u, 24u, 9u, 32u}) indices_[map].push_back(first + step);
  }

  // OFFERS AND BACK-PRESSURE
  unsigned offer_mode = below(4);
  unsigned ready_mode = below(4);
  for (unsigned p = 0; p < kPorts; p++) {
    switch (offer_mode) {
      case 0: offer[p] = 1.0; break;
      case 1: offer[p] = 0.1 + 0.9 * uniform(); break;
      case 2: offer[p] = 0.02 + 0.2 * uniform(); break;
      default: offer[p] = below(2) ? 1.0 : 0.3 * uniform(); break;
    }
    switch (ready_mode) {
      case 0: ready[p] = 1.0; break;
      case 1: ready[p] = 0.2 + 0.8 * uniform(); break;
      case 2: ready[p] = below(4) == 0 ? 0.02 : 0.5 + 0.5 * uniform(); break;
      default: ready[p] = 0.1 + 0.4 * uniform(); break;
    }
  }
}

// CALL SELECTION
bool Traffic::pick_map(const std::vector<unsigned>& maps, const bool* open, unsigned& map) {
  std::vector<unsigned> choices;
  for (unsigned m : maps)
    if (open[m]) choices.push_back(m);
  if (choices.empty()) return false;
  map = choices[below(unsigned(choices.size()))];
  return true;
}

void Traffic::add_noise(Call& call, unsigned from) {
  if (uniform() >= noise_) return;
  for (unsigned i = from; i < 16; i++) call.key[i] = uint8_t(random());
}

// Operands stay small and the compare is often the port's last result, to let compare-exchange succeed on a
// hot key.
void Traffic::hash_call(unsigned map, uint32_t descriptor, uint64_t last_value, Call& call) {
  static const uint8_t plain[] = {LOOKUP, LOOKUP, LOOKUP, UPDATE, INSERT, INSERT, REPLACE, DELETE, DELETE};
  const auto& pool = keys_[map];
  const auto& key = pool[below(unsigned(pool.size()))];
  unsigned length = ((descriptor >> 4) & 15u) + 1;
  call.map = uint8_t(map);
  std::memset(call.key, 0, sizeof call.key);
  std::memcpy(call.key, key.data(), length);
  add_noise(call, length);
  if (uniform() >= atomic_)
    call.op = plain[below(sizeof plain)];
  else if (new_codes_ && below(2))
    call.op = uint8_t(AND + below(7));
  else
    call.op = below(2) ? FETCH_ADD : CMPXCHG;
  call.operand = below(16) == 0 ? random() : below(8);
  call.compare = below(2) ? last_value : below(8);
}

void Traffic::array_call(unsigned map, uint32_t descriptor, uint64_t last_value, Call& call) {
  static const uint8_t ops[] = {LOOKUP, LOOKUP, UPDATE, INSERT, REPLACE, FETCH_ADD, FETCH_ADD, CMPXCHG};
  unsigned elements = array_elements(descriptor);
  uint32_t index = below(4) ? indices_[map][below(unsigned(indices_[map].size()))] % elements : below(elements);
  call.map = uint8_t(map);
  std::memset(call.key, 0, sizeof call.key);
  for (unsigned i = 0; i < 4; i++) call.key[i] = uint8_t(index >> (8 * i));
  add_noise(call, 4);
  call.op = new_codes_ && below(3) == 0 ? uint8_t(AND + below(7)) : ops[below(sizeof ops)];
  call.operand = below(4) == 0 ? random() : below(8);
  call.compare = below(2) ? last_value : below(8);
}

uint8_t Traffic::octet(unsigned level) {
  if (below(8) == 0) return uint8_t(random());
  return octets_[level][below(unsigned(octets_[level].size()))];
}

// Trie words are written as array updates of element ((word - base) * 2 + lane) * 8 + bank, with the base of
// the covering map's current descriptor. A word outside that map's array is not written.
bool Traffic::trie_word(const bool* open, const uint32_t* descriptors, Call& call) {
  const Trie& trie = kTries[below(sizeof kTries / sizeof kTries[0])];
  uint32_t words = descriptors[trie.words_map];
  if (!open[trie.words_map] || type_of(words) != MAP_ARRAY) return false;
  unsigned bank = below(2) ? 4 : 0;
  unsigned level = below(4);
  unsigned word = kRegions[trie.map].first + 32 * below(trie.nodes) + (octet(level) >> 3);
  unsigned lane = below(2);
  unsigned array_base = (words >> 16) & 1023u;
  if (word < array_base || word - array_base >= array_elements(words) / 16) return false;
  uint32_t element = ((word - array_base) * 2 + lane) * 8 + bank;
  uint64_t value = 0;
  for (unsigned e = 0; e < 4; e++) {
    uint64_t entry = below(5) < 2 ? 0x8000u | below(trie.nodes) : below(4) == 0 ? 0 : 1 + below(0x7FFF);
    value |= entry << (16 * e);
  }
  call.map = uint8_t(trie.words_map);
  std::memset(call.key, 0, sizeof call.key);
  for (unsigned i = 0; i < 4; i++) call.key[i] = uint8_t(element >> (8 * i));
  call.op = UPDATE;
  call.operand = value;
  call.compare = 0;
  return true;
}

void Traffic::walk_call(unsigned map, Call& call) {
  call.map = uint8_t(map);
  std::memset(call.key, 0, sizeof call.key);
  for (unsigned level = 0; level < 4; level++) call.key[level] = octet(level);
  add_noise(call, 4);
  call.op = LPM_LOOKUP;
  call.operand = 0;
  call.compare = 0;
}

bool Traffic::bad_call(const bool* open, const uint32_t* descriptors, Call& call) {
  unsigned map = 0;
  std::memset(call.key, 0, sizeof call.key);
  for (unsigned i = 0; i < 16; i++) call.key[i] = uint8_t(random());
  call.operand = below(8);
  call.compare = 0;
  switch (below(6)) {
    case 0:
      map = below(kMaps);
      if (!open[map] || type_of(descriptors[map]) == MAP_HASH || type_of(descriptors[map]) == MAP_ARRAY)
        return false;
      call.op = uint8_t(AND + below(7));
      break;
    case 1:
      if (!pick_map(kHashMaps, open, map)) return false;
      call.op = uint8_t(LPM_LOOKUP + below(2));
      break;
    case 2:
      if (!pick_map(kTrieMaps, open, map)) return false;
      call.op = uint8_t(below(7));
      break;
    case 3: {
      std::vector<unsigned> none;
      for (unsigned m = 0; m < kMaps; m++)
        if (type_of(descriptors[m]) == MAP_NONE) none.push_back(m);
      if (!pick_map(none, open, map)) return false;
      call.op = uint8_t(below(16));
      break;
    }
    case 4:
      if (!pick_map(kArrayMaps, open, map)) return false;
      call.op = DELETE;
      break;
    default: {
      if (!pick_map(kArrayMaps, open, map)) return false;
      uint32_t index = array_elements(descriptors[map]) + below(64);
      for (unsigned i = 0; i < 4; i++) call.key[i] = uint8_t(index >> (8 * i));
      call.op = UPDATE;
      break;
    }
  }
  call.map = uint8_t(map);
  return true;
}

bool Traffic::make(unsigned port, const bool* open, const uint32_t* descriptors, uint64_t last_value, Call& call) {
  // same map and key as the port's last call
  // A repeat keeps its code, so it is dropped where the map has since become a hash or array map and the code is
  // one of 9 to 15.
  const Call& last = last_[port];
  bool repeat = has_last_[port] && uniform() < repeat_ && open[last.map];
  if (repeat && !new_codes_ && last.op >= AND) {
    unsigned type = type_of(descriptors[last.map]);
    repeat = type != MAP_HASH && type != MAP_ARRAY;
  }
  if (repeat) {
    Category category = last_category_[port];
    call = last_[port];
    if (category == HOT_HASH || category == WIDE_HASH) {
      Call fresh;
      hash_call(call.map, descriptors[call.map], last_value, fresh);
      call.op = fresh.op;
      call.operand = fresh.operand;
      call.compare = fresh.compare;
    } else if (category == ARRAY) {
      call.operand = below(8);
      call.compare = last_value;
    }
    return true;
  }

  unsigned total = 0;
  for (unsigned c = 0; c < CATEGORIES; c++) total += weight_[c];
  for (unsigned attempt = 0; attempt < 4; attempt++) {
    unsigned draw = below(total);
    unsigned c = 0;
    while (draw >= weight_[c]) draw -= weight_[c++];
    Category category = Category(c);
    unsigned map = 0;
    bool made = true;
    switch (category) {
      case HOT_HASH:
        made = pick_map(kHotMaps, open, map);
        if (made) hash_call(map, descriptors[map], last_value, call);
        break;
      case WIDE_HASH:
        made = open[kMapWide];
        if (made) hash_call(kMapWide, descriptors[kMapWide], last_value, call);
        break;
      case ARRAY:
        made = pick_map(kArrayMaps, open, map);
        if (made) array_call(map, descriptors[map], last_value, call);
        break;
      case TRIE_WRITE:
        made = trie_word(open, descriptors, call);
        break;
      case TRIE_READ:
        made = trie_word(open, descriptors, call);
        if (made) call.op = LOOKUP;
        break;
      case WALK:
        made = pick_map(kWalkMaps, open, map);
        if (made) walk_call(map, call);
        break;
      case FENCE_CALL:
        made = pick_map(kWalkMaps, open, map);
        if (made) {
          walk_call(map, call);
          call.op = FENCE;
        }
        break;
      default:
        made = bad_call(open, descriptors, call);
        break;
    }
    if (!made) continue;
    last_[port] = call;
    last_category_[port] = category;
    has_last_[port] = true;
    return true;
  }
  return false;
}

}
