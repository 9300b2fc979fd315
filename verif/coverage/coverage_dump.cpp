#include <cstdio>
#include <cstdlib>
#include <string>

#include "svdpi.h"
#include "verilated.h"
#include "verilated_cov.h"

// The testbenches delete their model right after final(), and the counters go
// with it, so the counts are written from a final block. The context is taken
// from the calling scope because tb/top builds a new one for every run.
extern "C" void coverage_dump_write() {
  static int model_count = 0;
  const char* prefix = std::getenv("COVERAGE_FILE");
  if (!prefix) {
    std::fprintf(stderr, "coverage_dump: COVERAGE_FILE is not set, no counts written\n");
    return;
  }

  const VerilatedScope* scope = static_cast<const VerilatedScope*>(svGetScope());
  VerilatedContext* context = scope->symsp()->_vm_contextp__;
  context->coveragep()->write(std::string(prefix) + "_" + std::to_string(model_count++) + ".dat");
}
