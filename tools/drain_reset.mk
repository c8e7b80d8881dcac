# Core resets in the fusion drain on the simulator, included by the project's Makefile

SIM ?= poppy sim --threads 4
SCAN_DIR ?= build/scan
SRAM_MODELS ?= $(sort $(wildcard rtl/models/*.sv))

DRAIN_RESET_DIR := build/drain_reset
DRAIN_RESET_CASE := $(addprefix tests/cases/drain_reset/,tasks.hex fill.hex expect.hex config.hex sizes.hex rounds.hex)

# One run on the RTL in folder $(1), with the extra files and top $(2)
DRAIN_RESET_SIM = $(SIM) --timescale 1ns/1ps $(1)/hga_pkg.sv $$(ls $(1)/*.sv | grep -v /hga_pkg.sv) \
  $(SRAM_MODELS) -v $(SCAN_DIR)/cells.v tests/drain_reset/drain_reset_tb.sv $(2)

DRAIN_RESET_LANES16 := --top hga_drain_reset_tb
DRAIN_RESET_LANES32 := tests/drain_reset/lanes32.sv --top hga_drain_reset_lanes32

# A run passes with exit 0, a BENCH PASS line and no BENCH FAIL line
DRAIN_RESET_PASSED = grep -q "^BENCH PASS$$" $(1) && ! grep -q "BENCH FAIL" $(1)

.PHONY: drain-reset test-drain-reset
drain-reset: $(SCAN_DIR)/cells.v $(RTL) $(SRAM_MODELS) tests/drain_reset/drain_reset_tb.sv \
    tests/drain_reset/lanes32.sv $(DRAIN_RESET_CASE)
	@mkdir -p $(DRAIN_RESET_DIR)
	@failed=0; \
	for lanes in 16 32; do \
	  log=$(DRAIN_RESET_DIR)/lanes$$lanes.log; \
	  if [ $$lanes = 16 ]; then top="$(DRAIN_RESET_LANES16)"; else top="$(DRAIN_RESET_LANES32)"; fi; \
	  if $(call DRAIN_RESET_SIM,rtl,$$top) > $$log 2>&1 && $(call DRAIN_RESET_PASSED,$$log); then \
	    echo "drain-reset $$lanes lanes: pass"; \
	  else \
	    echo "drain-reset $$lanes lanes: FAIL"; grep -m 3 -E "BENCH FAIL|ERROR:|error:" $$log; failed=1; \
	  fi; \
	  grep -E "^core reset [0-9]+ in round" $$log | sed "s/^/  /"; \
	done; \
	exit $$failed

# Planted faults in a copy of the RTL, each caught at 16 lanes with its own message
DRAIN_RESET_FAULTS := drain_valid_kept_by_core_reset:BENCH.FAIL.stale.row:.res_valid.1.at.edge.k.[0-9]+.of.core.reset \
  regfile_reset_by_core:BENCH.FAIL.in.core.reset.[0-9]+,.SLOPE:.0x010.read.0x00000033

test-drain-reset: drain-reset
	@for fault in $(DRAIN_RESET_FAULTS); do \
	  name=$${fault%%:*}; copy=$(DRAIN_RESET_DIR)/faults/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -p1 -d $$copy < tests/faults/$$name.patch || exit 1; \
	  if $(call DRAIN_RESET_SIM,$$copy/rtl,$(DRAIN_RESET_LANES16)) > $$copy.log 2>&1 \
	      && $(call DRAIN_RESET_PASSED,$$copy.log); then \
	    echo "drain-reset passed with fault $$name"; exit 1; \
	  fi; \
	  grep -m 1 -E "$${fault#*:}" $$copy.log || { echo "fault $$name failed without its message"; exit 1; }; \
	done
	@echo "drain-reset fails on both planted faults"
