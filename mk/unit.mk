# Unit benches of the arithmetic against the reference model. "unit" is the
# CI part; "unit-long" adds large random runs and full reciprocal sweeps.

UNIT_BUILD = $(BUILD)/unit
UNIT_SEED ?= 1
UNIT_RANDOM ?= 40000
UNIT_LONG_RANDOM ?= 250000
VERILATOR ?= verilator
UNIT_VERILATOR = $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
UNIT_COMMON = rtl/leading_one.sv rtl/valid_pipe.sv rtl/clock_gate.sv models/icg_cell.sv
UNIT_DATAPATH = rtl/ray_datapath.sv rtl/dot_product.sv rtl/reciprocal.sv rtl/offset_multiply.sv \
  rtl/plane_unit.sv rtl/box_test.sv
UNIT_CHECK = tests/unit/check_run.sh
UNIT_VECTORS = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/unit/random_vectors.py
UNIT_SETS = special random workload tables conflict

# simulator builds: bench top, then its sources
define unit_bench
$(UNIT_BUILD)/$(1)/V$(2): $(3) $(UNIT_COMMON) tests/unit/$(2).sv
	@mkdir -p $(UNIT_BUILD)/$(1)
	$(UNIT_VERILATOR) --top-module $(2) $(4) -Mdir $(UNIT_BUILD)/$(1) $(3) $(UNIT_COMMON) \
	  tests/unit/$(2).sv > $(UNIT_BUILD)/$(1)/build.log 2>&1 || { tail -20 $(UNIT_BUILD)/$(1)/build.log; exit 1; }
endef

$(eval $(call unit_bench,dot,dot_product_tb,rtl/dot_product.sv,))
$(eval $(call unit_bench,reciprocal,reciprocal_tb,rtl/reciprocal.sv,))
$(eval $(call unit_bench,offset,offset_multiply_tb,rtl/offset_multiply.sv,))
$(eval $(call unit_bench,plane,plane_unit_tb,rtl/plane_unit.sv,))
$(eval $(call unit_bench,datapath1,ray_datapath_tb,$(UNIT_DATAPATH),-GDOT_UNITS=1))
$(eval $(call unit_bench,datapath2,ray_datapath_tb,$(UNIT_DATAPATH),-GDOT_UNITS=2))

UNIT_DOT = $(UNIT_BUILD)/dot/Vdot_product_tb
UNIT_RECIPROCAL = $(UNIT_BUILD)/reciprocal/Vreciprocal_tb
UNIT_OFFSET = $(UNIT_BUILD)/offset/Voffset_multiply_tb
UNIT_PLANE = $(UNIT_BUILD)/plane/Vplane_unit_tb
UNIT_DATAPATH1 = $(UNIT_BUILD)/datapath1/Vray_datapath_tb
UNIT_DATAPATH2 = $(UNIT_BUILD)/datapath2/Vray_datapath_tb
UNIT_BINARIES = $(UNIT_DOT) $(UNIT_RECIPROCAL) $(UNIT_OFFSET) $(UNIT_PLANE) $(UNIT_DATAPATH1) $(UNIT_DATAPATH2)

.PHONY: unit unit-long

