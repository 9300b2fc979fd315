#ifndef PHY_MDIO_MODEL_H
#define PHY_MDIO_MODEL_H

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

// One management frame as the PHY sampled it.
struct MdioFrame {
  bool write = false;
  unsigned phy = 0;
  unsigned reg = 0;
  uint16_t data = 0;                           // written, or answered by this PHY
  bool answered = false;
  uint64_t start_ps = 0;                       // first MDC rising edge
  uint64_t end_ps = 0;                         // last MDC rising edge
};

// A transmit frame of the MAC, from the byte after the SFD to the FCS.
struct LoopedFrame {
  std::vector<uint8_t> bytes;
  std::vector<bool> error;
};

// Clause 22 PHY register file and management slave on the MDC and MDIO pins
// of one port, with the loopback of register 0 bit 14. The caller passes the
// pin levels after every evaluation and applies pulls_low() to the MDIO pad.
// The model drives only zeros and releases for a one, so a master that
// drives a level against it shows up as a wrong level on the line.
class PhyMdioModel {
public:
  PhyMdioModel();

  // SETTINGS
  std::string name = "PHY";
  unsigned address = 0;
  double answer_delay_ns = 290.0;              // MDIO change after the MDC rising edge
  double setup_ns = 10.0;
  double hold_ns = 10.0;
  uint16_t reset_value[32] = {};

  // REGISTERS
  uint16_t reg[32] = {};
  void reset_registers();
  bool loopback() const { return (reg[0] & 0x4000) != 0; }

  // PINS
  void step(uint64_t now_ps, bool mdc, bool line, bool reset_n);
  bool pulls_low() const { return pull_low_; }
  void transmit(uint64_t now_ps, bool txc, unsigned txd, bool tx_ctl);
  std::deque<LoopedFrame> looped;

  // OBSERVATION
  std::vector<MdioFrame> frames;
  uint64_t mdc_rises = 0;
  uint64_t looped_frames = 0;
  bool in_frame() const { return state_ != State::Idle; }
  unsigned frame_bits() const { return bits_; }
  unsigned errors = 0;
  std::vector<std::string> messages;
  void fail(uint64_t now_ps, const std::string& text);

private:
  enum class State { Idle, Preamble, Start, Body, Skip };

  void rising(uint64_t now_ps, bool bit);
  void drive_after(uint64_t now_ps, bool low);

  State state_ = State::Idle;
  unsigned bits_ = 0;                          // MDC rising edges in this frame
  unsigned ones_ = 0;
  unsigned body_ = 0;                          // bits after the start bits
  uint32_t shift_ = 0;
  MdioFrame frame_;
  uint16_t answer_ = 0;
  bool answering_ = false;

  bool last_mdc_ = false;
  bool last_line_ = true;
  bool in_reset_ = false;
  bool seen_rise_ = false;
  uint64_t last_rise_ps_ = 0;
  uint64_t last_fall_ps_ = 0;
  uint64_t line_change_ps_ = 0;
  uint64_t reference_period_ps_ = 0;
  bool master_bit_ = true;                     // the bit sampled at the last rise was the master's

  bool pull_low_ = false;
  bool pending_ = false;
  bool pending_low_ = false;
  uint64_t pending_ps_ = 0;
  bool expect_low_ = false;                    // level the model holds for the next sample
  bool model_owns_ = false;

  // transmit decoder
  bool txc_ = false;
  bool tx_seen_rise_ = false;
  uint8_t tx_low_ = 0;
  bool tx_enable_ = false;
  bool tx_in_frame_ = false;
  bool tx_looping_ = false;
  LoopedFrame tx_frame_;
};

#endif
