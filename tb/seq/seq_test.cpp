#include <algorithm>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vseq_harness.h"
#include "verilated.h"

#include "mapmodel.h"
#include "sequencer_model.h"

using namespace mapmodel;

namespace {

// REGISTERS
constexpr uint8_t REG_ID = 0x00;
constexpr uint8_t REG_CONTROL = 0x04;
constexpr uint8_t REG_STATUS = 0x08;
constexpr uint8_t REG_SEED = 0x0C;
constexpr uint8_t REG_CALL_COUNT = 0x10;
constexpr uint8_t REG_RATE = 0x14;
constexpr uint8_t REG_KEY_SPACE = 0x18;
constexpr uint8_t REG_INDEX_BASE = 0x1C;
constexpr uint8_t REG_HOT_SHARE = 0x20;
constexpr uint8_t REG_HOT_INDEX = 0x24;
constexpr uint8_t REG_MAPS = 0x28;
constexpr uint8_t REG_OPERAND_LO = 0x30;
constexpr uint8_t REG_OPERAND_HI = 0x34;
constexpr uint8_t REG_TABLE_INDEX = 0x40;
constexpr uint8_t REG_TABLE_DATA = 0x44;
constexpr uint8_t REG_SIGNATURE = 0x50;
constexpr uint8_t REG_RESULTS = 0x54;
constexpr uint8_t REG_ISSUED = 0x58;
constexpr uint8_t REG_ERRORS = 0x5C;

constexpr uint32_t CONTROL_START = 1u << 0;
constexpr uint32_t CONTROL_STOP = 1u << 1;
constexpr uint32_t CONTROL_HOST = 1u << 8;

constexpr uint32_t STATUS_RUNNING = 1u << 0;
constexpr uint32_t STATUS_DONE = 1u << 1;
constexpr uint32_t STATUS_HOST = 1u << 2;
constexpr uint32_t STATUS_PENDING = 1u << 3;

constexpr unsigned SEQUENCER_INDEX = 5;
constexpr uint64_t SEQ_ISSUE_INTERVAL = 4;     // cycles between generated calls at full rate
constexpr uint64_t SEQ_FIRST_CALL = 10;        // cycles from the START access to the first call

// MAPS
constexpr unsigned MAP_FLOWS = 1;        // hash, 16-byte keys, 64 buckets a bank
constexpr unsigned MAP_TINY = 2;         // hash, 4-byte keys, one bucket a bank
constexpr unsigned MAP_COUNTERS = 3;     // array, 1024 elements
constexpr unsigned MAP_ROUTES = 4;       // LPM, walker of bank 0
constexpr unsigned MAP_TRIE_WORDS = 5;   // array over the trie words
constexpr unsigned MAP_UNUSED = 7;
constexpr unsigned TRIE_BASE = 768;

// CALL FIELDS
constexpr unsigned CALL_COMPARE = 0;
constexpr unsigned CALL_OPERAND = 64;
constexpr unsigned CALL_KEY = 128;
constexpr unsigned CALL_MAP = 256;
constexpr unsigned CALL_OP = 260;

uint64_t get_field(const uint32_t* words, unsigned lsb, unsigned width)
{
  uint64_t value = 0;
  for (unsigned i = 0; i < width; i++)
    value |= uint64_t((words[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1) << i;
  return value;
}

void set_field(uint32_t* words, unsigned lsb, unsigned width, uint64_t value)
{
  for (unsigned i = 0; i < width; i++) {
    uint32_t mask = 1u << ((lsb + i) % 32);
    if ((value >> i) & 1)
      words[(lsb + i) / 32] |= mask;
    else
      words[(lsb + i) / 32] &= ~mask;
  }
}

Call unpack_call(const uint32_t* words)
{
  Call call{};
  call.op = uint8_t(get_field(words, CALL_OP, 4));
  call.map = uint8_t(get_field(words, CALL_MAP, 4));
  for (unsigned i = 0; i < 16; i++)
    call.key.bytes[i] = uint8_t(get_field(words, CALL_KEY + 8 * i, 8));
  call.operand = get_field(words, CALL_OPERAND, 64);
  call.compare = get_field(words, CALL_COMPARE, 64);
  return call;
}

void pack_call(uint32_t* words, const Call& call)
{
  set_field(words, CALL_OP, 4, call.op);
  set_field(words, CALL_MAP, 4, call.map);
  for (unsigned i = 0; i < 16; i++)
    set_field(words, CALL_KEY + 8 * i, 8, call.key.bytes[i]);
  set_field(words, CALL_OPERAND, 64, call.operand);
  set_field(words, CALL_COMPARE, 64, call.compare);
}

bool same_call(const Call& a, const Call& b)
{
  return a.op == b.op && a.map == b.map && a.key == b.key && a.operand == b.operand && a.compare == b.compare;
}

std::string describe(const Call& call)
{
  char text[160];
  std::snprintf(text, sizeof text, "%s map %u key %02x%02x%02x%02x.. operand %#" PRIx64 " compare %#" PRIx64,
                op_name(call.op), call.map, call.key.bytes[3], call.key.bytes[2], call.key.bytes[1],
                call.key.bytes[0], call.operand, call.compare);
  return text;
}

Key array_key(uint32_t index)
{
  Key key{};
  for (unsigned i = 0; i < 4; i++)
    key.bytes[i] = uint8_t(index >> (8 * i));
  return key;
}

struct Answer {
  Result result;
  uint64_t ready_cycle;
  bool host;
};

class Bench {
public:
  explicit Bench(uint64_t seed) : rng_(seed)
  {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vseq_harness>(context_.get());
  }

  // CLOCK
  void step()
  {
    drive();
    top_->clk_eng = 0;
    top_->eval();
    sample();
    top_->clk_eng = 1;
    top_->eval();
    cycle++;
  }

  void run(uint64_t cycles)
  {
    for (uint64_t n = 0; n < cycles; n++)
      step();
  }

  // Reset is taken high first, because the asynchronous reset needs a falling edge.
  void reset(unsigned cycles)
  {
    top_->clk_eng = 0;
    top_->eng_rst_n = 1;
    top_->eval();
    top_->eng_rst_n = 0;
    top_->eval();
    answers_.clear();
    outstanding_ = 0;
    sequencer_outstanding_ = 0;
    sequencer_host_issued_ = host_sent;
    sequencer_waiting_ = false;
    selected_ = false;
    taken_ = false;
    offering_host_ = false;
    for (unsigned n = 0; n < cycles; n++)
      step();
    top_->eng_rst_n = 1;
  }

  // REGISTER BUS
  uint32_t access(bool write, uint8_t address, uint32_t data)
  {
    bus_pending_ = true;
    bus_write_ = write;
    bus_address_ = address;
    bus_data_ = data;
    for (unsigned n = 0; n < 100 && bus_pending_; n++)
      step();
    if (bus_pending_)
      fail("bus access to " + std::to_string(address) + " was never acknowledged");
    bus_pending_ = false;
    return bus_read_data_;
  }

  uint32_t read(uint8_t address) { return access(false, address, 0); }
  void write(uint8_t address, uint32_t data) { access(true, address, data); }

  // HOST SIDE
  // test_host_mode can leave a host call offered over an empty queue. The
  // caller must keep valid low for a cycle before the next call, as the
  // bridge does after a timeout.
  void drop_host_calls()
  {
    if (offering_host_)
      host_withdrawn++;
    offering_host_ = false;
    host_queue.clear();
  }

  bool host_port_empty() const
  {
    return host_queue.empty() && !offering_host_ && host_sent == sequencer_host_issued_ && sequencer_outstanding_ == 0;
  }

  unsigned sequencer_outstanding() const { return sequencer_outstanding_; }

  bool wait_status(uint32_t mask, uint32_t value, uint64_t limit)
  {
    for (uint64_t n = 0; n < limit; n += 20) {
      if ((read(REG_STATUS) & mask) == value)
        return true;
      run(16);
    }
    return false;
  }

  // FAILURE
  void fail(const std::string& reason)
  {
    failures++;
    std::printf("FAIL cycle %" PRIu64 ": %s\n", cycle, reason.c_str());
  }

  void expect(bool condition, const std::string& what)
  {
    std::printf("%-4s %s\n", condition ? "ok" : "BAD", what.c_str());
    if (!condition)
      failures++;
  }

  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng_); }
  unsigned below(unsigned n) { return unsigned(rng_() % n); }

  // PORT STAND-IN SETTINGS
  Engine engine;
  double ready_probability = 1.0;
  bool accept_after_offer = false;          // req_ready only in the cycle after a call is first offered
  bool engine_take = false;                 // select, then take with ready_probability, then req_ready
  bool slice = false;                       // request slice between the sequencer and the port
  unsigned min_delay = 1;                   // cycles from the take to the result, plus below(max_delay)
  unsigned max_delay = 1;
  double host_offer_probability = 1.0;
  double host_withdraw_probability = 0.0;   // an offered host call is dropped before it is taken
  unsigned host_withdraw_after = 0;         // cycles of offer before the call is dropped, 0 for never
  double host_ready_probability = 1.0;
  int corrupt_lookup = -1;                  // turns the nth generated lookup result into exists
  bool corrupt_every_lookup = false;
  unsigned spurious_results = 0;            // results still to offer with no call outstanding
  std::deque<Result> stray_results;         // chosen results to offer with no call outstanding

  // RECORDS
  std::vector<Call> generated_calls;
  std::vector<uint64_t> generated_cycles;
  std::vector<uint64_t> generated_holdoffs; // cycles with a generated call held off before each call
  std::vector<uint64_t> holdoff_cycles;
  std::deque<Call> host_queue;
  std::vector<Call> host_taken;             // host calls in the order of their handshake
  std::vector<Call> host_issued;            // host-mode calls at the port
  unsigned host_withdrawn = 0;
  std::vector<Result> host_expected;        // stand-in answers to host-mode calls
  std::vector<Result> host_received;
  unsigned host_sent = 0;
  uint64_t host_ready_cycles = 0;           // cycles with host_call_ready high
  bool host_mode_calls = false;             // calls at the port come from the host path
  uint64_t holdoffs = 0;
  unsigned most_outstanding = 0;            // calls issued by the sequencer without a result
  bool watch_limit = false;                 // check the host-mode hold at 16 outstanding in every cycle
  uint64_t limit_cycles = 0;                // cycles with 16 or more outstanding
  uint64_t limit_holds = 0;                 // of those, cycles with a built host call held back
  uint64_t limit_offers = 0;                // offers with 16 or more outstanding
  uint64_t late_offers = 0;                 // cycles with a built host call, fewer than 16 outstanding and no offer
  uint64_t cycle = 0;
  uint64_t access_cycle = 0;                // select cycle of the last acknowledged access
  int failures = 0;

private:
  void drive()
  {
    Vseq_harness& t = *top_;

    t.slice_select = slice;
    if (engine_take)
      t.req_ready = taken_;
    else
      t.req_ready = outstanding_ < 16 && (accept_after_offer ? waiting_ : uniform() < ready_probability);

    bool offer = !answers_.empty() && answers_.front().ready_cycle <= cycle;
    if (!stray_results.empty() && answers_.empty() && outstanding_ == 0) {
      answers_.push_back({stray_results.front(), cycle, false});
      stray_results.pop_front();
      offer = true;
    } else if (spurious_results > 0 && answers_.empty() && outstanding_ == 0) {
      answers_.push_back({{EXISTS, 0x5A5A}, cycle, false});
      spurious_results--;
      offer = true;
    }
    t.rsp_valid = offer;
    t.rsp_status = offer ? answers_.front().result.status : 0;
    t.rsp_value = offer ? answers_.front().result.value : 0;

    // A withdrawn call leaves valid low for a cycle, as the host bridge does after a timeout.
    if (offering_host_)
      offer_cycles_++;
    bool withdraw = offering_host_ && (uniform() < host_withdraw_probability ||
                                       (host_withdraw_after > 0 && offer_cycles_ >= host_withdraw_after));
    if (withdraw) {
      offering_host_ = false;
      host_queue.pop_front();
      host_withdrawn++;
    } else if (!offering_host_ && !host_queue.empty() && uniform() < host_offer_probability) {
      offering_host_ = true;
      offer_cycles_ = 0;
    }
    t.host_call_valid = offering_host_;
    uint32_t words[9] = {};
    if (offering_host_)
      pack_call(words, host_queue.front());
    for (unsigned w = 0; w < 9; w++)
      t.host_call[w] = words[w];
    t.host_result_ready = uniform() < host_ready_probability;

    t.bus_sel = bus_pending_;
    t.bus_write = bus_write_;
    t.bus_addr = bus_address_;
    t.bus_wdata = bus_data_;
  }

  void sample()
  {
    Vseq_harness& t = *top_;

    // A host call taken at host_call is offered from the next cycle until
    // the port issues it, unless 16 calls are outstanding.
    if (watch_limit) {
      bool built = host_sent > sequencer_host_issued_;
      if (sequencer_outstanding_ >= 16) {
        limit_cycles++;
        if (built)
          limit_holds++;
        if (t.sequencer_valid && limit_offers++ == 0)
          fail("call offered with " + std::to_string(sequencer_outstanding_) + " outstanding");
      } else if (built && !t.sequencer_valid && late_offers++ == 0) {
        fail("host call held with " + std::to_string(sequencer_outstanding_) + " outstanding");
      }
    }

    if (t.bus_ack && bus_pending_) {
      bus_read_data_ = t.bus_rdata;
      bus_pending_ = false;
      access_cycle = cycle - 1;
    }
    if (!t.bus_ack && t.bus_rdata != 0 && !read_data_fault_) {
      fail("read data outside an acknowledge");
      read_data_fault_ = true;
    }

    if (t.host_call_ready)
      host_ready_cycles++;
    if (t.host_call_valid && t.host_call_ready) {
      host_taken.push_back(host_queue.front());
      host_queue.pop_front();
      host_sent++;
      offering_host_ = false;
    }

    if (t.rsp_valid && t.rsp_ready) {
      Answer answer = answers_.front();
      answers_.pop_front();
      if (outstanding_ > 0)
        outstanding_--;
      if (sequencer_outstanding_ > 0)
        sequencer_outstanding_--;
      if (answer.host)
        host_received.push_back({t.host_result_status, t.host_result_value});
      if (t.host_result_valid != (answer.host ? 1 : 0))
        fail("result routed to the wrong side");
    }

    // Sequencer side of the slice, or the port itself without it
    if (sequencer_waiting_ && !t.sequencer_valid)
      fail("call withdrawn at the sequencer port");
    sequencer_waiting_ = t.sequencer_valid && !t.sequencer_ready;
    if (t.sequencer_valid && t.sequencer_ready) {
      most_outstanding = std::max(most_outstanding, ++sequencer_outstanding_);
      if (host_mode_calls)
        sequencer_host_issued_++;
    }

    waiting_ = t.req_valid && !t.req_ready;
    if (t.req_valid && !t.req_ready && !host_mode_calls) {
      holdoffs++;
      holdoff_cycles.push_back(cycle);
    }

    if (t.req_valid && t.req_ready) {
      if (outstanding_ >= 16)
        fail("call accepted with 16 outstanding");
      uint32_t words[9];
      for (unsigned w = 0; w < 9; w++)
        words[w] = t.req_call[w];
      Call call = unpack_call(words);
      Result result = engine.execute(call);
      if (host_mode_calls) {
        host_issued.push_back(call);
        host_expected.push_back(result);
      } else {
        generated_calls.push_back(call);
        generated_cycles.push_back(cycle);
        generated_holdoffs.push_back(holdoffs);
        if (call.op == LOOKUP && (corrupt_every_lookup || (corrupt_lookup >= 0 && corrupt_lookup-- == 0)))
          result.status = EXISTS;
      }
      uint64_t ready = (engine_take ? take_cycle_ : cycle) + min_delay + below(max_delay);
      if (!answers_.empty() && answers_.back().ready_cycle > ready)
        ready = answers_.back().ready_cycle;
      answers_.push_back({result, ready, host_mode_calls});
      outstanding_++;
    }

    // The engine selects a call in its first offer cycle and takes it at the
    // earliest in the next, with fewer than 16 outstanding. req_ready follows
    // the take by one cycle.
    if (engine_take) {
      if (taken_) {
        if (!t.req_valid)
          fail("call withdrawn at the engine port after its take");
        taken_ = false;
        selected_ = false;
      } else if (t.req_valid) {
        if (selected_ && outstanding_ < 16 && uniform() < ready_probability) {
          taken_ = true;
          take_cycle_ = cycle;
        }
        selected_ = true;
      } else {
        selected_ = false;
      }
    }
  }

  std::mt19937_64 rng_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vseq_harness> top_;
  std::deque<Answer> answers_;
  unsigned outstanding_ = 0;
  unsigned sequencer_outstanding_ = 0;
  unsigned sequencer_host_issued_ = 0;      // host-mode calls issued at the sequencer side of the slice
  bool sequencer_waiting_ = false;
  bool selected_ = false;
  bool taken_ = false;
  uint64_t take_cycle_ = 0;
  bool offering_host_ = false;
  bool waiting_ = false;
  unsigned offer_cycles_ = 0;
  bool bus_pending_ = false;
  bool read_data_fault_ = false;
  bool bus_write_ = false;
  uint8_t bus_address_ = 0;
  uint32_t bus_data_ = 0;
  uint32_t bus_read_data_ = 0;
};

// SET-UP
void load_maps(Bench& bench)
{
  Engine& engine = bench.engine;
  engine.set_descriptor(MAP_FLOWS, make_descriptor(MAP_HASH, 15, 6, 0));
  engine.set_descriptor(MAP_TINY, make_descriptor(MAP_HASH, 3, 0, 256));
  engine.set_descriptor(MAP_COUNTERS, make_descriptor(MAP_ARRAY, 0, 6, 320));
  engine.set_descriptor(MAP_ROUTES, make_descriptor(MAP_LPM, 0, 0, TRIE_BASE));
  engine.set_descriptor(MAP_TRIE_WORDS, make_descriptor(MAP_ARRAY, 0, 8, TRIE_BASE));

  TrieBuilder trie(TRIE_BASE, 8);
  trie.add(0x0A000000, 8, 1);
  trie.add(0x0A008000, 17, 2);
  trie.add(0x0A000000, 20, 3);
  trie.add(0x0A000500, 24, 4);
  trie.add(0x0A000709, 32, 5);
  for (const TrieBuilder::LaneWrite& write : trie.build()) {
    uint32_t index = ((write.word - TRIE_BASE) * 2 + write.lane) * 8;
    engine.execute(Call{UPDATE, MAP_TRIE_WORDS, array_key(index), write.value, 0});
  }
}

struct TablePart {
  unsigned count;
  uint16_t entry;
};

void fill_table(SequencerSettings& settings, const std::vector<TablePart>& parts)
{
  unsigned slot = 0;
  for (const TablePart& part : parts)
    for (unsigned n = 0; n < part.count && slot < SEQ_TABLE_ENTRIES; n++)
      settings.table[slot++] = part.entry;
  while (slot < SEQ_TABLE_ENTRIES)
    settings.table[slot++] = sequencer_entry(LOOKUP, 0, SEQ_KEY_HASHED);
}

void program(Bench& bench, const SequencerSettings& settings, uint32_t count, uint32_t rate)
{
  bench.write(REG_SEED, settings.seed);
  bench.write(REG_CALL_COUNT, count);
  bench.write(REG_RATE, rate);
  bench.write(REG_KEY_SPACE, settings.key_space);
  bench.write(REG_INDEX_BASE, settings.index_base);
  bench.write(REG_HOT_SHARE, settings.hot_share);
  bench.write(REG_HOT_INDEX, settings.hot_index);
  bench.write(REG_MAPS, uint32_t(settings.maps[0]) | uint32_t(settings.maps[1]) << 8 |
                            uint32_t(settings.maps[2]) << 16 | uint32_t(settings.maps[3]) << 24);
  bench.write(REG_OPERAND_LO, uint32_t(settings.operand));
  bench.write(REG_OPERAND_HI, uint32_t(settings.operand >> 32));
  bench.write(REG_TABLE_INDEX, 0);
  for (unsigned slot = 0; slot < SEQ_TABLE_ENTRIES; slot++)
    bench.write(REG_TABLE_DATA, settings.table[slot]);
}

// Compares the calls that reached the port and the registers with the model, from the
// engine state that held when the run started.
void check_run(Bench& bench, const std::string& name, const Engine& before, const SequencerSettings& settings,
               size_t first_call, uint32_t expected_errors = 0, bool signature_should_match = true)
{
  uint32_t issued = bench.read(REG_ISSUED);
  uint32_t results = bench.read(REG_RESULTS);
  uint32_t signature = bench.read(REG_SIGNATURE);
  uint32_t errors = bench.read(REG_ERRORS);

  Engine replay = before;
  SequencerRun model = run_sequencer(replay, settings, issued);

  size_t seen = bench.generated_calls.size() - first_call;
  bool calls_match = seen == issued;
  for (size_t n = 0; calls_match && n < seen; n++)
    if (!same_call(bench.generated_calls[first_call + n], model.calls[n])) {
      calls_match = false;
      std::printf("     call %zu: port saw %s\n", n, describe(bench.generated_calls[first_call + n]).c_str());
      std::printf("     call %zu: model has %s\n", n, describe(model.calls[n]).c_str());
    }

  char text[200];
  std::snprintf(text, sizeof text, "%s: %u calls at the port match the model stream", name.c_str(), issued);
  bench.expect(calls_match, text);
  std::snprintf(text, sizeof text, "%s: results %u equal issued %u", name.c_str(), results, issued);
  bench.expect(results == issued, text);
  std::snprintf(text, sizeof text, "%s: signature %08x, model %08x", name.c_str(), signature, model.signature);
  bench.expect((signature == model.signature) == signature_should_match, text);
  std::snprintf(text, sizeof text, "%s: errors register %08x, expected %08x", name.c_str(), errors,
                expected_errors);
  bench.expect(errors == expected_errors, text);
}

uint32_t start_run(Bench& bench)
{
  bench.write(REG_CONTROL, CONTROL_START);
  return bench.read(REG_STATUS);
}

// TESTS
void test_reset_and_registers(Bench& bench)
{
  bench.reset(4);
  uint32_t id = bench.read(REG_ID);
  bench.expect(id == (0x53455100u | SEQUENCER_INDEX), "identity read in the first cycle after reset");
  bench.expect(bench.read(REG_STATUS) == 0, "status is zero after reset");
  bench.expect(bench.read(REG_SIGNATURE) == SEQ_SIGNATURE_START && bench.read(REG_ISSUED) == 0,
               "signature and counts at their reset values");

  std::vector<uint16_t> entries(SEQ_TABLE_ENTRIES);
  bench.write(REG_TABLE_INDEX, 0);
  for (unsigned slot = 0; slot < SEQ_TABLE_ENTRIES; slot++) {
    entries[slot] = uint16_t(bench.below(1u << SEQ_ENTRY_BITS));
    bench.write(REG_TABLE_DATA, entries[slot]);
  }
  bench.expect(bench.read(REG_TABLE_INDEX) == 0, "table index wraps after 64 entries");
  bool match = true;
  for (unsigned slot = 0; slot < SEQ_TABLE_ENTRIES; slot++)
    match = match && bench.read(REG_TABLE_DATA) == entries[slot];
  bench.expect(match, "call table reads back");
}

SequencerSettings hash_and_array_settings(uint32_t seed)
{
  SequencerSettings settings;
  settings.seed = seed;
  settings.key_space = 10;
  settings.hot_share = 64;
  settings.hot_index = 5;
  settings.maps[0] = MAP_FLOWS;
  settings.maps[1] = MAP_TINY;
  settings.maps[2] = MAP_COUNTERS;
  settings.maps[3] = MAP_UNUSED;
  settings.operand = 0x0000000100000300ull;
  fill_table(settings, {
      {8, sequencer_entry(LOOKUP, 0, SEQ_KEY_HASHED)},
      {5, sequencer_entry(UPDATE, 0, SEQ_KEY_HASHED, true)},
      {5, sequencer_entry(INSERT, 0, SEQ_KEY_HASHED, true)},
      {3, sequencer_entry(REPLACE, 0, SEQ_KEY_HASHED, true)},
      {4, sequencer_entry(DELETE, 0, SEQ_KEY_HASHED)},
      {6, sequencer_entry(FETCH_ADD, 0, SEQ_KEY_HASHED)},
      {3, sequencer_entry(CMPXCHG, 0, SEQ_KEY_HASHED, true)},
      {4, sequencer_entry(INSERT, 1, SEQ_KEY_HASHED, true)},
      {3, sequencer_entry(LOOKUP, 1, SEQ_KEY_HASHED)},
      {2, sequencer_entry(DELETE, 1, SEQ_KEY_HASHED)},
      {6, sequencer_entry(FETCH_ADD, 2, SEQ_KEY_INDEX)},
      {3, sequencer_entry(LOOKUP, 2, SEQ_KEY_INDEX)},
      {2, sequencer_entry(UPDATE, 2, SEQ_KEY_INDEX, true)},
      {2, sequencer_entry(CMPXCHG, 2, SEQ_KEY_INDEX, true)},
      {1, sequencer_entry(FETCH_XOR, 0, SEQ_KEY_HASHED)},
      {1, sequencer_entry(LOOKUP, 3, SEQ_KEY_HASHED)},
      {1, sequencer_entry(LOOKUP, 0, SEQ_KEY_ZERO)},
  });
  return settings;
}

void test_counted_run(Bench& bench)
{
  SequencerSettings settings = hash_and_array_settings(0x1234ABCD);
  program(bench, settings, 3000, 256);
  bench.ready_probability = 0.7;
  bench.max_delay = 40;

  Engine before = bench.engine;
  size_t first = bench.generated_calls.size();
  start_run(bench);
  bool done = bench.wait_status(STATUS_DONE | STATUS_RUNNING, STATUS_DONE, 40000);
  bench.expect(done, "counted run reaches done");
  check_run(bench, "counted run", before, settings, first);
}

void test_lpm_run(Bench& bench)
{
  SequencerSettings settings;
  settings.seed = 0;
  settings.key_space = 16;
  settings.index_base = 0x0A000000;
  settings.hot_share = 256;
  settings.hot_index = 0x0A000709;
  settings.maps[0] = MAP_ROUTES;
  settings.maps[1] = MAP_FLOWS;
  fill_table(settings, {
      {40, sequencer_entry(LPM_LOOKUP, 0, SEQ_KEY_ADDRESS)},
      {4, sequencer_entry(FENCE, 0, SEQ_KEY_ZERO)},
      {20, sequencer_entry(FETCH_ADD, 1, SEQ_KEY_HASHED, true)},
  });
  program(bench, settings, 600, 256);
  bench.write(REG_HOT_SHARE, 100);
  settings.hot_share = 100;
  bench.write(REG_KEY_SPACE, settings.key_space);
  bench.ready_probability = 0.9;
  bench.max_delay = 8;

  Engine before = bench.engine;
  size_t first = bench.generated_calls.size();
  start_run(bench);
  bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 20000), "LPM run reaches done");
  check_run(bench, "LPM run with seed 0", before, settings, first);
}

