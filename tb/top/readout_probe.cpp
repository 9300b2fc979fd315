#include "readout_probe.h"

#include "Vtop_harness__Dpi.h"

ReadoutProbe readout_probe;

int probe_readout(int word_taken) {
  if (word_taken)
    readout_probe.words++;
  return readout_probe.hold && readout_probe.words >= readout_probe.after_words ? 1 : 0;
}
