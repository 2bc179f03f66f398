// Bridge output checker
#include "checker.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace bridge {

namespace {

std::string text(const char* format, ...) {
  char buffer[512];
  va_list arguments;
  va_start(arguments, format);
  std::vsnprintf(buffer, sizeof buffer, format, arguments);
  va_end(arguments);
  return buffer;
}

bool same_request(const Header& a, const Header& b) {
  return a.type == b.type && a.requester == b.requester && a.seq == b.seq && a.line == b.line;
}

std::string tag_text(const Tag& tag) { return text("e%u g%u i%u", tag.epoch, tag.generation, tag.index); }

}  // namespace

void ErrorLog::error(long long time, const std::string& message) {
  ++count_;
  last_ = text("%.3f us: ", double(time) / 1e6) + message;
  if (first_.size() < 20) first_.push_back(last_);
}

void ErrorLog::clear() {
  count_ = 0;
  last_.clear();
  first_.clear();
}

Checker::Checker(ErrorLog& log, const CheckerOptions& options) : log_(log), options_(options) {}

void Checker::fail(long long time, const std::string& message) { log_.error(time, message); }

Checker::ReadKey Checker::read_key(const Header& header) {
  unsigned type = header.type;
  if (type == MSG_READ_RESP) type = MSG_READ;
  if (type == MSG_FLUSH_DONE) type = MSG_FLUSH;
  return ReadKey(header.requester, type, header.seq, header.line);
}

Checker::LineState& Checker::line_state(unsigned port, uint64_t line) {
  auto& lines = ports_[port].lines;
  auto found = lines.find(line);
  if (found != lines.end()) return found->second;
  LineState& state = lines[line];
  state.wire_data = initial_line_data(line);
  return state;
}

// stimulus

void Checker::host_sent(unsigned link, const Message& message, long long time) {
  const Header& header = message.header;
  switch (header.type) {
    case MSG_READ:
    case MSG_FLUSH:
    case MSG_WRITE: {
      unsigned port = port_of(header.line);
      PortState& state = ports_[port];
      bool accepted = header.link() == link;
      if (accepted && header.type == MSG_WRITE) {
        const RequesterTrack& track = requesters_[header.requester];
        if (!track.set) {
          accepted = false;
        } else {
          bool low = ((header.seq - track.reported) & 0xFFFFu) < unsigned(kWindow);
          bool high = ((header.seq - track.high) & 0xFFFFu) < unsigned(kWindow);
          if (low != high)
            fail(time, text("stimulus fault: WRITE req %u seq 0x%04x is inside the window for some frontier values "
                            "and outside for others", header.requester, header.seq));
          accepted = low && high;
        }
      }
      if (!accepted) {
        if (header.link() == link) window_drops_[link].push_back(time);
        else protocol_drops_[link].push_back(time);
        return;
      }
      LineState& line = line_state(port, header.line);
      Item item;
      item.id = next_id_++;
      item.link = link;
      item.message = message;
      item.delivered = time;
      item.write = header.type == MSG_WRITE;
      item.epoch = epoch_;
      item.order = line.next_order[link]++;
      line.unsent[link].push_back(item);
      ++state.delivered_requests;
      if (!item.write) ++state.delivered_lookups;
      if (item.write) {
        ++state.delivered_writes;
        if (!line.in_bucket) {
          line.in_bucket = true;
          state.bucket_lines[bucket_of(header.line)].push_back(header.line);
        }
      }
      return;
    }
    case MSG_FENCE:
      if (header.link() != link) {
        protocol_drops_[link].push_back(time);
        return;
      }
      requesters_[header.requester].fences.push_back(Fence{header.seq, time, false});
      return;
    case MSG_FRONTIER_SET: {
      if (header.link() != link) {
        protocol_drops_[link].push_back(time);
        return;
      }
      RequesterTrack& track = requesters_[header.requester];
      track.set = true;
      track.high = track.reported = header.seq;
      track.done.assign(65536, false);
      return;
    }
    default:
      protocol_drops_[link].push_back(time);
      return;
  }
}

