// Host model of one requester link
#pragma once
#include <cstdint>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#include "checker.h"
#include "scenario.h"

namespace bridge {

class HostModel {
 public:
  HostModel(unsigned link, const Scenario& scenario, const LineSets& lines, Checker& checker, ErrorLog& log);

  bool pull(Message* message, long long now);
  void receive(const Message& message, long long now);
  void credit(unsigned pool, unsigned total, long long now);
  void charge(unsigned pool, long long now);  // credit taken by a request the testbench sends on its own
  unsigned grant(long long now);  // running total of frames the host grants the bridge
  void core_reset(long long now);
  void link_restart(long long now);
  unsigned replies_expected() const;
  bool finished() const { return phase_ == Phase::Done; }
  bool reset_wanted();
  std::string statistics() const;
  std::string waiting() const;

  static constexpr unsigned kReceiveBuffer = 16;

 private:
  enum class Phase { Start, Run, Drain, Settle, Done, WaitEpoch };
  struct Op {
    unsigned type = 0;
    uint64_t line = 0;
  };
  struct Requester {
    unsigned id = 0;
    Random random{1};
    unsigned ops_left = 0;
    unsigned next_seq = 0;
    unsigned frontier = 0;
    unsigned read_tag = 0;
    unsigned writes_since_fence = 0;
    bool fence_wanted = false;
    bool has_head = false;
    Op head;
    bool final_fence_sent = false;
    bool confirmed = false;        // the FENCE after FRONTIER_SET has completed
    bool fence_follows = false;    // FRONTIER_SET sent, its FENCE not yet
    std::deque<unsigned> fences;
  };
  struct Outstanding {
    unsigned type = 0;
    uint64_t line = 0;
  };

  unsigned available(unsigned pool) const { return credit_available(total_[pool], consumed_[pool]); }
  void consume(unsigned pool) { consumed_[pool] = credit_wrap(consumed_[pool] + 1); }
  bool try_requester(Requester& requester, Message* message);
  bool try_drain(Message* message);
  bool try_script(Message* message, long long now);
  Op next_op(Requester& requester);
  uint64_t pick(const std::vector<uint64_t>& lines, Random& random) const;
  uint64_t pick_cold(Requester& requester) const;
  bool line_clean(uint64_t line) const;
  void settle();
  void release_buffer(long long now);
  void fail(long long now, const std::string& text);

  unsigned link_;
  Scenario scenario_;
  LineSets lines_;
  Checker& checker_;
  ErrorLog& log_;
  Random random_;
  Phase phase_ = Phase::WaitEpoch;
  std::vector<Requester> requesters_;
  unsigned frontier_sets_ = 0;
  unsigned round_robin_ = 0;
  unsigned window_drops_left_ = 0;
  long long next_time_ = 0;
  unsigned total_[HOST_POOLS] = {};
  unsigned consumed_[HOST_POOLS] = {};
  unsigned tolerance_[HOST_POOLS] = {};
  bool restarted_[HOST_POOLS] = {};  // no total taken since EPOCH
  std::map<std::pair<unsigned, unsigned>, Outstanding> reads_;
  std::set<std::pair<unsigned, unsigned>> orphan_reads_;
  std::set<std::pair<unsigned, unsigned>> orphan_fences_;
  std::unordered_map<uint64_t, std::vector<std::pair<unsigned, unsigned>>> unfenced_;
  std::deque<long long> buffer_;
  uint64_t received_ = 0, released_ = 0, sent_ = 0;
  uint64_t sent_reads_ = 0, sent_writes_ = 0, sent_fences_ = 0, responses_ = 0, fence_done_ = 0;
  unsigned epoch_ = 0;  // of the last EPOCH, marked in H[5:4] of every request
  unsigned resets_requested_ = 0;
  uint64_t sent_at_epoch_ = 0;
  size_t script_next_ = 0;
  long long script_start_ = -1;
  bool grants_used_ = false;
  long long last_now_ = 0;
};

}  // namespace bridge
