#ifndef TOP_FRAMES_H
#define TOP_FRAMES_H

#include <cstdint>
#include <random>
#include <vector>

#include "mapmodel.h"

// FRAME KINDS
enum class FrameKind { TCP, UDP, ICMP, OTHER_IPV4, NON_IPV4, BAD_FCS, RUNT, OVERSIZE, RX_ERROR };

struct FiveTuple {
  uint32_t source = 0;
  uint32_t destination = 0;
  uint16_t source_port = 0;
  uint16_t destination_port = 0;
  uint8_t protocol = 0;
};

struct Frame {
  FrameKind kind = FrameKind::TCP;
  std::vector<uint8_t> bytes;        // destination MAC to FCS
  std::vector<bool> error;           // RX_ER per byte, same length
  FiveTuple tuple;
  unsigned traffic_class = 0;
  bool calls = false;                // good IPv4 frame that makes three calls
};

uint32_t crc32(const uint8_t* data, size_t length);

// Builds one frame of the given kind and length (with FCS). Length is
// ignored where the kind fixes it.
Frame make_frame(FrameKind kind, unsigned length, const FiveTuple& tuple, unsigned options_words = 0);

// Packet-path calls of a good frame, in issue order.
void frame_calls(const Frame& frame, unsigned port, const unsigned maps[3], mapmodel::Call calls[3]);

// Picks tuples from a small pool so that flow lookups hit and miss.
class TupleSource {
public:
  TupleSource(uint32_t seed, unsigned pool);
  FiveTuple draw(uint8_t protocol);
  const std::vector<FiveTuple>& pool() const { return pool_; }
  std::mt19937& random() { return random_; }

private:
  std::mt19937 random_;
  std::vector<FiveTuple> pool_;
};

#endif
