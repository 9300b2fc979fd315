#include "frames.h"

#include <cstdio>
#include <fstream>

#include "device.h"

namespace bench {

namespace {

constexpr uint32_t PCAP_MICRO = 0xA1B2C3D4;
constexpr uint32_t PCAP_NANO = 0xA1B23C4D;
constexpr uint32_t LINKTYPE_ETHERNET = 1;

uint32_t le32(const uint8_t* bytes)
{
  return bytes[0] | bytes[1] << 8 | bytes[2] << 16 | uint32_t(bytes[3]) << 24;
}

void put32(std::vector<uint8_t>& bytes, uint32_t value)
{
  for (int i = 0; i < 4; i++)
    bytes.push_back(uint8_t(value >> (8 * i)));
}

}

// PCAP FILES
std::vector<PcapFrame> read_pcap(const std::string& path)
{
  std::ifstream file(path, std::ios::binary);
  if (!file)
    throw BenchError(EXIT_USAGE, path + ": cannot open");
  uint8_t header[24];
  if (!file.read(reinterpret_cast<char*>(header), 24))
    throw BenchError(EXIT_USAGE, path + ": shorter than a pcap header");
  uint32_t magic = le32(header);
  if (magic != PCAP_MICRO && magic != PCAP_NANO)
    throw BenchError(EXIT_USAGE, path + ": not a little-endian pcap file");
  if (le32(header + 20) != LINKTYPE_ETHERNET)
    throw BenchError(EXIT_USAGE, path + ": link type is not 1 (Ethernet)");

  std::vector<PcapFrame> frames;
  uint8_t record[16];
  while (file.read(reinterpret_cast<char*>(record), 16)) {
    uint32_t included = le32(record + 8);
    uint32_t original = le32(record + 12);
    if (included != original)
      throw BenchError(EXIT_USAGE, path + ": frame " + std::to_string(frames.size()) +
                                       " is cut short in the file");
    if (included > 65535)
      throw BenchError(EXIT_USAGE, path + ": frame " + std::to_string(frames.size()) + " too long");
    PcapFrame frame;
    frame.time_ns = uint64_t(le32(record)) * 1000000000u + uint64_t(le32(record + 4)) * (magic == PCAP_MICRO ? 1000 : 1);
    frame.bytes.resize(included);
    if (!file.read(reinterpret_cast<char*>(frame.bytes.data()), included))
      throw BenchError(EXIT_USAGE, path + ": frame " + std::to_string(frames.size()) + " truncated");
    frames.push_back(std::move(frame));
  }
  if (file.gcount() != 0)
    throw BenchError(EXIT_USAGE, path + ": truncated record header");
  return frames;
}

void write_pcap(const std::string& path, const std::vector<PcapFrame>& frames)
{
  std::vector<uint8_t> bytes;
  put32(bytes, PCAP_MICRO);
  bytes.push_back(2), bytes.push_back(0), bytes.push_back(4), bytes.push_back(0);
  put32(bytes, 0);
  put32(bytes, 0);
  put32(bytes, 65535);
  put32(bytes, LINKTYPE_ETHERNET);
  for (const auto& frame : frames) {
    put32(bytes, uint32_t(frame.time_ns / 1000000000u));
    put32(bytes, uint32_t(frame.time_ns % 1000000000u / 1000));
    put32(bytes, uint32_t(frame.bytes.size()));
    put32(bytes, uint32_t(frame.bytes.size()));
    bytes.insert(bytes.end(), frame.bytes.begin(), frame.bytes.end());
  }
  std::FILE* file = std::fopen(path.c_str(), "wb");
  if (!file || std::fwrite(bytes.data(), 1, bytes.size(), file) != bytes.size()) {
    if (file)
      std::fclose(file);
    throw BenchError(EXIT_USAGE, path + ": cannot write");
  }
  std::fclose(file);
}

// ETHERNET
uint32_t ethernet_crc(const uint8_t* data, size_t length)
{
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++)
      crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320 : crc >> 1;
  }
  return crc;
}

void append_fcs(std::vector<uint8_t>& frame)
{
  uint32_t fcs = ~ethernet_crc(frame.data(), frame.size());
  for (int i = 0; i < 4; i++)
    frame.push_back(uint8_t(fcs >> (8 * i)));
}

bool fcs_good(const std::vector<uint8_t>& frame)
{
  return frame.size() >= 4 && ethernet_crc(frame.data(), frame.size()) == 0xDEBB20E3;
}

// FRAME PARSER MODEL
const char* outcome_name(FrameOutcome outcome)
{
  switch (outcome) {
  case FrameOutcome::GOOD: return "good";
  case FrameOutcome::RUNT: return "runt";
  case FrameOutcome::OVERSIZE: return "oversize";
  case FrameOutcome::BAD_FCS: return "bad_fcs";
  case FrameOutcome::NON_IPV4: return "non_ipv4";
  }
  return "unknown";
}

