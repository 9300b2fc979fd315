#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "mapmodel.h"

class Vmap_engine;
class VerilatedContext;

namespace bench {

// SIZES
constexpr unsigned kPorts = 16;
constexpr unsigned kResetEdges = 1;  // rst_n to the units' reset, in clock edges
constexpr unsigned kLanes = 4;
constexpr unsigned kBanks = 8;
constexpr unsigned kSlots = 16;
constexpr unsigned kMaps = 16;

// PACKED FIELD POSITIONS
constexpr unsigned kCallBits = 264;
constexpr unsigned kCallCompare = 0;
constexpr unsigned kCallOperand = 64;
constexpr unsigned kCallKey = 128;
constexpr unsigned kCallMap = 256;
constexpr unsigned kCallOp = 260;

constexpr unsigned kEventBits = 21;
constexpr unsigned kEventForwarded = 0;
constexpr unsigned kEventBucket = 1;
constexpr unsigned kEventOp = 9;
constexpr unsigned kEventSlot = 13;
constexpr unsigned kEventPort = 17;

constexpr unsigned kResultBits = 99;
constexpr unsigned kResultDigest = 0;
constexpr unsigned kResultMap = 16;
constexpr unsigned kResultOp = 20;
constexpr unsigned kResultValue = 24;
constexpr unsigned kResultStatus = 88;
constexpr unsigned kResultSlot = 91;
constexpr unsigned kResultPort = 95;

// ENGINE REGISTERS
constexpr uint8_t kRegId = 0x00;
constexpr uint8_t kRegStatus = 0x04;
constexpr uint8_t kRegCycle = 0x08;
constexpr uint8_t kRegCalls = 0x0C;
constexpr uint8_t kRegDescriptor = 0x40;
constexpr uint32_t kEngineId = 0x4D415045;

uint64_t get_field(const uint32_t* words, unsigned lsb, unsigned width);
void set_field(uint32_t* words, unsigned lsb, unsigned width, uint64_t value);

mapmodel::Call make_call(unsigned op, unsigned map, const mapmodel::Key& key, uint64_t operand = 0,
                         uint64_t compare = 0);
mapmodel::Key index_key(uint32_t index);
mapmodel::Key word_key(uint32_t value);
std::string describe(const mapmodel::Call& call);
std::string describe(const mapmodel::Result& result);

struct Event {
  unsigned port, slot, op, bucket;
  bool forwarded;
};

struct Pending {
  unsigned port = 0;
  uint64_t seq = 0;
  unsigned slot = 0;
  mapmodel::Call call{};
  mapmodel::Route route{};
  unsigned map_type = 0;
  bool ordered = false;          // hash or array call that joins a bucket chain
  bool windowed = false;         // LPM walk checked against every trie state it overlapped
  uint64_t issue_cycle = 0;      // cycle of req_ready, one after the engine took the call
  uint64_t offer_cycle = 0;      // first cycle with req_valid high for the call
  int64_t accept_cycle = -1;
  int accept_bank = -1;
  unsigned accept_bucket = 0;
  unsigned bank_load = 0;        // calls in flight at its bank when it was accepted
  int64_t commit_cycle = -1;
  bool forwarded = false;
  bool lane_seen = false;
  mapmodel::Result lane_result{};
  uint16_t lane_digest = 0;
  int64_t first_valid_cycle = -1;
  mapmodel::Result expected{};
  std::vector<mapmodel::Result> allowed;
  mapmodel::Result actual{};
  bool done = false;
};
using PendingRef = std::shared_ptr<Pending>;

struct CommitRecord {
  uint64_t cycle;
  unsigned bank;
  bool forwarded;
  PendingRef call;
};

struct PortState {
  std::deque<mapmodel::Call> script;
  bool offering = false;
  mapmodel::Call offer{};
  uint64_t offer_cycle = 0;
  std::deque<PendingRef> outstanding;
  PendingRef slots[kSlots];
  uint64_t next_seq = 0;
  double offer_probability = 1.0;
  unsigned idle_after_accept = 0;  // cycles without an offer after each acceptance
  unsigned idle = 0;
  double ready_probability = 1.0;
  bool holding = false;          // result offered last cycle and not taken
  uint8_t held_status = 0;
  uint64_t held_value = 0;
  PendingRef last_issued;
};

using Source = std::function<bool(unsigned port, mapmodel::Call& call)>;

class Bench {
public:
  Bench(int argc, char** argv, uint64_t seed);
  ~Bench();

