#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "phy_mdio_model.h"

namespace {

// MASTER ON THE PINS
// A clause 22 master at 1.5625 MHz in 4 ns steps, which is how often the
// top-level testbench evaluates. The line resolves as in Verilator: a
// driven one wins, then a driven zero, then the pull-up.
struct Master {
  PhyMdioModel phy;
  uint64_t now = 0;
  uint64_t step_ps = 4000;
  uint64_t half_ps = 320000;
  int drive = -1;                              // -1 released, else the level
  bool mdc = false;
  bool reset_n = true;
  uint16_t read_data = 0;

  bool line() const {
    if (drive == 1)
      return true;
    if (drive == 0 || phy.pulls_low())
      return false;
    return true;
  }

  void run(uint64_t ps) {
    for (uint64_t end = now + ps; now < end; now += step_ps)
      phy.step(now, mdc, line(), reset_n);
  }

  // One frame of bits (-1 for released). Bit k is set setup_late_ps after
  // the falling edge before its rising edge, or with hold_ps hold_ps after
  // the rising edge before it. Read data is sampled just before each rising
  // edge. With cut_after the frame stops after that many bits.
  void frame(const std::vector<int>& bits, uint64_t setup_late_ps = 0, uint64_t hold_ps = 0, size_t cut_after = 0,
             uint64_t high_ps = 0) {
    uint64_t high = high_ps ? high_ps : half_ps;
    read_data = 0;
    for (size_t k = 0; k < bits.size(); k++) {
      if (cut_after && k == cut_after) {
        drive = -1;
        return;
      }
      if (hold_ps == 0 || k == 0) {
        run(setup_late_ps);
        drive = bits[k];
        run(half_ps - setup_late_ps - step_ps);
      } else {
        run(half_ps - step_ps);
      }
      if (k >= 48)
        read_data = uint16_t((read_data << 1) | (line() ? 1 : 0));
      run(step_ps);
      mdc = true;
      if (hold_ps && k + 1 < bits.size()) {
        run(hold_ps);
        drive = bits[k + 1];
        run(high - hold_ps);
      } else {
        run(high);
      }
      mdc = false;
    }
    run(half_ps);
    drive = -1;
    run(4 * half_ps);
  }
};

std::vector<int> bits_of(unsigned value, unsigned count) {
  std::vector<int> out;
  for (unsigned i = count; i-- > 0;)
    out.push_back((value >> i) & 1);
  return out;
}

std::vector<int> management_frame(bool write, unsigned phy, unsigned reg, uint16_t data, unsigned preamble = 32,
                                  unsigned start = 1, unsigned op = 0) {
  std::vector<int> f(preamble, 1);
  for (int b : bits_of(start, 2)) f.push_back(b);
  for (int b : bits_of(op ? op : (write ? 1 : 2), 2)) f.push_back(b);
  for (int b : bits_of(phy, 5)) f.push_back(b);
  for (int b : bits_of(reg, 5)) f.push_back(b);
  if (write) {
    f.push_back(1);
    f.push_back(0);
    for (int b : bits_of(data, 16)) f.push_back(b);
  } else {
    for (int i = 0; i < 18; i++) f.push_back(-1);
  }
  return f;
}

struct Case {
  const char* name;
  bool faulty;
  std::function<void(Master&)> run;
};

}

