#include "bench.h"

#include <algorithm>
#include <cinttypes>
#include <cstring>

#include "Vmap_engine.h"
#include "verilated.h"

namespace bench {

// PORT WIDTH CHECKS
static_assert(sizeof(Vmap_engine::req_call) == (kPorts * kCallBits + 31) / 32 * 4, "req_call width");
static_assert(sizeof(Vmap_engine::lane_result) == (kLanes * kResultBits + 31) / 32 * 4, "lane_result width");
static_assert(sizeof(Vmap_engine::accept_event) == (kBanks * kEventBits + 31) / 32 * 4, "accept_event width");
static_assert(sizeof(Vmap_engine::commit_event) == (kBanks * kEventBits + 31) / 32 * 4, "commit_event width");
static_assert(sizeof(Vmap_engine::rsp_value) == kPorts * 8, "rsp_value width");

// FIELD ACCESS
uint64_t get_field(const uint32_t* words, unsigned lsb, unsigned width) {
  uint64_t value = 0;
  for (unsigned i = 0; i < width; i++) {
    unsigned bit = lsb + i;
    if ((words[bit / 32] >> (bit % 32)) & 1u) value |= uint64_t(1) << i;
  }
  return value;
}

void set_field(uint32_t* words, unsigned lsb, unsigned width, uint64_t value) {
  for (unsigned i = 0; i < width; i++) {
    unsigned bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1u)
      words[bit / 32] |= mask;
    else
      words[bit / 32] &= ~mask;
  }
}

static Event decode_event(const uint32_t* words, unsigned index) {
  unsigned lsb = index * kEventBits;
  Event event;
  event.forwarded = get_field(words, lsb + kEventForwarded, 1);
  event.bucket = unsigned(get_field(words, lsb + kEventBucket, 8));
  event.op = unsigned(get_field(words, lsb + kEventOp, 4));
  event.slot = unsigned(get_field(words, lsb + kEventSlot, 4));
  event.port = unsigned(get_field(words, lsb + kEventPort, 4));
  return event;
}

// CALL HELPERS
mapmodel::Call make_call(unsigned op, unsigned map, const mapmodel::Key& key, uint64_t operand, uint64_t compare) {
  mapmodel::Call call;
  call.op = uint8_t(op);
  call.map = uint8_t(map);
  call.key = key;
  call.operand = operand;
  call.compare = compare;
  return call;
}

mapmodel::Key index_key(uint32_t index) {
  mapmodel::Key key;
  mapmodel::key_from_index(index, key);
  return key;
}

mapmodel::Key word_key(uint32_t value) {
  mapmodel::Key key;
  std::memset(key.bytes, 0, sizeof key.bytes);
  for (unsigned i = 0; i < 4; i++) key.bytes[i] = uint8_t(value >> (8 * i));
  return key;
}

std::string describe(const mapmodel::Call& call) {
  char text[160];
  char key[33];
  for (unsigned i = 0; i < 16; i++) std::snprintf(key + 2 * i, 3, "%02x", call.key.bytes[15 - i]);
  std::snprintf(text, sizeof text, "%s map %u key %s operand %" PRIx64 " compare %" PRIx64,
                mapmodel::op_name(call.op), call.map, key, call.operand, call.compare);
  return text;
}

std::string describe(const mapmodel::Result& result) {
  char text[64];
  std::snprintf(text, sizeof text, "%s %" PRIx64, mapmodel::status_name(result.status), result.value);
  return text;
}

static bool matches(const Pending& call, const mapmodel::Result& result) {
  if (!call.windowed) return result == call.expected;
  return std::any_of(call.allowed.begin(), call.allowed.end(),
                     [&](const mapmodel::Result& r) { return r == result; });
}

// BENCH
Bench::Bench(int argc, char** argv, uint64_t seed) : rng_(seed) {
  context = new VerilatedContext;
  context->commandArgs(argc, argv);
  context->fatalOnError(false);
  top = new Vmap_engine(context);
  flush();
}

