# Core datapath units around the tracker slices

CORE_BUILD := $(BUILD)/core
CORE_UNITS := classifier port_router port_transmit ack_decoder frontier response_split response_router \
              credit_totals payload_retention sram_port_arbiter
CORE_TESTS := classifier port_router port_transmit ack_decoder frontier response credit_totals

VERILATOR ?= verilator
YOSYS     ?= yosys
NEXTPNR   ?= nextpnr-ecp5

# Sources of each unit, package first
core_sources_classifier     := rtl/core/request_decoder.sv rtl/core/payload_copier.sv rtl/core/classifier.sv
core_sources_response_split := rtl/core/stream_fifo.sv rtl/core/response_split.sv
core_sources_payload_retention := rtl/common/ecp5_block_ram.sv rtl/common/ram_registered.sv rtl/core/payload_retention.sv
core_sources = $(PKG_SOURCES) $(or $(core_sources_$(1)),rtl/core/$(1).sv)

# The response test runs both demultiplexers and both routers together
core_test_sources_response := $(PKG_SOURCES) rtl/core/stream_fifo.sv rtl/core/response_split.sv \
                              rtl/core/response_router.sv
core_test_sources = $(or $(core_test_sources_$(1)),$(call core_sources,$(1)))
CORE_TB_COMMON    := tests/core_dev/tb_common.svh tests/core_dev/tb_stream.sv

.PHONY: lint-core core-dev-test ooc-core

lint-core: $(CORE_UNITS:%=$(CORE_BUILD)/lint/%.ok)

core-dev-test: lint-core $(CORE_TESTS:%=$(CORE_BUILD)/dev/%/tb)
	@pass=0; fail=0; \
	for test in $(CORE_TESTS); do \
	  echo "core-dev-test: run $$test"; \
	  if timeout 300 $(CORE_BUILD)/dev/$$test/tb +verilator+quiet; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); \
	    echo "core-dev-test: $$test FAILED"; \
	  fi; \
	done; \
	echo "core-dev-test: $$pass passed, $$fail failed"; \
	test $$fail -eq 0 && test $$pass -eq $(words $(CORE_TESTS))

ooc-core: $(CORE_UNITS:%=$(CORE_BUILD)/ooc/%_report.json)
	python3 tests/core_dev/ooc_summary.py $(CORE_BUILD)/ooc 120 $(CORE_UNITS) > $(CORE_BUILD)/ooc/summary.md
	cat $(CORE_BUILD)/ooc/summary.md

define core_unit_rules
$(CORE_BUILD)/lint/$(1).ok: rtl/core/lint_core.vlt $(call core_sources,$(1))
	@mkdir -p $$(@D)
	@echo "lint-core: $(1)"
	$(VERILATOR) --lint-only -Wall $$^ --top-module $(1)
	@touch $$@

$(CORE_BUILD)/ooc/$(1).json: $(call core_sources,$(1))
	@mkdir -p $$(@D)
	@echo "ooc-core: synthesize $(1)"
	$(YOSYS) -q -l $(CORE_BUILD)/ooc/$(1)_yosys.log \
	  -p "read_slang $$^ --top $(1); synth_ecp5 -nowidelut -top $(1) -json $$@"

$(CORE_BUILD)/ooc/$(1)_report.json: $(CORE_BUILD)/ooc/$(1).json
	@echo "ooc-core: place and route $(1) at 120 MHz"
	$(NEXTPNR) --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
	  --json $$< --report $$@.tmp --log $(CORE_BUILD)/ooc/$(1)_pnr.log --quiet
	mv $$@.tmp $$@
endef
$(foreach unit,$(CORE_UNITS),$(eval $(call core_unit_rules,$(unit))))

define core_test_rules
$(CORE_BUILD)/dev/$(1)/tb: $(call core_test_sources,$(1)) $(CORE_TB_COMMON) tests/core_dev/tb_$(1).sv
	@mkdir -p $$(@D)
	@echo "core-dev-test: build $(1)"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Itests/core_dev -Mdir $$(@D) -o tb \
	  --top-module tb_$(1) $(call core_test_sources,$(1)) tests/core_dev/tb_stream.sv tests/core_dev/tb_$(1).sv \
	  > $$(@D)/build.log 2>&1 || { cat $$(@D)/build.log; exit 1; }
endef
$(foreach test,$(CORE_TESTS),$(eval $(call core_test_rules,$(test))))
