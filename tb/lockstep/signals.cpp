#include "signals.h"

#include <vector>

namespace lockstep {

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

std::string hex(const uint32_t* words, unsigned lsb, unsigned width) {
  std::string text;
  for (unsigned top = (width + 3) / 4; top > 0; top--) {
    unsigned offset = 4 * (top - 1);
    unsigned nibble = unsigned(get_field(words, lsb + offset, width - offset < 4 ? width - offset : 4));
    text += "0123456789abcdef"[nibble];
  }
  return "0x" + text;
}

// OUTPUT COMPARISON
namespace {

struct Field {
  const char* name;
  const uint32_t* (*view)(const Outputs&);
  unsigned count;
  unsigned width;
  const uint32_t* (*valid)(const Outputs&);   // for the message only
  uint8_t Defined::*defined;
};

#define VIEW(member) [](const Outputs& o) -> const uint32_t* { return o.member; }

// Valids come ahead of their data, so the first difference named is the one that matters most.
const std::vector<Field>& fields() {
  static const std::vector<Field> list = {
      {"req_ready", VIEW(req_ready), kPorts, 1, nullptr},
      {"rsp_valid", VIEW(rsp_valid), kPorts, 1, nullptr},
      {"rsp_status", VIEW(rsp_status), kPorts, 3, VIEW(rsp_valid)},
      {"rsp_value", VIEW(rsp_value), kPorts, 64, VIEW(rsp_valid)},
      {"ready", VIEW(ready), 1, 1, nullptr},
      {"bus_phase", VIEW(bus_phase), 1, 1, nullptr},
      {"bus_ack", VIEW(bus_ack), 1, 1, nullptr},
      {"bus_rdata", VIEW(bus_rdata), 1, 32, VIEW(bus_ack)},
      {"lane_valid", VIEW(lane_valid), kLanes, 1, nullptr},
      {"lane_result", VIEW(lane_result), kLanes, kResultBits, VIEW(lane_valid)},
      {"accept_valid", VIEW(accept_valid), kBanks, 1, nullptr},
      {"accept_event", VIEW(accept_event), kBanks, kEventBits, VIEW(accept_valid), &Defined::accept_event},
      {"commit_valid", VIEW(commit_valid), kBanks, 1, nullptr},
      {"commit_event", VIEW(commit_event), kBanks, kEventBits, VIEW(commit_valid), &Defined::commit_event},
  };
  return list;
}

#undef VIEW

bool same(const uint32_t* a, const uint32_t* b, unsigned lsb, unsigned width) {
  for (unsigned offset = 0; offset < width; offset += 64) {
    unsigned chunk = width - offset < 64 ? width - offset : 64;
    if (get_field(a, lsb + offset, chunk) != get_field(b, lsb + offset, chunk)) return false;
  }
  return true;
}

}

bool compare(const Outputs& reference, const Outputs& working, const Defined& defined, bool valid_low_data,
             Mismatch& mismatch) {
  for (const Field& field : fields()) {
    const uint32_t* a = field.view(reference);
    const uint32_t* b = field.view(working);
    for (unsigned i = 0; i < field.count; i++) {
      unsigned lsb = i * field.width;
      if (same(a, b, lsb, field.width)) continue;
      if (field.defined && !((defined.*field.defined >> i) & 1u)) continue;
      if (!valid_low_data && field.valid && !get_field(field.valid(reference), i, 1)) continue;
      mismatch.port = std::string(field.name) + (field.count > 1 ? "[" + std::to_string(i) + "]" : "");
      if (field.valid) mismatch.port += get_field(field.valid(reference), i, 1) ? " (valid high)" : " (valid low)";
      mismatch.reference = hex(a, lsb, field.width);
      mismatch.working = hex(b, lsb, field.width);
      return false;
    }
  }
  return true;
}

}
