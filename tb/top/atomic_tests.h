// Codes 9 to 15 (and, or, xor, their fetch forms, exchange) through the pins.
// Included by tests.cpp after contention_tests.h and trace_tests.h.

const unsigned new_codes[7] = {mapmodel::AND,       mapmodel::OR,        mapmodel::XOR,     mapmodel::FETCH_AND,
                               mapmodel::FETCH_OR,  mapmodel::FETCH_XOR, mapmodel::EXCHANGE};

bool is_new_code(unsigned op) { return op >= mapmodel::AND && op <= mapmodel::EXCHANGE; }

// RESULT TALLY
// Counts results by code, status and map type, so that a test can insist on
// the outcomes it was written to reach.
struct CodeTally {
  uint64_t count[16][8][4] = {};               // op, status, map type

  void add(const Engine& model, const Call& call, const Result& result) {
    unsigned type = (model.descriptor(call.map) >> mapmodel::DESC_TYPE_LSB) & 3u;
    count[call.op & 15][result.status & 7][type]++;
  }

  uint64_t of(unsigned op, unsigned status, unsigned type) const { return count[op][status][type]; }

  uint64_t of(unsigned op, unsigned status) const {
    uint64_t sum = 0;
    for (unsigned t = 0; t < 4; t++)
      sum += count[op][status][t];
    return sum;
  }

  // Every new code must have given ok on a hash and on an array map, and each
  // listed status somewhere.
  void require(Bench& b, const std::string& label, const std::vector<unsigned>& statuses) const {
    for (unsigned op : new_codes) {
      std::string code = label + ": " + mapmodel::op_name(op);
      b.expect(of(op, mapmodel::OK, mapmodel::MAP_HASH) > 0, code + " never gave ok on a hash map");
      b.expect(of(op, mapmodel::OK, mapmodel::MAP_ARRAY) > 0, code + " never gave ok on an array map");
      for (unsigned s : statuses)
        b.expect(of(op, s) > 0, code + " never gave " + mapmodel::status_name(s));
    }
  }

  void print(const char* tag) const {
    for (unsigned op : new_codes)
      std::printf("%s %-9s ok %llu (hash %llu, array %llu), not found %llu, bad call %llu\n", tag, mapmodel::op_name(op),
                  (unsigned long long)of(op, mapmodel::OK), (unsigned long long)of(op, mapmodel::OK, mapmodel::MAP_HASH),
                  (unsigned long long)of(op, mapmodel::OK, mapmodel::MAP_ARRAY),
                  (unsigned long long)of(op, mapmodel::NOT_FOUND), (unsigned long long)of(op, mapmodel::BAD_CALL));
  }
};

// EXTRA MAPS
// Maps 6 to 13 sit in the bank words above map 5, which no other map uses.
struct MapPair {
  unsigned hash, array;
};

const MapPair private_maps[5] = {{MAP_SEQ_HASH, MAP_SEQ_ARRAY}, {6, 7}, {8, 9}, {10, 11}, {12, 13}};
constexpr unsigned MAP_NONE_ID = 14;

void add_atomic_maps(Bench& b) {
  const std::pair<unsigned, uint32_t> descriptors[] = {
      {6, mapmodel::make_descriptor(mapmodel::MAP_HASH, 7, 2, 676)},
      {7, mapmodel::make_descriptor(mapmodel::MAP_ARRAY, 0, 1, 692)},
      {8, mapmodel::make_descriptor(mapmodel::MAP_HASH, 3, 2, 696)},
      {9, mapmodel::make_descriptor(mapmodel::MAP_ARRAY, 0, 2, 712)},
      {10, mapmodel::make_descriptor(mapmodel::MAP_HASH, 15, 3, 716)},
      {11, mapmodel::make_descriptor(mapmodel::MAP_ARRAY, 0, 0, 748)},
      {12, mapmodel::make_descriptor(mapmodel::MAP_HASH, 11, 1, 752)},
      {13, mapmodel::make_descriptor(mapmodel::MAP_ARRAY, 0, 3, 760)},
  };
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (const auto& d : descriptors) {
    writes.push_back({engine_descriptor(d.first), d.second});
    b.model.set_descriptor(d.first, d.second);
  }
  write_batch(b, writes);
  for (const auto& d : descriptors)
    b.expect(b.board.reg_read(engine_descriptor(d.first)) == d.second,
             "descriptor read-back of map " + std::to_string(d.first));
}

mapmodel::Key hashed_key(uint32_t index) {
  mapmodel::Key k;
  mapmodel::key_from_index(index, k);
  return k;
}

