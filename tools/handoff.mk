# Hand-off timing, stand-alone SDC and the null-skipping top's views (laypnr)

HANDOFF_WORK := $(BUILD)/handoff_timing
HANDOFF_LEVELS := gje_bank gje_combine gje_top gje_combine_eco gje_top_eco
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SRAM_LIBS := $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128,$(LIB_DIR)/$(macro).lib)

# where each level's final files and views stand
# The null-skipping top is the base top's layout with the ECO partition in it.
handoff_design = $(patsubst %_eco,%,$(1))
handoff_final = $(BUILD)/$(if $(filter gje_top_eco,$(1)),gje_top,$(1))/final
handoff_views = $(BUILD)/$(1)/views
handoff_combine = $(if $(filter gje_top_eco,$(1)),gje_combine_eco,gje_combine)
view_corner = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))
handoff_libs = $(call cell_libs,$(call uc,$(2))) \
  $(if $(filter gje_top%,$(1)),\
    $(BUILD)/gje_bank/views/gje_bank_$(call view_corner,$(2)).lib \
    $(BUILD)/$(call handoff_combine,$(1))/views/gje_combine_$(call view_corner,$(2)).lib,\
    $(HANDOFF_SRAM_LIBS))
uc = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# $(call handoff_session,LEVEL,MODE,CORNER,SCRIPT,LOG): one laypnr session that
# notes its failure in $$status
handoff_session = LEVEL=$(call handoff_design,$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
  HANDOFF_NETLIST=$(call handoff_final,$(1))/$(call handoff_design,$(1)).v \
  HANDOFF_SPEF=$(call handoff_final,$(1))/$(call handoff_design,$(1)).spef \
  HANDOFF_PROJECT_SDC=constraints/$(call handoff_design,$(1)).sdc \
  HANDOFF_REPORT=$(HANDOFF_WORK)/$(1)/$(call handoff_design,$(1))_$(2)_$(3).rpt \
  HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/ports_$(2)_$(3).project.txt \
  HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$(1)/$(call handoff_design,$(1))_$(2)_$(3).sdc \
  HANDOFF_CHECK_SLACKS=$(HANDOFF_WORK)/$(1)/ports_$(2)_$(3).standalone.txt \
  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(5) $(4) > /dev/null \
  || { status=1; echo "FAIL $(1) $(2) $(3): $(4), log $(5)"; };

# $(call handoff_case,LEVEL,MODE,CORNER): report and SDC, then the SDC's check
handoff_case = \
  $(call handoff_session,$(1),$(2),$(3),scripts/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/logs/timing_$(2)_$(3).log) \
  grep -h "^handoff timing" $(HANDOFF_WORK)/$(1)/logs/timing_$(2)_$(3).log || true; \
  $(call handoff_session,$(1),$(2),$(3),scripts/handoff_sdc_check.tcl,$(HANDOFF_WORK)/$(1)/logs/check_$(2)_$(3).log) \
  scripts/compare_port_slacks --name "$(1) $(2) $(3)" $(HANDOFF_WORK)/$(1)/ports_$(2)_$(3).project.txt \
    $(HANDOFF_WORK)/$(1)/ports_$(2)_$(3).standalone.txt >> $(HANDOFF_WORK)/sdc_check.txt 2>&1 || status=1;

.PHONY: handoff-timing handoff-eco-top-views

# Every session runs, so that each level, mode and corner has its files, and the
# target fails if any of them failed. HANDOFF_TIMING_LEVELS narrows the run.
HANDOFF_TIMING_LEVELS ?= $(HANDOFF_LEVELS)
handoff-timing:
	@rm -rf $(foreach level,$(HANDOFF_TIMING_LEVELS),$(HANDOFF_WORK)/$(level)) $(HANDOFF_WORK)/sdc_check.txt
	@mkdir -p $(foreach level,$(HANDOFF_TIMING_LEVELS),$(HANDOFF_WORK)/$(level)/logs)
	@status=0; \
	$(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_case,$(level),$(mode),$(corner))))) \
	cat $(HANDOFF_WORK)/sdc_check.txt; \
	exit $$status

# views of the null-skipping top
# The base top's ECO database is timed with the ECO partition's views, one corner a
# session, as top-views does for the base.
ECO_TOP_DIR := $(BUILD)/gje_top_eco
ECO_TOP_PARTITION_LIBS = $(foreach corner,slow fast typical,$(BUILD)/gje_bank/views/gje_bank_$(corner).lib \
  $(BUILD)/gje_combine_eco/views/gje_combine_$(corner).lib)
ECO_TOP_PARTITION_LEFS = $(BUILD)/gje_bank/views/gje_bank.lef $(BUILD)/gje_combine_eco/views/gje_combine.lef

$(ECO_TOP_DIR)/views.hash: FORCE
	@$(call hash_stamp,$@,$(TOP_DIR)/eco.odb flow/gje_top/views.tcl $(EXTRACTION) $(TOP_SDC) /opt/signoff/sdc.tcl \
	  $(ECO_TOP_PARTITION_LIBS) $(ECO_TOP_PARTITION_LEFS),gje_top_eco)

$(ECO_TOP_DIR)/views/gje_top.lef: $(ECO_TOP_DIR)/views.hash
	@mkdir -p $(ECO_TOP_DIR)/views $(ECO_TOP_DIR)/logs
	@ln -sfn $(abspath $(TOP_DIR)/eco.odb) $(ECO_TOP_DIR)/eco.odb
	@for corner in slow:SS fast:FF typical:TT; do \
	  name=$${corner%%:*}; echo "gje_top_eco: $$name views, log $(ECO_TOP_DIR)/logs/views_$$name.log"; \
	  case $$name in slow) libs="$(call cell_libs,SS)";; fast) libs="$(call cell_libs,FF)";; \
	    typical) libs="$(call cell_libs,TT)";; esac; \
	  libs="$$libs $(BUILD)/gje_bank/views/gje_bank_$$name.lib $(BUILD)/gje_combine_eco/views/gje_combine_$$name.lib"; \
	  LEVEL=gje_top LEVEL_DIR=$(ECO_TOP_DIR) SDC_FILE=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$name \
	    VIEW_LIBS="$$libs" PARTITION_LEFS="$(ECO_TOP_PARTITION_LEFS)" VIEWS_SOURCE=eco \
	    $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(ECO_TOP_DIR)/logs/views_$$name.log \
	    flow/gje_top/views.tcl > /dev/null || exit 1; \
	done

handoff-eco-top-views: $(ECO_TOP_DIR)/views/gje_top.lef
