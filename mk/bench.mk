BENCH_BUILD = $(BUILD)/bench
BENCH_TOP = solleret_itu_tb
BENCH_FILES = tb/bench_pkg.sv tb/l1_model.sv tb/solleret_itu_tb.sv
BENCH_RTL = $(sort $(wildcard rtl/*.sv)) models/fakeram7_64x256.sv models/fakeram7_64x28.sv models/icg_cell.sv
BENCH_RUNS = workload hit_latency conflict apb invalidate base_barrier core_reset short_reset apb_reset special random stale_beat
BENCH_PERIOD_NS = 0.943
BENCH_SEED ?= 1
BENCH_JOBS ?= 3
VERILATOR ?= verilator
BENCH_BIN = $(BENCH_BUILD)/obj/V$(BENCH_TOP)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing -O0 -CFLAGS -O0 -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# a run passes when its last line, Verilator's own report aside, is BENCH PASS
.PHONY: bench
bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  grep '^FIGURE' $$log; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$run ($$milliseconds ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$milliseconds ms), see $$log"; \
	    grep -m 3 ERROR $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