// HOST CALLS WITH A TALLY
// Sends up to ahead calls before taking the first response, and checks each
// response against the model in command order.
bool tallied_host_calls(Bench& b, const std::vector<Call>& calls, size_t ahead, CodeTally& tally,
                        const std::string& label) {
  size_t sent = 0;
  bool ok = true;
  for (size_t taken = 0; taken < calls.size(); taken++) {
    while (sent < calls.size() && sent - taken < ahead)
      b.board.host_call_send(4, calls[sent++]);
    Result got = b.board.host_call_take();
    Result want = b.model.execute(calls[taken]);
    tally.add(b.model, calls[taken], want);
    if (!(got == want) && ok) {
      b.log.fail(label + " host call " + std::to_string(taken) + " " + mapmodel::op_name(calls[taken].op) + " map " +
                 std::to_string(calls[taken].map) + ": " + mapmodel::status_name(got.status) + " " + hex64(got.value) +
                 ", model " + mapmodel::status_name(want.status) + " " + hex64(want.value));
      ok = false;
    }
  }
  return b.link_clean() && ok;
}

// Every new code from the host through the bridge: the worked case of the
// specification with its own figures, every code with edge operands on
// present and absent hash keys, on array elements in and out of range and on
// maps that refuse it, and a random mix sent 12 ahead and one at a time.
// Packet traffic runs on maps 0 to 2 meanwhile and its trace must be exact.
void test_host_atomics(Bench& b, unsigned length) {
  if (!b.setup())
    return;
  add_atomic_maps(b);
  queue_frames(b, 40);
  CodeTally tally;

  // WORKED CASE
  struct Step {
    unsigned op, map;
    mapmodel::Key key;
    uint64_t operand;
    uint8_t status;
    uint64_t value;
  };
  const mapmodel::Key present = hashed_key(1000), absent = hashed_key(1001), element = Bench::index_key(17);
  const uint64_t high = 0xF000000000000000ull;
  const Step worked[] = {
      {mapmodel::UPDATE, MAP_SEQ_HASH, present, 0x110, mapmodel::OK, 0},
      {mapmodel::FETCH_XOR, MAP_SEQ_HASH, present, 0x11, mapmodel::OK, 0x110},
      {mapmodel::LOOKUP, MAP_SEQ_HASH, present, 0, mapmodel::OK, 0x101},
      {mapmodel::OR, MAP_SEQ_HASH, present, high, mapmodel::OK, 0},
      {mapmodel::LOOKUP, MAP_SEQ_HASH, present, 0, mapmodel::OK, high | 0x101},
      {mapmodel::EXCHANGE, MAP_SEQ_HASH, present, 7, mapmodel::OK, high | 0x101},
      {mapmodel::LOOKUP, MAP_SEQ_HASH, present, 0, mapmodel::OK, 7},
      {mapmodel::FETCH_XOR, MAP_SEQ_HASH, absent, 0x11, mapmodel::NOT_FOUND, 0},
      {mapmodel::OR, MAP_SEQ_HASH, absent, high, mapmodel::NOT_FOUND, 0},
      {mapmodel::EXCHANGE, MAP_SEQ_HASH, absent, 7, mapmodel::NOT_FOUND, 0},
      {mapmodel::LOOKUP, MAP_SEQ_HASH, absent, 0, mapmodel::NOT_FOUND, 0},
      {mapmodel::UPDATE, MAP_SEQ_ARRAY, element, 0x110, mapmodel::OK, 0},
      {mapmodel::FETCH_XOR, MAP_SEQ_ARRAY, element, 0x11, mapmodel::OK, 0x110},
      {mapmodel::OR, MAP_SEQ_ARRAY, element, high, mapmodel::OK, 0},
      {mapmodel::EXCHANGE, MAP_SEQ_ARRAY, element, 7, mapmodel::OK, high | 0x101},
      {mapmodel::LOOKUP, MAP_SEQ_ARRAY, element, 0, mapmodel::OK, 7},
  };
  unsigned step_number = 0;
  for (const Step& s : worked) {
    Call c = Bench::make_call(s.op, s.map, s.key, s.operand);
    Result got = b.board.host_call(4, c);
    Result want = b.model.execute(c);
    tally.add(b.model, c, want);
    b.expect(got.status == s.status && got.value == s.value,
             "worked case step " + std::to_string(step_number) + " " + mapmodel::op_name(s.op) + ": " +
                 mapmodel::status_name(got.status) + " " + hex64(got.value) + ", specification " +
                 mapmodel::status_name(s.status) + " " + hex64(s.value));
    b.expect(want == got, "worked case step " + std::to_string(step_number) + ": the model gives " +
                              mapmodel::status_name(want.status) + " " + hex64(want.value));
    step_number++;
  }

  // EVERY CODE ON EVERY TARGET
  // Each call on a present entry is followed by a lookup of it.
  const uint64_t operands[] = {~0ull, 0, 0x8000000000000001ull, 0x0123456789ABCDEFull};
  const Call targets[] = {
      Bench::make_call(0, MAP_SEQ_HASH, hashed_key(2000)),
      Bench::make_call(0, 6, hashed_key(2001)),
      Bench::make_call(0, MAP_SEQ_HASH, hashed_key(2002)),                   // never inserted
      Bench::make_call(0, MAP_SEQ_ARRAY, Bench::index_key(63)),
      Bench::make_call(0, 7, Bench::index_key(0)),
      Bench::make_call(0, MAP_SEQ_ARRAY, Bench::index_key(64)),              // past the array
      Bench::make_call(0, MAP_LPM, mapmodel::lpm_key(0x0A010203u)),
      Bench::make_call(0, MAP_NONE_ID, hashed_key(2000)),
  };
  std::vector<Call> sweep;
  sweep.push_back(Bench::make_call(mapmodel::UPDATE, MAP_SEQ_HASH, hashed_key(2000), 0x5A5A5A5A5A5A5A5Aull));
  sweep.push_back(Bench::make_call(mapmodel::UPDATE, 6, hashed_key(2001), 0x00FF00FF00FF00FFull));
  sweep.push_back(Bench::make_call(mapmodel::UPDATE, MAP_SEQ_ARRAY, Bench::index_key(63), 0x1111111111111111ull));
  for (unsigned op : new_codes)
    for (uint64_t operand : operands)
      for (const Call& t : targets) {
        Call c = t;
        c.op = uint8_t(op);
        c.operand = operand ^ (uint64_t(op) << 56);
        sweep.push_back(c);
        Call lookup = t;
        lookup.op = mapmodel::LOOKUP;
        sweep.push_back(lookup);
      }
  tallied_host_calls(b, sweep, 12, tally, "sweep");

  // RANDOM MIX
  // A few keys and elements, so that codes meet entries that earlier calls
  // of the batch wrote, inserted or deleted.
  const unsigned others[] = {mapmodel::LOOKUP, mapmodel::UPDATE, mapmodel::INSERT, mapmodel::DELETE,
                             mapmodel::FETCH_ADD, mapmodel::CMPXCHG};
  std::vector<Call> mix;
  for (unsigned n = 0; n < length; n++) {
    unsigned pick = b.below(13);
    unsigned op = pick < 7 ? new_codes[pick] : others[pick - 7];
    unsigned target = b.below(4);
    Call c{};
    if (target == 0)
      c = Bench::make_call(op, MAP_SEQ_HASH, hashed_key(3000 + b.below(6)));
    else if (target == 1)
      c = Bench::make_call(op, 8, hashed_key(3000 + b.below(6)));
    else
      c = Bench::make_call(op, target == 2 ? MAP_SEQ_ARRAY : 9, Bench::index_key(b.below(8) + (b.below(16) == 0) * 64));
    uint64_t operand = uint64_t(b.random()) << 32 | b.random();
    unsigned shape = b.below(4);
    c.operand = shape == 0 ? operand : shape == 1 ? ~(1ull << b.below(64)) : shape == 2 ? 1ull << b.below(64) : operand & 0xFF;
    c.compare = b.below(2) ? 0 : operand;
    mix.push_back(c);
  }
  for (size_t from = 0; from < mix.size(); from += 40) {
    std::vector<Call> part(mix.begin() + long(from), mix.begin() + long(std::min(mix.size(), from + 40)));
    tallied_host_calls(b, part, (from / 40) % 2 ? 1 : 12, tally, "mix");
  }

  // READ-BACK
  std::vector<Call> reads;
  for (uint32_t i = 0; i < 6; i++) {
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_SEQ_HASH, hashed_key(3000 + i)));
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, 8, hashed_key(3000 + i)));
  }
  for (uint32_t i = 0; i < 8; i++) {
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_SEQ_ARRAY, Bench::index_key(i)));
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, 9, Bench::index_key(i)));
  }
  b.host_calls(reads);
  tally.require(b, "host", {mapmodel::NOT_FOUND, mapmodel::BAD_CALL});
  tally.print("HOSTATOMIC");

  if (!b.drain())
    return;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  b.check_trace_exact(b.read_trace(records));
  b.check_counter_array();
}

