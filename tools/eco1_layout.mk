# change 1 (cache disable): the physical stages on the routed 1.0 database,
# from the edited netlist to the final files of release 1.1
ECO1_LAYOUT ?= $(ECO1_BUILD)/layout
ECO1_FINAL ?= $(ECO1_BUILD)/final
ECO1_PICTURES ?= $(ECO1_BUILD)/pictures
ECO1_THREADS ?= 4
ECO1_START = $(FLOW_BUILD)/13_eco.odb
ECO1_START_SPEF = $(FLOW_BUILD)/13_eco.spef
ECO1_CONSTRAINTS = $(ECO1_PROJECT)/constraints
ECO1_LAYOUT_COMMON = eco/layout/session.tcl eco/layout/config.tcl flow/config.tcl $(FLOW_COMMON)
ECO1_FINAL_VIEWS = $(ECO1_FINAL)/$(FLOW_TOP)

.PHONY: eco1 eco1-place eco1-stitch eco1-route eco1-repair eco1-finish eco1-timing

# layout stages: name, script, input, other files read, environment
define eco1_layout_stage
$(ECO1_LAYOUT)/keys/$(1).key: $(3) $$(ECO1_STARTED) flow-force
	@$$(FLOW_KEY) $$@ --sections design routing fill repair eco --text "$$(LAYPNR_VERSION)" "$(5)" \
	  --files eco/layout/$(2).tcl $$(ECO1_LAYOUT_COMMON) $(3) $$(ECO1_STARTED) $(4)

$(ECO1_LAYOUT)/$(1).odb: $(ECO1_LAYOUT)/keys/$(1).key
	@mkdir -p $(ECO1_LAYOUT)/logs
	@echo "eco1: $(1)"
	@start=$$$$(date +%s); \
	$(5) FLOW_BUILD=$(ECO1_LAYOUT) FLOW_THREADS=$(ECO1_THREADS) $$(LAYPNR) -exit eco/layout/$(2).tcl \
	  > $(ECO1_LAYOUT)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; grep -v '^read ' $(ECO1_LAYOUT)/logs/$(1).log | tail -30; exit 1; }; \
	echo $$$$(($$$$(date +%s) - start)) > $(ECO1_LAYOUT)/logs/$(1).seconds
	@grep -h '^place:\|^route:\|^repair' $(ECO1_LAYOUT)/logs/$(1).log || true
endef

# cells and nets of the 1.0 layout, against which each stage finds the change
# The 1.0 database is read by content, never made here, since its folder is
# shared: make final builds it.
$(ECO1_LAYOUT)/keys/start.key: flow-force
	@for file in $(ECO1_START) $(ECO1_START_SPEF); do \
	  test -f $$file || { echo "eco1: no $$file, make final builds the 1.0 layout"; exit 1; }; \
	done
	@$(FLOW_KEY) $@ --text "$(LAYPNR_VERSION)" --files eco/layout/start.tcl $(ECO1_LAYOUT_COMMON) $(ECO1_START)

$(ECO1_LAYOUT)/start.txt: $(ECO1_LAYOUT)/keys/start.key
	@mkdir -p $(ECO1_LAYOUT)/logs
	@echo "eco1: cells and nets of the 1.0 layout"
	@FLOW_BUILD=$(ECO1_LAYOUT) FLOW_THREADS=$(ECO1_THREADS) $(LAYPNR) -exit eco/layout/start.tcl \
	  > $(ECO1_LAYOUT)/logs/start.log 2>&1 || { rm -f $@; tail -20 $(ECO1_LAYOUT)/logs/start.log; exit 1; }