int main() {
  const unsigned address = 5;
  std::vector<Case> cases = {
      {"write and read back", false, [](Master& m) {
         m.frame(management_frame(true, address, 4, 0xA5C3));
         m.frame(management_frame(false, address, 4, 0));
         if (m.read_data != 0xA5C3 || m.phy.reg[4] != 0xA5C3)
           m.phy.fail(m.now, "read back " + std::to_string(m.read_data));
       }},
      {"read of another address", false, [](Master& m) {
         m.frame(management_frame(false, address + 1, 2, 0));
         if (m.read_data != 0xFFFF)
           m.phy.fail(m.now, "absent PHY read " + std::to_string(m.read_data));
       }},
      {"loopback bit", false, [](Master& m) {
         m.frame(management_frame(true, address, 0, 0x5140));
         if (!m.phy.loopback())
           m.phy.fail(m.now, "loopback not set");
       }},
      {"PHY reset between frames", false, [](Master& m) {
         m.frame(management_frame(true, address, 4, 0x1234));
         m.reset_n = false;
         m.run(2000000);
         m.reset_n = true;
         m.frame(management_frame(false, address, 4, 0));
         if (m.read_data != 0x01E1)
           m.phy.fail(m.now, "register 4 after reset " + std::to_string(m.read_data));
       }},
      {"preamble of 31 ones", true, [](Master& m) { m.frame(management_frame(true, address, 4, 1, 31)); }},
      {"preamble of 33 ones", true, [](Master& m) { m.frame(management_frame(true, address, 4, 1, 33)); }},
      {"start bits 00", true, [](Master& m) { m.frame(management_frame(true, address, 4, 1, 32, 0)); }},
      {"opcode 11", true, [](Master& m) { m.frame(management_frame(true, address, 4, 1, 32, 1, 3)); }},
      {"write turnaround 11", true, [](Master& m) {
         std::vector<int> f = management_frame(true, address, 4, 0x1140);
         f[47] = 1;
         m.frame(f);
       }},
      {"master drives the read turnaround", true, [](Master& m) {
         std::vector<int> f = management_frame(false, address, 2, 0);
         f[47] = 1;
         m.frame(f);
       }},
      {"master drives read data high", true, [](Master& m) {
         std::vector<int> f = management_frame(false, address, 4, 0);
         f[50] = 1;
         m.frame(f);
       }},
      {"master drives read data low", true, [](Master& m) {
         std::vector<int> f = management_frame(false, address, 1, 0);
         f[49] = 0;
         m.frame(f);
       }},
      {"write cut after four data bits, then a new frame", true, [](Master& m) {
         m.frame(management_frame(true, address, 0, 0x1140), 0, 0, 52);
         m.run(1500000);
         m.frame(management_frame(false, address, 0, 0));
       }},
      {"write cut after four data bits, new preamble at once", true, [](Master& m) {
         m.frame(management_frame(true, address, 0, 0x1140), 0, 0, 52);
         m.frame(management_frame(false, address, 0, 0));
       }},
      {"read cut in its data", true, [](Master& m) { m.frame(management_frame(false, address, 2, 0), 0, 0, 55); }},
      {"MDIO set up 8 ns before the rising edge", true, [](Master& m) {
         m.frame(management_frame(true, address, 4, 0x5555), m.half_ps - 8000);
       }},
      {"MDIO changed 4 ns after the rising edge", true, [](Master& m) {
         m.frame(management_frame(true, address, 4, 0x5555), 0, 4000);
       }},
      {"MDC high for 100 ns", true, [](Master& m) { m.frame(management_frame(true, address, 4, 1), 0, 0, 0, 100000); }},
      {"MDC period 320 ns", true, [](Master& m) {
         m.half_ps = 160000;
         m.frame(management_frame(true, address, 4, 1));
       }},
      {"frame while the PHY is held in reset", true, [](Master& m) {
         m.reset_n = false;
         m.frame(management_frame(false, address, 2, 0));
       }},
  };

  unsigned failed = 0;
  for (const Case& c : cases) {
    Master m;
    m.phy.name = "PHY";
    m.phy.address = address;
    m.run(10000);
    c.run(m);
    m.run(5000000);
    bool ok = c.faulty ? m.phy.errors > 0 : m.phy.errors == 0;
    std::string detail = m.phy.messages.empty() ? std::string("no error") : m.phy.messages[0];
    std::printf("%s mdio-model %s: %s\n", ok ? "PASS" : "FAIL", c.name, detail.c_str());
    failed += !ok;
  }
  std::printf("%zu cases, %u failed\n", cases.size(), failed);
  return failed ? 1 : 0;
}
