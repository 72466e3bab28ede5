POPPY ?= poppy
POPPY_BUILD = $(BUILD)/bench/poppy

# the same runs as the bench target, in the four-state simulator
.PHONY: bench-poppy
bench-poppy:
	mkdir -p $(POPPY_BUILD)
	printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $(POPPY_BUILD)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(POPPY_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(POPPY) sim -f $(POPPY_BUILD)/files.f --timescale 1ns/1ps --cache $(POPPY_BUILD)/cache \
	    --top $(BENCH_TOP) --seed $(BENCH_SEED) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  grep '^FIGURE' $$log; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$run ($$milliseconds ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$milliseconds ms, exit $$status), see $$log"; \
	    grep -m 3 -i error $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