Bench::~Bench() {
  if (dump_) std::fclose(dump_);
  top->final();
  delete top;
  delete context;
}

void Bench::open_dump(const std::string& path) {
  dump_ = std::fopen(path.c_str(), "w");
  if (!dump_) fail("cannot write " + path);
}

void Bench::fail(const std::string& reason) {
  if (failure_.empty()) failure_ = reason + " (cycle " + std::to_string(cycle) + ")";
}

void Bench::flush() {
  for (auto& port : ports) {
    port.outstanding.clear();
    for (auto& slot : port.slots) slot.reset();
    port.next_seq = 0;
    port.holding = false;
    port.last_issued.reset();
  }
  for (unsigned b = 0; b < kBanks; b++) {
    for (unsigned p = 0; p < kPorts; p++) last_accept_seq_[b][p] = -1;
    bucket_order_[b].clear();
    last_commit_[b].reset();
    last_commit_cycle_[b] = -2;
    in_flight_[b] = 0;
  }
  open_walks_.clear();
}

void Bench::set_offer_probability(double p) {
  for (auto& port : ports) port.offer_probability = p;
}

void Bench::set_ready_probability(double p) {
  for (auto& port : ports) port.ready_probability = p;
}

// CLOCK
void Bench::step() {
  drive();
  top->clk = 0;
  top->eval();
  context->timeInc(1);
  sample();
  top->clk = 1;
  top->eval();
  context->timeInc(1);
  if (!top->rst_n && !low_at_last_edge) reset_edges = 1;
  else if (reset_edges < kResetEdges) reset_edges++;
  low_at_last_edge = !top->rst_n;
  cycle++;
  if (context->gotError() || context->gotFinish()) fail("the RTL stopped the simulation with an error");
}

void Bench::run(uint64_t cycles) {
  for (uint64_t i = 0; i < cycles && !failed(); i++) step();
}

void Bench::drive() {
  uint16_t valid = 0;
  uint16_t ready = 0;
  uint32_t* call_words = top->req_call.data();
  for (unsigned p = 0; p < kPorts; p++) {
    PortState& port = ports[p];
    if (!port.offering && port.idle > 0) {
      port.idle--;
    } else if (!port.offering && (port.offer_probability >= 1.0 || uniform() < port.offer_probability)) {
      if (!port.script.empty()) {
        port.offer = port.script.front();
        port.script.pop_front();
        port.offering = true;
        port.offer_cycle = cycle;
      } else if (source) {
        mapmodel::Call call;
        if (source(p, call)) {
          port.offer = call;
          port.offering = true;
          port.offer_cycle = cycle;
        }
      }
    }
    if (port.offering) {
      valid |= uint16_t(1u << p);
      unsigned lsb = p * kCallBits;
      const mapmodel::Call& call = port.offer;
      set_field(call_words, lsb + kCallOp, 4, call.op);
      set_field(call_words, lsb + kCallMap, 4, call.map);
      for (unsigned i = 0; i < 16; i++) set_field(call_words, lsb + kCallKey + 8 * i, 8, call.key.bytes[i]);
      set_field(call_words, lsb + kCallOperand, 64, call.operand);
      set_field(call_words, lsb + kCallCompare, 64, call.compare);
    }
    if (port.ready_probability >= 1.0 || uniform() < port.ready_probability) ready |= uint16_t(1u << p);
  }
  top->req_valid = valid;
  top->rsp_ready = ready;
}