// SEQUENCER PROGRAMS
// Each table uses every new code on its hash map (map select 0) and on its
// array map (select 1). Updates and inserts fill the hash map, so the codes
// meet present and absent keys, and the array key space of some runs passes
// the array's end. One slot in 64 sends and to the LPM map, a bad call.
mapmodel::SequencerSettings atomic_program(unsigned index, uint32_t seed, const MapPair& maps, uint32_t key_space,
                                           uint32_t hot_share) {
  mapmodel::SequencerSettings s;
  s.seed = seed;
  s.key_space = key_space;
  s.hot_share = hot_share;
  s.hot_index = 3 + index;
  s.maps[0] = uint8_t(maps.hash);
  s.maps[1] = uint8_t(maps.array);
  s.maps[2] = MAP_LPM;
  s.operand = 0x0F0F00FF00000001ull * (index + 1) ^ (0x8000000000000000ull >> index);
  const unsigned last[4] = {mapmodel::INSERT, mapmodel::DELETE, mapmodel::LOOKUP, mapmodel::AND};
  for (unsigned t = 0; t < 64; t++) {
    unsigned slot = t % 16, round = t / 16;
    bool from_index = t % 3 == 1;
    if (slot == 0)
      s.table[t] = mapmodel::sequencer_entry(mapmodel::UPDATE, 0, mapmodel::SEQ_KEY_HASHED, from_index);
    else if (slot < 8)
      s.table[t] = mapmodel::sequencer_entry(new_codes[slot - 1], 0, mapmodel::SEQ_KEY_HASHED, from_index);
    else if (slot < 15)
      s.table[t] = mapmodel::sequencer_entry(new_codes[slot - 8], 1, mapmodel::SEQ_KEY_INDEX, from_index);
    else if (round == 2)
      s.table[t] = mapmodel::sequencer_entry(mapmodel::LOOKUP, 1, mapmodel::SEQ_KEY_INDEX, from_index);
    else if (round == 3)
      s.table[t] = mapmodel::sequencer_entry(mapmodel::AND, 2, mapmodel::SEQ_KEY_ADDRESS, from_index);
    else
      s.table[t] = mapmodel::sequencer_entry(last[round], 0, mapmodel::SEQ_KEY_HASHED, from_index);
  }
  return s;
}

