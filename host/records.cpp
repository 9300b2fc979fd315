#include "records.h"

#include <cinttypes>
#include <fstream>
#include <stdexcept>

#include "device.h"
#include "mapmodel.h"

namespace bench {

Record make_record(uint64_t value, unsigned status, unsigned kind, unsigned port, unsigned frame, unsigned stamp)
{
  return {{uint32_t(value), uint32_t(value >> 32),
           (status & 7) << (record::STATUS_LSB - 64) | (kind & 3) << (record::KIND_LSB - 64) |
               (port & 3) << (record::PORT_LSB - 64) | (frame & 0x1FF) << (record::FRAME_LSB - 64) |
               (stamp & 0xFFFF) << (record::STAMP_LSB - 64)}};
}

Record make_marker(uint32_t dropped, bool fifo, bool full, bool clock, unsigned port, unsigned stamp)
{
  return {{dropped, 0,
           unsigned(fifo) << (record::MARKER_CAUSE_FIFO - 64) | unsigned(full) << (record::MARKER_CAUSE_FULL - 64) |
               unsigned(clock) << (record::MARKER_CAUSE_CLOCK - 64) | record::KIND_MARKER << (record::KIND_LSB - 64) |
               (port & 3) << (record::PORT_LSB - 64) | (stamp & 0xFFFF) << (record::STAMP_LSB - 64)}};
}

const char* status_text(unsigned status)
{
  static const char* const names[8] = {"ok", "not_found", "exists", "bucket_full",
                                       "cmp_failed", "bad_call", "status_6", "status_7"};
  return names[status & 7];
}

std::string format_record(uint64_t index, const Record& record)
{
  static const char* const kinds[3] = {"flow", "counter", "lpm"};
  char text[200];
  if (record.marker()) {
    std::string causes;
    if (record.cause_fifo())
      causes += "fifo";
    if (record.cause_full())
      causes += std::string(causes.empty() ? "" : ",") + "store_full";
    if (record.cause_clock())
      causes += std::string(causes.empty() ? "" : ",") + "clock_loss";
    std::snprintf(text, sizeof(text), "%" PRIu64 " port %u marker stamp %u dropped %u causes %s high 0x%08x frame %u",
                  index, record.port(), record.stamp(), record.dropped(), causes.empty() ? "none" : causes.c_str(),
                  record.high(), record.frame());
  } else {
    std::snprintf(text, sizeof(text), "%" PRIu64 " port %u kind %s frame %u stamp %u status %s value 0x%016" PRIx64,
                  index, record.port(), kinds[record.kind()], record.frame(), record.stamp(),
                  status_text(record.status()), record.value());
  }
  return text;
}

std::string format_window_lane(unsigned row, unsigned stamp, unsigned lane, const uint32_t word[3])
{
  uint64_t value = word[1] | uint64_t(word[2]) << 32;
  char text[200];
  std::snprintf(text, sizeof(text), "row %u stamp %u lane %u port %u op %s map %u status %s digest 0x%04x value 0x%016" PRIx64,
                row, stamp, lane, record_field(word, record::WINDOW_PORT_LSB, 4),
                mapmodel::op_name(record_field(word, record::WINDOW_OP_LSB, 4)),
                record_field(word, record::WINDOW_MAP_LSB, 4), status_text(record_field(word, record::WINDOW_STATUS_LSB, 3)),
                record_field(word, record::WINDOW_DIGEST_LSB, 16), value);
  return text;
}

std::vector<Record> read_trace_file(const std::string& path)
{
  std::ifstream file(path, std::ios::binary);
  if (!file)
    throw BenchError(EXIT_USAGE, path + ": cannot open");
  std::vector<Record> records;
  uint8_t bytes[12];
  while (file.read(reinterpret_cast<char*>(bytes), 12)) {
    Record record;
    for (int w = 0; w < 3; w++)
      record.word[w] = bytes[4 * w] | bytes[4 * w + 1] << 8 | bytes[4 * w + 2] << 16 | uint32_t(bytes[4 * w + 3]) << 24;
    records.push_back(record);
  }
  if (file.gcount() != 0)
    throw BenchError(EXIT_USAGE, path + ": length is not a multiple of 12 bytes");
  return records;
}

void write_record(std::FILE* file, const Record& record)
{
  uint8_t bytes[12];
  for (int w = 0; w < 3; w++)
    for (int b = 0; b < 4; b++)
      bytes[4 * w + b] = uint8_t(record.word[w] >> (8 * b));
  std::fwrite(bytes, 1, 12, file);
}

}