void test_full_rate(Bench& bench)
{
  SequencerSettings settings = hash_and_array_settings(0xFACE);
  program(bench, settings, 1000, 256);
  bench.ready_probability = 1.0;
  bench.max_delay = 1;

  Engine before = bench.engine;
  size_t first = bench.generated_calls.size();
  bench.write(REG_CONTROL, CONTROL_START);
  uint64_t start_cycle = bench.access_cycle;
  bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 20000), "full-rate run reaches done");
  check_run(bench, "full rate", before, settings, first);
  uint64_t latency = bench.generated_cycles[first] - start_cycle;
  bench.expect(latency == SEQ_FIRST_CALL, "full rate: first call " + std::to_string(latency) +
                                              " cycles after the START access");
  uint64_t span = bench.generated_cycles.back() - bench.generated_cycles[first];
  bench.expect(span == 999 * SEQ_ISSUE_INTERVAL,
               "full rate: 1000 calls in " + std::to_string(span + 1) + " cycles, one every " +
                   std::to_string(SEQ_ISSUE_INTERVAL));
}

// PACING
// The rate rules of the specification, applied to the calls of one run from
// first on. A call is offered in the first cycle in which it is valid and
// issued after its hold-offs. Every offer must be the model's, and windows of
// 7, 100 and 256 cycles must keep the bounds.
struct Pacing {
  size_t calls = 0;
  uint64_t held = 0;
  size_t late = 0;          // offers off the model
  size_t outside = 0;       // offers outside ceil(256 n / r) plus the excess hold-offs before them
  size_t windows = 0;
  size_t over = 0;          // windows of issues or offers above their upper bound
  size_t under = 0;         // windows of offers below floor((W - X) r / 256)
  size_t fewest = SIZE_MAX, most = 0;   // calls issued in 256 cycles inside the run
};

