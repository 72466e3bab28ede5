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

# the whole design from a clean checkout to GDS, then the sign-off command
# and the project's own checks on the final files
FINAL = $(BUILD)/flow/final/solleret_itu
FINAL_CHECKS = CHECK_DEF=$(FINAL).def CHECK_NETLIST=$(FINAL).v CHECK_SPEF=$(BUILD)/flow/13_eco.spef \
  SCAN_NETLIST=$(FINAL).v

.PHONY: signoff
signoff: final
	-signoff run signoff/solleret_itu.toml -j 8 --out $(BUILD)/signoff/solleret_itu
	$(MAKE) checks $(FINAL_CHECKS)
	$(MAKE) handoff

# the routed picture in the README, reduced from the one that make final draws
.PHONY: picture
picture: $(BUILD)/flow/pictures/routed.png
	convert $< -resize 800x550 -colors 256 PNG8:doc/images/routed.png
