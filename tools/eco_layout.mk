# Release 1.2 ECO: synthesis of the patched RTL and the stages on the routed 1.1 database

ECO_START_DIR := build/layout
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

# Synthesis of the patched RTL with the 1.1 settings
$(ECO_SYNTH_DIR)/hga_tile.v: $(call src,$(ECO_RTL) constraints/func.sdc tools/synth.tcl)
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH) 16 $(ECO_SYNTH_DIR) $(ECO_SRC)/rtl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# Cones of the added and changed registers
$(ECO_DIR)/cones.tcl: $(call src,flow/eco_cones.tcl flow/settings.tcl) $(ECO_SYNTH_DIR)/hga_tile.v $(ECO_START_DIR)/final.v
	ECO_NETLIST=$(ECO_SYNTH_DIR)/hga_tile.v ECO_START_NETLIST=$(ECO_START_DIR)/final.v ECO_CONES=$@ \
	  LAYOUT_DIR=$(ECO_DIR)/cones_work $(PNR) -log $(ECO_DIR)/cones.log flow/eco_cones.tcl

# The same change on the 1.1 synthesized netlist, which the ECO's sign-off takes as its
# synthesized netlist
$(ECO_DIR)/netlist/hga_tile.v: $(call src,flow/eco_netlist.tcl flow/eco_patch.tcl flow/settings.tcl) \
  $(ECO_DIR)/cones.tcl build/synth/hga_tile.v
	@mkdir -p $(ECO_DIR)/netlist
	ECO_START_NETLIST=build/synth/hga_tile.v ECO_CONES=$(ECO_DIR)/cones.tcl ECO_NETLIST_OUT=$@ \
	  LAYOUT_DIR=$(ECO_DIR)/netlist $(PNR) -log $(ECO_DIR)/netlist/eco_netlist.log flow/eco_netlist.tcl

# The ECO on the routed 1.1 database, to a filled and routed database of its own
$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/eco_scan_chains.txt \
  $(ECO_LAYOUT_DIR)/eco_removed_cells.txt &: \
  $(call src,flow/eco_function.tcl flow/eco_patch.tcl flow/reroute.tcl flow/scan_chains.tcl flow/settings.tcl tools/hooks/routed_hold.tcl $(LAYOUT_SDC)) \
  $(ECO_DIR)/cones.tcl $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.spef
	@mkdir -p $(ECO_LAYOUT_DIR)
	ROUTED_HOLD_TCL=tools/hooks/routed_hold.tcl ECO_START_DIR=$(ECO_START_DIR) ECO_CONES=$(ECO_DIR)/cones.tcl \
	  SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(ROUTE_PNR) -log $(ECO_LAYOUT_DIR)/eco.log flow/eco_function.tcl

# Exceptions of the sign-off's [frozen] table, which the sign-off compares with the committed copy
$(ECO_LAYOUT_DIR)/eco_frozen.toml: $(call src,flow/eco_frozen.py) $(ECO_LAYOUT_DIR)/eco_removed_cells.txt
	python3 flow/eco_frozen.py $(ECO_LAYOUT_DIR)/eco_removed_cells.txt $@

# Equivalence of the ECO's final netlist and of the changed synthesized netlist with the
# patched RTL
$(ECO_DIR)/eq/pass: $(ECO_LAYOUT_DIR)/final.v $(ECO_SYNTH_DIR)/hga_tile.v $(call src,tools/eqcheck/run.sh tools/eqcheck/job.yaml.in)
	@rm -f $@
	$(EQUIV) $(ECO_LAYOUT_DIR)/final.v $(ECO_SYNTH_DIR)/stages $(ECO_DIR)/eq 16 $(ECO_SRC)/rtl > $(ECO_DIR)/eq.log 2>&1 || { tail -n 30 $(ECO_DIR)/eq.log; exit 1; }
	@touch $@

$(ECO_DIR)/eq_netlist/pass: $(ECO_DIR)/netlist/hga_tile.v $(ECO_SYNTH_DIR)/hga_tile.v $(call src,tools/eqcheck/run.sh tools/eqcheck/job.yaml.in)
	@rm -f $@
	$(EQUIV) $(ECO_DIR)/netlist/hga_tile.v $(ECO_SYNTH_DIR)/stages $(ECO_DIR)/eq_netlist 16 $(ECO_SRC)/rtl > $(ECO_DIR)/eq_netlist.log 2>&1 || { tail -n 30 $(ECO_DIR)/eq_netlist.log; exit 1; }
	@touch $@

# GDS, parasitics, pictures, views and the project's checks of the ECO's layout are the
# flow's own rules, run on its folder
ECO_MAKE = $(MAKE) --no-print-directory FINAL_FROM_ECO=1 LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
  LAYOUT_NETLIST=$(ECO_SYNTH_DIR)/hga_tile.v SCAN_DIR=$(ECO_DIR)/scan XCHECK_RTL=$(ECO_SRC)/rtl \
  CHECK_DEF=$(ECO_LAYOUT_DIR)/final.def SCAN_RECORD=$(ECO_LAYOUT_DIR)/eco_scan_chains.txt \
  SCAN_FLOPS=$(ECO_LAYOUT_DIR)/eco_scan_chain_flops.txt

.PHONY: eco-synth eco-cones eco-layout eco-equiv eco-views eco-checks eco-all
eco-synth: $(ECO_SYNTH_DIR)/hga_tile.v
eco-cones: $(ECO_DIR)/cones.tcl
eco-layout: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/eco_frozen.toml $(ECO_DIR)/netlist/hga_tile.v
eco-equiv: $(ECO_DIR)/eq/pass $(ECO_DIR)/eq_netlist/pass

eco-views: $(ECO_LAYOUT_DIR)/final.def
	$(ECO_MAKE) gds extract final-picture views test-pin-skew

eco-checks: eco-views
	$(ECO_MAKE) own-checks test-own-checks clock-report test-clock-report handoff-checks cell-classes

eco-all: eco-layout eco-equiv eco-views
