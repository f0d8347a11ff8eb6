# GJE engine build
#
# Tool invocations live in tools/*.mk; this file only names the targets.

LEVELS := gje_bank gje_combine gje_top
BUILD := build

.PHONY: all help
all: help

help:
	@echo "targets: see tools/README.rst"

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
