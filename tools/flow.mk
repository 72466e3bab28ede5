GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

FLOW_BUILD ?= $(BUILD)/flow
FLOW_THREADS ?= 8
FLOW_HOOKS = tools/hooks
export FLOW_BUILD FLOW_THREADS FLOW_HOOKS

FLOW_TOP = solleret_itu
FLOW_SDC = constraints/func.sdc
FLOW_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON = flow/session.tcl flow/key.py $(wildcard $(FLOW_HOOKS)/*.tcl)
FLOW_KEY = $(PYTHON) flow/key.py
FLOW_NETLIST = $(FLOW_BUILD)/synth/$(FLOW_TOP).v
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

.PHONY: flow-force
flow-force:

# synthesis
$(FLOW_BUILD)/keys/synth.key: flow-force
	@$(FLOW_KEY) $@ --text "dot_units $(DOT_UNITS)" "$(GATESYN_VERSION)" --files tools/synth.tcl $(FLOW_SDC) $(FLOW_RTL)

$(FLOW_NETLIST): $(FLOW_BUILD)/keys/synth.key
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/synth
	@echo "flow: synthesis, DOT_UNITS $(DOT_UNITS)"
	@start=$$(date +%s); \
	$(GATESYN) tools/synth.tcl $(FLOW_BUILD)/synth $(DOT_UNITS) $(FLOW_SDC) $(FLOW_RTL) > $(FLOW_BUILD)/logs/synth.log 2>&1 \
	  || { rm -f $@; tail -30 $(FLOW_BUILD)/logs/synth.log; exit 1; }; \
	echo $$(($$(date +%s) - start)) > $(FLOW_BUILD)/logs/synth.seconds
	@grep 'FLOW-040' $(FLOW_BUILD)/logs/synth.log

# layout stages: name, script, input, sections of flow/config.tcl, constraints
define flow_stage
$(FLOW_BUILD)/keys/$(1).key: $(3) flow-force
	@$$(FLOW_KEY) $$@ --sections $(4) --text "$$(LAYPNR_VERSION)" --files flow/$(2).tcl $$(FLOW_COMMON) $(3) $(5)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/keys/$(1).key
	@mkdir -p $$(FLOW_BUILD)/logs
	@echo "flow: $(1)"
	@start=$$$$(date +%s); \
	$$(LAYPNR) -exit flow/$(2).tcl > $$(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; grep -v '^read ' $$(FLOW_BUILD)/logs/$(1).log | tail -30; exit 1; }; \
	echo $$$$(($$$$(date +%s) - start)) > $$(FLOW_BUILD)/logs/$(1).seconds
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(FLOW_NETLIST),design floorplan taps scan,$(FLOW_SDC)))
$(eval $(call flow_stage,2_macros,macros,$(FLOW_BUILD)/1_floorplan.odb,design macros pins scan,))
$(eval $(call flow_stage,3_taps,taps,$(FLOW_BUILD)/2_macros.odb,design taps macros,))
$(eval $(call flow_stage,4_grid,grid,$(FLOW_BUILD)/3_taps.odb,design grid macros,))
$(eval $(call flow_stage,5_scan_swap,scan_swap,$(FLOW_BUILD)/4_grid.odb,design scan,))
$(eval $(call flow_stage,6_place,place,$(FLOW_BUILD)/5_scan_swap.odb,design place routing,$(FLOW_SDC)))
$(eval $(call flow_stage,7_scan_stitch,scan_stitch,$(FLOW_BUILD)/6_place.odb,design scan,$(FLOW_SDC)))
$(eval $(call flow_stage,8_detail,detail,$(FLOW_BUILD)/7_scan_stitch.odb,design repair routing,$(FLOW_SDC)))
$(eval $(call flow_stage,9_cts,cts,$(FLOW_BUILD)/8_detail.odb,design repair routing cts,$(FLOW_SDC)))
$(eval $(call flow_stage,10_groute,groute,$(FLOW_BUILD)/9_cts.odb,design repair routing cts groute,$(FLOW_SDC)))
$(eval $(call flow_stage,11_route,route,$(FLOW_BUILD)/10_groute.odb,design routing,$(FLOW_SDC)))
$(eval $(call flow_stage,12_fill,fill,$(FLOW_BUILD)/11_route.odb,design fill,))
$(eval $(call flow_stage,13_eco,eco,$(FLOW_BUILD)/12_fill.odb,design repair routing fill eco,$(FLOW_SDC)))

# Each corner and mode of a stage is timed in a session of its own, since
# the layout tool gives a fast corner slow delays when several are loaded.
FLOW_VIEWS = func_ss func_ff shift_ss shift_ff
define flow_views
$(FLOW_BUILD)/reports/$(1)_views.txt: $(FLOW_BUILD)/$(1).odb flow/corner_timing.tcl constraints/func.sdc constraints/shift.sdc
	@for view in $$(FLOW_VIEWS); do \
	  TIMING_STAGE=$(1) TIMING_MODE=$$$${view%_*} TIMING_CORNER=$$$${view#*_} \
	    $$(LAYPNR) -exit flow/corner_timing.tcl > $$(FLOW_BUILD)/logs/$(1)_$$$$view.log 2>&1 \
	    || { tail -20 $$(FLOW_BUILD)/logs/$(1)_$$$$view.log; exit 1; }; \
	done
	@for view in $$(FLOW_VIEWS); do \
	  echo "$$$$view $$$$(grep -h '^worst slack\|^tns' $$(FLOW_BUILD)/reports/$(1)_$$$$view.txt | tr '\n' ' ')"; \
	done | tee $$@
endef
$(eval $(call flow_views,9_cts))
$(eval $(call flow_views,10_groute))
$(eval $(call flow_views,11_route))
$(eval $(call flow_views,13_eco))

.PHONY: synth floorplan macros taps grid scan_swap place scan_stitch detail cts groute route fill eco final
synth: $(FLOW_NETLIST)
floorplan: $(FLOW_BUILD)/1_floorplan.odb
macros: $(FLOW_BUILD)/2_macros.odb
taps: $(FLOW_BUILD)/3_taps.odb
grid: $(FLOW_BUILD)/4_grid.odb
scan_swap: $(FLOW_BUILD)/5_scan_swap.odb
place: $(FLOW_BUILD)/6_place.odb
scan_stitch: $(FLOW_BUILD)/7_scan_stitch.odb
detail: $(FLOW_BUILD)/8_detail.odb
cts: $(FLOW_BUILD)/9_cts.odb $(FLOW_BUILD)/reports/9_cts_views.txt
groute: $(FLOW_BUILD)/10_groute.odb $(FLOW_BUILD)/reports/10_groute_views.txt
route: $(FLOW_BUILD)/11_route.odb $(FLOW_BUILD)/reports/11_route_views.txt
fill: $(FLOW_BUILD)/12_fill.odb
eco: $(FLOW_BUILD)/13_eco.odb $(FLOW_BUILD)/reports/13_eco_views.txt

# final views for sign-off: DEF and netlist of the ECO stage, and a GDS
# streamed by KLayout from that DEF with the kit's cell layouts
FLOW_FINAL = $(FLOW_BUILD)/final
final: $(FLOW_FINAL)/$(FLOW_TOP).gds $(FLOW_BUILD)/pictures/routed.png

$(FLOW_FINAL)/$(FLOW_TOP).def: $(FLOW_BUILD)/13_eco.odb
	@mkdir -p $(FLOW_FINAL)
	cp $(FLOW_BUILD)/13_eco.def $@
	cp $(FLOW_BUILD)/13_eco.v $(FLOW_FINAL)/$(FLOW_TOP).v

$(FLOW_FINAL)/$(FLOW_TOP).gds: $(FLOW_FINAL)/$(FLOW_TOP).def flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py $< $@ --platform $(FLOW_HOME)/platforms/asap7 --macros fakeram7_64x256 fakeram7_64x28 \
	  > $(FLOW_BUILD)/logs/stream.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/stream.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/stream.log

$(FLOW_BUILD)/pictures/routed.png: $(FLOW_FINAL)/$(FLOW_TOP).def flow/picture.tcl
	@mkdir -p $(FLOW_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/picture_routed.log; exit 1; }

# Each fault, planted in a copy of one stage's input, must stop that stage
# with the message that names it.
FAULTS = $(FLOW_BUILD)/faults

.PHONY: flow-fails
flow-fails: $(FLOW_BUILD)/7_scan_stitch.odb
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	@sed '$$a set_false_path -hold -through [get_pins no_such_cell/A]' $(FLOW_SDC) > $(FAULTS)/nothing.sdc
	@grep -v 'res_out$$' $(FLOW_SDC) > $(FAULTS)/unconstrained.sdc
	@sed 's|^set design(func_sdc) .*|set design(func_sdc) $(FAULTS)/nothing.sdc|' flow/config.tcl > $(FAULTS)/nothing.tcl
	@sed 's|^set design(func_sdc) .*|set design(func_sdc) $(FAULTS)/unconstrained.sdc|' flow/config.tcl > $(FAULTS)/unconstrained.tcl
	@sed 's|^set macros(halo) .*|set macros(halo) -30.0|' flow/config.tcl > $(FAULTS)/macro.tcl
	@sed 's|^set grid(power_pins) .*|set grid(power_pins) {^VDDX$$}|' flow/config.tcl > $(FAULTS)/supply.tcl
	@for fault in "nothing|place|5_scan_swap|matches nothing" "unconstrained|scan_stitch|6_place|constraints leave gaps" \
	              "macro|macros|1_floorplan|overlap" "supply|grid|3_taps|is not connected"; do \
	  IFS='|'; set -- $$fault; unset IFS; name=$$1; script=$$2; input=$$3; message=$$4; \
	  mkdir -p $(FAULTS)/$$name; cp $(FLOW_BUILD)/$$input.odb $(FAULTS)/$$name/; \
	  if FLOW_BUILD=$(FAULTS)/$$name FLOW_CONFIG=$(FAULTS)/$$name.tcl $(LAYPNR) -exit flow/$$script.tcl > $(FAULTS)/$$name.log 2>&1; then \
	    echo "the $$script stage passed the fault $$name"; exit 1; fi; \
	  grep -q "$$message" $(FAULTS)/$$name.log || { echo "the $$script stage failed on $$name, but not with '$$message'"; exit 1; }; \
	  echo "fails as it should: $$name ($$script: $$message)"; \
	done
	@sed 's|^set floorplan(utilization_band) .*|set floorplan(utilization_band) {0.60 0.65}|' flow/config.tcl > $(FAULTS)/band.tcl
	@mkdir -p $(FAULTS)/band/synth && cp $(FLOW_NETLIST) $(FAULTS)/band/synth/
	@if FLOW_BUILD=$(FAULTS)/band FLOW_CONFIG=$(FAULTS)/band.tcl $(LAYPNR) -exit flow/floorplan.tcl > $(FAULTS)/band.log 2>&1; then \
	  echo "the floorplan stage passed a netlist outside the utilization band"; exit 1; fi
	@grep -q "FLOW-013" $(FAULTS)/band.log || { echo "the floorplan stage failed on band, but not with FLOW-013"; exit 1; }
	@echo "fails as it should: band (floorplan: FLOW-013, utilization outside the band)"

# pictures of a stage's DEF, drawn by the open tools
.PHONY: pictures
pictures: $(FLOW_BUILD)/8_detail.odb
	@mkdir -p $(FLOW_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LAYERS="" PICTURE_DEF=$(FLOW_BUILD)/2_macros.def PICTURE_PNG=$(FLOW_BUILD)/pictures/floorplan.png \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_floorplan.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LAYERS="M5 M6 M7 M8 M9" PICTURE_DEF=$(FLOW_BUILD)/4_grid.def PICTURE_PNG=$(FLOW_BUILD)/pictures/grid.png \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_grid.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LAYERS="" PICTURE_DEF=$(FLOW_BUILD)/8_detail.def PICTURE_PNG=$(FLOW_BUILD)/pictures/placed.png \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_placed.log 2>&1

# equivalence of the stitched netlist with the RTL, with scan held off
EQ_DIR = $(FLOW_BUILD)/eqcheck
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
            INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
            SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(EQ_LIB_DIR)/fakeram7_64x256.lib $(EQ_LIB_DIR)/fakeram7_64x28.lib
EQ_QUOTED = $(subst $() ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))
comma = ,

.PHONY: equivalence
equivalence: $(FLOW_BUILD)/7_scan_stitch.odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "flow: equivalence of the stitched netlist"
	@$(GATESYN) ref --top $(FLOW_TOP) -G DOT_UNITS=$(DOT_UNITS) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(FLOW_RTL) > $(FLOW_BUILD)/logs/eqcheck_reference.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/eqcheck_reference.log; exit 1; }
	@$(PYTHON) tools/eqcheck_netlist.py $(FLOW_BUILD)/7_scan_stitch.v $(EQ_DIR)/in/netlist.v
	@cp -r $(FLOW_BUILD)/synth/stages $(EQ_DIR)/in/stages
	@sed "s|LIBERTY_FILES|$(EQ_QUOTED)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	echo $$(($$(date +%s) - start)) > ../logs/eqcheck.seconds; \
	grep -o 'Verdict: .*' eqcheck.log | cut -c1-160; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi
