# Sign-off of every level from a clean checkout, and the hand-off views
#
#   make signoff    builds each level of both revisions of the speed grade (GRADE=4800,
#                   the default, or GRADE=5600) to GDS, runs the sign-off
#                   command on the bank, the combining partition, the top and the
#                   null-skipping partition and top (one at a time, because a whole
#                   run needs most of the machine's memory), then the project's own
#                   checks; it fails when any of them fails. SIGNOFF_FLAGS passes
#                   --release and --record to every run. The grade's configurations
#                   are signoff/LEVEL.toml at 4800 and signoff/LEVEL_5600.toml at 5600.
#   make handoff    gathers each level of both revisions (GDS, LEF, Liberty by corner,
#                   netlist, SPEF, DEF, stand-alone SDC and timing reports by mode and
#                   corner) under build/handoff/LEVEL/, with a manifest of sha256 sums
#
# A sign-off verdict of OPEN (every miss on signoff/pending) lets make go on; FAIL
# stops it at the end, after the other checks have run and printed.

SIGNOFF_LEVELS := gje_bank gje_combine gje_top gje_combine_eco gje_top_eco
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: layout-all signoff handoff own-checks

# every level to GDS, with the views that the top and chip integration read
layout-all: sram-views
	$(MAKE) --no-print-directory synth floorplan place cts groute route fix final gds views \
	  LEVEL=gje_bank THREADS=$(THREADS) VIEWS_SOURCE=fix
	$(MAKE) --no-print-directory synth floorplan place cts groute route fix final gds views \
	  LEVEL=gje_combine THREADS=$(THREADS) VIEWS_SOURCE=fix
	$(MAKE) --no-print-directory top-route top-final top-gds top-views THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco-top THREADS=$(THREADS)

# the project's own checks, beside the sign-off command
OWN_CHECKS := scan-shift-all reset-xcheck equiv-all flat-timing \
  clock-report-gje_bank clock-report-gje_combine clock-report-gje_top \
  floorplan-gje_bank floorplan-gje_combine floorplan-gje_top slvt \
  equiv-eco eco-grid-check eco-top-check flat-timing-eco nullskip scan-inputs spares \
  probes probes-columns

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check > $(BUILD)/own-$$check.log 2>&1; then \
	    echo "PASS $$check (log $(BUILD)/own-$$check.log)"; \
	  else \
	    echo "FAIL $$check (log $(BUILD)/own-$$check.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; test $$failed -eq 0

.PHONY: own-scan-shift-all own-reset-xcheck own-equiv-all own-flat-timing own-slvt
# the proof behind the top's function-mode false path through the partitions' scan_in
# pins: each reaches only SI pins of scan flops whose SE is scan_en
own-scan-inputs: ; scripts/check_scan_inputs $(BUILD)/gje_bank/final/gje_bank.v \
  $(BUILD)/gje_combine/final/gje_combine.v $(BUILD)/gje_combine_eco/final/gje_combine.v
own-scan-shift-all: ; $(MAKE) --no-print-directory scan-shift-all
own-probes: ; $(MAKE) --no-print-directory probes probes-broken
own-probes-columns: ; $(MAKE) --no-print-directory probes-columns
own-reset-xcheck: ; $(MAKE) --no-print-directory reset-xcheck
own-equiv-all: ; $(MAKE) --no-print-directory equiv-all NETLIST=final
own-flat-timing: ; $(MAKE) --no-print-directory flat-timing
own-flat-timing-eco: ; $(MAKE) --no-print-directory flat-timing REVISION=eco
own-equiv-eco: ; $(MAKE) --no-print-directory equiv-eco
own-eco-grid-check: ; $(MAKE) --no-print-directory eco-grid-check
own-eco-top-check: ; $(MAKE) --no-print-directory eco-top-check
own-nullskip: ; $(MAKE) --no-print-directory nullskip-base nullskip-eco nullskip-compare
own-clock-report-%: ; $(MAKE) --no-print-directory clock-report LEVEL=$*
own-floorplan-gje_top: ; $(MAKE) --no-print-directory top-check-floorplan
own-floorplan-%: ; $(MAKE) --no-print-directory check-floorplan LEVEL=$*
# SLVT share of each revision: the base, and the null-skipping revision with its ECO partition
own-slvt:
	scripts/check_slvt $(foreach level,gje_bank gje_combine gje_top,$(level)=$(BUILD)/$(level)/final/$(level).def)
	scripts/check_slvt gje_bank=$(BUILD)/gje_bank/final/gje_bank.def \
	  gje_combine_eco=$(BUILD)/gje_combine_eco/final/gje_combine.def gje_top=$(BUILD)/gje_top/final/gje_top.def

signoff: layout-all
	@mkdir -p $(SIGNOFF_OUT); failed=0; for level in $(SIGNOFF_LEVELS); do \
	  config=$${level}$(GRADE_SUFFIX); \
	  echo "sign-off of $$config, log $(SIGNOFF_OUT)/$$config.log"; \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$$config.log 2>&1 || failed=$$((failed + 1)); \
	  tail -n 1 $(SIGNOFF_OUT)/$$config.log; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	test $$failed -eq 0