void Bench::sample() {
  uint16_t req_valid = top->req_valid;
  uint16_t req_ready = top->req_ready;
  uint16_t rsp_valid = top->rsp_valid;
  uint16_t rsp_ready = top->rsp_ready;

  // RESET RULES
  // The ports close with rst_n, and the units take the reset at the next
  // edge. What they show before that edge is not checked.
  bool settling = (!top->rst_n && !low_at_last_edge) || reset_edges < kResetEdges;
  if (!top->rst_n && !settling) {
    if (req_ready) fail("req_ready high while the engine is in reset");
    if (rsp_valid) fail("rsp_valid high while the engine is in reset");
    if (top->accept_valid || top->commit_valid || top->lane_valid) fail("bank or lane event in reset");
    if (top->ready) fail("ready high while the engine is in reset");
  } else if (top->rst_n && !top->ready && req_ready) {
    fail("req_ready high before the bank clear finished");
  }

  // SCOREBOARD
  // What the engine does between rst_n and its units' reset is discarded.
  if (!settling) {
    check_port_contract(req_valid, req_ready);
    take_requests(req_valid, req_ready);
    take_accepts();
    take_commits();
    take_lanes();
    take_results(rsp_valid, rsp_ready);
    if ((cycle & 63) == 0) check_timeouts();
  }

  // REGISTER BUS
  if (top->bus_req && top->bus_phase && top->bus_ack) {
    bus_done_ = true;
    bus_data_ = top->bus_rdata;
  }

  if (on_sample) on_sample();
  if (dump_ && !settling) dump_cycle();
}

// req_ready is the taken flop, so the call it grants was offered in the cycle
// before and is still held. Each grant becomes one call in take_requests, and
// take_accepts and check_timeouts see that this call reaches exactly one bank.
void Bench::check_port_contract(uint16_t valid, uint16_t ready) {
  for (unsigned p = 0; p < kPorts; p++) {
    if (!(ready >> p & 1u)) continue;
    if (!(valid >> p & 1u) || !(last_req_valid_ >> p & 1u))
      fail("port " + std::to_string(p) + " req_ready without req_valid in this and the cycle before");
    if (last_req_ready_ >> p & 1u) fail("port " + std::to_string(p) + " req_ready in two cycles in a row");
  }
  last_req_valid_ = valid;
  last_req_ready_ = ready;
}

void Bench::take_requests(uint16_t valid, uint16_t ready) {
  for (unsigned p = 0; p < kPorts; p++) {
    if (!((valid & ready) >> p & 1u)) continue;
    PortState& port = ports[p];
    if (port.outstanding.size() >= kSlots) fail("port " + std::to_string(p) + " accepted a call with 16 outstanding");
    auto call = std::make_shared<Pending>();
    call->port = p;
    call->seq = port.next_seq++;
    call->slot = unsigned(call->seq % kSlots);
    call->call = port.offer;
    call->route = model.route(call->call);
    call->map_type = (model.descriptor(call->call.map) >> mapmodel::DESC_TYPE_LSB) & 3u;
    call->ordered = !call->route.bad && (call->map_type == mapmodel::MAP_HASH || call->map_type == mapmodel::MAP_ARRAY);
    call->windowed = lpm_window && !call->route.bad && call->call.op == mapmodel::LPM_LOOKUP;
    call->issue_cycle = cycle;
    call->offer_cycle = port.offer_cycle;
    if (port.slots[call->slot]) fail("port " + std::to_string(p) + " reused a busy reorder slot");
    port.slots[call->slot] = call;
    port.outstanding.push_back(call);
    port.last_issued = call;
    port.offering = false;
    port.idle = port.idle_after_accept;
    issued++;
  }
}

PendingRef Bench::find(unsigned port, unsigned slot, const char* where, unsigned bank) {
  PendingRef call = ports[port].slots[slot];
  if (!call) {
    fail(std::string(where) + " event at bank " + std::to_string(bank) + " for port " + std::to_string(port) +
         " slot " + std::to_string(slot) + ", which holds no call");
  }
  return call;
}

