// Timed bridge emulator for testing the testbench link
#include "emulator.h"

#include <cstdio>
#include <deque>
#include <map>

#include "../bridge_dpi.h"
#include "../scenario.h"

namespace bridge {

namespace {

struct Timed {
  long long time = 0;
  Message message;
  int transmit_class = 0;
};

struct CreditWord {
  long long time = 0;
  unsigned pool = 0;
  unsigned total = 0;
};

long long frame_ps(const Message& message) { return message.is_long() ? 333333 : 66667; }

// a link with a fixed delay that drifts slowly, so that arrivals keep their order
class Wire {
 public:
  Wire(Random& random, long long low, long long high) : random_(random), low_(low), high_(high) {
    latency_ = low + (high - low) / 2;
  }
  long long arrival(long long now, long long duration) {
    long long drift = static_cast<long long>(random_.below(2001)) - 1000;
    latency_ = std::min(high_, std::max(low_, latency_ + drift));
    long long time = std::max(now + duration + latency_, last_);
    last_ = time;
    return time;
  }

 private:
  Random& random_;
  long long low_, high_, latency_, last_ = 0;
};

void pack(const Message& message, uint32_t* header, uint32_t* data) { message.pack(header, data); }

Message unpack(const uint32_t* header, const uint32_t* data) { return Message::unpack(header, data); }

}  // namespace

EmulatorResult run_emulator(const std::string& scenario, int seed, const EmulatorOptions& options) {
  EmulatorResult result;
  if (bm_configure(scenario.c_str(), seed) != 0) {
    result.errors = 1;
    result.first_error = "unknown scenario";
    return result;
  }
  ModelOptions model_options = options.model;
  model_options.seed = mix64(uint64_t(seed) * 31 + 7);
  model_options.immediate_reclaim = false;
  BridgeModel model(model_options);
  Random random(mix64(uint64_t(seed) ^ 0xE3u));
  long long timeout = bm_resend_timeout_ps();
  Scenario chosen;
  make_scenario(scenario, uint64_t(unsigned(seed)), &chosen);

  std::vector<Wire> to_bridge, to_far_end;
  for (int i = 0; i < 4; ++i) {
    to_bridge.emplace_back(random, options.latency_min_ps, options.latency_max_ps);
    to_far_end.emplace_back(random, options.latency_min_ps, options.latency_max_ps);
  }

  // host and fabric transmitters (testbench side)
  long long host_free[2] = {0, 0}, fabric_free[2] = {0, 0};
  std::deque<Timed> host_flight[2], fabric_flight[2];
  // bridge receive queues: requester link [link][port 0, port 1, fences], fabric link [port][acks, responses]
  std::deque<Timed> request_queue[2][3], fabric_queue[2][2];
  // bridge transmit: fabric link three queues, host link one queue
  std::deque<Timed> transmit[2][3], host_transmit[2];
  long long bridge_fabric_free[2] = {0, 0}, bridge_host_free[2] = {0, 0};
  std::deque<Timed> to_fabric[2], to_host[2];
  // credits: what the bridge has seen from the far ends, and what it has spent
  unsigned fabric_seen[2][2] = {}, fabric_spent[2][2] = {};
  unsigned host_seen[2] = {}, host_spent[2] = {};
  unsigned fabric_popped[2][2] = {};
  std::deque<CreditWord> credit_to_host[2], credit_to_fabric[2], grant_from_host[2], grant_from_fabric[2][2];
  std::map<uint32_t, long long> last_copy[2];
  int fabric_sent_count = 0, write_count = 0, host_sent_count = 0, response_count = 0, fence_count = 0;
  uint32_t header[kHeaderWords], data[kDataWords];

  // Rate grants of pools 3 and 4: one credit every interval while fewer than two granted credits
  // are received, from 0 after every core reset
  unsigned rate_granted[2][2] = {};
  long long rate_last_grant[2][2] = {};
  std::deque<long long> rate_sends[2][2], rate_recent[2][2];

  long long now = 0;
  long long next_credit = 0, next_resend_scan = 0;
  long long resend_ready[2] = {0, 0};
  for (; now < options.time_limit_ps; now += options.step_ps) {
    bm_tick(now);

    // core reset requested by the scenario
    if (bm_reset_request()) {
      model.core_reset();
      last_copy[0].clear();
      last_copy[1].clear();

      // the core side of each requester link discards the frames it has not popped
      for (auto& queues : request_queue)
        for (auto& queue : queues) queue.clear();
      bm_core_reset();
      for (unsigned link = 0; link < 2; ++link)
        for (unsigned port = 0; port < 2; ++port) {
          rate_granted[link][port] = 0;
          rate_sends[link][port].clear();
          rate_recent[link][port].clear();
        }
    }

    // grant pools 3 and 4, a host's READ and FLUSH counting once received with the current mark
    for (unsigned link = 0; link < 2; ++link)
      for (unsigned port = 0; port < 2; ++port) {
        unsigned pool = POOL_PORT0_READS + port;
        unsigned received = credit_wrap(model.host_credit_total(link, pool) - unsigned(kHostPoolSize[pool]));
        if (now - rate_last_grant[link][port] >= 333333 &&
            credit_wrap(rate_granted[link][port] - received) < options.wire.rate_outstanding) {
          rate_granted[link][port] = credit_wrap(rate_granted[link][port] + 1);
          rate_last_grant[link][port] = now;
        }
      }

    // far ends send
    for (unsigned link = 0; link < 2; ++link) {
      if (host_free[link] <= now && bm_host_pull(int(link), header, data)) {
        Message message = unpack(header, data);
        host_free[link] = now + frame_ps(message);

        // In any time t a host sends a port at most 2 + t / 333 ns reads and flushes
        if (message.header.type == MSG_READ || message.header.type == MSG_FLUSH) {
          unsigned port = port_of(message.header.line);
          std::deque<long long>& sends = rate_sends[link][port];
          sends.push_back(now);
          if (sends.size() > 16) sends.pop_front();
          for (size_t i = 0; i + 1 < sends.size(); ++i) {
            double count = double(sends.size() - i), window = double(now - sends[i]);
            if (count > 2.0 + window / 333333.0) {
              if (result.rate_misses++ == 0) {
                char text[160];
                std::snprintf(text, sizeof text, "link %u port %u: %.0f reads in %.1f ns at %.3f us", link, port,
                              count, window / 1000.0, double(now) / 1e6);
                result.rate_report = text;
              }
              break;
            }
          }
          std::deque<long long>& recent = rate_recent[link][port];
          recent.push_back(now);
          while (now - recent.front() >= 10000000) recent.pop_front();
          result.rate_reads_peak = std::max(result.rate_reads_peak, int(recent.size()));
        }
        host_flight[link].push_back(Timed{to_bridge[link].arrival(now, frame_ps(message)), message, 0});
      }
    }
    for (unsigned port = 0; port < 2; ++port) {
      if (fabric_free[port] <= now && bm_fabric_pull(int(port), header, data)) {
        Message message = unpack(header, data);
        fabric_free[port] = now + frame_ps(message);
        fabric_flight[port].push_back(Timed{to_bridge[2 + port].arrival(now, frame_ps(message)), message, 0});
      }
    }

    // frames committed into the bridge's receive queues
    for (unsigned link = 0; link < 2; ++link) {
      while (!host_flight[link].empty() && host_flight[link].front().time <= now) {
        Timed item = host_flight[link].front();
        host_flight[link].pop_front();
        unsigned type = item.message.header.type;
        unsigned queue = (type == MSG_READ || type == MSG_FLUSH || type == MSG_WRITE) ? port_of(item.message.header.line) : 2;
        request_queue[link][queue].push_back(item);
      }
    }
    for (unsigned port = 0; port < 2; ++port) {
      while (!fabric_flight[port].empty() && fabric_flight[port].front().time <= now) {
        Timed item = fabric_flight[port].front();
        fabric_flight[port].pop_front();
        fabric_queue[port][item.message.header.type == MSG_WRITE_ACK ? 0 : 1].push_back(item);
      }
    }

    // core pops the queues in a random interleaving
    int order[10];
    for (int i = 0; i < 10; ++i) order[i] = i;
    for (int i = 9; i > 0; --i) std::swap(order[i], order[random.below(uint64_t(i) + 1)]);
    for (int pick : order) {
      if (pick < 6) {
        unsigned link = unsigned(pick) / 3, queue = unsigned(pick) % 3;
        auto& source = request_queue[link][queue];
        if (source.empty() || random.chance(0.3)) continue;
        const Message& message = source.front().message;
        if (!model.accepts(link, message)) continue;
        if (message.header.type == MSG_FENCE && fence_count++ == options.wire.early_fence) {
          Message early;
          early.header.type = MSG_FENCE_DONE;
          early.header.requester = message.header.requester;
          early.header.seq = message.header.seq;
          early.header.line = message.header.seq;
          model.host_stream[link].push_back(HostOutput{early, SOURCE_FRONTIER});
        }
        model.host_message(link, message);
        source.pop_front();
      } else {
        unsigned port = unsigned(pick - 6) / 2, queue = unsigned(pick - 6) % 2;
        auto& source = fabric_queue[port][queue];
        if (source.empty() || random.chance(0.3)) continue;
        model.fabric_message(port, source.front().message);
        source.pop_front();
        ++fabric_popped[port][queue];
      }
    }

    // late reclaim of detached entries
    for (unsigned port = 0; port < 2; ++port)
      if (random.chance(0.5)) model.reclaim(port, 1);

    // transmit crossing into the three queues of each fabric link
    for (unsigned port = 0; port < 2; ++port) {
      auto& stream = model.fabric_stream(port);
      while (!stream.empty()) {
        Forward forward = stream.front();
        stream.pop_front();

        // the resend timer restarts whenever a copy enters the crossing
        if (forward.message.header.type == MSG_WRITE) last_copy[port][forward.message.header.tag.packed()] = now;
        if (options.tap) {
          pack(forward.message, header, data);
          bm_fabric_tap(int(port), header, data, forward.transmit_class);
        }
        transmit[port][forward.transmit_class].push_back(Timed{now + 50000, forward.message, forward.transmit_class});
      }
    }

    // Resend scan: an entry whose last copy entered the crossing a timeout ago. The slice refuses one that
    // is freed or superseded, and the payload read-back then takes a while, so that acknowledgments and
    // newer writes of the line can meet the waiting resend.
    if (timeout > 0 && now >= next_resend_scan) {
      next_resend_scan = now + 1000000;
      for (unsigned port = 0; port < 2; ++port) {
        for (auto copy = last_copy[port].begin(); copy != last_copy[port].end();) {
          if (now - copy->second < timeout) {
            ++copy;
            continue;
          }
          Timeout result = model.slice(port).timeout(Tag::unpack(copy->first));
          if (result == Timeout::Queued) {
            bm_resend_started(int(port), int(copy->first & 0xFFFu));
            resend_ready[port] = now + chosen.fabric.resend_pause_ps + 200000 +
                                 static_cast<long long>(random.below(4800000));
          }
          if (result == Timeout::Refused) copy = last_copy[port].erase(copy);
          else ++copy;
        }
      }
    }
    for (unsigned port = 0; port < 2; ++port)
      if (model.slice(port).pending_resends() && now >= resend_ready[port]) model.slice(port).cross_resend();

    // fabric link transmitters: strict priority, credit by frame type
    for (unsigned port = 0; port < 2; ++port) {
      if (bridge_fabric_free[port] > now) continue;
      int chosen = -1;
      for (int c = 0; c < 3; ++c) {
        int queue = options.wire.ignore_priority ? 2 - c : c;
        if (!transmit[port][queue].empty() && transmit[port][queue].front().time <= now) {
          chosen = queue;
          break;
        }
      }
      if (chosen < 0) continue;
      Message message = transmit[port][chosen].front().message;
      unsigned pool = message.header.type == MSG_WRITE ? 1 : 0;
      if (credit_available(fabric_seen[port][pool], fabric_spent[port][pool]) == 0) continue;
      transmit[port][chosen].pop_front();
      fabric_spent[port][pool] = credit_wrap(fabric_spent[port][pool] + 1);
      bridge_fabric_free[port] = now + frame_ps(message);

      int number = fabric_sent_count++;
      if (message.header.type == MSG_WRITE && write_count++ == options.wire.corrupt_write) message.data[17] ^= 0x08;
      if (number == options.wire.corrupt_header) message.header.line ^= uint64_t(1) << 20;
      if (number == options.wire.drop_fabric) continue;
      long long arrival = to_far_end[2 + port].arrival(now, frame_ps(message));
      to_fabric[port].push_back(Timed{arrival, message, chosen});
      if (number == options.wire.duplicate_fabric) to_fabric[port].push_back(Timed{arrival + 70000, message, chosen});
    }

    // requester link transmitters
    for (unsigned link = 0; link < 2; ++link) {
      for (HostOutput& output : model.host_stream[link])
        host_transmit[link].push_back(Timed{now + 50000, output.message, output.source});
      model.host_stream[link].clear();
      if (bridge_host_free[link] > now || host_transmit[link].empty() || host_transmit[link].front().time > now) continue;
      if (credit_available(host_seen[link], host_spent[link]) == 0) continue;
      Message message = host_transmit[link].front().message;
      host_transmit[link].pop_front();
      host_spent[link] = credit_wrap(host_spent[link] + 1);
      bridge_host_free[link] = now + frame_ps(message);
      if (message.header.type == MSG_READ_RESP || message.header.type == MSG_FLUSH_DONE) model.response_departed(link);

      int number = host_sent_count++;
      if (message.header.type == MSG_READ_RESP && response_count++ == options.wire.corrupt_response)
        message.data[3] ^= 0x40;
      if (number == options.wire.drop_host) continue;
      long long arrival = to_far_end[link].arrival(now, frame_ps(message));
      to_host[link].push_back(Timed{arrival, message, 0});
      if (number == options.wire.duplicate_host) to_host[link].push_back(Timed{arrival + 70000, message, 0});
    }

    // deliveries to the far ends
    for (unsigned port = 0; port < 2; ++port) {
      while (!to_fabric[port].empty() && to_fabric[port].front().time <= now) {
        pack(to_fabric[port].front().message, header, data);
        to_fabric[port].pop_front();
        bm_fabric_push(int(port), header, data);
      }
    }
    for (unsigned link = 0; link < 2; ++link) {
      while (!to_host[link].empty() && to_host[link].front().time <= now) {
        pack(to_host[link].front().message, header, data);
        to_host[link].pop_front();
        bm_host_push(int(link), header, data);
      }
    }

    // credit words in both directions
    if (now >= next_credit) {
      next_credit = now + 300000;
      for (unsigned link = 0; link < 2; ++link) {
        for (unsigned pool = 0; pool < HOST_POOLS; ++pool) {
          unsigned total = model.host_credit_total(link, pool);
          if (pool == POOL_PORT0_READS || pool == POOL_PORT1_READS) total = rate_granted[link][pool - POOL_PORT0_READS];
          if (options.wire.overgrant && pool == POOL_PORT0_QUEUE) total = credit_wrap(total + 1);
          credit_to_host[link].push_back(CreditWord{now + 200000, pool, total});
        }
        grant_from_host[link].push_back(CreditWord{now + 200000, 0, unsigned(bm_host_grant(int(link)))});
      }
      for (unsigned port = 0; port < 2; ++port) {
        for (unsigned pool = 0; pool < FABRIC_POOLS; ++pool) {
          unsigned total = credit_wrap(kFabricPoolSize[pool] + fabric_popped[port][pool]);
          credit_to_fabric[port].push_back(CreditWord{now + 200000, pool, total});
          grant_from_fabric[port][pool].push_back(
              CreditWord{now + 200000, pool, unsigned(bm_fabric_grant(int(port), int(pool)))});
        }
      }
    }
    for (unsigned link = 0; link < 2; ++link) {
      while (!credit_to_host[link].empty() && credit_to_host[link].front().time <= now) {
        bm_host_credit(int(link), int(credit_to_host[link].front().pool), int(credit_to_host[link].front().total));
        credit_to_host[link].pop_front();
      }
      while (!grant_from_host[link].empty() && grant_from_host[link].front().time <= now) {
        host_seen[link] = grant_from_host[link].front().total;
        grant_from_host[link].pop_front();
      }
    }
    for (unsigned port = 0; port < 2; ++port) {
      while (!credit_to_fabric[port].empty() && credit_to_fabric[port].front().time <= now) {
        bm_fabric_credit(int(port), int(credit_to_fabric[port].front().pool), int(credit_to_fabric[port].front().total));
        credit_to_fabric[port].pop_front();
      }
      for (unsigned pool = 0; pool < 2; ++pool) {
        while (!grant_from_fabric[port][pool].empty() && grant_from_fabric[port][pool].front().time <= now) {
          fabric_seen[port][pool] = grant_from_fabric[port][pool].front().total;
          grant_from_fabric[port][pool].pop_front();
        }
      }
    }

    if ((now % 1000000) == 0 && bm_done()) break;
  }

  // compare the model's counters with the bounds the checker derived from the outputs alone
  for (unsigned index = 0; index < 2; ++index) {
    const SliceCounters& counters = model.slice(index).counters;
    result.counters[index] = counters;
    struct Named {
      const char* name;
      uint64_t value;
    } named[] = {{"lookups", counters.lookups},       {"inserts", counters.inserts},
                 {"deletes", counters.deletes},       {"stale_acks", counters.stale_acks},
                 {"stalls", counters.stalls},         {"released", counters.released},
                 {"overflow_waits", counters.overflow_waits}, {"window_errors", model.window_errors(index)},
                 {"messages_dropped", model.dropped(index)}};
    for (const Named& item : named) {
      long long low = 0, high = 0;
      if (bm_counter_bounds(item.name, int(index), &low, &high) != 0) {
        ++result.counter_misses;
        result.counter_report += std::string(item.name) + " unknown; ";
        continue;
      }
      if (std::string(item.name) == "stalls") result.stall_high[index] = high;
      if (std::string(item.name) == "overflow_waits") result.overflow_high[index] = high;
      if ((long long)item.value < low || (long long)item.value > high) {
        ++result.counter_misses;
        char text[160];
        std::snprintf(text, sizeof text, "%s[%u] = %llu outside %lld..%lld; ", item.name, index,
                      (unsigned long long)item.value, low, high);
        result.counter_report += text;
      }
    }
  }

  result.done = bm_done() != 0;
  result.end_ps = now;
  result.errors = options.verbose ? bm_finish() : bm_check_end();
  result.first_error = bm_first_error();
  return result;
}

}  // namespace bridge
