# Continuous integration and release targets

CI_TARGETS := lint pins docs model-test core-dev-test tracker-dev-test tracker-pool-test tracker-full-test tracker-limits-test tracker-full-quarantine-test tracker-supersede-test tracker-release-test stall-queue-test retention-test sram-dev-test mgmt-dev-test counter-bank-test link-test fabric-commit-test read-crossing-test control-crossing-test control-crossing-planted crossing-reset-test tb-bfm-test tb-primitives-test four-state-models tb tb-resend synth pack cdc cdc-selftest hold-selftest pnr-summary-selftest mutants

.PHONY: docs mutants test

# Check that every document builds without a warning
docs:
	@for file in doc/*.rst; do \
	  echo "docs: $$file"; \
	  python3 -m docutils --halt=warning --report=warning $$file /dev/null || exit 1; \
	done

# Plant each fault of the committed table in a copy and expect its check to fail
mutants:
	python3 scripts/mutants.py run

test: $(CI_TARGETS)

ci: $(CI_TARGETS)
	@echo "ci: every target passed: $(CI_TARGETS)"

# Release checks, each run even when an earlier one fails
RELEASE_TARGETS := pnr bitstream cdc-routed coverage tb-long tb-resets tb-latency tb-partner-reset model four-state four-state-planted netlist-smoke

release:
	@failed=""; \
	for target in $(RELEASE_TARGETS); do \
	  echo "release: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; \
	echo "release: every target passed"
