# proofs for the survivors of the mutant check, and runs that must fail

MUTANT_BUILD = $(BUILD)/mutants
MUTANT_JOBS ?= 4
MUTANT_TIMEOUT ?= 1800
MUTANT_YOSYS ?= yosys
MUTANT_DIR = formal/mutants

# drawn survivors, and the changes that the checks must catch
MUTANT_FLAG = 1 59
MUTANT_LOW_FLAG = 0 148
MUTANT_SLOT = 10
MUTANT_LOWEST_LEAD = 129

MUTANT_RTL = $(MUTANT_BUILD)/rtl
MUTANT_DOT_RTL = rtl/valid_pipe.sv rtl/dot_product.sv rtl/leading_one.sv rtl/clock_gate.sv
MUTANT_CACHE_RTL = rtl/issue_scheduler.sv rtl/priority_select.sv rtl/clock_gate.sv
MUTANT_LINES := $(shell seq 0 63)
MUTANT_CLEAR_LINE := $(shell grep -n 'end else if (on_lookup_line\[slot\] & lookup_locks) begin' rtl/instance_cache.sv | cut -d: -f1)

MUTANT_PROOFS = dot_proof dot_trace cache_unit cache_slots cache_flags $(addprefix cache_line_,$(MUTANT_LINES)) \
  cache_cover cache_trace
MUTANT_VERDICTS = $(foreach run,$(MUTANT_PROOFS),$(MUTANT_BUILD)/$(run)/verdict) \
  $(MUTANT_BUILD)/same_flag/verdict $(MUTANT_BUILD)/same_flag_wrong/verdict $(MUTANT_BUILD)/same_clear/verdict

.PHONY: mutant-proofs mutant-verdicts

# one process a run, MUTANT_JOBS runs side by side
mutant-proofs:
	@command -v sby > /dev/null || { echo "mutants: sby not found" >&2; exit 1; }
	@command -v $(MUTANT_YOSYS) > /dev/null || { echo "mutants: $(MUTANT_YOSYS) not found" >&2; exit 1; }
	@rm -f $(MUTANT_VERDICTS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) mutant-verdicts || exit 1; \
	echo "mutants: $(words $(MUTANT_VERDICTS)) runs as expected in $$(($$(date +%s) - start)) s"

mutant-verdicts: $(MUTANT_VERDICTS)

# changed copies of the RTL
$(MUTANT_RTL)/leading_one_drawn.sv: rtl/leading_one.sv $(MUTANT_DIR)/mutate.sh
	@mkdir -p $(@D)
	$(MUTANT_DIR)/mutate.sh flag $(MUTANT_FLAG) < $< > $@

$(MUTANT_RTL)/leading_one_low.sv: rtl/leading_one.sv $(MUTANT_DIR)/mutate.sh
	@mkdir -p $(@D)
	$(MUTANT_DIR)/mutate.sh flag $(MUTANT_LOW_FLAG) < $< > $@

$(MUTANT_RTL)/leading_one_beside.sv: rtl/leading_one.sv $(MUTANT_DIR)/mutate.sh
	@mkdir -p $(@D)
	$(MUTANT_DIR)/mutate.sh flag 1 58 < $< > $@

$(MUTANT_RTL)/instance_cache_drawn.sv: rtl/instance_cache.sv $(MUTANT_DIR)/mutate.sh
	@mkdir -p $(@D)
	$(MUTANT_DIR)/mutate.sh clear $(MUTANT_SLOT) < $< > $@

$(MUTANT_RTL)/instance_cache_unset.sv: rtl/instance_cache.sv $(MUTANT_DIR)/mutate.sh
	@mkdir -p $(@D)
	$(MUTANT_DIR)/mutate.sh set $(MUTANT_SLOT) < $< > $@

