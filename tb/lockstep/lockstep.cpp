#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vref.h"
#include "Vwork.h"
#include "signals.h"
#include "traffic.h"
#include "verilated.h"

using namespace lockstep;

namespace {

constexpr uint64_t kStallLimit = 20000;    // cycles without an issue or a result while calls wait
constexpr uint64_t kDrainLimit = 20000;

// ENGINE REGISTERS
constexpr uint8_t kRegId = 0x00;
constexpr uint8_t kRegStatus = 0x04;
constexpr uint8_t kRegCycle = 0x08;
constexpr uint8_t kRegCalls = 0x0C;
constexpr uint8_t kRegDescriptor = 0x40;

struct Issued {
  Call call;
  Kind kind = KIND_BAD;
  Entry entry;
  bool live = false;
};

struct Port {
  bool offering = false;
  Call offer;
  std::deque<unsigned> outstanding;   // reorder slots in issue order
  Issued slots[kSlots];
  unsigned next_slot = 0;
  uint64_t last_value = 0;
};

struct Accepted {
  unsigned port, slot, bucket;
  Entry entry;
};

struct BusAccess {
  bool write;
  uint8_t address;
  uint32_t data;
  int map;                            // descriptor write that reopens this map
};

struct Stats {
  uint64_t issued = 0, answered = 0;
  uint64_t accepted[KINDS][16] = {};
  uint64_t map_calls[kMaps] = {};
  uint64_t walks[2] = {}, routes = 0, node_routes = 0;
  uint64_t chained = 0, chained_same = 0, chained_other = 0;
  uint64_t forwarded = 0, longest_run = 0;
  uint64_t status[8] = {};
  uint64_t resets = 0, reset_in_clear = 0, device_resets = 0, dropped = 0, withdrawn = 0;
  uint64_t descriptor_writes = 0, busy_writes = 0, register_accesses = 0;
  uint64_t map_busy_writes[kMaps] = {};
  uint64_t all_offering = 0, held_results = 0, full_ports = 0;
  uint64_t unmatched = 0;
};

const char* const kOpNames[] = {"lookup", "update", "insert",    "replace",   "delete",    "fetch-add", "cmpxchg",
                                "",       "",       "and",       "or",        "xor",       "fetch-and", "fetch-or",
                                "fetch-xor", "exchange"};
const char* const kStatusNames[] = {"ok", "not found", "exists", "bucket full", "compare failed", "bad call"};

class Lockstep {
public:
  Lockstep(uint64_t seed, uint64_t cycles, bool new_codes, bool random_start);
  ~Lockstep();
  bool run();

private:
  // CLOCK AND RESET
  void power_up();
  void step();
  void eval_both(bool clock);
  void engine_reset(unsigned hold, bool device);

  // STIMULUS
  void drive();
  void start_offer(unsigned port, const Call& call);
  void withdraw(unsigned port);
  void burst();
  void service_rewrites();
  void queue_register_access();
  void quiesce();
  void idle_rewrites();
  bool busy() const;

  // OBSERVATION
  void show_defined();
  void observe();
  void issue(unsigned port);
  void accept(unsigned bank);
  void commit(unsigned bank);
  void answer(unsigned port);
  void fail(const std::string& reason);
  void report() const;
  void check_reach();

  uint64_t seed_;
  uint64_t cycles_;
  bool new_codes_;
  bool random_start_;
  Traffic traffic_;
  std::unique_ptr<VerilatedContext> ref_context_, work_context_;
  std::unique_ptr<Vref> ref_;
  std::unique_ptr<Vwork> work_;
  Inputs in_;
  Outputs ref_out_{}, work_out_{};

  uint64_t cycle_ = 0;
  uint64_t release_cycle_ = 0;
  uint64_t last_progress_ = 0;
  unsigned burst_ = 0;
  std::string failure_;

