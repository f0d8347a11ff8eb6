# Sign-off of every level from a clean checkout, and the hand-off views
#
#   make signoff    builds each level to GDS, runs the sign-off command on the bank,
#                   the combining partition and the top (one at a time, because a
#                   whole run needs most of the machine's memory), then the project's
#                   own checks; it fails when any of them fails
#   make handoff    gathers each level's GDS, LEF, Liberty by corner, netlist, SPEF
#                   and SDC under build/handoff/LEVEL/, with a manifest of sha256 sums
#
# A sign-off verdict of OPEN (every miss on signoff/pending) lets make go on; FAIL
# stops it at the end, after the other checks have run and printed.

SIGNOFF_LEVELS := gje_bank gje_combine gje_top
SIGNOFF_THREADS ?= 4
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: layout-all signoff handoff own-checks

# every level to GDS, with the views that the top and chip integration read
layout-all: sram-views
	$(MAKE) --no-print-directory synth floorplan place cts groute route final gds views \
	  LEVEL=gje_bank THREADS=$(THREADS) VIEWS_SOURCE=route
	$(MAKE) --no-print-directory synth floorplan place cts groute route final gds views \
	  LEVEL=gje_combine THREADS=$(THREADS) VIEWS_SOURCE=route
	$(MAKE) --no-print-directory top-route top-final top-gds top-views THREADS=$(THREADS)

# the project's own checks, beside the sign-off command
OWN_CHECKS := scan-shift-all reset-xcheck equiv-all flat-timing \
  clock-report-gje_bank clock-report-gje_combine clock-report-gje_top \
  floorplan-gje_bank floorplan-gje_combine floorplan-gje_top slvt

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check > $(BUILD)/own-$$check.log 2>&1; then \
	    echo "PASS $$check (log $(BUILD)/own-$$check.log)"; \
	  else \
	    echo "FAIL $$check (log $(BUILD)/own-$$check.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; test $$failed -eq 0

.PHONY: own-scan-shift-all own-reset-xcheck own-equiv-all own-flat-timing own-slvt
own-scan-shift-all: ; $(MAKE) --no-print-directory scan-shift-all
own-reset-xcheck: ; $(MAKE) --no-print-directory reset-xcheck
own-equiv-all: ; $(MAKE) --no-print-directory equiv-all NETLIST=final
own-flat-timing: ; $(MAKE) --no-print-directory flat-timing
own-clock-report-%: ; $(MAKE) --no-print-directory clock-report LEVEL=$*
own-floorplan-gje_top: ; $(MAKE) --no-print-directory top-check-floorplan
own-floorplan-%: ; $(MAKE) --no-print-directory check-floorplan LEVEL=$*
own-slvt: ; scripts/check_slvt $(foreach level,$(SIGNOFF_LEVELS),$(level)=$(BUILD)/$(level)/final/$(level).def)

signoff: layout-all
	@mkdir -p $(SIGNOFF_OUT); failed=0; for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off of $$level, log $(SIGNOFF_OUT)/$$level.log"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) > $(SIGNOFF_OUT)/$$level.log 2>&1 || failed=$$((failed + 1)); \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	test $$failed -eq 0

# hand-off views
HANDOFF := $(BUILD)/handoff
handoff_files = \
  $(if $(filter gje_top,$(1)),$(BUILD)/gje_top/views/gje_top.lef $(foreach c,slow typical fast,$(BUILD)/gje_top/views/gje_top_$(c).lib),\
    $(BUILD)/$(1)/views/$(1).lef $(foreach c,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(c).lib)) \
  $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef \
  $(BUILD)/$(1)/final/$(1).def constraints/$(1).sdc

handoff: layout-all
	@rm -rf $(HANDOFF); for level in $(SIGNOFF_LEVELS); do mkdir -p $(HANDOFF)/$$level; done
	@$(foreach level,$(SIGNOFF_LEVELS),cp $(call handoff_files,$(level)) $(HANDOFF)/$(level)/ &&) true
	@{ echo "GJE engine hand-off views from commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	  echo "written by make handoff (mk/signoff.mk); sha256 of each file:"; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > $(HANDOFF)/MANIFEST
	@echo "hand-off views in $(HANDOFF):"; cd $(HANDOFF) && find . -type f | sort
