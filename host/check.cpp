#include "check.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <set>

namespace bench {

using namespace mapmodel;

namespace {

constexpr size_t NONE = SIZE_MAX;
constexpr size_t LOOKAHEAD_FRAMES = 512;
const char* const KIND_NAMES[3] = {"flow", "counter", "LPM"};

struct Passed {
  size_t pcap_index;
  ParsedFrame parsed;
  unsigned number;
};

// A port's record stream as frames and markers. A frame next to a marker
// can lack the records that the marker accounts for.
struct Event {
  bool marker = false;
  bool clock_loss = false;
  bool exact = true;                                    // dropped count below saturation
  uint32_t dropped = 0;
  size_t records[3] = {NONE, NONE, NONE};
  unsigned number = 0;

  unsigned first_kind() const { return records[0] != NONE ? 0 : records[1] != NONE ? 1 : 2; }
  unsigned last_kind() const { return records[2] != NONE ? 2 : records[1] != NONE ? 1 : 0; }
  unsigned kinds() const
  {
    return unsigned(records[0] != NONE) | unsigned(records[1] != NONE) << 1 | unsigned(records[2] != NONE) << 2;
  }
};

// Markers between two frame events
struct Gap {
  bool marker = false;
  bool clock_loss = false;
  bool exact = true;
  uint64_t dropped = 0;

  void add(const Event& event)
  {
    marker = true;
    clock_loss = clock_loss || event.clock_loss;
    exact = exact && event.exact;
    dropped += event.dropped;
  }
};

// Whole frames that the dropped count of a gap puts between a frame whose
// last stored record has kind before and the next stored record, of kind
// after. -1 means the next record belongs to the same frame.
bool gap_frames(const Gap& gap, unsigned before, unsigned after, int64_t& frames)
{
  if (gap.clock_loss || !gap.exact)
    return false;
  int64_t records = int64_t(gap.dropped) - int64_t(2 - before) - int64_t(after);
  if (records < -3 || records % 3 != 0)
    return false;
  frames = records / 3;
  return frames >= 0 || after > before;
}

struct Link {
  unsigned port;
  size_t order;                                         // position in the port's records
  uint64_t value;
  uint64_t operand;
  unsigned stamp;
  unsigned epoch;                                       // markers of the port before it
  size_t pcap_index;
  unsigned number;
};

std::string hex(uint64_t value)
{
  char text[24];
  std::snprintf(text, sizeof(text), "0x%" PRIx64, value);
  return text;
}

class Checker {
public:
  Checker(const MapFile& maps, const std::vector<Record>& records, const CheckOptions& options,
          CheckSummary& summary)
      : maps_(maps), records_(records), options_(options), summary_(summary)
  {
    maps.apply(engine_);
    order_of_.resize(records.size());
  }

  void port(unsigned p, const std::vector<PcapFrame>& frames);
  void chains();

private:
  Result predict(unsigned op, unsigned map, const Key& key) { return engine_.execute(Call{uint8_t(op), uint8_t(map), key, 0, 0}); }
  Result flow_prediction(unsigned p, const ParsedFrame& frame);
  Result lpm_prediction(unsigned p, const ParsedFrame& frame);
  Result counter_prediction(unsigned p, const ParsedFrame& frame);
  unsigned score(unsigned p, const std::vector<Event>& events, size_t event, const std::vector<Passed>& passed,
                 size_t candidate, int base, unsigned limit);
  void compare(unsigned p, const Event& event, const Passed& frame);
  void mismatch(unsigned p, long pcap_index, unsigned number, const std::string& field, const std::string& expected,
                const std::string& got);

