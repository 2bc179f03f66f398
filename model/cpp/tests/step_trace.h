// Step traces replayed on the model
#pragma once
#include <string>
#include <vector>

namespace bridge {

struct StepTrace {
  std::string file;
  std::vector<std::string> lines;
};

// Every step trace in a folder (murphi_*.txt and model_*.txt), in name order.
bool load_step_traces(const std::string& folder, std::vector<StepTrace>* cases, std::string* problem);
bool replay_step_trace(const StepTrace& trace, std::string* why);

}  // namespace bridge
