# In-reset flags of the handshake crossings

CROSSING_BUILD   := $(BUILD)/crossing
CROSSING_RTL     := rtl/common/sync_bits.sv rtl/common/handshake_register.sv rtl/mgmt/config_sender.sv \
                    rtl/mgmt/config_receiver.sv
CROSSING_TB      := tests/crossing/crossing_reset_tb.sv
CROSSING_VFLAGS  := --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style
CROSSING_SEEDS   := 1 2 3 4 5 6

.PHONY: crossing-reset-test crossing-reset-planted crossing-reset-run

$(CROSSING_BUILD)/test/crossing_reset_tb: $(CROSSING_RTL) $(CROSSING_TB)
	@mkdir -p $(@D)
	verilator $(CROSSING_VFLAGS) --top-module crossing_reset_tb -Mdir $(@D) -o crossing_reset_tb \
	  $(CROSSING_RTL) $(CROSSING_TB) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# run_crossing(binary, log folder)
define run_crossing
	rm -f $(2)/all.log
	for seed in $(CROSSING_SEEDS); do \
	  echo "crossing-reset: seed $$seed"; \
	  timeout 120 $(1) +verilator+seed+$$seed < /dev/null | tee $(2)/seed$$seed.log; \
	  cat $(2)/seed$$seed.log >> $(2)/all.log; \
	done
	awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	     END { print "crossing-reset: " p " passed, " f " failed in " n " runs"; exit (n != $(words $(CROSSING_SEEDS)) || f != 0) }' \
	  $(2)/all.log
endef

crossing-reset-test: $(CROSSING_BUILD)/test/crossing_reset_tb
	$(call run_crossing,$<,$(CROSSING_BUILD)/test)

# plant_crossing(name, file, from, to): the same test on a copy with one change, which must fail
define plant_crossing
	@mkdir -p $(CROSSING_BUILD)/$(1)/rtl
	@echo "crossing-reset-planted: $(1): change '$(3)' to '$(4)' in $(2)"
	cp $(CROSSING_RTL) $(CROSSING_BUILD)/$(1)/rtl/
	python3 -c "import sys; path = sys.argv[1]; text = open(path).read(); \
	  assert sys.argv[2] in text, 'planted change does not apply'; \
	  open(path, 'w').write(text.replace(sys.argv[2], sys.argv[3], 1))" \
	  $(CROSSING_BUILD)/$(1)/rtl/$(2) "$(3)" "$(4)"
	verilator $(CROSSING_VFLAGS) --top-module crossing_reset_tb -Mdir $(CROSSING_BUILD)/$(1) -o crossing_reset_tb \
	  $(addprefix $(CROSSING_BUILD)/$(1)/rtl/,$(notdir $(CROSSING_RTL))) $(CROSSING_TB) \
	  > $(CROSSING_BUILD)/$(1)/build.log 2>&1 || { tail -40 $(CROSSING_BUILD)/$(1)/build.log; exit 1; }
	@if $(MAKE) --no-print-directory crossing-reset-run CROSSING_RUN=$(CROSSING_BUILD)/$(1); then \
	  echo "crossing-reset-planted: $(1) was not caught"; exit 1; \
	else \
	  echo "crossing-reset-planted: $(1) was caught"; \
	fi
endef

crossing-reset-run:
	$(call run_crossing,$(CROSSING_RUN)/crossing_reset_tb,$(CROSSING_RUN))

# A destination that answers in reset, and a source that starts toward a destination in reset
crossing-reset-planted: $(CROSSING_RTL) $(CROSSING_TB)
	$(call plant_crossing,answer_in_reset,handshake_register.sv,request_sync != acknowledge && !destination_domain_reset,request_sync != acknowledge)
	$(call plant_crossing,start_into_reset,config_sender.sv,idle && !hold && !peer_in_reset,idle && !hold)
