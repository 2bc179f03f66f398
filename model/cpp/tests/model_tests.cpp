// Transaction model unit tests
#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "../bridge_dpi.h"
#include "../bridge_model.h"
#include "../checker.h"
#include "../host_model.h"
#include "../scenario.h"
#include "emulator.h"
#include "step_trace.h"

using namespace bridge;

namespace {

struct Test {
  const char* name;
  std::function<void()> body;
};

std::vector<std::string> failures;
std::vector<std::string> notes;

void note(const std::string& text) { notes.push_back(text); }

void expect(bool condition, const std::string& text, int line) {
  if (!condition) failures.push_back("line " + std::to_string(line) + ": " + text);
}
#define EXPECT(condition, text) expect((condition), (text), __LINE__)

// lines on a chosen port, distinct for distinct numbers
uint64_t line_on(unsigned port, uint64_t number) {
  uint64_t line = (number + 1) << 1;
  if (port_of(line) != port) line ^= 1;
  return line;
}

Message read(unsigned requester, unsigned tag, uint64_t line, unsigned type = MSG_READ) {
  Message message;
  message.header.type = type;
  message.header.requester = requester;
  message.header.seq = tag;
  message.header.line = line;
  return message;
}

Message write(unsigned requester, unsigned seq, uint64_t line, uint8_t fill) {
  Message message;
  message.header.type = MSG_WRITE;
  message.header.requester = requester;
  message.header.seq = seq;
  message.header.line = line;
  for (int k = 0; k < kLineBytes; ++k) message.data[k] = uint8_t(fill + k);
  return message;
}

Message control(unsigned type, unsigned requester, unsigned seq) {
  Message message;
  message.header.type = type;
  message.header.requester = requester;
  message.header.seq = seq;
  return message;
}

Message ack_of(const Message& forwarded) {
  Message ack = forwarded;
  ack.header.type = MSG_WRITE_ACK;
  ack.data = LineData{};
  return ack;
}

Forward take(BridgeModel& model, unsigned port) {
  auto& stream = model.fabric_stream(port);
  if (stream.empty()) return Forward();
  Forward forward = stream.front();
  stream.pop_front();
  return forward;
}

// a model with every requester of link 0 set to frontier 0
BridgeModel ready_model(Allocation allocation = Allocation::Fifo) {
  ModelOptions options;
  options.allocation = allocation;
  BridgeModel model(options);
  bool epochs = model.host_stream[0].size() == 1 && model.host_stream[1].size() == 1 &&
                model.host_stream[0].front().message.header.type == MSG_EPOCH &&
                model.host_stream[0].front().message.header.epoch_value() == 0;
  EXPECT(epochs, "EPOCH 0 is queued on both links after the power-up reset");
  model.host_stream[0].clear();
  model.host_stream[1].clear();
  for (unsigned requester = 0; requester < 4; ++requester)
    model.host_message(0, control(MSG_FRONTIER_SET, requester, 0));
  return model;
}

// formats

void test_header_packing() {
  Header header;
  header.type = 0xA;
  header.requester = 0x3F;
  header.seq = 0xBEEF;
  header.line = 0xABCDEF0123ull;
  header.tag = Tag{3, 0xA5, 0xFFF};
  uint32_t words[3];
  header.pack(words);
  EXPECT(words[0] == 0xBEEF3F0Au, "word 0 holds type [3:0], requester [13:8], seq [31:16]");
  EXPECT(words[1] == 0xCDEF0123u, "word 1 holds line [31:0]");
  EXPECT(words[2] == 0x3A5FFFABu, "word 2 holds line [39:32], index [19:8], generation [27:20], epoch [29:28]");
  Header back = Header::unpack(words);
  EXPECT(back.type == 0xA && back.requester == 0x3F && back.seq == 0xBEEF && back.line == 0xABCDEF0123ull &&
             back.tag == header.tag && back.reserved == 0, "unpack restores every field");

  // reserved bits sit at H[7:4], H[15:14] and H[95:94]
  uint32_t reserved[3] = {0x0000C0F0u, 0, 0xC0000000u};
  EXPECT(Header::unpack(reserved).reserved == 0xFFu, "reserved bits are found at H[7:4], H[15:14], H[95:94]");
  EXPECT(Header::unpack(reserved).type == 0 && Header::unpack(reserved).tag.epoch == 0, "reserved bits touch no field");

  Random random(7);
  bool round_trip = true;
  for (int i = 0; i < 1000; ++i) {
    uint32_t in[3] = {uint32_t(random.next()), uint32_t(random.next()), uint32_t(random.next())}, out[3];
    Header::unpack(in).pack(out);
    round_trip = round_trip && std::memcmp(in, out, sizeof in) == 0;
  }
  EXPECT(round_trip, "any 96-bit header survives unpack and pack");

  // FENCE_DONE frontier at H[47:32], EPOCH value at H[33:32]
  Header fence;
  fence.line = 0x1234;
  EXPECT(fence.fence_frontier() == 0x1234 && fence.epoch_value() == 0, "FENCE_DONE frontier and EPOCH value fields");
}

void test_data_layout() {
  Message message;
  message.header.type = MSG_WRITE;
  for (int k = 0; k < kLineBytes; ++k) message.data[k] = uint8_t(k);
  uint32_t header[3], data[16];
  message.pack(header, data);
  EXPECT(data[0] == 0x03020100u && data[15] == 0x3F3E3D3Cu, "data byte 4w+j is word w bits [8j+7:8j]");
  Message back = Message::unpack(header, data);
  EXPECT(back.data == message.data, "data words unpack to the same bytes");
  message.header.type = MSG_READ;
  EXPECT(Message::unpack(header, data).is_long() && !message.is_long(), "only WRITE and READ_RESP are long");
  std::vector<uint8_t> short_frame = frame_bytes(read(1, 2, 3), 5), long_frame = frame_bytes(write(1, 2, 3, 4), 5);
  EXPECT(short_frame.size() == 16 && long_frame.size() == 80, "short frames are 16 bytes, long frames 80");
  EXPECT(short_frame[0] == K27_7 && short_frame[1] == 5 && short_frame[2] == MSG_READ, "frame starts K27.7, sequence");
}

void test_port_select() {
  EXPECT(port_of(0) == 0 && port_of(1) == 1, "line bit 0 selects the port");
  EXPECT(port_of(1ull << 8) == 1 && port_of(1ull << 16) == 1 && port_of(1ull << 24) == 1 && port_of(1ull << 32) == 1,
         "bits 8, 16, 24 and 32 each flip the port");
  EXPECT(port_of(0x0101010101ull) == 1 && port_of(0x0001010101ull) == 0, "the port is the parity of five bits");
  EXPECT(port_of(0xFEFEFEFEFEull) == 0 && port_of(1ull << 39) == 0, "other bits do not change the port");
}

void test_bucket_hash() {
  EXPECT(bucket_of(0) == 0 && bucket_of(1) == 0, "line bit 0 is not hashed");
  EXPECT(bucket_of(2) == 1 && bucket_of(1ull << 11) == 0x400, "line [11:1] is bucket [10:0]");
  EXPECT(bucket_of(1ull << 12) == 1 && bucket_of(1ull << 23) == 1 && bucket_of(1ull << 34) == 1,
         "line [22:12], [33:23] and [39:34] fold onto the low bucket bits");
  EXPECT(bucket_of(1ull << 39) == 0x20 && bucket_of(1ull << 33) == 0x400, "fold of the top bits");
  EXPECT(bucket_of(kLineMask) == 0x7C0, "all ones gives 0x7FF ^ 0x7FF ^ 0x7FF ^ 0x03F");
  Random random(3);
  bool inverse = true;
  for (int i = 0; i < 200; ++i) {
    unsigned bucket = unsigned(random.below(kBuckets)), port = unsigned(random.below(2));
    uint64_t line = line_in_bucket(bucket, port, random.next());
    inverse = inverse && bucket_of(line) == bucket && port_of(line) == port && line <= kLineMask;
  }
  EXPECT(inverse, "lines made for a bucket and port hash to that bucket and port");
}

void test_crc16() {
  const char* check = "123456789";
  EXPECT(crc16(reinterpret_cast<const uint8_t*>(check), 9) == 0x29B1, "CRC-16/IBM-3740 check value 0x29B1");
  std::vector<uint8_t> frame = frame_bytes(write(3, 0x55, 0x1234, 9), 0x42);
  EXPECT(frame_crc_ok(frame), "a built frame passes its CRC");
  bool caught = true;
  for (size_t byte = 1; byte < frame.size(); ++byte)
    for (int bit = 0; bit < 8; ++bit) {
      std::vector<uint8_t> bad = frame;
      bad[byte] ^= uint8_t(1u << bit);
      caught = caught && !frame_crc_ok(bad);
    }
  EXPECT(caught, "every single-bit error after the start symbol is caught");
}

void test_crc8_control_words() {
  const char* check = "123456789";
  EXPECT(crc8(reinterpret_cast<const uint8_t*>(check), 9) == 0xF4, "CRC-8 (0x07, init 0) check value 0xF4");
  auto credit = credit_word(5, 0xABC);
  EXPECT(credit[0] == K28_3 && credit[1] == 0x5A && credit[2] == 0xBC, "credit word lanes {pool, total[11:8]}, total[7:0]");
  EXPECT(credit[3] == control_crc(CONTROL_CREDIT, 0x5A, 0xBC), "credit word check byte over code 0x03 and lanes 1, 2");
  uint8_t bytes[3] = {0x01, 0x25, 0x00};
  EXPECT(ack_word(0x25)[3] == crc8(bytes, 3), "ACK check byte over 0x01, sequence, 0x00");
  EXPECT(control_word_ok(ack_word(0x25)) && control_word_ok(nak_word(0x7F)) && control_word_ok(credit),
         "well-formed control words pass");
  auto bad = ack_word(0x25);
  bad[1] = 0x28;
  EXPECT(!control_word_ok(bad), "ACK 0x25 turned into 0x28 fails its check byte");
  bool caught = true;
  for (int lane = 1; lane < 4; ++lane)
    for (int bit = 0; bit < 8; ++bit) {
      auto flipped = credit;
      flipped[lane] ^= uint8_t(1u << bit);
      caught = caught && !control_word_ok(flipped);
    }
  EXPECT(caught, "every single-bit error in lanes 1 to 3 of a credit word is caught");
  EXPECT(control_word_ok({K28_5, K28_5, K28_5, K28_5}) && !control_word_ok({K27_7, 0, 0, 0}), "alignment and bad K");
}

void test_credit_arithmetic() {
  EXPECT(credit_available(8, 0) == 8 && credit_available(0, 0) == 0, "no credit until a total arrives");
  EXPECT(credit_available(5, 4090) == 11, "totals wrap modulo 4096");
  EXPECT(credit_wrap(4096 + 3) == 3 && credit_wrap(-1) == 4095, "credit_wrap keeps 12 bits");
  EXPECT(credit_available(2048, 0) == 2048, "a write pool of 2048 is representable");
  int sizes[HOST_POOLS] = {8, 8, 8, 2, 2, 2047, 2047, 12, 16};
  bool table = true;
  for (int pool = 0; pool < HOST_POOLS; ++pool) table = table && kHostPoolSize[pool] == sizes[pool];
  EXPECT(table && kFabricPoolSize[0] == 32 && kFabricPoolSize[1] == 24, "pool sizes of the credit table");

  // pools returned by the model on each event
  BridgeModel model = ready_model();
  unsigned before[HOST_POOLS];
  for (unsigned pool = 0; pool < HOST_POOLS; ++pool) before[pool] = model.host_credit_total(0, pool);
  uint64_t line = line_on(1, 1);
  model.host_message(0, read(0, 1, line));
  take(model, 1);
  EXPECT(model.host_credit_total(0, 1) == before[1] + 1 && model.host_credit_total(0, 4) == before[4] + 1 &&
             model.host_credit_total(0, 7) == before[7],
         "a read returns its queue and rate credit when received, and keeps its response credit");
  model.response_departed(0);
  EXPECT(model.host_credit_total(0, 7) == before[7] + 1, "the response's departure returns pool 7");
  model.host_message(0, write(0, 0, line, 1));
  Forward sent = take(model, 1);
  EXPECT(sent.message.header.type == MSG_WRITE && model.host_credit_total(0, 6) == before[6],
         "the write credit stays taken while the entry lives");
  model.fabric_message(1, ack_of(sent.message));
  EXPECT(model.host_credit_total(0, 6) == before[6] + 1, "the write credit returns when the entry is freed");
}

void test_interface_examples() {
  // READ from requester 5, host tag 0x1234, line 0x12_3456_789A, link sequence 0x07
  std::vector<uint8_t> expected_read = {0xFB, 0x07, 0x01, 0x05, 0x34, 0x12, 0x9A, 0x78,
                                        0x56, 0x34, 0x12, 0x00, 0x00, 0x00, 0x35, 0x9F};
  EXPECT(frame_bytes(read(5, 0x1234, 0x123456789Aull), 0x07) == expected_read, "READ frame example, bytes and CRC");

  // WRITE from requester 33, sequence 0x0042, line 0xC1, tag 0x13C2A5, data 0x00 to 0x3F, link sequence 0x80
  Message write_example = write(33, 0x0042, 0xC1, 0);
  write_example.header.tag = Tag::unpack(0x13C2A5);
  std::vector<uint8_t> frame = frame_bytes(write_example, 0x80);
  std::vector<uint8_t> header(frame.begin() + 2, frame.begin() + 14);
  std::vector<uint8_t> expected_header = {0x03, 0x21, 0x42, 0x00, 0xC1, 0x00, 0x00, 0x00, 0x00, 0xA5, 0xC2, 0x13};
  EXPECT(write_example.header.tag.epoch == 1 && write_example.header.tag.generation == 0x3C &&
             write_example.header.tag.index == 0x2A5, "tag 0x13C2A5 is epoch 1, generation 0x3C, entry 0x2A5");
  EXPECT(header == expected_header, "WRITE header bytes example");
  EXPECT(frame.size() == 80 && frame[78] == 0xCB && frame[79] == 0xF4, "WRITE frame CRC-16 0xCBF4");

  // control word check bytes
  EXPECT(ack_word(0x25)[3] == 0x84 && ack_word(0x28)[3] == 0x6D && nak_word(0x10)[3] == 0x81,
         "ACK 0x25, ACK 0x28 and NAK 0x10 check bytes");
  EXPECT(credit_word(7, 8)[1] == 0x70 && credit_word(7, 8)[2] == 0x08 && credit_word(7, 8)[3] == 0x27 &&
             credit_word(5, 2048)[1] == 0x58 && credit_word(5, 2048)[3] == 0x19, "credit word examples");

  // port and bucket table
  struct Row {
    uint64_t line;
    unsigned port, bucket;
  } rows[] = {{0x0000000001ull, 1, 0x000}, {0x0000000101ull, 0, 0x080}, {0x00000000C1ull, 1, 0x060},
              {0x123456789Aull, 0, 0x546}, {0xFFFFFFFFFFull, 1, 0x7C0}};
  for (const Row& row : rows)
    EXPECT(port_of(row.line) == row.port && bucket_of(row.line) == row.bucket,
           "port and bucket example for line " + std::to_string(row.line));
}

// ordering rules, one by one, on the model

void test_new_read_forwarded() {
  BridgeModel model = ready_model();
  model.host_message(0, read(1, 7, line_on(0, 5)));
  Forward forward = take(model, 0);
  EXPECT(forward.message.header.type == MSG_READ && forward.transmit_class == CLASS_NEW, "idle line: read goes new");
  EXPECT(model.slice(0).counters.lookups == 1 && model.slice(0).counters.stalls == 0, "one lookup, no stall");
}

void test_read_stalls_until_ack() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(0, 9);
  model.host_message(0, write(0, 0, line, 1));
  Forward first = take(model, 0);
  model.host_message(0, read(1, 3, line, MSG_FLUSH));
  EXPECT(model.fabric_stream(0).empty() && model.slice(0).busy(line), "flush behind an outstanding write stalls");
  model.fabric_message(0, ack_of(first.message));
  Forward released = take(model, 0);
  EXPECT(released.message.header.type == MSG_FLUSH && released.transmit_class == CLASS_RELEASED,
         "the acknowledgment releases the flush in the released class");
  EXPECT(!model.slice(0).busy(line) && model.slice(0).outstanding(line) == 0, "line idle again");
}

