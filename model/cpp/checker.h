// Bridge output checker
#pragma once
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <tuple>
#include <unordered_map>
#include <vector>

#include "format.h"

namespace bridge {

class ErrorLog {
 public:
  void error(long long time, const std::string& text);
  int count() const { return count_; }
  const std::string& last() const { return last_; }
  const std::vector<std::string>& first() const { return first_; }
  void clear();

 private:
  int count_ = 0;
  std::string last_;
  std::vector<std::string> first_;
};

struct CheckerOptions {
  // Inputs from different links that reach the bridge further apart than this keep their order.
  long long merge_window_ps = 200000000;
  long long resend_timeout_ps = 0;  // 0: the bridge must not resend
  long long resend_slack_ps = 2000000;
  bool generation_step = true;      // a reused entry's generation is the previous one plus one
};

struct CounterBounds {
  uint64_t low = 0;
  uint64_t high = 0;
  bool known = false;
};

// The checker accepts a bridge output when some processing order that the specification allows produces
// it, and rejects it otherwise.
//
// Inputs are recorded in the order the testbench hands them to the bridge: per requester link in delivery
// order, per fabric link in the order the fabric sends them. The bridge may take the two requester links'
// requests, and the acknowledgments of a fabric link, in any interleaving, so no total order is predicted.
// Per line, the order on the fabric link fixes the tracker's order of that line's reads and writes: writes
// leave in tracker order, and a read leaves after every write ahead of it and before every write behind it.
// A fabric message therefore passes when (a) it is a delivered request not yet sent, bit-exact, or a copy
// of the youngest write of its line that entered the crossing a timeout after the last copy, (b) the line's reads and writes so far form a merge of the two links'
// delivery orders, (c) a read that follows a write of its line leaves only after that write's
// acknowledgment has been sent by the fabric, and (d) requests delivered more than the merge window apart
// on different links keep their order. Order between lines on a fabric link, and between fabric ports and
// the frontier on a requester link, is free. Reads and flushes of one line between two writes may leave in
// any order. Entry index and generation are learned from the WRITE itself and checked only for epoch,
// reuse of a live index and the generation step.
class Checker {
 public:
  Checker(ErrorLog& log, const CheckerOptions& options);

  // stimulus, as handed to the bridge
  void host_sent(unsigned link, const Message& message, long long time);
  void fabric_sent(unsigned port, const Message& message, long long time);

  // bridge outputs
  bool fabric_received(unsigned port, const Message& message, long long time);
  void fabric_tapped(unsigned port, const Message& message, int transmit_class, long long time);
  bool host_received(unsigned link, const Message& message, long long time);
  void core_reset(long long time);

  // expectations for the host model
  struct ReadExpectation {
    bool forwarded = false;
    bool optional = false;
    LineData data{};
  };
  bool take_read(const Header& response, ReadExpectation* expectation);
  bool acknowledged_below(unsigned requester, unsigned seq) const;

  bool quiescent(std::vector<std::string>* pending) const;
  void finish(long long time);
  // quiet: the run is complete, so every write has been freed and every request processed
  CounterBounds counter(const std::string& name, unsigned index, long long now, bool quiet) const;
  std::string statistics() const;
  uint64_t resends(unsigned port) const { return ports_[port & 1u].resends; }
  void set_merge_window(long long time_ps) { options_.merge_window_ps = time_ps; }

  // time within which an idle bridge processes what it has received
  static constexpr long long kQuietProcessingPs = 20000000;

