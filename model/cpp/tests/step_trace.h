// Step traces replayed on the model
#pragma once
#include <string>
#include <vector>

namespace bridge {

struct ModelFaults;

struct StepTrace {
  std::string file;
  std::vector<std::string> lines;
};

// Every step trace in a folder (murphi_*.txt and model_*.txt), in name order.
bool load_step_traces(const std::string& folder, std::vector<StepTrace>* cases, std::string* problem);
// Replay a trace on the bridge model, with planted faults when given
bool replay_step_trace(const StepTrace& trace, std::string* why, const ModelFaults* faults = nullptr);

}  // namespace bridge
