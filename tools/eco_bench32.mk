# The patched bench of release 1.4 at 32 lanes on the simulator, included by the project's
# Makefile after the rules of the patched sources

$(if $(ECO_SRC),,$(error tools/eco_bench32.mk is included before ECO_SRC is set))

ECO_BENCH32_SRC := $(ECO_SRC)
ECO_BENCH32_DIR := $(ECO_DIR)/bench32
ECO_BENCH32_TOP := tests/bench32/fill_monitor.sv tests/bench32/lanes32.sv

# A run named TEST,THEN chains the result test THEN onto TEST on the same tile
ECO_BENCH32_RUNS := project,result_hold reset_core,result_reset conflicts

# One run of the bench in $(1)/tb on the RTL in $(1)/rtl, through the 32-lane configuration
ECO_BENCH32_SIM = $(SIM) --timescale 1ns/1ps $(1)/rtl/hga_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v /hga_pkg.sv) \
  $(SRAM_MODELS) -v $(SCAN_DIR)/cells.v $(1)/tb/hga_tile_tb.sv $(ECO_BENCH32_TOP) --top hga_tile_lanes32 \
  $(2) +period_ns=$(BENCH32_PERIOD_NS)

# The summary of STATUS reads shows that the patched bench ran, not the 1.3 one
ECO_BENCH32_PASSED = $(call BENCH32_PASSED,$(1)) && grep -q "^STATUS reads: " $(1)

comma := ,
ECO_BENCH32_INPUTS := $(ECO_SRC)/applied $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(ECO_BENCH32_TOP) \
  $(foreach run,$(subst $(comma), ,$(ECO_BENCH32_RUNS)),tests/cases/$(run)/tasks.hex)

# Every run goes to the end, so that one miss does not hide the others
.PHONY: eco-bench32 test-eco-bench32
eco-bench32: $(ECO_BENCH32_INPUTS)
	@mkdir -p $(ECO_BENCH32_DIR)
	@failed=0; \
	for run in $(ECO_BENCH32_RUNS); do \
	  first=$${run%%,*}; then=$${run#$$first}; then=$${then#,}; \
	  log=$(ECO_BENCH32_DIR)/$${run/,/_then_}.log; \
	  if $(call ECO_BENCH32_SIM,$(ECO_BENCH32_SRC),+test=$$first $${then:++then=$$then}) > $$log 2>&1 \
	      && $(call ECO_BENCH32_PASSED,$$log); then \
	    echo "eco-bench32 $$run: pass"; \
	  else \
	    echo "eco-bench32 $$run: FAIL"; grep -m 3 -E "BENCH FAIL|ERROR:|error:" $$log; failed=1; \
	  fi; \
	  grep -E "^(STATUS reads|cfg reset with|core reset with|FIGURE (lanes|conflict_cycles|cycles) )" $$log \
	    | sed "s/^/  /"; \
	done; \
	exit $$failed

# Bad input: ID left at map version 0x02 in a copy of the patched sources. The fault's patch
# names the files under build/eco/src, so the copy keeps that path. Both runs that read ID must
# fail on it, and so must the target.
ECO_BENCH32_FAULT := version_left_02
ECO_BENCH32_FAULT_MESSAGE := BENCH FAIL ID expected 0x484703.* got 0x48470220
ECO_BENCH32_FAULT_RUNS := project_then_result_hold conflicts

test-eco-bench32: $(ECO_BENCH32_INPUTS) tests/faults/$(ECO_BENCH32_FAULT).patch
	@copy=$(ECO_BENCH32_DIR)/faults/$(ECO_BENCH32_FAULT); \
	rm -rf $$copy; mkdir -p $$copy/$(ECO_SRC); \
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$copy/$(ECO_SRC)/; \
	patch -s -p1 -d $$copy < tests/faults/$(ECO_BENCH32_FAULT).patch || exit 1; \
	if $(MAKE) --no-print-directory eco-bench32 ECO_BENCH32_SRC=$$copy/$(ECO_SRC) \
	    ECO_BENCH32_DIR=$$copy/logs > $$copy.log 2>&1; then \
	  cat $$copy.log; echo "eco-bench32 passed with fault $(ECO_BENCH32_FAULT)"; exit 1; \
	fi; \
	for run in $(ECO_BENCH32_FAULT_RUNS); do \
	  grep -m 1 -E "$(ECO_BENCH32_FAULT_MESSAGE)" $$copy/logs/$$run.log \
	    || { echo "run $$run failed without the message of fault $(ECO_BENCH32_FAULT)"; exit 1; }; \
	done
	@echo "eco-bench32 fails on fault $(ECO_BENCH32_FAULT)"
