#include "protocol.h"

#include "registers.h"

namespace bench {

uint8_t crc8(const uint8_t* data, size_t length, uint8_t crc)
{
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++)
      crc = (crc & 0x80) ? uint8_t((crc << 1) ^ 0x07) : uint8_t(crc << 1);
  }
  return crc;
}

std::vector<uint8_t> encode_command(uint8_t code, uint8_t tag, const std::vector<uint8_t>& payload)
{
  std::vector<uint8_t> bytes{protocol::COMMAND_SYNC, code, tag, uint8_t(payload.size()), uint8_t(payload.size() >> 8)};
  bytes.insert(bytes.end(), payload.begin(), payload.end());
  bytes.push_back(crc8(bytes.data() + 1, bytes.size() - 1));
  return bytes;
}

long response_length(uint8_t code, unsigned trace_words)
{
  switch (code) {
  case protocol::ECHO | protocol::RESPONSE_FLAG: return 4;
  case protocol::REGISTER_WRITE | protocol::RESPONSE_FLAG: return 0;
  case protocol::REGISTER_READ | protocol::RESPONSE_FLAG: return 4;
  case protocol::HOST_CALL | protocol::RESPONSE_FLAG: return 9;
  case protocol::TRACE_READ | protocol::RESPONSE_FLAG: return trace_words ? long(trace_words) * 4 + 2 : -1;
  case protocol::ERROR_RESPONSE: return 2;
  default: return -1;
  }
}

void ResponseParser::feed(const uint8_t* data, size_t length)
{
  buffer_.insert(buffer_.end(), data, data + length);
}

void ResponseParser::skip_sync()
{
  if (!buffer_.empty()) {
    buffer_.pop_front();
    dropped_bytes++;
  }
}

// A response cut short by a USB-domain reset is followed by the next one
// inside the length that its header promised. Only a later sync byte that
// starts a whole frame with a good check is taken as that place.
bool ResponseParser::skip_to_inner_frame()
{
  for (size_t start = 1; start + 6 <= buffer_.size(); start++) {
    if (buffer_[start] != protocol::RESPONSE_SYNC)
      continue;
    size_t length = buffer_[start + 3] | size_t(buffer_[start + 4]) << 8;
    long expected = response_length(buffer_[start + 1], trace_words_);
    if (expected < 0 || size_t(expected) != length || start + 6 + length > buffer_.size())
      continue;
    uint8_t crc = 0;
    for (size_t i = start + 1; i < start + 5 + length; i++)
      crc = crc8(&buffer_[i], 1, crc);
    if (crc != buffer_[start + 5 + length])
      continue;
    buffer_.erase(buffer_.begin(), buffer_.begin() + long(start));
    dropped_bytes += start;
    cut_frames++;
    return true;
  }
  return false;
}

void ResponseParser::clear()
{
  dropped_bytes += buffer_.size();
  buffer_.clear();
}

bool ResponseParser::next(Frame& frame)
{
  for (;;) {
    while (!buffer_.empty() && buffer_.front() != protocol::RESPONSE_SYNC) {
      buffer_.pop_front();
      dropped_bytes++;
    }
    if (buffer_.size() < 5)
      return false;

    // Header
    uint8_t code = buffer_[1];
    size_t length = buffer_[3] | size_t(buffer_[4]) << 8;
    long expected = response_length(code, trace_words_);
    if (expected < 0 || size_t(expected) != length) {
      bad_headers++;
      skip_sync();
      continue;
    }
    if (buffer_.size() < 6 + length)
      return false;

    // Check byte
    uint8_t crc = 0;
    for (size_t i = 1; i < 5 + length; i++)
      crc = crc8(&buffer_[i], 1, crc);
    if (crc != buffer_[5 + length]) {
      bad_checks++;
      bad_check_tag = buffer_[2];
      skip_sync();
      continue;
    }

    frame.code = code;
    frame.tag = buffer_[2];
    frame.payload.assign(buffer_.begin() + 5, buffer_.begin() + 5 + long(length));
    buffer_.erase(buffer_.begin(), buffer_.begin() + 6 + long(length));
    return true;
  }
}

}
