# Fabric bridge build and test

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
export BUILD

PKG_SOURCES    := rtl/pkg/bridge_pkg.sv
COMMON_SOURCES := $(sort $(wildcard rtl/common/*.sv))
LINK_SOURCES   := $(sort $(wildcard rtl/link/*.sv))
CORE_SOURCES   := $(sort $(wildcard rtl/core/*.sv))
MGMT_SOURCES   := $(sort $(wildcard rtl/mgmt/*.sv))
SRAM_SOURCES   := $(sort $(wildcard rtl/sram/*.sv))
TOP_SOURCES    := $(sort $(wildcard rtl/top/*.sv))
RTL_SOURCES    := $(PKG_SOURCES) $(COMMON_SOURCES) $(LINK_SOURCES) $(CORE_SOURCES) $(MGMT_SOURCES) $(SRAM_SOURCES) \
                  $(TOP_SOURCES)

.PHONY: all ci test model release clean

all: ci

ci:

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
