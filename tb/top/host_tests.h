// Host-call port rule, sequencers without host mode, the port 4 pipeline and
// the late result. Included by tests.cpp after its Bench class.

// HOST LINK HELPERS
bool refused_with(const HostResponse& r, uint8_t tag, uint8_t reason) {
  return r.check_good && r.tag == tag && r.code == 0xE0 && r.payload.size() == 2 && r.payload[0] == 0x03 &&
         r.payload[1] == reason;
}

std::string describe(const HostResponse& r) {
  std::string text = "code " + hex64(r.code) + " tag " + std::to_string(r.tag) + " check " +
                     (r.check_good ? "good" : "bad") + " payload";
  for (size_t i = 0; i < r.payload.size() && i < 4; i++)
    text += " " + hex64(r.payload[i]);
  return text;
}

// One command of a mixed host call batch, sent to the given port.
struct HostCommand {
  unsigned port;
  Call call;
};

// Sends a batch with up to ahead commands in flight and checks each response
// in command order: port 4 calls against the model, every other port against
// the refusal with reason 5. With a hold, the port 4 results are held while
// the first commands are sent, and no response may come before they return.
void run_host_batch(Bench& b, const std::vector<HostCommand>& batch, size_t ahead, const std::string& label,
                    double hold_ns = 0.0) {
  std::deque<uint8_t> tags;
  size_t sent = 0, taken = 0;
  if (hold_ns > 0.0) {
    host_probe.hold_port4 = true;
    for (; sent < batch.size() && sent < ahead; sent++) {
      b.board.host_call_send(batch[sent].port, batch[sent].call);
      tags.push_back(b.board.pending_tags.back());
      b.board.pending_tags.pop_back();
    }
    HostResponse early;
    bool answered = b.board.raw_response(early, hold_ns);
    b.expect(!answered, label + ": response while the port 4 results were held: " + (answered ? describe(early) : ""));
    host_probe.hold_port4 = false;
    if (answered)
      return;
  }
  while (taken < batch.size()) {
    while (sent < batch.size() && sent - taken < ahead) {
      b.board.host_call_send(batch[sent].port, batch[sent].call);
      tags.push_back(b.board.pending_tags.back());
      b.board.pending_tags.pop_back();
      sent++;
    }
    HostResponse r;
    const HostCommand& command = batch[taken];
    std::string where = label + " command " + std::to_string(taken) + " to port " + std::to_string(command.port);
    if (!b.board.raw_response(r, 400000.0)) {
      b.log.fail(where + ": no response");
      return;
    }
    uint8_t tag = tags.front();
    tags.pop_front();
    if (command.port != 4) {
      b.expect(refused_with(r, tag, 5), where + ": " + describe(r) + ", expected a refusal with reason 5");
    } else {
      Result want = b.model.execute(command.call);
      Result got{0xFF, 0};
      bool shaped = r.check_good && r.tag == tag && r.code == 0x83 && r.payload.size() == 9;
      if (shaped) {
        got.status = r.payload[0];
        got.value = 0;
        for (int i = 0; i < 8; i++)
          got.value |= uint64_t(r.payload[1 + i]) << (8 * i);
      }
      b.expect(shaped && got == want, where + ": " + describe(r) + " value " + hex64(got.value) + ", model status " +
                                          std::to_string(want.status) + " value " + hex64(want.value));
    }
    taken++;
  }
}

// Register writes sent back to back, then answered in order.
void write_batch(Bench& b, const std::vector<std::pair<uint16_t, uint32_t>>& writes) {
  for (const auto& w : writes)
    b.board.send_command(0x01, {uint8_t(w.first), uint8_t(w.first >> 8), uint8_t(w.second), uint8_t(w.second >> 8),
                                uint8_t(w.second >> 16), uint8_t(w.second >> 24)});
  for (size_t i = 0; i < writes.size(); i++) {
    HostResponse r;
    if (!b.board.take_response(r, 400000.0) || r.code != 0x81) {
      b.log.fail("register write " + std::to_string(i) + " of a batch not answered");
      return;
    }
  }
}