void test_detach_older_on_ack() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(1, 2);
  Forward writes[3];
  for (unsigned i = 0; i < 3; ++i) {
    model.host_message(0, write(2, i, line, uint8_t(i)));
    writes[i] = take(model, 1);
  }
  EXPECT(writes[2].transmit_class == CLASS_WRITE && model.slice(1).outstanding(line) == 3,
         "writes to a line with only outstanding writes go at once");
  model.fabric_message(1, ack_of(writes[1].message));
  EXPECT(model.slice(1).outstanding(line) == 1 && model.slice(1).counters.deletes == 1,
         "the second write's acknowledgment detaches the first and the second");
  EXPECT(model.frontier(0).value(2) == 2, "the frontier passes both detached writes");
  model.host_message(0, control(MSG_FENCE, 2, 3));
  EXPECT(model.host_stream[0].empty(), "a fence beyond the youngest write waits");
  model.fabric_message(1, ack_of(writes[2].message));
  EXPECT(!model.host_stream[0].empty() && model.host_stream[0].back().message.header.type == MSG_FENCE_DONE &&
             model.host_stream[0].back().message.header.fence_frontier() == 3,
         "FENCE_DONE carries the frontier when the last write is acknowledged");
}

void test_stale_ack_after_detach() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(0, 4);
  model.host_message(0, write(0, 0, line, 1));
  Forward older = take(model, 0);
  model.host_message(0, write(0, 1, line, 2));
  Forward younger = take(model, 0);
  model.fabric_message(0, ack_of(younger.message));
  model.fabric_message(0, ack_of(older.message));
  EXPECT(model.slice(0).counters.stale_acks == 1, "the older write's late acknowledgment is stale");
  model.fabric_message(0, ack_of(younger.message));
  EXPECT(model.slice(0).counters.stale_acks == 2, "a second acknowledgment of one write is stale");
}