// Sequencers 1 to 5 run programs of every new code on hash and array maps
// of their own, beside packet traffic. Each signature, ISSUED, RESULTS and
// ERRORS must equal run_sequencer on the serial model, which is exact for
// maps that no other port writes, and every result must equal the
// commit-order replay. The serial and the replayed models must then hold
// the same words, and the host reads entries back through the pins.
void test_sequencer_atomics(Bench& b, unsigned length) {
  probe_begin();
  if (!b.setup())
    return;
  add_atomic_maps(b);
  if (!probe_start(b))
    return;
  Engine serial = b.model;

  const uint32_t key_spaces[5] = {5, 6, 4, 5, 6};
  const uint32_t hot_shares[5] = {64, 32, 128, 64, 16};
  mapmodel::SequencerSettings settings[6];
  std::vector<unsigned> running;
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned i = 1; i <= 5; i++) {
    settings[i] = atomic_program(i, 0x5EED0000u + 977u * i + b.below(100000), private_maps[i - 1], key_spaces[i - 1],
                                 hot_shares[i - 1]);
    program_sequencer(writes, i, settings[i], length, 64);
    running.push_back(i);
  }
  write_batch(b, writes);
  queue_frames(b, 40);
  start_sequencers(b, running);
  if (!wait_sequencers(b, running, 4e6) || !b.drain())
    return;

  // SERIAL MODEL
  for (unsigned i : running) {
    uint32_t issued = b.board.reg_read(sequencer(i, 0x58));
    uint32_t results = b.board.reg_read(sequencer(i, 0x54));
    uint32_t errors = b.board.reg_read(sequencer(i, 0x5C));
    uint32_t signature = b.board.reg_read(sequencer(i, 0x50));
    mapmodel::SequencerRun run = mapmodel::run_sequencer(serial, settings[i], length);
    std::string name = "sequencer " + std::to_string(i);
    b.expect(issued == length && results == length, name + " ISSUED " + std::to_string(issued) + " RESULTS " +
                                                        std::to_string(results) + " for a run of " + std::to_string(length));
    b.expect(errors == run.order_errors, name + " ERRORS " + hex64(errors) + ", serial model " +
                                             std::to_string(run.order_errors));
    b.expect(signature == run.signature, name + " SIGNATURE " + hex64(signature) + ", serial model " +
                                             hex64(run.signature));
  }

  // REPLAY
  CodeTally tally;
  for (unsigned i : running) {
    check_sequencer_against_probe(b, i, settings[i], length);
    for (const auto& r : engine_probe.results[4 + i])
      tally.add(engine_probe.model, r.call, r.result);
  }
  unsigned differing = 0;
  for (unsigned bank = 0; bank < mapmodel::NUM_BANKS; bank++)
    for (unsigned word = 640; word < 768; word++)
      differing += !(serial.word(bank, word) == engine_probe.model.word(bank, word));
  b.expect(differing == 0, std::to_string(differing) + " words of maps 4 to 13 differ between the serial model and "
                                                       "the replay");
  tally.require(b, "sequencers", {mapmodel::NOT_FOUND, mapmodel::BAD_CALL});
  tally.print("SEQATOMIC");

  // READ-BACK
  b.model = engine_probe.model;
  std::vector<Call> reads;
  for (unsigned i : running) {
    const MapPair& maps = private_maps[i - 1];
    for (uint32_t k = 0; k < 8; k++) {
      uint32_t index = settings[i].hot_index ^ k;
      reads.push_back(Bench::make_call(mapmodel::LOOKUP, maps.hash, hashed_key(index)));
      reads.push_back(Bench::make_call(mapmodel::LOOKUP, maps.array, Bench::index_key(index)));
    }
  }
  b.host_calls(reads);

  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  const size_t first[4] = {0, 0, 0, 0};
  const unsigned first_seq[4] = {0, 0, 0, 0};
  check_records_against_probe(b, b.read_trace(records), first, first_seq, "trace");
  b.expect(b.board.reg_read(TRACE_DROPS) == 0, "trace dropped records");
  probe_report(b);
}

