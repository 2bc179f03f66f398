// Bridge transaction model
#pragma once
#include <cstdint>
#include <deque>
#include <list>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "format.h"

namespace bridge {

struct Request {
  uint64_t id = 0;
  unsigned link = 0;
  Message message;
};

// one message into a fabric link's transmit stream, in slice order
struct Forward {
  Message message;
  int transmit_class = CLASS_NEW;
  uint64_t request_id = 0;
  bool resend = false;
};

struct ReleaseRecord {
  uint64_t line = 0;
  uint64_t request_id = 0;
  unsigned type = 0;
  int transmit_class = CLASS_RELEASED;
};

struct DonePair {
  unsigned requester = 0;
  unsigned seq = 0;
  unsigned link = 0;  // requester link whose write credit returns
};

struct SliceCounters {
  uint64_t lookups = 0;
  uint64_t inserts = 0;
  uint64_t deletes = 0;
  uint64_t stale_acks = 0;
  uint64_t stalls = 0;
  uint64_t released = 0;
  uint64_t resends = 0;
  uint64_t resends_cancelled = 0;  // resends in progress dropped by a free or a newer write of the line
  uint64_t overflow_waits = 0;  // writes put on the overflow list
  uint64_t overflow_full = 0;   // times the overflow list filled
};

enum class Allocation { Fifo, Lifo, Random };

enum class Timeout { Queued, Busy, Refused };

// Deliberate faults, used only to show that the checker catches them.
struct ModelFaults {
  bool detach_single = false;       // an acknowledgment detaches only its own entry
  bool ignore_outstanding = false;  // reads are forwarded even when a write is outstanding
  bool resend_superseded = false;   // a resend is timed and admitted without the supersede check
  bool resend_after_acknowledgment = false;  // retention keeps a detached entry live until it is freed
  bool skip_generation = false;     // the generation is not advanced at allocation
  bool release_reads_first = false; // released reads overtake a released write ahead of them
};

class TrackerSlice {
 public:
  TrackerSlice(unsigned port, Allocation allocation, uint64_t seed, const ModelFaults* faults);

  void reset(unsigned epoch);

  // With the overflow list or the stall queue full, or no free entry, the slice takes no request.
  // Acknowledgments go on.
  bool accepts(const Message& request) const;
  bool request(const Request& request);
  bool acknowledge(const Tag& tag);
  // Retention: the resend timer of an entry has run out. A resend is queued only for an entry that is
  // in the crossing, not yet freed and not superseded, and only while no other resend is in progress.
  Timeout timeout(const Tag& tag);
  bool resend_due(uint64_t line);     // timeout of the line's youngest outstanding write
  bool cross_resend();                // the resend in progress enters the crossing
  size_t reclaim(size_t limit);       // free detached entries

  std::deque<Forward> forwards;
  std::deque<DonePair> done;
  std::vector<ReleaseRecord> releases;
  SliceCounters counters;

  unsigned port() const { return port_; }
  unsigned epoch() const { return epoch_; }
  bool stopped() const;
  size_t stalled() const { return stalled_; }
  size_t outstanding(uint64_t line) const;
  size_t queued(uint64_t line) const;
  bool busy(uint64_t line) const;
  bool on_overflow(uint64_t line) const;
  size_t bucket_nodes(unsigned bucket) const;
  size_t overflow_lines() const { return overflow_.size(); }
  size_t pending_reclaim() const { return reclaim_.size(); }
  size_t pending_resends() const { return resend_entry_ >= 0 ? 1 : 0; }
  int resend_entry() const { return resend_entry_; }
  std::vector<uint64_t> lines_with_outstanding() const;
  bool youngest(uint64_t line, Tag* tag) const;
  bool superseded(unsigned entry) const;
  bool retained(unsigned entry) const;

 private:
  enum EntryState { FREE, QUEUED, OUTSTANDING, DETACHED };
  struct Entry {
    EntryState state = FREE;
    Request request;
    unsigned generation = 0;
    uint64_t crossing = 0;  // serial of its first copy in the transmit crossing
  };
  struct Waiting {
    Request request;
    int entry = -1;
  };
  struct LineRecord {
    std::vector<int> outstanding;  // oldest first
    std::deque<Waiting> queue;
    bool overflow = false;  // the line's node sits on the overflow list
    bool node = false;      // the line's node sits in its bucket
  };

