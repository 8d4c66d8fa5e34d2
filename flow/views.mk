VIEWS_DIR     ?= $(FLOW_DIR)/views
VIEWS_SDC_DIR ?= $(FLOW_DIR)/views_sdc
VIEWS_CORNERS  = ss ff

# layers left free of obstructions in the abstract, where the top's straps meet the supply pins
ABSTRACT_OPEN_LAYERS = M9

views_sdc   = $(addprefix $(VIEWS_SDC_DIR)/,$(notdir $(SDC_FILES)))
views_files = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef _func.sdc $(VIEWS_CORNERS:%=_%.lib))

.PHONY: views
views: $(views_files)

# the route stage writes these beside its database
$(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

views_inputs = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(SDC_FILES) flow/setup.tcl flow/views.tcl flow/views.mk

$(FLOW_DIR)/views.sum: $(views_inputs) FORCE
	$(call write_sum,$(views_inputs),$(layout_settings) $(VIEWS_CORNERS) $(ABSTRACT_OPEN_LAYERS))

# a session of the layout tool: view, output, log name, constraints, settings
define run_views
	@mkdir -p $(VIEWS_DIR)
	$(5) SDC_FLOW=$(4) VIEW=$(1) FLOW_INPUT=$(FLOW_DIR)/final.odb FLOW_SPEF=$(FLOW_DIR)/final.spef FLOW_OUTPUT=$(2) \
	  $(LAYOUT) -log $(LOG_DIR)/$(3).log flow/views.tcl || { rm -f $@; exit 1; }
	@if grep -E '$(unmatched_codes)' $(LOG_DIR)/$(3).log; then \
	  rm -f $@; echo "$(3): a constraint matches nothing"; exit 1; \
	fi
endef

# constraints for the timing models
# The copies leave out set_driving_cell, because the timing model would count the
# driver of the clock port into every arc.
$(VIEWS_SDC_DIR)/%.sdc: $(dir $(SDC_FUNC))%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@

# timing models, one session a corner
$(VIEWS_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/views.sum $(views_sdc)
	$(call run_views,liberty,$(basename $@),views_$*,$(VIEWS_SDC_DIR)/$(notdir $(SDC_FUNC)),CORNERS=$*)

# abstract
$(VIEWS_DIR)/$(TOP).lef: $(FLOW_DIR)/views.sum
	$(call run_views,abstract,$(basename $@),views_abstract,$(SDC_FUNC),ABSTRACT_OPEN_LAYERS='$(ABSTRACT_OPEN_LAYERS)')

# functional constraints as the project reads them, with both corners
$(VIEWS_DIR)/$(TOP)_func.sdc: $(FLOW_DIR)/views.sum
	$(call run_views,constraints,$(basename $@),views_constraints,$(SDC_FUNC))

# layout, netlist and parasitics as the route stage wrote them
$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
$(VIEWS_DIR)/$(TOP).v: $(FLOW_DIR)/final.v
$(VIEWS_DIR)/$(TOP).spef: $(FLOW_DIR)/final.spef
$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef:
	@mkdir -p $(@D)
	cp $< $@
