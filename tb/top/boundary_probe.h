#ifndef TOP_BOUNDARY_PROBE_H
#define TOP_BOUNDARY_PROBE_H

#include <cstdint>
#include <functional>
#include <vector>

// Events of boundary_probe.sv, by engine cycle in the numbering of engine_probe.
struct BusEvent {
  unsigned value = 0;                          // sequencer index, or the arm bit of a window write
  uint64_t cycle = 0;
};

struct BoundaryProbe {
  std::vector<BusEvent> starts;
  std::vector<BusEvent> window_writes;
  int fifo_level[4] = {};
  int fifo_peak[4] = {};
  uint64_t fifo_peak_cycle[4] = {};
  bool hold_packet_results = false;
  std::function<void(unsigned)> on_start;      // called in the evaluation that sees the START
};

extern BoundaryProbe boundary_probe;

#endif
