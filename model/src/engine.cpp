#include "mapmodel.h"

#include <algorithm>
#include <stdexcept>

namespace mapmodel {

namespace {

constexpr unsigned WORD_MASK = BANK_WORDS - 1;
constexpr unsigned HASH_SIZE_LIMIT = 8;               // log2 buckets per bank
constexpr unsigned ARRAY_SIZE_LIMIT = 10;             // log2 words per bank
constexpr unsigned LPM_CHILD_BIT = 15;

struct Fields {
  unsigned type;
  unsigned key_length_minus_one;
  unsigned size;
  unsigned base;
};

Fields fields(uint32_t descriptor)
{
  return {(descriptor >> DESC_TYPE_LSB) & 0x3, (descriptor >> DESC_KEYLEN_LSB) & 0xF,
          (descriptor >> DESC_SIZE_LSB) & 0xF, (descriptor >> DESC_BASE_LSB) & 0x3FF};
}

Key stored_key(const Word& w)
{
  Key key{};
  for (unsigned i = 0; i < 16; i++)
    key.bytes[i] = uint8_t(get_bits(w, WORD_KEY_LSB + 8 * i, 8));
  return key;
}

void store_key(Word& w, const Key& key)
{
  for (unsigned i = 0; i < 16; i++)
    set_bits(w, WORD_KEY_LSB + 8 * i, 8, key.bytes[i]);
}

unsigned lane_lsb(unsigned lane)
{
  return lane ? WORD_LANE1_LSB : WORD_VALUE_LSB;
}

}

Engine::Engine() : words_(NUM_BANKS * BANK_WORDS), descriptors_{}
{
}

void Engine::reset()
{
  std::fill(words_.begin(), words_.end(), Word{});
}

void Engine::set_descriptor(unsigned map, uint32_t descriptor)
{
  if (map >= NUM_MAPS)
    throw std::out_of_range("mapmodel: map id past 15");
  descriptors_[map] = descriptor;
}

uint32_t Engine::descriptor(unsigned map) const
{
  if (map >= NUM_MAPS)
    throw std::out_of_range("mapmodel: map id past 15");
  return descriptors_[map];
}

const Word& Engine::word(unsigned bank, unsigned address) const
{
  if (bank >= NUM_BANKS || address >= BANK_WORDS)
    throw std::out_of_range("mapmodel: bank word outside the banks");
  return words_[bank * BANK_WORDS + address];
}

void Engine::set_word(unsigned bank, unsigned address, const Word& w)
{
  if (bank >= NUM_BANKS || address >= BANK_WORDS)
    throw std::out_of_range("mapmodel: bank word outside the banks");
  Word& stored = words_[bank * BANK_WORDS + address];
  stored = w;
  stored.part[3] &= (uint64_t(1) << (WORD_BITS - 192)) - 1;
}

// ROUTE
Route Engine::route(const Call& call) const
{
  unsigned op = call.op & 0xF;
  unsigned map = call.map & 0xF;
  Fields desc = fields(descriptors_[map]);
  Route where{false, 0, 0, 0, 0, uint16_t(call.key.bytes[0] | call.key.bytes[1] << 8)};
  bool valid = false;

  switch (desc.type) {
  case MAP_HASH: {
    uint32_t h = key_hash(key_mask(call.key, desc.key_length_minus_one), map);
    unsigned size = std::min(desc.size, HASH_SIZE_LIMIT);
    unsigned bucket = (h >> 3) & ((1u << size) - 1);
    where.digest = uint16_t(h >> 16);
    where.bank = h & 0x7;
    where.word = ((desc.base & ~3u) + 4 * bucket) & WORD_MASK;
    valid = op != LPM_LOOKUP && op != FENCE;
    break;
  }

  case MAP_ARRAY: {
    uint32_t index = index_key_word(call.key);
    unsigned size = std::min(desc.size, ARRAY_SIZE_LIMIT);
    where.bank = index & 0x7;
    where.word = (desc.base + (index >> 4)) & WORD_MASK;
    where.lane = (index >> 3) & 0x1;
    valid = op != LPM_LOOKUP && op != FENCE && op != DELETE && (index >> (size + 4)) == 0;
    break;
  }

  case MAP_LPM:
    where.bank = (desc.size & 0x1) ? 4 : 0;
    where.word = desc.base & ~31u;
    valid = op == LPM_LOOKUP || op == FENCE;
    break;

  default:
    break;
  }

  if (!valid) {
    where.bad = true;
    where.bank = 0;
    where.word = 0;
    where.lane = 0;
  }
  where.bucket = where.word >> 2;
  return where;
}

// EXECUTE
Result Engine::execute(const Call& call)
{
  Route where = route(call);
  if (where.bad)
    return {BAD_CALL, 0};

  switch (fields(descriptors_[call.map & 0xF]).type) {
  case MAP_HASH:
    return execute_hash(call, where);
  case MAP_ARRAY:
    return execute_array(call, where);
  default:
    return walk(call, where);
  }
}

Result Engine::execute_hash(const Call& call, const Route& where)
{
  unsigned op = call.op & 0xF;
  unsigned map = call.map & 0xF;
  Key key = key_mask(call.key, fields(descriptors_[map]).key_length_minus_one);
  Word* bank = &words_[where.bank * BANK_WORDS];

  // Match and free way
  int match = -1;
  int free_way = -1;
  for (int way = 0; way < 4; way++) {
    const Word& w = bank[(where.word + way) & WORD_MASK];
    bool valid = get_bits(w, WORD_VALID_BIT, 1);
    if (valid && match < 0 && get_bits(w, WORD_MAP_LSB, 4) == map && stored_key(w) == key)
      match = way;
    if (!valid && free_way < 0)
      free_way = way;
  }

  // Absent key
  if (match < 0) {
    bool creates = op == UPDATE || op == INSERT;
    if (!creates)
      return {NOT_FOUND, 0};
    if (free_way < 0)
      return {BUCKET_FULL, 0};

    // Bits 71:69 and 215:200 keep whatever the free way held.
    Word& w = bank[(where.word + free_way) & WORD_MASK];
    set_bits(w, WORD_VALUE_LSB, 64, call.operand);
    set_bits(w, WORD_VALID_BIT, 1, 1);
    set_bits(w, WORD_MAP_LSB, 4, map);
    store_key(w, key);
    return {OK, 0};
  }

  // Present key
  Word& w = bank[(where.word + match) & WORD_MASK];
  uint64_t old = get_bits(w, WORD_VALUE_LSB, 64);
  switch (op) {
  case LOOKUP:
    return {OK, old};
  case INSERT:
    return {EXISTS, old};
  case UPDATE:
  case REPLACE:
    set_bits(w, WORD_VALUE_LSB, 64, call.operand);
    return {OK, old};
  case DELETE:
    set_bits(w, WORD_VALID_BIT, 1, 0);
    return {OK, old};
  case CMPXCHG:
    if (old != call.compare)
      return {CMP_FAILED, old};
    set_bits(w, WORD_VALUE_LSB, 64, call.operand);
    return {OK, old};
  default:
    return atomic(w, WORD_VALUE_LSB, op, call.operand);
  }
}

Result Engine::execute_array(const Call& call, const Route& where)
{
  Word& w = words_[where.bank * BANK_WORDS + where.word];
  unsigned lsb = lane_lsb(where.lane);
  uint64_t old = get_bits(w, lsb, 64);

  switch (call.op & 0xF) {
  case LOOKUP:
    return {OK, old};
  case INSERT:
    return {EXISTS, old};
  case UPDATE:
  case REPLACE:
    set_bits(w, lsb, 64, call.operand);
    return {OK, old};
  case CMPXCHG:
    if (old != call.compare)
      return {CMP_FAILED, old};
    set_bits(w, lsb, 64, call.operand);
    return {OK, old};
  default:
    return atomic(w, lsb, call.op & 0xF, call.operand);
  }
}

// Fetch-add, and, or, xor, their fetch forms and exchange on a value that exists. The codes without fetch
// return 0, as the BPF atomic instructions without BPF_FETCH leave the source register alone.
Result Engine::atomic(Word& w, unsigned lsb, unsigned op, uint64_t operand)
{
  uint64_t old = get_bits(w, lsb, 64);
  uint64_t value = old;
  bool fetch = true;

  switch (op) {
  case FETCH_ADD: value = old + operand; break;
  case AND:       value = old & operand; fetch = false; break;
  case OR:        value = old | operand; fetch = false; break;
  case XOR:       value = old ^ operand; fetch = false; break;
  case FETCH_AND: value = old & operand; break;
  case FETCH_OR:  value = old | operand; break;
  case FETCH_XOR: value = old ^ operand; break;
  case EXCHANGE:  value = operand; break;
  default:        return {BAD_CALL, 0};
  }

  set_bits(w, lsb, 64, value);
  return {OK, fetch ? old : 0};
}

// LPM WALK
Result Engine::walk(const Call& call, const Route& where) const
{
  if ((call.op & 0xF) == FENCE)
    return {OK, 0};

  const Word* bank = &words_[where.bank * BANK_WORDS];
  unsigned node = 0;
  for (unsigned level = 0; level < 4; level++) {
    unsigned octet = call.key.bytes[level];
    const Word& w = bank[(where.word + TRIE_NODE_WORDS * node + (octet >> 3)) & WORD_MASK];
    unsigned entry = unsigned(get_bits(w, lane_lsb((octet >> 2) & 1) + 16 * (octet & 3), 16));

    if (!(entry >> LPM_CHILD_BIT)) {
      unsigned route = entry & 0x7FFF;
      return route ? Result{OK, route} : Result{NOT_FOUND, 0};
    }
    node = entry & 0x1F;
  }

  // A child entry at level 3 has nowhere to go.
  return {NOT_FOUND, 0};
}

}
