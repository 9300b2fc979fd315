#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstring>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "build_id.h"
#include "check.h"
#include "device.h"
#include "frames.h"
#include "mapfile.h"
#include "protocol.h"
#include "records.h"
#include "registers.h"

using namespace bench;
using namespace mapmodel;

namespace {

int failures = 0;
int checks = 0;
std::string group;

void expect(bool condition, const std::string& what)
{
  checks++;
  if (!condition) {
    failures++;
    std::printf("  FAIL %s: %s\n", group.c_str(), what.c_str());
  }
}

template <typename F>
std::string error_of(F&& function, int* code = nullptr)
{
  try {
    function();
  } catch (const BenchError& error) {
    if (code)
      *code = error.exit_code;
    return error.what();
  }
  return "";
}

// IN-PROCESS IMAGE
// Answers the host protocol from a register map, the model and a word
// store, and can spoil chosen responses to exercise resynchronization.
class FakeImage : public Transport {
public:
  std::map<uint16_t, uint32_t> registers;
  std::vector<uint32_t> store;
  Engine engine;
  bool host_mode = false;
  int spoil_check_of = -1;                              // response number whose check byte is inverted
  int drop = -1;                                        // response number that never leaves
  int short_read_of = -1;                               // trace read answered with half its words valid
  int drop_trace_read = -1;                             // trace read whose response never leaves
  int trace_reads = 0;
  int junk_before = -1;                                 // response number preceded by junk bytes
  int cut_trace_read = -1;                              // trace read cut after half its bytes by a USB pulse
  bool discarding = false;                              // responses lost with the FIFO until the next echo
  bool wrong_id = false;
  int responses = 0;
  unsigned readouts = 0;

  void write(const uint8_t* data, size_t length) override
  {
    input_.insert(input_.end(), data, data + length);
    for (;;) {
      while (!input_.empty() && input_.front() != protocol::COMMAND_SYNC)
        input_.pop_front();
      if (input_.size() < 6)
        return;
      size_t length_field = input_[3] | input_[4] << 8;
      if (input_.size() < 6 + length_field)
        return;
      std::vector<uint8_t> frame(input_.begin(), input_.begin() + long(6 + length_field));
      input_.erase(input_.begin(), input_.begin() + long(6 + length_field));
      if (crc8(frame.data() + 1, frame.size() - 2) != frame.back())
        continue;
      answer(frame[1], frame[2], std::vector<uint8_t>(frame.begin() + 5, frame.end() - 1));
    }
  }

  size_t read(uint8_t* data, size_t capacity, int) override
  {
    size_t count = std::min(capacity, output_.size());
    std::copy(output_.begin(), output_.begin() + long(count), data);
    output_.erase(output_.begin(), output_.begin() + long(count));
    return count;
  }

  std::string name() const override { return "fake image"; }

private:
  void respond(uint8_t code, uint8_t tag, std::vector<uint8_t> payload)
  {
    int number = responses++;
    if (number == drop || discarding)
      return;
    if (number == junk_before)
      output_.insert(output_.end(), {0x5A, 0x83, 0x01, 0x05, 0x00, 0x12, 0x5A, 0x00});
    auto bytes = encode_command(code, tag, payload);
    bytes[0] = protocol::RESPONSE_SYNC;
    if (number == spoil_check_of)
      bytes.back() ^= 0xFF;
    if (cut_ == number) {
      bytes.resize(bytes.size() / 2);
      discarding = true;
    }
    output_.insert(output_.end(), bytes.begin(), bytes.end());
  }

  void answer(uint8_t code, uint8_t tag, const std::vector<uint8_t>& payload)
  {
    auto le = [&](size_t offset, unsigned count) {
      uint64_t value = 0;
      for (unsigned i = 0; i < count; i++)
        value |= uint64_t(payload[offset + i]) << (8 * i);
      return value;
    };
    auto bytes_of = [](uint64_t value, unsigned count) {
      std::vector<uint8_t> bytes;
      for (unsigned i = 0; i < count; i++)
        bytes.push_back(uint8_t(value >> (8 * i)));
      return bytes;
    };

    if (code == protocol::ECHO) {
      discarding = false;
      respond(0x80, tag, payload);
    } else if (code == protocol::REGISTER_WRITE) {
      uint16_t address = uint16_t(le(0, 2));
      uint32_t value = uint32_t(le(2, 4));
      registers[address] = value;
      if (address == sequencer_register(0, sequencer::CONTROL))
        host_mode = value & sequencer::CONTROL_HOST_MODE;
      if (address == TRACE_BASE + trace::READOUT_LENGTH) {
        readout_ = registers[TRACE_BASE + trace::READOUT_ADDRESS];
        readout_left_ = value;
        readouts++;
      }
      respond(0x81, tag, {});
    } else if (code == protocol::REGISTER_READ) {
      uint16_t address = uint16_t(le(0, 2));
      uint32_t value = registers.count(address) ? registers[address] : 0;
      if (address == ENGINE_BASE + engine::ID)
        value = wrong_id ? 0x4D415046 : engine::ID_VALUE;
      if (address == STATUS_BASE + status::ID)
        value = status::ID_VALUE;
      if (address == sequencer_register(0, sequencer::STATUS))
        value = host_mode ? sequencer::STATUS_HOST_MODE : 0;
      respond(0x82, tag, bytes_of(value, 4));
    } else if (code == protocol::HOST_CALL) {
      if (!host_mode) {
        respond(protocol::ERROR_RESPONSE, tag, {code, protocol::REASON_CALL_TIMEOUT});
        return;
      }
      Call call{uint8_t(payload[1] & 0xF), uint8_t(payload[1] >> 4), {}, le(18, 8), le(26, 8)};
      std::memcpy(call.key.bytes, &payload[2], 16);
      Result result = engine.execute(call);
      auto bytes = bytes_of(result.value, 8);
      bytes.insert(bytes.begin(), result.status);
      respond(0x83, tag, bytes);
    } else if (code == protocol::TRACE_READ) {
      unsigned words = unsigned(le(0, 2));
      unsigned valid = std::min<uint64_t>(words, readout_left_);
      int read_number = trace_reads++;
      if (read_number == short_read_of)
        valid /= 2;
      if (read_number == drop_trace_read)
        drop = responses;
      if (read_number == cut_trace_read)
        cut_ = responses;
      std::vector<uint8_t> bytes;
      for (unsigned i = 0; i < words; i++) {
        uint32_t word = i < valid ? store[(readout_ + i) % store.size()] : 0;
        auto part = bytes_of(word, 4);
        bytes.insert(bytes.end(), part.begin(), part.end());
      }
      readout_ += valid;
      readout_left_ -= valid;
      auto count = bytes_of(valid, 2);
      bytes.insert(bytes.end(), count.begin(), count.end());
      respond(0x84, tag, bytes);
    } else {
      respond(protocol::ERROR_RESPONSE, tag, {code, protocol::REASON_UNKNOWN_CODE});
    }
  }