void Checker::mark_done(unsigned requester, unsigned seq) {
  RequesterTrack& track = requesters_[requester];
  if (!track.set || ((seq - track.high) & 0xFFFFu) >= 32768u) return;
  track.done[seq & 0xFFFFu] = true;
  while (track.done[track.high]) {
    track.done[track.high] = false;
    track.high = (track.high + 1) & 0xFFFFu;
  }
}

void Checker::fabric_sent(unsigned port, const Message& message, long long time) {
  PortState& state = ports_[port];
  const Header& header = message.header;
  switch (header.type) {
    case MSG_WRITE_ACK: {
      auto found = state.tag_to_write.find(header.tag.packed());
      if (found == state.tag_to_write.end() || state.writes[found->second].detached) {
        state.stale_times.push_back(time);
        return;
      }
      // detach the acknowledged write and every older write of its line, as the tracker will
      WriteRecord& acknowledged = state.writes[found->second];
      LineState& line = line_state(port, acknowledged.line);
      auto position = std::find(line.live.begin(), line.live.end(), found->second);
      if (position == line.live.end()) {
        fail(time, "checker fault: acknowledged write is not live on its line");
        return;
      }
      // one delete for each acknowledgment that matches, whatever it detaches
      state.detach_times.push_back(time);
      for (auto it = line.live.begin(); it <= position; ++it) {
        WriteRecord& write = state.writes[*it];
        write.detached = true;
        write.detach_time = time;
        mark_done(write.message.header.requester, write.message.header.seq);
      }
      line.live.erase(line.live.begin(), position + 1);
      line.last_detach_time = time;
      return;
    }
    case MSG_READ_RESP:
    case MSG_FLUSH_DONE: {
      responses_[port][header.link()].push_back(Response{message, false});
      auto found = reads_.find(read_key(header));
      if (found == reads_.end()) {
        fail(time, "fabric model fault: response to a request that was never forwarded: " + message.describe());
        return;
      }
      for (ReadRecord& record : found->second) {
        if (record.responded) continue;
        record.responded = true;
        if (header.type == MSG_READ_RESP && record.data != message.data)
          fail(time, "fabric model fault: READ_RESP data is not the line's data when the read left: " +
                         message.describe());
        return;
      }
      fail(time, "fabric model fault: second response to one read: " + message.describe());
      return;
    }
    default:
      return;
  }
}

// fabric link outputs

void Checker::fabric_tapped(unsigned port, const Message& message, int transmit_class, long long time) {
  tapping_[port] = true;
  if (transmit_class < CLASS_NEW || transmit_class > CLASS_WRITE) {
    fail(time, text("fabric %u transmit stream: class %d is not defined: ", port, transmit_class) +
                   message.describe());
    return;
  }
  ports_[port].taps[transmit_class].push_back(Tap{message, time});
}

int Checker::tapped_class(unsigned port, const Message& message, long long time, long long* entered) {
  if (!tapping_[port]) return -1;
  auto& taps = ports_[port].taps;
  for (int c = 0; c < 3; ++c) {
    if (!taps[c].empty() && taps[c].front().message.same_bits(message)) {
      if (entered) *entered = taps[c].front().time;
      taps[c].pop_front();
      return c;
    }
  }
  for (int c = 0; c < 3; ++c) {
    for (auto it = taps[c].begin(); it != taps[c].end(); ++it) {
      if (it->message.same_bits(message)) {
        fail(time, text("fabric %u: message left ahead of an earlier one of transmit class %d, which is late or lost: ", port, c) +
                       message.describe());
        if (entered) *entered = it->time;
        taps[c].erase(it);
        return c;
      }
    }
  }
  fail(time, text("fabric %u: message on the link never entered the transmit stream: ", port) + message.describe());
  return -1;
}

bool Checker::fabric_received(unsigned port, const Message& message, long long time) {
  const Header& header = message.header;
  PortState& state = ports_[port];
  ++state.checked;
  int errors = log_.count();
  if (header.reserved != 0)
    fail(time, text("fabric %u: reserved header bits set: ", port) + message.describe());
  if (header.type != MSG_READ && header.type != MSG_FLUSH && header.type != MSG_WRITE) {
    fail(time, text("fabric %u: type %u is not carried to the fabric: ", port, header.type) + message.describe());
    return false;
  }
  if (port_of(header.line) != port) {
    fail(time, text("fabric %u: line belongs to port %u: ", port, port_of(header.line)) + message.describe());
    return false;
  }
  if (header.type == MSG_WRITE) check_write(port, message, time);
  else check_read(port, message, time);
  return log_.count() == errors;
}

bool Checker::check_read(unsigned port, const Message& message, long long time) {
  const Header& header = message.header;
  PortState& state = ports_[port];
  LineState& line = line_state(port, header.line);
  unsigned link = header.link();
  bool ok = true;
  if (header.tag.packed() != 0) {
    fail(time, "fabric tag of a read or flush is not zero: " + message.describe());
    ok = false;
  }
  auto same = [&](const Item& item) { return same_request(item.message.header, header); };
  std::deque<Item>& queue = line.unsent[link];
  auto found = std::find_if(queue.begin(), queue.end(), same);

  ReadRecord record;
  record.forwarded = true;
  record.port = port;
  record.sent = time;
  record.data = line.wire_data;

  // a request delivered before a core reset may or may not appear
  if (found == queue.end()) {
    auto optional = std::find_if(line.optional.begin(), line.optional.end(), same);
    if (optional == line.optional.end()) {
      fail(time, text("fabric %u: unexpected %s (never delivered, or sent twice): ", port, type_name(header.type)) +
                     message.describe());
      return false;
    }
    line.optional.erase(optional);
    record.optional = true;
    reads_[read_key(header)].push_back(record);
    ++state.sent_requests;
    ++state.sent_lookups;
    tapped_class(port, message, time);
    return ok;
  }
  Item item = *found;

  // same link: no earlier write of the line may still be held
  for (const Item& other : queue) {
    if (other.order >= item.order) break;
    if (other.write) {
      fail(time, text("fabric %u: %s left ahead of WRITE seq 0x%04x of its line delivered earlier on link %u: ", port,
                      type_name(header.type), other.message.header.seq, link) + message.describe());
      ok = false;
      break;
    }
  }

  // other link: writes delivered a merge window earlier are ahead
  for (const Item& other : line.unsent[1 - link]) {
    if (other.write && other.delivered + window() < item.delivered) {
      fail(time, text("fabric %u: %s overtook WRITE seq 0x%04x of its line delivered %.3f us earlier on link %u: ",
                      port, type_name(header.type), other.message.header.seq,
                      double(item.delivered - other.delivered) / 1e6, 1 - link) + message.describe());
      ok = false;
      break;
    }
  }

  // the write ahead of the read must be acknowledged
  bool may_stall = false, must_stall = false;
  if (line.last_write >= 0) {
    const WriteRecord& write = state.writes[line.last_write];
    if (!write.detached) {
      fail(time, text("fabric %u: %s left while WRITE %s of its line is unacknowledged: ", port, type_name(header.type),
                      tag_text(write.message.header.tag).c_str()) + message.describe());
      ok = false;
      may_stall = true;
    } else {
      may_stall = item.delivered <= write.detach_time + window();
      must_stall = item.delivered + window() < write.detach_time;
    }
  }

  // class from the transmit stream, when the testbench taps it
  int transmit_class = tapped_class(port, message, time);
  if (transmit_class == CLASS_WRITE) {
    fail(time, text("fabric %u: read or flush in the write class: ", port) + message.describe());
  } else if (transmit_class == CLASS_RELEASED) {
    if (!may_stall) {
      fail(time, text("fabric %u: released %s could not have stalled: ", port, type_name(header.type)) +
                     message.describe());
    }
    if (line.released_segment[link] == line.segments && item.order < line.last_released_order[link])
      fail(time, text("fabric %u: released requests of one line left out of arrival order: ", port) +
                     message.describe());
    if (line.new_segment[link] == line.segments && item.order > line.last_new_order[link])
      fail(time, text("fabric %u: released %s arrived after a new read of its line that did not stall: ", port,
                      type_name(header.type)) + message.describe());
    line.released_segment[link] = line.segments;
    line.last_released_order[link] = item.order;
  } else if (transmit_class == CLASS_NEW) {
    if (must_stall)
      fail(time, text("fabric %u: %s was not stalled although it arrived before its line's acknowledgment: ", port,
                      type_name(header.type)) + message.describe());
    if (line.new_segment[link] == line.segments && item.order < line.last_new_order[link])
      fail(time, text("fabric %u: new requests of one line left out of arrival order: ", port) + message.describe());
    if (line.released_segment[link] == line.segments && item.order < line.last_released_order[link])
      fail(time, text("fabric %u: new %s arrived before a released request of its line: ", port,
                      type_name(header.type)) + message.describe());
    line.new_segment[link] = line.segments;
    line.last_new_order[link] = item.order;
  }

  // stall bounds
  if (transmit_class >= 0) {
    if (transmit_class == CLASS_RELEASED) {
      ++state.stalls.low;
      ++state.stalls.high;
      line.segment_may_stall = true;
    }
  } else {
    if (must_stall) ++state.stalls.low;
    if (may_stall) {
      ++state.stalls.high;
      line.segment_may_stall = true;
    }
  }

  queue.erase(found);
  line.watermark[link] = std::max(line.watermark[link], item.order + 1);
  reads_[read_key(header)].push_back(record);
  ++state.sent_requests;
  ++state.sent_lookups;
  return ok;
}

