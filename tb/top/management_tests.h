// PHY management through the MDIO master, checked by the PHY register models
// on the pins. Included by tests.cpp after counter_tests.h.

constexpr uint16_t MDIO_COMMAND = 0x4030;
constexpr uint16_t MDIO_STATUS = 0x4034;
constexpr uint16_t SHELL_PINS = 0x4014;
constexpr uint32_t MDIO_BUSY = 1;
constexpr uint32_t MDIO_REFUSED_BUSY = 2;
constexpr uint32_t MDIO_REFUSED_RESET = 4;

uint32_t mdio_command(bool write, unsigned port, unsigned phy, unsigned reg, uint16_t data = 0) {
  return (uint32_t(write) << 31) | (port << 28) | (phy << 21) | (reg << 16) | data;
}

std::string describe_mdio(uint32_t command) {
  return std::string(command >> 31 ? "write" : "read") + " port " + std::to_string((command >> 28) & 3) + " PHY " +
         std::to_string((command >> 21) & 31) + " register " + std::to_string((command >> 16) & 31) +
         (command >> 31 ? " data " + hex64(command & 0xFFFF) : std::string());
}

uint64_t mdc_rises(Bench& b, unsigned port) { return b.board.mdio[port].mdc_rises; }

// Polls MDIO_STATUS until busy clears.
bool mdio_wait(Bench& b, uint32_t& status, double timeout_ns = 200000.0) {
  bool done = b.board.run_until([&] {
    status = b.board.reg_read(MDIO_STATUS);
    return (status & MDIO_BUSY) == 0;
  }, timeout_ns);
  if (!done)
    b.log.fail("MDIO_STATUS busy after " + std::to_string(timeout_ns / 1000.0) + " us: " + hex64(status));
  return done;
}

// One accepted access. The frame must appear on its own port only, with the
// fields of the command, and a read must return what the PHY model holds.
bool mdio_access(Bench& b, uint32_t command, uint16_t* read_data = nullptr) {
  unsigned port = (command >> 28) & 3;
  unsigned phy = (command >> 21) & 31;
  unsigned reg = (command >> 16) & 31;
  bool write = command >> 31;
  std::string label = describe_mdio(command);
  PhyMdioModel& model = b.board.mdio[port];
  size_t frames_before = model.frames.size();
  uint64_t rises_before[4];
  for (unsigned p = 0; p < 4; p++)
    rises_before[p] = mdc_rises(b, p);
  uint16_t want = phy == model.address ? model.reg[reg] : 0xFFFF;

  b.board.reg_write(MDIO_COMMAND, command);
  uint32_t status = b.board.reg_read(MDIO_STATUS);
  b.expect((status & 7) == MDIO_BUSY, label + ": MDIO_STATUS " + hex64(status) + " after the command, expected busy only");
  if (!mdio_wait(b, status))
    return false;
  b.expect((status & 6) == 0, label + ": MDIO_STATUS " + hex64(status) + " at the end");
  uint32_t readback = b.board.reg_read(MDIO_COMMAND);
  b.expect(readback == command, label + ": MDIO_COMMAND reads " + hex64(readback));

  if (model.frames.size() != frames_before + 1) {
    b.log.fail(label + ": the PHY model saw " + std::to_string(model.frames.size() - frames_before) + " frames");
    return false;
  }
  const MdioFrame& f = model.frames.back();
  b.expect(f.write == write && f.phy == phy && f.reg == reg && (!write || f.data == (command & 0xFFFF)),
           label + ": the PHY model saw " + (f.write ? "a write" : "a read") + " of PHY " + std::to_string(f.phy) +
               " register " + std::to_string(f.reg) + " data " + hex64(f.data));
  for (unsigned p = 0; p < 4; p++)
    if (p != port)
      b.expect(mdc_rises(b, p) == rises_before[p], label + ": MDC of port " + std::to_string(p) + " moved");
  b.expect(mdc_rises(b, port) == rises_before[port] + 64,
           label + ": " + std::to_string(mdc_rises(b, port) - rises_before[port]) + " MDC rising edges, expected 64");
  if (!write) {
    uint16_t got = uint16_t(status >> 16);
    b.expect(got == want, label + ": read " + hex64(got) + ", expected " + hex64(want));
    if (read_data)
      *read_data = got;
  }
  return true;
}

