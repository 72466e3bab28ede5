include tools/flow.mk

FLOW_PLACED = $(FLOW_BUILD)/7_scan_stitch.def

# floorplan and scan targets on the stitched placement
.PHONY: check-floorplan check-floorplan-detail check-floorplan-fails
check-floorplan: $(FLOW_BUILD)/7_scan_stitch.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_PLACED) --stage global

check-floorplan-detail: $(FLOW_BUILD)/8_detail.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/8_detail.def

# The check must fail on each deliberately bad copy, with the rule it names.
check-floorplan-fails: $(FLOW_BUILD)/7_scan_stitch.odb
	@mkdir -p $(FLOW_BUILD)/bad
	@sed 's/\(- u_record2\.u_macro .*) \)N ;/\1S ;/' $(FLOW_PLACED) > $(FLOW_BUILD)/bad/orientation.def
	@sed 's/\(- u_record1\.u_macro fakeram7_64x256 + FIXED ( \)[0-9]*/\180000/' $(FLOW_PLACED) > $(FLOW_BUILD)/bad/band.def
	@sed '/- bus_out\[3\] /,/FIXED/ s/LAYER M7/LAYER M5/' $(FLOW_PLACED) > $(FLOW_BUILD)/bad/bus_layer.def
	@sed '0,/ SI )/ s/( [^ ]* SI )//' $(FLOW_PLACED) > $(FLOW_BUILD)/bad/chain.def
	@sed 's/^set routing(signal) .*/set routing(signal) M2-M8/' flow/config.tcl > $(FLOW_BUILD)/bad/config.tcl
	@sed 's/^DIEAREA ( 0 0 ) ( 230040 153360 ) ;/DIEAREA ( 0 0 ) ( 230040 155520 ) ;/' $(FLOW_PLACED) > $(FLOW_BUILD)/bad/taller.def
	@grep -q '^DIEAREA ( 0 0 ) ( 230040 155520 ) ;' $(FLOW_BUILD)/bad/taller.def || { echo "taller.def: no DIEAREA line to change"; exit 1; }
	@for case in "orientation.def|u_record2 orientation" "band.def|bus band clear of macros" \
	             "bus_layer.def|bus layers alternate" "chain.def|every scan flop in one chain" \
	             "taller.def|frozen die"; do \
	  file=$${case%%|*}; rule=$${case#*|}; \
	  if $(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/bad/$$file --stage global > $(FLOW_BUILD)/bad/$$file.log 2>&1; then \
	    echo "check-floorplan passed the bad copy $$file"; exit 1; fi; \
	  grep -q "^FAIL $$rule" $(FLOW_BUILD)/bad/$$file.log || { echo "$$file failed, but not on '$$rule'"; exit 1; }; \
	  echo "fails as it should: $$file ($$rule)"; \
	done
	@if $(PYTHON) scripts/check_floorplan.py $(FLOW_PLACED) --stage global --config $(FLOW_BUILD)/bad/config.tcl > $(FLOW_BUILD)/bad/config.log 2>&1; then \
	  echo "check-floorplan passed the bad settings"; exit 1; fi
	@grep -q "^FAIL signal layers" $(FLOW_BUILD)/bad/config.log || { echo "bad settings failed, but not on the signal layers"; exit 1; }
	@echo "fails as it should: config.tcl (signal layers)"

# The placed design timed again by stock OpenROAD from its DEF, with the
# kit's wire values, beside the layout tool's own estimate.
.PHONY: cross-check
cross-check: $(FLOW_BUILD)/8_detail.odb
	CROSS_CHECK_DEF=$(FLOW_BUILD)/8_detail.def CROSS_CHECK_REPORT=$(FLOW_BUILD)/reports/cross_check.txt \
	  $(OPENROAD) -no_init -exit flow/cross_check.tcl > $(FLOW_BUILD)/logs/cross_check.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/cross_check.log; exit 1; }
	@head -2 $(FLOW_BUILD)/reports/cross_check.txt

# constraints and taps of the stitched placement, judged by the sign-off command
.PHONY: early
early: $(FLOW_BUILD)/7_scan_stitch.odb
	$(SIGNOFF) run signoff/solleret_itu.toml --early $(FLOW_PLACED) -j $(FLOW_THREADS) --out $(BUILD)/signoff/early

# the flow through global placement and its checks, as CI runs them
.PHONY: flow-ci
flow-ci: check-floorplan check-floorplan-fails flow-fails early equivalence
