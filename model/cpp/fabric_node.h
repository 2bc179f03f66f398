// Fabric memory node model
#pragma once
#include <cstdint>
#include <deque>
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
  long long lose_ack = -1;           // number of the ack that is never sent, -1 for none
  unsigned read_queue = 16;          // READ and FLUSH frames granted to the bridge (pool 0)
  unsigned write_queue = 16;         // WRITE frames granted to the bridge (pool 1)
};

class FabricNode {
 public:
  FabricNode(unsigned port, const FabricOptions& options, uint64_t seed, ErrorLog& log);

  void receive(const Message& message, long long now);  // from the bridge, in link order
  bool pull(Message* message, long long now);           // next message to the bridge
  void credit(unsigned pool, unsigned total, long long now);
  unsigned grant(unsigned pool);                        // running totals granted to the bridge
  bool idle() const;
  std::string statistics() const;

 private:
  struct Pending {
    Message message;
    long long arrival = 0;
    long long service = 0;
  };
  struct HeldAck {
    Message message;
    long long release = 0;
  };
  void perform(long long now);

  unsigned port_;
  FabricOptions options_;
  Random random_;
  ErrorLog& log_;
  std::deque<Pending> requests_;
  long long busy_until_ = 0;
  std::unordered_map<uint64_t, LineData> memory_;
  std::deque<Message> responses_;
  std::vector<HeldAck> acks_;
  unsigned total_[FABRIC_POOLS] = {0, 0};
  unsigned consumed_[FABRIC_POOLS] = {0, 0};
  uint64_t received_[2] = {0, 0};
  uint64_t performed_[2] = {0, 0};
  long long ack_number_ = 0;
  size_t lost_ = 0;
  uint64_t sent_acks_ = 0, sent_responses_ = 0, extra_acks_ = 0;
  bool prefer_ack_ = false;
  bool grants_used_ = false;
};

}  // namespace bridge
