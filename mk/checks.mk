FLOW_BUILD ?= $(BUILD)/flow
CHECKS_BUILD = $(BUILD)/checks
OPENROAD ?= openroad

# The checks read these files and never build them. Point them at the
# routed design, with its parasitics, once it exists.
CHECK_DEF ?= $(FLOW_BUILD)/8_detail.def
CHECK_NETLIST ?= $(FLOW_BUILD)/8_detail.v
CHECK_SPEF ?=

# run a check, keep its report and pass on its exit status
run_check = $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# A bad input must fail its check with the message given.
expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "passed the bad input: $(1)"; exit 1; fi; \
	grep -q "$(3)" $(2) || { cat $(2); echo "failed, but not with '$(3)'"; exit 1; }; \
	echo "fails as it should: $$(grep -m1 "$(3)" $(2))"

.PHONY: checks check-fails check-utilization check-threshold-mix check-stage-delays check-fanout check-port-skew \
        check-utilization-fails check-threshold-mix-fails check-stage-delays-fails check-fanout-fails
checks: check-utilization check-threshold-mix check-stage-delays check-fanout check-scan-shift check-reset-x
check-fails: check-utilization-fails check-threshold-mix-fails check-stage-delays-fails check-fanout-fails \
             check-scan-shift-fails check-reset-x-fails

check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	@$(call run_check,$(PYTHON) scripts/utilization.py $(CHECK_DEF),$(CHECKS_BUILD)/utilization.txt)

check-threshold-mix:
	@mkdir -p $(CHECKS_BUILD)
	@$(call run_check,$(PYTHON) scripts/threshold_mix.py $(CHECK_NETLIST),$(CHECKS_BUILD)/threshold_mix.txt)

check-fanout:
	@mkdir -p $(CHECKS_BUILD)
	@$(call run_check,$(PYTHON) scripts/fanout.py $(CHECK_NETLIST),$(CHECKS_BUILD)/fanout.txt)

# stage delays, timed in the functional mode at SS
# The constraints take the core period from CORE_PERIOD_PS, which a grade
# sets, and the report judges the stages against the same period.
CHECK_PERIOD ?= 943
stage_timer = rm -f $(2)/registers.tsv $(2)/paths.tsv; \
	CORE_PERIOD_PS=$(CHECK_PERIOD) STAGE_DEF=$(1) STAGE_SPEF=$(CHECK_SPEF) STAGE_OUT=$(2) $(OPENROAD) -no_init -exit scripts/stage_delays.tcl > $(2)/timer.log 2>&1 \
	|| { tail -20 $(2)/timer.log; echo "FAIL stage delays can't be judged: the timer stopped"; exit 1; }

check-stage-delays:
	@mkdir -p $(CHECKS_BUILD)/stages
	@$(call stage_timer,$(CHECK_DEF),$(CHECKS_BUILD)/stages)
	@$(call run_check,$(PYTHON) scripts/stage_delays.py $(CHECKS_BUILD)/stages --period $(CHECK_PERIOD),$(CHECKS_BUILD)/stage_delays.txt)

# The sign-off command's clocks check judges the clock arrival at the
# registers on port paths, so no script of the project measures it again.
check-port-skew:
	@echo "skew at port registers is judged by the sign-off command's clocks check (figure port_skew_ns)"

# bad inputs
check-utilization-fails:
	@mkdir -p $(CHECKS_BUILD)/bad
	@sed '0,/ SDFHx1_ASAP7_75t_L /s// SDFHx1_UNKNOWN /' $(CHECK_DEF) > $(CHECKS_BUILD)/bad/unknown_cell.def
	@$(call expect_failure,$(PYTHON) scripts/utilization.py $(CHECKS_BUILD)/bad/unknown_cell.def,$(CHECKS_BUILD)/bad/utilization.txt,can't be measured)

check-threshold-mix-fails:
	@mkdir -p $(CHECKS_BUILD)/bad
	@sed -E 's/^( *[AO][A-Za-z0-9]*_ASAP7_75t_)L /\1SL /' $(CHECK_NETLIST) > $(CHECKS_BUILD)/bad/slvt.v
	@$(call expect_failure,$(PYTHON) scripts/threshold_mix.py $(CHECKS_BUILD)/bad/slvt.v,$(CHECKS_BUILD)/bad/threshold_mix.txt,FAIL SLVT share)

# the dot product's fourth stage moved to the die's north-east corner
check-stage-delays-fails:
	@mkdir -p $(CHECKS_BUILD)/bad/stages
	@awk '/^DIEAREA/ { corner = "PLACED ( " $$7 " " $$8 " )" } \
	  /u_dot\.stage4_/ && /PLACED/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, corner) } { print }' $(CHECK_DEF) > $(CHECKS_BUILD)/bad/stage_moved.def
	@$(call stage_timer,$(CHECKS_BUILD)/bad/stage_moved.def,$(CHECKS_BUILD)/bad/stages)
	@$(call expect_failure,$(PYTHON) scripts/stage_delays.py $(CHECKS_BUILD)/bad/stages --period $(CHECK_PERIOD),$(CHECKS_BUILD)/bad/stage_delays.txt,FAIL stage delays.*dot product 4)

# thirty more loads on the output of the netlist's first scan flop
check-fanout-fails:
	@mkdir -p $(CHECKS_BUILD)/bad
	@net=$$(grep -m1 -A6 '^ *SDFH' $(CHECK_NETLIST) | grep -o -m1 '\.QN([^)]*)' | sed 's/^\.QN(//; s/)$$//'); \
	  test -n "$$net" || { echo "no scan flop output in $(CHECK_NETLIST)"; exit 1; }; \
	  NET="$$net" awk '/^endmodule/ { for (load = 0; load < 30; load++) \
	    printf " BUFx2_ASAP7_75t_L extra_load_%d (.A(%s), .Y(extra_load_net_%d));\n", load, ENVIRON["NET"], load } { print }' \
	    $(CHECK_NETLIST) > $(CHECKS_BUILD)/bad/fanout.v
	@$(call expect_failure,$(PYTHON) scripts/fanout.py $(CHECKS_BUILD)/bad/fanout.v,$(CHECKS_BUILD)/bad/fanout.txt,FAIL largest fan-out)
