# change 2 checks beside the bench: the answer watch bound into the register
# block of each copy, and the bench and the watch on the RTL from before the
# change. Each build takes BENCH_JOBS threads.
ECO2_WATCH = tests/answer_watch.sv
ECO2_FAILS_RUN = short_reset
ECO2_RTL_PATCH = eco/change2/rtl.patch

# the runs of one binary with the watch: binary, log folder, project copy.
# A run passes when the bench passes, the watch prints its summary with no
# violation, and no error is printed.
define eco2_watch_runs
failed=0; \
for run in $(BENCH_RUNS); do \
  log=$(2)/$$run.log; \
  start=$$(date +%s%N); \
  $(1) +test=$$run +seed=$(BENCH_SEED) +cases=$(3)/tests/cases +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
  summary=$$(grep '^ANSWER WATCH' $$log); \
  last=$$(grep -v '^- ' $$log | grep -v '^ANSWER WATCH' | tail -1); \
  grep 'short core resets from' $$log; \
  if [ "$$last" = "BENCH PASS" ] && echo "$$summary" | grep -q 'violations 0$$' \
     && ! grep -q 'ERROR\|BENCH FAIL\|%Error' $$log; then \
    echo "pass $$run ($$milliseconds ms): $${summary#ANSWER WATCH }"; \
  else \
    failed=$$((failed + 1)); \
    echo "FAIL $$run ($$milliseconds ms): $${summary:-no watch summary}; $$(grep -m 1 'ERROR\|%Error' $$log)"; \
  fi; \
done; \
echo "$$failed failed"
endef

# level, build folder, build folder of the level before it. A level's builds
# of the unmended copy wait for those of the level before it, so that at most
# two builds run at once.
define eco2_watch_level
$(2)/answer_watch/obj/V$(BENCH_TOP): $(2)/design.json $(ECO2_WATCH)
	@mkdir -p $(2)/answer_watch
	$(ECO1_VERILATOR) -Mdir $(2)/answer_watch/obj $(addprefix $(2)/project/,$(BENCH_RTL) $(BENCH_FILES)) $(ECO2_WATCH) \
	  > $(2)/answer_watch/build.log 2>&1 || { tail -40 $(2)/answer_watch/build.log; exit 1; }

.PHONY: $(1)-watch
$(1)-watch: $(2)/answer_watch/obj/V$(BENCH_TOP)
	@echo "$(1): every run with the answer watch"
	@{ $$(call eco2_watch_runs,$$<,$(2)/answer_watch,$(2)/project); } | tee $(2)/answer_watch/summary.txt
	@grep -q '^0 failed$$$$' $(2)/answer_watch/summary.txt

# the copy with change 2 taken back
$(2)/bench_fails/unmended/rtl/apb_registers.sv: $(2)/design.json $(ECO2_RTL_PATCH)
	@rm -rf $(2)/bench_fails/unmended
	@mkdir -p $(2)/bench_fails/unmended
	cp -r $(2)/project/rtl $(2)/bench_fails/unmended/rtl
	cd $(2)/bench_fails/unmended && patch -R -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO2_RTL_PATCH)
	@test -z "$$$$(find $(2)/bench_fails/unmended -name '*.rej' -o -name '*.orig')"

$(2)/bench_fails/bench/obj/V$(BENCH_TOP): $(2)/bench_fails/unmended/rtl/apb_registers.sv \
  $(if $(3),| $(3)/bench_fails/bench/obj/V$(BENCH_TOP))
	@mkdir -p $(2)/bench_fails/bench
	$(ECO1_VERILATOR) -Mdir $(2)/bench_fails/bench/obj \
	  $(addprefix $(2)/bench_fails/unmended/,$(filter rtl/%,$(BENCH_RTL))) \
	  $(addprefix $(2)/project/,$(filter-out rtl/%,$(BENCH_RTL)) $(BENCH_FILES)) \
	  > $(2)/bench_fails/bench/build.log 2>&1 || { tail -40 $(2)/bench_fails/bench/build.log; exit 1; }

$(2)/bench_fails/watch/obj/V$(BENCH_TOP): $(2)/bench_fails/unmended/rtl/apb_registers.sv $(ECO2_WATCH) \
  $(if $(3),| $(3)/bench_fails/watch/obj/V$(BENCH_TOP))
	@mkdir -p $(2)/bench_fails/watch
	$(ECO1_VERILATOR) -Mdir $(2)/bench_fails/watch/obj \
	  $(addprefix $(2)/bench_fails/unmended/,$(filter rtl/%,$(BENCH_RTL))) \
	  $(addprefix $(2)/project/,$(filter-out rtl/%,$(BENCH_RTL)) $(BENCH_FILES)) $(ECO2_WATCH) \
	  > $(2)/bench_fails/watch/build.log 2>&1 || { tail -40 $(2)/bench_fails/watch/build.log; exit 1; }

# the bench alone must fail on its port rule, and with the watch the watch
# must fail too
.PHONY: $(1)-unmended
$(1)-unmended: $(2)/bench_fails/bench/obj/V$(BENCH_TOP) $(2)/bench_fails/watch/obj/V$(BENCH_TOP)
	@missed=0; \
	for build in bench watch; do \
	  log=$(2)/bench_fails/$$$$build/$(ECO2_FAILS_RUN).log; \
	  $(2)/bench_fails/$$$$build/obj/V$(BENCH_TOP) +test=$(ECO2_FAILS_RUN) +seed=$(BENCH_SEED) \
	    +cases=$(2)/project/tests/cases +period_ns=$(BENCH_PERIOD_NS) > $$$$log 2>&1; \
	  last=$$$$(grep -v '^- ' $$$$log | grep -v '^ANSWER WATCH' | tail -1); \
	  if [ $$$$build = bench ]; then \
	    first=$$$$(grep -m 1 '^ERROR' $$$$log); \
	    echo "$(1) without change 2, bench: $$$$first"; \
	    if [ "$$$$last" = "BENCH PASS" ] || ! echo "$$$$first" | grep -q 'did not cross a synchronizer'; then \
	      echo "  not caught by the port rule, see $$$$log"; missed=$$$$((missed + 1)); \
	    fi; \
	  else \
	    first=$$$$(grep -m 1 '^ERROR.*answer watch' $$$$log); \
	    summary=$$$$(grep '^ANSWER WATCH' $$$$log); \
	    echo "$(1) without change 2, bench and watch: $$$$first"; \
	    echo "  $$$${summary:-no watch summary}"; \
	    if [ "$$$$last" = "BENCH PASS" ] || [ -z "$$$$first" ] || ! echo "$$$$summary" | grep -q 'violations [1-9]'; then \
	      echo "  not caught by the watch, see $$$$log"; missed=$$$$((missed + 1)); \
	    fi; \
	  fi; \
	done; \
	test $$$$missed -eq 0
endef

$(eval $(call eco2_watch_level,eco2,$(ECO2_BUILD),))
$(eval $(call eco2_watch_level,eco1-eco2,$(ECO1_ECO2_BUILD),$(ECO2_BUILD)))

.PHONY: eco2-answer-watch eco2-bench-fails
eco2-answer-watch: eco2-watch eco1-eco2-watch
eco2-bench-fails: eco2-unmended eco1-eco2-unmended