void test_stale_ack_before_reclaim() {
  ModelOptions options;
  options.immediate_reclaim = false;
  BridgeModel model(options);
  model.host_message(0, control(MSG_FRONTIER_SET, 0, 0));
  uint64_t line = line_on(0, 6);
  model.host_message(0, write(0, 0, line, 1));
  Forward sent = take(model, 0);
  model.fabric_message(0, ack_of(sent.message));
  EXPECT(model.slice(0).pending_reclaim() == 1 && model.frontier(0).value(0) == 0,
         "a detached entry is reported to the frontier only when it is freed");
  model.fabric_message(0, ack_of(sent.message));
  EXPECT(model.slice(0).counters.stale_acks == 1, "an acknowledgment of a detached entry not yet freed is stale");
  model.reclaim(0);
  EXPECT(model.frontier(0).value(0) == 1 && model.slice(0).pending_reclaim() == 0, "late reclaim frees and reports");
}

void test_generation_mismatch() {
  BridgeModel model = ready_model(Allocation::Lifo);
  uint64_t line = line_on(0, 8);
  model.host_message(0, write(0, 0, line, 1));
  Forward first = take(model, 0);
  Message wrong = ack_of(first.message);
  wrong.header.tag.generation ^= 1;
  model.fabric_message(0, wrong);
  EXPECT(model.slice(0).counters.stale_acks == 1 && model.slice(0).outstanding(line) == 1,
         "an acknowledgment with another generation is stale and deletes nothing");
  model.fabric_message(0, ack_of(first.message));
  model.host_message(0, write(0, 1, line, 2));
  Forward second = take(model, 0);
  EXPECT(second.message.header.tag.index == first.message.header.tag.index &&
             second.message.header.tag.generation == ((first.message.header.tag.generation + 1) & 0xFF),
         "a reused entry carries the next generation");
  model.fabric_message(0, ack_of(first.message));
  EXPECT(model.slice(0).counters.stale_acks == 2 && model.slice(0).outstanding(line) == 1,
         "the old generation's acknowledgment cannot delete the new write");
}

void test_rate_credit_epoch_mark() {
  BridgeModel model = ready_model();
  model.core_reset();
  model.host_stream[0].clear();
  model.host_stream[1].clear();
  unsigned before = model.host_credit_total(0, POOL_PORT0_READS);
  Message old_read = read(0, 1, line_on(0, 9));
  old_read.header.reserved = 0;
  model.host_message(0, old_read);
  EXPECT(model.host_credit_total(0, POOL_PORT0_READS) == before, "a read with the old epoch mark returns no rate credit");
  Message new_read = read(0, 2, line_on(0, 10));
  new_read.header.reserved = 1;
  model.host_message(0, new_read);
  EXPECT(model.host_credit_total(0, POOL_PORT0_READS) == before + 1, "a read with the current epoch mark returns one");
}

// A host model after EPOCH 0 with every pool granted, and a gap of a second after each message
struct HostBench {
  ErrorLog log;
  CheckerOptions checker_options;
  Checker checker{log, checker_options};
  Scenario scenario;
  LineSets lines;
  std::unique_ptr<HostModel> host;

  HostBench() {
    scenario.gap_min_ps = scenario.gap_max_ps = 1000000000000LL;
    lines = make_lines(scenario);
    host = std::make_unique<HostModel>(0, scenario, lines, checker, log);
    for (unsigned pool = 0; pool < HOST_POOLS; ++pool) host->credit(pool, unsigned(kHostPoolSize[pool]), 0);
    Message epoch;
    epoch.header.type = MSG_EPOCH;
    host->receive(epoch, 0);
  }
};

void test_host_answers_credit_at_once() {
  HostBench bench;
  Message message;
  EXPECT(bench.host->pull(&message, 1000), "the host sends its first message");
  EXPECT(!bench.host->pull(&message, 2000), "the host then waits out its gap");
  bench.host->credit(POOL_FENCE_QUEUE, unsigned(kHostPoolSize[POOL_FENCE_QUEUE]) + 1, 3000);
  EXPECT(bench.host->pull(&message, 3000), "a credit word that frees credit ends the wait at once");
  EXPECT(!bench.host->pull(&message, 4000), "without new credit the gap applies again");
  EXPECT(bench.log.count() == 0, "no host error");
}

// Reads at the rate grant, and a grant planted with three credits not yet received
void test_rate_grant_bound() {
  for (unsigned outstanding : {2u, 3u}) {
    EmulatorOptions options;
    options.wire.rate_outstanding = outstanding;
    EmulatorResult result = run_emulator("read_rate", 3, options);
    char text[240];
    std::snprintf(text, sizeof text, "    %u credits outstanding: %d reads of one link to one port in 10 us at most, "
                  "%d windows over 2 + t / 333 ns%s%s", outstanding, result.rate_reads_peak, result.rate_misses,
                  result.rate_misses ? ", first " : "", result.rate_report.c_str());
    note(text);
    if (outstanding == 2) {
      EXPECT(result.rate_misses == 0, "hosts keep to 2 + t / 333 ns reads a port: " + result.rate_report);
      EXPECT(result.errors == 0 && result.done, "the read_rate scenario passes with rate grants: " + result.first_error);
      EXPECT(result.rate_reads_peak >= 20, "the rate grants let a host read a port at 2 M a second or more");
    } else {
      EXPECT(result.rate_misses > 0, "three credits outstanding break the bound");
    }
  }
}

