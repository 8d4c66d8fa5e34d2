# the spare-cell base: the function of release 1.1 laid out afresh in the outline, on
# the pins and with the macro places of release 1.0, with spare cells for metal-only
# changes
BASE_FLOW_DIR = build/flow

# synthesis: the patched copy of release 1.1, with 1.0's synthesis script and
# constraints, in the ECO's synthesis folder
ECO_DIR      ?= build/eco
SYNTH_GRADE   = base
SYNTH_TARGET  = eco-synth
NETLIST       = $(ECO_DIR)/synthesis/synth.v
EQ_STAGES     = $(ECO_DIR)/synthesis/stages
DESIGN_JSON   = $(ECO_DIR)/design.json

# floorplan: 1.0's outline, macros and pins, held by the floorplan check and by
# sign-off's frozen table
OUTLINE_SOURCE     = $(BASE_FLOW_DIR)/final.def
PIN_SOURCE         = $(BASE_FLOW_DIR)/final.def
MACRO_PLACE_SOURCE = $(BASE_FLOW_DIR)/final.def

$(BASE_FLOW_DIR)/final.def: FORCE
	$(call grade_make,base) FLOW_DIR=$(BASE_FLOW_DIR) final

# power grid
# M5 straps every 2.7 um from the first run: a new clock tree can again put a buffer
# at a row end beside the tag column's halo, which read 2.42% at 1.25 times with the
# 5.4 um pitch in the 1 GHz grade (2.10% scaled to 1.1's power).
GRID_M5_PITCH = 2.7

# spare cells (flow/spares.tcl)
# A group holds the cell types that 1.1's patch and its repair used most, one of
# each kind: two inverters, NAND2, NOR2, AO32 (AND-OR), OA211 (OR-AND), XOR2, AOI22
# (the multiplexer's equivalent), a strong buffer, two scan flip-flops and a tie-high
# and a tie-low cell, all in the regular threshold that holds 94% of 1.0's cells.
SPARE_PREFIX  = spare_
SPARE_GROUP   = inv0:INVx1_ASAP7_75t_R inv1:INVx1_ASAP7_75t_R nand:NAND2x1_ASAP7_75t_R nor:NOR2x1_ASAP7_75t_R \
                ao:AO32x1_ASAP7_75t_R oa:OA211x2_ASAP7_75t_R xor:XOR2x2_ASAP7_75t_R aoi:AOI22x1_ASAP7_75t_R \
                buf:BUFx4f_ASAP7_75t_R ff0:SDFHx1_ASAP7_75t_R ff1:SDFHx1_ASAP7_75t_R \
                tiehi:TIEHIx1_ASAP7_75t_R tielo:TIELOx1_ASAP7_75t_R
# Columns in the channel strips and the north band row, and a lattice elsewhere,
# every 20 um, for a reach within 20 um as routed length. At 22 um in the columns 115
# cells were over 20 um, next to the keep-outs (run spare-first).
SPARE_PITCH         = 20
SPARE_LATTICE_PITCH = 20
SPARE_SEARCH        = 5
SPARE_CLOCK         = clk
# No group in the areas that the 1.1 ECO kept free to route, below y = 30 um, which
# also hold 1.0's overflowing gcells at the pin edges of data macro 3 and of the tag
# column (x1 y1 x2 y2 in um).
SPARE_KEEPOUT       = 110 0 160 30 225 0 260 30

# spare-cell check (scripts/check_spares.py): the groups placed, and the reach as
# Manhattan length from a logic cell to the nearest spare of each type
SPARE_GROUPS          = 91
SPARE_REACH           = 20
# One reach for each keep-out, in the order of SPARE_KEEPOUT: the worst cell of the
# placed and the routed layout (36.40 um from _47294_ in the west box, 22.30 um from
# _48028_ in the east one) with 1.6 and 1.7 um in hand. A single bound of 44 um, taken
# on a tag macro where no cell stands, would still pass the east box without its
# nearest group (33.21 um). A new placement can move the worst cell, so the limits are
# measured again after one.
SPARE_EXCEPTION_REACH = 38 24

# placement
# The nets between the ports and their buffers are dont_touch, so that repair puts no
# load beside a port buffer.
PORT_NET_GUARD = 1

