# change 1 (cache disable): the patches in eco/patches applied to a copy of
# the design's sources under build/eco1/project, redone when any source or
# patch changes in content
ECO1_BUILD = $(BUILD)/eco1
ECO1_PROJECT = $(ECO1_BUILD)/project
ECO1_SOURCES = design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst models/*.sv constraints/*.sdc scripts/*.sv)) \
  $(sort $(shell find tests/cases model -type f -not -name '*.pyc' 2>/dev/null))
ECO1_PATCHES = $(sort $(wildcard eco/patches/*.patch))

.PHONY: eco1-force eco1-project
eco1-force:

$(ECO1_BUILD)/keys/project.key: eco1-force
	@$(PYTHON) flow/key.py $@ --files $(ECO1_SOURCES) $(ECO1_PATCHES) eco/project.py

# the patched copy and its design file, whose paths count from the checkout
$(ECO1_BUILD)/design.json: $(ECO1_BUILD)/keys/project.key
	@echo "eco1: patched copy of the sources"
	@$(PYTHON) eco/project.py $(ECO1_PROJECT) $@ $(ECO1_PATCHES) -- $(ECO1_SOURCES)

eco1-project: $(ECO1_BUILD)/design.json

# bench of the patched copy on its own RTL, run as make bench runs the 1.0 one
ECO1_BENCH_BUILD = $(ECO1_BUILD)/bench
ECO1_BENCH_RTL = $(addprefix $(ECO1_PROJECT)/,$(BENCH_RTL))
ECO1_BENCH_FILES = $(addprefix $(ECO1_PROJECT)/,$(BENCH_FILES))
ECO1_BENCH_BIN = $(ECO1_BENCH_BUILD)/obj/V$(BENCH_TOP)
ECO1_VERILATOR = $(VERILATOR) --binary --timing -O0 -CFLAGS -O0 -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module $(BENCH_TOP)

# the runs of one binary: $(1) binary, $(2) log folder. A run passes when its
# last line, Verilator's own report aside, is BENCH PASS.
define eco1_runs
passed=0; failed=0; \
for run in $(BENCH_RUNS); do \
  log=$(2)/$$run.log; \
  start=$$(date +%s%N); \
  $(1) +test=$$run +seed=$(BENCH_SEED) +cases=$(ECO1_PROJECT)/tests/cases +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
  last=$$(grep -v '^- ' $$log | tail -1); \
  grep '^FIGURE' $$log; \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    passed=$$((passed + 1)); echo "pass $$run ($$milliseconds ms)"; \
  else \
    failed=$$((failed + 1)); echo "FAIL $$run ($$milliseconds ms): $$(grep -m 1 ERROR $$log)"; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"
endef

$(ECO1_BENCH_BIN): $(ECO1_BUILD)/design.json
	mkdir -p $(ECO1_BENCH_BUILD)
	$(ECO1_VERILATOR) -Mdir $(ECO1_BENCH_BUILD)/obj $(ECO1_BENCH_RTL) $(ECO1_BENCH_FILES) \
	  > $(ECO1_BENCH_BUILD)/build.log 2>&1 || { tail -40 $(ECO1_BENCH_BUILD)/build.log; exit 1; }

.PHONY: eco1-bench
eco1-bench: $(ECO1_BENCH_BIN)
	@{ $(call eco1_runs,$(ECO1_BENCH_BIN),$(ECO1_BENCH_BUILD)); } | tee $(ECO1_BENCH_BUILD)/summary.txt
	@grep -q ' 0 failed$$' $(ECO1_BENCH_BUILD)/summary.txt

# the patched bench on copies of the patched RTL with the change broken
# (eco/bench_faults.py), each of which must fail at least one run
ECO1_FAULTS = $(shell $(PYTHON) eco/bench_faults.py list)
ECO1_FAULT_BUILD = $(ECO1_BENCH_BUILD)/faults

$(ECO1_FAULT_BUILD)/%/summary.txt: $(ECO1_BUILD)/design.json eco/bench_faults.py
	@mkdir -p $(@D)
	$(PYTHON) eco/bench_faults.py $* $(ECO1_PROJECT)/rtl $(@D)/rtl
	$(ECO1_VERILATOR) -Mdir $(@D)/obj $(addprefix $(@D)/,$(sort $(wildcard rtl/*.sv))) \
	  $(filter-out $(ECO1_PROJECT)/rtl/%,$(ECO1_BENCH_RTL)) $(ECO1_BENCH_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }
	@{ $(call eco1_runs,$(@D)/obj/V$(BENCH_TOP),$(@D)); } > $@.new
	@mv $@.new $@

.PHONY: eco1-bench-fails
eco1-bench-fails: $(foreach fault,$(ECO1_FAULTS),$(ECO1_FAULT_BUILD)/$(fault)/summary.txt)
	@missed=0; \
	for fault in $(ECO1_FAULTS); do \
	  summary=$(ECO1_FAULT_BUILD)/$$fault/summary.txt; \
	  echo "$$fault: $$(tail -1 $$summary)"; grep '^FAIL' $$summary | sed 's/^/  /'; \
	  grep -q ' 0 failed$$' $$summary && { echo "  not caught"; missed=$$((missed + 1)); }; \
	done; \
	test $$missed -eq 0

# The survivor of the mutant check in the cache is the one of release 1.0
# (the eligible flag of slot 10 cleared by a lock on any line). Its proof is
# run again on the patched cache, with CACHE_DISABLE a free input of the
# harness, in the runs of make mutant-proofs.
ECO1_MUTANT_BUILD = $(ECO1_BENCH_BUILD)/mutants
ECO1_MUTANT_SLOT = 10
ECO1_MUTANT_RUNS = cache_unit cache_slots cache_flags $(addprefix cache_line_,$(shell seq 0 63)) cache_cover cache_trace
ECO1_MUTANT_CACHE_RTL = $(addprefix $(ECO1_PROJECT)/rtl/,issue_scheduler.sv priority_select.sv clock_gate.sv)
ECO1_MUTANT_VERDICTS = $(foreach run,$(ECO1_MUTANT_RUNS) same_clear,$(ECO1_MUTANT_BUILD)/$(run)/verdict)

$(ECO1_MUTANT_BUILD)/rtl/instance_cache_drawn.sv: $(ECO1_BUILD)/design.json formal/mutants/mutate.sh
	@mkdir -p $(@D)
	formal/mutants/mutate.sh clear $(ECO1_MUTANT_SLOT) < $(ECO1_PROJECT)/rtl/instance_cache.sv > $@

$(ECO1_MUTANT_BUILD)/rtl/instance_cache_unset.sv: $(ECO1_BUILD)/design.json formal/mutants/mutate.sh
	@mkdir -p $(@D)
	formal/mutants/mutate.sh set $(ECO1_MUTANT_SLOT) < $(ECO1_PROJECT)/rtl/instance_cache.sv > $@

# the 1.0 harness with the new input of the cache
$(ECO1_MUTANT_BUILD)/cache_check.sv: formal/mutants/cache_check.sv
	@mkdir -p $(@D)
	sed -e 's/^  input  logic        invalidate,$$/&\n  input  logic        cache_disable,/' \
	  -e 's/^    \.invalidate(invalidate),$$/&\n    .cache_disable(cache_disable),/' $< > $@
	@test $$(grep -c 'cache_disable' $@) -eq 2 || { echo "eco1: the harness did not take the new input" >&2; exit 1; }

$(ECO1_MUTANT_BUILD)/%/verdict: $(ECO1_MUTANT_BUILD)/cache_check.sv $(ECO1_MUTANT_BUILD)/rtl/instance_cache_drawn.sv \
  $(ECO1_MUTANT_BUILD)/rtl/instance_cache_unset.sv formal/mutants/clock_enables.py formal/mutants/run_check.sh
	@mkdir -p $(@D)
	@run=$*; copy=drawn; task=cache_proof; expect=pass; options="-D LINE=0 -D CLAIM=0"; \
	case $$run in \
	  cache_slots) options="-D LINE=0 -D CLAIM=1" ;; \
	  cache_flags) options="-D LINE=0 -D CLAIM=2" ;; \
	  cache_line_*) options="-D LINE=$${run#cache_line_} -D CLAIM=3" ;; \
	  cache_cover) options="-D LINE=0 -D CLAIM=0 -D COVER"; task=cache_cover ;; \
	  cache_trace) copy=unset; task=cache_trace; expect=fail ;; \
	esac; \
	CHECK_TOP=cache_check CHECK_OPTIONS="-G DOT_UNITS=$(DOT_UNITS) $$options" CHECK_OUTPUT=$(@D)/design.il \
	  CHECK_SOURCES="$(ECO1_MUTANT_BUILD)/cache_check.sv $(ECO1_MUTANT_BUILD)/rtl/instance_cache_$$copy.sv $(ECO1_MUTANT_CACHE_RTL)" \
	  $(MUTANT_YOSYS) -q -y formal/mutants/clock_enables.py > $(@D)/model.log 2>&1 \
	  || { echo "$$run: no model, see $(@D)/model.log" >&2; exit 1; }; \
	formal/mutants/run_check.sh $(@D) $$task $$expect $(MUTANT_TIMEOUT)

# the copy against Yosys's own mutation of the same bit
$(ECO1_MUTANT_BUILD)/same_clear/verdict: $(ECO1_MUTANT_BUILD)/rtl/instance_cache_drawn.sv formal/mutants/same_change.py
	@mkdir -p $(@D)
	@line=$$(grep -n 'end else if (on_lookup_line\[slot\] & lookup_locks) begin' $(ECO1_PROJECT)/rtl/instance_cache.sv | cut -d: -f1); \
	status=0; \
	SAME_FOLDER=$(@D) SAME_OPTIONS="" SAME_ORIGINAL_TOP=instance_cache SAME_CHANGED_TOP=instance_cache \
	  SAME_ORIGINAL_SOURCES="$(ECO1_PROJECT)/rtl/instance_cache.sv $(ECO1_MUTANT_CACHE_RTL)" \
	  SAME_CHANGED_SOURCES="$< $(ECO1_MUTANT_CACHE_RTL)" SAME_WIRE=on_lookup_line SAME_BIT=$(ECO1_MUTANT_SLOT) SAME_PORT=A \
	  SAME_SOURCE_LINE=instance_cache.sv:$$line. SAME_MODE=const1 \
	  $(MUTANT_YOSYS) -q -y formal/mutants/same_change.py > $(@D)/same.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "same_clear: PASS, `grep -m1 'same_change: mutate' $(@D)/same.log | cut -d' ' -f2-`" | tee $@; \
	else \
	  echo "same_clear: UNEXPECTED RESULT (exit $$status), see $(@D)/same.log" >&2; exit 1; \
	fi

.PHONY: eco1-mutant-proofs eco1-mutant-verdicts
eco1-mutant-proofs:
	@command -v sby > /dev/null || { echo "eco1 mutants: sby not found" >&2; exit 1; }
	@rm -f $(ECO1_MUTANT_VERDICTS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) eco1-mutant-verdicts || exit 1; \
	echo "eco1 mutants: $(words $(ECO1_MUTANT_VERDICTS)) runs as expected in $$(($$(date +%s) - start)) s"

eco1-mutant-verdicts: $(ECO1_MUTANT_VERDICTS)

# the intake rules that the proof takes as given, in every run of the patched
# bench; the intake itself is not changed, so the 1.0 eager copy is not run
ECO1_ENVIRONMENT_BUILD = $(ECO1_MUTANT_BUILD)/bench

$(ECO1_ENVIRONMENT_BUILD)/obj/V$(BENCH_TOP): $(ECO1_BUILD)/design.json tests/mutants/cache_environment.sv
	@mkdir -p $(ECO1_ENVIRONMENT_BUILD)
	$(ECO1_VERILATOR) -Mdir $(ECO1_ENVIRONMENT_BUILD)/obj $(ECO1_BENCH_RTL) $(ECO1_BENCH_FILES) \
	  tests/mutants/cache_environment.sv > $(ECO1_ENVIRONMENT_BUILD)/build.log 2>&1 \
	  || { tail -20 $(ECO1_ENVIRONMENT_BUILD)/build.log; exit 1; }

.PHONY: eco1-mutant-environment
eco1-mutant-environment: $(ECO1_ENVIRONMENT_BUILD)/obj/V$(BENCH_TOP)
	@for run in $(BENCH_RUNS); do \
	  log=$(ECO1_ENVIRONMENT_BUILD)/$$run.log; \
	  timeout 300 $< +test=$$run +seed=$(BENCH_SEED) +cases=$(ECO1_PROJECT)/tests/cases \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  summary=$$(grep '^CACHE ENVIRONMENT lookups' $$log); \
	  if [ -z "$$summary" ]; then echo "eco1-mutant-environment: $$run gave no summary, see $$log" >&2; exit 1; fi; \
	  if grep -q 'CACHE ENVIRONMENT FAULT' $$log; then grep -m3 'CACHE ENVIRONMENT FAULT' $$log >&2; exit 1; fi; \
	  echo "$$run: $${summary#CACHE ENVIRONMENT }, bench: $$(grep -v '^- ' $$log | grep -v '^CACHE' | tail -1)"; \
	done

# the routed picture of release 1.1 in the README, reduced from the one that
# make eco1 draws
.PHONY: eco1-picture
eco1-picture: $(ECO1_BUILD)/pictures/routed.png
	convert $< -resize 800x550 -colors 256 PNG8:doc/images/routed_1_1.png