void test_epoch_after_core_reset() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(0, 3);
  model.host_message(0, write(0, 0, line, 1));
  Forward before = take(model, 0);
  EXPECT(before.message.header.tag.epoch == 0, "epoch 0 before any core reset");
  model.core_reset();
  bool epochs = true;
  for (unsigned link = 0; link < 2; ++link)
    epochs = epochs && model.host_stream[link].size() == 1 &&
             model.host_stream[link].front().message.header.type == MSG_EPOCH &&
             model.host_stream[link].front().message.header.epoch_value() == 1;
  EXPECT(epochs, "each requester link sends EPOCH 1 after the core reset");
  EXPECT(model.host_credit_total(0, POOL_PORT0_QUEUE) == 8, "credit totals restart");
  model.fabric_message(0, ack_of(before.message));
  EXPECT(model.slice(0).counters.stale_acks == 1, "an acknowledgment from before the reset is stale");
  model.host_message(0, write(0, 7, line, 2));
  EXPECT(model.protocol_errors(0) == 1 && model.fabric_stream(0).empty(),
         "a write before FRONTIER_SET is dropped and counted");
  model.host_message(0, control(MSG_FRONTIER_SET, 0, 7));
  model.host_message(0, write(0, 7, line, 2));
  Forward after = take(model, 0);
  EXPECT(after.message.header.tag.epoch == 1, "writes after the reset carry epoch 1");
  for (int i = 0; i < 3; ++i) model.core_reset();
  EXPECT(model.epoch() == 0, "the epoch counts modulo 4");
}

void test_window_drop() {
  BridgeModel model = ready_model();
  model.host_message(0, control(MSG_FRONTIER_SET, 1, 0xFF00));
  uint64_t line = line_on(1, 3);
  unsigned writes_before = model.host_credit_total(0, POOL_PORT1_WRITES);
  model.host_message(0, write(1, (0xFF00 + 1024) & 0xFFFF, line, 1));
  EXPECT(model.protocol_errors(0) == 1 && model.fabric_stream(1).empty(), "seq = frontier + 1024 is dropped");
  EXPECT(model.host_credit_total(0, POOL_PORT1_WRITES) == writes_before + 1, "a dropped write returns its credit");
  model.host_message(0, write(1, (0xFF00 + 1023) & 0xFFFF, line, 1));
  EXPECT(model.protocol_errors(0) == 1 && model.fabric_stream(1).size() == 1,
         "seq = frontier + 1023 is inside the window across the wrap");
  model.host_message(0, write(1, 0xFEFF, line, 1));
  EXPECT(model.protocol_errors(0) == 2, "a sequence just below the frontier is outside the window");
  model.host_message(0, write(33, 0, line, 1));
  EXPECT(model.protocol_errors(0) == 3, "a requester of the other link is refused");
}

void test_fence_completion() {
  BridgeModel model = ready_model();
  model.host_message(0, control(MSG_FRONTIER_SET, 3, 0xFFFE));
  model.host_message(0, control(MSG_FENCE, 3, 0xFFFE));
  EXPECT(model.host_stream[0].size() == 1 && model.host_stream[0].front().message.header.fence_frontier() == 0xFFFE,
         "a fence at the frontier completes at once");
  model.host_stream[0].clear();
  uint64_t line = line_on(0, 12);
  Forward writes[3];
  for (unsigned i = 0; i < 3; ++i) {
    model.host_message(0, write(3, (0xFFFE + i) & 0xFFFF, line_on(0, 12 + i), 1));
    writes[i] = take(model, 0);
  }
  model.host_message(0, control(MSG_FENCE, 3, 0x0001));
  model.fabric_message(0, ack_of(writes[0].message));
  model.fabric_message(0, ack_of(writes[2].message));
  EXPECT(model.host_stream[0].empty() && model.frontier(0).value(3) == 0xFFFF,
         "a gap at 0xFFFF holds the frontier and the fence");
  model.fabric_message(0, ack_of(writes[1].message));
  EXPECT(model.host_stream[0].size() == 1, "the fence completes when the frontier wraps past its sequence");
  const Header& done = model.host_stream[0].front().message.header;
  EXPECT(done.type == MSG_FENCE_DONE && done.seq == 0x0001 && done.fence_frontier() == 0x0001 && done.requester == 3,
         "FENCE_DONE carries the fence's sequence and the frontier");
  (void)line;
}

void test_release_order() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(0, 20);
  model.host_message(0, write(0, 0, line, 1));
  Forward first = take(model, 0);
  model.host_message(0, read(1, 1, line));
  model.host_message(0, write(0, 1, line, 2));
  model.host_message(0, read(2, 2, line, MSG_FLUSH));
  model.host_message(0, read(1, 3, line));
  model.host_message(0, write(0, 2, line, 3));
  model.host_message(0, read(3, 4, line));
  EXPECT(model.fabric_stream(0).empty() && model.slice(0).queued(line) == 6,
         "every request behind a stalled one waits, writes included");
  model.fabric_message(0, ack_of(first.message));
  Forward a = take(model, 0), b = take(model, 0);
  EXPECT(a.message.header.type == MSG_READ && a.transmit_class == CLASS_RELEASED && b.message.header.type == MSG_WRITE &&
             model.fabric_stream(0).empty(), "release stops behind the released write: R1 W2");
  model.fabric_message(0, ack_of(b.message));
  Forward c = take(model, 0), d = take(model, 0), e = take(model, 0);
  EXPECT(c.message.header.type == MSG_FLUSH && d.message.header.type == MSG_READ && d.message.header.seq == 3 &&
             e.message.header.type == MSG_WRITE && model.fabric_stream(0).empty(), "then F3 R4 W5");
  model.fabric_message(0, ack_of(e.message));
  Forward f = take(model, 0);
  EXPECT(f.message.header.seq == 4 && f.transmit_class == CLASS_RELEASED, "then R6");
  const auto& releases = model.slice(0).releases;
  std::vector<unsigned> types;
  for (const auto& record : releases) types.push_back(record.type);
  std::vector<unsigned> expected = {MSG_READ, MSG_WRITE, MSG_FLUSH, MSG_READ, MSG_WRITE, MSG_READ};
  EXPECT(types == expected, "the release order is the arrival order");
}

void test_write_to_busy_line() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(1, 30);
  model.host_message(0, write(0, 0, line, 1));
  Forward first = take(model, 1);
  model.host_message(0, read(1, 1, line));
  model.host_message(0, write(0, 1, line, 2));
  EXPECT(model.fabric_stream(1).empty() && model.slice(1).counters.stalls == 2,
         "a write behind a stalled read stalls, so it cannot pass the read");
  model.fabric_message(1, ack_of(first.message));
  Forward a = take(model, 1), b = take(model, 1);
  EXPECT(a.message.header.type == MSG_READ && b.message.header.type == MSG_WRITE, "read leaves before the write");
}

void test_resend_youngest_only() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(0, 40);
  model.host_message(0, write(0, 0, line, 1));
  Forward older = take(model, 0);
  model.host_message(0, write(0, 1, line, 2));
  Forward younger = take(model, 0);
  EXPECT(model.slice(0).timeout(older.message.header.tag) == Timeout::Refused,
         "a write superseded by a newer write of its line is never resent");
  EXPECT(model.slice(0).timeout(younger.message.header.tag) == Timeout::Queued, "the youngest write can be resent");
  EXPECT(model.slice(0).timeout(younger.message.header.tag) == Timeout::Busy, "one resend at a time per port");
  model.host_message(0, read(1, 1, line));
  EXPECT(model.fabric_stream(0).empty(), "a read behind the outstanding write stalls as usual");
  EXPECT(model.slice(0).cross_resend(), "the resend crosses");
  Forward copy = take(model, 0);
  EXPECT(copy.resend && copy.message.same_bits(younger.message) && model.fabric_stream(0).empty(),
         "the copy has the same tag and wakes nothing");
  model.fabric_message(0, ack_of(copy.message));
  Forward released = take(model, 0);
  EXPECT(released.message.header.type == MSG_READ && released.transmit_class == CLASS_RELEASED &&
             model.slice(0).outstanding(line) == 0 && model.slice(0).counters.stale_acks == 0,
         "the copy's acknowledgment completes both writes and releases the read");
  model.fabric_message(0, ack_of(older.message));
  EXPECT(model.slice(0).counters.stale_acks == 1, "the older write's acknowledgment is then stale");
}

