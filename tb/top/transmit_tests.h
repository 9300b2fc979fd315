// Transmit test frames decoded at the RGMII pins. Included by tests.cpp after
// its Bench class.

// TRANSMIT PIN DECODER
// A byte is complete at the falling edge of TXC: the low nibble and TX_EN
// are shown while TXC is high, the high nibble and TX_EN xor TX_ER while it
// is low. The byte time is the count of rising edges.
struct TxFrame {
  std::vector<uint8_t> bytes;                  // preamble, SFD, data and FCS
  uint64_t start = 0;                          // byte time of the first preamble byte
  uint64_t gap_before = 0;                     // idle byte times since the frame before
  bool line_error = false;
};

struct TxLine {
  bool clock = false;
  bool seen_rising = false;
  uint8_t low = 0;
  bool enable = false;
  uint64_t byte_times = 0;
  uint64_t idle = 0;
  bool in_frame = false;
  TxFrame current;
  std::vector<TxFrame> frames;
  uint64_t first_rising_ps = 0;
  uint64_t last_rising_ps = 0;

  void sample(bool clock_now, unsigned nibble, bool control, uint64_t now_ps) {
    if (clock_now == clock)
      return;
    clock = clock_now;
    if (clock_now) {
      if (!seen_rising)
        first_rising_ps = now_ps;
      seen_rising = true;
      last_rising_ps = now_ps;
      byte_times++;
      low = uint8_t(nibble);
      enable = control;
      return;
    }
    if (!seen_rising)
      return;
    uint8_t byte = uint8_t(low | (nibble << 4));
    bool error = control != enable;
    if (enable) {
      if (!in_frame) {
        in_frame = true;
        current = TxFrame();
        current.start = byte_times;
        current.gap_before = idle;
      }
      current.bytes.push_back(byte);
      current.line_error |= error;
    } else {
      if (in_frame) {
        frames.push_back(current);
        in_frame = false;
        idle = 0;
      }
      idle++;
    }
  }
};

struct TxSettings {
  unsigned length = 60;
  unsigned gap = 12;
  uint32_t count = 0;
  bool field = false;
  unsigned offset = 0;
  uint16_t start = 0;
  bool ident = true;                           // TX_IDENT as after reset, enabled from 0
  uint16_t ident_start = 0;
  std::vector<uint8_t> template_bytes = std::vector<uint8_t>(128, 0);
};

// The frame that the pins must carry as frame number index of its launch.
// The identification goes into bytes 18 and 19 first, so that the field
// wins where the two overlap.
std::vector<uint8_t> expected_tx_frame(const TxSettings& s, uint32_t index) {
  std::vector<uint8_t> data(s.length, 0);
  for (unsigned i = 0; i < s.length && i < 128; i++)
    data[i] = s.template_bytes[i];
  uint16_t value = uint16_t(s.start + index);
  uint16_t ident = uint16_t(s.ident_start + index);
  if (s.ident) {
    if (18 < s.length)
      data[18] = uint8_t(ident >> 8);
    if (19 < s.length)
      data[19] = uint8_t(ident);
  }
  if (s.field) {
    if (s.offset < s.length)
      data[s.offset] = uint8_t(value >> 8);
    if (s.offset + 1 < s.length)
      data[s.offset + 1] = uint8_t(value);
  }
  std::vector<uint8_t> frame(7, 0x55);
  frame.push_back(0xD5);
  frame.insert(frame.end(), data.begin(), data.end());
  uint32_t fcs = crc32(data.data(), data.size());
  for (int i = 0; i < 4; i++)
    frame.push_back(uint8_t(fcs >> (8 * i)));
  return frame;
}

std::string tx_difference(const std::vector<uint8_t>& got, const std::vector<uint8_t>& want) {
  size_t i = 0;
  while (i < got.size() && i < want.size() && got[i] == want[i])
    i++;
  return std::to_string(got.size()) + " bytes, expected " + std::to_string(want.size()) + ", first difference at byte " +
         std::to_string(i) + (i < got.size() ? " (" + hex64(got[i]) : std::string(" (none")) + " against " +
         (i < want.size() ? hex64(want[i]) + ")" : std::string("none)"));
}

