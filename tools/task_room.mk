# Task stream capacity with the result stream held, on the simulator, included by the project's
# Makefile

SIM ?= poppy sim --threads 4
SCAN_DIR ?= build/scan
SRAM_MODELS ?= $(sort $(wildcard rtl/models/*.sv))

TASK_ROOM_DIR := build/task_room
TASK_ROOM_CASE := $(wildcard tests/cases/task_room/*.hex)
TASK_ROOM_BENCH := tests/task_room/task_room_tb.sv tests/task_room/lanes32.sv

# One run on the RTL in folder $(1), with the extra files and top $(2)
TASK_ROOM_SIM = $(SIM) --timescale 1ns/1ps $(1)/hga_pkg.sv $$(ls $(1)/*.sv | grep -v /hga_pkg.sv) \
  $(SRAM_MODELS) -v $(SCAN_DIR)/cells.v tests/task_room/task_room_tb.sv $(2)

TASK_ROOM_LANES16 := --top hga_task_room_tb
TASK_ROOM_LANES32 := tests/task_room/lanes32.sv --top hga_task_room_lanes32

# A run passes with exit 0, a BENCH PASS line and no BENCH FAIL line
TASK_ROOM_PASSED = grep -q "^BENCH PASS$$" $(1) && ! grep -q "BENCH FAIL" $(1)

.PHONY: task-room test-task-room
task-room: $(SCAN_DIR)/cells.v $(RTL) $(SRAM_MODELS) $(TASK_ROOM_BENCH) $(TASK_ROOM_CASE)
	@test -n "$(TASK_ROOM_CASE)" || { echo "task-room: no case files in tests/cases/task_room"; exit 1; }
	@mkdir -p $(TASK_ROOM_DIR)
	@failed=0; \
	for lanes in 16 32; do \
	  log=$(TASK_ROOM_DIR)/lanes$$lanes.log; \
	  if [ $$lanes = 16 ]; then top="$(TASK_ROOM_LANES16)"; else top="$(TASK_ROOM_LANES32)"; fi; \
	  if $(call TASK_ROOM_SIM,rtl,$$top) > $$log 2>&1 && $(call TASK_ROOM_PASSED,$$log); then \
	    echo "task-room $$lanes lanes: pass"; \
	  else \
	    echo "task-room $$lanes lanes: FAIL"; grep -m 5 -E "BENCH FAIL|ERROR:|error:" $$log; failed=1; \
	  fi; \
	  grep -E "^case [0-9]+: " $$log | sed "s/^/  /"; \
	done; \
	exit $$failed

# The fault in a copy of the RTL, where every case listed with it must fail with its own message
# at both lane counts. With the fault a task issues only into an empty task register while the
# fetcher has room, so the issue register stays empty once the fetcher's queue is full and the
# tile holds one descriptor fewer, of either kind. Case 3 prints the edges at which descriptors
# were taken and checks only rows, since the interface promises no rate.
TASK_ROOM_FAULTS := task_room_needs_ready
TASK_ROOM_CASES_task_room_needs_ready := 1 2
TASK_ROOM_CASE1 := BENCH FAIL: case 1: 13 descriptors taken with the result stream held, expected 14
TASK_ROOM_CASE2 := BENCH FAIL: case 2: 13 descriptors taken with the result stream held, expected 14

test-task-room: task-room
	@$(foreach fault,$(TASK_ROOM_FAULTS),\
	copy=$(TASK_ROOM_DIR)/faults/$(fault); \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	patch -s -p1 -d $$copy < tests/faults/$(fault).patch || exit 1; \
	for lanes in 16 32; do \
	  log=$$copy.lanes$$lanes.log; \
	  if [ $$lanes = 16 ]; then top="$(TASK_ROOM_LANES16)"; else top="$(TASK_ROOM_LANES32)"; fi; \
	  if $(call TASK_ROOM_SIM,$$copy/rtl,$$top) > $$log 2>&1 || $(call TASK_ROOM_PASSED,$$log); then \
	    echo "task-room passed at $$lanes lanes with fault $(fault)"; exit 1; \
	  fi; \
	  echo "task-room $$lanes lanes with fault $(fault):"; \
	  $(foreach number,$(TASK_ROOM_CASES_$(fault)),\
	  grep -m 1 -E "$(TASK_ROOM_CASE$(number))" $$log || { echo "case $(number) failed without its message"; exit 1; }; \
	  ) \
	done; \
	)
	@echo "task-room fails on the fault that issues only into an empty task register in cases 1 and 2, at 16 and 32 lanes"
