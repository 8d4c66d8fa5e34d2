# the 1 GHz grade, laid out again in the outline and on the pins of release 1.0
BASE_FLOW_DIR  = build/flow
OUTLINE_SOURCE = $(BASE_FLOW_DIR)/final.def
PIN_SOURCE     = $(BASE_FLOW_DIR)/final.def

# the floorplan check holds the macros to their places in release 1.0
MACRO_PLACE_SOURCE = $(BASE_FLOW_DIR)/final.def

$(BASE_FLOW_DIR)/final.def: FORCE
	$(call grade_make,base) FLOW_DIR=$(BASE_FLOW_DIR) final

# the grade's design description, for its sign-off configuration
GRADE_DESIGN = $(FLOW_DIR)/design.json
$(GRADE_DESIGN): design.json $(SDC_DIR)/dcu_period.sdc scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $(SDC_DIR)/dcu_period.sdc $(SDC_FUNC) $@

place final gds views: $(GRADE_DESIGN)

# power grid
# At the scaled power a clock buffer at the end of a row beside the tag column's
# halo read 2.42% at 1.25 times, fed over 4 um of cell rail from the next M5 strap.
# Straps every 2.7 um brought the worst clock cell to 1.73% (run grade-grid).
GRID_M5_PITCH = 2.7

# placement
# Repair aims 15 ps past the period, which took setup at SS from +15.2 to +16.5 ps
# and hold at FF from 20.4 to 21.9 ps at the cost of 1.3 points of SLVT (run grade-final).
SETUP_MARGIN = 15

# clock tree and routing
# Sign-off read 3.4 ps less hold than the flow's 20 ps margin on the first layout
# (16.6 ps at FF, against 16.8 ps on 1.0), so the grade repairs to 25 ps to keep 20 in hand.
HOLD_MARGIN = 25

# checks of the grade's layout, apart from those of 1.0
SIGNOFF_CONFIG = signoff/dcu_fast.toml
SIGNOFF_RUN    = dcu_fast
CHECK_DIR      = $(FLOW_DIR)/checks
EQ_DIR         = $(FLOW_DIR)/eqcheck
EQ_FINAL_DIR   = $(FLOW_DIR)/eqcheck_final
SCAN_BUILD     = $(FLOW_DIR)/scan_sim
GATE_BUILD     = $(FLOW_DIR)/gate
DOCS_BUILD     = $(FLOW_DIR)/docs
PICTURE_DIR    = $(FLOW_DIR)/pictures

# plan: the routed layout of 1.0 timed at the grade's period on sign-off's
# extraction, and the grade's own layout beside it once signed off
PLAN_DIR = build/plan
plan_timer = CORNERS=ss PLAN_SDC=$(SDC_FUNC) $(LAYOUT) scripts/grade_plan.tcl

.PHONY: grade-plan
grade-plan: $(GRADE_DESIGN) $(BASE_FLOW_DIR)/final.def
	@mkdir -p $(PLAN_DIR)
	sed -e 's|^name = .*|name = "dcu_fast_plan"|' -e 's|$(FLOW_DIR)/synth.v|$(BASE_FLOW_DIR)/synth.v|' \
	  -e 's|$(FLOW_DIR)/final.def|$(BASE_FLOW_DIR)/final.def|' -e 's|$(FLOW_DIR)/final.gds|$(BASE_FLOW_DIR)/final.gds|' \
	  $(SIGNOFF_CONFIG) > $(PLAN_DIR)/plan.toml
	signoff run $(PLAN_DIR)/plan.toml -j $(SIGNOFF_JOBS) --only slack --out $(PLAN_DIR)/signoff; true
	PLAN_DEF=$(BASE_FLOW_DIR)/final.def PLAN_SPEF=$(PLAN_DIR)/signoff/parasitics/SS.spef PLAN_REPORT=$(PLAN_DIR)/plan_1.0.rpt \
	  $(plan_timer) > $(PLAN_DIR)/plan_1.0.log 2>&1 || { tail -5 $(PLAN_DIR)/plan_1.0.log; exit 1; }
	@cat $(PLAN_DIR)/plan_1.0.rpt
	@if [ -f build/signoff/$(SIGNOFF_RUN)/parasitics/SS.spef ]; then \
	  PLAN_DEF=$(FLOW_DIR)/final.def PLAN_SPEF=build/signoff/$(SIGNOFF_RUN)/parasitics/SS.spef PLAN_REPORT=$(PLAN_DIR)/plan_fast.rpt \
	    $(plan_timer) > $(PLAN_DIR)/plan_fast.log 2>&1 && cat $(PLAN_DIR)/plan_fast.rpt; \
	fi

# pictures of the grade's layout and drop
IR_MAP         = doc/ir_map_fast.png
IR_MAP_RUN     = grade-final
LAYOUT_PICTURE = doc/layout_fast.png
