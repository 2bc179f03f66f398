// Bridge message formats
#pragma once
#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace bridge {

enum MessageType : int {
  MSG_READ = 1,
  MSG_FLUSH = 2,
  MSG_WRITE = 3,
  MSG_FENCE = 4,
  MSG_FRONTIER_SET = 5,
  MSG_READ_RESP = 8,
  MSG_FLUSH_DONE = 9,
  MSG_WRITE_ACK = 10,
  MSG_FENCE_DONE = 11,
  MSG_EPOCH = 12,
};

enum TransmitClass : int { CLASS_NEW = 0, CLASS_RELEASED = 1, CLASS_WRITE = 2 };

constexpr int kHeaderWords = 3;
constexpr int kDataWords = 16;
constexpr int kLineBytes = 64;
constexpr int kEntries = 4096;
constexpr int kBuckets = 2048;
constexpr int kBucketNodes = 8;
constexpr int kOverflowLines = 8;
constexpr size_t kStallQueue = 128;
constexpr int kWindow = 1024;
constexpr int kRequestersPerLink = 32;
constexpr int kPendingFences = 16;
constexpr uint64_t kLineMask = (uint64_t(1) << 40) - 1;

// credit pools the bridge grants a host
enum HostPool : int {
  POOL_PORT0_QUEUE = 0,
  POOL_PORT1_QUEUE = 1,
  POOL_FENCE_QUEUE = 2,
  POOL_PORT0_READS = 3,
  POOL_PORT1_READS = 4,
  POOL_PORT0_WRITES = 5,
  POOL_PORT1_WRITES = 6,
  POOL_RESPONSES = 7,
  POOL_FENCES = 8,
  HOST_POOLS = 9,
};
extern const int kHostPoolSize[HOST_POOLS];

// credit pools the bridge grants a fabric node
enum FabricPool : int { POOL_ACKS = 0, POOL_FABRIC_RESPONSES = 1, FABRIC_POOLS = 2 };
extern const int kFabricPoolSize[FABRIC_POOLS];

// credit totals are 12-bit running counts
constexpr unsigned kCreditModulus = 4096;
inline unsigned credit_wrap(long long value) { return unsigned(value) & (kCreditModulus - 1); }
inline unsigned credit_available(unsigned total, unsigned consumed) {
  return (total - consumed) & (kCreditModulus - 1);
}

using LineData = std::array<uint8_t, kLineBytes>;

struct Tag {
  unsigned epoch = 0;       // 2 bits
  unsigned generation = 0;  // 8 bits
  unsigned index = 0;       // 12 bits
  uint32_t packed() const { return ((epoch & 3u) << 20) | ((generation & 0xFFu) << 12) | (index & 0xFFFu); }
  static Tag unpack(uint32_t value) { return Tag{(value >> 20) & 3u, (value >> 12) & 0xFFu, value & 0xFFFu}; }
  bool operator==(const Tag& other) const { return packed() == other.packed(); }
  bool operator!=(const Tag& other) const { return !(*this == other); }
};

struct Header {
  unsigned type = 0;       // H[3:0]
  unsigned requester = 0;  // H[13:8]
  unsigned seq = 0;        // H[31:16]
  uint64_t line = 0;       // H[71:32]
  Tag tag;                 // H[93:72]
  unsigned reserved = 0;   // H[7:4], H[15:14], H[95:94] packed as {95:94, 15:14, 7:4}

  void pack(uint32_t words[kHeaderWords]) const;
  static Header unpack(const uint32_t words[kHeaderWords]);
  unsigned link() const { return (requester >> 5) & 1u; }
  unsigned fence_frontier() const { return unsigned(line & 0xFFFF); }
  unsigned epoch_value() const { return unsigned(line & 3); }
};

struct Message {
  Header header;
  LineData data{};

  bool is_long() const;
  void pack(uint32_t header_words[kHeaderWords], uint32_t data_words[kDataWords]) const;
  static Message unpack(const uint32_t* header_words, const uint32_t* data_words);
  // whole message as the link carries it: header bits, and data only for long types
  bool same_bits(const Message& other) const;
  std::string describe() const;
};

bool is_long_type(unsigned type);
const char* type_name(unsigned type);
std::string hex_data(const LineData& data);

// address mapping
unsigned port_of(uint64_t line);
unsigned bucket_of(uint64_t line);

// check codes
uint16_t crc16(const uint8_t* bytes, size_t length, uint16_t crc = 0xFFFF);
uint8_t crc8(const uint8_t* bytes, size_t length, uint8_t crc = 0x00);
uint8_t control_crc(uint8_t code, uint8_t lane1, uint8_t lane2);

// frame bytes on the wire: start symbol, link sequence, header, data, CRC-16 high byte first
std::vector<uint8_t> frame_bytes(const Message& message, uint8_t link_sequence);
bool frame_crc_ok(const std::vector<uint8_t>& frame);

// control words: lane bytes 0..3, lane 0 a K symbol
enum ControlCode : uint8_t { CONTROL_ACK = 0x01, CONTROL_NAK = 0x02, CONTROL_CREDIT = 0x03 };
constexpr uint8_t K28_1 = 0x3C, K28_2 = 0x5C, K28_3 = 0x7C, K28_5 = 0xBC, K27_7 = 0xFB;
std::array<uint8_t, 4> credit_word(unsigned pool, unsigned total);
std::array<uint8_t, 4> ack_word(uint8_t sequence);
std::array<uint8_t, 4> nak_word(uint8_t sequence);
bool control_word_ok(const std::array<uint8_t, 4>& lanes);

// deterministic pseudo-random source, identical on every platform
class Random {
 public:
  explicit Random(uint64_t seed = 1) : state_(seed) {}
  uint64_t next();
  uint64_t below(uint64_t bound);  // uniform in [0, bound)
  uint64_t range(uint64_t low, uint64_t high) { return low + below(high - low + 1); }
  bool chance(double probability);
  uint64_t state() const { return state_; }

 private:
  uint64_t state_;
};
uint64_t mix64(uint64_t value);

// line contents of a memory node before any write
LineData initial_line_data(uint64_t line);

}  // namespace bridge
