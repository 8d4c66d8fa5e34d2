# scan shift simulation of every chain on a netlist
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_REPORT  ?= $(REPORT_DIR)/scan_chains.rpt
SCAN_SIM     ?= $(BENCH_SIM)
SCAN_BUILD   ?= build/scan_sim
SCAN_BAD     ?= tests/cases/scan_broken_chain.py

.PHONY: scan-sim scan-sim-bad

scan-sim:
	SCAN_SIM='$(SCAN_SIM)' SCAN_BUILD=$(SCAN_BUILD)/good tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_REPORT)

# the broken chain must fail in the simulation as well as in the trace, and no other chain may
scan-sim-bad:
	@mkdir -p $(SCAN_BUILD)
	@if SCAN_SIM='$(SCAN_SIM)' SCAN_BUILD=$(SCAN_BUILD)/bad tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_REPORT) \
	    $(SCAN_BAD) > $(SCAN_BUILD)/bad.log 2>&1; then \
	  cat $(SCAN_BUILD)/bad.log; echo "scan simulation passed a broken chain"; exit 1; \
	fi
	@cat $(SCAN_BUILD)/bad.log
	@grep -q '^7 passed, 1 failed$$' $(SCAN_BUILD)/bad.log && \
	  grep -Eq '^3 .* FAIL .*pattern FAIL.*traced' $(SCAN_BUILD)/bad.log || \
	  { echo "scan simulation did not fail on chain 3 alone"; exit 1; }
	@echo "scan simulation failed the broken chain as it must"
