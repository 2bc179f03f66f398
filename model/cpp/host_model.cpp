// Host model of one requester link
#include "host_model.h"

#include <algorithm>
#include <cstdio>

namespace bridge {

namespace {

bool ahead(unsigned a, unsigned b) { return ((a - b) & 0xFFFFu) < 32768u; }  // a >= b, sequence space

}  // namespace

HostModel::HostModel(unsigned link, const Scenario& scenario, const LineSets& lines, Checker& checker, ErrorLog& log)
    : link_(link), scenario_(scenario), lines_(lines), checker_(checker), log_(log),
      random_(mix64(scenario.seed * 2 + link)) {
  unsigned active = scenario.active_requesters;
  if (active < 1) active = 1;
  if (active > unsigned(kRequestersPerLink)) active = kRequestersPerLink;
  requesters_.resize(kRequestersPerLink);
  for (unsigned k = 0; k < unsigned(kRequestersPerLink); ++k) {
    Requester& requester = requesters_[k];
    requester.id = kRequestersPerLink * link + k;
    requester.random = Random(mix64((scenario.seed << 8) ^ (uint64_t(link) << 6) ^ k));
    requester.ops_left = k < active ? scenario.requests_per_link / active + (k < scenario.requests_per_link % active) : 0;
    unsigned start = unsigned(requester.random.next() & 0xFFFFu);
    if (scenario.wrap_sequences && (k & 1u)) start = 0xFFFFu - unsigned(requester.random.below(24));
    requester.next_seq = requester.frontier = start;
    requester.read_tag = unsigned(requester.random.next() & 0xFFFFu);
  }
  window_drops_left_ = scenario.window_drops;
}

void HostModel::fail(long long now, const std::string& text) {
  char prefix[32];
  std::snprintf(prefix, sizeof prefix, "host %u: ", link_);
  log_.error(now, prefix + text);
}

uint64_t HostModel::pick(const std::vector<uint64_t>& lines, Random& random) const {
  return lines[size_t(random.below(lines.size()))];
}

bool HostModel::line_clean(uint64_t line) const {
  auto found = unfenced_.find(line);
  return found == unfenced_.end() || found->second.empty();
}

HostModel::Op HostModel::next_op(Requester& requester) {
  Random& random = requester.random;
  Op op;
  unsigned total = scenario_.read_weight + scenario_.flush_weight + scenario_.write_weight;
  unsigned draw = unsigned(random.below(total));
  op.type = draw < scenario_.read_weight ? MSG_READ
          : draw < scenario_.read_weight + scenario_.flush_weight ? MSG_FLUSH : MSG_WRITE;
  const std::vector<uint64_t>& own = lines_.own[link_];
  if (op.type == MSG_WRITE) {
    if (!lines_.bucket.empty() && (own.empty() || random.chance(0.85))) op.line = pick(lines_.bucket, random);
    else if (!lines_.hot.empty() && (own.empty() || random.chance(scenario_.hot_fraction))) op.line = pick(lines_.hot, random);
    else op.line = pick(own, random);
  } else {
    if (!lines_.bucket.empty() && random.chance(0.5)) op.line = pick(lines_.bucket, random);
    else if (!lines_.hot.empty() && random.chance(scenario_.hot_fraction)) op.line = pick(lines_.hot, random);
    else if (!own.empty() && random.chance(0.5)) op.line = pick(own, random);
    else op.line = pick_cold(requester);
  }
  return op;
}

// Cold lines alternate between the ports when a case fixes the port of each read.
uint64_t HostModel::pick_cold(Requester& requester) const {
  if (!scenario_.link_ports && !scenario_.even_ports) return pick(lines_.cold, requester.random);
  size_t pair = 2 * size_t(requester.random.below(lines_.cold.size() / 2));
  return lines_.cold[pair + (scenario_.link_ports ? link_ : requester.read_tag & 1)];
}

bool HostModel::try_requester(Requester& requester, Message* message) {
  Header& header = message->header;
  header = Header();
  header.requester = requester.id;

  // send a wanted fence ahead of the requester's next request
  if (requester.fence_wanted) {
    if (available(POOL_FENCE_QUEUE) == 0 || available(POOL_FENCES) == 0) return false;
    header.type = MSG_FENCE;
    header.seq = requester.next_seq;
    requester.fences.push_back(requester.next_seq);
    requester.fence_wanted = false;
    requester.writes_since_fence = 0;
    consume(POOL_FENCE_QUEUE);
    consume(POOL_FENCES);
    ++sent_fences_;
    return true;
  }
  if (!requester.has_head) {
    if (requester.ops_left == 0) return false;
    requester.head = next_op(requester);
    requester.has_head = true;
    --requester.ops_left;
  }
  Op& op = requester.head;
  unsigned port = port_of(op.line);

  if (op.type != MSG_WRITE) {
    // a read must not meet an unfenced write in the no_collide scenario
    if (scenario_.no_collide && !line_clean(op.line)) {
      op.line = pick_cold(requester);
      port = port_of(op.line);
    }
    if (available(port) == 0 || available(POOL_PORT0_READS + port) == 0 || available(POOL_RESPONSES) == 0)
      return false;
    header.type = op.type;
    header.seq = requester.read_tag;
    header.line = op.line;
    reads_[{requester.id, requester.read_tag}] = Outstanding{op.type, op.line};
    requester.read_tag = (requester.read_tag + 1) & 0xFFFFu;
    consume(port);
    consume(POOL_PORT0_READS + port);
    consume(POOL_RESPONSES);
    ++sent_reads_;
  } else {
    if (!requester.confirmed) return false;
    if (available(port) == 0 || available(POOL_PORT0_WRITES + port) == 0) return false;

    // stay inside the window learned from FENCE_DONE
    if (((requester.next_seq - requester.frontier) & 0xFFFFu) >= unsigned(kWindow)) {
      if (requester.fences.empty()) requester.fence_wanted = true;
      return false;
    }
    header.type = MSG_WRITE;
    header.seq = requester.next_seq;
    header.line = op.line;
    for (auto& byte : message->data) byte = uint8_t(requester.random.next());
    unfenced_[op.line].push_back({requester.id, requester.next_seq});
    requester.next_seq = (requester.next_seq + 1) & 0xFFFFu;
    consume(port);
    consume(POOL_PORT0_WRITES + port);
    ++sent_writes_;
    if (scenario_.fence_every && ++requester.writes_since_fence >= scenario_.fence_every) requester.fence_wanted = true;
  }
  requester.has_head = false;
  return true;
}

bool HostModel::try_drain(Message* message) {
  Header& header = message->header;

  // writes outside the window, which the bridge must drop
  if (window_drops_left_ > 0) {
    Requester& requester = requesters_[0];
    uint64_t line = lines_.own[link_].empty() ? lines_.hot.at(0) : lines_.own[link_][0];
    unsigned port = port_of(line);
    if (available(port) == 0 || available(POOL_PORT0_WRITES + port) == 0) return false;
    header = Header();
    header.type = MSG_WRITE;
    header.requester = requester.id;
    header.seq = (requester.frontier + 20000 + window_drops_left_) & 0xFFFFu;
    header.line = line;
    for (auto& byte : message->data) byte = uint8_t(random_.next());
    consume(port);
    consume(POOL_PORT0_WRITES + port);
    --window_drops_left_;
    return true;
  }

  // a final fence from every active requester covers all of its writes
  for (Requester& requester : requesters_) {
    if (requester.final_fence_sent || requester.id % kRequestersPerLink >= scenario_.active_requesters) continue;
    if (available(POOL_FENCE_QUEUE) == 0 || available(POOL_FENCES) == 0) return false;
    header = Header();
    header.type = MSG_FENCE;
    header.requester = requester.id;
    header.seq = requester.next_seq;
    requester.fences.push_back(requester.next_seq);
    requester.final_fence_sent = true;
    consume(POOL_FENCE_QUEUE);
    consume(POOL_FENCES);
    ++sent_fences_;
    return true;
  }
  phase_ = Phase::Settle;
  settle();
  return false;
}

// Send the script's next request once its time has come. A wanted fence of its requester goes first.
bool HostModel::try_script(Message* message, long long now) {
  if (script_start_ < 0) script_start_ = now;
  if (script_next_ == scenario_.script.size()) {
    phase_ = Phase::Drain;
    return false;
  }
  const ScriptStep& step = scenario_.script[script_next_];
  if (now < script_start_ + step.at_ps) return false;
  Requester& requester = requesters_[step.requester % kRequestersPerLink];
  requester.head = Op{step.type, step.line};
  requester.has_head = true;
  if (!try_requester(requester, message)) return false;
  if (!requester.has_head) ++script_next_;
  return true;
}

bool HostModel::pull(Message* message, long long now) {
  last_now_ = now;
  if (now < next_time_) return false;
  bool sent = false;
  *message = Message();
  switch (phase_) {
    case Phase::Start: {
      // FRONTIER_SET, then a FENCE with the same sequence whose completion shows the frontier is set
      if (available(POOL_FENCE_QUEUE) == 0) return false;
      Requester& requester = requesters_[frontier_sets_];
      message->header.requester = requester.id;
      message->header.seq = requester.next_seq;
      if (!requester.fence_follows) {
        message->header.type = MSG_FRONTIER_SET;
        requester.frontier = requester.next_seq;
        requester.confirmed = false;
        requester.fence_follows = true;
      } else {
        if (available(POOL_FENCES) == 0) return false;
        message->header.type = MSG_FENCE;
        requester.fences.push_back(requester.next_seq);
        requester.fence_follows = false;
        consume(POOL_FENCES);
        if (++frontier_sets_ == unsigned(kRequestersPerLink)) phase_ = Phase::Run;
      }
      consume(POOL_FENCE_QUEUE);
      sent = true;
      break;
    }
    case Phase::Run: {
      if (!scenario_.script.empty()) {
        sent = try_script(message, now);
        if (!sent) return false;
        break;
      }
      unsigned active = scenario_.active_requesters;
      bool remaining = false;
      for (unsigned i = 0; i < active && !sent; ++i) {
        Requester& requester = requesters_[(round_robin_ + i) % active];
        if (requester.ops_left || requester.has_head || requester.fence_wanted) remaining = true;
        if (try_requester(requester, message)) {
          round_robin_ = (round_robin_ + i + 1) % active;
          sent = true;
        }
      }
      if (!remaining) phase_ = Phase::Drain;
      if (!sent) return false;
      break;
    }
    case Phase::Drain:
      sent = try_drain(message);
      if (!sent) return false;
      break;
    default:
      return false;
  }
  message->header.reserved = epoch_;
  ++sent_;
  if (scenario_.gap_max_ps > 0)
    next_time_ = now + static_cast<long long>(random_.range(uint64_t(scenario_.gap_min_ps), uint64_t(scenario_.gap_max_ps)));
  return true;
}

void HostModel::receive(const Message& message, long long now) {
  last_now_ = now;
  const Header& header = message.header;

  // hold each frame in the receive buffer for a short while
  release_buffer(now);
  ++received_;
  if (grants_used_ && received_ - released_ > kReceiveBuffer)
    fail(now, "bridge sent beyond the host's receive credit: " + message.describe());
  buffer_.push_back(now + static_cast<long long>(random_.below(300000)));

  switch (header.type) {
    case MSG_READ_RESP:
    case MSG_FLUSH_DONE: {
      std::pair<unsigned, unsigned> key{header.requester, header.seq};
      auto found = reads_.find(key);
      Checker::ReadExpectation expectation;
      bool forwarded = checker_.take_read(header, &expectation);
      if (found == reads_.end()) {
        if (!orphan_reads_.erase(key)) fail(now, "response with no outstanding request: " + message.describe());
        break;
      }
      unsigned expected_type = found->second.type == MSG_READ ? MSG_READ_RESP : MSG_FLUSH_DONE;
      if (header.type != expected_type || header.line != found->second.line)
        fail(now, "response does not match its request: " + message.describe());
      if (!forwarded) fail(now, "response to a request the bridge never sent to the fabric: " + message.describe());
      else if (header.type == MSG_READ_RESP && message.data != expectation.data)
        fail(now, "READ_RESP data is not that of the line's last write before the read: got " + hex_data(message.data) +
                      " expected " + hex_data(expectation.data));
      reads_.erase(found);
      ++responses_;
      break;
    }
    case MSG_FENCE_DONE: {
      if (header.link() != link_) break;
      Requester& requester = requesters_[header.requester % kRequestersPerLink];
      auto fence = std::find(requester.fences.begin(), requester.fences.end(), header.seq);
      if (fence == requester.fences.end()) {
        if (!orphan_fences_.erase({header.requester, header.seq}))
          fail(now, "FENCE_DONE with no outstanding fence: " + message.describe());
        break;
      }
      requester.fences.erase(fence);
      requester.confirmed = true;
      if (!checker_.acknowledged_below(header.requester, header.seq))
        fail(now, "FENCE_DONE before every earlier write of its requester was acknowledged: " + message.describe());
      unsigned frontier = header.fence_frontier();
      if (ahead(frontier, requester.frontier)) requester.frontier = frontier;

      // writes below the frontier no longer count against reads of their lines
      for (auto& item : unfenced_) {
        auto& writes = item.second;
        for (size_t i = 0; i < writes.size();) {
          if (writes[i].first == header.requester && !ahead(writes[i].second, frontier)) {
            writes[i] = writes.back();
            writes.pop_back();
          } else {
            ++i;
          }
        }
      }
      ++fence_done_;
      break;
    }
    case MSG_EPOCH:
      // The bridge restarts its totals as the reset starts, long before EPOCH, so the last total of
      // a pool is normally the restarted one. It is kept, because a testbench may pass on changed
      // totals only. A total above what the pool can hold after a reset predates the reset.
      epoch_ = header.epoch_value();
      if (phase_ == Phase::WaitEpoch) {
        sent_at_epoch_ = sent_;
        for (unsigned pool = 0; pool < HOST_POOLS; ++pool) {
          consumed_[pool] = 0;
          if (total_[pool] > kHostPoolSize[pool] + tolerance_[pool]) total_[pool] = 0;
          restarted_[pool] = true;
        }
        frontier_sets_ = 0;
        phase_ = Phase::Start;
      }
      break;
    default:
      break;
  }
  settle();
}

void HostModel::credit(unsigned pool, unsigned total, long long now) {
  last_now_ = now;
  if (pool >= HOST_POOLS) {
    fail(now, "credit for undefined pool " + std::to_string(pool));
    return;
  }
  // totals before the EPOCH are only recorded
  total &= kCreditModulus - 1;
  if (phase_ == Phase::WaitEpoch) {
    total_[pool] = total;
    return;
  }
  // both totals are compared through what they leave available, which stays within the pool size
  unsigned available = credit_available(total, consumed_[pool]);
  unsigned before = credit_available(total_[pool], consumed_[pool]);
  char text[160];
  if (restarted_[pool]) {
    // The first total after EPOCH may still be one sent before the reset, which is skipped, or the
    // restarted total, which can be below the one kept at EPOCH.
    if (available > unsigned(kHostPoolSize[pool]) + tolerance_[pool]) return;
    restarted_[pool] = false;
  } else if (available > unsigned(kHostPoolSize[pool]) + tolerance_[pool]) {
    std::snprintf(text, sizeof text, "pool %u total %u grants %u with %u consumed, pool holds %d", pool, total, available,
                  consumed_[pool], kHostPoolSize[pool]);
    fail(now, text);
  } else if (available < before) {
    std::snprintf(text, sizeof text, "pool %u credit total went back from %u to %u", pool, total_[pool], total);
    fail(now, text);
  }
  // Answer at once: a total that frees credit ends the host's wait for its next message
  if (available > before) next_time_ = std::min(next_time_, now);
  total_[pool] = total;
  settle();
}

void HostModel::charge(unsigned pool, long long now) {
  last_now_ = now;
  if (pool >= HOST_POOLS) {
    fail(now, "charge for undefined pool " + std::to_string(pool));
    return;
  }
  consume(pool);
}

void HostModel::release_buffer(long long now) {
  while (!buffer_.empty() && buffer_.front() <= now) {
    buffer_.pop_front();
    ++released_;
  }
}

unsigned HostModel::grant(long long now) {
  grants_used_ = true;
  release_buffer(now);
  return credit_wrap(kReceiveBuffer + released_);
}

void HostModel::settle() {
  if (phase_ != Phase::Settle || !reads_.empty()) return;
  for (const Requester& requester : requesters_)
    if (!requester.fences.empty()) return;
  // after a core reset, frames popped after it may return credit the host spent before it
  for (unsigned pool = 0; pool < HOST_POOLS; ++pool)
    if (available(pool) < unsigned(kHostPoolSize[pool]) || available(pool) > kHostPoolSize[pool] + tolerance_[pool])
      return;
  phase_ = Phase::Done;
}

void HostModel::core_reset(long long now) {
  last_now_ = now;
  for (auto& item : reads_) orphan_reads_.insert(item.first);
  reads_.clear();
  for (Requester& requester : requesters_) {
    for (unsigned seq : requester.fences) orphan_fences_.insert({requester.id, seq});
    requester.fences.clear();
    requester.fence_wanted = false;
    requester.final_fence_sent = false;
    requester.confirmed = false;
    requester.fence_follows = false;
  }
  unfenced_.clear();

  // Reads forwarded before the reset still return read and response credit after it. A bridge
  // that dropped no request of the old epoch would also return the credit of frames sent before
  // EPOCH, and the emulated bridge of the unit tests does, so every pool keeps this margin.
  for (unsigned pool = 0; pool < HOST_POOLS; ++pool) tolerance_[pool] = unsigned(kHostPoolSize[pool]);
  tolerance_[POOL_RESPONSES] += scenario_.response_margin;
  phase_ = Phase::WaitEpoch;
}

// The link end's consumed counts restart at 0 and its totals are cleared, as at its ANSWER. The
// testbench then charges the frames that the link end sends again.
void HostModel::link_restart(long long now) {
  last_now_ = now;
  for (unsigned pool = 0; pool < HOST_POOLS; ++pool) {
    consumed_[pool] = 0;
    total_[pool] = 0;
    restarted_[pool] = phase_ != Phase::WaitEpoch;
  }
}

unsigned HostModel::replies_expected() const {
  size_t replies = reads_.size();
  for (const Requester& requester : requesters_) replies += requester.fences.size();
  return unsigned(replies);
}

bool HostModel::reset_wanted() {
  if (resets_requested_ >= scenario_.core_resets || scenario_.core_reset_after == 0 || link_ != 0 ||
      phase_ == Phase::WaitEpoch || sent_ - sent_at_epoch_ < scenario_.core_reset_after)
    return false;
  // The testbench asks again every exchange until the reset reaches the model, so count afresh.
  ++resets_requested_;
  sent_at_epoch_ = sent_;
  return true;
}

std::string HostModel::statistics() const {
  char text[240];
  std::snprintf(text, sizeof text, "host %u: %llu sent (%llu reads/flushes, %llu writes, %llu fences), %llu responses, "
                "%llu fence completions\n", link_, (unsigned long long)sent_, (unsigned long long)sent_reads_,
                (unsigned long long)sent_writes_, (unsigned long long)sent_fences_, (unsigned long long)responses_,
                (unsigned long long)fence_done_);
  return text;
}

std::string HostModel::waiting() const {
  static const char* names[] = {"start", "run", "drain", "settle", "done", "wait for EPOCH"};
  std::string result = "host " + std::to_string(link_) + ": phase " + names[int(phase_)];
  result += ", " + std::to_string(reads_.size()) + " reads outstanding, credits";
  for (unsigned pool = 0; pool < HOST_POOLS; ++pool)
    result += " " + std::to_string(available(pool)) + "/" + std::to_string(kHostPoolSize[pool]);
  return result + "\n";
}

}  // namespace bridge
