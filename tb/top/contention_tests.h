// Same-entry contention between packet ports, sequencers and host calls.
// Included by tests.cpp after probe_tests.h.

// A sequencer makes a flow key when the low 13 bytes of key_from_index read
// as a TCP or UDP five-tuple, so frames of that tuple look up the very entry
// that the sequencer writes.
FiveTuple tuple_of_index(uint32_t index) {
  mapmodel::Key k;
  mapmodel::key_from_index(index, k);
  FiveTuple t;
  t.source = uint32_t(k.bytes[0]) << 24 | uint32_t(k.bytes[1]) << 16 | uint32_t(k.bytes[2]) << 8 | k.bytes[3];
  t.destination = uint32_t(k.bytes[4]) << 24 | uint32_t(k.bytes[5]) << 16 | uint32_t(k.bytes[6]) << 8 | k.bytes[7];
  t.source_port = uint16_t(k.bytes[8] << 8 | k.bytes[9]);
  t.destination_port = uint16_t(k.bytes[10] << 8 | k.bytes[11]);
  t.protocol = k.bytes[12];
  return t;
}

std::vector<uint32_t> flow_indices(unsigned count) {
  std::vector<uint32_t> out;
  for (uint32_t i = 1; out.size() < count; i++) {
    mapmodel::Key k;
    mapmodel::key_from_index(i, k);
    if (k.bytes[12] == 6 || k.bytes[12] == 17)
      out.push_back(i);
  }
  return out;
}

