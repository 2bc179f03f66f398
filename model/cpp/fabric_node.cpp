// Fabric memory node model
#include "fabric_node.h"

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
      long long number = ack_number_++;
      if (number == options_.lose_ack) {
        ++lost_;
      } else {
        long long release = finish + static_cast<long long>(random_.range(uint64_t(options_.ack_delay_min_ps),
                                                                          uint64_t(options_.ack_delay_max_ps)));
        if (random_.chance(options_.bad_generation_ack)) {
          Message wrong = reply;
          wrong.header.tag.generation ^= 0x80u;
          acks_.push_back(HeldAck{wrong, release});
          ++extra_acks_;
        }
        acks_.push_back(HeldAck{reply, release});
        if (random_.chance(options_.duplicate_ack)) {
          long long later = static_cast<long long>(random_.range(0, uint64_t(options_.ack_delay_max_ps)));
          acks_.push_back(HeldAck{reply, release + later});
          ++extra_acks_;
        }
      }
      ++performed_[1];
    } else {
      reply.header.type = request.header.type == MSG_READ ? MSG_READ_RESP : MSG_FLUSH_DONE;
      if (request.header.type == MSG_READ) reply.data = stored->second;
      responses_.push_back(reply);
      ++performed_[0];
    }
    requests_.pop_front();
  }
}

bool FabricNode::pull(Message* message, long long now) {
  perform(now);
  bool response_ready = !responses_.empty() && credit_available(total_[POOL_FABRIC_RESPONSES],
                                                                consumed_[POOL_FABRIC_RESPONSES]) > 0;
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
    *message = responses_.front();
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

bool FabricNode::idle() const { return requests_.empty() && responses_.empty() && acks_.empty(); }

std::string FabricNode::statistics() const {
  char text[200];
  std::snprintf(text, sizeof text, "fabric node %u: %llu reads/flushes, %llu writes, %llu acks (%llu extra, %zu lost), "
                "%llu responses\n", port_, (unsigned long long)performed_[0], (unsigned long long)performed_[1],
                (unsigned long long)sent_acks_, (unsigned long long)extra_acks_, lost_,
                (unsigned long long)sent_responses_);
  return text;
}

}  // namespace bridge
