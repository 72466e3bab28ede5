# change 2 (answer words at a core reset): synthesis of the patched RTL, the
# edit of each routed database, its final files, timing, hand-off views and
# checks, for the three levels that the change goes on
ECO2_LAYOUT_COMMON = eco/change2/layout/config.tcl eco/layout/session.tcl eco/layout/config.tcl flow/config.tcl $(FLOW_COMMON)
ECO2_THREADS ?= 4
ECO2_EQ_THREADS ?= 4
eco2_rtl = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# synthesis of a patched copy: build folder, its design file, constraints
# The patched RTL goes through the 1.0 recipe unchanged, so that its
# registers carry the names of the routed netlists.
define eco2_synth
$(1)/keys/synth.key: $(2) flow-force
	@$$(FLOW_KEY) $$@ --text "dot_units $$(DOT_UNITS)" "$$(GATESYN_VERSION)" --files tools/synth.tcl $(3)/func.sdc \
	  $$(call eco2_rtl,$(2))

$(1)/synth/$$(FLOW_TOP).v: $(1)/keys/synth.key
	@mkdir -p $(1)/logs $(1)/synth
	@echo "$(1): synthesis of the patched RTL, DOT_UNITS $$(DOT_UNITS)"
	@$$(GATESYN) tools/synth.tcl $(1)/synth $$(DOT_UNITS) $(3)/func.sdc $$(call eco2_rtl,$(2)) > $(1)/logs/synth.log 2>&1 \
	  || { rm -f $$@; tail -30 $(1)/logs/synth.log; exit 1; }
	@grep 'FLOW-040' $(1)/logs/synth.log
endef
$(eval $(call eco2_synth,$(ECO2_BUILD),$(ECO2_BUILD)/design.json,$(ECO2_BUILD)/project/constraints))
$(eval $(call eco2_synth,$(ECO1_ECO2_BUILD),$(ECO1_ECO2_BUILD)/design.json,$(ECO1_ECO2_BUILD)/project/constraints))

# A level: target prefix, build folder, start database, the make target
# that builds it, constraints, core period in ps, design file, synthesized
# netlist of its RTL, and the hand-off rules with their settings
define eco2_level
$(1)_LAYOUT = $(2)/layout
$(1)_FINAL = $(2)/final/$$(FLOW_TOP)
$(1)_ENV = ECO2_START=$(3) ECO2_CONSTRAINTS=$(5) CORE_PERIOD_PS=$(6) FLOW_BUILD=$(2)/layout FLOW_THREADS=$$(ECO2_THREADS)

.PHONY: $(1) $(1)-edit $(1)-timing $(1)-handoff $(1)-views $(1)-checks $(1)-equivalence $(1)-equivalence-fails

# cells and nets of the start layout, read by content
$(2)/layout/keys/start.key: flow-force
	@test -f $(3) || { echo "$(1): no $(3), make $(4) builds it"; exit 1; }
	@$$(FLOW_KEY) $$@ --text "$$(LAYPNR_VERSION)" --files eco/change2/layout/start.tcl $$(ECO2_LAYOUT_COMMON) $(3)

$(2)/layout/start.txt: $(2)/layout/keys/start.key
	@mkdir -p $(2)/layout/logs
	@echo "$(1): cells and nets of the start layout"
	@$$($(1)_ENV) $$(LAYPNR) -exit eco/change2/layout/start.tcl > $(2)/layout/logs/start.log 2>&1 \
	  || { rm -f $$@; tail -20 $(2)/layout/logs/start.log; exit 1; }

# the edit and its routing, then the changes and the written design
$(2)/layout/keys/1_edit.key: $(3) $(2)/layout/start.txt $(2)/design.json flow-force
	@$$(FLOW_KEY) $$@ --sections design routing --text "$$(LAYPNR_VERSION)" "period $(6)" \
	  --files eco/change2/layout/edit.tcl $$(ECO2_LAYOUT_COMMON) $(3) $(2)/layout/start.txt $(5)/func.sdc

$(2)/layout/keys/2_finish.key: $(2)/layout/1_edit.odb flow-force
	@$$(FLOW_KEY) $$@ --sections design --text "$$(LAYPNR_VERSION)" \
	  --files eco/change2/layout/finish.tcl $$(ECO2_LAYOUT_COMMON) $(2)/layout/1_edit.odb $(2)/layout/start.txt

