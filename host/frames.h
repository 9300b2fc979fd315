#ifndef BENCH_FRAMES_H
#define BENCH_FRAMES_H

#include <cstdint>
#include <string>
#include <vector>

namespace bench {

// PCAP FILES
struct PcapFrame {
  uint64_t time_ns = 0;
  std::vector<uint8_t> bytes;                           // destination address to FCS
};

std::vector<PcapFrame> read_pcap(const std::string& path);
void write_pcap(const std::string& path, const std::vector<PcapFrame>& frames);

// ETHERNET
uint32_t ethernet_crc(const uint8_t* data, size_t length);
void append_fcs(std::vector<uint8_t>& frame);
bool fcs_good(const std::vector<uint8_t>& frame);

// FRAME PARSER MODEL
enum class FrameOutcome { GOOD, RUNT, OVERSIZE, BAD_FCS, NON_IPV4 };

struct ParsedFrame {
  FrameOutcome outcome = FrameOutcome::RUNT;
  unsigned length = 0;                                  // with FCS
  uint32_t source = 0;
  uint32_t destination = 0;
  uint16_t source_port = 0;
  uint16_t destination_port = 0;
  uint8_t protocol = 0;
  unsigned frame_class = 3;
  uint16_t ident = 0;
};

ParsedFrame parse_frame(const std::vector<uint8_t>& frame);
const char* outcome_name(FrameOutcome outcome);

// TEST FRAMES
struct TransmitSettings {
  std::vector<uint8_t> frame_template;                  // up to 128 bytes
  unsigned length = 60;                                 // bytes before the FCS
  bool field_enable = false;
  unsigned field_offset = 0;
  uint16_t field_start = 0;
  bool ident_enable = false;
  uint16_t ident_start = 0;
};

std::vector<uint8_t> transmit_frame(const TransmitSettings& settings, unsigned number);
std::vector<uint8_t> udp_template(uint32_t source, uint32_t destination, uint16_t source_port,
                                  uint16_t destination_port);

}

#endif
