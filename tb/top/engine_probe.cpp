#include "engine_probe.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>

#include "Vtop_harness__Dpi.h"

EngineProbe engine_probe;

namespace {

uint64_t field(const uint32_t* words, unsigned lsb, unsigned width) {
  uint64_t value = 0;
  for (unsigned i = 0; i < width; i++) {
    unsigned bit = lsb + i;
    if ((words[bit / 32] >> (bit % 32)) & 1u)
      value |= uint64_t(1) << i;
  }
  return value;
}

// BANK EVENT FIELDS
struct BankEvent {
  unsigned port, slot, op, bucket;
  bool forwarded;
};

BankEvent decode(uint32_t fields) {
  return {(fields >> 17) & 15u, (fields >> 13) & 15u, (fields >> 9) & 15u, (fields >> 1) & 0xFFu, (fields & 1u) != 0};
}

std::string hex(uint64_t v) {
  char text[24];
  std::snprintf(text, sizeof(text), "%" PRIx64, v);
  return text;
}

std::string text(const mapmodel::Result& r) {
  return std::string(mapmodel::status_name(r.status)) + " " + hex(r.value);
}

}

// CONTROL
void EngineProbe::clear() {
  *this = EngineProbe();
  for (auto& bank : last_accept_seq_)
    for (auto& seq : bank)
      seq = -1;
}

// Checking begins from a copy of the host's model, so it must start while no
// call is in flight.
void EngineProbe::start(const mapmodel::Engine& state) {
  if (in_flight())
    fault("probe started with calls in flight");
  model = state;
  checking_ = true;
  for (auto& r : results)
    r.clear();
  rows.clear();
}

bool EngineProbe::in_flight() const {
  for (const auto& o : outstanding_)
    if (!o.empty())
      return true;
  return false;
}

void EngineProbe::fault(const std::string& message) {
  fault_count++;
  if (faults.size() < 20)
    faults.push_back(message + " (cycle " + std::to_string(cycle_) + ")");
}

std::string EngineProbe::name(const ProbeCall& call) const {
  return "port " + std::to_string(call.port) + " call " + std::to_string(call.seq) + " (" +
         mapmodel::op_name(call.call.op) + " map " + std::to_string(call.call.map) + ")";
}

ProbeCallRef EngineProbe::find(unsigned port, unsigned slot, const char* where) {
  ProbeCallRef call = slots_[port & 15][slot & 15];
  if (!call)
    fault(std::string(where) + " for port " + std::to_string(port) + " slot " + std::to_string(slot) +
          ", which holds no call");
  return call;
}

// RESET
// The engine reset clears the maps and restarts every port's slot count.
void EngineProbe::on_reset() {
  resets++;
  reset_cycle = cycle_;
  rows_at_reset = rows.size();
  for (unsigned p = 0; p < 16; p++) {
    results_at_reset[p] = results[p].size();
    next_seq_[p] = 0;
    outstanding_[p].clear();
    for (auto& s : slots_[p])
      s.reset();
  }
  for (unsigned b = 0; b < 8; b++) {
    for (auto& seq : last_accept_seq_[b])
      seq = -1;
    bucket_order_[b].clear();
    last_commit_[b].reset();
  }
  model.reset();
}

// EVENTS
void EngineProbe::on_call(unsigned port, const uint32_t* words) {
  auto call = std::make_shared<ProbeCall>();
  call->port = port;
  call->seq = next_seq_[port]++;
  call->slot = unsigned(call->seq % 16);
  call->checked = checking_;
  call->issue_cycle = cycle_;
  call->call.compare = field(words, 0, 64);
  call->call.operand = field(words, 64, 64);
  for (unsigned i = 0; i < 16; i++)
    call->call.key.bytes[i] = uint8_t(field(words, 128 + 8 * i, 8));
  call->call.map = uint8_t(field(words, 256, 4));
  call->call.op = uint8_t(field(words, 260, 4));
  call_cycles[port].push_back(cycle_);

  if (checking_) {
    call->route = model.route(call->call);
    unsigned type = (model.descriptor(call->call.map) >> mapmodel::DESC_TYPE_LSB) & 3u;
    call->ordered = !call->route.bad && (type == mapmodel::MAP_HASH || type == mapmodel::MAP_ARRAY);
  }
  if (outstanding_[port].size() >= 16)
    fault("port " + std::to_string(port) + " took a call with 16 outstanding");
  if (slots_[port][call->slot])
    fault("port " + std::to_string(port) + " reused busy slot " + std::to_string(call->slot));
  slots_[port][call->slot] = call;
  outstanding_[port].push_back(call);
}

