#ifndef TOP_MARKER_PROBE_H
#define TOP_MARKER_PROBE_H

#include <cstdint>
#include <vector>

// Events of marker_probe.sv, by engine cycle in the numbering of engine_probe.
struct PortAccess {
  unsigned port = 0;
  unsigned offset = 0;
  bool write = false;
  uint32_t value = 0;
  uint64_t cycle = 0;
};

struct ResetRelease {
  uint64_t engine = 0;                         // first cycle with the engine reset high
  uint64_t port = 0;                           // the same for the packet ports' own stage
};

struct MarkerProbe {
  std::vector<PortAccess> selects;             // first cycle of every select
  std::vector<PortAccess> writes;              // acknowledge cycle of every write
  std::vector<ResetRelease> releases;
  std::vector<uint64_t> loss_cleared[4];       // first cycle with the lost flag clear
};

extern MarkerProbe marker_probe;

#endif
