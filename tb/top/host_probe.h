#ifndef TOP_HOST_PROBE_H
#define TOP_HOST_PROBE_H

#include <cstdint>

// Counts from host_probe.sv, taken at engine clock edges.
struct HostProbe {
  uint64_t accepts[16] = {};
  uint64_t results[16] = {};
  uint64_t host_offered = 0;
  uint64_t host_taken = 0;
  uint64_t host_results = 0;
  uint64_t idle_host_pins[12] = {};            // cycles with a host pin high, sequencers 1 to 11
  unsigned port4_outstanding = 0;
  unsigned port4_peak = 0;
  unsigned bridge_outstanding = 0;             // host calls taken and not yet answered by the port
  unsigned bridge_peak = 0;
  bool hold_port4 = false;
};

extern HostProbe host_probe;

#endif