void test_resend_superseded_while_waiting() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(0, 42);
  model.host_message(0, write(0, 0, line, 1));
  Forward first = take(model, 0);
  EXPECT(model.slice(0).timeout(first.message.header.tag) == Timeout::Queued, "the write times out");
  EXPECT(!model.slice(0).busy(line), "a waiting resend does not make the line busy");
  model.host_message(0, write(0, 1, line, 2));
  Forward newer = take(model, 0);
  EXPECT(newer.message.header.seq == 1 && newer.transmit_class == CLASS_WRITE && !newer.resend,
         "a write that arrives meanwhile is forwarded at once");
  EXPECT(model.slice(0).pending_resends() == 0 && model.slice(0).counters.resends_cancelled == 1 &&
             !model.slice(0).cross_resend() && model.fabric_stream(0).empty(),
         "and its crossing cancels the resend of the older write");
  model.fabric_message(0, ack_of(newer.message));
  EXPECT(model.slice(0).outstanding(line) == 0 && model.slice(0).counters.deletes == 1,
         "the newer write's acknowledgment completes both");
}

void test_resend_cancelled_by_delete() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(0, 41);
  model.host_message(0, write(0, 0, line, 1));
  Forward sent = take(model, 0);
  model.slice(0).resend_due(line);
  model.host_message(0, read(1, 0, line));
  model.fabric_message(0, ack_of(sent.message));
  EXPECT(model.slice(0).pending_resends() == 0 && !model.slice(0).cross_resend() &&
             model.slice(0).counters.resends_cancelled == 1, "the free cancels a queued resend");
  Forward read_out = take(model, 0);
  EXPECT(read_out.message.header.type == MSG_READ && model.fabric_stream(0).empty(), "and releases the line");

  // with late reclaim the detached entry is still held, so its resend may cross until the free
  ModelOptions options;
  options.immediate_reclaim = false;
  BridgeModel lazy(options);
  lazy.host_message(0, control(MSG_FRONTIER_SET, 0, 0));
  lazy.host_message(0, write(0, 0, line, 1));
  Forward lazy_sent = take(lazy, 0);
  lazy.slice(0).resend_due(line);
  lazy.fabric_message(0, ack_of(lazy_sent.message));
  lazy.host_message(0, write(0, 1, line, 2));
  Forward newer = take(lazy, 0);
  EXPECT(newer.message.header.seq == 1 && !lazy.slice(0).cross_resend() && lazy.fabric_stream(0).empty(),
         "a newer write supersedes a detached write that is not yet freed");
}

void test_overflow_list() {
  BridgeModel model = ready_model();
  unsigned bucket = 77;
  std::vector<uint64_t> lines;
  for (uint64_t i = 0; lines.size() < 9; ++i) lines.push_back(line_in_bucket(bucket, 0, 1000 + i));
  Forward first[9];
  for (unsigned i = 0; i < 8; ++i) {
    model.host_message(0, write(0, i, lines[i], uint8_t(i)));
    first[i] = take(model, 0);
  }
  EXPECT(model.slice(0).bucket_nodes(bucket) == 8, "eight line nodes fill the bucket");
  model.host_message(0, write(0, 8, lines[8], 8));
  first[8] = take(model, 0);
  EXPECT(first[8].message.header.line == lines[8] && model.slice(0).on_overflow(lines[8]) &&
             model.slice(0).counters.overflow_waits == 1 && model.slice(0).counters.stalls == 0,
         "a write to a ninth line is forwarded and its line kept on the overflow list");
  model.host_message(0, read(1, 0, lines[8]));
  model.host_message(0, write(1, 0, lines[8], 9));
  EXPECT(model.fabric_stream(0).size() == 0 && model.slice(0).queued(lines[8]) == 2,
         "reads of the overflow line stall on its outstanding write, as on any line");
  model.fabric_message(0, ack_of(first[3].message));
  EXPECT(model.slice(0).bucket_nodes(bucket) == 8 && !model.slice(0).on_overflow(lines[8]) &&
             model.slice(0).overflow_lines() == 0, "a freed node takes the oldest overflow line of its bucket");
  EXPECT(model.fabric_stream(0).empty(), "moving the line changes nothing on the link");
  model.fabric_message(0, ack_of(first[8].message));
  Forward a = take(model, 0), b = take(model, 0);
  EXPECT(a.message.header.type == MSG_READ && a.transmit_class == CLASS_RELEASED && b.message.header.type == MSG_WRITE &&
             b.message.header.requester == 1, "its acknowledgment releases the read, then the write");

  // an overflow line whose writes are all acknowledged leaves the list
  std::vector<uint64_t> more;
  for (uint64_t i = 0; more.size() < 1; ++i) more.push_back(line_in_bucket(bucket, 0, 5000 + i));
  model.host_message(0, write(0, 9, more[0], 1));
  Forward listed = take(model, 0);
  EXPECT(model.slice(0).on_overflow(more[0]) && model.slice(0).overflow_lines() == 1, "the bucket is full again");
  model.fabric_message(0, ack_of(listed.message));
  EXPECT(model.slice(0).overflow_lines() == 0, "its place frees when its writes are acknowledged");
}

void test_overflow_full_stops() {
  BridgeModel model = ready_model();
  unsigned bucket = 500;
  std::vector<uint64_t> lines;
  for (uint64_t i = 0; lines.size() < 8 + kOverflowLines + 1; ++i) lines.push_back(line_in_bucket(bucket, 1, 77 + i));
  Forward first[8 + kOverflowLines];
  for (unsigned i = 0; i < 8 + unsigned(kOverflowLines); ++i) {
    model.host_message(0, write(i % 4, i / 4, lines[i], uint8_t(i)));
    first[i] = take(model, 1);
  }
  Message next = write(0, 6, lines[8 + kOverflowLines], 1);
  EXPECT(model.slice(1).overflow_lines() == size_t(kOverflowLines) && model.slice(1).stopped() &&
             model.slice(1).counters.overflow_full == 1,
         "the lines beyond eight fill the overflow list, which stops the slice once");
  EXPECT(!model.accepts(0, next) && !model.accepts(0, read(0, 9, line_on(1, 999))),
         "with the list full the slice takes no request, read or write");
  EXPECT(model.accepts(0, read(0, 9, line_on(0, 999))), "the other slice goes on");
  model.fabric_message(1, ack_of(first[0].message));
  EXPECT(!model.slice(1).stopped() && model.slice(1).overflow_lines() == size_t(kOverflowLines - 1) &&
             model.accepts(0, next),
         "a freed bucket node takes an overflow line, and requests flow again");
  model.host_message(0, next);
  EXPECT(model.slice(1).stopped() && model.slice(1).counters.overflow_full == 2, "and the next new line fills it again");
  model.fabric_message(1, ack_of(first[4 + kOverflowLines].message));
  EXPECT(!model.slice(1).stopped(), "an overflow line whose write is acknowledged frees its place");
}

void test_stall_queue_full() {
  BridgeModel model = ready_model();
  uint64_t line = line_on(0, 123);
  model.host_message(0, write(0, 0, line, 1));
  Forward held = take(model, 0);
  for (unsigned i = 0; i < kStallQueue; ++i) model.host_message(0, read(1, i, line));
  EXPECT(model.slice(0).stalled() == kStallQueue && model.slice(0).stopped() &&
             !model.accepts(0, read(1, 999, line_on(0, 7))), "128 stalled requests stop the slice");
  model.fabric_message(0, ack_of(held.message));
  EXPECT(!model.slice(0).stopped() && model.slice(0).counters.released == kStallQueue &&
             model.fabric_stream(0).size() == kStallQueue, "the acknowledgment releases them all in order");
}

// the checker on hand-made traces

struct Bench {
  ErrorLog log;
  CheckerOptions options;
  Checker checker;
  long long now = 0;

