// Testbench link to the transaction model
#include "bridge_dpi.h"

#include <algorithm>
#include <cstdio>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "checker.h"
#include "fabric_node.h"
#include "host_model.h"
#include "scenario.h"

using namespace bridge;

namespace {

struct Session {
  Scenario scenario;
  LineSets lines;
  ErrorLog log;
  Checker checker;
  std::vector<std::unique_ptr<FabricNode>> fabric;
  std::vector<std::unique_ptr<HostModel>> hosts;
  long long now = 0;
  bool finished = false;
  std::map<std::pair<unsigned, unsigned>, long long> responses_sent;  // by requester and seq, fabric pull time
  long long longest_wait[2] = {0, 0};
  unsigned fabric_types[2][16] = {};  // messages the bridge sent each fabric link, by type

  explicit Session(const Scenario& chosen) : scenario(chosen), lines(make_lines(chosen)), checker(log, chosen.checker) {
    for (unsigned port = 0; port < 2; ++port)
      fabric.emplace_back(new FabricNode(port, scenario.fabric, mix64(scenario.seed * 16 + 5 + port), log));
    for (unsigned link = 0; link < 2; ++link) {
      // a link beyond the active ones only sets its frontiers and fences
      Scenario link_scenario = scenario;
      if (link >= scenario.active_links) link_scenario.requests_per_link = 0;
      if (link != 0) link_scenario.script.clear();
      hosts.emplace_back(new HostModel(link, link_scenario, lines, checker, log));
    }
  }
};

std::unique_ptr<Session> session;
std::string last_error_text;
std::string first_error_text;

bool valid_link(int link) { return session && (link == 0 || link == 1); }

bool is_response(const Message& message) {
  return message.header.type == MSG_READ_RESP || message.header.type == MSG_FLUSH_DONE;
}

void store(const Message& message, uint32_t* header, uint32_t* data) {
  uint32_t header_words[kHeaderWords], data_words[kDataWords];
  message.pack(header_words, data_words);
  for (int w = 0; w < kHeaderWords; ++w) header[w] = header_words[w];
  if (data)
    for (int w = 0; w < kDataWords; ++w) data[w] = message.is_long() ? data_words[w] : 0;
}

}  // namespace