// WINDOW WITH THE NEW CODES
// Sequencers 1 to 3 (lanes 1 to 3) run new codes on maps 4 and 5 until
// stopped. Their tables have no delete, so the host's key stays present.
void start_atomic_lane_load(Bench& b, mapmodel::SequencerSettings settings[4]) {
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned i = 1; i <= 3; i++) {
    mapmodel::SequencerSettings& s = settings[i];
    s = atomic_program(i, 0xA70A1u * i + b.below(1000), private_maps[0], 6, 48);
    s.hot_index = 3;
    for (unsigned t = 0; t < 64; t++)
      if ((s.table[t] & 15) == mapmodel::DELETE)
        s.table[t] = mapmodel::sequencer_entry(mapmodel::FETCH_OR, 0, mapmodel::SEQ_KEY_HASHED);
    program_sequencer(writes, i, s, 0, 40);
  }
  for (unsigned i = 1; i <= 3; i++)
    writes.push_back({sequencer(i, 0x04), 1});
  write_batch(b, writes);
}

// One window armed under packet, sequencer and host traffic. The host sends
// each new code once, to a key that the sequencers share, to a key that is
// absent and to an array element, and the window triggers on the first of
// them for a short pre-trigger depth and on the last for a long one. All 512
// rows must equal the model's record of the lanes, and the rows compared
// must hold every new code both from the host and from the sequencers.
void atomic_window_case(Bench& b, unsigned pretrigger, unsigned serial, CodeTally& host_tally) {
  std::string label = "pre-trigger " + std::to_string(pretrigger);
  const mapmodel::Key shared = hashed_key(3), absent = hashed_key(7000 + serial);
  const mapmodel::Key element = Bench::index_key((5 + serial) % 64);
  std::vector<Call> batch;
  for (unsigned k = 0; k < 7; k++) {
    unsigned target = (k + serial) % 3;
    uint64_t operand = 0x0101010101010101ull * (k + 1) ^ uint64_t(serial) << 40;
    batch.push_back(target == 0   ? Bench::make_call(new_codes[k], MAP_SEQ_HASH, shared, operand)
                    : target == 1 ? Bench::make_call(new_codes[k], MAP_SEQ_ARRAY, element, operand)
                                  : Bench::make_call(new_codes[k], MAP_SEQ_HASH, absent, operand));
  }
  const Call& trigger_call = pretrigger < 256 ? batch.front() : batch.back();
  mapmodel::Route route = b.model.route(trigger_call);
  uint32_t match = 1u | 4u << 1 | unsigned(trigger_call.op) << 5 | unsigned(trigger_call.map) << 9 |
                   uint32_t(route.digest) << 16;
  uint32_t mask = 0xFFFF1FFEu;

  queue_frames(b, 50);
  write_batch(b, {{WINDOW_PRETRIGGER, pretrigger}, {WINDOW_MATCH, match}, {WINDOW_MASK, mask}, {WINDOW_CONTROL, 1}});
  uint64_t armed_at = engine_probe.now();
  if (!b.board.run_until([&] { return b.board.reg_read(WINDOW_FILL) >= WINDOW_ROWS; }, 400000)) {
    b.log.fail(label + ": window never filled");
    return;
  }

  // host calls, answered as port 4 gave them
  size_t port4_before = engine_probe.results[4].size();
  for (const auto& c : batch)
    b.board.host_call_send(4, c);
  std::vector<Result> answers;
  for (size_t k = 0; k < batch.size(); k++)
    answers.push_back(b.board.host_call_take());
  b.link_clean();
  const auto& port4 = engine_probe.results[4];
  if (port4.size() != port4_before + batch.size()) {
    b.log.fail(label + ": port 4 gave " + std::to_string(port4.size() - port4_before) + " results for " +
               std::to_string(batch.size()) + " host calls");
    return;
  }
  for (size_t k = 0; k < batch.size(); k++) {
    const PortResult& seen = port4[port4_before + k];
    host_tally.add(engine_probe.model, seen.call, seen.result);
    b.expect(seen.call.op == batch[k].op && answers[k] == seen.result,
             label + ": host call " + std::to_string(k) + " " + mapmodel::op_name(batch[k].op) + " answered " +
                 mapmodel::status_name(answers[k].status) + " " + hex64(answers[k].value) + ", port 4 gave " +
                 mapmodel::status_name(seen.result.status) + " " + hex64(seen.result.value));
  }

  if (!b.board.run_until([&] { return (b.board.reg_read(WINDOW_STATUS) & 4) != 0; }, 400000)) {
    b.log.fail(label + ": window not done after the trigger");
    return;
  }
  uint32_t status = b.board.reg_read(WINDOW_STATUS);
  uint32_t trigger_row = b.board.reg_read(WINDOW_TRIGGER_ROW);
  uint32_t fill = b.board.reg_read(WINDOW_FILL);
  uint32_t write_row = b.board.reg_read(WINDOW_WRITE_ROW);
  b.expect(status == 6 && fill == WINDOW_ROWS, label + ": WINDOW_STATUS " + hex64(status) + " FILL " +
                                                   std::to_string(fill) + " when done");
  b.expect(write_row == ((trigger_row + WINDOW_ROWS - pretrigger) & 511),
           label + ": WRITE_ROW " + std::to_string(write_row) + " with the trigger at " + std::to_string(trigger_row));

  size_t first_armed = probe_row_after(armed_at);
  size_t trigger = first_armed;
  while (trigger < engine_probe.rows.size() && !trigger_hit(engine_probe.rows[trigger], match, mask))
    trigger++;
  if (trigger == engine_probe.rows.size() || trigger < first_armed + pretrigger) {
    b.log.fail(label + ": no trigger row in the probe record after arming");
    return;
  }
  size_t first = trigger - pretrigger;
  unsigned start = (trigger_row + WINDOW_ROWS - pretrigger) & 511;
  std::vector<WindowRow> window = read_window(b, start, first, WINDOW_ROWS);
  bool ok = compare_window(b, window, start, first, WINDOW_ROWS, label);

  // new codes in the rows compared
  unsigned from_host = 0, from_sequencers = 0, host_rows = 0, sequencer_rows = 0;
  for (size_t i = first; i < first + WINDOW_ROWS && i < engine_probe.rows.size(); i++)
    for (const LaneRecord& lane : engine_probe.rows[i].lanes)
      if (lane.valid && is_new_code(lane.op)) {
        if (lane.port == 4) {
          from_host |= 1u << lane.op;
          host_rows++;
        } else if (lane.port >= 5) {
          from_sequencers |= 1u << lane.op;
          sequencer_rows++;
        }
      }
  const unsigned every = 0x7Fu << mapmodel::AND;
  b.expect(from_host == every, label + ": the window holds host results of codes " + hex64(from_host) +
                                   ", expected " + hex64(every));
  b.expect(from_sequencers == every, label + ": the window holds sequencer results of codes " +
                                         hex64(from_sequencers) + ", expected " + hex64(every));
  std::printf("WINDOW new codes, pre-trigger %u: trigger row %u, %u host and %u sequencer results of codes 9 to 15 "
              "in the 512 rows, rows %s\n", pretrigger, trigger_row, host_rows, sequencer_rows, ok ? "match" : "differ");
}

