#include "mapfile.h"

#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>

#include "device.h"

namespace bench {

using namespace mapmodel;

namespace {

[[noreturn]] void bad(const std::string& name, unsigned line, const std::string& reason)
{
  throw BenchError(EXIT_USAGE, name + ":" + std::to_string(line) + ": " + reason);
}

struct Region {
  unsigned line;
  unsigned map;
  unsigned type;
  unsigned first;
  unsigned words;
};

bool overlap(const Region& a, const Region& b)
{
  for (unsigned i = 0; i < a.words; i++) {
    unsigned word = (a.first + i) % BANK_WORDS;
    if ((word + BANK_WORDS - b.first) % BANK_WORDS < b.words)
      return true;
  }
  return false;
}

unsigned region_words(const MapSpec& map)
{
  switch (map.type) {
  case MAP_HASH: return 4u << map.size;
  case MAP_ARRAY: return 1u << map.size;
  case MAP_LPM: return TRIE_NODE_WORDS * map.nodes;
  default: return 0;
  }
}

}

// NUMBERS AND KEYS
bool parse_number(const std::string& text, uint64_t& value)
{
  if (text.empty())
    return false;
  size_t used = 0;
  try {
    value = std::stoull(text, &used, text.rfind("0x", 0) == 0 || text.rfind("0X", 0) == 0 ? 16 : 10);
  } catch (const std::exception&) {
    return false;
  }
  return used == text.size() && text[0] != '-' && text[0] != '+';
}

bool parse_address(const std::string& text, uint32_t& address)
{
  std::istringstream in(text);
  std::string part;
  address = 0;
  int parts = 0;
  while (std::getline(in, part, '.')) {
    uint64_t octet;
    if (part.empty() || part.size() > 3 || part.find_first_not_of("0123456789") != std::string::npos ||
        !parse_number(part, octet) || octet > 255)
      return false;
    address = address << 8 | uint32_t(octet);
    parts++;
  }
  return parts == 4 && text.back() != '.';
}

Key flow_key(uint32_t source, uint32_t destination, uint16_t source_port, uint16_t destination_port,
             uint8_t protocol)
{
  Key key{};
  for (int i = 0; i < 4; i++) {
    key.bytes[i] = uint8_t(source >> (24 - 8 * i));
    key.bytes[4 + i] = uint8_t(destination >> (24 - 8 * i));
  }
  key.bytes[8] = uint8_t(source_port >> 8);
  key.bytes[9] = uint8_t(source_port);
  key.bytes[10] = uint8_t(destination_port >> 8);
  key.bytes[11] = uint8_t(destination_port);
  key.bytes[12] = protocol;
  return key;
}

Key index_key(uint32_t index)
{
  Key key{};
  for (int i = 0; i < 4; i++)
    key.bytes[i] = uint8_t(index >> (8 * i));
  return key;
}

// CALLS
Call MapFile::entry_call(const EntrySpec& entry, unsigned op) const
{
  return Call{uint8_t(op), uint8_t(entry.map), entry.key, op == LOOKUP ? 0 : entry.value, 0};
}

Call MapFile::trie_call(const TrieWrite& write, unsigned op) const
{
  return Call{uint8_t(op), uint8_t(write.via), index_key(write.element), op == LOOKUP ? 0 : write.value, 0};
}

void MapFile::apply(Engine& engine) const
{
  for (unsigned m = 0; m < NUM_MAPS; m++)
    engine.set_descriptor(m, maps[m].descriptor);
  for (const auto& entry : flows)
    engine.execute(entry_call(entry, UPDATE));
  for (const auto& entry : counters)
    engine.execute(entry_call(entry, UPDATE));
  for (const auto& write : trie_writes)
    engine.execute(trie_call(write, UPDATE));
}

// PARSER
MapFile parse_map_text(const std::string& text, const std::string& name)
{
  MapFile file;
  file.name = name;
  std::istringstream input(text);
  std::string raw;
  unsigned line = 0;
  std::set<std::pair<unsigned, std::string>> seen_keys;
  std::set<std::tuple<unsigned, uint32_t, unsigned>> seen_routes;

  while (std::getline(input, raw)) {
    line++;
    auto hash = raw.find('#');
    if (hash != std::string::npos)
      raw.erase(hash);
    std::istringstream fields_in(raw);
    std::vector<std::string> fields;
    for (std::string field; fields_in >> field;)
      fields.push_back(field);
    if (fields.empty())
      continue;

    auto number = [&](size_t index, uint64_t limit, const char* what) {
      uint64_t value;
      if (index >= fields.size())
        bad(name, line, std::string("missing ") + what);
      if (!parse_number(fields[index], value) || value > limit)
        bad(name, line, std::string(what) + " '" + fields[index] + "' is not a number from 0 to " +
                            std::to_string(limit));
      return value;
    };
    auto map_id = [&](size_t index) { return unsigned(number(index, NUM_MAPS - 1, "map id")); };
    auto address = [&](size_t index, const char* what) {
      uint32_t value;
      if (index >= fields.size() || !parse_address(fields[index], value))
        bad(name, line, std::string(what) + " is not a dotted IPv4 address");
      return value;
    };
    auto count = [&](size_t wanted) {
      if (fields.size() != wanted)
        bad(name, line, fields[0] + " takes " + std::to_string(wanted - 1) + " fields, not " +
                            std::to_string(fields.size() - 1));
    };

    const std::string& kind = fields[0];
    if (kind == "map") {
      if (fields.size() < 3)
        bad(name, line, "map needs an id and a type");
      unsigned id = map_id(1);
      MapSpec& map = file.maps[id];
      if (map.line)
        bad(name, line, "map " + std::to_string(id) + " already defined on line " + std::to_string(map.line));
      map.line = line;
      std::map<std::string, std::pair<uint64_t, bool>> keys;
      const std::string& type = fields[2];
      if (type == "hash")
        keys = {{"key", {16, false}}, {"size", {8, false}}, {"base", {1023, false}}};
      else if (type == "array")
        keys = {{"size", {10, false}}, {"base", {1023, false}}};
      else if (type == "lpm")
        keys = {{"walker", {1, false}}, {"base", {1023, false}}, {"nodes", {32, false}}, {"via", {15, false}}};
      else
        bad(name, line, "map type '" + type + "' is not hash, array or lpm");
      std::map<std::string, uint64_t> values;
      for (size_t i = 3; i < fields.size(); i += 2) {
        auto key = keys.find(fields[i]);
        if (key == keys.end())
          bad(name, line, "'" + fields[i] + "' is not a keyword of " + (type == "array" ? "an " : "a ") + type + " map");
        if (values.count(fields[i]))
          bad(name, line, "'" + fields[i] + "' given twice");
        values[fields[i]] = number(i + 1, key->second.first, fields[i].c_str());
      }
      for (const auto& key : keys)
        if (!values.count(key.first))
          bad(name, line, type + " map needs '" + key.first + "'");

      map.base = unsigned(values["base"]);
      if (type == "hash") {
        map.type = MAP_HASH;
        map.key_bytes = unsigned(values["key"]);
        map.size = unsigned(values["size"]);
        if (map.key_bytes == 0)
          bad(name, line, "key length must be 1 to 16 bytes");
        if (map.base % 4)
          bad(name, line, "hash base must be a multiple of 4");
        map.descriptor = make_descriptor(MAP_HASH, map.key_bytes - 1, map.size, map.base);
      } else if (type == "array") {
        map.type = MAP_ARRAY;
        map.size = unsigned(values["size"]);
        map.descriptor = make_descriptor(MAP_ARRAY, 0, map.size, map.base);
      } else {
        map.type = MAP_LPM;
        map.walker = unsigned(values["walker"]);
        map.nodes = unsigned(values["nodes"]);
        map.via = unsigned(values["via"]);
        if (map.nodes == 0)
          bad(name, line, "an LPM map needs 1 to 32 nodes");
        if (map.base % TRIE_NODE_WORDS)
          bad(name, line, "LPM base must be a multiple of 32");
        map.descriptor = make_descriptor(MAP_LPM, 0, map.walker, map.base);
      }
    } else if (kind == "port") {
      if (fields.size() != 8 || fields[2] != "flow" || fields[4] != "counter" || fields[6] != "lpm")
        bad(name, line, "expected: port P flow F counter C lpm L");
      unsigned port = unsigned(number(1, 3, "port"));
      PortSpec& spec = file.ports[port];
      if (spec.line)
        bad(name, line, "port " + std::to_string(port) + " already set on line " + std::to_string(spec.line));
      spec = {line, map_id(3), map_id(5), map_id(7)};
    } else if (kind == "flow") {
      count(8);
      unsigned map = map_id(1);
      uint32_t source = address(2, "source");
      uint32_t destination = address(3, "destination");
      unsigned source_port = unsigned(number(4, 65535, "source port"));
      unsigned destination_port = unsigned(number(5, 65535, "destination port"));
      unsigned protocol;
      if (fields[6] == "tcp")
        protocol = 6;
      else if (fields[6] == "udp")
        protocol = 17;
      else if (fields[6] == "icmp")
        protocol = 1;
      else
        protocol = unsigned(number(6, 255, "protocol"));
      if (protocol != 6 && protocol != 17 && (source_port || destination_port))
        bad(name, line, "ports must be 0 for a protocol other than TCP and UDP");
      uint64_t value = number(7, UINT64_MAX, "value");
      file.flows.push_back({line, map, flow_key(source, destination, uint16_t(source_port),
                                                uint16_t(destination_port), uint8_t(protocol)), value, 0});
    } else if (kind == "counter") {
      count(4);
      unsigned map = map_id(1);
      uint32_t index = uint32_t(number(2, UINT32_MAX, "index"));
      uint64_t value = number(3, UINT64_MAX, "value");
      file.counters.push_back({line, map, index_key(index), value, index});
    } else if (kind == "route") {
      count(4);
      unsigned map = map_id(1);
      auto slash = fields[2].find('/');
      uint32_t prefix;
      uint64_t length;
      if (slash == std::string::npos || !parse_address(fields[2].substr(0, slash), prefix) ||
          !parse_number(fields[2].substr(slash + 1), length) || length > 32)
        bad(name, line, "route prefix must be A.B.C.D/LENGTH with a length up to 32");
      uint64_t route = number(3, 32767, "route");
      if (route == 0)
        bad(name, line, "route must be 1 to 32767");
      uint32_t mask = length ? ~uint32_t(0) << (32 - length) : 0;
      if (prefix & ~mask)
        bad(name, line, "prefix has bits set past its length");
      if (!seen_routes.insert({map, prefix, unsigned(length)}).second)
        bad(name, line, "prefix given twice");
      file.routes.push_back({line, map, prefix, unsigned(length), uint16_t(route)});
    } else {
      bad(name, line, "unknown item '" + kind + "'");
    }
  }

  // MAPS AND REGIONS
  std::vector<Region> regions;
  for (unsigned m = 0; m < NUM_MAPS; m++) {
    const MapSpec& map = file.maps[m];
    if (!map.line)
      continue;
    if (map.type == MAP_LPM) {
      const MapSpec& via = file.maps[map.via];
      if (!via.line || via.type != MAP_ARRAY)
        bad(name, map.line, "via map " + std::to_string(map.via) + " is not an array map");
      unsigned offset = (map.base + BANK_WORDS - via.base) % BANK_WORDS;
      if (offset + region_words(map) > region_words(via))
        bad(name, map.line, "via map " + std::to_string(map.via) + " does not cover the trie's words");
    }
    regions.push_back({map.line, m, map.type, map.base, region_words(map)});
  }
  for (size_t i = 0; i < regions.size(); i++)
    for (size_t j = 0; j < i; j++) {
      const Region& a = regions[i];
      const Region& b = regions[j];
      bool allowed = (a.type == MAP_ARRAY && b.type == MAP_LPM) || (a.type == MAP_LPM && b.type == MAP_ARRAY);
      if (!allowed && overlap(a, b))
        bad(name, std::max(a.line, b.line), "region of map " + std::to_string(a.map) + " overlaps map " +
                                                std::to_string(b.map));
    }

  // PORTS
  for (unsigned p = 0; p < 4; p++) {
    const PortSpec& port = file.ports[p];
    if (!port.line)
      continue;
    if (file.maps[port.flow].type != MAP_HASH)
      bad(name, port.line, "flow map " + std::to_string(port.flow) + " is not a hash map");
    if (file.maps[port.counter].type != MAP_ARRAY && file.maps[port.counter].type != MAP_HASH)
      bad(name, port.line, "counter map " + std::to_string(port.counter) + " is not an array or hash map");
    if (file.maps[port.lpm].type != MAP_LPM)
      bad(name, port.line, "LPM map " + std::to_string(port.lpm) + " is not an LPM map");
  }

  // ENTRIES IN THE MODEL
  Engine engine;
  for (unsigned m = 0; m < NUM_MAPS; m++)
    engine.set_descriptor(m, file.maps[m].descriptor);
  std::map<std::pair<unsigned, std::vector<uint8_t>>, unsigned> entry_lines;
  auto place = [&](const EntrySpec& entry, const char* what) {
    const MapSpec& map = file.maps[entry.map];
    Key masked = map.type == MAP_HASH ? key_mask(entry.key, map.key_bytes - 1) : entry.key;
    std::vector<uint8_t> bytes(masked.bytes, masked.bytes + 16);
    if (map.type == MAP_ARRAY)
      bytes.assign(masked.bytes, masked.bytes + 4);
    auto [it, fresh] = entry_lines.insert({{entry.map, bytes}, entry.line});
    if (!fresh)
      bad(name, entry.line, std::string(what) + " repeats the entry of line " + std::to_string(it->second));
    Result result = engine.execute(file.entry_call(entry, UPDATE));
    if (result.status == BUCKET_FULL)
      bad(name, entry.line, "bucket full in map " + std::to_string(entry.map));
    if (result.status != OK)
      bad(name, entry.line, std::string("the model refuses this ") + what + " (" + status_name(result.status) + ")");
  };
  for (const auto& entry : file.flows) {
    if (file.maps[entry.map].type != MAP_HASH)
      bad(name, entry.line, "map " + std::to_string(entry.map) + " is not a hash map");
    place(entry, "flow");
  }
  for (const auto& entry : file.counters) {
    const MapSpec& map = file.maps[entry.map];
    if (map.type != MAP_ARRAY && map.type != MAP_HASH)
      bad(name, entry.line, "map " + std::to_string(entry.map) + " is not an array or hash map");
    if (map.type == MAP_ARRAY && entry.index >= (16u << map.size))
      bad(name, entry.line, "index past the end of array map " + std::to_string(entry.map));
    // The key holds the index in its first key_bytes bytes only
    if (map.type == MAP_HASH && map.key_bytes < 4 && entry.index >> (8 * map.key_bytes))
      bad(name, entry.line, "index does not fit the " + std::to_string(map.key_bytes) + "-byte key of hash map " +
                                std::to_string(entry.map));
    place(entry, "counter");
  }

  // TRIES
  std::map<unsigned, TrieBuilder> tries;
  for (unsigned m = 0; m < NUM_MAPS; m++) {
    const MapSpec& map = file.maps[m];
    if (map.type != MAP_LPM)
      continue;
    TrieBuilder& trie = tries.emplace(m, TrieBuilder(map.base, map.nodes)).first->second;
    unsigned last_line = map.line;
    for (const auto& route : file.routes)
      if (route.map == m) {
        trie.add(route.prefix, route.length, route.route);
        last_line = route.line;
      }
    try {
      trie.build();
    } catch (const std::length_error&) {
      bad(name, last_line, "the routes of map " + std::to_string(m) + " need more than " +
                               std::to_string(map.nodes) + " trie nodes");
    }
    const MapSpec& via = file.maps[map.via];
    const auto& image = trie.image();
    std::vector<TrieWrite> root;
    for (size_t lane = 0; lane < image.size(); lane++) {
      unsigned word = unsigned((map.base + lane / 2) % BANK_WORDS);
      unsigned offset = (word + BANK_WORDS - via.base) % BANK_WORDS;
      uint32_t element = uint32_t((offset * 2 + lane % 2) * 8 + 4 * map.walker);
      TrieWrite write{map.line, m, map.via, element, image[lane], lane < 2 * TRIE_NODE_WORDS};
      (write.root ? root : file.trie_writes).push_back(write);
    }
    file.trie_writes.insert(file.trie_writes.end(), root.begin(), root.end());
  }
  for (const auto& route : file.routes)
    if (file.maps[route.map].type != MAP_LPM)
      bad(name, route.line, "map " + std::to_string(route.map) + " is not an LPM map");

  // Every route must come back from a walk of the written words
  for (const auto& write : file.trie_writes)
    engine.execute(file.trie_call(write, UPDATE));
  for (const auto& route : file.routes) {
    Result result = engine.execute(Call{LPM_LOOKUP, uint8_t(route.map), lpm_key(route.prefix), 0, 0});
    uint16_t expected = tries.at(route.map).reference_lookup(route.prefix);
    if (result.status != OK || result.value != expected)
      bad(name, route.line, "the model's walk of the built trie does not return the route");
  }
  return file;
}

MapFile parse_map_file(const std::string& path)
{
  std::ifstream file(path);
  if (!file)
    throw BenchError(EXIT_USAGE, path + ": cannot open");
  std::stringstream text;
  text << file.rdbuf();
  return parse_map_text(text.str(), path);
}

}
