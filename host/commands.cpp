#include "commands.h"

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <sstream>
#include <thread>

#include "build_id.h"
#include "check.h"
#include "frames.h"
#include "records.h"
#include "registers.h"
#include "sequencer_model.h"

namespace bench {

using namespace mapmodel;
using Clock = std::chrono::steady_clock;

// ARGUMENTS
Arguments::Arguments(const std::vector<std::string>& words, const std::set<std::string>& with_value,
                     const std::set<std::string>& flags)
{
  for (size_t i = 0; i < words.size(); i++) {
    const std::string& word = words[i];
    if (word.rfind("--", 0) != 0) {
      positional_.push_back(word);
    } else if (flags.count(word)) {
      options_.insert({word, ""});
    } else if (with_value.count(word)) {
      if (i + 1 >= words.size())
        throw BenchError(EXIT_USAGE, "usage: " + word + " needs a value");
      options_.insert({word, words[++i]});
    } else {
      throw BenchError(EXIT_USAGE, "usage: unknown option " + word);
    }
  }
}

std::string Arguments::get(const std::string& name, const std::string& fallback) const
{
  auto found = options_.find(name);
  return found == options_.end() ? fallback : found->second;
}

std::vector<std::string> Arguments::all(const std::string& name) const
{
  std::vector<std::string> values;
  auto range = options_.equal_range(name);
  for (auto it = range.first; it != range.second; ++it)
    values.push_back(it->second);
  return values;
}

uint64_t number_of(const std::string& text, uint64_t limit, const std::string& what)
{
  uint64_t value;
  if (!parse_number(text, value) || value > limit)
    throw BenchError(EXIT_USAGE, "usage: " + what + " '" + text + "' is not a number from 0 to " +
                                     std::to_string(limit));
  return value;
}

uint64_t Arguments::number(const std::string& name, uint64_t fallback, uint64_t limit) const
{
  return has(name) ? number_of(get(name), limit, name) : fallback;
}

// SESSION
Device& Session::device()
{
  if (device_)
    return *device_;
  try {
    if (!options_.sim_path.empty())
      transport_ = open_socket_transport(options_.sim_path);
    else if (options_.use_device)
      transport_ = open_ftdi_transport(options_.ftdi);
    else
      throw BenchError(EXIT_USAGE, "usage: give --sim PATH or --device");
  } catch (const TransportError& error) {
    throw BenchError(EXIT_NO_DEVICE, std::string("no device: ") + error.what());
  }
  int timeout = options_.timeout_ms > 0 ? options_.timeout_ms : options_.sim_path.empty() ? 2000 : 120000;
  device_ = std::make_unique<Device>(*transport_, timeout, options_.retries);
  device_->open();
  return *device_;
}

unsigned Session::phy_address(unsigned port)
{
  if (!options_.phy_addresses.empty())
    return unsigned(options_.phy_addresses[port]);
  auto found = found_addresses_.find(port);
  if (found != found_addresses_.end())
    return found->second;
  for (unsigned address = 0; address < 32; address++)
    if (device().mdio_read(port, address, 2) != 0xFFFF) {
      found_addresses_[port] = address;
      return address;
    }
  throw BenchError(EXIT_DEVICE, "device reason 0: no PHY answers on port " + std::to_string(port));
}

namespace {

void print_hex_line(const char* name, uint32_t value)
{
  std::printf("%s 0x%08X\n", name, value);
}

void wait_ms(long ms)
{
  std::this_thread::sleep_for(std::chrono::milliseconds(ms));
}

// Reads a register until it stops changing over three reads in a row
uint32_t settle(Device& device, uint16_t address, long pause_ms)
{
  uint32_t last = device.read(address);
  for (int same = 0; same < 3;) {
    wait_ms(pause_ms);
    uint32_t now = device.read(address);
    same = now == last ? same + 1 : 0;
    last = now;
  }
  return last;
}

std::vector<unsigned> parse_list(const std::string& text, unsigned limit)
{
  std::vector<unsigned> values;
  std::istringstream in(text);
  for (std::string part; std::getline(in, part, ',');) {
    auto dash = part.find('-');
    unsigned first = unsigned(number_of(part.substr(0, dash), limit, "list item"));
    unsigned last = dash == std::string::npos ? first : unsigned(number_of(part.substr(dash + 1), limit, "list item"));
    for (unsigned v = first; v <= last; v++)
      values.push_back(v);
  }
  if (values.empty())
    throw BenchError(EXIT_USAGE, "usage: empty list '" + text + "'");
  return values;
}

unsigned op_code(const std::string& text)
{
  for (unsigned op = 0; op < 16; op++)
    if (text == op_name(op))
      return op;
  return unsigned(number_of(text, 15, "operation"));
}

Key parse_key(const std::string& text)
{
  auto colon = text.find(':');
  std::string form = text.substr(0, colon);
  std::string rest = colon == std::string::npos ? "" : text.substr(colon + 1);
  if (form == "index")
    return index_key(uint32_t(number_of(rest, UINT32_MAX, "index")));
  if (form == "ip") {
    uint32_t address;
    if (!parse_address(rest, address))
      throw BenchError(EXIT_USAGE, "usage: '" + rest + "' is not a dotted IPv4 address");
    return lpm_key(address);
  }
  if (form == "flow") {
    std::vector<std::string> parts;
    std::istringstream in(rest);
    for (std::string part; std::getline(in, part, ',');)
      parts.push_back(part);
    uint32_t source, destination;
    if (parts.size() != 5 || !parse_address(parts[0], source) || !parse_address(parts[1], destination))
      throw BenchError(EXIT_USAGE, "usage: flow key is flow:SRC,DST,SPORT,DPORT,PROTO");
    unsigned protocol = parts[4] == "tcp" ? 6 : parts[4] == "udp" ? 17 : parts[4] == "icmp" ? 1
                                                                       : unsigned(number_of(parts[4], 255, "protocol"));
    return flow_key(source, destination, uint16_t(number_of(parts[2], 65535, "port")),
                    uint16_t(number_of(parts[3], 65535, "port")), uint8_t(protocol));
  }
  if (form == "hex") {
    if (rest.empty() || rest.size() > 32 || rest.size() % 2 ||
        rest.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
      throw BenchError(EXIT_USAGE, "usage: hex key takes 2 to 32 hexadecimal digits, key byte 0 first");
    Key key{};
    for (size_t i = 0; i < rest.size() / 2; i++)
      key.bytes[i] = uint8_t(std::stoul(rest.substr(2 * i, 2), nullptr, 16));
    return key;
  }
  throw BenchError(EXIT_USAGE, "usage: key '" + text + "' is not index:, ip:, flow: or hex:");
}

std::FILE* open_output(const std::string& path, const char* mode)
{
  if (path.empty() || path == "-")
    return stdout;
  std::FILE* file = std::fopen(path.c_str(), mode);
  if (!file)
    throw BenchError(EXIT_USAGE, path + ": cannot open for writing");
  return file;
}

void close_output(std::FILE* file, const std::string& path)
{
  if (file != stdout && std::fclose(file) != 0)
    throw BenchError(EXIT_USAGE, path + ": write failed");
}

}

// INFO
int command_info(Session& session, const Arguments& arguments)
{
  if (!arguments.positional().empty())
    throw BenchError(EXIT_USAGE, "usage: info takes no arguments");
  Device& device = session.device();

  auto values = device.read_all({ENGINE_BASE + engine::ID, STATUS_BASE + status::ID, STATUS_BASE + status::BUILD_ID,
                                 STATUS_BASE + status::STATUS, STATUS_BASE + status::RESET_STATE,
                                 STATUS_BASE + status::LOSS_COUNT, STATUS_BASE + status::LOSS_COUNT + 4,
                                 STATUS_BASE + status::LOSS_COUNT + 8, STATUS_BASE + status::LOSS_COUNT + 12});
  print_hex_line("engine_id", values[0]);
  print_hex_line("shell_id", values[1]);
  uint32_t program = build_id(session.options().checkout);
  std::printf("build_id 0x%08X program 0x%08X %s\n", values[2], program, values[2] == program ? "match" : "differs");
  if (values[2] != program)
    std::fprintf(stderr, "warning: the image was built from other design files than %s\n",
                 session.options().checkout.c_str());
  std::printf("pll_locked %u\nengine_ready %u\n", values[3] & 1, (values[3] >> 1) & 1);
  std::printf("reset_state 0x%02X\n", values[4]);
  std::printf("clock_lost");
  for (unsigned p = 0; p < PACKET_PORTS; p++)
    std::printf(" %u", (values[3] >> (status::STATUS_CLOCK_LOST_LSB + p)) & 1);
  std::printf("\nloss_count %u %u %u %u\n", values[5], values[6], values[7], values[8]);

  for (unsigned p = 0; p < PACKET_PORTS; p++) {
    if (device.read(packet_register(p, packet::PHY_CONTROL)) & 1) {
      std::printf("link %u reset\n", p);
      continue;
    }
    unsigned address = session.phy_address(p);
    device.mdio_read(p, address, 1);
    uint16_t reg1 = device.mdio_read(p, address, 1);    // link status latches low, so the second read is current
    std::printf("link %u %s address %u reg1 0x%04X\n", p, (reg1 & 4) ? "up" : "down", address, reg1);
  }
  return EXIT_OK;
}

// LOAD
unsigned load_maps(Device& device, const MapFile& maps, bool readback, bool quiet)
{
  unsigned differences = 0;
  auto difference = [&](unsigned line, const std::string& what, uint64_t expected, uint64_t read) {
    std::printf("MISMATCH %u %s expected 0x%" PRIx64 " read 0x%" PRIx64 "\n", line, what.c_str(), expected, read);
    differences++;
  };

  // Descriptors and port maps
  std::vector<std::pair<uint16_t, uint32_t>> writes;
  for (unsigned m = 0; m < NUM_MAPS; m++)
    writes.push_back({uint16_t(ENGINE_BASE + engine::DESC + 4 * m), maps.maps[m].descriptor});
  for (unsigned p = 0; p < PACKET_PORTS; p++)
    if (maps.ports[p].line) {
      writes.push_back({packet_register(p, packet::FLOW_MAP), maps.ports[p].flow});
      writes.push_back({packet_register(p, packet::COUNTER_MAP), maps.ports[p].counter});
      writes.push_back({packet_register(p, packet::LPM_MAP), maps.ports[p].lpm});
    }
  device.write_all(writes);

  // Entries, then the trie nodes below the root, then the root
  std::vector<Call> calls;
  std::vector<unsigned> lines;
  for (const auto& entry : maps.flows) {
    calls.push_back(maps.entry_call(entry, UPDATE));
    lines.push_back(entry.line);
  }
  for (const auto& entry : maps.counters) {
    calls.push_back(maps.entry_call(entry, UPDATE));
    lines.push_back(entry.line);
  }
  std::vector<Call> roots;
  for (const auto& write : maps.trie_writes) {
    if (write.root) {
      roots.push_back(maps.trie_call(write, UPDATE));
    } else {
      calls.push_back(maps.trie_call(write, UPDATE));
      lines.push_back(write.line);
    }
  }
  auto results = device.calls(calls, true);
  auto root_results = device.calls(roots, true);
  for (size_t i = 0; i < results.size(); i++)
    if (results[i].status != OK) {
      std::printf("MISMATCH %u update status %s\n", lines[i], status_text(results[i].status));
      differences++;
    }
  for (const auto& result : root_results)
    if (result.status != OK) {
      std::printf("MISMATCH root update status %s\n", status_text(result.status));
      differences++;
    }

  if (readback) {
    std::vector<uint16_t> addresses;
    std::vector<uint32_t> expected;
    std::vector<std::string> names;
    std::vector<unsigned> where;
    for (unsigned m = 0; m < NUM_MAPS; m++) {
      addresses.push_back(uint16_t(ENGINE_BASE + engine::DESC + 4 * m));
      expected.push_back(maps.maps[m].descriptor);
      names.push_back("descriptor " + std::to_string(m));
      where.push_back(maps.maps[m].line);
    }
    for (unsigned p = 0; p < PACKET_PORTS; p++)
      if (maps.ports[p].line) {
        const uint16_t offsets[3] = {packet::FLOW_MAP, packet::COUNTER_MAP, packet::LPM_MAP};
        const unsigned ids[3] = {maps.ports[p].flow, maps.ports[p].counter, maps.ports[p].lpm};
        for (int k = 0; k < 3; k++) {
          addresses.push_back(packet_register(p, offsets[k]));
          expected.push_back(ids[k]);
          names.push_back("port " + std::to_string(p) + " map register");
          where.push_back(maps.ports[p].line);
        }
      }
    auto values = device.read_all(addresses);
    for (size_t i = 0; i < values.size(); i++)
      if (values[i] != expected[i])
        difference(where[i], names[i], expected[i], values[i]);

    std::vector<Call> lookups;
    std::vector<uint64_t> wanted;
    std::vector<std::string> what;
    std::vector<unsigned> at;
    auto expect = [&](const Call& call, uint64_t value, const std::string& name, unsigned line) {
      lookups.push_back(call);
      wanted.push_back(value);
      what.push_back(name);
      at.push_back(line);
    };
    for (const auto& entry : maps.flows)
      expect(maps.entry_call(entry, LOOKUP), entry.value, "flow", entry.line);
    for (const auto& entry : maps.counters)
      expect(maps.entry_call(entry, LOOKUP), entry.value, "counter", entry.line);
    for (const auto& write : maps.trie_writes)
      expect(maps.trie_call(write, LOOKUP), write.value, "trie element " + std::to_string(write.element), write.line);
    auto found = device.calls(lookups, true);
    for (size_t i = 0; i < found.size(); i++) {
      if (found[i].status != OK)
        difference(at[i], what[i] + " status", OK, found[i].status);
      else if (found[i].value != wanted[i])
        difference(at[i], what[i], wanted[i], found[i].value);
    }
  }

  if (!quiet) {
    unsigned map_count = 0, port_count = 0;
    for (const auto& map : maps.maps)
      map_count += map.line != 0;
    for (const auto& port : maps.ports)
      port_count += port.line != 0;
    std::printf("load: %u maps, %u ports, %zu flows, %zu counters, %zu routes in %zu trie lanes, read-back %s\n",
                map_count, port_count, maps.flows.size(), maps.counters.size(), maps.routes.size(),
                maps.trie_writes.size(), !readback ? "skipped" : differences ? "FAILED" : "ok");
  }
  return differences;
}

int command_load(Session& session, const Arguments& arguments)
{
  if (arguments.positional().size() != 1)
    throw BenchError(EXIT_USAGE, "usage: load FILE [--dry-run] [--reset] [--no-readback]");
  MapFile maps = parse_map_file(arguments.positional()[0]);
  if (arguments.has("--dry-run")) {
    std::printf("load: %s parsed, %zu flows, %zu counters, %zu routes in %zu trie lanes, nothing written\n",
                maps.name.c_str(), maps.flows.size(), maps.counters.size(), maps.routes.size(),
                maps.trie_writes.size());
    return EXIT_OK;
  }
  Device& device = session.device();
  if (arguments.has("--reset")) {
    device.pulse_reset(1u << status::DOMAIN_ENGINE);
    device.wait_engine_ready();
  }
  return load_maps(device, maps, !arguments.has("--no-readback"), false) ? EXIT_MISMATCH : EXIT_OK;
}

// CALL
int command_call(Session& session, const Arguments& arguments)
{
  const auto& words = arguments.positional();
  if (words.size() != 3)
    throw BenchError(EXIT_USAGE, "usage: call OP MAP KEY [--operand X] [--compare X]");
  Call call{uint8_t(op_code(words[0])), uint8_t(number_of(words[1], 15, "map")), parse_key(words[2]),
            arguments.number("--operand", 0, UINT64_MAX), arguments.number("--compare", 0, UINT64_MAX)};
  bool repeatable = call.op == LOOKUP || call.op == LPM_LOOKUP;
  Result result = session.device().call(call, repeatable);
  std::printf("status %s value 0x%016" PRIx64 "\n", status_text(result.status), result.value);
  return EXIT_OK;
}

// SEQUENCERS
int command_seq(Session& session, const Arguments& arguments)
{
  auto list = parse_list(arguments.get("--sequencers", "1-11"), SEQUENCERS - 1);
  const auto& words = arguments.positional();
  if (!words.empty() && !(words.size() == 1 && words[0] == "stop"))
    throw BenchError(EXIT_USAGE, "usage: seq [stop] [options]");
  Device& device = session.device();
  if (!words.empty()) {
    for (unsigned i : list)
      device.write(sequencer_register(i, sequencer::CONTROL), sequencer::CONTROL_STOP, false);
    std::printf("seq: stop written to %zu sequencers\n", list.size());
    return EXIT_OK;
  }

  // Settings and table
  SequencerSettings base;
  auto entries = arguments.all("--entry");
  if (entries.empty())
    throw BenchError(EXIT_USAGE, "usage: seq needs at least one --entry OP:SELECT:FORM[:index]");
  std::vector<uint16_t> table_entries;
  for (const auto& text : entries) {
    std::vector<std::string> parts;
    std::istringstream in(text);
    for (std::string part; std::getline(in, part, ':');)
      parts.push_back(part);
    if (parts.size() < 3 || parts.size() > 4 || (parts.size() == 4 && parts[3] != "index"))
      throw BenchError(EXIT_USAGE, "usage: --entry OP:SELECT:FORM[:index], not '" + text + "'");
    const char* forms[4] = {"hash", "index", "address", "zero"};
    unsigned form = unsigned(std::find(forms, forms + 4, parts[2]) - forms);
    if (form == 4)
      throw BenchError(EXIT_USAGE, "usage: key form '" + parts[2] + "' is not hash, index, address or zero");
    table_entries.push_back(sequencer_entry(op_code(parts[0]), unsigned(number_of(parts[1], 3, "map select")), form,
                                            parts.size() == 4));
  }
  for (unsigned slot = 0; slot < SEQ_TABLE_ENTRIES; slot++)
    base.table[slot] = table_entries[slot % table_entries.size()];
  auto map_ids = parse_list(arguments.get("--maps", "0,0,0,0"), 15);
  if (map_ids.size() != 4)
    throw BenchError(EXIT_USAGE, "usage: --maps takes four map ids");
  for (int k = 0; k < 4; k++)
    base.maps[k] = uint8_t(map_ids[size_t(k)]);
  base.key_space = uint32_t(arguments.number("--key-space", 8, 63));
  base.index_base = uint32_t(arguments.number("--index-base", 0, UINT32_MAX));
  base.hot_share = uint32_t(arguments.number("--hot-share", 0, 511));
  base.hot_index = uint32_t(arguments.number("--hot-index", 0, UINT32_MAX));
  base.operand = arguments.number("--operand", 1, UINT64_MAX);
  uint32_t seed = uint32_t(arguments.number("--seed", 1, UINT32_MAX));
  uint32_t rate = uint32_t(arguments.number("--rate", 256, 511));
  uint32_t count = uint32_t(arguments.number("--count", 1000, UINT32_MAX));
  long duration = long(arguments.number("--duration", 1000, 86400000));
  Engine model;
  if (arguments.has("--map"))
    parse_map_file(arguments.get("--map")).apply(model);

  // Setup, one sequencer at a time
  for (unsigned i : list) {
    if (i == 0)
      device.leave_host_mode();
    uint32_t state = device.read(sequencer_register(i, sequencer::STATUS));
    if (state & sequencer::STATUS_RUNNING)
      throw BenchError(EXIT_DEVICE, "device reason 0: sequencer " + std::to_string(i) + " is running, stop it first");
    device.write(sequencer_register(i, sequencer::TABLE_INDEX), 0);
    for (unsigned slot = 0; slot < SEQ_TABLE_ENTRIES; slot++)
      device.write(sequencer_register(i, sequencer::TABLE_DATA), base.table[slot], false);
    uint32_t maps_word = 0;
    for (int k = 0; k < 4; k++)
      maps_word |= uint32_t(base.maps[k]) << (8 * k);
    device.write_all({{sequencer_register(i, sequencer::SEED), seed + i},
                      {sequencer_register(i, sequencer::CALL_COUNT), count},
                      {sequencer_register(i, sequencer::RATE), rate},
                      {sequencer_register(i, sequencer::KEY_SPACE), base.key_space},
                      {sequencer_register(i, sequencer::INDEX_BASE), base.index_base},
                      {sequencer_register(i, sequencer::HOT_SHARE), base.hot_share},
                      {sequencer_register(i, sequencer::HOT_INDEX), base.hot_index},
                      {sequencer_register(i, sequencer::MAPS), maps_word},
                      {sequencer_register(i, sequencer::OPERAND_LO), uint32_t(base.operand)},
                      {sequencer_register(i, sequencer::OPERAND_HI), uint32_t(base.operand >> 32)}});
  }

  // Run
  for (unsigned i : list)
    device.write(sequencer_register(i, sequencer::CONTROL), sequencer::CONTROL_START, false);
  if (count == 0) {
    wait_ms(duration);
    for (unsigned i : list)
      device.write(sequencer_register(i, sequencer::CONTROL), sequencer::CONTROL_STOP, false);
  }
  for (unsigned i : list) {
    uint32_t issued = device.read(sequencer_register(i, sequencer::ISSUED));
    auto progress = Clock::now();
    while (!(device.read(sequencer_register(i, sequencer::STATUS)) & sequencer::STATUS_DONE)) {
      uint32_t now = device.read(sequencer_register(i, sequencer::ISSUED));
      if (now != issued)
        issued = now, progress = Clock::now();
      else if (Clock::now() - progress > std::chrono::milliseconds(device.timeout_ms()))
        throw BenchError(EXIT_TIMEOUT, "timeout: sequencer " + std::to_string(i) + " is not done and issues no call");
    }
  }

  // Results against the model
  unsigned failures = 0;
  for (unsigned i : list) {
    auto values = device.read_all({sequencer_register(i, sequencer::ISSUED), sequencer_register(i, sequencer::RESULTS),
                                   sequencer_register(i, sequencer::SIGNATURE),
                                   sequencer_register(i, sequencer::ERRORS)});
    SequencerSettings settings = base;
    settings.seed = seed + i;
    Engine engine = model;
    SequencerRun run = run_sequencer(engine, settings, values[0]);
    bool good = values[1] == values[0] && values[3] == 0 && values[2] == run.signature &&
                (count == 0 || values[0] == count);
    std::printf("seq %u issued %u results %u errors 0x%08X signature 0x%08X model 0x%08X %s\n", i, values[0],
                values[1], values[3], values[2], run.signature, good ? "ok" : "MISMATCH");
    failures += !good;
  }
  if (std::find(list.begin(), list.end(), 0u) != list.end())
    device.ensure_host_mode();
  return failures ? EXIT_MISMATCH : EXIT_OK;
}

// TRACE
namespace {

struct StoreRange {
  uint64_t first_record;
  uint64_t records;
};

// A store made small for a test keeps only its own address bits of
// READOUT_ADDRESS, so the bits that read back give its size.
uint64_t image_store_records(Device& device)
{
  device.write(TRACE_BASE + trace::READOUT_ADDRESS, trace::STORE_WORDS - 1);
  uint32_t kept = device.read(TRACE_BASE + trace::READOUT_ADDRESS);
  if (kept < 2 || kept >= trace::STORE_WORDS || (kept & (kept + 1)) != 0) {
    char text[120];
    std::snprintf(text, sizeof(text), "device reason 0: READOUT_ADDRESS reads 0x%X after 0x%X, not a store size",
                  kept, trace::STORE_WORDS - 1);
    throw BenchError(EXIT_DEVICE, text);
  }
  return (uint64_t(kept) + 1) / 3;
}

// Without --store-records (0 here) a wrapped store's size is taken from the image
StoreRange valid_records(Device& device, uint64_t store_records)
{
  auto values = device.read_all({TRACE_BASE + trace::RECORD_COUNT, TRACE_BASE + trace::STATUS});
  bool wrapped = values[1] & trace::STATUS_WRAPPED;
  if (store_records == 0)
    store_records = wrapped ? image_store_records(device) : trace::STORE_RECORDS;
  if (wrapped)
    return {values[0] - store_records, store_records};
  return {0, std::min<uint64_t>(values[0], store_records)};
}

// Streams records to a file and optionally to text, record by record
class RecordSink {
public:
  RecordSink(std::FILE* binary, std::FILE* text, std::vector<Record>* keep, uint64_t first_index)
      : binary_(binary), text_(text), keep_(keep), index_(first_index)
  {
  }

