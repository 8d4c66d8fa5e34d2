# The ECO starts from the routed database of release 1.0, whose DEF must equal the
# one recorded when 1.0 was signed off.
ECO_START       = $(FLOW_DIR)/final.odb
ECO_START_SUM   = eco/start.sha1
ECO_PATCH       = $(ECO_DIR)/patch.tcl
ECO_LAYOUT      = $(ECO_DIR)/layout
ECO_REPORTS     = $(ECO_LAYOUT)/reports

# A leaf buffer of the tree takes at most four new flops, so the tree is not rebuilt:
# the 135 flops of the record hang on 38 leaves. Eight a leaf had been needed for the
# 551 flops of the first version, whose clock slew then broke the limit, and with the
# present record detailed routing did not converge at eight. New cells keep out of
# the two areas in ECO_KEEPOUT (x1 y1 x2 y2 in um, see flow/eco.tcl). Hold repair
# keeps 10 ps in hand, below the 16.8 ps that the start layout has at FF. Setup
# repair keeps 30 ps, without which the routed layout of the first version missed by
# 3.9 ps. Repair can only change the nets that the patch touched.
ECO_LEAF_EXTRA   = 4
ECO_KEEPOUT      = 110 0 160 30 225 0 260 30
ECO_HOLD_MARGIN  = 10
ECO_SETUP_MARGIN = 30

# ECO_HOLD_WIRES = 1 routes with every other net held as special wiring
# (flow/eco_hold.tcl), freeing held nets within ECO_FREE_REACH (database units) of
# what a route leaves. Run eco-hold closed the route only once 1,417 neighbours were
# freed: 5,723 nets rerouted and -9.2 ps of setup at SS, so it stays off.
ECO_HOLD_WIRES     = 0
ECO_ROUTE_ATTEMPTS = 6
ECO_FREE_REACH     = 200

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
	$(call write_sum,$(eco_patch_inputs),$(ECO_LIBS) $(SCAN_OUT) $(SCAN_ENABLE))

$(ECO_PATCH): $(ECO_DIR)/patch.sum
	python3 scripts/eco_patch.py --routed $(FLOW_DIR)/final.v --synthesized $(ECO_NETLIST) \
	  --liberty $(ECO_LIBS) --inserted '$(SCAN_OUT)*' --constant $(SCAN_ENABLE)=0 \
	  --tcl $@ --summary $(ECO_DIR)/patch.json

eco-patch: $(ECO_PATCH)

eco_inputs = $(ECO_PATCH) $(ECO_START) $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/scan.tcl flow/eco.tcl flow/eco_hold.tcl
$(ECO_LAYOUT)/final.sum: $(eco_inputs) FORCE
	$(call write_sum,$(eco_inputs),$(layout_settings) $(route_settings) $(FILL_CELLS) $(ECO_LEAF_EXTRA) $(ECO_KEEPOUT) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_WIRES) $(ECO_ROUTE_ATTEMPTS) $(ECO_FREE_REACH) $(scan_settings))

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.sum | eco-start
	@mkdir -p $(ECO_REPORTS)
	ECO_PATCH=$(ECO_PATCH) ECO_LEAF_EXTRA=$(ECO_LEAF_EXTRA) ECO_KEEPOUT='$(ECO_KEEPOUT)' ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_WIRES=$(ECO_HOLD_WIRES) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_FREE_REACH=$(ECO_FREE_REACH) REPORT_DIR=$(ECO_REPORTS) \
	  FLOW_INPUT=$(ECO_START) FLOW_OUTPUT=$(basename $@) $(LAYOUT) -log $(ECO_LAYOUT)/eco.log flow/eco.tcl || { rm -f $@; exit 1; }
	@if grep -E '$(unmatched_codes)' $(ECO_LAYOUT)/eco.log; then rm -f $@; echo "eco: a constraint matches nothing"; exit 1; fi

eco: $(ECO_LAYOUT)/final.odb

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_LAYOUT)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(STREAM_SCRIPT) > $(ECO_LAYOUT)/gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }

eco-gds: $(ECO_LAYOUT)/final.gds

# The project's own checks on the ECO's layout, as on that of 1.0. Each reads the
# ECO's files through the variables of its own include, or runs in the patched copy
# where it needs the new RTL or bench.
ECO_SIGNOFF_CONFIG = signoff/dcu_eco.toml
ECO_SIGNOFF_RUN    = dcu_eco
ECO_CHECK_DIR      = build/checks_eco
ECO_GATE_RUN       = +test=bist +stuck0=u_data_array.g_bank_6.u_ram.u_macro:93:77:0 \
                     +stuck1=u_tag_array.g_way_2.u_ram.u_macro:40:12:1
ECO_GATE_COUPLING  = +test=bist +couple0=u_tag_array.g_way_1.u_ram.u_macro:90:17:rise:89:17:1:4000:14000 \
                     +couple1=u_data_array.g_bank_1.u_ram.u_macro:66:99:rise:67:100:0:16000:26000 \
                     +couple2=u_data_array.g_bank_6.u_ram.u_macro:180:45:fall:181:45:1:28000:38000
ECO_VIEWS          = VIEWS_LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_LAYOUT)/views REPORT_DIR=$(ECO_REPORTS) \
                     LOG_DIR=$(ECO_LAYOUT)/logs