// TRANSMIT BENCH
struct TxBench {
  Bench& b;
  TxLine line[4];
  TxSettings settings[4];
  size_t first_frame[4] = {};                  // decoded frames before the current launch

  explicit TxBench(Bench& bench) : b(bench) {}

  void watch(std::function<void()> extra = nullptr) {
    b.board.after_eval = [this, extra] {
      Vtop_harness* top = b.board.top();
      uint64_t now = b.board.now_ps();
      for (unsigned p = 0; p < 4; p++)
        line[p].sample((top->phy_txc >> p) & 1, (top->phy_txd >> (4 * p)) & 0xF, (top->phy_tx_ctl >> p) & 1, now);
      if (extra)
        extra();
    };
  }

  void random_template(TxSettings& s) {
    for (auto& byte : s.template_bytes)
      byte = uint8_t(b.below(256));
  }

  // Template and settings, written while the transmitter is stopped.
  void load(unsigned port, const TxSettings& s, bool write_ident = true) {
    b.expect((b.board.reg_read(packet(port, 0x10)) & 2) == 0, "port " + std::to_string(port) + " transmitter busy before loading");
    for (unsigned w = 0; w < 32; w++) {
      uint32_t word = 0;
      for (unsigned k = 0; k < 4; k++)
        word |= uint32_t(s.template_bytes[4 * w + k]) << (8 * k);
      b.board.reg_write(packet(port, 0x80 + 4 * w), word);
    }
    b.board.reg_write(packet(port, 0x54), s.length);
    b.board.reg_write(packet(port, 0x58), s.gap);
    b.board.reg_write(packet(port, 0x5C), s.count);
    b.board.reg_write(packet(port, 0x60), s.offset | (s.field ? 0x100u : 0u) | (uint32_t(s.start) << 16));
    if (write_ident)
      b.board.reg_write(packet(port, 0x64), (s.ident ? 0x10000u : 0u) | s.ident_start);
    settings[port] = s;
  }

  void launch(unsigned port) {
    first_frame[port] = line[port].frames.size() + (line[port].in_frame ? 1 : 0);
    b.board.reg_write(packet(port, 0x50), 1);
  }

  bool all_stopped(double timeout_ns) {
    return b.board.run_until([&] {
      for (unsigned p = 0; p < 4; p++)
        if (line[p].in_frame)
          return false;
      for (unsigned p = 0; p < 4; p++)
        if (b.board.reg_read(packet(p, 0x10)) & 2)
          return false;
      return true;
    }, timeout_ns);
  }

  // Checks the frames of the current launch: every byte, the FCS, the gap
  // and the number of frames. Returns the number checked.
  size_t check(unsigned port, const std::string& label, size_t expected_frames) {
    const TxSettings& s = settings[port];
    const auto& frames = line[port].frames;
    std::string where = label + " port " + std::to_string(port);
    size_t count = frames.size() - first_frame[port];
    b.expect(count == expected_frames, where + ": " + std::to_string(count) + " frames, expected " +
                                           std::to_string(expected_frames));
    unsigned gap = s.gap < 12 ? 12 : s.gap;
    unsigned faults = 0;
    for (size_t i = 0; i < count && faults < 3; i++) {
      const TxFrame& f = frames[first_frame[port] + i];
      std::vector<uint8_t> want = expected_tx_frame(s, uint32_t(i));
      std::string frame = where + " frame " + std::to_string(i);
      if (f.bytes != want) {
        b.log.fail(frame + ": " + tx_difference(f.bytes, want));
        faults++;
      }
      if (f.line_error) {
        b.log.fail(frame + ": TX_ER asserted");
        faults++;
      }
      if (i > 0 && f.gap_before != gap) {
        b.log.fail(frame + ": gap of " + std::to_string(f.gap_before) + " byte times, expected " + std::to_string(gap));
        faults++;
      }
    }
    return count;
  }

  // Byte clock against 125 MHz, from the rising edges seen.
  void check_clock(unsigned port) {
    const TxLine& l = line[port];
    if (l.byte_times < 1000) {
      b.log.fail("port " + std::to_string(port) + ": only " + std::to_string(l.byte_times) + " transmit clock edges");
      return;
    }
    double mhz = double(l.byte_times - 1) / (double(l.last_rising_ps - l.first_rising_ps) * 1e-6);
    b.expect(std::fabs(mhz / 125.0 - 1.0) < 200e-6, "port " + std::to_string(port) + " transmit clock at " +
                                                         std::to_string(mhz) + " MHz");
  }
};

