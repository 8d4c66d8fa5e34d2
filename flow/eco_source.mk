# Release 1.1 adds the BIST first-failure record as a functional ECO. The RTL and
# scripts of 1.0 stay as they are. The patches in eco/ apply to a copy of the
# sources under build/eco/src, which the ECO's synthesis, bench and sign-off read.
ECO_DIR      ?= build/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_PATCHES  ?= eco/bist_first_fail_rtl.patch eco/bist_first_fail_tb.patch
ECO_COPIED    = rtl tb models tests design.json
ECO_DESIGN    = $(ECO_DIR)/design.json
eco_design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)")).get("$(1)") or []))')

.PHONY: eco-source eco-check eco-bench eco-unit

eco_source_inputs = $(ECO_PATCHES) $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f) design.json flow/eco_source.mk

$(ECO_DIR)/source.sum: $(eco_source_inputs) FORCE
	$(call write_sum,$(eco_source_inputs),$(ECO_COPIED))

# A patch that no longer applies stops here, before anything is copied over.
$(ECO_SRC)/design.json: $(ECO_DIR)/source.sum
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --forward --batch --no-backup-if-mismatch < $$patch || \
	    { echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC).new; exit 1; }; \
	done
	mv $(ECO_SRC).new $(ECO_SRC)

# the sign-off command reads paths from the project's root
$(ECO_DESIGN): $(ECO_SRC)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SRC) $< $@

eco-source: $(ECO_DESIGN)

eco-check: eco-unit eco-bench

eco-unit: $(ECO_DESIGN)
	UNIT_BUILD_DIR=$(CURDIR)/$(ECO_DIR)/unit $(ECO_SRC)/tests/unit/run.sh
	BUILD_DIR=$(CURDIR)/$(ECO_DIR)/unit/config_jitter $(ECO_SRC)/tests/unit/config.sh

eco-bench: $(ECO_DESIGN)
	BENCH_BUILD=$(CURDIR)/$(ECO_DIR)/bench $(ECO_SRC)/tests/run_bench.sh

# Synthesis of the patched copy runs in a make of its own, in a folder beside the
# frozen layout, so that nothing of release 1.0 is rebuilt.
ECO_SYNTH_DIR = $(ECO_DIR)/synthesis
ECO_NETLIST   = $(ECO_SYNTH_DIR)/synth.v

.PHONY: eco-synth
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN) \
	  RTL_FILES="$(call eco_design_key,files)" RTL_INCLUDES="$(call eco_design_key,inc)"
