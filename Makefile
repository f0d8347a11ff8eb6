# GJE engine build
#
# Tool invocations live in tools/*.mk; this file only names the targets.

LEVELS := gje_bank gje_combine gje_top

# Speed grade: 4800 (DDR5-4800, 1.2 GHz, release 1.0) or 5600 (DDR5-5600, 1.4 GHz).
# Each grade builds in a folder of its own, so that both can be built side by side;
# the constraints read GRADE from the environment.
GRADE ?= 4800
BUILD_4800 := build
BUILD_5600 := build/5600
BUILD := $(BUILD_$(GRADE))
ifeq ($(BUILD),)
$(error GRADE is 4800 or 5600, not $(GRADE))
endif
export GRADE
# sign-off configuration names of the grade: gje_bank or gje_bank_5600, and so on
GRADE_SUFFIX := $(if $(filter 5600,$(GRADE)),_5600)

.PHONY: all help
all: help

help:
	@echo "targets: see tools/README.rst"

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