Pacing measure_pacing(const Bench& bench, uint32_t rate, size_t first)
{
  const std::vector<uint64_t>& at = bench.generated_cycles;
  const std::vector<uint64_t>& held = bench.generated_holdoffs;
  const size_t calls = at.size() - first;
  Pacing pacing;
  pacing.calls = calls;

  // Hold-offs and offer of each call
  std::vector<uint64_t> holds(calls), offers(calls);
  for (size_t n = 0; n < calls; n++) {
    holds[n] = held[first + n] - (first + n > 0 ? held[first + n - 1] : 0);
    offers[n] = at[first + n] - holds[n];
    pacing.held += holds[n];
  }
  const uint64_t free = sequencer_free_holdoffs(rate);
  std::vector<uint64_t> excess(calls + 1, 0);   // hold-offs beyond the free ones, of the calls before n
  for (size_t n = 0; n < calls; n++)
    excess[n + 1] = excess[n] + (holds[n] > free ? holds[n] - free : 0);

  // Offers
  std::vector<uint64_t> model = sequencer_offer_offsets(rate, holds);
  for (size_t n = 1; n < calls; n++) {
    uint64_t offset = offers[n] - offers[0];
    if (offset != model[n] && pacing.late++ == 0)
      std::printf("     rate %u call %zu offered at %" PRIu64 ", model %" PRIu64 "\n", rate, n, offset, model[n]);
    uint64_t base = sequencer_call_offset(rate, n);
    if (offset < base || offset > base + excess[n] || (excess[n] == 0 && offset != base))
      pacing.outside++;
  }

  // Issues and offers a cycle, from 256 cycles before the first offer
  const uint64_t origin = offers[0] - 256;
  const uint64_t span = at.back() - origin + 1;
  std::vector<unsigned> issued(span + 1, 0), offered(span + 1, 0);
  for (size_t n = 0; n < calls; n++) {
    issued[at[first + n] - origin + 1]++;
    offered[offers[n] - origin + 1]++;
  }
  for (uint64_t c = 1; c <= span; c++) {
    issued[c] += issued[c - 1];
    offered[c] += offered[c - 1];
  }

  // Windows
  const uint64_t limit = std::min(rate, 256u);
  const uint64_t paced = std::min(rate, 64u);
  for (uint64_t width : {7, 100, 256}) {
    for (uint64_t begin = 257 - width; begin + width <= span; begin++) {
      const uint64_t end = begin + width;
      pacing.windows++;

      // upper bounds, one call higher if the first call issued was held off
      uint64_t count = issued[end] - issued[begin];
      if (count > 0) {
        uint64_t hold = holds[issued[begin]];
        uint64_t bound = std::min((width + hold) * limit + 255, 256 + (width - 1) * limit + 255) / 256;
        if (count > bound)
          pacing.over++;
      }
      uint64_t offer_count = offered[end] - offered[begin];
      if (offer_count > (width * limit + 255) / 256)
        pacing.over++;

      // lower bound inside the run, over the calls from the last offered before the window
      if (begin + origin >= offers[0] && end - 1 + origin <= offers.back()) {
        size_t from = offered[begin] > 0 ? offered[begin] - 1 : 0;
        uint64_t x = excess[offered[end]] - excess[from];
        uint64_t low = width > x ? (width - x) * paced / 256 : 0;
        if (offer_count < low || (x == 0 && offer_count > (width * paced + 255) / 256))
          pacing.under++;
      }
      if (width == 256 && begin + origin >= at[first] && end - 1 + origin <= at.back()) {
        pacing.fewest = std::min<size_t>(pacing.fewest, count);
        pacing.most = std::max<size_t>(pacing.most, count);
      }
    }
  }
  return pacing;
}

