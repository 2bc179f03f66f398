// Fabric memory node model
#pragma once
#include <climits>
#include <cstdint>
#include <deque>
#include <map>
#include <unordered_map>
#include <vector>

#include "checker.h"
#include "format.h"

namespace bridge {

struct FabricOptions {
  long long service_min_ps = 10000;  // time to perform one request
  long long service_max_ps = 40000;
  long long ack_delay_min_ps = 0;    // extra hold of each WRITE_ACK, so that acks return in any order
  long long ack_delay_max_ps = 1000000;
  double duplicate_ack = 0;          // chance that an ack is sent a second time
  double bad_generation_ack = 0;     // chance that an ack with a wrong generation goes first
  // Writes are numbered from 0 in the order the node performs their first copy. Every copy carries the
  // same tag, so acknowledging only the resend copy is the same as losing the first copy's ack.
  std::vector<long long> lose_acks;       // the first copy's ack is never sent
  std::vector<long long> late_acks;       // the first copy's ack is held until a resend copy is performed
  std::vector<long long> resend_acks;     // the first copy's ack is never sent, a resend copy's ack at once
  std::vector<long long> race_acks;       // the first copy's ack is held until the bridge starts its resend
  long long race_hold_ps = 400000000;     // a race ack goes anyway after this, when no resend starts
  long long resend_pause_ps = 0;          // the node stops performing for this long when a resend starts
  // The first copy of a line's first write is acknowledged at a fixed time, counted from the node's first
  // WRITE, and its response comes after a drawn delay, in the order the node performed the reads.
  std::map<uint64_t, long long> ack_times;
  long long response_delay_min_ps = 0;
  long long response_delay_max_ps = 0;
  unsigned read_queue = 16;          // READ and FLUSH frames granted to the bridge (pool 0)
  unsigned write_queue = 16;         // WRITE frames granted to the bridge (pool 1)
};

class FabricNode {
 public:
  FabricNode(unsigned port, const FabricOptions& options, uint64_t seed, ErrorLog& log);

  void receive(const Message& message, long long now);  // from the bridge, in link order
  void resend_started(unsigned entry, long long now);   // the bridge reads back the payload of an entry
  bool pull(Message* message, long long now);           // next message to the bridge
  void credit(unsigned pool, unsigned total, long long now);
  unsigned grant(unsigned pool);                        // running totals granted to the bridge
  bool idle() const;
  // every chosen write was resent (or, for a race, had its resend started) unless a newer write of its line
  // came first; false with the first miss
  bool resends_seen(std::string* why) const;
  std::string statistics() const;
  size_t resend_starts() const { return raced_in_time_; }

 private:
  struct Pending {
    Message message;
    long long arrival = 0;
    long long service = 0;
  };
  enum Behaviour { NORMAL, LOSE, LATE, RESEND_ONLY, RACE };
  struct HeldAck {
    Message message;
    long long release = 0;
    Behaviour held = NORMAL;  // LATE or RACE while it waits for the resend
  };
  void perform(long long now);
  Behaviour behaviour(long long number) const;
  long long ack_delay();

  unsigned port_;
  FabricOptions options_;
  Random random_;
  ErrorLog& log_;
  std::deque<Pending> requests_;
  long long busy_until_ = 0;
  std::unordered_map<uint64_t, LineData> memory_;
  struct HeldResponse {
    Message message;
    long long release = 0;
  };
  std::deque<HeldResponse> responses_;
  long long first_write_ = -1;
  std::vector<HeldAck> acks_;
  unsigned total_[FABRIC_POOLS] = {0, 0};
  unsigned consumed_[FABRIC_POOLS] = {0, 0};
  uint64_t received_[2] = {0, 0};
  uint64_t performed_[2] = {0, 0};
  long long write_number_ = 0;
  std::unordered_map<uint64_t, Message> last_write_;       // per line, to tell a resend copy
  struct Chosen {
    Behaviour behaviour = NORMAL;
    long long number = 0;
    bool copied = false;
    bool started = false;
    bool superseded = false;  // a newer write of its line came first, so no resend is due
  };
  std::unordered_map<uint32_t, Chosen> chosen_;            // tags of the chosen writes
  size_t lost_ = 0, late_ = 0, raced_ = 0, raced_in_time_ = 0, copies_ = 0, pauses_ = 0;
  uint64_t sent_acks_ = 0, sent_responses_ = 0, extra_acks_ = 0;
  bool prefer_ack_ = false;
  bool grants_used_ = false;
};

}  // namespace bridge
