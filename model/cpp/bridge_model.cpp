// Bridge transaction model
#include "bridge_model.h"

#include <algorithm>
#include <stdexcept>

namespace bridge {

// tracker slice

TrackerSlice::TrackerSlice(unsigned port, Allocation allocation, uint64_t seed, const ModelFaults* faults)
    : port_(port), allocation_(allocation), random_(seed), faults_(faults), generation_(kEntries, 0) {
  reset(0);
}

void TrackerSlice::reset(unsigned epoch) {
  epoch_ = epoch & 3u;
  entries_.assign(kEntries, Entry());
  free_.clear();
  for (int i = 0; i < kEntries; ++i) free_.push_back(i);
  reclaim_.clear();
  lines_.clear();
  bucket_count_.assign(kBuckets, 0);
  overflow_.clear();
  stalled_ = 0;
  newest_write_.clear();
  exempt_.assign(kEntries, false);
  resend_entry_ = -1;
  forwards.clear();
  done.clear();
}

bool TrackerSlice::accepts(const Message&) const { return !stopped(); }

bool TrackerSlice::stopped() const {
  return overflow_.size() >= size_t(kOverflowLines) || stalled_ >= kStallQueue || free_.empty();
}

void TrackerSlice::stall(LineRecord& record, const Waiting& waiting) {
  record.queue.push_back(waiting);
  ++stalled_;
  ++counters.stalls;
}

int TrackerSlice::allocate() {
  if (free_.empty()) throw std::runtime_error("tracker slice: no free entry (host exceeded its write credit)");
  int entry;
  if (allocation_ == Allocation::Lifo) {
    entry = free_.back();
    free_.pop_back();
  } else if (allocation_ == Allocation::Random) {
    size_t position = size_t(random_.below(free_.size()));
    entry = free_[position];
    free_.erase(free_.begin() + long(position));
  } else {
    entry = free_.front();
    free_.pop_front();
  }
  if (!(faults_ && faults_->skip_generation)) generation_[entry] = (generation_[entry] + 1) & 0xFFu;
  entries_[entry].generation = generation_[entry];
  return entry;
}

Tag TrackerSlice::tag_of(int entry) const { return Tag{epoch_, entries_[entry].generation, unsigned(entry)}; }

void TrackerSlice::forward(const Request& request, int transmit_class, int entry, bool resend) {
  Forward out;
  out.message = request.message;
  out.message.header.reserved = 0;
  out.message.header.tag = entry >= 0 ? tag_of(entry) : Tag();
  if (!out.message.is_long()) out.message.data = LineData{};
  out.transmit_class = transmit_class;
  out.request_id = request.id;
  out.resend = resend;
  forwards.push_back(out);

  // a new or released write supersedes every older write of its line, and cancels a resend of one
  if (request.message.header.type == MSG_WRITE && !resend) {
    uint64_t line = request.message.header.line;
    // the slice names only a live write in its supersede field, never a detached one
    for (int index = 0; index < kEntries; ++index)
      if (entries_[index].state == DETACHED && entries_[index].request.message.header.line == line &&
          !superseded(unsigned(index)))
        exempt_[index] = true;
    entries_[entry].crossing = next_crossing_++;
    exempt_[entry] = false;
    newest_write_[line] = entries_[entry].crossing;
    bool cancel = resend_entry_ >= 0 && resend_entry_ != entry && !exempt_[resend_entry_] &&
                  entries_[resend_entry_].request.message.header.line == line;
    if (cancel && !(faults_ && faults_->resend_superseded)) {
      resend_entry_ = -1;
      ++counters.resends_cancelled;
    }
  }
}

// Live as the retention unit sees it: a delete ends the entry there at once, long before the slice frees it
bool TrackerSlice::retained(unsigned entry) const {
  const EntryState state = entries_[entry].state;
  return state == OUTSTANDING || (state == DETACHED && faults_ && faults_->resend_after_acknowledgment);
}

bool TrackerSlice::superseded(unsigned entry) const {
  const Entry& record = entries_[entry];
  if (exempt_[entry]) return false;
  auto found = newest_write_.find(record.request.message.header.line);
  return found == newest_write_.end() || found->second != record.crossing;
}

bool TrackerSlice::request(const Request& request) {
  if (!accepts(request.message)) return false;
  const Header& header = request.message.header;
  // A lookup is the probe of a READ or FLUSH; a WRITE counts as an insert
  if (header.type != MSG_WRITE) ++counters.lookups;
  auto found = lines_.find(header.line);

  // stall or forward a read or flush
  if (header.type != MSG_WRITE) {
    if (found != lines_.end()) {
      LineRecord& record = found->second;
      bool blocked = !record.queue.empty();
      if (!record.outstanding.empty() && !(faults_ && faults_->ignore_outstanding)) blocked = true;
      if (blocked) {
        stall(record, Waiting{request, -1});
        return true;
      }
    }
    forward(request, CLASS_NEW, -1, false);
    return true;
  }

  // give every write its entry on arrival
  int entry = allocate();
  entries_[entry].state = QUEUED;
  entries_[entry].request = request;
  ++counters.inserts;
  if (found != lines_.end() && busy(header.line)) {
    stall(found->second, Waiting{request, entry});
    return true;
  }

  // a new line takes a bucket node, or a place on the overflow list when its bucket is full
  LineRecord& record = lines_[header.line];
  unsigned bucket = bucket_of(header.line);
  if (!record.node && !record.overflow) {
    if (bucket_count_[bucket] >= unsigned(kBucketNodes)) {
      record.overflow = true;
      overflow_.push_back(header.line);
      ++counters.overflow_waits;
      if (overflow_.size() == size_t(kOverflowLines)) ++counters.overflow_full;
    } else {
      record.node = true;
      ++bucket_count_[bucket];
    }
  }
  entries_[entry].state = OUTSTANDING;
  record.outstanding.push_back(entry);
  forward(request, CLASS_WRITE, entry, false);
  return true;
}

void TrackerSlice::examine(uint64_t line, LineRecord& record) {
  while (!record.queue.empty()) {
    Waiting head = record.queue.front();
    if (head.request.message.header.type == MSG_WRITE) {
      // planted fault: reads behind the write leave ahead of it
      if (faults_ && faults_->release_reads_first) {
        for (auto it = record.queue.begin() + 1; it != record.queue.end();) {
          if (it->request.message.header.type != MSG_WRITE) {
            forward(it->request, CLASS_RELEASED, -1, false);
            releases.push_back(ReleaseRecord{line, it->request.id, it->request.message.header.type, CLASS_RELEASED});
            ++counters.released;
            --stalled_;
            it = record.queue.erase(it);
          } else {
            ++it;
          }
        }
      }
      record.queue.pop_front();
      entries_[head.entry].state = OUTSTANDING;
      record.outstanding.push_back(head.entry);
      forward(head.request, CLASS_WRITE, head.entry, false);
      releases.push_back(ReleaseRecord{line, head.request.id, MSG_WRITE, CLASS_WRITE});
      ++counters.released;
      --stalled_;
      continue;
    }
    if (!record.outstanding.empty()) break;
    record.queue.pop_front();
    forward(head.request, CLASS_RELEASED, -1, false);
    releases.push_back(ReleaseRecord{line, head.request.id, head.request.message.header.type, CLASS_RELEASED});
    ++counters.released;
    --stalled_;
  }
}

void TrackerSlice::drop_if_idle(uint64_t line) {
  auto found = lines_.find(line);
  if (found == lines_.end()) return;
  LineRecord& record = found->second;
  if (record.outstanding.empty() && record.queue.empty()) free_node(line);
}

void TrackerSlice::free_node(uint64_t line) {
  LineRecord& record = lines_[line];
  unsigned bucket = bucket_of(line);
  bool had_node = record.node, listed = record.overflow;
  lines_.erase(line);
  if (listed) overflow_.remove(line);
  if (had_node) {
    --bucket_count_[bucket];
    move_into_bucket(bucket);
  }
}

void TrackerSlice::move_into_bucket(unsigned bucket) {
  for (auto it = overflow_.begin(); it != overflow_.end(); ++it) {
    if (bucket_of(*it) != bucket) continue;
    LineRecord& record = lines_[*it];
    record.overflow = false;
    record.node = true;
    ++bucket_count_[bucket];
    overflow_.erase(it);
    return;
  }
}

bool TrackerSlice::acknowledge(const Tag& tag) {
  if (tag.epoch != epoch_ || tag.index >= unsigned(kEntries)) {
    ++counters.stale_acks;
    return false;
  }
  Entry& entry = entries_[tag.index];
  if (entry.state != OUTSTANDING || entry.generation != tag.generation) {
    ++counters.stale_acks;
    return false;
  }
  uint64_t line = entry.request.message.header.line;
  LineRecord& record = lines_[line];
  auto position = std::find(record.outstanding.begin(), record.outstanding.end(), int(tag.index));

  // detach the entry and every older entry of its line in one step
  auto first = (faults_ && faults_->detach_single) ? position : record.outstanding.begin();
  ++counters.deletes;
  for (auto it = first; it <= position; ++it) {
    entries_[*it].state = DETACHED;
    reclaim_.push_back(*it);
  }

  // the delete reaches the retention unit, which ends a resend of the entry in progress
  if (resend_entry_ == int(tag.index) && !(faults_ && faults_->resend_after_acknowledgment)) {
    resend_entry_ = -1;
    ++counters.resends_cancelled;
  }
  record.outstanding.erase(first, position + 1);

  examine(line, record);
  drop_if_idle(line);
  return true;
}

Timeout TrackerSlice::timeout(const Tag& tag) {
  if (tag.epoch != epoch_ || tag.index >= unsigned(kEntries)) return Timeout::Refused;
  const Entry& entry = entries_[tag.index];
  if (!retained(tag.index) || entry.generation != tag.generation) return Timeout::Refused;
  if (superseded(tag.index) && !(faults_ && faults_->resend_superseded)) return Timeout::Refused;
  if (resend_entry_ >= 0) return Timeout::Busy;
  resend_entry_ = int(tag.index);
  return Timeout::Queued;
}

bool TrackerSlice::resend_due(uint64_t line) {
  Tag tag;
  return youngest(line, &tag) && timeout(tag) == Timeout::Queued;
}

bool TrackerSlice::cross_resend() {
  if (resend_entry_ < 0) return false;
  int entry = resend_entry_;
  resend_entry_ = -1;

  // admit the copy only while its entry is held and no newer write of its line has crossed
  if (!retained(unsigned(entry)) || (superseded(unsigned(entry)) && !(faults_ && faults_->resend_superseded))) {
    ++counters.resends_cancelled;
    return false;
  }
  forward(entries_[entry].request, CLASS_WRITE, entry, true);
  ++counters.resends;
  return true;
}

size_t TrackerSlice::reclaim(size_t limit) {
  size_t count = 0;
  while (!reclaim_.empty() && count < limit) {
    int index = reclaim_.front();
    reclaim_.pop_front();
    const Header& header = entries_[index].request.message.header;
    done.push_back(DonePair{header.requester, header.seq, entries_[index].request.link});
    if (resend_entry_ == index) {
      resend_entry_ = -1;
      ++counters.resends_cancelled;
    }
    entries_[index].state = FREE;
    free_.push_back(index);
    ++count;
  }
  return count;
}

size_t TrackerSlice::outstanding(uint64_t line) const {
  auto found = lines_.find(line);
  return found == lines_.end() ? 0 : found->second.outstanding.size();
}

size_t TrackerSlice::queued(uint64_t line) const {
  auto found = lines_.find(line);
  return found == lines_.end() ? 0 : found->second.queue.size();
}

bool TrackerSlice::busy(uint64_t line) const {
  auto found = lines_.find(line);
  if (found == lines_.end()) return false;
  return !found->second.queue.empty();
}

bool TrackerSlice::on_overflow(uint64_t line) const {
  auto found = lines_.find(line);
  return found != lines_.end() && found->second.overflow;
}

size_t TrackerSlice::bucket_nodes(unsigned bucket) const { return bucket_count_[bucket]; }

std::vector<uint64_t> TrackerSlice::lines_with_outstanding() const {
  std::vector<uint64_t> result;
  for (const auto& item : lines_)
    if (!item.second.outstanding.empty()) result.push_back(item.first);
  return result;
}

bool TrackerSlice::youngest(uint64_t line, Tag* tag) const {
  auto found = lines_.find(line);
  if (found == lines_.end() || found->second.outstanding.empty()) return false;
  *tag = tag_of(found->second.outstanding.back());
  return true;
}

// frontier

Frontier::Frontier(unsigned link) : link_(link), state_(kRequestersPerLink) {}

void Frontier::reset() {
  state_.assign(kRequestersPerLink, State());
  fences_.clear();
  fence_done.clear();
}

void Frontier::set(unsigned requester, unsigned value) {
  State& state = state_[requester & 31u];
  state.set = true;
  state.value = value & 0xFFFFu;
  state.acknowledged.assign(kWindow, false);
  complete_fences();
}

bool Frontier::is_set(unsigned requester) const { return state_[requester & 31u].set; }

unsigned Frontier::value(unsigned requester) const { return state_[requester & 31u].value; }

bool Frontier::in_window(unsigned requester, unsigned seq) const {
  const State& state = state_[requester & 31u];
  return state.set && ((seq - state.value) & 0xFFFFu) < unsigned(kWindow);
}

void Frontier::done(unsigned requester, unsigned seq) {
  State& state = state_[requester & 31u];
  if (!state.set || ((seq - state.value) & 0xFFFFu) >= unsigned(kWindow)) return;
  state.acknowledged[seq % kWindow] = true;
  bool advanced = false;
  while (state.acknowledged[state.value % kWindow]) {
    state.acknowledged[state.value % kWindow] = false;
    state.value = (state.value + 1) & 0xFFFFu;
    advanced = true;
  }
  if (advanced) complete_fences();
}

void Frontier::fence(unsigned requester, unsigned seq) {
  fences_.push_back(Fence{requester, seq & 0xFFFFu});
  complete_fences();
}

void Frontier::complete_fences() {
  for (auto it = fences_.begin(); it != fences_.end();) {
    const State& state = state_[it->requester & 31u];
    if (state.set && ((state.value - it->seq) & 0xFFFFu) < 32768u) {
      Message message;
      message.header.type = MSG_FENCE_DONE;
      message.header.requester = it->requester;
      message.header.seq = it->seq;
      message.header.line = state.value;
      fence_done.push_back(message);
      it = fences_.erase(it);
    } else {
      ++it;
    }
  }
}

// whole bridge

BridgeModel::BridgeModel(const ModelOptions& options) : options_(options) {
  for (unsigned port = 0; port < 2; ++port)
    slices_.emplace_back(port, options_.allocation, mix64(options_.seed + port), &options_.faults);
  for (unsigned link = 0; link < 2; ++link) {
    frontiers_.emplace_back(link);
    host_stream[link].push_back(HostOutput{epoch_message(), SOURCE_FRONTIER});
  }
}

Message BridgeModel::epoch_message() const {
  Message epoch;
  epoch.header.type = MSG_EPOCH;
  epoch.header.line = epoch_;
  return epoch;
}

unsigned BridgeModel::host_credit_total(unsigned link, unsigned pool) const {
  return credit_wrap(kHostPoolSize[pool] + returned_[link][pool]);
}

void BridgeModel::give_credit(unsigned link, unsigned pool, unsigned count) {
  returned_[link][pool] = credit_wrap(returned_[link][pool] + count);
}

bool BridgeModel::accepts(unsigned link, const Message& message) const {
  unsigned type = message.header.type;
  if (type != MSG_READ && type != MSG_FLUSH && type != MSG_WRITE) return true;
  if (type == MSG_WRITE && !frontiers_[link].in_window(message.header.requester, message.header.seq)) return true;
  return slices_[port_of(message.header.line)].accepts(message);
}

void BridgeModel::host_message(unsigned link, const Message& message) {
  const Header& header = message.header;
  bool own_requester = header.link() == link;
  switch (header.type) {
    case MSG_READ:
    case MSG_FLUSH:
    case MSG_WRITE: {
      unsigned port = port_of(header.line);
      give_credit(link, port);

      // The rate grants count a read or flush when it is received with the current epoch mark
      if (header.type != MSG_WRITE && (header.reserved & 3u) == epoch_) give_credit(link, POOL_PORT0_READS + port);
      bool window_ok = own_requester && (header.type != MSG_WRITE ||
                                         frontiers_[link].in_window(header.requester, header.seq));
      if (!window_ok) {
        // a dropped request returns every credit it took
        if (own_requester) ++window_errors_[link];
        else ++dropped_[link];
        if (header.type == MSG_WRITE) give_credit(link, POOL_PORT0_WRITES + port);
        else give_credit(link, POOL_RESPONSES);
        return;
      }
      Request request;
      request.id = next_id_++;
      request.link = link;
      request.message = message;
      if (!slices_[port].request(request))
        throw std::runtime_error("bridge model: request popped while its slice takes none");
      collect(port);
      return;
    }
    case MSG_FENCE:
      give_credit(link, POOL_FENCE_QUEUE);
      if (!own_requester) {
        ++dropped_[link];
        give_credit(link, POOL_FENCES);
        return;
      }
      frontiers_[link].fence(header.requester, header.seq);
      collect(0);
      return;
    case MSG_FRONTIER_SET:
      give_credit(link, POOL_FENCE_QUEUE);
      if (!own_requester) {
        ++dropped_[link];
        return;
      }
      frontiers_[link].set(header.requester, header.seq);
      collect(0);
      return;
    default:
      ++dropped_[link];
      return;
  }
}

void BridgeModel::fabric_message(unsigned port, const Message& message) {
  switch (message.header.type) {
    case MSG_WRITE_ACK:
      slices_[port].acknowledge(message.header.tag);
      collect(port);
      return;
    case MSG_READ_RESP:
    case MSG_FLUSH_DONE: {
      HostOutput out;
      out.message = message;
      out.message.header.reserved = 0;
      if (!out.message.is_long()) out.message.data = LineData{};
      out.source = int(port);
      host_stream[message.header.link()].push_back(out);
      return;
    }
    default:
      return;
  }
}

void BridgeModel::reclaim(unsigned port, size_t limit) {
  slices_[port].reclaim(limit);
  collect(port);
}

void BridgeModel::collect(unsigned port) {
  TrackerSlice& slice = slices_[port];
  if (options_.immediate_reclaim) slice.reclaim(SIZE_MAX);
  while (!slice.done.empty()) {
    DonePair pair = slice.done.front();
    slice.done.pop_front();
    frontiers_[pair.link].done(pair.requester, pair.seq);
    give_credit(pair.link, POOL_PORT0_WRITES + port);
  }
  for (unsigned link = 0; link < 2; ++link) {
    Frontier& frontier = frontiers_[link];
    while (!frontier.fence_done.empty()) {
      host_stream[link].push_back(HostOutput{frontier.fence_done.front(), SOURCE_FRONTIER});
      frontier.fence_done.pop_front();
      give_credit(link, POOL_FENCES);
    }
  }
}

void BridgeModel::core_reset() {
  epoch_ = (epoch_ + 1) & 3u;
  for (auto& slice : slices_) slice.reset(epoch_);
  for (auto& frontier : frontiers_) frontier.reset();
  for (unsigned link = 0; link < 2; ++link) {
    for (unsigned pool = 0; pool < HOST_POOLS; ++pool) returned_[link][pool] = 0;
    host_stream[link].clear();
    host_stream[link].push_back(HostOutput{epoch_message(), SOURCE_FRONTIER});
  }
}


void BridgeModel::response_departed(unsigned link) { give_credit(link, POOL_RESPONSES); }

}  // namespace bridge