bool pacing_holds(const Pacing& pacing)
{
  return pacing.late == 0 && pacing.outside == 0 && pacing.over == 0 && pacing.under == 0;
}

void check_pacing(Bench& bench, const std::string& name, uint32_t rate, size_t first)
{
  Pacing pacing = measure_pacing(bench, rate, first);
  char text[240];
  std::snprintf(text, sizeof text, "%s: %zu calls, %" PRIu64 " cycles held off, %zu offers off the model, %zu outside "
                "the closed form", name.c_str(), pacing.calls, pacing.held, pacing.late, pacing.outside);
  bench.expect(pacing.late == 0 && pacing.outside == 0, text);
  std::snprintf(text, sizeof text, "%s: %zu windows, %zu above a bound, %zu below it, %zu to %zu calls in 256 cycles",
                name.c_str(), pacing.windows, pacing.over, pacing.under, pacing.fewest, pacing.most);
  bench.expect(pacing.over == 0 && pacing.under == 0 && pacing.windows > 0, text);
}

void test_rate(Bench& bench)
{
  struct Pace {
    uint32_t rate;
    double ready;
  };
  const Pace paces[] = {{37, 1.0}, {51, 0.6}, {100, 0.7}, {63, 1.0}};

  // RATE 37 without hold-offs gives 37 calls in every 256 cycles, with the
  // gaps between calls at 6 and 7 cycles. The others are held off at random.
  for (const Pace& pace : paces) {
    std::string name = "rate " + std::to_string(pace.rate);
    SequencerSettings settings = hash_and_array_settings(77 + pace.rate);
    program(bench, settings, 400, pace.rate);
    bench.ready_probability = pace.ready;
    bench.max_delay = 4;

    Engine before = bench.engine;
    size_t first = bench.generated_calls.size();
    start_run(bench);
    bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 40000), name + ": run reaches done");
    check_run(bench, name, before, settings, first);
    check_pacing(bench, name, pace.rate, first);
  }

  // Every call taken in the cycle after its offer, as the engine's select
  // stage does. Up to RATE 51 that hold-off is free, so every 256 cycles
  // carry exactly RATE calls. Above it the four-cycle round and the hold-off
  // give one call every five cycles.
  for (uint32_t rate : {37u, 51u, 64u}) {
    std::string name = "rate " + std::to_string(rate) + " taken a cycle late";
    SequencerSettings settings = hash_and_array_settings(91 + rate);
    program(bench, settings, 300, rate);
    bench.accept_after_offer = true;
    bench.max_delay = 4;

    Engine before = bench.engine;
    size_t first = bench.generated_calls.size();
    start_run(bench);
    bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 40000), name + ": run reaches done");
    bench.accept_after_offer = false;
    check_run(bench, name, before, settings, first);
    check_pacing(bench, name, rate, first);
    Pacing pacing = measure_pacing(bench, rate, first);
    size_t want = rate <= 51 ? rate : 51;
    bench.expect(pacing.held == pacing.calls && pacing.fewest >= want && pacing.most <= (rate <= 51 ? rate : 52),
                 name + ": " + std::to_string(pacing.fewest) + " to " + std::to_string(pacing.most) +
                     " calls in 256 cycles, " + std::to_string(pacing.held) + " hold-offs");
  }

  // Every setting, with each run long enough for windows of 256 cycles. Odd
  // settings are held off at random, every fourth long enough for the credit
  // to reach 511, and the rest not at all. The stream is not compared here.
  SequencerSettings settings = hash_and_array_settings(78);
  program(bench, settings, 0, 0);
  size_t runs = 0, failed = 0, calls = 0, windows = 0;
  uint64_t held = 0;
  for (uint32_t rate = 1; rate <= 256; rate++) {
    uint32_t count = std::max<uint32_t>(24, 300 * std::min(rate, 64u) / 256 + 2);
    bench.ready_probability = rate % 2 ? 0.75 : rate % 4 == 2 ? 0.1 : 1.0;
    bench.write(REG_RATE, rate);
    bench.write(REG_CALL_COUNT, count);
    size_t first = bench.generated_calls.size();
    start_run(bench);
    bool done = bench.wait_status(STATUS_DONE, STATUS_DONE, 40000);
    Pacing pacing = measure_pacing(bench, rate, first);
    runs++;
    calls += pacing.calls;
    windows += pacing.windows;
    held += pacing.held;
    if (!done || pacing.calls != count || !pacing_holds(pacing)) {
      if (failed++ < 5)
        std::printf("     rate %u: %zu calls, %zu late, %zu outside, %zu over, %zu under\n", rate, pacing.calls,
                    pacing.late, pacing.outside, pacing.over, pacing.under);
    }
  }
  char text[200];
  std::snprintf(text, sizeof text, "RATE 1 to 256: %zu runs, %zu calls, %" PRIu64 " cycles held off, %zu windows, "
                "%zu runs break a rate rule", runs, calls, held, windows, failed);
  bench.expect(failed == 0, text);

  program(bench, settings, 0, 0);
  bench.ready_probability = 1.0;
  Engine before = bench.engine;
  size_t first = bench.generated_calls.size();
  start_run(bench);
  bench.run(500);
  bench.expect(bench.read(REG_ISSUED) == 1, "rate 0: only the first call, on the start credit");
  bench.write(REG_CONTROL, CONTROL_STOP);
  bench.expect(bench.wait_status(STATUS_DONE | STATUS_RUNNING, STATUS_DONE, 200),
               "rate 0: stop drops the waiting call and reaches done");
  check_run(bench, "rate 0", before, settings, first);
}

