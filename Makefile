# hga_tile build
#
#   make            synthesis, layout to GDS and the hand-off views
#   make ci         the checks that CI runs on every landing
#   make signoff    a clean rebuild to GDS, the whole sign-off run and the project's own checks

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
CONFIG := signoff/hga_tile.toml
LAYOUT_DIR ?= build/layout

include tools/tools.mk
include tools/layout.mk
-include tools/checks.mk

SIGNOFF := signoff run $(CONFIG)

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

# Bench, coverage and mutants on the RTL
.PHONY: bench
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps of the placed design
.PHONY: early
early: $(LAYOUT_DIR)/placed.def
	$(SIGNOFF) --early $(LAYOUT_DIR)/placed.def

# CI: the bench, the flow through placement with its checks, equivalence of the placed
# netlist, the early sign-off and the floorplan check, which must fail on a bad floorplan
.PHONY: ci
ci: bench place place-checks equiv-placed early check-floorplan test-check-floorplan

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

# The README's picture of the finished layout, generated from the final DEF
.PHONY: doc-picture
doc-picture: $(LAYOUT_DIR)/final.def
	DEF=$(LAYOUT_DIR)/final.def IMAGE=doc/hga_tile_layout.png IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) -log $(LAYOUT_DIR)/doc_picture.log flow/picture.tcl

# Whole sign-off from a clean build
.PHONY: signoff signoff-clean
signoff-clean:
	rm -rf build/synth build/layout build/signoff
signoff: signoff-clean
	$(MAKE) all
	$(MAKE) own-checks test-own-checks clock-report test-clock-report CHECK_DEF=$(LAYOUT_DIR)/final.def
	$(SIGNOFF)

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
# constraints do, at the slow and fast corners, in fresh sessions: worst slacks and every
# endpoint within 0.5 ps, and the same count of checked endpoints.
HANDOFF_CASES := func_slow func_fast shift_slow shift_fast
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

# The checks must fail on a LEF with res_data[0] on the south edge and on a GDS without its label
test-check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	python3 tests/views/move_pin.py $(VIEWS_DIR)/hga_tile.lef 'res_data[0]' $(VIEWS_CHECK_DIR)/bad/pin_moved.lef
	if LEF=$(VIEWS_CHECK_DIR)/bad/pin_moved.lef LAYOUT_DIR=$(LAYOUT_DIR) $(OPENROAD) \
	    -log $(VIEWS_CHECK_DIR)/bad/pin_moved.log flow/check_views.tcl > /dev/null 2>&1; then \
	  echo "views check passed a pin on the wrong edge"; exit 1; \
	fi
	grep "^FAIL pin_edges: .*res_data\[0\] on south" $(VIEWS_CHECK_DIR)/bad/pin_moved.log
	$(PYTHON_EXE) tests/views/drop_label.py $(VIEWS_DIR)/hga_tile.gds 'res_data[0]' $(VIEWS_CHECK_DIR)/bad/label_dropped.gds
	if GDS=$(VIEWS_CHECK_DIR)/bad/label_dropped.gds LAYOUT_DIR=$(LAYOUT_DIR) $(PYTHON_EXE) flow/check_gds.py \
	    > $(VIEWS_CHECK_DIR)/bad/label_dropped.log; then \
	  echo "GDS check passed a pin without its label"; exit 1; \
	fi
	grep "^FAIL pin_labels" $(VIEWS_CHECK_DIR)/bad/label_dropped.log

.PHONY: handoff-checks
handoff-checks: check-handoff-sdc test-check-handoff-sdc check-timing-models test-check-timing-models \
  check-views test-check-views

# Current of each M9 supply strap in a sign-off run's IR analysis
SIGNOFF_IR_DIR ?= build/signoff/hga_tile/ir

.PHONY: strap-currents
strap-currents:
	python3 flow/strap_currents.py $(VIEWS_DIR)/hga_tile.lef $(SIGNOFF_IR_DIR)