void expect_models_clean(Bench& b) {
  for (auto& m : b.board.mdio)
    b.expect(m.errors == 0, m.name + " model: " + std::to_string(m.errors) + " errors" +
                                (m.messages.empty() ? std::string() : ", first " + m.messages[0]));
}

// READS AND WRITES TO ALL FOUR PHYS
// The models answer at addresses 1, 3, 5 and 7. Registers 1 to 3 are read
// only in the model, so a write to them leaves the reset value.
void test_mdio_access(Bench& b, unsigned length) {
  if (!b.setup(false))
    return;
  uint32_t status = b.board.reg_read(MDIO_STATUS);
  uint32_t command = b.board.reg_read(MDIO_COMMAND);
  uint32_t pins = b.board.reg_read(SHELL_PINS);
  b.expect(status == 0 && command == 0, "after reset MDIO_STATUS " + hex64(status) + " MDIO_COMMAND " + hex64(command));
  b.expect(pins == 0xF, "PINS " + hex64(pins) + " with every MDIO line released");

  for (unsigned p = 0; p < 4; p++) {
    unsigned phy = b.board.mdio[p].address;
    for (unsigned reg : {0u, 1u, 2u, 3u})
      mdio_access(b, mdio_command(false, p, phy, reg));
    uint16_t value = uint16_t(0x1234 + 0x1111 * p);
    mdio_access(b, mdio_command(true, p, phy, 4, value));
    mdio_access(b, mdio_command(true, p, phy, 31, uint16_t(~value)));
    mdio_access(b, mdio_command(true, p, phy, 2, 0xDEAD));
    uint16_t got = 0;
    mdio_access(b, mdio_command(false, p, phy, 4), &got);
    b.expect(got == value, "port " + std::to_string(p) + " register 4 reads " + hex64(got));
    mdio_access(b, mdio_command(false, p, phy, 31), &got);
    b.expect(got == uint16_t(~value), "port " + std::to_string(p) + " register 31 reads " + hex64(got));

    // nobody answers at the next address, so the pull-up gives ones
    mdio_access(b, mdio_command(false, p, phy + 1, 2), &got);
    b.expect(got == 0xFFFF, "port " + std::to_string(p) + " read of an absent PHY gives " + hex64(got));
  }

  // random accesses on every port
  for (unsigned i = 0; i < length; i++) {
    unsigned p = b.below(4);
    unsigned reg = 4 + b.below(28);
    bool write = b.below(2);
    mdio_access(b, mdio_command(write, p, b.board.mdio[p].address, reg, uint16_t(b.random())));
  }
  uint64_t frames = 0;
  for (auto& m : b.board.mdio)
    frames += m.frames.size();
  expect_models_clean(b);
  std::printf("MDIO %llu frames on four ports, PHY 0 register 4 %04x\n", (unsigned long long)frames,
              b.board.mdio[0].reg[4]);
}