void test_stop(Bench& bench)
{
  SequencerSettings settings = hash_and_array_settings(0xC0FFEE);
  program(bench, settings, 0, 256);
  bench.ready_probability = 0.5;
  bench.max_delay = 20;

  Engine before = bench.engine;
  size_t first = bench.generated_calls.size();
  start_run(bench);
  bench.run(1500);
  bench.expect((bench.read(REG_STATUS) & STATUS_RUNNING) != 0, "unlimited run still running");
  bench.write(REG_CONTROL, CONTROL_STOP);
  bench.expect(bench.wait_status(STATUS_DONE | STATUS_RUNNING, STATUS_DONE, 5000), "stopped run reaches done");
  check_run(bench, "stopped run", before, settings, first);
}

void test_host_mode(Bench& bench)
{
  SequencerSettings settings = hash_and_array_settings(0x5EED);
  program(bench, settings, 0, 256);
  bench.ready_probability = 0.3;
  bench.max_delay = 60;

  Engine before = bench.engine;
  size_t first = bench.generated_calls.size();
  start_run(bench);
  bench.run(600);

  bench.write(REG_CONTROL, CONTROL_HOST);
  uint32_t status = bench.read(REG_STATUS);
  bench.expect((status & STATUS_PENDING) && !(status & STATUS_HOST) && (status >> 8 & 0x1F) != 0,
               "host mode waits while generated calls are outstanding");
  bool switched = bench.wait_status(STATUS_HOST | STATUS_PENDING, STATUS_HOST, 5000);
  bench.expect(switched, "host mode in force once the port is empty");
  check_run(bench, "run ended by host mode", before, settings, first);

  uint32_t issued = bench.read(REG_ISSUED);
  uint32_t signature = bench.read(REG_SIGNATURE);
  bench.write(REG_CONTROL, CONTROL_HOST | CONTROL_START);
  bench.expect((bench.read(REG_STATUS) & STATUS_RUNNING) == 0, "start ignored in host mode");

  // HOST CALLS
  // The first call is withdrawn after two of its key words while the port is
  // otherwise idle, so only the load keeps the clock gate open.
  bench.host_mode_calls = true;
  for (unsigned n = 0; n < 2; n++) {
    Call call{};
    call.op = LOOKUP;
    call.map = MAP_FLOWS;
    key_from_index(1000 + n, call.key);
    bench.host_queue.push_back(call);
  }
  bench.host_offer_probability = 1.0;
  bench.host_withdraw_after = 2;
  bench.run(3);
  bench.host_offer_probability = 0.0;
  bench.host_withdraw_after = 0;
  bench.run(20);
  bench.expect(bench.host_withdrawn == 1 && bench.host_sent == 0, "host call withdrawn after two key words");
  bench.host_offer_probability = 1.0;
  bench.run(20);

  bench.host_offer_probability = 0.6;
  bench.host_withdraw_probability = 0.05;
  bench.host_ready_probability = 0.5;
  bench.ready_probability = 0.7;
  for (unsigned n = 0; n < 400; n++) {
    Call call{};
    call.op = uint8_t(n % 3 == 0 ? FETCH_ADD : n % 3 == 1 ? LOOKUP : INSERT);
    call.map = uint8_t(n % 2 ? MAP_FLOWS : MAP_COUNTERS);
    if (call.map == MAP_FLOWS)
      key_from_index(n % 50, call.key);
    else
      call.key = array_key(n % 50);
    call.operand = n;
    bench.host_queue.push_back(call);
  }
  bench.run(300);

  // No call is taken while the change is pending, so host calls still outstanding
  // at the STATUS read were outstanding at the RESULTS read before it.
  bench.write(REG_CONTROL, 0);
  uint32_t results = bench.read(REG_RESULTS);
  status = bench.read(REG_STATUS);
  bench.expect((status & STATUS_PENDING) && (status & STATUS_HOST) && (status >> 8 & 0x1F) != 0,
               "generate mode waits while host calls are outstanding");
  bench.expect(results == issued, "host calls outstanding leave RESULTS alone");
  bench.expect(bench.wait_status(STATUS_HOST | STATUS_PENDING, 0, 5000), "generate mode back in force");
  bench.host_mode_calls = false;
  size_t expected = bench.host_expected.size();
  bool match = bench.host_received.size() == expected && bench.host_sent == expected && expected > 0;
  for (size_t n = 0; match && n < expected; n++)
    match = bench.host_received[n] == bench.host_expected[n];
  bool calls_match = bench.host_issued.size() == bench.host_taken.size();
  for (size_t n = 0; calls_match && n < bench.host_issued.size(); n++)
    if (!same_call(bench.host_issued[n], bench.host_taken[n])) {
      calls_match = false;
      std::printf("     host call %zu: port saw %s\n", n, describe(bench.host_issued[n]).c_str());
      std::printf("     host call %zu: offered %s\n", n, describe(bench.host_taken[n]).c_str());
    }
  char text[160];
  std::snprintf(text, sizeof text, "%zu host calls each issued once and answered in order, %zu left queued",
                expected, bench.host_queue.size());
  bench.expect(match && !bench.host_queue.empty(), text);
  std::snprintf(text, sizeof text, "host calls at the port equal the calls taken, %u withdrawn before they were taken",
                bench.host_withdrawn);
  bench.expect(calls_match && bench.host_withdrawn > 0, text);
  bench.host_withdraw_probability = 0.0;
  bench.expect(bench.read(REG_ISSUED) == issued && bench.read(REG_SIGNATURE) == signature,
               "host calls leave the generator's counts and signature alone");
  bench.host_queue.clear();

  // GENERATE AGAIN
  settings.seed = 99;
  program(bench, settings, 700, 200);
  before = bench.engine;
  first = bench.generated_calls.size();
  start_run(bench);
  bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 20000), "run after host mode reaches done");
  check_run(bench, "run after host mode", before, settings, first);
}