unit: $(UNIT_BINARIES)
	@mkdir -p $(UNIT_BUILD)/logs
	$(UNIT_VECTORS) --unit dot --count $(UNIT_RANDOM) --seed $(UNIT_SEED) --output $(UNIT_BUILD)/random_dot.txt
	$(UNIT_VECTORS) --unit offset --count $(UNIT_RANDOM) --seed $(UNIT_SEED) --output $(UNIT_BUILD)/random_offset.txt
	$(UNIT_VECTORS) --unit plane --count $(UNIT_RANDOM) --seed $(UNIT_SEED) --output $(UNIT_BUILD)/random_plane.txt
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/dot_cases.log $(UNIT_DOT) +vectors=tests/cases/unit_dot/vectors.txt
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/dot_random.log $(UNIT_DOT) +vectors=$(UNIT_BUILD)/random_dot.txt
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/reciprocal_cases.log $(UNIT_RECIPROCAL) +vectors=tests/cases/unit_recip/vectors.txt
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/reciprocal_sweep.log $(UNIT_RECIPROCAL) +sweep=127
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/offset_cases.log $(UNIT_OFFSET) +vectors=tests/cases/unit_offset/vectors.txt
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/offset_random.log $(UNIT_OFFSET) +vectors=$(UNIT_BUILD)/random_offset.txt
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/plane_cases.log $(UNIT_PLANE) +vectors=tests/cases/unit_plane/vectors.txt
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/plane_random.log $(UNIT_PLANE) +vectors=$(UNIT_BUILD)/random_plane.txt
	@for set in special random; do \
	  $(UNIT_CHECK) pass $(UNIT_BUILD)/logs/datapath1_$$set.log $(UNIT_DATAPATH1) +cases=tests/cases/$$set +seed=$(UNIT_SEED) || exit 1; \
	  $(UNIT_CHECK) pass $(UNIT_BUILD)/logs/datapath2_$$set.log $(UNIT_DATAPATH2) +cases=tests/cases/$$set +seed=$(UNIT_SEED) || exit 1; \
	done
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/datapath1_reset.log $(UNIT_DATAPATH1) +cases=tests/cases/random +reset_at=500
	@$(UNIT_CHECK) pass $(UNIT_BUILD)/logs/datapath2_reset.log $(UNIT_DATAPATH2) +cases=tests/cases/random +reset_at=300
	@$(UNIT_CHECK) fail $(UNIT_BUILD)/logs/dot_spoiled.log $(UNIT_DOT) +vectors=tests/cases/unit_dot/vectors.txt +flip=7
	@$(UNIT_CHECK) fail $(UNIT_BUILD)/logs/reciprocal_spoiled.log $(UNIT_RECIPROCAL) +vectors=tests/cases/unit_recip/vectors.txt +flip=7
	@$(UNIT_CHECK) fail $(UNIT_BUILD)/logs/sweep_spoiled.log $(UNIT_RECIPROCAL) +sweep=127 +flip=4097
	@$(UNIT_CHECK) fail $(UNIT_BUILD)/logs/offset_spoiled.log $(UNIT_OFFSET) +vectors=tests/cases/unit_offset/vectors.txt +flip=7
	@$(UNIT_CHECK) fail $(UNIT_BUILD)/logs/plane_spoiled.log $(UNIT_PLANE) +vectors=tests/cases/unit_plane/vectors.txt +flip=7
	@$(UNIT_CHECK) fail $(UNIT_BUILD)/logs/datapath1_spoiled.log $(UNIT_DATAPATH1) +cases=tests/cases/special +flip=7
	@$(UNIT_CHECK) fail $(UNIT_BUILD)/logs/datapath2_spoiled.log $(UNIT_DATAPATH2) +cases=tests/cases/special +flip=7
	@echo "unit: pass"

unit-long: unit
	@for seed in 2 3 4; do \
	  for part in dot offset plane; do \
	    $(UNIT_VECTORS) --unit $$part --count $(UNIT_LONG_RANDOM) --seed $$seed --output $(UNIT_BUILD)/long_$$part.txt || exit 1; \
	  done; \
	  $(UNIT_CHECK) pass $(UNIT_BUILD)/logs/long_dot_$$seed.log $(UNIT_DOT) +vectors=$(UNIT_BUILD)/long_dot.txt || exit 1; \
	  $(UNIT_CHECK) pass $(UNIT_BUILD)/logs/long_offset_$$seed.log $(UNIT_OFFSET) +vectors=$(UNIT_BUILD)/long_offset.txt || exit 1; \
	  $(UNIT_CHECK) pass $(UNIT_BUILD)/logs/long_plane_$$seed.log $(UNIT_PLANE) +vectors=$(UNIT_BUILD)/long_plane.txt || exit 1; \
	done
	@for exponent in 1 2 126 128 252 253 254; do \
	  $(UNIT_CHECK) pass $(UNIT_BUILD)/logs/sweep_$$exponent.log $(UNIT_RECIPROCAL) +sweep=$$exponent || exit 1; \
	done
	@for set in $(UNIT_SETS); do \
	  $(UNIT_CHECK) pass $(UNIT_BUILD)/logs/long_datapath1_$$set.log $(UNIT_DATAPATH1) +cases=tests/cases/$$set +seed=3 || exit 1; \
	  $(UNIT_CHECK) pass $(UNIT_BUILD)/logs/long_datapath2_$$set.log $(UNIT_DATAPATH2) +cases=tests/cases/$$set +seed=3 || exit 1; \
	done
	@echo "unit-long: pass"
