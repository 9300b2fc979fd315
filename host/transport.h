#ifndef BENCH_TRANSPORT_H
#define BENCH_TRANSPORT_H

#include <cstddef>
#include <cstdint>
#include <memory>
#include <stdexcept>
#include <string>

namespace bench {

class TransportError : public std::runtime_error {
public:
  using std::runtime_error::runtime_error;
};

// Raw bytes to and from the FT232H pins of the image
class Transport {
public:
  virtual ~Transport() = default;
  virtual void write(const uint8_t* data, size_t length) = 0;

  // Waits at most timeout_ms for the first byte, then returns what has arrived (0 on time-out)
  virtual size_t read(uint8_t* data, size_t capacity, int timeout_ms) = 0;
  virtual std::string name() const = 0;
};

std::unique_ptr<Transport> open_socket_transport(const std::string& path);

struct FtdiOptions {
  int vendor = 0x0403;
  int product = 0x6014;
  std::string serial;
  std::string description;
};

std::unique_ptr<Transport> open_ftdi_transport(const FtdiOptions& options);

}

#endif
