RUMUR ?= rumur
FORMAL_CC ?= cc
FORMAL_CFLAGS ?= -O2 -mcx16
FORMAL_THREADS ?= 2
FORMAL_TIMEOUT ?= 600
FORMAL_BUILD := $(BUILD)/formal

# run name, model, preprocessor switches, deadlock detection
FORMAL_RUNS := \
  messages:cache_messages:none:stuck \
  messages_reset:cache_messages:-DCORE_RESET:stuck \
  pipeline:cache_pipeline:none:stuttering \
  pipeline_cache_disable:cache_pipeline:-DCACHE_DISABLE:stuttering

# broken variants, each of which must end in an error
FORMAL_VARIANTS := \
  messages_invalidate_pending:cache_messages:-DINVALIDATE_PENDING:stuck \
  messages_replace_locked:cache_messages:-DREPLACE_LOCKED:stuck \
  messages_l1_keeps_queue:cache_messages:-DCORE_RESET@-DL1_KEEPS_QUEUE:stuck \
  messages_base_at_once:cache_messages:-DBASE_AT_ONCE:stuck \
  messages_barrier_on_lines:cache_messages:-DBARRIER_ON_LINES:stuck \
  pipeline_invalidate_pending:cache_pipeline:-DINVALIDATE_PENDING:stuttering \
  pipeline_replace_locked:cache_pipeline:-DREPLACE_LOCKED:stuttering \
  pipeline_retire_at_head:cache_pipeline:-DRETIRE_AT_HEAD:stuttering \
  pipeline_wake_on_last_beat:cache_pipeline:-DWAKE_ON_LAST_BEAT:stuttering \
  pipeline_invalidate_from_registers:cache_pipeline:-DINVALIDATE_FROM_REGISTERS:stuttering \
  pipeline_base_at_once:cache_pipeline:-DBASE_AT_ONCE:stuttering \
  pipeline_intake_held:cache_pipeline:-DINTAKE_HELD:stuttering \
  pipeline_barrier_ignores_intake:cache_pipeline:-DINTAKE_HELD@-DBARRIER_IGNORES_INTAKE:stuttering \
  messages_disabled_attach:cache_messages:-DDISABLED_ATTACH:stuck \
  messages_disabled_hit:cache_messages:-DDISABLED_HIT:stuck \
  messages_disabled_replace_locked:cache_messages:-DDISABLED_REPLACE_LOCKED:stuck \
  pipeline_disabled_attach:cache_pipeline:-DCACHE_DISABLE@-DDISABLED_ATTACH:stuttering \
  pipeline_disabled_hit:cache_pipeline:-DCACHE_DISABLE@-DDISABLED_HIT:stuttering

formal_field = $(filter-out none,$(subst @, ,$(word $(2),$(subst :, ,$(1)))))

.PHONY: model model-variants formal-tools

formal-tools:
	@command -v $(RUMUR) > /dev/null || { echo "formal: $(RUMUR) not found, install the rumur package" >&2; exit 1; }
	@command -v $(FORMAL_CC) > /dev/null || { echo "formal: $(FORMAL_CC) not found" >&2; exit 1; }

# the verifier prints its verdict and exits non-zero on an error; a
# time-out or a missing verdict fails either way
define formal_check
$(FORMAL_BUILD)/$(call formal_field,$(1),1).verdict: formal/$(call formal_field,$(1),2).m mk/formal.mk | formal-tools
	@mkdir -p $(FORMAL_BUILD)
	$(FORMAL_CC) -E -P -x c $(call formal_field,$(1),3) $$< -o $(FORMAL_BUILD)/$(call formal_field,$(1),1).m
	$(RUMUR) --threads $(FORMAL_THREADS) --deadlock-detection $(call formal_field,$(1),4) \
	  -o $(FORMAL_BUILD)/$(call formal_field,$(1),1).c $(FORMAL_BUILD)/$(call formal_field,$(1),1).m
	$(FORMAL_CC) $(FORMAL_CFLAGS) -o $(FORMAL_BUILD)/$(call formal_field,$(1),1) \
	  $(FORMAL_BUILD)/$(call formal_field,$(1),1).c -lpthread
	@rm -f $$@
	@status=0; \
	timeout $(FORMAL_TIMEOUT) $(FORMAL_BUILD)/$(call formal_field,$(1),1) \
	  > $(FORMAL_BUILD)/$(call formal_field,$(1),1).log 2>&1 || status=$$$$?; \
	summary=`grep -E "states, .* rules fired" $(FORMAL_BUILD)/$(call formal_field,$(1),1).log`; \
	if [ $$$$status -eq 124 ]; then \
	  echo "$(call formal_field,$(1),1): TIMEOUT after $(FORMAL_TIMEOUT) s" >&2; exit 1; \
	elif [ $(2) = pass ] && [ $$$$status -eq 0 ] && grep -q "No error found" $(FORMAL_BUILD)/$(call formal_field,$(1),1).log; then \
	  echo "$(call formal_field,$(1),1): PASS $$$$summary" | tee $$@; \
	elif [ $(2) = fail ] && [ $$$$status -ne 0 ] && grep -q "error(s) found" $(FORMAL_BUILD)/$(call formal_field,$(1),1).log; then \
	  echo "$(call formal_field,$(1),1): FAILS AS EXPECTED `grep -m1 -E '^[[:space:]]+(deadlock|.*(failed|overflow))' $(FORMAL_BUILD)/$(call formal_field,$(1),1).log | sed 's/^[[:space:]]*//'`" | tee $$@; \
	else \
	  echo "$(call formal_field,$(1),1): UNEXPECTED RESULT (exit $$$$status), see $(FORMAL_BUILD)/$(call formal_field,$(1),1).log" >&2; exit 1; \
	fi
endef

$(foreach run,$(FORMAL_RUNS),$(eval $(call formal_check,$(run),pass)))
$(foreach run,$(FORMAL_VARIANTS),$(eval $(call formal_check,$(run),fail)))

model: $(foreach run,$(FORMAL_RUNS),$(FORMAL_BUILD)/$(call formal_field,$(run),1).verdict)

model-variants: $(foreach run,$(FORMAL_VARIANTS),$(FORMAL_BUILD)/$(call formal_field,$(run),1).verdict)
