# The ECO starts from the routed database of release 1.0, whose DEF must equal the
# one recorded when 1.0 was signed off.
ECO_START       = $(FLOW_DIR)/final.odb
ECO_START_SUM   = eco/start.sha1
ECO_PATCH       = $(ECO_DIR)/patch.tcl
ECO_LAYOUT      = $(ECO_DIR)/layout
ECO_REPORTS     = $(ECO_LAYOUT)/reports

# A leaf buffer of the tree takes at most this many new flops, so the tree is not
# rebuilt and its skew moves little. Hold repair keeps 10 ps in hand, below the
# 16.8 ps that the start layout has at FF, so that repair acts on the new paths alone.
ECO_LEAF_EXTRA  = 4
ECO_HOLD_MARGIN = 10

eco_lib_dir = $(PLATFORM_DIR)/lib/NLDM
ECO_LIBS = $(foreach vt,$(CELL_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
             $(wildcard $(eco_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
           $(foreach macro,$(MACROS),$(eco_lib_dir)/$(macro).lib)

.PHONY: eco-start eco-patch eco eco-gds
eco-start: $(ECO_START)
	@sha1sum --check --status $(ECO_START_SUM) || \
	  { echo "eco: $(FLOW_DIR)/final.def differs from the routed 1.0 layout in $(ECO_START_SUM)"; exit 1; }
	@echo "eco: the start layout equals routed release 1.0 ($$(cut -c1-12 $(ECO_START_SUM)))"

eco_patch_inputs = $(ECO_NETLIST) $(FLOW_DIR)/final.v scripts/eco_patch.py
$(ECO_DIR)/patch.sum: eco-synth FORCE
	$(call write_sum,$(eco_patch_inputs),$(ECO_LIBS) $(SCAN_OUT))

$(ECO_PATCH): $(ECO_DIR)/patch.sum
	python3 scripts/eco_patch.py --routed $(FLOW_DIR)/final.v --synthesized $(ECO_NETLIST) \
	  --liberty $(ECO_LIBS) --inserted '$(SCAN_OUT)*' --tcl $@ --summary $(ECO_DIR)/patch.json

eco-patch: $(ECO_PATCH)

eco_inputs = $(ECO_PATCH) $(ECO_START) $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/scan.tcl flow/eco.tcl
$(ECO_LAYOUT)/final.sum: $(eco_inputs) FORCE
	$(call write_sum,$(eco_inputs),$(layout_settings) $(route_settings) $(FILL_CELLS) $(ECO_LEAF_EXTRA) $(ECO_HOLD_MARGIN) $(scan_settings))

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.sum | eco-start
	@mkdir -p $(ECO_REPORTS)
	ECO_PATCH=$(ECO_PATCH) ECO_LEAF_EXTRA=$(ECO_LEAF_EXTRA) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) REPORT_DIR=$(ECO_REPORTS) \
	  FLOW_INPUT=$(ECO_START) FLOW_OUTPUT=$(basename $@) $(LAYOUT) -log $(ECO_LAYOUT)/eco.log flow/eco.tcl || { rm -f $@; exit 1; }
	@if grep -E '$(unmatched_codes)' $(ECO_LAYOUT)/eco.log; then rm -f $@; echo "eco: a constraint matches nothing"; exit 1; fi

$(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.odb ;

eco: $(ECO_LAYOUT)/final.odb

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_LAYOUT)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(STREAM_SCRIPT) > $(ECO_LAYOUT)/gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }

eco-gds: $(ECO_LAYOUT)/final.gds
