POPPY ?= poppy
CHECK_THREADS ?= 4
CHECK_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CHECK_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The stitched netlist and its chain report. Point them at the final netlist
# once it exists.
SCAN_NETLIST ?= $(FLOW_BUILD)/7_scan_stitch.v
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_BUILD = $(CHECKS_BUILD)/scan
RESET_X_BUILD = $(CHECKS_BUILD)/reset_x

# shift a pattern through every chain of netlist $(1) in folder $(2)
define scan_shift
	@mkdir -p $(2)
	@$(PYTHON) scripts/cell_models.py $(1) $(2)/cells.v --skip $(CHECK_MACROS) > $(2)/models.log 2>&1 \
	  || { cat $(2)/models.log; exit 1; }
	@printf '%s\n' $(1) $(2)/cells.v $(addprefix models/,$(addsuffix .sv,$(CHECK_MACROS))) scripts/scan_shift_tb.sv > $(2)/files.f
	@lengths=$$(awk '/^chain / { printf "+length%d=%d ", $$2, $$4 }' $(SCAN_CHAINS)); \
	  test -n "$$lengths" || { echo "FAIL scan shift: no chains in $(SCAN_CHAINS)"; exit 1; }; \
	  $(POPPY) sim -f $(2)/files.f --top scan_shift_tb --timescale 1ns/1ps --cache $(2)/cache --threads $(CHECK_THREADS) \
	    $$lengths > $(2)/sim.log 2>&1; \
	  echo $$? > $(2)/status
endef

# a run passes on exit status 0 with its pass line
passed = test "$$(cat $(1)/status)" = 0 && grep -q "$(2) PASS" $(1)/sim.log

.PHONY: check-scan-shift check-scan-shift-fails check-reset-x check-reset-x-fails
check-scan-shift:
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_BUILD))
	@grep -E '^chain|SCAN SHIFT|ERROR' $(SCAN_BUILD)/sim.log || tail -20 $(SCAN_BUILD)/sim.log
	@$(call passed,$(SCAN_BUILD),SCAN SHIFT) || { echo "FAIL scan shift, see $(SCAN_BUILD)/sim.log"; exit 1; }

# the first scan input of the netlist tied low, which cuts one chain
check-scan-shift-fails:
	@mkdir -p $(SCAN_BUILD)/cut
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_NETLIST) > $(SCAN_BUILD)/cut/netlist.v
	$(call scan_shift,$(SCAN_BUILD)/cut/netlist.v,$(SCAN_BUILD)/cut)
	@if $(call passed,$(SCAN_BUILD)/cut,SCAN SHIFT); then echo "passed the netlist with a cut chain"; exit 1; fi
	@grep -q 'SCAN SHIFT FAIL' $(SCAN_BUILD)/cut/sim.log || { tail -20 $(SCAN_BUILD)/cut/sim.log; echo "failed, but not on a chain"; exit 1; }
	@echo "fails as it should: $$(grep -m1 -o 'SCAN SHIFT FAIL.*' $(SCAN_BUILD)/cut/sim.log)"
	@grep '^chain' $(SCAN_BUILD)/cut/sim.log | grep -v ' 0 wrong     0 unknown'

# four-state run of sources $(1) in folder $(2), from the unknown state through both resets
define reset_x
	@mkdir -p $(2)
	@printf '%s\n' $(1) $(addprefix models/,$(addsuffix .sv,$(CHECK_MACROS))) models/icg_cell.sv scripts/reset_x_tb.sv > $(2)/files.f
	@$(POPPY) sim -f $(2)/files.f --top reset_x_tb --timescale 1ns/1ps --cache $(2)/cache --threads $(CHECK_THREADS) \
	  > $(2)/sim.log 2>&1; echo $$? > $(2)/status
endef

check-reset-x:
	$(call reset_x,$(CHECK_RTL),$(RESET_X_BUILD))
	@grep -E 'RESET X|ERROR' $(RESET_X_BUILD)/sim.log | head -12 || tail -20 $(RESET_X_BUILD)/sim.log
	@$(call passed,$(RESET_X_BUILD),RESET X) || { echo "FAIL reset X, see $(RESET_X_BUILD)/sim.log"; exit 1; }

# a copy of the RTL whose output register keeps its valid bit through reset
check-reset-x-fails:
	@rm -rf $(RESET_X_BUILD)/bad && mkdir -p $(RESET_X_BUILD)/bad/rtl
	@cp $(CHECK_RTL) $(RESET_X_BUILD)/bad/rtl/
	@grep -q "out_valid <= 1'b0;" $(RESET_X_BUILD)/bad/rtl/reorder_buffer.sv || { echo "reorder_buffer.sv has no reset of out_valid"; exit 1; }
	@sed -i "/out_valid <= 1'b0;/d" $(RESET_X_BUILD)/bad/rtl/reorder_buffer.sv
	$(call reset_x,$(patsubst rtl/%,$(RESET_X_BUILD)/bad/rtl/%,$(CHECK_RTL)),$(RESET_X_BUILD)/bad)
	@if $(call passed,$(RESET_X_BUILD)/bad,RESET X); then echo "passed the RTL without the reset of out_valid"; exit 1; fi
	@grep -q 'res_valid is unknown' $(RESET_X_BUILD)/bad/sim.log || { tail -20 $(RESET_X_BUILD)/bad/sim.log; echo "failed, but not on res_valid"; exit 1; }
	@echo "fails as it should: $$(grep -m1 'res_valid is unknown' $(RESET_X_BUILD)/bad/sim.log)"
