# the 1.15 GHz grade: threshold swap and hold repair on the routed 1.1
# database, then its final files, views and hand-off by the 1.1 scripts
G1150_LAYOUT = $(G1150_BUILD)/layout
G1150_FINAL = $(G1150_BUILD)/final
G1150_PICTURES = $(G1150_BUILD)/pictures
G1150_THREADS ?= 4
G1150_START = $(ECO1_LAYOUT)/7_finish.odb
G1150_START_SPEF = $(ECO1_FINAL_VIEWS)_ss.spef
G1150_CONSTRAINTS = $(ECO1_PROJECT)/constraints
G1150_COMMON = grade/layout/config.tcl eco/layout/session.tcl eco/layout/config.tcl flow/config.tcl $(FLOW_COMMON)
G1150_ENV = CORE_PERIOD_PS=$(G1150_PERIOD) FLOW_BUILD=$(G1150_LAYOUT) FLOW_THREADS=$(G1150_THREADS)
G1150_VIEWS = $(G1150_FINAL)/$(FLOW_TOP)

.PHONY: g1150 g1150-swap g1150-hold g1150-finish g1150-timing g1150-handoff g1150-views

# The 1.1 database is read by content and made by make eco1, whose timing
# views write its SPEF, and the patched copy holds the constraints.
$(G1150_START_SPEF): $(ECO1_LAYOUT)/reports/7_finish_views.txt ;
$(G1150_CONSTRAINTS)/func.sdc: $(ECO1_BUILD)/design.json ;

$(G1150_LAYOUT)/keys/start.key: flow-force
	@for file in $(G1150_START) $(G1150_START_SPEF); do \
	  test -f $$file || { echo "g1150: no $$file, make eco1 builds the 1.1 layout"; exit 1; }; \
	done
	@$(FLOW_KEY) $@ --text "$(LAYPNR_VERSION)" --files grade/layout/start.tcl $(G1150_COMMON) $(G1150_START)

$(G1150_LAYOUT)/start.txt: $(G1150_LAYOUT)/keys/start.key
	@mkdir -p $(G1150_LAYOUT)/logs
	@echo "g1150: cells and nets of the 1.1 layout"
	@$(G1150_ENV) $(LAYPNR) -exit grade/layout/start.tcl > $(G1150_LAYOUT)/logs/start.log 2>&1 \
	  || { rm -f $@; tail -20 $(G1150_LAYOUT)/logs/start.log; exit 1; }

# layout stages: name, script, input, other files read
define g1150_stage
$(G1150_LAYOUT)/keys/$(1).key: $(3) $(G1150_LAYOUT)/start.txt flow-force
	@$$(FLOW_KEY) $$@ --sections design routing fill repair eco --text "$$(LAYPNR_VERSION)" "period $(G1150_PERIOD)" \
	  --files grade/layout/$(2).tcl $$(G1150_COMMON) $(3) $(G1150_LAYOUT)/start.txt $(4)

$(G1150_LAYOUT)/$(1).odb: $(G1150_LAYOUT)/keys/$(1).key
	@mkdir -p $(G1150_LAYOUT)/logs
	@echo "g1150: $(1)"
	@start=$$$$(date +%s); \
	$(G1150_ENV) $$(LAYPNR) -exit grade/layout/$(2).tcl > $(G1150_LAYOUT)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; grep -v '^read ' $(G1150_LAYOUT)/logs/$(1).log | tail -30; exit 1; }; \
	echo $$$$(($$$$(date +%s) - start)) > $(G1150_LAYOUT)/logs/$(1).seconds
	@grep -h '^swap:\|^hold:' $(G1150_LAYOUT)/logs/$(1).log || true
endef
$(eval $(call g1150_stage,1_swap,swap,$(G1150_START),$(G1150_START_SPEF) $(G1150_CONSTRAINTS)/func.sdc))
$(eval $(call g1150_stage,2_hold,hold,$(G1150_LAYOUT)/1_swap.odb,$(G1150_CONSTRAINTS)/func.sdc))
$(eval $(call g1150_stage,3_finish,finish,$(G1150_LAYOUT)/2_hold.odb,))

g1150-swap: $(G1150_LAYOUT)/1_swap.odb
g1150-hold: $(G1150_LAYOUT)/2_hold.odb
g1150-finish: $(G1150_LAYOUT)/3_finish.odb

# final files, streamed and drawn as in the 1.0 flow
$(G1150_VIEWS).def: $(G1150_LAYOUT)/3_finish.odb
	@mkdir -p $(G1150_FINAL)
	cp $(G1150_LAYOUT)/3_finish.def $@
	cp $(G1150_LAYOUT)/3_finish.v $(G1150_VIEWS).v
	cp $(G1150_LAYOUT)/reports/scan_chains.txt $(G1150_FINAL)/scan_chains.txt

