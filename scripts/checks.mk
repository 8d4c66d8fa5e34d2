# own checks of the specification's targets on the final layout
CHECK_DIR    ?= build/checks
FINAL_DEF    ?= $(FLOW_DIR)/final.def
FINAL_SPEF   ?= $(FLOW_DIR)/final.spef
SIGNOFF_RUN  ?= dcu
SIGNOFF_DIR  ?= build/signoff/$(SIGNOFF_RUN)

TARGET_CLOCK_SKEW = 80
SKEW_CLOCK        = clk
SKEW_CORNERS      = ss ff
TARGET_SLVT_SHARE = 32
TARGET_CLOCK_IR   = 2
VIRUS_SCALE       = 1.25

# floorplan check against another layout's macros, and the tag macros' arrangement
MACRO_PLACE_SOURCE ?=
TAG_ARRANGEMENT    ?= column
export MACRO_PLACE_SOURCE TAG_ARRANGEMENT

skew_settings  = SKEW_CLOCK=$(SKEW_CLOCK) TARGET_CLOCK_SKEW=$(TARGET_CLOCK_SKEW)
cells_settings = TARGET_SLVT_SHARE=$(TARGET_SLVT_SHARE)
ir_settings    = --limit $(TARGET_CLOCK_IR) --scale $(VIRUS_SCALE) --clocks $(CLOCK_PORTS)

# A check passes only if it exits with 0 and its log ends on its PASS line, so a
# crash or a time-out after a good figure still fails.
define judge
	status=$$?; grep -E '^(check_[a-z_]+:|PASS |FAIL |  |utilization:)' $(1); \
	if [ $$status -ne 0 ] || ! grep -qx '$(2): PASS' $(1); then echo "$(2): failed, see $(1)"; exit 1; fi
endef

.PHONY: own-checks own-checks-bad check-skew check-cells check-clock-ir
own-checks: check-skew check-cells check-clock-ir

# one session a corner, as sign-off times them
check-skew:
	@mkdir -p $(CHECK_DIR)
	@failed=0; for corner in $(SKEW_CORNERS); do \
	  log=$(CHECK_DIR)/check_skew_$$corner.log; \
	  CORNERS=$$corner CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(SDC_FUNC) $(skew_settings) \
	    timeout 600 $(LAYOUT) scripts/check_skew.tcl > $$log 2>&1; \
	  ( $(call judge,$$log,check_skew) ) || failed=1; \
	done; exit $$failed

check-cells:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(FINAL_DEF) $(cells_settings) timeout 600 $(LAYOUT) scripts/check_cells.tcl \
	  > $(CHECK_DIR)/check_cells.log 2>&1; \
	$(call judge,$(CHECK_DIR)/check_cells.log,check_cells)

check-clock-ir:
	@mkdir -p $(CHECK_DIR)
	@timeout 600 python3 scripts/check_clock_ir.py --def $(FINAL_DEF) --report $(SIGNOFF_DIR)/report.json \
	  --power $(SIGNOFF_DIR)/ir/$(POWER_NET).voltage.csv --ground $(SIGNOFF_DIR)/ir/$(GROUND_NET).voltage.csv \
	  $(ir_settings) > $(CHECK_DIR)/check_clock_ir.log 2>&1; \
	$(call judge,$(CHECK_DIR)/check_clock_ir.log,check_clock_ir)

# Each bad case must fail on its figure, not merely stop on an input. In
# check_skew_bad one flop's leaf is late. In check_skew_macro_bad the flops are
# balanced and the macro's own buffer is late, so its flop spreads must pass.
skew_bad_cases = check_skew_bad check_skew_macro_bad