// REFUSALS
// A command while a frame runs is dropped with bit 1, and a command to a PHY
// held in reset with bit 2. Neither touches the frame in progress nor moves
// the pins of its own port, and both bits clear at the next accepted command.
void test_mdio_refusal(Bench& b, unsigned length) {
  (void)length;
  if (!b.setup(false))
    return;
  PhyMdioModel& first = b.board.mdio[1];
  PhyMdioModel& second = b.board.mdio[3];
  uint32_t running = mdio_command(false, 1, first.address, 2);
  uint32_t refused = mdio_command(true, 3, second.address, 4, 0xBEEF);
  uint16_t before = second.reg[4];
  uint64_t rises = mdc_rises(b, 3);

  b.board.reg_write(MDIO_COMMAND, running);
  b.board.reg_write(MDIO_COMMAND, refused);
  b.expect(first.in_frame(), "the first frame ended before the second command was answered, so nothing was refused");
  uint32_t status = b.board.reg_read(MDIO_STATUS);
  uint32_t command = b.board.reg_read(MDIO_COMMAND);
  b.expect((status & 7) == (MDIO_BUSY | MDIO_REFUSED_BUSY), "MDIO_STATUS " + hex64(status) + " after a command while busy");
  b.expect(command == running, "MDIO_COMMAND " + hex64(command) + " after a refused command, expected " + hex64(running));
  if (!mdio_wait(b, status))
    return;
  b.expect((status & 7) == MDIO_REFUSED_BUSY, "MDIO_STATUS " + hex64(status) + " once the frame ended");
  b.expect((status >> 16) == first.reg[2], "read under the refusal gave " + hex64(status >> 16));
  b.expect(first.frames.size() == 1 && !first.frames[0].write && first.frames[0].reg == 2,
           "port 1 model saw " + std::to_string(first.frames.size()) + " frames");
  b.expect(mdc_rises(b, 3) == rises && second.frames.empty() && second.reg[4] == before,
           "the refused write reached port 3");

  // the next accepted command clears bit 1
  mdio_access(b, refused);
  b.expect(second.reg[4] == 0xBEEF, "port 3 register 4 holds " + hex64(second.reg[4]) + " after the write");

  // PHY 2 held in reset through PHY_CONTROL
  b.board.reg_write(packet(2, 0x0C), 1);
  b.board.run_ns(200);
  b.expect(((b.board.top()->phy_reset_n >> 2) & 1) == 0, "phy2_reset_n high with PHY_CONTROL set");
  rises = mdc_rises(b, 2);
  uint32_t held = mdio_command(false, 2, b.board.mdio[2].address, 1);
  b.board.reg_write(MDIO_COMMAND, held);
  status = b.board.reg_read(MDIO_STATUS);
  command = b.board.reg_read(MDIO_COMMAND);
  b.expect((status & 7) == MDIO_REFUSED_RESET, "MDIO_STATUS " + hex64(status) + " after a command to a PHY in reset");
  b.expect(command == refused, "MDIO_COMMAND " + hex64(command) + " after a command to a PHY in reset");
  b.board.run_ns(50000);
  b.expect(mdc_rises(b, 2) == rises, "MDC of port 2 moved while its PHY was held in reset");

  // another port is still served, and that clears bit 2
  mdio_access(b, mdio_command(false, 0, b.board.mdio[0].address, 3));

  // busy and then the PHY in reset, back to back
  b.board.reg_write(MDIO_COMMAND, mdio_command(false, 0, b.board.mdio[0].address, 2));
  b.board.reg_write(MDIO_COMMAND, held);
  status = b.board.reg_read(MDIO_STATUS);
  b.expect((status & MDIO_BUSY) && (status & 6) != 0, "MDIO_STATUS " + hex64(status) +
                                                          " after a command to a PHY in reset while busy");
  if (!mdio_wait(b, status))
    return;
  b.expect(mdc_rises(b, 2) == rises, "MDC of port 2 moved while its PHY was held in reset");

  // out of reset the PHY answers again with its reset values
  b.board.reg_write(packet(2, 0x0C), 0);
  b.board.run_ns(1000);
  mdio_access(b, held);
  b.expect(b.board.mdio[2].frames.size() == 1, "port 2 model saw " + std::to_string(b.board.mdio[2].frames.size()) + " frames");
  expect_models_clean(b);
  std::printf("MDIO refusals: busy and PHY in reset, status at the end %08x\n", b.board.reg_read(MDIO_STATUS));
}

