// Trace readouts: one that times out on the host side, and readouts across
// engine resets. Included by tests.cpp after host_tests.h and trace_tests.h.

// A trace read times out on the host side in the middle of a readout. A
// second readout, set up once the first has left the SDRAM side, must
// deliver only its own words.
void test_readout_flush(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 128, false));
  if (!b.drain())
    return;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  uint32_t words = 3 * records;

  // The first readout is cut by a hold on the readout stream, because no
  // traffic keeps the SDRAM from the readout for the 1.1 ms timeout.
  readout_probe = ReadoutProbe();
  readout_probe.hold = true;
  readout_probe.after_words = words / 5;
  b.board.reg_write(0x3014, 0);
  b.board.reg_write(0x3018, words);
  b.board.send_command(0x04, {uint8_t(words), uint8_t(words >> 8)});
  uint8_t tag = b.board.pending_tags.back();
  b.board.pending_tags.clear();
  HostResponse r;
  uint64_t sent_ps = b.board.now_ps();
  bool answered = b.board.raw_response(r, 3e6);
  double waited_us = (b.board.now_ps() - sent_ps) / 1e6;
  unsigned valid = 0;
  if (answered && r.payload.size() == 4 * size_t(words) + 2)
    valid = r.payload[4 * words] | (r.payload[4 * words + 1] << 8);
  b.expect(answered && r.check_good && r.tag == tag && r.code == 0x84 && r.payload.size() == 4 * size_t(words) + 2,
           "timed-out trace read: " + (answered ? describe(r) : std::string("no response")));
  b.expect(valid > 0 && valid < words, "timed-out trace read gave " + std::to_string(valid) + " valid words of " +
                                          std::to_string(words));
  b.expect(valid == readout_probe.words, "timed-out trace read counts " + std::to_string(valid) +
                                             " valid words, the probe saw " + std::to_string(readout_probe.words) +
                                             " handed over");
  std::printf("READOUT first read: %u of %u words valid after %.0f us, %llu handed over\n", valid, words, waited_us,
              (unsigned long long)readout_probe.words);
  std::vector<uint32_t> first;
  for (unsigned i = 0; i < valid; i++)
    first.push_back(r.payload[4 * i] | (r.payload[4 * i + 1] << 8) | (r.payload[4 * i + 2] << 16) |
                    (uint32_t(r.payload[4 * i + 3]) << 24));

  // The rest of the first readout is let go and must not reach the host.
  // The second readout is set up once the first has left the SDRAM side or
  // after 200 us, whichever comes first.
  readout_probe.hold = false;
  uint64_t released_ps = b.board.now_ps();
  bool idle = b.board.run_until([&] { return (b.board.reg_read(TRACE_STATUS) & 8) == 0; }, 200000);
  std::printf("READOUT first readout %s %.0f us after the hold\n", idle ? "done" : "still busy",
              (b.board.now_ps() - released_ps) / 1e6);
  std::vector<uint32_t> second = b.board.trace_read(0, words);
  if (second.size() != words) {
    b.log.fail("second readout returned " + std::to_string(second.size()) + " of " + std::to_string(words) + " words");
    b.link_clean();
    return;
  }
  for (unsigned i = 0; i < valid; i++)
    if (first[i] != second[i]) {
      b.log.fail("second readout word " + std::to_string(i) + " is " + hex64(second[i]) + ", the first readout gave " +
                 hex64(first[i]));
      break;
    }
  std::vector<Record> out;
  for (size_t i = 0; i + 2 < second.size(); i += 3) {
    Record rec;
    rec.value = second[i] | (uint64_t(second[i + 1]) << 32);
    uint32_t top = second[i + 2];
    rec.status = top & 7;
    rec.kind = (top >> 3) & 3;
    rec.port = (top >> 5) & 3;
    rec.seq = (top >> 7) & 0x1FF;
    out.push_back(rec);
  }
  b.check_trace_exact(out);
}

// READOUT THROUGH THE PINS
// Sets up a readout and collects it with one trace read, keeping the valid
// count that the bridge reports instead of treating padding as a link fault.
struct Readout {
  bool answered = false;
  unsigned valid = 0;
  std::vector<uint32_t> words;
};

