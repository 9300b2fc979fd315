#include "monitor.h"

#include <cinttypes>
#include <cstring>

#include "Vmap_engine.h"
#include "Vmap_engine___024root.h"

namespace bench {

// COUNTER INDEX
bool counter_listed(unsigned index) {
  return index <= kCountEngineResets || (index >= kCountPortAccepted && index < kCountResultHeld + kPorts) ||
         (index >= kCountWalks && index < kCountNodeReads + kWalkers);
}

std::string counter_name(unsigned index) {
  auto indexed = [](const char* name, unsigned n) { return std::string(name) + "[" + std::to_string(n) + "]"; };
  if (index == kCountCycleLow) return "CYCLE_LOW";
  if (index == kCountCycleHigh) return "CYCLE_HIGH";
  if (index == kCountEngineResets) return "ENGINE_RESETS";
  if (index >= kCountPortAccepted && index < kCountPortAccepted + kPorts)
    return indexed("PORT_ACCEPTED", index - kCountPortAccepted);
  if (index >= kCountPortWaiting && index < kCountPortWaiting + kPorts)
    return indexed("PORT_WAITING", index - kCountPortWaiting);
  if (index >= kCountBankAccepted && index < kCountBankAccepted + kBanks)
    return indexed("BANK_ACCEPTED", index - kCountBankAccepted);
  if (index >= kCountBankParked && index < kCountBankParked + kBanks)
    return indexed("BANK_PARKED", index - kCountBankParked);
  if (index >= kCountBankWaiting && index < kCountBankWaiting + kBanks)
    return indexed("BANK_WAITING", index - kCountBankWaiting);
  if (index >= kCountResultHeld && index < kCountResultHeld + kPorts)
    return indexed("RESULT_HELD", index - kCountResultHeld);
  if (index >= kCountWalks && index < kCountWalks + kWalkers) return indexed("WALKS", index - kCountWalks);
  if (index >= kCountNodeReads && index < kCountNodeReads + kWalkers)
    return indexed("NODE_READS", index - kCountNodeReads);
  return indexed("COUNT", index);
}

// MONITOR
CounterMonitor::CounterMonitor(Bench& bench) : bench_(bench) {
  bench_.on_sample = [this]() { sample(); };
}

void CounterMonitor::clear() {
  std::memset(counts_, 0, sizeof counts_);
  std::memset(strobe_, 0, sizeof strobe_);
  std::memset(added_, 0, sizeof added_);
  std::memset(snapshot_, 0, sizeof snapshot_);
  std::memset(arrived_, 0, sizeof arrived_);
  std::memset(head_, 0, sizeof head_);
  cycles_ = cycle_start;
  cycle_strobe_ = false;
  snapshot_cycles_ = 0;
  candidate_ = false;
  last_rst_n_ = false;
}

// The result of a port's oldest undelivered call is the one in reorder slot head_. A result counts as held from
// the cycle after it leaves the lane until the cycle of its delivery.
void CounterMonitor::results_held(bool events[]) {
  Vmap_engine* top = bench_.top;
  for (unsigned p = 0; p < kPorts; p++)
    events[kCountResultHeld + p] = arrived_[p] != 0 && !(arrived_[p] >> head_[p] & 1u);

  uint16_t delivered = top->rsp_valid & top->rsp_ready;
  for (unsigned p = 0; p < kPorts; p++) {
    if (!(delivered >> p & 1u)) continue;
    if (!(arrived_[p] >> head_[p] & 1u))
      bench_.fail("counter monitor: port " + std::to_string(p) + " delivered reorder slot " +
                  std::to_string(head_[p]) + " before its result arrived");
    arrived_[p] &= uint16_t(~(1u << head_[p]));
    head_[p] = (head_[p] + 1) % kSlots;
  }

  const uint32_t* lanes = top->lane_result.data();
  for (unsigned l = 0; l < kLanes; l++) {
    if (!(top->lane_valid >> l & 1u)) continue;
    unsigned port = unsigned(get_field(lanes, l * kResultBits + kResultPort, 4));
    unsigned slot = unsigned(get_field(lanes, l * kResultBits + kResultSlot, 4));
    if (arrived_[port] >> slot & 1u)
      bench_.fail("counter monitor: port " + std::to_string(port) + " reorder slot " + std::to_string(slot) +
                  " arrived twice");
    arrived_[port] |= uint16_t(1u << slot);
  }
}

void CounterMonitor::sample() {
  Vmap_engine* top = bench_.top;
  if (!top->cfg_rst_n) {
    clear();
    return;
  }
  bool rst_n = top->rst_n;

  // SNAPSHOT CARRIED OUT AT THE LAST EDGE
  // bus_ack rises in the cycle after the divided edge that carries out an access.
  bool ack_rise = top->bus_ack && !last_ack_;
  last_ack_ = top->bus_ack;
  if (ack_rise && candidate_) {
    std::memcpy(snapshot_, candidate_counts_, sizeof snapshot_);
    snapshot_cycles_ = candidate_cycles_;
    snapshot_cycle = candidate_cycle_;
    snapshots++;
    if (candidate_burst_) burst_snapshots++;
    last_snapshot_edge_ = int64_t(candidate_cycle_);
    for (unsigned i = 0; i < kCounters; i++) {
      edge_events[i] += candidate_edge_[i];
      late_events[i] += candidate_late_[i];
      own_events[i] += candidate_own_[i];
    }
  }
  candidate_ = false;

  // EVENTS OF THIS CYCLE
  bool events[kCounters] = {};
  const uint8_t offer = top->rootp->map_engine__DOT__event_probe__DOT__offer;
  const uint8_t take = top->rootp->map_engine__DOT__event_probe__DOT__take;
  const uint8_t park = top->rootp->map_engine__DOT__event_probe__DOT__park;
  const uint8_t walk = top->rootp->map_engine__DOT__event_probe__DOT__walk;
  const uint8_t read = top->rootp->map_engine__DOT__event_probe__DOT__read;
  if (take != top->accept_valid) bench_.fail("counter monitor: probed bank accepts differ from accept_valid");
  if (park & ~take) bench_.fail("counter monitor: a bank parked a call it did not accept");
  if (walk & ~read) bench_.fail("counter monitor: a walk started without a node read");

  uint16_t req_valid = top->req_valid;
  uint16_t req_ready = top->req_ready;
  events[kCountEngineResets] = rst_n && !last_rst_n_;
  last_rst_n_ = rst_n;
  for (unsigned p = 0; p < kPorts; p++) {
    events[kCountPortAccepted + p] = req_ready >> p & 1u;
    events[kCountPortWaiting + p] = (req_valid & ~req_ready) >> p & 1u;
  }
  for (unsigned b = 0; b < kBanks; b++) {
    events[kCountBankAccepted + b] = take >> b & 1u;
    events[kCountBankParked + b] = park >> b & 1u;
    events[kCountBankWaiting + b] = (offer & ~take) >> b & 1u;
  }
  for (unsigned w = 0; w < kWalkers; w++) {
    events[kCountWalks + w] = walk >> w & 1u;
    events[kCountNodeReads + w] = read >> w & 1u;
  }
  if (rst_n) {
    results_held(events);
  } else {
    std::memset(arrived_, 0, sizeof arrived_);
    std::memset(head_, 0, sizeof head_);
    if (req_valid) reset_offers++;
  }
  if (rst_n && !top->ready) clear_waits += __builtin_popcount(unsigned(req_valid & ~req_ready));

  // SNAPSHOT AT THE COMING EDGE
  // The write is carried out at this edge if bus_ack rises after it. The counters then hold every event of the
  // cycles that ended two edges before.
  if (top->bus_phase && top->bus_req && top->bus_write && !top->bus_ack && (top->bus_addr & ~3u) == kRegSnapshot) {
    candidate_ = true;
    std::memcpy(candidate_counts_, counts_, sizeof counts_);
    candidate_cycles_ = cycles_;
    candidate_cycle_ = bench_.cycle;
    candidate_burst_ = int64_t(bench_.cycle) - last_snapshot_edge_ <= kSnapshotSpacing;
    for (unsigned i = 0; i < kCounters; i++) {
      candidate_edge_[i] = added_[i];
      candidate_late_[i] = rst_n && strobe_[i];
      candidate_own_[i] = rst_n && events[i];
    }
  }

  // COUNTERS AT THE COMING EDGE
  // The engine reset clears the strobe flops at its first edge, which still adds the strobe of the cycle before.
  bool planting = plant_index >= 0 && bench_.cycle >= plant_from;
  cycles_ += cycle_strobe_;
  if (planting && plant_index <= int(kCountCycleHigh) && cycle_strobe_) {
    cycles_++;
    plant_hits++;
  }
  cycle_strobe_ = true;
  for (unsigned i = 0; i < kCounters; i++) {
    lost_strobes += !rst_n && strobe_[i];
    added_[i] = strobe_[i];
    if (added_[i]) counts_[i]++;
    if (added_[i] && planting && int(i) == plant_index) {
      counts_[i]++;
      plant_hits++;
    }
    strobe_[i] = rst_n && events[i];
  }
}

// REGISTER ACCESS
uint32_t CounterMonitor::expected(unsigned index) const {
  if (index == kCountCycleLow) return uint32_t(snapshot_cycles_);
  if (index == kCountCycleHigh) return uint32_t(snapshot_cycles_ >> 32);
  if (!counter_listed(index)) return 0;
  return uint32_t(snapshot_[index]);
}

void CounterMonitor::snapshot() { bench_.bus_write(kRegSnapshot, bench_.random() & 0xFFFFFFFFu); }

// bus_req stays high, so the writes are carried out at every second divided edge.
void CounterMonitor::snapshot_burst(unsigned count) {
  Vmap_engine* top = bench_.top;
  uint64_t start = snapshots;
  top->bus_req = 1;
  top->bus_write = 1;
  top->bus_addr = decltype(top->bus_addr)(kRegSnapshot);
  top->bus_wdata = 1;
  for (unsigned i = 0; i < 128 * count && snapshots - start < count && !bench_.failed(); i++) bench_.step();
  top->bus_req = 0;
  top->bus_write = 0;
  if (snapshots - start != count)
    bench_.fail("counter monitor: " + std::to_string(snapshots - start) + " of " + std::to_string(count) +
                " back-to-back snapshots carried out");
  bench_.run(4);
}

bool CounterMonitor::check(const std::string& where) {
  std::vector<unsigned> all;
  for (unsigned i = 0; i < kCounters; i++) all.push_back(i);
  return check(where, all);
}

bool CounterMonitor::check(const std::string& where, const std::vector<unsigned>& indices) {
  std::vector<CounterMismatch> wrong;
  for (unsigned index : indices) {
    if (bench_.failed()) return false;
    uint32_t read = bench_.bus_read(uint16_t(kRegCount + 4 * index));
    reads++;
    if (read != expected(index)) wrong.push_back({index, expected(index), read});
  }
  if (bench_.failed()) return false;
  if (wrong.empty()) return true;
  for (const auto& miss : wrong)
    std::printf("  %s (COUNT[%u]) snapshot at the edge ending cycle %" PRIu64 ": expected %u, read %u\n",
                counter_name(miss.index).c_str(), miss.index, snapshot_cycle, miss.expected, miss.read);
  bench_.fail(where + ": " + std::to_string(wrong.size()) + " counters differ from the monitor, first " +
              counter_name(wrong[0].index) + " expected " + std::to_string(wrong[0].expected) + " read " +
              std::to_string(wrong[0].read));
  return false;
}

}