# the copies against Yosys's own mutation of the same bit
define same_change
$(MUTANT_BUILD)/$(1)/verdict: $(2) $(3) $(MUTANT_DIR)/same_change.py
	@mkdir -p $$(@D)
	@rm -f $$@
	@status=0; \
	SAME_FOLDER=$$(@D) SAME_OPTIONS="$(4)" SAME_ORIGINAL_TOP=$(5) SAME_ORIGINAL_SOURCES="$(2)" SAME_CHANGED_TOP=$(6) \
	SAME_CHANGED_SOURCES="$(3)" $(7) $(MUTANT_YOSYS) -q -y $(MUTANT_DIR)/same_change.py > $$(@D)/same.log 2>&1 || status=$$$$?; \
	if [ $(8) = pass ] && [ $$$$status -eq 0 ]; then \
	  echo "$(1): PASS, `grep -m1 'same_change: mutate' $$(@D)/same.log | cut -d' ' -f2-`" | tee $$@; \
	elif [ $(8) = fail ] && grep -q "unproven" $$(@D)/same.log; then \
	  echo "$(1): FAILS AS EXPECTED, `grep -m1 unproven $$(@D)/same.log`" | tee $$@; \
	else \
	  echo "$(1): UNEXPECTED RESULT (exit $$$$status), see $$(@D)/same.log" >&2; exit 1; \
	fi
endef

$(eval $(call same_change,same_flag,rtl/leading_one.sv,$(MUTANT_RTL)/leading_one_drawn.sv,-G WIDTH=275,leading_one,leading_one_mutant,SAME_WIRE=found SAME_BIT=4548 SAME_PORT=Y SAME_MODE=const0,pass))
$(eval $(call same_change,same_flag_wrong,rtl/leading_one.sv,$(MUTANT_RTL)/leading_one_beside.sv,-G WIDTH=275,leading_one,leading_one_mutant,SAME_WIRE=found SAME_BIT=4548 SAME_PORT=Y SAME_MODE=const0,fail))
$(eval $(call same_change,same_clear,rtl/instance_cache.sv $(MUTANT_CACHE_RTL),$(MUTANT_RTL)/instance_cache_drawn.sv $(MUTANT_CACHE_RTL),,instance_cache,instance_cache,SAME_WIRE=on_lookup_line SAME_BIT=$(MUTANT_SLOT) SAME_PORT=A SAME_SOURCE_LINE=instance_cache.sv:$(MUTANT_CLEAR_LINE). SAME_MODE=const1,pass))

# run name, harness, changed copy, options, sby task, expected outcome
define mutant_check
$(MUTANT_BUILD)/$(1)/verdict: $(MUTANT_DIR)/$(2) $(3) $(4) $(MUTANT_DIR)/clock_enables.py $(MUTANT_DIR)/checks.sby $(MUTANT_DIR)/run_check.sh
	@mkdir -p $$(@D)
	@CHECK_TOP=$(basename $(2)) CHECK_SOURCES="$(MUTANT_DIR)/$(2) $(3) $(4)" CHECK_OPTIONS="$(5)" CHECK_OUTPUT=$$(@D)/design.il \
	  $(MUTANT_YOSYS) -q -y $(MUTANT_DIR)/clock_enables.py > $$(@D)/model.log 2>&1 \
	  || { echo "$(1): no model, see $$(@D)/model.log" >&2; exit 1; }
	@$(MUTANT_DIR)/run_check.sh $$(@D) $(6) $(7) $(MUTANT_TIMEOUT)
endef

MUTANT_CACHE_OPTIONS = -G DOT_UNITS=$(DOT_UNITS) -D LINE=0

$(eval $(call mutant_check,dot_proof,dot_product_check.sv,$(MUTANT_RTL)/leading_one_drawn.sv,$(MUTANT_DOT_RTL),-D LOWEST_LEAD=$(MUTANT_LOWEST_LEAD),dot_proof,pass))
$(eval $(call mutant_check,dot_trace,dot_product_check.sv,$(MUTANT_RTL)/leading_one_low.sv,$(MUTANT_DOT_RTL),-D LOWEST_LEAD=$(MUTANT_LOWEST_LEAD),dot_trace,fail))
$(eval $(call mutant_check,cache_unit,cache_check.sv,$(MUTANT_RTL)/instance_cache_drawn.sv,$(MUTANT_CACHE_RTL),$(MUTANT_CACHE_OPTIONS) -D CLAIM=0,cache_proof,pass))
$(eval $(call mutant_check,cache_slots,cache_check.sv,$(MUTANT_RTL)/instance_cache_drawn.sv,$(MUTANT_CACHE_RTL),$(MUTANT_CACHE_OPTIONS) -D CLAIM=1,cache_proof,pass))
$(eval $(call mutant_check,cache_flags,cache_check.sv,$(MUTANT_RTL)/instance_cache_drawn.sv,$(MUTANT_CACHE_RTL),$(MUTANT_CACHE_OPTIONS) -D CLAIM=2,cache_proof,pass))
$(foreach line,$(MUTANT_LINES),$(eval $(call mutant_check,cache_line_$(line),cache_check.sv,$(MUTANT_RTL)/instance_cache_drawn.sv,$(MUTANT_CACHE_RTL),-G DOT_UNITS=$(DOT_UNITS) -D LINE=$(line) -D CLAIM=3,cache_proof,pass)))
$(eval $(call mutant_check,cache_cover,cache_check.sv,$(MUTANT_RTL)/instance_cache_drawn.sv,$(MUTANT_CACHE_RTL),$(MUTANT_CACHE_OPTIONS) -D CLAIM=0 -D COVER,cache_cover,pass))
$(eval $(call mutant_check,cache_trace,cache_check.sv,$(MUTANT_RTL)/instance_cache_unset.sv,$(MUTANT_CACHE_RTL),$(MUTANT_CACHE_OPTIONS) -D CLAIM=0,cache_trace,fail))

