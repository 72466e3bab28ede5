# change 2 (answer words at a core reset): the patches in eco/change2 on a
# copy of the design's sources, once on the 1.0 sources (solleret_itu_eco2)
# and once after the change 1 patches (solleret_itu_eco1_eco2). The grade's
# level (solleret_itu_g1150_eco2) takes the second at its own period.
ECO2_PATCHES = $(sort $(wildcard eco/change2/*.patch))
ECO2_BUILD = $(BUILD)/eco2
ECO1_ECO2_BUILD = $(BUILD)/eco1_eco2
G1150_ECO2_BUILD = $(BUILD)/g1150_eco2

$(ECO2_BUILD)/keys/project.key: eco1-force
	@$(PYTHON) flow/key.py $@ --files $(ECO1_SOURCES) $(ECO2_PATCHES) eco/project.py

$(ECO2_BUILD)/design.json: $(ECO2_BUILD)/keys/project.key
	@echo "eco2: patched copy of the 1.0 sources"
	@$(PYTHON) eco/project.py $(ECO2_BUILD)/project $@ $(ECO2_PATCHES) -- $(ECO1_SOURCES)

$(ECO1_ECO2_BUILD)/keys/project.key: eco1-force
	@$(PYTHON) flow/key.py $@ --files $(ECO1_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES) eco/project.py

$(ECO1_ECO2_BUILD)/design.json: $(ECO1_ECO2_BUILD)/keys/project.key
	@echo "eco1_eco2: patched copy of the 1.1 sources"
	@$(PYTHON) eco/project.py $(ECO1_ECO2_BUILD)/project $@ $(ECO1_PATCHES) $(ECO2_PATCHES) -- $(ECO1_SOURCES)

$(G1150_ECO2_BUILD)/design.json: $(ECO1_ECO2_BUILD)/design.json grade/design.py
	@mkdir -p $(G1150_ECO2_BUILD)
	$(PYTHON) grade/design.py $< $@ --period-ps $(G1150_PERIOD)

.PHONY: eco2-project
eco2-project: $(ECO2_BUILD)/design.json $(ECO1_ECO2_BUILD)/design.json $(G1150_ECO2_BUILD)/design.json

# the bench of each patched copy on its own RTL: level, build folder, period
define eco2_bench
$(2)/bench/obj/V$(BENCH_TOP): $(2)/design.json
	@mkdir -p $(2)/bench
	$(ECO1_VERILATOR) -Mdir $(2)/bench/obj $(addprefix $(2)/project/,$(BENCH_RTL) $(BENCH_FILES)) \
	  > $(2)/bench/build.log 2>&1 || { tail -40 $(2)/bench/build.log; exit 1; }

.PHONY: $(1)-bench
$(1)-bench: $(2)/bench/obj/V$(BENCH_TOP)
	@{ $$(call eco2_runs,$$<,$(2)/bench,$(2)/project,$(3)); } | tee $(2)/bench/summary.txt
	@grep -q ' 0 failed$$$$' $(2)/bench/summary.txt
endef

# the runs of one binary: binary, log folder, project copy, period in ns
define eco2_runs
passed=0; failed=0; \
for run in $(BENCH_RUNS); do \
  log=$(2)/$$run.log; \
  start=$$(date +%s%N); \
  $(1) +test=$$run +seed=$(BENCH_SEED) +cases=$(3)/tests/cases +period_ns=$(4) > $$log 2>&1; \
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

$(eval $(call eco2_bench,eco2,$(ECO2_BUILD),$(BENCH_PERIOD_NS)))
$(eval $(call eco2_bench,eco1-eco2,$(ECO1_ECO2_BUILD),$(BENCH_PERIOD_NS)))
