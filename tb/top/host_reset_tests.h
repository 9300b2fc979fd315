// Late host results around an engine reset, and host mode after the reset.
// Included by tests.cpp after host_tests.h.

// Sends one call to port 4 and returns its response, which must be a
// refusal with reason 7 after at least min_us.
bool call_times_out(Bench& b, const Call& call, double min_us, const std::string& label) {
  b.board.host_call_send(4, call);
  uint8_t tag = b.board.pending_tags.back();
  b.board.pending_tags.clear();
  uint64_t sent_ps = b.board.now_ps();
  HostResponse r;
  bool answered = b.board.raw_response(r, 3000000.0);
  double waited_us = (b.board.now_ps() - sent_ps) / 1e6;
  b.expect(answered && refused_with(r, tag, 7), label + ": " + (answered ? describe(r) : std::string("no response")));
  b.expect(waited_us > min_us, label + " answered after " + std::to_string(waited_us) + " us");
  std::printf("HOSTRESET %s: reason 7 after %.1f us\n", label.c_str(), waited_us);
  return answered;
}

// A call whose result timed out leaves one result owed. Calls sent back to
// back after the late result must each get their own result. A second owed
// result is then wiped by an engine reset, which must clear the count:
// after the reset sequencer 0 is back in generate mode and refuses a call
// with reason 7 until the host sets host mode again, and the calls after that
// get their own results.
void test_host_engine_reset(Bench& b, unsigned length) {
  host_probe = HostProbe();
  if (!b.setup(false))
    return;
  const mapmodel::Key element = Bench::index_key(17);
  std::vector<Call> calls;
  for (unsigned i = 0; i < 4; i++)
    calls.push_back(Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 0x11 * (i + 1)));
  if (!b.host_calls(calls))
    return;

  // LATE RESULT, THEN A PIPELINED BATCH
  HostProbe before = host_probe;
  host_probe.hold_port4 = true;
  Call late = Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 0x1000);
  call_times_out(b, late, 1300.0, "held call");
  b.model.execute(late);
  host_probe.hold_port4 = false;
  calls.clear();
  for (unsigned i = 0; i < length; i++)
    calls.push_back(Bench::make_call(i % 3 == 2 ? mapmodel::LOOKUP : mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 0x100 + i));
  b.host_calls(calls);
  HostProbe d = probe_since(before);
  b.expect(d.accepts[4] == 1 + length && d.results[4] == 1 + length && d.host_results == 1 + length,
           "after the late result port 4 took " + std::to_string(d.accepts[4]) + " calls and gave " +
               std::to_string(d.results[4]) + " results, the bridge took " + std::to_string(d.host_results));

  // OWED RESULT WIPED BY AN ENGINE RESET
  host_probe.hold_port4 = true;
  Call wiped = Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 0x7000);
  call_times_out(b, wiped, 1300.0, "call held into the engine reset");
  b.board.send_command(0x01, {uint8_t(SHELL_RESET_PULSE), uint8_t(SHELL_RESET_PULSE >> 8), RESET_ENGINE, 0, 0, 0});
  b.board.pending_tags.clear();
  if (!b.board.run_until([&] { return !b.board.engine_ready(); }, 10000)) {
    b.log.fail("engine reset pulse not seen");
    return;
  }
  host_probe.hold_port4 = false;
  if (!b.board.run_until([&] { return b.board.engine_ready(); }, 30000)) {
    b.log.fail("engine not ready after its reset");
    return;
  }
  HostResponse stray;
  if (b.board.raw_response(stray, 2000))
    b.log.fail("response to a command cut by the engine reset: " + describe(stray));
  b.model.reset();

  // The reset returns sequencer 0 to generate mode.
  uint32_t control = b.board.reg_read(sequencer(0, 0x04));
  uint32_t status = b.board.reg_read(sequencer(0, 0x08));
  b.expect((control & 0x100) == 0 && (status & 0xC) == 0, "sequencer 0 after the engine reset: control " + hex64(control) +
                                                               " status " + hex64(status) + ", expected generate mode");
  before = host_probe;
  call_times_out(b, Bench::make_call(mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 0x55), 81.0, "call before host mode is set again");
  d = probe_since(before);
  b.expect(d.accepts[4] == 0 && d.host_taken == 0, "a call before host mode was set again reached port 4");

  if (!b.enter_host_mode())
    return;
  before = host_probe;
  calls.clear();
  for (unsigned i = 0; i < length; i++)
    calls.push_back(Bench::make_call(i % 3 == 1 ? mapmodel::LOOKUP : mapmodel::FETCH_ADD, MAP_SEQ_ARRAY, element, 0x2000 + i));
  b.host_calls(calls);
  b.expect(b.board.reg_read(ENGINE_ID) == 0x4D415045u, "engine ID after the reset");
  d = probe_since(before);
  b.expect(d.accepts[4] == length && d.results[4] == length && d.host_results == length,
           "after the reset port 4 took " + std::to_string(d.accepts[4]) + " calls and gave " +
               std::to_string(d.results[4]) + " results, the bridge took " + std::to_string(d.host_results));
}