void Checker::bound_overflow(unsigned port, uint64_t line_address, const Item& item, long long time) {
  PortState& state = ports_[port];
  LineState& line = line_state(port, line_address);
  if (!line.live.empty()) return;
  unsigned bucket = bucket_of(line_address);
  unsigned possible = 0, definite = 0;
  for (uint64_t other_address : state.bucket_lines[bucket]) {
    if (other_address == line_address) continue;
    LineState& other = line_state(port, other_address);
    bool maybe = false, surely = false;
    for (const Item& pending : other.unsent[0])
      if (pending.write && pending.delivered <= time) maybe = true;
    for (const Item& pending : other.unsent[1])
      if (pending.write && pending.delivered <= time) maybe = true;
    auto& history = other.history;
    history.erase(std::remove_if(history.begin(), history.end(),
                                 [&](int index) {
                                   const WriteRecord& write = state.writes[index];
                                   return write.detached && write.detach_time + 4 * window() < time;
                                 }),
                  history.end());
    for (int index : history) {
      const WriteRecord& write = state.writes[index];
      if (!write.detached || write.detach_time + window() >= item.delivered) maybe = true;
      if (write.copies.front() <= item.delivered && (!write.detached || write.detach_time > time)) surely = true;
    }
    possible += maybe;
    definite += surely;
  }
  bool new_line = line.last_detach_time + window() < item.delivered;
  if (possible >= unsigned(kBucketNodes)) ++state.overflow.high;
  if (definite >= unsigned(kBucketNodes) && new_line) ++state.overflow.low;
}

