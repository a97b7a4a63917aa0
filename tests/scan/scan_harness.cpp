// Scan shift harness

#include <cstdio>
#include <memory>

#include <verilated.h>

#include "Vscan_dut.h"

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s PATTERN OUTPUT [+verilator+...]\n", argv[0]);
    return 2;
  }
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  FILE* pattern = std::fopen(argv[1], "r");
  FILE* output = std::fopen(argv[2], "w");
  if (pattern == nullptr || output == nullptr) {
    std::fprintf(stderr, "harness: cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  // Hold scan_en high from the first edge
  auto dut = std::make_unique<Vscan_dut>(context.get());
  dut->clk = 0;
  dut->rst_n = 1;
  dut->scan_en = 1;
  dut->scan_in = 0;
  dut->eval();

  // Apply one byte per cycle and sample scan_out before the next edge
  unsigned value = 0;
  long cycles = 0;
  while (std::fscanf(pattern, "%x", &value) == 1) {
    dut->scan_in = value;
    dut->eval();
    context->timeInc(5000);
    dut->clk = 1;
    dut->eval();
    context->timeInc(5000);
    dut->clk = 0;
    dut->eval();
    std::fprintf(output, "%02x\n", static_cast<unsigned>(dut->scan_out));
    ++cycles;
    if (cycles % 500 == 0) {
      std::printf("harness: %ld cycles shifted\n", cycles);
      std::fflush(stdout);
    }
  }
  dut->final();
  std::fclose(pattern);
  std::fclose(output);
  std::printf("harness: done after %ld cycles\n", cycles);
  return 0;
}
