# The views are written from the routed layout in VIEWS_LAYOUT_DIR and checked
# against it. Another layout is read with VIEWS_LAYOUT_DIR and VIEWS_DIR set to its
# folders, and REPORT_DIR and LOG_DIR set to keep its checks and logs apart.
VIEWS_LAYOUT_DIR ?= $(FLOW_DIR)
VIEWS_DIR        ?= $(VIEWS_LAYOUT_DIR)/views
VIEWS_SDC_DIR    ?= $(FLOW_DIR)/views_sdc
VIEWS_CORNERS  = ss ff
VIEWS_MODES    = func shift bist

# The bist constraints are the functional ones, read unchanged, so bist is timed at
# the top with the func models.
VIEWS_MODEL_MODES = func shift
model_mode = $(if $(filter bist,$(1)),func,$(1))

# the top joins the mesh on the supply layers, which carry no obstruction in the abstract
ABSTRACT_SUPPLY_LAYERS = $(TARGET_SUPPLY_LAYERS)

mode_sdc    = $(dir $(SDC_FUNC))$(TOP)_$(1).sdc
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
views_sdc   = $(SDC_FILES:constraints/%=$(VIEWS_SDC_DIR)/%)
view_sdc    = $(VIEWS_SDC_DIR)/$(patsubst constraints/%,%,$(1))
views_lib   = $(foreach mode,$(VIEWS_MODEL_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_$(mode)_%.lib))
views_spef  = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)
views_files = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _power.v $(VIEWS_MODES:%=_%.sdc)) $(views_spef) $(views_lib)

.PHONY: views check-views check-views-bad
views: $(views_files)

# the route stage writes these beside its database
$(VIEWS_LAYOUT_DIR)/final.v $(VIEWS_LAYOUT_DIR)/final.spef $(VIEWS_LAYOUT_DIR)/final.def: $(VIEWS_LAYOUT_DIR)/final.odb ;

views_inputs = $(VIEWS_LAYOUT_DIR)/final.odb $(VIEWS_LAYOUT_DIR)/final.spef $(SDC_FILES) flow/setup.tcl flow/views.tcl flow/views.mk
views_sum    = $(VIEWS_DIR).sum

$(views_sum): $(views_inputs) FORCE
	$(call write_sum,$(views_inputs),$(layout_settings) $(VIEWS_CORNERS) $(VIEWS_MODES) $(ABSTRACT_SUPPLY_LAYERS))

# a session of the layout tool: view, output, log name, constraints, settings
define run_views
	@mkdir -p $(VIEWS_DIR)
	$(5) SDC_FLOW=$(4) VIEW=$(1) FLOW_INPUT=$(VIEWS_LAYOUT_DIR)/final.odb FLOW_SPEF=$(VIEWS_LAYOUT_DIR)/final.spef FLOW_OUTPUT=$(2) \
	  $(LAYOUT) -log $(LOG_DIR)/$(3).log flow/views.tcl || { rm -f $@; exit 1; }
	@if grep -E '$(unmatched_codes)' $(LOG_DIR)/$(3).log; then \
	  rm -f $@; echo "$(3): a constraint matches nothing"; exit 1; \
	fi
endef

# constraints for the timing models
# The copies leave out set_driving_cell, because the timing model would count the
# driver of the clock port into every arc.
$(VIEWS_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@

# timing models, one session for each mode and corner (dcu_func_ss.lib)
$(VIEWS_DIR)/$(TOP)_%.lib: $(views_sum) $(views_sdc)
	$(call run_views,liberty,$(basename $@),views_$*,$(call view_sdc,$(call mode_sdc,$(call view_mode,$*))),CORNERS=$(call view_corner,$*) VIEW_LIBRARY=$(TOP)_$*)

# abstract
$(VIEWS_DIR)/$(TOP).lef: $(views_sum)
	$(call run_views,abstract,$(basename $@),views_abstract,$(SDC_FUNC),ABSTRACT_SUPPLY_LAYERS='$(ABSTRACT_SUPPLY_LAYERS)')

# each mode's constraints as the sign-off timer reads them, with both corners
$(VIEWS_DIR)/$(TOP)_%.sdc: $(views_sum)
	$(call run_views,constraints,$(basename $@),views_$*_sdc,$(call mode_sdc,$*))

# netlist with supply connections, for the top's layout checks
$(VIEWS_DIR)/$(TOP)_power.v: $(views_sum)
	$(call run_views,netlist,$(basename $@),views_netlist,$(SDC_FUNC))

# The kit has one set of extraction rules, so the route stage's extraction serves
# every corner and each corner's file is a copy of it.
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_LAYOUT_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# layout and netlist as the route stage wrote them
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_LAYOUT_DIR)/final.gds
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_LAYOUT_DIR)/final.v
$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v:
	@mkdir -p $(@D)
	cp $< $@

# read-back of the views at a top with one instance
CHECK_VIEWS_DIR  = $(REPORT_DIR)/views
check_views_list = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(mode)_%))
TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# A model may read at most this much more slack than the block at any port, which
# leaves room for the interpolation of its tables between sampled slews and loads.
VIEWS_OPTIMISM_LIMIT = 2

