#ifndef SEQUENCER_MODEL_H
#define SEQUENCER_MODEL_H

#include <cstdint>
#include <vector>

#include "mapmodel.h"

namespace mapmodel {

// CALL TABLE ENTRY
constexpr unsigned SEQ_TABLE_ENTRIES = 64;
constexpr unsigned SEQ_ENTRY_BITS = 9;
constexpr unsigned SEQ_KEY_HASHED = 0;                  // key_from_index(index)
constexpr unsigned SEQ_KEY_INDEX = 1;                   // index in key bits 31:0
constexpr unsigned SEQ_KEY_ADDRESS = 2;                 // lpm_key(index)
constexpr unsigned SEQ_KEY_ZERO = 3;

uint16_t sequencer_entry(unsigned op, unsigned map_select, unsigned key_form, bool operand_index = false);

// Register settings that decide the call stream. Rate and call count only decide when and how many.
struct SequencerSettings {
  uint32_t seed = 0;
  uint32_t key_space = 0;                               // log2 of the index range
  uint32_t index_base = 0;
  uint32_t hot_share = 0;                               // out of 256
  uint32_t hot_index = 0;
  uint8_t maps[4] = {0, 0, 0, 0};
  uint64_t operand = 0;
  uint64_t compare = 0;                                 // not used, generated calls carry compare 0
  uint16_t table[SEQ_TABLE_ENTRIES] = {};
};

class SequencerStream {
public:
  explicit SequencerStream(const SequencerSettings& settings);
  Call next();

private:
  SequencerSettings settings_;
  uint32_t state_;
};

// SIGNATURE AND CHECKS
constexpr uint32_t SEQ_SIGNATURE_START = 0xFFFFFFFFu;
constexpr uint32_t SEQ_SIGNATURE_POLY = 0x04C11DB7u;
uint32_t sequencer_signature(uint32_t signature, const Result& result);
bool sequencer_result_allowed(unsigned op, const Result& result);

// RATE
// A call is offered in the first cycle in which req_valid is high for it, and
// issued after the cycles in which the port holds it off. Offsets count
// cycles from the offer of the first call of a run.

// Offer of call n (n = 0 for the first) when no call before it has more than
// sequencer_free_holdoffs(rate) hold-offs, ceil(256 n / min(rate, 64)). A
// rate of 0 offers the first call only.
uint64_t sequencer_call_offset(uint32_t rate, uint64_t n);

// Hold-offs that a call can take without delaying any later call.
uint64_t sequencer_free_holdoffs(uint32_t rate);

// Offer of every call of a run whose call n is held off holdoffs[n] cycles,
// from the rate credit step by step. Calls that are never offered (rate 0)
// get UINT64_MAX.
std::vector<uint64_t> sequencer_offer_offsets(uint32_t rate, const std::vector<uint64_t>& holdoffs);

struct SequencerRun {
  std::vector<Call> calls;
  std::vector<Result> results;
  uint32_t signature = SEQ_SIGNATURE_START;
  uint32_t order_errors = 0;
};

SequencerRun run_sequencer(Engine& engine, const SequencerSettings& settings, uint32_t count);

}

#endif
