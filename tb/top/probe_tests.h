// Helpers of the tests that check the engine ports through engine_probe.sv.
// Included by tests.cpp after host_tests.h.

// PROBE
void probe_begin() {
  engine_probe.clear();
  host_probe = HostProbe();
}

// Checking starts from the host's model while nothing is in flight.
bool probe_start(Bench& b) {
  if (!b.board.run_until([&] { return !engine_probe.in_flight(); }, 20000)) {
    b.log.fail("calls still in flight before the probe starts");
    return false;
  }
  engine_probe.start(b.model);
  return true;
}

void probe_report(Bench& b) {
  if (engine_probe.fault_count == 0)
    return;
  b.log.fail("engine ports: " + std::to_string(engine_probe.fault_count) + " faults, first " + engine_probe.faults[0]);
  for (size_t i = 1; i < engine_probe.faults.size() && i < 6; i++)
    b.log.fail("engine ports: " + engine_probe.faults[i]);
}

unsigned record_kind(unsigned op) { return op == mapmodel::LOOKUP ? 0 : op == mapmodel::FETCH_ADD ? 1 : 2; }

// Each packet port's trace records against the results the probe saw at
// that port from result first on. Frame numbers count on from first_seq.
void check_records_against_probe(Bench& b, const std::vector<Record>& records, const size_t first[4],
                                 const unsigned first_seq[4], const std::string& label) {
  for (unsigned p = 0; p < 4; p++) {
    std::vector<Record> got;
    for (const auto& r : records)
      if (r.port == p)
        got.push_back(r);
    const auto& seen = engine_probe.results[p];
    size_t want_count = seen.size() > first[p] ? seen.size() - first[p] : 0;
    if (got.size() != want_count)
      b.log.fail(label + ": port " + std::to_string(p) + " has " + std::to_string(got.size()) + " records, the port gave " +
                 std::to_string(want_count) + " results");
    for (size_t i = 0; i < got.size() && i < want_count; i++) {
      const PortResult& s = seen[first[p] + i];
      Record want;
      want.port = p;
      want.kind = record_kind(s.call.op);
      want.status = s.result.status;
      want.value = s.result.value;
      want.seq = (first_seq[p] + unsigned(i / 3)) & 0x1FF;
      if (!Bench::same(got[i], want)) {
        b.log.fail(label + ": port " + std::to_string(p) + " record " + std::to_string(i) + " " + describe(got[i]) +
                   ", expected " + describe(want));
        break;
      }
    }
  }
}

// SEQUENCERS
void start_sequencers(Bench& b, const std::vector<unsigned>& indices) {
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned i : indices)
    writes.push_back({sequencer(i, 0x04), 1});
  write_batch(b, writes);
}

bool wait_sequencers(Bench& b, const std::vector<unsigned>& indices, double timeout_ns) {
  for (unsigned i : indices)
    if (!b.board.run_until([&] { return (b.board.reg_read(sequencer(i, 0x08)) & 2) != 0; }, timeout_ns)) {
      b.log.fail("sequencer " + std::to_string(i) + " run not done");
      return false;
    }
  return true;
}

// The calls at the sequencer's port must be the model stream, and its
// signature the model's signature over the results the probe checked.
void check_sequencer_against_probe(Bench& b, unsigned index, const mapmodel::SequencerSettings& settings, uint32_t length) {
  std::string name = "sequencer " + std::to_string(index);
  uint32_t issued = b.board.reg_read(sequencer(index, 0x58));
  uint32_t results = b.board.reg_read(sequencer(index, 0x54));
  uint32_t errors = b.board.reg_read(sequencer(index, 0x5C));
  uint32_t signature = b.board.reg_read(sequencer(index, 0x50));
  const auto& seen = engine_probe.results[4 + index];
  b.expect(issued == length && results == length && seen.size() == length,
           name + " issued " + std::to_string(issued) + " results " + std::to_string(results) + ", port gave " +
               std::to_string(seen.size()) + " of " + std::to_string(length));

  mapmodel::SequencerStream stream(settings);
  uint32_t model_signature = mapmodel::SEQ_SIGNATURE_START;
  unsigned order_errors = 0;
  for (size_t n = 0; n < seen.size(); n++) {
    mapmodel::Call want = stream.next();
    const mapmodel::Call& got = seen[n].call;
    bool same_call = got.op == want.op && got.map == want.map && got.key == want.key && got.operand == want.operand &&
                     got.compare == 0;
    if (!same_call) {
      b.log.fail(name + " call " + std::to_string(n) + " is " + mapmodel::op_name(got.op) + " map " +
                 std::to_string(got.map) + ", model stream gives " + mapmodel::op_name(want.op) + " map " +
                 std::to_string(want.map));
      return;
    }
    model_signature = mapmodel::sequencer_signature(model_signature, seen[n].result);
    order_errors += !mapmodel::sequencer_result_allowed(got.op, seen[n].result);
  }
  b.expect(errors == order_errors, name + " ERRORS " + hex64(errors) + ", model " + std::to_string(order_errors));
  b.expect(signature == model_signature, name + " signature " + hex64(signature) + ", model " + hex64(model_signature));
  std::printf("SEQ %u issued %u signature %08x model %08x\n", index, issued, signature, model_signature);
}
