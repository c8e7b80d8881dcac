# Wrap test of the wait counters on the simulator, included by the project's Makefile

SIM ?= poppy sim --threads 4
SCAN_DIR ?= build/scan

WAITS_WRAP_DIR := build/waits_wrap
WAITS_WRAP_SIM = $(SIM) --timescale 1ns/1ps $(1)/hga_pkg.sv $$(ls $(1)/*.sv | grep -v /hga_pkg.sv) \
  $(1)/models/*.sv -v $(SCAN_DIR)/cells.v tests/waits_wrap/wait_wrap_tb.sv --top wait_wrap_tb

# The counters are forced just below 0xFFFFFFFF in the RTL and must read back past 0.
# The same test must fail on a copy whose counters saturate.
.PHONY: waits-wrap
waits-wrap: $(SCAN_DIR)/cells.v tests/waits_wrap/wait_wrap_tb.sv tests/waits_wrap/saturate.patch
	@mkdir -p $(WAITS_WRAP_DIR)
	$(call WAITS_WRAP_SIM,rtl) > $(WAITS_WRAP_DIR)/wrap.log 2>&1 || { tail -n 20 $(WAITS_WRAP_DIR)/wrap.log; exit 1; }
	@grep -E "^(FILL|RESULT)_WAITS from" $(WAITS_WRAP_DIR)/wrap.log
	@grep -q "^WRAP PASS$$" $(WAITS_WRAP_DIR)/wrap.log && ! grep -q "WRAP FAIL" $(WAITS_WRAP_DIR)/wrap.log
	rm -rf $(WAITS_WRAP_DIR)/saturate
	mkdir -p $(WAITS_WRAP_DIR)/saturate
	cp -r rtl $(WAITS_WRAP_DIR)/saturate/
	patch -s -p1 -d $(WAITS_WRAP_DIR)/saturate < tests/waits_wrap/saturate.patch
	@if $(call WAITS_WRAP_SIM,$(WAITS_WRAP_DIR)/saturate/rtl) > $(WAITS_WRAP_DIR)/saturate.log 2>&1; then \
	  echo "wrap test passed counters that saturate"; exit 1; \
	fi
	@grep -E "^WRAP FAIL (FILL|RESULT)_WAITS reads" $(WAITS_WRAP_DIR)/saturate.log
	@echo "wrap test passes on the RTL and fails on counters that saturate"