// Minimum test frames at line rate on all four ports at once, then longer
// frames with the field at the template's end, a wider gap and a stopped
// continuous run.
void test_transmit(Bench& b, unsigned length) {
  if (!b.setup(false))
    return;
  TxBench tx(b);
  tx.watch();

  for (unsigned p = 0; p < 4; p++) {
    TxSettings s;
    tx.random_template(s);
    s.count = length;
    s.field = true;
    s.offset = 34 + 2 * p;
    s.start = uint16_t(0xFFFF - length / 2 + 1000 * p);
    tx.load(p, s);
  }
  for (unsigned p = 0; p < 4; p++)
    tx.launch(p);
  if (!tx.all_stopped(length * 0.672 * 1000 + 50000)) {
    b.log.fail("transmitters still busy after their minimum-frame runs");
    return;
  }
  // The four lines share clk_tx, so their byte times line up.
  uint64_t last_start = 0, first_end = ~0ull;
  for (unsigned p = 0; p < 4; p++) {
    tx.check(p, "minimum frames", length);
    tx.check_clock(p);
    const auto& frames = tx.line[p].frames;
    if (frames.size() < 2)
      continue;
    double span_us = double(frames.back().start - frames.front().start) * 0.008;
    double rate = double(frames.size() - 1) / span_us;
    b.expect(std::fabs(rate / 1.488095 - 1.0) < 300e-6, "port " + std::to_string(p) + " sends " +
                                                             std::to_string(rate) + " Mframe/s");
    std::printf("TX port %u: %zu minimum frames at %.4f Mframe/s\n", p, frames.size(), rate);
    last_start = std::max<uint64_t>(last_start, frames.front().start);
    first_end = std::min<uint64_t>(first_end, frames.back().start);
  }
  b.expect(last_start < first_end, "the four ports did not transmit at the same time");

  // Longer frames and odd settings. Port 0 puts the field's low byte at 128,
  // past the template. Port 2 runs without a count and is stopped.
  const unsigned lengths[4] = {200, 128, 64, 61};
  const unsigned gaps[4] = {20, 12, 5, 13};
  const uint32_t counts[4] = {6, 5, 0, 7};
  const unsigned offsets[4] = {127, 0, 10, 59};
  for (unsigned p = 0; p < 4; p++) {
    TxSettings s;
    tx.random_template(s);
    s.length = lengths[p];
    s.gap = gaps[p];
    s.count = counts[p];
    s.field = p != 2;
    s.offset = offsets[p];
    s.start = uint16_t(0x1234 * (p + 1));
    tx.load(p, s);
  }
  for (unsigned p = 0; p < 4; p++)
    tx.launch(p);
  if (!b.board.run_until([&] { return tx.line[2].frames.size() - tx.first_frame[2] >= 5; }, 100000)) {
    b.log.fail("port 2 continuous run does not send");
    return;
  }
  b.board.reg_write(packet(2, 0x50), 0);
  size_t at_stop = tx.line[2].frames.size() - tx.first_frame[2] + (tx.line[2].in_frame ? 1 : 0);
  if (!tx.all_stopped(100000)) {
    b.log.fail("transmitters still busy after the mixed runs");
    return;
  }
  // The stop reaches the transmit side through the launch handshake, so one
  // more frame may start before it arrives.
  size_t sent2 = tx.line[2].frames.size() - tx.first_frame[2];
  b.expect(sent2 >= at_stop && sent2 <= at_stop + 1, "port 2 sent " + std::to_string(sent2) + " frames, " +
                                                         std::to_string(at_stop) + " started at the stop");
  for (unsigned p = 0; p < 4; p++)
    tx.check(p, "mixed settings", p == 2 ? sent2 : counts[p]);
  b.board.run_ns(5000);
  for (unsigned p = 0; p < 4; p++)
    b.expect(!tx.line[p].in_frame && tx.line[p].frames.size() - tx.first_frame[p] == (p == 2 ? sent2 : counts[p]),
             "port " + std::to_string(p) + " sends after its run ended");
  b.board.after_eval = nullptr;
}

