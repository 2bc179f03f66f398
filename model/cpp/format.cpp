// Bridge message formats
#include "format.h"

#include <cstdio>

namespace bridge {

const int kHostPoolSize[HOST_POOLS] = {8, 8, 8, 2, 2, 2047, 2047, 12, 16};
const int kFabricPoolSize[FABRIC_POOLS] = {32, 24};

void Header::pack(uint32_t words[kHeaderWords]) const {
  words[0] = (type & 0xFu) | ((reserved & 0xFu) << 4) | ((requester & 0x3Fu) << 8) |
             (((reserved >> 4) & 3u) << 14) | ((seq & 0xFFFFu) << 16);
  words[1] = uint32_t(line & 0xFFFFFFFFu);
  words[2] = uint32_t((line >> 32) & 0xFFu) | ((tag.index & 0xFFFu) << 8) | ((tag.generation & 0xFFu) << 20) |
             ((tag.epoch & 3u) << 28) | (((reserved >> 6) & 3u) << 30);
}

Header Header::unpack(const uint32_t words[kHeaderWords]) {
  Header header;
  header.type = words[0] & 0xFu;
  header.requester = (words[0] >> 8) & 0x3Fu;
  header.seq = (words[0] >> 16) & 0xFFFFu;
  header.line = uint64_t(words[1]) | (uint64_t(words[2] & 0xFFu) << 32);
  header.tag.index = (words[2] >> 8) & 0xFFFu;
  header.tag.generation = (words[2] >> 20) & 0xFFu;
  header.tag.epoch = (words[2] >> 28) & 3u;
  header.reserved = ((words[0] >> 4) & 0xFu) | (((words[0] >> 14) & 3u) << 4) | (((words[2] >> 30) & 3u) << 6);
  return header;
}

bool is_long_type(unsigned type) { return type == MSG_WRITE || type == MSG_READ_RESP; }

const char* type_name(unsigned type) {
  switch (type) {
    case MSG_READ: return "READ";
    case MSG_FLUSH: return "FLUSH";
    case MSG_WRITE: return "WRITE";
    case MSG_FENCE: return "FENCE";
    case MSG_FRONTIER_SET: return "FRONTIER_SET";
    case MSG_READ_RESP: return "READ_RESP";
    case MSG_FLUSH_DONE: return "FLUSH_DONE";
    case MSG_WRITE_ACK: return "WRITE_ACK";
    case MSG_FENCE_DONE: return "FENCE_DONE";
    case MSG_EPOCH: return "EPOCH";
    default: return "type?";
  }
}

bool Message::is_long() const { return is_long_type(header.type); }

void Message::pack(uint32_t header_words[kHeaderWords], uint32_t data_words[kDataWords]) const {
  header.pack(header_words);
  for (int w = 0; w < kDataWords; ++w) {
    data_words[w] = uint32_t(data[4 * w]) | (uint32_t(data[4 * w + 1]) << 8) | (uint32_t(data[4 * w + 2]) << 16) |
                    (uint32_t(data[4 * w + 3]) << 24);
  }
}

Message Message::unpack(const uint32_t* header_words, const uint32_t* data_words) {
  Message message;
  message.header = Header::unpack(header_words);
  if (data_words && is_long_type(message.header.type)) {
    for (int w = 0; w < kDataWords; ++w)
      for (int j = 0; j < 4; ++j) message.data[4 * w + j] = uint8_t(data_words[w] >> (8 * j));
  }
  return message;
}

bool Message::same_bits(const Message& other) const {
  uint32_t a[kHeaderWords], b[kHeaderWords];
  header.pack(a);
  other.header.pack(b);
  for (int w = 0; w < kHeaderWords; ++w)
    if (a[w] != b[w]) return false;
  if (is_long() && data != other.data) return false;
  return true;
}

std::string hex_data(const LineData& data) {
  std::string text;
  char byte[3];
  for (int k = kLineBytes - 1; k >= 0; --k) {
    std::snprintf(byte, sizeof byte, "%02x", data[k]);
    text += byte;
  }
  return text;
}

std::string Message::describe() const {
  char text[200];
  uint32_t words[kHeaderWords];
  header.pack(words);
  std::snprintf(text, sizeof text, "%s req %u seq 0x%04x line 0x%010llx tag e%u g%u i%u [%08x %08x %08x]",
                type_name(header.type), header.requester, header.seq, (unsigned long long)header.line,
                header.tag.epoch, header.tag.generation, header.tag.index, words[2], words[1], words[0]);
  std::string result = text;
  if (is_long()) result += " data " + hex_data(data).substr(0, 16) + "..";
  return result;
}

unsigned port_of(uint64_t line) {
  return unsigned((line >> 0) ^ (line >> 8) ^ (line >> 16) ^ (line >> 24) ^ (line >> 32)) & 1u;
}

unsigned bucket_of(uint64_t line) {
  uint64_t a = (line >> 1) & 0x7FF;
  uint64_t b = (line >> 12) & 0x7FF;
  uint64_t c = (line >> 23) & 0x7FF;
  uint64_t d = (line >> 34) & 0x3F;
  return unsigned(a ^ b ^ c ^ d);
}

uint16_t crc16(const uint8_t* bytes, size_t length, uint16_t crc) {
  for (size_t n = 0; n < length; ++n) {
    for (int i = 7; i >= 0; --i) {
      bool feedback = ((crc >> 15) & 1u) ^ ((bytes[n] >> i) & 1u);
      crc = uint16_t(crc << 1);
      if (feedback) crc ^= 0x1021;
    }
  }
  return crc;
}

uint8_t crc8(const uint8_t* bytes, size_t length, uint8_t crc) {
  for (size_t n = 0; n < length; ++n) {
    for (int i = 7; i >= 0; --i) {
      bool feedback = ((crc >> 7) & 1u) ^ ((bytes[n] >> i) & 1u);
      crc = uint8_t(crc << 1);
      if (feedback) crc ^= 0x07;
    }
  }
  return crc;
}

uint8_t control_crc(uint8_t code, uint8_t lane1, uint8_t lane2) {
  uint8_t bytes[3] = {code, lane1, lane2};
  return crc8(bytes, 3);
}

std::vector<uint8_t> frame_bytes(const Message& message, uint8_t link_sequence) {
  std::vector<uint8_t> frame;
  frame.push_back(K27_7);
  frame.push_back(link_sequence);
  uint32_t words[kHeaderWords];
  message.header.pack(words);
  for (int m = 0; m < 12; ++m) frame.push_back(uint8_t(words[m / 4] >> (8 * (m % 4))));
  if (message.is_long())
    for (int k = 0; k < kLineBytes; ++k) frame.push_back(message.data[k]);
  uint16_t crc = crc16(frame.data() + 1, frame.size() - 1);
  frame.push_back(uint8_t(crc >> 8));
  frame.push_back(uint8_t(crc));
  return frame;
}

bool frame_crc_ok(const std::vector<uint8_t>& frame) {
  if (frame.size() != 16 && frame.size() != 80) return false;
  uint16_t crc = crc16(frame.data() + 1, frame.size() - 3);
  return frame[frame.size() - 2] == uint8_t(crc >> 8) && frame[frame.size() - 1] == uint8_t(crc);
}

std::array<uint8_t, 4> credit_word(unsigned pool, unsigned total) {
  uint8_t lane1 = uint8_t(((pool & 0xFu) << 4) | ((total >> 8) & 0xFu));
  uint8_t lane2 = uint8_t(total & 0xFFu);
  return {K28_3, lane1, lane2, control_crc(CONTROL_CREDIT, lane1, lane2)};
}

std::array<uint8_t, 4> ack_word(uint8_t sequence) {
  return {K28_1, sequence, 0x00, control_crc(CONTROL_ACK, sequence, 0x00)};
}

std::array<uint8_t, 4> nak_word(uint8_t sequence) {
  return {K28_2, sequence, 0x00, control_crc(CONTROL_NAK, sequence, 0x00)};
}

bool control_word_ok(const std::array<uint8_t, 4>& lanes) {
  uint8_t code;
  switch (lanes[0]) {
    case K28_1: code = CONTROL_ACK; break;
    case K28_2: code = CONTROL_NAK; break;
    case K28_3: code = CONTROL_CREDIT; break;
    case K28_5: return lanes[1] == K28_5 && lanes[2] == K28_5 && lanes[3] == K28_5;
    default: return false;
  }
  return control_crc(code, lanes[1], lanes[2]) == lanes[3];
}

uint64_t mix64(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

uint64_t Random::next() {
  state_ += 0x9E3779B97F4A7C15ull;
  uint64_t value = state_;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

uint64_t Random::below(uint64_t bound) {
  if (bound <= 1) return 0;
  // reject the short top range so that every value is equally likely
  uint64_t limit = ~uint64_t(0) - (~uint64_t(0) % bound);
  uint64_t value;
  do value = next();
  while (value >= limit);
  return value % bound;
}

bool Random::chance(double probability) {
  if (probability <= 0) return false;
  if (probability >= 1) return true;
  return double(next() >> 11) * (1.0 / 9007199254740992.0) < probability;
}

LineData initial_line_data(uint64_t line) {
  LineData data;
  for (int w = 0; w < 8; ++w) {
    uint64_t value = mix64((line << 3) ^ uint64_t(w) ^ 0x5A5A000000000000ull);
    for (int j = 0; j < 8; ++j) data[8 * w + j] = uint8_t(value >> (8 * j));
  }
  return data;
}

}  // namespace bridge
