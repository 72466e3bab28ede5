ECO1_SYNTH = $(ECO1_BUILD)/synth
ECO1_NETLIST = $(ECO1_SYNTH)/$(FLOW_TOP).v
ECO1_SDC = $(ECO1_PROJECT)/constraints/func.sdc
ECO1_RTL_LIST = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_BUILD)/design.json

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

# synthesis
# The patched RTL goes through the 1.0 recipe unchanged, so that its
# registers carry the same names as those of the routed 1.0 netlist.
$(ECO1_BUILD)/keys/synth.key: $(ECO1_BUILD)/design.json flow-force
	@$(FLOW_KEY) $@ --text "dot_units $(DOT_UNITS)" "$(GATESYN_VERSION)" --files tools/synth.tcl $(ECO1_SDC) $$($(ECO1_RTL_LIST))

$(ECO1_NETLIST): $(ECO1_BUILD)/keys/synth.key
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_SYNTH)
	@echo "eco1: synthesis of the patched RTL, DOT_UNITS $(DOT_UNITS)"
	@$(GATESYN) tools/synth.tcl $(ECO1_SYNTH) $(DOT_UNITS) $(ECO1_SDC) $$($(ECO1_RTL_LIST)) > $(ECO1_BUILD)/logs/synth.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO1_BUILD)/logs/synth.log; exit 1; }
	@grep 'FLOW-040' $(ECO1_BUILD)/logs/synth.log

# equivalence, scan held off
# Each proof runs in its own folder with its inputs one folder below, as the
# checker refuses inputs in its working folder.
ECO1_EQ = $(ECO1_BUILD)/equivalence
ECO1_EQ_THREADS ?= 4

define eco1_reference
	@rm -rf $(ECO1_EQ)/$(1) && mkdir -p $(ECO1_EQ)/$(1)/in $(ECO1_BUILD)/logs
	@$(GATESYN) ref --top $(FLOW_TOP) -G DOT_UNITS=$(DOT_UNITS) $(addprefix --lib ,$(EQ_LIBS)) $(2) \
	  --findings $(ECO1_EQ)/$(1)/in/reference.findings -o $(ECO1_EQ)/$(1)/in/reference.v $$($(ECO1_RTL_LIST)) \
	  > $(ECO1_BUILD)/logs/eqcheck_$(1)_reference.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/logs/eqcheck_$(1)_reference.log; exit 1; }
	@cp -r $(ECO1_SYNTH)/stages $(ECO1_EQ)/$(1)/in/stages
endef

# the layout netlist without scan outputs, fill and taps
define eco1_layout_netlist
	@$(PYTHON) tools/eqcheck_netlist.py $(1) $(2).stitched
	@grep -v '^ *FILLER\w* \w* ();$$' $(2).stitched > $(2) && rm $(2).stitched
	@! grep -q FILLER $(2) || { echo "$(2): a fill cell is left in an unexpected form"; exit 1; }
endef

# folder, job template, exit status that passes
define eco1_eqcheck
	@sed -e "s|LIBERTY_FILES|$(EQ_QUOTED)|" -e "s|^threads: .*|threads: $(ECO1_EQ_THREADS)|" $(2) > $(ECO1_EQ)/$(1)/job.yaml
	@cd $$(realpath $(ECO1_EQ)/$(1)) && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	echo $$(($$(date +%s) - start)) > seconds; \
	grep -o 'Verdict: .*' eqcheck.log | cut -c1-160; \
	if [ $$status -ne $(or $(3),0) ]; then echo "eqcheck: exit $$status in $(1), $(or $(3),0) expected"; exit 1; fi
endef

.PHONY: eco1-synth-equivalence
eco1-synth-equivalence: $(ECO1_NETLIST)
	@echo "eco1: equivalence of the patched synthesis with the patched RTL"
	$(call eco1_reference,synth,)
	@cp $(ECO1_NETLIST) $(ECO1_EQ)/synth/in/netlist.v
	$(call eco1_eqcheck,synth,tools/eqcheck.yaml)

# netlist edit of the routed 1.0 database
ECO1_LAYOUT = $(ECO1_BUILD)/layout
ECO1_BASE = $(FLOW_BUILD)/13_eco
ECO1_CELL_LIBS = $(filter-out $(EQ_LIB_DIR)/fakeram%,$(EQ_LIBS))
Z3 ?= z3

.PHONY: eco1-edit
eco1-edit: $(ECO1_LAYOUT)/1_edit.odb

$(ECO1_BUILD)/keys/edit.key: $(ECO1_BASE).odb $(ECO1_NETLIST) flow-force
	@$(FLOW_KEY) $@ --text "$(LAYPNR_VERSION)" --files eco/layout/edit.tcl eco/find_cut.py $(FLOW_COMMON) \
	  $(ECO1_BASE).odb $(ECO1_BASE).v $(ECO1_NETLIST)

