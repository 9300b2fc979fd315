#include "bench.h"

#include <cmath>
#include <cstdio>
#include <limits>

#include "Vtop_harness.h"
#include "Vtop_harness__Dpi.h"
#include "verilated.h"

// RULE CHECKS FROM THE HARNESS
static std::vector<std::string> rule_log;

void rule_fault(const char* message) {
  if (rule_log.size() < 50)
    rule_log.push_back(message);
  else
    rule_log.back() = "more rule faults";
}

static uint8_t crc8_step(uint8_t crc, uint8_t data) {
  uint8_t c = crc ^ data;
  for (int i = 0; i < 8; i++)
    c = (c & 0x80) ? uint8_t((c << 1) ^ 0x07) : uint8_t(c << 1);
  return c;
}

// CLOCKS
double ClockSource::half_period(double now) const {
  double offset = ppm + wander_ppm * std::sin(2.0 * M_PI * now / wander_period_ps);
  return nominal_ps / (2.0 * (1.0 + offset * 1e-6));
}

// PHY
void PhySender::next_byte() {
  if (active) {
    position++;
    if (position >= 8 + current.bytes.size()) {
      active = false;
      gap_left = current.gap;
      frames_sent++;
    }
  }
  if (!active) {
    if (gap_left > 0) {
      gap_left--;
    } else if (!queue.empty()) {
      current = std::move(queue.front());
      queue.pop_front();
      active = true;
      position = 0;
    }
  }
  if (!active) {
    valid = false;
    error = false;
    byte = 0;
    return;
  }
  valid = true;
  if (position < 7) {
    byte = 0x55;
    error = false;
  } else if (position == 7) {
    byte = 0xD5;
    error = false;
  } else {
    byte = current.bytes[position - 8];
    error = current.error[position - 8];
  }
}

// USB
bool UsbChip::stall() {
  random_state = random_state * 1103515245u + 12345u;
  return stall_percent != 0 && ((random_state >> 16) & 0x7FFF) % 100 < stall_percent;
}

// BOARD
Board::Board(uint32_t seed) : context_(new VerilatedContext) {
  rule_log.clear();
  // Flops start at zero. The behavioural PLL holds the device reset low from
  // time zero, which gives the async resets no edge, so power_up() lets the
  // PLL lock and then presses the button to reset every domain by an edge.
  context_->randReset(0);
  top_.reset(new Vtop_harness(context_.get(), "harness"));

  std::mt19937 random(seed);
  auto phase = [&](double period) { return double(random() % 1000) / 1000.0 * period / 2.0 + 1000.0; };

  osc.nominal_ps = 40000.0;
  osc.ppm = -20.0;
  osc.next_edge = phase(osc.nominal_ps);
  usb.nominal_ps = 1e6 / 60.0;
  usb.ppm = 35.0;
  usb.wander_ppm = 20.0;
  usb.wander_period_ps = 37e6;
  usb.next_edge = phase(usb.nominal_ps);
  for (int p = 0; p < 4; p++) {
    rx[p].nominal_ps = 8000.0;
    rx[p].ppm = -50.0 + 30.0 * p;
    rx[p].wander_ppm = 25.0;
    rx[p].wander_period_ps = (23.0 + 7.0 * p) * 1e6;
    rx[p].next_edge = phase(rx[p].nominal_ps);
  }
  chip.random_state = seed | 1;
  for (unsigned p = 0; p < 4; p++) {
    mdio[p].name = "PHY " + std::to_string(p);
    mdio[p].address = 2 * p + 1;
  }

  top_->clk_osc = 0;
  top_->btn_reset_n = 1;
  top_->board_powered = 0;
  top_->phy_rxc = 0;
  top_->phy_rxd = 0;
  top_->phy_rx_ctl = 0;
  top_->usb_clkout = 0;
  top_->usb_reset_force = 0;
  top_->usb_chip_data = 0;
  top_->usb_rxf_n = 1;
  top_->usb_txe_n = 1;
  top_->phy_mdio_pull_low = 0;
  context_->time(0);
  top_->eval();
}

Board::~Board() {
  top_->final();
}

uint64_t Board::now_ps() const { return context_->time(); }

void Board::run_ns(double ns) { step_to(now_ps() + uint64_t(ns * 1000.0)); }

bool Board::run_until(const std::function<bool()>& done, double timeout_ns) {
  uint64_t limit = now_ps() + uint64_t(timeout_ns * 1000.0);
  while (now_ps() < limit) {
    if (done())
      return true;
    step_to(std::min(limit, now_ps() + 200000));
  }
  return done();
}

void Board::power_up() {
  run_ns(2000);
  top_->btn_reset_n = 0;
  run_ns(100);
  top_->board_powered = 1;
  run_ns(900);
  top_->btn_reset_n = 1;
  chip_checks = true;
}

