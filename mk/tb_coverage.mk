# Line coverage of the RTL under the top-level testbench

COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_TOP   := $(COVERAGE_BUILD)/top/Vtb_top
COVERAGE_LIMIT ?= 90
COVERAGE_CASES ?= tests/cases/tb_short.txt tests/cases/tb_coverage.txt

.PHONY: coverage

$(COVERAGE_TOP): TB_VERILATOR += --coverage-line
$(COVERAGE_TOP): $(RTL_SOURCES) $(TB_TOP_SOURCES) $(MODEL_DPI_SOURCES) mk/tb.mk mk/tb_coverage.mk
	$(call build_tb,$(COVERAGE_BUILD)/top,$(RTL_SOURCES))

# Run every case, keep each run's points, then merge them over rtl/
coverage: $(COVERAGE_TOP)
	@rm -f $(COVERAGE_BUILD)/run-*.dat
	@for cases in $(COVERAGE_CASES); do test -s $$cases || { echo "coverage: case list $$cases missing"; exit 1; }; done
	@run=0; cat $(COVERAGE_CASES) | while read -r scenario inject seed limit extra; do \
	  case "$$scenario" in ""|\#*) continue;; esac; \
	  run=$$((run + 1)); \
	  echo "coverage: run $$scenario, injection $$inject, seed $$seed"; \
	  timeout 3600 $(COVERAGE_TOP) +scenario=$$scenario +inject=$$inject +seed=$$seed +timeout_us=$$limit \
	    +verilator+coverage+file+$(COVERAGE_BUILD)/run-$$run.dat < /dev/null > $(COVERAGE_BUILD)/run-$$run.log 2>&1; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(COVERAGE_BUILD)/run-$$run.log \
	    || { echo "coverage: run $$run failed, see $(COVERAGE_BUILD)/run-$$run.log"; exit 1; }; \
	  test -s $(COVERAGE_BUILD)/run-$$run.dat || { echo "coverage: run $$run wrote no coverage file"; exit 1; }; \
	done
	python3 scripts/coverage_summary.py $(COVERAGE_LIMIT) $(COVERAGE_BUILD)/summary.md $(COVERAGE_BUILD)/run-*.dat
