# hga_tile build
#
#   make            synthesis, layout to GDS and the hand-off views
#   make ci         the checks that CI runs on every landing
#   make signoff    a clean rebuild to GDS, the project's own checks with the views' read-back,
#                   the whole sign-off run, and the hand-off SPEF against the sign-off's own

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

# Content stamps
# A stamp is rewritten only when the content of its source changes, so a stage reruns on a
# real edit and not on a fresh checkout or a touched file.
STAMPS := build/stamps
src = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc constraints/shift.sdc

# Configuration
# The 16-lane products (release 1.5, the 1.2 GHz grade) build by default. The 32-lane
# derivative hga_tile32 builds with the variables of TILE32, as `make tile32-TARGET` for any
# target of this file, in build folders of its own.
CONFIG ?= signoff/hga_tile.toml
DESIGN ?= design.json
SYNTH_DIR ?= build/synth
LAYOUT_DIR ?= build/layout
SCAN_DIR ?= build/scan
SIGNOFF_NAME := $(basename $(notdir $(CONFIG)))
SIGNOFF_DIR := build/signoff/$(SIGNOFF_NAME)
# The lane count that the design file defines for the RTL (HGA_LANES), else the RTL's 16
LANES := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("defines", {}).get("HGA_LANES", 16))' $(DESIGN))
ifeq ($(LANES),)
$(error no lane count from $(DESIGN))
endif

# The derivative holds its hold buffers to the 2,931 of its trial layout (runs/tile32-trial.rst)
TILE32_HOLD_BUFFER_LIMIT := 2931
TILE32 := CONFIG=signoff/hga_tile32.toml DESIGN=design32.json SYNTH_DIR=build/tile32/synth \
  LAYOUT_DIR=build/tile32/layout SCAN_DIR=build/tile32/scan LAYOUT_CONFIG=flow/tile32.tcl \
  HGA_CORE_PERIOD_PS=943 SYNTH_AIM=0.97 HOLD_BUFFER_LIMIT=$(TILE32_HOLD_BUFFER_LIMIT) \
  FLOORPLAN_PICTURE_FILE=doc/hga_tile32_floorplan.png SIGNOFF_JOBS=8
# The derivative's core period, the settings of its layout and the aim of its synthesis reach
# every stage through the environment. They are cleared here, so that values left in a shell
# never reach a 16-lane build, and only the command line (TILE32) sets them.
HGA_CORE_PERIOD_PS :=
LAYOUT_CONFIG :=
SYNTH_AIM :=
export HGA_CORE_PERIOD_PS LAYOUT_CONFIG SYNTH_AIM

# The products' recipes must see none of the derivative's values, even where the shell has them
.PHONY: config-env test-config-env
config-env:
	@echo "period [$$HGA_CORE_PERIOD_PS] layout [$$LAYOUT_CONFIG] aim [$$SYNTH_AIM] lanes [$(LANES)]"

test-config-env:
	@products=$$(HGA_CORE_PERIOD_PS=943 LAYOUT_CONFIG=flow/tile32.tcl SYNTH_AIM=0.97 $(MAKE) --no-print-directory config-env); \
	  echo "products with the derivative's values in the shell: $$products"; \
	  [ "$$products" = "period [] layout [] aim [] lanes [16]" ] || exit 1
	@derivative=$$($(MAKE) -s --no-print-directory tile32-config-env); echo "derivative: $$derivative"; \
	  [ "$$derivative" = "period [943] layout [flow/tile32.tcl] aim [0.97] lanes [32]" ] || exit 1

tile32-%:
	$(MAKE) --no-print-directory $(TILE32) $*

include tools/tools.mk
include tools/layout.mk
-include tools/checks.mk
include tools/bench32.mk
-include tools/waits.mk
-include tools/drain_reset.mk
-include tools/ring_overfill.mk
-include tools/task_room.mk

# The 32-lane layout has a third more cells, so its sign-off runs its tools on eight cores to
# stay within the machine's memory
SIGNOFF_JOBS ?=
SIGNOFF := signoff run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS) )$(CONFIG)

# Everything from committed files
.PHONY: all
all: gds layout-picture final-picture congestion-picture views test-pin-skew eco

