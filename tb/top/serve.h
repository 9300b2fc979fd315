// Simulation server for the bench host program. Included by tests.cpp after
// its test headers, so it can use the Board and the transmit pin decoder.

#include <fcntl.h>
#include <poll.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include <cerrno>
#include <csignal>
#include <fstream>
#include <sstream>

namespace serve {

// PCAP FILES
// Frames run from the destination address to the FCS, which is kept, so a
// frame with a bad FCS survives the file.
struct PcapFrame {
  uint64_t time_ns = 0;
  std::vector<uint8_t> bytes;
};

bool read_pcap(const std::string& path, std::vector<PcapFrame>& frames, std::string& error) {
  std::ifstream in(path, std::ios::binary);
  if (!in) {
    error = "cannot open " + path;
    return false;
  }
  uint8_t header[24];
  if (!in.read(reinterpret_cast<char*>(header), 24)) {
    error = path + ": no pcap header";
    return false;
  }
  uint32_t magic = header[0] | header[1] << 8 | header[2] << 16 | uint32_t(header[3]) << 24;
  bool nanoseconds = magic == 0xA1B23C4D;
  if (magic != 0xA1B2C3D4 && !nanoseconds) {
    error = path + ": not a little-endian pcap file";
    return false;
  }
  uint8_t record[16];
  while (in.read(reinterpret_cast<char*>(record), 16)) {
    auto word = [&](int at) { return uint32_t(record[at] | record[at + 1] << 8 | record[at + 2] << 16 | uint32_t(record[at + 3]) << 24); };
    PcapFrame frame;
    frame.time_ns = uint64_t(word(0)) * 1000000000ull + uint64_t(word(4)) * (nanoseconds ? 1 : 1000);
    frame.bytes.resize(word(8));
    if (!in.read(reinterpret_cast<char*>(frame.bytes.data()), frame.bytes.size())) {
      error = path + ": frame " + std::to_string(frames.size()) + " is cut short";
      return false;
    }
    frames.push_back(std::move(frame));
  }
  if (in.gcount() != 0) {
    error = path + ": record header cut short";
    return false;
  }
  return true;
}

class PcapWriter {
public:
  bool open(const std::string& path) {
    file_ = std::fopen(path.c_str(), "wb");
    if (!file_)
      return false;
    const uint8_t header[24] = {0x4D, 0x3C, 0xB2, 0xA1, 2, 0, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                0xFF, 0xFF, 0, 0, 1, 0, 0, 0};
    std::fwrite(header, 1, 24, file_);
    std::fflush(file_);
    return true;
  }
  void write(uint64_t time_ns, const std::vector<uint8_t>& bytes) {
    if (!file_)
      return;
    uint32_t words[4] = {uint32_t(time_ns / 1000000000ull), uint32_t(time_ns % 1000000000ull),
                         uint32_t(bytes.size()), uint32_t(bytes.size())};
    std::fwrite(words, 4, 4, file_);
    std::fwrite(bytes.data(), 1, bytes.size(), file_);
    std::fflush(file_);
    frames++;
  }
  ~PcapWriter() {
    if (file_)
      std::fclose(file_);
  }
  uint64_t frames = 0;

private:
  std::FILE* file_ = nullptr;
};

// CLOCK LOSS
// The receive clock stops in the chosen byte of the chosen frame. The frames
// the wire carries while it is stopped never reach the image.
struct ClockLoss {
  bool armed = false;
  bool stopped = false;
  uint64_t frame = 0;
  unsigned byte = 0;
  double duration_ns = 0;
  uint64_t stop_ps = 0;
};

class Server {
public:
  Server(Board& board) : board_(board) {}
  int run(int argc, char** argv);

private:
  bool listen_on(const std::string& path, int& fd);
  void accept_clients();
  void pump_link();
  void control_line(const std::string& line);
  void reply(const std::string& text);
  void simulate(double ns);
  void after_eval();
  void restart_clock(unsigned port);
  bool traffic_busy() const;

  Board& board_;
  int link_listen_ = -1, link_ = -1;
  int control_listen_ = -1, control_ = -1;
  std::string control_buffer_;
  std::string waiting_;                         // control command that replies later
  double wait_until_ns_ = 0;
  bool quit_ = false;

  std::vector<PcapFrame> inputs_[4];
  size_t next_input_[4] = {};
  uint64_t wire_lost_[4] = {};
  PcapWriter outputs_[4];
  TxLine lines_[4];
  size_t decoded_[4] = {};
  ClockLoss loss_[4];