void Board::press_reset(double ns) {
  top_->btn_reset_n = 0;
  run_ns(ns);
  top_->btn_reset_n = 1;
}

void Board::step_to(uint64_t limit_ps) {
  const double never = std::numeric_limits<double>::infinity();
  while (true) {
    double next = never;
    if (!osc.stopped) next = std::min(next, osc.next_edge);
    if (!usb.stopped) next = std::min(next, usb.next_edge);
    for (auto& c : rx)
      if (!c.stopped) next = std::min(next, c.next_edge);
    uint64_t t = next == never ? std::numeric_limits<uint64_t>::max() : uint64_t(std::llround(next));
    if (top_->eventsPending())
      t = std::min<uint64_t>(t, top_->nextTimeSlot());
    if (t > limit_ps)
      break;
    if (t < context_->time())
      t = context_->time();
    context_->time(t);

    // EDGES DUE
    auto due = [&](const ClockSource& c) { return !c.stopped && uint64_t(std::llround(c.next_edge)) <= t; };
    bool osc_due = due(osc);
    bool usb_due = due(usb);
    bool rx_due[4];
    for (int p = 0; p < 4; p++)
      rx_due[p] = due(rx[p]);

    if (usb_due && !usb.level)
      usb_before_edge();

    auto toggle = [&](ClockSource& c) {
      c.level = !c.level;
      c.edges++;
      c.next_edge += c.half_period(c.next_edge);
    };
    if (osc_due) {
      toggle(osc);
      top_->clk_osc = osc.level;
    }
    if (usb_due) {
      toggle(usb);
      top_->usb_clkout = usb.level;
    }
    uint8_t rxc = top_->phy_rxc;
    for (int p = 0; p < 4; p++)
      if (rx_due[p]) {
        toggle(rx[p]);
        rxc = uint8_t((rxc & ~(1u << p)) | (unsigned(rx[p].level) << p));
      }
    top_->phy_rxc = rxc;

    top_->eval();

    // INPUTS FOR THE NEXT EDGES
    if (usb_due && usb.level)
      usb_after_edge();
    for (int p = 0; p < 4; p++)
      if (rx_due[p])
        phy_after_edge(p, rx[p].level);
    management_after_eval(t);
    if (after_eval)
      after_eval();
  }
  if (context_->time() < limit_ps)
    context_->time(limit_ps);
}

// The PHY adds the clock delay, so each nibble is set up right after the
// edge before the one that samples it.
void Board::phy_after_edge(unsigned port, bool rising) {
  PhySender& s = phy[port];
  uint32_t rxd = top_->phy_rxd;
  uint8_t ctl = top_->phy_rx_ctl;
  unsigned nibble;
  bool line;
  if (rising) {
    nibble = s.byte >> 4;
    line = s.valid ^ s.error;
  } else {
    bool reset_n = (domain_reset_n() >> (4 + port)) & 1;
    bool released = reset_n && !s.last_reset_n;
    bool held = s.start_on_release && !s.active && !released;
    s.last_reset_n = reset_n;
    if (released)
      s.start_on_release = false;
    if (!held)
      s.next_byte();
    nibble = s.byte & 0xF;
    line = s.valid;
  }
  rxd = (rxd & ~(0xFu << (4 * port))) | (nibble << (4 * port));
  ctl = uint8_t((ctl & ~(1u << port)) | (unsigned(line) << port));
  top_->phy_rxd = rxd;
  top_->phy_rx_ctl = ctl;
}

// PHY REGISTER MODELS
// Frames that a model loops back go out on the port's receive pins with the
// usual 12-byte gap.
void Board::management_after_eval(uint64_t now) {
  uint8_t mdc = top_->phy_mdc;
  uint8_t level = top_->phy_mdio_level;
  uint8_t reset_n = top_->phy_reset_n;
  uint8_t txc = top_->phy_txc;
  uint16_t txd = top_->phy_txd;
  uint8_t tx_ctl = top_->phy_tx_ctl;
  uint8_t pull = 0;
  for (unsigned p = 0; p < 4; p++) {
    PhyMdioModel& m = mdio[p];
    m.step(now, (mdc >> p) & 1, (level >> p) & 1, (reset_n >> p) & 1);
    m.transmit(now, (txc >> p) & 1, (txd >> (4 * p)) & 0xF, (tx_ctl >> p) & 1);
    while (!m.looped.empty()) {
      phy[p].queue.push_back({m.looped.front().bytes, m.looped.front().error, 12});
      m.looped.pop_front();
    }
    pull |= uint8_t(m.pulls_low() << p);
  }
  top_->phy_mdio_pull_low = pull;
}

