FLOW_DIR     ?= build/flow
REPORT_DIR   ?= $(FLOW_DIR)/reports
LOG_DIR      ?= $(FLOW_DIR)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
DESIGN_JSON  ?= design.json

design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
TOP          ?= dcu
RTL_FILES    ?= $(call design_key,files)
RTL_INCLUDES ?= $(call design_key,inc)
SDC_FUNC     ?= constraints/dcu_func.sdc
SDC_FILES    ?= $(wildcard $(dir $(SDC_FUNC))*.sdc)
NETLIST      ?= $(FLOW_DIR)/synth.v

# targets of the specification, held by the floorplan check
TARGET_UTIL             = 54
TARGET_UTIL_TOLERANCE   = 2
TARGET_ASPECT           = 4
TARGET_ASPECT_TOLERANCE = 0.05
TARGET_CHAINS           = 8
TARGET_CHAIN_SPREAD     = 0.05
TARGET_TOP_SIGNAL_LAYER = M7
TARGET_SUPPLY_LAYERS    = M8 M9

# cells
MACROS         = fakeram7_128x64 fakeram_256x128
CELL_VT        = RVT LVT SLVT
TAP_CELL       = TAPCELL_ASAP7_75t_R
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
POWER_NET      = VDD
GROUND_NET     = VSS

# floorplan
CORE_UTIL        = $(TARGET_UTIL)
CORE_ASPECT      = $(TARGET_ASPECT)

# Taps and placement repair added 8% to the synthesized cell area with scan flops,
# so the core is sized for that much more to land on the target after placement.
CELL_GROWTH      = 1.08

# The margin and the macro grid are multiples of the row height or site width and of
# the M4 and M5 pitch, which puts every macro pin on a routing track.
CORE_MARGIN      = 2.16
MACRO_GRID_X     = 0.432
MACRO_HALO       = 2
MACRO_CHANNEL    = 22
WEST_BAND        = 20
EAST_BAND        = 0
NORTH_BAND       = 6
TAG_ORIENT       = R0
TAP_DISTANCE     = 25
PIN_LAYER_H      = M4
PIN_LAYER_V      = M5
PIN_SIDES        = top:core_* bottom:l2_* left:apb_* left:clk left:pclk left:rst_n left:presetn \
                   left:test_mode left:scan_*

# power grid
BUMP_PITCH = 50

# scan
SCAN_CHAINS       = $(TARGET_CHAINS)
SCAN_ENABLE       = scan_en
SCAN_IN           = scan_in
SCAN_OUT          = scan_out
SCAN_BAND         = 5
SCAN_DOMAIN_ORDER = pclk clk
LOCKUP_CELL       = DLLx1_ASAP7_75t_R
ASYNC_INPUTS      = rst_n presetn

# placement
SIGNAL_LAYERS  = M2-M7
CLOCK_LAYERS   = M4-M7
PLACE_DENSITY  = 0.60
SETUP_MARGIN   = 0

export PLATFORM_DIR THREADS TOP RTL_FILES RTL_INCLUDES SDC_FUNC REPORT_DIR
export MACROS CELL_VT TAP_CELL DONT_USE_CELLS POWER_NET GROUND_NET
export TARGET_UTIL TARGET_UTIL_TOLERANCE TARGET_ASPECT TARGET_ASPECT_TOLERANCE TARGET_CHAINS TARGET_CHAIN_SPREAD
export TARGET_TOP_SIGNAL_LAYER TARGET_SUPPLY_LAYERS
export CORE_UTIL CORE_ASPECT CELL_GROWTH CORE_MARGIN MACRO_GRID_X
export MACRO_HALO MACRO_CHANNEL WEST_BAND EAST_BAND NORTH_BAND TAG_ORIENT TAP_DISTANCE
export PIN_LAYER_H PIN_LAYER_V PIN_SIDES BUMP_PITCH
export SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_BAND SCAN_DOMAIN_ORDER LOCKUP_CELL ASYNC_INPUTS
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY SETUP_MARGIN

