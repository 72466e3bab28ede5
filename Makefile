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

# the whole design from a clean checkout to GDS, the hand-off views, then the
# sign-off command and the project's own checks on the final files
# The hand-off is built first and whatever its state, since it goes on from
# the best routed design. The last line is the sign-off verdict, and the exit
# status is zero only for SIGNOFF PASS with every project check passing.
FINAL = $(BUILD)/flow/final/solleret_itu
FINAL_CHECKS = CHECK_DEF=$(FINAL).def CHECK_NETLIST=$(FINAL).v CHECK_SPEF=$(BUILD)/flow/13_eco.spef \
  SCAN_NETLIST=$(FINAL).v
SIGNOFF_OUT = $(BUILD)/signoff/solleret_itu

.PHONY: signoff
signoff: final
	@mkdir -p $(BUILD)/signoff
	@handoff=pass; $(MAKE) --no-print-directory handoff || handoff=FAIL; \
	signoff run signoff/solleret_itu.toml -j 8 --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff/run.log; \
	checks=pass; $(MAKE) --no-print-directory checks $(FINAL_CHECKS) || checks=FAIL; \
	verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff/run.log | tail -1); \
	echo "hand-off views: $$handoff"; \
	echo "project checks: $$checks"; \
	echo "$${verdict:-SIGNOFF FAIL: the sign-off command printed no verdict}"; \
	case "$$verdict" in "SIGNOFF PASS"*) test $$checks = pass -a $$handoff = pass ;; *) exit 1 ;; esac

# the routed picture in the README, reduced from the one that make final draws
.PHONY: picture
picture: $(BUILD)/flow/pictures/routed.png
	convert $< -resize 800x550 -colors 256 PNG8:doc/images/routed.png
