// Verilator main for the testbenches: runs to $finish and returns the testbench's verdict
#include <cstdio>
#include <memory>

#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

// TB_TOP names the Verilated class, for example Vtb_selftest
#define TB_STRING2(x) #x
#define TB_STRING(x) TB_STRING2(x)
#include TB_STRING(TB_TOP.h)

namespace {
int exit_code = 1;
bool exit_set = false;
}  // namespace

extern "C" void tb_set_exit(int code) {
  exit_code = code;
  exit_set = true;
}

// Replaces Verilator's own, which prints a line after the testbench's summary.
void vl_finish(const char*, int, const char*) { Verilated::threadContextp()->gotFinish(true); }

int main(int argc, char** argv) {
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<TB_TOP>(context.get());

  while (!context->gotFinish()) {
    top->eval();
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (!context->gotFinish()) {
    std::printf("simulation ran out of events before the testbench finished\n0 passed, 1 failed\n");
    return 1;
  }
  top->final();

#if VM_COVERAGE
  const char* coverage = context->commandArgsPlusMatch("coverage_file=");
  context->coveragep()->write(coverage[0] ? coverage + 15 : "coverage.dat");
#endif

  if (!exit_set) {
    std::printf("testbench finished without a verdict\n0 passed, 1 failed\n");
    return 1;
  }
  return exit_code;
}