$(2)/layout/1_edit.odb: $(2)/layout/keys/1_edit.key
	@echo "$(1): edit"
	@start=$$$$(date +%s); \
	$$($(1)_ENV) $$(LAYPNR) -exit eco/change2/layout/edit.tcl > $(2)/layout/logs/1_edit.log 2>&1 \
	  || { rm -f $$@; grep -v '^read ' $(2)/layout/logs/1_edit.log | tail -30; exit 1; }; \
	echo $$$$(($$$$(date +%s) - start)) > $(2)/layout/logs/1_edit.seconds
	@grep -h '^edit:\|^route:' $(2)/layout/logs/1_edit.log

$(2)/layout/2_finish.odb: $(2)/layout/keys/2_finish.key
	@echo "$(1): finish"
	@$$($(1)_ENV) $$(LAYPNR) -exit eco/change2/layout/finish.tcl > $(2)/layout/logs/2_finish.log 2>&1 \
	  || { rm -f $$@; grep -v '^read ' $(2)/layout/logs/2_finish.log | tail -30; exit 1; }

$(1)-edit: $(2)/layout/2_finish.odb

# final files, streamed and drawn as in the 1.0 flow
$$($(1)_FINAL).def: $(2)/layout/2_finish.odb
	@mkdir -p $(2)/final
	cp $(2)/layout/2_finish.def $$@
	cp $(2)/layout/2_finish.v $$($(1)_FINAL).v
	cp $(2)/layout/reports/scan_chains.txt $(2)/final/scan_chains.txt

$$($(1)_FINAL).gds: $$($(1)_FINAL).def flow/stream.py
	$$(KLAYOUT_PYTHON) flow/stream.py $$< $$@ --platform $$(FLOW_HOME)/platforms/asap7 --macros fakeram7_64x256 fakeram7_64x28 \
	  > $(2)/layout/logs/stream.log 2>&1 || { tail -20 $(2)/layout/logs/stream.log; exit 1; }
	@tail -1 $(2)/layout/logs/stream.log

