// Timed bridge emulator for testing the testbench link
#pragma once
#include <string>

#include "../bridge_model.h"

namespace bridge {

// Faults planted on the wires, each numbered from 0 (-1 for none).
struct WireFaults {
  int corrupt_write = -1;      // flip one data bit of this WRITE to the fabric
  int corrupt_header = -1;     // flip one line bit of this message to the fabric
  int drop_fabric = -1;        // lose this message to the fabric
  int duplicate_fabric = -1;   // send this message to the fabric twice
  int corrupt_response = -1;   // flip one data bit of this READ_RESP to a host
  int drop_host = -1;          // lose this message to a host
  int duplicate_host = -1;     // send this message to a host twice
  int early_fence = -1;        // send this FENCE_DONE as soon as the fence is popped
  bool overgrant = false;      // grant a host one frame more than pool 0 holds
  bool ignore_priority = false;  // serve the write queue first on the fabric links
  unsigned rate_outstanding = 2;  // granted credits of pool 3 or 4 that may be not yet received
};

struct EmulatorOptions {
  ModelOptions model;
  WireFaults wire;
  bool tap = true;
  long long step_ps = 10000;
  long long latency_min_ps = 150000;
  long long latency_max_ps = 600000;
  long long time_limit_ps = 20000000000LL;  // 20 ms
  bool verbose = false;
};

struct EmulatorResult {
  int errors = 0;
  bool done = false;
  long long end_ps = 0;
  std::string first_error;
  int counter_misses = 0;      // model counters outside the checker's bounds
  std::string counter_report;
  SliceCounters counters[2];
  long long stall_high[2] = {0, 0};
  long long overflow_high[2] = {0, 0};
  int rate_misses = 0;         // windows in which a host sent a port more than 2 + t / 333 ns reads
  std::string rate_report;
  int rate_reads_peak = 0;     // most reads of one link to one port in any 10 us
};

EmulatorResult run_emulator(const std::string& scenario, int seed, const EmulatorOptions& options);

}  // namespace bridge
