BUILD ?= build
LEVELS := dcc_slice dcc_writeback kelson_dcc

.PHONY: all help
all: help

help:
	@echo "targets: bench model synth place route signoff ci-flow"

include $(wildcard tools/*.mk)
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard model/*.mk)
