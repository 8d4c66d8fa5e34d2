# spare cells of the spare-cell base
SPARE_CHECK_DEF ?= $(FLOW_DIR)/final.def
# most buffers that the chains may hold between two of their cells
SPARE_CHAIN_REPEATERS ?= 4
SPARE_LEFS       = $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
                   $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

spare_options       = --lef $(SPARE_LEFS) --prefix $(SPARE_PREFIX) --group $(SPARE_GROUP) --reach $(SPARE_REACH) \
                      --keepout $(SPARE_KEEPOUT) --exception-reach $(SPARE_EXCEPTION_REACH)
spare_check_options = $(spare_options) --groups $(SPARE_GROUPS) --clock $(SPARE_CLOCK) --scan-enable $(SCAN_ENABLE) \
                      --scan-in $(SCAN_IN) --scan-out $(SCAN_OUT) --lockup-cell $(LOCKUP_CELL) \
                      --chain-repeaters $(SPARE_CHAIN_REPEATERS)
spare_failed_rules  = grep -o '^FAIL [a-z]*' $(1) | cut -d' ' -f2 | sort -u | tr '\n' ' '
spare_over_reach    = sed -n 's/^[A-Z]* reach: outside .*, \([0-9]*\) of [0-9]* cells over .*/\1/p' $(1)
spare_grade_check   = test -n "$(SPARE_GROUP)" || { echo "$@: grade $(GRADE) has no spare cells"; exit 1; }

.PHONY: check-spares check-spares-bad
check-spares:
	@$(spare_grade_check)
	@mkdir -p $(CHECK_DIR)
	@timeout 600 python3 scripts/check_spares.py --def $(SPARE_CHECK_DEF) $(spare_check_options) \
	  --report $(CHECK_DIR)/check_spares.rpt > $(CHECK_DIR)/check_spares.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/check_spares.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'check_spares: 0 failed' $(CHECK_DIR)/check_spares.log; then \
	  echo "check_spares: failed, see $(CHECK_DIR)/check_spares.log and .rpt"; exit 1; \
	fi

# Each bad copy must fail on its own rules alone. A rule that the clean layout fails
# already is left out of that judgement, except that removing a group must still put
# more cells beyond the reach than before. Group-removed fails the reach outside the
# keep-outs, so group-moved-east must also fail the keep-out that its writer names.
spare_bad_cases = group-removed:count,reach group-moved-east:count,reach output-connected:open tie-replaced:tied \
                  flop-gated:flops

check-spares-bad:
	@$(spare_grade_check)
	@mkdir -p $(CHECK_DIR)
	@clean=$(CHECK_DIR)/check_spares_clean.log; \
	timeout 600 python3 scripts/check_spares.py --def $(SPARE_CHECK_DEF) $(spare_check_options) \
	  --report $(CHECK_DIR)/check_spares_clean.rpt > $$clean 2>&1; \
	if [ $$? -gt 1 ] || ! grep -q '^check_spares: [0-9]* failed$$' $$clean; then \
	  cat $$clean; echo "check_spares could not judge $(SPARE_CHECK_DEF)"; exit 1; \
	fi; \
	base=$$($(call spare_failed_rules,$$clean)); \
	[ -z "$$base" ] || echo "check_spares fails $(SPARE_CHECK_DEF) itself on $$base"; \
	failed=0; \
	for entry in $(spare_bad_cases); do \
	  name=$${entry%%:*}; rules=$$(echo $${entry#*:} | tr , ' '); \
	  def=$(CHECK_DIR)/spare_$$name.def; log=$(CHECK_DIR)/check_spares_$$name.log; \
	  timeout 600 python3 scripts/spare_bad.py --def $(SPARE_CHECK_DEF) --out $$def --case $$name $(spare_options) \
	    > $(CHECK_DIR)/spare_$$name.log 2>&1; status=$$?; cat $(CHECK_DIR)/spare_$$name.log; \
	  [ $$status -eq 0 ] || { failed=1; continue; }; \
	  timeout 600 python3 scripts/check_spares.py --def $$def $(spare_check_options) \
	    --report $(CHECK_DIR)/check_spares_$$name.rpt > $$log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_spares)' $$log; \
	  want=$$(printf '%s\n' $$rules $$base | sort -u | tr '\n' ' '); got=$$($(call spare_failed_rules,$$log)); \
	  if [ $$status -ne 1 ] || [ "$$got" != "$$want" ]; then \
	    echo "check_spares did not fail $$name on $$rules alone, see $$log"; failed=1; continue; \
	  fi; \
	  if [ $$name = group-moved-east ]; then \
	    box=$$(sed -n 's/.* worst reach inside \(keep-out [0-9]*\) .*/\1/p' $(CHECK_DIR)/spare_$$name.log); \
	    if [ -z "$$box" ] || ! grep -q "^FAIL reach: inside $$box " $$log; then \
	      echo "check_spares did not fail the reach inside the east keep-out on $$name, see $$log"; failed=1; continue; \
	    fi; \
	  fi; \
	  for rule in $$rules; do \
	    case " $$base" in *" $$rule "*) ;; *) continue ;; esac; \
	    if [ $$rule = reach ] && [ "$$($(call spare_over_reach,$$log))" -gt "$$($(call spare_over_reach,$$clean))" ]; then \
	      continue; \
	    fi; \
	    echo "check_spares cannot show $$rule on $$name, since the clean layout fails it"; failed=1; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "check_spares failed every bad copy on its own rules: group-removed on count and reach, group-moved-east on count" \
	  "and the reach inside its keep-out, output-connected on open, tie-replaced on tied, flop-gated on flops"
