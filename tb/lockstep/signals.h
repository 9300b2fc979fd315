#pragma once

#include <cstdint>
#include <cstring>
#include <string>

namespace lockstep {

// SIZES
constexpr unsigned kPorts = 16;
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
constexpr unsigned kEventSlot = 13;
constexpr unsigned kEventPort = 17;

constexpr unsigned kResultBits = 99;

constexpr unsigned words_for(unsigned bits) { return (bits + 31) / 32; }

uint64_t get_field(const uint32_t* words, unsigned lsb, unsigned width);
void set_field(uint32_t* words, unsigned lsb, unsigned width, uint64_t value);
std::string hex(const uint32_t* words, unsigned lsb, unsigned width);

struct Inputs {
  bool rst_n = true;
  bool cfg_rst_n = true;
  uint16_t req_valid = 0;
  uint16_t rsp_ready = 0;
  uint32_t req_call[words_for(kPorts * kCallBits)] = {};
  bool bus_req = false;
  bool bus_write = false;
  uint8_t bus_addr = 0;
  uint32_t bus_wdata = 0;
};

struct Outputs {
  uint32_t req_ready[1];
  uint32_t rsp_valid[1];
  uint32_t rsp_status[words_for(kPorts * 3)];
  uint32_t rsp_value[words_for(kPorts * 64)];
  uint32_t bus_ack[1];
  uint32_t bus_rdata[1];
  uint32_t bus_phase[1];
  uint32_t ready[1];
  uint32_t lane_valid[1];
  uint32_t lane_result[words_for(kLanes * kResultBits)];
  uint32_t accept_valid[1];
  uint32_t accept_event[words_for(kBanks * kEventBits)];
  uint32_t commit_valid[1];
  uint32_t commit_event[words_for(kBanks * kEventBits)];
};

// Drives one Verilated map_engine, whatever its prefix.
template <class Model>
void apply(Model& model, const Inputs& in) {
  static_assert(sizeof(model.req_call) == sizeof(in.req_call), "req_call width");
  model.rst_n = in.rst_n;
  model.cfg_rst_n = in.cfg_rst_n;
  model.req_valid = in.req_valid;
  model.rsp_ready = in.rsp_ready;
  std::memcpy(model.req_call.data(), in.req_call, sizeof in.req_call);
  model.bus_req = in.bus_req;
  model.bus_write = in.bus_write;
  model.bus_addr = in.bus_addr;
  model.bus_wdata = in.bus_wdata;
}

template <class Model>
void capture(const Model& model, Outputs& out) {
  static_assert(sizeof(model.rsp_value) == sizeof(out.rsp_value), "rsp_value width");
  static_assert(sizeof(model.lane_result) == sizeof(out.lane_result), "lane_result width");
  static_assert(sizeof(model.accept_event) == sizeof(out.accept_event), "accept_event width");
  static_assert(sizeof(model.commit_event) == sizeof(out.commit_event), "commit_event width");
  static_assert(sizeof(model.rsp_status) == 8, "rsp_status width");
  out.req_ready[0] = model.req_ready;
  out.rsp_valid[0] = model.rsp_valid;
  uint64_t status = model.rsp_status;
  out.rsp_status[0] = uint32_t(status);
  out.rsp_status[1] = uint32_t(status >> 32);
  std::memcpy(out.rsp_value, model.rsp_value.data(), sizeof out.rsp_value);
  out.bus_ack[0] = model.bus_ack;
  out.bus_rdata[0] = model.bus_rdata;
  out.bus_phase[0] = model.bus_phase;
  out.ready[0] = model.ready;
  out.lane_valid[0] = model.lane_valid;
  std::memcpy(out.lane_result, model.lane_result.data(), sizeof out.lane_result);
  out.accept_valid[0] = model.accept_valid;
  std::memcpy(out.accept_event, model.accept_event.data(), sizeof out.accept_event);
  out.commit_valid[0] = model.commit_valid;
  std::memcpy(out.commit_event, model.commit_event.data(), sizeof out.commit_event);
}

// Event fields shown to be defined, one bit a bank. From an all-zero start every bit is set.
struct Defined {
  uint8_t accept_event = 0xFF;
  uint8_t commit_event = 0xFF;
};

struct Mismatch {
  std::string port;
  std::string reference;
  std::string working;
};

// Returns false at the first difference. Every field is compared whatever its valid, and an event field from the
// cycle in which it is shown to be defined.
bool compare(const Outputs& reference, const Outputs& working, const Defined& defined, bool valid_low_data,
             Mismatch& mismatch);

}
