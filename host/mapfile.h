#ifndef BENCH_MAPFILE_H
#define BENCH_MAPFILE_H

#include <cstdint>
#include <string>
#include <vector>

#include "mapmodel.h"

namespace bench {

struct MapSpec {
  unsigned line = 0;                                    // 0 while not defined
  unsigned type = mapmodel::MAP_NONE;
  unsigned key_bytes = 16;
  unsigned size = 0;
  unsigned base = 0;
  unsigned walker = 0;
  unsigned nodes = 0;
  unsigned via = 0;
  uint32_t descriptor = 0;
};

struct PortSpec {
  unsigned line = 0;
  unsigned flow = 0;
  unsigned counter = 0;
  unsigned lpm = 0;
};

struct EntrySpec {
  unsigned line;
  unsigned map;
  mapmodel::Key key;
  uint64_t value;
  uint32_t index;                                       // counters only
};

struct RouteSpec {
  unsigned line;
  unsigned map;
  uint32_t prefix;
  unsigned length;
  uint16_t route;
};

struct TrieWrite {
  unsigned line;                                        // the LPM map's line
  unsigned lpm;
  unsigned via;
  uint32_t element;
  uint64_t value;
  bool root;
};

struct MapFile {
  std::string name;
  MapSpec maps[mapmodel::NUM_MAPS];
  PortSpec ports[4];
  std::vector<EntrySpec> flows;
  std::vector<EntrySpec> counters;
  std::vector<RouteSpec> routes;
  std::vector<TrieWrite> trie_writes;                   // every lane, nodes 1 and up before the root

  // Descriptors, entries and trie words as load writes them
  void apply(mapmodel::Engine& engine) const;
  mapmodel::Call entry_call(const EntrySpec& entry, unsigned op) const;
  mapmodel::Call trie_call(const TrieWrite& write, unsigned op) const;
};

// A bad line throws BenchError(EXIT_USAGE) naming the file and line
MapFile parse_map_text(const std::string& text, const std::string& name);
MapFile parse_map_file(const std::string& path);

mapmodel::Key flow_key(uint32_t source, uint32_t destination, uint16_t source_port, uint16_t destination_port,
                       uint8_t protocol);
mapmodel::Key index_key(uint32_t index);
bool parse_number(const std::string& text, uint64_t& value);
bool parse_address(const std::string& text, uint32_t& address);

}

#endif
