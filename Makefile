SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG ?= signoff/dcu.toml
SIGNOFF_JOBS   ?= 8
PLACED_DEF     ?= $(FLOW_DIR)/place.def

include flow/flow.mk
include flow/eco_source.mk
include flow/eco.mk
include tools/tools.mk
include tests/scan/scan.mk
include flow/views.mk
include scripts/checks.mk
include scripts/spares.mk
include scripts/netlist_equiv.mk
include tests/gate/gate.mk
include scripts/pictures.mk
include scripts/docs.mk

.PHONY: ci check bench bench-entries unit reset-x model signoff-function early signoff scan-placed fast-early narrow-early spare-base-early \
        repair-check repair-early rebuilt

# landing checks
ci: check signoff-function place equivalence early check-floorplan check-floorplan-bad check-floorplan-routed-bad \
    scan-placed own-checks-bad pin-table-bad eco-check fast-early narrow-early check-floorplan-moved-bad spare-base-early \
    repair-check repair-early

check: unit bench bench-entries reset-x

bench:
	tests/run_bench.sh

bench-entries:
	tests/run_bench_entries.sh 2 6

reset-x:
	tests/reset/run.sh

unit:
	tests/unit/run.sh
	tests/unit/config.sh

# the chains of the placed netlist, and the broken-chain case on it
scan-placed: place
	$(MAKE) scan-sim scan-sim-bad SCAN_NETLIST=$(FLOW_DIR)/place.v

model:
	$(MAKE) -C model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/$(SIGNOFF_RUN)_early

# the 1 GHz grade to placement, with its early sign-off and the proof of its placed netlist
FAST_SIGNOFF_CONFIG = signoff/dcu_fast.toml
fast-early: final
	$(call grade_make,fast) early equivalence

# the narrow derivative to placement, with its early sign-off and the proof of its placed
# netlist, after the grade's, because both make 1.0's layout first
narrow-early: fast-early
	$(call grade_make,narrow) early equivalence

# the spare-cell base to placement, with its early sign-off, the proof of its placed
# netlist against the patched RTL and the spare check with its bad copies
spare-base-early: narrow-early
	$(call grade_make,spare) spare-early

# the repaired copy's unit tests and testbench, with the directed cases of the port
# repair, and the repaired base to placement with the same checks as the spare-cell base
repair-check:
	$(call grade_make,repair) eco-check

repair-early: spare-base-early
	$(call grade_make,repair) spare-early

check-floorplan-moved-bad: final

# the layouts of releases 1.0 and 1.2 to 1.5 as built from this checkout, against their
# recorded checksums (eco/start.sha1 holds 1.0's DEF, the start of the 1.1 ECO)
rebuilt: final
	$(call grade_make,fast) final
	$(call grade_make,narrow) final
	$(call grade_make,spare) final
	$(call grade_make,repair) final
	sha1sum --check eco/start.sha1 flow/fast.sha1 flow/narrow.sha1 flow/spare.sha1 flow/repair.sha1

# Sign-off from a clean checkout: the layouts of release 1.0, the 1 GHz grade, the narrow
# derivative, the spare-cell base and the repaired base to GDS with the hand-off views of
# each, the sign-off command on each, two runs side by side and the last one alone, then
# the project's own checks on each, which run whatever the verdicts. The ECO stage of
# release 1.1 (flow/eco.mk, make eco) is not part of it.
NARROW_SIGNOFF_CONFIG = signoff/dcu_narrow.toml
SPARE_SIGNOFF_CONFIG  = signoff/dcu_spare.toml
REPAIR_SIGNOFF_CONFIG = signoff/dcu_repair.toml
SIGNOFF_PAIR_JOBS    ?= 7
SIGNOFF_ALONE_JOBS   ?= 14
final_checks = own-checks scan-sim reset-x check-floorplan-final eqcheck-final eqcheck-final-bad \
               bist-final bist-final-bad gate-random gate-random-bad check-views check-views-bad
signoff_log  = build/signoff_$(basename $(notdir $(1))).log
signoff_pair = signoff run $(1) -j $(SIGNOFF_PAIR_JOBS) > $(call signoff_log,$(1)) 2>&1 & first=$$!; \
	signoff run $(2) -j $(SIGNOFF_PAIR_JOBS) > $(call signoff_log,$(2)) 2>&1 || status=1; \
	wait $$first || status=1; \
	for log in $(call signoff_log,$(1)) $(call signoff_log,$(2)); do echo "$$log: $$(tail -n 1 $$log)"; done
signoff_alone = signoff run $(1) -j $(SIGNOFF_ALONE_JOBS) > $(call signoff_log,$(1)) 2>&1 || status=1; \
	echo "$(call signoff_log,$(1)): $$(tail -n 1 $(call signoff_log,$(1)))"
signoff: gds views
	$(call grade_make,fast) gds views
	$(call grade_make,narrow) gds views
	$(call grade_make,spare) gds views
	$(call grade_make,repair) gds views
	status=0; $(MAKE) rebuilt || status=1; \
	$(call signoff_pair,$(SIGNOFF_CONFIG),$(FAST_SIGNOFF_CONFIG)); \
	$(call signoff_pair,$(NARROW_SIGNOFF_CONFIG),$(SPARE_SIGNOFF_CONFIG)); \
	$(call signoff_alone,$(REPAIR_SIGNOFF_CONFIG)); \
	$(MAKE) -k $(final_checks) || status=1; \
	$(call grade_make,fast) -k $(final_checks) check-floorplan-moved-bad || status=1; \
	$(call grade_make,narrow) -k $(final_checks) || status=1; \
	$(call grade_make,spare) -k spare-final-checks || status=1; \
	$(call grade_make,repair) -k repair-final-checks || status=1; \
	exit $$status