// The transmit domain alone is pulsed while all four ports send. The frame
// on each line is cut and nothing follows without a launch. A launch is then
// written while the domain is held in reset, so the request waits for the
// first cycle after the release, and its run must come out whole.
void test_transmit_reset(Bench& b, unsigned length) {
  if (!b.setup(false))
    return;
  TxBench tx(b);
  bool reset_seen = false;
  bool released_seen = false;
  uint64_t reset_byte[4] = {}, release_byte[4] = {};
  size_t cut_frame[4] = {};
  bool cut_open[4] = {};
  size_t cut_bytes[4] = {};
  bool last_reset_n = true;
  tx.watch([&] {
    bool reset_n = (b.board.domain_reset_n() >> 3) & 1;
    if (!reset_n && last_reset_n && !reset_seen) {
      reset_seen = true;
      for (unsigned p = 0; p < 4; p++) {
        reset_byte[p] = tx.line[p].byte_times;
        cut_open[p] = tx.line[p].in_frame;
        cut_frame[p] = tx.line[p].frames.size();
        cut_bytes[p] = tx.line[p].in_frame ? tx.line[p].current.bytes.size() : 0;
      }
    }
    if (reset_n && !last_reset_n && reset_seen && !released_seen) {
      released_seen = true;
      for (unsigned p = 0; p < 4; p++)
        release_byte[p] = tx.line[p].byte_times;
    }
    last_reset_n = reset_n;
  });

  for (unsigned p = 0; p < 4; p++) {
    TxSettings s;
    tx.random_template(s);
    s.field = true;
    s.offset = 20 + p;
    s.start = uint16_t(100 * p);
    tx.load(p, s);
  }
  for (unsigned p = 0; p < 4; p++)
    tx.launch(p);

  // Pulse until the reset lands inside a frame on at least one port.
  unsigned attempts = 0;
  bool inside = false;
  while (!inside && attempts < 4) {
    attempts++;
    b.board.run_ns(3000 + 1000 * b.below(10) + b.below(8));
    reset_seen = released_seen = false;
    b.board.reg_write(SHELL_RESET_PULSE, RESET_TX);
    if (!b.board.run_until([&] { return released_seen; }, 10000)) {
      b.log.fail("transmit reset pulse not seen");
      return;
    }
    b.board.run_ns(5000);
    for (unsigned p = 0; p < 4; p++)
      inside |= cut_open[p] && cut_bytes[p] > 8;
    if (!inside) {
      for (unsigned p = 0; p < 4; p++)
        tx.launch(p);
    }
  }
  b.expect(inside, "no transmit reset landed inside a frame");

  for (unsigned p = 0; p < 4; p++) {
    std::string where = "port " + std::to_string(p);
    const TxSettings& s = tx.settings[p];
    const auto& frames = tx.line[p].frames;

    // frames before the cut are whole
    for (size_t i = tx.first_frame[p]; i < cut_frame[p] && i < frames.size(); i++)
      if (frames[i].bytes != expected_tx_frame(s, uint32_t(i - tx.first_frame[p]))) {
        b.log.fail(where + " frame " + std::to_string(i - tx.first_frame[p]) + " before the reset: " +
                   tx_difference(frames[i].bytes, expected_tx_frame(s, uint32_t(i - tx.first_frame[p]))));
        break;
      }

    // The cut frame is a prefix of its frame and TX_EN falls within one byte
    // time, because the output register takes the reset value at the next edge.
    size_t after = frames.size() - cut_frame[p];
    if (cut_open[p]) {
      if (after != 1) {
        b.log.fail(where + ": " + std::to_string(after) + " frames from the one cut by the reset");
        continue;
      }
      const TxFrame& cut = frames[cut_frame[p]];
      std::vector<uint8_t> want = expected_tx_frame(s, uint32_t(cut_frame[p] - tx.first_frame[p]));
      b.expect(cut.bytes.size() < want.size() && std::equal(cut.bytes.begin(), cut.bytes.end(), want.begin()),
               where + " frame cut by the reset: " + tx_difference(cut.bytes, want));
      b.expect(cut.bytes.size() <= cut_bytes[p] + 1, where + ": " + std::to_string(cut.bytes.size() - cut_bytes[p]) +
                                                         " bytes sent after the reset");
    } else if (after == 1 && frames[cut_frame[p]].bytes.size() <= 1) {
      // TX_EN rose at the edge at which the reset was asserted, before the
      // line monitor could see the frame open, and fell at the next edge.
      std::vector<uint8_t> want = expected_tx_frame(s, uint32_t(cut_frame[p] - tx.first_frame[p]));
      const TxFrame& cut = frames[cut_frame[p]];
      b.expect(std::equal(cut.bytes.begin(), cut.bytes.end(), want.begin()),
               where + " frame cut in its first byte: " + tx_difference(cut.bytes, want));
    } else {
      b.expect(after == 0, where + ": a frame started during or after the reset");
    }
    b.expect(!tx.line[p].in_frame, where + ": sending after the reset without a launch");
    b.expect((b.board.reg_read(packet(p, 0x10)) & 2) == 0, where + ": transmitter still busy after its reset");
  }
  std::printf("TX reset after %u attempts, frames cut on ports:", attempts);
  for (unsigned p = 0; p < 4; p++)
    if (cut_open[p])
      std::printf(" %u (%zu bytes)", p, cut_bytes[p]);
  std::printf("\n");

  // Launch written while the domain is held, with a limited count.
  b.board.reg_write(SHELL_RESET_HOLD, RESET_TX);
  if (!b.board.run_until([&] { return !((b.board.domain_reset_n() >> 3) & 1); }, 10000)) {
    b.log.fail("transmit reset hold not seen");
    return;
  }
  reset_seen = true;
  released_seen = false;
  for (unsigned p = 0; p < 4; p++) {
    TxSettings s = tx.settings[p];
    s.count = length;
    s.start = uint16_t(0x8000 + p);
    tx.load(p, s);
    tx.launch(p);
  }
  b.board.run_ns(5000);
  for (unsigned p = 0; p < 4; p++)
    b.expect(tx.line[p].frames.size() == tx.first_frame[p] && !tx.line[p].in_frame,
             "port " + std::to_string(p) + " sends while the transmit domain is held in reset");
  b.board.reg_write(SHELL_RESET_HOLD, 0);
  if (!b.board.run_until([&] { return released_seen; }, 10000)) {
    b.log.fail("transmit reset release not seen");
    return;
  }
  if (!tx.all_stopped(length * 0.672 * 1000 + 50000)) {
    b.log.fail("transmitters still busy after the run launched in reset");
    return;
  }
  for (unsigned p = 0; p < 4; p++) {
    tx.check(p, "launch in reset", length);
    const auto& frames = tx.line[p].frames;
    if (frames.size() > tx.first_frame[p]) {
      uint64_t wait = frames[tx.first_frame[p]].start - release_byte[p];
      b.expect(wait <= 8, "port " + std::to_string(p) + ": first frame " + std::to_string(wait) +
                              " byte times after the release");
      if (p == 0)
        std::printf("TX first frame %llu byte times after the release\n", (unsigned long long)wait);
    }
  }
  b.board.after_eval = nullptr;
}

