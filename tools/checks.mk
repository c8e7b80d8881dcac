# The project's own checks: scan shift, unknown outputs after reset, SLVT share

export FLOW_HOME ?= /opt/orfs/flow
SIM ?= poppy sim --threads 4
PNR ?= laypnr -no_init -no_splash -exit -threads 4
OPENROAD ?= openroad -no_init -exit -threads 4
LAYOUT_DIR ?= build/layout
SCAN_DIR ?= build/scan

# The layout that the checks judge, and the chain record of the stage that last ordered its
# chains: placement for the placed DEF, the clock tree stage for every later one
CHECK_DEF ?= $(LAYOUT_DIR)/placed.def
SCAN_STAGE = $(if $(filter %/placed.def,$(CHECK_DEF)),,cts_)
SCAN_RECORD ?= $(LAYOUT_DIR)/$(SCAN_STAGE)scan_chains.txt
SCAN_FLOPS ?= $(LAYOUT_DIR)/$(SCAN_STAGE)scan_chain_flops.txt

# Cell models
# Zero-delay models from the Liberty functions of the cells that the flow uses
CELL_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_MODELS := $(sort $(wildcard rtl/models/*.sv))

$(SCAN_DIR)/cells.v: tests/scan/cell_models.tcl
	@mkdir -p $(SCAN_DIR)
	@test -n "$(CELL_LIBERTY)" || { echo "no Liberty files under $(FLOW_HOME)"; exit 1; }
	tclsh tests/scan/cell_models.tcl $@ $(CELL_LIBERTY)

# Scan shift
# Every chain shifts a pattern from scan_in to scan_out on the netlist of the layout.
# Each DEF gets its own folder, so that a netlist and a record of two stages never meet.
SHIFT_DIR := $(SCAN_DIR)/shift/$(basename $(notdir $(CHECK_DEF)))
SHIFT_SIM = $(SIM) --timescale 1ns/1ps -I $(SHIFT_DIR) $(SCAN_DIR)/cells.v $(SRAM_MODELS) \
  $(1) tests/scan/scan_shift_tb.sv --top scan_shift_tb

$(SHIFT_DIR)/hga_tile.v: $(CHECK_DEF) tests/scan/write_netlist.tcl
	@mkdir -p $(SHIFT_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) DEF=$(CHECK_DEF) NETLIST_OUT=$@ $(PNR) tests/scan/write_netlist.tcl \
	  > $(SHIFT_DIR)/netlist.log 2>&1 || { tail -n 20 $(SHIFT_DIR)/netlist.log; exit 1; }

$(SHIFT_DIR)/scan_chains.svh: $(SCAN_RECORD) tests/scan/scan_chains.tcl
	@mkdir -p $(SHIFT_DIR)
	tclsh tests/scan/scan_chains.tcl $(SCAN_RECORD) $@

SHIFT_INPUTS := $(SCAN_DIR)/cells.v $(SHIFT_DIR)/hga_tile.v $(SHIFT_DIR)/scan_chains.svh \
  tests/scan/scan_shift_tb.sv

.PHONY: scan-shift test-scan-shift test-check-scan-chains
scan-shift: $(SHIFT_INPUTS)
	$(call SHIFT_SIM,$(SHIFT_DIR)/hga_tile.v) > $(SHIFT_DIR)/shift.log 2>&1 || { tail -n 20 $(SHIFT_DIR)/shift.log; exit 1; }
	@grep -E "^[0-9]+ passed, 0 failed" $(SHIFT_DIR)/shift.log

# The shift must fail on a netlist with one link cut and on one with two links swapped
test-scan-shift: $(SHIFT_INPUTS) tests/scan/break_chain.tcl
	for mode in cut swap; do \
	  tclsh tests/scan/break_chain.tcl $$mode 3 $(SCAN_FLOPS) $(SHIFT_DIR)/hga_tile.v $(SHIFT_DIR)/bad_$$mode.v || exit 1; \
	  if $(call SHIFT_SIM,$(SHIFT_DIR)/bad_$$mode.v) > $(SHIFT_DIR)/bad_$$mode.log 2>&1; then \
	    echo "scan shift passed with a $$mode link"; exit 1; \
	  fi; \
	  grep -E "^[0-9]+ passed, 1 failed" $(SHIFT_DIR)/bad_$$mode.log || exit 1; \
	done

# The floorplan check must fail on a layout with one chain cut
test-check-scan-chains: $(CHECK_DEF) tests/scan/break_chain.tcl
	@mkdir -p $(SCAN_DIR)/bad
	tclsh tests/scan/break_chain.tcl cut 3 $(SCAN_FLOPS) $(CHECK_DEF) $(SCAN_DIR)/bad/chain_cut.def
	if LAYOUT_DIR=$(LAYOUT_DIR) DEF=$(SCAN_DIR)/bad/chain_cut.def $(OPENROAD) flow/check_floorplan.tcl \
	    > $(SCAN_DIR)/bad/chain_cut.log 2>&1; then \
	  echo "floorplan check passed a cut chain"; exit 1; \
	fi
	grep "^FAIL scan_chains" $(SCAN_DIR)/bad/chain_cut.log

# Unknown control outputs after reset
# The RTL runs in four states from power-up, once for each reset case.
XCHECK_DIR := $(SCAN_DIR)/xcheck
XCHECK_RTL ?= rtl
XCHECK_CASES := both core cfg
# The configuration's lane count, where its design file defines one
XCHECK_DEFINES := $(if $(filter-out 16,$(LANES)),-D HGA_LANES=$(LANES))
XCHECK_SIM = $(SIM) $(XCHECK_DEFINES) $(1)/hga_pkg.sv $$(ls $(1)/*.sv | grep -v /hga_pkg.sv) \
  $(SRAM_MODELS) -v $(SCAN_DIR)/cells.v tests/xcheck/xcheck_tb.sv --top xcheck_tb +reset=$(2)

.PHONY: xcheck test-xcheck
xcheck: $(SCAN_DIR)/cells.v tests/xcheck/xcheck_tb.sv $(wildcard $(XCHECK_RTL)/*.sv)
	@mkdir -p $(XCHECK_DIR)
	for reset in $(XCHECK_CASES); do \
	  $(call XCHECK_SIM,$(XCHECK_RTL),$$reset) > $(XCHECK_DIR)/$$reset.log 2>&1 || { tail -n 20 $(XCHECK_DIR)/$$reset.log; exit 1; }; \
	  grep "^reset $$reset:" $(XCHECK_DIR)/$$reset.log; \
	  grep -q "^XCHECK PASS" $(XCHECK_DIR)/$$reset.log || exit 1; \
	done

# The check must fail where a handshake register of either domain loses its reset
test-xcheck: $(SCAN_DIR)/cells.v tests/xcheck/xcheck_tb.sv tests/xcheck/drop_reset.tcl
	@mkdir -p $(XCHECK_DIR)
	for broken in hga_ctrl.sv:axil_bvalid hga_fuse.sv:res_valid; do \
	  tclsh tests/xcheck/drop_reset.tcl $(XCHECK_RTL) $(XCHECK_DIR)/bad_rtl $${broken%%:*} $${broken##*:} || exit 1; \
	  for reset in $(XCHECK_CASES); do \
	    if $(call XCHECK_SIM,$(XCHECK_DIR)/bad_rtl,$$reset) > $(XCHECK_DIR)/bad_$$reset.log 2>&1; then \
	      echo "X check passed without the reset of $$broken"; exit 1; \
	    fi; \
	    grep "^reset $$reset:" $(XCHECK_DIR)/bad_$$reset.log || exit 1; \
	  done; \
	done

# SLVT share
SLVT_TEST_LIMIT ?= 1

.PHONY: slvt test-slvt
slvt: $(CHECK_DEF) flow/check_slvt.tcl
	@mkdir -p $(SCAN_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) DEF=$(CHECK_DEF) $(PNR) flow/check_slvt.tcl > $(SCAN_DIR)/slvt.log 2>&1; \
	  status=$$?; sed -n '/^unit /,/slvt_share/p' $(SCAN_DIR)/slvt.log | grep . || tail -n 20 $(SCAN_DIR)/slvt.log; exit $$status

# The check must fail under a bound tighter than the layout's share
test-slvt: $(CHECK_DEF) flow/check_slvt.tcl
	@mkdir -p $(SCAN_DIR)
	if LAYOUT_DIR=$(LAYOUT_DIR) DEF=$(CHECK_DEF) SLVT_LIMIT=$(SLVT_TEST_LIMIT) $(PNR) flow/check_slvt.tcl \
	    > $(SCAN_DIR)/slvt_tight.log 2>&1; then \
	  echo "SLVT check passed under a bound of $(SLVT_TEST_LIMIT)%"; exit 1; \
	fi
	grep "^FAIL slvt_share" $(SCAN_DIR)/slvt_tight.log

.PHONY: own-checks test-own-checks
own-checks: scan-shift xcheck slvt
test-own-checks: test-scan-shift test-check-scan-chains test-xcheck test-slvt