void test_errors(Bench& bench)
{
  SequencerSettings settings = hash_and_array_settings(4242);
  program(bench, settings, 500, 256);
  bench.ready_probability = 0.8;
  bench.max_delay = 10;
  bench.corrupt_lookup = 3;

  Engine before = bench.engine;
  size_t first = bench.generated_calls.size();
  start_run(bench);
  bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 20000), "run with a corrupted result reaches done");
  check_run(bench, "lookup answered exists", before, settings, first, 0x00000001, false);

  bench.spurious_results = 1;
  bench.run(10);
  uint32_t errors = bench.read(REG_ERRORS);
  bench.expect(errors == 0x00010001, "result with no call outstanding counted as unexpected");

  bench.spurious_results = 0x104;
  bench.run(0x120);
  errors = bench.read(REG_ERRORS);
  char text[80];
  std::snprintf(text, sizeof text, "unexpected count saturates at 255, errors register %08x", errors);
  bench.expect(errors == 0x00FF0001 && bench.spurious_results == 0, text);
  bench.corrupt_lookup = -1;

  // Every lookup answered exists, about 490 of them, so the order count saturates.
  program(bench, settings, 1500, 256);
  bench.corrupt_every_lookup = true;
  before = bench.engine;
  first = bench.generated_calls.size();
  start_run(bench);
  bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 20000), "run with every lookup corrupted reaches done");
  check_run(bench, "order count saturates at 255", before, settings, first, 0x000000FF, false);
  bench.corrupt_every_lookup = false;
}