// ENGINE PULSE IN THE MIDDLE OF A FRAME
// The pulse write gets no response, so the host waits for the engine to come
// back, resynchronizes and reads MDIO_STATUS. The frame must have run to its
// end with no short frame seen by the PHY.
void engine_pulse_in_frame(Bench& b, uint32_t command, unsigned pulse_bit, const std::string& label) {
  unsigned port = (command >> 28) & 3;
  PhyMdioModel& model = b.board.mdio[port];
  size_t frames_before = model.frames.size();
  unsigned errors_before = model.errors;
  bool write = command >> 31;
  unsigned reg = (command >> 16) & 31;
  uint16_t want = write ? uint16_t(command) : model.reg[reg];

  b.board.reg_write(MDIO_COMMAND, command);
  if (!b.board.run_until([&] { return model.in_frame() && model.frame_bits() >= pulse_bit; }, 60000)) {
    b.log.fail(label + ": frame never reached bit " + std::to_string(pulse_bit));
    return;
  }
  b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), RESET_ENGINE, 0, 0, 0});
  b.board.pending_tags.clear();
  if (!b.board.run_until([&] { return !(b.board.domain_reset_n() & 1); }, 20000)) {
    b.log.fail(label + ": engine reset not seen");
    return;
  }
  unsigned bit_at_reset = model.frame_bits();
  bool cut_in_frame = model.in_frame();
  b.expect(cut_in_frame && bit_at_reset < 64, label + ": the engine reset began outside the frame");
  if (!b.board.run_until([&] { return b.board.engine_ready(); }, 60000)) {
    b.log.fail(label + ": engine not ready after its reset");
    return;
  }
  HostResponse stray;
  if (b.board.raw_response(stray, 2000))
    b.log.fail(label + ": response to the pulse write: " + describe(stray));
  b.model.reset();

  uint32_t status = b.board.reg_read(MDIO_STATUS);
  std::printf("MDIO %s: engine reset at frame bit %u, first status read %08x\n", label.c_str(), bit_at_reset, status);
  if (!mdio_wait(b, status))
    return;
  b.expect((status & 6) == 0, label + ": MDIO_STATUS " + hex64(status));
  b.expect(model.errors == errors_before, label + ": the PHY model flagged the frame");
  b.expect(model.frames.size() == frames_before + 1, label + ": the PHY model saw " +
                                                         std::to_string(model.frames.size() - frames_before) + " frames");
  if (model.frames.size() == frames_before + 1)
    b.expect(model.frames.back().data == want && model.frames.back().write == write,
             label + ": frame data " + hex64(model.frames.back().data) + ", expected " + hex64(want));
  if (write)
    b.expect(model.reg[reg] == want, label + ": register holds " + hex64(model.reg[reg]));
  else
    b.expect((status >> 16) == want, label + ": read data " + hex64(status >> 16) + ", expected " + hex64(want));
}

// Writes of 0x0140 and 0x1140 to register 0 of PHY 1 and reads of register
// 3 of PHY 2, each with the pulse sent in the data bits. The pulse lands one
// or two bits after it is sent, and each round sends it one bit later, up to
// ten bits into the data. Length is the number of rounds.
void test_mdio_engine_pulse(Bench& b, unsigned length) {
  if (!b.setup(false))
    return;
  for (unsigned round = 0; round < length; round++) {
    uint16_t value = round % 2 ? 0x1140 : 0x0140;
    engine_pulse_in_frame(b, mdio_command(true, 1, b.board.mdio[1].address, 0, value), 49 + round % 10,
                          "write " + hex64(value) + " round " + std::to_string(round));
    if (!b.enter_host_mode())
      return;
    engine_pulse_in_frame(b, mdio_command(false, 2, b.board.mdio[2].address, 3), 47 + round % 12,
                          "read round " + std::to_string(round));
    if (!b.enter_host_mode())
      return;
  }
  uint16_t got = 0;
  mdio_access(b, mdio_command(false, 1, b.board.mdio[1].address, 0), &got);
  b.expect(b.board.mdio[1].reg[0] == (length % 2 ? 0x0140 : 0x1140) || length == 0,
           "PHY 1 register 0 holds " + hex64(b.board.mdio[1].reg[0]));
  b.expect(b.board.reg_read(ENGINE_ID) == 0x4D415045u, "engine ID after the pulses");
  expect_models_clean(b);
}

// FIRST ACCESS AFTER EACH RESET
// Commands are queued in the FT232H model while the reset is asserted, so
// their bytes reach the image as soon as it takes them: a status read, a
// command read, a command and a second status read. Before the reset a
// refused command leaves bit 1 set, which the engine and USB resets must
// keep and the device reset must clear.
enum class ResetKind { Device, Engine, Usb };