$(G1150_VIEWS).gds: $(G1150_VIEWS).def flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py $< $@ --platform $(FLOW_HOME)/platforms/asap7 --macros fakeram7_64x256 fakeram7_64x28 \
	  > $(G1150_LAYOUT)/logs/stream.log 2>&1 || { tail -20 $(G1150_LAYOUT)/logs/stream.log; exit 1; }
	@tail -1 $(G1150_LAYOUT)/logs/stream.log

$(G1150_PICTURES)/routed.png: $(G1150_VIEWS).def flow/picture.tcl
	@mkdir -p $(G1150_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(G1150_LAYOUT)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(G1150_LAYOUT)/logs/picture_routed.log; exit 1; }

# Each mode and corner is timed in a session of its own by the 1.1 script,
# whose functional session of a corner extracts the SPEF.
$(G1150_LAYOUT)/reports/3_finish_views.txt: $(G1150_LAYOUT)/3_finish.odb eco/layout/timing.tcl $(G1150_BUILD)/design.json
	@mkdir -p $(G1150_FINAL)
	@for view in $(ECO1_VIEWS); do \
	  $(G1150_ENV) ECO1_MODE=$${view%_*} ECO1_CORNER=$${view#*_} ECO1_STAGE=3_finish ECO1_SPEF=$(G1150_VIEWS)_$${view#*_}.spef \
	    $(LAYPNR) -exit eco/layout/timing.tcl > $(G1150_LAYOUT)/logs/3_finish_$$view.log 2>&1 \
	    || { tail -20 $(G1150_LAYOUT)/logs/3_finish_$$view.log; exit 1; }; \
	done
	@for view in $(ECO1_VIEWS); do \
	  echo "$$view $$(grep -h '^worst slack\|^tns' $(G1150_LAYOUT)/reports/3_finish_$$view.txt | tr '\n' ' ')"; \
	done | tee $@

g1150-timing: $(G1150_LAYOUT)/reports/3_finish_views.txt

g1150: $(G1150_VIEWS).gds $(G1150_PICTURES)/routed.png $(G1150_LAYOUT)/reports/3_finish_views.txt
	@sed -n '1,14p' $(G1150_LAYOUT)/reports/changes.txt

# hand-off views by the 1.1 rules, from the grade's database and period
G1150_HANDOFF = $(G1150_BUILD)/handoff
G1150_HANDOFF_SETTINGS = ECO1_HANDOFF=$(G1150_HANDOFF) ECO1_HANDOFF_BUILD=$(G1150_LAYOUT) ECO1_HANDOFF_STAGE=3_finish \
  ECO1_HANDOFF_DEF=$(G1150_VIEWS).def ECO1_HANDOFF_GDS=$(G1150_VIEWS).gds ECO1_HANDOFF_TARGET=g1150-handoff \
  CHECK_PERIOD=$(G1150_PERIOD)

g1150-handoff: $(G1150_BUILD)/design.json
	@CORE_PERIOD_PS=$(G1150_PERIOD) $(MAKE) --no-print-directory eco1-handoff $(G1150_HANDOFF_SETTINGS)

g1150-views: g1150-handoff
	@mkdir -p views/g1150
	cp $(addprefix $(G1150_HANDOFF)/$(FLOW_TOP),.lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib) \
	  $(G1150_HANDOFF)/stage_delays.txt $(G1150_HANDOFF)/fanout.txt views/g1150/

# how much of each rail's drop the straps above M7 carry (outside sign-off)
.PHONY: g1150-ir-probe
g1150-ir-probe: $(G1150_LAYOUT)/reports/3_finish_views.txt
	@mkdir -p $(G1150_BUILD)/ir_probe
	@CORE_PERIOD_PS=$(G1150_PERIOD) PROBE_DB=$(G1150_LAYOUT)/3_finish.odb PROBE_SDC=$(G1150_CONSTRAINTS)/func.sdc \
	  PROBE_SPEF=$(G1150_VIEWS)_ss.spef PROBE_OUT=$(G1150_BUILD)/ir_probe/drop.txt \
	  $(LAYPNR) -threads 2 -exit grade/ir_probe.tcl > $(G1150_BUILD)/ir_probe/probe.log 2>&1 \
	  || { tail -20 $(G1150_BUILD)/ir_probe/probe.log; exit 1; }
	@cat $(G1150_BUILD)/ir_probe/drop.txt

# worst setup path of each port interface, for the grade's run record
.PHONY: g1150-port-paths
g1150-port-paths: $(G1150_LAYOUT)/reports/3_finish_views.txt
	@$(G1150_ENV) PORT_SPEF=$(G1150_VIEWS)_ss.spef $(LAYPNR) -exit grade/port_paths.tcl > $(G1150_LAYOUT)/logs/port_paths.log 2>&1 \
	  || { tail -20 $(G1150_LAYOUT)/logs/port_paths.log; exit 1; }
	@cat $(G1150_LAYOUT)/reports/port_paths.txt