  int allocate();
  Tag tag_of(int entry) const;
  void forward(const Request& request, int transmit_class, int entry, bool resend);
  void examine(uint64_t line, LineRecord& record);
  void stall(LineRecord& record, const Waiting& waiting);
  void drop_if_idle(uint64_t line);
  void free_node(uint64_t line);
  void move_into_bucket(unsigned bucket);

  unsigned port_;
  unsigned epoch_ = 0;
  Allocation allocation_;
  Random random_;
  const ModelFaults* faults_;
  std::vector<Entry> entries_;
  std::vector<unsigned> generation_;
  std::deque<int> free_;
  std::deque<int> reclaim_;
  std::map<uint64_t, LineRecord> lines_;
  std::vector<unsigned> bucket_count_;
  std::list<uint64_t> overflow_;  // lines, oldest overflow write first
  // serial of the newest write of each line that entered the crossing; an older entry is superseded
  std::unordered_map<uint64_t, uint64_t> newest_write_;
  std::vector<bool> exempt_;  // detached entries, which a newer write of their line does not supersede
  uint64_t next_crossing_ = 1;
  int resend_entry_ = -1;
  size_t stalled_ = 0;
};

// acknowledged-sequence frontiers and fences of one requester link
class Frontier {
 public:
  explicit Frontier(unsigned link);
  void reset();
  void set(unsigned requester, unsigned value);
  bool is_set(unsigned requester) const;
  unsigned value(unsigned requester) const;
  bool in_window(unsigned requester, unsigned seq) const;
  void done(unsigned requester, unsigned seq);
  void fence(unsigned requester, unsigned seq);
  size_t pending_fences() const { return fences_.size(); }

  std::deque<Message> fence_done;

 private:
  struct State {
    bool set = false;
    unsigned value = 0;
    std::vector<bool> acknowledged = std::vector<bool>(kWindow, false);
  };
  struct Fence {
    unsigned requester;
    unsigned seq;
  };
  void complete_fences();

  unsigned link_;
  std::vector<State> state_;
  std::deque<Fence> fences_;
};

enum HostSource { SOURCE_PORT0 = 0, SOURCE_PORT1 = 1, SOURCE_FRONTIER = 2 };

struct HostOutput {
  Message message;
  int source = SOURCE_FRONTIER;
};

struct ModelOptions {
  Allocation allocation = Allocation::Fifo;
  uint64_t seed = 1;
  bool immediate_reclaim = true;  // free detached entries in the step that detached them
  ModelFaults faults;
};

// The bridge as one sequence of steps: every input is applied in the order given, and every output is
// appended to its stream. Order between lines on a fabric stream and between sources on a host stream is
// the bridge's choice, so a testbench compares those as sets.
class BridgeModel {
 public:
  explicit BridgeModel(const ModelOptions& options = ModelOptions());

  // inputs
  bool accepts(unsigned link, const Message& message) const;
  void host_message(unsigned link, const Message& message);    // classifier pops it
  void fabric_message(unsigned port, const Message& message);  // core pops it
  void reclaim(unsigned port, size_t limit = SIZE_MAX);
  void core_reset();
  void response_departed(unsigned link);             // a READ_RESP or FLUSH_DONE left on the requester link

  // outputs
  std::deque<Forward>& fabric_stream(unsigned port) { return slices_[port].forwards; }
  std::deque<HostOutput> host_stream[2];
  unsigned host_credit_total(unsigned link, unsigned pool) const;

  TrackerSlice& slice(unsigned port) { return slices_[port]; }
  const TrackerSlice& slice(unsigned port) const { return slices_[port]; }
  Frontier& frontier(unsigned link) { return frontiers_[link]; }
  unsigned epoch() const { return epoch_; }
  uint64_t window_errors(unsigned link) const { return window_errors_[link]; }
  uint64_t dropped(unsigned link) const { return dropped_[link]; }
  uint64_t protocol_errors(unsigned link) const { return window_errors_[link] + dropped_[link]; }

 private:
  void collect(unsigned port);
  Message epoch_message() const;
  void give_credit(unsigned link, unsigned pool, unsigned count = 1);

  ModelOptions options_;
  std::vector<TrackerSlice> slices_;
  std::vector<Frontier> frontiers_;
  unsigned epoch_ = 0;
  uint64_t next_id_ = 1;
  unsigned returned_[2][HOST_POOLS] = {};
  uint64_t window_errors_[2] = {};
  uint64_t dropped_[2] = {};
};

}  // namespace bridge
