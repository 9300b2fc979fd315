#include "phy_mdio_model.h"

#include <cstdio>

namespace {

// IEEE 802.3 clause 22 limits on MDC
constexpr uint64_t MDC_PERIOD_MIN_PS = 400000;
constexpr uint64_t MDC_HALF_MIN_PS = 160000;

std::string ns(uint64_t ps) {
  char text[24];
  std::snprintf(text, sizeof(text), "%.1f ns", ps / 1000.0);
  return text;
}

// Before the first two edges of a frame give its period, a frame counts as
// cut after this long without an MDC rising edge.
constexpr uint64_t FIRST_GAP_PS = 4000000;

}

PhyMdioModel::PhyMdioModel() {
  // control: autonegotiation on, full duplex, 1000 Mb/s
  reset_value[0] = 0x1140;
  // status: link up, autonegotiation done, extended status
  reset_value[1] = 0x796D;
  reset_value[2] = 0x0A5E;
  reset_value[3] = 0x0C31;
  reset_value[4] = 0x01E1;
  reset_value[9] = 0x0300;
  reset_value[15] = 0x3000;
  reset_registers();
}

void PhyMdioModel::reset_registers() {
  for (unsigned r = 0; r < 32; r++)
    reg[r] = reset_value[r];
}

void PhyMdioModel::fail(uint64_t now_ps, const std::string& text) {
  errors++;
  char at[48];
  std::snprintf(at, sizeof(at), " at %.3f us", now_ps / 1e6);
  if (messages.size() < 20)
    messages.push_back(name + ": " + text + at);
}

void PhyMdioModel::drive_after(uint64_t now_ps, bool low) {
  pending_ = true;
  pending_low_ = low;
  pending_ps_ = now_ps + uint64_t(answer_delay_ns * 1000.0);
}

// STEP
void PhyMdioModel::step(uint64_t now_ps, bool mdc, bool line, bool reset_n) {
  // PHY RESET
  if (!reset_n) {
    if (!in_reset_) {
      in_reset_ = true;
      reset_registers();
      state_ = State::Idle;
      answering_ = false;
      model_owns_ = false;
      pull_low_ = false;
      pending_ = false;
      tx_in_frame_ = false;
      looped.clear();
    }
    if (mdc && !last_mdc_)
      fail(now_ps, "MDC rising edge while the PHY is held in reset");
    last_mdc_ = mdc;
    if (line != last_line_)
      line_change_ps_ = now_ps;
    last_line_ = line;
    return;
  }
  in_reset_ = false;

  // DRIVE DUE
  if (pending_ && now_ps >= pending_ps_) {
    pending_ = false;
    pull_low_ = pending_low_;
    if (!pull_low_ && state_ == State::Idle)
      model_owns_ = false;
  }

  bool rise = mdc && !last_mdc_;
  bool fall = !mdc && last_mdc_;
  bool changed = line != last_line_;

  // CUT FRAME
  if (state_ != State::Idle && !rise) {
    uint64_t limit = reference_period_ps_ ? 2 * reference_period_ps_ : FIRST_GAP_PS;
    if (now_ps - last_rise_ps_ > limit) {
      if (state_ != State::Skip)
        fail(now_ps, "short frame: MDC stopped after " + std::to_string(bits_) + " of 64 bits");
      state_ = State::Idle;
      answering_ = false;
      model_owns_ = false;
      pending_ = false;
      pull_low_ = false;
    }
  }

  // MASTER TIMING
  if (changed && !rise && !model_owns_ && master_bit_ && seen_rise_ && now_ps - last_rise_ps_ < uint64_t(hold_ns * 1000.0))
    fail(now_ps, "MDIO hold " + ns(now_ps - last_rise_ps_) + " after the MDC rising edge");
  if (rise && !model_owns_) {
    uint64_t setup = changed ? 0 : now_ps - line_change_ps_;
    if (setup < uint64_t(setup_ns * 1000.0))
      fail(now_ps, "MDIO setup " + ns(setup) + " before the MDC rising edge");
  }
  if (rise && state_ != State::Idle) {
    if (now_ps - last_rise_ps_ < MDC_PERIOD_MIN_PS)
      fail(now_ps, "MDC period " + ns(now_ps - last_rise_ps_));
    if (now_ps - last_fall_ps_ < MDC_HALF_MIN_PS)
      fail(now_ps, "MDC low for " + ns(now_ps - last_fall_ps_));
  }
  if (fall && state_ != State::Idle && now_ps - last_rise_ps_ < MDC_HALF_MIN_PS)
    fail(now_ps, "MDC high for " + ns(now_ps - last_rise_ps_));

  // The level sampled at the edge is the one from before this evaluation.
  if (rise)
    rising(now_ps, last_line_);

  if (rise) {
    last_rise_ps_ = now_ps;
    seen_rise_ = true;
  }
  if (fall)
    last_fall_ps_ = now_ps;
  if (changed)
    line_change_ps_ = now_ps;
  last_mdc_ = mdc;
  last_line_ = line;
}