bool Checker::check_write(unsigned port, const Message& message, long long time) {
  const Header& header = message.header;
  PortState& state = ports_[port];
  LineState& line = line_state(port, header.line);
  unsigned link = header.link();
  bool ok = true;

  // Another copy of a known write is a resend. Its entry must still be held and no newer write of its line
  // may have entered the crossing ahead of it. Writes leave in crossing order, so on the link that means it
  // is still the youngest write of its line. The timer runs from crossing entry, which the tap gives.
  // Without the tap the departure times stand in, which holds while no copy waits for fabric credit
  // longer than the timeout.
  auto known = state.tag_to_write.find(header.tag.packed());
  if (known != state.tag_to_write.end() && state.writes[known->second].message.same_bits(message)) {
    int index = known->second;
    WriteRecord& write = state.writes[index];
    long long entered = time;
    int transmit_class = tapped_class(port, message, time, &entered);
    if (options_.resend_timeout_ps <= 0) {
      fail(time, text("fabric %u: WRITE sent again with no resend timeout set: ", port) + message.describe());
      ok = false;
    } else {
      if (line.last_write != index) {
        fail(time, text("fabric %u: resent WRITE was superseded by a newer write of its line: ", port) +
                       message.describe());
        ok = false;
      }
      long long since = entered - write.entered;
      if (since + options_.resend_slack_ps < options_.resend_timeout_ps) {
        fail(time, text("fabric %u: WRITE resent %.3f us after its last copy entered the crossing: ", port,
                        double(since) / 1e6) + message.describe());
        ok = false;
      }
      if (write.detached && write.detach_time + window() < time) {
        fail(time, text("fabric %u: WRITE resent %.3f us after its acknowledgment: ", port,
                        double(time - write.detach_time) / 1e6) + message.describe());
        ok = false;
      }
      if (write.detached) ++state.late_resends;
    }
    write.copies.push_back(time);
    write.entered = entered;
    ++state.resends;
    if (transmit_class >= 0 && transmit_class != CLASS_WRITE)
      fail(time, text("fabric %u: resent WRITE in class %d: ", port, transmit_class) + message.describe());
    return ok;
  }

  // first copy of a delivered write
  auto same = [&](const Item& item) { return same_request(item.message.header, header); };
  std::deque<Item>& queue = line.unsent[link];
  auto found = std::find_if(queue.begin(), queue.end(), same);
  bool regular = found != queue.end();
  Item item;
  if (regular) {
    item = *found;
  } else {
    auto optional = std::find_if(line.optional.begin(), line.optional.end(), same);
    if (optional == line.optional.end()) {
      fail(time, text("fabric %u: unexpected WRITE (never delivered, sent twice, or a corrupted resend): ", port) +
                     message.describe());
      return false;
    }
    item = *optional;
    line.optional.erase(optional);
  }
  if (item.message.data != message.data) {
    fail(time, text("fabric %u: WRITE data differs from the host's: sent %s, expected %s", port,
                    hex_data(message.data).c_str(), hex_data(item.message.data).c_str()));
    ok = false;
  }

  if (regular) {
    // same link: every earlier request of the line has left, and no later one
    for (const Item& other : queue) {
      if (other.order >= item.order) break;
      fail(time, text("fabric %u: WRITE left ahead of %s seq 0x%04x of its line delivered earlier on link %u: ", port,
                      type_name(other.message.header.type), other.message.header.seq, link) + message.describe());
      ok = false;
      break;
    }
    if (line.watermark[link] > item.order) {
      fail(time, text("fabric %u: WRITE left after a later request of its line from link %u: ", port, link) +
                     message.describe());
      ok = false;
    }

    // other link: the requests before this write form a prefix of that link's order
    unsigned other_link = 1 - link;
    const std::deque<Item>& other_queue = line.unsent[other_link];
    if (!other_queue.empty() && other_queue.front().order < line.watermark[other_link]) {
      const Item& held = other_queue.front();
      fail(time, text("fabric %u: WRITE left while %s seq 0x%04x of its line from link %u is held behind a later "
                      "request of that link that already left: ", port, type_name(held.message.header.type),
                      held.message.header.seq, other_link) + message.describe());
      ok = false;
    }
    for (const Item& other : other_queue) {
      if (other.delivered + window() < item.delivered) {
        fail(time, text("fabric %u: WRITE overtook %s seq 0x%04x of its line delivered %.3f us earlier on link %u: ",
                        port, type_name(other.message.header.type), other.message.header.seq,
                        double(item.delivered - other.delivered) / 1e6, other_link) + message.describe());
        ok = false;
        break;
      }
    }
  }

  // fabric tag
  const Tag& tag = header.tag;
  bool current = tag.epoch == epoch_;
  if (!current && (regular || tag.epoch != item.epoch)) {
    fail(time, text("fabric %u: WRITE carries epoch %u, expected %u: ", port, tag.epoch, epoch_) + message.describe());
    ok = false;
  }
  if (current) {
    int owner = state.index_owner[tag.index];
    if (owner >= 0 && !state.writes[owner].detached) {
      fail(time, text("fabric %u: WRITE uses entry %u, still held by unacknowledged WRITE req %u seq 0x%04x: ", port,
                      tag.index, state.writes[owner].message.header.requester,
                      state.writes[owner].message.header.seq) + message.describe());
      ok = false;
    }
    int previous = state.index_generation[tag.index];
    if (options_.generation_step && previous >= 0 && tag.generation != ((unsigned(previous) + 1) & 0xFFu)) {
      fail(time, text("fabric %u: entry %u generation went from %d to %u: ", port, tag.index, previous,
                      tag.generation) + message.describe());
      ok = false;
    }
  }

  // a write that passes a due resend of its line supersedes it
  if (current && line.last_write >= 0 && options_.resend_timeout_ps > 0) {
    const WriteRecord& previous = state.writes[line.last_write];
    if (!previous.detached && previous.entered + options_.resend_timeout_ps <= time) ++state.superseding_writes;
  }

  int index = int(state.writes.size());
  WriteRecord write;
  write.message = message;
  write.era = era_;
  write.line = header.line;
  write.delivered = item.delivered;
  write.copies.push_back(time);
  write.entered = time;
  write.regular = regular;
  if (regular) {
    write.possibly_stalled = line.segment_may_stall;
    if (write.possibly_stalled) ++state.stalls.high;
    bound_overflow(port, header.line, item, time);
  }
  state.writes.push_back(write);
  if (current) {
    state.index_owner[tag.index] = index;
    state.index_generation[tag.index] = int(tag.generation);
    state.tag_to_write[tag.packed()] = index;
    ++line.segments;
    line.last_write = index;
    line.live.push_back(index);
    line.history.push_back(index);
    line.segment_may_stall = write.possibly_stalled;
  }
  line.wire_data = message.data;
  if (regular) {
    queue.erase(found);
    line.watermark[link] = std::max(line.watermark[link], item.order + 1);
  }
  ++state.first_copies;
  ++state.sent_requests;

  long long entered = time;
  int transmit_class = tapped_class(port, message, time, &entered);
  if (transmit_class >= 0) state.writes[index].entered = entered;
  if (transmit_class >= 0 && transmit_class != CLASS_WRITE)
    fail(time, text("fabric %u: WRITE in class %d: ", port, transmit_class) + message.describe());
  return ok;
}

