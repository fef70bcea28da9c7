# Protocol models of the feed arbitration

BUILD := ../build/model
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --counterexample-trace diff --colour off
CFLAGS := -O2 -mcx16
MODELS := feed_messages arbiter_pipeline

.PHONY: model mutants tools clean
.SECONDARY:

model: tools $(MODELS:%=$(BUILD)/%.log)

tools:
	@command -v rumur >/dev/null || { echo "rumur not found: apt-get install rumur" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "cc not found" >&2; exit 1; }

$(BUILD):
	mkdir -p $@

# generate, compile and run one verifier
$(BUILD)/%.c: %.m | $(BUILD) tools
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	if $< > $@.part 2>&1 && grep -q 'No error found' $@.part; then \
	  mv $@.part $@; \
	  echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states,' $@ | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'), $$(( $$(date +%s) - start )) s wall"; \
	else \
	  grep -A3 -E 'failed|violated|deadlock' $@.part | head -20; \
	  echo "$*: FAILED, see $@.part" >&2; exit 1; \
	fi

# deliberate faults, each of which the checks must catch
MUTANT_feed_messages_shadow := -e 's/return context\[owner\].open & context\[owner\].sequence = sequence;/return context[owner].open \& !context[owner].provisional \& context[owner].sequence = sequence;/' \
  -e 's/if context\[1 - requester\].open & context\[1 - requester\].index = index then/if context[1 - requester].open \& !context[1 - requester].provisional \& context[1 - requester].index = index then/'
MUTANT_feed_messages_commit := -e 's/^    queue\[f\].count > 0$$/    queue[f].count > 0 \& queue[f].slot[0].kind = LOOKUP/'
MUTANT_feed_messages_first := -e 's/entry.missing\[i\] := i >= 1 & i <= behind;/entry.missing[i] := false;/' \
  -e 's/entry.gap := behind >= 2;/entry.gap := false;/'
MUTANT_arbiter_pipeline_forwarding := -e 's/if writeback.request.valid & writeback.request.channel = register.request.channel then/if false then/'
MUTANT_arbiter_pipeline_bypass := -e 's/if writeback.request.valid & writeback.request.channel = read.request.channel then/if false then/'
MUTANTS := feed_messages_shadow feed_messages_commit feed_messages_first arbiter_pipeline_forwarding arbiter_pipeline_bypass

mutants: tools | $(BUILD)
	@mkdir -p $(BUILD)/mutants
	@for name in $(MUTANTS); do \
	  case $$name in feed_messages_*) source=feed_messages.m ;; *) source=arbiter_pipeline.m ;; esac; \
	  echo "mutant $$name"; \
	  case $$name in \
	    feed_messages_shadow) sed $(MUTANT_feed_messages_shadow) $$source ;; \
	    feed_messages_commit) sed $(MUTANT_feed_messages_commit) $$source ;; \
	    feed_messages_first) sed $(MUTANT_feed_messages_first) $$source ;; \
	    arbiter_pipeline_forwarding) sed $(MUTANT_arbiter_pipeline_forwarding) $$source ;; \
	    arbiter_pipeline_bypass) sed $(MUTANT_arbiter_pipeline_bypass) $$source ;; \
	  esac > $(BUILD)/mutants/$$name.m; \
	  if cmp -s $$source $(BUILD)/mutants/$$name.m; then echo "$$name: mutation did not apply" >&2; exit 1; fi; \
	  rumur --threads 1 --deadlock-detection stuck --counterexample-trace diff --colour off \
	    --output $(BUILD)/mutants/$$name.c $(BUILD)/mutants/$$name.m || exit 1; \
	  cc $(CFLAGS) -o $(BUILD)/mutants/$$name $(BUILD)/mutants/$$name.c -lpthread || exit 1; \
	  if $(BUILD)/mutants/$$name > $(BUILD)/mutants/$$name.log 2>&1; then \
	    echo "$$name: not caught" >&2; exit 1; \
	  fi; \
	  grep -m1 -E 'failed|violated|deadlock' $(BUILD)/mutants/$$name.log | sed 's/^[[:space:]]*/  caught: /'; \
	done

clean:
	rm -rf $(BUILD)