  explicit Bench(const CheckerOptions& chosen = CheckerOptions()) : options(chosen), checker(log, chosen) {
    Message epoch;
    epoch.header.type = MSG_EPOCH;
    checker.host_received(0, epoch, 0);
    checker.host_received(1, epoch, 0);
    for (unsigned requester = 0; requester < 64; ++requester)
      checker.host_sent(requester >> 5, control(MSG_FRONTIER_SET, requester, 0), 0);
  }
  void host(const Message& message) { checker.host_sent(message.header.link(), message, now += 1000); }
  bool to_fabric(const Message& message) { return checker.fabric_received(port_of(message.header.line), message, now += 1000); }
  void from_fabric(const Message& message) { checker.fabric_sent(port_of(message.header.line), message, now += 1000); }
};

Message tagged(Message message, unsigned index, unsigned generation = 1, unsigned epoch = 0) {
  message.header.tag = Tag{epoch, generation, index};
  return message;
}

void test_checker_interleavings() {
  uint64_t line = line_on(0, 50);
  Message w = write(0, 0, line, 1), r = read(33, 5, line);

  // write from link 0 and read from link 1 arrive together: either order passes
  {
    Bench bench;
    bench.host(w);
    bench.host(r);
    bench.to_fabric(r);
    bench.to_fabric(tagged(w, 4));
    EXPECT(bench.log.count() == 0, "read processed before the write of the other link passes");
  }
  {
    Bench bench;
    bench.host(w);
    bench.host(r);
    bench.to_fabric(tagged(w, 4));
    bench.from_fabric(ack_of(tagged(w, 4)));
    bench.to_fabric(r);
    EXPECT(bench.log.count() == 0, "read stalled behind the write of the other link passes after the ack");
  }
  // reads between two writes may leave in any order
  {
    Bench bench;
    Message r2 = read(1, 6, line), r3 = read(34, 7, line);
    bench.host(r2);
    bench.host(r3);
    bench.to_fabric(r3);
    bench.to_fabric(r2);
    EXPECT(bench.log.count() == 0, "two reads of one line may swap");
  }
}

void test_checker_rejects() {
  uint64_t line = line_on(0, 60);
  Message w = write(0, 0, line, 1), r = read(1, 5, line);
  struct Case {
    const char* name;
    std::function<void(Bench&)> run;
  };
  std::vector<Case> cases = {
      {"read ahead of an earlier write of its link",
       [&](Bench& b) { b.host(w); b.host(r); b.to_fabric(r); }},
      {"read before the write's acknowledgment",
       [&](Bench& b) { b.host(w); b.host(r); b.to_fabric(tagged(w, 4)); b.to_fabric(r); }},
      {"corrupted write data",
       [&](Bench& b) { b.host(w); Message bad = tagged(w, 4); bad.data[9] ^= 1; b.to_fabric(bad); }},
      {"corrupted line bit",
       [&](Bench& b) { b.host(r); Message bad = r; bad.header.line ^= 2; b.to_fabric(bad); }},
      {"reserved bit set",
       [&](Bench& b) { b.host(r); Message bad = r; bad.header.reserved = 1; b.to_fabric(bad); }},
      {"wrong port", [&](Bench& b) { b.host(r); b.checker.fabric_received(1, r, 9000); }},
      {"duplicate read", [&](Bench& b) { b.host(r); b.to_fabric(r); b.to_fabric(r); }},
      {"invented read", [&](Bench& b) { b.to_fabric(r); }},
      {"wrong epoch", [&](Bench& b) { b.host(w); b.to_fabric(tagged(w, 4, 1, 1)); }},
      {"live index reused",
       [&](Bench& b) { Message w2 = write(0, 1, line_on(0, 61), 2); b.host(w); b.host(w2);
                       b.to_fabric(tagged(w, 4, 1)); b.to_fabric(tagged(w2, 4, 2)); }},
      {"generation not advanced",
       [&](Bench& b) { Message w2 = write(0, 1, line_on(0, 61), 2); b.host(w); b.host(w2);
                       b.to_fabric(tagged(w, 4, 1)); b.from_fabric(ack_of(tagged(w, 4, 1)));
                       b.to_fabric(tagged(w2, 4, 1)); }},
      {"resend without a timeout",
       [&](Bench& b) { b.host(w); b.to_fabric(tagged(w, 4)); b.to_fabric(tagged(w, 4)); }},
      {"writes of one link swapped",
       [&](Bench& b) { Message w2 = write(0, 1, line, 2); b.host(w); b.host(w2);
                       b.to_fabric(tagged(w2, 5)); }},
      {"write ahead of an earlier read of its link",
       [&](Bench& b) { Message w2 = write(0, 1, line, 2); b.host(r); b.host(w2); b.to_fabric(tagged(w2, 5)); }},
      {"read of one link split across a write of the other",
       [&](Bench& b) { Message r2 = read(1, 6, line), wo = write(32, 0, line, 7);
                       b.host(r); b.host(r2); b.host(wo); b.to_fabric(r2);
                       b.to_fabric(tagged(wo, 9)); }},
  };
  for (auto& test_case : cases) {
    Bench bench;
    test_case.run(bench);
    EXPECT(bench.log.count() > 0, std::string("checker misses: ") + test_case.name);
  }
}

void test_checker_resend_rules() {
  uint64_t line = line_on(0, 70);
  Message w1 = tagged(write(0, 0, line, 1), 1), w2 = tagged(write(0, 1, line, 2), 2);
  {
    CheckerOptions options;
    options.resend_timeout_ps = 10000000;
    options.resend_slack_ps = 1000000;
    Bench bench(options);
    bench.host(write(0, 0, line, 1));
    bench.host(write(0, 1, line, 2));
    bench.to_fabric(w1);
    bench.to_fabric(w2);
    bench.now += 20000000;
    bench.to_fabric(w2);
    EXPECT(bench.log.count() == 0, "resend of the youngest write after the timeout passes");
    bench.to_fabric(w2);
    EXPECT(bench.log.count() == 1, "resend before the timeout fails");
    bench.now += 20000000;
    bench.to_fabric(w1);
    EXPECT(bench.log.count() == 2, "resend of an older write fails");
    bench.from_fabric(ack_of(w2));
    bench.now += 300000000;
    bench.to_fabric(w2);
    EXPECT(bench.log.count() == 3, "resend long after the acknowledgment fails");
  }

  // with the transmit stream tapped, the timer runs from crossing entry
  CheckerOptions options;
  options.resend_timeout_ps = 10000000;
  options.resend_slack_ps = 1000000;
  {
    Bench bench(options);
    auto enter = [&](const Message& message) { bench.checker.fabric_tapped(0, message, CLASS_WRITE, bench.now += 1000); };
    bench.host(write(0, 0, line, 1));
    enter(w1);
    bench.now += 12000000;
    enter(w1);
    bench.to_fabric(w1);
    bench.to_fabric(w1);
    EXPECT(bench.log.count() == 0, "a copy that entered the crossing a timeout after the first passes, "
                                   "however close behind it it leaves");
    bench.now += 2000000;
    enter(w1);
    bench.to_fabric(w1);
    EXPECT(bench.log.count() == 1, "a copy that entered the crossing too early fails");
  }
  {
    Bench bench(options);
    auto enter = [&](const Message& message) { bench.checker.fabric_tapped(0, message, CLASS_WRITE, bench.now += 1000); };
    bench.host(write(0, 0, line, 1));
    bench.host(write(0, 1, line, 2));
    enter(w1);
    bench.to_fabric(w1);
    bench.now += 20000000;
    enter(w2);
    enter(w1);
    bench.to_fabric(w2);
    bench.to_fabric(w1);
    EXPECT(bench.log.count() == 1, "a copy that entered the crossing after a newer write of its line fails");
  }
  {
    Bench bench(options);
    auto enter = [&](const Message& message) { bench.checker.fabric_tapped(0, message, CLASS_WRITE, bench.now += 1000); };
    bench.host(write(0, 0, line, 1));
    enter(w1);
    bench.to_fabric(w1);
    bench.now += 20000000;
    bench.from_fabric(ack_of(w1));
    enter(w1);
    bench.to_fabric(w1);
    EXPECT(bench.log.count() == 0, "a copy that crossed just after the acknowledgment passes");
    bench.host(write(0, 1, line, 2));
    enter(w2);
    bench.to_fabric(w2);
    bench.now += 20000000;
    enter(w1);
    bench.to_fabric(w1);
    EXPECT(bench.log.count() == 1, "a copy of an acknowledged write after a newer write of its line fails");
  }
}

