PYTHON ?= python3
BUILD ?= build
DOT_UNITS ?= 1

.PHONY: all
all: cases bench

include $(sort $(wildcard mk/*.mk))
-include $(filter-out tools/flow.mk,$(sort $(wildcard tools/*.mk)))