// requester link outputs

bool Checker::host_received(unsigned link, const Message& message, long long time) {
  const Header& header = message.header;
  ++host_checked_[link];
  int errors = log_.count();
  if (header.reserved != 0) fail(time, text("link %u: reserved header bits set: ", link) + message.describe());
  switch (header.type) {
    case MSG_READ_RESP:
    case MSG_FLUSH_DONE: {
      if (header.link() != link) {
        fail(time, text("link %u: response for a requester of link %u: ", link, header.link()) + message.describe());
        return false;
      }
      bool matched = false;
      for (unsigned port = 0; port < 2 && !matched; ++port) {
        std::deque<Response>& queue = responses_[port][link];
        for (size_t i = 0; i < queue.size(); ++i) {
          if (!queue[i].message.same_bits(message)) continue;
          bool in_order = std::all_of(queue.begin(), queue.begin() + long(i),
                                      [](const Response& response) { return response.optional; });
          if (in_order) {
            queue.erase(queue.begin(), queue.begin() + long(i) + 1);
          } else {
            fail(time, text("link %u: response left ahead of an earlier response of fabric port %u, which is late or lost: ", link, port) +
                           message.describe());
            queue.erase(queue.begin() + long(i));
          }
          matched = true;
          break;
        }
      }
      if (!matched)
        fail(time, text("link %u: unexpected %s (corrupted, never sent by the fabric, or delivered twice): ", link,
                        type_name(header.type)) + message.describe());
      break;
    }
    case MSG_FENCE_DONE: {
      if (header.link() != link || header.tag.packed() != 0 || (header.line >> 16) != 0) {
        fail(time, text("link %u: malformed FENCE_DONE: ", link) + message.describe());
        break;
      }
      // a fence from before a core reset may share the sequence of a later one
      RequesterTrack& track = requesters_[header.requester];
      auto fence = std::find_if(track.fences.begin(), track.fences.end(), [&](const Fence& candidate) {
        return candidate.seq == header.seq && !candidate.optional;
      });
      if (fence == track.fences.end())
        fence = std::find_if(track.fences.begin(), track.fences.end(),
                             [&](const Fence& candidate) { return candidate.seq == header.seq; });
      if (fence == track.fences.end()) {
        fail(time, text("link %u: FENCE_DONE with no pending fence: ", link) + message.describe());
        break;
      }
      unsigned frontier = header.fence_frontier();
      if (!fence->optional) {
        if (((frontier - header.seq) & 0xFFFFu) >= 32768u)
          fail(time, text("link %u: FENCE_DONE with frontier 0x%04x below its sequence: ", link, frontier) +
                         message.describe());
        if (((frontier - track.reported) & 0xFFFFu) > ((track.high - track.reported) & 0xFFFFu))
          fail(time, text("link %u: FENCE_DONE frontier 0x%04x passes unacknowledged writes (acknowledged up to "
                          "0x%04x, last frontier 0x%04x): ", link, frontier, track.high, track.reported) +
                         message.describe());
        else
          track.reported = frontier;
      }
      track.fences.erase(fence);
      break;
    }
    case MSG_EPOCH: {
      Header expected;
      expected.type = MSG_EPOCH;
      expected.line = header.line & 3u;
      Message clean;
      clean.header = expected;
      if (!clean.same_bits(message)) fail(time, text("link %u: malformed EPOCH: ", link) + message.describe());
      unsigned value = header.epoch_value();
      if (epoch_expected_[link] > 0) {
        if (value != epoch_) fail(time, text("link %u: EPOCH %u, expected %u", link, value, epoch_));
        epoch_expected_[link] = 0;
      } else {
        fail(time, text("link %u: unexpected EPOCH %u", link, value));
      }
      break;
    }
    default:
      fail(time, text("link %u: type %u is not carried to a host: ", link, header.type) + message.describe());
      break;
  }
  return log_.count() == errors;
}

