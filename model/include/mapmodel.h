#ifndef MAPMODEL_H
#define MAPMODEL_H

#include <cstdint>
#include <map>
#include <vector>

namespace mapmodel {

// CODES
enum Op : uint8_t { LOOKUP = 0, UPDATE = 1, INSERT = 2, REPLACE = 3, DELETE = 4, FETCH_ADD = 5, CMPXCHG = 6,
                    LPM_LOOKUP = 7, FENCE = 8, AND = 9, OR = 10, XOR = 11, FETCH_AND = 12, FETCH_OR = 13,
                    FETCH_XOR = 14, EXCHANGE = 15 };
enum Status : uint8_t { OK = 0, NOT_FOUND = 1, EXISTS = 2, BUCKET_FULL = 3, CMP_FAILED = 4, BAD_CALL = 5 };
enum MapType : uint8_t { MAP_NONE = 0, MAP_HASH = 1, MAP_ARRAY = 2, MAP_LPM = 3 };

// SIZES
constexpr unsigned NUM_BANKS = 8;
constexpr unsigned BANK_WORDS = 1024;
constexpr unsigned NUM_MAPS = 16;
constexpr unsigned WORD_BITS = 216;
constexpr unsigned TRIE_NODE_WORDS = 32;
constexpr unsigned TRIE_MAX_NODES = 32;

// WORD FIELDS
constexpr unsigned WORD_VALUE_LSB = 0;
constexpr unsigned WORD_VALID_BIT = 64;
constexpr unsigned WORD_MAP_LSB = 65;
constexpr unsigned WORD_KEY_LSB = 72;
constexpr unsigned WORD_LANE1_LSB = 72;

// DESCRIPTOR FIELDS
constexpr unsigned DESC_TYPE_LSB = 0;
constexpr unsigned DESC_KEYLEN_LSB = 4;
constexpr unsigned DESC_SIZE_LSB = 8;
constexpr unsigned DESC_BASE_LSB = 16;

struct Key { uint8_t bytes[16]; };                      // byte n = key bits 8n+7:8n
struct Call { uint8_t op; uint8_t map; Key key; uint64_t operand; uint64_t compare; };
struct Result { uint8_t status; uint64_t value; bool operator==(const Result& other) const; };
struct Route { bool bad; unsigned bank; unsigned word; unsigned lane; unsigned bucket; uint16_t digest; };
struct Word { uint64_t part[4]; };                      // part[0] = bits 63:0, part[3] = bits 215:192

bool operator==(const Key& a, const Key& b);
bool operator==(const Word& a, const Word& b);

// HASH AND KEYS
uint32_t key_hash(const Key& masked_key, unsigned map);
Key key_mask(const Key& key, unsigned length_minus_one);
void key_from_index(uint32_t index, Key& key);
Key lpm_key(uint32_t address);                          // first octet (address bits 31:24) in byte 0
uint32_t index_key_word(const Key& key);                // key bits 31:0

// WORD BITS
uint64_t get_bits(const Word& w, unsigned lsb, unsigned width);
void set_bits(Word& w, unsigned lsb, unsigned width, uint64_t value);

// DESCRIPTORS
uint32_t make_descriptor(unsigned type, unsigned key_length_minus_one, unsigned size, unsigned base);

// NAMES
const char* op_name(unsigned op);
const char* status_name(unsigned status);

class Engine {
public:
  Engine();
  void reset();
  void set_descriptor(unsigned map, uint32_t descriptor);
  uint32_t descriptor(unsigned map) const;
  Route route(const Call& call) const;
  Result execute(const Call& call);
  const Word& word(unsigned bank, unsigned address) const;
  void set_word(unsigned bank, unsigned address, const Word& w);

private:
  Result execute_hash(const Call& call, const Route& where);
  Result execute_array(const Call& call, const Route& where);
  Result atomic(Word& w, unsigned lsb, unsigned op, uint64_t operand);
  Result walk(const Call& call, const Route& where) const;

  std::vector<Word> words_;                             // bank * 1024 + address
  uint32_t descriptors_[NUM_MAPS];
};

class TrieBuilder {
public:
  TrieBuilder(unsigned base_word, unsigned max_nodes);
  void add(uint32_t prefix, unsigned length, uint16_t route);
  void remove(uint32_t prefix, unsigned length);

  struct LaneWrite { unsigned word; unsigned lane; uint64_t value; };
  std::vector<LaneWrite> build();
  uint16_t reference_lookup(uint32_t address) const;

  unsigned nodes_in_use() const;
  const std::vector<uint64_t>& image() const { return image_; }   // lane (node * 32 + word) * 2 + lane

private:
  enum class NodeState : uint8_t { FREE, IN_USE, RETIRING };

  unsigned base_word_;
  unsigned max_nodes_;
  std::map<uint64_t, uint16_t> prefixes_;               // (length << 32) | masked prefix
  std::map<uint64_t, unsigned> nodes_;                  // (level << 32) | path octets
  std::vector<NodeState> state_;
  std::vector<uint64_t> image_;
};

}

#endif
