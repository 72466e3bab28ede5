# the 1.15 GHz grade (release 1.2): the 1.1 design and sources at a core
# period of 869 ps
G1150_BUILD = $(BUILD)/g1150
G1150_PERIOD = 869
G1150_FINAL_FILES = $(G1150_BUILD)/final/solleret_itu

$(G1150_BUILD)/design.json: $(ECO1_BUILD)/design.json grade/design.py
	@mkdir -p $(G1150_BUILD)
	$(PYTHON) grade/design.py $< $@ --period-ps $(G1150_PERIOD)

.PHONY: g1150-project g1150-checks g1150-picture
g1150-project: $(G1150_BUILD)/design.json

# the project's checks on the grade's layout, against its own period
G1150_CHECKS = CHECKS_BUILD=$(G1150_BUILD)/checks CHECK_DEF=$(G1150_FINAL_FILES).def CHECK_NETLIST=$(G1150_FINAL_FILES).v \
  CHECK_SPEF=$(G1150_FINAL_FILES)_ss.spef SCAN_NETLIST=$(G1150_FINAL_FILES).v SCAN_CHAINS=$(G1150_BUILD)/final/scan_chains.txt \
  CHECK_PERIOD=$(G1150_PERIOD) \
  CHECK_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(G1150_BUILD)/design.json"))["files"]))')"

g1150-checks: $(G1150_BUILD)/design.json
	$(MAKE) --no-print-directory checks $(G1150_CHECKS)

# the routed picture of release 1.2 in the README
g1150-picture: $(G1150_BUILD)/pictures/routed.png
	convert $< -resize 800x550 -colors 256 PNG8:doc/images/routed_1_2.png

# The grade's constraints and taps, judged early on the stitched 1.0
# placement, whose floorplan, pins and chains the grade keeps. CI runs it
# with the rest of the flow.
.PHONY: g1150-early
g1150-early: $(FLOW_BUILD)/7_scan_stitch.odb $(G1150_BUILD)/design.json
	$(SIGNOFF) run signoff/solleret_itu_g1150.toml --early $(FLOW_PLACED) -j $(FLOW_THREADS) --out $(BUILD)/signoff/early_g1150

flow-ci: g1150-early

# where the grade's SLVT cells (red) and new cells (blue) stand, for the README
.PHONY: g1150-threshold-picture
g1150-threshold-picture: $(G1150_FINAL_FILES).def
	@mkdir -p $(G1150_BUILD)/pictures
	$(PYTHON) grade/threshold_map.py $< $(G1150_BUILD)/pictures/threshold.ppm --added $(G1150_BUILD)/layout/reports/changes.txt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
	convert $(G1150_BUILD)/pictures/threshold.ppm -resize 800x550 -colors 64 PNG8:doc/images/threshold_1_2.png
