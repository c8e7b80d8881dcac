# Tool commands, included by the project's Makefile

export FLOW_HOME ?= /opt/orfs/flow

# Commands, each held to four threads
SYNTH := gatesyn tools/synth.tcl
PNR := laypnr -no_init -no_splash -exit -threads 4
SIM := poppy sim --threads 4
VERILATE := poppy verilate -j 4 --threads 1
EQUIV := tools/eqcheck/run.sh

SYNTH_INPUTS := $(call src,$(RTL) constraints/func.sdc tools/synth.tcl)

# Synthesis at the lane count of the configuration's design file (16 for the products), and
# at 32 in build/synth/lanes32 for the area comparison of the 16-lane build
$(SYNTH_DIR)/hga_tile.v: $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(LANES) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }

build/synth/lanes32/hga_tile.v: $(SYNTH_INPUTS)
	@mkdir -p build/synth/lanes32
	$(SYNTH) 32 build/synth/lanes32 > build/synth/lanes32/synth.log 2>&1 || { tail -n 30 build/synth/lanes32/synth.log; exit 1; }

# Equivalence of the synthesized netlist with the RTL
$(SYNTH_DIR)/eq/pass: $(SYNTH_DIR)/hga_tile.v $(call src,tools/eqcheck/run.sh tools/eqcheck/job.yaml.in)
	@rm -f $@
	$(EQUIV) $(SYNTH_DIR)/hga_tile.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/eq $(LANES) rtl > $(SYNTH_DIR)/eq.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/eq.log; exit 1; }
	@touch $@

# Equivalence of the placed netlist, scan flops and buffers included, with the RTL
$(LAYOUT_DIR)/eq/pass: $(LAYOUT_DIR)/placed.v $(call src,tools/eqcheck/run.sh tools/eqcheck/job.yaml.in)
	@rm -f $@
	$(EQUIV) $(LAYOUT_DIR)/placed.v $(SYNTH_DIR)/stages $(LAYOUT_DIR)/eq $(LANES) rtl > $(LAYOUT_DIR)/eq.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/eq.log; exit 1; }
	@touch $@

.PHONY: synth synth32 equiv equiv-placed
synth: $(SYNTH_DIR)/hga_tile.v
synth32: build/synth/lanes32/hga_tile.v
equiv: $(SYNTH_DIR)/eq/pass
equiv-placed: $(LAYOUT_DIR)/eq/pass
