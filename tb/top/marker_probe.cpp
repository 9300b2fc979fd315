#include "marker_probe.h"

#include "Vtop_harness__Dpi.h"

MarkerProbe marker_probe;

void marker_port_select(int port, int offset, int write, long long cycle) {
  marker_probe.selects.push_back({unsigned(port), unsigned(offset), write != 0, 0, uint64_t(cycle)});
}

void marker_port_write(int port, int offset, int value, long long cycle) {
  marker_probe.writes.push_back({unsigned(port), unsigned(offset), true, uint32_t(value), uint64_t(cycle)});
}

void marker_engine_release(long long cycle, long long port_cycle) {
  marker_probe.releases.push_back({uint64_t(cycle), uint64_t(port_cycle)});
}

void marker_loss_cleared(int port, long long cycle) { marker_probe.loss_cleared[port & 3].push_back(uint64_t(cycle)); }