void test_checker_host_side() {
  uint64_t line = line_on(1, 80);
  Message w = write(2, 0, line, 1), r = read(2, 9, line);
  // fence completion before the write's acknowledgment
  {
    Bench bench;
    bench.host(w);
    bench.host(control(MSG_FENCE, 2, 1));
    bench.to_fabric(tagged(w, 3));
    Message done = control(MSG_FENCE_DONE, 2, 1);
    done.header.line = 1;
    bench.checker.host_received(0, done, bench.now += 1000);
    EXPECT(bench.log.count() == 1, "FENCE_DONE before the write is acknowledged fails");
  }
  // response order from one fabric port, and corrupted response data
  {
    Bench bench;
    Message r2 = read(3, 10, line);
    bench.host(r);
    bench.host(r2);
    bench.to_fabric(r);
    bench.to_fabric(r2);
    Message resp1 = r, resp2 = r2;
    resp1.header.type = resp2.header.type = MSG_READ_RESP;
    resp1.data = resp2.data = initial_line_data(line);
    bench.from_fabric(resp1);
    bench.from_fabric(resp2);
    EXPECT(bench.log.count() == 0, "fabric responses carry the line's data");
    bench.checker.host_received(0, resp2, bench.now += 1000);
    EXPECT(bench.log.count() == 1, "a response overtaking an earlier one from the same port fails");
    Message bad = resp1;
    bad.data[0] ^= 0x80;
    bench.checker.host_received(0, bad, bench.now += 1000);
    EXPECT(bench.log.count() == 2, "a corrupted response fails");
    Message epoch;
    epoch.header.type = MSG_EPOCH;
    epoch.header.line = 2;
    bench.checker.host_received(0, epoch, bench.now += 1000);
    EXPECT(bench.log.count() == 3, "an EPOCH without a core reset fails");
  }
}

void test_checker_merge_window() {
  uint64_t line = line_on(0, 90);
  Message w = write(0, 0, line, 1), r = read(33, 1, line);
  for (long long gap : {10000000LL, 300000000LL}) {
    Bench bench;
    bench.host(w);
    bench.now += gap;
    bench.host(r);
    bench.to_fabric(r);
    bool failed = bench.log.count() > 0;
    EXPECT(failed == (gap > bench.options.merge_window_ps),
           "a read may overtake another link's write only within the merge window");
  }
}

// whole scenarios against the timed emulator

bool run_clean(const std::string& scenario, int seed, const EmulatorOptions& options, std::string* why) {
  EmulatorResult result = run_emulator(scenario, seed, options);
  if (result.errors || !result.done || (scenario != "reset" && result.counter_misses)) {
    *why = scenario + " seed " + std::to_string(seed) + ": " + std::to_string(result.errors) + " errors, done " +
           std::to_string(result.done) + ", " + result.first_error + " " + result.counter_report;
    return false;
  }
  return true;
}

void test_scenarios_pass() {
  for (const std::string& scenario : scenario_names()) {
    int seeds = scenario == "long" ? 1 : 3;
    for (int seed = 1; seed <= seeds; ++seed) {
      std::string why;
      bool clean = run_clean(scenario, seed, EmulatorOptions(), &why);
      EXPECT(clean, why);
    }
  }
}

void test_scenarios_other_bridges() {
  // other entry allocation, untapped classes and strongly skewed link delays must pass as well
  EmulatorOptions lifo;
  lifo.model.allocation = Allocation::Lifo;
  EmulatorOptions random_entries;
  random_entries.model.allocation = Allocation::Random;
  random_entries.tap = false;
  EmulatorOptions skewed;
  skewed.latency_min_ps = 100000;
  skewed.latency_max_ps = 8000000;
  for (const char* scenario : {"short", "stall", "overflow", "resend", "long"}) {
    for (const EmulatorOptions* options : {&lifo, &random_entries, &skewed}) {
      std::string why;
      bool clean = run_clean(scenario, 11, *options, &why);
      EXPECT(clean, why);
    }
  }
}

void test_scenario_properties() {
  EmulatorResult quiet = run_emulator("no_collide", 2, EmulatorOptions());
  EXPECT(quiet.counters[0].stalls == 0 && quiet.counters[1].stalls == 0 && quiet.stall_high[0] == 0 &&
             quiet.stall_high[1] == 0, "no_collide never stalls, and the checker can tell");
  EmulatorResult hot = run_emulator("stall", 2, EmulatorOptions());
  EXPECT(hot.counters[0].stalls + hot.counters[1].stalls > 100, "stall makes many stalls");
  EmulatorResult full = run_emulator("overflow", 2, EmulatorOptions());
  EXPECT(full.counters[0].overflow_waits > 0 && full.overflow_high[0] > 0, "overflow fills its bucket");
  EmulatorResult lost = run_emulator("resend", 2, EmulatorOptions());
  EXPECT(lost.errors == 0 && lost.done, "a lost acknowledgment is recovered by a resend");
  EmulatorResult drops = run_emulator("window", 2, EmulatorOptions());
  EXPECT(drops.errors == 0 && drops.done, "window drops are expected");
  long long low = 0, high = 0;
  EXPECT(bm_counter_bounds("window_errors", 0, &low, &high) == 0 && low == 4 && high == 4,
         "four window errors expected on link 0");
  EXPECT(bm_configure("nonexistent", 1) != 0 && bm_errors() == 1 && bm_done() == 0,
         "an unknown scenario cannot pass");
}

void test_deterministic() {
  EmulatorResult a = run_emulator("short", 5, EmulatorOptions());
  EmulatorResult b = run_emulator("short", 5, EmulatorOptions());
  EXPECT(a.end_ps == b.end_ps && a.counters[0].lookups == b.counters[0].lookups &&
             a.counters[1].stale_acks == b.counters[1].stale_acks, "the same seed gives the same run");
}

// planted faults: each must be reported

void test_planted_faults() {
  struct Fault {
    const char* name;
    const char* scenario;
    EmulatorOptions options;
  };
  std::vector<Fault> faults;
  auto add = [&](const char* name, const char* scenario, std::function<void(EmulatorOptions&)> set) {
    EmulatorOptions options;
    set(options);
    faults.push_back(Fault{name, scenario, options});
  };
  add("write data bit flipped", "short", [](EmulatorOptions& o) { o.wire.corrupt_write = 30; });
  add("line bit flipped", "short", [](EmulatorOptions& o) { o.wire.corrupt_header = 40; });
  add("fabric message lost", "short", [](EmulatorOptions& o) { o.wire.drop_fabric = 50; });
  add("fabric message duplicated", "short", [](EmulatorOptions& o) { o.wire.duplicate_fabric = 60; });
  add("response data bit flipped", "short", [](EmulatorOptions& o) { o.wire.corrupt_response = 20; });
  add("host message lost", "short", [](EmulatorOptions& o) { o.wire.drop_host = 25; });
  add("host message duplicated", "short", [](EmulatorOptions& o) { o.wire.duplicate_host = 35; });
  add("fence completed early", "short", [](EmulatorOptions& o) { o.wire.early_fence = 3; });
  add("host granted beyond its pool", "short", [](EmulatorOptions& o) { o.wire.overgrant = true; });
  add("write queue served first", "stall", [](EmulatorOptions& o) { o.wire.ignore_priority = true; });
  add("reads ignore outstanding writes", "stall", [](EmulatorOptions& o) { o.model.faults.ignore_outstanding = true; });
  add("reads released ahead of a write", "stall", [](EmulatorOptions& o) { o.model.faults.release_reads_first = true; });
  add("generation not advanced", "short", [](EmulatorOptions& o) {
    o.model.faults.skip_generation = true;
    o.model.allocation = Allocation::Lifo;
  });
  add("acknowledgment detaches one write", "stall", [](EmulatorOptions& o) { o.model.faults.detach_single = true; });
  add("resend admitted without the supersede check", "resend_supersede",
      [](EmulatorOptions& o) { o.model.faults.resend_superseded = true; });
  for (const Fault& fault : faults) {
    EmulatorResult result = run_emulator(fault.scenario, 1, fault.options);
    bool caught = result.errors > 0 || !result.done || result.counter_misses > 0;
    EXPECT(caught, std::string("planted fault not caught: ") + fault.name);
    std::string first = result.errors ? result.first_error : result.counter_report;
    note("    " + std::string(fault.name) + ": " + std::to_string(result.errors) + " mismatches, " +
         std::to_string(result.counter_misses) + " counters outside bounds; " + first.substr(0, 110));
  }

  // a superseded write resent: the model with the fault, traced through the checker
  ModelOptions options;
  options.faults.resend_superseded = true;
  BridgeModel model(options);
  model.host_message(0, control(MSG_FRONTIER_SET, 0, 0));
  ErrorLog log;
  CheckerOptions checker_options;
  checker_options.resend_timeout_ps = 1000;
  Checker checker(log, checker_options);
  checker.host_sent(0, control(MSG_FRONTIER_SET, 0, 0), 0);
  uint64_t line = line_on(0, 3);
  long long now = 0;
  Tag first;
  for (unsigned i = 0; i < 2; ++i) {
    Message message = write(0, i, line, uint8_t(i));
    checker.host_sent(0, message, now += 10);
    model.host_message(0, message);
    Forward forward = take(model, 0);
    if (i == 0) first = forward.message.header.tag;
    checker.fabric_received(0, forward.message, now += 10);
  }
  model.slice(0).timeout(first);
  model.slice(0).cross_resend();
  checker.fabric_received(0, take(model, 0).message, now += 100000);
  EXPECT(log.count() > 0, "planted fault not caught: a superseded write resent");
}

