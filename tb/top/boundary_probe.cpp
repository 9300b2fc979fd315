#include "boundary_probe.h"

#include "Vtop_harness__Dpi.h"

BoundaryProbe boundary_probe;

void boundary_start(int index, long long cycle) {
  boundary_probe.starts.push_back({unsigned(index), uint64_t(cycle)});
  if (boundary_probe.on_start)
    boundary_probe.on_start(unsigned(index));
}

void boundary_window_write(int value, long long cycle) {
  boundary_probe.window_writes.push_back({unsigned(value), uint64_t(cycle)});
}

void boundary_fifo_level(int port, int level, long long cycle) {
  boundary_probe.fifo_level[port] = level;
  if (level > boundary_probe.fifo_peak[port]) {
    boundary_probe.fifo_peak[port] = level;
    boundary_probe.fifo_peak_cycle[port] = uint64_t(cycle);
  }
}

int boundary_hold() { return boundary_probe.hold_packet_results ? 1 : 0; }