void Board::usb_before_edge() {
  chip.rd_n = top_->usb_rd_n;
  chip.wr_n = top_->usb_wr_n;
  chip.oe_n = top_->usb_oe_n;
  chip.fpga_drives = top_->usb_fpga_drives;
  chip.bus = top_->usb_bus;
}

void Board::usb_after_edge() {
  auto flag = [&](const char* message) {
    if (!chip_checks)
      return;
    chip.errors++;
    if (chip.messages.size() < 20)
      chip.messages.push_back(message);
  };

  // RECEIVE DIRECTION
  if (!chip.rd_n && chip.oe_n)
    flag("RD# low while OE# is high");
  if (!chip.rd_n && !chip.oe_was_low)
    flag("RD# low without OE# low in the cycle before");
  if (!chip.oe_n && chip.fpga_drives)
    flag("FPGA drives D while OE# is low");
  if (!chip.rd_n && !chip.rxf_n && !chip.to_fpga.empty())
    chip.to_fpga.pop_front();

  // TRANSMIT DIRECTION
  // A refused byte must be the next one taken, unless the FPGA's USB side
  // has been reset since, which drops it. Before power-up the flops hold
  // zero, so WR# is low then.
  if (!chip_checks || top_->usb_resets != chip.resets_seen) {
    chip.refused_pending = false;
    chip.resets_seen = top_->usb_resets;
  }
  if (!chip.wr_n && chip.txe_n) {
    chip.refused_writes++;
    if (!chip.refused_pending) {
      chip.refused_pending = true;
      chip.refused_byte = chip.bus;
    }
  }
  if (!chip.wr_n && !chip.txe_n) {
    if (!chip.fpga_drives)
      flag("WR# low without the FPGA driving D");
    if (!chip.oe_n)
      flag("WR# low while OE# is low");
    if (chip.refused_pending && chip.bus != chip.refused_byte)
      flag("byte taken before the refused byte");
    chip.refused_pending = false;
    chip.from_fpga.push_back(chip.bus);
  }

  chip.oe_was_low = !chip.oe_n;
  chip.txe_high_edges = chip.txe_n ? chip.txe_high_edges + 1 : 0;
  chip.rxf_n = chip.to_fpga.empty() || chip.stall();
  chip.txe_n = chip.from_fpga.size() >= chip.buffer_limit - 1 || chip.stall() ||
               (chip.txe_n && chip.txe_high_edges < 2);
  top_->usb_rxf_n = chip.rxf_n;
  top_->usb_txe_n = chip.txe_n;
  top_->usb_chip_data = chip.to_fpga.empty() ? 0 : chip.to_fpga.front();
}

// HOST LINK
void Board::send_command(uint8_t code, const std::vector<uint8_t>& payload) {
  uint8_t tag = next_tag++;
  if (next_tag == 0)
    next_tag = 1;
  pending_tags.push_back(tag);
  std::vector<uint8_t> header = {code, tag, uint8_t(payload.size()), uint8_t(payload.size() >> 8)};
  uint8_t crc = 0;
  chip.to_fpga.push_back(0xA5);
  for (uint8_t b : header) {
    chip.to_fpga.push_back(b);
    crc = crc8_step(crc, b);
  }
  for (uint8_t b : payload) {
    chip.to_fpga.push_back(b);
    crc = crc8_step(crc, b);
  }
  chip.to_fpga.push_back(crc);
}

void Board::parse_link() {
  while (!chip.from_fpga.empty()) {
    link_buffer_.push_back(chip.from_fpga.front());
    chip.from_fpga.pop_front();
  }
  while (true) {
    size_t start = 0;
    while (start < link_buffer_.size() && link_buffer_[start] != 0x5A)
      start++;
    if (start > 0) {
      link_faults++;
      link_messages.push_back("bytes outside a response frame");
      link_buffer_.erase(link_buffer_.begin(), link_buffer_.begin() + start);
    }
    if (link_buffer_.size() < 5)
      return;
    size_t length = link_buffer_[3] | (size_t(link_buffer_[4]) << 8);
    if (link_buffer_.size() < 6 + length)
      return;
    HostResponse r;
    r.code = link_buffer_[1];
    r.tag = link_buffer_[2];
    uint8_t crc = 0;
    for (size_t i = 1; i < 5 + length; i++)
      crc = crc8_step(crc, link_buffer_[i]);
    r.payload.assign(link_buffer_.begin() + 5, link_buffer_.begin() + 5 + length);
    r.check_good = crc == link_buffer_[5 + length];
    link_buffer_.erase(link_buffer_.begin(), link_buffer_.begin() + 6 + length);
    responses_.push_back(r);
  }
}

bool Board::raw_response(HostResponse& response, double timeout_ns) {
  if (!run_until([&] { parse_link(); return !responses_.empty(); }, timeout_ns))
    return false;
  response = responses_.front();
  responses_.pop_front();
  return true;
}

