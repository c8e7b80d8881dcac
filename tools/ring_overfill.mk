# LOAD_ADJ near a full ring on the simulator, included by the project's Makefile

SIM ?= poppy sim --threads 4
SCAN_DIR ?= build/scan
SRAM_MODELS ?= $(sort $(wildcard rtl/models/*.sv))

RING_OVERFILL_DIR := build/ring_overfill
RING_OVERFILL_CASE := $(addprefix tests/cases/ring_overfill/,tasks.hex fill.hex expect.hex config.hex parts.hex)
RING_OVERFILL_BENCH := tests/ring_overfill/ring_overfill_tb.sv tests/ring_overfill/lanes32.sv

# One run on the RTL in folder $(1), with the extra files and top $(2)
RING_OVERFILL_SIM = $(SIM) --timescale 1ns/1ps $(1)/hga_pkg.sv $$(ls $(1)/*.sv | grep -v /hga_pkg.sv) \
  $(SRAM_MODELS) -v $(SCAN_DIR)/cells.v tests/ring_overfill/ring_overfill_tb.sv $(2)

RING_OVERFILL_LANES16 := --top hga_ring_overfill_tb
RING_OVERFILL_LANES32 := tests/ring_overfill/lanes32.sv --top hga_ring_overfill_lanes32

# A run passes with exit 0, a BENCH PASS line and no BENCH FAIL line
RING_OVERFILL_PASSED = grep -q "^BENCH PASS$$" $(1) && ! grep -q "BENCH FAIL" $(1)

.PHONY: ring-overfill test-ring-overfill
ring-overfill: $(SCAN_DIR)/cells.v $(RTL) $(SRAM_MODELS) $(RING_OVERFILL_BENCH) $(RING_OVERFILL_CASE)
	@mkdir -p $(RING_OVERFILL_DIR)
	@failed=0; \
	for lanes in 16 32; do \
	  log=$(RING_OVERFILL_DIR)/lanes$$lanes.log; \
	  if [ $$lanes = 16 ]; then top="$(RING_OVERFILL_LANES16)"; else top="$(RING_OVERFILL_LANES32)"; fi; \
	  if $(call RING_OVERFILL_SIM,rtl,$$top) > $$log 2>&1 && $(call RING_OVERFILL_PASSED,$$log); then \
	    echo "ring-overfill $$lanes lanes: pass"; \
	  else \
	    echo "ring-overfill $$lanes lanes: FAIL"; grep -m 5 -E "BENCH FAIL|ERROR:|error:" $$log; failed=1; \
	  fi; \
	  grep -E "^case [1-5]: " $$log | sed "s/^/  /"; \
	done; \
	exit $$failed

# Each fault in a copy of the RTL, where every case listed with it must fail with its own
# message at both lane counts. On the used-entries fault the fetcher has read the first load
# ahead, so the second load is appended. Case 1 then fails with ERROR 0 or a seventh row, case 2
# with a fill stream that no longer moves, because the writer waits for a word that the fetcher
# will not read, and cases 4 and 5 with ERROR 0. Case 3 appends on rtl/ too and passes there.
# On the drop at 768, case 3 finds RING_OVERFILL and BAD_DESC once its load and vertices are
# dropped.
RING_OVERFILL_FAULTS := ring_overfill_by_used ring_overfill_at_768
RING_OVERFILL_CASES_ring_overfill_by_used := 1 2 4 5
RING_OVERFILL_CASES_ring_overfill_at_768 := 3
RING_OVERFILL_CASE1 := BENCH FAIL: case 1: (ERROR read 0x00000000 .*expected 0x00000003|result row 7 where 6 are expected)
RING_OVERFILL_CASE2 := BENCH FAIL: case 2: fill stream hung
RING_OVERFILL_CASE3 := BENCH FAIL: case 3: ERROR once the vertices are done read 0x00000003 .*expected 0x00000000
RING_OVERFILL_CASE4 := BENCH FAIL: case 4: ERROR read 0x00000000 .*expected 0x00000002
RING_OVERFILL_CASE5 := BENCH FAIL: case 5: ERROR read 0x00000000 .*expected 0x00000002

test-ring-overfill: ring-overfill
	@$(foreach fault,$(RING_OVERFILL_FAULTS),\
	copy=$(RING_OVERFILL_DIR)/faults/$(fault); \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	patch -s -p1 -d $$copy < tests/faults/$(fault).patch || exit 1; \
	for lanes in 16 32; do \
	  log=$$copy.lanes$$lanes.log; \
	  if [ $$lanes = 16 ]; then top="$(RING_OVERFILL_LANES16)"; else top="$(RING_OVERFILL_LANES32)"; fi; \
	  if $(call RING_OVERFILL_SIM,$$copy/rtl,$$top) > $$log 2>&1 || $(call RING_OVERFILL_PASSED,$$log); then \
	    echo "ring-overfill passed at $$lanes lanes with fault $(fault)"; exit 1; \
	  fi; \
	  echo "ring-overfill $$lanes lanes with fault $(fault):"; \
	  $(foreach number,$(RING_OVERFILL_CASES_$(fault)),\
	  grep -m 1 -E "$(RING_OVERFILL_CASE$(number))" $$log || { echo "case $(number) failed without its message"; exit 1; }; \
	  ) \
	done; \
	)
	@echo "ring-overfill fails on the used-entries fault in cases 1, 2, 4 and 5 and on the drop at 768 in case 3, at 16 and 32 lanes"