  void words(const uint32_t* data, size_t count)
  {
    for (size_t i = 0; i < count; i++) {
      record_.word[filled_++] = data[i];
      if (filled_ == 3) {
        if (binary_)
          write_record(binary_, record_);
        if (text_)
          std::fprintf(text_, "%s\n", format_record(index_, record_).c_str());
        if (keep_)
          keep_->push_back(record_);
        index_++;
        filled_ = 0;
      }
    }
  }

private:
  std::FILE* binary_;
  std::FILE* text_;
  std::vector<Record>* keep_;
  uint64_t index_;
  Record record_{};
  unsigned filled_ = 0;
};

void start_trace(Device& device, bool ring, bool ident)
{
  for (unsigned p = 0; p < PACKET_PORTS; p++)
    device.write(packet_register(p, packet::RX_CONTROL), ident ? packet::RX_CONTROL_IDENT : 0);
  device.write(TRACE_BASE + trace::CONTROL, 0);
  settle(device, TRACE_BASE + trace::RECORD_COUNT, 1);
  device.write(TRACE_BASE + trace::CONTROL, trace::CONTROL_ENABLE | (ring ? trace::CONTROL_RING : 0));
}

uint32_t stop_trace(Device& device)
{
  device.write(TRACE_BASE + trace::CONTROL, 0);
  return settle(device, TRACE_BASE + trace::RECORD_COUNT, 1);
}

}

int command_trace(Session& session, const Arguments& arguments)
{
  const auto& words = arguments.positional();
  std::string action = words.empty() ? "" : words[0];

  if (action == "decode") {
    if (words.size() != 2)
      throw BenchError(EXIT_USAGE, "usage: trace decode FILE [--out TEXT]");
    auto records = read_trace_file(words[1]);
    std::FILE* out = open_output(arguments.get("--out"), "w");
    for (size_t i = 0; i < records.size(); i++)
      std::fprintf(out, "%s\n", format_record(i, records[i]).c_str());
    close_output(out, arguments.get("--out"));
    return EXIT_OK;
  }

  Device& device = session.device();
  if (action == "start" && words.size() == 1) {
    std::string source = arguments.get("--frame-source", "ident");
    if (source != "ident" && source != "count")
      throw BenchError(EXIT_USAGE, "usage: --frame-source is ident or count");
    start_trace(device, arguments.has("--ring"), source == "ident");
    std::printf("trace: started in %s mode, frame numbers from %s\n", arguments.has("--ring") ? "ring" : "stop",
                source == "ident" ? "the IPv4 identification" : "the good frame count");
  } else if (action == "stop" && words.size() == 1) {
    std::printf("trace: stopped with %u records\n", stop_trace(device));
  } else if (action == "status" && words.size() == 1) {
    auto values = device.read_all({TRACE_BASE + trace::CONTROL, TRACE_BASE + trace::STATUS,
                                   TRACE_BASE + trace::RECORD_COUNT, TRACE_BASE + trace::DROP_COUNT,
                                   TRACE_BASE + trace::WRITE_POINTER});
    std::printf("control 0x%X\nstatus 0x%X\nrecord_count %u\ndrop_count %u\nwrite_pointer %u\n", values[0], values[1],
                values[2], values[3], values[4]);
  } else if (action == "read" && words.size() == 2) {
    uint64_t store = 0;
    if (arguments.has("--store-records")) {
      store = arguments.number("--store-records", 0, trace::STORE_RECORDS);
      if (store == 0)
        throw BenchError(EXIT_USAGE, "usage: --store-records must be at least 1");
    }
    StoreRange range = valid_records(device, store);
    uint64_t skip = arguments.number("--first", 0, range.records);
    uint64_t records = std::min(arguments.number("--records", range.records - skip, UINT32_MAX), range.records - skip);
    std::FILE* binary = open_output(words[1], "wb");
    std::FILE* text = arguments.has("--text") ? open_output(arguments.get("--text"), "w") : nullptr;
    RecordSink sink(binary, text, nullptr, 0);
    uint64_t first_word = 3 * (range.first_record + skip) % trace::STORE_WORDS;
    unsigned readouts = 0;
    if (records)
      readouts = device.read_store(uint32_t(first_word), 3 * records,
                                   [&](const uint32_t* data, size_t count) { sink.words(data, count); });
    close_output(binary, words[1]);
    if (text)
      close_output(text, arguments.get("--text"));
    std::printf("trace: %" PRIu64 " records, %" PRIu64 " words, %u readouts\n", records, 3 * records, readouts);
  } else {
    throw BenchError(EXIT_USAGE, "usage: trace start|stop|status|read FILE|decode FILE");
  }
  return EXIT_OK;
}

// WINDOW
int command_window(Session& session, const Arguments& arguments)
{
  const auto& words = arguments.positional();
  if (words.size() != 1)
    throw BenchError(EXIT_USAGE, "usage: window arm|stop|status|read");
  Device& device = session.device();
  const std::string& action = words[0];

  if (action == "arm") {
    device.write_all({{TRACE_BASE + trace::PRETRIGGER, uint32_t(arguments.number("--pretrigger", 0, 511))},
                      {TRACE_BASE + trace::MATCH, uint32_t(arguments.number("--match", 0, UINT32_MAX))},
                      {TRACE_BASE + trace::MASK, uint32_t(arguments.number("--mask", 0, UINT32_MAX))},
                      {TRACE_BASE + trace::WINDOW_CONTROL, 1}});
    std::printf("window: armed\n");
  } else if (action == "stop") {
    device.write(TRACE_BASE + trace::WINDOW_CONTROL, 0);
    std::printf("window: disarmed\n");
  } else if (action == "status") {
    auto values = device.read_all({TRACE_BASE + trace::WINDOW_STATUS, TRACE_BASE + trace::TRIGGER_ROW,
                                   TRACE_BASE + trace::WRITE_ROW, TRACE_BASE + trace::FILL});
    std::printf("window_status 0x%X\ntrigger_row %u\nwrite_row %u\nfill %u\n", values[0], values[1], values[2],
                values[3]);
  } else if (action == "read") {
    auto values = device.read_all({TRACE_BASE + trace::WINDOW_STATUS, TRACE_BASE + trace::TRIGGER_ROW,
                                   TRACE_BASE + trace::WRITE_ROW, TRACE_BASE + trace::FILL,
                                   TRACE_BASE + trace::PRETRIGGER});
    // Only the FILL rows before WRITE_ROW were written since arming. Once
    // the window is done with a full FILL they are the 512 rows from
    // TRIGGER_ROW - PRETRIGGER, and a trigger that came early leaves fewer.
    const unsigned rows = trace::WINDOW_ROWS;
    unsigned count = std::min(values[3], rows);
    unsigned first = (values[2] + rows - count) % rows;
    std::FILE* out = open_output(arguments.get("--out"), "w");
    for (unsigned k = 0; k < count; k++) {
      unsigned row = (first + k) % rows;
      device.write(TRACE_BASE + trace::WINDOW_ADDRESS, row);
      std::vector<uint16_t> addresses;
      for (uint16_t offset = trace::WINDOW_DATA; offset <= trace::WINDOW_STAMP; offset += 4)
        addresses.push_back(TRACE_BASE + offset);
      auto data = device.read_all(addresses);
      for (unsigned lane = 0; lane < 4; lane++)
        if (record_field(&data[3 * lane], record::WINDOW_VALID, 1))
          std::fprintf(out, "%s\n", format_window_lane(row, data[12] & 0xFFF, lane, &data[3 * lane]).c_str());
    }
    close_output(out, arguments.get("--out"));
  } else {
    throw BenchError(EXIT_USAGE, "usage: window arm|stop|status|read");
  }
  return EXIT_OK;
}

// COUNTERS
int command_counters(Session& session, const Arguments& arguments)
{
  if (!arguments.positional().empty())
    throw BenchError(EXIT_USAGE, "usage: counters [--clear] [--entries MAPFILE [--out FILE]]");
  Device& device = session.device();
  static const std::pair<uint16_t, const char*> names[] = {
      {packet::GOOD_FRAMES, "good_frames"}, {packet::CALLS_ISSUED, "calls_issued"},
      {packet::BAD_FCS, "bad_fcs"},         {packet::RUNTS, "runts"},
      {packet::OVERSIZE, "oversize"},       {packet::NON_IPV4, "non_ipv4"},
      {packet::RX_ERRORS, "rx_errors"},     {packet::BRIDGE_FULL, "bridge_full"},
      {packet::PARTIAL_FRAMES, "partial_frames"}, {packet::CLOCK_LOSSES, "clock_losses"}};
  for (unsigned p = 0; p < PACKET_PORTS; p++) {
    std::vector<uint16_t> addresses;
    for (const auto& name : names)
      addresses.push_back(packet_register(p, name.first));
    auto values = device.read_all(addresses);
    for (size_t k = 0; k < values.size(); k++)
      std::printf("port %u %s %u\n", p, names[k].second, values[k]);
  }
  auto values = device.read_all({TRACE_BASE + trace::RECORD_COUNT, TRACE_BASE + trace::DROP_COUNT,
                                 STATUS_BASE + status::LOSS_COUNT, STATUS_BASE + status::LOSS_COUNT + 4,
                                 STATUS_BASE + status::LOSS_COUNT + 8, STATUS_BASE + status::LOSS_COUNT + 12});
  std::printf("trace record_count %u\ntrace drop_count %u\n", values[0], values[1]);
  for (unsigned p = 0; p < PACKET_PORTS; p++)
    std::printf("port %u loss_count %u\n", p, values[2 + p]);

  if (arguments.has("--clear"))
    for (unsigned p = 0; p < PACKET_PORTS; p++)
      device.write(packet_register(p, packet::COUNTER_CLEAR), 1);

  if (arguments.has("--entries")) {
    MapFile maps = parse_map_file(arguments.get("--entries"));
    std::vector<Call> calls;
    std::vector<std::pair<unsigned, uint32_t>> entries;
    for (unsigned p = 0; p < PACKET_PORTS; p++)
      if (maps.ports[p].line)
        for (unsigned frame_class = 0; frame_class < 4; frame_class++) {
          uint32_t index = 4 * p + frame_class;
          calls.push_back(Call{LOOKUP, uint8_t(maps.ports[p].counter), index_key(index), 0, 0});
          entries.push_back({maps.ports[p].counter, index});
        }
    auto results = device.calls(calls, true);
    std::FILE* out = open_output(arguments.get("--out"), "w");
    for (size_t i = 0; i < results.size(); i++)
      if (results[i].status == OK)
        std::fprintf(out, "counter %u %u %" PRIu64 "\n", entries[i].first, entries[i].second, results[i].value);
    close_output(out, arguments.get("--out"));
  }
  return EXIT_OK;
}

// PHY
int command_phy(Session& session, const Arguments& arguments)
{
  const auto& words = arguments.positional();
  std::string action = words.empty() ? "" : words[0];
  bool on_off = words.size() == 3 && (words[2] == "on" || words[2] == "off");
  bool known = (action == "status" && words.size() == 1) || (action == "read" && words.size() == 3) ||
               (action == "write" && words.size() == 4) || ((action == "loopback" || action == "reset") && on_off);
  if (!known)
    throw BenchError(EXIT_USAGE, "usage: phy status | read PORT REG | write PORT REG VALUE | loopback PORT on|off | "
                                 "reset PORT on|off");
  Device& device = session.device();

  if (action == "status" && words.size() == 1) {
    for (unsigned p = 0; p < PACKET_PORTS; p++) {
      if (device.read(packet_register(p, packet::PHY_CONTROL)) & 1) {
        std::printf("phy %u reset\n", p);
        continue;
      }
      unsigned address = session.phy_address(p);
      std::printf("phy %u address %u", p, address);
      for (unsigned reg = 0; reg < 4; reg++)
        std::printf(" reg%u 0x%04X", reg, device.mdio_read(p, address, reg));
      std::printf("\n");
    }
  } else if (action == "read" && words.size() == 3) {
    unsigned port = unsigned(number_of(words[1], 3, "port"));
    unsigned reg = unsigned(number_of(words[2], 31, "register"));
    std::printf("0x%04X\n", device.mdio_read(port, session.phy_address(port), reg));
  } else if (action == "write" && words.size() == 4) {
    unsigned port = unsigned(number_of(words[1], 3, "port"));
    unsigned reg = unsigned(number_of(words[2], 31, "register"));
    device.mdio_write(port, session.phy_address(port), reg, uint16_t(number_of(words[3], 0xFFFF, "value")));
  } else if (action == "loopback" && words.size() == 3 && (words[2] == "on" || words[2] == "off")) {
    unsigned port = unsigned(number_of(words[1], 3, "port"));
    unsigned address = session.phy_address(port);
    uint16_t control = device.mdio_read(port, address, 0);
    control = words[2] == "on" ? uint16_t(control | 0x4000) : uint16_t(control & ~0x4000);
    device.mdio_write(port, address, 0, control);
    std::printf("phy %u reg0 0x%04X\n", port, control);
  } else if (action == "reset" && words.size() == 3 && (words[2] == "on" || words[2] == "off")) {
    unsigned port = unsigned(number_of(words[1], 3, "port"));
    device.write(packet_register(port, packet::PHY_CONTROL), words[2] == "on" ? 1 : 0);
  } else {
    throw BenchError(EXIT_USAGE, "usage: phy status | read PORT REG | write PORT REG VALUE | loopback PORT on|off | "
                                 "reset PORT on|off");
  }
  return EXIT_OK;
}

// PERF
namespace {

std::vector<uint32_t> snapshot(Device& device)
{
  device.write(ENGINE_BASE + engine::SNAPSHOT, 1);
  std::vector<uint16_t> addresses;
  for (unsigned i = 0; i < counter::SLOTS; i++)
    addresses.push_back(uint16_t(ENGINE_BASE + engine::COUNT + 4 * i));
  return device.read_all(addresses);
}

}

int command_perf(Session& session, const Arguments& arguments)
{
  if (!arguments.positional().empty())
    throw BenchError(EXIT_USAGE, "usage: perf [--interval MS] [--save FILE] [--since FILE]");
  // The save file is opened before the measurement, so a bad path costs no interval
  std::FILE* save = arguments.has("--save") ? open_output(arguments.get("--save"), "w") : nullptr;
  Device& device = session.device();

  std::vector<uint32_t> before;
  if (arguments.has("--since")) {
    std::ifstream file(arguments.get("--since"));
    if (!file)
      throw BenchError(EXIT_USAGE, arguments.get("--since") + ": cannot open");
    before.assign(counter::SLOTS, 0);
    std::string word;
    unsigned line = 0;
    for (std::string text; std::getline(file, text);) {
      line++;
      std::istringstream in(text);
      uint64_t index, value;
      std::string index_text, value_text;
      if (!(in >> word >> index_text >> value_text) || word != "COUNT" || !parse_number(index_text, index) ||
          index >= counter::SLOTS || !parse_number(value_text, value) || value > UINT32_MAX)
        throw BenchError(EXIT_USAGE, arguments.get("--since") + ":" + std::to_string(line) + ": not COUNT i VALUE");
      before[index] = uint32_t(value);
    }
  } else {
    before = snapshot(device);
    wait_ms(long(arguments.number("--interval", 1000, 86400000)));
  }
  auto after = snapshot(device);
  if (save) {
    for (unsigned i = 0; i < counter::SLOTS; i++)
      std::fprintf(save, "COUNT %u %u\n", i, after[i]);
    close_output(save, arguments.get("--save"));
  }

  auto cycle = [](const std::vector<uint32_t>& counts) {
    return uint64_t(counts[counter::CYCLE_HIGH]) << 32 | counts[counter::CYCLE_LOW];
  };
  auto delta = [&](unsigned index) { return uint32_t(after[index] - before[index]); };
  uint64_t cycles = cycle(after) - cycle(before);
  double per = cycles ? 1.0 / double(cycles) : 0.0;
  std::printf("cycles %" PRIu64 "\n", cycles);
  for (unsigned p = 0; p < 16; p++)
    std::printf("port %u calls_per_cycle %.6f waiting %u\n", p, delta(counter::PORT_ACCEPTED + p) * per,
                delta(counter::PORT_WAITING + p));
  for (unsigned b = 0; b < NUM_BANKS; b++) {
    uint32_t accepted = delta(counter::BANK_ACCEPTED + b);
    uint32_t parked = delta(counter::BANK_PARKED + b);
    std::printf("bank %u accepted %u parked %u parks_per_call %.6f waiting %u\n", b, accepted, parked,
                accepted ? double(parked) / accepted : 0.0, delta(counter::BANK_WAITING + b));
  }
  for (unsigned p = 0; p < 16; p++)
    std::printf("result %u held %u\n", p, delta(counter::RESULT_HELD + p));
  for (unsigned w = 0; w < 2; w++)
    std::printf("walker %u walks %u node_reads %u\n", w, delta(counter::WALKS + w), delta(counter::NODE_READS + w));

  int status = EXIT_OK;
  if (cycle(after) < cycle(before)) {
    std::printf("FLAG cycle count went back from %" PRIu64 " to %" PRIu64 " (device reset between the snapshots)\n",
                cycle(before), cycle(after));
    status = EXIT_MISMATCH;
  } else if (cycles >= (uint64_t(1) << 32)) {
    std::printf("FLAG interval of %" PRIu64 " cycles is 2^32 or more\n", cycles);
    status = EXIT_MISMATCH;
  }
  if (after[counter::ENGINE_RESETS] != before[counter::ENGINE_RESETS]) {
    std::printf("FLAG engine reset between the snapshots (ENGINE_RESETS %u to %u)\n", before[counter::ENGINE_RESETS],
                after[counter::ENGINE_RESETS]);
    status = EXIT_MISMATCH;
  }
  return status;
}

// CHECK
int command_check(const Arguments& arguments)
{
  if (!arguments.positional().empty() || !arguments.has("--map") || !arguments.has("--trace") ||
      !arguments.has("--pcap"))
    throw BenchError(EXIT_USAGE, "usage: check --map FILE --trace FILE --pcap P=FILE... [options]");
  MapFile maps = parse_map_file(arguments.get("--map"));
  auto records = read_trace_file(arguments.get("--trace"));

  std::vector<PcapFrame> frames[4];
  for (const auto& item : arguments.all("--pcap")) {
    auto equals = item.find('=');
    if (equals == std::string::npos)
      throw BenchError(EXIT_USAGE, "usage: --pcap P=FILE");
    unsigned port = unsigned(number_of(item.substr(0, equals), 3, "port"));
    frames[port] = read_pcap(item.substr(equals + 1));
  }

  CheckOptions options;
  std::string source = arguments.get("--frame-source", "ident");
  if (source != "ident" && source != "count")
    throw BenchError(EXIT_USAGE, "usage: --frame-source is ident or count");
  options.ident = source == "ident";
  for (const auto& item : arguments.all("--count-base")) {
    auto equals = item.find('=');
    if (equals == std::string::npos)
      throw BenchError(EXIT_USAGE, "usage: --count-base P=N");
    unsigned port = unsigned(number_of(item.substr(0, equals), 3, "port"));
    options.count_base_given[port] = true;
    options.count_base[port] = unsigned(number_of(item.substr(equals + 1), 511, "count base"));
  }
  options.stamp_slack = int(arguments.number("--stamp-slack", 256, 32767));
  options.allow_not_traced = arguments.has("--allow-not-traced");
  options.wrapped = arguments.has("--wrapped");
  if (arguments.has("--readback")) {
    std::string path = arguments.get("--readback");
    std::ifstream file(path);
    if (!file)
      throw BenchError(EXIT_USAGE, path + ": cannot open");
    options.readback_given = true;
    unsigned line = 0;
    for (std::string text; std::getline(file, text);) {
      line++;
      std::istringstream in(text);
      std::string word, map_text, index_text, value_text, extra;
      if (!(in >> word))
        continue;
      uint64_t map, index, value;
      if (word != "counter" || !(in >> map_text >> index_text >> value_text) || (in >> extra) ||
          !parse_number(map_text, map) || map > 15 || !parse_number(index_text, index) || index > UINT32_MAX ||
          !parse_number(value_text, value))
        throw BenchError(EXIT_USAGE, path + ":" + std::to_string(line) + ": not counter MAP INDEX VALUE");
      options.readback[{unsigned(map), uint32_t(index)}] = value;
    }
  }

  CheckSummary summary = run_check(maps, frames, records, options);
  for (const auto& line : summary.lines)
    std::printf("%s\n", line.c_str());
  std::printf("%s\n", summary_line(summary).c_str());
  bool failed = summary.mismatches || (arguments.has("--strict") && summary.unpaired_spans);
  return failed ? EXIT_MISMATCH : EXIT_OK;
}

// SELFTEST
namespace {

std::string builtin_maps()
{
  std::string text = "map 0 hash key 13 size 6 base 0\n"
                     "map 1 array size 0 base 256\n"
                     "map 2 lpm walker 0 base 512 nodes 4 via 3\n"
                     "map 3 array size 7 base 512\n"
                     "route 2 10.0.0.0/8 1\n";
  for (unsigned p = 0; p < PACKET_PORTS; p++) {
    text += "port " + std::to_string(p) + " flow 0 counter 1 lpm 2\n";
    for (unsigned k = 0; k < 8; k++)
      text += "flow 0 10." + std::to_string(p) + ".0.1 10.0.0.2 " + std::to_string(1024 + k) + " 80 udp " +
              std::to_string(p << 8 | k) + "\n";
    for (unsigned frame_class = 0; frame_class < 4; frame_class++)
      text += "counter 1 " + std::to_string(4 * p + frame_class) + " 0\n";
  }
  return text;
}

}

int command_selftest(Session& session, const Arguments& arguments)
{
  if (!arguments.positional().empty())
    throw BenchError(EXIT_USAGE, "usage: selftest [--echo N] [--frames N] [--frame-source ident|count] [--no-loopback] "
                                 "[--map FILE] [--keep DIR]");
  // Checked before the device is touched, since the loopback run pulses the
  // engine and loads maps before it reads the option.
  std::string frame_source = arguments.get("--frame-source", "ident");
  if (frame_source != "ident" && frame_source != "count")
    throw BenchError(EXIT_USAGE, "usage: --frame-source is ident or count");
  Device& device = session.device();
  unsigned failures = 0;

  // Echo patterns
  unsigned echoes = unsigned(arguments.number("--echo", 64, 100000));
  for (unsigned i = 0; i < echoes; i++) {
    uint32_t word;
    switch (i % 3) {
    case 0: word = 1u << (i / 3 % 32); break;
    case 1: word = ~(1u << (i / 3 % 32)); break;
    default: word = 0x01010101u * (i & 0xFF) + 0x00010203u; break;
    }
    std::array<uint8_t, 4> pattern{uint8_t(word), uint8_t(word >> 8), uint8_t(word >> 16), uint8_t(word >> 24)};
    if (device.echo(pattern) != pattern) {
      std::printf("MISMATCH echo %u pattern 0x%08X\n", i, word);
      failures++;
    }
  }
  std::printf("selftest: %u echoes\n", echoes);

  // Register write and read-back
  const std::pair<uint16_t, uint32_t> scratch[] = {{TRACE_BASE + trace::MATCH, 0xFFFFFFFF},
                                                   {TRACE_BASE + trace::MASK, 0xFFFFFFFF},
                                                   {TRACE_BASE + trace::PRETRIGGER, 0x1FF},
                                                   {TRACE_BASE + trace::READOUT_ADDRESS, 0xFFFFFF}};
  const uint32_t patterns[10] = {0x00000000, 0xFFFFFFFF, 0xAAAAAAAA, 0x55555555, 0x12345678,
                                 0x87654321, 0x0000FFFF, 0xFFFF0000, 0x00FF00FF, 0xDEADBEEF};
  for (const auto& [address, mask] : scratch) {
    uint32_t old = device.read(address);
    for (uint32_t pattern : patterns) {
      device.write(address, pattern);
      uint32_t value = device.read(address);
      if (value != (pattern & mask)) {
        std::printf("MISMATCH register 0x%04X wrote 0x%08X read 0x%08X\n", address, pattern, value);
        failures++;
      }
    }
    device.write(address, old);
  }
  std::printf("selftest: %zu registers with %zu patterns\n", std::size(scratch), std::size(patterns));

  if (!arguments.has("--no-loopback")) {
    MapFile maps = arguments.has("--map") ? parse_map_file(arguments.get("--map"))
                                          : parse_map_text(builtin_maps(), "built-in maps");
    unsigned frames_per_port = unsigned(arguments.number("--frames", 64, 100000));

    // Entries of earlier loads would answer where the model has none
    device.pulse_reset(1u << status::DOMAIN_ENGINE);
    device.wait_engine_ready();
    failures += load_maps(device, maps, true, true);

    // PHY loopback and transmitters
    std::vector<unsigned> addresses;
    for (unsigned p = 0; p < PACKET_PORTS; p++) {
      device.write(packet_register(p, packet::PHY_CONTROL), 0);
      addresses.push_back(session.phy_address(p));
      uint16_t control = device.mdio_read(p, addresses[p], 0);
      device.mdio_write(p, addresses[p], 0, uint16_t(control | 0x4000));
      device.write(packet_register(p, packet::COUNTER_CLEAR), 1);
    }
    std::string source = arguments.get("--frame-source", "ident");
    if (source != "ident" && source != "count")
      throw BenchError(EXIT_USAGE, "usage: --frame-source is ident or count");
    start_trace(device, false, source == "ident");

    std::vector<PcapFrame> sent[4];
    for (unsigned p = 0; p < PACKET_PORTS; p++) {
      TransmitSettings settings;
      settings.frame_template = udp_template(0x0A000001u | p << 16, 0x0A000002u, 1024, 80);
      settings.length = 60;
      settings.field_enable = true;
      settings.field_offset = 34;
      settings.field_start = 1024;
      settings.ident_enable = true;
      settings.ident_start = 0;
      std::vector<std::pair<uint16_t, uint32_t>> writes;
      for (unsigned w = 0; w < 32; w++) {
        uint32_t word = 0;
        for (unsigned b = 0; b < 4; b++)
          if (4 * w + b < settings.frame_template.size())
            word |= uint32_t(settings.frame_template[4 * w + b]) << (8 * b);
        writes.push_back({packet_register(p, uint16_t(packet::TEMPLATE + 4 * w)), word});
      }
      writes.push_back({packet_register(p, packet::TX_LENGTH), settings.length});
      writes.push_back({packet_register(p, packet::TX_GAP), 12});
      writes.push_back({packet_register(p, packet::TX_COUNT), frames_per_port});
      writes.push_back({packet_register(p, packet::TX_FIELD),
                        settings.field_offset | packet::TX_FIELD_ENABLE | uint32_t(settings.field_start) << 16});
      writes.push_back({packet_register(p, packet::TX_IDENT), packet::TX_IDENT_ENABLE | settings.ident_start});
      device.write_all(writes);
      for (unsigned k = 0; k < frames_per_port; k++)
        sent[p].push_back({uint64_t(k) * 672, transmit_frame(settings, k)});
    }
    for (unsigned p = 0; p < PACKET_PORTS; p++)
      device.write(packet_register(p, packet::TX_CONTROL), 1, false);

    // Wait for the frames, then stop and read the trace
    for (unsigned p = 0; p < PACKET_PORTS; p++) {
      auto progress = Clock::now();
      uint32_t good = device.read(packet_register(p, packet::GOOD_FRAMES));
      while (good < frames_per_port && Clock::now() - progress < std::chrono::milliseconds(device.timeout_ms())) {
        uint32_t now = device.read(packet_register(p, packet::GOOD_FRAMES));
        if (now != good)
          progress = Clock::now();
        good = now;
      }
    }
    uint32_t count = stop_trace(device);
    std::vector<Record> records;
    RecordSink sink(nullptr, nullptr, &records, 0);
    if (count)
      device.read_store(0, 3 * uint64_t(std::min(count, trace::STORE_RECORDS)),
                        [&](const uint32_t* data, size_t words) { sink.words(data, words); });
    for (unsigned p = 0; p < PACKET_PORTS; p++) {
      uint16_t control = device.mdio_read(p, addresses[p], 0);
      device.mdio_write(p, addresses[p], 0, uint16_t(control & ~0x4000));
      device.write(packet_register(p, packet::TX_CONTROL), 0);
    }

    if (arguments.has("--keep")) {
      std::string folder = arguments.get("--keep");
      std::error_code error;
      std::filesystem::create_directories(folder, error);
      std::FILE* file = open_output(folder + "/selftest.trace", "wb");
      for (const auto& record : records)
        write_record(file, record);
      close_output(file, folder + "/selftest.trace");
      for (unsigned p = 0; p < PACKET_PORTS; p++)
        write_pcap(folder + "/selftest_port" + std::to_string(p) + ".pcap", sent[p]);
      if (!arguments.has("--map")) {
        std::FILE* map_file = open_output(folder + "/selftest.map", "w");
        std::fputs(builtin_maps().c_str(), map_file);
        close_output(map_file, folder + "/selftest.map");
      }
    }

    CheckOptions options;
    options.ident = source == "ident";
    CheckSummary summary = run_check(maps, sent, records, options);
    for (const auto& line : summary.lines)
      std::printf("%s\n", line.c_str());
    std::printf("%s\n", summary_line(summary).c_str());
    bool complete = summary.frames_paired == uint64_t(PACKET_PORTS) * frames_per_port;
    if (!complete)
      std::printf("MISMATCH loopback paired %lu of %u frames\n", summary.frames_paired,
                  PACKET_PORTS * frames_per_port);
    failures += unsigned(summary.mismatches) + !complete;
  }

  std::printf("%s selftest\n", failures ? "FAIL" : "PASS");
  return failures ? EXIT_MISMATCH : EXIT_OK;
}

}
