// Step traces replayed on the model
#include "step_trace.h"

#include <dirent.h>

#include <algorithm>
#include <fstream>
#include <map>
#include <sstream>

#include "../bridge_model.h"

namespace bridge {

namespace {

bool type_of(const std::string& name, unsigned* type) {
  static const std::map<std::string, unsigned> names = {
      {"READ", MSG_READ},   {"FLUSH", MSG_FLUSH},         {"WRITE", MSG_WRITE},
      {"FENCE", MSG_FENCE}, {"FRONTIER_SET", MSG_FRONTIER_SET}};
  auto found = names.find(name);
  if (found == names.end()) return false;
  *type = found->second;
  return true;
}

uint64_t counter_value(const SliceCounters& counters, const std::string& name, bool* known) {
  *known = true;
  if (name == "lookups") return counters.lookups;
  if (name == "inserts") return counters.inserts;
  if (name == "deletes") return counters.deletes;
  if (name == "stale_acks") return counters.stale_acks;
  if (name == "stalls") return counters.stalls;
  if (name == "released") return counters.released;
  if (name == "resends") return counters.resends;
  if (name == "resends_cancelled") return counters.resends_cancelled;
  if (name == "overflow_waits") return counters.overflow_waits;
  *known = false;
  return 0;
}

// The first word of a step, or "" for a line without one
std::string first_word(const std::string& line) {
  std::istringstream words(line.substr(0, line.find('#')));
  std::string word;
  words >> word;
  return word;
}

}  // namespace

bool load_step_traces(const std::string& folder, std::vector<StepTrace>* cases, std::string* problem) {
  DIR* directory = opendir(folder.c_str());
  if (!directory) {
    *problem = "cannot open " + folder;
    return false;
  }
  std::vector<std::string> names;
  while (dirent* item = readdir(directory)) {
    std::string name = item->d_name;
    bool step_trace = name.rfind("murphi_", 0) == 0 || name.rfind("model_", 0) == 0;
    if (step_trace && name.size() > 4 && name.substr(name.size() - 4) == ".txt")
      names.push_back(name);
  }
  closedir(directory);
  std::sort(names.begin(), names.end());
  for (const std::string& name : names) {
    StepTrace trace;
    trace.file = folder + "/" + name;
    std::ifstream input(trace.file);
    if (!input) {
      *problem = "cannot read " + trace.file;
      return false;
    }
    std::string line;
    while (std::getline(input, line)) trace.lines.push_back(line);
    cases->push_back(trace);
  }
  return true;
}

bool replay_step_trace(const StepTrace& trace, std::string* why, const ModelFaults* faults) {
  // A trace that begins with defer_reclaim keeps detached entries until its reclaim steps free them.
  ModelOptions options;
  if (faults) options.faults = *faults;
  for (const std::string& line : trace.lines) {
    std::string word = first_word(line);
    if (word.empty()) continue;
    options.immediate_reclaim = word != "defer_reclaim";
    break;
  }
  BridgeModel model(options);
  std::vector<Forward> forwarded[2];
  size_t checked[2] = {0, 0};
  size_t host_checked[2] = {0, 0};
  int steps = 0;

  // collect what the model has produced so far
  auto drain = [&]() {
    for (unsigned port = 0; port < 2; ++port) {
      auto& stream = model.fabric_stream(port);
      forwarded[port].insert(forwarded[port].end(), stream.begin(), stream.end());
      stream.clear();
    }
  };
  auto next_host = [&](unsigned link, unsigned type, Message* message) {
    auto& stream = model.host_stream[link];
    while (host_checked[link] < stream.size()) {
      const Message& candidate = stream[host_checked[link]++].message;
      if (candidate.header.type == type) {
        *message = candidate;
        return true;
      }
    }
    return false;
  };

  for (size_t number = 0; number < trace.lines.size(); ++number) {
    std::string text = trace.lines[number];
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream words(text);
    std::string step;
    if (!(words >> step)) continue;
    std::string where = "line " + std::to_string(number + 1) + ": ";
    bool parsed = true;
    ++steps;

    if (step == "host") {
      unsigned link, requester, seq;
      uint64_t line;
      std::string name;
      unsigned type;
      parsed = bool(words >> link >> name >> requester >> line >> seq) && type_of(name, &type) && link < 2;
      if (parsed) {
        Message message;
        message.header.type = type;
        message.header.requester = requester;
        message.header.seq = seq;
        message.header.line = line;
        if (type == MSG_WRITE)
          for (int k = 0; k < kLineBytes; ++k) message.data[k] = uint8_t(seq * 7 + k);
        if (!model.accepts(link, message)) {
          *why = where + "the model takes no request now (overflow list full)";
          return false;
        }
        model.host_message(link, message);
      }
    } else if (step == "ack" || step == "ack_generation" || step == "timeout") {
      unsigned port, index;
      int delta = 0;
      parsed = bool(words >> port >> index) && port < 2 && (step != "ack_generation" || bool(words >> delta));
      if (parsed) {
        drain();
        std::vector<const Forward*> writes;
        for (const Forward& forward : forwarded[port])
          if (forward.message.header.type == MSG_WRITE) writes.push_back(&forward);
        if (index >= writes.size()) {
          *why = where + "no WRITE number " + std::to_string(index) + " was forwarded";
          return false;
        }
        Message ack = writes[index]->message;
        ack.header.type = MSG_WRITE_ACK;
        ack.header.tag.generation = (ack.header.tag.generation + unsigned(delta)) & 0xFFu;
        if (step != "timeout") {
          model.fabric_message(port, ack);
        } else if (model.slice(port).timeout(ack.header.tag) != Timeout::Queued) {
          *why = where + "the timeout of WRITE number " + std::to_string(index) + " queues no resend";
          return false;
        }
      }
    } else if (step == "resend") {
      unsigned port;
      uint64_t line;
      parsed = bool(words >> port >> line) && port < 2;
      if (parsed && !model.slice(port).resend_due(line)) {
        *why = where + "no write of the line to resend";
        return false;
      }
    } else if (step == "cross") {
      unsigned port;
      parsed = bool(words >> port) && port < 2;
      if (parsed && !model.slice(port).cross_resend()) {
        *why = where + "no resend waiting";
        return false;
      }
    } else if (step == "defer_reclaim") {
      parsed = steps == 1;
    } else if (step == "reclaim") {
      unsigned port;
      parsed = bool(words >> port) && port < 2 && !options.immediate_reclaim;
      if (parsed && model.slice(port).pending_reclaim() == 0) {
        *why = where + "no detached entry to free";
        return false;
      }
      if (parsed) model.reclaim(port, 1);
    } else if (step == "reset") {
      model.core_reset();
      host_checked[0] = host_checked[1] = 0;
    } else if (step == "expect_forward") {
      unsigned port, transmit_class, requester, seq, type;
      uint64_t line;
      std::string name;
      parsed = bool(words >> port >> name >> transmit_class >> requester >> line >> seq) && type_of(name, &type) &&
               port < 2;
      if (parsed) {
        drain();
        if (checked[port] >= forwarded[port].size()) {
          *why = where + "expected " + name + " on port " + std::to_string(port) + ", nothing was forwarded";
          return false;
        }
        const Forward& forward = forwarded[port][checked[port]++];
        const Header& header = forward.message.header;
        if (header.type != type || int(transmit_class) != forward.transmit_class || header.requester != requester ||
            header.line != line || header.seq != seq) {
          *why = where + "forwarded " + forward.message.describe() + " class " +
                 std::to_string(forward.transmit_class);
          return false;
        }
      }
    } else if (step == "expect_idle") {
      unsigned port;
      parsed = bool(words >> port) && port < 2;
      if (parsed) {
        drain();
        if (checked[port] != forwarded[port].size()) {
          *why = where + "unexpected " + forwarded[port][checked[port]].message.describe();
          return false;
        }
      }
    } else if (step == "expect_fence_done") {
      unsigned link, requester, seq, frontier;
      parsed = bool(words >> link >> requester >> seq >> frontier) && link < 2;
      Message done;
      if (parsed && (!next_host(link, MSG_FENCE_DONE, &done) || done.header.requester != requester ||
                     done.header.seq != seq || done.header.fence_frontier() != frontier)) {
        *why = where + "FENCE_DONE missing or different";
        return false;
      }
    } else if (step == "expect_epoch") {
      unsigned link, value;
      parsed = bool(words >> link >> value) && link < 2;
      Message epoch;
      if (parsed && (!next_host(link, MSG_EPOCH, &epoch) || epoch.header.epoch_value() != value)) {
        *why = where + "EPOCH missing or different";
        return false;
      }
    } else if (step == "expect_counter") {
      unsigned port;
      uint64_t value;
      std::string name;
      bool known = false;
      parsed = bool(words >> port >> name >> value) && port < 2;
      uint64_t actual = parsed ? counter_value(model.slice(port).counters, name, &known) : 0;
      parsed = parsed && known;
      if (parsed && actual != value) {
        *why = where + name + " is " + std::to_string(actual);
        return false;
      }
    } else if (step == "expect_protocol_errors") {
      unsigned link;
      uint64_t value;
      parsed = bool(words >> link >> value) && link < 2;
      if (parsed && model.protocol_errors(link) != value) {
        *why = where + "protocol errors " + std::to_string(model.protocol_errors(link));
        return false;
      }
    } else {
      parsed = false;
    }
    std::string rest;
    if (!parsed || (words >> rest)) {
      *why = where + "cannot parse \"" + trace.lines[number] + "\"";
      return false;
    }
  }
  if (steps == 0) {
    *why = "no steps";
    return false;
  }
  return true;
}

}  // namespace bridge
