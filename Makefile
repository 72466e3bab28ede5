PYTHON ?= python3
BUILD ?= build
DOT_UNITS ?= 1

.PHONY: all
all: cases bench

include $(sort $(wildcard mk/*.mk))
-include $(filter-out tools/flow.mk,$(sort $(wildcard tools/*.mk)))

# the project's tests: model self-test, unit benches, top-level bench
.PHONY: test
test: model-selftest unit bench

# every level from a clean checkout to GDS: the 1.0 layout, the ECO of
# change 1 on it (1.1), the 1.15 GHz grade on that (1.2), the hand-off views
# of all three, then the sign-off command on the three configurations and
# the project's own checks on the three layouts
# Three sign-off runs side by side need more memory than the machine's 47 GB
# (the out-of-memory killer stopped the grade's run in the first 1.2 release
# build), so the runs go in two waves: 1.0 and 1.1 side by side, then the
# grade alone with every thread.
# The hand-off views are built first and whatever their state, since they go
# on from the best routed design. The last lines are the three verdicts, and
# the exit status is zero only if all are SIGNOFF PASS and every project
# check and view check passes. SIGNOFF_FLAGS=--record writes the runs'
# figures to runs/signoff.csv, as a release does.
FINAL = $(BUILD)/flow/final/solleret_itu
FINAL_CHECKS = CHECK_DEF=$(FINAL).def CHECK_NETLIST=$(FINAL).v CHECK_SPEF=$(BUILD)/flow/13_eco.spef \
  SCAN_NETLIST=$(FINAL).v
ECO1_FINAL_FILES = $(BUILD)/eco1/final/solleret_itu
ECO1_CHECKS = CHECKS_BUILD=$(BUILD)/eco1/checks CHECK_DEF=$(ECO1_FINAL_FILES).def CHECK_NETLIST=$(ECO1_FINAL_FILES).v \
  CHECK_SPEF=$(ECO1_FINAL_FILES)_ss.spef SCAN_NETLIST=$(ECO1_FINAL_FILES).v SCAN_CHAINS=$(BUILD)/eco1/final/scan_chains.txt \
  CHECK_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BUILD)/eco1/design.json"))["files"]))')"
SIGNOFF_THREADS ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_WAVES = solleret_itu,solleret_itu_eco1 solleret_itu_g1150
SIGNOFF_LEVELS = $(subst $(comma), ,$(SIGNOFF_WAVES))
comma = ,

.PHONY: signoff
signoff: final eco1 g1150
	@mkdir -p $(BUILD)/signoff
	@handoff=pass; $(MAKE) --no-print-directory handoff || handoff=FAIL; \
	$(MAKE) --no-print-directory eco1-handoff || handoff=FAIL; \
	$(MAKE) --no-print-directory g1150-handoff || handoff=FAIL; \
	checks=pass; first=1; \
	for wave in $(SIGNOFF_WAVES); do \
	  levels=$$(echo $$wave | tr , ' '); threads=$$(( $(SIGNOFF_THREADS) * 2 / $$(echo $$levels | wc -w) )); \
	  for level in $$levels; do \
	    signoff run signoff/$$level.toml -j $$threads --out $(BUILD)/signoff/$$level $(SIGNOFF_FLAGS) \
	      > $(BUILD)/signoff/$$level.log 2>&1 & \
	  done; \
	  if [ $$first = 1 ]; then \
	    $(MAKE) --no-print-directory checks $(FINAL_CHECKS) || checks=FAIL; \
	    $(MAKE) --no-print-directory checks $(ECO1_CHECKS) || checks=FAIL; \
	    $(MAKE) --no-print-directory g1150-checks || checks=FAIL; \
	  fi; \
	  first=0; wait; \
	done; \
	echo "hand-off views: $$handoff"; \
	echo "project checks: $$checks"; \
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff/$$level.log | tail -1); \
	  echo "$${verdict:-SIGNOFF FAIL $$level: the sign-off command printed no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	test $$status = 0 -a $$checks = pass -a $$handoff = pass

# the routed picture in the README, reduced from the one that make final draws
.PHONY: picture
picture: $(BUILD)/flow/pictures/routed.png
	convert $< -resize 800x550 -colors 256 PNG8:doc/images/routed.png

# Content hashes of the final DEF, netlist and GDS of the three levels, the
# GDS with its write dates read as zero (scripts/layout_hash.py), so that two
# builds can be seen to have made the same layouts. It reads a build and
# builds nothing.
.PHONY: layout-hashes
layout-hashes:
	@$(PYTHON) scripts/layout_hash.py $(foreach file,$(FINAL) $(ECO1_FINAL_FILES) $(G1150_FINAL_FILES),$(file).def $(file).v $(file).gds)
