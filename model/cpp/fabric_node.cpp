// Fabric memory node model
#include "fabric_node.h"

#include <algorithm>
#include <cstdio>

namespace bridge {

FabricNode::FabricNode(unsigned port, const FabricOptions& options, uint64_t seed, ErrorLog& log)
    : port_(port), options_(options), random_(seed), log_(log) {}

void FabricNode::receive(const Message& message, long long now) {
  unsigned type = message.header.type;
  if (type != MSG_READ && type != MSG_FLUSH && type != MSG_WRITE) return;
  unsigned queue = type == MSG_WRITE ? 1 : 0;
  unsigned capacity = queue ? options_.write_queue : options_.read_queue;
  perform(now);
  ++received_[queue];
  if (grants_used_ && received_[queue] - performed_[queue] > capacity) {
    char text[120];
    std::snprintf(text, sizeof text, "fabric %u: bridge sent a %s beyond the node's credit of %u frames", port_,
                  type_name(type), capacity);
    log_.error(now, text);
  }
  long long service = static_cast<long long>(
      random_.range(uint64_t(options_.service_min_ps), uint64_t(options_.service_max_ps)));
  requests_.push_back(Pending{message, now, service});
}

FabricNode::Behaviour FabricNode::behaviour(long long number) const {
  auto listed = [number](const std::vector<long long>& numbers) {
    return std::find(numbers.begin(), numbers.end(), number) != numbers.end();
  };
  if (listed(options_.lose_acks)) return LOSE;
  if (listed(options_.late_acks)) return LATE;
  if (listed(options_.resend_acks)) return RESEND_ONLY;
  if (listed(options_.race_acks)) return RACE;
  return NORMAL;
}

long long FabricNode::ack_delay() {
  return static_cast<long long>(random_.range(uint64_t(options_.ack_delay_min_ps), uint64_t(options_.ack_delay_max_ps)));
}

void FabricNode::resend_started(unsigned entry, long long now) {
  // Stop performing for a while, so that the resend and the writes behind it wait in the bridge.
  if (options_.resend_pause_ps > 0) {
    perform(now);
    busy_until_ = std::max(busy_until_, now + options_.resend_pause_ps);
    ++pauses_;
  }
  for (auto& item : chosen_)
    if (Tag::unpack(item.first).index == entry) item.second.started = true;
  for (HeldAck& held : acks_) {
    if (held.held == RACE && held.message.header.tag.index == entry) {
      held.held = NORMAL;
      held.release = now;
      ++raced_in_time_;
    }
  }
}

void FabricNode::perform(long long now) {
  while (!requests_.empty()) {
    Pending& head = requests_.front();
    long long start = head.arrival > busy_until_ ? head.arrival : busy_until_;
    long long finish = start + head.service;
    if (finish > now) return;
    busy_until_ = finish;
    const Message& request = head.message;
    uint64_t line = request.header.line;
    auto stored = memory_.find(line);
    if (stored == memory_.end()) stored = memory_.emplace(line, initial_line_data(line)).first;

    // perform requests to a line in link order
    Message reply;
    reply.header.requester = request.header.requester;
    reply.header.seq = request.header.seq;
    reply.header.line = line;
    if (request.header.type == MSG_WRITE) {
      stored->second = request.data;
      reply.header.type = MSG_WRITE_ACK;
      reply.header.tag = request.header.tag;
      uint32_t tag = request.header.tag.packed();

      // A copy of the line's last write is a resend. It releases a late ack of the first copy. A newer
      // write supersedes the last one instead, which then needs no resend, so a held ack of it goes.
      auto last = last_write_.find(line);
      bool first_of_line = last == last_write_.end();
      bool copy = last != last_write_.end() && last->second.same_bits(request);
      if (!copy && last != last_write_.end()) {
        uint32_t older = last->second.header.tag.packed();
        auto chosen = chosen_.find(older);
        if (chosen != chosen_.end() && !chosen->second.copied &&
            !(chosen->second.behaviour == RACE && chosen->second.started))
          chosen->second.superseded = true;
        for (HeldAck& held : acks_) {
          if (held.held != NORMAL && held.message.header.tag.packed() == older) {
            held.held = NORMAL;
            held.release = finish + ack_delay();
          }
        }
      }
      last_write_[line] = request;
      Behaviour kind = NORMAL;
      if (copy) {
        ++copies_;
        auto chosen = chosen_.find(tag);
        if (chosen != chosen_.end()) {
          chosen->second.copied = true;
          if (chosen->second.behaviour == RESEND_ONLY) kind = RESEND_ONLY;
        }
        for (HeldAck& held : acks_) {
          if (held.held == LATE && held.message.header.tag.packed() == tag) {
            held.held = NORMAL;
            held.release = finish + ack_delay();
          }
        }
      } else {
        long long number = write_number_++;
        kind = behaviour(number);
        if (kind != NORMAL) chosen_[tag] = Chosen{kind, number, false, false, false};
      }

      long long release = finish + ack_delay();
      if (first_write_ < 0) first_write_ = finish;
      auto timed = options_.ack_times.find(line);
      if (!copy && first_of_line && timed != options_.ack_times.end())
        release = std::max(finish, first_write_ + timed->second);
      if (!copy && (kind == LOSE || kind == RESEND_ONLY)) {
        ++lost_;
      } else if (copy && kind == RESEND_ONLY) {
        acks_.push_back(HeldAck{reply, finish, NORMAL});
      } else if (!copy && kind == LATE) {
        ++late_;
        acks_.push_back(HeldAck{reply, LLONG_MAX, LATE});
      } else if (!copy && kind == RACE) {
        ++raced_;
        acks_.push_back(HeldAck{reply, finish + options_.race_hold_ps, RACE});
      } else {
        if (random_.chance(options_.bad_generation_ack)) {
          Message wrong = reply;
          wrong.header.tag.generation ^= 0x80u;
          acks_.push_back(HeldAck{wrong, release, NORMAL});
          ++extra_acks_;
        }
        acks_.push_back(HeldAck{reply, release, NORMAL});
        if (random_.chance(options_.duplicate_ack)) {
          long long later = static_cast<long long>(random_.range(0, uint64_t(options_.ack_delay_max_ps)));
          acks_.push_back(HeldAck{reply, release + later, NORMAL});
          ++extra_acks_;
        }
      }
      ++performed_[1];
    } else {
      reply.header.type = request.header.type == MSG_READ ? MSG_READ_RESP : MSG_FLUSH_DONE;
      if (request.header.type == MSG_READ) reply.data = stored->second;
      long long release = finish;
      if (options_.response_delay_max_ps > 0) {
        release += static_cast<long long>(
            random_.range(uint64_t(options_.response_delay_min_ps), uint64_t(options_.response_delay_max_ps)));
        if (!responses_.empty()) release = std::max(release, responses_.back().release);
      }
      responses_.push_back(HeldResponse{reply, release});
      ++performed_[0];
    }
    requests_.pop_front();
  }
}

bool FabricNode::pull(Message* message, long long now) {
  perform(now);
  bool response_ready = !responses_.empty() && responses_.front().release <= now &&
                        credit_available(total_[POOL_FABRIC_RESPONSES], consumed_[POOL_FABRIC_RESPONSES]) > 0;
  size_t ack = acks_.size();
  if (credit_available(total_[POOL_ACKS], consumed_[POOL_ACKS]) > 0) {
    for (size_t i = 0; i < acks_.size(); ++i)
      if (acks_[i].release <= now && (ack == acks_.size() || acks_[i].release < acks_[ack].release)) ack = i;
  }
  bool ack_ready = ack < acks_.size();
  if (!response_ready && !ack_ready) return false;

  // alternate between the two queues when both have something
  bool take_ack = ack_ready && (!response_ready || prefer_ack_);
  prefer_ack_ = !prefer_ack_;
  if (take_ack) {
    *message = acks_[ack].message;
    acks_.erase(acks_.begin() + long(ack));
    consumed_[POOL_ACKS] = credit_wrap(consumed_[POOL_ACKS] + 1);
    ++sent_acks_;
  } else {
    *message = responses_.front().message;
    responses_.pop_front();
    consumed_[POOL_FABRIC_RESPONSES] = credit_wrap(consumed_[POOL_FABRIC_RESPONSES] + 1);
    ++sent_responses_;
  }
  return true;
}

void FabricNode::credit(unsigned pool, unsigned total, long long now) {
  if (pool >= FABRIC_POOLS) {
    char text[80];
    std::snprintf(text, sizeof text, "fabric %u: credit for undefined pool %u", port_, pool);
    log_.error(now, text);
    return;
  }
  total &= kCreditModulus - 1;
  unsigned available = credit_available(total, consumed_[pool]);
  unsigned before = credit_available(total_[pool], consumed_[pool]);
  if (available > unsigned(kFabricPoolSize[pool]) || available < before) {
    char text[160];
    std::snprintf(text, sizeof text, "fabric %u: pool %u total %u (was %u) grants %u frames, pool holds %d", port_, pool,
                  total, total_[pool], available, kFabricPoolSize[pool]);
    log_.error(now, text);
  }
  total_[pool] = total;
}

unsigned FabricNode::grant(unsigned pool) {
  grants_used_ = true;
  if (pool == 0) return credit_wrap(options_.read_queue + performed_[0]);
  if (pool == 1) return credit_wrap(options_.write_queue + performed_[1]);
  return 0;
}

bool FabricNode::resends_seen(std::string* why) const {
  static const char* const names[] = {"", "lost", "late", "resend-only", "race"};
  for (const auto& item : chosen_) {
    const Chosen& chosen = item.second;
    bool seen = chosen.behaviour == RACE ? chosen.started : chosen.copied;
    if (seen || chosen.superseded) continue;
    char text[200];
    std::snprintf(text, sizeof text, "fabric node %u: WRITE number %lld (%s acknowledgment) was never %s", port_,
                  chosen.number, names[chosen.behaviour], chosen.behaviour == RACE ? "read back for a resend" : "resent");
    *why = text;
    return false;
  }
  return true;
}

bool FabricNode::idle() const { return requests_.empty() && responses_.empty() && acks_.empty(); }

std::string FabricNode::statistics() const {
  char text[320];
  std::snprintf(text, sizeof text, "fabric node %u: %llu reads/flushes, %llu writes (%zu resend copies), %llu acks "
                "(%llu extra, %zu lost, %zu held for a resend copy, %zu held for a resend start, %zu of them released "
                "by it), %llu responses, %zu pauses\n", port_, (unsigned long long)performed_[0],
                (unsigned long long)performed_[1], copies_, (unsigned long long)sent_acks_,
                (unsigned long long)extra_acks_, lost_, late_, raced_, raced_in_time_,
                (unsigned long long)sent_responses_, pauses_);
  return text;
}

}  // namespace bridge