# port slacks of the routed block, as sign-off times them
$(CHECK_VIEWS_DIR)/block_%.rpt: $(VIEWS_LAYOUT_DIR)/final.odb $(views_spef) $(SDC_FILES) flow/setup.tcl scripts/port_slacks.tcl
	@mkdir -p $(@D)
	CORNERS=$(call view_corner,$*) VIEW_NAME='$(subst _, ,$*)' SDC_FLOW=$(call mode_sdc,$(call view_mode,$*)) \
	  FLOW_INPUT=$(VIEWS_LAYOUT_DIR)/final.odb FLOW_SPEF=$(VIEWS_DIR)/$(TOP)_$(call view_corner,$*).spef FLOW_OUTPUT=$@ \
	  $(LAYOUT) -log $(CHECK_VIEWS_DIR)/block_$*.log scripts/port_slacks.tcl || { rm -f $@; exit 1; }
	@if grep -E '$(unmatched_codes)' $(CHECK_VIEWS_DIR)/block_$*.log; then \
	  rm -f $@; echo "block_$*: a constraint matches nothing"; exit 1; \
	fi

# a timing view at the top: view, reference report, log
define check_model
	CHECK_VIEW='$(subst _, ,$(1))' CHECK_CORNER=$(call view_corner,$(1)) \
	  CHECK_MODEL=$(VIEWS_DIR)/$(TOP)_$(call model_mode,$(call view_mode,$(1)))_$(call view_corner,$(1)).lib \
	  CHECK_SDC=$(VIEWS_DIR)/$(TOP)_$(call view_mode,$(1)).sdc CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  CHECK_REFERENCE=$(2) CHECK_DIR=$(CHECK_VIEWS_DIR) OPTIMISM_LIMIT=$(VIEWS_OPTIMISM_LIMIT) \
	  $(LAYOUT) -log $(3) scripts/check_views.tcl
endef

# the abstract at the top: LEF, log
define check_abstract
	CHECK_LEF=$(1) CHECK_DEF=$(VIEWS_LAYOUT_DIR)/final.def TECH_LEF=$(TECH_LEF) \
	  ABSTRACT_SUPPLY_LAYERS='$(ABSTRACT_SUPPLY_LAYERS)' \
	  $(LAYOUT) -log $(2) scripts/check_abstract.tcl
endef

.PHONY: $(check_views_list:%=check-views-%) check-views-abstract
$(check_views_list:%=check-views-%): check-views-%: $(CHECK_VIEWS_DIR)/block_%.rpt $(views_files)
	@$(call check_model,$*,$<,$(CHECK_VIEWS_DIR)/chip_$*.log) > /dev/null 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|view)' $(CHECK_VIEWS_DIR)/chip_$*.log; \
	  grep -qE '^(PASS|FAIL) $*:' $(CHECK_VIEWS_DIR)/chip_$*.log || echo "FAIL $*: the check printed no verdict"; \
	  grep -q '^PASS $*:' $(CHECK_VIEWS_DIR)/chip_$*.log && exit $$status; exit 1

check-views-abstract: $(views_files) $(VIEWS_LAYOUT_DIR)/final.def
	@mkdir -p $(CHECK_VIEWS_DIR)
	@$(call check_abstract,$(VIEWS_DIR)/$(TOP).lef,$(CHECK_VIEWS_DIR)/abstract.log) > /dev/null 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|abstract)' $(CHECK_VIEWS_DIR)/abstract.log; \
	  grep -qE '^(PASS|FAIL) abstract:' $(CHECK_VIEWS_DIR)/abstract.log || echo "FAIL abstract: the check printed no verdict"; \
	  grep -q '^PASS abstract:' $(CHECK_VIEWS_DIR)/abstract.log && exit $$status; exit 1

check-views: $(check_views_list:%=check-views-%) check-views-abstract

# the bad cases must fail on each of these items, not merely stop
bad_model_items    = tolerance section unparsed constrained
bad_abstract_items = pins edges supply obstructions
check-views-bad: $(views_files) $(VIEWS_LAYOUT_DIR)/final.def
	@mkdir -p $(CHECK_VIEWS_DIR)
	@if $(call check_model,func_ss,tests/cases/views_bad_ports.rpt,$(CHECK_VIEWS_DIR)/chip_bad.log) > /dev/null 2>&1; then \
	  echo "check_views passed the bad port slacks"; exit 1; \
	fi
	@for item in $(bad_model_items); do \
	  grep -q "^FAIL $$item:" $(CHECK_VIEWS_DIR)/chip_bad.log || \
	    { echo "check_views missed $$item in the bad port slacks"; exit 1; }; \
	done
	@if $(call check_model,func_ss,tests/cases/views_bad_bounds.rpt,$(CHECK_VIEWS_DIR)/chip_bad_bounds.log) > /dev/null 2>&1; then \
	  echo "check_views passed the bad bounds"; exit 1; \
	fi
	@for port in rst_n 'scan_out\[2\]'; do \
	  grep -q "^FAIL bound: $$port setup" $(CHECK_VIEWS_DIR)/chip_bad_bounds.log || \
	    { echo "check_views missed the bound on $$port in the bad bounds"; exit 1; }; \
	done
	@if $(call check_abstract,tests/cases/views_bad_abstract.lef,$(CHECK_VIEWS_DIR)/abstract_bad.log) > /dev/null 2>&1; then \
	  echo "check_abstract passed the bad abstract"; exit 1; \
	fi
	@for item in $(bad_abstract_items); do \
	  grep -q "^FAIL $$item:" $(CHECK_VIEWS_DIR)/abstract_bad.log || \
	    { echo "check_abstract missed $$item in the bad abstract"; exit 1; }; \
	done
	@echo "check_views failed the bad port slacks on: $(bad_model_items)"
	@echo "check_views failed the bad bounds on: rst_n setup, scan_out[2] setup"
	@echo "check_abstract failed the bad abstract on: $(bad_abstract_items)"