 private:
  struct Item {
    uint64_t id = 0;
    unsigned link = 0;
    Message message;
    long long delivered = 0;
    uint64_t order = 0;
    bool write = false;
    bool optional = false;
    unsigned epoch = 0;
  };
  struct WriteRecord {
    Message message;
    unsigned era = 0;
    uint64_t line = 0;
    long long delivered = 0;
    std::vector<long long> copies;
    long long entered = 0;  // when its last copy entered the crossing, or the earliest it can have
    bool detached = false;
    long long detach_time = 0;
    bool possibly_stalled = false;
    bool regular = true;
  };
  struct LineState {
    std::deque<Item> unsent[2];
    std::deque<Item> optional;
    uint64_t next_order[2] = {0, 0};
    uint64_t watermark[2] = {0, 0};
    unsigned segments = 0;
    int last_write = -1;
    std::vector<int> live;
    std::vector<int> history;  // writes of this era, for the bucket bounds
    LineData wire_data{};
    bool segment_may_stall = false;
    bool in_bucket = false;
    long long last_detach_time = -(1LL << 60);
    uint64_t last_new_order[2] = {0, 0};
    uint64_t last_released_order[2] = {0, 0};
    unsigned new_segment[2] = {~0u, ~0u};
    unsigned released_segment[2] = {~0u, ~0u};
  };
  struct ReadRecord {
    LineData data{};
    bool forwarded = false;
    bool responded = false;
    bool delivered = false;
    bool optional = false;
    unsigned port = 0;
    long long sent = 0;
  };
  struct Response {
    Message message;
    bool optional = false;
  };
  struct Fence {
    unsigned seq = 0;
    long long delivered = 0;
    bool optional = false;
  };
  struct RequesterTrack {
    bool set = false;
    unsigned high = 0;
    unsigned reported = 0;
    std::vector<bool> done = std::vector<bool>(65536, false);
    std::deque<Fence> fences;
  };
  struct Tap {
    Message message;
    long long time = 0;
  };
  struct Range {
    uint64_t low = 0;
    uint64_t high = 0;
  };
  struct PortState {
    std::unordered_map<uint64_t, LineState> lines;
    std::vector<WriteRecord> writes;
    std::unordered_map<uint32_t, int> tag_to_write;
    std::vector<int> index_owner = std::vector<int>(kEntries, -1);
    std::vector<int> index_generation = std::vector<int>(kEntries, -1);
    std::unordered_map<unsigned, std::vector<uint64_t>> bucket_lines;
    std::deque<Tap> taps[3];
    std::vector<long long> detach_times;
    std::vector<long long> stale_times;
    uint64_t reset_ambiguous = 0;  // acknowledgments in flight at a core reset: deletes or stale
    uint64_t delivered_requests = 0, delivered_writes = 0, optional_requests = 0;
    uint64_t sent_requests = 0, first_copies = 0, resends = 0, late_resends = 0, superseding_writes = 0;
    uint64_t delivered_lookups = 0, sent_lookups = 0;
    Range stalls, overflow;
    uint64_t checked = 0;
  };

  using ReadKey = std::tuple<unsigned, unsigned, unsigned, uint64_t>;
  static ReadKey read_key(const Header& header);

  void fail(long long time, const std::string& text);
  LineState& line_state(unsigned port, uint64_t line);
  bool check_read(unsigned port, const Message& message, long long time);
  bool check_write(unsigned port, const Message& message, long long time);
  int tapped_class(unsigned port, const Message& message, long long time, long long* entered = nullptr);
  void mark_done(unsigned requester, unsigned seq);
  void bound_overflow(unsigned port, uint64_t line, const Item& item, long long time);
  long long window() const { return options_.merge_window_ps > 0 ? options_.merge_window_ps : (1LL << 60); }

  ErrorLog& log_;
  CheckerOptions options_;
  PortState ports_[2];
  RequesterTrack requesters_[64];
  std::map<ReadKey, std::deque<ReadRecord>> reads_;
  std::deque<Response> responses_[2][2];  // [fabric port][requester link]
  unsigned epoch_ = 0;
  unsigned era_ = 0;
  // the power-up reset is a core reset too, so EPOCH 0 is expected first
  int epoch_expected_[2] = {1, 1};
  bool tapping_[2] = {false, false};
  uint64_t next_id_ = 1;
  std::vector<long long> window_drops_[2];
  std::vector<long long> protocol_drops_[2];
  uint64_t host_checked_[2] = {0, 0};
};

}  // namespace bridge