void Bench::take_accepts() {
  const uint32_t* words = top->accept_event.data();
  for (unsigned b = 0; b < kBanks; b++) {
    if (!(top->accept_valid >> b & 1u)) continue;
    Event event = decode_event(words, b);
    PendingRef call = find(event.port, event.slot, "accept", b);
    if (!call) continue;
    std::string name = "port " + std::to_string(call->port) + " call " + std::to_string(call->seq) + " (" +
                       describe(call->call) + ")";
    unsigned bank = call->route.bad ? 0 : call->route.bank;
    if (call->accept_bank >= 0) fail(name + " accepted twice");
    if (b != bank) fail(name + " accepted at bank " + std::to_string(b) + ", routed to " + std::to_string(bank));
    if (event.op != call->call.op) fail(name + " accepted with op " + std::to_string(event.op));
    unsigned bucket = (call->route.word >> 2) & 0xFFu;
    if (call->ordered && event.bucket != bucket)
      fail(name + " accepted on bucket " + std::to_string(event.bucket) + ", expected " + std::to_string(bucket));

    // issue order of each port at this bank
    if (last_accept_seq_[b][call->port] >= int64_t(call->seq))
      fail(name + " accepted at bank " + std::to_string(b) + " after a younger call of its port");
    last_accept_seq_[b][call->port] = int64_t(call->seq);

    call->accept_bank = int(b);
    call->accept_cycle = int64_t(cycle);
    call->accept_bucket = event.bucket;
    call->bank_load = in_flight_[b]++;
    if (call->ordered) bucket_order_[b][bucket].push_back(call);
    if (call->windowed) {
      call->allowed.push_back(model.execute(call->call));
      open_walks_.push_back(call);
    }
  }
}

void Bench::take_commits() {
  const uint32_t* words = top->commit_event.data();
  for (unsigned b = 0; b < kBanks; b++) {
    if (!(top->commit_valid >> b & 1u)) continue;
    Event event = decode_event(words, b);
    PendingRef call = find(event.port, event.slot, "commit", b);
    if (!call) continue;
    std::string name = "port " + std::to_string(call->port) + " call " + std::to_string(call->seq) + " (" +
                       describe(call->call) + ")";
    if (call->accept_bank != int(b)) fail(name + " committed at bank " + std::to_string(b) + " without its accept");
    if (call->commit_cycle >= 0) fail(name + " committed twice");
    if (event.op != call->call.op) fail(name + " committed with op " + std::to_string(event.op));

    // commits to a bucket follow acceptance
    if (call->ordered) {
      unsigned bucket = (call->route.word >> 2) & 0xFFu;
      if (event.bucket != bucket) fail(name + " committed on bucket " + std::to_string(event.bucket));
      auto& order = bucket_order_[b][bucket];
      if (order.empty() || order.front() != call) {
        std::string head = order.empty() ? "none" : "port " + std::to_string(order.front()->port) + " call " +
                                                        std::to_string(order.front()->seq);
        fail(name + " committed out of acceptance order at bank " + std::to_string(b) + " bucket " +
             std::to_string(bucket) + ", oldest accepted is " + head);
      } else {
        order.pop_front();
      }
    }

    // a forwarded call follows a call on the same entry by one cycle
    if (event.forwarded && call->ordered) {
      const PendingRef& tail = last_commit_[b];
      bool same = tail && tail->ordered && tail->call.map == call->call.map &&
                  tail->route.word == call->route.word;
      if (same && call->map_type == mapmodel::MAP_HASH) {
        unsigned length = (model.descriptor(call->call.map) >> mapmodel::DESC_KEYLEN_LSB) & 15u;
        same = mapmodel::key_mask(tail->call.key, length) == mapmodel::key_mask(call->call.key, length);
      }
      if (!same || last_commit_cycle_[b] != int64_t(cycle) - 1)
        fail(name + " committed as forwarded without a same-entry commit in the cycle before");
    }

    // replay
    call->expected = model.execute(call->call);
    replayed[call->map_type][call->call.op & 15u][call->expected.status & 7u]++;
    call->commit_cycle = int64_t(cycle);
    call->forwarded = event.forwarded;
    in_flight_[b]--;
    if (call->windowed) {
      call->allowed.push_back(call->expected);
      open_walks_.erase(std::remove(open_walks_.begin(), open_walks_.end(), call), open_walks_.end());
    } else if (call->ordered) {
      for (auto& walk : open_walks_)
        if (walk->accept_bank == int(b)) walk->allowed.push_back(model.execute(walk->call));
    }
    last_commit_[b] = call;
    last_commit_cycle_[b] = int64_t(cycle);
    if (log_commits) commits.push_back({cycle, b, event.forwarded, call});
  }
}