void access_after_reset(Bench& b, ResetKind kind) {
  const char* names[] = {"device", "engine", "USB"};
  std::string label = std::string(names[int(kind)]) + " reset";
  unsigned port = kind == ResetKind::Device ? 0 : kind == ResetKind::Engine ? 3 : 2;
  PhyMdioModel& model = b.board.mdio[port];

  uint32_t kept = mdio_command(false, 1, b.board.mdio[1].address, 3);
  b.board.reg_write(MDIO_COMMAND, kept);
  b.board.reg_write(MDIO_COMMAND, mdio_command(false, 0, 9, 9));
  uint32_t before = 0;
  if (!mdio_wait(b, before))
    return;
  b.expect((before & 7) == MDIO_REFUSED_BUSY, label + ": MDIO_STATUS " + hex64(before) + " before the reset");

  // RESET
  uint8_t response_tag = 0;
  if (kind == ResetKind::Device) {
    b.board.top()->btn_reset_n = 0;
    b.board.run_ns(500);
  } else {
    unsigned bit = kind == ResetKind::Engine ? RESET_ENGINE : RESET_USB;
    b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), uint8_t(bit), 0, 0, 0});
    response_tag = b.board.pending_tags.back();
    b.board.pending_tags.clear();
    unsigned domain = kind == ResetKind::Engine ? 0 : 2;
    if (!b.board.run_until([&] { return !((b.board.domain_reset_n() >> domain) & 1); }, 20000)) {
      b.log.fail(label + ": reset not seen");
      return;
    }
  }
  uint32_t command = mdio_command(false, port, model.address, 2);
  size_t frames_before = model.frames.size();
  std::vector<uint8_t> tags;
  b.board.send_command(0x02, {uint8_t(MDIO_STATUS), uint8_t(MDIO_STATUS >> 8)});
  b.board.send_command(0x02, {uint8_t(MDIO_COMMAND), uint8_t(MDIO_COMMAND >> 8)});
  b.board.send_command(0x01, {uint8_t(MDIO_COMMAND), uint8_t(MDIO_COMMAND >> 8), uint8_t(command), uint8_t(command >> 8),
                              uint8_t(command >> 16), uint8_t(command >> 24)});
  b.board.send_command(0x02, {uint8_t(MDIO_STATUS), uint8_t(MDIO_STATUS >> 8)});
  tags.assign(b.board.pending_tags.begin(), b.board.pending_tags.end());
  b.board.pending_tags.clear();
  uint64_t reset_seen_ps = b.board.now_ps();
  uint64_t release_ps = 0;
  unsigned watched = kind == ResetKind::Usb ? 2 : 0;
  b.board.after_eval = [&] {
    if (!release_ps && ((b.board.domain_reset_n() >> watched) & 1))
      release_ps = b.board.now_ps();
  };
  if (kind == ResetKind::Device)
    b.board.top()->btn_reset_n = 1;

  // Only the pulse write's own response or a truncated-frame error may come
  // before the four answers.
  std::vector<HostResponse> answers;
  HostResponse r;
  while (answers.size() < 4 && b.board.raw_response(r, 400000.0)) {
    bool ours = r.check_good && std::find(tags.begin(), tags.end(), r.tag) != tags.end() && r.code != 0xE0;
    if (ours) {
      answers.push_back(r);
      continue;
    }
    bool allowed = r.check_good && ((r.code == 0x81 && r.tag == response_tag && kind == ResetKind::Usb) ||
                                    (r.code == 0xE0 && r.payload.size() == 2 && r.payload[1] == 4));
    if (!allowed)
      b.log.fail(label + ": unexpected response " + describe(r));
  }
  b.board.after_eval = nullptr;
  if (answers.size() < 4) {
    b.log.fail(label + ": " + std::to_string(answers.size()) + " of the four queued commands answered");
    return;
  }
  auto value = [](const HostResponse& a) { return le32_of(a.payload); };
  bool shaped = answers[0].tag == tags[0] && answers[0].code == 0x82 && answers[1].tag == tags[1] &&
                answers[1].code == 0x82 && answers[2].tag == tags[2] && answers[2].code == 0x81 &&
                answers[3].tag == tags[3] && answers[3].code == 0x82;
  if (!shaped) {
    b.log.fail(label + ": answers out of order or of the wrong kind: " + describe(answers[0]) + ", " + describe(answers[3]));
    return;
  }
  uint32_t status_first = value(answers[0]);
  uint32_t command_read = value(answers[1]);
  uint32_t status_second = value(answers[3]);
  uint32_t want_status = kind == ResetKind::Device ? 0 : before;
  uint32_t want_command = kind == ResetKind::Device ? 0 : kept;
  b.expect(status_first == want_status, label + ": first MDIO_STATUS " + hex64(status_first) + ", expected " + hex64(want_status));
  b.expect(command_read == want_command, label + ": MDIO_COMMAND " + hex64(command_read) + ", expected " + hex64(want_command));
  b.expect((status_second & 7) == MDIO_BUSY && (status_second >> 16) == (want_status >> 16),
           label + ": MDIO_STATUS " + hex64(status_second) + " after the command, expected busy with data " +
               hex64(want_status >> 16));

  uint32_t status = 0;
  if (!mdio_wait(b, status))
    return;
  b.expect((status & 7) == 0 && (status >> 16) == model.reg[2], label + ": MDIO_STATUS " + hex64(status) +
                                                                    " at the end, expected data " + hex64(model.reg[2]));
  b.expect(model.frames.size() == frames_before + 1, label + ": " + std::to_string(model.frames.size() - frames_before) +
                                                         " frames on port " + std::to_string(port));
  double first_edge_us = model.frames.size() > frames_before
                             ? (double(model.frames[frames_before].start_ps) - double(reset_seen_ps)) / 1e6
                             : -1.0;
  double after_release = model.frames.size() > frames_before && release_ps
                             ? (double(model.frames[frames_before].start_ps) - double(release_ps)) / 20000.0
                             : -1.0;
  std::printf("MDIO %s: answers %08x %08x %08x, first MDC edge %.2f us after the commands were queued and %.0f "
              "engine cycles after the %s domain left reset\n",
              label.c_str(), status_first, command_read, status_second, first_edge_us, after_release,
              kind == ResetKind::Usb ? "USB" : "engine");
}