$(ECO1_LAYOUT)/1_edit.odb: $(ECO1_BUILD)/keys/edit.key
	@mkdir -p $(ECO1_LAYOUT) $(ECO1_BUILD)/logs
	@echo "eco1: cut points of the lookup"
	@$(PYTHON) eco/find_cut.py $(ECO1_BASE).v $(ECO1_LAYOUT)/cut.tcl --liberty $(ECO1_CELL_LIBS) --z3 $(Z3) \
	  > $(ECO1_BUILD)/logs/find_cut.log 2>&1 || { rm -f $@ $(ECO1_LAYOUT)/cut.tcl; cat $(ECO1_BUILD)/logs/find_cut.log; exit 1; }
	@cat $(ECO1_BUILD)/logs/find_cut.log
	@echo "eco1: netlist edit"
	@FLOW_BUILD=$(ECO1_LAYOUT) FLOW_THREADS=4 ECO1_BASE=$(ECO1_BASE).odb ECO1_CUT=$(ECO1_LAYOUT)/cut.tcl ECO1_SYNTH_NETLIST=$(ECO1_NETLIST) \
	  $(LAYPNR) -exit eco/layout/edit.tcl > $(ECO1_BUILD)/logs/edit.log 2>&1 \
	  || { rm -f $@; grep -v '^read ' $(ECO1_BUILD)/logs/edit.log | tail -30; exit 1; }
	@head -1 $(ECO1_LAYOUT)/reports/edit.txt

# The edited netlist has scan chains, which neither the RTL nor the patched
# synthesis has, so both sides lose their scan outputs.
.PHONY: eco1-edit-equivalence eco1-edit-synth-equivalence
eco1-edit-equivalence: $(ECO1_LAYOUT)/1_edit.odb $(ECO1_NETLIST)
	@echo "eco1: equivalence of the edited netlist with the patched RTL"
	$(call eco1_reference,edit,--remove-port scan_out)
	$(call eco1_layout_netlist,$(ECO1_LAYOUT)/1_edit.v,$(ECO1_EQ)/edit/in/netlist.v)
	$(call eco1_eqcheck,edit,tools/eqcheck.yaml)

# register by register, as the sign-off command pairs them
eco1-edit-synth-equivalence: $(ECO1_LAYOUT)/1_edit.odb $(ECO1_NETLIST)
	@echo "eco1: equivalence of the edited netlist with the patched synthesis"
	@rm -rf $(ECO1_EQ)/netlists && mkdir -p $(ECO1_EQ)/netlists/in
	@$(PYTHON) tools/eqcheck_netlist.py $(ECO1_NETLIST) $(ECO1_EQ)/netlists/in/golden.v
	$(call eco1_layout_netlist,$(ECO1_LAYOUT)/1_edit.v,$(ECO1_EQ)/netlists/in/candidate.v)
	$(call eco1_eqcheck,netlists,tools/eqcheck_netlists.yaml)

# Each fault must fail its check: a control bit read inverted in the lookup
# fails the netlist proof, and a found_state bit computed wrongly leaves the
# cut finder without its net.
.PHONY: eco1-edit-fails
eco1-edit-fails: $(ECO1_LAYOUT)/1_edit.odb $(ECO1_NETLIST)
	@rm -rf $(ECO1_EQ)/fault && mkdir -p $(ECO1_EQ)/fault/in
	@$(PYTHON) tools/eqcheck_netlist.py $(ECO1_NETLIST) $(ECO1_EQ)/fault/in/golden.v
	$(call eco1_layout_netlist,$(ECO1_LAYOUT)/1_edit.v,$(ECO1_EQ)/fault/in/edited.v)
	@sed '/ eco1_not_stale (/s/\.A1(eco1_cache_disable)/.A1(eco1_control_n)/' $(ECO1_EQ)/fault/in/edited.v > $(ECO1_EQ)/fault/in/candidate.v
	@! cmp -s $(ECO1_EQ)/fault/in/edited.v $(ECO1_EQ)/fault/in/candidate.v || { echo "the fault was not planted"; exit 1; }
	@rm $(ECO1_EQ)/fault/in/edited.v
	$(call eco1_eqcheck,fault,tools/eqcheck_netlists.yaml,1)
	@echo "fails as it should: the lookup reading the control bit inverted"
	@driver=$$(sed -n 's/^set cut(found_state1,driver) {\(.*\)}$$/\1/p' $(ECO1_LAYOUT)/cut.tcl); \
	sed "s/^ NAND2x1_ASAP7_75t_SL $$driver (/ NOR2x1_ASAP7_75t_SL $$driver (/" $(ECO1_BASE).v > $(ECO1_EQ)/fault/base.v; \
	! cmp -s $(ECO1_BASE).v $(ECO1_EQ)/fault/base.v || { echo "the cut finder's fault was not planted"; exit 1; }
	@if $(PYTHON) eco/find_cut.py $(ECO1_EQ)/fault/base.v $(ECO1_EQ)/fault/cut.tcl --liberty $(ECO1_CELL_LIBS) --z3 $(Z3) \
	  > $(ECO1_EQ)/fault/find_cut.log 2>&1; then echo "the cut finder passed a wrong found_state1"; exit 1; fi
	@grep -q 'found_state1: 0 nets compute it' $(ECO1_EQ)/fault/find_cut.log \
	  || { echo "the cut finder failed, but not on found_state1"; tail -3 $(ECO1_EQ)/fault/find_cut.log; exit 1; }
	@rm $(ECO1_EQ)/fault/base.v
	@echo "fails as it should: found_state1 from a NOR in place of its NAND"
