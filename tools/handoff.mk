HANDOFF = $(BUILD)/handoff
HANDOFF_STAGE ?= 13_eco
HANDOFF_DB = $(FLOW_BUILD)/$(HANDOFF_STAGE).odb
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS = $(HANDOFF)/$(FLOW_TOP)

.PHONY: handoff check-views check-views-fails
handoff: $(addprefix $(HANDOFF_VIEWS),.lef .v .gds .sdc _ss.lib _ff.lib _ss.spef _ff.spef) \
         $(HANDOFF)/stage_delays.txt $(HANDOFF)/fanout.txt
	@$(MAKE) --no-print-directory check-views
	@ls -l $^ | awk '{ printf "%12d  %s\n", $$5, $$NF }'

# constraints of the timing views
# write_timing_model puts the driving cell of the clock port into every arc,
# so the views are written from the functional constraints without it.
$(HANDOFF)/views.sdc: $(FLOW_SDC)
	@mkdir -p $(HANDOFF)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "set_driving_cell is left in $@"; rm -f $@; exit 1; }

# one layout session for each corner
$(HANDOFF)/views.key: $(HANDOFF)/views.sdc flow-force
	@$(FLOW_KEY) $@ --sections design routing --text "$(LAYPNR_VERSION)" --files flow/handoff.tcl $(FLOW_COMMON) $<

define handoff_corner
$(2) &: $(HANDOFF_DB) $(HANDOFF)/views.key
	@mkdir -p $(HANDOFF)
	@echo "handoff: $(1) views of $(HANDOFF_STAGE)"
	@HANDOFF_CORNER=$(1) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_SDC=$(HANDOFF)/views.sdc HANDOFF_OUT=$(HANDOFF) \
	  FLOW_THREADS=$(HANDOFF_THREADS) $(LAYPNR) -exit flow/handoff.tcl > $(HANDOFF)/$(1).log 2>&1 \
	  || { rm -f $(2); grep -v '^read ' $(HANDOFF)/$(1).log | tail -30; exit 1; }
	@for file in $(2); do test -s $$$$file || { echo "$$$$file was not written"; exit 1; }; done
endef
$(eval $(call handoff_corner,ss,$(addprefix $(HANDOFF_VIEWS),_ss.lib _ss.spef .lef .v .sdc)))
$(eval $(call handoff_corner,ff,$(addprefix $(HANDOFF_VIEWS),_ff.lib _ff.spef)))

$(HANDOFF_VIEWS).gds: $(FLOW_FINAL)/$(FLOW_TOP).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# The reports are copied whatever their verdict, since the hand-off goes on
# from the best routed design. A report without its verdict line stops it.
HANDOFF_CHECKS = CHECKS_BUILD=$(HANDOFF)/checks CHECK_DEF=$(FLOW_BUILD)/$(HANDOFF_STAGE).def \
	CHECK_NETLIST=$(HANDOFF_VIEWS).v CHECK_SPEF=$(HANDOFF_VIEWS)_ss.spef

define handoff_report
$(HANDOFF)/$(2): $(HANDOFF_VIEWS).v $(HANDOFF_VIEWS)_ss.spef
	@mkdir -p $(HANDOFF)/checks
	@rm -f $(HANDOFF)/checks/$(2)
	@$(MAKE) --no-print-directory $(1) $(HANDOFF_CHECKS) > $(HANDOFF)/checks/$(1).log 2>&1; \
	  grep -E '$(3)' $(HANDOFF)/checks/$(2) \
	  || { tail -20 $(HANDOFF)/checks/$(1).log; echo "$(1) gave no verdict"; exit 1; }
	@cp $(HANDOFF)/checks/$(2) $$@
endef
$(eval $(call handoff_report,check-stage-delays,stage_delays.txt,^(pass|FAIL) stage delays: ))
$(eval $(call handoff_report,check-fanout,fanout.txt,^(pass|FAIL) largest fan-out ))

# views against each other
check_views = $(PYTHON) scripts/check_views.py --lef $(1) --netlist $(HANDOFF_VIEWS).v --ss $(2) --ff $(3)

check-views:
	@$(call run_check,$(call check_views,$(HANDOFF_VIEWS).lef,$(HANDOFF_VIEWS)_ss.lib,$(HANDOFF_VIEWS)_ff.lib),$(HANDOFF)/views.txt)

# Each bad copy must fail the check with the rule that it breaks.
HANDOFF_BAD = $(HANDOFF)/bad

check-views-fails:
	@mkdir -p $(HANDOFF_BAD)
	@sed '0,/DIRECTION OUTPUT/s//DIRECTION INPUT/' $(HANDOFF_VIEWS).lef > $(HANDOFF_BAD)/direction.lef
	@sed '/^  PIN VDD/,/^  END VDD/ s/LAYER M9/LAYER M7/' $(HANDOFF_VIEWS).lef > $(HANDOFF_BAD)/supply.lef
	@sed '/pin("pclk")/,/clock : true/ s/clock : true/clock : false/' $(HANDOFF_VIEWS)_ff.lib > $(HANDOFF_BAD)/unclocked.lib
	@sed 's/pin("ray_ready")/pin("ray_ready_spare")/' $(HANDOFF_VIEWS)_ff.lib > $(HANDOFF_BAD)/renamed.lib
	@cp $(HANDOFF_VIEWS)_ss.lib $(HANDOFF_BAD)/slow.lib
	@good_lef=$(HANDOFF_VIEWS).lef; good_ff=$(HANDOFF_VIEWS)_ff.lib; \
	for case in "direction|direction.lef|$$good_ff|FAIL LEF pins match" "supply|supply.lef|$$good_ff|FAIL supply pins" \
	            "unclocked|$$good_lef|unclocked.lib|FAIL ff Liberty marks clk and pclk" \
	            "renamed|$$good_lef|renamed.lib|FAIL SS and FF Liberty have the same pins" \
	            "slow|$$good_lef|slow.lib|FAIL clk clock-to-output below at FF"; do \
	  IFS='|'; set -- $$case; unset IFS; name=$$1; message=$$4; \
	  lef=$$2; case $$lef in */*) ;; *) lef=$(HANDOFF_BAD)/$$lef;; esac; \
	  ff=$$3; case $$ff in */*) ;; *) ff=$(HANDOFF_BAD)/$$ff;; esac; \
	  if $(call check_views,$$lef,$(HANDOFF_VIEWS)_ss.lib,$$ff) > $(HANDOFF_BAD)/$$name.txt 2>&1; then \
	    echo "check-views passed the bad copy $$name"; exit 1; fi; \
	  grep -q "^$$message" $(HANDOFF_BAD)/$$name.txt || { cat $(HANDOFF_BAD)/$$name.txt; echo "$$name failed, but not with '$$message'"; exit 1; }; \
	  echo "fails as it should: $$name ($$(grep -m1 "^$$message" $(HANDOFF_BAD)/$$name.txt | cut -c1-100))"; \
	done
