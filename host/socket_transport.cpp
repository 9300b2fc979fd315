#include <cerrno>
#include <chrono>
#include <cstring>
#include <deque>
#include <vector>

#include <poll.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include "transport.h"

namespace bench {

namespace {

class SocketTransport : public Transport {
public:
  explicit SocketTransport(const std::string& path) : path_(path)
  {
    sockaddr_un address{};
    address.sun_family = AF_UNIX;
    if (path.size() >= sizeof(address.sun_path))
      throw TransportError("socket path too long: " + path);
    std::strcpy(address.sun_path, path.c_str());
    fd_ = socket(AF_UNIX, SOCK_STREAM, 0);
    if (fd_ < 0)
      throw TransportError(std::string("socket: ") + std::strerror(errno));
    if (connect(fd_, reinterpret_cast<sockaddr*>(&address), sizeof(address)) != 0) {
      std::string reason = std::strerror(errno);
      close(fd_);
      throw TransportError("cannot connect to " + path + ": " + reason);
    }
  }

  ~SocketTransport() override { close(fd_); }

  // Incoming bytes are taken while writing, so that a server blocked on its
  // own writes can never hold up ours.
  void write(const uint8_t* data, size_t length) override
  {
    while (length > 0) {
      pollfd entry{fd_, POLLIN | POLLOUT, 0};
      if (poll(&entry, 1, -1) < 0) {
        if (errno == EINTR)
          continue;
        throw TransportError(std::string("poll: ") + std::strerror(errno));
      }
      if (entry.revents & POLLIN)
        take_input();
      if (entry.revents & (POLLERR | POLLHUP))
        throw TransportError("simulation server closed the link");
      if (entry.revents & POLLOUT) {
        ssize_t sent = send(fd_, data, length, MSG_NOSIGNAL);
        if (sent < 0) {
          if (errno == EINTR || errno == EAGAIN)
            continue;
          throw TransportError(std::string("send: ") + std::strerror(errno));
        }
        data += sent;
        length -= size_t(sent);
      }
    }
  }

  size_t read(uint8_t* data, size_t capacity, int timeout_ms) override
  {
    if (pending_.empty()) {
      pollfd entry{fd_, POLLIN, 0};
      int ready;
      do
        ready = poll(&entry, 1, timeout_ms);
      while (ready < 0 && errno == EINTR);
      if (ready < 0)
        throw TransportError(std::string("poll: ") + std::strerror(errno));
      if (ready == 0)
        return 0;
      take_input();
    }
    size_t count = std::min(capacity, pending_.size());
    std::copy(pending_.begin(), pending_.begin() + long(count), data);
    pending_.erase(pending_.begin(), pending_.begin() + long(count));
    return count;
  }

  std::string name() const override { return "simulation server at " + path_; }

private:
  void take_input()
  {
    uint8_t buffer[65536];
    ssize_t received = recv(fd_, buffer, sizeof(buffer), MSG_DONTWAIT);
    if (received == 0)
      throw TransportError("simulation server closed the link");
    if (received < 0) {
      if (errno == EAGAIN || errno == EINTR)
        return;
      throw TransportError(std::string("recv: ") + std::strerror(errno));
    }
    pending_.insert(pending_.end(), buffer, buffer + received);
  }

  std::string path_;
  int fd_ = -1;
  std::deque<uint8_t> pending_;
};

}

std::unique_ptr<Transport> open_socket_transport(const std::string& path)
{
  return std::make_unique<SocketTransport>(path);
}

}
