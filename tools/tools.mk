SYNTH  = gatesyn
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)

# messages of a constraint that matches nothing: a port, cell, pin, net or clock not found, an empty exception
unmatched_codes = STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-0473

# a layout stage: step name, input; it fails when the constraints name what is not there
define run_layout
	FLOW_INPUT=$(2) FLOW_OUTPUT=$(basename $@) $(LAYOUT) -log $(LOG_DIR)/$(1).log flow/$(1).tcl
	@if grep -E '$(unmatched_codes)' $(LOG_DIR)/$(1).log; then \
	  rm -f $@; echo "$(1): a constraint matches nothing"; exit 1; \
	fi
endef

# synthesis
SYNTH_VT          = LVT RVT SLVT
SYNTH_EFFORT      = medium
SYNTH_LEAK_PRICE  = 0.04
SYNTH_MEMORY_BITS = 16384
SYNTH_DONT_USE    = $(DONT_USE_CELLS) SDF*

# the constraints source the sign-off helper
SDC_HELPER_DIR    = /opt/signoff
SDC_READ_DIRS     = $(sort $(dir $(SDC_FILES)))
export SYNTH_VT SYNTH_EFFORT SYNTH_LEAK_PRICE SYNTH_MEMORY_BITS SYNTH_DONT_USE SDC_HELPER_DIR SDC_READ_DIRS
export SYNTH_NETLIST = $(NETLIST)
export SYNTH_STAGES = $(FLOW_DIR)/stages

synth_inputs = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

.PHONY: synth
synth: $(NETLIST)

# A layout of another grade's netlist has that grade make it, by its target SYNTH_TARGET.
SYNTH_TARGET ?= synth
ifneq ($(SYNTH_GRADE),)
$(NETLIST): FORCE
	$(call grade_make,$(SYNTH_GRADE)) $(SYNTH_TARGET)
else
$(FLOW_DIR)/synth.sum: $(synth_inputs) FORCE
	$(call write_sum,$(synth_inputs),$(TOP) $(RTL_INCLUDES) $(PLATFORM_DIR) $(MACROS) $(SYNTH_VT) $(SYNTH_EFFORT) \
	  $(SYNTH_LEAK_PRICE) $(SYNTH_MEMORY_BITS) $(SYNTH_DONT_USE))

$(NETLIST): $(FLOW_DIR)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files ($(DESIGN_JSON) missing or empty)"; exit 1; }
	@test "$(strip $(RTL_FILES))" = "$(strip $(call design_key,files))" || \
	  { echo "synthesis: the RTL files differ from those of $(DESIGN_JSON), so $(NETLIST) is not rebuilt"; exit 1; }
	$(SYNTH) tools/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(LOG_DIR)/synth.log
endif

# simulation, in four states
export BENCH_SIM = poppy sim --timescale 1ns/1ps
export UNIT_SIM = poppy verilate

# netlists with the kit's cell models, at zero delay
export SCAN_SIM = poppy sim --timescale 1ns/1ps -nospecify

# The bench on a routed netlist starts every cell's storage at 0, which puts each
# register at 1 behind the QN-only scan flops. From all X the netlist never reports
# STATUS.synced: the cell model of the XOR that compares the configuration sender's
# request toggle with its acknowledge gives X for two equal unknown inputs.
export GATE_SIM = poppy sim --timescale 1ns/1ps -nospecify -initreg 0

# the same netlist from random two-state flop values, SEED replaced by each run
export GATE_RANDOM_SIM = poppy sim --timescale 1ns/1ps -nospecify --two-state-module $(TOP) --two-state=random:SEED

# equivalence of the placed netlist and the RTL
include tools/eqcheck.mk
.PHONY: equivalence
equivalence: eqcheck