void readout_setup(Bench& b, uint32_t address, uint32_t words) {
  b.board.reg_write(0x3014, address);
  b.board.reg_write(0x3018, words);
}

Readout readout_collect(Bench& b, uint32_t words) {
  Readout out;
  b.board.send_command(0x04, {uint8_t(words), uint8_t(words >> 8)});
  uint8_t tag = b.board.pending_tags.back();
  b.board.pending_tags.clear();
  HostResponse r;
  out.answered = b.board.raw_response(r, 3e6) && r.check_good && r.tag == tag && r.code == 0x84 &&
                 r.payload.size() == 4 * size_t(words) + 2;
  if (!out.answered)
    return out;
  out.valid = r.payload[4 * words] | (r.payload[4 * words + 1] << 8);
  for (uint32_t i = 0; i < words; i++)
    out.words.push_back(r.payload[4 * i] | (r.payload[4 * i + 1] << 8) | (r.payload[4 * i + 2] << 16) |
                        (uint32_t(r.payload[4 * i + 3]) << 24));
  return out;
}

std::vector<Record> words_to_records(const std::vector<uint32_t>& words) {
  std::vector<Record> out;
  for (size_t i = 0; i + 2 < words.size(); i += 3) {
    Record rec;
    rec.value = words[i] | (uint64_t(words[i + 1]) << 32);
    uint32_t top = words[i + 2];
    rec.status = top & 7;
    rec.kind = (top >> 3) & 3;
    rec.port = (top >> 5) & 3;
    rec.seq = (top >> 7) & 0x1FF;
    rec.stamp = top >> 16;
    out.push_back(rec);
  }
  return out;
}

// READOUTS ACROSS ENGINE RESETS
// About 180 records are stored and the run is ended. Four readouts of the
// whole run follow, each set up and then, in rounds 0, 2 and 3, followed by
// an engine-domain RESET_PULSE before the trace read. A readout already
// started goes on through an engine reset, so every round must return all
// its words with a full valid count, the same words each time, and the
// records must match the model.
void test_readout_engine_reset(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 128, false));
  if (!b.drain())
    return;
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  const uint32_t words = 3 * records;
  Engine before = b.model;
  const bool pulses[4] = {true, false, true, true};
  std::vector<uint32_t> reference;
  unsigned short_rounds = 0;

  for (unsigned round = 0; round < 4; round++) {
    std::string where = "round " + std::to_string(round) + (pulses[round] ? " (engine reset)" : " (no reset)");
    readout_setup(b, 0, words);
    if (pulses[round]) {
      if (!engine_reset_pulse(b))
        return;
      if (!b.board.run_until([&] { return b.board.engine_ready(); }, 30000)) {
        b.log.fail(where + ": engine not ready after its reset");
        return;
      }
      HostResponse stray;
      if (b.board.raw_response(stray, 2000))
        b.log.fail(where + ": response to a command cut by the engine reset");
    }
    uint64_t sent_ps = b.board.now_ps();
    Readout got = readout_collect(b, words);
    double waited_us = (b.board.now_ps() - sent_ps) / 1e6;
    std::printf("READOUT %s: %u of %u words valid after %.0f us\n", where.c_str(), got.valid, words, waited_us);
    if (!got.answered) {
      b.log.fail(where + ": trace read of " + std::to_string(words) + " words not answered");
      continue;
    }
    if (got.valid != words) {
      b.log.fail(where + ": trace read gave " + std::to_string(got.valid) + " valid words of " + std::to_string(words));
      short_rounds++;
      continue;
    }
    if (reference.empty()) {
      reference = got.words;
      b.model = before;
      b.check_trace_exact(words_to_records(got.words));
      continue;
    }
    for (uint32_t i = 0; i < words; i++)
      if (got.words[i] != reference[i]) {
        b.log.fail(where + ": word " + std::to_string(i) + " is " + hex64(got.words[i]) + ", an earlier readout gave " +
                   hex64(reference[i]));
        break;
      }
  }
  std::printf("READOUT %u records, %u of 4 readouts short\n", records, short_rounds);
  b.expect(records == 12 * length, std::to_string(records) + " records stored of " + std::to_string(12 * length));
}