extern "C" {

int bm_configure(const char* scenario_name, int seed) {
  Scenario scenario;
  if (!scenario_name || !make_scenario(scenario_name, uint64_t(unsigned(seed)), &scenario)) {
    session.reset();
    last_error_text = std::string("unknown scenario ") + (scenario_name ? scenario_name : "(null)");
    return -1;
  }
  session.reset(new Session(scenario));
  return 0;
}

void bm_tick(long long time_ps) {
  if (!session) return;
  if (time_ps < session->now) session->log.error(time_ps, "testbench: model time went backwards");
  else session->now = time_ps;
}

int bm_host_pull(int link, uint32_t* header, uint32_t* data) {
  if (!valid_link(link)) return 0;
  Message message;
  if (!session->hosts[link]->pull(&message, session->now)) return 0;
  session->checker.host_sent(unsigned(link), message, session->now);
  store(message, header, data);
  return 1;
}

int bm_host_push(int link, const uint32_t* header, const uint32_t* data) {
  if (!valid_link(link)) return 1;
  int errors = session->log.count();
  Message message = Message::unpack(header, data);
  auto sent = session->responses_sent.find({message.header.requester, message.header.seq});
  if (is_response(message) && sent != session->responses_sent.end()) {
    session->longest_wait[link] = std::max(session->longest_wait[link], session->now - sent->second);
    session->responses_sent.erase(sent);
  }
  session->checker.host_received(unsigned(link), message, session->now);
  session->hosts[link]->receive(message, session->now);
  return session->log.count() != errors;
}

void bm_host_credit(int link, int pool, int total) {
  if (!valid_link(link)) return;
  session->hosts[link]->credit(unsigned(pool), unsigned(total), session->now);
}

void bm_host_charge(int link, int pool) {
  if (!valid_link(link)) return;
  session->hosts[link]->charge(unsigned(pool), session->now);
}

void bm_host_restart(int link) {
  if (!valid_link(link)) return;
  session->hosts[link]->link_restart(session->now);
}

int bm_host_replies(int link) { return valid_link(link) ? int(session->hosts[link]->replies_expected()) : 0; }

int bm_fabric_push(int port, const uint32_t* header, const uint32_t* data) {
  if (!valid_link(port)) return 1;
  int errors = session->log.count();
  Message message = Message::unpack(header, data);
  ++session->fabric_types[port][message.header.type & 15u];
  session->checker.fabric_received(unsigned(port), message, session->now);
  if (port_of(message.header.line) == unsigned(port)) session->fabric[port]->receive(message, session->now);
  return session->log.count() != errors;
}

int bm_fabric_pull(int port, uint32_t* header, uint32_t* data) {
  if (!valid_link(port)) return 0;
  Message message;
  if (!session->fabric[port]->pull(&message, session->now)) return 0;
  if (is_response(message)) session->responses_sent[{message.header.requester, message.header.seq}] = session->now;
  session->checker.fabric_sent(unsigned(port), message, session->now);
  store(message, header, data);
  return 1;
}

void bm_resend_started(int port, int entry) {
  if (!valid_link(port)) return;
  session->fabric[port]->resend_started(unsigned(entry) & 0xFFFu, session->now);
}

int bm_resends(int port) { return valid_link(port) ? int(session->checker.resends(unsigned(port))) : 0; }

void bm_fabric_credit(int port, int pool, int total) {
  if (!valid_link(port)) return;
  session->fabric[port]->credit(unsigned(pool), unsigned(total), session->now);
}

void bm_core_reset(void) {
  if (!session) return;
  session->checker.core_reset(session->now);
  // a response cut by the reset never reaches its host
  session->responses_sent.clear();
  for (auto& host : session->hosts) host->core_reset(session->now);
}

int bm_done(void) {
  if (!session) return 0;
  for (auto& host : session->hosts)
    if (!host->finished()) return 0;
  for (auto& node : session->fabric)
    if (!node->idle()) return 0;
  return session->checker.quiescent(nullptr) ? 1 : 0;
}

int bm_errors(void) {
  // a run that was never configured cannot pass
  if (!session) return 1;
  return session->log.count();
}

void bm_summary(void) {
  if (!session) {
    std::printf("bridge model: not configured (%s)\n", last_error_text.c_str());
    return;
  }
  Session& s = *session;
  std::printf("bridge model: scenario %s seed %llu at %.3f us\n", s.scenario.name.c_str(),
              (unsigned long long)s.scenario.seed, double(s.now) / 1e6);
  for (auto& host : s.hosts) std::printf("  %s", host->statistics().c_str());
  for (auto& node : s.fabric) std::printf("  %s", node->statistics().c_str());
  std::string statistics = s.checker.statistics();
  size_t start = 0;
  while (start < statistics.size()) {
    size_t end = statistics.find('\n', start);
    std::printf("  %s\n", statistics.substr(start, end - start).c_str());
    start = end + 1;
  }
  if (!bm_done()) {
    for (auto& host : s.hosts) std::printf("  waiting: %s", host->waiting().c_str());
    std::vector<std::string> pending;
    s.checker.quiescent(&pending);
    for (const std::string& line : pending) std::printf("  pending: %s\n", line.c_str());
  }
  std::printf("  %d mismatches\n", s.log.count());
  for (const std::string& line : s.log.first()) std::printf("  mismatch: %s\n", line.c_str());
  std::fflush(stdout);
}

const char* bm_last_error(void) {
  if (!session) return last_error_text.c_str();
  last_error_text = session->log.last();
  return last_error_text.c_str();
}

const char* bm_first_error(void) {
  if (!session) return last_error_text.c_str();
  first_error_text = session->log.first().empty() ? std::string() : session->log.first().front();
  return first_error_text.c_str();
}

void bm_fabric_tap(int port, const uint32_t* header, const uint32_t* data, int msg_class) {
  if (!valid_link(port)) return;
  session->checker.fabric_tapped(unsigned(port), Message::unpack(header, data), msg_class, session->now);
}

int bm_host_grant(int link) {
  if (!valid_link(link)) return 0;
  return int(session->hosts[link]->grant(session->now));
}

int bm_fabric_grant(int port, int pool) {
  if (!valid_link(port) || pool < 0 || pool > 1) return 0;
  return int(session->fabric[port]->grant(unsigned(pool)));
}

int bm_measurements(void) {
  if (!session) return 0;
  const Scenario& s = session->scenario;
  int rate = s.rate_port >= 0 ? (1 << 1) | (s.rate_port << 4) : 0;
  return (s.measure_latency ? 1 : 0) | rate | (s.measure_responses ? 1 << 2 : 0);
}

long long bm_resend_timeout_ps(void) { return session ? session->scenario.checker.resend_timeout_ps : 0; }

long long bm_response_wait(int link) {
  if (!valid_link(link)) return -1;
  long long longest = session->longest_wait[link];
  for (const auto& item : session->responses_sent)
    if (item.first.first / kRequestersPerLink == unsigned(link)) longest = std::max(longest, session->now - item.second);
  return longest;
}

void bm_response_wait_restart(void) {
  if (session) session->longest_wait[0] = session->longest_wait[1] = 0;
}

int bm_fabric_count(int port, int type) {
  return valid_link(port) && type >= 0 && type < 16 ? int(session->fabric_types[port][type]) : -1;
}

int bm_overflow_writes(void) { return session ? int(session->scenario.overflow_writes) : -1; }

int bm_reset_request(void) { return session && session->hosts[0]->reset_wanted() ? 1 : 0; }

void bm_set_merge_window(long long time_ps) {
  if (session) session->checker.set_merge_window(time_ps);
}

int bm_counter_bounds(const char* name, int index, long long* low, long long* high) {
  if (!session || !name || index < 0) return 1;
  CounterBounds bounds = session->checker.counter(name, unsigned(index), session->now, bm_done() != 0);
  if (!bounds.known) return 1;
  if (low) *low = (long long)bounds.low;
  if (high) *high = (long long)bounds.high;
  return 0;
}

int bm_check_end(void) {
  if (!session) return 1;
  if (!session->finished) {
    session->finished = true;
    for (auto& host : session->hosts)
      if (!host->finished()) {
        std::string waiting = host->waiting();
        session->log.error(session->now, "at the end: " + waiting.substr(0, waiting.size() - 1));
      }
    for (unsigned port = 0; port < 2; ++port) {
      if (!session->fabric[port]->idle())
        session->log.error(session->now, "at the end: fabric node " + std::to_string(port) + " still busy");
      std::string why;
      if (!session->fabric[port]->resends_seen(&why)) session->log.error(session->now, "at the end: " + why);
    }
    const Scenario& s = session->scenario;
    unsigned copies = session->checker.resends(0) + session->checker.resends(1);
    unsigned starts = unsigned(session->fabric[0]->resend_starts() + session->fabric[1]->resend_starts());
    if (copies < s.min_resends)
      session->log.error(session->now, "at the end: " + std::to_string(copies) + " resend copies on the fabric "
                         "links, the scenario needs at least " + std::to_string(s.min_resends));
    if (starts < s.min_resend_starts)
      session->log.error(session->now, "at the end: " + std::to_string(starts) + " race acknowledgments released "
                         "by a resend read-back, the scenario needs at least " + std::to_string(s.min_resend_starts));
    session->checker.finish(session->now);
  }
  return session->log.count();
}

int bm_finish(void) {
  int errors = bm_check_end();
  bm_summary();
  return errors;
}

}  // extern "C"