void test_step_traces() {
  std::vector<StepTrace> cases;
  std::string problem;
  if (!load_step_traces("tests/cases", &cases, &problem)) {
    EXPECT(false, "step traces: " + problem);
    return;
  }
  size_t murphi = 0;
  for (const StepTrace& trace : cases) {
    std::string why;
    bool replayed = replay_step_trace(trace, &why);
    EXPECT(replayed, trace.file + ": " + why);
    if (trace.file.find("/murphi_") != std::string::npos) ++murphi;
  }
  note("    " + std::to_string(cases.size()) + " step traces replayed, " + std::to_string(murphi) +
       " of them Murphi counterexamples");

  // each resend counterexample fails on a model with its fault planted
  struct Planted {
    const char* file;
    ModelFaults faults;
  };
  ModelFaults admission, detached;
  admission.resend_superseded = true;
  detached.resend_after_acknowledgment = true;
  for (const Planted& planted : {Planted{"murphi_resend_superseded.txt", admission},
                                 Planted{"murphi_resend_after_acknowledgment.txt", detached}}) {
    auto trace = std::find_if(cases.begin(), cases.end(), [&](const StepTrace& candidate) {
      return candidate.file.size() >= std::strlen(planted.file) &&
             candidate.file.compare(candidate.file.size() - std::strlen(planted.file), std::string::npos,
                                    planted.file) == 0;
    });
    std::string failure;
    EXPECT(trace != cases.end() && !replay_step_trace(*trace, &failure, &planted.faults),
           std::string(planted.file) + " passes on a model with its fault planted");
    note("    " + std::string(planted.file) + " with its fault planted: " + failure);
  }
  EXPECT(cases.size() >= 3, "the model's own step traces are missing from tests/cases");

  // a trace with a wrong expectation, and one with an unknown step, must fail
  StepTrace wrong{"wrong", {"host 0 FRONTIER_SET 0 0 0", "host 0 WRITE 0 2 0", "expect_forward 0 WRITE 1 0 2 0"}};
  StepTrace unknown{"unknown", {"host 0 READ 0 2 0", "fly 0"}};
  StepTrace extra{"extra", {"host 0 READ 0 2 0 9"}};
  StepTrace superseded{"superseded", {"host 0 FRONTIER_SET 0 0 0", "host 0 WRITE 0 2 0", "host 0 WRITE 0 2 1",
                                      "timeout 0 0"}};
  std::string why;
  EXPECT(!replay_step_trace(wrong, &why), "a wrong expectation passes");
  EXPECT(!replay_step_trace(unknown, &why) && why.find("cannot parse") != std::string::npos, "an unknown step passes");
  EXPECT(!replay_step_trace(extra, &why), "a step with extra words passes");
  EXPECT(!replay_step_trace(superseded, &why) && why.find("queues no resend") != std::string::npos,
         "a timeout of a superseded write queues a resend");
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<Test> tests = {
      {"header packing", test_header_packing},
      {"data word layout and frame size", test_data_layout},
      {"port select", test_port_select},
      {"bucket hash", test_bucket_hash},
      {"CRC-16 of frames", test_crc16},
      {"CRC-8 of control words", test_crc8_control_words},
      {"credit arithmetic", test_credit_arithmetic},
      {"worked examples of the interface", test_interface_examples},
      {"rule 3: read to an idle line goes new", test_new_read_forwarded},
      {"rule 3: read stalls until the acknowledgment", test_read_stalls_until_ack},
      {"rule 7: acknowledgment detaches older writes", test_detach_older_on_ack},
      {"rule 7: stale acknowledgment after detach", test_stale_ack_after_detach},
      {"rule 7: stale acknowledgment before late reclaim", test_stale_ack_before_reclaim},
      {"rule 7: generation mismatch", test_generation_mismatch},
      {"rule 9: epoch after a core reset", test_epoch_after_core_reset},
      {"pools 3 and 4 count only reads with the current epoch mark", test_rate_credit_epoch_mark},
      {"the host answers a credit word at once", test_host_answers_credit_at_once},
      {"pools 3 and 4 hold hosts to 2 + t / 333 ns reads a port", test_rate_grant_bound},
      {"rule 9: window drop", test_window_drop},
      {"rule 10: fence completion", test_fence_completion},
      {"rule 5: release order of stalled requests", test_release_order},
      {"rule 4: write to a busy line", test_write_to_busy_line},
      {"rule 8: only a write that is not superseded is resent", test_resend_youngest_only},
      {"rule 8: a newer write cancels a waiting resend", test_resend_superseded_while_waiting},
      {"rule 8: a free cancels a waiting resend", test_resend_cancelled_by_delete},
      {"full bucket: overflow list", test_overflow_list},
      {"full bucket: overflow list full stops the slice", test_overflow_full_stops},
      {"stall queue full stops the slice", test_stall_queue_full},
      {"checker: allowed interleavings pass", test_checker_interleavings},
      {"checker: planted wrong messages fail", test_checker_rejects},
      {"checker: resend rules", test_checker_resend_rules},
      {"checker: host side", test_checker_host_side},
      {"checker: merge window", test_checker_merge_window},
      {"scenarios pass on the emulated bridge", test_scenarios_pass},
      {"scenarios pass on other allocations and skews", test_scenarios_other_bridges},
      {"scenario properties", test_scenario_properties},
      {"seeded runs repeat", test_deterministic},
      {"planted bridge faults are caught", test_planted_faults},
      {"step traces and Murphi counterexamples replay", test_step_traces},
  };
  const char* only = argc > 1 ? argv[1] : nullptr;
  int passed = 0, failed = 0;
  for (const Test& test : tests) {
    if (only && std::string(test.name).find(only) == std::string::npos) continue;
    failures.clear();
    notes.clear();
    std::printf("%-55s ", test.name);
    std::fflush(stdout);
    test.body();
    if (failures.empty()) {
      std::printf("ok\n");
      ++passed;
    } else {
      std::printf("FAILED\n");
      for (const std::string& failure : failures) std::printf("    %s\n", failure.c_str());
      ++failed;
    }
    for (const std::string& text : notes) std::printf("%s\n", text.c_str());
    std::fflush(stdout);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