  const MapFile& maps_;
  const std::vector<Record>& records_;
  const CheckOptions& options_;
  CheckSummary& summary_;
  Engine engine_;
  std::map<std::pair<unsigned, uint32_t>, std::vector<Link>> links_;
  bool port_clean_[4] = {true, true, true, true};
  unsigned epoch_[4] = {0, 0, 0, 0};
  std::vector<size_t> order_of_;                        // record index to position in its port
};

void Checker::mismatch(unsigned p, long pcap_index, unsigned number, const std::string& field,
                       const std::string& expected, const std::string& got)
{
  char text[300];
  std::snprintf(text, sizeof(text), "MISMATCH port %u frame %s number %u field %s expected %s got %s", p,
                pcap_index < 0 ? "-" : std::to_string(pcap_index).c_str(), number, field.c_str(), expected.c_str(),
                got.c_str());
  summary_.lines.push_back(text);
  summary_.mismatches++;
}

Result Checker::flow_prediction(unsigned p, const ParsedFrame& frame)
{
  return predict(LOOKUP, maps_.ports[p].flow, flow_key(frame.source, frame.destination, frame.source_port,
                                                       frame.destination_port, frame.protocol));
}

Result Checker::lpm_prediction(unsigned p, const ParsedFrame& frame)
{
  return predict(LPM_LOOKUP, maps_.ports[p].lpm, lpm_key(frame.destination));
}

// The lookup status of the counter entry is the fetch-add's status
Result Checker::counter_prediction(unsigned p, const ParsedFrame& frame)
{
  return predict(LOOKUP, maps_.ports[p].counter, index_key(4 * p + frame.frame_class));
}

// Disagreements between the records from event on and the frames from
// candidate on, over at most LOOKAHEAD_FRAMES frames. Frame j has number
// base + j modulo 512, or its own number when base is negative. The look
// stops at a marker whose dropped count does not place the next frame, and
// returns as soon as the count passes limit.
unsigned Checker::score(unsigned p, const std::vector<Event>& events, size_t event, const std::vector<Passed>& passed,
                        size_t candidate, int base, unsigned limit)
{
  auto number_at = [&](size_t j) { return base < 0 ? passed[j].number : unsigned(size_t(base) + j) & 0x1FF; };
  unsigned bad = 0;
  size_t frame = candidate;
  unsigned last_kind = 2;
  Gap gap;
  std::map<unsigned, std::pair<uint64_t, uint64_t>> chains;     // class to last value and length

  for (size_t e = event, used = 0; e < events.size() && used < LOOKAHEAD_FRAMES && bad <= limit; e++) {
    const Event& current = events[e];
    if (current.marker) {
      gap.add(current);
      if (gap.clock_loss || !gap.exact)
        break;
      chains.clear();
      continue;
    }
    if (e != event) {
      int64_t skipped = 0;
      if (gap.marker && !gap_frames(gap, last_kind, current.first_kind(), skipped))
        break;
      frame = size_t(int64_t(frame) + 1 + skipped);
      gap = Gap();
      while (frame < passed.size() && number_at(frame) != current.number)
        frame++;
      if (frame >= passed.size())
        return bad + 1;
    }
    used++;
    last_kind = current.last_kind();

    const ParsedFrame& parsed = passed[frame].parsed;
    if (current.records[0] != NONE) {
      const Record& flow = records_[current.records[0]];
      Result expected = flow_prediction(p, parsed);
      bad += flow.status() != expected.status || flow.value() != expected.value;
    }
    if (current.records[2] != NONE) {
      const Record& lpm = records_[current.records[2]];
      Result expected = lpm_prediction(p, parsed);
      bad += lpm.status() != expected.status || lpm.value() != expected.value;
    }

    // Frame lengths must continue each counter chain
    if (current.records[1] != NONE) {
      const Record& counter = records_[current.records[1]];
      bad += counter.status() != counter_prediction(p, parsed).status;
      auto chain = chains.find(parsed.frame_class);
      if (chain != chains.end() && counter.value() != chain->second.first + chain->second.second)
        bad++;
      chains[parsed.frame_class] = {counter.value(), parsed.length};
    }
  }
  return bad;
}

void Checker::compare(unsigned p, const Event& event, const Passed& frame)
{
  long index = long(frame.pcap_index);

  if (event.records[0] != NONE) {
    const Record& flow = records_[event.records[0]];
    Result expected = flow_prediction(p, frame.parsed);
    if (flow.status() != expected.status)
      mismatch(p, index, event.number, "flow.status", status_text(expected.status), status_text(flow.status()));
    else if (flow.value() != expected.value)
      mismatch(p, index, event.number, "flow.value", hex(expected.value), hex(flow.value()));
  }

  if (event.records[2] != NONE) {
    const Record& lpm = records_[event.records[2]];
    Result expected = lpm_prediction(p, frame.parsed);
    if (lpm.status() != expected.status)
      mismatch(p, index, event.number, "lpm.status", status_text(expected.status), status_text(lpm.status()));
    else if (lpm.value() != expected.value)
      mismatch(p, index, event.number, "lpm.value", hex(expected.value), hex(lpm.value()));
  }

  if (event.records[1] != NONE) {
    const Record& counter = records_[event.records[1]];
    uint32_t entry = 4 * p + frame.parsed.frame_class;
    unsigned counter_map = maps_.ports[p].counter;
    Result expected = counter_prediction(p, frame.parsed);
    if (counter.status() != expected.status) {
      mismatch(p, index, event.number, "counter.status", status_text(expected.status), status_text(counter.status()));
    } else if (counter.status() == OK) {
      links_[{counter_map, entry}].push_back({p, order_of_[event.records[1]], counter.value(), frame.parsed.length,
                                               counter.stamp(), epoch_[p], frame.pcap_index, event.number});
    }
  }
}

void Checker::port(unsigned p, const std::vector<PcapFrame>& frames)
{
  // Frames the receive side passes on
  std::vector<Passed> passed;
  for (size_t i = 0; i < frames.size(); i++) {
    ParsedFrame parsed = parse_frame(frames[i].bytes);
    if (parsed.outcome == FrameOutcome::GOOD)
      passed.push_back({i, parsed, parsed.ident & 0x1FFu});
  }
  summary_.frames_passed += passed.size();

  // Records of the port as frames and markers
  std::vector<size_t> mine;
  for (size_t i = 0; i < records_.size(); i++)
    if (records_[i].port() == p) {
      order_of_[i] = mine.size();
      mine.push_back(i);
    }
  std::vector<Event> events;
  Event pending;
  bool open = false;

  // A wrapped ring store has lost its oldest records, so its trace starts as
  // after a marker whose count is not known
  if (options_.wrapped) {
    Event start;
    start.marker = true;
    start.exact = false;
    events.push_back(start);
  }
  auto order_error = [&](size_t record, const char* what) {
    const Record& r = records_[record];
    mismatch(p, -1, r.frame(), "order", what, "record " + std::to_string(record));
  };
  for (size_t record : mine) {
    const Record& r = records_[record];
    if (r.marker()) {
      if (open)
        events.push_back(pending);
      open = false;
      Event marker;
      marker.marker = true;
      marker.clock_loss = r.cause_clock();
      marker.dropped = r.dropped();
      marker.exact = r.dropped() != UINT32_MAX;
      marker.records[0] = record;
      events.push_back(marker);
      continue;
    }

    // A frame may start without its first records only right after a marker
    unsigned kind = r.kind();
    if (open && kind == pending.last_kind() + 1 && r.frame() == pending.number) {
      pending.records[kind] = record;
    } else {
      if (open || (kind != 0 && (events.empty() || !events.back().marker))) {
        order_error(record, "flow, counter and LPM records of one frame");
        open = false;
        if (kind != 0)
          continue;
      }
      pending = Event();
      pending.number = r.frame();
      pending.records[kind] = record;
      open = true;
    }
    if (kind == 2) {
      events.push_back(pending);
      open = false;
    }
  }
  if (open) {
    summary_.lines.push_back("note: port " + std::to_string(p) + " trace ends inside the records of a frame");
    events.push_back(pending);
  }

  // Pairing
  size_t next = 0;                                      // first passed frame not yet paired or passed over
  size_t last = NONE;                                   // frame of the last paired records
  unsigned last_kind = 2;
  unsigned last_kinds = 0;                              // kinds of record seen of that frame
  bool marked = false;                                  // a marker since the last paired frame
  bool lost = false;                                    // inside a span that could not be paired
  size_t lost_from = 0;
  Gap gap;

  auto position = [&](size_t j) { return j < passed.size() ? passed[j].pcap_index : frames.size(); };

  // Frames passed over right after a marker are accounted for by it
  auto skipped = [&](size_t from, size_t to) {
    if (to <= from)
      return;
    summary_.not_traced += to - from;
    port_clean_[p] = false;
    if (marked)
      return;
    std::string count = std::to_string(to - from);
    if (options_.allow_not_traced)
      summary_.lines.push_back("note: port " + std::to_string(p) + " frames " + std::to_string(passed[from].pcap_index) +
                               " on, " + count + " frames not traced");
    else
      mismatch(p, long(passed[from].pcap_index), passed[from].number, "not_traced", "records of every passed frame",
               "none for " + count + " frames");
  };

  // A frame of which a marker took some records
  auto finish_frame = [&]() {
    if (last == NONE || last_kinds == 7)
      return;
    std::string missing;
    for (unsigned kind = 0; kind < 3; kind++)
      if (!(last_kinds >> kind & 1))
        missing += std::string(missing.empty() ? "" : " and ") + KIND_NAMES[kind];
    summary_.partly_traced++;
    port_clean_[p] = false;
    summary_.lines.push_back("note: port " + std::to_string(p) + " frame " + std::to_string(passed[last].pcap_index) +
                             " number " + std::to_string(passed[last].number) + " partly traced, " + missing +
                             " not traced");
  };

  auto extra = [&](const Event& event) {
    for (size_t record : event.records)
      if (record != NONE)
        mismatch(p, long(position(next)), event.number, "extra", "a sent frame with this number",
                 "record " + std::to_string(record) + " (record " + std::to_string(order_of_[record]) +
                     " of the port)");
  };

  auto unpaired = [&](size_t to) {
    char text[160];
    std::snprintf(text, sizeof(text), "UNPAIRED port %u frames %zu to %zu", p, position(lost_from),
                  to < passed.size() ? passed[to].pcap_index - 1 : (frames.empty() ? size_t(0) : frames.size() - 1));
    summary_.lines.push_back(text);
    summary_.unpaired_spans++;
    summary_.not_traced += to - lost_from;
    port_clean_[p] = false;
    lost = false;
    next = std::max(next, to);
  };

  bool base_known = options_.ident || options_.count_base_given[p];
  auto number_frames = [&](unsigned base) {
    for (size_t k = 0; k < passed.size(); k++)
      passed[k].number = (base + unsigned(k)) & 0x1FF;
  };
  if (!options_.ident && base_known)
    number_frames(options_.count_base[p]);

  for (size_t e = 0; e < events.size(); e++) {
    const Event& event = events[e];
    if (event.marker) {
      epoch_[p]++;
      port_clean_[p] = false;
      gap.add(event);
      marked = true;
      continue;
    }

    // Inside an unpaired span only a marker gives a new start
    if (lost && !gap.marker)
      continue;

    // The count does not see frames lost on the wire
    if (!options_.ident && gap.clock_loss)
      base_known = false;

    size_t chosen = NONE;
    if (!gap.marker && last != NONE) {
      for (size_t j = next; j < passed.size() && chosen == NONE; j++)
        if (passed[j].number == event.number)
          chosen = j;
      if (chosen == NONE) {
        extra(event);
        continue;
      }
    } else {
      // Trace start or a marker. The frame expected from the run start or
      // from the dropped count is taken when its records agree, and
      // otherwise every frame whose number fits is tried and only a
      // single fit is taken.
      auto base_for = [&](size_t j) { return base_known ? -1 : int((event.number + 512 - (j & 0x1FF)) & 0x1FF); };
      auto fits_number = [&](size_t j) { return !base_known || passed[j].number == event.number; };
      size_t expected_at = NONE;
      bool same_frame = false;
      if (!lost && !gap.marker) {
        expected_at = next;
      } else if (!lost && last != NONE) {
        int64_t skipped_frames = 0;
        if (gap_frames(gap, last_kind, event.first_kind(), skipped_frames)) {
          if (skipped_frames < 0)
            same_frame = base_known && passed[last].number == event.number && !(last_kinds & event.kinds());
          else
            expected_at = size_t(int64_t(last) + 1 + skipped_frames);
        }
      }

      if (same_frame) {
        gap = Gap();
        marked = false;
        last_kinds |= event.kinds();
        last_kind = event.last_kind();
        compare(p, event, passed[last]);
        continue;
      }

      size_t preferred = NONE;
      for (size_t j = std::max(next, expected_at == NONE ? passed.size() : expected_at); j < passed.size(); j++)
        if (fits_number(j)) {
          preferred = j;
          break;
        }

      bool ambiguous = false;
      if (preferred != NONE && score(p, events, e, passed, preferred, base_for(preferred), 0) == 0) {
        chosen = preferred;
      } else {
        size_t candidates = 0, fitting = NONE, best = NONE;
        unsigned fits = 0, best_score = UINT32_MAX;
        bool tied = false;
        for (size_t j = next; j < passed.size() && fits < 2; j++) {
          if (!fits_number(j))
            continue;
          candidates++;
          unsigned limit = best_score == UINT32_MAX ? UINT32_MAX - 1 : best_score;
          unsigned value = score(p, events, e, passed, j, base_for(j), limit);
          if (value == 0) {
            fits++;
            fitting = j;
          }
          if (value < best_score) {
            best = j;
            best_score = value;
            tied = false;
          } else if (value == best_score) {
            tied = true;
          }
        }
        if (candidates == 0) {
          extra(event);
          continue;
        }

        // Records that fit no frame are compared where the count puts them,
        // or with the single closest frame
        if (fits == 1)
          chosen = fitting;
        else if (fits == 0 && preferred != NONE)
          chosen = preferred;
        else if (fits == 0 && !tied)
          chosen = best;
        else
          ambiguous = true;
        if (ambiguous && fits == 0) {
          size_t record = event.records[event.first_kind()];
          mismatch(p, long(position(next)), event.number, "fit", "records that a sent frame gives",
                   "none of " + std::to_string(candidates) + " frames fits record " + std::to_string(record) +
                       " (record " + std::to_string(order_of_[record]) + " of the port)");
        }
      }

      if (ambiguous) {
        if (!lost) {
          lost = true;
          lost_from = next;
        }
        gap = Gap();
        continue;
      }
      if (!base_known) {
        number_frames(unsigned(base_for(chosen)));
        base_known = true;
      }
      if (lost)
        unpaired(chosen);
    }

    skipped(next, chosen);
    finish_frame();
    gap = Gap();
    marked = false;
    last = chosen;
    last_kinds = event.kinds();
    last_kind = event.last_kind();
    next = chosen + 1;
    summary_.frames_paired++;
    compare(p, event, passed[chosen]);
  }
  finish_frame();
  if (lost)
    unpaired(passed.size());
  skipped(next, passed.size());
}

// Counter chains
void Checker::chains()
{
  for (auto& [entry, links] : links_) {
    std::set<unsigned> ports;
    for (const auto& link : links)
      ports.insert(link.port);
    bool clean = true;
    for (unsigned p : ports)
      clean = clean && port_clean_[p];

    // One port gives the serial order by itself; several are ordered by value
    if (ports.size() > 1)
      std::stable_sort(links.begin(), links.end(), [](const Link& a, const Link& b) { return a.value < b.value; });

    uint64_t initial = 0;
    for (const auto& counter : maps_.counters)
      if (counter.map == entry.first && counter.index == entry.second)
        initial = counter.value;

    for (size_t k = 0; k < links.size(); k++) {
      const Link& link = links[k];
      bool restart = k > 0 && links[k - 1].epoch != link.epoch && (ports.size() == 1 || link.epoch > 0);
      if (k == 0 && link.epoch == 0) {
        if (link.value != initial)
          mismatch(link.port, long(link.pcap_index), link.number, "counter.chain", hex(initial), hex(link.value));
      } else if (k > 0 && !restart) {
        const Link& before = links[k - 1];
        uint64_t expected = before.value + before.operand;
        if (link.value != expected)
          mismatch(link.port, long(link.pcap_index), link.number, "counter.chain", hex(expected), hex(link.value));
        int back = int16_t(uint16_t(link.stamp - before.stamp));
        if (back < -options_.stamp_slack)
          mismatch(link.port, long(link.pcap_index), link.number, "counter.stamp",
                   "at most " + std::to_string(options_.stamp_slack) + " cycles before the previous fetch-add",
                   std::to_string(-back) + " cycles before");
      }
    }

    // Each port's own fetch-adds keep their issue order in the serial order
    if (ports.size() > 1)
      for (unsigned p : ports) {
        size_t last = 0;
        bool first = true;
        for (const auto& link : links)
          if (link.port == p) {
            if (!first && link.order < last)
              mismatch(p, long(link.pcap_index), link.number, "order", "fetch-adds in issue order",
                       "out of order against the values returned");
            last = link.order;
            first = false;
          }
      }

    if (options_.readback_given && !links.empty()) {
      auto found = options_.readback.find(entry);
      const Link& last = links.back();
      if (found == options_.readback.end()) {
        summary_.lines.push_back("note: no read-back value for counter map " + std::to_string(entry.first) +
                                 " index " + std::to_string(entry.second));
      } else if (clean) {
        summary_.readbacks_compared++;
        uint64_t expected = last.value + last.operand;
        if (found->second != expected)
          mismatch(last.port, long(last.pcap_index), last.number, "counter.readback", hex(expected),
                   hex(found->second));
      } else {
        summary_.lines.push_back("note: counter map " + std::to_string(entry.first) + " index " +
                                 std::to_string(entry.second) + " not compared with its read-back, records or "
                                 "frames are missing");
      }
    }
  }
}

}

CheckSummary run_check(const MapFile& maps, const std::vector<PcapFrame> frames[4], const std::vector<Record>& records,
                       const CheckOptions& options)
{
  CheckSummary summary;
  Checker checker(maps, records, options, summary);
  for (unsigned p = 0; p < 4; p++) {
    bool has_records = std::any_of(records.begin(), records.end(), [&](const Record& r) { return r.port() == p; });
    if (frames[p].empty()) {
      if (has_records)
        summary.lines.push_back("note: port " + std::to_string(p) + " has records but no pcap, not checked");
      continue;
    }
    if (!maps.ports[p].line) {
      summary.lines.push_back("note: port " + std::to_string(p) + " has no port line in the map file, not checked");
      continue;
    }
    summary.ports++;
    checker.port(p, frames[p]);
  }
  checker.chains();
  return summary;
}

std::string summary_line(const CheckSummary& summary)
{
  char text[240];
  std::snprintf(text, sizeof(text),
                "check: %u ports, %lu frames passed, %lu paired, %lu not traced, %lu unpaired, %lu read-backs, "
                "%lu mismatches",
                summary.ports, summary.frames_passed, summary.frames_paired, summary.not_traced,
                summary.unpaired_spans, summary.readbacks_compared, summary.mismatches);
  return text;
}

}