bool Board::take_response(HostResponse& response, double timeout_ns) {
  bool got = run_until([&] { parse_link(); return !responses_.empty(); }, timeout_ns);
  if (!got) {
    link_faults++;
    link_messages.push_back("no response");
    return false;
  }
  response = responses_.front();
  responses_.pop_front();
  uint8_t expected = pending_tags.empty() ? 0 : pending_tags.front();
  if (!pending_tags.empty())
    pending_tags.pop_front();
  if (!response.check_good || response.tag != expected) {
    link_faults++;
    char text[96];
    std::snprintf(text, sizeof(text), "response code %02x tag %u (expected %u) check %s", response.code, response.tag,
                  expected, response.check_good ? "good" : "bad");
    link_messages.push_back(text);
    return false;
  }
  if (response.code == 0xE0) {
    link_faults++;
    char text[64];
    std::snprintf(text, sizeof(text), "error response, command %02x reason %u", response.payload[0],
                  response.payload.size() > 1 ? response.payload[1] : 0);
    link_messages.push_back(text);
    return false;
  }
  return true;
}

static uint32_t le32(const std::vector<uint8_t>& b, size_t at) {
  return b[at] | (uint32_t(b[at + 1]) << 8) | (uint32_t(b[at + 2]) << 16) | (uint32_t(b[at + 3]) << 24);
}

uint32_t Board::reg_read(uint16_t address) {
  send_command(0x02, {uint8_t(address), uint8_t(address >> 8)});
  HostResponse r;
  if (!take_response(r, 200000.0) || r.code != 0x82 || r.payload.size() != 4) {
    link_messages.push_back("register read failed");
    return 0xFFFFFFFFu;
  }
  return le32(r.payload, 0);
}

void Board::reg_write(uint16_t address, uint32_t data) {
  send_command(0x01, {uint8_t(address), uint8_t(address >> 8), uint8_t(data), uint8_t(data >> 8),
                      uint8_t(data >> 16), uint8_t(data >> 24)});
  HostResponse r;
  if (!take_response(r, 200000.0) || r.code != 0x81)
    link_messages.push_back("register write failed");
}

void Board::host_call_send(unsigned port, const mapmodel::Call& call) {
  std::vector<uint8_t> p;
  p.push_back(uint8_t(port));
  p.push_back(uint8_t((call.op & 0xF) | (call.map << 4)));
  for (int i = 0; i < 16; i++)
    p.push_back(call.key.bytes[i]);
  for (int i = 0; i < 8; i++)
    p.push_back(uint8_t(call.operand >> (8 * i)));
  for (int i = 0; i < 8; i++)
    p.push_back(uint8_t(call.compare >> (8 * i)));
  send_command(0x03, p);
}

mapmodel::Result Board::host_call_take() {
  HostResponse r;
  mapmodel::Result result{0xFF, 0};
  if (!take_response(r, 200000.0) || r.code != 0x83 || r.payload.size() != 9) {
    link_messages.push_back("host call failed");
    return result;
  }
  result.status = r.payload[0];
  result.value = 0;
  for (int i = 0; i < 8; i++)
    result.value |= uint64_t(r.payload[1 + i]) << (8 * i);
  return result;
}

mapmodel::Result Board::host_call(unsigned port, const mapmodel::Call& call) {
  host_call_send(port, call);
  return host_call_take();
}

std::vector<uint32_t> Board::trace_read(uint32_t first_word, uint32_t words) {
  std::vector<uint32_t> out;
  while (words > 0) {
    uint32_t chunk = std::min<uint32_t>(words, 4096);
    reg_write(0x3014, first_word);
    reg_write(0x3018, chunk);
    send_command(0x04, {uint8_t(chunk), uint8_t(chunk >> 8)});
    HostResponse r;
    if (!take_response(r, 2e6) || r.code != 0x84 || r.payload.size() != 4 * chunk + 2) {
      link_messages.push_back("trace read failed");
      return out;
    }
    unsigned valid = r.payload[4 * chunk] | (r.payload[4 * chunk + 1] << 8);
    if (valid != chunk) {
      link_faults++;
      link_messages.push_back("trace read returned padding");
    }
    for (uint32_t i = 0; i < chunk; i++)
      out.push_back(le32(r.payload, 4 * i));
    first_word += chunk;
    words -= chunk;
  }
  return out;
}

// OBSERVATION
unsigned Board::rule_faults() const { return unsigned(rule_log.size()); }
std::vector<std::string> Board::rule_messages() const { return rule_log; }
unsigned Board::sdram_errors() const { return unsigned(top_->sdram_errors); }
bool Board::engine_ready() const { return top_->engine_ready; }
uint8_t Board::domain_reset_n() const { return top_->domain_rst_n; }
