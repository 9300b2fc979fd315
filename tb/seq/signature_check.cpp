#include <cinttypes>
#include <cstdio>
#include <random>
#include <vector>

#include "sequencer_model.h"

using namespace mapmodel;

namespace {

constexpr unsigned RESULT_BITS = 67;            // value 63:0, status 66:64
constexpr unsigned SIGNATURE_BITS = 32;
constexpr unsigned LINEARITY_TRIALS = 200000;

struct Error {
  uint64_t value;
  uint8_t status;
};

Error bit_error(unsigned bit)
{
  if (bit < 64)
    return {uint64_t(1) << bit, 0};
  return {0, uint8_t(1u << (bit - 64))};
}

Result apply(const Result& result, const Error& error)
{
  return {uint8_t(result.status ^ error.status), result.value ^ error.value};
}

// GF(2) rank of a set of 32-bit columns
unsigned rank(std::vector<uint32_t> columns)
{
  unsigned found = 0;
  for (unsigned bit = 0; bit < SIGNATURE_BITS; bit++) {
    uint32_t mask = 1u << bit;
    size_t pivot = found;
    while (pivot < columns.size() && !(columns[pivot] & mask))
      pivot++;
    if (pivot == columns.size())
      continue;
    std::swap(columns[found], columns[pivot]);
    for (size_t n = 0; n < columns.size(); n++)
      if (n != found && (columns[n] & mask))
        columns[n] ^= columns[found];
    found++;
  }
  return found;
}

}

int main()
{
  const Result zero{0, 0};
  int failures = 0;

  // COLUMNS
  // The step is s' = L s ^ M r. Its columns are read from the model's own
  // step with one input bit set.
  std::vector<uint32_t> state_columns(SIGNATURE_BITS);
  std::vector<uint32_t> result_columns(RESULT_BITS);
  for (unsigned bit = 0; bit < SIGNATURE_BITS; bit++)
    state_columns[bit] = sequencer_signature(1u << bit, zero);
  for (unsigned bit = 0; bit < RESULT_BITS; bit++)
    result_columns[bit] = sequencer_signature(0, apply(zero, bit_error(bit)));

  // LINEARITY
  // The step is made of shifts and exclusive ors only. The random trials
  // confirm that the columns above describe it.
  std::mt19937_64 rng(67);
  unsigned nonlinear = 0;
  if (sequencer_signature(0, zero) != 0)
    nonlinear++;
  for (unsigned trial = 0; trial < LINEARITY_TRIALS; trial++) {
    uint32_t state = uint32_t(rng());
    Result result{uint8_t(rng() & 7), rng()};
    uint32_t expected = 0;
    for (unsigned bit = 0; bit < SIGNATURE_BITS; bit++)
      if (state >> bit & 1)
        expected ^= state_columns[bit];
    for (unsigned bit = 0; bit < 64; bit++)
      if (result.value >> bit & 1)
        expected ^= result_columns[bit];
    for (unsigned bit = 0; bit < 3; bit++)
      if (result.status >> bit & 1)
        expected ^= result_columns[64 + bit];
    if (sequencer_signature(state, result) != expected)
      nonlinear++;
  }
  std::printf("%-4s step equals L s ^ M r on %u random states and results, %u mismatches\n",
              nonlinear ? "BAD" : "ok", LINEARITY_TRIALS, nonlinear);
  failures += nonlinear != 0;

  // LATER RESULTS
  // With L invertible a nonzero difference in the signature stays nonzero
  // through every later result that is itself correct.
  unsigned state_rank = rank(state_columns);
  std::printf("%-4s shift matrix L has rank %u of %u\n", state_rank == SIGNATURE_BITS ? "ok" : "BAD", state_rank,
              SIGNATURE_BITS);
  failures += state_rank != SIGNATURE_BITS;

  // ONE- AND TWO-BIT ERRORS
  // Every error is applied to a few results and states and taken straight
  // through the model's step. M e is the difference that it leaves.
  const uint32_t states[] = {SEQ_SIGNATURE_START, 0, 0x80000000u, 0x2D6E51C3u};
  const Result results[] = {zero, {OK, 0x0000000100000300ull}, {BAD_CALL, 0xFFFFFFFFFFFFFFFFull},
                            {NOT_FOUND, 0x5A5A5A5AA5A5A5A5ull}};
  unsigned single = 0, double_errors = 0, cancelled = 0;
  for (unsigned first = 0; first < RESULT_BITS; first++)
    for (unsigned second = first; second < RESULT_BITS; second++) {
      Error error = bit_error(first);
      if (second != first) {
        Error other = bit_error(second);
        error.value ^= other.value;
        error.status = uint8_t(error.status ^ other.status);
        double_errors++;
      } else {
        single++;
      }
      bool cancels = false;
      for (uint32_t state : states)
        for (const Result& result : results)
          cancels = cancels || sequencer_signature(state, result) == sequencer_signature(state, apply(result, error));
      if (cancels) {
        if (cancelled < 10)
          std::printf("     error in result bits %u and %u leaves the signature unchanged\n", first, second);
        cancelled++;
      }
    }
  std::printf("%-4s %u one-bit and %u two-bit errors of one result, %u leave the signature unchanged\n",
              cancelled ? "BAD" : "ok", single, double_errors, cancelled);
  failures += cancelled != 0;

  // Three-bit errors are not covered. Their count is printed for the record.
  unsigned triples = 0, triples_cancelled = 0;
  for (unsigned a = 0; a < RESULT_BITS; a++)
    for (unsigned b = a + 1; b < RESULT_BITS; b++)
      for (unsigned c = b + 1; c < RESULT_BITS; c++) {
        triples++;
        if ((result_columns[a] ^ result_columns[b] ^ result_columns[c]) == 0)
          triples_cancelled++;
      }
  std::printf("info %u of %u three-bit errors leave the signature unchanged\n", triples_cancelled, triples);

  std::printf("%s signature check, %d failures\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