# each mode and corner in a session of its own, the functional one of a
# corner extracting the SPEF
$(2)/layout/reports/2_finish_views.txt: $(2)/layout/2_finish.odb eco/change2/layout/timing.tcl $(2)/design.json
	@mkdir -p $(2)/final
	@for view in $$(ECO1_VIEWS); do \
	  $$($(1)_ENV) ECO2_MODE=$$$${view%_*} ECO2_CORNER=$$$${view#*_} ECO2_SPEF=$$($(1)_FINAL)_$$$${view#*_}.spef \
	    $$(LAYPNR) -exit eco/change2/layout/timing.tcl > $(2)/layout/logs/2_finish_$$$$view.log 2>&1 \
	    || { tail -20 $(2)/layout/logs/2_finish_$$$$view.log; exit 1; }; \
	done
	@for view in $$(ECO1_VIEWS); do \
	  echo "$$$$view $$$$(grep -h '^worst slack\|^tns' $(2)/layout/reports/2_finish_$$$$view.txt | tr '\n' ' ')"; \
	done | tee $$@

$(1)-timing: $(2)/layout/reports/2_finish_views.txt

$(1): $$($(1)_FINAL).gds $(2)/layout/reports/2_finish_views.txt $(8)
	@cat $(2)/layout/reports/edit.txt $(2)/layout/reports/changes.txt | sed -n '1,12p'

# hand-off views by the 1.1 rules, from this level's database, constraints
# and period
$(1)-handoff: $(2)/design.json $$($(1)_FINAL).gds $(2)/layout/reports/2_finish_views.txt
	@CORE_PERIOD_PS=$(6) $$(MAKE) --no-print-directory $(9)

$(1)-views: $(1)-handoff
	@mkdir -p views/$(notdir $(2))
	cp $$(addprefix $(2)/handoff/$$(FLOW_TOP),.lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib) \
	  $(2)/handoff/stage_delays.txt $(2)/handoff/fanout.txt views/$(notdir $(2))/

# the project's checks on the layout, against its own period
$(1)-checks: $(2)/design.json $(2)/layout/reports/2_finish_views.txt
	@$$(MAKE) --no-print-directory checks CHECKS_BUILD=$(2)/checks CHECK_DEF=$$($(1)_FINAL).def \
	  CHECK_NETLIST=$$($(1)_FINAL).v CHECK_SPEF=$$($(1)_FINAL)_ss.spef SCAN_NETLIST=$$($(1)_FINAL).v \
	  SCAN_CHAINS=$(2)/final/scan_chains.txt CHECK_PERIOD=$(6) CHECK_RTL="$$(call eco2_rtl,$(2)/design.json)"

# The edited netlist against the synthesis of its patched RTL, register by
# register, scan held off. The start netlist against the same synthesis
# must fail: it still clears the acknowledge at a core reset.
$(1)-equivalence: $$($(1)_FINAL).def $(8)
	$$(call eco2_eqcheck,$(2)/equivalence/edit,$(8),$$($(1)_FINAL).v,0)

$(1)-equivalence-fails: $(3) $(8)
	@test -f $(basename $(3)).v || { echo "$(1): no $(basename $(3)).v"; exit 1; }
	$$(call eco2_eqcheck,$(2)/equivalence/start,$(8),$(basename $(3)).v,1)
	@grep -q 'Found difference for PO: u_apb.acknowledge' $(2)/equivalence/start/eqcheck.log \
	  || { echo "$(1): the start netlist failed, but not at the acknowledge"; exit 1; }
	@echo "fails as it should: the start netlist against the patched synthesis, at the acknowledge"
endef

# folder, golden netlist, candidate layout netlist, exit status that passes
# Each proof runs in its own folder with its inputs one folder below, as the
# checker refuses inputs in its working folder.
define eco2_eqcheck
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(PYTHON) tools/eqcheck_netlist.py $(2) $(1)/in/golden.v
	@$(PYTHON) tools/eqcheck_netlist.py $(3) $(1)/in/candidate.v.stitched
	@grep -v '^ *FILLER\w* \w* ();$$' $(1)/in/candidate.v.stitched > $(1)/in/candidate.v && rm $(1)/in/candidate.v.stitched
	@! grep -q FILLER $(1)/in/candidate.v || { echo "$(1): a fill cell is left in an unexpected form"; exit 1; }
	@sed -e "s|LIBERTY_FILES|$(EQ_QUOTED)|" -e "s|^threads: .*|threads: $(ECO2_EQ_THREADS)|" tools/eqcheck_netlists.yaml > $(1)/job.yaml
	@cd $$(realpath $(1)) && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	echo $$(($$(date +%s) - start)) > seconds; \
	grep -o 'Verdict: .*' eqcheck.log | cut -c1-160; \
	if [ $$status -ne $(4) ]; then echo "eqcheck: exit $$status in $(1), $(4) expected"; exit 1; fi
endef

# hand-off views by the 1.1 rules, with the level's folder, constraints and
# period; the 1.0 level's shift views hold scan_en, as the 1.0 constraints do
eco2_handoff = eco1-handoff ECO1_HANDOFF=$(1)/handoff ECO1_HANDOFF_BUILD=$(1)/layout ECO1_HANDOFF_STAGE=2_finish \
  ECO1_HANDOFF_DEF=$(1)/final/$(FLOW_TOP).def ECO1_HANDOFF_GDS=$(1)/final/$(FLOW_TOP).gds ECO1_HANDOFF_TARGET=$(2)-handoff \
  ECO1_HANDOFF_CONSTRAINTS=$(3) CHECK_PERIOD=$(4) $(5)
ECO2_HANDOFF = $(call eco2_handoff,$(ECO2_BUILD),eco2,$(ECO2_BUILD)/project/constraints,943,ECO1_HANDOFF_SCAN_EN=held)
ECO2_SYNTH = $(ECO2_BUILD)/synth/$(FLOW_TOP).v
ECO1_ECO2_SYNTH = $(ECO1_ECO2_BUILD)/synth/$(FLOW_TOP).v
ECO1_ECO2_CONSTRAINTS = $(ECO1_ECO2_BUILD)/project/constraints
ECO1_ECO2_HANDOFF = $(call eco2_handoff,$(ECO1_ECO2_BUILD),eco1-eco2,$(ECO1_ECO2_CONSTRAINTS),943)
G1150_ECO2_HANDOFF = $(call eco2_handoff,$(G1150_ECO2_BUILD),g1150-eco2,$(ECO1_ECO2_CONSTRAINTS),$(G1150_PERIOD))

$(eval $(call eco2_level,eco2,$(ECO2_BUILD),$(FLOW_BUILD)/13_eco.odb,final,$(ECO2_BUILD)/project/constraints,943,$(ECO2_BUILD)/design.json,$(ECO2_SYNTH),$(ECO2_HANDOFF)))
$(eval $(call eco2_level,eco1-eco2,$(ECO1_ECO2_BUILD),$(ECO1_LAYOUT)/7_finish.odb,eco1,$(ECO1_ECO2_CONSTRAINTS),943,$(ECO1_ECO2_BUILD)/design.json,$(ECO1_ECO2_SYNTH),$(ECO1_ECO2_HANDOFF)))
$(eval $(call eco2_level,g1150-eco2,$(G1150_ECO2_BUILD),$(G1150_BUILD)/layout/3_finish.odb,g1150,$(ECO1_ECO2_CONSTRAINTS),$(G1150_PERIOD),$(G1150_ECO2_BUILD)/design.json,$(ECO1_ECO2_SYNTH),$(G1150_ECO2_HANDOFF)))