void Bench::take_lanes() {
  const uint32_t* words = top->lane_result.data();
  for (unsigned l = 0; l < kLanes; l++) {
    if (!(top->lane_valid >> l & 1u)) continue;
    unsigned lsb = l * kResultBits;
    unsigned port = unsigned(get_field(words, lsb + kResultPort, 4));
    unsigned slot = unsigned(get_field(words, lsb + kResultSlot, 4));
    PendingRef call = find(port, slot, "lane", l);
    if (!call) continue;
    std::string name = "port " + std::to_string(port) + " call " + std::to_string(call->seq) + " (" +
                       describe(call->call) + ")";
    mapmodel::Result result;
    result.status = uint8_t(get_field(words, lsb + kResultStatus, 3));
    result.value = get_field(words, lsb + kResultValue, 64);
    if (port % kLanes != l) fail(name + " returned on lane " + std::to_string(l));
    if (call->commit_cycle < 0) fail(name + " returned on its lane before its commit");
    if (call->lane_seen) fail(name + " returned twice on its lane");
    if (get_field(words, lsb + kResultOp, 4) != call->call.op || get_field(words, lsb + kResultMap, 4) != call->call.map)
      fail(name + " lane result carries the wrong op or map");
    if (!call->route.bad && get_field(words, lsb + kResultDigest, 16) != call->route.digest)
      fail(name + " lane result carries the wrong digest");
    if (!matches(*call, result)) {
      fail(name + " lane result " + describe(result) + ", expected " +
           (call->windowed ? std::string("a trie state's route") : describe(call->expected)));
    }
    call->lane_seen = true;
    call->lane_result = result;
    call->lane_digest = uint16_t(get_field(words, lsb + kResultDigest, 16));
  }
}

void Bench::take_results(uint16_t valid, uint16_t ready) {
  const uint32_t* values = top->rsp_value.data();
  for (unsigned p = 0; p < kPorts; p++) {
    PortState& port = ports[p];
    bool offered = valid >> p & 1u;
    mapmodel::Result result;
    result.status = uint8_t((top->rsp_status >> (3 * p)) & 7u);
    result.value = get_field(values, 64 * p, 64);
    if (port.holding) {
      if (!offered)
        fail("port " + std::to_string(p) + " withdrew a result before it was taken");
      else if (result.status != port.held_status || result.value != port.held_value)
        fail("port " + std::to_string(p) + " changed a result before it was taken");
    }
    port.holding = false;
    if (!offered) continue;
    if (port.outstanding.empty()) {
      fail("port " + std::to_string(p) + " offered a result with no call outstanding");
      continue;
    }
    PendingRef call = port.outstanding.front();
    if (call->first_valid_cycle < 0) call->first_valid_cycle = int64_t(cycle);
    if (!(ready >> p & 1u)) {
      port.holding = true;
      port.held_status = result.status;
      port.held_value = result.value;
      continue;
    }

    std::string name = "port " + std::to_string(p) + " call " + std::to_string(call->seq) + " (" +
                       describe(call->call) + ")";
    if (call->commit_cycle < 0) {
      fail(name + " answered before it committed");
    } else if (!matches(*call, result)) {
      fail(name + " returned " + describe(result) + ", expected " +
           (call->windowed ? std::string("a trie state's route") : describe(call->expected)));
    } else if (!call->lane_seen || !(call->lane_result == result)) {
      fail(name + " port result differs from its lane result");
    }
    call->actual = result;
    call->done = true;
    port.outstanding.pop_front();
    port.slots[call->slot].reset();
    completed++;
    if (on_complete) on_complete(call);
  }
}

