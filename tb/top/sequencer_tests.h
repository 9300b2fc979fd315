// Sequencer rate and signature at the top level. Included by tests.cpp after
// probe_tests.h.

// Array lookups on the counters, which the engine serves at once.
mapmodel::SequencerSettings counter_reader(uint32_t seed) {
  mapmodel::SequencerSettings s;
  s.seed = seed;
  s.key_space = 4;
  s.maps[0] = MAP_COUNTER;
  for (unsigned t = 0; t < 64; t++)
    s.table[t] = mapmodel::sequencer_entry(mapmodel::LOOKUP, 0, mapmodel::SEQ_KEY_INDEX);
  return s;
}

// Calls of one run at several RATE values, counted at the port by the
// probe, against the rate rules of the sequencer. A hold-off is a cycle in
// which the port offers a call and the engine does not take it. Call n must
// come sequencer_call_offset(RATE, n) cycles after the first plus the
// hold-offs between them, any W cycles may carry at most ceil(W R / 256)
// calls, and a 256-cycle window inside the run at least
// floor((256 - H) r / 256) with H hold-offs in it (r = min(R, 64)), or
// exactly r give or take one call when H is zero.
void test_sequencer_rate(Bench& b, unsigned length) {
  probe_begin();
  if (!b.setup())
    return;
  const unsigned index = 1, port = 5;
  const unsigned rates[] = {51, 16, 37, 63, 64, 100, 255, 256};
  mapmodel::SequencerSettings s = counter_reader(0xC0FFEEu + b.below(1000));
  for (unsigned rate : rates) {
    std::vector<std::pair<uint16_t, uint32_t>> writes;
    program_sequencer(writes, index, s, length, rate);
    write_batch(b, writes);
    size_t before = engine_probe.call_cycles[port].size();
    size_t holds_before = engine_probe.holdoff_cycles[port].size();
    start_sequencers(b, {index});
    if (!wait_sequencers(b, {index}, 2e6))
      return;
    const auto& all = engine_probe.call_cycles[port];
    const auto& all_holds = engine_probe.holdoff_cycles[port];
    std::vector<uint64_t> cycles(all.begin() + long(before), all.end());
    std::vector<uint64_t> holds(all_holds.begin() + long(holds_before), all_holds.end());
    std::string label = "RATE " + std::to_string(rate);
    if (cycles.size() != length) {
      b.log.fail(label + ": " + std::to_string(cycles.size()) + " calls at the port, run of " + std::to_string(length));
      continue;
    }
    // hold-offs in the cycles from first to last, inclusive
    auto held = [&](uint64_t first, uint64_t last) {
      return uint64_t(std::upper_bound(holds.begin(), holds.end(), last) - std::lower_bound(holds.begin(), holds.end(), first));
    };
    unsigned r = std::min(rate, 64u);
    unsigned timing = 0, bursts = 0, short_windows = 0;
    std::string first_late, first_burst, first_short;
    auto note = [&](unsigned& count, std::string& first, const std::string& text) {
      if (count++ == 0)
        first = text;
    };

    // issue times
    for (size_t n = 1; n < cycles.size(); n++) {
      uint64_t want = mapmodel::sequencer_call_offset(rate, n) + held(cycles[0] + 1, cycles[n] - 1);
      if (cycles[n] - cycles[0] != want)
        note(timing, first_late, "call " + std::to_string(n) + " after " + std::to_string(cycles[n] - cycles[0]) + " cycles, rule gives " +
                         std::to_string(want));
    }

    // upper bound on every window that starts and ends on a call
    size_t most = 0;
    for (size_t i = 0; i < cycles.size(); i++)
      for (size_t j = i; j < cycles.size(); j++) {
        uint64_t w = cycles[j] - cycles[i] + 1;
        if (j - i + 1 > (w * rate + 255) / 256)
          note(bursts, first_burst, std::to_string(j - i + 1) + " calls in " + std::to_string(w) + " cycles");
        if (w <= 256)
          most = std::max(most, j - i + 1);
      }

    // lower bound on 256-cycle windows inside the run
    double per_256 = 0.0;
    unsigned windows = 0;
    for (size_t i = 0; i < cycles.size() && cycles[i] + 255 <= cycles.back(); i++) {
      uint64_t from = cycles[i], to = cycles[i] + 255;
      uint64_t count = uint64_t(std::upper_bound(cycles.begin(), cycles.end(), to) - (cycles.begin() + long(i)));
      uint64_t h = held(from, to);
      uint64_t low = h >= 256 ? 0 : (256 - h) * r / 256;
      if (count < low || (h == 0 && count > r + 1))
        note(short_windows, first_short, std::to_string(count) + " calls in the 256 cycles from call " + std::to_string(i) + " with " +
                                std::to_string(h) + " hold-offs");
      per_256 += double(count);
      windows++;
    }
    if (windows)
      per_256 /= windows;
    b.expect(timing == 0, label + ": " + std::to_string(timing) + " calls off their issue time, first " + first_late);
    b.expect(bursts == 0, label + ": " + std::to_string(bursts) + " windows over ceil(W R / 256), first " + first_burst);
    b.expect(short_windows == 0, label + ": " + std::to_string(short_windows) + " windows under the bound, first " + first_short);
    std::printf("RATE %u: %zu calls in %llu cycles, %zu hold-offs, %.2f calls per 256 cycles on average, at most %zu\n", rate,
                cycles.size(), (unsigned long long)(cycles.back() - cycles.front() + 1), holds.size(), per_256, most);
  }
}

