// Testbench scenarios
#include "scenario.h"

#include <set>

namespace bridge {

std::vector<std::string> scenario_names() {
  return {"smoke",         "short",     "stall",           "no_collide",       "long",
          "overflow",      "window",    "resend",          "resend_late",      "resend_race",
          "resend_supersede", "lost_link", "reset",        "latency",          "read_rate",
          "response_converge", "nothing_ahead", "read_behind_write", "bucket_neighbour", "write_credit_held",
          "payload_slots_held", "reads_both_ports", "reads_both_ports_even", "reads_own_port", "polling_burst",
          "flush_rate",    "overflow_release", "core_counters", "response_excess", "bucket_churn"};
}

namespace {

constexpr long long kNs = 1000;
constexpr long long kUs = 1000000;

// Fresh lines of one bucket of a port, none used before
struct BucketLines {
  Random random;
  std::set<uint64_t> used;
  std::set<unsigned> buckets;

  explicit BucketLines(uint64_t seed) : random(mix64(seed ^ 0xB0C4E7ull)) {}

  unsigned fresh_bucket() {
    unsigned bucket;
    do bucket = unsigned(random.below(kBuckets));
    while (!buckets.insert(bucket).second);
    return bucket;
  }

  uint64_t line(unsigned bucket, unsigned port) {
    uint64_t line;
    do line = line_in_bucket(bucket, port, random.next());
    while (!used.insert(line).second);
    return line;
  }
};

long long draw_ns(Random& random, uint64_t low, uint64_t high) {
  return static_cast<long long>(random.range(low, high)) * kNs;
}

void add_step(Scenario& s, long long at_ps, unsigned requester, unsigned type, uint64_t line) {
  ScriptStep step;
  step.at_ps = at_ps;
  step.requester = requester;
  step.type = type;
  step.line = line;
  s.script.push_back(step);
}

// Fill a bucket of port 0 with 8 line nodes whose acknowledgments are held, then write 8 to 10 further
// new lines of it 120 ns apart, with a READ or FLUSH 60 ns after some of the first 8. The node lines are
// then acknowledged one at a time, each followed within 1.5 us by the listed line that moves into its node.
// A read of another bucket and a write to an empty bucket end each round.
void overflow_release_rounds(Scenario& s, BucketLines& lines, unsigned rounds) {
  Random& random = lines.random;
  for (unsigned round = 0; round < rounds; ++round) {
    long long start = round * 30 * kUs;
    unsigned bucket = lines.fresh_bucket();
    std::vector<uint64_t> nodes, listed;
    for (unsigned k = 0; k < 8; ++k) nodes.push_back(lines.line(bucket, 0));
    unsigned further = 8 + unsigned(random.below(3));
    for (unsigned k = 0; k < further; ++k) listed.push_back(lines.line(bucket, 0));

    long long at = start;
    for (unsigned k = 0; k < 8; ++k, at += 120 * kNs) add_step(s, at, k % 4, MSG_WRITE, nodes[k]);
    for (unsigned k = 0; k < further; ++k, at += 120 * kNs) {
      add_step(s, at, k % 4, MSG_WRITE, listed[k]);
      if (k < 8 && random.chance(0.5))
        add_step(s, at + 60 * kNs, 4 + k % 4, random.chance(0.5) ? MSG_READ : MSG_FLUSH, listed[k]);
    }

    long long ack = start + 9 * kUs;
    for (unsigned k = 0; k < 8; ++k) {
      s.fabric.ack_times[nodes[k]] = ack;
      s.fabric.ack_times[listed[k]] = ack + draw_ns(random, 0, 1500);
      if (k < 7) ack += draw_ns(random, 300, 1500);
    }
    ack += 1500 * kNs;
    for (unsigned k = 8; k < further; ++k) {
      ack += draw_ns(random, 300, 1500);
      s.fabric.ack_times[listed[k]] = ack;
    }

    unsigned other = lines.fresh_bucket();
    add_step(s, start + 29 * kUs, 8, MSG_READ, lines.line(other, 0));
    add_step(s, start + 29 * kUs, 8, MSG_WRITE, lines.line(lines.fresh_bucket(), 0));
  }
}

// Counter cases: 8 held line nodes and 7 new lines of their bucket on port 0, a WRITE, READ or FLUSH and
// WRITE of one line of each port whose first write is held, so that the acknowledgment releases a read
// and a write, and new reads and flushes of both ports.
void counter_steps(Scenario& s, BucketLines& lines) {
  unsigned bucket = lines.fresh_bucket();
  long long at = 0;
  for (unsigned k = 0; k < 15; ++k, at += 120 * kNs) {
    uint64_t line = lines.line(bucket, 0);
    add_step(s, at, k % 4, MSG_WRITE, line);
    s.fabric.ack_times[line] = k < 8 ? (12 + k) * kUs : (30 + k) * kUs;
  }
  s.overflow_writes = 7;

  for (unsigned port = 0; port < 2; ++port) {
    uint64_t line = lines.line(lines.fresh_bucket(), port);
    long long first = (50 + 10 * port) * kUs;
    add_step(s, first, 4, MSG_WRITE, line);
    add_step(s, first + 100 * kNs, 5, port ? MSG_FLUSH : MSG_READ, line);
    add_step(s, first + 200 * kNs, 4, MSG_WRITE, line);
    s.fabric.ack_times[line] = first + 5 * kUs;
  }

  at = 75 * kUs;
  for (unsigned k = 0; k < 20; ++k, at += 200 * kNs)
    add_step(s, at, 6 + k % 2, k % 3 ? MSG_READ : MSG_FLUSH, lines.line(lines.fresh_bucket(), k % 2));
}

}  // namespace

bool make_scenario(const std::string& name, uint64_t seed, Scenario* scenario) {
  Scenario s;
  s.name = name;
  s.seed = seed;

  // RESEND_TIMEOUT after reset, and a short one that the testbench programs for the resend cases. The
  // retention scan adds up to 92 us, so a race ack is held longer than that before it goes anyway.
  s.checker.resend_timeout_ps = 1000000000;
  bool resends = name.rfind("resend", 0) == 0 || name == "lost_link";
  if (resends) {
    s.checker.resend_timeout_ps = 20000000;
    s.fabric.race_hold_ps = 150000000;
  }
  if (name == "smoke") {
    s.requests_per_link = 8;
    s.active_requesters = 2;
    s.own_lines = 4;
    s.cold_lines = 8;
    s.no_collide = true;
    s.fence_every = 4;
    s.gap_min_ps = 50000;
    s.gap_max_ps = 200000;
    s.fabric.ack_delay_max_ps = 500000;
  } else if (name == "short" || name == "no_collide" || name == "window" || name == "reset" || resends) {
    s.requests_per_link = 300;
    s.active_requesters = 8;
    s.hot_lines = 6;
    s.hot_fraction = 0.3;
    s.own_lines = 16;
    s.cold_lines = 64;
    s.fence_every = 8;
    s.gap_max_ps = 100000;
    s.wrap_sequences = true;
    s.fabric.ack_delay_max_ps = 3000000;
    s.fabric.duplicate_ack = 0.02;
    s.fabric.bad_generation_ack = 0.02;
    if (name == "no_collide") {
      s.no_collide = true;
      s.hot_lines = 0;
      s.hot_fraction = 0;
    }
    if (name == "window") s.window_drops = 4;
    if (name == "reset") s.core_reset_after = 150;
    // A chosen write whose line is written again before its timeout needs no resend, so each
    // scenario chooses several and asks for a few resends in all.
    s.min_resends = resends && name != "resend_race" ? 2 : 0;
    if (name == "resend") {
      s.requests_per_link = 100;
      s.fabric.lose_acks = {5, 15, 25, 35};
    } else if (name == "resend_late") {
      s.requests_per_link = 150;
      s.fabric.late_acks = {10, 30, 50};
      s.fabric.resend_acks = {20, 40};
    } else if (name == "resend_race") {
      s.requests_per_link = 150;
      s.fabric.race_acks = {5, 15, 25, 35, 45};
      s.min_resend_starts = 2;
    } else if (name == "resend_supersede") {
      // Each hot line is written about once a timeout, so a write whose acknowledgment is lost is often
      // resent, and the next write or read of its line often comes while the resend waits. When a
      // resend starts the node stops for a while, so the resend waits behind withheld write credit.
      s.requests_per_link = 300;
      s.hot_lines = 10;
      s.hot_fraction = 0.8;
      s.own_lines = 4;
      s.cold_lines = 16;
      s.gap_min_ps = 1000000;
      s.gap_max_ps = 2000000;
      for (long long number = 2; number < 120; number += 3) s.fabric.lose_acks.push_back(number);
      s.fabric.resend_pause_ps = 10000000;
    } else if (name == "lost_link") {
      // The testbench stops the forwarded clock of each link in turn, then retrains each; these
      // writes are resent after that.
      s.fabric.lose_acks = {40, 60, 80, 100};
      s.fabric.late_acks = {50, 70};
    }
  } else if (name == "stall") {
    s.requests_per_link = 300;
    s.active_requesters = 8;
    s.hot_lines = 3;
    s.hot_fraction = 0.85;
    s.own_lines = 4;
    s.cold_lines = 16;
    s.fence_every = 6;
    s.gap_max_ps = 200000;
    s.fabric.ack_delay_max_ps = 5000000;
    s.fabric.duplicate_ack = 0.05;
  } else if (name == "long") {
    s.requests_per_link = 6000;
    s.active_requesters = 16;
    s.hot_lines = 8;
    s.hot_fraction = 0.1;
    s.own_lines = 64;
    s.cold_lines = 1024;
    s.fence_every = 16;
    s.wrap_sequences = true;
    s.fabric.service_min_ps = 5000;
    s.fabric.service_max_ps = 20000;
    s.fabric.ack_delay_max_ps = 2000000;
    s.fabric.duplicate_ack = 0.01;
    s.fabric.bad_generation_ack = 0.01;
    s.checker.merge_window_ps = 500000000;
  } else if (name == "overflow") {
    s.requests_per_link = 120;
    s.active_requesters = 4;
    s.read_weight = 2;
    s.write_weight = 6;
    s.own_lines = 0;
    s.cold_lines = 8;
    s.bucket_lines = 12;
    s.fence_every = 6;
    s.fabric.ack_delay_min_ps = 5000000;
    s.fabric.ack_delay_max_ps = 15000000;
  } else if (name == "latency" || name == "read_rate" || name == "response_converge" || name == "nothing_ahead" ||
             name == "read_behind_write" || name == "bucket_neighbour" || name == "write_credit_held" ||
             name == "payload_slots_held" || name == "reads_both_ports" || name == "reads_both_ports_even" ||
             name == "reads_own_port" || name == "polling_burst" || name == "flush_rate") {
    // Hosts send without gaps unless a case says otherwise, so credits alone pace them. Writes go
    // to hot lines that no read picks (hot fraction 0), and reads and flushes to cold lines that are
    // never written, so no read hits an outstanding write. The fabric grants each fabric link 24
    // frames of read credit and returns each when it performs the read, before its response.
    s.active_requesters = 8;
    s.hot_lines = 128;
    s.hot_fraction = 0;
    s.own_lines = 0;
    s.cold_lines = 256;
    s.no_collide = true;
    s.fence_every = 8;
    s.measure_latency = true;
    s.fabric.ack_delay_max_ps = 200000;
    s.fabric.read_queue = 24;
    s.requests_per_link = 2000;
    s.read_weight = 1;
    s.flush_weight = 0;
    s.write_weight = 0;
    if (name == "latency") {
      // Both links at full offered rate. Responses hold reads near 2.7 M a second a link, so two
      // writes in seven requests put about half a fabric link's time into writes.
      s.requests_per_link = 3000;
      s.read_weight = 4;
      s.flush_weight = 1;
      s.write_weight = 2;
    } else if (name == "read_rate") {
      s.cold_port = 0;
    } else if (name == "reads_both_ports") {
      s.requests_per_link = 2500;
    } else if (name == "reads_both_ports_even") {
      s.requests_per_link = 2500;
      s.even_ports = true;
    } else if (name == "reads_own_port") {
      // Each fabric link then carries the responses of one requester link only.
      s.requests_per_link = 2500;
      s.link_ports = true;
    } else if (name == "response_converge") {
      // The testbench paces link 1 to one request a microsecond, so link 0 alone runs at full rate.
      s.requests_per_link = 1500;
    } else if (name == "flush_rate") {
      s.requests_per_link = 3000;
      s.read_weight = 0;
      s.flush_weight = 1;
    } else if (name == "nothing_ahead") {
      s.active_links = 1;
      s.requests_per_link = 200;
      s.read_weight = 4;
      s.flush_weight = 1;
      s.gap_min_ps = 2000000;
      s.gap_max_ps = 3000000;
    } else if (name == "read_behind_write" || name == "bucket_neighbour") {
      // One link, reads and writes to port 0, so the fabric link carries what the requester link
      // carries. The short gaps keep the writes within the fabric link.
      s.active_links = 1;
      s.requests_per_link = 3000;
      s.write_weight = 1;
      s.cold_port = 0;
      s.hot_port = 0;
      s.gap_max_ps = 40000;
      if (name == "bucket_neighbour") {
        s.one_bucket = true;
        s.hot_lines = 2;
        s.cold_lines = 32;
      }
    } else if (name == "write_credit_held") {
      // The testbench withholds the write credit of fabric link 0 for 5 us in every 40 us.
      s.requests_per_link = 1500;
      s.read_weight = 2;
      s.flush_weight = 1;
      s.write_weight = 1;
      s.cold_port = 0;
      s.hot_port = 0;
      s.gap_min_ps = 150000;
      s.gap_max_ps = 250000;
    } else if (name == "payload_slots_held") {
      // Link 1 writes port 0 and link 0 writes port 1, and both read port 0. The testbench
      // withholds the write credit of fabric link 0 for 100 us, long enough for link 1's writes to
      // take every payload slot of port 0.
      s.requests_per_link = 1500;
      s.read_weight = 2;
      s.write_weight = 1;
      s.hot_lines = 0;
      s.own_lines = 16;
      s.own_port[0] = 1;
      s.own_port[1] = 0;
      s.cold_port = 0;
      s.gap_min_ps = 100000;
      s.gap_max_ps = 200000;
    } else {
      // Polling: most reads go to one hot line of port 0, whose writes are acknowledged after 3 to
      // 5 us. They stall and leave in bursts of about ten when the acknowledgment releases them,
      // while the other reads go to cold lines of port 0.
      s.requests_per_link = 1500;
      s.read_weight = 16;
      s.flush_weight = 2;
      s.write_weight = 1;
      s.hot_lines = 1;
      s.hot_fraction = 0.7;
      s.hot_port = 0;
      s.cold_port = 0;
      s.no_collide = false;
      s.fabric.ack_delay_min_ps = 3000000;
      s.fabric.ack_delay_max_ps = 5000000;
    }
  } else if (name == "overflow_release" || name == "core_counters") {
    // Link 0 sends its script alone, and link 1 only sets its frontiers.
    s.active_links = 1;
    s.active_requesters = 9;
    s.requests_per_link = 0;
    s.own_lines = 0;
    s.cold_lines = 0;
    s.fence_every = 0;
    BucketLines lines(seed);
    if (name == "overflow_release") overflow_release_rounds(s, lines, 8);
    else counter_steps(s, lines);
  } else if (name == "bucket_churn") {
    // Both hosts write, read and flush lines of one bucket of port 1. Both write its hot lines again and
    // again, so their nodes are freed and taken anew while other lines of the bucket are acknowledged,
    // and each host also writes and reads its own lines of the bucket.
    s.active_requesters = 8;
    s.requests_per_link = 3000;
    s.read_weight = 3;
    s.flush_weight = 3;
    s.write_weight = 4;
    s.one_bucket = true;
    s.one_bucket_port = 1;
    s.hot_lines = 7;
    s.hot_fraction = 0.7;
    s.own_lines = 6;
    s.cold_lines = 8;
    s.fence_every = 8;
    s.gap_max_ps = 200 * kNs;
    s.fabric.ack_delay_min_ps = 200 * kNs;
    s.fabric.ack_delay_max_ps = 2 * kUs;
    s.fabric.response_delay_min_ps = 20 * kNs;
    s.fabric.response_delay_max_ps = 200 * kNs;
  } else if (name == "response_excess") {
    // Both hosts read both ports without gaps, and the fabric answers 1.5 to 3 us later, so every pool 7
    // credit is in use. Host 0 asks for four core resets, each 80 reads after the frontier settings that
    // follow an EPOCH.
    s.active_requesters = 8;
    s.requests_per_link = 1200;
    s.read_weight = 1;
    s.flush_weight = 0;
    s.write_weight = 0;
    s.own_lines = 0;
    s.cold_lines = 256;
    s.no_collide = true;
    s.core_reset_after = 2 * kRequestersPerLink + 80;
    s.core_resets = 4;
    // The testbench judges the pool 7 excess, so the hosts use what they get and the run goes on.
    s.response_margin = 4 * kHostPoolSize[POOL_RESPONSES];
    s.fabric.read_queue = 24;
    s.fabric.response_delay_min_ps = 1500 * kNs;
    s.fabric.response_delay_max_ps = 3000 * kNs;
  } else {
    return false;
  }
  *scenario = s;
  return true;
}

uint64_t line_in_bucket(unsigned bucket, unsigned port, uint64_t upper) {
  uint64_t line = (upper << 12) & kLineMask;
  uint64_t rest = ((line >> 12) & 0x7FF) ^ ((line >> 23) & 0x7FF) ^ ((line >> 34) & 0x3F);
  line |= ((uint64_t(bucket) ^ rest) & 0x7FF) << 1;
  if (port_of(line) != port) line ^= 1;
  return line;
}

LineSets make_lines(const Scenario& scenario) {
  Random random(mix64(scenario.seed ^ 0x11AE5ull));
  std::set<uint64_t> used;
  auto fresh = [&]() {
    uint64_t line;
    do line = random.next() & kLineMask;
    while (!used.insert(line).second);
    return line;
  };
  auto on_port = [&](int port) {
    uint64_t line = fresh();
    while (port >= 0 && port_of(line) != unsigned(port)) line = fresh();
    return line;
  };
  LineSets lines;

  // place hot, cold and own lines in one bucket
  if (scenario.one_bucket) {
    unsigned shared = unsigned(random.below(kBuckets));
    auto in_bucket = [&]() {
      uint64_t line;
      do line = line_in_bucket(shared, scenario.one_bucket_port, random.next());
      while (!used.insert(line).second);
      return line;
    };
    for (unsigned i = 0; i < scenario.hot_lines; ++i) lines.hot.push_back(in_bucket());
    for (unsigned i = 0; i < scenario.cold_lines; ++i) lines.cold.push_back(in_bucket());
    for (unsigned link = 0; link < 2; ++link)
      for (unsigned i = 0; i < scenario.own_lines; ++i) lines.own[link].push_back(in_bucket());
    return lines;
  }

  for (unsigned i = 0; i < scenario.hot_lines; ++i) lines.hot.push_back(on_port(scenario.hot_port));
  for (unsigned link = 0; link < 2; ++link)
    for (unsigned i = 0; i < scenario.own_lines; ++i) lines.own[link].push_back(on_port(scenario.own_port[link]));
  for (unsigned i = 0; i < scenario.cold_lines; ++i)
    lines.cold.push_back(on_port(scenario.even_ports || scenario.link_ports ? int(i & 1) : scenario.cold_port));
  unsigned bucket = unsigned(random.below(kBuckets));
  while (lines.bucket.size() < scenario.bucket_lines) {
    uint64_t line = line_in_bucket(bucket, 0, random.next());
    if (used.insert(line).second) lines.bucket.push_back(line);
  }
  return lines;
}

}  // namespace bridge