void Bench::check_timeouts() {
  for (unsigned p = 0; p < kPorts; p++) {
    // A port that never raises req_ready would otherwise hold a test in its traffic loop for ever.
    if (ports[p].offering && cycle - ports[p].offer_cycle > timeout)
      fail("port " + std::to_string(p) + " offered " + describe(ports[p].offer) + " for " + std::to_string(timeout) +
           " cycles without taking it");
    const auto& outstanding = ports[p].outstanding;
    if (outstanding.empty()) continue;
    for (const auto& granted : outstanding)
      if (granted->accept_bank < 0 && cycle - granted->issue_cycle > timeout)
        fail("port " + std::to_string(p) + " call " + std::to_string(granted->seq) + " granted by req_ready and not accepted by a bank in " +
             std::to_string(timeout) + " cycles");
    const Pending& call = *outstanding.front();
    if (cycle - call.issue_cycle > timeout) {
      fail("port " + std::to_string(p) + " call " + std::to_string(call.seq) + " (" + describe(call.call) +
           ") not answered in " + std::to_string(timeout) + " cycles" +
           (call.accept_bank < 0 ? ", never accepted by a bank" : call.commit_cycle < 0 ? ", never committed" : ""));
    }
  }
}

// Fields without their valid are left out, because they may legally hold anything.
void Bench::dump_cycle() {
  std::fprintf(dump_, "%" PRIu64 " r%04x v%04x k%d", cycle, unsigned(top->req_ready), unsigned(top->rsp_valid),
               int(top->ready));
  const uint32_t* values = top->rsp_value.data();
  for (unsigned p = 0; p < kPorts; p++) {
    if (top->rsp_valid >> p & 1u)
      std::fprintf(dump_, " p%u:%u:%" PRIx64, p, unsigned((top->rsp_status >> (3 * p)) & 7u), get_field(values, 64 * p, 64));
  }
  if (top->bus_phase) std::fprintf(dump_, " b%d", int(top->bus_ack));
  if (top->bus_phase && top->bus_ack) std::fprintf(dump_, ":%08x", top->bus_rdata);
  const uint32_t* lanes = top->lane_result.data();
  for (unsigned l = 0; l < kLanes; l++) {
    if (!(top->lane_valid >> l & 1u)) continue;
    std::fprintf(dump_, " l%u:%" PRIx64 ":%" PRIx64, l, get_field(lanes, l * kResultBits, 64),
                 get_field(lanes, l * kResultBits + 64, kResultBits - 64));
  }
  const uint32_t* accepts = top->accept_event.data();
  const uint32_t* commits_now = top->commit_event.data();
  for (unsigned b = 0; b < kBanks; b++) {
    if (top->accept_valid >> b & 1u)
      std::fprintf(dump_, " a%u:%05" PRIx64, b, get_field(accepts, b * kEventBits, kEventBits));
    if (top->commit_valid >> b & 1u)
      std::fprintf(dump_, " c%u:%05" PRIx64, b, get_field(commits_now, b * kEventBits, kEventBits));
  }
  std::fputc('\n', dump_);
}

// RESET
// The clock starts low and both resets fall before the first edge. An asynchronous reset acts only on its
// edge, and with random initial values a first evaluation with the clock high would clock unreset state.
bool Bench::power_up() {
  top->clk = 0;
  top->rst_n = 1;
  top->cfg_rst_n = 1;
  top->bus_req = 0;
  top->req_valid = 0;
  top->rsp_ready = 0;
  top->eval();
  top->rst_n = 0;
  top->cfg_rst_n = 0;
  top->eval();
  run(8);
  top->rst_n = 1;
  top->cfg_rst_n = 1;
  return wait_ready(mapmodel::BANK_WORDS);
}

bool Bench::wait_ready(unsigned limit) {
  for (unsigned i = 0; i < limit && !failed(); i++) {
    if (top->ready) return true;
    step();
  }
  if (!top->ready) fail("ready still low " + std::to_string(limit) + " cycles after reset");
  return !failed();
}

// The reset is asserted between edges, as the shell's synchronizer does.
bool Bench::engine_reset(unsigned hold_cycles) {
  top->rst_n = 0;
  top->eval();
  flush();
  model.reset();
  run(hold_cycles);
  top->rst_n = 1;
  uint64_t release = cycle;
  if (on_release) on_release();
  bool ready = wait_ready(mapmodel::BANK_WORDS);
  clear_cycles = cycle - release;
  return ready;
}