// STOP LAUNCH IN A FRAME
// A continuous run of 127-byte frames with the field at byte 120 and the
// identification on. While frame k is on the line, TX_CONTROL is written
// with run clear. Frame k must still carry field V + k and identification
// I + k under a good FCS, and no frame may follow it. The write is sent early
// in the frame, at a different byte in each round, because its answer takes
// about 100 byte times and the case needs the launch to land before byte 120.
// A round counts as such a case when the answer came before byte 120 reached
// the pins, which bounds the landing from above.
void test_transmit_stop(Bench& b, unsigned length) {
  if (!b.setup(false))
    return;
  TxBench tx(b);
  const unsigned port = 0;
  TxLine& line = tx.line[port];
  const uint16_t control = packet(port, 0x50);

  // The write is queued at the FT232H from the pin watcher, so that it
  // leaves at the byte chosen rather than at the next check of a wait.
  bool armed = false;
  size_t armed_frames = 0, send_at = 0, sent_byte = 0;
  tx.watch([&] {
    if (armed && line.in_frame && line.frames.size() == armed_frames && line.current.bytes.size() >= send_at) {
      armed = false;
      sent_byte = line.current.bytes.size();
      b.board.send_command(0x01, {uint8_t(control), uint8_t(control >> 8), 0, 0, 0, 0});
    }
  });
  const unsigned field_offset = 120;
  const unsigned field_byte = 8 + field_offset;          // decoder bytes count the preamble
  const unsigned send_points[] = {1, 6, 11, 16, 3, 8};
  unsigned timed = 0;

  for (unsigned round = 0; round < length; round++) {
    const unsigned frame_k = 2 + round % 4;
    std::string where = "stop round " + std::to_string(round);
    TxSettings s;
    tx.random_template(s);
    s.length = 127;
    s.count = 0;
    s.field = true;
    s.offset = field_offset;
    s.start = uint16_t(0x2800 + 0x0B01 * round + 0x28);
    s.ident = true;
    s.ident_start = uint16_t(0x7FF0 + 0x0101 * round);
    tx.load(port, s);
    tx.launch(port);

    size_t first = tx.first_frame[port];
    send_at = send_points[round % 6];
    armed_frames = first + frame_k;
    armed = true;
    if (!b.board.run_until([&] { return !armed; }, 20000)) {
      b.log.fail(where + ": frame " + std::to_string(frame_k) + " never reached byte " + std::to_string(send_at));
      return;
    }

    HostResponse response;
    if (!b.board.take_response(response, 20000) || response.code != 0x81) {
      b.log.fail(where + ": stop write not answered");
      return;
    }
    size_t frames_then = line.frames.size() - first + (line.in_frame ? 1 : 0);
    bool in_k = line.frames.size() == first + frame_k && line.in_frame;
    size_t answered_byte = in_k ? line.current.bytes.size() : 0;
    if (frames_then > frame_k + 1) {
      b.log.fail(where + ": stop write sent at byte " + std::to_string(sent_byte) + " of frame " + std::to_string(frame_k) +
                 " was answered only after the next frame had started");
      return;
    }
    timed += in_k && answered_byte + 4 <= field_byte;

    if (!tx.all_stopped(20000)) {
      b.log.fail(where + ": transmitter still busy after the stop launch");
      return;
    }
    b.board.run_ns(5000);

    // frame k first, then every byte of every frame of the launch
    size_t count = line.frames.size() - first;
    if (count > frame_k) {
      const std::vector<uint8_t>& got = line.frames[first + frame_k].bytes;
      std::vector<uint8_t> want = expected_tx_frame(s, frame_k);
      if (got.size() == want.size() && got != want) {
        unsigned field = unsigned(got[field_byte]) << 8 | got[field_byte + 1];
        unsigned field_due = want[field_byte] << 8 | want[field_byte + 1];
        unsigned ident = unsigned(got[8 + 18]) << 8 | got[8 + 19];
        b.log.fail(where + ": frame " + std::to_string(frame_k) + " on the line at the stop carries field " + hex64(field) +
                   ", expected " + hex64(field_due) + " (start " + hex64(s.start) + "), identification " + hex64(ident) +
                   " against " + hex64(uint16_t(s.ident_start + frame_k)) + ", " + tx_difference(got, want));
      }
      std::printf("TX stop round %u: write sent at byte %zu of frame %u, answered at %s %zu, field %02x%02x against "
                  "%02x%02x, %zu frames sent\n", round, sent_byte, frame_k, in_k ? "byte" : "gap after the frame, byte",
                  in_k ? answered_byte : size_t(0), got.size() > field_byte + 1 ? got[field_byte] : 0,
                  got.size() > field_byte + 1 ? got[field_byte + 1] : 0, want[field_byte], want[field_byte + 1], count);
    }
    tx.check(port, where, frame_k + 1);
    b.expect(!line.in_frame && (b.board.reg_read(packet(port, 0x10)) & 2) == 0,
             where + ": transmitter not stopped after frame " + std::to_string(frame_k));
  }
  b.expect(timed > 0, "no stop write of " + std::to_string(length) + " was answered before byte 120 of its frame");
  std::printf("TX stop %u rounds, %u answered before byte 120\n", length, timed);
  b.board.after_eval = nullptr;
}
