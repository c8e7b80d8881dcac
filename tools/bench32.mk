# The bench at 32 lanes on the simulator, included by the project's Makefile

SIM ?= poppy sim --threads 4
SCAN_DIR ?= build/scan
SRAM_MODELS ?= $(sort $(wildcard rtl/models/*.sv))

BENCH32_DIR := build/bench32
# A run named TEST,THEN chains the result test THEN onto TEST on the same tile, as the sign-off
# bench does
BENCH32_TESTS := workload skewed conflicts shadow project,result_hold stalls edges reset_core,result_reset
BENCH32_PERIOD_NS := 0.833
BENCH32_BENCH := tb/hga_tile_tb.sv tests/bench32/fill_monitor.sv tests/bench32/lanes32.sv

# The specification's sustained rate at 32 lanes, for the workload run
BENCH32_RATE ?= 0.75

# One run of the bench on the RTL in folder $(1), through the 32-lane configuration
BENCH32_SIM = $(SIM) --timescale 1ns/1ps $(1)/hga_pkg.sv $$(ls $(1)/*.sv | grep -v /hga_pkg.sv) \
  $(SRAM_MODELS) -v $(SCAN_DIR)/cells.v $(BENCH32_BENCH) --top hga_tile_lanes32 \
  +test=$(2) +period_ns=$(BENCH32_PERIOD_NS)

# A run passes with exit 0, a BENCH PASS line, no BENCH FAIL line and the monitor's figures
BENCH32_PASSED = grep -q "^BENCH PASS$$" $(1) && ! grep -q "BENCH FAIL" $(1) && grep -q "^FIGURE held_cycles " $(1)

# The workload run reports at least the rate $(2). The lane count of the build is read from ID
# by the conflicts run.
BENCH32_RATE_MET = awk -v bar=$(2) '$$1 == "FIGURE" && $$2 == "neighbors_per_cycle" { found = 1; met = $$3 >= bar } \
    END { exit !(found && met) }' $(1)

comma := ,
BENCH32_INPUTS := $(SCAN_DIR)/cells.v $(RTL) $(SRAM_MODELS) $(BENCH32_BENCH) \
  $(foreach test,$(subst $(comma), ,$(BENCH32_TESTS)),tests/cases/$(test)/tasks.hex)

# Every run goes to the end, so that one miss does not hide the others
.PHONY: bench32 test-bench32
bench32: $(BENCH32_INPUTS)
	@mkdir -p $(BENCH32_DIR)
	@failed=0; \
	for run in $(BENCH32_TESTS); do \
	  test=$${run%%,*}; then=$${run#$$test}; then=$${then#,}; log=$(BENCH32_DIR)/$${run/,/_then_}.log; \
	  if $(call BENCH32_SIM,rtl,$$test $${then:++then=$$then}) > $$log 2>&1 \
	      && $(call BENCH32_PASSED,$$log); then \
	    echo "bench32 test=$$run: pass"; \
	  else \
	    echo "bench32 test=$$run: FAIL"; grep -m 3 -E "BENCH FAIL|ERROR:|error:" $$log; failed=1; \
	  fi; \
	  grep -E "^(FIGURE|counters|STATUS reads|cfg reset with|core reset with)" $$log | sed "s/^/  /"; \
	done; \
	if ! $(call BENCH32_RATE_MET,$(BENCH32_DIR)/workload.log,$(BENCH32_RATE)); then \
	  echo "bench32: workload run under $(BENCH32_RATE) neighbors a cycle"; failed=1; \
	fi; \
	exit $$failed

# Bad inputs: seven planted faults in a copy of the RTL, each caught with its own message, run
# ends half a drain apart caught by the shadow case, the conflicts case on the 16-lane build,
# and the workload rate against a bar above its figure
BENCH32_RATE_TEST_BAR ?= 0.99
BENCH32_FAULTS := aging_rule_off:not.written.17.cycles,CONFLICTS.stayed.0,never.held.a.request \
  aging_too_early:held.with.no.segment conflicts_miscount:held.cycles.seen \
  aged_write_wrong_word:row.[0-9]+.expected shift_rewrites_segments:written.with.no.fill.segment \
  held_request_loses_last:row.[0-9]+.expected version_left_02:ID.expected.0x484703.*.got.0x48470220

test-bench32: bench32
	@for fault in $(BENCH32_FAULTS); do \
	  name=$${fault%%:*}; copy=$(BENCH32_DIR)/faults/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -p1 -d $$copy < tests/faults/$$name.patch || exit 1; \
	  if $(call BENCH32_SIM,$$copy/rtl,conflicts) > $$copy.log 2>&1 && $(call BENCH32_PASSED,$$copy.log); then \
	    echo "bench32 passed with fault $$name"; exit 1; \
	  fi; \
	  for message in $$(echo $${fault#*:} | tr , " "); do \
	    grep -m 1 -E "$$message" $$copy.log || { echo "fault $$name failed without the message $$message"; exit 1; }; \
	  done; \
	done
	@copy=$(BENCH32_DIR)/faults/short_drain_spacing; \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	patch -s -p1 -d $$copy < tests/faults/short_drain_spacing.patch || exit 1; \
	if $(call BENCH32_SIM,$$copy/rtl,shadow) > $$copy.log 2>&1 && $(call BENCH32_PASSED,$$copy.log); then \
	  echo "bench32 shadow case passed with run ends half a drain apart"; exit 1; \
	fi; \
	grep -m 1 -E "row [0-9]+ expected" $$copy.log
	@if $(SIM) --timescale 1ns/1ps rtl/hga_pkg.sv $$(ls rtl/*.sv | grep -v /hga_pkg.sv) $(SRAM_MODELS) \
	    -v $(SCAN_DIR)/cells.v tb/hga_tile_tb.sv tests/bench32/fill_monitor.sv --top hga_tile_tb --top hga_fill_monitor \
	    +test=conflicts +period_ns=$(BENCH32_PERIOD_NS) > $(BENCH32_DIR)/conflicts_16_lanes.log 2>&1 \
	    && $(call BENCH32_PASSED,$(BENCH32_DIR)/conflicts_16_lanes.log); then \
	  echo "conflicts case passed on the 16-lane build"; exit 1; \
	fi
	@grep -m 1 "BENCH FAIL test conflicts needs the 32-lane build" $(BENCH32_DIR)/conflicts_16_lanes.log
	@if $(call BENCH32_RATE_MET,$(BENCH32_DIR)/workload.log,$(BENCH32_RATE_TEST_BAR)); then \
	  echo "workload rate passed a bar of $(BENCH32_RATE_TEST_BAR)"; exit 1; \
	fi
	@echo "bench32 fails on all ten bad inputs"
