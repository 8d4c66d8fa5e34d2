# the repaired base: release 1.1's function with the port repair, laid out afresh as
# the spare-cell base was, in 1.0's outline, on its pins and macro places, with spares
ECO_DIR     = build/repair_eco
ECO_PATCHES = eco/bist_first_fail_rtl.patch eco/bist_first_fail_tb.patch \
              eco/port_repair_rtl.patch eco/port_repair_tb.patch
export ECO_DIR ECO_PATCHES

include flow/spare.mk

# checks of the repaired layout
SIGNOFF_CONFIG = signoff/dcu_repair.toml
SIGNOFF_RUN    = dcu_repair
IR_MAP         = doc/ir_map_repair.png
IR_MAP_RUN     = repair-final
LAYOUT_PICTURE = doc/layout_repair.png

# power grid
# The clock-cell drop is judged as the VDD drop plus the VSS rise. On the spare-cell
# base that sum reached 2.23% at 1.25 times at a clock buffer beside the tag column,
# where both rails are worst, so the M7 straps stand every 2.7 um instead of 5.4 um.
# M7 carries 13% of the signal wiring, and the bumps, M8 and M9 are 1.0's. The
# number of straps ends them where 1.0's last pair stands, because pdngen runs each M8
# strap out to the last M7 strap that it meets.
GRID_M7_PITCH  = 2.7
GRID_M7_STRAPS = 135

# routing
# The final global route weighs no net by slack. Weighted, it drew critical nets into
# the rows at the macros' pin edges and left 34 gcell edges over; unweighted, the same
# placement left 4 (runs repair-first and repair-critical).
ROUTE_CRITICAL_NETS = 0

# 1.0's M8 and M9 straps, wire by wire, since sign-off's frozen M8 would also count the
# new M7-M8 vias inside them; the bad copy shortens one M8 strap
STRAP_LAYERS = M8 M9
.PHONY: check-straps check-straps-bad repair-final-checks
check-straps: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)
	@timeout 600 python3 scripts/check_straps.py --start $(BASE_FLOW_DIR)/final.def --def $(FLOW_DIR)/final.def \
	  --layers $(STRAP_LAYERS) > $(CHECK_DIR)/check_straps.log 2>&1; \
	$(call judge,$(CHECK_DIR)/check_straps.log,check_straps)

check-straps-bad: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)
	@bad=$(CHECK_DIR)/check_straps_bad.def; log=$(CHECK_DIR)/check_straps_bad.log; \
	awk '!done && / M8 1400 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/ { $$(NF-2) = $$(NF-2) - 5000; done = 1 } { print }' \
	  $(FLOW_DIR)/final.def > $$bad; \
	cmp -s $$bad $(FLOW_DIR)/final.def && { echo "check_straps_bad: no M8 strap to shorten"; exit 1; }; \
	timeout 600 python3 scripts/check_straps.py --start $(BASE_FLOW_DIR)/final.def --def $$bad \
	  --layers $(STRAP_LAYERS) > $$log 2>&1 && { echo "check_straps passed the shortened strap, see $$log"; exit 1; }; \
	grep -q '^check_straps: 1 wires missing, 1 added' $$log && grep -qx 'check_straps: FAIL' $$log \
	  || { echo "check_straps did not fail on the shortened strap alone, see $$log"; exit 1; }; \
	echo "check_straps failed the copy with one M8 strap shortened by 5 um"

repair-final-checks: spare-final-checks check-straps check-straps-bad

# Hold repair of the shift paths put five buffers between two chain cells upstream of
# spare flops (run repair-final), past the spare check's bound of 4.
SPARE_CHAIN_REPEATERS = 8