own-checks-bad:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for case in $(skew_bad_cases); do \
	  for corner in $(SKEW_CORNERS); do \
	    log=$(CHECK_DIR)/$${case}_$$corner.log; \
	    CORNERS=$$corner CHECK_DEF=tests/cases/$$case.def CHECK_SPEF=tests/cases/$$case.spef \
	      CHECK_SDC=tests/cases/$$case.sdc $(skew_settings) timeout 600 $(LAYOUT) scripts/check_skew.tcl > $$log 2>&1 \
	      && { echo "check_skew passed $$case at $$corner"; failed=1; }; \
	    grep -q '^check_skew: $(SKEW_CLOCK) skew .* over .* sinks .* limit' $$log && grep -qx 'check_skew: FAIL' $$log \
	      || { echo "check_skew did not fail $$case on its figure at $$corner, see $$log"; failed=1; }; \
	  done; \
	done; \
	for corner in $(SKEW_CORNERS); do \
	  log=$(CHECK_DIR)/check_skew_macro_bad_$$corner.log; \
	  awk -v limit=$(TARGET_CLOCK_SKEW) '/^  flops, (late|early) arrival/ { seen++; if ($$(NF-1) > limit) over++ } \
	    END { exit !(seen == 2 && over == 0) }' $$log \
	    || { echo "check_skew_macro_bad has no flop spreads within the limit at $$corner, see $$log"; failed=1; }; \
	done; \
	log=$(CHECK_DIR)/check_cells_bad.log; \
	CHECK_DEF=tests/cases/check_cells_bad.def $(cells_settings) timeout 600 $(LAYOUT) scripts/check_cells.tcl > $$log 2>&1 \
	  && { echo "check_cells passed the bad case"; failed=1; }; \
	for item in slvt_share scan_chains; do \
	  grep -q "^FAIL $$item:" $$log || { echo "check_cells missed $$item in the bad case, see $$log"; failed=1; }; \
	done; \
	log=$(CHECK_DIR)/check_clock_ir_bad.log; \
	timeout 600 python3 scripts/check_clock_ir.py --def tests/cases/check_clock_ir_bad.def \
	  --report tests/cases/check_clock_ir_bad.json --power tests/cases/check_clock_ir_bad_vdd.csv \
	  --ground tests/cases/check_clock_ir_bad_vss.csv $(ir_settings) > $$log 2>&1 \
	  && { echo "check_clock_ir passed the bad case"; failed=1; }; \
	grep -q '^check_clock_ir: worst .* limit' $$log && grep -qx 'check_clock_ir: FAIL' $$log \
	  || { echo "check_clock_ir did not fail on its figure, see $$log"; failed=1; }; \
	log=$(CHECK_DIR)/check_clock_ir_sum_bad.log; \
	timeout 600 python3 scripts/check_clock_ir.py --def tests/cases/check_clock_ir_bad.def \
	  --report tests/cases/check_clock_ir_bad.json --power tests/cases/check_clock_ir_sum_bad_vdd.csv \
	  --ground tests/cases/check_clock_ir_sum_bad_vss.csv $(ir_settings) > $$log 2>&1 \
	  && { echo "check_clock_ir passed the sum case"; failed=1; }; \
	grep -q '^check_clock_ir: worst .* limit' $$log && grep -qx 'check_clock_ir: FAIL' $$log \
	  && awk -v limit=$(TARGET_CLOCK_IR) '/^check_clock_ir: worst single rail/ { seen = 1; rail = $$5 + 0 } \
	       END { exit !(seen && rail <= limit) }' $$log \
	  || { echo "check_clock_ir did not fail the sum case on the sum alone, see $$log"; failed=1; }; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "own checks failed every bad case on its figure: skew of a flop and of a macro at $(SKEW_CORNERS), slvt_share, scan_chains, clock IR by one rail and by the sum of both"

# The moved case is a copy of a final layout with its first tag macro shifted east,
# checked against the original, and must fail on macro_places alone, naming that
# macro. The shift stays inside the 4 um gap to bank 7, because at 4.32 um the two
# overlap and macro_legal fails as well.
MOVED_BAD_SOURCE ?= build/flow/final.def
MOVED_BAD_SHIFT  ?= 2.16
MOVED_BAD_DEF     = $(REPORT_DIR)/check_floorplan_moved_bad.def
MOVED_BAD_LOG     = $(REPORT_DIR)/check_floorplan_moved_bad.log

.PHONY: check-floorplan-moved-bad
check-floorplan-moved-bad:
	@mkdir -p $(REPORT_DIR)
	@macro=$$(python3 -c 'import os, re, sys; \
	  text = open(sys.argv[1]).read(); \
	  units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1)); \
	  masters = "|".join(map(re.escape, os.environ["MACROS"].split())); \
	  place = re.search(r"^[ \t]*- (\S*g_way\\?\[\d\\?\]\S*) (?:" + masters + r") \+ (?:FIXED|PLACED) \( (-?\d+)", text, re.M); \
	  place or sys.exit("no tag macro in " + sys.argv[1]); \
	  x = int(place.group(2)) + round(float(sys.argv[3]) * units); \
	  open(sys.argv[2], "w").write(text[:place.start(2)] + str(x) + text[place.end(2):]); \
	  print(place.group(1))' $(MOVED_BAD_SOURCE) $(MOVED_BAD_DEF) $(MOVED_BAD_SHIFT)) || exit 1; \
	if CHECK_DEF=$(MOVED_BAD_DEF) CHECK_ROUTED=1 MACRO_PLACE_SOURCE=$(MOVED_BAD_SOURCE) timeout 900 \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(MOVED_BAD_LOG) 2>&1; then \
	  echo "check_floorplan passed the moved case"; exit 1; \
	fi; \
	grep -E '^(FAIL|check_floorplan)|Error' $(MOVED_BAD_LOG); \
	if [ "$$(grep -c '^FAIL ' $(MOVED_BAD_LOG))" != 1 ] || ! grep -q '^FAIL macro_places: 1 of ' $(MOVED_BAD_LOG) || \
	    ! grep '^FAIL ' $(MOVED_BAD_LOG) | grep -qF ": $$macro at "; then \
	  echo "check_floorplan did not fail the moved case on macro_places of $$macro alone, see $(MOVED_BAD_LOG)"; exit 1; \
	fi; \
	echo "check_floorplan failed the moved case on macro_places of $$macro alone, as it must"
