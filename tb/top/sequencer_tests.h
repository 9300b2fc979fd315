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

// Calls of one run at several RATE values, seen at the sequencer's own port
// (the input of its request slice), against the rate rules of the sequencer.
// A hold-off is a cycle in which the port offers a call and the slice does
// not take it, and a call is offered in the first cycle of its hold-offs or
// else in its issue cycle. Each offer must be the model's for the hold-offs
// seen, issues and offers must keep their upper bounds in every window that
// starts and ends on one, and every 256 cycles from an offer must carry the
// lower bound of offers. The sequencer runs alone in its port group, so it
// must see no hold-off at all, and every 256 cycles inside the run must then
// carry exactly r issued calls (r = min(RATE, 64)), one every four cycles
// from RATE 64 on.
void test_sequencer_rate(Bench& b, unsigned length) {
  probe_begin();
  if (!b.setup())
    return;
  const unsigned index = 1;
  const unsigned rates[] = {51, 16, 37, 63, 64, 100, 255, 256};
  mapmodel::SequencerSettings s = counter_reader(0xC0FFEEu + b.below(1000));
  for (unsigned rate : rates) {
    std::vector<std::pair<uint16_t, uint32_t>> writes;
    program_sequencer(writes, index, s, length, rate);
    write_batch(b, writes);
    size_t before = engine_probe.sequencer_call_cycles[index].size();
    size_t holds_before = engine_probe.sequencer_holdoff_cycles[index].size();
    start_sequencers(b, {index});
    if (!wait_sequencers(b, {index}, 2e6))
      return;
    const auto& all = engine_probe.sequencer_call_cycles[index];
    const auto& all_holds = engine_probe.sequencer_holdoff_cycles[index];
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
    const unsigned r = std::min(rate, 64u), limit = std::min(rate, 256u);
    const uint64_t free = mapmodel::sequencer_free_holdoffs(rate);

    // hold-offs and offer of each call
    std::vector<uint64_t> waits(length), offers(length), excess(length + 1, 0);
    for (size_t n = 0; n < length; n++) {
      waits[n] = held(n ? cycles[n - 1] + 1 : 0, cycles[n] - 1);
      offers[n] = cycles[n] - waits[n];
      excess[n + 1] = excess[n] + (waits[n] > free ? waits[n] - free : 0);
    }
    const uint64_t longest = *std::max_element(waits.begin(), waits.end());
    const bool even = longest == *std::min_element(waits.begin(), waits.end());

    unsigned timing = 0, bursts = 0, short_windows = 0, spread = 0;
    std::string first_late, first_burst, first_short, first_spread;
    auto note = [&](unsigned& count, std::string& first, const std::string& text) {
      if (count++ == 0)
        first = text;
    };

    // offers
    std::vector<uint64_t> model = mapmodel::sequencer_offer_offsets(rate, waits);
    for (size_t n = 1; n < length; n++) {
      uint64_t offset = offers[n] - offers[0];
      uint64_t base = mapmodel::sequencer_call_offset(rate, n);
      if (offset != model[n] || offset < base || offset > base + excess[n])
        note(timing, first_late, "call " + std::to_string(n) + " offered after " + std::to_string(offset) + " cycles, model " +
                         std::to_string(model[n]) + ", closed form " + std::to_string(base) + " to " + std::to_string(base + excess[n]));
    }

    // upper bounds on every window that starts and ends on an issue or on an offer
    size_t most = 0;
    for (size_t i = 0; i < length; i++)
      for (size_t j = i; j < length; j++) {
        uint64_t w = cycles[j] - cycles[i] + 1, n = j - i + 1;
        if (n > std::min((w + waits[i]) * limit + 255, 256 + (w - 1) * limit + 255) / 256)
          note(bursts, first_burst, std::to_string(n) + " calls in " + std::to_string(w) + " cycles");
        uint64_t v = offers[j] - offers[i] + 1;
        if (n > (v * limit + 255) / 256)
          note(bursts, first_burst, std::to_string(n) + " offers in " + std::to_string(v) + " cycles");
        if (w <= 256)
          most = std::max(most, j - i + 1);
      }

    // lower bound on the 256 cycles from each offer, over the calls from the one before
    for (size_t i = 0; i < length && offers[i] + 255 <= offers.back(); i++) {
      size_t last = size_t(std::upper_bound(offers.begin(), offers.end(), offers[i] + 255) - offers.begin());
      uint64_t count = last - i, x = excess[last] - excess[i ? i - 1 : 0];
      uint64_t low = x >= 256 ? 0 : (256 - x) * r / 256;
      if (count < low || (x == 0 && count > r))
        note(short_windows, first_short, std::to_string(count) + " offers in the 256 cycles from call " + std::to_string(i) + " with " +
                                std::to_string(x) + " excess hold-offs");
    }

    // calls issued in 256 cycles
    double per_256 = 0.0;
    unsigned windows = 0;
    for (size_t i = 0; i < length && cycles[i] + 255 <= cycles.back(); i++) {
      uint64_t count = uint64_t(std::upper_bound(cycles.begin(), cycles.end(), cycles[i] + 255) - (cycles.begin() + long(i)));
      if (longest <= free && (even ? count != r : (count + 1 < r || count > r + 1)))
        note(spread, first_spread, std::to_string(count) + " calls in the 256 cycles from call " + std::to_string(i));
      per_256 += double(count);
      windows++;
    }
    if (windows)
      per_256 /= windows;

    // generator limit
    unsigned gaps = 0;
    std::string first_gap;
    if (rate >= 64)
      for (size_t n = 1; n < length; n++)
        if (cycles[n] - cycles[n - 1] != 4)
          note(gaps, first_gap, "call " + std::to_string(n) + " issued " + std::to_string(cycles[n] - cycles[n - 1]) +
                                    " cycles after the one before");
    b.expect(timing == 0, label + ": " + std::to_string(timing) + " calls off their offer time, first " + first_late);
    b.expect(bursts == 0, label + ": " + std::to_string(bursts) + " windows over an upper bound, first " + first_burst);
    b.expect(short_windows == 0, label + ": " + std::to_string(short_windows) + " windows under the bound, first " + first_short);
    b.expect(holds.empty(), label + ": " + std::to_string(holds.size()) + " hold-offs at the port of a sequencer alone in its group");
    b.expect(spread == 0, label + ": " + std::to_string(spread) + " windows outside " +
                              (even ? std::string("exactly r") : std::string("r - 1 to r + 1")) + " calls, first " + first_spread);
    b.expect(gaps == 0, label + ": " + std::to_string(gaps) + " calls off the four-cycle round, first " + first_gap);
    b.expect(windows > 0, label + ": the run spans 256 cycles");
    std::printf("RATE %u: %zu calls in %llu cycles, %zu hold-offs, at most %llu a call, %.2f calls per 256 cycles on average, at most %zu\n",
                rate, cycles.size(), (unsigned long long)(cycles.back() - cycles.front() + 1), holds.size(),
                (unsigned long long)longest, per_256, most);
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