# Model and cases
.PHONY: model cases
model:
	python3 model/test_model.py
	python3 model/hga_model.py $(dir $(wildcard tests/cases/*/tasks.hex))

cases:
	python3 model/gen_cases.py
	python3 model/gen_drain_reset.py
	python3 model/gen_result_valid.py
	python3 model/gen_ring_overfill.py
	python3 model/gen_task_room.py

# Bench, coverage and mutants on the RTL
.PHONY: bench
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)_function

# Constraints and taps of the placed design
.PHONY: early
early: $(LAYOUT_DIR)/placed.def
	$(SIGNOFF) --early $(LAYOUT_DIR)/placed.def

# CI: the bench, the bench at 32 lanes with its bad inputs, the flow through placement with
# its checks, equivalence of the placed netlist, the early sign-off and the floorplan check,
# which must fail on a bad floorplan, the wait counters' wrap test, the drain-reset,
# ring-overfill and task-room runs, then the same from the bench to the floorplan check for the
# 32-lane derivative
TILE32_CI := tile32-bench tile32-place tile32-place-checks tile32-equiv-placed tile32-early \
  tile32-check-floorplan tile32-test-check-floorplan

.PHONY: ci
ci: test-config-env bench bench32 test-bench32 place place-checks equiv-placed early check-floorplan test-check-floorplan \
  waits-wrap drain-reset test-drain-reset ring-overfill test-ring-overfill task-room test-task-room $(TILE32_CI)

# Placed design: unconstrained endpoints, constraints that match nothing, illegal macros and
# loose supplies each fail the flow
OPENROAD ?= openroad -no_init -exit -threads 4
CHECK_PLACED = DEF=$(2) SDC=$(3) LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) -log $(1) flow/check_placed.tcl > /dev/null 2>&1 \
  && ! grep -E "^\[WARNING STA-[0-9]+\] .* not found\.$$" $(1)

.PHONY: place-checks check-placed test-check-placed
place-checks: check-placed test-check-placed

check-placed: $(LAYOUT_DIR)/placed.def
	@mkdir -p $(LAYOUT_DIR)/checks
	$(call CHECK_PLACED,$(LAYOUT_DIR)/checks/placed.log,$(LAYOUT_DIR)/placed.def,$(LAYOUT_SDC)) \
	  || { grep -E "^(PASS|FAIL)|not found" $(LAYOUT_DIR)/checks/placed.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(LAYOUT_DIR)/checks/placed.log

# The check must fail on a constraint that names a missing port, on outputs without a budget
# and on overlapping macros
test-check-placed: $(LAYOUT_DIR)/placed.def
	@mkdir -p $(LAYOUT_DIR)/checks
	python3 tests/placed/bad_inputs.py $(LAYOUT_SDC) $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/checks
	if $(call CHECK_PLACED,$(LAYOUT_DIR)/checks/bad_sdc.log,$(LAYOUT_DIR)/placed.def,$(LAYOUT_DIR)/checks/missing_port.sdc); then \
	  echo "placed check passed a constraint on a missing port"; exit 1; fi
	if $(call CHECK_PLACED,$(LAYOUT_DIR)/checks/unconstrained.log,$(LAYOUT_DIR)/placed.def,$(LAYOUT_DIR)/checks/unconstrained.sdc); then \
	  echo "placed check passed unconstrained outputs"; exit 1; fi
	if $(call CHECK_PLACED,$(LAYOUT_DIR)/checks/bad_macro.log,$(LAYOUT_DIR)/checks/overlap.def,$(LAYOUT_SDC)); then \
	  echo "placed check passed overlapping macros"; exit 1; fi
	@echo "placed check fails on all three bad inputs"

# M6 over the macros, against the plan's 60% of the tracks that the power straps leave free.
# The check must fail with the bar lowered to 10%.
.PHONY: check-m6 test-check-m6
check-m6: $(LAYOUT_DIR)/final.def
	@python3 flow/bank_tracks.py $(LAYOUT_DIR)/final.def --limit 60 > $(LAYOUT_DIR)/reports/bank_tracks.rpt; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/bank_tracks.rpt; exit $$status

test-check-m6: $(LAYOUT_DIR)/final.def
	@if python3 flow/bank_tracks.py $(LAYOUT_DIR)/final.def --limit 10 > /dev/null 2>&1; then \
	  echo "M6 check passed a 10% bar"; exit 1; \
	fi
	@echo "M6 check fails with a 10% bar"

# Spare cells by type and unit region, their ties and open outputs, the map version's ties and
# the nearest free-running clock leaf of each spare flop. The ties must give the RTL's map version.
MAP_VERSION := 0x03
SPARE_TOTAL := $(shell grep -o 'placed_cells - [0-9]*' $(CONFIG) | grep -o '[0-9]*$$')
SPARE_REPORT = DEF=$(1) REPORT=$(2) SPARE_TOTAL=$(SPARE_TOTAL) VERSION=$(MAP_VERSION) LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) -log $(2:.rpt=.log) \
  flow/spare_report.tcl > /dev/null 2>&1

.PHONY: spare-report test-spare-report
spare-report: $(LAYOUT_DIR)/final.def
	@$(call SPARE_REPORT,$(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/reports/spares.rpt); status=$$?; \
	  grep -E "^(PASS|FAIL)" $(LAYOUT_DIR)/reports/spares.log; exit $$status

# The report must fail on a spare output that drives logic, on a spare input off its tie and on
# a map version bit without its open tie, and on ties read against another map version
test-spare-report: $(LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_DIR)/checks/spares
	DEF=$(LAYOUT_DIR)/final.def BAD_DIR=$(LAYOUT_DIR)/checks/spares LAYOUT_DIR=$(LAYOUT_DIR) \
	  $(OPENROAD) -log $(LAYOUT_DIR)/checks/spares/bad.log tests/spares/bad_spares.tcl > /dev/null
	@for bad in output_used:drives input_open:is.not.tied version_partner_missing:has.no.tie.of.the.other.value; do \
	  name=$${bad%%:*}; \
	  if $(call SPARE_REPORT,$(LAYOUT_DIR)/checks/spares/$$name.def,$(LAYOUT_DIR)/checks/spares/$$name.rpt); then \
	    echo "spare report passed $$name.def"; exit 1; \
	  fi; \
	  grep -m 1 -E "FAIL .*$${bad#*:}" $(LAYOUT_DIR)/checks/spares/$$name.rpt || exit 1; \
	done
	@if $(MAKE) --no-print-directory spare-report MAP_VERSION=0x02 > $(LAYOUT_DIR)/checks/spares/version.log 2>&1; then \
	  echo "spare report passed the ties against map version 0x02"; exit 1; \
	fi
	grep -m 1 "FAIL map version 0x03 from the ties, not 0x02" $(LAYOUT_DIR)/reports/spares.rpt
	@$(MAKE) --no-print-directory spare-report > /dev/null
	@echo "spare report fails on all four bad inputs"

# Synthesized cells by unit and kind, placed cells by class, and hold buffers by the paths they
# serve. The grade holds the hold buffers to the 2,823 of the first layout of the ring-overfill
# RTL (runs/ring-overfill.rst); the 1.5 netlist's trial had 2,569.
HOLD_BUFFER_LIMIT ?= 2823
HOLD_BUFFERS_WITHIN = awk -v limit=$(1) '$$1 == "hold" && $$2 ~ /^[0-9]+$$/ { found = 1; within = $$2 <= limit } \
  END { exit !(found && within) }' $(LAYOUT_DIR)/reports/cell_classes.rpt

.PHONY: cell-classes test-cell-classes test-hold-buffers
cell-classes: $(LAYOUT_DIR)/final.def $(LAYOUT_NETLIST)
	$(LAYOUT_ENV) $(OPENROAD) -log $(LAYOUT_DIR)/synth_cells.log flow/synth_cells.tcl
	DEF=$(LAYOUT_DIR)/final.def LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) -log $(LAYOUT_DIR)/cell_classes.log flow/cell_classes.tcl
	@cat $(LAYOUT_DIR)/reports/synth_cells.rpt $(LAYOUT_DIR)/reports/cell_classes.rpt
	@$(call HOLD_BUFFERS_WITHIN,$(HOLD_BUFFER_LIMIT)) || { echo "more hold buffers than $(HOLD_BUFFER_LIMIT)"; exit 1; }

# The bound must fail at 100 hold buffers
test-hold-buffers: cell-classes
	@if $(call HOLD_BUFFERS_WITHIN,100); then echo "hold buffer bound passed 100"; exit 1; fi
	@echo "hold buffer bound fails at 100"

# The count must fail on a flop that synthesis never maps to and on a netlist cut short
test-cell-classes: $(LAYOUT_NETLIST)
	@mkdir -p $(LAYOUT_DIR)/checks
	sed '0,/^  DFFHQNx1_ASAP7_75t_L /s//  DFFLQNx1_ASAP7_75t_L /' $(LAYOUT_NETLIST) > $(LAYOUT_DIR)/checks/falling_flop.v
	head -c 1000000 $(LAYOUT_NETLIST) > $(LAYOUT_DIR)/checks/cut_short.v
	for bad in falling_flop cut_short; do \
	  if NETLIST=$(LAYOUT_DIR)/checks/$$bad.v SYNTH_REPORT=$(LAYOUT_DIR)/checks/$$bad.rpt LAYOUT_DIR=$(LAYOUT_DIR) \
	      $(OPENROAD) flow/synth_cells.tcl > $(LAYOUT_DIR)/checks/$$bad.log 2>&1; then \
	    echo "synthesized cell count passed $$bad.v"; exit 1; \
	  fi; \
	done
	grep "DFFLQNx1_ASAP7_75t_L, which has no kind" $(LAYOUT_DIR)/checks/falling_flop.log
	@echo "synthesized cell count fails on a falling-edge flop and on a cut netlist"

# The README's floorplan picture, generated by flow/floorplan_picture.py from the final DEF:
# cells by unit, the spare cells in black, SRAM macros and signal pins, no routing
FLOORPLAN_PICTURE = $(PYTHON_EXE) flow/floorplan_picture.py
FLOORPLAN_PICTURE_FILE ?= doc/hga_tile_floorplan.png

.PHONY: floorplan-picture test-floorplan-picture placement-review
floorplan-picture: $(LAYOUT_DIR)/final.def
	$(FLOORPLAN_PICTURE) $(LAYOUT_DIR)/final.def $(FLOORPLAN_PICTURE_FILE) --pins \
	  --mark '^spare_' --mark-label "spare cells"

# The picture must fail on a missing DEF and on a DEF without macros
test-floorplan-picture: $(LAYOUT_DIR)/placed.def
	@mkdir -p $(LAYOUT_DIR)/checks
	$(FLOORPLAN_PICTURE) $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/checks/floorplan.png
	sed -n '1,/^END COMPONENTS/p' $(LAYOUT_DIR)/placed.def | grep -v -E '^ +- [^ ]+ fakeram' \
	  > $(LAYOUT_DIR)/checks/no_macros.def
	if $(FLOORPLAN_PICTURE) $(LAYOUT_DIR)/checks/no_macros.def $(LAYOUT_DIR)/checks/no_macros.png; then \
	  echo "floorplan picture drawn from a DEF without macros"; exit 1; fi
	rm -f $(LAYOUT_DIR)/checks/missing.def
	if $(FLOORPLAN_PICTURE) $(LAYOUT_DIR)/checks/missing.def $(LAYOUT_DIR)/checks/missing.png; then \
	  echo "floorplan picture drawn from a missing DEF"; exit 1; fi
	@echo "floorplan picture fails on a missing DEF and on one without macros"

# Placed setup at SS by unit, path by path: endpoints below 0, -25, -50 and -100 ps, the
# worst path of each unit and every failing endpoint classed by cause (runs/grade-trial.rst).
# The report must fail on constraints that time no endpoint.
.PHONY: trial-paths test-trial-paths
trial-paths: $(LAYOUT_DIR)/placed.odb
	$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/trial_paths.log flow/trial_paths.tcl > /dev/null
	@sed -n '/^unit/,/^all/p' $(LAYOUT_DIR)/reports/trial_paths.rpt

test-trial-paths: $(LAYOUT_DIR)/placed.odb
	@mkdir -p $(LAYOUT_DIR)/checks
	@if $(LAYOUT_ENV) SDC=tests/cases/trial_paths/no_clock.sdc REPORT=$(LAYOUT_DIR)/checks/trial_paths_no_clock.rpt \
	    $(PNR) -log $(LAYOUT_DIR)/checks/trial_paths_no_clock.log flow/trial_paths.tcl > /dev/null 2>&1; then \
	  echo "placed path report passed constraints without a clock"; exit 1; \
	fi
	grep -m 1 "no timed endpoint" $(LAYOUT_DIR)/checks/trial_paths_no_clock.log

# The same report on the final layout, with the sign-off's parasitics at SS
.PHONY: final-paths
final-paths: $(LAYOUT_DIR)/final.odb
	DB=$(LAYOUT_DIR)/final.odb SPEF=$(SIGNOFF_PARASITICS)/SS.spef REPORT=$(LAYOUT_DIR)/reports/final_paths.rpt \
	  $(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/final_paths.log flow/trial_paths.tcl > /dev/null
	@sed -n '/^Worst path/,/^$$/p' $(LAYOUT_DIR)/reports/final_paths.rpt | grep slack

# The SLVT recovery's electrical check must fail when the scan enable's tree goes to LVT at its
# smallest drives
.PHONY: test-vt-recover
test-vt-recover: $(LAYOUT_DIR)/routed.odb
	@mkdir -p $(LAYOUT_DIR)/checks
	@if $(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/checks/bad_swap.log tests/vt_recover/bad_swap.tcl > /dev/null 2>&1; then \
	  echo "SLVT recovery's check passed the scan enable tree on LVT"; exit 1; \
	fi
	grep -m 1 "scan enable tree:" $(LAYOUT_DIR)/checks/bad_swap.log
	grep -m 1 "SLVT recovery added violations" $(LAYOUT_DIR)/checks/bad_swap.log

# Placement review: cells by unit, density in 5 um bins and cell area by unit in ten slices along x
placement-review: $(LAYOUT_DIR)/placed.def
	@mkdir -p $(LAYOUT_DIR)/review
	$(FLOORPLAN_PICTURE) $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/review/placed_units.png --width 2400 --pins \
	  --density $(LAYOUT_DIR)/review/placed_density.png --slices $(LAYOUT_DIR)/review/placed_slices.txt

# The abstract against release 1.3's
# The grade takes the slot of 1.3, so its LEF must have the 1.3 LEF's size, pins, pin order
# and pin shapes. The 1.3 LEF is built from its commit in a clone under build/, and the
# comparison must fail on a LEF with one pin moved. The 1.3 build gets a bare environment,
# because make exports its command-line variables, and the derivative's (LAYOUT_DIR and the
# rest) would otherwise redirect the 1.3 build's own folders.
RELEASE_13 := 0bcc035
LEF_13_DIR := build/lef-1.3

$(LEF_13_DIR)/hga_tile.lef:
	rm -rf $(LEF_13_DIR)
	git clone -q . $(LEF_13_DIR)/src
	git -C $(LEF_13_DIR)/src checkout -q $(RELEASE_13)
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp $(MAKE) -C $(LEF_13_DIR)/src build/layout/views/hga_tile_typical.lib > $(LEF_13_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(LEF_13_DIR)/build.log; exit 1; }
	cp $(LEF_13_DIR)/src/build/layout/views/hga_tile.lef $@

.PHONY: check-lef-1.3 test-check-lef-1.3
check-lef-1.3: $(LEF_13_DIR)/hga_tile.lef $(LAYOUT_DIR)/views/hga_tile_typical.lib
	@mkdir -p $(VIEWS_CHECK_DIR)
	@python3 flow/compare_lef.py $(LEF_13_DIR)/hga_tile.lef $(VIEWS_DIR)/hga_tile.lef > $(VIEWS_CHECK_DIR)/lef_1.3.txt; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/lef_1.3.txt; exit $$status

test-check-lef-1.3: $(LEF_13_DIR)/hga_tile.lef $(LAYOUT_DIR)/views/hga_tile_typical.lib
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	python3 tests/views/move_pin.py $(VIEWS_DIR)/hga_tile.lef 'res_data[0]' $(VIEWS_CHECK_DIR)/bad/lef_1.3_moved.lef
	@if python3 flow/compare_lef.py $(LEF_13_DIR)/hga_tile.lef $(VIEWS_CHECK_DIR)/bad/lef_1.3_moved.lef; then \
	  echo "LEF comparison passed a moved pin"; exit 1; \
	fi

# Static drop with the specification's SRAM figures scaled from 1.06 to 1.2 GHz, bounded from
# the sign-off's own analysis. It must fail on a report without the drop analysis.
SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json

.PHONY: drop-scaled test-drop-scaled
drop-scaled:
	python3 flow/drop_scaled.py $(SIGNOFF_REPORT)

test-drop-scaled:
	@mkdir -p build/checks
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['checks'].pop('ir', None); \
	  json.dump(report, open(sys.argv[2], 'w'))" $(SIGNOFF_REPORT) build/checks/report_without_ir.json
	@if python3 flow/drop_scaled.py build/checks/report_without_ir.json; then \
	  echo "scaled drop passed a report without the drop analysis"; exit 1; \
	fi

# The derivative's abstract against release 1.3's
# hga_tile32 has an outline of its own, so its LEF must have the 1.3 LEF's pins, directions,
# edges, layers, shapes and order along each edge, but not its size or pin places. The
# comparison must fail on a LEF with one pin moved to another edge.
.PHONY: check-lef-spread test-check-lef-spread
check-lef-spread: $(LEF_13_DIR)/hga_tile.lef $(LAYOUT_DIR)/views/hga_tile_typical.lib
	@mkdir -p $(VIEWS_CHECK_DIR)
	@python3 flow/compare_lef.py --spread $(LEF_13_DIR)/hga_tile.lef $(VIEWS_DIR)/hga_tile.lef > $(VIEWS_CHECK_DIR)/lef_spread.txt; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/lef_spread.txt; exit $$status

test-check-lef-spread: $(LEF_13_DIR)/hga_tile.lef $(LAYOUT_DIR)/views/hga_tile_typical.lib
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	python3 tests/views/move_pin.py $(VIEWS_DIR)/hga_tile.lef 'res_data[0]' $(VIEWS_CHECK_DIR)/bad/lef_spread_moved.lef
	@if python3 flow/compare_lef.py --spread $(LEF_13_DIR)/hga_tile.lef $(VIEWS_CHECK_DIR)/bad/lef_spread_moved.lef \
	    > $(VIEWS_CHECK_DIR)/bad/lef_spread_moved.txt; then \
	  echo "spread LEF comparison passed a moved pin"; exit 1; \
	fi
	grep "^FAIL pin res_data\[0\] on the south edge" $(VIEWS_CHECK_DIR)/bad/lef_spread_moved.txt

# Checks that one configuration has: the products keep the 1.3 abstract and bound the 1.2 GHz
# grade's drop, and the derivative keeps the 1.3 pins in its own outline
ifeq ($(SIGNOFF_NAME),hga_tile32)
ABSTRACT_CHECKS := check-lef-spread test-check-lef-spread
GRADE_CHECKS :=
else
ABSTRACT_CHECKS := check-lef-1.3 test-check-lef-1.3
GRADE_CHECKS := drop-scaled test-drop-scaled
endif

# Whole sign-off from a clean build
.PHONY: signoff signoff-clean
signoff-clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(SIGNOFF_DIR)
signoff: signoff-clean
	$(MAKE) all
	$(MAKE) own-checks test-own-checks clock-report test-clock-report handoff-checks CHECK_DEF=$(LAYOUT_DIR)/final.def
	$(MAKE) spare-report test-spare-report check-m6 test-check-m6 cell-classes test-hold-buffers
	$(MAKE) $(ABSTRACT_CHECKS) test-vt-recover trial-paths test-trial-paths
	$(SIGNOFF)
	$(MAKE) check-parasitics test-check-parasitics $(GRADE_CHECKS) final-paths

# Clock pin skew check of the timing views: met with cfg_clk 25 ps late, violated at 35 ps.
# A view without the check prints neither and fails.
PIN_SKEW_STA = VIEW=$(LAYOUT_DIR)/views/hga_tile_$(1).lib SKEW=$(2) sta -no_init -exit tests/cases/pin_skew/check.tcl

.PHONY: test-pin-skew
test-pin-skew: views
	@for corner in slow typical fast; do \
	  $(call PIN_SKEW_STA,$$corner,25) | grep -q "slack (MET)" \
	    || { echo "pin skew check of the $$corner view not met at 25 ps"; exit 1; }; \
	  $(call PIN_SKEW_STA,$$corner,35) | grep -q "slack (VIOLATED)" \
	    || { echo "pin skew check of the $$corner view not violated at 35 ps"; exit 1; }; \
	done
	@echo "pin skew check: met at 25 ps and violated at 35 ps in every view"

# Hand-off views read back as chip integration reads them, from whatever LAYOUT_DIR holds
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEWS_CHECK_DIR = $(LAYOUT_DIR)/views_check

# Constraints
# Each mode's hand-off SDC must time the hand-off netlist and parasitics as the project's
# constraints do, at every corner of the views, in fresh sessions: worst slacks and every
# endpoint within 0.5 ps, and the same count of checked endpoints.
HANDOFF_CASES := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
HANDOFF_TIMING = CORNER=$(2) TIMING_SDC=$(3) SUMMARY=$(VIEWS_CHECK_DIR)/$(1).tsv LAYOUT_DIR=$(LAYOUT_DIR) \
  $(OPENROAD) -log $(VIEWS_CHECK_DIR)/$(1).log flow/handoff_timing.tcl > /dev/null 2>&1 \
  && ! grep -E "^\[(WARNING|ERROR) STA-|^Error" $(VIEWS_CHECK_DIR)/$(1).log

.PHONY: check-handoff-sdc test-check-handoff-sdc
check-handoff-sdc:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; for case in $(HANDOFF_CASES); do \
	  mode=$${case%_*}; corner=$${case#*_}; \
	  $(call HANDOFF_TIMING,project_$$case,$$corner,constraints/$$mode.sdc) \
	    || { echo "$$case: timing with constraints/$$mode.sdc failed"; failed=1; continue; }; \
	  $(call HANDOFF_TIMING,handoff_$$case,$$corner,$(VIEWS_DIR)/hga_tile_$$case.sdc) \
	    || { echo "$$case: timing with hga_tile_$$case.sdc failed"; failed=1; continue; }; \
	  python3 flow/compare_timing.py $$case $(VIEWS_CHECK_DIR)/project_$$case.tsv \
	    $(VIEWS_CHECK_DIR)/handoff_$$case.tsv || failed=1; \
	done; exit $$failed

# The check must fail on a hand-off SDC whose res_data[0] output delay is 5 ps off
test-check-handoff-sdc:
	@mkdir -p $(VIEWS_CHECK_DIR)
	python3 tests/views/bad_handoff_sdc.py $(VIEWS_DIR)/hga_tile_func_slow.sdc 'res_data[0]' \
	  $(VIEWS_CHECK_DIR)/bad_func_slow.sdc
	$(call HANDOFF_TIMING,project_func_slow,slow,constraints/func.sdc)
	$(call HANDOFF_TIMING,bad_func_slow,slow,$(VIEWS_CHECK_DIR)/bad_func_slow.sdc)
	if python3 flow/compare_timing.py bad_func_slow $(VIEWS_CHECK_DIR)/project_func_slow.tsv \
	    $(VIEWS_CHECK_DIR)/bad_func_slow.tsv > $(VIEWS_CHECK_DIR)/bad_func_slow.txt; then \
	  echo "hand-off SDC check passed a moved port delay"; exit 1; \
	fi
	cat $(VIEWS_CHECK_DIR)/bad_func_slow.txt
	grep -q "endpoints differ, first res_data\[0\]" $(VIEWS_CHECK_DIR)/bad_func_slow.txt

# Parasitics
# The hand-off SPEF against the sign-off's own extraction of the same layout: each net's
# capacitance and resistance, and the hand-off netlist timed with each at SS and FF in both
# modes under the project's SDC. Every endpoint's setup and hold slack must agree within 1 ps.
SIGNOFF_PARASITICS ?= $(SIGNOFF_DIR)/parasitics
PARASITICS_BOUND := 1.0
PARASITICS_CASES := func_slow func_fast shift_slow shift_fast
PARASITICS_DIR = $(VIEWS_CHECK_DIR)/parasitics
PARASITICS_TIMING = SPEF=$(4) CORNER=$(2) TIMING_SDC=$(3) SUMMARY=$(PARASITICS_DIR)/$(1).tsv LAYOUT_DIR=$(LAYOUT_DIR) \
  $(OPENROAD) -log $(PARASITICS_DIR)/$(1).log flow/handoff_timing.tcl > /dev/null 2>&1 \
  && ! grep -E "^\[(WARNING|ERROR) STA-|^Error" $(PARASITICS_DIR)/$(1).log

.PHONY: check-parasitics test-check-parasitics
check-parasitics:
	@mkdir -p $(PARASITICS_DIR)
	@for corner in SS TT FF; do \
	  python3 flow/compare_spef.py $(VIEWS_DIR)/hga_tile.spef $(SIGNOFF_PARASITICS)/$$corner.spef \
	    > $(PARASITICS_DIR)/spef_$$corner.txt || { cat $(PARASITICS_DIR)/spef_$$corner.txt; exit 1; }; \
	done; echo "hand-off SPEF, then $(SIGNOFF_PARASITICS)/SS.spef:"; cat $(PARASITICS_DIR)/spef_SS.txt
	@failed=0; for case in $(PARASITICS_CASES); do \
	  mode=$${case%_*}; corner=$${case#*_}; tag=$$([ $$corner = slow ] && echo SS || echo FF); \
	  $(call PARASITICS_TIMING,handoff_$$case,$$corner,constraints/$$mode.sdc,$(VIEWS_DIR)/hga_tile.spef) \
	    || { echo "$$case: timing with the hand-off SPEF failed"; failed=1; continue; }; \
	  $(call PARASITICS_TIMING,signoff_$$case,$$corner,constraints/$$mode.sdc,$(SIGNOFF_PARASITICS)/$$tag.spef) \
	    || { echo "$$case: timing with the sign-off SPEF failed"; failed=1; continue; }; \
	  python3 flow/compare_timing.py --tolerance $(PARASITICS_BOUND) $$case $(PARASITICS_DIR)/signoff_$$case.tsv \
	    $(PARASITICS_DIR)/handoff_$$case.tsv || failed=1; \
	done; exit $$failed

# The check must fail on a hand-off SPEF with every resistor scaled to 0.53, about what an
# extraction without via resistance gives
test-check-parasitics:
	@mkdir -p $(PARASITICS_DIR)/bad
	python3 tests/views/scale_resistance.py $(VIEWS_DIR)/hga_tile.spef 0.53 $(PARASITICS_DIR)/bad/scaled.spef
	$(call PARASITICS_TIMING,bad/signoff_func_slow,slow,constraints/func.sdc,$(SIGNOFF_PARASITICS)/SS.spef)
	$(call PARASITICS_TIMING,bad/scaled_func_slow,slow,constraints/func.sdc,$(PARASITICS_DIR)/bad/scaled.spef)
	if python3 flow/compare_timing.py --tolerance $(PARASITICS_BOUND) bad_func_slow \
	    $(PARASITICS_DIR)/bad/signoff_func_slow.tsv $(PARASITICS_DIR)/bad/scaled_func_slow.tsv \
	    > $(PARASITICS_DIR)/bad/compare.txt; then \
	  echo "parasitics check passed a SPEF with scaled resistance"; exit 1; \
	fi
	cat $(PARASITICS_DIR)/bad/compare.txt
	grep -q "^bad_func_slow FAIL" $(PARASITICS_DIR)/bad/compare.txt
	rm -f $(PARASITICS_DIR)/bad/scaled.spef

# Timing views
# A few port arcs of each view, read in a small top, against the block timed flat at the same
# corner. The table also shows each view under the accelerator's own 5% OCV. A missing arc fails.
ARCS_DIR = $(VIEWS_CHECK_DIR)/arcs
ARC_CORNERS := slow typical fast
ARC_FIGURES = CORNER=$(1) FIGURES=$(2)/$(3)_$(1).tsv LAYOUT_DIR=$(LAYOUT_DIR)
ARC_FLAT = $(ARC_FIGURES) $(OPENROAD) -log $(2)/flat_$(1).log flow/arc_figures.tcl > /dev/null 2>&1
ARC_VIEW = $(ARC_FIGURES) VIEW=$(4) sta -no_init -exit flow/arc_figures.tcl > $(2)/$(3)_$(1).log 2>&1

.PHONY: check-timing-models test-check-timing-models
check-timing-models:
	@mkdir -p $(ARCS_DIR)
	@for corner in $(ARC_CORNERS); do \
	  view=$(VIEWS_DIR)/hga_tile_$$corner.lib; \
	  $(call ARC_FLAT,$$corner,$(ARCS_DIR),flat) || { echo "flat timing at $$corner failed"; exit 1; }; \
	  $(call ARC_VIEW,$$corner,$(ARCS_DIR),view,$$view) || { echo "$$view failed"; exit 1; }; \
	  TOP_OCV=1 $(call ARC_VIEW,$$corner,$(ARCS_DIR),view_ocv,$$view) || { echo "$$view with OCV failed"; exit 1; }; \
	done
	@python3 flow/compare_arcs.py $(ARCS_DIR) $(ARC_CORNERS) > $(ARCS_DIR)/arcs.txt; status=$$?; \
	  cat $(ARCS_DIR)/arcs.txt; exit $$status

# The table must fail on a slow view without the setup arc of fill_data[0]
test-check-timing-models:
	@mkdir -p $(ARCS_DIR)/bad
	python3 tests/views/drop_arc.py $(VIEWS_DIR)/hga_tile_slow.lib 'fill_data[0]' setup_rising \
	  $(ARCS_DIR)/bad/hga_tile_slow.lib
	$(call ARC_FLAT,slow,$(ARCS_DIR)/bad,flat)
	$(call ARC_VIEW,slow,$(ARCS_DIR)/bad,view,$(ARCS_DIR)/bad/hga_tile_slow.lib)
	TOP_OCV=1 $(call ARC_VIEW,slow,$(ARCS_DIR)/bad,view_ocv,$(ARCS_DIR)/bad/hga_tile_slow.lib)
	if python3 flow/compare_arcs.py $(ARCS_DIR)/bad slow > $(ARCS_DIR)/bad/arcs.txt; then \
	  echo "timing view table passed a view without a setup arc"; exit 1; \
	fi
	grep "^missing: slow view: fill_data\[0\] setup" $(ARCS_DIR)/bad/arcs.txt

# Abstract and layout
.PHONY: check-views test-check-views
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) -log $(VIEWS_CHECK_DIR)/lef.log flow/check_views.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|check:|Error" $(VIEWS_CHECK_DIR)/lef.log; exit $$status
	LAYOUT_DIR=$(LAYOUT_DIR) $(PYTHON_EXE) flow/check_gds.py

# The checks must fail on a LEF with res_data[0] on the south edge, on one with M9 obstructed
# over the straps, and on a GDS without its label
test-check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	python3 tests/views/move_pin.py $(VIEWS_DIR)/hga_tile.lef 'res_data[0]' $(VIEWS_CHECK_DIR)/bad/pin_moved.lef
	if LEF=$(VIEWS_CHECK_DIR)/bad/pin_moved.lef LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) \
	    -log $(VIEWS_CHECK_DIR)/bad/pin_moved.log flow/check_views.tcl > /dev/null 2>&1; then \
	  echo "views check passed a pin on the wrong edge"; exit 1; \
	fi
	grep "^FAIL pin_edges: .*res_data\[0\] on south" $(VIEWS_CHECK_DIR)/bad/pin_moved.log
	python3 tests/views/obstruct_layer.py $(VIEWS_DIR)/hga_tile.lef M9 $(VIEWS_CHECK_DIR)/bad/m9_obstructed.lef
	if LEF=$(VIEWS_CHECK_DIR)/bad/m9_obstructed.lef LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) \
	    -log $(VIEWS_CHECK_DIR)/bad/m9_obstructed.log flow/check_views.tcl > /dev/null 2>&1; then \
	  echo "views check passed M9 obstructed over the straps"; exit 1; \
	fi
	grep "^FAIL m9_straps: .* straps under the M9 obstruction" $(VIEWS_CHECK_DIR)/bad/m9_obstructed.log
	$(PYTHON_EXE) tests/views/drop_label.py $(VIEWS_DIR)/hga_tile.gds 'res_data[0]' $(VIEWS_CHECK_DIR)/bad/label_dropped.gds
	if GDS=$(VIEWS_CHECK_DIR)/bad/label_dropped.gds LAYOUT_DIR=$(LAYOUT_DIR) $(PYTHON_EXE) flow/check_gds.py \
	    > $(VIEWS_CHECK_DIR)/bad/label_dropped.log; then \
	  echo "GDS check passed a pin without its label"; exit 1; \
	fi
	grep "^FAIL pin_labels" $(VIEWS_CHECK_DIR)/bad/label_dropped.log

# Supply from above
# A small top places the tile from its LEF and feeds it from a Pad layer grid. Every M9 strap
# of the final DEF must get a via from the grid on its pin, clear of the M9 obstruction.
SUPPLY_TOP = LEF=$(2) WORK_DIR=$(VIEWS_CHECK_DIR)/$(1) LAYOUT_DIR=$(LAYOUT_DIR) \
  $(OPENROAD) -log $(VIEWS_CHECK_DIR)/$(1).log flow/supply_top.tcl > /dev/null 2>&1

.PHONY: check-supply-top test-check-supply-top
check-supply-top:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call SUPPLY_TOP,supply_top,$(VIEWS_DIR)/hga_tile.lef); status=$$?; \
	  grep -E "^(PASS|FAIL)|supply top:|Error" $(VIEWS_CHECK_DIR)/supply_top.log; exit $$status

# The check must fail on the LEF with M9 obstructed over the whole outline and on one without
# the pin of one VDD strap
test-check-supply-top:
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	python3 tests/views/obstruct_layer.py $(VIEWS_DIR)/hga_tile.lef M9 $(VIEWS_CHECK_DIR)/bad/m9_obstructed.lef
	if $(call SUPPLY_TOP,bad/supply_m9_obstructed,$(VIEWS_CHECK_DIR)/bad/m9_obstructed.lef); then \
	  echo "supply top passed M9 obstructed over the straps"; exit 1; \
	fi
	grep "^FAIL VDD: 0 of .* under the M9 obstruction" $(VIEWS_CHECK_DIR)/bad/supply_m9_obstructed.log
	python3 tests/views/drop_strap.py $(VIEWS_DIR)/hga_tile.lef VDD 190 $(VIEWS_CHECK_DIR)/bad/strap_dropped.lef
	if $(call SUPPLY_TOP,bad/supply_strap_dropped,$(VIEWS_CHECK_DIR)/bad/strap_dropped.lef); then \
	  echo "supply top passed a strap without its pin"; exit 1; \
	fi
	grep "^FAIL VDD: .* without a pin in the abstract" $(VIEWS_CHECK_DIR)/bad/supply_strap_dropped.log

.PHONY: handoff-checks
handoff-checks: check-handoff-sdc test-check-handoff-sdc check-timing-models test-check-timing-models \
  check-views test-check-views check-supply-top test-check-supply-top

# Current of each M9 supply strap in a sign-off run's IR analysis
SIGNOFF_IR_DIR ?= $(SIGNOFF_DIR)/ir

.PHONY: strap-currents
strap-currents:
	python3 flow/strap_currents.py $(VIEWS_DIR)/hga_tile.lef $(SIGNOFF_IR_DIR)
