#ifndef BENCH_PROTOCOL_H
#define BENCH_PROTOCOL_H

#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

namespace bench {

uint8_t crc8(const uint8_t* data, size_t length, uint8_t crc = 0);

struct Frame {
  uint8_t code = 0;
  uint8_t tag = 0;
  std::vector<uint8_t> payload;
};

std::vector<uint8_t> encode_command(uint8_t code, uint8_t tag, const std::vector<uint8_t>& payload);

// Response payload length for a response code, or -1 when the code is no
// response code. A trace read response depends on the words asked for.
long response_length(uint8_t code, unsigned trace_words);

// Takes response frames out of a byte stream. Bytes before a sync byte are
// dropped, and so is a frame with a bad check, a code that no command
// answers or a length that does not match its code. The search then starts
// again one byte after the dropped frame's sync byte.
class ResponseParser {
public:
  explicit ResponseParser(unsigned trace_words = 0) : trace_words_(trace_words) {}
  void set_trace_words(unsigned words) { trace_words_ = words; }
  void feed(const uint8_t* data, size_t length);
  bool next(Frame& frame);
  void skip_sync();                                     // give up on a frame that never completes
  bool skip_to_inner_frame();                           // drop a partial frame that holds a whole later one
  void clear();
  size_t buffered() const { return buffer_.size(); }
  bool partial() const { return !buffer_.empty(); }

  unsigned long dropped_bytes = 0;
  unsigned long bad_checks = 0;
  unsigned long bad_headers = 0;
  unsigned long cut_frames = 0;
  uint8_t bad_check_tag = 0;                            // tag field of the last frame that failed its check

private:
  std::deque<uint8_t> buffer_;
  unsigned trace_words_;
};

}

#endif
