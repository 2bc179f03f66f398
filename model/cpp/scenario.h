// Testbench scenarios
#pragma once
#include <cstdint>
#include <string>
#include <vector>

#include "checker.h"
#include "fabric_node.h"

namespace bridge {

// one request of a scripted link, sent once its time has come and its credits are there
struct ScriptStep {
  long long at_ps = 0;             // after the link's first request past the frontier settings
  unsigned requester = 0;          // of the link, 0 to 31
  unsigned type = 0;
  uint64_t line = 0;
};

struct Scenario {
  std::string name;
  uint64_t seed = 1;

  // traffic of each requester link
  unsigned requests_per_link = 16;
  unsigned active_requesters = 4;
  unsigned read_weight = 4;
  unsigned flush_weight = 1;
  unsigned write_weight = 4;
  unsigned fence_every = 8;        // writes of one requester between its fences
  long long gap_min_ps = 0;        // idle time the host adds after each message
  long long gap_max_ps = 0;

  // line sets
  unsigned hot_lines = 0;          // read and written by both links
  double hot_fraction = 0;
  unsigned own_lines = 8;          // written and read back by one link only
  unsigned cold_lines = 32;        // never written
  unsigned bucket_lines = 0;       // written lines sharing one bucket of port 0
  bool no_collide = false;         // a read never meets an outstanding write of its line
  bool wrap_sequences = false;     // some requesters start just below 0xFFFF
  int cold_port = -1;              // port of every cold line, -1 for either
  int hot_port = -1;               // port of every hot line, -1 for either
  int own_port[2] = {-1, -1};      // port of each link's own lines, -1 for either
  bool one_bucket = false;         // hot, own and cold lines share one bucket
  unsigned one_bucket_port = 0;    // port of that bucket
  bool even_ports = false;         // cold lines alternate between the ports, and so do each requester's reads
  bool link_ports = false;         // cold lines alternate between the ports, and link n reads only those of port n
  unsigned active_links = 2;       // requester links that send requests (link 0 first)

  // special cases
  unsigned window_drops = 0;       // writes outside the window, per link, at the end
  unsigned core_reset_after = 0;   // messages of link 0 before a core reset is requested (0 never)
  unsigned core_resets = 1;        // core resets, each core_reset_after messages after the last EPOCH
  std::vector<ScriptStep> script;  // requests of link 0 in place of the random ones
  unsigned overflow_writes = 0;    // writes that the script puts on the overflow list of port 0
  unsigned response_margin = 0;    // pool 7 credit a host takes beyond its size and the reset margin
  unsigned min_resends = 0;        // resend copies the fabric links must carry in all
  unsigned min_resend_starts = 0;  // race acknowledgments that a resend read-back must release

  // pin measurements of the testbench
  bool measure_latency = false;    // read and flush latency, requester pins to fabric pins
  int rate_port = -1;              // port whose read and flush departure rate is checked
  bool measure_responses = false;  // READ_RESP rate and acknowledgment path of requester link 0

  FabricOptions fabric;
  CheckerOptions checker;
};

bool make_scenario(const std::string& name, uint64_t seed, Scenario* scenario);
std::vector<std::string> scenario_names();

// line addresses of a scenario, the same for both links
struct LineSets {
  std::vector<uint64_t> hot;
  std::vector<uint64_t> own[2];
  std::vector<uint64_t> cold;
  std::vector<uint64_t> bucket;
};
LineSets make_lines(const Scenario& scenario);
uint64_t line_in_bucket(unsigned bucket, unsigned port, uint64_t upper);

}  // namespace bridge
