# Wrap test of the release 1.2 wait counters on the simulator, included by the project's Makefile

SIM ?= poppy sim --threads 4
SCAN_DIR ?= build/scan

ECO_WRAP_DIR := build/eco/wrap
ECO_WRAP_SIM = $(SIM) --timescale 1ns/1ps $(1)/hga_pkg.sv $$(ls $(1)/*.sv | grep -v /hga_pkg.sv) \
  $(1)/models/*.sv -v $(SCAN_DIR)/cells.v tests/eco_wrap/wait_wrap_tb.sv --top wait_wrap_tb

# The counters are forced just below 0xFFFFFFFF in the patched RTL and must read back past 0.
# The same test must fail on a copy whose counters saturate.
.PHONY: eco-wrap
eco-wrap: $(ECO_SRC)/applied $(SCAN_DIR)/cells.v tests/eco_wrap/wait_wrap_tb.sv tests/eco_wrap/saturate.patch
	@mkdir -p $(ECO_WRAP_DIR)
	$(call ECO_WRAP_SIM,$(ECO_SRC)/rtl) > $(ECO_WRAP_DIR)/wrap.log 2>&1 || { tail -n 20 $(ECO_WRAP_DIR)/wrap.log; exit 1; }
	@grep -E "^(FILL|RESULT)_WAITS from" $(ECO_WRAP_DIR)/wrap.log
	@grep -q "^WRAP PASS$$" $(ECO_WRAP_DIR)/wrap.log && ! grep -q "WRAP FAIL" $(ECO_WRAP_DIR)/wrap.log
	rm -rf $(ECO_WRAP_DIR)/saturate
	mkdir -p $(ECO_WRAP_DIR)/saturate
	cp -r $(ECO_SRC)/rtl $(ECO_WRAP_DIR)/saturate/
	patch -s -p1 -d $(ECO_WRAP_DIR)/saturate < tests/eco_wrap/saturate.patch
	@if $(call ECO_WRAP_SIM,$(ECO_WRAP_DIR)/saturate/rtl) > $(ECO_WRAP_DIR)/saturate.log 2>&1; then \
	  echo "wrap test passed counters that saturate"; exit 1; \
	fi
	@grep -E "^WRAP FAIL (FILL|RESULT)_WAITS reads" $(ECO_WRAP_DIR)/saturate.log
	@echo "wrap test passes on the patched RTL and fails on counters that saturate"
