#include "mapmodel.h"

#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <stdexcept>

using namespace mapmodel;

namespace {

constexpr unsigned MAP_ROUTES = 0;
constexpr unsigned TRIE_BASE = 0;
constexpr unsigned TRIE_NODES = 32;
constexpr unsigned WALKER_BANK = 4;

struct Prefix {
  uint32_t prefix;
  unsigned length;
};

// Node numbers reachable from the root, with the path that reaches each.
std::map<unsigned, uint64_t> reachable(const Engine& engine)
{
  std::map<unsigned, uint64_t> found{{0, 0}};
  std::vector<std::pair<unsigned, uint64_t>> pending{{0, 0}};
  while (!pending.empty()) {
    auto [node, path] = pending.back();
    pending.pop_back();
    unsigned level = unsigned(path >> 32);
    if (level == 3)
      continue;
    for (unsigned octet = 0; octet < 256; octet++) {
      const Word& w = engine.word(WALKER_BANK, TRIE_BASE + 32 * node + (octet >> 3));
      unsigned entry = unsigned(get_bits(w, ((octet >> 2) & 1 ? WORD_LANE1_LSB : 0) + 16 * (octet & 3), 16));
      if (!(entry & 0x8000))
        continue;
      uint64_t child_path = uint64_t(level + 1) << 32 | (uint32_t(path) << 8 | octet);
      unsigned child = entry & 0x1F;
      if (found.count(child))
        throw std::logic_error("node linked twice");
      found[child] = child_path;
      pending.push_back({child, child_path});
    }
  }
  return found;
}

int failures = 0;

void fail(const char* what, unsigned step)
{
  if (failures++ < 10)
    std::printf("BAD  step %u: %s\n", step, what);
}

}

int main(int argc, char** argv)
{
  unsigned seed = argc > 1 ? unsigned(std::strtoul(argv[1], nullptr, 0)) : 1;
  unsigned steps = argc > 2 ? unsigned(std::strtoul(argv[2], nullptr, 0)) : 300;
  std::mt19937 random(seed);

  Engine engine;
  engine.set_descriptor(MAP_ROUTES, make_descriptor(MAP_LPM, 0, 1, TRIE_BASE));
  TrieBuilder trie(TRIE_BASE, TRIE_NODES);

  // Prefixes share a few octet values so that nodes are reused and run out.
  auto pick_octet = [&]() { return uint32_t(random() % 4) * 61 + 3; };
  auto random_prefix = [&]() {
    static const unsigned lengths[] = {0, 4, 8, 9, 12, 16, 17, 20, 24, 25, 28, 31, 32};
    unsigned length = lengths[random() % (sizeof lengths / sizeof lengths[0])];
    uint32_t prefix = pick_octet() << 24 | pick_octet() << 16 | pick_octet() << 8 | pick_octet();
    prefix ^= uint32_t(random()) & 0x0F0F0F0F;
    return Prefix{prefix, length};
  };

  std::vector<uint32_t> probes;
  for (unsigned i = 0; i < 96; i++)
    probes.push_back((pick_octet() << 24 | pick_octet() << 16 | pick_octet() << 8 | pick_octet()) ^
                     (uint32_t(random()) & 0x0F0F0F0F));

  std::vector<Prefix> live;
  unsigned builds = 0, refusals = 0, writes_total = 0, lookups = 0;

  for (unsigned step = 0; step < steps; step++) {
    // Random batch of changes
    unsigned changes = 1 + random() % 4;
    for (unsigned c = 0; c < changes; c++) {
      if (!live.empty() && random() % 3 == 0) {
        size_t victim = random() % live.size();
        trie.remove(live[victim].prefix, live[victim].length);
        live.erase(live.begin() + long(victim));
      } else {
        Prefix p = random_prefix();
        trie.add(p.prefix, p.length, uint16_t(1 + random() % 0x7FFF));
        live.push_back(p);
        probes[random() % probes.size()] = p.prefix | (uint32_t(random()) & ~(p.length ? ~0u << (32 - p.length) : 0u));
      }
    }

    // A refused build changes nothing, so we drop prefixes and try again.
    std::vector<TrieBuilder::LaneWrite> writes;
    for (bool built = false; !built;) {
      try {
        writes = trie.build();
        built = true;
      } catch (const std::length_error&) {
        refusals++;
        for (unsigned drop = 0; drop < 4 && !live.empty(); drop++) {
          trie.remove(live.back().prefix, live.back().length);
          live.pop_back();
        }
      }
    }
    builds++;

    std::vector<uint16_t> after;
    for (uint32_t address : probes)
      after.push_back(trie.reference_lookup(address));

    // Writes touch only nodes of the new trie, each on the path it had before
    auto old_nodes = reachable(engine);
    std::map<unsigned, uint64_t> new_nodes;
    {
      Engine image = engine;
      for (const auto& w : writes) {
        Word word = image.word(WALKER_BANK, w.word);
        set_bits(word, w.lane ? WORD_LANE1_LSB : 0, 64, w.value);
        image.set_word(WALKER_BANK, w.word, word);
      }
      new_nodes = reachable(image);
    }
    for (const auto& w : writes) {
      unsigned node = (w.word - TRIE_BASE) / 32;
      bool was = old_nodes.count(node);
      bool is = new_nodes.count(node);
      if (!is)
        fail("write to a node the new trie does not reach", step);
      else if (was && old_nodes[node] != new_nodes[node])
        fail("node moved to another path while linked", step);
    }

    // Every walk during the update sees the old or the new route
    std::vector<uint16_t> old_routes;
    for (uint32_t address : probes) {
      Result r = engine.execute({LPM_LOOKUP, MAP_ROUTES, lpm_key(address), 0, 0});
      old_routes.push_back(uint16_t(r.value));
    }
    for (const auto& w : writes) {
      Word word = engine.word(WALKER_BANK, w.word);
      set_bits(word, w.lane ? WORD_LANE1_LSB : 0, 64, w.value);
      engine.set_word(WALKER_BANK, w.word, word);
      for (size_t i = 0; i < probes.size(); i++) {
        Result r = engine.execute({LPM_LOOKUP, MAP_ROUTES, lpm_key(probes[i]), 0, 0});
        lookups++;
        if (r.value != old_routes[i] && r.value != after[i])
          fail("walk saw a route that neither trie holds", step);
      }
    }
    writes_total += unsigned(writes.size());

    // Final trie equals the prefix list
    for (size_t i = 0; i < probes.size(); i++) {
      Result r = engine.execute({LPM_LOOKUP, MAP_ROUTES, lpm_key(probes[i]), 0, 0});
      Result expected = after[i] ? Result{OK, after[i]} : Result{NOT_FOUND, 0};
      lookups++;
      if (!(r == expected))
        fail("lookup differs from the naive longest prefix", step);
    }
    for (unsigned i = 0; i < 64; i++) {
      uint32_t address = uint32_t(random());
      uint16_t route = trie.reference_lookup(address);
      Result r = engine.execute({LPM_LOOKUP, MAP_ROUTES, lpm_key(address), 0, 0});
      lookups++;
      if (!(r == (route ? Result{OK, route} : Result{NOT_FOUND, 0})))
        fail("random lookup differs from the naive longest prefix", step);
    }
  }

  std::printf("trie_check seed %u: %u builds, %u refused for lack of nodes, %u lane writes, %u lookups\n", seed,
              builds, refusals, writes_total, lookups);
  if (failures) {
    std::printf("FAIL trie_check: %d errors\n", failures);
    return 1;
  }
  std::printf("PASS trie_check\n");
  return 0;
}