eco_final_checks   = eco-check-except eco-own-checks eco-scan-sim eco-reset-x eco-check-floorplan eqcheck-eco eqcheck-eco-synth eqcheck-eco-bad \
                     equiv-eco-netlists equiv-eco-netlists-bad \
                     eco-bist-final eco-bist-final-bad eco-check-views eco-check-views-bad

.PHONY: eco-except eco-check-except eco-views eco-own-checks eco-scan-sim eco-reset-x eco-check-floorplan eco-bist-final eco-bist-final-bad \
        eco-check-views eco-check-views-bad eco-ir-map

# The [frozen] exceptions of the ECO's configuration: the new registers' names, and
# the cells that the patch derivation removed. eco-except writes them into the
# configuration, and eco-check-except fails where the configuration lags the patch.
ECO_NEW_REGISTERS = u_core.u_bist.compare_group* u_core.u_bist.compare_element* u_core.u_bist.compare_ones* \
                    u_core.u_bist.check_element* u_core.u_bist.first_fail* u_config.u_bist_capture.first_fail*
eco_except = python3 scripts/eco_frozen_except.py --patch $(ECO_DIR)/patch.json --config $(ECO_SIGNOFF_CONFIG) \
               --registers $(foreach name,$(ECO_NEW_REGISTERS),'$(name)')

eco-except: $(ECO_PATCH)
	$(eco_except)

eco-check-except: $(ECO_PATCH)
	$(eco_except) --check

eco-views: $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-own-checks: $(ECO_LAYOUT)/final.odb
	$(MAKE) --no-print-directory own-checks FINAL_DEF=$(ECO_LAYOUT)/final.def FINAL_SPEF=$(ECO_LAYOUT)/final.spef \
	  SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) CHECK_DIR=$(ECO_CHECK_DIR)

$(ECO_REPORTS)/scan_chains.rpt: $(ECO_LAYOUT)/final.odb flow/eco_chains.tcl
	REPORT_DIR=$(ECO_REPORTS) FLOW_INPUT=$(ECO_LAYOUT)/final.odb $(LAYOUT) -log $(ECO_LAYOUT)/chains.log flow/eco_chains.tcl

eco-scan-sim: $(ECO_REPORTS)/scan_chains.rpt
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_BUILD=build/scan_sim_eco \
	  SCAN_REPORT=$(ECO_REPORTS)/scan_chains.rpt

eco-reset-x: $(ECO_DESIGN)
	cd $(ECO_SRC) && tests/reset/run.sh

eco-check-floorplan: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(ECO_REPORTS)
	@CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_ROUTED=1 CHECK_AFTER_FREEZE=1 timeout 900 openroad -exit -no_init -no_splash \
	    scripts/check_floorplan.tcl > $(ECO_REPORTS)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(ECO_REPORTS)/check_floorplan.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'check_floorplan: 0 failed' $(ECO_REPORTS)/check_floorplan.log; then \
	  echo "check_floorplan: the ECO's layout failed, see $(ECO_REPORTS)/check_floorplan.log"; exit 1; \
	fi

# The routed netlist runs the bench of the patched copy twice. The first run has a cell
# stuck in a data macro and one in a tag macro. The second has the three coupled cells
# of the bench's directed cases, which March C- first catches in elements 3, 4 and 5,
# one BIST run in each window. Each run checks the record.
eco-bist-final: $(ECO_LAYOUT)/final.odb $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tests/gate/gate.mk bist-final \
	  GATE_NETLIST=$(CURDIR)/$(ECO_LAYOUT)/final.v GATE_BUILD=$(CURDIR)/build/gate_eco GATE_RUN='$(ECO_GATE_RUN)'
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tests/gate/gate.mk bist-final \
	  GATE_NETLIST=$(CURDIR)/$(ECO_LAYOUT)/final.v GATE_BUILD=$(CURDIR)/build/gate_eco/coupling GATE_RUN='$(ECO_GATE_COUPLING)'

eco-bist-final-bad: $(ECO_LAYOUT)/final.odb $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tests/gate/gate.mk bist-final-bad \
	  GATE_NETLIST=$(CURDIR)/$(ECO_LAYOUT)/final.v GATE_BUILD=$(CURDIR)/build/gate_eco

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS)

eco-check-views-bad: eco-views
	$(MAKE) --no-print-directory check-views-bad $(ECO_VIEWS)

# The ECO's layout with the patch's gates (green) and registers (yellow) highlighted,
# reduced to a 32-colour palette as the picture of 1.0.
ECO_PICTURE = doc/layout_eco.png
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/layout_eco.png
	IMAGE_DEF=$(ECO_LAYOUT)/final.def IMAGE=$(PICTURE_DIR)/layout_eco.png IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
	  ECO_NEW_REGISTERS='$(ECO_NEW_REGISTERS)' openroad -exit -no_init -no_splash flow/eco_image.tcl
	test -s $(PICTURE_DIR)/layout_eco.png
	magick $(PICTURE_DIR)/layout_eco.png -resize $(LAYOUT_PICTURE_WIDTH)x -colors 32 $(ECO_PICTURE)

# the run named in the map's title: the ECO's last full sign-off run
ECO_IR_MAP_RUN ?= eco-final-2
eco-ir-map:
	$(MAKE) --no-print-directory ir-map IR_MAP_RUN=$(ECO_IR_MAP_RUN) SIGNOFF_DIR=build/signoff/$(ECO_SIGNOFF_RUN) FINAL_DEF=$(ECO_LAYOUT)/final.def \
	  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) IR_MAP=doc/ir_map_eco.png