  uint64_t usb_pulse_after_ = 0;
  bool usb_pulse_armed_ = false;
  double usb_pulse_end_ns_ = -1;
  uint64_t bytes_to_host_ = 0;
  uint64_t bytes_from_host_ = 0;
};

bool Server::listen_on(const std::string& path, int& fd) {
  fd = socket(AF_UNIX, SOCK_STREAM, 0);
  sockaddr_un address{};
  address.sun_family = AF_UNIX;
  if (fd < 0 || path.size() >= sizeof(address.sun_path))
    return false;
  std::strcpy(address.sun_path, path.c_str());
  unlink(path.c_str());
  if (bind(fd, reinterpret_cast<sockaddr*>(&address), sizeof(address)) != 0 || listen(fd, 1) != 0)
    return false;
  fcntl(fd, F_SETFL, O_NONBLOCK);
  return true;
}

void Server::accept_clients() {
  if (link_ < 0) {
    link_ = accept(link_listen_, nullptr, nullptr);
    if (link_ >= 0)
      fcntl(link_, F_SETFL, O_NONBLOCK);
  }
  if (control_listen_ >= 0 && control_ < 0) {
    control_ = accept(control_listen_, nullptr, nullptr);
    if (control_ >= 0)
      fcntl(control_, F_SETFL, O_NONBLOCK);
  }
}

// BYTE LINK
// Bytes from the program go to the FT232H model while its receive buffer has
// room, and bytes the image sends go back as they leave the pins. A program
// that disconnects loses what was on its way to it.
void Server::pump_link() {
  uint8_t buffer[65536];
  if (link_ >= 0 && board_.chip.to_fpga.size() < 65536) {
    ssize_t got = read(link_, buffer, sizeof(buffer) - board_.chip.to_fpga.size());
    if (got > 0) {
      board_.chip.to_fpga.insert(board_.chip.to_fpga.end(), buffer, buffer + got);
      bytes_from_host_ += uint64_t(got);
    } else if (got == 0 || (errno != EAGAIN && errno != EWOULDBLOCK)) {
      close(link_);
      link_ = -1;
    }
  }
  size_t count = 0;
  while (!board_.chip.from_fpga.empty() && count < sizeof(buffer)) {
    buffer[count++] = board_.chip.from_fpga.front();
    board_.chip.from_fpga.pop_front();
  }
  bytes_to_host_ += count;
  size_t sent = 0;
  while (link_ >= 0 && sent < count) {
    ssize_t put = write(link_, buffer + sent, count - sent);
    if (put > 0) {
      sent += size_t(put);
    } else if (put < 0 && (errno == EAGAIN || errno == EWOULDBLOCK)) {
      pollfd wait{link_, POLLOUT, 0};
      poll(&wait, 1, 100);
    } else {
      close(link_);
      link_ = -1;
    }
  }
}

void Server::reply(const std::string& text) {
  if (control_ < 0)
    return;
  std::string line = text + "\n";
  size_t sent = 0;
  while (sent < line.size()) {
    ssize_t put = write(control_, line.data() + sent, line.size() - sent);
    if (put > 0)
      sent += size_t(put);
    else if (put < 0 && (errno == EAGAIN || errno == EWOULDBLOCK))
      usleep(1000);
    else
      break;
  }
}

bool Server::traffic_busy() const {
  for (unsigned p = 0; p < 4; p++)
    if (!board_.phy[p].idle() || loss_[p].stopped || next_input_[p] < inputs_[p].size())
      return true;
  return false;
}

// CONTROL COMMANDS
void Server::control_line(const std::string& line) {
  std::istringstream words(line);
  std::string command;
  words >> command;
  if (command == "play") {
    unsigned gap = 12;
    words >> gap;
    for (unsigned p = 0; p < 4; p++)
      for (; next_input_[p] < inputs_[p].size(); next_input_[p]++) {
        const auto& bytes = inputs_[p][next_input_[p]].bytes;
        board_.phy[p].queue.push_back({bytes, std::vector<bool>(bytes.size(), false), std::max(gap, 1u)});
      }
    reply("ok");
  } else if (command == "wait-sent") {
    waiting_ = "wait-sent";
  } else if (command == "run") {
    double us = 0;
    words >> us;
    wait_until_ns_ = board_.now_ps() / 1000.0 + us * 1000.0;
    waiting_ = "run";
  } else if (command == "clock-loss") {
    unsigned port = 4;
    double us = 0;
    ClockLoss loss;
    words >> port >> loss.frame >> loss.byte >> us;
    if (port > 3 || us <= 0 || words.fail()) {
      reply("error clock-loss PORT FRAME BYTE MICROSECONDS");
      return;
    }
    loss.armed = true;
    loss.duration_ns = us * 1000.0;
    loss_[port] = loss;
    reply("ok");
  } else if (command == "usb-pulse") {
    words >> usb_pulse_after_;
    usb_pulse_after_ += bytes_to_host_;
    usb_pulse_armed_ = true;
    reply("ok");
  } else if (command == "time") {
    reply("time " + std::to_string(board_.now_ps() / 1000) + " ns");
  } else if (command == "stats") {
    std::ostringstream text;
    for (unsigned p = 0; p < 4; p++)
      text << "port " << p << " sent " << board_.phy[p].frames_sent << " lost " << wire_lost_[p]
           << " transmitted " << outputs_[p].frames << " looped " << board_.mdio[p].looped_frames << "; ";
    text << "mdio errors " << board_.mdio[0].errors + board_.mdio[1].errors + board_.mdio[2].errors + board_.mdio[3].errors
         << "; sdram errors " << board_.sdram_errors() << "; sdram overwritten reads "
         << board_.top()->sdram_unknown_reads << "; rule faults " << board_.rule_faults();
    reply(text.str());
  } else if (command == "quit") {
    quit_ = true;
    reply("ok");
  } else if (!command.empty()) {
    reply("error unknown command " + command);
  }
}

void Server::restart_clock(unsigned port) {
  ClockSource& clock = board_.rx[port];
  PhySender& sender = board_.phy[port];
  clock.stopped = false;
  clock.next_edge = double(board_.now_ps()) + clock.nominal_ps / 2.0;

  // The rest of the cut frame and every frame that the wire carried during
  // the loss are gone. Each takes its preamble, bytes and gap at 8 ns a byte.
  if (sender.active) {
    sender.active = false;
    sender.frames_sent++;
    wire_lost_[port]++;
  }
  double budget_ns = loss_[port].duration_ns;
  while (!sender.queue.empty()) {
    const auto& item = sender.queue.front();
    double frame_ns = 8.0 * double(8 + item.bytes.size() + item.gap);
    if (frame_ns > budget_ns)
      break;
    budget_ns -= frame_ns;
    sender.queue.pop_front();
    sender.frames_sent++;
    wire_lost_[port]++;
  }
  sender.gap_left = 12;
  loss_[port].stopped = false;
}

void Server::after_eval() {
  Vtop_harness* top = board_.top();
  uint64_t now = board_.now_ps();
  for (unsigned p = 0; p < 4; p++) {
    lines_[p].sample((top->phy_txc >> p) & 1, (top->phy_txd >> (4 * p)) & 0xF, (top->phy_tx_ctl >> p) & 1, now);
    while (decoded_[p] < lines_[p].frames.size()) {
      const TxFrame& frame = lines_[p].frames[decoded_[p]++];
      size_t start = 0;
      while (start < frame.bytes.size() && frame.bytes[start] == 0x55)
        start++;
      if (start < frame.bytes.size() && frame.bytes[start] == 0xD5)
        start++;
      outputs_[p].write(now / 1000, std::vector<uint8_t>(frame.bytes.begin() + long(start), frame.bytes.end()));
    }
    // keep the decoder's frame list short
    if (decoded_[p] > 256) {
      lines_[p].frames.erase(lines_[p].frames.begin(), lines_[p].frames.begin() + long(decoded_[p]));
      decoded_[p] = 0;
    }

    if (p == 0 && usb_pulse_armed_ && bytes_to_host_ + board_.chip.from_fpga.size() >= usb_pulse_after_) {
      usb_pulse_armed_ = false;
      usb_pulse_end_ns_ = double(now) / 1000.0 + 2000.0;
      top->usb_reset_force = 1;
    }

    ClockLoss& loss = loss_[p];
    const PhySender& sender = board_.phy[p];
    if (loss.armed && sender.active && sender.frames_sent == loss.frame && sender.position >= loss.byte) {
      loss.armed = false;
      loss.stopped = true;
      loss.stop_ps = now;
      board_.rx[p].stopped = true;
    }
  }
}

void Server::simulate(double ns) {
  double end = board_.now_ps() / 1000.0 + ns;
  while (board_.now_ps() / 1000.0 < end) {
    double step = std::min(1000.0, end - board_.now_ps() / 1000.0);
    board_.run_ns(step);
    double now_ns = board_.now_ps() / 1000.0;
    for (unsigned p = 0; p < 4; p++)
      if (loss_[p].stopped && now_ns >= loss_[p].stop_ps / 1000.0 + loss_[p].duration_ns)
        restart_clock(p);
    if (usb_pulse_end_ns_ >= 0 && now_ns >= usb_pulse_end_ns_) {
      usb_pulse_end_ns_ = -1;
      board_.top()->usb_reset_force = 0;
    }
    pump_link();
  }
}

int Server::run(int argc, char** argv) {
  std::string link_path, control_path;
  for (int a = 2; a < argc; a++) {
    std::string option = argv[a];
    std::string value = a + 1 < argc ? argv[a + 1] : "";
    auto port_file = [&](std::string& file) {
      unsigned port = unsigned(value[0] - '0');
      file = value.size() > 2 && value[1] == '=' ? value.substr(2) : "";
      return port < 4 && !file.empty() ? int(port) : -1;
    };
    std::string file, error;
    if (option == "--socket") {
      link_path = value;
    } else if (option == "--control") {
      control_path = value;
    } else if (option == "--pcap-in") {
      int port = port_file(file);
      if (port < 0 || !read_pcap(file, inputs_[port], error)) {
        std::fprintf(stderr, "serve: --pcap-in %s: %s\n", value.c_str(), port < 0 ? "expected P=FILE" : error.c_str());
        return 2;
      }
    } else if (option == "--pcap-out") {
      int port = port_file(file);
      if (port < 0 || !outputs_[port].open(file)) {
        std::fprintf(stderr, "serve: --pcap-out %s: cannot write\n", value.c_str());
        return 2;
      }
    } else if (option == "--usb-stall") {
      board_.chip.stall_percent = unsigned(std::atoi(value.c_str()));
    } else {
      std::fprintf(stderr, "serve: unknown option %s\n", option.c_str());
      return 2;
    }
    a++;
  }
  if (link_path.empty() || !listen_on(link_path, link_listen_)) {
    std::fprintf(stderr, "serve: cannot listen on the link socket '%s'\n", link_path.c_str());
    return 2;
  }
  if (!control_path.empty() && !listen_on(control_path, control_listen_)) {
    std::fprintf(stderr, "serve: cannot listen on the control socket '%s'\n", control_path.c_str());
    return 2;
  }
  std::signal(SIGPIPE, SIG_IGN);

  board_.after_eval = [this] { after_eval(); };
  board_.power_up();
  std::printf("serve: image out of reset at %.1f us, listening on %s\n", board_.now_ps() / 1e6, link_path.c_str());
  std::fflush(stdout);

  // MAIN LOOP
  // Simulated time moves only while there is something to do, so a bench
  // that waits between commands does not burn through the trace store.
  while (!quit_) {
    accept_clients();
    if (control_ >= 0 && waiting_.empty()) {
      char buffer[4096];
      ssize_t got = read(control_, buffer, sizeof(buffer));
      if (got > 0) {
        control_buffer_.append(buffer, size_t(got));
      } else if (got == 0 || (errno != EAGAIN && errno != EWOULDBLOCK)) {
        close(control_);
        control_ = -1;
      }
      size_t end;
      while (waiting_.empty() && (end = control_buffer_.find('\n')) != std::string::npos) {
        std::string line = control_buffer_.substr(0, end);
        control_buffer_.erase(0, end + 1);
        control_line(line);
      }
    }
    if (waiting_ == "wait-sent" && !traffic_busy()) {
      waiting_.clear();
      std::ostringstream text;
      text << "sent";
      for (unsigned p = 0; p < 4; p++)
        text << " " << board_.phy[p].frames_sent - wire_lost_[p] << "/" << wire_lost_[p];
      reply(text.str());
    }
    if (waiting_ == "run" && board_.now_ps() / 1000.0 >= wait_until_ns_) {
      waiting_.clear();
      reply("ok");
    }
    bool busy = link_ >= 0 || !waiting_.empty() || traffic_busy() || !board_.chip.to_fpga.empty() ||
                usb_pulse_end_ns_ >= 0;
    if (busy)
      simulate(2000.0);
    else
      usleep(2000);
  }
  unlink(link_path.c_str());
  if (!control_path.empty())
    unlink(control_path.c_str());
  for (unsigned p = 0; p < 4; p++)
    std::printf("serve: port %u sent %llu frames, %llu lost on the wire, %llu transmitted\n", p,
                (unsigned long long)(board_.phy[p].frames_sent - wire_lost_[p]), (unsigned long long)wire_lost_[p],
                (unsigned long long)outputs_[p].frames);
  // The SDRAM model keeps fewer words than the device, so a readout of a word
  // that a later one has overwritten is reported and fails the run. Words
  // never written, such as the tail of a last burst, are not counted.
  int overwritten = board_.top()->sdram_overwritten_reads;
  std::printf("serve: %llu bytes from the program, %llu to it, %u rule faults, %u SDRAM model errors, "
              "%d reads of overwritten SDRAM words\n",
              (unsigned long long)bytes_from_host_, (unsigned long long)bytes_to_host_, board_.rule_faults(),
              board_.sdram_errors(), overwritten);
  return board_.rule_faults() || board_.sdram_errors() || overwritten ? 1 : 0;
}

}  // namespace serve

int serve_main(int argc, char** argv) {
  Board board(1);
  serve::Server server(board);
  return server.run(argc, argv);
}
