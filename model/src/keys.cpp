#include "mapmodel.h"

#include <cstring>
#include <stdexcept>

namespace mapmodel {

namespace {

uint32_t rotl32(uint32_t x, unsigned n)
{
  return (x << n) | (x >> (32 - n));
}

uint32_t key_word(const Key& key, unsigned j)
{
  return uint32_t(key.bytes[4 * j]) | uint32_t(key.bytes[4 * j + 1]) << 8 | uint32_t(key.bytes[4 * j + 2]) << 16 |
         uint32_t(key.bytes[4 * j + 3]) << 24;
}

void put_key_word(Key& key, unsigned j, uint32_t value)
{
  for (unsigned b = 0; b < 4; b++)
    key.bytes[4 * j + b] = uint8_t(value >> (8 * b));
}

}

bool Result::operator==(const Result& other) const
{
  return status == other.status && value == other.value;
}

bool operator==(const Key& a, const Key& b)
{
  return std::memcmp(a.bytes, b.bytes, sizeof a.bytes) == 0;
}

bool operator==(const Word& a, const Word& b)
{
  for (unsigned p = 0; p < 4; p++)
    if (a.part[p] != b.part[p])
      return false;
  return true;
}

// KEY HASH
uint32_t key_hash(const Key& masked_key, unsigned map)
{
  uint32_t k0 = key_word(masked_key, 0);
  uint32_t k1 = key_word(masked_key, 1);
  uint32_t k2 = key_word(masked_key, 2);
  uint32_t k3 = key_word(masked_key, 3);

  uint32_t a = k0 ^ rotl32(k1, 8) ^ rotl32(k2, 16) ^ rotl32(k3, 24);
  uint32_t b = k1 ^ k3 ^ 0x9E3779B9u;
  uint32_t c = a + rotl32(b, 5) + (map & 0xF);
  uint32_t d = c ^ (c >> 15);
  uint32_t e = d + (d << 7);
  return e ^ (e >> 13);
}

Key key_mask(const Key& key, unsigned length_minus_one)
{
  Key masked{};
  for (unsigned i = 0; i < 16; i++)
    masked.bytes[i] = i <= (length_minus_one & 0xF) ? key.bytes[i] : 0;
  return masked;
}

// SEQUENCER KEYS
void key_from_index(uint32_t index, Key& key)
{
  static const uint32_t offset[4] = {0x243F6A88u, 0x85A308D3u, 0x13198A2Eu, 0x03707344u};

  for (unsigned j = 0; j < 4; j++) {
    uint32_t u = index + offset[j];
    uint32_t v = u ^ (u >> 13);
    uint32_t w = v + (v << 8);
    put_key_word(key, j, w ^ (w >> 11));
  }
}

Key lpm_key(uint32_t address)
{
  Key key{};
  for (unsigned i = 0; i < 4; i++)
    key.bytes[i] = uint8_t(address >> (24 - 8 * i));
  return key;
}

uint32_t index_key_word(const Key& key)
{
  return key_word(key, 0);
}

// WORD BITS
uint64_t get_bits(const Word& w, unsigned lsb, unsigned width)
{
  if (width == 0 || width > 64 || lsb + width > WORD_BITS)
    throw std::out_of_range("mapmodel: word field outside 216 bits");

  unsigned part = lsb / 64;
  unsigned shift = lsb % 64;
  uint64_t value = w.part[part] >> shift;
  if (shift != 0 && part < 3)
    value |= w.part[part + 1] << (64 - shift);
  return width == 64 ? value : value & ((uint64_t(1) << width) - 1);
}

void set_bits(Word& w, unsigned lsb, unsigned width, uint64_t value)
{
  if (width == 0 || width > 64 || lsb + width > WORD_BITS)
    throw std::out_of_range("mapmodel: word field outside 216 bits");

  for (unsigned i = 0; i < width; i++) {
    unsigned bit = lsb + i;
    uint64_t mask = uint64_t(1) << (bit % 64);
    if ((value >> i) & 1)
      w.part[bit / 64] |= mask;
    else
      w.part[bit / 64] &= ~mask;
  }
}

// DESCRIPTORS
uint32_t make_descriptor(unsigned type, unsigned key_length_minus_one, unsigned size, unsigned base)
{
  return (type & 0x3) << DESC_TYPE_LSB | (key_length_minus_one & 0xF) << DESC_KEYLEN_LSB |
         (size & 0xF) << DESC_SIZE_LSB | (base & 0x3FF) << DESC_BASE_LSB;
}

// NAMES
const char* op_name(unsigned op)
{
  static const char* const names[16] = {"lookup", "update", "insert", "replace", "delete", "fetch_add",
                                        "cmpxchg", "lpm_lookup", "fence", "and", "or", "xor", "fetch_and",
                                        "fetch_or", "fetch_xor", "exchange"};
  return names[op & 0xF];
}

const char* status_name(unsigned status)
{
  static const char* const names[6] = {"ok", "not_found", "exists", "bucket_full", "cmp_failed", "bad_call"};
  return status < 6 ? names[status] : "unknown";
}

}