void program_sequencer(std::vector<std::pair<uint16_t, uint32_t>>& writes, unsigned index,
                       const mapmodel::SequencerSettings& s, uint32_t count, uint32_t rate) {
  writes.push_back({sequencer(index, 0x40), 0});
  for (unsigned i = 0; i < 64; i++)
    writes.push_back({sequencer(index, 0x44), s.table[i]});
  writes.push_back({sequencer(index, 0x0C), s.seed});
  writes.push_back({sequencer(index, 0x10), count});
  writes.push_back({sequencer(index, 0x14), rate});
  writes.push_back({sequencer(index, 0x18), s.key_space});
  writes.push_back({sequencer(index, 0x1C), s.index_base});
  writes.push_back({sequencer(index, 0x20), s.hot_share});
  writes.push_back({sequencer(index, 0x24), s.hot_index});
  writes.push_back({sequencer(index, 0x28), uint32_t(s.maps[0] | s.maps[1] << 8 | s.maps[2] << 16 | s.maps[3] << 24)});
  writes.push_back({sequencer(index, 0x30), uint32_t(s.operand)});
  writes.push_back({sequencer(index, 0x34), uint32_t(s.operand >> 32)});
}

// The probe counts events since the last call.
HostProbe probe_since(const HostProbe& before) {
  HostProbe d = host_probe;
  for (unsigned p = 0; p < 16; p++) {
    d.accepts[p] -= before.accepts[p];
    d.results[p] -= before.results[p];
  }
  for (unsigned i = 0; i < 12; i++)
    d.idle_host_pins[i] -= before.idle_host_pins[i];
  d.host_offered -= before.host_offered;
  d.host_taken -= before.host_taken;
  d.host_results -= before.host_results;
  return d;
}

void expect_idle_host_pins(Bench& b, const HostProbe& d) {
  for (unsigned i = 1; i < 12; i++)
    b.expect(d.idle_host_pins[i] == 0, "sequencer " + std::to_string(i) + " has a host pin high in " +
                                           std::to_string(d.idle_host_pins[i]) + " cycles");
}

// TESTS
// Host calls to every port but 4, mixed with port 4 calls on the same
// element, under packet traffic. Each refused call must be answered with
// reason 5 in its place in the command order and must never reach a
// sequencer or the engine.
void test_host_port_rule(Bench& b, unsigned length) {
  host_probe = HostProbe();
  if (!b.setup())
    return;
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++)
      b.send(p, b.random_frame(64, 160, false));
  b.board.run_ns(2000);
  HostProbe before = host_probe;

  // A refused update would overwrite the element that the fetch-adds count.
  const unsigned ports[] = {0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 36, 0x84, 0xF4, 0xFF};
  std::vector<HostCommand> batch;
  unsigned port4_calls = 0;
  for (unsigned k = 0; k < sizeof(ports) / sizeof(ports[0]); k++) {
    uint32_t element = 10 + k % 6;
    batch.push_back({4, Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, Bench::index_key(element), k + 1)});
    batch.push_back({ports[k], Bench::make_call(mapmodel::UPDATE, MAP_SEQ_ARRAY, Bench::index_key(element),
                                                0xBAD00000u + ports[k])});
    port4_calls++;
  }
  // refusals back to back, then behind an outstanding call
  for (unsigned port : {5u, 15u, 0u})
    batch.push_back({port, Bench::make_call(mapmodel::INSERT, MAP_SEQ_HASH, Bench::index_key(port), 1)});
  batch.push_back({4, Bench::make_call(mapmodel::LPM_LOOKUP, MAP_LPM, mapmodel::lpm_key(0x0A010203u))});
  batch.push_back({6, Bench::make_call(mapmodel::FENCE, MAP_LPM, mapmodel::Key{})});
  port4_calls++;
  run_host_batch(b, batch, 12, "pipelined");
  run_host_batch(b, batch, 1, "one at a time");
  port4_calls *= 2;

  // A refusal behind a held port 4 call waits for its result.
  std::vector<HostCommand> held = {
      {4, Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, Bench::index_key(10), 0x40)},
      {5, Bench::make_call(mapmodel::UPDATE, MAP_SEQ_ARRAY, Bench::index_key(10), 0xBAD00005u)},
      {0x84, Bench::make_call(mapmodel::UPDATE, MAP_SEQ_ARRAY, Bench::index_key(10), 0xBAD00084u)},
      {4, Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, Bench::index_key(10), 0x80)},
      {15, Bench::make_call(mapmodel::UPDATE, MAP_SEQ_ARRAY, Bench::index_key(10), 0xBAD0000Fu)}};
  run_host_batch(b, held, 12, "held", 20000.0);
  port4_calls += 2;

  // nothing reached a sequencer port
  b.board.run_ns(2000);
  HostProbe d = probe_since(before);
  b.expect(d.host_offered == port4_calls && d.host_taken == port4_calls,
           "bridge offered " + std::to_string(d.host_offered) + " and passed " + std::to_string(d.host_taken) +
               " host calls, expected " + std::to_string(port4_calls));
  b.expect(d.accepts[4] == port4_calls, "port 4 took " + std::to_string(d.accepts[4]) + " calls, expected " +
                                            std::to_string(port4_calls));
  for (unsigned p = 5; p < 16; p++)
    b.expect(d.accepts[p] == 0 && d.results[p] == 0, "port " + std::to_string(p) + " took " +
                                                          std::to_string(d.accepts[p]) + " calls");
  expect_idle_host_pins(b, d);
  for (unsigned i = 1; i < 12; i++) {
    uint32_t status = b.board.reg_read(sequencer(i, 0x08));
    uint32_t issued = b.board.reg_read(sequencer(i, 0x58));
    uint32_t errors = b.board.reg_read(sequencer(i, 0x5C));
    b.expect(status == 0 && issued == 0 && errors == 0, "sequencer " + std::to_string(i) + " status " + hex64(status) +
                                                            " issued " + std::to_string(issued) + " errors " + hex64(errors));
  }

  // the elements and keys that refused calls would have written
  std::vector<Call> reads;
  for (uint32_t element = 10; element < 16; element++)
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_SEQ_ARRAY, Bench::index_key(element)));
  for (unsigned port : {5u, 15u, 0u})
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_SEQ_HASH, Bench::index_key(port)));
  b.host_calls(reads);
  std::printf("PORT %u refused calls, %u port 4 calls, port 4 took %llu\n", unsigned(2 * batch.size() + held.size() - port4_calls),
              port4_calls, (unsigned long long)d.accepts[4]);

  if (!b.drain())
    return;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  b.check_trace_exact(b.read_trace(records));
}

