# Tool commands, included by the project's Makefile

export FLOW_HOME ?= /opt/orfs/flow

# Commands, each held to four threads
SYNTH := gatesyn tools/synth.tcl
PNR := laypnr -no_init -no_splash -exit -threads 4
SIM := poppy sim --threads 4
VERILATE := poppy verilate -j 4 --threads 1
EQUIV := tools/eqcheck/run.sh

SYNTH_INPUTS := $(call src,$(RTL) constraints/func.sdc tools/synth.tcl)

# Synthesis at the RTL's lane count (16), and at 32 for the area comparison
build/synth/hga_tile.v: $(SYNTH_INPUTS)
	@mkdir -p build/synth
	$(SYNTH) 16 build/synth > build/synth/synth.log 2>&1 || { tail -n 30 build/synth/synth.log; exit 1; }

build/synth/lanes32/hga_tile.v: $(SYNTH_INPUTS)
	@mkdir -p build/synth/lanes32
	$(SYNTH) 32 build/synth/lanes32 > build/synth/lanes32/synth.log 2>&1 || { tail -n 30 build/synth/lanes32/synth.log; exit 1; }

# Equivalence of the synthesized netlist with the RTL
build/synth/eq/pass: build/synth/hga_tile.v $(call src,tools/eqcheck/run.sh tools/eqcheck/job.yaml.in)
	@rm -f $@
	$(EQUIV) build/synth/hga_tile.v build/synth/stages build/synth/eq 16 rtl > build/synth/eq.log 2>&1 || { tail -n 30 build/synth/eq.log; exit 1; }
	@touch $@

# Equivalence of the placed netlist, scan flops and buffers included, with the RTL
$(LAYOUT_DIR)/eq/pass: $(LAYOUT_DIR)/placed.v $(call src,tools/eqcheck/run.sh tools/eqcheck/job.yaml.in)
	@rm -f $@
	$(EQUIV) $(LAYOUT_DIR)/placed.v build/synth/stages $(LAYOUT_DIR)/eq 16 rtl > $(LAYOUT_DIR)/eq.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/eq.log; exit 1; }
	@touch $@

.PHONY: synth synth32 equiv equiv-placed
synth: build/synth/hga_tile.v
synth32: build/synth/lanes32/hga_tile.v
equiv: build/synth/eq/pass
equiv-placed: $(LAYOUT_DIR)/eq/pass