# The cache proof takes two intake rules as given: no intake lookup beside a
# retry, and no lookup of a slot whose ray has not issued. They are checked
# in every bench run by a checker bound into the cache, and must be seen to
# break on an intake that looks up beside a retry.
MUTANT_BENCH = $(MUTANT_BUILD)/bench
MUTANT_BENCH_EAGER = $(MUTANT_BUILD)/bench_eager
MUTANT_CHECKER = tests/mutants/cache_environment.sv
MUTANT_VERILATOR = $(VERILATOR) --binary --timing -O0 -CFLAGS -O0 -j $(MUTANT_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module $(BENCH_TOP)

$(MUTANT_RTL)/ray_intake_eager.sv: rtl/ray_intake.sv $(MUTANT_DIR)/mutate.sh
	@mkdir -p $(@D)
	$(MUTANT_DIR)/mutate.sh eager < $< > $@

$(MUTANT_BENCH)/obj/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES) $(MUTANT_CHECKER)
	@mkdir -p $(MUTANT_BENCH)
	$(MUTANT_VERILATOR) -Mdir $(MUTANT_BENCH)/obj $^ > $(MUTANT_BENCH)/build.log 2>&1 \
	  || { tail -20 $(MUTANT_BENCH)/build.log; exit 1; }

$(MUTANT_BENCH_EAGER)/obj/V$(BENCH_TOP): $(filter-out rtl/ray_intake.sv,$(BENCH_RTL)) $(MUTANT_RTL)/ray_intake_eager.sv \
  $(BENCH_FILES) $(MUTANT_CHECKER)
	@mkdir -p $(MUTANT_BENCH_EAGER)
	$(MUTANT_VERILATOR) -Mdir $(MUTANT_BENCH_EAGER)/obj $^ > $(MUTANT_BENCH_EAGER)/build.log 2>&1 \
	  || { tail -20 $(MUTANT_BENCH_EAGER)/build.log; exit 1; }

.PHONY: mutant-environment

mutant-environment: $(MUTANT_BENCH)/obj/V$(BENCH_TOP) $(MUTANT_BENCH_EAGER)/obj/V$(BENCH_TOP)
	@for run in $(BENCH_RUNS); do \
	  log=$(MUTANT_BENCH)/$$run.log; \
	  timeout 300 $(MUTANT_BENCH)/obj/V$(BENCH_TOP) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  summary=$$(grep '^CACHE ENVIRONMENT lookups' $$log); \
	  if [ -z "$$summary" ]; then echo "mutant-environment: $$run gave no summary, see $$log" >&2; exit 1; fi; \
	  if grep -q 'CACHE ENVIRONMENT FAULT' $$log; then grep -m3 'CACHE ENVIRONMENT FAULT' $$log >&2; exit 1; fi; \
	  echo "$$run: $${summary#CACHE ENVIRONMENT }, bench: $$(grep -v '^- ' $$log | grep -v '^CACHE' | tail -1)"; \
	done
	@log=$(MUTANT_BENCH_EAGER)/conflict.log; \
	timeout 300 $(MUTANT_BENCH_EAGER)/obj/V$(BENCH_TOP) +test=conflict +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'CACHE ENVIRONMENT FAULT' $$log; then \
	  echo "eager intake, conflict: FAILS AS EXPECTED, $$(grep -m1 'CACHE ENVIRONMENT FAULT' $$log | sed 's/CACHE ENVIRONMENT FAULT //')"; \
	else \
	  echo "mutant-environment: the eager intake broke no rule, see $$log" >&2; exit 1; \
	fi
