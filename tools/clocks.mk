CLOCKS = $(BUILD)/clocks
CLOCKS_STAGE ?= 13_eco
CLOCKS_CORNERS ?= ss ff tt
CLOCKS_THREADS ?= 2
CLOCKS_DB = $(FLOW_BUILD)/$(CLOCKS_STAGE).odb

# insertion delay, spread and slew of each clock, one layout session a corner
# The report reads the stage's database as it stands and never rebuilds it, so
# that it can run beside the flow.
.PHONY: clock-figures
clock-figures:
	@test -f $(CLOCKS_DB) || { echo "no $(CLOCKS_DB): the flow has not reached $(CLOCKS_STAGE)"; exit 1; }
	@mkdir -p $(CLOCKS)
	@for corner in $(CLOCKS_CORNERS); do \
	  rm -f $(CLOCKS)/clocks_$$corner.txt; \
	  CLOCK_CORNER=$$corner CLOCK_STAGE=$(CLOCKS_STAGE) CLOCK_OUT=$(CLOCKS) FLOW_THREADS=$(CLOCKS_THREADS) \
	    $(LAYPNR) -exit flow/clock_report.tcl > $(CLOCKS)/$$corner.log 2>&1 \
	    || { grep -v '^read ' $(CLOCKS)/$$corner.log | tail -20; echo "clock report at $$corner failed"; exit 1; }; \
	  test -s $(CLOCKS)/clocks_$$corner.txt || { echo "no clock report at $$corner"; exit 1; }; \
	  cat $(CLOCKS)/clocks_$$corner.txt; \
	done