// Windows of host and sequencer results with the new codes, at pre-trigger
// depths from 0 to 511, with commit-order replay.
void test_atomic_window(Bench& b, unsigned length) {
  probe_begin();
  if (!b.setup())
    return;
  std::vector<Call> seed_calls = {Bench::make_call(mapmodel::UPDATE, MAP_SEQ_HASH, hashed_key(3), 0x3C3C3C3C3C3C3C3Cull)};
  if (!b.host_calls(seed_calls) || !probe_start(b))
    return;
  mapmodel::SequencerSettings settings[4];
  start_atomic_lane_load(b, settings);

  std::vector<unsigned> depths = {0, 511};
  if (length > 2)
    depths = {0, 1, 137, 256, 510, 511};
  CodeTally host_tally;
  for (size_t k = 0; k < depths.size(); k++)
    atomic_window_case(b, depths[k], unsigned(k), host_tally);

  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned i = 1; i <= 3; i++)
    writes.push_back({sequencer(i, 0x04), 2});
  write_batch(b, writes);
  if (!wait_sequencers(b, {1, 2, 3}, 400000) || !b.drain())
    return;
  for (unsigned i = 1; i <= 3; i++)
    check_sequencer_against_probe(b, i, settings[i], b.board.reg_read(sequencer(i, 0x58)));
  host_tally.print("WINDOWATOMIC host");

  b.model = engine_probe.model;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  const size_t first[4] = {0, 0, 0, 0};
  const unsigned first_seq[4] = {0, 0, 0, 0};
  check_records_against_probe(b, b.read_trace(records), first, first_seq, "trace");
  probe_report(b);
}

