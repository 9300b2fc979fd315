#ifndef TOP_BENCH_H
#define TOP_BENCH_H

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "frames.h"
#include "mapmodel.h"
#include "phy_mdio_model.h"

class VerilatedContext;
class Vtop_harness;

// CLOCK SOURCE
// Edges are kept in picoseconds as doubles, so a ppm offset accumulates
// exactly and only the scheduled time is rounded.
struct ClockSource {
  double nominal_ps = 8000.0;
  double ppm = 0.0;
  double wander_ppm = 0.0;                     // sine amplitude on top of ppm
  double wander_period_ps = 50e6;
  double next_edge = 0.0;
  bool level = false;
  bool stopped = false;
  uint64_t edges = 0;

  double half_period(double now) const;
};

// RGMII PHY RECEIVE SIDE
struct PhySender {
  struct Item { std::vector<uint8_t> bytes; std::vector<bool> error; unsigned gap; };
  std::deque<Item> queue;
  Item current;
  size_t position = 0;                         // byte of current, preamble included
  bool active = false;
  unsigned gap_left = 0;
  uint8_t byte = 0;
  bool valid = false;
  bool error = false;
  bool last_reset_n = false;
  bool start_on_release = false;
  uint64_t frames_sent = 0;

  void next_byte();
  bool idle() const { return !active && queue.empty() && gap_left == 0; }
};

// FT232H PIN MODEL
struct UsbChip {
  std::deque<uint8_t> to_fpga;
  std::deque<uint8_t> from_fpga;
  unsigned stall_percent = 0;
  uint32_t random_state = 1;
  bool rxf_n = true;
  bool txe_n = true;
  bool oe_was_low = false;
  unsigned txe_high_edges = 0;     // TXE# stays high for two edges once it rises
  bool refused_pending = false;
  uint8_t refused_byte = 0;
  uint64_t refused_writes = 0;
  int resets_seen = 0;
  size_t buffer_limit = 16384;
  // pins sampled before the edge
  bool rd_n = true, wr_n = true, oe_n = true, fpga_drives = false;
  uint8_t bus = 0;
  unsigned errors = 0;
  std::vector<std::string> messages;

  bool stall();
};

struct HostResponse {
  uint8_t code = 0;
  uint8_t tag = 0;
  std::vector<uint8_t> payload;
  bool check_good = false;
};

class Board {
public:
  explicit Board(uint32_t seed);
  ~Board();

  // TIME
  uint64_t now_ps() const;
  void run_ns(double ns);
  bool run_until(const std::function<bool()>& done, double timeout_ns);

  // CLOCKS
  ClockSource osc, usb;
  ClockSource rx[4];

  // PINS AND MODELS
  PhySender phy[4];
  PhyMdioModel mdio[4];
  UsbChip chip;
  void power_up();
  void press_reset(double ns);
  bool chip_checks = false;

  // HOST LINK
  void send_command(uint8_t code, const std::vector<uint8_t>& payload);
  bool take_response(HostResponse& response, double timeout_ns);
  bool raw_response(HostResponse& response, double timeout_ns);
  uint32_t reg_read(uint16_t address);
  void reg_write(uint16_t address, uint32_t data);
  mapmodel::Result host_call(unsigned port, const mapmodel::Call& call);
  void host_call_send(unsigned port, const mapmodel::Call& call);
  mapmodel::Result host_call_take();
  std::vector<uint32_t> trace_read(uint32_t first_word, uint32_t words);
  uint8_t next_tag = 1;
  std::deque<uint8_t> pending_tags;
  unsigned link_faults = 0;
  std::vector<std::string> link_messages;

  // OBSERVATION
  Vtop_harness* top() { return top_.get(); }
  unsigned rule_faults() const;
  std::vector<std::string> rule_messages() const;
  unsigned sdram_errors() const;
  bool engine_ready() const;
  uint8_t domain_reset_n() const;

  // called after every evaluation, for pin watchers of single tests
  std::function<void()> after_eval;

private:
  void step_to(uint64_t limit_ps);
  void usb_before_edge();
  void usb_after_edge();
  void phy_after_edge(unsigned port, bool rising);
  void management_after_eval(uint64_t now);
  void parse_link();

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtop_harness> top_;
  std::deque<HostResponse> responses_;
  std::vector<uint8_t> link_buffer_;
};

// RESULT COLLECTION
struct TestLog {
  std::string name;
  std::vector<std::string> failures;
  void fail(const std::string& reason) { failures.push_back(reason); }
  bool ok() const { return failures.empty(); }
};

#endif