void test_mdio_reset_edge(Bench& b, unsigned length) {
  (void)length;
  if (!b.setup(false))
    return;
  access_after_reset(b, ResetKind::Usb);
  access_after_reset(b, ResetKind::Engine);
  if (!b.enter_host_mode())
    return;
  access_after_reset(b, ResetKind::Device);
  if (!b.board.run_until([&] { return b.board.engine_ready(); }, 60000))
    b.log.fail("engine not ready after the device reset");
  b.expect(b.board.reg_read(ENGINE_ID) == 0x4D415045u, "engine ID after the resets");
  expect_models_clean(b);
}

// LOOPBACK
// Register 0 bit 14 joins the port's transmit pins to its receive pins in the
// model. The transmitter sends length copies of one UDP frame with a stepping
// IPv4 identification, which the parser ignores, so every copy makes the
// calls of the template and the trace holds them exactly. The other ports
// carry traffic meanwhile, and after loopback ends the port receives from
// its line again.
void test_mdio_loopback(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  const unsigned port = 2;
  PhyMdioModel& model = b.board.mdio[port];
  mdio_access(b, mdio_command(true, port, model.address, 0, 0x5140));
  b.expect(model.loopback(), "loopback bit not set in the model, register 0 " + hex64(model.reg[0]));

  Frame frame = make_frame(FrameKind::UDP, 64, b.tuples.draw(17));
  std::vector<uint8_t> data(frame.bytes.begin(), frame.bytes.end() - 4);
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned w = 0; w < 15; w++) {
    uint32_t word = 0;
    for (unsigned k = 0; k < 4; k++)
      word |= uint32_t(data[4 * w + k]) << (8 * k);
    writes.push_back({packet(port, 0x80 + 4 * w), word});
  }
  writes.push_back({packet(port, 0x54), unsigned(data.size())});
  writes.push_back({packet(port, 0x58), 12});
  writes.push_back({packet(port, 0x5C), length});
  writes.push_back({packet(port, 0x64), 0x10000 | 0x1230});
  write_batch(b, writes);

  for (unsigned p = 0; p < 4; p++)
    if (p != port)
      for (unsigned i = 0; i < length; i++)
        b.send(p, b.random_frame(64, 128, false));
  for (unsigned i = 0; i < length; i++) {
    b.sent[port].push_back(frame);
    b.optional_frames[port].push_back(false);
  }
  b.board.reg_write(packet(port, 0x50), 1);
  if (!b.board.run_until([&] { return model.looped_frames >= length; }, 20000.0 + 1000.0 * length)) {
    b.log.fail("loopback carried " + std::to_string(model.looped_frames) + " of " + std::to_string(length) + " frames");
    return;
  }
  if (!b.drain())
    return;
  b.board.reg_write(packet(port, 0x50), 0);
  uint64_t looped = model.looped_frames;

  // loopback off, line traffic again
  mdio_access(b, mdio_command(true, port, model.address, 0, 0x1140));
  for (unsigned i = 0; i < 8; i++)
    b.send(port, b.random_frame(64, 128, false));
  if (!b.drain())
    return;
  b.expect(model.looped_frames == looped, "frames looped after loopback ended");
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  b.check_trace_exact(b.read_trace(records));
  expect_models_clean(b);
  std::printf("MDIO loopback on port %u: %llu frames looped, %u records traced\n", port, (unsigned long long)looped, records);
}