// The header may run into the FCS bytes, since the parser does not know
// where the frame ends until it has ended.
ParsedFrame parse_frame(const std::vector<uint8_t>& frame)
{
  ParsedFrame parsed;
  parsed.length = unsigned(std::min<size_t>(frame.size(), 2047));
  if (parsed.length < 64) {
    parsed.outcome = FrameOutcome::RUNT;
    return parsed;
  }
  if (parsed.length > 1522) {
    parsed.outcome = FrameOutcome::OVERSIZE;
    return parsed;
  }
  if (!fcs_good(frame)) {
    parsed.outcome = FrameOutcome::BAD_FCS;
    return parsed;
  }
  unsigned ethertype = frame[12] << 8 | frame[13];
  unsigned version = frame[14] >> 4;
  unsigned header_words = frame[14] & 0xF;
  if (ethertype != 0x0800 || version != 4 || header_words < 5) {
    parsed.outcome = FrameOutcome::NON_IPV4;
    return parsed;
  }

  parsed.outcome = FrameOutcome::GOOD;
  parsed.ident = uint16_t(frame[18] << 8 | frame[19]);
  parsed.protocol = frame[23];
  parsed.source = uint32_t(frame[26]) << 24 | frame[27] << 16 | frame[28] << 8 | frame[29];
  parsed.destination = uint32_t(frame[30]) << 24 | frame[31] << 16 | frame[32] << 8 | frame[33];
  parsed.frame_class = parsed.protocol == 6 ? 0 : parsed.protocol == 17 ? 1 : parsed.protocol == 1 ? 2 : 3;

  unsigned fragment_offset = (frame[20] & 0x1F) << 8 | frame[21];
  size_t ports = 14 + 4 * size_t(header_words);
  if ((parsed.protocol == 6 || parsed.protocol == 17) && fragment_offset == 0 && ports + 4 <= frame.size()) {
    parsed.source_port = uint16_t(frame[ports] << 8 | frame[ports + 1]);
    parsed.destination_port = uint16_t(frame[ports + 2] << 8 | frame[ports + 3]);
  }
  return parsed;
}

// TEST FRAMES
std::vector<uint8_t> transmit_frame(const TransmitSettings& settings, unsigned number)
{
  std::vector<uint8_t> frame(settings.length, 0);
  for (size_t i = 0; i < frame.size() && i < 128 && i < settings.frame_template.size(); i++)
    frame[i] = settings.frame_template[i];
  if (settings.ident_enable && frame.size() >= 20) {
    uint16_t ident = uint16_t(settings.ident_start + number);
    frame[18] = uint8_t(ident >> 8);
    frame[19] = uint8_t(ident);
  }
  if (settings.field_enable) {
    uint16_t field = uint16_t(settings.field_start + number);
    if (settings.field_offset < frame.size())
      frame[settings.field_offset] = uint8_t(field >> 8);
    if (settings.field_offset + 1 < frame.size())
      frame[settings.field_offset + 1] = uint8_t(field);
  }
  append_fcs(frame);
  return frame;
}

std::vector<uint8_t> udp_template(uint32_t source, uint32_t destination, uint16_t source_port,
                                  uint16_t destination_port)
{
  std::vector<uint8_t> frame{0x02, 0x00, 0x00, 0x00, 0x00, 0x02,     // destination
                             0x02, 0x00, 0x00, 0x00, 0x00, 0x01,     // source
                             0x08, 0x00,                             // IPv4
                             0x45, 0x00, 0x00, 46, 0x00, 0x00, 0x00, 0x00, 64, 17, 0x00, 0x00};
  for (int shift = 24; shift >= 0; shift -= 8)
    frame.push_back(uint8_t(source >> shift));
  for (int shift = 24; shift >= 0; shift -= 8)
    frame.push_back(uint8_t(destination >> shift));
  frame.push_back(uint8_t(source_port >> 8)), frame.push_back(uint8_t(source_port));
  frame.push_back(uint8_t(destination_port >> 8)), frame.push_back(uint8_t(destination_port));
  frame.push_back(0), frame.push_back(26), frame.push_back(0), frame.push_back(0);
  frame.resize(60, 0);

  // Header checksum of the template; the stepping identification leaves it stale
  uint32_t sum = 0;
  for (int i = 14; i < 34; i += 2)
    sum += frame[i] << 8 | frame[i + 1];
  while (sum >> 16)
    sum = (sum & 0xFFFF) + (sum >> 16);
  frame[24] = uint8_t(~sum >> 8);
  frame[25] = uint8_t(~sum);
  return frame;
}

}
