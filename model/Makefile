RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16
THREADS := 4
BUILD := $(abspath $(CURDIR)/../build/model)

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off

MODELS := messages pipeline

# each case switches rules off (or sets a size) and must fail with the
# given property; the pipeline's drain check is left out where it would hide
# the steps, and one thread keeps the search breadth first, so the trace is
# a shortest one and the same on every run
CASES := \
	messages-rule1:messages:RULE_SNOOP_AFTER_FILL:directory_covers_every_copy \
	messages-rule2:messages:RULE_SNOOP_AFTER_WRITEBACK:writeback_request_from_a_cache_that_does_not_own \
	messages-rule3:messages:RULE_MISS_AFTER_BUFFER:load_miss_returns_a_value_other \
	messages-dr5:messages:RULE_STORE_WINDOW:no_store_is_lost \
	messages-decision2:messages:DIRTY_ANSWER_AFTER_DATA:writeback_data_taken_for_another_line \
	messages-decision5:messages:L2_ALWAYS_ACCEPTS:every_transaction_ends \
	messages-plan:messages:DIRTY_ANSWER_AFTER_DATA,L2_ALWAYS_ACCEPTS:. \
	pipeline-dr1:pipeline:STORE_BYPASS,DRAIN_CHECK:load_misses_the_last_completed_store \
	pipeline-dr2:pipeline:REPLAY_RESERVED,DRAIN_CHECK,SNOOPS,LINES=1:stranded_with_no_replay_slot \
	pipeline-dr3:pipeline:UPGRADE_KEEPS_WAY,DRAIN_CHECK:no_line_valid_in_two_ways \
	pipeline-dr4:pipeline:VICTIM_INVALID_FIRST,DRAIN_CHECK:valid_way_holds_only_its_own \
	pipeline-dr5:pipeline:NO_SEQUENCE_IN_STORE_WINDOW,SEQUENCE_HOLDS_STORES,DRAIN_CHECK:no_completed_store_is_lost \
	pipeline-dr10:pipeline:FILL_NEEDS_FOUR_SLOTS,DRAIN_CHECK:fill_beat_without_a_slot \
	pipeline-decision1:pipeline:SEQUENCE_HOLDS_STORES,DRAIN_CHECK:store_write_lands_on_a_way \
	pipeline-decision4:pipeline:RETIRE_AFTER_DRAIN:retired_space_survives_the_walk \
	pipeline-order:pipeline:THREAD_ORDER_BY_AGE,DRAIN_CHECK:out_of_request_order \
	pipeline-plan:pipeline:SEQUENCE_HOLDS_STORES,RETIRE_AFTER_DRAIN,THREAD_ORDER_BY_AGE:.

.PHONY: model counterexamples tools clean

model: tools $(MODELS:%=$(BUILD)/%)
	@for m in $(MODELS); do \
	  echo "checking $$m"; \
	  ( cd $(BUILD) && ./$$m > $$m.log 2>&1 ); \
	  status=$$?; \
	  sed -n '/State Space Explored/,$$p' $(BUILD)/$$m.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -A3 'error trace' $(BUILD)/$$m.log; \
	    echo "$$m failed, see $(BUILD)/$$m.log"; \
	    exit 1; \
	  fi; \
	done

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

counterexamples: tools | $(BUILD)
	@for c in $(CASES); do \
	  name=$$(echo $$c | cut -d: -f1); \
	  model=$$(echo $$c | cut -d: -f2); \
	  switches=$$(echo $$c | cut -d: -f3 | tr , ' '); \
	  expect=$$(echo $$c | cut -d: -f4 | tr _ ' '); \
	  cp $(CURDIR)/$$model.m $(BUILD)/$$name.m; \
	  for s in $$switches; do \
	    case $$s in \
	      *=*) sed -i "s/^  $${s%%=*} : .*;/  $${s%%=*} : $${s#*=};/" $(BUILD)/$$name.m ;; \
	      *) sed -i "s/^  $$s : true;/  $$s : false;/" $(BUILD)/$$name.m ;; \
	    esac; \
	  done; \
	  $(RUMUR) --threads 1 --deadlock-detection stuck --colour off \
	    --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  if ( cd $(BUILD) && ./$$name > $$name.log 2>&1 ); then \
	    echo "$$name: passed, but it must fail"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "$$expect" $(BUILD)/$$name.log; then \
	    echo "$$name: failed other than expected, see $(BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "$$name: $$(grep -m1 -E 'failed|violated|^.deadlock|^.fill beat' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  echo "  $$(grep -m1 'rules fired in' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