// The device reset also clears the descriptors.
bool Bench::device_reset(unsigned hold_cycles) {
  top->cfg_rst_n = 0;
  top->rst_n = 0;
  top->eval();
  flush();
  model = mapmodel::Engine();
  run(hold_cycles);
  top->cfg_rst_n = 1;
  top->rst_n = 1;
  return wait_ready(mapmodel::BANK_WORDS);
}

// REGISTER BUS
uint32_t Bench::bus_read(uint16_t address) {
  top->bus_req = 1;
  top->bus_write = 0;
  top->bus_addr = decltype(top->bus_addr)(address);
  top->bus_wdata = 0;
  bus_done_ = false;
  for (unsigned i = 0; i < 256 && !bus_done_ && !failed(); i++) step();
  top->bus_req = 0;
  if (!bus_done_) fail("register read of " + std::to_string(address) + " not acknowledged");
  run(2);
  return bus_data_;
}

void Bench::bus_write(uint16_t address, uint32_t data) {
  top->bus_req = 1;
  top->bus_write = 1;
  top->bus_addr = decltype(top->bus_addr)(address);
  top->bus_wdata = data;
  bus_done_ = false;
  for (unsigned i = 0; i < 256 && !bus_done_ && !failed(); i++) step();
  top->bus_req = 0;
  top->bus_write = 0;
  if (!bus_done_) fail("register write of " + std::to_string(address) + " not acknowledged");
  run(2);
}

void Bench::set_descriptor(unsigned map, uint32_t descriptor) {
  uint8_t address = uint8_t(kRegDescriptor + 4 * map);
  bus_write(address, descriptor);
  model.set_descriptor(map, descriptor);
  uint32_t back = bus_read(address);
  if (back != descriptor) {
    char text[96];
    std::snprintf(text, sizeof text, "descriptor %u reads %08x after writing %08x", map, back, descriptor);
    fail(text);
  }
}

// CALLS
void Bench::queue(unsigned port, const mapmodel::Call& call) { ports[port].script.push_back(call); }

PendingRef Bench::call_and_wait(unsigned port, const mapmodel::Call& call, uint64_t limit) {
  PortState& state = ports[port];
  uint64_t target = state.next_seq + state.script.size() + (state.offering ? 1 : 0);
  queue(port, call);
  uint64_t start = cycle;
  PendingRef issued_call;
  while (!failed() && cycle - start < limit) {
    if (!issued_call && state.last_issued && state.last_issued->seq == target) issued_call = state.last_issued;
    if (issued_call && issued_call->done) return issued_call;
    step();
  }
  if (!failed()) fail("port " + std::to_string(port) + " " + describe(call) + " not answered in time");
  return issued_call ? issued_call : std::make_shared<Pending>();
}

bool Bench::idle() const {
  for (const auto& port : ports)
    if (port.offering || !port.script.empty() || !port.outstanding.empty()) return false;
  return true;
}

// Waits until one port has nothing queued, offered or outstanding.
bool Bench::settle(unsigned port, uint64_t limit) {
  const PortState& state = ports[port];
  uint64_t start = cycle;
  while (!failed() && (state.offering || !state.script.empty() || !state.outstanding.empty()) && cycle - start < limit)
    step();
  if (!failed() && cycle - start >= limit) fail("port " + std::to_string(port) + " did not settle");
  return !failed();
}

bool Bench::drain(uint64_t limit) {
  source = nullptr;
  set_ready_probability(1.0);
  uint64_t start = cycle;
  while (!failed() && !idle() && cycle - start < limit) step();
  if (!failed() && !idle()) {
    unsigned left = 0;
    for (const auto& port : ports) left += unsigned(port.outstanding.size() + port.script.size()) + port.offering;
    fail("drain: " + std::to_string(left) + " calls still waiting after " + std::to_string(limit) + " cycles");
  }
  return !failed();
}

}
