#ifndef BENCH_DEVICE_H
#define BENCH_DEVICE_H

#include <array>
#include <cstdint>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

#include "mapmodel.h"
#include "protocol.h"
#include "transport.h"

namespace bench {

// EXIT CODES
enum ExitCode {
  EXIT_OK = 0,
  EXIT_MISMATCH = 1,
  EXIT_USAGE = 2,
  EXIT_NO_DEVICE = 3,
  EXIT_TIMEOUT = 4,
  EXIT_CRC = 5,
  EXIT_SYNC = 6,
  EXIT_ID = 7,
  EXIT_DEVICE = 8,
};

class BenchError : public std::runtime_error {
public:
  BenchError(int code, const std::string& message) : std::runtime_error(message), exit_code(code) {}
  int exit_code;
};

struct Command {
  uint8_t code;
  std::vector<uint8_t> payload;
  bool repeatable;
};

class Device {
public:
  Device(Transport& transport, int timeout_ms, int retries);

  // Session start: resynchronize, then check both ID registers
  void open();

  uint32_t read(uint16_t address);
  void write(uint16_t address, uint32_t value, bool repeatable = true);
  std::vector<uint32_t> read_all(const std::vector<uint16_t>& addresses);
  void write_all(const std::vector<std::pair<uint16_t, uint32_t>>& writes);
  std::array<uint8_t, 4> echo(const std::array<uint8_t, 4>& pattern);

  // Host calls on request port 4. Repeatable calls are sent again after a
  // lost response, the others end the program.
  mapmodel::Result call(const mapmodel::Call& call, bool repeatable);
  std::vector<mapmodel::Result> calls(const std::vector<mapmodel::Call>& calls, bool repeatable);
  void ensure_host_mode();
  void leave_host_mode();

  // Streams words first_word .. first_word + count - 1 of the trace store
  // into sink, setting the readout up again after any short read or
  // resynchronization. Returns the number of readouts set up.
  unsigned read_store(uint32_t first_word, uint64_t count,
                      const std::function<void(const uint32_t* words, size_t count)>& sink);

  uint16_t mdio_read(unsigned port, unsigned phy, unsigned reg);
  void mdio_write(unsigned port, unsigned phy, unsigned reg, uint16_t value);

  // Engine or USB pulse: the write gets no response, so the framing is
  // resynchronized after it
  void pulse_reset(uint32_t domains);
  void wait_engine_ready();

  void resync();
  unsigned long resyncs() const { return resyncs_; }
  int timeout_ms() const { return timeout_ms_; }

private:
  struct Failure {
    int exit_code;
    std::string message;
  };

  std::vector<Frame> exchange(const std::vector<Command>& commands, size_t window, unsigned trace_words = 0);
  bool try_exchange(const std::vector<Command>& commands, size_t window, unsigned trace_words,
                    std::vector<Frame>& responses, Failure& failure);
  uint8_t next_tag();
  bool await(uint8_t tag, const std::vector<uint8_t>& later_tags, Frame& frame, Failure& failure);
  [[noreturn]] void raise_response_error(const Frame& frame, const Command& command);

  Transport& transport_;
  int timeout_ms_;
  int retries_;
  ResponseParser parser_;
  uint8_t tag_ = 0;
  bool host_mode_ = false;
  unsigned long resyncs_ = 0;
};

std::string reason_name(unsigned reason);

}

#endif
