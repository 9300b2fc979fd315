#include "Vport_sequencer_counted.h"

// tb/seq never calls final(), so the coverage build renames the model and
// this subclass runs the final blocks before the counters are freed.
class Vport_sequencer : public Vport_sequencer_counted {
public:
  using Vport_sequencer_counted::Vport_sequencer_counted;
  ~Vport_sequencer() override { final(); }
};
