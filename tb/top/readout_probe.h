#ifndef TOP_READOUT_PROBE_H
#define TOP_READOUT_PROBE_H

#include <cstdint>

// Words passed on the trace readout stream, and a hold that starts once
// after_words have passed.
struct ReadoutProbe {
  uint64_t words = 0;
  uint64_t after_words = 0;
  bool hold = false;
};

extern ReadoutProbe readout_probe;

#endif
