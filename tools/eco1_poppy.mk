ECO1_POPPY_BUILD = $(ECO1_BENCH_BUILD)/poppy

# the patched bench on the patched RTL, as bench-poppy runs the 1.0 one. The
# bench gets +seed as well, because it reseeds its main thread from it.
.PHONY: eco1-bench-poppy
eco1-bench-poppy: $(ECO1_BUILD)/design.json
	mkdir -p $(ECO1_POPPY_BUILD)
	printf '%s\n' $(ECO1_BENCH_RTL) $(ECO1_BENCH_FILES) > $(ECO1_POPPY_BUILD)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(ECO1_POPPY_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(POPPY) sim -f $(ECO1_POPPY_BUILD)/files.f --timescale 1ns/1ps --cache $(ECO1_POPPY_BUILD)/cache \
	    --top $(BENCH_TOP) --seed $(BENCH_SEED) +test=$$run +seed=$(BENCH_SEED) +cases=$(ECO1_PROJECT)/tests/cases \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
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