// Sequencers 1 to 11 ignore the host mode bit, start a run on a CONTROL write
// of START with the bit set, keep running through a later host mode request
// and a refused host call to their port, and finish with the model's
// signature.
void test_sequencer_no_host(Bench& b, unsigned length) {
  host_probe = HostProbe();
  if (!b.setup())
    return;
  HostProbe before = host_probe;

  for (unsigned i = 1; i < 12; i++) {
    std::string name = "sequencer " + std::to_string(i);
    uint32_t id = b.board.reg_read(sequencer(i, 0x00));
    b.expect(id == (0x53455100u | i), name + " ID " + hex64(id));
    b.board.reg_write(sequencer(i, 0x04), 0x100);
    uint32_t control = b.board.reg_read(sequencer(i, 0x04));
    uint32_t status = b.board.reg_read(sequencer(i, 0x08));
    b.expect(control == 0, name + " CONTROL reads " + hex64(control) + " after a host mode request");
    b.expect(status == 0, name + " STATUS " + hex64(status) + " after a host mode request");
  }
  b.board.run_ns(5000);
  for (unsigned i = 1; i < 12; i++) {
    uint32_t status = b.board.reg_read(sequencer(i, 0x08));
    b.expect((status & 0xC) == 0, "sequencer " + std::to_string(i) + " STATUS " + hex64(status) + " 5 us after the request");
  }

  // Sequencer 11 writes maps 4 and 5, the others read maps nobody writes.
  mapmodel::SequencerSettings settings[12];
  for (unsigned i = 1; i < 12; i++) {
    mapmodel::SequencerSettings& s = settings[i];
    s.seed = 0x2468ACEu * i + 17;
    s.hot_share = 32 * (i % 3);
    s.hot_index = i;
    if (i == 11) {
      s.key_space = 5;
      s.maps[0] = MAP_SEQ_HASH;
      s.maps[1] = MAP_SEQ_ARRAY;
      s.operand = 0x0000000300000005ull;
      const unsigned ops[8][3] = {{mapmodel::INSERT, 0, 0}, {mapmodel::FETCH_ADD, 0, 0}, {mapmodel::LOOKUP, 0, 0},
                                  {mapmodel::UPDATE, 0, 0}, {mapmodel::DELETE, 0, 0}, {mapmodel::CMPXCHG, 0, 0},
                                  {mapmodel::FETCH_ADD, 1, 1}, {mapmodel::LOOKUP, 1, 1}};
      for (unsigned t = 0; t < 64; t++)
        s.table[t] = mapmodel::sequencer_entry(ops[t % 8][0], ops[t % 8][1], ops[t % 8][2], t % 5 == 0);
    } else {
      s.key_space = 4 + i;
      s.index_base = i << 20;
      s.maps[0] = MAP_FLOW;
      s.maps[1] = MAP_LPM;
      s.maps[2] = MAP_COUNTER;
      for (unsigned t = 0; t < 64; t++) {
        unsigned pick = (t + i) % 5;
        s.table[t] = pick == 0   ? mapmodel::sequencer_entry(mapmodel::LOOKUP, 0, mapmodel::SEQ_KEY_HASHED)
                     : pick == 1 ? mapmodel::sequencer_entry(mapmodel::FENCE, 1, mapmodel::SEQ_KEY_ZERO)
                     : pick == 2 ? mapmodel::sequencer_entry(mapmodel::LOOKUP, 2, mapmodel::SEQ_KEY_INDEX)
                                 : mapmodel::sequencer_entry(mapmodel::LPM_LOOKUP, 1, mapmodel::SEQ_KEY_ADDRESS);
      }
    }
  }
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned i = 1; i < 12; i++)
    program_sequencer(writes, i, settings[i], length, 16);
  write_batch(b, writes);

  // START with the host mode bit set
  writes.clear();
  for (unsigned i = 1; i < 12; i++)
    writes.push_back({sequencer(i, 0x04), 0x101});
  write_batch(b, writes);
  for (unsigned i = 1; i < 12; i++) {
    uint32_t status = b.board.reg_read(sequencer(i, 0x08));
    b.expect((status & 1) == 1 && (status & 0xC) == 0,
             "sequencer " + std::to_string(i) + " STATUS " + hex64(status) + " after START with the host mode bit");
  }

  // A host mode request in the middle of the run must not end it, and a host
  // call to a running sequencer's port is refused.
  writes.clear();
  for (unsigned i = 1; i < 12; i++)
    writes.push_back({sequencer(i, 0x04), 0x100});
  write_batch(b, writes);
  std::vector<HostCommand> batch;
  for (unsigned i = 1; i < 12; i++)
    batch.push_back({4 + i, Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, Bench::index_key(i), 1)});
  run_host_batch(b, batch, 12, "to running sequencers");
  for (unsigned i = 1; i < 12; i++) {
    uint32_t status = b.board.reg_read(sequencer(i, 0x08));
    b.expect((status & 0xD) == 1, "sequencer " + std::to_string(i) + " STATUS " + hex64(status) +
                                      " after a host mode request during its run");
  }

  for (unsigned i = 1; i < 12; i++)
    if (!b.board.run_until([&] { return (b.board.reg_read(sequencer(i, 0x08)) & 2) != 0; }, 4e6)) {
      b.log.fail("sequencer " + std::to_string(i) + " run not done");
      return;
    }
  for (unsigned i = 1; i < 12; i++) {
    std::string name = "sequencer " + std::to_string(i);
    uint32_t status = b.board.reg_read(sequencer(i, 0x08));
    uint32_t control = b.board.reg_read(sequencer(i, 0x04));
    uint32_t issued = b.board.reg_read(sequencer(i, 0x58));
    uint32_t results = b.board.reg_read(sequencer(i, 0x54));
    uint32_t errors = b.board.reg_read(sequencer(i, 0x5C));
    uint32_t signature = b.board.reg_read(sequencer(i, 0x50));
    Engine copy = b.model;
    mapmodel::SequencerRun run = mapmodel::run_sequencer(i == 11 ? b.model : copy, settings[i], length);
    b.expect(status == 2 && control == 0, name + " STATUS " + hex64(status) + " CONTROL " + hex64(control) + " at the end");
    b.expect(issued == length && results == length,
             name + " issued " + std::to_string(issued) + " results " + std::to_string(results) + " of " + std::to_string(length));
    b.expect(errors == 0, name + " errors " + hex64(errors));
    b.expect(signature == run.signature, name + " signature " + hex64(signature) + ", model " + hex64(run.signature));
    std::printf("SEQ %u issued %u signature %08x model %08x\n", i, issued, signature, run.signature);
  }

  HostProbe d = probe_since(before);
  for (unsigned i = 1; i < 12; i++)
    b.expect(d.accepts[4 + i] == length && d.results[4 + i] == length,
             "port " + std::to_string(4 + i) + " took " + std::to_string(d.accepts[4 + i]) + " calls and gave " +
                 std::to_string(d.results[4 + i]) + " results");
  b.expect(d.host_offered == 0 && d.accepts[4] == 0, "a refused host call reached port 4");
  expect_idle_host_pins(b, d);

  // the writer's maps afterwards
  std::vector<Call> reads;
  for (uint32_t index = 0; index < 32; index++) {
    mapmodel::Key k{};
    mapmodel::key_from_index(index, k);
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_SEQ_HASH, k));
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_SEQ_ARRAY, Bench::index_key(index)));
  }
  b.host_calls(reads);
}