  std::deque<uint8_t> input_;
  std::deque<uint8_t> output_;
  uint32_t readout_ = 0;
  uint32_t readout_left_ = 0;
  int cut_ = -1;
};

// CRC-8
void test_crc()
{
  group = "crc8";

  // Worked by hand, one bit at a time, from the definition in the host protocol page
  expect(crc8(std::vector<uint8_t>{0x01}.data(), 1) == 0x07, "crc8(01) is 0x07");
  std::vector<uint8_t> read_status{0x02, 0x00, 0x02, 0x00, 0x00, 0x40};
  expect(crc8(read_status.data(), read_status.size()) == 0xB9, "register read of 0x4000, tag 0, checks to 0xB9");
}

// FRAMES
void test_codec()
{
  group = "codec";
  auto frame = encode_command(protocol::REGISTER_READ, 0, {0x00, 0x40});
  expect(frame == std::vector<uint8_t>{0xA5, 0x02, 0x00, 0x02, 0x00, 0x00, 0x40, 0xB9}, "register read frame bytes");

  auto response = [](uint8_t code, uint8_t tag, std::vector<uint8_t> payload) {
    auto bytes = encode_command(code, tag, payload);
    bytes[0] = protocol::RESPONSE_SYNC;
    return bytes;
  };
  std::vector<uint8_t> stream{0x00, 0x13, 0x5A};        // junk and a lone sync
  auto good = response(0x82, 7, {1, 2, 3, 4});
  auto bad = response(0x82, 8, {5, 6, 7, 8});
  bad.back() ^= 1;
  auto wrong_length = response(0x82, 9, {1, 2});
  auto error = response(0xE0, 10, {0x03, 5});
  for (const auto* part : {&good, &bad, &wrong_length, &error})
    stream.insert(stream.end(), part->begin(), part->end());

  ResponseParser parser;
  std::vector<Frame> frames;
  for (uint8_t byte : stream) {
    parser.feed(&byte, 1);
    Frame out;
    while (parser.next(out))
      frames.push_back(out);
  }
  expect(frames.size() == 2, "two frames survive junk, a bad check and a bad length (" +
                                 std::to_string(frames.size()) + ")");
  if (frames.size() == 2) {
    expect(frames[0].tag == 7 && frames[0].payload == std::vector<uint8_t>{1, 2, 3, 4}, "register read response");
    expect(frames[1].code == 0xE0 && frames[1].payload[1] == 5, "error response with reason 5");
  }
  expect(parser.bad_checks == 1, "one bad check counted");

  // A trace read response takes its length from the words asked for
  ResponseParser trace_parser(2);
  auto trace = response(0x84, 3, {1, 0, 0, 0, 2, 0, 0, 0, 2, 0});
  trace_parser.feed(trace.data(), trace.size());
  Frame out;
  expect(trace_parser.next(out) && out.payload.size() == 10, "trace read of two words");
  trace_parser.set_trace_words(3);
  trace_parser.feed(trace.data(), trace.size());
  expect(!trace_parser.next(out), "trace response of another length is refused");
}

// RECORDS
void test_records()
{
  group = "records";
  Record flow = make_record(0x55, 0, 0, 1, 37, 4711);
  expect(format_record(0, flow) == "0 port 1 kind flow frame 37 stamp 4711 status ok value 0x0000000000000055",
         "flow record text: " + format_record(0, flow));
  expect(flow.word[2] == (0u | 0u << 3 | 1u << 5 | 37u << 7 | 4711u << 16), "flow record bit layout");

  Record counter = make_record(1000, 0, 1, 1, 37, 4713);
  expect(format_record(1, counter) == "1 port 1 kind counter frame 37 stamp 4713 status ok value 0x00000000000003e8",
         "counter record text");
  Record marker = make_marker(1234, true, false, false, 2, 900);
  expect(format_record(3, marker) == "3 port 2 marker stamp 900 dropped 1234 causes fifo high 0x00000000 frame 0",
         "marker text: " + format_record(3, marker));
  Record all = make_marker(7, true, true, true, 3, 65535);
  expect(format_record(9, all) ==
             "9 port 3 marker stamp 65535 dropped 7 causes fifo,store_full,clock_loss high 0x00000000 frame 0",
         "marker with every cause");
  Record bad = make_record(5, 6, 2, 0, 511, 1);
  expect(format_record(4, bad) == "4 port 0 kind lpm frame 511 stamp 1 status status_6 value 0x0000000000000005",
         "status 6 by number");

  // Layout against the header's table
  expect(record::STATUS_LSB == 64 && record::KIND_LSB == 67 && record::PORT_LSB == 69 && record::FRAME_LSB == 71 &&
             record::STAMP_LSB == 80,
         "decoder offsets match registers.h");

  std::string path = "/tmp/bench_unit_records.trace";
  std::FILE* file = std::fopen(path.c_str(), "wb");
  write_record(file, flow);
  write_record(file, marker);
  std::fclose(file);
  auto back = read_trace_file(path);
  expect(back.size() == 2 && back[0].word[2] == flow.word[2] && back[1].word[0] == 1234, "trace file round trip");
  std::ofstream(path, std::ios::app) << "xyz";
  expect(!error_of([&] { read_trace_file(path); }).empty(), "a trace file of 27 bytes is refused");
}

// PCAP
void test_pcap()
{
  group = "pcap";
  std::vector<PcapFrame> frames{{1500, {1, 2, 3}}, {2000000001000, std::vector<uint8_t>(70, 0xAB)}};
  std::string path = "/tmp/bench_unit.pcap";
  write_pcap(path, frames);
  auto back = read_pcap(path);
  expect(back.size() == 2 && back[0].bytes == frames[0].bytes && back[1].bytes == frames[1].bytes, "round trip");
  expect(back.size() == 2 && back[0].time_ns == 1000 && back[1].time_ns == 2000000001000, "microsecond times");

  // Nanosecond magic, typed byte by byte
  std::vector<uint8_t> nano{0x4D, 0x3C, 0xB2, 0xA1, 2, 0, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0xFF, 0xFF, 0, 0, 1, 0, 0, 0,
                            1, 0, 0, 0, 5, 0, 0, 0, 2, 0, 0, 0, 2, 0, 0, 0, 0xAA, 0xBB};
  std::ofstream(path, std::ios::binary).write(reinterpret_cast<const char*>(nano.data()), long(nano.size()));
  back = read_pcap(path);
  expect(back.size() == 1 && back[0].time_ns == 1000000005 && back[0].bytes == std::vector<uint8_t>{0xAA, 0xBB},
         "nanosecond pcap");

  nano[20] = 101;
  std::ofstream(path, std::ios::binary).write(reinterpret_cast<const char*>(nano.data()), long(nano.size()));
  expect(error_of([&] { read_pcap(path); }).find("link type") != std::string::npos, "link type 101 refused");
  nano[20] = 1;
  nano[32] = 1;                                         // included length below the original
  std::ofstream(path, std::ios::binary).write(reinterpret_cast<const char*>(nano.data()), long(nano.size()));
  expect(!error_of([&] { read_pcap(path); }).empty(), "cut frame refused");
  std::swap(nano[0], nano[3]);
  std::ofstream(path, std::ios::binary).write(reinterpret_cast<const char*>(nano.data()), long(nano.size()));
  expect(!error_of([&] { read_pcap(path); }).empty(), "big-endian file refused");
}

// FRAME PARSER MODEL
void test_parser()
{
  group = "parser";
  TransmitSettings settings;
  settings.frame_template = udp_template(0x0A000001, 0x0A000002, 1024, 80);
  settings.ident_enable = true;
  settings.ident_start = 0x1234;
  auto frame = transmit_frame(settings, 1);
  expect(frame.size() == 64 && fcs_good(frame), "64-byte frame with good FCS");
  ParsedFrame parsed = parse_frame(frame);
  expect(parsed.outcome == FrameOutcome::GOOD && parsed.frame_class == 1 && parsed.source_port == 1024 &&
             parsed.destination_port == 80 && parsed.ident == 0x1235 && parsed.destination == 0x0A000002 &&
             parsed.length == 64,
         "UDP frame fields");

  // CRC-32 check value of the nine digits
  expect(~ethernet_crc(reinterpret_cast<const uint8_t*>("123456789"), 9) == 0xCBF43926, "CRC-32 check value");

  auto bad_fcs = frame;
  bad_fcs[40] ^= 1;
  expect(parse_frame(bad_fcs).outcome == FrameOutcome::BAD_FCS, "bad FCS");
  std::vector<uint8_t> runt(frame.begin(), frame.begin() + 59);
  append_fcs(runt);
  expect(parse_frame(runt).outcome == FrameOutcome::RUNT, "63 bytes is a runt");
  std::vector<uint8_t> oversize(1519, 0);
  std::copy(frame.begin(), frame.begin() + 60, oversize.begin());
  append_fcs(oversize);
  expect(parse_frame(oversize).outcome == FrameOutcome::OVERSIZE, "1,523 bytes is oversize");
  std::vector<uint8_t> largest(oversize.begin(), oversize.begin() + 1518);
  append_fcs(largest);
  expect(parse_frame(largest).outcome == FrameOutcome::GOOD, "1,522 bytes passes");

  auto vlan = settings.frame_template;
  vlan[12] = 0x81;
  vlan[13] = 0x00;
  append_fcs(vlan);
  expect(parse_frame(vlan).outcome == FrameOutcome::NON_IPV4, "VLAN tag is non-IPv4");
  auto short_header = settings.frame_template;
  short_header[14] = 0x44;
  append_fcs(short_header);
  expect(parse_frame(short_header).outcome == FrameOutcome::NON_IPV4, "IHL 4 is non-IPv4");
  auto fragment = settings.frame_template;
  fragment[21] = 1;
  append_fcs(fragment);
  parsed = parse_frame(fragment);
  expect(parsed.outcome == FrameOutcome::GOOD && parsed.source_port == 0 && parsed.destination_port == 0,
         "later fragment has no ports");
  auto icmp = settings.frame_template;
  icmp[23] = 1;
  append_fcs(icmp);
  parsed = parse_frame(icmp);
  expect(parsed.frame_class == 2 && parsed.source_port == 0, "ICMP class 2 without ports");
}

// MAP FILES
void test_map_file(const std::string& cases)
{
  group = "mapfile";
  MapFile maps = parse_map_file(cases + "/example.map");
  expect(maps.maps[0].descriptor == make_descriptor(MAP_HASH, 12, 6, 0), "hash descriptor");
  expect(maps.maps[2].descriptor == make_descriptor(MAP_LPM, 0, 0, 512), "LPM descriptor");
  expect(maps.flows.size() == 1 && maps.flows[0].key.bytes[0] == 10 && maps.flows[0].key.bytes[8] == 0x04 &&
             maps.flows[0].key.bytes[12] == 6,
         "flow key layout");
  expect(maps.trie_writes.size() == 4 * 64 && maps.trie_writes.back().root && !maps.trie_writes.front().root,
         "every lane of 4 nodes, the root last");
  Engine engine;
  maps.apply(engine);
  Result route = engine.execute(Call{LPM_LOOKUP, 2, lpm_key(0x0A010203), 0, 0});
  expect(route.status == OK && route.value == 7, "10.1.2.3 routes to 7 after the writes");
  Result flow = engine.execute(maps.entry_call(maps.flows[0], LOOKUP));
  expect(flow.status == OK && flow.value == 0x55, "flow entry in the model");

  struct Bad {
    const char* text;
    unsigned line;
    const char* reason;
  };
  const Bad bad[] = {
      {"map 0 hash key 13 size 6 base 0\nmap 0 array size 0 base 256\n", 2, "already defined"},
      {"map 0 hash key 13 size 9 base 0\n", 1, "size"},
      {"map 0 hash key 13 size 6 base 2\n", 1, "multiple of 4"},
      {"map 0 hash key 13 size 6\n", 1, "needs 'base'"},
      {"map 0 tree size 6 base 0\n", 1, "not hash, array or lpm"},
      {"map 0 hash key 13 size 6 base 0\nmap 1 array size 4 base 200\n", 2, "overlaps"},
      {"map 2 lpm walker 0 base 512 nodes 4 via 3\nmap 3 array size 6 base 512\n", 1, "does not cover"},
      {"map 2 lpm walker 0 base 500 nodes 4 via 3\n", 1, "multiple of 32"},
      {"map 0 hash key 13 size 6 base 0\nflow 0 10.0.0.1 10.0.0.2 1 2 icmp 5\n", 2, "ports must be 0"},
      {"map 0 hash key 13 size 6 base 0\nflow 0 10.0.0.1 10.0.0.256 1 2 tcp 5\n", 2, "destination"},
      {"map 0 hash key 13 size 6 base 0\nflow 0 10.0.0.1 10.0.0.2 1 2 tcp\n", 2, "takes 7 fields"},
      {"map 0 hash key 13 size 6 base 0\nflow 0 10.0.0.1 10.0.0.2 1 2 tcp 5\nflow 0 10.0.0.1 10.0.0.2 1 2 tcp 6\n", 3,
       "repeats"},
      {"map 1 array size 0 base 256\ncounter 1 16 0\n", 2, "past the end"},
      {"map 1 array size 0 base 256\ncounter 2 1 0\n", 2, "not an array"},
      {"map 0 hash key 2 size 6 base 0\ncounter 0 70000 1\n", 2, "does not fit"},
      {"map 2 lpm walker 0 base 512 nodes 1 via 3\nmap 3 array size 7 base 512\nroute 2 10.1.0.0/16 7\n", 3,
       "more than 1 trie nodes"},
      {"map 2 lpm walker 0 base 512 nodes 4 via 3\nmap 3 array size 7 base 512\nroute 2 10.1.0.1/16 7\n", 3,
       "bits set past"},
      {"map 2 lpm walker 0 base 512 nodes 4 via 3\nmap 3 array size 7 base 512\nroute 2 10.1.0.0/16 0\n", 3,
       "1 to 32767"},
      {"map 0 hash key 13 size 6 base 0\nport 0 flow 0 counter 0 lpm 0\n", 2, "not an LPM map"},
      {"# comment\n\nbogus 1\n", 3, "unknown item"},
      {"map 0 hash key 1 size 0 base 0\ncounter 0 1 0\ncounter 0 2 0\ncounter 0 3 0\ncounter 0 4 0\n"
       "counter 0 5 0\ncounter 0 6 0\ncounter 0 7 0\ncounter 0 8 0\ncounter 0 9 0\ncounter 0 10 0\ncounter 0 11 0\n"
       "counter 0 12 0\ncounter 0 13 0\ncounter 0 14 0\ncounter 0 15 0\ncounter 0 16 0\ncounter 0 17 0\n"
       "counter 0 18 0\ncounter 0 19 0\ncounter 0 20 0\ncounter 0 21 0\ncounter 0 22 0\ncounter 0 23 0\n"
       "counter 0 24 0\ncounter 0 25 0\ncounter 0 26 0\ncounter 0 27 0\ncounter 0 28 0\ncounter 0 29 0\n"
       "counter 0 30 0\ncounter 0 31 0\ncounter 0 32 0\ncounter 0 33 0\n",
       0, "bucket full"},
  };
  for (const auto& item : bad) {
    int code = 0;
    std::string message = error_of([&] { parse_map_text(item.text, "case"); }, &code);
    std::string where = "case:" + std::to_string(item.line) + ":";
    bool placed = item.line == 0 ? message.rfind("case:", 0) == 0 : message.rfind(where, 0) == 0;
    expect(code == EXIT_USAGE && placed && message.find(item.reason) != std::string::npos,
           std::string("bad line '") + item.reason + "' gives: " + (message.empty() ? "no error" : message));
  }
}

// CHECK
struct Scenario {
  MapFile maps;
  std::vector<PcapFrame> frames[4];
  std::vector<Record> records;
};

// Frames of port 0, each traced as the image would with a serial engine
Scenario make_scenario(unsigned count, bool vary_length = true, const std::string& extra_lines = "")
{
  Scenario scenario;
  std::string text = "map 0 hash key 13 size 6 base 0\nmap 1 array size 0 base 256\n"
                     "map 2 lpm walker 0 base 512 nodes 4 via 3\nmap 3 array size 7 base 512\n"
                     "port 0 flow 0 counter 1 lpm 2\nroute 2 10.0.0.0/8 3\ncounter 1 1 100\n" + extra_lines;
  for (unsigned k = 0; k < 8; k++)
    text += "flow 0 10.0.0.1 10.0.0.2 " + std::to_string(1024 + k) + " 80 udp " + std::to_string(k + 1) + "\n";
  scenario.maps = parse_map_text(text, "scenario");

  TransmitSettings settings;
  settings.frame_template = udp_template(0x0A000001, 0x0A000002, 1024, 80);
  settings.field_enable = true;
  settings.field_offset = 34;
  settings.field_start = 1024;
  settings.ident_enable = true;
  Engine engine;
  scenario.maps.apply(engine);
  unsigned stamp = 100;
  for (unsigned k = 0; k < count; k++) {
    settings.length = vary_length ? 60 + k % 3 : 60;
    auto bytes = transmit_frame(settings, k);
    scenario.frames[0].push_back({uint64_t(k) * 672, bytes});
    ParsedFrame parsed = parse_frame(bytes);
    Result flow = engine.execute(Call{LOOKUP, 0, flow_key(parsed.source, parsed.destination, parsed.source_port,
                                                          parsed.destination_port, parsed.protocol), 0, 0});
    Result counter = engine.execute(Call{FETCH_ADD, 1, index_key(parsed.frame_class), parsed.length, 0});
    Result lpm = engine.execute(Call{LPM_LOOKUP, 2, lpm_key(parsed.destination), 0, 0});
    unsigned number = parsed.ident & 0x1FF;
    scenario.records.push_back(make_record(flow.value, flow.status, 0, 0, number, stamp));
    scenario.records.push_back(make_record(counter.value, counter.status, 1, 0, number, stamp + 2));
    scenario.records.push_back(make_record(lpm.value, lpm.status, 2, 0, number, stamp + 9));
    stamp += 34;
  }
  return scenario;
}

size_t lines_with(const CheckSummary& summary, const std::string& text)
{
  size_t count = 0;
  for (const auto& line : summary.lines)
    count += line.find(text) != std::string::npos;
  return count;
}

std::string first_line(const CheckSummary& summary)
{
  return summary.lines.empty() ? "no line" : summary.lines[0];
}

// Records of frames first to last - 1 of a scenario
std::vector<Record> frames_of(const Scenario& scenario, size_t first, size_t last)
{
  return std::vector<Record>(scenario.records.begin() + long(3 * first), scenario.records.begin() + long(3 * last));
}

void set_frame_number(Record& record, unsigned number)
{
  record.word[2] = (record.word[2] & ~(0x1FFu << 7)) | (number & 0x1FF) << 7;
}

void test_check_markers()
{
  group = "check markers";

  // Store full in stop mode after the flow record of frame 10
  Scenario full = make_scenario(20);
  std::vector<Record> records = frames_of(full, 0, 10);
  records.push_back(full.records[30]);
  records.push_back(make_marker(2 + 3 * 9, false, true, false, 0, 900));
  CheckSummary summary = run_check(full.maps, full.frames, records, CheckOptions{});
  expect(summary.mismatches == 0 && summary.frames_paired == 11 && summary.not_traced == 9 &&
             lines_with(summary, "frame 10 number 10 partly traced, counter and LPM not traced") == 1,
         "frame cut by the store-full marker is partly traced: " + first_line(summary) + ", " + summary_line(summary));

  // FIFO marker after the counter record of frame 5, before the LPM record of frame 9
  Scenario fifo = make_scenario(20);
  records = frames_of(fifo, 0, 5);
  records.push_back(fifo.records[15]);
  records.push_back(fifo.records[16]);
  records.push_back(make_marker(1 + 3 * 3 + 2, true, false, false, 0, 900));
  records.push_back(fifo.records[29]);
  std::vector<Record> rest = frames_of(fifo, 10, 20);
  records.insert(records.end(), rest.begin(), rest.end());
  summary = run_check(fifo.maps, fifo.frames, records, CheckOptions{});
  expect(summary.mismatches == 0 && summary.frames_paired == 17 && summary.not_traced == 3 &&
             lines_with(summary, "partly traced") == 2 && lines_with(summary, "frame 9 number 9 partly traced") == 1,
         "frames on both sides of a FIFO marker partly traced: " + first_line(summary) + ", " + summary_line(summary));

  // The marker took the counter record of frame 5 alone
  records = frames_of(fifo, 0, 5);
  records.push_back(fifo.records[15]);
  records.push_back(make_marker(1, true, false, false, 0, 900));
  records.push_back(fifo.records[17]);
  rest = frames_of(fifo, 6, 20);
  records.insert(records.end(), rest.begin(), rest.end());
  summary = run_check(fifo.maps, fifo.frames, records, CheckOptions{});
  expect(summary.mismatches == 0 && summary.frames_paired == 20 && summary.not_traced == 0 &&
             lines_with(summary, "frame 5 number 5 partly traced, counter not traced") == 1,
         "frame with its counter record dropped: " + first_line(summary) + ", " + summary_line(summary));

  // SDRAM-domain reset after frame 900: the trace starts with a FIFO marker
  // and frame numbers that fit frames 388 and 900
  Scenario late = make_scenario(1500);
  records.assign(1, make_marker(12, true, false, false, 0, 100));
  rest = frames_of(late, 900, 1500);
  records.insert(records.end(), rest.begin(), rest.end());
  summary = run_check(late.maps, late.frames, records, CheckOptions{});
  expect(summary.mismatches == 0 && summary.unpaired_spans == 0 && summary.frames_paired == 600 &&
             summary.not_traced == 900,
         "trace starting after frame 512 paired by content: " + first_line(summary) + ", " + summary_line(summary));

  // The same with the count source and no base
  Scenario counted = make_scenario(1500);
  for (size_t i = 0; i < counted.records.size(); i++)
    set_frame_number(counted.records[i], unsigned(i / 3 + 77));
  records.assign(1, make_marker(12, true, false, false, 0, 100));
  rest = frames_of(counted, 900, 1500);
  records.insert(records.end(), rest.begin(), rest.end());
  CheckOptions count_options;
  count_options.ident = false;
  count_options.count_base_given[0] = true;
  count_options.count_base[0] = 77;
  summary = run_check(counted.maps, counted.frames, records, count_options);
  expect(summary.mismatches == 0 && summary.frames_paired == 600 && summary.not_traced == 900,
         "count source with a base after a leading marker: " + first_line(summary) + ", " + summary_line(summary));

  // Without the base every frame is a candidate, and these frames repeat
  // their results every third frame
  count_options.count_base_given[0] = false;
  summary = run_check(counted.maps, counted.frames, records, count_options);
  expect(summary.mismatches == 0 && summary.unpaired_spans == 1 && summary.frames_paired == 0,
         "count source without a base after a leading marker named unpaired: " + first_line(summary) + ", " +
             summary_line(summary));

  // With frames alike in every result no start is certain
  Scenario same = make_scenario(1500, false);
  records.assign(1, make_marker(12, true, false, false, 0, 100));
  rest = frames_of(same, 900, 1500);
  records.insert(records.end(), rest.begin(), rest.end());
  summary = run_check(same.maps, same.frames, records, CheckOptions{});
  expect(summary.mismatches == 0 && summary.unpaired_spans == 1 && summary.frames_paired == 0 &&
             lines_with(summary, "UNPAIRED port 0 frames 0 to 1499") == 1,
         "alike frames after a leading marker named unpaired: " + first_line(summary) + ", " + summary_line(summary));

  // One flow entry matched 100 frames after the start tells frames 388 and
  // 900 apart, which agree in everything else
  Scenario rare = make_scenario(1500, false, "flow 0 10.0.0.1 10.0.0.2 2024 80 udp 99\n");
  records.assign(1, make_marker(12, true, false, false, 0, 100));
  rest = frames_of(rare, 900, 1500);
  records.insert(records.end(), rest.begin(), rest.end());
  summary = run_check(rare.maps, rare.frames, records, CheckOptions{});
  expect(summary.mismatches == 0 && summary.unpaired_spans == 0 && summary.frames_paired == 600,
         "start told apart by a flow entry 100 frames on: " + first_line(summary) + ", " + summary_line(summary));

  // Records that no frame explains: one wrong value among distinct frames
  // is compared with the closest frame, among alike frames it is a fit
  // mismatch and the span stays unpaired
  records.assign(1, make_marker(12, true, false, false, 0, 100));
  rest = frames_of(late, 900, 1500);
  records.insert(records.end(), rest.begin(), rest.end());
  records[1] = make_record(77, 0, 0, 0, records[1].frame(), records[1].stamp());
  summary = run_check(late.maps, late.frames, records, CheckOptions{});
  expect(summary.mismatches == 1 && lines_with(summary, "frame 900 number 388 field flow.status") == 1,
         "wrong value after a leading marker compared with the closest frame: " + first_line(summary));
  records.assign(1, make_marker(12, true, false, false, 0, 100));
  rest = frames_of(same, 900, 1500);
  records.insert(records.end(), rest.begin(), rest.end());
  records[1] = make_record(77, 0, 0, 0, records[1].frame(), records[1].stamp());
  summary = run_check(same.maps, same.frames, records, CheckOptions{});
  expect(summary.mismatches == 1 && summary.unpaired_spans == 1 &&
             lines_with(summary, "frame 0 number 388 field fit") == 1,
         "wrong value among alike frames is a fit mismatch: " + first_line(summary));

  // Wrapped ring store: the oldest record left is the counter record of
  // frame 900, and neither the frame nor the chain starts the run
  records = frames_of(late, 900, 1500);
  records.erase(records.begin());
  summary = run_check(late.maps, late.frames, records, CheckOptions{});
  expect(summary.mismatches > 0, "wrapped trace read as the run start fails: " + summary_line(summary));
  CheckOptions wrapped;
  wrapped.wrapped = true;
  summary = run_check(late.maps, late.frames, records, wrapped);
  expect(summary.mismatches == 0 && summary.unpaired_spans == 0 && summary.frames_paired == 600 &&
             summary.not_traced == 900 && lines_with(summary, "frame 900 number 388 partly traced, flow not traced") == 1,
         "wrapped trace paired from its oldest record: " + first_line(summary) + ", " + summary_line(summary));
  records[2] = make_record(77, 0, 0, 0, records[2].frame(), records[2].stamp());
  summary = run_check(late.maps, late.frames, records, wrapped);
  expect(summary.mismatches == 1 && lines_with(summary, "frame 901 number 389 field flow.status") == 1,
         "wrong value in a wrapped trace named: " + first_line(summary));

  // FIFO drops of 700 frames in mid-trace, placed by the dropped count
  Scenario dropped = make_scenario(1500);
  records = frames_of(dropped, 0, 100);
  records.push_back(make_marker(3 * 700, true, false, false, 0, 5000));
  rest = frames_of(dropped, 800, 1500);
  records.insert(records.end(), rest.begin(), rest.end());
  summary = run_check(dropped.maps, dropped.frames, records, CheckOptions{});
  expect(summary.mismatches == 0 && summary.frames_paired == 800 && summary.not_traced == 700,
         "700 frames dropped at the FIFO placed by the count: " + first_line(summary) + ", " + summary_line(summary));

  // A count that is off is overruled by content
  records[300] = make_marker(3 * 699, true, false, false, 0, 5000);
  summary = run_check(dropped.maps, dropped.frames, records, CheckOptions{});
  expect(summary.mismatches == 0 && summary.frames_paired == 800,
         "wrong dropped count overruled by content: " + first_line(summary) + ", " + summary_line(summary));

  // An extra frame's records name the place they take
  Scenario extra = make_scenario(10);
  records = frames_of(extra, 0, 5);
  for (unsigned kind = 0; kind < 3; kind++)
    records.push_back(make_record(5, 0, kind, 0, 300, 2000));
  rest = frames_of(extra, 5, 10);
  records.insert(records.end(), rest.begin(), rest.end());
  summary = run_check(extra.maps, extra.frames, records, CheckOptions{});
  expect(summary.mismatches == 3 && lines_with(summary, "port 0 frame 5 number 300 field extra") == 3 &&
             lines_with(summary, "got record 15 ") == 1,
         "extra records placed: " + first_line(summary));
}

void test_check()
{
  group = "check";
  CheckOptions options;

  Scenario good = make_scenario(40);
  CheckSummary summary = run_check(good.maps, good.frames, good.records, options);
  expect(summary.mismatches == 0 && summary.frames_paired == 40, "clean run: " + summary_line(summary));

  // Read-back only when nothing was lost
  options.readback_given = true;
  options.readback[{1, 1}] = 100;
  for (const auto& frame : good.frames[0])
    options.readback[{1, 1}] += parse_frame(frame.bytes).length;
  summary = run_check(good.maps, good.frames, good.records, options);
  expect(summary.mismatches == 0 && summary.readbacks_compared == 1, "read-back matches");
  options.readback[{1, 1}] += 1;
  summary = run_check(good.maps, good.frames, good.records, options);
  expect(summary.mismatches == 1, "read-back one off is a mismatch");

  // Wrong flow value
  Scenario wrong = make_scenario(10);
  wrong.records[3 * 4] = make_record(99, 0, 0, 0, wrong.records[12].frame(), wrong.records[12].stamp());
  summary = run_check(wrong.maps, wrong.frames, wrong.records, CheckOptions{});
  expect(summary.mismatches == 1 && summary.lines[0].find("port 0 frame 4 number 4 field flow.value") !=
                                        std::string::npos,
         "flow value mismatch named: " + (summary.lines.empty() ? "" : summary.lines[0]));

  // A dropped frame is not traced, and the counter chain breaks without a marker
  Scenario dropped = make_scenario(10);
  dropped.records.erase(dropped.records.begin() + 9, dropped.records.begin() + 12);
  summary = run_check(dropped.maps, dropped.frames, dropped.records, CheckOptions{});
  expect(summary.not_traced == 1 && summary.mismatches >= 2, "lost records without a marker are named and break the chain");

  // The same loss behind a FIFO marker restarts the chain
  dropped.records.insert(dropped.records.begin() + 9, make_marker(3, true, false, false, 0, 400));
  summary = run_check(dropped.maps, dropped.frames, dropped.records, CheckOptions{});
  expect(summary.not_traced == 1 && summary.mismatches == 0, "marker restarts the chain: " + summary_line(summary));

  // Wire loss over 512 frames behind a clock-loss marker: frame lengths tell
  // the candidates apart, and with one length they cannot be
  Scenario outage = make_scenario(1200);
  std::vector<Record> records(outage.records.begin(), outage.records.begin() + 3 * 100);
  records.push_back(make_marker(0, false, false, true, 0, 5000));
  records.insert(records.end(), outage.records.begin() + 3 * 700, outage.records.end());
  summary = run_check(outage.maps, outage.frames, records, CheckOptions{});
  expect(summary.unpaired_spans == 0 && summary.mismatches == 0 && summary.frames_paired == 600,
         "long outage paired by frame lengths: " + summary_line(summary));

  Scenario same = make_scenario(1200, false);
  std::vector<Record> same_records(same.records.begin(), same.records.begin() + 3 * 100);
  same_records.push_back(make_marker(0, false, false, true, 0, 5000));
  same_records.insert(same_records.end(), same.records.begin() + 3 * 700, same.records.end());
  summary = run_check(same.maps, same.frames, same_records, CheckOptions{});
  bool named = false;
  for (const auto& line : summary.lines)
    named = named || line.find("UNPAIRED port 0 frames 100 to 1199") != std::string::npos;
  expect(summary.unpaired_spans == 1 && named, "span after a long outage named: " + summary_line(summary));

  // A short outage pairs again by identification
  records.assign(outage.records.begin(), outage.records.begin() + 3 * 100);
  records.push_back(make_marker(0, false, false, true, 0, 5000));
  records.insert(records.end(), outage.records.begin() + 3 * 150, outage.records.end());
  summary = run_check(outage.maps, outage.frames, records, CheckOptions{});
  expect(summary.unpaired_spans == 0 && summary.mismatches == 0 && summary.not_traced == 50,
         "short outage re-paired: " + summary_line(summary));

  // Frames without records and without a marker, in the middle or at the end
  records.assign(outage.records.begin(), outage.records.begin() + 3 * 400);
  summary = run_check(outage.maps, outage.frames, records, CheckOptions{});
  expect(summary.mismatches == 1 && summary.lines[0].find("frame 400 number 400 field not_traced") != std::string::npos,
         "untraced tail named: " + (summary.lines.empty() ? "" : summary.lines[0]));
  CheckOptions allowing;
  allowing.allow_not_traced = true;
  summary = run_check(outage.maps, outage.frames, records, allowing);
  expect(summary.mismatches == 0 && summary.not_traced == 800, "untraced tail allowed as a note");
  summary = run_check(outage.maps, outage.frames, std::vector<Record>{}, CheckOptions{});
  expect(summary.mismatches == 1 && summary.frames_paired == 0, "an empty trace fails");

  // Counter fetch-adds that go back in time
  Scenario late = make_scenario(20);
  late.records[3 * 19 + 1].word[2] = (late.records[3 * 19 + 1].word[2] & 0xFFFF) | uint32_t(late.records[1].stamp()) << 16;
  summary = run_check(late.maps, late.frames, late.records, CheckOptions{});
  expect(summary.mismatches == 1 && summary.lines[0].find("counter.stamp") != std::string::npos,
         "stamp that goes back is named");

  // Records out of order within a frame
  Scenario swapped = make_scenario(4);
  std::swap(swapped.records[4], swapped.records[5]);
  summary = run_check(swapped.maps, swapped.frames, swapped.records, CheckOptions{});
  expect(summary.mismatches >= 1 && summary.lines[0].find("field order") != std::string::npos, "order error named");

  // Count source with a base
  Scenario counted = make_scenario(20);
  for (size_t i = 0; i < counted.records.size(); i++) {
    unsigned frame = unsigned((i / 3 + 300) & 0x1FF);
    counted.records[i].word[2] = (counted.records[i].word[2] & ~(0x1FFu << 7)) | frame << 7;
  }
  CheckOptions count_options;
  count_options.ident = false;
  summary = run_check(counted.maps, counted.frames, counted.records, count_options);
  expect(summary.mismatches == 0 && summary.frames_paired == 20, "count source pairs from the first record");

  test_check_markers();
}

// DEVICE LAYER
void test_device()
{
  group = "device";
  {
    FakeImage image;
    Device device(image, 50, 2);
    device.open();
    device.write(TRACE_BASE + trace::MATCH, 0x12345678);
    expect(device.read(TRACE_BASE + trace::MATCH) == 0x12345678, "register round trip");

    image.spoil_check_of = image.responses;
    expect(device.read(TRACE_BASE + trace::MATCH) == 0x12345678 && device.resyncs() == 2,
           "a bad check is dropped and the read repeated after a resynchronization");
    image.drop = image.responses;
    expect(device.read(TRACE_BASE + trace::MATCH) == 0x12345678, "a lost response is repeated");
    image.junk_before = image.responses;
    expect(device.read(TRACE_BASE + trace::MATCH) == 0x12345678, "junk before a response is skipped");
  }
  {
    FakeImage image;
    Device device(image, 50, 0);
    device.open();
    image.spoil_check_of = image.responses;
    int code = 0;
    error_of([&] { device.read(0); }, &code);
    expect(code == EXIT_CRC, "bad check without retries ends as a CRC error");
    image.drop = image.responses;
    error_of([&] { device.read(0); }, &code);
    expect(code == EXIT_TIMEOUT, "lost response without retries ends as a time-out");
  }
  {
    FakeImage image;
    image.wrong_id = true;
    Device device(image, 50, 2);
    int code = 0;
    std::string message = error_of([&] { device.open(); }, &code);
    expect(code == EXIT_ID && message.find("0x4D415046") != std::string::npos, "wrong engine ID: " + message);
  }
  {
    // Host calls enter host mode first
    FakeImage image;
    image.engine.set_descriptor(1, make_descriptor(MAP_ARRAY, 0, 0, 0));
    Device device(image, 50, 2);
    device.open();
    Result result = device.call(Call{UPDATE, 1, index_key(3), 77, 0}, true);
    expect(result.status == OK && image.host_mode, "host call in host mode");
    image.host_mode = false;
    result = device.call(Call{LOOKUP, 1, index_key(3), 0, 0}, true);
    expect(result.status == OK && result.value == 77, "host mode requested again after reason 7");
  }
  {
    // Readout across a lost response and a short read, word for word
    FakeImage image;
    for (uint32_t i = 0; i < 70000; i++)
      image.store.push_back(i * 2654435761u);
    Device device(image, 50, 2);
    device.open();
    std::vector<uint32_t> words;
    image.short_read_of = 1;
    image.drop_trace_read = 2;
    unsigned readouts = device.read_store(1000, 60000, [&](const uint32_t* data, size_t count) {
      words.insert(words.end(), data, data + count);
    });
    bool same = words.size() == 60000;
    for (size_t i = 0; same && i < words.size(); i++)
      same = words[i] == image.store[1000 + i];
    expect(same, "readout matches the store word for word (" + std::to_string(words.size()) + " words)");
    expect(readouts >= 3, "readout set up again after the short read and the lost response (" +
                              std::to_string(readouts) + ")");
  }
  {
    // A response cut by a USB pulse, the next one lost with the FIFO, is
    // found well inside the time-out
    FakeImage image;
    for (uint32_t i = 0; i < 70000; i++)
      image.store.push_back(i * 2246822519u);
    Device device(image, 3000, 2);
    device.open();
    std::vector<uint32_t> words;
    image.cut_trace_read = 0;
    auto started = std::chrono::steady_clock::now();
    device.read_store(0, 40000, [&](const uint32_t* data, size_t count) {
      words.insert(words.end(), data, data + count);
    });
    auto elapsed = std::chrono::duration_cast<std::chrono::milliseconds>(std::chrono::steady_clock::now() - started);
    bool same = words.size() == 40000;
    for (size_t i = 0; same && i < words.size(); i++)
      same = words[i] == image.store[i];
    expect(same && elapsed.count() < 1500, "cut response found in " + std::to_string(elapsed.count()) +
                                               " ms with a 3000 ms time-out, store " + (same ? "equal" : "differs"));
  }
  {
    // A failed check on the awaited response is not waited out
    FakeImage image;
    Device device(image, 3000, 2);
    device.open();
    image.spoil_check_of = image.responses;
    auto started = std::chrono::steady_clock::now();
    device.write(TRACE_BASE + trace::MATCH, 5);
    auto elapsed = std::chrono::duration_cast<std::chrono::milliseconds>(std::chrono::steady_clock::now() - started);
    expect(elapsed.count() < 1500 && device.resyncs() == 2,
           "bad check repeated after " + std::to_string(elapsed.count()) + " ms with a 3000 ms time-out");
  }
}

void test_sha()
{
  group = "sha256";
  Sha256 digest;
  digest.update("abc");
  auto bytes = digest.finish();
  char text[65];
  for (int i = 0; i < 32; i++)
    std::snprintf(text + 2 * i, 3, "%02x", bytes[i]);
  expect(std::string(text) == "ba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad", "digest of abc");
  Sha256 longer;
  std::string million(1000000, 'a');
  longer.update(million);
  bytes = longer.finish();
  expect(bytes[0] == 0xcd && bytes[1] == 0xc7 && bytes[2] == 0x6e && bytes[3] == 0x5c, "digest of a million a");
}

}

int main(int argc, char** argv)
{
  std::string cases = argc > 1 ? argv[1] : "tests/cases/host";
  test_crc();
  test_codec();
  test_records();
  test_pcap();
  test_parser();
  test_map_file(cases);
  test_check();
  test_device();
  test_sha();
  if (failures) {
    std::printf("FAIL host-unit: %d of %d checks\n", failures, checks);
    return 1;
  }
  std::printf("PASS host-unit: %d checks\n", checks);
  return 0;
}