ECO1_STARTED = $(ECO1_LAYOUT)/start.txt $(ECO1_BUILD)/design.json
$(eval $(call eco1_layout_stage,2_place,place,$(ECO1_LAYOUT)/1_edit.odb,,))
$(eval $(call eco1_layout_stage,3_stitch,stitch,$(ECO1_LAYOUT)/2_place.odb,$(ECO1_CONSTRAINTS)/func.sdc $(ECO1_START_SPEF),))
$(eval $(call eco1_layout_stage,4_route,route,$(ECO1_LAYOUT)/3_stitch.odb,$(ECO1_CONSTRAINTS)/func.sdc,))
$(eval $(call eco1_layout_stage,5_repair_func,repair,$(ECO1_LAYOUT)/4_route.odb,$(ECO1_CONSTRAINTS)/func.sdc,ECO1_MODE=func))
$(eval $(call eco1_layout_stage,6_repair_shift,repair,$(ECO1_LAYOUT)/5_repair_func.odb,$(ECO1_CONSTRAINTS)/shift.sdc,ECO1_MODE=shift))
$(eval $(call eco1_layout_stage,7_finish,finish,$(ECO1_LAYOUT)/6_repair_shift.odb,,))

eco1-place: $(ECO1_LAYOUT)/2_place.odb
eco1-stitch: $(ECO1_LAYOUT)/3_stitch.odb
eco1-route: $(ECO1_LAYOUT)/4_route.odb
eco1-repair: $(ECO1_LAYOUT)/6_repair_shift.odb
eco1-finish: $(ECO1_LAYOUT)/7_finish.odb

# final files for sign-off, streamed and drawn as in the 1.0 flow
$(ECO1_FINAL_VIEWS).def: $(ECO1_LAYOUT)/7_finish.odb
	@mkdir -p $(ECO1_FINAL)
	cp $(ECO1_LAYOUT)/7_finish.def $@
	cp $(ECO1_LAYOUT)/7_finish.v $(ECO1_FINAL_VIEWS).v
	cp $(ECO1_LAYOUT)/reports/scan_chains.txt $(ECO1_FINAL)/scan_chains.txt

$(ECO1_FINAL_VIEWS).gds: $(ECO1_FINAL_VIEWS).def flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py $< $@ --platform $(FLOW_HOME)/platforms/asap7 --macros fakeram7_64x256 fakeram7_64x28 \
	  > $(ECO1_LAYOUT)/logs/stream.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/stream.log; exit 1; }
	@tail -1 $(ECO1_LAYOUT)/logs/stream.log

$(ECO1_PICTURES)/routed.png: $(ECO1_FINAL_VIEWS).def flow/picture.tcl
	@mkdir -p $(ECO1_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO1_LAYOUT)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/picture_routed.log; exit 1; }

# Each mode and corner of the final layout is timed in a session of its own.
# The functional session of a corner extracts the SPEF that the project's
# checks and the shift session read.
ECO1_VIEWS = func_ss shift_ss func_ff shift_ff
$(ECO1_LAYOUT)/reports/7_finish_views.txt: $(ECO1_LAYOUT)/7_finish.odb eco/layout/timing.tcl $(ECO1_BUILD)/design.json
	@mkdir -p $(ECO1_FINAL)
	@for view in $(ECO1_VIEWS); do \
	  ECO1_MODE=$${view%_*} ECO1_CORNER=$${view#*_} ECO1_STAGE=7_finish ECO1_SPEF=$(ECO1_FINAL_VIEWS)_$${view#*_}.spef \
	    FLOW_BUILD=$(ECO1_LAYOUT) FLOW_THREADS=$(ECO1_THREADS) $(LAYPNR) -exit eco/layout/timing.tcl \
	    > $(ECO1_LAYOUT)/logs/7_finish_$$view.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/7_finish_$$view.log; exit 1; }; \
	done
	@for view in $(ECO1_VIEWS); do \
	  echo "$$view $$(grep -h '^worst slack\|^tns' $(ECO1_LAYOUT)/reports/7_finish_$$view.txt | tr '\n' ' ')"; \
	done | tee $@

eco1-timing: $(ECO1_LAYOUT)/reports/7_finish_views.txt

eco1: $(ECO1_FINAL_VIEWS).gds $(ECO1_PICTURES)/routed.png $(ECO1_LAYOUT)/reports/7_finish_views.txt
	@cat $(ECO1_LAYOUT)/reports/changes.txt | sed -n '1,12p'
