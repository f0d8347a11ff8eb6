# Flat timing across the levels and the clock tree report, on the final files

TIMING_PARTITIONS := gje_combine gje_bank
TIMING_SRAM_LIBS := $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128,$(LIB_DIR)/$(macro).lib)
timing_libs = $(call cell_libs,$(if $(filter slow,$(1)),SS,FF)) $(TIMING_SRAM_LIBS)

# $(call timing_session,CORNER,MODE,LEVEL,LOG,SCRIPT,RESULT): one laypnr session, which
# notes its failure in $$status, and in the result file if it wrote none. A session
# holds one corner, because several corners in one session mix them. TIMING_SDC=FILE
# replaces the level's constraints, to try a change or a bad input.
timing_session = LEVEL=$(3) BUILD_DIR=$(BUILD) LEVEL_DIRS="$(FLAT_LEVEL_DIRS)" FLAT_OUT=$(FLAT_DIR) PARTITION_LEVELS="$(if $(filter gje_top,$(3)),$(TIMING_PARTITIONS))" TIMING_MODE=$(2) TIMING_SDC=$(TIMING_SDC) \
  TIMING_CORNER=$(1) TIMING_LIBS="$(call timing_libs,$(1))" \
  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(4) $(5) > /dev/null \
  || { status=1; test -s $(6) || echo "$(3) $(2) $(1): FAIL, no result, log $(4)" > $(6); };

.PHONY: flat-timing clock-report

# flat timing
# Every session runs, so that each mode and corner has its report, and the target
# fails if any of them failed.
# REVISION=eco times the null-skipping revision, whose combining partition comes
# from the ECO's folder.
REVISION ?= base
FLAT_LEVEL_DIRS = $(if $(filter eco,$(REVISION)),gje_combine=gje_combine_eco)
FLAT_DIR = $(BUILD)/flat$(if $(filter eco,$(REVISION)),_eco)
flat-timing:
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $(FLAT_DIR)/*.txt
	@status=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift,\
	  $(call timing_session,$(corner),$(mode),gje_top,$(FLAT_DIR)/logs/$(mode)_$(corner).log,\
	    scripts/flat_timing.tcl,$(FLAT_DIR)/$(mode)_$(corner).txt))) \
	cat $(FLAT_DIR)/*.txt > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	exit $$status

# clock tree report
# Limits are given on the command line (CLOCK_SKEW_LIMIT, CLOCK_INSERTION_LIMIT and
# SRAM_LEAD_LIMIT, in ps); unset, the figures are reported and not judged.
CLOCK_DIR = $(BUILD)/$(LEVEL)/clock
clock-report:
	@mkdir -p $(CLOCK_DIR)/logs
	@rm -f $(CLOCK_DIR)/*.txt
	@status=0; \
	export CLOCK_SKEW_LIMIT="$(CLOCK_SKEW_LIMIT)" CLOCK_INSERTION_LIMIT="$(CLOCK_INSERTION_LIMIT)" \
	  SRAM_LEAD_LIMIT="$(SRAM_LEAD_LIMIT)"; \
	$(foreach corner,slow fast,\
	  $(call timing_session,$(corner),func,$(LEVEL),$(CLOCK_DIR)/logs/$(corner).log,\
	    scripts/clock_tree_report.tcl,$(CLOCK_DIR)/$(corner).txt)) \
	cat $(CLOCK_DIR)/*.txt > $(CLOCK_DIR)/summary.txt; \
	cat $(CLOCK_DIR)/summary.txt; \
	exit $$status
