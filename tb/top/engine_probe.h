#ifndef TOP_ENGINE_PROBE_H
#define TOP_ENGINE_PROBE_H

#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "mapmodel.h"

// Scoreboard behind engine_probe.sv. Every call taken at a request port is
// followed to its bank accept, its commit, its lane result and its port
// result. While checking, commits are replayed on a model in the order the
// banks executed them, after the order of each bucket has been checked
// against the acceptance order, and every lane and port result must equal
// the replayed result bit for bit.
struct ProbeCall {
  unsigned port = 0;
  unsigned slot = 0;
  uint64_t seq = 0;
  bool checked = false;                        // issued while checking
  mapmodel::Call call{};
  mapmodel::Route route{};
  bool ordered = false;                        // hash or array call on a bucket chain
  int accept_bank = -1;
  bool committed = false;
  bool lane_seen = false;
  mapmodel::Result expected{};
  mapmodel::Result lane{};
  uint64_t issue_cycle = 0;
};
using ProbeCallRef = std::shared_ptr<ProbeCall>;

// One return lane as the model expects it in the trace window.
struct LaneRecord {
  bool valid = false;
  unsigned port = 0, op = 0, map = 0, status = 0;
  bool digest_known = false;                   // a bad call has no digest in the model
  uint16_t digest = 0;
  uint64_t value = 0;
};

struct LaneRow {
  uint64_t cycle = 0;
  LaneRecord lanes[4];
};

struct PortResult {
  mapmodel::Call call{};
  mapmodel::Result result{};
  uint64_t cycle = 0;
};

// One-shot corruption of a sequencer result.
struct Corruption {
  bool armed = false;
  unsigned port = 0;
  uint64_t result_number = 0;                  // results taken at the port, counted from 0
  uint64_t value_mask = 0;
  unsigned status_mask = 0;
  bool applied = false;
};

class EngineProbe {
public:
  void clear();
  void start(const mapmodel::Engine& state);
  void stop() { checking_ = false; }
  bool checking() const { return checking_; }
  bool in_flight() const;

  // DPI SIDE
  void on_reset();
  void on_cycle(uint64_t cycle) { cycle_ = cycle; }
  void on_call(unsigned port, const uint32_t* words);
  void on_accept(unsigned bank, uint32_t fields);
  void on_commit(unsigned bank, uint32_t fields);
  void on_lanes(unsigned valid, const uint32_t* words);
  void on_result(unsigned port, unsigned status, uint64_t value);
  void on_holdoffs(unsigned ports);
  void on_sequencer_ports(unsigned taken, unsigned held);

  mapmodel::Engine model;
  std::vector<std::string> faults;
  unsigned fault_count = 0;
  std::vector<PortResult> results[16];         // taken while checking
  std::vector<uint64_t> call_cycles[16];       // every call taken, by cycle
  std::vector<uint64_t> holdoff_cycles[16];    // cycles with a call offered and not taken
  std::vector<uint64_t> sequencer_call_cycles[12];     // at the sequencer's own port, the slice input
  std::vector<uint64_t> sequencer_holdoff_cycles[12];
  std::vector<LaneRow> rows;                   // lane-valid cycles while checking
  uint64_t results_taken[16] = {};             // since the last clear
  uint64_t resets = 0;
  size_t results_at_reset[16] = {};            // results[p].size() at the last engine reset
  size_t rows_at_reset = 0;
  uint64_t reset_cycle = 0;
  uint64_t now() const { return cycle_; }
  uint64_t commits = 0;
  uint64_t forwarded = 0;
  uint64_t same_bucket_waits = 0;              // accepts behind an uncommitted call of their bucket
  std::map<uint32_t, uint32_t> entry_ports;    // bank, word and lane of a chain call, ports that committed there
  Corruption corruption;

private:
  void fault(const std::string& text);
  ProbeCallRef find(unsigned port, unsigned slot, const char* where);
  std::string name(const ProbeCall& call) const;

  bool checking_ = false;
  uint64_t cycle_ = 0;
  uint64_t next_seq_[16] = {};
  ProbeCallRef slots_[16][16];
  std::deque<ProbeCallRef> outstanding_[16];
  int64_t last_accept_seq_[8][16];
  std::map<unsigned, std::deque<ProbeCallRef>> bucket_order_[8];
  ProbeCallRef last_commit_[8];
  uint64_t last_commit_cycle_[8] = {};
};

extern EngineProbe engine_probe;

#endif
