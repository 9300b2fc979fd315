#ifndef BENCH_CHECK_H
#define BENCH_CHECK_H

#include <cstdint>
#include <map>
#include <string>
#include <utility>
#include <vector>

#include "frames.h"
#include "mapfile.h"
#include "records.h"

namespace bench {

struct CheckOptions {
  bool ident = true;                                    // frame number from the IPv4 identification
  bool count_base_given[4] = {false, false, false, false};
  unsigned count_base[4] = {0, 0, 0, 0};
  int stamp_slack = 256;
  bool allow_not_traced = false;                        // frames skipped without a marker are notes
  bool wrapped = false;                                 // trace of a wrapped ring store, starts inside the run
  bool readback_given = false;
  std::map<std::pair<unsigned, uint32_t>, uint64_t> readback;   // (map, index) to value
};

struct CheckSummary {
  unsigned ports = 0;
  unsigned long frames_passed = 0;
  unsigned long frames_paired = 0;
  unsigned long not_traced = 0;
  unsigned long partly_traced = 0;                      // frames of which a marker took some records
  unsigned long unpaired_spans = 0;
  unsigned long mismatches = 0;
  unsigned long readbacks_compared = 0;
  std::vector<std::string> lines;                       // MISMATCH, UNPAIRED and notes, in order
};

// frames[p] is empty for a port without a pcap
CheckSummary run_check(const MapFile& maps, const std::vector<PcapFrame> frames[4], const std::vector<Record>& records,
                       const CheckOptions& options);
std::string summary_line(const CheckSummary& summary);

}

#endif