void test_reset_in_run(Bench& bench)
{
  SequencerSettings settings = hash_and_array_settings(31337);
  settings.hot_index = 0x35;
  settings.operand = 0x0000000200000077ull;
  program(bench, settings, 0, 256);
  bench.ready_probability = 0.6;
  bench.max_delay = 30;
  start_run(bench);
  bench.run(300);

  // The engine resets with the sequencer, so the stand-in drops its answers too.
  bench.reset(3);
  uint32_t signature = bench.read(REG_SIGNATURE);
  bench.expect(signature == SEQ_SIGNATURE_START, "reset in mid-run clears the signature, read in the first cycle");
  bench.expect(bench.read(REG_STATUS) == 0, "reset in mid-run leaves the sequencer idle");
  bench.expect(bench.read(REG_ISSUED) == 0 && bench.read(REG_RESULTS) == 0 && bench.read(REG_ERRORS) == 0,
               "reset in mid-run clears the counts");

  // A result in the third cycle after reset, before any bus access, is counted.
  // Read data is formed in the acknowledge cycle, so only a count that opens
  // the gate itself shows whether the clear ended with the reset.
  bench.reset(3);
  bench.run(2);
  bench.spurious_results = 1;
  bench.run(4);
  bench.expect(bench.read(REG_ERRORS) == 0x00010000, "unexpected result right after reset is counted");

  // Settings held in flops return to their reset values, KEY_SPACE to 0 here.
  // The call table and the settings kept in its block RAM (HOT_INDEX and
  // OPERAND here) keep theirs.
  settings.seed = 8;
  settings.key_space = 0;
  bench.write(REG_SEED, settings.seed);
  bench.write(REG_HOT_SHARE, settings.hot_share);
  bench.write(REG_MAPS, MAP_FLOWS | MAP_TINY << 8 | MAP_COUNTERS << 16 | MAP_UNUSED << 24);
  bench.write(REG_CALL_COUNT, 900);

  Engine before = bench.engine;
  size_t first = bench.generated_calls.size();
  start_run(bench);
  bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 20000), "run after reset reaches done");
  check_run(bench, "run after reset", before, settings, first);
}

// The request slice in front of an engine port that takes up to 16 calls.
// Results come back long after the take, so the engine port fills and the
// slice could hold a 17th call. Lookups, inserts, updates on a map of one
// bucket a bank and calls of code 9 accept different statuses, so a check
// against the op of another call shows up in ERRORS.
void test_slice_late_results(Bench& bench)
{
  SequencerSettings settings;
  settings.key_space = 7;
  settings.hot_share = 32;
  settings.hot_index = 3;
  settings.maps[0] = MAP_FLOWS;
  settings.maps[1] = MAP_TINY;
  settings.maps[2] = MAP_COUNTERS;
  settings.maps[3] = MAP_UNUSED;
  settings.operand = 0x0000000500000011ull;
  fill_table(settings, {
      {20, sequencer_entry(LOOKUP, 0, SEQ_KEY_HASHED)},
      {20, sequencer_entry(INSERT, 0, SEQ_KEY_HASHED, true)},
      {8, sequencer_entry(UPDATE, 1, SEQ_KEY_HASHED, true)},
      {4, sequencer_entry(DELETE, 0, SEQ_KEY_HASHED)},
      {4, sequencer_entry(CMPXCHG, 2, SEQ_KEY_INDEX, true)},
      {4, sequencer_entry(FETCH_ADD, 2, SEQ_KEY_INDEX)},
      {4, sequencer_entry(AND, 0, SEQ_KEY_HASHED)},
  });

  struct Latency {
    const char* name;
    unsigned min_delay, max_delay;
    double take;
  };
  const Latency latencies[] = {{"results 100 cycles after the take", 100, 1, 1.0},
                               {"results 65 to 124 cycles after a random take", 65, 60, 0.6}};

  bench.slice = true;
  bench.engine_take = true;
  for (const Latency& latency : latencies) {
    std::string name = std::string("slice, ") + latency.name;
    settings.seed = 0x5111CE + latency.min_delay;
    program(bench, settings, 400, 256);
    bench.min_delay = latency.min_delay;
    bench.max_delay = latency.max_delay;
    bench.ready_probability = latency.take;
    bench.most_outstanding = 0;

    Engine before = bench.engine;
    size_t first = bench.generated_calls.size();
    start_run(bench);
    bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 40000), name + ": run reaches done");
    check_run(bench, name, before, settings, first);
    bench.expect(bench.most_outstanding == 16,
                 name + ": up to " + std::to_string(bench.most_outstanding) + " calls issued without a result, "
                 "limit 16");
  }
  bench.slice = false;
  bench.engine_take = false;
  bench.min_delay = 1;
}

// Host calls through the request slice while their results are held back,
// first by a port that answers late and then by a host that takes no result.
// The port must hold its call while 16 are outstanding and offer it in every
// other cycle, and each host call must reach the port once and be answered
// in order. Fetch-adds on two counters make every result of theirs distinct.
void test_host_limit(Bench& bench)
{
  bench.drop_host_calls();
  bench.write(REG_CONTROL, CONTROL_HOST);
  bench.expect(bench.wait_status(STATUS_HOST | STATUS_PENDING, STATUS_HOST, 5000), "host limit: host mode in force");

  uint32_t errors = bench.read(REG_ERRORS);
  size_t taken_from = bench.host_taken.size();
  size_t issued_from = bench.host_issued.size();
  size_t answered_from = bench.host_received.size();
  size_t expected_from = bench.host_expected.size();
  size_t generated_from = bench.generated_calls.size();
  unsigned withdrawn_from = bench.host_withdrawn;
  unsigned queued = 0;

  auto queue_calls = [&](unsigned count) {
    for (unsigned n = 0; n < count; n++, queued++) {
      Call call{};
      switch (queued % 4) {
      case 0:
      case 3:
        call.op = FETCH_ADD;
        call.map = MAP_COUNTERS;
        call.key = array_key(queued % 4 ? 41 : 40);
        call.operand = queued % 4 ? 1 : queued + 1;
        break;
      default:
        call.op = uint8_t(queued % 4 == 1 ? INSERT : LOOKUP);
        call.map = MAP_FLOWS;
        key_from_index(3000 + queued % 24, call.key);
        call.operand = 0x1000 + queued;
      }
      bench.host_queue.push_back(call);
    }
  };

  auto drain = [&](const std::string& name) {
    for (unsigned n = 0; n < 40000 && !bench.host_port_empty(); n++)
      bench.run(1);
    bench.expect(bench.host_port_empty(), "host limit, " + name + ": every host call issued and answered");
  };

  bench.slice = true;
  bench.engine_take = true;
  bench.host_mode_calls = true;
  bench.host_withdraw_probability = 0.0;
  bench.host_withdraw_after = 0;
  bench.most_outstanding = 0;
  bench.limit_cycles = bench.limit_holds = bench.limit_offers = bench.late_offers = 0;
  bench.watch_limit = true;

  // LATE ANSWERS
  bench.min_delay = 150;
  bench.max_delay = 1;
  bench.ready_probability = 1.0;
  bench.host_offer_probability = 1.0;
  bench.host_ready_probability = 1.0;
  queue_calls(48);
  drain("answers 150 cycles after the take");
  uint64_t late_holds = bench.limit_holds;

  // RESULTS HELD BY THE HOST
  bench.min_delay = 2;
  bench.max_delay = 4;
  bench.host_ready_probability = 0.0;
  queue_calls(40);
  bench.run(400);
  uint32_t status = bench.read(REG_STATUS);
  char text[200];
  std::snprintf(text, sizeof text, "host limit, no result taken for 400 cycles: STATUS %08x, %u outstanding at the "
                "sequencer, %zu host calls queued", status, bench.sequencer_outstanding(), bench.host_queue.size());
  bench.expect((status >> 8 & 0x1F) == 16 && bench.sequencer_outstanding() == 16 && !bench.host_queue.empty(), text);
  uint64_t host_holds = bench.limit_holds - late_holds;
  bench.host_ready_probability = 0.5;
  drain("results taken again");

  // RANDOM
  bench.min_delay = 40;
  bench.max_delay = 100;
  bench.ready_probability = 0.6;
  bench.host_offer_probability = 0.7;
  bench.host_ready_probability = 0.6;
  bench.host_withdraw_probability = 0.03;
  queue_calls(120);
  drain("answers 40 to 139 cycles after a random take");
  bench.host_withdraw_probability = 0.0;
  bench.watch_limit = false;

  // ACCOUNTING
  std::snprintf(text, sizeof text, "host limit: %" PRIu64 " cycles at 16 outstanding, %" PRIu64 " with a built call "
                "held (%" PRIu64 " behind late answers, %" PRIu64 " behind the host), %" PRIu64 " offers at the limit, %"
                PRIu64 " cycles a built call was not offered below it", bench.limit_cycles, bench.limit_holds,
                late_holds, host_holds, bench.limit_offers, bench.late_offers);
  bench.expect(late_holds > 0 && host_holds > 0 && bench.limit_offers == 0 && bench.late_offers == 0, text);
  bench.expect(bench.most_outstanding == 16, "host limit: up to " + std::to_string(bench.most_outstanding) +
                                                 " host calls issued without a result, limit 16");

  size_t taken = bench.host_taken.size() - taken_from;
  size_t issued = bench.host_issued.size() - issued_from;
  unsigned withdrawn = bench.host_withdrawn - withdrawn_from;
  bool calls_match = taken == issued && taken + withdrawn == queued;
  for (size_t n = 0; calls_match && n < issued; n++)
    if (!same_call(bench.host_taken[taken_from + n], bench.host_issued[issued_from + n])) {
      calls_match = false;
      std::printf("     host call %zu: port saw %s\n", n, describe(bench.host_issued[issued_from + n]).c_str());
      std::printf("     host call %zu: offered %s\n", n, describe(bench.host_taken[taken_from + n]).c_str());
    }
  std::snprintf(text, sizeof text, "host limit: %u calls queued, %zu taken, %u withdrawn, %zu at the port, each once "
                "and in order", queued, taken, withdrawn, issued);
  bench.expect(calls_match && withdrawn > 0, text);

  size_t answered = bench.host_received.size() - answered_from;
  bool results_match = answered == issued && bench.host_expected.size() - expected_from == issued;
  for (size_t n = 0; results_match && n < answered; n++)
    if (!(bench.host_received[answered_from + n] == bench.host_expected[expected_from + n])) {
      results_match = false;
      std::printf("     host result %zu: status %u value %#" PRIx64 ", model status %u value %#" PRIx64 "\n", n,
                  bench.host_received[answered_from + n].status, bench.host_received[answered_from + n].value,
                  bench.host_expected[expected_from + n].status, bench.host_expected[expected_from + n].value);
    }
  bench.expect(results_match, "host limit: " + std::to_string(answered) + " results in issue order, equal to the model");
  bench.expect(bench.generated_calls.size() == generated_from && bench.read(REG_ERRORS) == errors,
               "host limit: no generated call and no unexpected result");

  bench.write(REG_CONTROL, 0);
  bench.expect(bench.wait_status(STATUS_HOST | STATUS_PENDING, 0, 5000), "host limit: generate mode back in force");
  bench.host_mode_calls = false;
  bench.slice = false;
  bench.engine_take = false;
  bench.min_delay = 1;
  bench.max_delay = 1;
  bench.ready_probability = 1.0;
  bench.host_ready_probability = 1.0;
}

}