  // CLOCK AND RESET
  void step();
  void run(uint64_t cycles);
  bool power_up();
  bool engine_reset(unsigned hold_cycles);
  bool device_reset(unsigned hold_cycles);
  bool wait_ready(unsigned limit);

  // REGISTER BUS
  uint32_t bus_read(uint16_t address);   // engine offsets 0x000 to 0x3FC
  void bus_write(uint16_t address, uint32_t data);
  void set_descriptor(unsigned map, uint32_t descriptor);

  // CALLS
  PendingRef call_and_wait(unsigned port, const mapmodel::Call& call, uint64_t limit = 5000);
  void queue(unsigned port, const mapmodel::Call& call);
  bool drain(uint64_t limit);
  bool settle(unsigned port, uint64_t limit);
  bool idle() const;
  void set_offer_probability(double p);
  void set_ready_probability(double p);

  // FAILURE
  void fail(const std::string& reason);
  bool failed() const { return !failure_.empty(); }
  const std::string& failure() const { return failure_; }

  // RANDOM
  uint64_t random() { return rng_(); }
  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng_); }
  unsigned below(unsigned n) { return n ? unsigned(rng_() % n) : 0; }

  void open_dump(const std::string& path);

  Vmap_engine* top = nullptr;
  VerilatedContext* context = nullptr;
  mapmodel::Engine model;
  PortState ports[kPorts];
  Source source;
  uint64_t cycle = 0;
  unsigned reset_edges = 0;      // rising edges since rst_n fell, up to kResetEdges
  bool low_at_last_edge = false;
  uint64_t issued = 0;
  uint64_t completed = 0;
  uint64_t timeout = 6000;
  uint64_t clear_cycles = 0;     // release of the last reset to ready
  bool lpm_window = false;
  bool log_commits = false;
  std::vector<CommitRecord> commits;
  uint64_t replayed[4][16][8] = {};  // commits by map type, op and expected status
  std::function<void(const PendingRef&)> on_complete;
  std::function<void()> on_sample;   // once a cycle, after the scoreboard
  std::function<void()> on_release;  // after an engine reset is released, before the bank clear ends

private:
  void drive();
  void sample();
  void check_port_contract(uint16_t valid, uint16_t ready);
  void take_requests(uint16_t valid, uint16_t ready);
  void take_accepts();
  void take_commits();
  void take_lanes();
  void take_results(uint16_t valid, uint16_t ready);
  void check_timeouts();
  void flush();
  void dump_cycle();
  PendingRef find(unsigned port, unsigned slot, const char* where, unsigned bank);

  std::mt19937_64 rng_;
  std::string failure_;
  FILE* dump_ = nullptr;

  // request ports in the cycle before
  uint16_t last_req_valid_ = 0;
  uint16_t last_req_ready_ = 0;

  // acceptance and commit order per bank
  int64_t last_accept_seq_[kBanks][kPorts];
  std::map<unsigned, std::deque<PendingRef>> bucket_order_[kBanks];
  PendingRef last_commit_[kBanks];
  int64_t last_commit_cycle_[kBanks];
  std::vector<PendingRef> open_walks_;
  unsigned in_flight_[kBanks];

  // register bus
  bool bus_done_ = false;
  uint32_t bus_data_ = 0;
};

}