// FRAME BITS
void PhyMdioModel::rising(uint64_t now_ps, bool bit) {
  mdc_rises++;
  master_bit_ = !model_owns_;
  if (state_ == State::Idle) {
    state_ = State::Preamble;
    bits_ = 0;
    ones_ = 0;
    frame_ = MdioFrame();
    frame_.start_ps = now_ps;
    reference_period_ps_ = 0;
    answering_ = false;
  } else if (bits_ == 1) {
    reference_period_ps_ = now_ps - last_rise_ps_;
  }
  bits_++;

  switch (state_) {
  case State::Idle:
  case State::Skip:
    break;

  case State::Preamble:
    if (bit) {
      if (++ones_ > 32) {
        fail(now_ps, "preamble longer than 32 ones");
        state_ = State::Skip;
      }
    } else if (ones_ < 32) {
      fail(now_ps, "short frame: preamble of " + std::to_string(ones_) + " ones before a zero");
      state_ = State::Skip;
    } else {
      state_ = State::Start;
    }
    break;

  case State::Start:
    if (!bit) {
      fail(now_ps, "start bits 00");
      state_ = State::Skip;
    } else {
      state_ = State::Body;
      body_ = 0;
      shift_ = 0;
    }
    break;

  case State::Body: {
    shift_ = (shift_ << 1) | (bit ? 1u : 0u);
    body_++;
    bool read = !frame_.write;
    if (body_ == 2) {
      unsigned op = shift_ & 3;
      if (op != 1 && op != 2) {
        fail(now_ps, "opcode " + std::to_string(op >> 1) + std::to_string(op & 1));
        state_ = State::Skip;
      }
      frame_.write = op == 1;
    } else if (body_ == 7) {
      frame_.phy = shift_ & 31;
    } else if (body_ == 12) {
      frame_.reg = shift_ & 31;
      if (read && frame_.phy == address) {
        answering_ = true;
        answer_ = reg[frame_.reg];
        frame_.answered = true;
        frame_.data = answer_;
      }
    } else if (body_ == 13) {
      // first turnaround bit: released in a read, one in a write
      if (!bit)
        fail(now_ps, read ? "master drives the first turnaround bit of a read low"
                          : "first turnaround bit of a write is 0");
      if (answering_) {
        drive_after(now_ps, true);
        model_owns_ = true;
        expect_low_ = true;
      }
    } else if (body_ == 14) {
      if (!read && bit)
        fail(now_ps, "second turnaround bit of a write is 1");
      if (read && answering_) {
        if (bit)
          fail(now_ps, "MDIO high while the PHY drives the turnaround 0: the master drives in a read");
        expect_low_ = !((answer_ >> 15) & 1);
        drive_after(now_ps, expect_low_);
      } else if (read && !bit) {
        fail(now_ps, "MDIO low in the turnaround of a read that no PHY answers");
      }
    } else if (body_ > 14) {
      unsigned j = body_ - 15;                 // data bit 15 - j
      if (read && answering_) {
        if (bit == expect_low_)
          fail(now_ps, "read data bit " + std::to_string(15 - j) + " is " + (bit ? "1" : "0") +
                           " against the PHY's " + (expect_low_ ? "0" : "1") + ": the master drives in a read");
        if (j < 15) {
          expect_low_ = !((answer_ >> (14 - j)) & 1);
          drive_after(now_ps, expect_low_);
        } else {
          drive_after(now_ps, false);
        }
      }
      if (body_ == 30) {
        frame_.end_ps = now_ps;
        if (!read) {
          frame_.data = uint16_t(shift_ & 0xFFFF);
          if (frame_.phy == address) {
            if (frame_.reg == 0 && (frame_.data & 0x8000))
              reset_registers();
            else if (frame_.reg < 1 || frame_.reg > 3)
              reg[frame_.reg] = frame_.data;
          }
        }
        frames.push_back(frame_);
        state_ = State::Idle;
        answering_ = false;
      }
    }
    break;
  }
  }
}

// TRANSMIT PINS
// A byte is complete at the falling edge of TXC: low nibble and TX_EN while
// TXC is high, high nibble and TX_EN xor TX_ER while it is low.
void PhyMdioModel::transmit(uint64_t now_ps, bool txc, unsigned txd, bool tx_ctl) {
  (void)now_ps;
  if (txc == txc_)
    return;
  txc_ = txc;
  if (!loopback() && !tx_in_frame_) {
    tx_seen_rise_ = false;
    return;
  }
  if (txc) {
    tx_seen_rise_ = true;
    tx_low_ = uint8_t(txd & 0xF);
    tx_enable_ = tx_ctl;
    return;
  }
  if (!tx_seen_rise_)
    return;
  uint8_t byte = uint8_t(tx_low_ | ((txd & 0xF) << 4));
  bool error = tx_ctl != tx_enable_;
  if (tx_enable_) {
    if (!tx_in_frame_) {
      tx_in_frame_ = true;
      tx_looping_ = loopback() && byte == 0x55;
      tx_frame_ = LoopedFrame();
    }
    tx_frame_.bytes.push_back(byte);
    tx_frame_.error.push_back(error);
    return;
  }
  if (!tx_in_frame_)
    return;
  tx_in_frame_ = false;
  if (!tx_looping_)
    return;
  size_t sfd = 0;
  while (sfd < tx_frame_.bytes.size() && sfd < 8 && tx_frame_.bytes[sfd] == 0x55)
    sfd++;
  if (sfd < tx_frame_.bytes.size() && tx_frame_.bytes[sfd] == 0xD5)
    sfd++;
  tx_frame_.bytes.erase(tx_frame_.bytes.begin(), tx_frame_.bytes.begin() + sfd);
  tx_frame_.error.erase(tx_frame_.error.begin(), tx_frame_.error.begin() + sfd);
  looped.push_back(tx_frame_);
  looped_frames++;
}