  Port ports_[kPorts];
  uint32_t descriptors_[kMaps] = {};
  bool open_[kMaps] = {};
  int in_flight_[kMaps] = {};
  bool hold_offers_ = false;
  bool drain_ = false;
  std::vector<unsigned> rewrites_;

  std::deque<BusAccess> bus_queue_;
  bool bus_active_ = false;
  BusAccess bus_access_{};
  unsigned bus_gap_ = 0;

  // RANDOM START
  Defined defined_;
  bool reset_fall_ = false;    // rst_n fell before the coming edge
  bool reset_seen_ = false;    // an engine reset has been applied since power-up
  uint64_t defined_at_[2][kBanks] = {};
  uint64_t unshown_[kBanks] = {};     // cycles with commit_event left out after it was first compared
  bool bank_accepted_[kBanks] = {};
  unsigned walker_pushes_[kBanks] = {};
  unsigned most_pushes_[kBanks] = {};

  std::vector<Accepted> in_bank_[kBanks];
  int64_t last_forward_[kBanks];
  uint64_t run_[kBanks] = {};
  Stats stats_;
};

Lockstep::Lockstep(uint64_t seed, uint64_t cycles, bool new_codes, bool random_start)
    : seed_(seed), cycles_(cycles), new_codes_(new_codes), random_start_(random_start), traffic_(seed, new_codes),
      ref_context_(new VerilatedContext), work_context_(new VerilatedContext) {
  // A random start gives the two models different seeds, so that a flop left without reset differs between them.
  int salt = 1;
  for (auto* context : {ref_context_.get(), work_context_.get()}) {
    context->fatalOnError(false);
    context->randReset(random_start ? 2 : 0);
    context->randSeed(int(seed % 100000) * 2 + salt++);
  }
  if (random_start) defined_ = Defined{0, 0};
  ref_.reset(new Vref(ref_context_.get(), "reference"));
  work_.reset(new Vwork(work_context_.get(), "working"));
  for (auto& last : last_forward_) last = -2;
}

Lockstep::~Lockstep() {
  ref_->final();
  work_->final();
}

void Lockstep::fail(const std::string& reason) {
  if (failure_.empty()) failure_ = reason;
}

// CLOCK AND RESET
void Lockstep::eval_both(bool clock) {
  apply(*ref_, in_);
  apply(*work_, in_);
  ref_->clk = clock;
  work_->clk = clock;
  ref_->eval();
  work_->eval();
  ref_context_->timeInc(1);
  work_context_->timeInc(1);
  if (ref_context_->gotError()) fail("the reference RTL reported an error (cycle " + std::to_string(cycle_) + ")");
  if (work_context_->gotError()) fail("the working RTL reported an error (cycle " + std::to_string(cycle_) + ")");
}

// Both resets fall while the clock is low, because an asynchronous reset acts only on its edge.
void Lockstep::power_up() {
  in_.rst_n = true;
  in_.cfg_rst_n = true;
  eval_both(false);
  in_.rst_n = false;
  in_.cfg_rst_n = false;
  eval_both(false);
  for (unsigned i = 0; i < 8; i++) step();
  in_.rst_n = true;
  in_.cfg_rst_n = true;
  release_cycle_ = cycle_;
}

// Outputs are compared after the inputs of the cycle have settled and before the rising edge, so a path from
// an input to an output is compared too.
void Lockstep::step() {
  if (!failure_.empty()) return;
  drive();
  eval_both(false);
  capture(*ref_, ref_out_);
  capture(*work_, work_out_);
  show_defined();
  // The working RTL takes the engine reset at the first edge after rst_n
  // falls, where the reference took it at once. In that cycle only the port
  // handshakes, which it closes with rst_n itself, are compared. Flops without
  // reset may load at that edge, so from the first engine reset on a data
  // output is compared only while its valid is high.
  Mismatch mismatch;
  if (reset_fall_) {
    Outputs masked = ref_out_;
    masked.req_ready[0] = work_out_.req_ready[0];
    masked.rsp_valid[0] = work_out_.rsp_valid[0];
    masked.ready[0] = work_out_.ready[0];
    work_out_ = masked;
    reset_fall_ = false;
  }
  if (!compare(ref_out_, work_out_, defined_, !reset_seen_, mismatch)) {
    char text[512];
    std::snprintf(text, sizeof text,
                  "cycle %" PRIu64 ", port %s: reference %s, working %s (burst %u, %" PRIu64
                  " cycles after the last reset release)",
                  cycle_, mismatch.port.c_str(), mismatch.reference.c_str(), mismatch.working.c_str(), burst_,
                  cycle_ - release_cycle_);
    fail(text);
    return;
  }
  observe();
  eval_both(true);
  cycle_++;
}

// An engine reset drops every call in flight. A port may withdraw or change its offer while the reset is
// asserted, because the reset also clears the pipelines' selection. A device reset clears the descriptors, and
// every map stays closed until it has been written again.
void Lockstep::engine_reset(unsigned hold, bool device) {
  bool in_clear = !ref_out_.ready[0];
  in_.rst_n = false;
  reset_fall_ = true;
  reset_seen_ = true;
  if (device) in_.cfg_rst_n = false;
  for (unsigned p = 0; p < kPorts; p++) {
    Port& port = ports_[p];
    for (unsigned slot : port.outstanding) {
      in_flight_[port.slots[slot].call.map]--;
      port.slots[slot].live = false;
      stats_.dropped++;
    }
    port.outstanding.clear();
    port.next_slot = 0;
    if (!port.offering) continue;
    unsigned choice = device ? 0 : traffic_.below(3);
    if (choice == 0) {
      withdraw(p);
    } else if (choice == 1) {
      Call call;
      withdraw(p);
      if (traffic_.make(p, open_, descriptors_, port.last_value, call)) start_offer(p, call);
    }
  }
  for (auto& bank : in_bank_) bank.clear();
  for (auto& pushes : walker_pushes_) pushes = 0;
  if (device) {
    for (unsigned m = 0; m < kMaps; m++) {
      descriptors_[m] = 0;
      open_[m] = false;
    }
    stats_.device_resets++;
  }
  stats_.resets++;
  if (in_clear) stats_.reset_in_clear++;

  for (unsigned i = 0; i < hold; i++) step();

  in_.rst_n = true;
  in_.cfg_rst_n = true;
  release_cycle_ = cycle_;
  if (device) {
    rewrites_.clear();
    for (unsigned m = 0; m < kMaps; m++)
      bus_queue_.push_back({true, uint8_t(kRegDescriptor + 4 * m), traffic_.rewrite(m), int(m)});
  }
}

// STIMULUS
void Lockstep::start_offer(unsigned port, const Call& call) {
  ports_[port].offering = true;
  ports_[port].offer = call;
  pack(call, port, in_.req_call);
  in_flight_[call.map]++;
}

void Lockstep::withdraw(unsigned port) {
  ports_[port].offering = false;
  in_flight_[ports_[port].offer.map]--;
  stats_.withdrawn++;
}

void Lockstep::drive() {
  uint16_t valid = 0;
  uint16_t ready = 0;
  for (unsigned p = 0; p < kPorts; p++) {
    Port& port = ports_[p];
    if (!port.offering && !hold_offers_ && traffic_.uniform() < traffic_.offer[p]) {
      Call call;
      if (traffic_.make(p, open_, descriptors_, port.last_value, call)) start_offer(p, call);
    }
    if (port.offering) valid |= uint16_t(1u << p);
    if (drain_ || traffic_.uniform() < traffic_.ready[p]) ready |= uint16_t(1u << p);
  }
  in_.req_valid = valid;
  in_.rsp_ready = ready;

  // REGISTER BUS
  if (!bus_active_ && bus_gap_ > 0) {
    bus_gap_--;
  } else if (!bus_active_ && !bus_queue_.empty()) {
    bus_access_ = bus_queue_.front();
    bus_queue_.pop_front();
    bus_active_ = true;
  }
  in_.bus_req = bus_active_;
  in_.bus_write = bus_active_ && bus_access_.write;
  in_.bus_addr = bus_active_ ? bus_access_.address : 0;
  in_.bus_wdata = bus_active_ ? bus_access_.data : 0;
}

bool Lockstep::busy() const {
  for (const auto& port : ports_)
    if (port.offering || !port.outstanding.empty()) return true;
  return false;
}

// A map chosen for a new descriptor takes no new calls, and the write is queued once its last call in flight
// has been answered.
void Lockstep::service_rewrites() {
  for (auto it = rewrites_.begin(); it != rewrites_.end();) {
    if (in_flight_[*it] != 0) {
      ++it;
      continue;
    }
    bus_queue_.push_back({true, uint8_t(kRegDescriptor + 4 * *it), traffic_.rewrite(*it), int(*it)});
    it = rewrites_.erase(it);
  }
}

void Lockstep::queue_register_access() {
  static const uint8_t reads[] = {kRegId, kRegStatus, kRegCycle, kRegCalls, 0x10, 0x3C, 0x80, 0xFC};
  unsigned pick = traffic_.below(12);
  if (pick < 8)
    bus_queue_.push_back({false, reads[pick], 0, -1});
  else if (pick < 11)
    bus_queue_.push_back({false, uint8_t(kRegDescriptor + 4 * traffic_.below(kMaps)), 0, -1});
  else
    bus_queue_.push_back({true, traffic_.below(2) ? kRegCycle : uint8_t(0x20), uint32_t(traffic_.random()), -1});
}

void Lockstep::burst() {
  traffic_.new_burst();
  burst_++;
  uint64_t length = 1000 + traffic_.below(5000);
  uint64_t never = length + 1;

  // A reset is forced into the second burst, so that every seed has at least one.
  bool resets = traffic_.below(2) == 0 || (burst_ == 2 && stats_.resets == 0);
  uint64_t reset_at = resets ? traffic_.below(unsigned(length)) : never;
  bool device = traffic_.below(10) == 0;
  uint64_t clear_reset_at = never;
  if (resets && traffic_.below(4) == 0) clear_reset_at = reset_at + 20 + traffic_.below(500);
  uint64_t rewrite_at = traffic_.below(3) ? traffic_.below(unsigned(length)) : never;

  for (uint64_t i = 0; i < length && failure_.empty(); i++) {
    if (i == reset_at) engine_reset(1 + traffic_.below(8), device);
    if (i == clear_reset_at) engine_reset(1 + traffic_.below(4), false);
    if (i == rewrite_at) {
      for (unsigned count = 1 + traffic_.below(3); count > 0; count--) {
        unsigned map = traffic_.below(kMaps);
        if (!open_[map]) continue;
        open_[map] = false;
        rewrites_.push_back(map);
      }
    }
    service_rewrites();
    if (!bus_active_ && bus_queue_.empty() && traffic_.below(150) == 0) queue_register_access();
    step();
  }
}

// Every port finishes its offer and takes its results, and the bus finishes its queue.
void Lockstep::quiesce() {
  hold_offers_ = true;
  drain_ = true;
  uint64_t start = cycle_;
  while (failure_.empty() && (busy() || bus_active_ || !bus_queue_.empty() || !rewrites_.empty()) &&
         cycle_ - start < kDrainLimit) {
    service_rewrites();
    step();
  }
  if (failure_.empty() && cycle_ - start >= kDrainLimit)
    fail("the engine did not drain in " + std::to_string(kDrainLimit) + " cycles (cycle " + std::to_string(cycle_) + ")");
  hold_offers_ = false;
  drain_ = false;
}

// Descriptor writes into an idle engine, between bursts.
void Lockstep::idle_rewrites() {
  quiesce();
  for (unsigned count = 1 + traffic_.below(3); count > 0; count--) {
    unsigned map = traffic_.below(kMaps);
    open_[map] = false;
    bus_queue_.push_back({true, uint8_t(kRegDescriptor + 4 * map), traffic_.rewrite(map), int(map)});
  }
  quiesce();
}

// OBSERVATION
// The event fields come from flops without reset. accept_event is the bank stage register, which holds a call
// from the first acceptance on. Under a low commit_valid, commit_event reads the call tag and code of the select
// register's slot, which is reset to slot 0 and loaded only with slots in use, and the bank's first acceptance
// writes slot 0. In banks 0 and 4 it reads the slot at the walker queue's head instead, which is an unwritten
// LUT-RAM entry only while the queue is empty and its pointer has never before passed that entry. The harness
// sees no queue pointer, so it leaves such a bank out whenever the walks and fences pushed since the engine reset
// equal the most ever pushed, below eight.
void Lockstep::show_defined() {
  if (!random_start_) return;
  for (unsigned b = 0; b < kBanks; b++) {
    uint8_t bit = uint8_t(1u << b);
    if (!(defined_.accept_event & bit) && (ref_out_.accept_valid[0] >> b & 1u)) {
      defined_.accept_event |= bit;
      defined_at_[0][b] = cycle_;
    }
    bool walker = b == 0 || b == 4;
    bool head_written = !walker || most_pushes_[b] >= 8 || walker_pushes_[b] < most_pushes_[b];
    bool was_compared = defined_at_[1][b] != 0;
    if (bank_accepted_[b] && head_written) {
      defined_.commit_event |= bit;
      if (!was_compared) defined_at_[1][b] = cycle_;
    } else {
      defined_.commit_event &= uint8_t(~bit);
      if (was_compared) unshown_[b]++;
    }
  }
}

// The stimulus follows the reference model's outputs, which equal the working model's until the first
// difference.
void Lockstep::observe() {
  uint16_t taken = in_.req_valid & uint16_t(ref_out_.req_ready[0]);
  uint16_t answered = uint16_t(ref_out_.rsp_valid[0]) & in_.rsp_ready;
  uint16_t held = uint16_t(ref_out_.rsp_valid[0]) & uint16_t(~in_.rsp_ready);

  for (unsigned b = 0; b < kBanks; b++) {
    if (ref_out_.accept_valid[0] >> b & 1u) accept(b);
    if (ref_out_.commit_valid[0] >> b & 1u) commit(b);
    if (ref_out_.accept_valid[0] >> b & 1u) bank_accepted_[b] = true;
  }
  for (unsigned p = 0; p < kPorts; p++) {
    if (answered >> p & 1u) answer(p);
    if (taken >> p & 1u) issue(p);
    if (ports_[p].outstanding.size() == kSlots) stats_.full_ports++;
  }
  if (in_.req_valid == 0xFFFF) stats_.all_offering++;
  stats_.held_results += unsigned(__builtin_popcount(held));

  // REGISTER BUS
  if (bus_active_ && ref_out_.bus_phase[0] && ref_out_.bus_ack[0]) {
    if (bus_access_.map >= 0) {
      descriptors_[bus_access_.map] = bus_access_.data;
      open_[bus_access_.map] = true;
      stats_.descriptor_writes++;
      if (busy()) {
        stats_.busy_writes++;
        stats_.map_busy_writes[bus_access_.map]++;
      }
    } else {
      stats_.register_accesses++;
    }
    bus_active_ = false;
    bus_gap_ = traffic_.below(4);
  }

  // PROGRESS
  if (taken || answered || !busy()) last_progress_ = cycle_;
  if (cycle_ - last_progress_ > kStallLimit)
    fail("no call issued or answered for " + std::to_string(kStallLimit) + " cycles in either model (cycle " +
         std::to_string(cycle_) + ")");
}

void Lockstep::issue(unsigned p) {
  Port& port = ports_[p];
  Issued& issued = port.slots[port.next_slot];
  if (issued.live) stats_.unmatched++;
  issued.call = port.offer;
  issued.kind = classify(port.offer, descriptors_[port.offer.map], new_codes_);
  unsigned type = descriptors_[port.offer.map] & 3u;
  if (!new_codes_ && port.offer.op >= AND && (type == MAP_HASH || type == MAP_ARRAY))
    fail("the stimulus issued code " + std::to_string(port.offer.op) + " to hash or array map " +
         std::to_string(port.offer.map) + " without --new-codes (cycle " + std::to_string(cycle_) + ")");
  issued.entry = entry_of(port.offer, descriptors_[port.offer.map]);
  issued.live = true;
  port.outstanding.push_back(port.next_slot);
  port.next_slot = (port.next_slot + 1) % kSlots;
  port.offering = false;
  stats_.issued++;
}

// The reorder slot of a call is its issue count since the engine reset, modulo 16.
void Lockstep::accept(unsigned bank) {
  unsigned lsb = bank * kEventBits;
  unsigned port = unsigned(get_field(ref_out_.accept_event, lsb + kEventPort, 4));
  unsigned slot = unsigned(get_field(ref_out_.accept_event, lsb + kEventSlot, 4));
  unsigned bucket = unsigned(get_field(ref_out_.accept_event, lsb + kEventBucket, 8));
  const Issued& issued = ports_[port].slots[slot];
  if (!issued.live) {
    stats_.unmatched++;
    return;
  }
  if (issued.kind == KIND_WALK || issued.kind == KIND_FENCE) {
    walker_pushes_[bank]++;
    most_pushes_[bank] = std::max(most_pushes_[bank], walker_pushes_[bank]);
  }
  stats_.accepted[issued.kind][issued.call.op & 15u]++;
  stats_.map_calls[issued.call.map]++;
  if (issued.kind == KIND_WALK) stats_.walks[bank == 0 ? 0 : 1]++;
  if (issued.kind != KIND_HASH && issued.kind != KIND_ARRAY) return;

  // chain behind the youngest call of the bucket
  auto& held = in_bank_[bank];
  for (auto it = held.rbegin(); it != held.rend(); ++it) {
    if (it->bucket != bucket) continue;
    stats_.chained++;
    if (it->entry == issued.entry)
      stats_.chained_same++;
    else
      stats_.chained_other++;
    break;
  }
  held.push_back({port, slot, bucket, issued.entry});
}

void Lockstep::commit(unsigned bank) {
  unsigned lsb = bank * kEventBits;
  unsigned port = unsigned(get_field(ref_out_.commit_event, lsb + kEventPort, 4));
  unsigned slot = unsigned(get_field(ref_out_.commit_event, lsb + kEventSlot, 4));
  bool forwarded = get_field(ref_out_.commit_event, lsb + kEventForwarded, 1);
  auto& held = in_bank_[bank];
  held.erase(std::remove_if(held.begin(), held.end(),
                            [&](const Accepted& call) { return call.port == port && call.slot == slot; }),
             held.end());
  if (!forwarded) return;
  stats_.forwarded++;
  run_[bank] = last_forward_[bank] == int64_t(cycle_) - 1 ? run_[bank] + 1 : 1;
  last_forward_[bank] = int64_t(cycle_);
  stats_.longest_run = std::max(stats_.longest_run, run_[bank]);
}

void Lockstep::answer(unsigned p) {
  Port& port = ports_[p];
  if (port.outstanding.empty()) {
    stats_.unmatched++;
    return;
  }
  Issued& issued = port.slots[port.outstanding.front()];
  port.outstanding.pop_front();
  in_flight_[issued.call.map]--;
  issued.live = false;
  unsigned status = unsigned(get_field(ref_out_.rsp_status, 3 * p, 3));
  stats_.status[status]++;
  if (issued.kind == KIND_WALK && status == 0) {
    stats_.routes++;
    if (issued.call.map == kMapNode) stats_.node_routes++;
  }
  port.last_value = get_field(ref_out_.rsp_value, 64 * p, 64);
  stats_.answered++;
}

// REPORT
void Lockstep::report() const {
  const Stats& s = stats_;
  std::printf("LOCKSTEP seed %" PRIu64 ": %" PRIu64 " cycles, %u bursts, %" PRIu64 " calls issued, %" PRIu64
              " answered\n", seed_, cycle_, burst_, s.issued, s.answered);
  for (Kind kind : {KIND_HASH, KIND_ARRAY}) {
    std::printf("LOCKSTEP seed %" PRIu64 " accepted %s:", seed_, kind == KIND_HASH ? "hash" : "array");
    for (unsigned op = 0; op <= EXCHANGE; op++) {
      if ((op > CMPXCHG && op < AND) || (op >= AND && !new_codes_) || (kind == KIND_ARRAY && op == DELETE)) continue;
      std::printf(" %s %" PRIu64, kOpNames[op], s.accepted[kind][op]);
    }
    std::printf("\n");
  }
  std::printf("LOCKSTEP seed %" PRIu64 " accepted by map:", seed_);
  for (unsigned m = 0; m < kMaps; m++) std::printf(" %u %" PRIu64, m, s.map_calls[m]);
  std::printf("\n");
  uint64_t bad = 0;
  for (auto count : s.accepted[KIND_BAD]) bad += count;
  std::printf("LOCKSTEP seed %" PRIu64 " accepted walks: bank 0 %" PRIu64 ", bank 4 %" PRIu64 " (%" PRIu64
              " found a route, %" PRIu64 " of them on map 15), fences %" PRIu64 ", bad calls %" PRIu64 "\n",
              seed_, s.walks[0], s.walks[1], s.routes, s.node_routes, s.accepted[KIND_FENCE][FENCE], bad);
  std::printf("LOCKSTEP seed %" PRIu64 " hazards: %" PRIu64 " chained (%" PRIu64 " same entry, %" PRIu64
              " other entry), %" PRIu64 " forwarded, longest forwarded run %" PRIu64 "\n",
              seed_, s.chained, s.chained_same, s.chained_other, s.forwarded, s.longest_run);
  std::printf("LOCKSTEP seed %" PRIu64 " results:", seed_);
  for (unsigned status = 0; status < 6; status++)
    std::printf("%s %s %" PRIu64, status ? "," : "", kStatusNames[status], s.status[status]);
  std::printf("\n");
  std::printf("LOCKSTEP seed %" PRIu64 " resets: %" PRIu64 " engine (%" PRIu64 " during the clear, %" PRIu64
              " device), %" PRIu64 " calls dropped, %" PRIu64 " offers withdrawn\n",
              seed_, s.resets, s.reset_in_clear, s.device_resets, s.dropped, s.withdrawn);
  std::printf("LOCKSTEP seed %" PRIu64 " registers: %" PRIu64 " descriptor writes (%" PRIu64
              " with calls in flight, %" PRIu64 " of them to map 7), %" PRIu64 " other accesses\n",
              seed_, s.descriptor_writes, s.busy_writes, s.map_busy_writes[kMapTrieWords], s.register_accesses);
  std::printf("LOCKSTEP seed %" PRIu64 " ports: %" PRIu64 " cycles with all 16 offering, %" PRIu64
              " port-cycles holding a result, %" PRIu64 " port-cycles with 16 outstanding\n",
              seed_, s.all_offering, s.held_results, s.full_ports);
  std::printf("LOCKSTEP seed %" PRIu64 " events without a matching call: %" PRIu64 "\n", seed_, s.unmatched);
  if (!random_start_) return;
  for (unsigned e = 0; e < 2; e++) {
    std::printf("LOCKSTEP seed %" PRIu64 " %s compared from cycle:", seed_, e ? "commit_event" : "accept_event");
    for (unsigned b = 0; b < kBanks; b++) std::printf(" %" PRIu64, defined_at_[e][b]);
    std::printf("\n");
  }
  std::printf("LOCKSTEP seed %" PRIu64 " commit_event left out after that: %" PRIu64 " cycles in bank 0, %" PRIu64
              " in bank 4\n", seed_, unshown_[0], unshown_[4]);
}

// A seed fails when it reaches no call of a hazard path, because it has not tested that path.
void Lockstep::check_reach() {
  const Stats& s = stats_;
  uint64_t bad = 0;
  for (auto count : s.accepted[KIND_BAD]) bad += count;
  const std::pair<const char*, uint64_t> reached[] = {
      {"same-entry chain", s.chained_same}, {"other-entry chain", s.chained_other},
      {"forwarded commit", s.forwarded},    {"walk on bank 0", s.walks[0]},
      {"walk on bank 4", s.walks[1]},       {"walk that found a route", s.routes},
      {"fence", s.accepted[KIND_FENCE][FENCE]},
      {"bad call", bad},                    {"bucket full result", s.status[3]},
      {"engine reset with calls in flight", s.dropped},
      {"descriptor write with calls in flight", s.busy_writes},
      {"port with 16 calls outstanding", s.full_ports},
      {"walk on map 15 that found a route", s.node_routes},
      {"descriptor write to map 7 with calls in flight", s.map_busy_writes[kMapTrieWords]},
  };
  for (const auto& item : reached)
    if (item.second == 0) fail(std::string("the stimulus reached no ") + item.first);
  for (unsigned m = 0; m < kMaps; m++)
    if (s.map_calls[m] == 0) fail("the stimulus reached no call accepted on map " + std::to_string(m));
  for (unsigned b = 0; random_start_ && b < kBanks; b++) {
    if (defined_at_[0][b] == 0) fail("accept_event[" + std::to_string(b) + "] was never shown defined");
    if (defined_at_[1][b] == 0) fail("commit_event[" + std::to_string(b) + "] was never shown defined");
  }
}

// PROGRAM
bool Lockstep::run() {
  power_up();
  for (unsigned m = 0; m < kMaps; m++)
    bus_queue_.push_back({true, uint8_t(kRegDescriptor + 4 * m), initial_descriptor(m), int(m)});

  while (failure_.empty() && cycle_ < cycles_) {
    burst();
    if (failure_.empty() && traffic_.below(10) < 4) idle_rewrites();
  }
  quiesce();
  if (failure_.empty()) check_reach();

  if (!failure_.empty()) {
    std::printf("FAIL lockstep seed %" PRIu64 ": %s\n", seed_, failure_.c_str());
    return false;
  }
  report();
  std::printf("PASS lockstep seed %" PRIu64 ": %" PRIu64 " cycles identical%s%s\n", seed_, cycle_,
              new_codes_ ? ", codes 9 to 15 on hash and array maps" : "", random_start_ ? ", random start" : "");
  return true;
}

}

int main(int argc, char** argv) {
  bool new_codes = false, random_start = false, usage = argc < 3;
  for (int i = 3; i < argc; i++) {
    std::string option = argv[i];
    if (option == "--new-codes")
      new_codes = true;
    else if (option == "--random-start")
      random_start = true;
    else
      usage = true;
  }
  if (usage) {
    std::fprintf(stderr, "usage: %s SEED CYCLES [--new-codes] [--random-start]\n", argv[0]);
    return 2;
  }
  uint64_t seed = std::strtoull(argv[1], nullptr, 0);
  uint64_t cycles = std::strtoull(argv[2], nullptr, 0);
  Lockstep lockstep(seed, cycles, new_codes, random_start);
  return lockstep.run() ? 0 : 1;
}
