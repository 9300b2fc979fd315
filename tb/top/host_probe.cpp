#include "host_probe.h"

#include "Vtop_harness__Dpi.h"

HostProbe host_probe;

// Results are counted before calls, because a port at its limit may take a
// new call in the cycle in which a result leaves.
void probe_cycle(int accepts, int results, int host_events, int idle_host_pins) {
  HostProbe& p = host_probe;
  for (unsigned port = 0; port < 16; port++) {
    if ((results >> port) & 1) {
      p.results[port]++;
      if (port == 4 && p.port4_outstanding > 0)
        p.port4_outstanding--;
    }
    if ((accepts >> port) & 1) {
      p.accepts[port]++;
      if (port == 4)
        p.port4_outstanding++;
    }
  }
  if (p.port4_outstanding > p.port4_peak)
    p.port4_peak = p.port4_outstanding;

  if (host_events & 1)
    p.host_offered++;
  if (host_events & 4) {
    p.host_results++;
    if (p.bridge_outstanding > 0)
      p.bridge_outstanding--;
  }
  if (host_events & 2) {
    p.host_taken++;
    p.bridge_outstanding++;
  }
  if (p.bridge_outstanding > p.bridge_peak)
    p.bridge_peak = p.bridge_outstanding;

  for (unsigned i = 1; i < 12; i++)
    if ((idle_host_pins >> i) & 1)
      p.idle_host_pins[i]++;
}

int probe_hold_request() { return host_probe.hold_port4 ? 1 : 0; }
