# equivalence of the last netlist of the flow with the rtl

FLOW_DIR     ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
TOP          ?= dcu
CELL_VT      ?= RVT LVT SLVT
MACROS       ?= fakeram7_128x64 fakeram_256x128

EQ_DIR       ?= build/eqcheck
EQ_NETLIST   ?= $(FLOW_DIR)/place.v
EQ_LAYOUT    ?= $(basename $(EQ_NETLIST)).odb
EQ_STAGES    ?= $(FLOW_DIR)/stages
EQ_WALL_S    ?= 600
EQ_CLOCKS    ?= clk pclk
EQ_CONSTANTS ?= scan_en: 0
EQ_DROPPED   ?= scan_out
EQ_IGNORED   ?= TAPCELL_ASAP7_75t_R
EQ_FAULT     ?= apb_penable apb_pwrite

# slow corner views, as synthesis read them
eq_lib_dir = $(realpath $(PLATFORM_DIR))/lib/NLDM
EQ_LIBS ?= $(foreach vt,$(CELL_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
             $(wildcard $(eq_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
           $(foreach macro,$(MACROS),$(eq_lib_dir)/$(macro).lib)

eq_comma := ,
eq_space := $(subst ,, )
eq_list   = $(subst $(eq_space),$(eq_comma) ,$(strip $(1)))

# reference, netlist copy and job in folder $(1), with the fault options $(2) for the copy
define eqcheck_prepare
	@test -f $(EQ_NETLIST) || { echo "eqcheck: $(EQ_NETLIST) is missing, run the flow first"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	  $(addprefix --remove-port ,$(EQ_DROPPED)) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	tclsh tools/eqcheck_netlist.tcl $(EQ_NETLIST) $(1)/in/net.v $(TOP) $(addprefix -drop ,$(EQ_DROPPED)) $(2)
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(1)/in/stages; else echo "eqcheck: no stages in $(EQ_STAGES), the search runs unguided"; fi
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then golden_x=dont_care; fi; \
	hints=; \
	if [ -d $(1)/in/stages ]; then hints="'in/stages'"; fi; \
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBERTY@|$(call eq_list,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@CLOCKS@|$(call eq_list,$(EQ_CLOCKS))|" \
	    -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" \
	    -e "s|@IGNORED@|$(call eq_list,$(EQ_IGNORED))|" \
	    -e "s|@HINTS@|$$hints|" \
	    -e "s|@WALL@|$(EQ_WALL_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck_job.yaml > $(1)/job.yaml
endef

# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real folder with the inputs one level down.
eq_run = (cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1)

.PHONY: eqcheck eqcheck-bad eqcheck-final eqcheck-final-bad
eqcheck: $(EQ_LAYOUT)
	$(call eqcheck_prepare,$(EQ_DIR))
	$(call eq_run,$(EQ_DIR)); status=$$?; grep -h 'Verdict' $(EQ_DIR)/run.log; exit $$status

eqcheck-bad: $(EQ_LAYOUT)
	$(call eqcheck_prepare,$(EQ_DIR)-bad,-swap $(foreach net,$(EQ_FAULT),'$(net)'))
	$(call eq_run,$(EQ_DIR)-bad); status=$$?; grep -h 'Verdict' $(EQ_DIR)-bad/run.log; \
	if [ $$status -eq 1 ]; then echo "eqcheck found the planted fault, as it must"; \
	else echo "eqcheck gave exit $$status on a netlist with a planted fault"; exit 1; fi

# the routed netlist, with the fill and tap cells as the only instances let off
EQ_FINAL_NETLIST ?= $(FLOW_DIR)/final.v
EQ_FINAL_DIR     ?= build/eqcheck_final
EQ_SPARE_CELLS   ?= $(FILL_CELLS) $(TAP_CELL)

# The checker's own budget ends a slow proof as "no answer"; the kill timer
# behind it catches a run that never reaches its verdict.
eq_kill_s = $(shell echo $$(( $(EQ_WALL_S) + 300 )))
eq_run_final = (cd "$$(realpath $(1))" && timeout $(eq_kill_s) eqcheck --config job.yaml > run.log 2>&1)

# verdict and dropped candidate instances from the report of folder $(1)
define eq_verdict
import json, sys
try:
    report = json.load(open("$(1)/report.json"))
    verdict = report["verdict"]
    dropped = report["counted"]["instances_dropped"][1]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    sys.exit(f"eqcheck: no verdict in $(1)/report.json ({error!r})")
print(verdict, dropped)
endef
export eq_verdict_final = $(call eq_verdict,$(EQ_FINAL_DIR))
export eq_verdict_final_bad = $(call eq_verdict,$(EQ_FINAL_DIR)-bad)

eq_spare_pattern = ^\s*($(subst $(eq_space),|,$(strip $(EQ_SPARE_CELLS))))\s

# The ECO's routed netlist against the patched RTL, with the same recipe. Its make
# variables come from the ECO includes, read when the recipe runs.
.PHONY: eqcheck-eco eqcheck-eco-bad
eqcheck-eco eqcheck-eco-bad: EQ_FINAL_NETLIST = $(ECO_LAYOUT)/final.v
# The proof of the routed ECO netlist ended inconclusive, finding no relation
# between the registers, with the copy's stages, with those of 1.0, unguided, and
# unguided with both resets named (it then used up its 600 s).
# It runs unguided. The synthesized netlist of the copy is proved against the
# patched RTL with its own stages (eqcheck-eco-synth).
eqcheck-eco eqcheck-eco-bad: EQ_STAGES = $(ECO_DIR)/no-stages

.PHONY: eqcheck-eco-synth
eqcheck-eco-synth: EQ_FINAL_NETLIST = $(ECO_NETLIST)
eqcheck-eco-synth: EQ_NEEDS = $(ECO_NETLIST)
eqcheck-eco-synth: EQ_STAGES = $(ECO_SYNTH_DIR)/stages
eqcheck-eco-synth: EQ_FINAL_DIR = build/eqcheck_eco_synth
eqcheck-eco-synth: RTL_FILES = $(call eco_design_key,files)
eqcheck-eco-synth: RTL_INCLUDES = $(call eco_design_key,inc)
eqcheck-eco eqcheck-eco-bad: EQ_FINAL_DIR = build/eqcheck_eco
eqcheck-eco eqcheck-eco-bad: RTL_FILES = $(call eco_design_key,files)
eqcheck-eco eqcheck-eco-bad: RTL_INCLUDES = $(call eco_design_key,inc)
# Target variables reach prerequisites too, so these two name none: with the
# patched RTL, the layout of 1.0 behind the ECO would be rebuilt from it.
eqcheck-eco eqcheck-eco-bad: EQ_NEEDS = $(ECO_LAYOUT)/final.v

eqcheck-final eqcheck-eco eqcheck-eco-synth: EQ_NETLIST = $(EQ_FINAL_NETLIST)
eqcheck-final: $(FLOW_DIR)/final.odb
eqcheck-final eqcheck-eco eqcheck-eco-synth:
	@test -z "$(EQ_NEEDS)" || test -f $(EQ_NEEDS) || { echo "eqcheck: $(EQ_NEEDS) is missing, run make eco first"; exit 1; }
	@test -n "$(strip $(EQ_SPARE_CELLS))" || { echo "eqcheck: no fill or tap cells named"; exit 1; }
	$(call eqcheck_prepare,$(EQ_FINAL_DIR))
	$(call eq_run_final,$(EQ_FINAL_DIR)); status=$$?; grep -h 'Verdict' $(EQ_FINAL_DIR)/run.log; \
	spare=$$(grep -cE '$(eq_spare_pattern)' $(EQ_NETLIST)); \
	read verdict dropped < <(python3 -c "$$eq_verdict_final") || exit 1; \
	echo "eqcheck: $$verdict with exit $$status, $$dropped candidate instances dropped, $$spare fill and tap instances"; \
	if [ $$status -ne 0 ] || [ "$$verdict" != EQUIVALENT ]; then \
	  echo "eqcheck: the final netlist is not proven equivalent"; exit 1; \
	fi; \
	if [ "$$dropped" != "$$spare" ]; then \
	  echo "eqcheck: the proof let off $$dropped instances, but the netlist holds $$spare fill and tap cells"; exit 1; \
	fi

eqcheck-final-bad eqcheck-eco-bad: EQ_NETLIST = $(EQ_FINAL_NETLIST)
eqcheck-final-bad: $(FLOW_DIR)/final.odb
eqcheck-final-bad eqcheck-eco-bad:
	@test -z "$(EQ_NEEDS)" || test -f $(EQ_NEEDS) || { echo "eqcheck: $(EQ_NEEDS) is missing, run make eco first"; exit 1; }
	$(call eqcheck_prepare,$(EQ_FINAL_DIR)-bad,-swap $(foreach net,$(EQ_FAULT),'$(net)'))
	$(call eq_run_final,$(EQ_FINAL_DIR)-bad); status=$$?; grep -h 'Verdict' $(EQ_FINAL_DIR)-bad/run.log; \
	read verdict dropped < <(python3 -c "$$eq_verdict_final_bad") || exit 1; \
	if [ $$status -eq 1 ] && [ "$$verdict" = NOT-EQUIVALENT ]; then \
	  echo "eqcheck found the planted fault in the final netlist, as it must"; \
	else echo "eqcheck gave $$verdict with exit $$status on a final netlist with a planted fault"; exit 1; fi