# a stage reruns when the sum of its inputs and settings changes, whatever the file dates say
define write_sum
	@mkdir -p $(@D) $(REPORT_DIR) $(LOG_DIR)
	@{ sha1sum $(1) && printf '%s\n' "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

layout_settings = $(PLATFORM_DIR) $(TOP) $(MACROS) $(CELL_VT) $(TAP_CELL) $(DONT_USE_CELLS) $(POWER_NET) $(GROUND_NET)
floorplan_settings = $(CORE_UTIL) $(CORE_ASPECT) $(CELL_GROWTH) $(CORE_MARGIN) $(MACRO_GRID_X) $(MACRO_HALO) \
                     $(MACRO_CHANNEL) $(WEST_BAND) $(EAST_BAND) $(NORTH_BAND) $(TAG_ORIENT) $(TAP_DISTANCE) \
                     $(PIN_LAYER_H) $(PIN_LAYER_V) $(PIN_SIDES) $(SCAN_ENABLE)
scan_settings = $(SCAN_CHAINS) $(SCAN_IN) $(SCAN_OUT) $(SCAN_BAND) $(SCAN_DOMAIN_ORDER) $(LOCKUP_CELL) $(ASYNC_INPUTS)
place_settings = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY)

floorplan_inputs = $(NETLIST) $(SDC_FILES) flow/setup.tcl flow/scan.tcl flow/pins.tcl flow/floorplan.tcl
pdn_inputs       = $(FLOW_DIR)/floorplan.odb $(SDC_FILES) flow/setup.tcl flow/pdn.tcl
gplace_inputs    = $(FLOW_DIR)/pdn.odb $(SDC_FILES) flow/setup.tcl flow/scan.tcl flow/pins.tcl flow/gplace.tcl
place_inputs     = $(FLOW_DIR)/gplace.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl

.PHONY: floorplan pdn gplace place check-floorplan check-floorplan-bad layout-image FORCE
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
gplace:    $(FLOW_DIR)/gplace.odb
place:     $(FLOW_DIR)/place.odb
FORCE:

$(FLOW_DIR)/floorplan.sum: $(floorplan_inputs) FORCE
	$(call write_sum,$(floorplan_inputs),$(layout_settings) $(floorplan_settings))
$(FLOW_DIR)/pdn.sum: $(pdn_inputs) FORCE
	$(call write_sum,$(pdn_inputs),$(layout_settings) $(MACRO_HALO) $(BUMP_PITCH))
$(FLOW_DIR)/gplace.sum: $(gplace_inputs) FORCE
	$(call write_sum,$(gplace_inputs),$(layout_settings) $(PIN_SIDES) $(PIN_LAYER_H) $(PIN_LAYER_V) $(scan_settings) $(place_settings))
$(FLOW_DIR)/place.sum: $(place_inputs) FORCE
	$(call write_sum,$(place_inputs),$(layout_settings) $(place_settings) $(SETUP_MARGIN))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run_layout,floorplan,$(NETLIST))
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sum
	$(call run_layout,pdn,$(FLOW_DIR)/floorplan.odb)
$(FLOW_DIR)/gplace.odb: $(FLOW_DIR)/gplace.sum
	$(call run_layout,gplace,$(FLOW_DIR)/pdn.odb)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sum
	$(call run_layout,place,$(FLOW_DIR)/gplace.odb)

# floorplan and scan targets, read back from the layout by the open tools
CHECK_DEF ?= $(FLOW_DIR)/place.def
check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_DEF=$(CHECK_DEF) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the bad case must fail on each of these items, not merely stop
bad_floorplan_items = utilization macro_orientation macro_flush keep_out pin_sides scan_chains routing_layers
check-floorplan-bad:
	@mkdir -p $(REPORT_DIR)
	@if CHECK_DEF=tests/cases/floorplan_bad.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(REPORT_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed the bad floorplan"; exit 1; \
	fi
	@for item in $(bad_floorplan_items); do \
	  grep -q "^FAIL $$item:" $(REPORT_DIR)/check_floorplan_bad.log || \
	    { echo "check_floorplan missed $$item in the bad floorplan"; exit 1; }; \
	done
	@echo "check_floorplan failed the bad floorplan on: $(bad_floorplan_items)"

IMAGE_DEF   ?= $(FLOW_DIR)/place.def
IMAGE       ?= $(REPORT_DIR)/place.png
IMAGE_WIDTH ?= 2400
layout-image:
	IMAGE_DEF=$(IMAGE_DEF) IMAGE=$(IMAGE) IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl
