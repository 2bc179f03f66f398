# Cycle-by-cycle model of the tracker slice pipeline (rumur), run outside CI

PIPELINE_MODEL   := model/murphi/slice_pipeline.m
PIPELINE_BUILD   := $(BUILD)/murphi_pipeline
PIPELINE_TIMEOUT ?= 300
PIPELINE_PLANT   ?= SAME_LINE_BYPASS

.PHONY: model-pipeline model-pipeline-planted
model: model-pipeline

$(PIPELINE_BUILD)/slice_pipeline: $(PIPELINE_MODEL) mk/model_pipeline.mk
	@mkdir -p $(PIPELINE_BUILD)
	rumur --deadlock-detection off --output $(PIPELINE_BUILD)/slice_pipeline.c $(PIPELINE_MODEL)
	gcc -O2 -mcx16 -o $@ $(PIPELINE_BUILD)/slice_pipeline.c -lpthread

# Every line of a verifier log must be one of these, or the log is not understood.
PIPELINE_LOG_LINES := ^$$|^=+$$|^(Memory usage|Progress Report|Status|State Space Explored):$$
PIPELINE_LOG_LINES := $(PIPELINE_LOG_LINES)|^	\* The size of (each state|the hash table) is
PIPELINE_LOG_LINES := $(PIPELINE_LOG_LINES)|^	 thread [0-9]+: [0-9]+ states explored in [0-9]+s, with [0-9]+ rules fired and [0-9]+ states in the queue\.$$
PIPELINE_LOG_LINES := $(PIPELINE_LOG_LINES)|^	[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$
PIPELINE_LOG_LINES := $(PIPELINE_LOG_LINES)|^	No error found\.$$

# Run the verifier and pass only on a clean finish whose every line is understood.
model-pipeline: $(PIPELINE_BUILD)/slice_pipeline
	@echo "model-pipeline: checking $(PIPELINE_MODEL), time limit $(PIPELINE_TIMEOUT) s"
	timeout $(PIPELINE_TIMEOUT) $(PIPELINE_BUILD)/slice_pipeline > $(PIPELINE_BUILD)/run.log 2>&1
	! grep -n -v -E '$(PIPELINE_LOG_LINES)' $(PIPELINE_BUILD)/run.log
	grep -q -x '	No error found.' $(PIPELINE_BUILD)/run.log
	grep -E '^	[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $(PIPELINE_BUILD)/run.log

# Turn one mechanism off in a copy and require the check to fail on it.
model-pipeline-planted:
	@mkdir -p $(PIPELINE_BUILD)/planted
	sed 's/^  $(PIPELINE_PLANT): true;/  $(PIPELINE_PLANT): false;/' $(PIPELINE_MODEL) > $(PIPELINE_BUILD)/planted/slice_pipeline.m
	grep -q '^  $(PIPELINE_PLANT): false;' $(PIPELINE_BUILD)/planted/slice_pipeline.m
	rumur --deadlock-detection off --output $(PIPELINE_BUILD)/planted/slice_pipeline.c $(PIPELINE_BUILD)/planted/slice_pipeline.m
	gcc -O2 -mcx16 -o $(PIPELINE_BUILD)/planted/slice_pipeline $(PIPELINE_BUILD)/planted/slice_pipeline.c -lpthread
	timeout $(PIPELINE_TIMEOUT) $(PIPELINE_BUILD)/planted/slice_pipeline > $(PIPELINE_BUILD)/planted/run.log 2>&1; \
	  status=$$?; test $$status -eq 1 || { echo "model-pipeline-planted: verifier exit $$status, expected 1"; exit 1; }
	grep -E '^	(Assertion failed: .*|.*read of undefined value.*)$$' $(PIPELINE_BUILD)/planted/run.log
	grep -q -x '	1 error(s) found.' $(PIPELINE_BUILD)/planted/run.log
