#ifndef BENCH_RECORDS_H
#define BENCH_RECORDS_H

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "registers.h"

namespace bench {

// Fields of record bits 95:0, word 0 holding bits 31:0
inline unsigned record_field(const uint32_t word[3], unsigned lsb, unsigned width)
{
  uint64_t bits = lsb >= 64 ? word[2] >> (lsb - 64) : lsb >= 32 ? word[1] >> (lsb - 32) : word[0] >> lsb;
  return unsigned(bits & ((uint64_t(1) << width) - 1));
}

struct Record {
  uint32_t word[3];

  uint64_t value() const { return word[0] | uint64_t(word[1]) << 32; }
  unsigned status() const { return record_field(word, record::STATUS_LSB, 3); }
  unsigned kind() const { return record_field(word, record::KIND_LSB, 2); }
  unsigned port() const { return record_field(word, record::PORT_LSB, 2); }
  unsigned frame() const { return record_field(word, record::FRAME_LSB, 9); }
  unsigned stamp() const { return record_field(word, record::STAMP_LSB, 16); }
  bool marker() const { return kind() == record::KIND_MARKER; }
  uint32_t dropped() const { return word[0]; }
  uint32_t high() const { return word[1]; }
  bool cause_fifo() const { return record_field(word, record::MARKER_CAUSE_FIFO, 1); }
  bool cause_full() const { return record_field(word, record::MARKER_CAUSE_FULL, 1); }
  bool cause_clock() const { return record_field(word, record::MARKER_CAUSE_CLOCK, 1); }
};

Record make_record(uint64_t value, unsigned status, unsigned kind, unsigned port, unsigned frame, unsigned stamp);
Record make_marker(uint32_t dropped, bool fifo, bool full, bool clock, unsigned port, unsigned stamp);

const char* status_text(unsigned status);
std::string format_record(uint64_t index, const Record& record);
std::string format_window_lane(unsigned row, unsigned stamp, unsigned lane, const uint32_t word[3]);

// Trace files hold the store's words, little-endian, three a record
std::vector<Record> read_trace_file(const std::string& path);
void write_record(std::FILE* file, const Record& record);

}

#endif
