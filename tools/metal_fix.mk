# Release 1.4 metal fix: the stage on the routed 1.3 database, the change on the synthesized
# netlist and their equivalence with the patched RTL

FIX_START_DIR := build/layout
FIX_LAYOUT_DIR := $(ECO_DIR)/layout
FIX_NETLIST := $(ECO_DIR)/netlist/hga_tile.v

# Spares mapped and changed nets routed again in a scratch session
$(FIX_LAYOUT_DIR)/patched.def $(FIX_LAYOUT_DIR)/scratch_routed.def $(FIX_LAYOUT_DIR)/eco_nets.txt \
  $(FIX_LAYOUT_DIR)/eco_spares_used.txt &: \
  $(call src,flow/eco_metal.tcl flow/eco_spec.tcl flow/settings.tcl eco/metal_patch.tcl) $(FIX_START_DIR)/final.odb
	@mkdir -p $(FIX_LAYOUT_DIR)
	ECO_START_DIR=$(FIX_START_DIR) ECO_PATCH=eco/metal_patch.tcl LAYOUT_DIR=$(FIX_LAYOUT_DIR) \
	  $(ROUTE_PNR) -log $(FIX_LAYOUT_DIR)/eco.log flow/eco_metal.tcl > /dev/null

# The routed nets spliced into the patched DEF, then the database and netlist from it
$(FIX_LAYOUT_DIR)/final.def: $(call src,flow/eco_splice.py) $(FIX_LAYOUT_DIR)/patched.def \
  $(FIX_LAYOUT_DIR)/scratch_routed.def $(FIX_LAYOUT_DIR)/eco_nets.txt
	python3 flow/eco_splice.py $(FIX_LAYOUT_DIR)/patched.def $(FIX_LAYOUT_DIR)/scratch_routed.def \
	  $(FIX_LAYOUT_DIR)/eco_nets.txt $@

$(FIX_LAYOUT_DIR)/final.odb $(FIX_LAYOUT_DIR)/final.v &: $(call src,flow/eco_finish.tcl flow/settings.tcl) $(FIX_LAYOUT_DIR)/final.def
	LAYOUT_DIR=$(FIX_LAYOUT_DIR) $(ROUTE_PNR) -log $(FIX_LAYOUT_DIR)/finish.log flow/eco_finish.tcl > /dev/null

# The same change on the 1.3 synthesized netlist, which the fix's sign-off takes as its
# synthesized netlist
$(FIX_NETLIST): $(call src,flow/eco_netlist.tcl flow/eco_spec.tcl flow/settings.tcl eco/metal_patch.tcl) build/synth/hga_tile.v
	@mkdir -p $(dir $@)
	ECO_PATCH=eco/metal_patch.tcl ECO_NETLIST_OUT=$@ LAYOUT_DIR=$(ECO_DIR)/netlist \
	  $(PNR) -log $(ECO_DIR)/netlist/eco_netlist.log flow/eco_netlist.tcl > /dev/null

# Equivalence of the changed synthesized netlist and of the fixed database's netlist with the
# patched RTL. The registers are those of 1.3, so the 1.3 synthesis gives the stage hints. The
# sign-off proves the fixed netlist equal to the changed synthesized one, which closes the
# chain, so the build runs only the first proof; the second took longer than the build.
$(ECO_DIR)/eq/pass: $(FIX_LAYOUT_DIR)/final.v $(call src,$(ECO_RTL)) build/synth/hga_tile.v $(call src,tools/eqcheck/run.sh tools/eqcheck/job.yaml.in)
	@rm -f $@
	$(EQUIV) $(FIX_LAYOUT_DIR)/final.v build/synth/stages $(ECO_DIR)/eq 16 $(ECO_SRC)/rtl > $(ECO_DIR)/eq.log 2>&1 || { tail -n 30 $(ECO_DIR)/eq.log; exit 1; }
	@touch $@

$(ECO_DIR)/eq_netlist/pass: $(FIX_NETLIST) $(call src,$(ECO_RTL)) $(call src,tools/eqcheck/run.sh tools/eqcheck/job.yaml.in)
	@rm -f $@
	$(EQUIV) $(FIX_NETLIST) build/synth/stages $(ECO_DIR)/eq_netlist 16 $(ECO_SRC)/rtl > $(ECO_DIR)/eq_netlist.log 2>&1 || { tail -n 30 $(ECO_DIR)/eq_netlist.log; exit 1; }
	@touch $@

# GDS, parasitics, pictures, views and the project's checks of the fixed layout are the flow's
# own rules, run on its folder. The scan chains are those of 1.3.
FIX_MAKE = $(MAKE) --no-print-directory FINAL_FROM_FIX=1 LAYOUT_DIR=$(FIX_LAYOUT_DIR) \
  LAYOUT_NETLIST=$(FIX_NETLIST) SCAN_DIR=$(ECO_DIR)/scan XCHECK_RTL=$(ECO_SRC)/rtl \
  CHECK_DEF=$(FIX_LAYOUT_DIR)/final.def SCAN_RECORD=$(FIX_START_DIR)/cts_scan_chains.txt \
  SCAN_FLOPS=$(FIX_START_DIR)/cts_scan_chain_flops.txt

.PHONY: metal-fix fix-netlist fix-equiv fix-equiv-layout fix-views
metal-fix: $(FIX_LAYOUT_DIR)/final.odb
fix-netlist: $(FIX_NETLIST)
fix-equiv: $(ECO_DIR)/eq_netlist/pass
fix-equiv-layout: $(ECO_DIR)/eq/pass

fix-views: $(FIX_LAYOUT_DIR)/final.odb
	$(FIX_MAKE) gds extract final-picture views test-pin-skew
