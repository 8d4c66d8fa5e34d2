# the 1 GHz grade, laid out again in the outline and on the pins of release 1.0
BASE_FLOW_DIR  = build/flow
OUTLINE_SOURCE = $(BASE_FLOW_DIR)/final.def
PIN_SOURCE     = $(BASE_FLOW_DIR)/final.def

# 1.0 is built in a make of its own, without the grade's exported settings
$(BASE_FLOW_DIR)/final.def: FORCE
	env -u SDC_FUNC -u SDC_FLOW -u REPORT_DIR $(MAKE) GRADE=base final

# the grade's design description, for its sign-off configuration
GRADE_DESIGN = $(FLOW_DIR)/design.json
$(GRADE_DESIGN): design.json $(SDC_DIR)/dcu_period.sdc scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $(SDC_DIR)/dcu_period.sdc $(SDC_FUNC) $@

final: $(GRADE_DESIGN)
