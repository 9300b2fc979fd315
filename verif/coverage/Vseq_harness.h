#include "Vseq_harness_counted.h"

// tb/seq never calls final(), so the coverage build renames the model and
// this subclass runs the final blocks before the counters are freed.
class Vseq_harness : public Vseq_harness_counted {
public:
  using Vseq_harness_counted::Vseq_harness_counted;
  ~Vseq_harness() override { final(); }
};
