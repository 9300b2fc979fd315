#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "bench.h"

namespace bench {

// EVENT COUNTER MAP
constexpr unsigned kCounters = 128;
constexpr unsigned kCountCycleLow = 0;
constexpr unsigned kCountCycleHigh = 1;
constexpr unsigned kCountEngineResets = 2;
constexpr unsigned kCountPortAccepted = 16;
constexpr unsigned kCountPortWaiting = 32;
constexpr unsigned kCountBankAccepted = 48;
constexpr unsigned kCountBankParked = 56;
constexpr unsigned kCountBankWaiting = 64;
constexpr unsigned kCountResultHeld = 72;
constexpr unsigned kCountWalks = 88;
constexpr unsigned kCountNodeReads = 90;
constexpr unsigned kWalkers = 2;
constexpr uint16_t kRegSnapshot = 0x10;
// A SNAPSHOT write held over a copy is carried out at most this many cycles after the previous snapshot edge
// (register page, Event counters).
constexpr int64_t kSnapshotSpacing = 80;
constexpr uint16_t kRegCount = 0x200;

bool counter_listed(unsigned index);
std::string counter_name(unsigned index);

struct CounterMismatch {
  unsigned index;
  uint32_t expected, read;
};

// Expected event counters, derived once a cycle from the ports, the bank inputs and the walkers.
class CounterMonitor {
public:
  explicit CounterMonitor(Bench& bench);

  void sample();

  // register access
  void snapshot();
  void snapshot_burst(unsigned count);
  bool check(const std::string& where);
  bool check(const std::string& where, const std::vector<unsigned>& indices);
  uint32_t expected(unsigned index) const;

  // live counts, the events of every cycle up to the last one ended
  uint64_t count(unsigned index) const { return index == kCountCycleLow ? cycles_ : counts_[index]; }

  // The expectation of one counter takes every event twice from cycle plant_from on (0 or 1: every cycle).
  int plant_index = -1;
  uint64_t plant_from = 0;
  uint64_t plant_hits = 0;

  // CYCLE after the device reset, for a counter copy that starts it near a carry
  uint64_t cycle_start = 0;

  // snapshot statistics
  uint64_t snapshots = 0;
  uint64_t burst_snapshots = 0;      // taken one divided cycle after the one before
  uint64_t reads = 0;
  uint64_t snapshot_cycle = 0;       // cycle whose closing edge took the last snapshot
  uint64_t edge_events[kCounters] = {};    // event in the cycle before E - 1, included
  uint64_t late_events[kCounters] = {};    // event in the cycle ending at E - 1, left out
  uint64_t own_events[kCounters] = {};     // event in the cycle ending at E, left out
  uint64_t clear_waits = 0;          // PORT_WAITING events between release and ready
  uint64_t reset_offers = 0;         // req_valid cycles with rst_n low, never counted
  uint64_t lost_strobes = 0;         // strobes in flight at the fall of the engine reset, still added

private:
  void clear();
  void results_held(bool events[]);

  Bench& bench_;
  uint64_t counts_[kCounters] = {};
  uint64_t cycles_ = 0;
  bool strobe_[kCounters] = {};
  bool cycle_strobe_ = false;
  bool added_[kCounters] = {};
  uint64_t snapshot_[kCounters] = {};
  uint64_t snapshot_cycles_ = 0;
  bool last_rst_n_ = false;
  bool last_ack_ = false;

  // snapshot carried out at the coming edge, if bus_ack rises after it
  bool candidate_ = false;
  uint64_t candidate_counts_[kCounters] = {};
  uint64_t candidate_cycles_ = 0;
  uint64_t candidate_cycle_ = 0;
  bool candidate_edge_[kCounters] = {};
  bool candidate_late_[kCounters] = {};
  bool candidate_own_[kCounters] = {};
  bool candidate_burst_ = false;
  int64_t last_snapshot_edge_ = -100;

  // reorder buffer state per port
  uint16_t arrived_[kPorts] = {};
  unsigned head_[kPorts] = {};
};

}
