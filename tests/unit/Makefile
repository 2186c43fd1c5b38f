# CMAC engine unit testbench

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

REPO      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(REPO)/build/unit/cmac_engine
SEED      ?= 1
VECTORS   ?= $(REPO)/tests/cases/aes_vectors.txt
TOP       := cmac_engine_tb


SOURCES := \
  $(REPO)/rtl/aes_sbox.sv \
  $(REPO)/rtl/clock_gate.sv \
  $(REPO)/rtl/cmac_engine.sv \
  $(REPO)/tb/models/sg13g2_slgcp_1.sv \
  $(REPO)/tests/unit/cmac_engine_tb.sv

.PHONY: all verilator four-state clean

all: verilator four-state

verilator:
	@mkdir -p $(BUILD_DIR)
	verilator --binary --timing --build-jobs 4 --top $(TOP) \
	  --Mdir $(BUILD_DIR)/verilator -o $(TOP) $(SOURCES) > $(BUILD_DIR)/verilator_build.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/verilator_build.log; exit 1; }
	$(BUILD_DIR)/verilator/$(TOP) +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	  +vectors=$(VECTORS) 2>&1 | tee $(BUILD_DIR)/verilator.log
	@grep -qx 'BENCH PASS' $(BUILD_DIR)/verilator.log

four-state:
	@mkdir -p $(BUILD_DIR)
	printf '%s\n' $(SOURCES) > $(BUILD_DIR)/files.f
	$(REPO)/tools/simulate $(BUILD_DIR)/files.f $(TOP) $(SEED) +vectors=$(VECTORS) 2>&1 \
	  | tee $(BUILD_DIR)/four_state.log
	@grep -qx 'BENCH PASS' $(BUILD_DIR)/four_state.log

clean:
	rm -rf $(BUILD_DIR)