void EngineProbe::on_accept(unsigned bank, uint32_t fields) {
  BankEvent e = decode(fields);
  ProbeCallRef call = find(e.port, e.slot, "accept");
  if (!call)
    return;
  if (call->accept_bank >= 0)
    fault(name(*call) + " accepted twice");
  call->accept_bank = int(bank);
  if (!call->checked)
    return;

  unsigned want_bank = call->route.bad ? 0 : call->route.bank;
  unsigned bucket = (call->route.word >> 2) & 0xFFu;
  if (bank != want_bank)
    fault(name(*call) + " accepted at bank " + std::to_string(bank) + ", routed to " + std::to_string(want_bank));
  if (e.op != call->call.op)
    fault(name(*call) + " accepted with op " + std::to_string(e.op));
  if (call->ordered && e.bucket != bucket)
    fault(name(*call) + " accepted on bucket " + std::to_string(e.bucket) + ", routed to " + std::to_string(bucket));
  if (last_accept_seq_[bank][call->port] >= int64_t(call->seq))
    fault(name(*call) + " accepted at bank " + std::to_string(bank) + " after a younger call of its port");
  last_accept_seq_[bank][call->port] = int64_t(call->seq);
  if (call->ordered) {
    auto& order = bucket_order_[bank][bucket];
    if (!order.empty())
      same_bucket_waits++;
    order.push_back(call);
  }
}

void EngineProbe::on_commit(unsigned bank, uint32_t fields) {
  BankEvent e = decode(fields);
  ProbeCallRef call = find(e.port, e.slot, "commit");
  if (!call)
    return;
  if (call->accept_bank != int(bank))
    fault(name(*call) + " committed at bank " + std::to_string(bank) + " without its accept");
  if (call->committed)
    fault(name(*call) + " committed twice");
  call->committed = true;
  if (!call->checked) {
    if (checking_ && call->ordered)
      fault(name(*call) + " issued before the probe started commits while checking");
    return;
  }
  if (e.op != call->call.op)
    fault(name(*call) + " committed with op " + std::to_string(e.op));

  // bucket order follows acceptance order
  if (call->ordered) {
    unsigned bucket = (call->route.word >> 2) & 0xFFu;
    auto& order = bucket_order_[bank][bucket];
    if (order.empty() || order.front() != call) {
      std::string head = order.empty() ? "none" : name(*order.front());
      fault(name(*call) + " committed out of acceptance order at bank " + std::to_string(bank) + " bucket " +
            std::to_string(bucket) + ", oldest accepted is " + head);
      auto it = std::find(order.begin(), order.end(), call);
      if (it != order.end())
        order.erase(it);
    } else {
      order.pop_front();
    }
  }

  // A forwarded commit follows a commit of the same entry in the cycle
  // before. For an array the entry is the word, either lane.
  if (e.forwarded) {
    forwarded++;
    const ProbeCallRef& tail = last_commit_[bank];
    bool same = call->ordered && tail && tail->ordered && tail->call.map == call->call.map &&
                tail->route.word == call->route.word;
    unsigned type = (model.descriptor(call->call.map) >> mapmodel::DESC_TYPE_LSB) & 3u;
    if (same && type == mapmodel::MAP_HASH) {
      unsigned length = (model.descriptor(call->call.map) >> mapmodel::DESC_KEYLEN_LSB) & 15u;
      same = mapmodel::key_mask(tail->call.key, length) == mapmodel::key_mask(call->call.key, length);
    }
    if (!same || last_commit_cycle_[bank] + 1 != cycle_)
      fault(name(*call) + " committed as forwarded without a commit of its entry in the cycle before");
  }

  call->expected = model.execute(call->call);
  commits++;
  if (call->ordered)
    entry_ports[bank << 16 | call->route.word << 1 | call->route.lane] |= 1u << call->port;
  last_commit_[bank] = call;
  last_commit_cycle_[bank] = cycle_;
}

