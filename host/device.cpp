#include "device.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <thread>

#include "registers.h"

namespace bench {

namespace {

using Clock = std::chrono::steady_clock;

void put_le(std::vector<uint8_t>& bytes, uint64_t value, unsigned count)
{
  for (unsigned i = 0; i < count; i++)
    bytes.push_back(uint8_t(value >> (8 * i)));
}

uint64_t get_le(const std::vector<uint8_t>& bytes, size_t offset, unsigned count)
{
  uint64_t value = 0;
  for (unsigned i = 0; i < count; i++)
    value |= uint64_t(bytes[offset + i]) << (8 * i);
  return value;
}

Command read_command(uint16_t address)
{
  Command command{protocol::REGISTER_READ, {}, true};
  put_le(command.payload, address, 2);
  return command;
}

Command write_command(uint16_t address, uint32_t value, bool repeatable)
{
  Command command{protocol::REGISTER_WRITE, {}, repeatable};
  put_le(command.payload, address, 2);
  put_le(command.payload, value, 4);
  return command;
}

Command call_command(const mapmodel::Call& call, bool repeatable)
{
  Command command{protocol::HOST_CALL, {}, repeatable};
  command.payload.push_back(uint8_t(HOST_CALL_PORT));
  command.payload.push_back(uint8_t((call.op & 0xF) | (call.map & 0xF) << 4));
  command.payload.insert(command.payload.end(), call.key.bytes, call.key.bytes + 16);
  put_le(command.payload, call.operand, 8);
  put_le(command.payload, call.compare, 8);
  return command;
}

}

std::string reason_name(unsigned reason)
{
  static const char* const names[] = {"reason 0", "unknown code", "bad length", "bad check", "truncated",
                                      "bad argument", "bus timeout", "call timeout"};
  return reason < 8 ? names[reason] : "reason " + std::to_string(reason);
}

Device::Device(Transport& transport, int timeout_ms, int retries)
    : transport_(transport), timeout_ms_(timeout_ms), retries_(retries)
{
}

uint8_t Device::next_tag()
{
  tag_ = uint8_t(tag_ + 1);
  if (tag_ == 0)
    tag_ = 1;
  return tag_;
}

// RESPONSES
// Responses leave in command order, so a frame with a later tag, or a frame
// with the awaited or a later tag that fails its check, means the awaited
// response is lost. When the link goes quiet before the deadline an echo is
// sent as a probe. Its response comes after every earlier one, so it shows
// at once that a response was cut short by a USB-domain reset, where the
// time-out alone would take the whole wait.
bool Device::await(uint8_t tag, const std::vector<uint8_t>& later_tags, Frame& frame, Failure& failure)
{
  unsigned long checks_before = parser_.bad_checks;
  unsigned long dropped_before = parser_.dropped_bytes + parser_.bad_headers;
  auto deadline = Clock::now() + std::chrono::milliseconds(timeout_ms_);
  auto quiet = std::chrono::milliseconds(std::clamp(timeout_ms_ / 20, 20, 1000));
  auto last_byte = Clock::now();
  std::vector<uint8_t> later = later_tags;
  unsigned probes = 0;
  uint8_t buffer[65536];

  for (;;) {
    Frame candidate;
    unsigned long checks_seen = parser_.bad_checks;
    while (parser_.next(candidate)) {
      if (candidate.tag == tag) {
        frame = std::move(candidate);
        return true;
      }
      if (std::find(later.begin(), later.end(), candidate.tag) != later.end()) {
        failure = {EXIT_TIMEOUT, "timeout: the response to tag " + std::to_string(tag) + " was lost"};
        return false;
      }
    }
    if (parser_.bad_checks != checks_seen &&
        (parser_.bad_check_tag == tag ||
         std::find(later.begin(), later.end(), parser_.bad_check_tag) != later.end()))
      break;

    auto now = Clock::now();
    if (now >= deadline)
      break;

    // Quiet link: a whole frame inside a partial one, or else a probe
    if (now - last_byte >= quiet) {
      if (parser_.partial() && parser_.skip_to_inner_frame())
        continue;
      if (probes < 4) {
        probes++;
        later.push_back(next_tag());
        auto probe = encode_command(protocol::ECHO, later.back(), {later.back(), 0x50, 0x52, uint8_t(probes)});
        try {
          transport_.write(probe.data(), probe.size());
        } catch (const TransportError& error) {
          throw BenchError(EXIT_NO_DEVICE, std::string("no device: ") + error.what());
        }
      }
      last_byte = now;
    }

    int wait = int(std::chrono::duration_cast<std::chrono::milliseconds>(deadline - now).count()) + 1;
    size_t count;
    try {
      count = transport_.read(buffer, sizeof(buffer), std::min(wait, 100));
    } catch (const TransportError& error) {
      throw BenchError(EXIT_NO_DEVICE, std::string("no device: ") + error.what());
    }
    if (count) {
      last_byte = Clock::now();
      parser_.feed(buffer, count);
      // A long response keeps the wait alive while it streams in cleanly
      if (parser_.dropped_bytes + parser_.bad_headers == dropped_before && parser_.bad_checks == checks_before)
        deadline = std::max(deadline, Clock::now() + std::chrono::milliseconds(timeout_ms_));
      if (probes && parser_.partial())
        parser_.skip_to_inner_frame();
    }
  }

  if (parser_.bad_checks != checks_before)
    failure = {EXIT_CRC, "crc: a response failed its check byte (" +
                             std::to_string(parser_.bad_checks - checks_before) + " frames dropped)"};
  else if (parser_.dropped_bytes + parser_.bad_headers != dropped_before)
    failure = {EXIT_SYNC, "sync: " + std::to_string(parser_.dropped_bytes + parser_.bad_headers - dropped_before) +
                              " bytes arrived with no valid response frame among them"};
  else
    failure = {EXIT_TIMEOUT, "timeout: no response within " + std::to_string(timeout_ms_) + " ms"};
  if (parser_.partial())
    parser_.skip_sync();
  return false;
}

bool Device::try_exchange(const std::vector<Command>& commands, size_t window, unsigned trace_words,
                          std::vector<Frame>& responses, Failure& failure)
{
  std::vector<uint8_t> tags;
  size_t sent = 0;
  parser_.set_trace_words(trace_words);

  for (size_t i = 0; i < commands.size(); i++) {
    std::vector<uint8_t> bytes;
    while (sent < commands.size() && sent < i + window) {
      tags.push_back(next_tag());
      auto frame = encode_command(commands[sent].code, tags.back(), commands[sent].payload);
      bytes.insert(bytes.end(), frame.begin(), frame.end());
      sent++;
    }
    if (!bytes.empty()) {
      try {
        transport_.write(bytes.data(), bytes.size());
      } catch (const TransportError& error) {
        throw BenchError(EXIT_NO_DEVICE, std::string("no device: ") + error.what());
      }
    }

    Frame frame;
    std::vector<uint8_t> later(tags.begin() + long(i) + 1, tags.end());
    if (!await(tags[i], later, frame, failure))
      return false;
    responses.push_back(std::move(frame));
  }
  return true;
}

std::vector<Frame> Device::exchange(const std::vector<Command>& commands, size_t window, unsigned trace_words)
{
  std::vector<Frame> responses;
  int attempts = 0;

  for (;;) {
    std::vector<Command> rest(commands.begin() + long(responses.size()), commands.end());
    Failure failure;
    if (try_exchange(rest, window, trace_words, responses, failure))
      return responses;

    bool repeatable = std::all_of(commands.begin() + long(responses.size()), commands.end(),
                                  [](const Command& command) { return command.repeatable; });
    if (!repeatable)
      throw BenchError(failure.exit_code, failure.message + " (command not repeated)");
    if (++attempts > retries_)
      throw BenchError(failure.exit_code, failure.message);
    resync();
  }
}

void Device::raise_response_error(const Frame& frame, const Command& command)
{
  char text[160];
  if (frame.code == protocol::ERROR_RESPONSE)
    std::snprintf(text, sizeof(text), "device reason %u: %s for command 0x%02X", frame.payload[1],
                  reason_name(frame.payload[1]).c_str(), command.code);
  else
    std::snprintf(text, sizeof(text), "device reason 0: response code 0x%02X to command 0x%02X", frame.code,
                  command.code);
  throw BenchError(EXIT_DEVICE, text);
}

// SESSION
void Device::resync()
{
  resyncs_++;
  host_mode_ = false;
  Failure failure{EXIT_TIMEOUT, "timeout"};

  for (int attempt = 0; attempt <= retries_; attempt++) {
    parser_.clear();
    uint8_t buffer[65536];
    auto quiet_by = Clock::now() + std::chrono::milliseconds(timeout_ms_);
    try {
      while (transport_.read(buffer, sizeof(buffer), 20) > 0 && Clock::now() < quiet_by) {
      }
    } catch (const TransportError& error) {
      throw BenchError(EXIT_NO_DEVICE, std::string("no device: ") + error.what());
    }
    parser_.clear();

    uint8_t tag = next_tag();
    std::vector<uint8_t> pattern{tag, 0xC3, 0x3C, uint8_t(attempt)};
    auto bytes = encode_command(protocol::ECHO, tag, pattern);
    try {
      transport_.write(bytes.data(), bytes.size());
    } catch (const TransportError& error) {
      throw BenchError(EXIT_NO_DEVICE, std::string("no device: ") + error.what());
    }
    Frame frame;
    if (await(tag, {}, frame, failure) && frame.code == (protocol::ECHO | protocol::RESPONSE_FLAG) &&
        frame.payload == pattern)
      return;
  }
  throw BenchError(failure.exit_code, failure.message + " (resynchronization failed)");
}

void Device::open()
{
  resync();
  auto ids = read_all({ENGINE_BASE + engine::ID, STATUS_BASE + status::ID});
  if (ids[0] != engine::ID_VALUE || ids[1] != status::ID_VALUE) {
    char text[120];
    std::snprintf(text, sizeof(text), "id: engine ID 0x%08X (expected 0x%08X), shell ID 0x%08X (expected 0x%08X)",
                  ids[0], engine::ID_VALUE, ids[1], status::ID_VALUE);
    throw BenchError(EXIT_ID, text);
  }
}

// REGISTERS
std::vector<uint32_t> Device::read_all(const std::vector<uint16_t>& addresses)
{
  std::vector<Command> commands;
  for (uint16_t address : addresses)
    commands.push_back(read_command(address));
  auto frames = exchange(commands, 8);
  std::vector<uint32_t> values;
  for (size_t i = 0; i < frames.size(); i++) {
    if (frames[i].code != (protocol::REGISTER_READ | protocol::RESPONSE_FLAG))
      raise_response_error(frames[i], commands[i]);
    values.push_back(uint32_t(get_le(frames[i].payload, 0, 4)));
  }
  return values;
}

uint32_t Device::read(uint16_t address)
{
  return read_all({address})[0];
}

void Device::write_all(const std::vector<std::pair<uint16_t, uint32_t>>& writes)
{
  std::vector<Command> commands;
  for (const auto& [address, value] : writes)
    commands.push_back(write_command(address, value, true));
  auto frames = exchange(commands, 8);
  for (size_t i = 0; i < frames.size(); i++)
    if (frames[i].code != (protocol::REGISTER_WRITE | protocol::RESPONSE_FLAG))
      raise_response_error(frames[i], commands[i]);
}

void Device::write(uint16_t address, uint32_t value, bool repeatable)
{
  std::vector<Command> commands{write_command(address, value, repeatable)};
  auto frames = exchange(commands, 1);
  if (frames[0].code != (protocol::REGISTER_WRITE | protocol::RESPONSE_FLAG))
    raise_response_error(frames[0], commands[0]);
}

std::array<uint8_t, 4> Device::echo(const std::array<uint8_t, 4>& pattern)
{
  std::vector<Command> commands{{protocol::ECHO, std::vector<uint8_t>(pattern.begin(), pattern.end()), true}};
  auto frames = exchange(commands, 1);
  if (frames[0].code != (protocol::ECHO | protocol::RESPONSE_FLAG))
    raise_response_error(frames[0], commands[0]);
  return {frames[0].payload[0], frames[0].payload[1], frames[0].payload[2], frames[0].payload[3]};
}

// HOST CALLS
void Device::ensure_host_mode()
{
  if (host_mode_)
    return;
  uint16_t status_address = sequencer_register(0, sequencer::STATUS);
  if (!(read(status_address) & sequencer::STATUS_HOST_MODE)) {
    write(sequencer_register(0, sequencer::CONTROL), sequencer::CONTROL_HOST_MODE);
    auto deadline = Clock::now() + std::chrono::milliseconds(timeout_ms_);
    while (!(read(status_address) & sequencer::STATUS_HOST_MODE)) {
      if (Clock::now() > deadline)
        throw BenchError(EXIT_TIMEOUT, "timeout: sequencer 0 did not enter host mode");
    }
  }
  host_mode_ = true;
}

void Device::leave_host_mode()
{
  uint16_t status_address = sequencer_register(0, sequencer::STATUS);
  write(sequencer_register(0, sequencer::CONTROL), 0);
  auto deadline = Clock::now() + std::chrono::milliseconds(timeout_ms_);
  while (read(status_address) & (sequencer::STATUS_HOST_MODE | sequencer::STATUS_MODE_PENDING)) {
    if (Clock::now() > deadline)
      throw BenchError(EXIT_TIMEOUT, "timeout: sequencer 0 did not leave host mode");
  }
  host_mode_ = false;
}

std::vector<mapmodel::Result> Device::calls(const std::vector<mapmodel::Call>& calls, bool repeatable)
{
  std::vector<mapmodel::Result> results(calls.size());
  std::vector<size_t> pending(calls.size());
  for (size_t i = 0; i < calls.size(); i++)
    pending[i] = i;

  for (int attempt = 0; !pending.empty(); attempt++) {
    ensure_host_mode();
    std::vector<Command> commands;
    for (size_t index : pending)
      commands.push_back(call_command(calls[index], repeatable));
    auto frames = exchange(commands, protocol::MAX_OUTSTANDING_CALLS);

    // A port out of host mode times the call out (reason 7) without taking it
    std::vector<size_t> again;
    for (size_t i = 0; i < frames.size(); i++) {
      const Frame& frame = frames[i];
      if (frame.code == (protocol::HOST_CALL | protocol::RESPONSE_FLAG)) {
        results[pending[i]] = {uint8_t(frame.payload[0] & 7), get_le(frame.payload, 1, 8)};
      } else if (frame.code == protocol::ERROR_RESPONSE && frame.payload[1] == protocol::REASON_CALL_TIMEOUT &&
                 repeatable && attempt < retries_) {
        again.push_back(pending[i]);
      } else {
        raise_response_error(frame, commands[i]);
      }
    }
    if (!again.empty())
      host_mode_ = false;
    pending = again;
  }
  return results;
}

mapmodel::Result Device::call(const mapmodel::Call& call, bool repeatable)
{
  return calls({call}, repeatable)[0];
}

// TRACE READOUT
unsigned Device::read_store(uint32_t first_word, uint64_t count,
                            const std::function<void(const uint32_t* words, size_t count)>& sink)
{
  const uint32_t word_mask = trace::STORE_WORDS - 1;
  uint64_t done = 0;
  unsigned readouts = 0;
  int failures = 0;

  while (done < count) {
    uint64_t remaining = count - done;
    uint32_t length = uint32_t(std::min<uint64_t>(remaining, word_mask));
    write_all({{TRACE_BASE + trace::READOUT_ADDRESS, uint32_t((first_word + done) & word_mask)},
               {TRACE_BASE + trace::READOUT_LENGTH, length}});
    readouts++;

    // Two reads outstanding, all of one size so the parser knows the length
    uint64_t readout_done = 0;
    bool restart = false;
    while (readout_done < length && !restart) {
      uint64_t left = length - readout_done;
      unsigned words = unsigned(std::min<uint64_t>(left, protocol::MAX_TRACE_WORDS));
      size_t reads = left >= 2 * uint64_t(words) ? 2 : 1;
      std::vector<Command> commands;
      for (size_t i = 0; i < reads; i++) {
        Command command{protocol::TRACE_READ, {}, false};
        put_le(command.payload, words, 2);
        commands.push_back(command);
      }

      std::vector<Frame> frames;
      Failure failure;
      if (!try_exchange(commands, 2, words, frames, failure)) {
        if (++failures > retries_ + 8)
          throw BenchError(failure.exit_code, failure.message + " (trace readout)");
        resync();
        restart = true;
      }
      for (const Frame& frame : frames) {
        if (frame.code != (protocol::TRACE_READ | protocol::RESPONSE_FLAG))
          raise_response_error(frame, commands[0]);
        unsigned valid = unsigned(get_le(frame.payload, size_t(words) * 4, 2));
        if (valid > words)
          throw BenchError(EXIT_SYNC, "sync: trace read reports " + std::to_string(valid) + " valid words of " +
                                          std::to_string(words));
        std::vector<uint32_t> data(valid);
        for (unsigned i = 0; i < valid; i++)
          data[i] = uint32_t(get_le(frame.payload, size_t(i) * 4, 4));
        if (valid)
          sink(data.data(), valid);
        done += valid;
        readout_done += valid;
        if (valid < words) {
          restart = true;
          break;
        }
      }
    }
  }
  return readouts;
}

// PHY MANAGEMENT
namespace {

uint32_t mdio_wait(Device& device, int timeout_ms)
{
  auto deadline = Clock::now() + std::chrono::milliseconds(timeout_ms);
  for (;;) {
    uint32_t value = device.read(STATUS_BASE + status::MDIO_STATUS);
    if (!(value & status::MDIO_BUSY))
      return value;
    if (Clock::now() > deadline)
      throw BenchError(EXIT_TIMEOUT, "timeout: MDIO master stays busy");
  }
}

void mdio_refused(uint32_t value, unsigned port)
{
  if (value & status::MDIO_REFUSED_RESET)
    throw BenchError(EXIT_DEVICE, "device reason 0: MDIO command refused, PHY " + std::to_string(port) +
                                      " is held in reset");
  if (value & status::MDIO_REFUSED_BUSY)
    throw BenchError(EXIT_DEVICE, "device reason 0: MDIO command refused, a frame was in progress");
}

uint32_t mdio_command(unsigned port, unsigned phy, unsigned reg)
{
  return (port & 3) << status::MDIO_PORT_LSB | (phy & 31) << status::MDIO_PHY_LSB |
         (reg & 31) << status::MDIO_REGISTER_LSB;
}

}

uint16_t Device::mdio_read(unsigned port, unsigned phy, unsigned reg)
{
  mdio_wait(*this, timeout_ms_);
  write(STATUS_BASE + status::MDIO_COMMAND, mdio_command(port, phy, reg));
  uint32_t value = mdio_wait(*this, timeout_ms_);
  mdio_refused(value, port);
  return uint16_t(value >> status::MDIO_READ_DATA_LSB);
}

void Device::mdio_write(unsigned port, unsigned phy, unsigned reg, uint16_t value)
{
  mdio_wait(*this, timeout_ms_);
  write(STATUS_BASE + status::MDIO_COMMAND, mdio_command(port, phy, reg) | status::MDIO_WRITE | value);
  mdio_refused(mdio_wait(*this, timeout_ms_), port);
}

// RESETS
void Device::pulse_reset(uint32_t domains)
{
  Command command = write_command(STATUS_BASE + status::RESET_PULSE, domains, false);
  auto bytes = encode_command(command.code, next_tag(), command.payload);
  try {
    transport_.write(bytes.data(), bytes.size());
  } catch (const TransportError& error) {
    throw BenchError(EXIT_NO_DEVICE, std::string("no device: ") + error.what());
  }
  std::this_thread::sleep_for(std::chrono::milliseconds(100));
  resync();
}

void Device::wait_engine_ready()
{
  auto deadline = Clock::now() + std::chrono::milliseconds(timeout_ms_);
  while (!(read(STATUS_BASE + status::STATUS) & status::STATUS_ENGINE_READY)) {
    if (Clock::now() > deadline)
      throw BenchError(EXIT_TIMEOUT, "timeout: engine not ready");
  }
}

}
