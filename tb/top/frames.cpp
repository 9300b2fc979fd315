#include "frames.h"

#include <cstring>

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int k = 0; k < 8; k++)
      crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
  }
  return ~crc;
}

static void put16(std::vector<uint8_t>& b, size_t at, uint16_t v) {
  b[at] = uint8_t(v >> 8);
  b[at + 1] = uint8_t(v);
}

static void put32(std::vector<uint8_t>& b, size_t at, uint32_t v) {
  for (int i = 0; i < 4; i++)
    b[at + i] = uint8_t(v >> (24 - 8 * i));
}

static uint16_t ip_checksum(const uint8_t* header, unsigned bytes) {
  uint32_t sum = 0;
  for (unsigned i = 0; i < bytes; i += 2)
    sum += (header[i] << 8) | header[i + 1];
  while (sum >> 16)
    sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

Frame make_frame(FrameKind kind, unsigned length, const FiveTuple& tuple, unsigned options_words) {
  Frame frame;
  frame.kind = kind;
  frame.tuple = tuple;

  // LENGTH BY KIND
  if (kind == FrameKind::RUNT)
    length = 60;
  else if (kind == FrameKind::OVERSIZE)
    length = 1530;
  else if (length < 64)
    length = 64;
  unsigned body = length - 4;
  frame.bytes.assign(body, 0);
  auto& b = frame.bytes;

  // ETHERNET HEADER
  const uint8_t destination_mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
  const uint8_t source_mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
  std::memcpy(&b[0], destination_mac, 6);
  std::memcpy(&b[6], source_mac, 6);

  if (kind == FrameKind::NON_IPV4) {
    put16(b, 12, (tuple.source & 1) ? 0x86DD : 0x0806);
    for (unsigned i = 14; i < body; i++)
      b[i] = uint8_t(i * 7 + tuple.source);
  } else {
    put16(b, 12, 0x0800);

    // IPV4 HEADER
    unsigned header_bytes = 20 + 4 * options_words;
    uint8_t protocol = tuple.protocol;
    b[14] = uint8_t(0x40 | (5 + options_words));
    put16(b, 16, uint16_t(body - 14));
    put16(b, 18, uint16_t(tuple.source_port ^ tuple.destination_port));
    b[22] = 64;
    b[23] = protocol;
    put32(b, 26, tuple.source);
    put32(b, 30, tuple.destination);
    for (unsigned i = 0; i < 4 * options_words; i++)
      b[34 + i] = 1;                               // no-operation options
    put16(b, 24, ip_checksum(&b[14], header_bytes));

    // TRANSPORT HEADER AND PAYLOAD
    unsigned l4 = 14 + header_bytes;
    if (protocol == 6 || protocol == 17) {
      put16(b, l4, tuple.source_port);
      put16(b, l4 + 2, tuple.destination_port);
    } else if (protocol == 1) {
      b[l4] = 8;
    }
    for (unsigned i = l4 + 8; i < body; i++)
      b[i] = uint8_t(i ^ tuple.destination);
  }

  // FCS
  uint32_t fcs = crc32(b.data(), b.size());
  for (int i = 0; i < 4; i++)
    b.push_back(uint8_t(fcs >> (8 * i)));
  if (kind == FrameKind::BAD_FCS)
    b[b.size() - 1] ^= 0x5A;

  frame.error.assign(b.size(), false);
  if (kind == FrameKind::RX_ERROR)
    frame.error[b.size() / 2] = true;

  // OUTCOME
  bool ipv4 = kind == FrameKind::TCP || kind == FrameKind::UDP || kind == FrameKind::ICMP || kind == FrameKind::OTHER_IPV4;
  frame.calls = ipv4;
  if (ipv4) {
    uint8_t p = tuple.protocol;
    frame.traffic_class = p == 6 ? 0 : p == 17 ? 1 : p == 1 ? 2 : 3;
    if (p != 6 && p != 17) {
      frame.tuple.source_port = 0;
      frame.tuple.destination_port = 0;
    }
  }
  return frame;
}

void frame_calls(const Frame& frame, unsigned port, const unsigned maps[3], mapmodel::Call calls[3]) {
  const FiveTuple& t = frame.tuple;
  for (int k = 0; k < 3; k++)
    std::memset(&calls[k], 0, sizeof(calls[k]));

  // FLOW LOOKUP
  calls[0].op = mapmodel::LOOKUP;
  calls[0].map = uint8_t(maps[0]);
  for (int i = 0; i < 4; i++) {
    calls[0].key.bytes[i] = uint8_t(t.source >> (24 - 8 * i));
    calls[0].key.bytes[4 + i] = uint8_t(t.destination >> (24 - 8 * i));
  }
  calls[0].key.bytes[8] = uint8_t(t.source_port >> 8);
  calls[0].key.bytes[9] = uint8_t(t.source_port);
  calls[0].key.bytes[10] = uint8_t(t.destination_port >> 8);
  calls[0].key.bytes[11] = uint8_t(t.destination_port);
  calls[0].key.bytes[12] = t.protocol;

  // COUNTER FETCH-ADD
  calls[1].op = mapmodel::FETCH_ADD;
  calls[1].map = uint8_t(maps[1]);
  uint32_t index = 4 * port + frame.traffic_class;
  for (int i = 0; i < 4; i++)
    calls[1].key.bytes[i] = uint8_t(index >> (8 * i));
  calls[1].operand = frame.bytes.size();

  // LPM LOOKUP
  calls[2].op = mapmodel::LPM_LOOKUP;
  calls[2].map = uint8_t(maps[2]);
  calls[2].key = mapmodel::lpm_key(t.destination);
}

TupleSource::TupleSource(uint32_t seed, unsigned pool) : random_(seed) {
  for (unsigned i = 0; i < pool; i++) {
    FiveTuple t;
    t.source = 0x0A000000u | (random_() & 0x00FFFFFFu);
    static const uint32_t networks[6] = {0x0A010000u, 0xC0A80000u, 0xAC100000u, 0x08080000u, 0x0A000000u, 0x64400000u};
    t.destination = networks[random_() % 6] | (random_() & 0xFFFFu);
    t.source_port = uint16_t(1024 + random_() % 60000);
    t.destination_port = uint16_t(random_() % 4 ? 80 : 1 + random_() % 65535);
    pool_.push_back(t);
  }
}

FiveTuple TupleSource::draw(uint8_t protocol) {
  FiveTuple t = pool_[random_() % pool_.size()];
  t.protocol = protocol;
  return t;
}
