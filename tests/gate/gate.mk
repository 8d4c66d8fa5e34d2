# the bench's memory BIST case on the routed netlist
GATE_NETLIST ?= $(FLOW_DIR)/final.v
GATE_BUILD   ?= build/gate
GATE_RUN     ?= +test=bist
GATE_TIMEOUT ?= 900
GATE_BAD     ?= tests/cases/bist_stuck_fail.py

# GATE_SIM, the simulator command, comes from the tools include. It must start the
# cells' flops at a known value, because from all X the netlist never reports
# STATUS.synced and the bench stops at its watchdog.
gate_env = GATE_SIM='$(GATE_SIM)' GATE_RUN='$(GATE_RUN)' GATE_TIMEOUT=$(GATE_TIMEOUT)

.PHONY: bist-final bist-final-bad

bist-final:
	$(gate_env) GATE_BUILD=$(GATE_BUILD)/good tests/gate/run.sh $(GATE_NETLIST)

# The stuck fail flag must show as a failure of macro 3 alone, in the bench's
# report of BIST_ADDR3 (fail bit 8 set).
gate_macro_failed = BIST_ADDR$(1) (reports a failure|reads 0x1)
bist-final-bad:
	@mkdir -p $(GATE_BUILD)
	@if $(gate_env) GATE_BUILD=$(GATE_BUILD)/bad tests/gate/run.sh $(GATE_NETLIST) $(GATE_BAD) \
	    > $(GATE_BUILD)/bad.log 2>&1; then \
	  cat $(GATE_BUILD)/bad.log; echo "the BIST run passed a netlist with a stuck fail flag"; exit 1; \
	fi
	@cat $(GATE_BUILD)/bad.log
	@grep -Eq '$(call gate_macro_failed,3)' $(GATE_BUILD)/bad/sim.log && \
	  ! grep -E '$(call gate_macro_failed,([0-24-9]|1[01]))' $(GATE_BUILD)/bad/sim.log || \
	  { echo "the BIST run did not fail on macro 3 alone"; exit 1; }
	@echo "the BIST run failed the stuck fail flag of macro 3, as it must"

# The routed netlist from random two-state flop values, one run of the bench case and
# one of the reset bench per seed. GATE_RANDOM_SIM comes from the tools include, with
# the word SEED where the seed goes.
GATE_SEEDS        ?= 1 2 3
GATE_RANDOM_RUN   ?= +test=smoke
GATE_RANDOM_LIMIT ?= 300
GATE_RANDOM_BAD   ?= tests/cases/reset_sync_open.py
gate_random_env = GATE_RANDOM_SIM='$(GATE_RANDOM_SIM)' GATE_SEEDS='$(GATE_SEEDS)' GATE_RUN='$(GATE_RANDOM_RUN)' \
                  GATE_TIMEOUT=$(GATE_RANDOM_LIMIT)

.PHONY: gate-random gate-random-bad

gate-random:
	$(gate_random_env) GATE_BUILD=$(GATE_BUILD)/random tests/gate/random_start.sh $(GATE_NETLIST)

# With the clk-domain reset cut at its synchronizer, the flops of that domain keep their
# power-up values, which the runs from random values must catch.
gate-random-bad:
	@mkdir -p $(GATE_BUILD)
	@if $(gate_random_env) GATE_BUILD=$(GATE_BUILD)/random_bad tests/gate/random_start.sh $(GATE_NETLIST) \
	    $(GATE_RANDOM_BAD) > $(GATE_BUILD)/random_bad.log 2>&1; then \
	  cat $(GATE_BUILD)/random_bad.log; echo "the runs from random values passed a netlist without its clk-domain reset"; exit 1; \
	fi
	@cat $(GATE_BUILD)/random_bad.log
	@grep -q 'did not pass' $(GATE_BUILD)/random_bad.log || \
	  { echo "the runs from random values failed for another reason than a failing run"; exit 1; }
	@echo "the runs from random values failed the netlist without its clk-domain reset, as they must"
