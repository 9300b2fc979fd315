#include "mapmodel.h"

#include <algorithm>
#include <set>
#include <stdexcept>
#include <tuple>

namespace mapmodel {

namespace {

constexpr unsigned STRIDE = 8;
constexpr unsigned LEVELS = 4;
constexpr uint16_t CHILD = 0x8000;
constexpr uint16_t ROUTE_LIMIT = 0x7FFF;

uint32_t prefix_mask(unsigned length)
{
  return length == 0 ? 0 : ~uint32_t(0) << (32 - length);
}

uint64_t prefix_key(uint32_t prefix, unsigned length)
{
  return uint64_t(length) << 32 | (prefix & prefix_mask(length));
}

// A node path is its level and the octets above it.
uint64_t path_key(unsigned level, uint32_t prefix)
{
  return level == 0 ? 0 : uint64_t(level) << 32 | prefix >> (32 - STRIDE * level);
}

unsigned home_level(unsigned length)
{
  return length == 0 ? 0 : (length - 1) / STRIDE;
}

unsigned octet(uint32_t prefix, unsigned level)
{
  return (prefix >> (24 - STRIDE * level)) & 0xFF;
}

unsigned lane_index(unsigned node, unsigned entry)
{
  return (node * TRIE_NODE_WORDS + (entry >> 3)) * 2 + ((entry >> 2) & 1);
}

}

TrieBuilder::TrieBuilder(unsigned base_word, unsigned max_nodes)
    : base_word_(base_word), max_nodes_(max_nodes)
{
  if (base_word >= BANK_WORDS || (base_word % TRIE_NODE_WORDS) != 0)
    throw std::invalid_argument("mapmodel: trie base must be a multiple of 32 below 1024");
  if (max_nodes == 0 || max_nodes > TRIE_MAX_NODES)
    throw std::invalid_argument("mapmodel: a trie holds 1 to 32 nodes");

  state_.assign(max_nodes, NodeState::FREE);
  image_.assign(size_t(max_nodes) * TRIE_NODE_WORDS * 2, 0);
  nodes_[path_key(0, 0)] = 0;
  state_[0] = NodeState::IN_USE;
}

void TrieBuilder::add(uint32_t prefix, unsigned length, uint16_t route)
{
  if (length > 32)
    throw std::invalid_argument("mapmodel: prefix length past 32");
  if (route == 0 || route > ROUTE_LIMIT)
    throw std::invalid_argument("mapmodel: route outside 1 to 32767");
  prefixes_[prefix_key(prefix, length)] = route;
}

void TrieBuilder::remove(uint32_t prefix, unsigned length)
{
  if (length > 32)
    throw std::invalid_argument("mapmodel: prefix length past 32");
  prefixes_.erase(prefix_key(prefix, length));
}

uint16_t TrieBuilder::reference_lookup(uint32_t address) const
{
  uint16_t route = 0;
  int best = -1;
  for (const auto& [key, value] : prefixes_) {
    unsigned length = unsigned(key >> 32);
    if (int(length) > best && ((address ^ uint32_t(key)) & prefix_mask(length)) == 0) {
      best = int(length);
      route = value;
    }
  }
  return route;
}

unsigned TrieBuilder::nodes_in_use() const
{
  return unsigned(std::count(state_.begin(), state_.end(), NodeState::IN_USE));
}

std::vector<TrieBuilder::LaneWrite> TrieBuilder::build()
{
  // Node paths the prefixes need
  std::set<uint64_t> needed{path_key(0, 0)};
  for (const auto& entry : prefixes_) {
    unsigned length = unsigned(entry.first >> 32);
    for (unsigned level = 1; level <= home_level(length); level++)
      needed.insert(path_key(level, uint32_t(entry.first)));
  }

  // Nodes unlinked by this build stay retired until the next one, because walks that
  // started before the host's fence may still read them.
  std::vector<NodeState> state = state_;
  std::map<uint64_t, unsigned> nodes = nodes_;
  std::set<unsigned> fresh;
  for (auto& s : state)
    if (s == NodeState::RETIRING)
      s = NodeState::FREE;

  for (auto it = nodes.begin(); it != nodes.end();) {
    if (needed.count(it->first)) {
      ++it;
      continue;
    }
    state[it->second] = NodeState::RETIRING;
    it = nodes.erase(it);
  }

  for (uint64_t path : needed) {
    if (nodes.count(path))
      continue;
    auto slot = std::find(state.begin(), state.end(), NodeState::FREE);
    if (slot == state.end())
      throw std::length_error("mapmodel: trie needs more nodes than it was given");
    unsigned node = unsigned(slot - state.begin());
    *slot = NodeState::IN_USE;
    nodes[path] = node;
    fresh.insert(node);
  }

  // Prefixes by home node, shortest first
  std::map<uint64_t, std::vector<std::pair<uint64_t, uint16_t>>> home;
  for (const auto& entry : prefixes_) {
    unsigned length = unsigned(entry.first >> 32);
    home[path_key(home_level(length), uint32_t(entry.first))].push_back(entry);
  }

  // Node entries, parents before children
  std::vector<uint64_t> image = image_;
  std::map<uint64_t, uint16_t> inherited;
  for (const auto& [path, node] : nodes) {
    unsigned level = unsigned(path >> 32);
    uint32_t above = uint32_t(path);
    uint16_t routes[256];
    std::fill(routes, routes + 256, inherited[path]);

    for (const auto& [key, route] : home[path]) {
      unsigned length = unsigned(key >> 32);
      unsigned first = octet(uint32_t(key), level);
      unsigned span = 1u << (STRIDE * (level + 1) - length);
      std::fill(routes + first, routes + first + span, route);
    }

    for (unsigned o = 0; o < 256; o++) {
      uint16_t entry = routes[o];
      uint64_t child_path = uint64_t(level + 1) << 32 | (above << STRIDE | o);
      auto child = nodes.find(child_path);
      if (level + 1 < LEVELS && child != nodes.end()) {
        inherited[child_path] = routes[o];
        entry = uint16_t(CHILD | child->second);
      }

      uint64_t& lane = image[lane_index(node, o)];
      unsigned shift = 16 * (o & 3);
      lane = (lane & ~(uint64_t(0xFFFF) << shift)) | uint64_t(entry) << shift;
    }
  }

  // Node levels for ordering
  std::vector<unsigned> level_of(max_nodes_, 0);
  for (const auto& [path, node] : nodes)
    level_of[node] = unsigned(path >> 32);

  // Writes, new nodes first, then deepest level first
  std::vector<std::tuple<bool, unsigned, unsigned, LaneWrite>> order;
  for (unsigned index = 0; index < image.size(); index++) {
    if (image[index] == image_[index])
      continue;
    unsigned node = index / (TRIE_NODE_WORDS * 2);
    LaneWrite write{(base_word_ + index / 2) % BANK_WORDS, index & 1, image[index]};
    order.emplace_back(!fresh.count(node), LEVELS - level_of[node], index, write);
  }
  std::sort(order.begin(), order.end(), [](const auto& a, const auto& b) {
    return std::tie(std::get<0>(a), std::get<1>(a), std::get<2>(a)) <
           std::tie(std::get<0>(b), std::get<1>(b), std::get<2>(b));
  });

  std::vector<LaneWrite> writes;
  for (const auto& item : order)
    writes.push_back(std::get<3>(item));

  state_ = state;
  nodes_ = nodes;
  image_ = image;
  return writes;
}

}
