# Murphi models of the ordering protocol and the slice pipeline, run outside CI

MURPHI_BUILD   := $(BUILD)/murphi
MURPHI_THREADS ?= 1

.PHONY: model-murphi model-ordering
model: model-murphi

# Check the message model and the spec-level pipeline model, then require
# each planted bug to be found
model-murphi:
	python3 scripts/run_murphi.py --build $(MURPHI_BUILD) --threads $(MURPHI_THREADS) \
	  --model ordering.m --model pipeline.m

# Only the message-level ordering model and its planted bugs
model-ordering:
	python3 scripts/run_murphi.py --build $(MURPHI_BUILD) --threads $(MURPHI_THREADS) --model ordering.m