// Every one- and two-bit result is offered with no call outstanding, which
// still enters the signature. Each step must equal the model's and must
// differ from the step of an all-zero result.
void test_signature_step(Bench& bench)
{
  auto flip = [](Result& result, unsigned bit) {
    if (bit < 64)
      result.value ^= uint64_t(1) << bit;
    else
      result.status = uint8_t(result.status ^ (1u << (bit - 64)));
  };

  std::vector<Result> errors;
  for (unsigned first = 0; first < 67; first++)
    for (unsigned second = first; second < 67; second++) {
      Result error{0, 0};
      flip(error, first);
      if (second != first)
        flip(error, second);
      errors.push_back(error);
    }

  uint32_t signature = bench.read(REG_SIGNATURE);
  size_t wrong = 0, unchanged = 0;
  for (const Result& error : errors) {
    bench.stray_results.push_back(error);
    bench.run(2);
    uint32_t next = bench.read(REG_SIGNATURE);
    if (next != sequencer_signature(signature, error) && wrong++ == 0)
      std::printf("     result %u/%016" PRIx64 ": signature %08x, model %08x\n", error.status, error.value, next,
                  sequencer_signature(signature, error));
    if (next == sequencer_signature(signature, Result{0, 0}))
      unchanged++;
    signature = next;
  }
  char text[160];
  std::snprintf(text, sizeof text, "signature step on %zu one- and two-bit results: %zu differ from the model, %zu "
                "equal the step of a zero result", errors.size(), wrong, unchanged);
  bench.expect(errors.size() == 67 + 67 * 66 / 2 && wrong == 0 && unchanged == 0, text);
}

// A sequencer built without host mode ignores the mode request and never
// takes a host call, and runs as usual with host calls offered.
void test_without_host_mode(Bench& bench)
{
  bench.write(REG_CONTROL, CONTROL_HOST);
  bench.expect(bench.read(REG_CONTROL) == 0, "host mode request reads as zero");
  bench.expect((bench.read(REG_STATUS) & (STATUS_HOST | STATUS_PENDING)) == 0, "host mode neither pending nor in force");

  for (unsigned n = 0; n < 4; n++) {
    Call call{};
    call.op = LOOKUP;
    call.map = MAP_FLOWS;
    key_from_index(2000 + n, call.key);
    bench.host_queue.push_back(call);
  }
  bench.host_offer_probability = 1.0;
  size_t generated_before = bench.generated_calls.size();
  bench.run(200);
  bench.expect(bench.host_sent == 0 && bench.host_issued.empty() && bench.generated_calls.size() == generated_before,
               "host calls offered to an idle sequencer are never taken");

  SequencerSettings settings = hash_and_array_settings(0xB0B);
  program(bench, settings, 800, 256);
  bench.ready_probability = 0.7;
  bench.max_delay = 30;
  Engine before = bench.engine;
  size_t first = bench.generated_calls.size();
  bench.write(REG_CONTROL, CONTROL_HOST | CONTROL_START);
  bench.expect((bench.read(REG_STATUS) & STATUS_RUNNING) != 0, "START with the host bit set starts a run");
  bench.expect(bench.wait_status(STATUS_DONE, STATUS_DONE, 20000), "run with host calls offered reaches done");
  check_run(bench, "run with host calls offered", before, settings, first);
  char text[120];
  std::snprintf(text, sizeof text, "host_call_ready high in %" PRIu64 " cycles, %u host calls taken",
                bench.host_ready_cycles, bench.host_sent);
  bench.expect(bench.host_ready_cycles == 0 && bench.host_sent == 0 && bench.host_received.empty(), text);
  bench.host_queue.clear();
}

int main(int argc, char** argv)
{
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  bool host_calls = !(argc > 2 && std::string(argv[2]) == "plain");
  Bench bench(seed);
  load_maps(bench);

  test_reset_and_registers(bench);
  if (host_calls) {
    test_counted_run(bench);
    test_lpm_run(bench);
    test_full_rate(bench);
    test_rate(bench);
    test_stop(bench);
    test_host_mode(bench);
    test_errors(bench);
    test_slice_late_results(bench);
    test_host_limit(bench);
    test_signature_step(bench);
    test_reset_in_run(bench);
  } else {
    test_without_host_mode(bench);
    test_counted_run(bench);
    test_full_rate(bench);
    test_slice_late_results(bench);
    test_signature_step(bench);
    test_reset_in_run(bench);
  }

  std::printf("%s sequencer test%s, seed %" PRIu64 ", %" PRIu64 " cycles, %d failures\n",
              bench.failures ? "FAIL" : "PASS", host_calls ? "" : " without host mode", seed, bench.cycle,
              bench.failures);
  return bench.failures ? 1 : 0;
}
