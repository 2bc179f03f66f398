# Cycle-by-cycle model of the tracker slice's issue rules (rumur), run outside CI

PIPELINE_BUILD   := $(BUILD)/murphi_pipeline
PIPELINE_THREADS ?= 1

.PHONY: model-pipeline
model: model-pipeline

# Check the model at its two sizes, then require each planted fault to be found
model-pipeline:
	python3 scripts/run_murphi.py --build $(PIPELINE_BUILD) --threads $(PIPELINE_THREADS) \
	  --model slice_pipeline.m