// Sequencers with hot shares of a quarter and more aim at the flow entries
// of the hot tuples and at the packet counters, while the ports look them
// up and add to them and the host rewrites them. Every result is checked
// against the commit-order replay, the trace against the port results and
// each signature against the model stream.
void test_contention(Bench& b, unsigned length) {
  probe_begin();
  if (!b.setup())
    return;

  // HOT FLOW ENTRIES
  std::vector<uint32_t> hot = flow_indices(4);
  std::vector<Call> inserts;
  for (unsigned k = 0; k < hot.size(); k++) {
    FiveTuple t = tuple_of_index(hot[k]);
    Frame probe = make_frame(t.protocol == 6 ? FrameKind::TCP : FrameKind::UDP, 64, t);
    Call c[3];
    frame_calls(probe, 0, packet_maps, c);
    mapmodel::Key sequencer_key;
    mapmodel::key_from_index(hot[k], sequencer_key);
    if (!(mapmodel::key_mask(sequencer_key, 12) == mapmodel::key_mask(c[0].key, 12))) {
      b.log.fail("flow key of index " + std::to_string(hot[k]) + " differs from the sequencer key");
      return;
    }
    inserts.push_back(Bench::make_call(mapmodel::UPDATE, MAP_FLOW, c[0].key, 0x7000 + k));
  }
  if (!b.host_calls(inserts) || !probe_start(b))
    return;

  // SEQUENCERS
  struct Plan {
    unsigned index, map, form, hot_share;
    uint32_t hot_index, key_space, index_base, rate;
  };
  const Plan plans[] = {
      {1, MAP_FLOW, mapmodel::SEQ_KEY_HASHED, 64, hot[0], 3, hot[0] & ~7u, 32},
      {2, MAP_FLOW, mapmodel::SEQ_KEY_HASHED, 128, hot[1], 3, hot[1] & ~7u, 32},
      {3, MAP_COUNTER, mapmodel::SEQ_KEY_INDEX, 64, 0, 4, 0, 32},
      {4, MAP_COUNTER, mapmodel::SEQ_KEY_INDEX, 128, 5, 4, 0, 32},
      {5, MAP_COUNTER, mapmodel::SEQ_KEY_INDEX, 256, 8, 4, 0, 64},
      {6, MAP_FLOW, mapmodel::SEQ_KEY_HASHED, 96, hot[2], 2, hot[2] & ~3u, 48},
  };
  std::vector<unsigned> running;
  mapmodel::SequencerSettings settings[12];
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (const Plan& plan : plans) {
    mapmodel::SequencerSettings& s = settings[plan.index];
    s.seed = 0x9E3779B9u * (plan.index + 3 * b.below(1000));
    s.key_space = plan.key_space;
    s.index_base = plan.index_base;
    s.hot_share = plan.hot_share;
    s.hot_index = plan.hot_index;
    s.maps[0] = uint8_t(plan.map);
    s.operand = 0x0000000100000000ull * plan.index + 0x40;
    const unsigned flow_ops[8] = {mapmodel::LOOKUP, mapmodel::UPDATE, mapmodel::FETCH_ADD, mapmodel::CMPXCHG,
                                  mapmodel::INSERT, mapmodel::FETCH_ADD, mapmodel::DELETE, mapmodel::REPLACE};
    const unsigned counter_ops[8] = {mapmodel::FETCH_ADD, mapmodel::FETCH_ADD, mapmodel::LOOKUP, mapmodel::UPDATE,
                                     mapmodel::CMPXCHG, mapmodel::FETCH_ADD, mapmodel::REPLACE, mapmodel::FETCH_ADD};
    for (unsigned t = 0; t < 64; t++) {
      unsigned op = plan.map == MAP_FLOW ? flow_ops[t % 8] : counter_ops[t % 8];
      s.table[t] = mapmodel::sequencer_entry(op, 0, plan.form, t % 3 == 1);
    }
    program_sequencer(writes, plan.index, s, length * 4, plan.rate);
    running.push_back(plan.index);
  }
  write_batch(b, writes);

  // FRAMES
  // Half the frames of each port carry a hot tuple.
  for (unsigned p = 0; p < 4; p++)
    for (unsigned i = 0; i < length; i++) {
      if (b.below(2) == 0) {
        FiveTuple t = tuple_of_index(hot[b.below(unsigned(hot.size()))]);
        b.send(p, make_frame(t.protocol == 6 ? FrameKind::TCP : FrameKind::UDP, 64 + b.below(40), t));
      } else {
        b.send(p, b.random_frame(64, 128, false));
      }
    }
  b.board.run_ns(3000);
  start_sequencers(b, running);

  // HOST UPDATES IN BETWEEN
  // The host rewrites the hot flow entries and the counters while the
  // traffic runs. Each response must be the result the probe saw at port 4.
  std::vector<Call> host_sent;
  std::vector<Result> host_got;
  unsigned rounds = 0;
  auto busy = [&] {
    if (!b.phys_idle())
      return true;
    for (const Plan& plan : plans)
      if (engine_probe.call_cycles[4 + plan.index].size() < length * 4)
        return true;
    return false;
  };
  while (busy() && rounds < 400) {
    std::vector<Call> batch;
    for (unsigned k = 0; k < 6; k++) {
      unsigned pick = b.below(4);
      if (pick == 0) {
        Call c[3];
        frame_calls(make_frame(FrameKind::TCP, 64, tuple_of_index(hot[b.below(unsigned(hot.size()))])), 0, packet_maps, c);
        batch.push_back(Bench::make_call(mapmodel::UPDATE, MAP_FLOW, c[0].key, 0x8000 + rounds));
      } else if (pick == 1) {
        batch.push_back(Bench::make_call(mapmodel::UPDATE, MAP_COUNTER, Bench::index_key(b.below(16)), 1000000ull * rounds));
      } else {
        batch.push_back(Bench::make_call(mapmodel::FETCH_ADD, MAP_COUNTER, Bench::index_key(b.below(16)), 3 + k));
      }
    }
    for (const auto& c : batch)
      b.board.host_call_send(4, c);
    for (const auto& c : batch) {
      host_sent.push_back(c);
      host_got.push_back(b.board.host_call_take());
    }
    b.board.run_ns(1000 + b.below(3000));
    rounds++;
  }
  if (!wait_sequencers(b, running, 4e6) || !b.drain())
    return;

  // FINAL STATE
  // From here the host's model is the replayed one.
  b.model = engine_probe.model;
  b.check_counters();
  std::vector<Call> reads;
  for (uint32_t index = 0; index < 16; index++)
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_COUNTER, Bench::index_key(index)));
  for (uint32_t index : hot) {
    mapmodel::Key k;
    mapmodel::key_from_index(index, k);
    reads.push_back(Bench::make_call(mapmodel::LOOKUP, MAP_FLOW, k));
  }
  size_t host_before_reads = engine_probe.results[4].size();
  b.host_calls(reads);
  b.expect(engine_probe.results[4].size() == host_before_reads + reads.size(), "port 4 results during the final reads");

  // HOST RESPONSES AGAINST PORT 4
  const auto& port4 = engine_probe.results[4];
  b.expect(port4.size() >= host_got.size(), "port 4 gave " + std::to_string(port4.size()) + " results for " +
                                                std::to_string(host_got.size()) + " host calls");
  for (size_t i = 0; i < host_got.size() && i < port4.size(); i++)
    if (!(host_got[i] == port4[i].result) || port4[i].call.op != host_sent[i].op) {
      b.log.fail("host call " + std::to_string(i) + " answered " + hex64(host_got[i].value) + ", port 4 gave " +
                 hex64(port4[i].result.value));
      break;
    }

  // PACKET CALLS IN FRAME ORDER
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

  for (const Plan& plan : plans)
    check_sequencer_against_probe(b, plan.index, settings[plan.index], length * 4);

  uint32_t records;
  if (!b.stop_trace(records))
    return;
  const size_t first[4] = {0, 0, 0, 0};
  const unsigned first_seq[4] = {0, 0, 0, 0};
  check_records_against_probe(b, b.read_trace(records), first, first_seq, "trace");
  b.expect(b.board.reg_read(TRACE_DROPS) == 0, "trace dropped records");

  // The run must have put calls of several ports on one entry.
  unsigned shared = 0;
  for (const auto& e : engine_probe.entry_ports) {
    bool packet = (e.second & 0xF) != 0, host = (e.second & 0x10) != 0, sequencers = (e.second & 0xFFE0) != 0;
    shared += packet && host && sequencers;
  }
  b.expect(shared >= 4, "only " + std::to_string(shared) + " entries saw packet, host and sequencer calls");
  b.expect(engine_probe.same_bucket_waits > 100, "only " + std::to_string(engine_probe.same_bucket_waits) +
                                                      " calls accepted behind a call of their bucket");
  std::printf("CONTENTION %llu commits, %llu forwarded, %llu accepted behind their bucket, %u entries shared by packet, "
              "host and sequencer calls, %zu host calls\n",
              (unsigned long long)engine_probe.commits, (unsigned long long)engine_probe.forwarded,
              (unsigned long long)engine_probe.same_bucket_waits, shared, host_got.size());
  probe_report(b);
}