void EngineProbe::on_lanes(unsigned valid, const uint32_t* words) {
  LaneRow row;
  row.cycle = cycle_;
  bool record = checking_;
  for (unsigned l = 0; l < 4; l++) {
    if (!((valid >> l) & 1u))
      continue;
    unsigned lsb = 99 * l;
    unsigned port = unsigned(field(words, lsb + 95, 4));
    unsigned slot = unsigned(field(words, lsb + 91, 4));
    ProbeCallRef call = find(port, slot, "lane result");
    if (!call)
      continue;
    if (!call->checked) {
      record = false;
      continue;
    }
    mapmodel::Result got{uint8_t(field(words, lsb + 88, 3)), field(words, lsb + 24, 64)};
    if (port % 4 != l)
      fault(name(*call) + " returned on lane " + std::to_string(l));
    if (!call->committed)
      fault(name(*call) + " returned on its lane before its commit");
    if (call->lane_seen)
      fault(name(*call) + " returned twice on its lane");
    if (field(words, lsb + 20, 4) != call->call.op || field(words, lsb + 16, 4) != call->call.map)
      fault(name(*call) + " lane result carries the wrong op or map");
    if (!call->route.bad && field(words, lsb, 16) != call->route.digest)
      fault(name(*call) + " lane result carries the wrong digest");
    if (!(got == call->expected))
      fault(name(*call) + " lane result " + text(got) + ", replay gives " + text(call->expected));
    call->lane_seen = true;
    call->lane = got;

    LaneRecord& r = row.lanes[l];
    r.valid = true;
    r.port = port;
    r.op = call->call.op;
    r.map = call->call.map;
    r.status = call->expected.status;
    r.value = call->expected.value;
    r.digest_known = !call->route.bad;
    r.digest = call->route.digest;
  }
  if (record)
    rows.push_back(row);
}

void EngineProbe::on_result(unsigned port, unsigned status, uint64_t value) {
  results_taken[port]++;
  if (outstanding_[port].empty()) {
    fault("port " + std::to_string(port) + " gave a result with no call outstanding");
    return;
  }
  ProbeCallRef call = outstanding_[port].front();
  outstanding_[port].pop_front();
  slots_[port][call->slot].reset();
  if (!call->checked)
    return;
  mapmodel::Result got{uint8_t(status), value};
  if (!call->committed)
    fault(name(*call) + " answered before its commit");
  else if (!(got == call->expected))
    fault(name(*call) + " returned " + text(got) + ", replay gives " + text(call->expected));
  else if (!call->lane_seen || !(call->lane == got))
    fault(name(*call) + " port result differs from its lane result");
  if (checking_)
    results[port].push_back({call->call, got, cycle_});
}

void EngineProbe::on_holdoffs(unsigned ports) {
  for (unsigned p = 0; p < 16; p++)
    if ((ports >> p) & 1u)
      holdoff_cycles[p].push_back(cycle_);
}

void EngineProbe::on_sequencer_ports(unsigned taken, unsigned held) {
  for (unsigned i = 0; i < 12; i++) {
    if ((taken >> i) & 1u)
      sequencer_call_cycles[i].push_back(cycle_);
    if ((held >> i) & 1u)
      sequencer_holdoff_cycles[i].push_back(cycle_);
  }
}

// DPI
void engine_probe_holdoffs(int ports) { engine_probe.on_holdoffs(unsigned(ports)); }
void engine_probe_sequencer_ports(int taken, int held) { engine_probe.on_sequencer_ports(unsigned(taken), unsigned(held)); }
void engine_probe_reset() { engine_probe.on_reset(); }
void engine_probe_cycle(long long cycle) { engine_probe.on_cycle(uint64_t(cycle)); }
void engine_probe_call(int port, const svBitVecVal* call) { engine_probe.on_call(unsigned(port), call); }
void engine_probe_accept(int bank, int fields) { engine_probe.on_accept(unsigned(bank), uint32_t(fields)); }
void engine_probe_commit(int bank, int fields) { engine_probe.on_commit(unsigned(bank), uint32_t(fields)); }
void engine_probe_lanes(int valid, const svBitVecVal* lanes) { engine_probe.on_lanes(unsigned(valid), lanes); }
void engine_probe_result(int port, int status, long long value) {
  engine_probe.on_result(unsigned(port), unsigned(status), uint64_t(value));
}

// The port is named only for the result that is due, so the harness forces
// exactly that one.
int engine_probe_corrupt_port() {
  const Corruption& c = engine_probe.corruption;
  if (!c.armed || engine_probe.results_taken[c.port] != c.result_number)
    return -1;
  return int(c.port);
}

long long engine_probe_corrupt_value(long long value) {
  return (long long)(uint64_t(value) ^ engine_probe.corruption.value_mask);
}

int engine_probe_corrupt_status(int status) {
  Corruption& c = engine_probe.corruption;
  c.armed = false;
  c.applied = true;
  return int((unsigned(status) ^ c.status_mask) & 7u);
}
