# Murphi models of the ordering protocol and the slice pipeline, run outside CI

MURPHI_BUILD := $(BUILD)/murphi

.PHONY: model-murphi
model: model-murphi

# Check every model run, then require each planted bug to be found
model-murphi:
	python3 scripts/run_murphi.py --build $(MURPHI_BUILD)
