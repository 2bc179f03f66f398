# Top-level testbench and link partner tests

TB_BUILD      := $(BUILD)/tb
TB_JOBS       ?= $(or $(JOBS),4)
TB_PARTNER    := tb/bfm/partner_pkg.sv tb/bfm/link_partner.sv
TB_PRIMITIVES := $(sort $(wildcard tb/primitives/*.sv))

# Compile the generated C++ with -O2 and no -march, so that a binary runs on any machine of the kind.
TB_VERILATOR  := verilator --binary --timing -O3 --timescale 1ps/1ps -Wall -Wno-fatal \
                 -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-BLKSEQ -Wno-PROCASSINIT --no-sched-zero-delay \
                 -CFLAGS -O2 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" -j $(TB_JOBS)

.PHONY: tb tb-resets tb-long tb-latency tb-resend tb-bfm-test tb-primitives-test tb-planted tb-run

# Link partner loopback
$(TB_BUILD)/loopback/Vbfm_loopback_tb: $(TB_PARTNER) tb/bfm_loopback_tb.sv mk/tb.mk
	@mkdir -p $(TB_BUILD)/loopback
	$(TB_VERILATOR) --top-module bfm_loopback_tb --Mdir $(TB_BUILD)/loopback \
	  $(TB_PARTNER) tb/bfm_loopback_tb.sv > $(TB_BUILD)/loopback/verilator.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/loopback/verilator.log; exit 1; }

tb-bfm-test: $(TB_BUILD)/loopback/Vbfm_loopback_tb
	$(TB_BUILD)/loopback/Vbfm_loopback_tb +seed=$(or $(SEED),1)

# Primitive models
$(TB_BUILD)/primitives/Vprimitives_tb: $(TB_PRIMITIVES) tb/primitives_tb.sv mk/tb.mk
	@mkdir -p $(TB_BUILD)/primitives
	$(TB_VERILATOR) --top-module primitives_tb --Mdir $(TB_BUILD)/primitives \
	  $(TB_PRIMITIVES) tb/primitives_tb.sv > $(TB_BUILD)/primitives/verilator.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/primitives/verilator.log; exit 1; }

tb-primitives-test: $(TB_BUILD)/primitives/Vprimitives_tb
	$(TB_BUILD)/primitives/Vprimitives_tb

# Top-level testbench against the transaction model
TB_TOP_SOURCES := $(TB_PRIMITIVES) $(TB_PARTNER) tb/link_pin_monitor.sv tb/latency_monitor.sv tb/order_monitor.sv \
                  tb/sram_part.sv tb/tb_top.sv

# The order check takes new reads from the slice's read forward output once the slice has one.
TB_TOP         := $(TB_BUILD)/top/Vtb_top

# build_tb(folder, RTL sources)
define build_tb
	@test -n "$(MODEL_DPI_SOURCES)" || { echo "tb: MODEL_DPI_SOURCES is empty, the model's make fragment is missing"; exit 1; }
	@mkdir -p $(1)
	@echo "tb: build $(1)"
	$(TB_VERILATOR) --top-module tb_top --Mdir $(1) -CFLAGS -I$(CURDIR)/model/cpp \
	  $(2) $(TB_TOP_SOURCES) $(abspath $(MODEL_DPI_SOURCES)) > $(1)/verilator.log 2>&1 \
	  || { tail -40 $(1)/verilator.log; exit 1; }
endef

# run_tb(binary, case list)
define run_tb
	@test -s $(2) || { echo "tb: case list $(2) missing"; exit 1; }
	@pass=0; fail=0; \
	while read -r scenario inject seed limit extra; do \
	  case "$$scenario" in ""|\#*) continue;; esac; \
	  case "$$seed:$$limit:$$extra" in \
	    *[!0-9:]*|:*|*::) echo "tb: cannot parse case line: $$scenario $$inject $$seed $$limit $$extra"; \
	                      fail=$$((fail + 1)); continue;; \
	  esac; \
	  echo "tb: run $$scenario, injection $$inject, seed $$seed"; \
	  if timeout 3600 $(1) +scenario=$$scenario +inject=$$inject +seed=$$seed +timeout_us=$$limit < /dev/null; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); \
	    echo "tb: $$scenario $$inject $$seed FAILED"; \
	  fi; \
	done < $(2); \
	echo "tb: $$pass passed, $$fail failed"; \
	test $$fail -eq 0 && test $$pass -gt 0
endef

$(TB_TOP): $(RTL_SOURCES) $(TB_TOP_SOURCES) $(MODEL_DPI_SOURCES) mk/tb.mk
	$(call build_tb,$(TB_BUILD)/top,$(RTL_SOURCES))

tb: $(TB_TOP)
	$(call run_tb,$(TB_TOP),tests/cases/tb_short.txt)

tb-resets: $(TB_TOP)
	$(call run_tb,$(TB_TOP),tests/cases/tb_resets.txt)

tb-long: $(TB_TOP)
	$(call run_tb,$(TB_TOP),tests/cases/tb_long.txt)

tb-latency: $(TB_TOP)
	$(call run_tb,$(TB_TOP),tests/cases/tb_latency.txt)

tb-resend: $(TB_TOP)
	$(call run_tb,$(TB_TOP),tests/cases/tb_resend.txt)

# Planted fault: one change in a copy of one RTL file, which the testbench must catch
TB_PLANT_FILE ?= rtl/core/port_transmit.sv
TB_PLANT_FROM ?= 4'(word_index - 5'd3)
TB_PLANT_TO   ?= 4'(word_index - 5'd2)
TB_PLANT_CASE ?= no_collide errors 2 4000
TB_PLANTED    := $(TB_BUILD)/planted

tb-planted: $(RTL_SOURCES) $(TB_TOP_SOURCES) $(MODEL_DPI_SOURCES)
	@mkdir -p $(TB_PLANTED)/rtl
	@echo "tb-planted: change $(TB_PLANT_FROM) to $(TB_PLANT_TO) in $(TB_PLANT_FILE)"
	python3 -c "import sys; text = open(sys.argv[1]).read(); \
	  assert sys.argv[2] in text, 'planted change does not apply'; \
	  open(sys.argv[4], 'w').write(text.replace(sys.argv[2], sys.argv[3], 1))" \
	  "$(TB_PLANT_FILE)" "$(TB_PLANT_FROM)" "$(TB_PLANT_TO)" $(TB_PLANTED)/rtl/$(notdir $(TB_PLANT_FILE))
	$(call build_tb,$(TB_PLANTED),$(patsubst $(TB_PLANT_FILE),$(TB_PLANTED)/rtl/$(notdir $(TB_PLANT_FILE)),$(RTL_SOURCES)))
	@echo "$(TB_PLANT_CASE)" > $(TB_PLANTED)/case.txt
	@if $(MAKE) --no-print-directory tb-run TB_RUN_BINARY=$(TB_PLANTED)/Vtb_top TB_RUN_CASES=$(TB_PLANTED)/case.txt; then \
	  echo "tb-planted: the planted fault was not caught"; exit 1; \
	else \
	  echo "tb-planted: the planted fault was caught"; \
	fi

tb-run:
	$(call run_tb,$(TB_RUN_BINARY),$(TB_RUN_CASES))