// One result of a run is corrupted at the port by the given bits and the
// signature must then differ from the clean one. It must also equal the
// model's signature over the corrupted result, which shows that exactly the
// planned bits of exactly that result were changed.
struct SignatureError {
  unsigned first, second;                      // bit of the 67-bit result, second == first for one bit
};

void test_sequencer_signature(Bench& b, unsigned length) {
  probe_begin();
  if (!b.setup())
    return;
  const unsigned index = 1, port = 5, calls = 8;
  mapmodel::SequencerSettings s;
  s.seed = 0x5EED0u + b.below(1000);
  s.key_space = 4;
  s.hot_share = 64;
  s.hot_index = 3;
  s.maps[0] = MAP_SEQ_HASH;
  s.maps[1] = MAP_SEQ_ARRAY;
  s.operand = 0x0123456789ABCDEFull;
  const unsigned ops[8][2] = {{mapmodel::INSERT, 0}, {mapmodel::FETCH_ADD, 1}, {mapmodel::LOOKUP, 0}, {mapmodel::FETCH_ADD, 0},
                              {mapmodel::UPDATE, 1}, {mapmodel::LOOKUP, 1}, {mapmodel::UPDATE, 0}, {mapmodel::CMPXCHG, 1}};
  for (unsigned t = 0; t < 64; t++)
    s.table[t] = mapmodel::sequencer_entry(ops[t % 8][0], ops[t % 8][1], ops[t % 8][1] ? mapmodel::SEQ_KEY_INDEX : mapmodel::SEQ_KEY_HASHED, t % 3 == 0);
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  program_sequencer(writes, index, s, calls, 256);
  write_batch(b, writes);

  // ERRORS TO TRY
  // Every single bit, the pairs that cancel in a fold of the high word
  // rotated by 8 onto the low word and of the status onto both, then pairs
  // drawn at random (every pair in the long run).
  std::vector<SignatureError> errors;
  for (unsigned i = 0; i < 67; i++)
    errors.push_back({i, i});
  for (unsigned n = 0; n < 32; n++)
    errors.push_back({n, 32 + (n + 24) % 32});
  for (unsigned n = 0; n < 3; n++) {
    errors.push_back({64 + n, n});
    errors.push_back({64 + n, 32 + (n + 24) % 32});
  }
  if (length >= 2211) {
    for (unsigned i = 0; i < 67; i++)
      for (unsigned j = i + 1; j < 67; j++)
        errors.push_back({i, j});
  } else {
    for (unsigned k = 0; k < length; k++) {
      unsigned i = b.below(67), j = b.below(66);
      errors.push_back({i, j >= i ? j + 1 : j});
    }
  }

  unsigned missed = 0, wrong = 0, tried = 0;
  std::string first_missed;
  for (size_t e = 0; e <= errors.size(); e++) {
    // the last run is clean
    bool clean = e == errors.size();
    unsigned which = b.below(calls);
    uint64_t value_mask = 0;
    unsigned status_mask = 0;
    if (!clean)
      for (unsigned bit : {errors[e].first, errors[e].second}) {
        if (bit < 64)
          value_mask ^= uint64_t(1) << bit;
        else
          status_mask ^= 1u << (bit - 64);
        if (errors[e].first == errors[e].second)
          break;
      }
    Corruption& c = engine_probe.corruption;
    c = Corruption();
    c.armed = !clean;
    c.port = port;
    c.result_number = engine_probe.results_taken[port] + which;
    c.value_mask = value_mask;
    c.status_mask = status_mask;

    b.board.reg_write(sequencer(index, 0x04), 1);
    if (!wait_sequencers(b, {index}, 100000))
      return;
    uint32_t issued = b.board.reg_read(sequencer(index, 0x58));
    uint32_t signature = b.board.reg_read(sequencer(index, 0x50));
    mapmodel::SequencerRun run = mapmodel::run_sequencer(b.model, s, calls);
    uint32_t corrupted = mapmodel::SEQ_SIGNATURE_START;
    for (unsigned n = 0; n < calls; n++) {
      Result r = run.results[n];
      if (n == which) {
        r.value ^= value_mask;
        r.status = uint8_t((r.status ^ status_mask) & 7);
      }
      corrupted = mapmodel::sequencer_signature(corrupted, r);
    }
    std::string label = clean ? std::string("clean run") : "bits " + std::to_string(errors[e].first) + " and " +
                                                               std::to_string(errors[e].second) + " of result " +
                                                               std::to_string(which);
    if (issued != calls || (!clean && !c.applied)) {
      b.log.fail(label + ": run issued " + std::to_string(issued) + (c.applied || clean ? "" : ", corruption not applied"));
      return;
    }
    if (signature != corrupted) {
      wrong++;
      b.log.fail(label + ": signature " + hex64(signature) + ", model over the corrupted result " + hex64(corrupted));
    } else if (!clean && signature == run.signature) {
      if (missed == 0)
        first_missed = label;
      missed++;
    }
    tried++;
  }
  engine_probe.corruption = Corruption();
  b.expect(missed == 0, std::to_string(missed) + " of " + std::to_string(errors.size()) +
                            " errors leave the signature unchanged, first " + first_missed);
  std::printf("SIGNATURE %u runs, %zu corrupted (67 single bits, %zu pairs), %u undetected, %u off the model\n", tried,
              errors.size(), errors.size() - 67, missed, wrong);
}