# hand-off views
# Both revisions are handed off. The null-skipping partition is taken from
# build/gje_combine_eco as make eco leaves it, and is never built from here.
HANDOFF := $(BUILD)/handoff
handoff_gds = $(if $(filter gje_top_eco,$(1)),$(ECO_TOP_DIR)/final/gje_top.gds,$(call handoff_final,$(1))/$(call handoff_design,$(1)).gds)
handoff_layout = $(call handoff_gds,$(1)) \
  $(foreach suffix,v spef def,$(call handoff_final,$(1))/$(call handoff_design,$(1)).$(suffix))
handoff_view_files = $(call handoff_views,$(1))/$(call handoff_design,$(1)).lef \
  $(foreach corner,slow typical fast,$(call handoff_views,$(1))/$(call handoff_design,$(1))_$(corner).lib)
handoff_timing_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach suffix,sdc rpt,$(HANDOFF_WORK)/$(1)/$(call handoff_design,$(1))_$(mode)_$(corner).$(suffix))))

# files that the hand-off takes as they stand
HANDOFF_INPUTS = $(foreach level,gje_bank gje_combine gje_top gje_combine_eco,\
    $(filter-out $(ECO_TOP_DIR)/%,$(call handoff_layout,$(level)) $(call handoff_view_files,$(level)))) \
  $(BUILD)/gje_top/eco.odb

# The null-skipping top's GDS holds the ECO partition's layout in place of the
# base partition's, around the base top's own DEF.
ECO_TOP_GDS_INPUTS = $(TOP_DIR)/final/gje_top.def $(BUILD)/gje_bank/views/gje_bank.lef \
  $(BUILD)/gje_combine_eco/views/gje_combine.lef $(BUILD)/gje_bank/final/gje_bank.gds \
  $(BUILD)/gje_combine_eco/final/gje_combine.gds scripts/def2gds
$(ECO_TOP_DIR)/gds.hash: FORCE
	@$(call hash_stamp,$@,$(ECO_TOP_GDS_INPUTS),gje_top_eco)

$(ECO_TOP_DIR)/final/gje_top.gds: $(ECO_TOP_DIR)/gds.hash
	@mkdir -p $(ECO_TOP_DIR)/final $(ECO_TOP_DIR)/logs
	$(PYTHON) scripts/def2gds --top gje_top --def $(TOP_DIR)/final/gje_top.def --out $@.tmp \
	  --lyt $(LYT) $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(BUILD)/gje_bank/views/gje_bank.lef \
	    $(BUILD)/gje_combine_eco/views/gje_combine.lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --part $(BUILD)/gje_bank/final/gje_bank.gds --part $(BUILD)/gje_combine_eco/final/gje_combine.gds \
	  > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -n 5 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	tail -n 1 $(ECO_TOP_DIR)/logs/gds.log

# the null-skipping top: the base top's DEF streamed with the ECO partition, and its views
.PHONY: eco-top
eco-top: $(ECO_TOP_DIR)/final/gje_top.gds
	@$(MAKE) --no-print-directory handoff-eco-top-views

.PHONY: handoff-inputs
handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "missing $$file"; missing=$$((missing + 1)); }; \
	done; \
	if [ $$missing -gt 0 ]; then \
	  echo "hand-off: $$missing input files missing (the null-skipping partition comes from make eco)"; exit 1; \
	fi

handoff: layout-all
	@$(MAKE) --no-print-directory handoff-inputs
	@$(MAKE) --no-print-directory handoff-eco-top-views $(ECO_TOP_DIR)/final/gje_top.gds
	@$(MAKE) --no-print-directory handoff-timing
	@rm -rf $(HANDOFF); missing=0; \
	for level in $(HANDOFF_LEVELS); do mkdir -p $(HANDOFF)/$$level/timing; done; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  for file in $(call handoff_layout,$(level)) $(call handoff_view_files,$(level)) $(call handoff_timing_files,$(level)); do \
	    if [ ! -s $$file ]; then echo "missing $$file"; missing=$$((missing + 1)); \
	    elif [ "$${file%.rpt}" != "$$file" ]; then cp $$file $(HANDOFF)/$(level)/timing/; \
	    else cp $$file $(HANDOFF)/$(level)/; fi; \
	  done;) \
	test $$missing -eq 0 || { echo "hand-off: $$missing files missing"; exit 1; }
	@cp $(HANDOFF_WORK)/sdc_check.txt $(HANDOFF)/sdc_check.txt
	@{ scripts/compare_revisions $(HANDOFF)/gje_top $(HANDOFF)/gje_top_eco --design gje_top && \
	  scripts/compare_revisions $(HANDOFF)/gje_combine $(HANDOFF)/gje_combine_eco --design gje_combine; } \
	  > $(HANDOFF)/revisions.txt || { cat $(HANDOFF)/revisions.txt; exit 1; }
	@grep "views compared" $(HANDOFF)/revisions.txt
	@{ echo "GJE engine hand-off views from commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	  echo "written by make handoff (mk/signoff.mk); sha256 of each file:"; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > $(HANDOFF)/MANIFEST
	@echo "hand-off views in $(HANDOFF):"; cd $(HANDOFF) && find . -type f | sort
