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

# every level of the product from a clean checkout to GDS: the 1.0 layout,
# the ECO of change 1 on it (1.1), the 1.15 GHz grade on that (1.2), the ECO
# of change 2 on each of the three, the hand-off views of the signed-off
# levels, then the sign-off command on their configurations and the
# project's own checks on their layouts. The levels are those of
# SIGNOFF_WAVES, by default the three levels of change 2; the 1.0, 1.1 and
# 1.2 levels are signed off the same way with
#   make signoff SIGNOFF_WAVES="solleret_itu,solleret_itu_eco1 solleret_itu_g1150"
# Three sign-off runs side by side need more memory than the machine's 47 GB
# (the out-of-memory killer stopped the grade's run in the first 1.2 release
# build), so the runs go in two waves of at most two, the second alone with
# every thread.
# The hand-off views are built first and whatever their state, since they go
# on from the best routed design. The last lines are the verdicts, and the
# exit status is zero only if all are SIGNOFF PASS and every project check
# and view check passes. SIGNOFF_FLAGS=--record writes the runs' figures to
# runs/signoff.csv, as a release does.
FINAL = $(BUILD)/flow/final/solleret_itu
FINAL_CHECKS = CHECK_DEF=$(FINAL).def CHECK_NETLIST=$(FINAL).v CHECK_SPEF=$(BUILD)/flow/13_eco.spef \
  SCAN_NETLIST=$(FINAL).v
ECO1_FINAL_FILES = $(BUILD)/eco1/final/solleret_itu
ECO1_CHECKS = CHECKS_BUILD=$(BUILD)/eco1/checks CHECK_DEF=$(ECO1_FINAL_FILES).def CHECK_NETLIST=$(ECO1_FINAL_FILES).v \
  CHECK_SPEF=$(ECO1_FINAL_FILES)_ss.spef SCAN_NETLIST=$(ECO1_FINAL_FILES).v SCAN_CHAINS=$(BUILD)/eco1/final/scan_chains.txt \
  CHECK_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BUILD)/eco1/design.json"))["files"]))')"
SIGNOFF_THREADS ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_WAVES ?= solleret_itu_eco2,solleret_itu_eco1_eco2 solleret_itu_g1150_eco2
SIGNOFF_LEVELS = $(subst $(comma), ,$(SIGNOFF_WAVES))
comma = ,

# the make target that builds a level (solleret_itu_eco1_eco2 is eco1-eco2),
# and those of its hand-off views and checks
level_target = $(patsubst solleret_itu,final,$(subst _,-,$(patsubst solleret_itu_%,%,$(1))))
SIGNOFF_BUILDS = $(foreach level,$(SIGNOFF_LEVELS),$(call level_target,$(level)))

.PHONY: final-handoff final-checks eco1-checks
final-handoff: handoff
final-checks:
	@$(MAKE) --no-print-directory checks $(FINAL_CHECKS)
eco1-checks:
	@$(MAKE) --no-print-directory checks $(ECO1_CHECKS)

# The layouts that the ECO levels start from are read, never made, by the
# levels themselves, so they are built first and in this order.
.PHONY: signoff
signoff: final eco1 g1150 $(SIGNOFF_BUILDS)
	@mkdir -p $(BUILD)/signoff
	@handoff=pass; \
	for target in $(addsuffix -handoff,$(SIGNOFF_BUILDS)); do \
	  $(MAKE) --no-print-directory $$target || handoff=FAIL; \
	done; \
	checks=pass; first=1; \
	for wave in $(SIGNOFF_WAVES); do \
	  levels=$$(echo $$wave | tr , ' '); threads=$$(( $(SIGNOFF_THREADS) * 2 / $$(echo $$levels | wc -w) )); \
	  for level in $$levels; do \
	    signoff run signoff/$$level.toml -j $$threads --out $(BUILD)/signoff/$$level $(SIGNOFF_FLAGS) \
	      > $(BUILD)/signoff/$$level.log 2>&1 & \
	  done; \
	  if [ $$first = 1 ]; then \
	    for target in $(addsuffix -checks,$(SIGNOFF_BUILDS)); do \
	      $(MAKE) --no-print-directory $$target || checks=FAIL; \
	    done; \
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

# Content hashes of the final DEF, netlist and GDS of the six levels, the
# GDS with its write dates read as zero (scripts/layout_hash.py), so that two
# builds can be seen to have made the same layouts. It reads a build and
# builds nothing.
.PHONY: layout-hashes
layout-hashes:
	@$(PYTHON) scripts/layout_hash.py $(foreach file,$(FINAL) $(ECO1_FINAL_FILES) $(G1150_FINAL_FILES) $(eco2_FINAL) \
	  $(eco1-eco2_FINAL) $(g1150-eco2_FINAL),$(file).def $(file).v $(file).gds)