// Port 4 fills to its 16 outstanding calls while the host link holds its
// responses back, and every response then leaves in command order. A trie
// change loaded through port 4 is then seen by the packet-path lookups.
void test_host_pipeline(Bench& b, unsigned length) {
  host_probe = HostProbe();
  if (!b.setup())
    return;
  HostProbe before = host_probe;
  host_probe.port4_peak = host_probe.port4_outstanding;
  host_probe.bridge_peak = host_probe.bridge_outstanding;

  // Fetch-adds on one element give each result a value that only its own
  // place in the order can give.
  std::vector<Call> calls;
  const auto& pool = b.tuples.pool();
  for (unsigned i = 0; i < length; i++) {
    const FiveTuple& t = pool[i % pool.size()];
    switch (i % 4) {
    case 0: calls.push_back(Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, Bench::index_key(33), i + 1)); break;
    case 1: calls.push_back(Bench::make_call(mapmodel::LPM_LOOKUP, MAP_LPM, mapmodel::lpm_key(t.destination))); break;
    case 2: {
      mapmodel::Key k{};
      mapmodel::key_from_index(i, k);
      calls.push_back(Bench::make_call(mapmodel::UPDATE, MAP_SEQ_HASH, k, 3ull * i));
      break;
    }
    default: calls.push_back(Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, Bench::index_key(33), 1ull << 40)); break;
    }
  }

  // TXE# is held high while every call is sent.
  b.board.chip.buffer_limit = 1;
  for (const auto& c : calls)
    b.board.host_call_send(4, c);
  uint64_t taken_before = 0;
  do {
    taken_before = host_probe.host_taken;
    b.board.run_ns(20000);
  } while (host_probe.host_taken != taken_before && b.board.now_ps() < 4e9);
  HostProbe held = probe_since(before);
  b.expect(host_probe.port4_peak == 16, "port 4 peaked at " + std::to_string(host_probe.port4_peak) +
                                            " outstanding calls with the responses held, expected 16");
  b.expect(host_probe.bridge_peak <= 16, "bridge had " + std::to_string(host_probe.bridge_peak) + " host calls outstanding");
  std::printf("PIPE with TXE# high: %llu of %u calls taken, port 4 peak %u, bridge peak %u\n",
              (unsigned long long)held.host_taken, length, host_probe.port4_peak, host_probe.bridge_peak);

  // The held results leave with TXE# and RXF# stalled on a tenth of the
  // edges, so bytes are refused and offered again through the pins' flops.
  b.board.chip.buffer_limit = 16384;
  b.board.chip.stall_percent = 10;
  uint64_t refused_before = b.board.chip.refused_writes;
  for (size_t i = 0; i < calls.size(); i++) {
    Result got = b.board.host_call_take();
    Result want = b.model.execute(calls[i]);
    if (!(got == want)) {
      b.log.fail("held call " + std::to_string(i) + " " + mapmodel::op_name(calls[i].op) + ": status " +
                 std::to_string(got.status) + " value " + hex64(got.value) + ", model " + std::to_string(want.status) +
                 " " + hex64(want.value));
      break;
    }
  }
  b.board.chip.stall_percent = 0;
  b.expect(b.board.chip.refused_writes > refused_before, "no byte refused while the results left");
  std::printf("PIPE held results sent with flag stalls: %llu offers refused by the chip model\n",
              (unsigned long long)(b.board.chip.refused_writes - refused_before));
  b.link_clean();
  HostProbe d = probe_since(before);
  b.expect(d.accepts[4] == length && d.results[4] == length, "port 4 took " + std::to_string(d.accepts[4]) +
                                                                 " calls and gave " + std::to_string(d.results[4]));

  // TRIE CHANGE THROUGH PORT 4
  // The builder repeats the load of setup, so its next build writes only the change.
  mapmodel::TrieBuilder trie(TRIE_BASE, TRIE_NODES);
  trie.add(0x0A000000u, 8, 1);
  trie.add(0x0A010000u, 16, 2);
  trie.add(0xC0A80000u, 16, 3);
  trie.add(0xC0A80500u, 24, 4);
  trie.add(0xAC100000u, 12, 5);
  trie.add(0x08080808u, 32, 6);
  trie.add(0x64400000u, 10, 7);
  trie.build();
  trie.add(0x08080000u, 16, 9);
  trie.add(0x0B000000u, 8, 10);
  trie.add(0x0B0C0D00u, 24, 11);
  std::vector<Call> writes;
  for (const auto& w : trie.build()) {
    uint32_t element = ((w.word - TRIE_BASE) * 2 + w.lane) * 8;
    writes.push_back(Bench::make_call(mapmodel::UPDATE, MAP_TRIE, Bench::index_key(element), w.value));
  }
  b.host_calls(writes);

  const uint32_t destinations[] = {0x0B0C0D07u, 0x0B0C0E07u, 0x0B630000u, 0x08080101u, 0x08080808u, 0x0A010203u,
                                   0xC0A80509u, 0x0C000001u};
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < 24; i++) {
      FiveTuple t = b.tuples.draw(17);
      t.destination = destinations[(i + p) % 8];
      b.send(p, make_frame(FrameKind::UDP, 64 + 4 * i, t));
    }
  if (!b.drain())
    return;
  b.check_counters();
  uint32_t records;
  if (!b.stop_trace(records))
    return;
  std::vector<Record> all = b.read_trace(records);
  b.check_trace_exact(all);

  // LPM records against the builder's own search
  unsigned hits = 0;
  for (unsigned p = 0; p < 4; p++) {
    size_t frame = 0;
    for (const auto& r : all) {
      if (r.port != p || r.kind != 2)
        continue;
      while (frame < b.sent[p].size() && !b.sent[p][frame].calls)
        frame++;
      if (frame == b.sent[p].size())
        break;
      uint16_t route = trie.reference_lookup(b.sent[p][frame].tuple.destination);
      bool ok = route == 0 ? r.status == mapmodel::NOT_FOUND : r.status == mapmodel::OK && r.value == route;
      b.expect(ok, "port " + std::to_string(p) + " LPM record " + describe(r) + ", route " + std::to_string(route));
      hits += route != 0 && ok;
      frame++;
    }
  }
  b.expect(hits >= 4 * 21, "only " + std::to_string(hits) + " packet LPM lookups hit a route");
  std::printf("PIPE packet LPM lookups hitting a route: %u\n", hits);
}

