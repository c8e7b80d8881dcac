# Layout stages: laypnr runs the flow scripts, OpenROAD draws the pictures
# Sources enter through the Makefile's content stamps (src), so a stage reruns only on a real edit.

export FLOW_HOME ?= /opt/orfs/flow

PNR ?= laypnr -no_init -no_splash -exit -threads 4
OPENROAD ?= openroad -no_init -exit -threads 4
LAYOUT_DIR ?= build/layout
SYNTH_DIR ?= build/synth
LAYOUT_NETLIST ?= $(SYNTH_DIR)/hga_tile.v
# The settings of every stage, and those of the configuration's own layout where it has them
LAYOUT_SETTINGS := flow/settings.tcl $(LAYOUT_CONFIG)
LAYOUT_SDC ?= constraints/func.sdc

LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR)

$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def &: $(call src,flow/floorplan.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)) $(LAYOUT_NETLIST)
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/scan.odb $(LAYOUT_DIR)/scan.def &: $(call src,flow/scan_swap.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/floorplan.odb
	$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/scan_swap.log flow/scan_swap.tcl

$(LAYOUT_DIR)/pdn.odb $(LAYOUT_DIR)/pdn.def &: $(call src,flow/pdn.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/scan.odb
	$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/pdn.log flow/pdn.tcl

$(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v &: $(call src,flow/place.tcl flow/spares.tcl flow/version_bits.tcl flow/scan_stitch.tcl flow/scan_chains.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)) $(LAYOUT_DIR)/pdn.odb
	$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/place.log flow/place.tcl

$(LAYOUT_DIR)/layout.png: $(call src,flow/picture.tcl) $(LAYOUT_DIR)/placed.def
	DEF=$(LAYOUT_DIR)/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_ENV) $(OPENROAD) -log $(LAYOUT_DIR)/picture.log flow/picture.tcl

.PHONY: floorplan place layout-picture check-floorplan test-check-floorplan
floorplan: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/placed.def
layout-picture: $(LAYOUT_DIR)/layout.png

check-floorplan: $(LAYOUT_DIR)/placed.def
	DEF=$(LAYOUT_DIR)/placed.def $(LAYOUT_ENV) $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a flipped macro, a moved pin and a grown core
test-check-floorplan: $(LAYOUT_DIR)/placed.def
	$(LAYOUT_ENV) $(OPENROAD) tests/floorplan/bad_floorplan.tcl
	for bad in macro_flipped pin_moved outline_grown; do \
	  if DEF=$(LAYOUT_DIR)/bad/$$bad.def $(LAYOUT_ENV) $(OPENROAD) flow/check_floorplan.tcl; then \
	    echo "floorplan check passed $$bad.def"; exit 1; \
	  fi; \
	done

# Clock tree, routing, fill and GDS, each session on eight threads
ROUTE_PNR ?= laypnr -no_init -no_splash -exit -threads 8
ROUTE_OPENROAD ?= openroad -no_init -exit -threads 8
PYTHON_EXE ?= /opt/eda/bin/python

# The clock tree stage orders the scan chains again by leaf and writes their records.
$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts_scan_chains.txt $(LAYOUT_DIR)/cts_scan_chain_flops.txt &: \
  $(call src,flow/cts.tcl flow/scan_order.tcl flow/scan_chains.tcl $(LAYOUT_SETTINGS) tools/hooks/pre_cts.tcl $(LAYOUT_SDC)) \
  $(LAYOUT_DIR)/placed.odb
	PRE_CTS_TCL=tools/hooks/pre_cts.tcl $(LAYOUT_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/cts.log flow/cts.tcl

$(LAYOUT_DIR)/global_route.odb $(LAYOUT_DIR)/global_route.def &: $(call src,flow/global_route.tcl flow/reroute.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/cts.odb
	$(LAYOUT_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/global_route.log flow/global_route.tcl

$(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.def &: $(call src,flow/route.tcl flow/reroute.tcl flow/vt_recover.tcl $(LAYOUT_SETTINGS) tools/hooks/routed_hold.tcl) $(LAYOUT_DIR)/global_route.odb
	ROUTED_HOLD_TCL=tools/hooks/routed_hold.tcl $(LAYOUT_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/route.log flow/route.tcl

$(LAYOUT_DIR)/congestion.png: $(call src,flow/congestion.tcl) $(LAYOUT_DIR)/global_route.def
	DEF=$(LAYOUT_DIR)/global_route.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_ENV) $(ROUTE_OPENROAD) -log $(LAYOUT_DIR)/congestion.log flow/congestion.tcl

# The metal fix of release 1.4 writes the final database of its own layout, which therefore
# has no finish stage
ifndef FINAL_FROM_FIX
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(call src,flow/finish.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/routed.odb
	$(LAYOUT_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/finish.log flow/finish.tcl
endif

$(LAYOUT_DIR)/final.gds: $(call src,flow/gds.py) $(LAYOUT_DIR)/final.def
	LAYOUT_DIR=$(LAYOUT_DIR) $(PYTHON_EXE) flow/gds.py

$(LAYOUT_DIR)/final.png: $(call src,flow/picture.tcl) $(LAYOUT_DIR)/final.def
	DEF=$(LAYOUT_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_ENV) $(OPENROAD) -log $(LAYOUT_DIR)/final_picture.log flow/picture.tcl

$(LAYOUT_DIR)/final.spef: $(call src,flow/extract.tcl $(LAYOUT_SETTINGS)) $(LAYOUT_DIR)/final.def
	DEF=$(LAYOUT_DIR)/final.def SPEF=$@ $(LAYOUT_ENV) $(ROUTE_OPENROAD) -log $(LAYOUT_DIR)/extract.log flow/extract.tcl

# The ECO passes the database on unchanged when nothing fails
$(LAYOUT_DIR)/eco/final.odb $(LAYOUT_DIR)/eco/final.def &: $(call src,flow/eco.tcl flow/reroute.tcl $(LAYOUT_SETTINGS) tools/hooks/routed_hold.tcl) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	@mkdir -p $(LAYOUT_DIR)/eco
	ROUTED_HOLD_TCL=tools/hooks/routed_hold.tcl $(LAYOUT_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/eco/eco.log flow/eco.tcl

.PHONY: cts global-route route finish gds extract eco congestion-picture final-picture clock-report test-clock-report
cts: $(LAYOUT_DIR)/cts.def
global-route: $(LAYOUT_DIR)/global_route.def
route: $(LAYOUT_DIR)/routed.def
finish: $(LAYOUT_DIR)/final.def
gds: $(LAYOUT_DIR)/final.gds
extract: $(LAYOUT_DIR)/final.spef
eco: $(LAYOUT_DIR)/eco/final.def
congestion-picture: $(LAYOUT_DIR)/congestion.png
final-picture: $(LAYOUT_DIR)/final.png

clock-report: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
	for corner in slow fast; do \
	  CORNER=$$corner DEF=$(LAYOUT_DIR)/final.def SPEF=$(LAYOUT_DIR)/final.spef $(LAYOUT_ENV) $(ROUTE_OPENROAD) \
	    -log $(LAYOUT_DIR)/clock_$$corner.log flow/clock_report.tcl || exit 1; \
	done

# The report must fail when the window or the tree skew limit is tightened to 1 ps
test-clock-report: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
	if CORNER=slow SKEW_WINDOW_SHARE=0 SKEW_WINDOW_FLOOR=1 REPORT=$(LAYOUT_DIR)/reports/clock_tight.rpt \
	    DEF=$(LAYOUT_DIR)/final.def SPEF=$(LAYOUT_DIR)/final.spef $(LAYOUT_ENV) \
	    $(ROUTE_OPENROAD) -log $(LAYOUT_DIR)/clock_tight.log flow/clock_report.tcl; then \
	  echo "clock report passed a 1 ps window"; exit 1; \
	fi
	if CORNER=slow TREE_SKEW_LIMIT=1 REPORT=$(LAYOUT_DIR)/reports/clock_tight_tree.rpt \
	    DEF=$(LAYOUT_DIR)/final.def SPEF=$(LAYOUT_DIR)/final.spef $(LAYOUT_ENV) \
	    $(ROUTE_OPENROAD) -log $(LAYOUT_DIR)/clock_tight_tree.log flow/clock_report.tcl; then \
	  echo "clock report passed a 1 ps tree skew limit"; exit 1; \
	fi

# Hand-off views: a timing model for each corner in a session of its own, then the LEF,
# netlist, parasitics and GDS beside them
VIEW_CORNERS := slow typical fast
$(LAYOUT_DIR)/views/hga_tile_%.lib: $(call src,flow/views.tcl flow/view_libs.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/final.gds
	@mkdir -p $(LAYOUT_DIR)/views
	VIEW_CORNER=$* $(LAYOUT_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/views/$*.log flow/views.tcl

# Hand-off constraints: each mode in plain SDC at every corner of the timing views, written
# by OpenROAD from the project's SDC on the final layout
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/views/hga_tile_$(mode)_$(corner).sdc))
$(LAYOUT_DIR)/views/hga_tile_%.sdc: $(call src,flow/handoff_sdc.tcl flow/view_libs.tcl $(LAYOUT_SETTINGS) $(SDC)) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
	@mkdir -p $(LAYOUT_DIR)/views
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) LAYOUT_DIR=$(LAYOUT_DIR) \
	  $(OPENROAD) -log $(LAYOUT_DIR)/views/handoff_$*.log flow/handoff_sdc.tcl > /dev/null

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/views/hga_tile_$(corner).lib) $(HANDOFF_SDCS)
