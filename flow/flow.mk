# grade: the 850 MHz layout of release 1.0, GRADE=fast for the 1 GHz one,
# GRADE=narrow for the narrow derivative in its 2:1 outline, GRADE=spare for the
# spare-cell base with the function of release 1.1, or GRADE=repair for that base
# laid out again with the port repair
GRADE        ?= base
ifeq ($(filter base fast narrow spare repair,$(GRADE)),)
$(error GRADE is base, fast, narrow, spare or repair, not $(GRADE))
endif
FLOW_DIR     ?= build/$(if $(filter base,$(GRADE)),flow,$(GRADE))
REPORT_DIR   ?= $(FLOW_DIR)/reports
LOG_DIR      ?= $(FLOW_DIR)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
DESIGN_JSON  ?= design.json

design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
TOP          ?= dcu
RTL_FILES    ?= $(call design_key,files)
RTL_INCLUDES ?= $(call design_key,inc)
SDC_DIR      ?= constraints$(if $(filter fast,$(GRADE)),/fast)
SDC_FUNC     ?= $(SDC_DIR)/dcu_func.sdc
SDC_FLOW     ?= $(SDC_DIR)/dcu_flow.sdc
SDC_FILES    ?= $(wildcard constraints/*.sdc) $(if $(filter fast,$(GRADE)),$(wildcard constraints/fast/*.sdc))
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
DIE_SIZE         =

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
TAG_POSITION     = east
TAG_GAP          = 4
TAG_STACK_GAP    = 0.96
TAP_DISTANCE     = 25
MACRO_PLACES     =

# pins
# The core and L2 pins stand between the inner data macros, and no L2 pin under
# the tag column.
PIN_LAYER_H      = M4
PIN_LAYER_V      = M5
PIN_SIDES        = top:core_* bottom:l2_* left:apb_* left:clk left:pclk left:rst_n left:presetn \
                   left:test_mode left:scan_*
PIN_REGIONS      = top:centre bottom:centre left:* right:*
PIN_EXCLUDES     = bottom:tags

# power grid
# The bumps stand at the package's 50 um pitch in two staggered rows, VDD and VSS
# alternating along each (scripts/bump_sources.py). The M8 and M9 straps alternate
# VSS and VDD every 2.5 um from 4.66 um, so several straps of a bump's net lie
# under its pad.
MESH_PITCH  = 5
MESH_WIDTH  = 1.4
MESH_OFFSET = 2.5
GRID_M5_PITCH = 5.4
GRID_M7_PITCH = 5.4
GRID_M7_STRAPS =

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
# partial blockages for global placement, x1 y1 x2 y2 (um) and the density each allows
PLACE_BLOCKAGES =
PORT_BUFFER    = BUFx4_ASAP7_75t_R
# 1 makes the nets between ports and their buffers dont_touch
PORT_NET_GUARD = 0
CLOCK_PORTS    = clk pclk
SETUP_MARGIN   = 0

# spare cells, none unless a grade names a group (flow/spares.tcl)
SPARE_PREFIX        = spare_
SPARE_GROUP         =
SPARE_PITCH         =
SPARE_LATTICE_PITCH =
SPARE_SEARCH        =
SPARE_CLOCK         =
SPARE_KEEPOUT       =

# fences for the half-select cells on the data macros' read pins
MACRO_READ_PIN     = rd_out
SELECT_FENCE_WIDTH = 6

# clock tree
# The skew aim leaves 20 ps of the 80 ps limit on clk for routing. Hold repair keeps
# 20 ps in hand at both corners. The chains are reordered along the clock leaves first
# (flow/scan.tcl), which needs fewer hold buffers at 20 ps than the stitch by place
# alone did at 10.
CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
CTS_BUFFERS     = BUFx12f_ASAP7_75t_L
CTS_MAX_SKEW    = 60
MACRO_CLOCK_PIN = clk
HOLD_MARGIN     = 20

# pclk's tree is delayed to the insertion of clk's for shift, where the two are in phase
BALANCED_CLOCK          = clk
DELAYED_CLOCK           = pclk
CLOCK_DELAY_BUFFER      = BUFx2_ASAP7_75t_R
CLOCK_BALANCE_TOLERANCE = 10

# routing, with the share of each layer's tracks that global routing leaves free
ROUTE_ADJUSTMENTS = M2-M7 0.25
# Global routing ends with 5 to 15 gcell edges one track over, at the pin edges of
# macro 3 and of tag way 0 below 20 um, where the way buses turn onto M6 to cross
# the macros (see the route overflow record). The stage passes up to 15, the most
# seen since the tag column moved, and stops on more.
ROUTE_OVERFLOW_LIMIT = 15
# reserves of single areas, layer x1 y1 x2 y2 (um) and share
ROUTE_REGION_ADJUSTMENTS =
# share of nets that the final global route weighs by slack; empty for the router's own
ROUTE_CRITICAL_NETS =
ANTENNA_MARGIN    = 10
FILL_CELLS        = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# floorplan and pins of another layout, which a grade laid out again keeps
OUTLINE_SOURCE =
PIN_SOURCE     =
PIN_ORDER_SOURCE =

# a make of one grade, free of the settings and command-line variables of this one
grade_make = env -u SDC_FUNC -u SDC_FLOW -u REPORT_DIR -u RTL_FILES -u RTL_INCLUDES -u MAKEFLAGS $(MAKE) --no-print-directory THREADS=$(THREADS) GRADE=$(1)

ifeq ($(GRADE),fast)
include flow/fast.mk
endif
ifeq ($(GRADE),narrow)
include flow/narrow.mk
endif
ifeq ($(GRADE),spare)
include flow/spare.mk
endif
ifeq ($(GRADE),repair)
include flow/repair.mk
endif

export OUTLINE_SOURCE PIN_SOURCE PIN_ORDER_SOURCE
export PLATFORM_DIR THREADS TOP RTL_FILES RTL_INCLUDES SDC_FUNC SDC_FLOW REPORT_DIR
export MACROS CELL_VT TAP_CELL DONT_USE_CELLS POWER_NET GROUND_NET
export TARGET_UTIL TARGET_UTIL_TOLERANCE TARGET_ASPECT TARGET_ASPECT_TOLERANCE TARGET_CHAINS TARGET_CHAIN_SPREAD
export TARGET_TOP_SIGNAL_LAYER TARGET_SUPPLY_LAYERS
export CORE_UTIL CORE_ASPECT DIE_SIZE CELL_GROWTH CORE_MARGIN MACRO_GRID_X MACRO_PLACES
export MACRO_HALO MACRO_CHANNEL WEST_BAND EAST_BAND NORTH_BAND TAG_ORIENT TAG_POSITION TAG_GAP TAG_STACK_GAP TAP_DISTANCE
export PIN_LAYER_H PIN_LAYER_V PIN_SIDES PIN_REGIONS PIN_EXCLUDES MESH_PITCH MESH_WIDTH MESH_OFFSET GRID_M5_PITCH GRID_M7_PITCH GRID_M7_STRAPS
export SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_BAND SCAN_DOMAIN_ORDER LOCKUP_CELL ASYNC_INPUTS
export SPARE_PREFIX SPARE_GROUP SPARE_PITCH SPARE_LATTICE_PITCH SPARE_SEARCH SPARE_CLOCK SPARE_KEEPOUT PORT_NET_GUARD
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PORT_BUFFER CLOCK_PORTS SETUP_MARGIN MACRO_READ_PIN SELECT_FENCE_WIDTH
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW MACRO_CLOCK_PIN HOLD_MARGIN
export BALANCED_CLOCK DELAYED_CLOCK CLOCK_DELAY_BUFFER CLOCK_BALANCE_TOLERANCE
export PLACE_BLOCKAGES ROUTE_REGION_ADJUSTMENTS
export ROUTE_ADJUSTMENTS ROUTE_CRITICAL_NETS ROUTE_OVERFLOW_LIMIT ANTENNA_MARGIN FILL_CELLS

# a stage reruns when the sum of its inputs and settings changes, whatever the file dates say
define write_sum
	@mkdir -p $(@D) $(REPORT_DIR) $(LOG_DIR)
	@{ sha1sum $(1) && printf '%s\n' "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

layout_settings = $(PLATFORM_DIR) $(TOP) $(MACROS) $(CELL_VT) $(TAP_CELL) $(DONT_USE_CELLS) $(POWER_NET) $(GROUND_NET)
floorplan_settings = $(CORE_UTIL) $(CORE_ASPECT) $(CELL_GROWTH) $(CORE_MARGIN) $(MACRO_GRID_X) $(MACRO_HALO) \
                     $(MACRO_CHANNEL) $(WEST_BAND) $(EAST_BAND) $(NORTH_BAND) $(TAG_ORIENT) $(TAG_POSITION) $(TAG_GAP) $(TAG_STACK_GAP) $(TAP_DISTANCE) \
                     $(PIN_LAYER_H) $(PIN_LAYER_V) $(PIN_SIDES) $(SCAN_ENABLE) \
                     $(DIE_SIZE) $(MACRO_PLACES) $(PIN_REGIONS) $(PIN_EXCLUDES)
scan_settings = $(SCAN_CHAINS) $(SCAN_IN) $(SCAN_OUT) $(SCAN_BAND) $(SCAN_DOMAIN_ORDER) $(LOCKUP_CELL) $(ASYNC_INPUTS)
place_settings = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(PORT_BUFFER) $(CLOCK_PORTS)
fence_settings = $(MACRO_HALO) $(MACRO_READ_PIN) $(SELECT_FENCE_WIDTH)
spare_settings = $(if $(SPARE_GROUP),$(SPARE_PREFIX) $(SPARE_GROUP) $(SPARE_PITCH) $(SPARE_LATTICE_PITCH) $(SPARE_SEARCH) $(SPARE_CLOCK) $(SPARE_KEEPOUT))
spare_script   = $(if $(SPARE_GROUP),flow/spares.tcl)
spare_guard    = $(if $(SPARE_GROUP),flow/spare_guard.tcl)
cts_settings = $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(MACRO_CLOCK_PIN) $(SETUP_MARGIN) $(HOLD_MARGIN) \
               $(BALANCED_CLOCK) $(DELAYED_CLOCK) $(CLOCK_DELAY_BUFFER) $(CLOCK_BALANCE_TOLERANCE)
route_settings = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENTS) $(ROUTE_OVERFLOW_LIMIT) $(ANTENNA_MARGIN) $(SETUP_MARGIN) $(HOLD_MARGIN)

floorplan_inputs = $(NETLIST) $(SDC_FILES) flow/setup.tcl flow/scan.tcl flow/pins.tcl flow/floorplan.tcl $(OUTLINE_SOURCE) $(PIN_SOURCE) $(PIN_ORDER_SOURCE)
pdn_inputs       = $(FLOW_DIR)/floorplan.odb $(SDC_FILES) flow/setup.tcl flow/pdn.tcl
gplace_inputs    = $(FLOW_DIR)/pdn.odb $(SDC_FILES) flow/setup.tcl flow/scan.tcl flow/pins.tcl flow/fence.tcl flow/gplace.tcl $(PIN_SOURCE) $(PIN_ORDER_SOURCE) $(spare_script)
place_inputs     = $(FLOW_DIR)/gplace.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl $(spare_guard)
cts_inputs       = $(FLOW_DIR)/place.odb $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/scan.tcl flow/cts.tcl $(spare_guard)
groute_inputs    = $(FLOW_DIR)/cts.odb $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/groute.tcl
route_inputs     = $(FLOW_DIR)/groute.odb $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/route.tcl $(spare_guard)

.PHONY: floorplan pdn gplace place cts groute final gds check-floorplan check-floorplan-bad layout-image FORCE
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
gplace:    $(FLOW_DIR)/gplace.odb
place:     $(FLOW_DIR)/place.odb
cts:       $(FLOW_DIR)/cts.odb
groute:    $(FLOW_DIR)/groute.odb
final:     $(FLOW_DIR)/final.odb
gds:       $(FLOW_DIR)/final.gds
FORCE:

$(FLOW_DIR)/floorplan.sum: $(floorplan_inputs) FORCE
	$(call write_sum,$(floorplan_inputs),$(layout_settings) $(floorplan_settings))
$(FLOW_DIR)/pdn.sum: $(pdn_inputs) FORCE
	$(call write_sum,$(pdn_inputs),$(layout_settings) $(MACRO_HALO) $(MESH_PITCH) $(MESH_WIDTH) $(MESH_OFFSET) $(GRID_M5_PITCH)$(if $(filter-out 5.4,$(GRID_M7_PITCH)), $(GRID_M7_PITCH))$(if $(GRID_M7_STRAPS), $(GRID_M7_STRAPS)))
$(FLOW_DIR)/gplace.sum: $(gplace_inputs) FORCE
	$(call write_sum,$(gplace_inputs),$(layout_settings) $(PIN_SIDES) $(PIN_LAYER_H) $(PIN_LAYER_V) $(PIN_REGIONS) $(PIN_EXCLUDES) $(scan_settings) $(place_settings) $(fence_settings) $(spare_settings)$(if $(PLACE_BLOCKAGES), $(PLACE_BLOCKAGES)))
$(FLOW_DIR)/place.sum: $(place_inputs) FORCE
	$(call write_sum,$(place_inputs),$(layout_settings) $(place_settings) $(SETUP_MARGIN) $(if $(filter 1,$(PORT_NET_GUARD)),port-net-guard))
$(FLOW_DIR)/cts.sum: $(cts_inputs) FORCE
	$(call write_sum,$(cts_inputs),$(layout_settings) $(place_settings) $(cts_settings) $(spare_settings))
$(FLOW_DIR)/groute.sum: $(groute_inputs) FORCE
	$(call write_sum,$(groute_inputs),$(layout_settings) $(route_settings)$(if $(ROUTE_REGION_ADJUSTMENTS), $(ROUTE_REGION_ADJUSTMENTS))$(if $(ROUTE_CRITICAL_NETS), $(ROUTE_CRITICAL_NETS)))
$(FLOW_DIR)/final.sum: $(route_inputs) FORCE
	$(call write_sum,$(route_inputs),$(layout_settings) $(route_settings) $(FILL_CELLS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run_layout,floorplan,$(NETLIST))
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sum
	$(call run_layout,pdn,$(FLOW_DIR)/floorplan.odb)
$(FLOW_DIR)/gplace.odb: $(FLOW_DIR)/gplace.sum
	$(call run_layout,gplace,$(FLOW_DIR)/pdn.odb)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sum
	$(call run_layout,place,$(FLOW_DIR)/gplace.odb)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum
	$(call run_layout,cts,$(FLOW_DIR)/place.odb)
$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.sum
	$(call run_layout,groute,$(FLOW_DIR)/cts.odb)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sum
	$(call run_layout,route,$(FLOW_DIR)/groute.odb)

# The LEF paths of the technology file are made absolute, because KLayout reads
# relative ones from the DEF's folder and drops the vias it can't find.
KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
                  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS      = $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)
STREAM_SCRIPT   = $(FLOW_HOME)/util/def2stream.py

# the macros have no layout of their own
GDS_ALLOW_EMPTY = fakeram.*

$(FLOW_DIR)/klayout.lyt: $(KLAYOUT_TECH) FORCE
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(STREAM_SCRIPT) > $(LOG_DIR)/gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(LOG_DIR)/gds.log; exit 1; }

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

# the same targets on the routed layout, whose signal nets must have wires
.PHONY: check-floorplan-final check-floorplan-routed-bad
FINAL_CHECK_LOG = $(REPORT_DIR)/check_floorplan_final.log
# 1 reports utilization without judging it, for a layout in an outline set before
CHECK_AFTER_FREEZE ?=
check-floorplan-final: $(FLOW_DIR)/final.odb
	@mkdir -p $(REPORT_DIR)
	@CHECK_DEF=$(FLOW_DIR)/final.def CHECK_ROUTED=1 CHECK_AFTER_FREEZE=$(CHECK_AFTER_FREEZE) timeout 900 openroad -exit -no_init -no_splash \
	    scripts/check_floorplan.tcl > $(FINAL_CHECK_LOG) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|check_floorplan)' $(FINAL_CHECK_LOG); \
	if [ $$status -ne 0 ] || ! grep -qx 'check_floorplan: 0 failed' $(FINAL_CHECK_LOG); then \
	  echo "check_floorplan: the routed layout failed, see $(FINAL_CHECK_LOG)"; exit 1; \
	fi

# The routed case meets every floorplan target but two: one signal wire runs on M8,
# and utilization fails because a case small enough to keep holds no logic.
routed_bad_items = utilization signal_wires
routed_bad_wire  = FAIL signal_wires: 1 of 18 routed nets above $(TARGET_TOP_SIGNAL_LAYER), net core_req_valid on M8
check-floorplan-routed-bad:
	@mkdir -p $(REPORT_DIR)
	@if CHECK_DEF=tests/cases/floorplan_routed_bad.def CHECK_ROUTED=1 timeout 300 openroad -exit -no_init -no_splash \
	    scripts/check_floorplan.tcl > $(REPORT_DIR)/check_floorplan_routed_bad.log 2>&1; then \
	  echo "check_floorplan passed the routed bad case"; exit 1; \
	fi
	@grep -qx 'check_floorplan: $(words $(routed_bad_items)) failed' $(REPORT_DIR)/check_floorplan_routed_bad.log && \
	  grep -qx '$(routed_bad_wire)' $(REPORT_DIR)/check_floorplan_routed_bad.log || \
	  { grep -E '^(FAIL|check_floorplan)|Error' $(REPORT_DIR)/check_floorplan_routed_bad.log; \
	    echo "check_floorplan did not fail the routed bad case on its M8 wire alone"; exit 1; }
	@for item in $(routed_bad_items); do \
	  grep -q "^FAIL $$item:" $(REPORT_DIR)/check_floorplan_routed_bad.log || \
	    { echo "check_floorplan missed $$item in the routed bad case"; exit 1; }; \
	done
	@echo "check_floorplan failed the routed bad case on utilization and the M8 wire of core_req_valid, as it must"

# The viewer draws no standard cells in a picture under about 1600 pixels across.
IMAGE_DEF   ?= $(FLOW_DIR)/place.def
IMAGE       ?= $(REPORT_DIR)/place.png
IMAGE_WIDTH ?= 2400
IMAGE_MARKED ?=
layout-image:
	@mkdir -p $(dir $(IMAGE))
	rm -f $(IMAGE)
	IMAGE_DEF=$(IMAGE_DEF) IMAGE=$(IMAGE) IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_MARKED='$(IMAGE_MARKED)' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl
	test -s $(IMAGE)
