# the 1 GHz grade, laid out again in the outline and on the pins of release 1.0
BASE_FLOW_DIR  = build/flow
OUTLINE_SOURCE = $(BASE_FLOW_DIR)/final.def
PIN_SOURCE     = $(BASE_FLOW_DIR)/final.def

$(BASE_FLOW_DIR)/final.def: FORCE
	$(call grade_make,base) FLOW_DIR=$(BASE_FLOW_DIR) final

# the grade's design description, for its sign-off configuration
GRADE_DESIGN = $(FLOW_DIR)/design.json
$(GRADE_DESIGN): design.json $(SDC_DIR)/dcu_period.sdc scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $(SDC_DIR)/dcu_period.sdc $(SDC_FUNC) $@

final: $(GRADE_DESIGN)

# clock tree and routing
# Sign-off read 3.4 ps less hold than the flow's 20 ps margin on the first layout
# (16.6 ps at FF, as on 1.0), so the grade repairs to 25 ps to keep 20 in hand.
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
