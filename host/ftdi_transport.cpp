#include <chrono>
#include <thread>

#include <ftdi.h>

#include "transport.h"

namespace bench {

namespace {

class FtdiTransport : public Transport {
public:
  explicit FtdiTransport(const FtdiOptions& options)
  {
    context_ = ftdi_new();
    if (!context_)
      throw TransportError("ftdi_new failed");
    ftdi_set_interface(context_, INTERFACE_A);
    const char* description = options.description.empty() ? nullptr : options.description.c_str();
    const char* serial = options.serial.empty() ? nullptr : options.serial.c_str();
    if (ftdi_usb_open_desc(context_, options.vendor, options.product, description, serial) < 0)
      fail("cannot open the FT232H");

    // 245 synchronous FIFO mode
    if (ftdi_set_bitmode(context_, 0xFF, BITMODE_RESET) < 0)
      fail("bit mode reset");
    std::this_thread::sleep_for(std::chrono::milliseconds(10));
    if (ftdi_set_bitmode(context_, 0xFF, BITMODE_SYNCFF) < 0)
      fail("245 synchronous FIFO mode");
    ftdi_set_latency_timer(context_, 2);
    ftdi_read_data_set_chunksize(context_, 65536);
    ftdi_write_data_set_chunksize(context_, 65536);
    ftdi_setflowctrl(context_, SIO_RTS_CTS_HS);
    ftdi_tcioflush(context_);
  }

  ~FtdiTransport() override
  {
    ftdi_set_bitmode(context_, 0xFF, BITMODE_RESET);
    ftdi_usb_close(context_);
    ftdi_free(context_);
  }

  void write(const uint8_t* data, size_t length) override
  {
    while (length > 0) {
      int sent = ftdi_write_data(context_, data, int(length));
      if (sent < 0)
        fail("write");
      data += sent;
      length -= size_t(sent);
    }
  }

  size_t read(uint8_t* data, size_t capacity, int timeout_ms) override
  {
    auto end = std::chrono::steady_clock::now() + std::chrono::milliseconds(timeout_ms);
    for (;;) {
      int received = ftdi_read_data(context_, data, int(capacity));
      if (received < 0)
        fail("read");
      if (received > 0 || std::chrono::steady_clock::now() >= end)
        return size_t(received);
      std::this_thread::sleep_for(std::chrono::microseconds(200));
    }
  }

  std::string name() const override { return "FT232H"; }

private:
  [[noreturn]] void fail(const char* what)
  {
    throw TransportError(std::string(what) + ": " + ftdi_get_error_string(context_));
  }

  ftdi_context* context_ = nullptr;
};

}

std::unique_ptr<Transport> open_ftdi_transport(const FtdiOptions& options)
{
  return std::make_unique<FtdiTransport>(options);
}

}