# Global placement fills the centre beside data macro 3's and the tag column's pin
# edges below 15 um only to 30%, so that the logic the way buses feed moves up and
# the buses cross the macros over more M6 tracks: 6 overflowing gcell edges against
# 26 without (runs spare-pitch and spare-blockage).
PLACE_BLOCKAGES = 135.8 2.16 165 15 0.3 226 2.16 236.4 15 0.3

# clock tree and routing
# Hold repaired to 25 ps fell to 22.1 ps at global route and 18.5 ps after detailed
# routing, and sign-off read 18.7 ps at FF (run spare-blockage), so the base repairs
# to 30 ps to keep 20 in hand.
HOLD_MARGIN = 30

# checks of the base's layout, apart from those of 1.0
SIGNOFF_CONFIG = signoff/dcu_spare.toml
SIGNOFF_RUN    = dcu_spare
CHECK_DIR      = $(FLOW_DIR)/checks
EQ_DIR         = $(FLOW_DIR)/eqcheck
EQ_FINAL_DIR   = $(FLOW_DIR)/eqcheck_final
SCAN_BUILD     = $(FLOW_DIR)/scan_sim
GATE_BUILD     = $(FLOW_DIR)/gate
DOCS_BUILD     = $(FLOW_DIR)/docs
PICTURE_DIR    = $(FLOW_DIR)/pictures

# the outline is 1.0's, so utilization is reported as it is
CHECK_AFTER_FREEZE = 1

# the base's pin table, which must equal 1.0's but for its header line
PIN_TABLE = $(DOCS_BUILD)/pins.csv
.PHONY: spare-pin-table
spare-pin-table: pin-table
	diff <(grep -v '^#' doc/pins.csv) <(grep -v '^#' $(PIN_TABLE)) > $(DOCS_BUILD)/pins.diff || \
	  { head -20 $(DOCS_BUILD)/pins.diff; echo "pin table: the base's pins differ from 1.0's in doc/pins.csv"; exit 1; }
	@echo "pin table: the base's $$(grep -vc '^#' $(PIN_TABLE)) lines equal 1.0's"

# pictures of the base's layout, with the spare groups marked, and of its drop
IR_MAP         = doc/ir_map_spare.png
IR_MAP_RUN     = spare-final
LAYOUT_PICTURE = doc/layout_spare.png

# The checks that need the function of release 1.1 run the bench of the patched copy
# on the base's routed netlist: the BIST run with the first-failure record's directed
# cases, its bad case, and the runs from random flop values.
spare_gate = $(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tests/gate/gate.mk \
               GATE_NETLIST=$(CURDIR)/$(FLOW_DIR)/final.v
.PHONY: spare-bist-final spare-bist-final-bad spare-gate-random spare-gate-random-bad spare-final-checks spare-early
spare-bist-final: $(FLOW_DIR)/final.odb $(ECO_DIR)/design.json
	$(spare_gate) bist-final GATE_BUILD=$(CURDIR)/$(GATE_BUILD) GATE_RUN='$(ECO_GATE_RUN)'
	$(spare_gate) bist-final GATE_BUILD=$(CURDIR)/$(GATE_BUILD)/coupling GATE_RUN='$(ECO_GATE_COUPLING)'

spare-bist-final-bad: $(FLOW_DIR)/final.odb $(ECO_DIR)/design.json
	$(spare_gate) bist-final-bad GATE_BUILD=$(CURDIR)/$(GATE_BUILD)

spare-gate-random: $(FLOW_DIR)/final.odb $(ECO_DIR)/design.json
	$(spare_gate) gate-random GATE_BUILD=$(CURDIR)/$(GATE_BUILD)

spare-gate-random-bad: $(FLOW_DIR)/final.odb $(ECO_DIR)/design.json
	$(spare_gate) gate-random-bad GATE_BUILD=$(CURDIR)/$(GATE_BUILD)

# the own checks of the base's routed layout
spare_final_checks = own-checks scan-sim eco-reset-x check-floorplan-final eqcheck-final eqcheck-final-bad \
                     spare-bist-final spare-bist-final-bad spare-gate-random spare-gate-random-bad \
                     check-spares check-spares-bad check-views check-views-bad spare-pin-table
spare-final-checks: $(spare_final_checks)

# CI: the base to placement, its early sign-off, the proof of its placed netlist
# against the patched RTL, and the spare check with its bad copies on the placed DEF
spare-early: early equivalence
	$(MAKE) --no-print-directory check-spares check-spares-bad SPARE_CHECK_DEF=$(PLACED_DEF)
IMAGE_MARKED   = spare_*