bool Checker::take_read(const Header& response, ReadExpectation* expectation) {
  auto found = reads_.find(read_key(response));
  if (found == reads_.end() || found->second.empty()) return false;
  ReadRecord record = found->second.front();
  found->second.pop_front();
  if (found->second.empty()) reads_.erase(found);
  expectation->forwarded = record.forwarded;
  expectation->optional = record.optional;
  expectation->data = record.data;
  return true;
}

bool Checker::acknowledged_below(unsigned requester, unsigned seq) const {
  const RequesterTrack& track = requesters_[requester & 63u];
  return track.set && ((track.high - seq) & 0xFFFFu) < 32768u;
}

// core reset

void Checker::core_reset(long long time) {
  ++era_;
  epoch_ = (epoch_ + 1) & 3u;
  for (PortState& state : ports_) {
    // An acknowledgment that the fabric sent shortly before the reset may reach the slice after it,
    // where its epoch is old, so it counts as a delete or as a stale acknowledgment.
    for (long long sent : state.detach_times)
      if (sent + window() >= time) ++state.reset_ambiguous;
    for (auto& item : state.lines) {
      LineState& line = item.second;
      for (unsigned link = 0; link < 2; ++link) {
        for (Item& pending : line.unsent[link]) {
          pending.optional = true;
          line.optional.push_back(pending);
        }
        line.unsent[link].clear();
        line.watermark[link] = line.next_order[link];
        line.new_segment[link] = line.released_segment[link] = ~0u;
      }
      line.segments = 0;
      line.last_write = -1;
      line.live.clear();
      line.history.clear();
      line.segment_may_stall = false;
    }
    state.tag_to_write.clear();
    std::fill(state.index_owner.begin(), state.index_owner.end(), -1);
    std::fill(state.index_generation.begin(), state.index_generation.end(), -1);
    state.optional_requests = 0;
  }
  for (auto& item : reads_)
    for (ReadRecord& record : item.second) record.optional = true;
  for (auto& by_port : responses_)
    for (auto& queue : by_port)
      for (Response& response : queue) response.optional = true;
  for (RequesterTrack& track : requesters_) {
    track.set = false;
    for (Fence& fence : track.fences) fence.optional = true;
  }
  epoch_expected_[0] = epoch_expected_[1] = 1;
}

// end of run

