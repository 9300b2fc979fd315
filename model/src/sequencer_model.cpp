#include "sequencer_model.h"

#include <algorithm>

namespace mapmodel {

namespace {

uint32_t xorshift(uint32_t x)
{
  x ^= x << 13;
  x ^= x >> 17;
  x ^= x << 5;
  return x;
}

}

uint16_t sequencer_entry(unsigned op, unsigned map_select, unsigned key_form, bool operand_index)
{
  return uint16_t((op & 0xF) | (map_select & 0x3) << 4 | (key_form & 0x3) << 6 | unsigned(operand_index) << 8);
}

// CALL STREAM
SequencerStream::SequencerStream(const SequencerSettings& settings)
    : settings_(settings), state_(settings.seed ? settings.seed : 1)
{
}

Call SequencerStream::next()
{
  uint32_t index_random = xorshift(state_);
  uint32_t choice_random = xorshift(index_random);
  state_ = choice_random;

  unsigned key_space = settings_.key_space & 0x3F;
  uint32_t mask = key_space >= 32 ? 0xFFFFFFFFu : (uint32_t(1) << key_space) - 1;
  bool hot = ((choice_random >> 8) & 0xFF) < (settings_.hot_share & 0x1FF);
  uint32_t index = hot ? settings_.hot_index : settings_.index_base ^ (index_random & mask);

  unsigned entry = settings_.table[choice_random & 0x3F] & ((1u << SEQ_ENTRY_BITS) - 1);

  Call call{};
  call.op = uint8_t(entry & 0xF);
  call.map = uint8_t(settings_.maps[(entry >> 4) & 0x3] & 0xF);
  switch ((entry >> 6) & 0x3) {
  case SEQ_KEY_HASHED:
    key_from_index(index, call.key);
    break;
  case SEQ_KEY_INDEX:
    for (unsigned i = 0; i < 4; i++)
      call.key.bytes[i] = uint8_t(index >> (8 * i));
    break;
  case SEQ_KEY_ADDRESS:
    call.key = lpm_key(index);
    break;
  default:
    break;
  }
  call.operand = settings_.operand ^ ((entry >> 8) & 1 ? uint64_t(index) : 0);
  return call;
}

// SIGNATURE
uint32_t sequencer_signature(uint32_t signature, const Result& result)
{
  static const unsigned nibble_parity_bits[8] = {6, 9, 13, 17, 21, 24, 28, 3};

  uint32_t high = uint32_t(result.value >> 32);
  uint32_t status = result.status & 0x7u;
  uint32_t fold = uint32_t(result.value) ^ high ^ status << 29 ^ status << 18;
  for (unsigned j = 0; j < 8; j++) {
    uint32_t nibble = high >> (4 * j) & 0xF;
    uint32_t parity = (nibble ^ nibble >> 1 ^ nibble >> 2 ^ nibble >> 3) & 1;
    fold ^= parity << nibble_parity_bits[j];
  }
  return (signature << 1) ^ (signature >> 31 ? SEQ_SIGNATURE_POLY : 0) ^ fold;
}

bool sequencer_result_allowed(unsigned op, const Result& result)
{
  unsigned allowed;
  switch (op & 0xF) {
  case UPDATE:
    allowed = 1u << OK | 1u << BUCKET_FULL | 1u << BAD_CALL;
    break;
  case INSERT:
    allowed = 1u << OK | 1u << EXISTS | 1u << BUCKET_FULL | 1u << BAD_CALL;
    break;
  case CMPXCHG:
    allowed = 1u << OK | 1u << NOT_FOUND | 1u << CMP_FAILED | 1u << BAD_CALL;
    break;
  case FENCE:
    allowed = 1u << OK | 1u << BAD_CALL;
    break;
  default:
    allowed = 1u << OK | 1u << NOT_FOUND | 1u << BAD_CALL;
    break;
  }
  return allowed >> result.status & 1;
}

// RATE
uint64_t sequencer_call_offset(uint32_t rate, uint64_t n)
{
  uint64_t step = std::min<uint32_t>(rate, 64);
  if (n == 0)
    return 0;
  if (step == 0)
    return UINT64_MAX;
  return (256 * n + step - 1) / step;
}

uint64_t sequencer_free_holdoffs(uint32_t rate)
{
  uint64_t step = std::min<uint32_t>(rate, 64);
  return step == 0 ? UINT64_MAX : 256 / step - 4;
}

// The credit is kept in 1/256 of a call. It holds one call at the first offer,
// grows by the rate in every hold-off cycle while it stays within 511, gives
// up a call at the issue, and then grows until it holds a whole call again. It
// stops growing once it holds one while the next call is still being built,
// which takes the four cycles from the issue.
std::vector<uint64_t> sequencer_offer_offsets(uint32_t rate, const std::vector<uint64_t>& holdoffs)
{
  const uint64_t whole = 256, most = 511;
  const uint64_t step = std::min<uint32_t>(rate, 256);
  std::vector<uint64_t> offers(holdoffs.size(), UINT64_MAX);
  uint64_t credit = whole;
  uint64_t offer = 0;

  for (size_t n = 0; n < holdoffs.size(); n++) {
    offers[n] = offer;
    if (step == 0)
      break;

    credit += std::min(holdoffs[n], (most - credit) / step) * step;
    uint64_t issue = offer + holdoffs[n];
    credit = credit + step - whole;

    uint64_t growth = credit >= whole ? 0 : (whole - credit + step - 1) / step;
    credit += growth * step;
    offer = issue + std::max<uint64_t>(4, 1 + growth);
  }
  return offers;
}

// RUN
SequencerRun run_sequencer(Engine& engine, const SequencerSettings& settings, uint32_t count)
{
  SequencerRun run;
  SequencerStream stream(settings);

  run.calls.reserve(count);
  run.results.reserve(count);
  for (uint32_t n = 0; n < count; n++) {
    Call call = stream.next();
    Result result = engine.execute(call);
    run.signature = sequencer_signature(run.signature, result);
    if (!sequencer_result_allowed(call.op, result))
      run.order_errors++;
    run.calls.push_back(call);
    run.results.push_back(result);
  }
  return run;
}

}
