PYTHON ?= python3
BUILD ?= build
DOT_UNITS ?= 1

.PHONY: all
all: cases bench

include $(sort $(wildcard mk/*.mk))
-include $(filter-out tools/flow.mk,$(sort $(wildcard tools/*.mk)))

# the project's tests: model self-test, unit benches, top-level bench
.PHONY: test
test: model-selftest unit bench