bool Checker::quiescent(std::vector<std::string>* pending) const {
  bool idle = true;
  auto note = [&](const std::string& message) {
    idle = false;
    if (pending && pending->size() < 20) pending->push_back(message);
  };
  for (unsigned port = 0; port < 2; ++port) {
    const PortState& state = ports_[port];
    for (const auto& item : state.lines) {
      const LineState& line = item.second;
      for (unsigned link = 0; link < 2; ++link)
        for (const Item& held : line.unsent[link])
          note(text("fabric %u: never sent: ", port) + held.message.describe());
      for (int index : line.live)
        note(text("fabric %u: never acknowledged: ", port) + state.writes[index].message.describe());
    }
  }
  for (const auto& item : reads_)
    for (const ReadRecord& record : item.second)
      if (!record.optional)
        note(text("response never reached the host: req %u seq 0x%04x line 0x%010llx", std::get<0>(item.first),
                  std::get<2>(item.first), (unsigned long long)std::get<3>(item.first)));
  for (unsigned port = 0; port < 2; ++port)
    for (unsigned link = 0; link < 2; ++link)
      for (const Response& response : responses_[port][link])
        if (!response.optional)
          note(text("response from fabric %u never reached link %u: ", port, link) + response.message.describe());
  for (unsigned requester = 0; requester < 64; ++requester)
    for (const Fence& fence : requesters_[requester].fences)
      if (!fence.optional) note(text("fence req %u seq 0x%04x never completed", requester, fence.seq));
  for (unsigned link = 0; link < 2; ++link)
    if (epoch_expected_[link] > 0) note(text("link %u: EPOCH never arrived", link));
  return idle;
}

void Checker::finish(long long time) {
  std::vector<std::string> pending;
  quiescent(&pending);
  for (const std::string& message : pending) fail(time, "at the end: " + message);
}

CounterBounds Checker::counter(const std::string& name, unsigned index, long long now, bool quiet) const {
  CounterBounds bounds;
  bounds.known = true;
  long long delay = quiet ? kQuietProcessingPs : window();
  auto settled = [&](const std::vector<long long>& times) {
    uint64_t count = 0;
    for (long long time : times)
      if (time + delay < now) ++count;
    return count;
  };
  if (name == "window_errors" || name == "messages_dropped") {
    if (index > 1) return CounterBounds();
    const std::vector<long long>& drops = name == "window_errors" ? window_drops_[index] : protocol_drops_[index];
    bounds.low = quiet ? drops.size() : settled(drops);
    bounds.high = drops.size();
    return bounds;
  }
  if (index > 1) return CounterBounds();
  const PortState& state = ports_[index];
  if (name == "lookups") {
    bounds.low = state.sent_lookups;
    bounds.high = state.delivered_lookups;
  } else if (name == "inserts") {
    bounds.low = state.first_copies;
    bounds.high = state.delivered_writes;
  } else if (name == "deletes") {
    bounds.low = quiet ? state.detach_times.size() : settled(state.detach_times);
    bounds.low -= std::min<uint64_t>(bounds.low, state.reset_ambiguous);
    bounds.high = state.detach_times.size();
  } else if (name == "stale_acks") {
    bounds.low = settled(state.stale_times);
    bounds.high = state.stale_times.size() + state.reset_ambiguous;
  } else if (name == "stalls") {
    bounds.low = state.stalls.low;
    bounds.high = state.stalls.high;
  } else if (name == "released") {
    // every stalled request is released before the run can end
    bounds.low = quiet ? state.stalls.low : 0;
    bounds.high = state.stalls.high;
  } else if (name == "overflow_waits") {
    bounds.low = state.overflow.low;
    bounds.high = state.overflow.high;
  } else {
    return CounterBounds();
  }
  return bounds;
}

std::string Checker::statistics() const {
  std::string result;
  for (unsigned port = 0; port < 2; ++port) {
    const PortState& state = ports_[port];
    result += text("fabric %u: %llu checked, %llu first writes, %llu resends (%llu after the acknowledgment), "
                   "%llu writes past a due resend, %zu deletes, %zu stale acks%s\n", port,
                   (unsigned long long)state.checked, (unsigned long long)state.first_copies,
                   (unsigned long long)state.resends, (unsigned long long)state.late_resends,
                   (unsigned long long)state.superseding_writes, state.detach_times.size(), state.stale_times.size(),
                   tapping_[port] ? ", classes checked" : ", classes not tapped");
  }
  for (unsigned link = 0; link < 2; ++link)
    result += text("link %u: %llu checked, %zu window errors and %zu other drops expected\n", link,
                   (unsigned long long)host_checked_[link], window_drops_[link].size(), protocol_drops_[link].size());
  return result;
}

}  // namespace bridge