// SAME ENTRY FROM ALL SIXTEEN PORTS
// The twelve sequencers, sequencer 0 taken out of host mode, send every call
// to one entry with a mix of the atomic codes, while every frame on the four
// packet ports carries one tuple, so all four look up one flow entry.
//
// On the counter element (element 1), every frame is UDP and the counter
// fetch-add of port p goes to element 4 p + 1: port 0 on the sequencers'
// element, port 2 on the other lane of its word, ports 1 and 3 on one word of
// bank 5. On the flow entry, the sequencers' key is the frames' flow key, so
// all sixteen ports meet on one hash entry. Every fetched value, each
// signature and the final entries must equal the commit-order replay.
void hot_atomic_run(Bench& b, unsigned length, bool flow_entry) {
  probe_begin();
  if (!b.setup())
    return;

  // HOT ENTRY
  FiveTuple tuple = b.tuples.pool()[0];
  tuple.protocol = 17;
  uint32_t hot_index = 1;
  if (flow_entry) {
    hot_index = flow_indices(1)[0];
    tuple = tuple_of_index(hot_index);
  }
  const FrameKind kind = tuple.protocol == 6 ? FrameKind::TCP : FrameKind::UDP;
  Call flow[3];
  frame_calls(make_frame(kind, 64, tuple), 0, packet_maps, flow);
  if (flow_entry) {
    std::vector<Call> insert = {Bench::make_call(mapmodel::UPDATE, MAP_FLOW, flow[0].key, 0x0123456789ABCDEFull)};
    if (!b.host_calls(insert))
      return;
  }
  if (!probe_start(b))
    return;

  b.board.reg_write(sequencer(0, 0x04), 0);
  if (!b.board.run_until([&] { return (b.board.reg_read(sequencer(0, 0x08)) & 0xC) == 0; }, 20000)) {
    b.log.fail("sequencer 0 does not leave host mode");
    return;
  }

  // SEQUENCERS
  const unsigned mix[9] = {mapmodel::FETCH_ADD, mapmodel::CMPXCHG,  mapmodel::AND,      mapmodel::OR,
                           mapmodel::XOR,       mapmodel::FETCH_AND, mapmodel::FETCH_OR, mapmodel::FETCH_XOR,
                           mapmodel::EXCHANGE};
  mapmodel::SequencerSettings settings[12];
  std::vector<unsigned> running;
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned i = 0; i < 12; i++) {
    mapmodel::SequencerSettings& s = settings[i];
    s.seed = 0x0DDBA11u * (i + 1) + b.below(100000);
    s.key_space = 0;
    s.hot_share = 256;
    s.hot_index = hot_index;
    s.maps[0] = uint8_t(flow_entry ? MAP_FLOW : MAP_COUNTER);
    s.operand = ~(0x0000000000FF0000ull << (4 * i)) ^ (uint64_t(i) << 8 | (1ull << i));
    unsigned form = flow_entry ? mapmodel::SEQ_KEY_HASHED : mapmodel::SEQ_KEY_INDEX;
    for (unsigned t = 0; t < 64; t++)
      s.table[t] = mapmodel::sequencer_entry(mix[(t + i) % 9], 0, form, (t + i) % 4 == 1);
    program_sequencer(writes, i, s, length * 4, 64);
    running.push_back(i);
  }
  write_batch(b, writes);

  // FRAMES
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, make_frame(kind, 64 + b.below(64), tuple));
  b.board.run_ns(2000);
  start_sequencers(b, running);
  if (!wait_sequencers(b, running, 4e6) || !b.drain())
    return;

  // FETCHED VALUES
  // Port 4 holds only sequencer 0's calls until host mode is set again.
  CodeTally tally;
  for (unsigned i : running) {
    check_sequencer_against_probe(b, i, settings[i], length * 4);
    for (const auto& r : engine_probe.results[4 + i])
      tally.add(engine_probe.model, r.call, r.result);
  }
  for (unsigned p = 0; p < 4; p++) {
    std::vector<Call> want;
    for (const auto& f : b.sent[p])
      if (f.calls) {
        Call c[3];
        frame_calls(f, p, packet_maps, c);
        want.insert(want.end(), c, c + 3);
      }
    const auto& seen = engine_probe.results[p];
    bool ok = seen.size() == want.size();
    for (size_t i = 0; ok && i < want.size(); i++)
      ok = seen[i].call.op == want[i].op && seen[i].call.key == want[i].key && seen[i].call.operand == want[i].operand;
    b.expect(ok, "port " + std::to_string(p) + " calls differ from its frames (" + std::to_string(seen.size()) + " of " +
                     std::to_string(want.size()) + ")");
  }
  uint64_t sequencer_calls = 0;
  for (unsigned i : running)
    sequencer_calls += engine_probe.results[4 + i].size();

  // FINAL STATE
  if (!b.enter_host_mode())
    return;
  b.model = engine_probe.model;
  b.check_counters();
  std::vector<Call> reads;
  for (uint32_t index = 0; index < 16; index++)
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_COUNTER, Bench::index_key(index)));
  reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_FLOW, flow[0].key));
  b.host_calls(reads);

  uint32_t records;
  if (!b.stop_trace(records))
    return;
  const size_t first[4] = {0, 0, 0, 0};
  const unsigned first_seq[4] = {0, 0, 0, 0};
  check_records_against_probe(b, b.read_trace(records), first, first_seq, "trace");
  b.expect(b.board.reg_read(TRACE_DROPS) == 0, "trace dropped records");

  // every port on the hot entry
  // The probe keeps a hash entry's ports by bucket, which the flow entry has
  // to itself here.
  Call hot_call = flow_entry ? flow[0] : Bench::make_call(mapmodel::FETCH_ADD, MAP_COUNTER, Bench::index_key(hot_index));
  mapmodel::Route hot = engine_probe.model.route(hot_call);
  uint32_t ports = engine_probe.entry_ports[hot.bank << 16 | hot.word << 1 | hot.lane];
  uint32_t want_ports = flow_entry ? 0xFFFFu : 0xFFF1u;
  b.expect(ports == want_ports, "ports that committed on the hot entry " + hex64(ports) + ", expected " + hex64(want_ports));
  b.expect(engine_probe.forwarded * 2 > sequencer_calls, "only " + std::to_string(engine_probe.forwarded) +
                                                            " forwarded commits for " + std::to_string(sequencer_calls) +
                                                            " sequencer calls on one entry");
  // A sequencer's compare field is zero, so its compare-exchange succeeds
  // only on a zero value and is left out here.
  for (unsigned op : mix)
    if (op != mapmodel::CMPXCHG)
      b.expect(tally.of(op, mapmodel::OK) > 0, std::string(mapmodel::op_name(op)) + " never gave ok on the hot entry");
  std::printf("HOTATOMIC %s: %llu sequencer calls on one entry, %llu commits, %llu forwarded, %llu accepted behind "
              "their bucket, ports %04x on the entry\n", flow_entry ? "flow entry" : "counter element",
              (unsigned long long)sequencer_calls, (unsigned long long)engine_probe.commits,
              (unsigned long long)engine_probe.forwarded, (unsigned long long)engine_probe.same_bucket_waits, ports);
  tally.print("HOTATOMIC");
  probe_report(b);
}

void test_hot_atomics(Bench& b, unsigned length) { hot_atomic_run(b, length, false); }
void test_hot_flow_atomics(Bench& b, unsigned length) { hot_atomic_run(b, length, true); }
