# the narrow derivative, the netlist of release 1.0 laid out in the 2:1 outline of a second chip
BASE_FLOW_DIR = build/flow
SYNTH_GRADE   = base
NETLIST       = $(BASE_FLOW_DIR)/synth.v
EQ_STAGES     = $(BASE_FLOW_DIR)/stages

# Sign-off reads 1.0's constraints; the layout's own wraps 1.0's flow constraints.
SDC_FLOW      = constraints/narrow/dcu_flow.sdc
SDC_FILES    += $(SDC_FLOW)

# floorplan
# The chip sets the outline: a core of 4,889 sites by 480 rows at 2.16 um margins.
TARGET_ASPECT = 2
DIE_SIZE      = 268.326 133.92

# The data macros stand in one row on the south edge in the order of release 1.0,
# each way's pair facing its channel of 22 um, with 41 um between ways 1 and 3 for
# the L2 port. The tag macros stand as two facing pairs with 12 um compare channels
# over that gap, on the first multiple of 2.16 um clear of the data macros' halo,
# which keeps their M4 pins on tracks.
MACRO_PLACES  = bank0:2.160:2.160:MY bank1:41.040:2.160:R0 bank2:57.888:2.160:MY bank3:96.768:2.160:R0 \
                bank7:154.656:2.160:MY bank6:193.536:2.160:R0 bank5:210.384:2.160:MY bank4:249.264:2.160:R0 \
                way0:85.536:90.720:MY way1:114.480:90.720:R0 way3:136.944:90.720:MY way2:165.888:90.720:R0
TAG_ARRANGEMENT = pairs

# pins
# Each edge keeps the pin order of release 1.0 at new offsets, spread evenly over its
# region: the core pins over the whole north edge, the L2 pins over the gap between
# the data macros, on M5 and M7 in turn, and the west pins above way 0's macros.
PIN_ORDER_SOURCE = $(BASE_FLOW_DIR)/final.def
PIN_REGIONS   = top:* bottom:centre left:88.560-131.760
PIN_EXCLUDES  =
PIN_LAYER_V   = M5 M7

$(BASE_FLOW_DIR)/final.def: FORCE
	$(call grade_make,base) FLOW_DIR=$(BASE_FLOW_DIR) final

# power grid
# M5 straps every 2.7 um from the start, as in the 1 GHz grade, for the clock
# buffers at row ends beside the tag halos.
GRID_M5_PITCH = 2.7

# Three staggered bump rows at the package's 50 um pitch, so that the north band
# lies under bumps of both rails. The rows start 9.66 um in, which keeps every pad
# inside the outline and over straps of its net on both sides.
BUMP_ROWS = 16.96:9.66:VSS,VDD 66.96:34.66:VDD,VSS 116.96:9.66:VSS,VDD

.PHONY: bump-sources
bump-sources:
	python3 scripts/bump_sources.py --die-width $(word 1,$(DIE_SIZE)) $(addprefix --row ,$(BUMP_ROWS))

# placement
# At the density of 1.0 the logic of the gap between ways 1 and 3 spilled into the
# south ends of the channels beside it, and its nets ran along the south margin
# under the inner data macros, where global routing overflowed 63 gcell edges. At
# 0.70 the gap holds more of its logic (39 edges, run narrow-density).
PLACE_DENSITY = 0.70

# clock tree and routing
# Sign-off reads hold a few ps below the flow, as in the 1 GHz grade, so hold is
# repaired to 25 ps to keep 20 in hand.
HOLD_MARGIN = 25

# Global routing ends with about 16 gcell edges one track over near the south edge
# of the L2 corridor, which detailed routing clears (see the derivative's record).
# The stage stops on more than 30.
ROUTE_OVERFLOW_LIMIT = 30

# checks of the derivative's layout, apart from those of 1.0
SIGNOFF_CONFIG = signoff/dcu_narrow.toml
SIGNOFF_RUN    = dcu_narrow
CHECK_DIR      = $(FLOW_DIR)/checks
EQ_DIR         = $(FLOW_DIR)/eqcheck
EQ_FINAL_DIR   = $(FLOW_DIR)/eqcheck_final
SCAN_BUILD     = $(FLOW_DIR)/scan_sim
GATE_BUILD     = $(FLOW_DIR)/gate
DOCS_BUILD     = $(FLOW_DIR)/docs
PICTURE_DIR    = $(FLOW_DIR)/pictures

# the derivative's own pin table
PIN_TABLE      = doc/pins_narrow.csv

# pictures of the derivative's layout and drop
IR_MAP         = doc/ir_map_narrow.png
IR_MAP_RUN     = narrow-final
LAYOUT_PICTURE = doc/layout_narrow.png