// A call that sequencer 0 does not take, and then a call whose result is held
// past the 65,536-cycle timeout, are answered with reason 7. The late result
// and that of a second timed-out call are dropped, and the calls after them
// get their own results.
void test_host_late_result(Bench& b, unsigned length) {
  host_probe = HostProbe();
  if (!b.setup())
    return;
  HostProbe before = host_probe;
  const mapmodel::Key element = Bench::index_key(40);

  // Outside host mode sequencer 0 never takes the call, so it times out
  // after 4,096 cycles without reaching the engine.
  b.board.reg_write(sequencer(0, 0x04), 0);
  if (!b.board.run_until([&] { return (b.board.reg_read(sequencer(0, 0x08)) & 0xC) == 0; }, 20000)) {
    b.log.fail("sequencer 0 does not leave host mode");
    return;
  }
  Call refused = Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 0x5000);
  b.board.host_call_send(4, refused);
  uint8_t refused_tag = b.board.pending_tags.back();
  b.board.pending_tags.clear();
  uint64_t refused_ps = b.board.now_ps();
  HostResponse r;
  bool answered = b.board.raw_response(r, 400000.0);
  double refused_us = (b.board.now_ps() - refused_ps) / 1e6;
  b.expect(answered && refused_with(r, refused_tag, 7), "call outside host mode: " + (answered ? describe(r) : "no response"));
  b.expect(refused_us > 81.0, "call outside host mode timed out after " + std::to_string(refused_us) + " us");
  HostProbe d = probe_since(before);
  b.expect(d.accepts[4] == 0 && d.host_taken == 0, "call outside host mode reached port 4");
  if (!b.enter_host_mode())
    return;

  host_probe.hold_port4 = true;
  Call first = Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 5);
  Call second = Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 0x70);
  b.board.host_call_send(4, first);
  b.board.host_call_send(4, second);
  uint8_t first_tag = b.board.pending_tags[b.board.pending_tags.size() - 2];
  uint8_t second_tag = b.board.pending_tags.back();
  b.board.pending_tags.clear();

  // Each call becomes the head in turn, so the two timeouts come about
  // 1.31 ms apart.
  uint64_t sent_ps = b.board.now_ps();
  answered = b.board.raw_response(r, 3000000.0);
  double first_us = (b.board.now_ps() - sent_ps) / 1e6;
  b.expect(answered && refused_with(r, first_tag, 7), "first held call: " + (answered ? describe(r) : "no response"));
  b.expect(first_us > 1300.0, "first held call timed out after " + std::to_string(first_us) + " us");
  answered = b.board.raw_response(r, 3000000.0);
  double second_us = (b.board.now_ps() - sent_ps) / 1e6;
  b.expect(answered && refused_with(r, second_tag, 7), "second held call: " + (answered ? describe(r) : "no response"));
  std::printf("LATE timeouts after %.0f us and %.0f us, outside host mode after %.1f us\n", first_us, second_us,
              refused_us);

  // Both calls took effect in the engine, and their results still wait.
  b.model.execute(first);
  b.model.execute(second);
  d = probe_since(before);
  b.expect(d.accepts[4] == 2 && d.results[4] == 0, "port 4 took " + std::to_string(d.accepts[4]) +
                                                       " calls and gave " + std::to_string(d.results[4]) + " results during the hold");

  // A third call, a refused call and a register read are sent while the
  // results are still held. The refusal and the read wait for the third
  // call, and the two late results must be dropped, not given to the third.
  Call third = Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 0x900);
  b.board.host_call_send(4, third);
  uint8_t third_tag = b.board.pending_tags.back();
  b.board.host_call_send(9, third);
  uint8_t refused_late_tag = b.board.pending_tags.back();
  b.board.send_command(0x02, {uint8_t(ENGINE_ID), uint8_t(ENGINE_ID >> 8)});
  uint8_t read_tag = b.board.pending_tags.back();
  b.board.pending_tags.clear();
  answered = b.board.raw_response(r, 10000.0);
  b.expect(!answered, "response during the hold: " + (answered ? describe(r) : std::string()));
  host_probe.hold_port4 = false;

  Result want = b.model.execute(third);
  answered = b.board.raw_response(r, 400000.0);
  Result got{0xFF, 0};
  if (answered && r.check_good && r.tag == third_tag && r.code == 0x83 && r.payload.size() == 9) {
    got.status = r.payload[0];
    got.value = 0;
    for (int i = 0; i < 8; i++)
      got.value |= uint64_t(r.payload[1 + i]) << (8 * i);
  }
  b.expect(got == want, "call after the timeouts: " + (answered ? describe(r) : std::string("no response")) + " value " +
                            hex64(got.value) + ", own result " + std::to_string(want.status) + " " + hex64(want.value));
  answered = b.board.raw_response(r, 400000.0);
  b.expect(answered && refused_with(r, refused_late_tag, 5),
           "call to port 9 after the held call: " + (answered ? describe(r) : std::string("no response")));
  answered = b.board.raw_response(r, 400000.0);
  b.expect(answered && r.check_good && r.tag == read_tag && r.code == 0x82 && r.payload.size() == 4 &&
               r.payload[0] == 0x45 && r.payload[3] == 0x4D,
           "register read after the held call: " + (answered ? describe(r) : std::string("no response")));

  // later calls and other commands run as usual
  std::vector<Call> calls;
  for (unsigned i = 0; i < length; i++)
    calls.push_back(Bench::make_call(i % 2 ? mapmodel::LOOKUP : mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, i));
  b.host_calls(calls);
  b.expect(b.board.reg_read(ENGINE_ID) == 0x4D415045u, "engine ID after the late results");
  d = probe_since(before);
  b.expect(d.accepts[4] == 3 + length && d.results[4] == 3 + length,
           "port 4 took " + std::to_string(d.accepts[4]) + " calls and gave " + std::to_string(d.results[4]) + " results");
  b.expect(d.host_results == 3 + length, "bridge took " + std::to_string(d.host_results) + " results");
  std::printf("LATE port 4 calls %llu, results %llu\n", (unsigned long long)d.accepts[4], (unsigned long long)d.results[4]);
}
